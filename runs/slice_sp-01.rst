slice_sp-01: the derivative's slice, first full pass
===================================================

The slice of release 1.4 holds its partial-sum store in two
``fakeram7_64x256`` banks (``build/sp/source``, the released sources with
the ``eco``, ``lp`` and ``sp`` patches). It was laid out from release 1.2's
settings at 0.909 ns (``flow/slice_sp``) through routing, the post-route
ECO, GDS, the abstract and the three timing views, with the scan shift
through its chains. Sign-off ran only ``--early`` on the placed DEF and
``--only design``, both passing.

Trial netlist
-------------

.. list-table:: First synthesis at SS, against release 1.2's netlist
   :header-rows: 1

   * - figure
     - 1.2
     - 1.4
   * - cells, macros included
     - 9,966
     - 11,181
   * - registers
     - 2,368
     - 2,632
   * - macros
     - 8 ``fakeregfile_64x64``
     - 2 ``fakeram7_64x256``
   * - cell area (Liberty)
     - 1,518.4 um2
     - 1,683.0 um2
   * - cell area, flops at their scan twins' area
     - 1,691.0 um2
     - 1,874.8 um2
   * - macro area (LEF)
     - 1,872.6 um2
     - 3,112.2 um2

The 264 new registers are the holding register (256 data bits, 6 address
bits, the bank and the valid bit). Synthesis estimates the layout to meet
the clock with 10 ps to spare. The netlist needs no RTL change for timing
or layout.

Floorplan
---------

The core is square, so that the engine stays 2:1, and sized at 52% of
cells and macros, with flops counted at their scan twins' area as in
release 1.0:

* core area (1,874.8 + 3,112.2) / 0.52 = 9,590.4 um2, a side of 97.93 um
* width rounded up to an even number of sites: 97.956 um
* height rounded up to whole rows: 363 rows, 98.010 um
* utilization 4,987.0 / 9,600.7 um2 = 51.94%
* die 100.116 x 100.170 um, with 1.08 um of margin on every side

The two banks take 66.5 um of the width. The channel must hold, beside the
pins, the store logic of about 316 um2: 256 read registers and bank
selects (123 um2), the holding register (96 um2), two write selects a bit
(60 um2) and a budget of one buffer on each of the 512 write bits
(37 um2). At 60% in rows as tall as a bank (46.8 um) that needs about
11 um. The 256 read-register outputs and 256 lane sums, with about 20
addresses and controls, cross the channel's south end on M3 and M5, about
46.7 tracks per um once the grid's M5 straps are taken off. With half of
them kept for pin access and local wires, 532 nets take 22.8 um, so the
floorplan accepts no channel under 23 um (``SLICE_CHANNEL_WIDTH``).

Outer strips of (31.456 - 23) / 2 = 4.2 um could not hold tapped rows,
which need 14.5 um and a 1 um halo. The banks therefore stand flush with
the core's west and east edges and at its north edge, and the channel
takes the whole 31.442 um between the pin edges (x = 34.330 to 65.772 um).
The banks' bottom edge is at y = 52.272 um, a multiple of the M4 pitch, so
that every pin lies on an M4 track.

.. list-table:: Outline
   :header-rows: 1

   * - item
     - size
   * - die
     - 100.116 x 100.170 um
   * - core
     - 97.956 x 98.010 um at (1.08, 1.08)
   * - bank 0 (MY), bank 1 (R0)
     - 33.25 x 46.8 um each, at x = 1.080 and 65.772 um, y = 52.272 um
   * - channel
     - 31.442 um wide, 46.8 um tall
   * - rows below the banks
     - 51.2 um, full width
   * - pins
     - 401 and ``clk`` on the south edge in release 1.0's order, ``clk`` at
       x = 49.788 um

Store logic in the channel
--------------------------

Three placements were judged at global routing. In the first, placement
was free. In the second, a region over the channel held every store cell:
the read registers and bank selects, the holding register, and every cell
on a bank's pins (1,309 cells). The third held the same cells but the read
registers. Every trial was detail-routed to the end.

.. list-table:: Store placements
   :header-rows: 1

   * - figure
     - free (slice_sp-01)
     - all held (slice_sp-02)
     - read registers free (slice_sp-03)
   * - placed setup at SS (WNS, TNS)
     - +3.7 ps, 0
     - -24.5 ps, -168.6 ps
     - -7.5 ps, -12.3 ps
   * - global-route overflow, first routes
     - 653 tracks
     - 5,213 tracks
     - 11,370 tracks
   * - global-route overflow, final
     - 1 track on 1 edge
     - 580 tracks on 506 edges
     - 311 tracks on 248 edges
   * - wire length
     - 115,757 um
     - 145,481 um
     - 169,025 um
   * - hold buffers to global routing
     - 14
     - 44
     - 904
   * - detailed-route violations, first and last pass
     - 970, 0
     - 1,288, 0
     - 2,246, 0

