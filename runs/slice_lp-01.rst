slice_lp-01: release 1.2's slice
================================

The slice is release 1.0's netlist laid out again (``flow/slice_lp``).
Each idea was judged at global routing on the power of a workload window
(``report_power_profile`` at TT on 2,048 clk cycles of the workload's
ports, a check of the trials only, which the flow never reads), then the
chosen layout was signed off. Release 1.0's slice reads 8.55 mW on the
same window.

.. list-table:: Layouts tried, at global routing
   :header-rows: 1

   * - layout
     - cells
     - hold buffers
     - rebuffers
     - window power (mW)
   * - 1.2's constraints only (scan_en on the shift budget, margins 15 and 8 ps)
     - 11,960
     - 1,000
     - 480
     - 8.60
   * - power priced on the stalls run, registers drawn together
     - 11,980
     - 888
     - 519
     - 8.32
   * - and the macros clocked a buffer stage ahead
     - 11,702
     - 510
     - 492
     - 8.09
   * - the same with two stages ahead
     - 11,754
     - 662
     - 519
     - 8.17
   * - and the chains reordered on the tree
     - 11,800
     - 374
     - 732
     - 8.08
   * - and the port buffers held at BUFx2 (signed off)
     - 11,347
     - 266
     - 523
     - 8.08

Side trials on the last layout changed nothing worth keeping: a hold
margin of 6 ps (8.08), power priced at twice the weight (8.33), a skew
bound of 45 ps in the tree (8.05), placement density 0.72 and 0.82 (8.02,
8.38), and power recovery at global routing, which with 15 ps of setup in
hand resized no cell (without the margin it resized 1,378 cells for 1.6%
of power and left 11.9 ps).

Placement priced by power had put 298 of the 325 output ports and 72 inputs
on ``HB1xp67`` delay cells. Their slow edges moved the slice's outputs out
by 46 ps and reached the top's nets, which then needed about 1,000 more
buffers from the router's cure; the slice's flow now sets the port buffers
back to ``BUFx2`` after placement and holds them.

Sign-off
--------

``signoff run signoff/slice_lp.toml -j 8 --record``:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  power        3 of 3 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   FAIL  goals        7 of 8 items passed
           fail power_mw: 22.937 (at most 22.6)
   SIGNOFF FAIL slice_lp (not signed off): 27 passed; failed: goals

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (slice-15)
     - slice_lp-01
   * - power on the workload
     - 23.498 mW
     - 22.937 mW
   * - cell area
     - 1,904.4 um2
     - 1,810.9 um2
   * - setup at SS; hold at FF
     - +17.8 ps; +9.5 ps
     - +37.7 ps; +10.4 ps
   * - placed cells (without spares)
     - 11,845
     - 11,227
   * - SLVT share
     - 8.5%
     - 8.1%

Power by class (``make power-classes-slice_lp``): registers 2.588 mW,
clock gates 0.388, combinational logic 2.885, clock tree 0.918, hold
buffers 0.129 (266), rebuffers 0.445 (523), ports 0.021, macros 15.562.
Against release 1.0 the slice gains 0.49 mW on hold buffers and 0.14 on
logic, and loses 0.03 on rebuffers and 0.02 on the tree.

The goal of 22.6 mW is missed by 0.34 mW after the layouts above and
stands in ``signoff/pending``. Macros are charged 15.56 mW and registers
2.59 mW whatever the layout does, so the layout works on the remaining
5.0 mW, of which 7% would be needed. The 15 ps setup margin keeps about
500 rebuffers, which no recovery could take back.

A further layout after the sign-off
-----------------------------------

Later trials on a copy of the project, with the same margins, netlist and
chain reorder, found three more causes and met the goal narrowly on a
sign-off power run (``--only power``) of the copy; they are not in the
committed flow, which the clean run of ``runs/release-1.2.rst`` built.

.. list-table::
   :header-rows: 1

   * - change, added in turn
     - window power (mW)
     - clock, hold, rebuffer cells
     - sign-off power
   * - signed-off slice_lp-01
     - 8.08
     - 114, 266, 523
     - 22.937 mW
   * - clock gates held at x4 or below (the tree sized lane gates up to
       ``ICGx8DC``, whose clock pin is 5.9 fF against 2.2 fF)
     - 7.93
     - 127, 470, 519
     - 
   * - and the tree built to a leaf load ratio of 1.0 (register clock power
       is flat over clock slews of 20 to 80 ps)
     - 7.76
     - 74, 238, 486
     - 
   * - and ``BUFx6f`` macro clock buffers
     - 7.74
     - 74, 197, 517
     - 22.601 mW
   * - and hold repair at global routing only where hold is missed, as the
       post-route ECO repairs it
     - 7.72
     - 74, 28, 517
     - 22.577 mW

The last layout routed with no marker; its setup at SS reads 39.8 ps and
hold at FF 8.1 ps on the project's own extraction (2.5 ps less hold than
slice_lp-01), and clock-pin slew at TT rises from 26 to 44 ps against the
60 ps limit. It was not signed off in full, nor built into the engine, at
that point; the flow took it up afterwards as ``slice_lp-02``. Over placement seeds 1 to 4 its window power stays within 7.72
to 7.84 mW, where the committed settings swing from 7.99 to 8.33 mW with the
hold buffers of the macros' write data (266 to 1,174).
