sp-pass-01: the derivative's first full pass and RTL freeze
===========================================================

The first full pass of release 1.4 took slice_sp-01 and engine_sp-01
(``runs/slice_sp-01.rst``, ``runs/engine_sp-01.rst``) through both
sign-off configurations in both modes, flat timing in both modes at SS and
FF, coverage and the project's own figures (``make sp-figures``). The
RTL is that of ``sp/rtl.patch`` as first committed (3bc2798), unchanged
since. Sign-off ran once a configuration, the slice first, with 6 and 8
jobs.

Sign-off
--------

.. code-block:: text

   signoff run signoff/slice_sp.toml
   SIGNOFF FAIL slice_sp (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults
           error run: runs/signoff.csv has no row for slice_sp: run once with --record, and commit it

   signoff run signoff/engine_sp.toml
   FAIL  slack        34 of 36 items passed, 205 s
           fail hold/func/FF: -0.002523 ns (at least 0), wgt_data[207] to u_distributor.u_wgt_buffer.entry[0].value[207]$_SDFF_PP0_/D; 9 of 17504 endpoints miss, by 0.01049 ns in all
           fail hold/shift/FF: -0.002523 ns (at least 0), wgt_data[207] to u_distributor.u_wgt_buffer.entry[0].value[207]$_SDFF_PP0_/D; 9 of 25985 endpoints miss, by 0.01049 ns in all
   FAIL  levels       0 of 1 items passed, 0 s
           fail lgu_slice: build/signoff/slice_sp/report.json says FAIL
   SIGNOFF FAIL engine_sp (not signed off): 27 passed; failed: slack, levels, goals, record; not applicable: frozen, antenna, faults

The slice passes every check but the record, which had no row yet
because the derivative's figures had not been recorded. Run again with
``--record`` on the same layouts, the slice gave SIGNOFF PASS (28 passed)
and the engine failed only slack and goals, on the same nine endpoints:

.. code-block:: text

   SIGNOFF PASS slice_sp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL engine_sp (not signed off): 28 passed; failed: slack, goals; not applicable: frozen, antenna, faults, record

Both levels' figures of this pass are now in ``runs/signoff.csv``. The engine fails
hold at FF by 2.5 ps on nine endpoints, all of them weight-port bits into
entry 0 of the weight buffer, the path that release 1.3 left with +2.4 ps.
Its ``levels`` item fails because the slice's run does. Bench, coverage,
mutants, equivalence, LVS, DRC, IR drop and power pass at both levels.

.. list-table:: Goals
   :header-rows: 1
   :widths: 40 15 22 23

   * - goal
     - limit
     - slice_sp
     - engine_sp
   * - ``power_mw`` on the workload (estimate)
     - 23.5 / 198.0
     - 21.899 mW
     - 184.301 mW
   * - ``cell_area_um2``
     - 2,200 / 6,064
     - 1,945.9 um2
     - 5,365.4 um2 (the top)
   * - setup at SS, func
     - >= 0
     - +42.2 ps
     - +38.5 ps
   * - hold at FF, func
     - >= 0
     - +7.5 ps
     - -2.5 ps
   * - setup at SS, shift
     - >= 0
     - +4,224.2 ps
     - +488.0 ps
   * - hold at FF, shift
     - >= 0
     - +7.5 ps
     - -2.5 ps
   * - IR drop
     - 1% / 2%
     - 0.38%
     - 1.10%

The macros draw 14.914 mW a slice in sign-off's report, the stated
2 x 7.2 mW with the banks' leakage and pin loads, and 175.193 mW in the
engine. Power figures are estimates, because they rest on the stated macro
power.

Own figures
-----------

.. list-table::
   :header-rows: 1
   :widths: 40 20 25 15

   * - figure
     - limit
     - value
     - verdict
   * - flat setup at SS, func; shift
     - >= 0
     - +32.8 ps; +487.8 ps
     - pass
   * - flat hold at FF, func; shift
     - >= 0
     - -4.2 ps; -4.2 ps (TNS -49.2 ps)
     - fail
   * - flat setup at FF, hold at SS, func
     - >= 0
     - +180.7 ps; +10.5 ps
     - pass
   * - clock insertion and skew, flat, SS
     - 600 / 100 ps
     - 507.7 / 70.2 ps
     - pass
   * - SLVT share: engine, slice, top
     - 32%
     - 4.1%, 3.7%, 5.6%
     - pass
   * - top power, engine less eight slices
     - 11.0 mW
     - 9.108 mW (1.2: 9.193)
     - pass
   * - slice utilization at the floorplan
     - 52% within one point
     - 51.94%
     - pass
   * - outline and channels
     - 2:1, 12 um
     - 465.48 x 232.74 um, 9.996 um
     - pass
   * - macros
     - 16 ``fakeram7_64x256``, no other
     - 16 through the GDS, none withdrawn in 27 views
     - pass
   * - scan shift
     - every chain
     - slice 4 x 658, engine 40 chains of 29,478 flops
     - pass
   * - four-state, RTL and netlists
     - no unknown output
     - none
     - pass
   * - views against flat timing, SS and FF
     - 10 ps
     - 1,025 ports, largest 2.0 ps
     - pass
   * - port-register arrival, clk, SS / TT / FF
     - measured
     - 442.9 / 335.1 / 274.2 ps
     - recorded
   * - port-register arrival, hclk, SS / TT / FF
     - measured
     - 126.8 / 86.5 / 64.3 ps
     - recorded

Flat hold at FF fails on the same weight-port path as sign-off, 1.7 ps
further, which is the 4 to 6 ps that a block's hold loses in flat timing.
Power and cells by class beside release 1.2's are in
``build/sp/figures`` (``make sp-power-classes sp-cell-classes``): the slice
draws 21.899 mW against release 1.2's 22.577 mW and has 12,334 placed
cells against 11,215, and the top has 29,373 against 30,021.

Sign-off's mutants on the engine pass, with one survivor: ``held_bank``
inverted in the retire of ``u_slice3``'s store. The locked benches make no
collision under Verilator, which sign-off runs, so nothing there reaches
the holding register (``make sp-engine-collisions`` counts 32 collisions
in the ``stalls`` run under the project's simulator and none in Verilator's
build, which also runs fewer cycles). The same mutation is killed by the
store's unit bench (``make sp-store-mutants``), which is its better test.

RTL freeze
----------

No report of the pass calls for an RTL change: the store's paths have
+574 ps (read) and +178 ps (write) at SS in the slice, the slice meets
every goal, and the engine's only miss is a hold path at a port, which the
layout mends. The RTL is frozen at commit 23f9dbb, which fixes the
outlines in the floorplan scripts (its engine check was corrected in the
next commit):

.. list-table::
   :header-rows: 1

   * - level
     - die
     - core
   * - slice
     - 100.116 x 100.170 um, 10,028.6 um2
     - 97.956 x 98.010 um at (1.080, 1.080), 9,600.7 um2
   * - engine
     - 465.480 x 232.740 um, 108,335.8 um2
     - the die

A clean clone with those scripts rebuilt both levels with the first
pass's DEFs exactly (slice sha256 ``3f24a93b...``, engine ``5f29c909...``).
Each freeze check was seen to fail once on a wrong figure given to the
flow:

.. code-block:: text

   [ERROR FLW-0912] slice abstract 100.116 x 100.170 um, frozen at 100.000 x 100.170 um
   [ERROR FLW-0913] die 465.480 233.280 um, frozen at 465.480 232.740 um
   [ERROR FLW-0905] utilization 54.72% lies outside 51% to 53%    (a core 92.988 um wide)

Open
----

* Engine hold at FF: -2.5 ps in sign-off and -4.2 ps flat, on the weight
  port into the weight buffer.
* The figures in ``runs/signoff.csv`` are the first pass's and must be
  recorded again after the engine's closure. The flow's post-route ECO
  read the worst hold at FF as +2.6 ps, under its 5 ps margin, before and
  after its hold repair, on its own extraction. Why the repair left it was
  not analysed.
* The locked benches make no collision under Verilator, and no cycle with
  two writes with any simulator; the store's unit bench and the released
  slice bench cover both.
* As in earlier releases: DRC outside sampled windows, transistor-level
  LVS, crosstalk, EM and dynamic IR drop were not analysed.
