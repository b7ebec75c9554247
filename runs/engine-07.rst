engine-07 to engine-11: scan chains, clock tree and route of the engine
=======================================================================

RTL 75f16b8, placed as in engine-06 on the routed slice's abstract and
views, taken through the clock tree, routing and GDS with
``make engine-final NUM_CORES=8``. Setup is repaired at SS and hold at SS
and FF, each corner with the slice's own view of it.

Placed timing now reads the slice's slow view. The worst placed paths are
``scan_en`` into the slices' scan enable pins (-54.3 ps into ``u_slice3``
with an ideal clock). They were not timed before, because the slice had no
arcs in the placed report. The tree gives the slice pins their clock
before the top's registers, and these paths then meet.

Scan chains
-----------

The top's flops are cut into chains 32 to 38 on clk and chain 39 on hclk
after global placement, by clock domain. The synchronizer flops (16) stay
off the chains. The scan shift simulation of the routed engine with the
slices' netlists finds every chain at its expected length:

.. code-block:: text

   netlist build/engine/final.v: 8435 flops, 16 in synchronizers
   block lgu_slice: 8 copies of 2368 flops
   chain 0: 592 flops
   ...
   chain 32: 1162 flops
   ...
   chain 38: 1162 flops
   chain 39: 285 flops
   scan shift: passed, 27363 flops in 40 chains

On a copy of the netlist with one scan input of chain 35 tied low it
fails:

.. code-block:: text

   chain 34: 1162 flops
   FAIL chain 35: scan_out does not follow scan_in
   chain 36: 1162 flops

Clock tree
----------

The trunk runs from the northeast pin into the north strip of the spine,
then west to the middle, where an H-tree splits to the four column taps.
The trunk and H-tree are 11 LVT buffers (BUFx16f) placed by script. Each
tap drives one slice driver for its two slice pins and one register root
for the top's sinks nearest that column.

engine-07 gave the tree builder the register roots, the clock gates'
outputs and hclk as ``-clk_nets``. The branches behind the 52 clock gates
then came out 110 to 215 ps later than the ungated flops of the same root,
and balancing by delay buffers at the roots could not meet both
(159 buffers, skew 239 ps by estimate, -77 ps of setup and hold after
repair). From engine-08 on the tree builder is given no list. It keeps
the placed trunk and H-tree, balances the gated branches and takes the
slices' clock tree paths from their view, so the slice pins are clocked
about 140 ps ahead of the top's registers.

In engine-08 the builder put one more buffer on the port's 95 um wire,
which is where the spine begins, since no cell can stand beside the
slices. That cost about 110 ps of insertion. From engine-09 on the trunk
and H-tree are held with set_dont_touch.

A script then compares the mean arrival of the top's registers with the
slice flops (slice pin plus the middle of the view's shortest and longest
clock tree path) and delays the slice drivers or a register root by one
buffer at a time. engine-10 took four buffers, one at each register root.

.. list-table::
   :header-rows: 1

   * - figure (clock tree, estimated at SS)
     - engine-08
     - engine-10
   * - slice clock pins (ps)
     - 357 to 372
     - 267 to 279
   * - slice flops (ps)
     - 489 to 539
     - 400 to 447
   * - top registers (ps)
     - 500 to 531
     - 414 to 447
   * - skew over both (ps)
     - 50
     - 46
   * - setup, hold after repair (ps)
     - +16.7, +8.1
     - +21.4, +7.8
   * - hold buffers
     - 1,196
     - 1,186

The double-width rule on the trunk was not kept on M6 and M7. The router
warns that the cuts under wide wires there would have to be as wide as
the metal, and writes 769 um of those nets as taper at the least width.

Routing
-------

engine-08 overflowed at global route (3,035 tracks, M2, M4 and M6) at the
west entrance of the spine, where 460 pins spread over 66 um of edge fed
the port registers packed against the west guide. engine-09 pitched the
pins at 0.096 um (44 um of edge) and opened the end guides to the die's
edges, which pushed the port buffers into the 4.5 um strips and moved the
overflow to the vertical layers (2,318 tracks). engine-10 leaves 8 um end
strips for the port buffers and holds back 10% of the tracks above M2
(20% on M2) in place of the platform's 25%.

.. code-block:: text

   engine-08  Total  4453782  853995  19.17%  10 / 6 / 3035
   engine-09  Total  4453593  866620  19.46%  10 / 10 / 2318
   engine-10  Total  5315891  821922  15.46%  0 / 0 / 0
   engine-10  Tightest area (167.6, 114.0) (169.9, 116.3) um: 117% of what detailed routing can fill

Detailed routing of engine-10 ended with no violation in 7 iterations
(7,127 after the first). The final area is 63,081 um2, of which 57,831 are
the slices.

Slew
----

The whole sign-off run of engine-10 (engine-10.rst) failed the slew limit
on 42 pins at SS, up to 419 ps against 320. They are long nets, such as an
INVx1 driving 23 fF of wire to an AO332. The repair after global routing
had found them but gave its buffers back (RSZ-9988, no place in the rows),
because the unit guides are closed to other cells and the 4.5 um strips
beside them were full of hold and clock buffers. Two tries that were not
kept:

* The router's own repair on extracted parasitics after detailed routing
  buffered 2,094 nets for the slice pins' sharper limit, lost 170 ps of
  setup and undid every round, leaving 62 pins over.
* A second limit repair before detailed routing, with a margin of 25% and
  then 10%, inserted 7,903 and 9,304 buffers and left setup at -129 and
  -155 ps by extraction.

engine-11 widens the strips to 6 um. The repair after global routing then
places its buffers (11,048, most of them for the slice pins' limit), and
extraction shows no pin over a limit.

.. list-table::
   :header-rows: 1

   * - figure
     - engine-10
     - engine-11
   * - strips beside the guides (um)
     - 4.5
     - 6.0
   * - clock tree: skew, top registers (ps, estimate)
     - 46, 414 to 447
     - 50, 433 to 468
   * - setup, hold after the tree (ps)
     - +21.4, +7.8
     - +29.5, +7.9
   * - global route overflow
     - 0
     - 0
   * - detailed route violations
     - 0
     - 0
   * - sign-off slew (pins over at SS)
     - 42
     - 0
   * - sign-off setup, hold (ps)
     - +33.3 (SS), +1.1 (FF)
     - see engine-11.rst
