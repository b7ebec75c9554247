engine-10: first whole sign-off of the engine
==============================================

The routed engine of engine-10 (engine-07.rst), RTL 75f16b8, with the
slice of slice-07, was run through ``signoff run signoff/engine.toml -j 8``
in 43 minutes, most of them in DRC (2,521 s).

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 193 s
   PASS  bench        11 of 11 items passed, 269 s
   FAIL  electrical   7 of 13 items passed, 291 s
           fail slew/func/SS: 42 pins over; worst _31549_/A3 0.4188 ns (at most 0.32), _31549_/A2 0.4188 ns (at most 0.32)
           fail slew/func/TT: 1 pins over; worst rebuffer4149/A 0.3697 ns (at most 0.32)
   PASS  slack        36 of 36 items passed, 298 s
   PASS  crossings    7 of 7 items passed, 305 s
   PASS  routing      6 of 6 items passed, 491 s
   PASS  lvs          7 of 7 items passed, 554 s
   PASS  clocks       16 of 16 items passed, 728 s
   PASS  gatesim      14 of 14 items passed, 828 s
   PASS  power        4 of 4 items passed, 857 s
   PASS  mutants      2 of 2 items passed, 1708 s
   PASS  drc          3 of 3 items passed, 2521 s
   FAIL  levels       0 of 1 items passed, 0 s
           fail lgu_slice: build/signoff/slice/report.json says FAIL
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL engine (not signed off): 26 passed; failed: electrical, levels, record; open: ir; not applicable: frozen, antenna, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func SS (ps)
     - +33.3
   * - hold slack, func FF (ps)
     - +1.1
   * - clock latency of the top's registers, SS (ps)
     - 448
   * - clock skew of the top's registers (ps)
     - 30.4
   * - port skew (ps)
     - 15.1
   * - largest clock slew (ps)
     - 39.8
   * - power on the workload (mW)
     - 9.0

The failures and their causes:

* electrical: 42 pins over the slew limit at SS (worst 419 ps), one at TT
  and FF. engine-11 clears them (engine-07.rst, Slew).
* levels: the slice's own last sign-off report says FAIL, which the engine
  cannot mend.
* record: ``runs/signoff.csv`` has no row for the engine, because the run
  was made without ``--record``.
* ir (open): the feed points in ``signoff/engine_power.toml`` were written
  from an earlier outline (424 um wide). Points at y 202 to 210 um and at
  x 410 um lie outside the present die (405.0 x 202.5 um), so the check
  stopped on ``['M9', 30.0, 206.0] lies on no wire of VDD``. No drop was
  computed. ``scripts/bump_sources.tcl`` run on the routed DEF gives the
  points on the present straps.
