engine_sp-01: release 1.4's engine, first pass
==============================================

The top is release 1.2's RTL (its synthesized netlist is equal to
engine_lp's, 20,377 cells) laid out with release 1.2's settings on the
single-port slice (``flow/engine_sp``). Release 1.0's outline, pin, slice,
tap, guide and grid scripts are read from ``flow/engine`` unchanged. The
slice is slice_sp-01 (its abstract's SHA-256 begins ``f3d82f19``), and the
flow ran on 4 threads.

Outline
-------

The slice floorplan gives a slice of 100.116 x 100.17 um (core 97.956 x
98.010 um, 1,874.8 um2 of cells and 3,112.2 um2 of macros, 51.94%).
Release 1.0's geometry then gives:

.. list-table::
   :header-rows: 1

   * - figure
     - derivation
     - value
   * - least width
     - 4 x 100.116 + 3 channels of 10 + 2 end margins of 5
     - 440.464 um
   * - least height
     - 2 x 100.17 + spine of 30 + 2 margins of 1
     - 232.34 um
   * - height
     - larger of 232.34 and 440.464 / 2, up to a pair of rows (0.54 um)
     - 232.74 um
   * - width
     - twice the height
     - 465.48 um
   * - spine
     - 101.17 to 131.57 um
     - 30.40 um
   * - channels
     - slices at x 17.52, 127.632, 237.744, 347.856 um
     - 9.996 um

The outline is 108,335.8 um2, against 82,012 um2 in release 1.0. Pins keep
release 1.0's order, layers and 0.096 um pitch about the spine's middle
(116.37 um): the west edge spans 92.46 to 140.27 um and the east edge
104.03 to 128.72 um, each 15.1 um north of release 1.0's. The tables are
in ``doc/pins/engine_sp``. ``make sp-engine-targets`` passes on outline,
pin sides, slice rows, channels, halo, layers and chains.

The clock pin at the northeast corner now has the trunk wire's width
(0.16 um, ``flow/engine_sp/pins.tcl``). On a provisional abstract the
kit's 0.032 um pin left one router violation (``Rect Only`` on M7 where
the wide port wire tapered into the pin), also after the post-route ECO.

Placed timing
-------------

At placement, with ideal clocks and estimated wires at SS
(``build/engine_sp/place_timing.rpt``):

.. code-block:: text

   tns max 0.00
   wns max 0.00
   worst slack max 23.50
   worst slack min 26.97

The worst setup path runs from ``u_distributor.up_count[6]`` to
``u_distributor.control[9]``. After the tree and its repair the flow
estimates +31.8 ps of setup and +7.9 ps of hold.

Clock trunk
-----------

With release 1.0's trunk (five buffers 56 um apart from the corner to the
middle), a provisional abstract of 100.3 x 100.2 um put the slice pins at
284 to 293 ps by the flow's estimate, 34 ps later than in release 1.2. The trunk now takes two hops of about
112 um (``CLOCK_TRUNK_STEP = 115``). On the wide M6 and M7 wires a hop
costs about 5 ps of wire and 27 ps of buffer, so the two buffers saved
bring the slice pins back to 246 to 255 ps on the same abstract.

In one strip, the east half of the H-tree ran back over the trunk. The
router gave the branch 35 um of M4 there, and routed flat timing put the
east slices' pins about 15 ps after the west ones (316 to 321 ps against
298 to 308 ps). The trunk now stands in the north strip and the H-tree in the
south strip (``flow/engine_sp/clock_tree_start.tcl``), which adds 26 um of
wire across the spine. The farthest slice clock pin is then about 551 um
of wire from the corner, and the eight slice pins lie within 8 ps of each
other.

.. list-table:: Flat timing of the routed engine, on the flow's extraction of both levels
   :header-rows: 1

   * - figure
     - trunk and H-tree in one strip
     - in two strips
   * - setup at SS, func
     - +9.2 ps
     - +29.1 ps
   * - hold at FF, func
     - +5.9 ps
     - +4.7 ps
   * - slice clock pins at SS
     - 298.3 to 320.7 ps
     - 305.7 to 313.7 ps
   * - insertion at SS, flat
     - 516.9 ps
     - 509.8 ps
   * - skew at SS, flat
     - 84.1 ps
     - 69.2 ps

