engine_hst-02: release 1.6's engine with hold judged on the open extractor
=========================================================================

engine_hst-01 missed sign-off hold at FF by 1.6 ps on the weight port's
ends into the weight buffer. engine_hst-02 takes release 1.4's fix for the
same ends and release 1.5's hold margin, in ``flow/engine_hst/config.mk``:
the post-route ECO extracts its database with the open extractor and reads
those wires for both corners (``ECO_EXTRACTION = rcx``), global routing and
the ECO use release 1.4's hook, which leaves every net into a register data
pin free for hold buffers, and hold is repaired to 10 ps. The layout was
rebuilt from the floorplan at six threads.

.. code-block:: text

   [INFO FLW-0981] 2373 nets on paths with less than 150 ps of setup slack held in the ECO, 14830 nets into register data pins left free
   [INFO FLW-0997] slow corner: setup 2.3 ps before, 2.3 ps after, hold 7.3 ps before, 22.0 ps after
   [INFO FLW-0997] fast corner: setup 132.0 ps before, 132.0 ps after, hold -1.7 ps before, 8.8 ps after
   [INFO FLW-0998] 104 cells inserted, 6 resized, 0 removed, 206 nets rerouted, 0 router violations after

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3
     - engine_hst-01
     - engine_hst-02
   * - sign-off setup at SS, hold at FF, func
     - +17.2 / +2.4 ps
     - +6.8 / -1.6 ps
     - +8.3 / +4.9 ps
   * - flat setup at SS, hold at FF, func
     - +18.9 / +2.7 ps
     - +10.8 / +2.5 ps (open extractor, outside sign-off)
     - +10.7 / +8.4 ps
   * - flat shift, setup at SS, hold at FF
     - +424.1 / +2.7 ps
     -
     - +427.3 / +8.4 ps
   * - engine power on the workload
     - 198.93 mW
     -
     - 198.93 mW
   * - top cell area
     - 5,482.6 um2
     -
     - 5,459.5 um2

The worst setup end at SS is ``wgt_valid`` into the clock gate of the
weight buffer's entry 3, as in engine_hst-01, and the worst hold end at FF
is ``wgt_data[15]`` into ``entry[0].value[15]``. Setup keeps less than
release 1.3's +17.2 ps: the weight port's ends carry the new hold buffers
and are release 1.3's worst setup ends too.

``signoff run signoff/engine_hst.toml --record`` gave SIGNOFF PASS with 30
checks, after ``slice_hs`` passed with 29 on the rebuilt slice:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      2 of 2 items passed, 0 s
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 37 s
   PASS  size         2 of 2 items passed, 52 s
   PASS  structure    7 of 7 items passed, 55 s
   PASS  design       14 of 14 items passed, 74 s
   PASS  equiv        6 of 6 items passed, 156 s
   PASS  parasitics   3 of 3 items passed, 286 s
   PASS  coverage     3 of 3 items passed, 289 s
   PASS  electrical   13 of 13 items passed, 290 s
   PASS  slack        36 of 36 items passed, 296 s
   PASS  grid         7 of 7 items passed, 297 s
   PASS  corners      11 of 11 items passed, 310 s
   PASS  crossings    9 of 9 items passed, 313 s
   PASS  lvs          7 of 7 items passed, 532 s
   PASS  bench        15 of 15 items passed, 666 s
   PASS  power        4 of 4 items passed, 831 s
   PASS  macros       7 of 7 items passed, 839 s
   PASS  rtl          6 of 6 items passed, 886 s
   PASS  routing      6 of 6 items passed, 902 s
   PASS  constrained  19 of 19 items passed, 908 s
   PASS  clocks       16 of 16 items passed, 908 s
   PASS  exceptions   3 of 3 items passed, 908 s
   PASS  sdc          21 of 21 items passed, 909 s
   PASS  ir           2 of 2 items passed, 950 s
   PASS  gatesim      22 of 22 items passed, 975 s
   PASS  mutants      2 of 2 items passed, 1907 s
   PASS  drc          3 of 3 items passed, 2295 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        10 of 10 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS engine_hst: 30 passed; not applicable: frozen, antenna, faults, record

Shift: setup +429.2 ps at SS, hold +4.9 ps at FF. The tile of the workload
takes 58,053 ns (69,691 cycles of 0.833 ns), as in release 1.3. Of 56
mutants in sign-off's two draws, 49 were caught, 2 proved equivalent, 3 set
aside by sign-off's rule, and mutant 10 survived, as in release 1.5
(``doc/verification.rst``). ``make handoff-hst`` checked the engine's views
against flat timing: 1,025 port figures at SS and at FF, largest
difference -1.6 ps.

Every own figure of ``make hst-figures`` passed: flat timing in both modes
at SS and FF, clock insertion 468.7 ps and skew 31.2 ps at SS (295.9 and
37.1 ps at FF), SLVT 9.5%, the floorplan, channel and scan targets, scan
shift through all 40 chains (27,368 flops, chain 39 of 290), the
four-state simulation of the RTL and of both netlists, the port-register
arrival and distances. The edge pin tables equal release 1.0's
(``doc/pins``).

A fresh clone with an empty build folder rebuilt the engine with the same
bytes (``make build-1.6``): ``final.def`` b3207f7c..., ``final.gds``
dea78dcf..., ``final.odb`` 7fdd3a85....
