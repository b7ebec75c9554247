slice_lp-02: release 1.2's slice with a cheaper clock tree
==========================================================

The slice of ``slice_lp-01`` missed its power goal by 0.34 mW. This layout
keeps its netlist, floorplan, margins (setup 15 ps, hold 8 ps), power
pricing and chain reorder, and changes four settings, each for a cause read
on the layout (``flow/slice_lp/config.mk``, ``tools/slice_lp_layout.mk``,
``tools/hold_missed_only.tcl``):

* Clock gates stop at the x4 size. The tree had sized lane gates up to
  ``ICGx8DC``, whose clock pin is 5.9 fF against 2.2 fF, to drive 32
  registers no faster than they need.
* The tree builder aims the leaves at the registers' own clock slew
  (load ratio 1.0) rather than at 0.6 of it. The registers' clock power is
  flat over clock slews of 20 to 80 ps, so the sharper edges bought nothing
  but buffers: the tree goes from 114 to 74 cells.
* The macros' clock buffers are ``BUFx6f`` in place of 1.0's ``BUFx12f``;
  two macro clock pins take an edge well inside the slew limit from it.
* The repair at global routing mends hold only at ends that miss the
  margin. Before, it also padded ends that met the margin narrowly, and on
  the macros' write data that put a hold buffer on most of the 512 pins for
  the few ends that missed; the ends were padded after the tree already,
  and the post-route ECO mends what routing takes below the margin.

The settings were judged in turn on a copy of the project at global
routing by window power and cells by class, then on a sign-off power run
(the table in ``slice_lp-01.rst``, "A further layout after the sign-off").
The layout built by the flow here has the DEF of the copy's last trial
(``107fb5a9...``).

Sign-off
--------

``signoff run signoff/slice_lp.toml -j 8 --record``, with the slice's
power still listed as pending:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  clocks       10 of 10 items passed
   PASS  drc          3 of 3 items passed
   PASS  power        3 of 3 items passed
   PASS  ir           2 of 2 items passed
   FAIL  goals        8 of 9 items passed
           fail pending/power_mw: nothing fails under the pending row slice_lp:goals:power_mw: remove the row
   figures: ... cell_area_um2=1778.4 wire_length_um=78323 power_mw=22.577 setup_slack_ns=0.045995 hold_slack_ns=0.007293
   SIGNOFF FAIL slice_lp (not signed off): 27 passed; failed: goals

The only failure is the pending row itself, which was then removed.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - slice_lp-01
     - slice_lp-02
     - goal
   * - power on the workload
     - 23.498 mW
     - 22.937 mW
     - 22.577 mW
     - <= 22.6
   * - cell area
     - 1,904.4 um2
     - 1,810.9 um2
     - 1,778.4 um2
     - <= 1,905
   * - setup at SS; hold at FF
     - +17.8 ps; +9.5 ps
     - +37.7 ps; +10.4 ps
     - +46.0 ps; +7.3 ps
     - >= 0
   * - placed cells (without spares)
     - 11,965 (11,845)
     - 11,347 (11,227)
     - 11,215 (11,095)
     -

Power by class (``make power-classes-slice_lp``), against slice_lp-01:
registers 2.591 mW (2.588), clock gates 0.311 (0.388), combinational logic
2.875 (2.885), clock tree 0.707 (0.918), hold buffers 0.018 with 34 cells
(0.129 with 266), rebuffers 0.415 with 517 cells (0.445 with 523),
remapped gates 0.075 (479), ports 0.023, macros 15.562. The goal is met by
0.023 mW.

What it costs
-------------

* Hold at FF is 3.1 ps lower than slice_lp-01's, still above the 0 that
  sign-off asks and near the slice's 8 ps margin; the engine's flat hold
  at FF reads +2.6 ps (``engine_lp-02.rst``).
* Clock-pin slew at TT rises from 25.8 to 42.5 ps against the 60 ps limit
  (sign-off's clocks check); port skew goes from 10.4 to 12.2 ps.
* The slower tree puts the earliest registers later: the view's shortest
  clock tree path at SS goes from 120.1 to 135.7 ps, its longest stays at
  187 ps, and inputs ask about 10 ps more hold at FF of the top. The top
  balances its registers to the middle of the two, about 11 ps later than
  on slice_lp-01's views.