Flat timing of the placed engine
--------------------------------

``make sp-engine-trial`` and ``make sp-engine-flat SP_FLAT_STAGE=placed``
read both levels' tree databases (placed, not routed) with parasitics
estimated on a global route in the same session. The placement estimate
left out the spares' tie nets, which flat timing refuses, so
``scripts/flat_timing_trial.tcl`` routes globally when it is given the
layers. Figures are estimates:

.. code-block:: text

   FIGURE flat func slow setup wns_ps -34.7 tns_ps -259.0
   FIGURE flat func fast hold wns_ps -20.8 tns_ps -185.5
   FIGURE flat shift slow setup wns_ps 417.1 tns_ps 0.0
   FIGURE flat shift fast hold wns_ps -20.8 tns_ps -185.5
   FIGURE clock slow insertion_ps 578.2 skew_ps 75.4
   FIGURE clock fast insertion_ps 358.8 skew_ps 69.1

The worst setup path is ``wgt_valid`` into an entry clock gate of the
weight buffer (launch 571.8 ps, capture 343.2 ps) and the worst hold path
a scan hop into the spine. Both come from the estimate's clock, which puts
the tree about 70 ps later than the routed extraction and spreads the top's
registers. The routed figures below supersede them.

Routed engine
-------------

Global routing ends without overflow. Its repair flags 5,557 nets into or
over the slices (RSZ-9972; 5,141 in release 1.2) and inserts 158 buffers
and 255 hold buffers. Detailed routing and the post-route ECO end with no
violation:

.. code-block:: text

   [INFO FLW-0997] slow corner: setup 39.1 ps before, 39.1 ps after, hold 13.7 ps before, 13.7 ps after
   [INFO FLW-0997] fast corner: setup 183.8 ps before, 183.8 ps after, hold 2.6 ps before, 2.6 ps after
   [INFO FLW-0998] 9 cells inserted, 5 resized, 0 removed, 22 nets rerouted, 0 router violations after

Flat timing (``make sp-engine-flat``), on the flow's extraction of the
top and sign-off's extraction of the slice:

.. code-block:: text

   FIGURE flat func slow setup wns_ps 31.4 tns_ps 0.0
   FIGURE flat func fast hold wns_ps 4.7 tns_ps 0.0
   FIGURE flat shift slow setup wns_ps 478.7 tns_ps 0.0
   FIGURE flat shift fast hold wns_ps 4.7 tns_ps 0.0
   latest     507.7 ps at u_slice7/store.held_data[4]$_DFF_P_/CLK
   earliest   439.8 ps at u_slice4/store.store_bank[1].sram.memory/clk
   FIGURE clock slow insertion_ps 507.7 skew_ps 67.9
   FIGURE clock fast insertion_ps 292.5 skew_ps 42.2

The worst setup path is ``wgt_valid`` into the entry clock gate of the
weight buffer, as in the placed estimate; inside a slice the worst is
+37.8 ps. The worst hold path lies in the register block (``haddr[4]`` to
``data_index[2]``). Of the 67.9 ps of skew, about 61 ps is the slice's own
spread between its macros, clocked ahead, and its latest flops.

The top has 29,373 cells with 384 spares and 5,365.4 um2 of cell area
(goal 6,064). The scan shift passes through all 40 chains (29,478 flops;
top chains of 1,162 and the hclk chain of 288, slice chains of 658). The
GDS holds the eight slices with their layout; the kit's
``fakeram7_64x256`` is an empty stub. The abstract and the three timing
views are written.

Not checked
-----------

Sign-off was run only as ``--early`` on the placed DEF (lock, placement,
constrained, exceptions and sdc pass) and ``--only design`` (passes). Power,
IR drop, DRC, LVS, sign-off slack on its own extraction and the SLVT figure
were not run; ``scripts/vt_share.tcl`` knows no ``fakeram7_64x256`` and
refuses the slice. Every figure above rests on the macro's typical-only view
and on slice_sp-01, and is an estimate.