Held in the region, the store cells crowded the pin edges in the read band,
where the overflow sat on both sides of each edge: in the first rows of the
channel and over the banks, where M1 to M4 are blocked and only M5 and M6
remain. The free placement is kept. It puts most of the store logic in the
channel without a region, and the rest within 10 um below the banks, at
the channel's mouth:

.. list-table:: Store cells of slice_sp-01
   :header-rows: 1

   * - cells
     - in the channel
     - below the banks
   * - read registers
     - 213
     - 43
   * - bank selects
     - 221
     - 35
   * - holding register and its clock gate
     - 265
     - 0
   * - write selects
     - 512
     - 0
   * - drivers of address, write and chip enable
     - 16
     - 0

Global routing and pin access
-----------------------------

At global routing one gcell edge in the channel keeps one M4 track of
overflow. The tightest area is in the write band beside bank 1, at 86% of
what the detailed router can fill, and no part of the die is above 100%.
M4 is 21.7% used, M6 11.8%.

The whole slice was detail-routed, which took about two seconds. Violations
fell from 970 on the first pass to none on the sixth. ``make sp-pin-access``
finds every one of the 521 signal pins of each bank reached by its net's
routing, on the router's own result and again on the final DEF, and no
pin-access message in the router's logs. The post-route ECO added two
cells, rerouted four nets and left no violation.

Timing
------

Placed timing at SS reads the scan flops, the clock gates, 5% OCV and 30 ps
of setup uncertainty, with an ideal clock (``build/slice_sp/place_timing.rpt``):

.. code-block:: text

   tns max 0.00
   wns max 0.00
   worst slack max 3.72
   worst slack min 28.90
   Startpoint: ctrl.data_1[8]$_SDFF_PP0_
   Endpoint: lanes[7].lane_unit.product_high[14]$_SDFF_PP0_
                                839.4   data required time
                               -835.7   data arrival time

The ten worst placed paths, +3.7 to +11.9 ps, end in the lanes'
multipliers, dot products and accumulators. The store is far from them: at SS the
read path into the read registers has +574 ps and the write data into the
banks +178 ps.

.. list-table:: Timing by stage (SS setup, FF hold)
   :header-rows: 1

   * - stage
     - setup
     - hold
   * - placement (ideal clock)
     - +3.7 ps
     - +28.9 ps
   * - clock tree, after repair
     - +31.6 ps
     - +8.1 ps
   * - global routing
     - +24.4 ps
     -
   * - routed, after the ECO (flow constraints, extracted)
     - +36.4 ps
     - +8.1 ps
   * - routed, sign-off constraints: func; shift
     - +36.4 ps; +4,220.0 ps
     - +6.5 ps; +6.5 ps
   * - slow and fast views (no port driver, no source latency)
     - +36.4 ps
     - +3.9 ps

The routed worst paths end in the lanes' ``product_low`` and the rank
sums. The line with the sign-off constraints comes from a session on the
final database with the router's extraction, not from sign-off.

Both banks are fed from the clock root through a ``BUFx6f`` each, and at
FF their clock pins see the clock 4 ps ahead of the write data's flops.
The write pins then meet their 50 ps hold with +33.9 ps at FF and no
buffer, because the flop, the inverter and the ``AO32`` write select ahead
of each pin take about 83 ps. The slice has 16 hold buffers in all, none
on a bank pin, so the budget of 512 in the channel is unused.

Layout and views
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - slice_sp-01
   * - routed cells, spares included
     - 12,334 (120 spares, 16 hold buffers)
   * - routed cell area
     - 1,945.9 um2 (goal 2,200)
   * - clock tree
     - 75 buffers, 4 levels, and the two bank buffers
   * - scan chains
     - 4 of 658 flops, shifted through (``make slice_sp-scan``)
   * - views
     - ``lgu_slice.lef`` (100.116 x 100.170 um, 402 signal pins),
       ``lgu_slice_{slow,typical,fast}.lib``, one session a corner

The views give setup +36.4, +271.9 and +312.3 ps and hold +16.3, +5.4 and
+3.9 ps at slow, typical and fast.

The picture ``doc/images/slice_sp_channel.png`` shows the channel of this
run's final DEF (``make doc/images/slice_sp_channel.png``), with bank 0 on
the left, bank 1 on the right and the rows below the banks at the bottom.

The macro's Liberty copy without internal power passes its check on the
copy, on both corners' library lists of the slice's flow and on
``signoff/slice_sp.toml`` (``make sp-liberty-check``). The check fails on
the kit's own view, read in place, with its six ``internal_power`` groups
(``make sp-liberty-check-cases``). The flow's power report shows the two
banks with their leakage alone, 0.258 mW.

Not checked
-----------

Sign-off was not run beyond its early and design checks, so the power on
the workload (goal 23.5 mW), slack in each mode and corner on sign-off's
parasitics, clocks and port skew, IR drop with 7.2 mW a bank, antennas,
DRC and LVS are open. The engine's flat timing, the port-register arrival
and the store's unit bench were not part of this run.
