slice_hs-01: release 1.3's slice at 0.833 ns
============================================

Release 1.2's slice failed 64 endpoints at 0.833 ns, all in the lane and
rank adders, by up to 30.0 ps (``hs-study.rst``). This layout keeps
release 1.0's netlist and release 1.2's settings, margins (setup 15 ps,
hold 8 ps), power pricing and chain reorder, on release 1.0's die and core
as fixed figures (``flow/slice_hs``), with the clock at 0.833 ns in the
flow and sign-off constraints. The repair at the tighter clock closes the
adders by sizing and threshold voltage: the worst path is the same
``product_high`` to ``dot`` path of the study, now at +40.0 ps.

.. code-block:: text

   Startpoint: lanes[4].lane_unit.product_high[0]$_SDFF_PP0_
   Endpoint: lanes[4].lane_unit.dot[15]$_SDFF_PP0_
                                        0.9599   data required time
                                       -0.9199   data arrival time
                                        0.0400   slack (MET)

   SIGNOFF PASS slice_hs: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: bench_tile_cycles=69691 synth_cells=9958 die_area_um2=7228.9 core_area_um2=6866.3
   cell_area_um2=1844.7 power_mw=23.604 period_ns=0.833 setup_slack_ns=0.040031 hold_slack_ns=0.008099
   tile_time_ns=58053

The floorplan step reads 1,691.0 um2 of cells and 1,872.6 um2 of macros in
the 6,866.3 um2 core, a utilization of 51.90% (FLW-0902). The first
sign-off run failed ``exceptions``: the flow constraints bound ``scan_en``
to one shift period, and in sign-off's functional mode, where ``scan_en``
is held at 0, the bound matched no path. The functional SDC now sets
``scan_en_held`` and the flow SDC leaves the bound out there. The layout
did not change.

.. list-table:: Release 1.3's slice beside release 1.2's
   :header-rows: 1

   * - figure
     - slice_lp-02 (0.909 ns)
     - slice_hs-01 (0.833 ns)
   * - setup at SS, hold at FF (func)
     - +46.0 / +7.3 ps
     - +40.0 / +8.1 ps
   * - shift setup at SS
     - +4,151.2 ps
     - +4,201.0 ps
   * - power on the workload
     - 22.577 mW
     - 23.604 mW (goal 24.0)
   * - cell area
     - 1,778.4 um2
     - 1,844.7 um2 (goal 1,905)
   * - placed cells without spares
     - 11,095
     - 12,055
   * - SLVT share of the slice's cells
     - 4.8%
     - 9.9%
   * - hold buffers
     - 34 (0.018 mW)
     - 545 (0.716 mW)
   * - setup rebuffers and remapped gates
     - 996 (0.490 mW)
     - 1,621 (0.630 mW)
   * - clock tree buffers
     - 74 (0.707 mW)
     - 89 (0.957 mW)

The power rise of 1.03 mW is 0.52 mW of clock and register power from the
faster clock, 0.70 mW of hold buffers and 0.14 mW of setup repair, less
0.14 mW of clock gates and 0.19 mW of combinational logic. Only 3 of the
545 hold buffers are on scan inputs (``make hs-scan-hops``). The worst
hold misses that global routing mended were on the macros' write data
(``wdata_in``). The figures by class come from ``make hs-power-classes``.

Not looked at: where the other hold buffers sit, and whether a different
macro clock offset would take them off, since the power goal is met with
0.40 mW in hand.
