engine-18: the engine in the clean sign-off of f3dc263
======================================================

``make signoff`` from a fresh clone of ``f3dc263`` rebuilt the engine on
slice-15 and ran its whole sign-off, which compared its figures with those
that engine-17 recorded, and then the project's own figures:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1625 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS engine: 30 passed; not applicable: lock, frozen, antenna, faults
   FIGURE flat func slow setup wns_ps 3.7 tns_ps 0.0
   FIGURE flat func fast hold wns_ps 4.3 tns_ps 0.0
   FIGURE flat shift slow setup wns_ps 545.7 tns_ps 0.0
   FIGURE flat shift fast hold wns_ps 4.3 tns_ps 0.0
   FIGURE clock slow insertion_ps 494.7 skew_ps 58.9
   PASS vt_share: SLVT is 7.7% of the engine's cells, limit 32%
   PASS four_state
   PASS cell_classes: lgu_engine, 20064 cells added to 20035 kept

The DEF is byte for byte engine-17's, so its paths and cell classes hold
for this run. The GDS differs only in the time stamps of its headers.
