engine_lp-02: release 1.2's top on the slices of slice_lp-02
============================================================

The top of ``engine_lp-01`` laid out again on the views of ``slice_lp-02``,
with one change of its own: the repair at global routing mends hold only at
ends that miss the margin (``flow/engine_lp/global_route.tcl``,
``tools/hold_missed_only.tcl``), as the slice's does.

Why the top changed
-------------------

On slice_lp-02's views, with engine_lp-01's settings unchanged, the top
came out at 30,884 placed cells (30,500 without spares), over the 30,000
of its target, with 1,604 hold buffers against 1,136. The repair at global
routing met the hold margin at every end after about 490 buffers and went
on padding ends that already met it, to 1,144. The slice's inputs ask
about 10 ps more hold at FF (``slice_lp-02.rst``), so more ends meet the
margin narrowly after the tree. With hold mended at global routing only
where it misses, the repair there inserts 260 buffers, and the layout
keeps 729 hold buffers in all.

Sign-off
--------

``signoff run signoff/engine_lp.toml -j 8 --record``, with the engine's
power still listed as pending:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  power        4 of 4 items passed
           note: each lgu_slice counts with the 22.58 mW of its own run
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   FAIL  levels       0 of 1 items passed
           fail lgu_slice: build/signoff/slice_lp/report.json says FAIL
   FAIL  goals        9 of 10 items passed
           fail pending/power_mw: nothing fails under the pending row engine_lp:goals:power_mw: remove the row
   figures: ... cell_area_um2=5491.1 power_mw=189.81 setup_slack_ns=0.042048 hold_slack_ns=0.004215
   SIGNOFF FAIL engine_lp (not signed off): 28 passed; failed: levels, goals

Both failures are the pending rows (the slice's report failed on its own
row), which were then removed.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - engine_lp-01
     - engine_lp-02
     - goal
   * - engine power on the workload
     - 197.7 mW
     - 192.43 mW
     - 189.81 mW
     - <= 190.0
   * - top's power (engine less eight slices)
     - 9.750 mW
     - 8.933 mW
     - 9.193 mW
     - <= 9.0 (missed)
   * - top's cell area
     - 6,064.0 um2
     - 5,471.7 um2
     - 5,491.1 um2
     - <= 5,500
   * - top's placed cells without spares
     - 39,715
     - 29,843
     - 29,637
     - <= 30,000
   * - setup at SS; hold at FF, func
     - +41.1 ps; +4.2 ps
     - +52.1 ps; +9.7 ps
     - +42.0 ps; +4.2 ps
     - >= 0
   * - setup at SS; hold at FF, shift
     - +553.6 ps; +4.3 ps
     - +437.0 ps; +9.7 ps
     - +509.0 ps; +4.2 ps
     - >= 0
   * - sign-off's mean clk arrival at SS; port skew
     - 426 ps; 17.9 ps
     - 418 ps; 16.2 ps
     - 424 ps; 14.1 ps
     - 
   * - IR drop
     - 1.11%
     - 1.08%
     - 1.07%
     - <= 2%

The own figures of the working build, by ``make lp-flat-timing
lp-clock-tree lp-port-arrival lp-scan-hops lp-targets lp-vt-share
check-views-lp``:

* flat timing, func: setup +44.7 ps at SS, hold +2.6 ps at FF; shift:
  setup +505.9 ps at SS, hold +2.6 ps at FF;
* clock insertion 481.9 ps and skew 47.8 ps at SS;
* mean clk arrival at the port registers 421.9, 314.0 and 253.4 ps at SS,
  TT and FF (1.0: 426, 318, 257); hclk 108.8, 75.4 and 56.9 ps (1.0: 130,
  90, 68);
* hold buffers on scan inputs: 36 of 729 at the top, 5 of 34 in the slice;
* SLVT 5.0% of the engine's cells;
* the hand-off views within 10 ps of flat timing at every port, at SS and
  FF (the slow view's largest difference is -5.9 ps at ``res_valid``).

Power by class of the top (``make power-classes-engine_lp``), against
engine_lp-01: registers 4.516 mW (4.521), clock tree 2.083 with 740 cells
(1.846 with 643), combinational logic 1.013 (1.017), cure buffers 0.659
with 3,579 cells (0.628 with 3,400), rebuffers 0.586 with 2,963 (0.546
with 3,160), hold buffers 0.112 with 729 (0.157 with 1,136), clock gates
0.155, port buffers 0.046.

The top's power
---------------

The top misses its own 9.0 mW by 0.19 mW, and the whole rise over
engine_lp-01 is in the clock tree. Trials at global routing on copies of
this layout's placement looked for the cause and a remedy. Their cell
counts include the spares and come out about 600 cells lower than the
flow's own build, most of them cure buffers, so they compare among
themselves only.

.. list-table::
   :header-rows: 1

   * - trial
     - clock buffers
     - cells
     - nets to cure
     - window power (mW)
     - finding
   * - this layout's settings
     - 703
     - 29,373
     - 5,168
     - 4.25
     - 
   * - slices off the clock while the tree is built, hung back after it
     - 703
     - 
     - 
     - 
     - The tree is the same without the slices (latency 428 to 452 ps), so
       the slices' later registers do not cost it. With the same settings
       engine_lp-01's placement gave 600 clock buffers, this one 703.
   * - the tree builder ignoring sinks' insertion delays
     - 
     - 
     - 
     - 
     - Top registers 334 to 512 ps apart: the clock gates' branches are
       no longer balanced. Dropped.
   * - the top's tree aimed at the registers' own slew (load ratio 1.0)
     - 642
     - 
     - 
     - 4.15
     - The clock saves 0.10 mW of window power, but the hclk tree's latency
       rises from 110 to 155 ps, which leaves the hclk port arrival at SS
       at the edge of 1.0's 130 ps plus 25.
   * - the same with hclk held at a 40 ps clock-path transition
     - 698
     - 
     - 
     - 
     - The limit tightens every tree (clk leaves at 35 ps), so nothing is
       saved.
   * - registers left out of the driver sizing
     - 703
     - 32,503
     - 8,211
     - 4.17
     - Registers stay at x1 and save their clock power, but 3,166 more
       cure buffers break the 30,000 cells and the 5,500 um2.
   * - one round of driver sizing
     - 703
     - 31,151
     - 6,920
     - 4.20
     - 1,650 more cure buffers.
   * - registers sized one step at most
     - 703
     - 30,169
     - 5,957
     - 4.19
     - 796 more cells, over the 30,000 in the flow's build.
   * - only drivers of nets into a slice or whose route guides cross one
       sized
     - 703
     - 34,335
     - 10,773
     - 4.18
     - 485 drivers sized: the cure acts on nets among the blocks, the spine
       included, and not only on nets over them.
   * - scan inputs left out of the sizing's edge rule
     - 703
     - 29,383
     - 5,191
     - 4.25
     - No register changes size: the slow edges are at functional loads.

The driver sizing takes about 7,000 of the top's registers from x1 to x2
and x3; the registers draw 0.76 mW more than release 1.0's, which stayed
at x1, and keeping them small brings back the cure buffers that the cell and area targets
leave no room for. The tree builder's count of clock buffers differs by
about 100 between two placements of the same design with the same
settings. The top's power stays missed at 9.193 mW; it is a project figure
and not a sign-off goal, so it stands in the README and not in
``signoff/pending``. The engine's goal of 190.0 mW is met.
