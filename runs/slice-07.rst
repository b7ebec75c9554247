slice-07: routed slice, views and first full sign-off
=====================================================

RTL f087dff, taken to GDS with the pins on the M5 track grid and a gap
between the macros (slice-06), the store clocks on their own buffers
(slice-05), fillers and no antenna repair (the kit has no antenna rules).
The abstract has its supply pins on M6, and the three timing views were
each written in a session with one corner loaded, from the flow
constraints without their set_driving_cell lines.

.. list-table::
   :header-rows: 1

   * - figure
     - placed
     - clock tree
     - routed (flow)
     - sign-off
   * - worst setup slack (ps)
     - +2.0 (ideal clock)
     - +20.8
     - +18.9
     - +23.4 (SS)
   * - worst hold slack (ps)
     - +24.0
     - +8.0
     -
     - +9.0 (FF), +26.9 (SS)
   * - hold buffers
     -
     - 551
     - 231 more
     -
   * - overflow, DRC
     -
     -
     - 0, 0
     - 0 violations
   * - area (um2, utilization)
     - 3,711 (54%)
     -
     - 3,780 (55%)
     - 1,873 cells and 1,873 macros in 6,866 (55%)

Sign-off figures of the clock: latency 163 ps, skew 20 ps, port skew
11 ps, largest clock slew 28.9 ps. The scan shift simulation of the routed
netlist finds four chains of 592 flops (all 2,368), and it failed on a
copy of the netlist with one SI pin tied low:

.. code-block:: text

   chain 0: 592 flops
   FAIL chain 1: scan_out does not follow scan_in
   chain 2: 592 flops
   chain 3: 592 flops

The full sign-off run ended in 13 minutes:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 772 s
   PASS  slack        36 of 36 items passed, 226 s
   PASS  clocks       10 of 10 items passed, 408 s
   ERROR bench        0 of 1 items passed, 79 s
           error run: the bench does not build: %Error-MODMISSING: rtl/lib/lgu_reset_bypass.sv:14:3: Cannot find file containing module: 'AO22x1_ASAP7_75t_R'
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for slice: run once with --record, and commit it
   SIGNOFF FAIL slice (not signed off): 21 passed; failed: bench, coverage, mutants, gatesim, power, ir, record

Every layout, timing, equivalence and LVS check passed. Bench, coverage,
mutants, gate simulation, power and IR drop all failed on one cause: the
bench did not build, because a reset bypass file in the working tree, not
yet part of the slice's RTL, instantiates a kit cell that the bench has no
model for. Power and IR drop of the slice were therefore not judged. The
run was not made with --record, so the record check failed too.
