slice-09: whole sign-off of the slice
=====================================

The slice of 3a32e46 (M5 straps of 0.216 um, slice-08) was built from a
clean build folder to its final layout, abstract and views, and run through
``signoff run signoff/slice.toml --record -j 4`` in 20 minutes.

.. code-block:: text

   PASS  power        3 of 3 items passed, 844 s
   PASS  gatesim      14 of 14 items passed, 1003 s
   PASS  ir           2 of 2 items passed, 1018 s
   PASS  drc          3 of 3 items passed, 1103 s
   PASS  mutants      2 of 2 items passed, 1168 s
   SIGNOFF PASS slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, SS
     - +28.8 ps
   * - hold slack, FF
     - +9.9 ps
   * - clock latency and skew, SS
     - 163 ps, 20 ps
   * - power on the workload
     - 23.52 mW (15.57 mW of it the macros)
   * - IR drop, worst rail
     - 0.852%
   * - cells after synthesis
     - 9,958
   * - utilization
     - 55% routed

The earlier whole run (slice-07's layout) had failed gatesim, power and ir
because the bench compared ``scan_out`` with the RTL's tied-low value, which
a stitched netlist does not keep; the bench now checks only that it is
known. The figures are recorded in ``runs/signoff.csv``.
