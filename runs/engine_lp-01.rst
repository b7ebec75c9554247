engine_lp-01: release 1.2's top
===============================

The engine is release 1.1's RTL laid out again on release 1.2's slices
(``flow/engine_lp``). Each idea was judged at global routing on the placed
cells by class, area and the router's count of nets to cure (RSZ-9972);
the trials marked 1.0 ran on release 1.0's slice views, the others on
release 1.2's. Cell counts include the 384 spares.

.. list-table:: Layouts tried, at global routing
   :header-rows: 1

   * - layout
     - cells
     - area (um2)
     - nets to cure
     - cure buffers
     - hold buffers
   * - release 1.0 (engine-17)
     - 40,094
     - 6,063.7
     - 9,926
     - 10,862
     - 4,318
   * - 1.2's constraints only (1.0 views)
     - 40,470
     - 5,889.5
     - 12,117
     - 11,251
     - 4,065
   * - power priced, scan flops sized for their wires (1.0 views)
     - 37,593
     - 5,801.1
     - 10,702
     - 9,707
     - 2,487
   * - and chains reordered on the tree (1.0 views)
     - 36,308
     - 5,738.6
     - 10,650
     - 9,800
     - 979
   * - and every driver of a slow net sized, two rounds (1.0 views)
     - 34,209
     - 5,742.1
     - 8,250
     - 7,232
     - 1,403
   * - and 10% slew margin in the design repair (1.0 views)
     - 31,856
     - 5,574.0
     - 6,539
     - 4,809
     - 1,450
   * - 20% slew margin (1.0 views)
     - 30,503
     - 5,484.9
     - 5,420
     - 3,664
     - 1,168
   * - 20% and a balanced scan_en tree of 10 loads (1.0 views)
     - 30,496
     - 5,494.2
     - 5,331
     - 3,535
     - 1,299
   * - 30% and the tree (1.0 views)
     - 30,323
     - 5,502.3
     - 5,175
     - 3,501
     - 1,398
   * - 25% and a tree of 14 loads, release 1.2's slices (signed off)
     - 30,227
     - 5,471.7
     - 5,141
     - 3,400
     - 1,136

The rule behind the cure is the edge at a net's loads: on ``cts.odb`` every
spine net slower than about 55 ps at SS is cured and almost none faster
(``runs/classes-1.0.rst``). Sizing the drivers and keeping slew margin
sharpen the edges before the router looks. Both cost area in bigger cells
and registers' power (the top's registers draw 4.52 mW, 0.77 more than in
release 1.0), and save more in buffers.

Two faults were found on the way. The slice's port buffers had become
delay cells under power pricing (``runs/slice_lp-01.rst``), which cost the
top about 1,000 cure buffers until the slice held them. With edges only
just under 55 ps, the post-route ECO cured a few nets again after routing
and took setup at SS from +40.5 ps to -15.2 ps in one layout; the final
layout leaves it +48.4 ps (7 nets, 9 cells). The top's flow had also read
release 1.0's slice views through the make environment until its config
set them outright.

Sign-off
--------

``signoff run signoff/engine_lp.toml -j 8 --record``, before the slice's
power was listed as pending:

.. code-block:: text

   PASS  rebuilt      2 of 2 items passed
   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   FAIL  levels       0 of 1 items passed
           fail lgu_slice: build/signoff/slice_lp/report.json says FAIL
   FAIL  goals        8 of 9 items passed
           fail power_mw: 192.43 (at most 190)
   SIGNOFF FAIL engine_lp (not signed off): 28 passed; failed: levels, goals

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - engine_lp-01
     - goal
   * - engine power on the workload
     - 197.7 mW
     - 192.43 mW
     - <= 190.0
   * - top's power (engine less eight slices)
     - 9.750 mW
     - 8.933 mW
     - <= 9.0
   * - top's cell area
     - 6,064.0 um2
     - 5,471.7 um2
     - <= 5,500
   * - top's placed cells without spares
     - 39,715
     - 29,843
     - <= 30,000
   * - setup at SS; hold at FF, func
     - +41.1 ps; +4.2 ps
     - +52.1 ps; +9.7 ps
     - >= 0
   * - setup at SS; hold at FF, shift
     - +553.6 ps; +4.3 ps
     - +437.0 ps; +9.7 ps
     - >= 0
   * - mean clk arrival at SS; port skew
     - 426 ps; 17.9 ps
     - 418 ps; 16.2 ps
     - within 10 ps of 426
   * - IR drop
     - 1.11%
     - 1.08%
     - <= 2%

Power by class of the top (``make power-classes-engine_lp``): registers
4.521 mW, clock tree 1.846, combinational logic 1.017, cure buffers 0.628
(3,400), rebuffers 0.546 (3,160), hold buffers 0.157 (1,136), clock gates
0.148, port buffers 0.047, scan_en tree 0.002 (575).

Nets cured by class (``make cure-classes-engine_lp``), against release 1.0:

.. code-block:: text

   class               1.0 cured  1.2 cured   1.0 buffers  1.2 buffers
   stream data              1012        164          1112           46
   broadcast                 769        463           865          302
   weight words             1533       1299          1642          415
   result entries           3580       1919          3872         1050
   rank sums                1380        724          1547          527
   scan                      776        252          1127          251
   reset and test            189        129           246          154
   other                     703        526           711          137
   total                    9942       5476         11122         2882

The replay of release 1.2's step flags the same 5,141 nets as the step but
inserts 2,882 buffers against the step's 3,411, since the repair's choice
of cells under a priced power test is not the same in the replay; the
class counts are those of the replay. No class lost its cure: reset,
``scan_en`` and ``test_mode`` nets are cured where their edges are slow.

The engine's power goal is missed only through the slices: the top meets
its 9.0 mW, and eight slices at 22.937 mW give 183.5 mW. It stands in
``signoff/pending`` beside the slice's.
