slice-15: the slice in the clean sign-off of f3dc263
====================================================

``make signoff`` from a fresh clone of ``f3dc263`` rebuilt the slice and
ran its whole sign-off, which compared its figures with those that
slice-14 recorded:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 599 s
   PASS  record       15 of 15 items passed, 0 s
   SIGNOFF PASS slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The DEF and the GDS are byte for byte those of slice-14, so every figure
and path of slice-14 holds for this run.
