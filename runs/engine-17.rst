engine-17: spare cells, post-route ECO and the free scan enable
================================================================

The engine was rebuilt on slice-14 with 48 spare groups in the top, the
post-route ECO stage and ``scan_en`` left free in the shift mode. The ECO
found three hold misses at FF and one port that met logic without a buffer,
because setup repair after global routing had taken the buffer of
``wgt_data[65]`` together with a hold buffer ahead of it:

.. code-block:: text

   [INFO FLW-0997] slow corner: setup 33.1 ps before, 33.1 ps after, hold 26.6 ps before, 26.6 ps after
   [INFO FLW-0997] fast corner: setup 195.4 ps before, 195.4 ps after, hold 2.8 ps before, 5.1 ps after
   [INFO FLW-0998] 5 cells inserted, 0 resized, 0 removed, 10 nets rerouted, 0 router violations after

The first sign-off of the shift mode failed ``constrained``, because the
paths of ``scan_en`` across the two shift clocks had been cut by false
paths, and a crossing needs a bound. They are now bounded to one shift
period. ``signoff run signoff/engine.toml --record -j 10`` then passed in
38 minutes:

.. code-block:: text

   PASS  rebuilt      2 of 2 items passed, 0 s
   PASS  power        4 of 4 items passed, 576 s
           note: each lgu_slice counts with the 23.5 mW of its own run
   PASS  lvs          7 of 7 items passed, 583 s
   PASS  ir           2 of 2 items passed, 963 s
   PASS  mutants      2 of 2 items passed, 1336 s
   PASS  drc          3 of 3 items passed, 2264 s
           note: the deck ran on 173 of the die's 861 windows; --seed draws others
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS engine: 30 passed; not applicable: frozen, antenna, faults, record

Sign-off times the slices by their timing views, so its slack, and its
power, which counts each slice with its own run, are estimates. The flat
figures below time both netlists together.

.. list-table::
   :header-rows: 1

   * - figure
     - engine-16
     - engine-17
   * - setup at SS; hold at FF (sign-off, slices by their views)
     - +40.8 ps; +4.5 ps
     - +41.1 ps; +4.2 ps
   * - setup at SS; hold at FF (flat)
     - +19.3 ps; +4.5 ps
     - +3.7 ps; +4.3 ps
   * - shift mode, flat: setup at SS; hold at FF
     - +525.7 ps; +4.5 ps
     - +545.7 ps; +4.3 ps
   * - scan enable, flat: 28,063 pins, setup at SS; hold at FF
     - not timed
     - +4,121 ps; +36.9 ps
   * - port register clock arrival (mean), SS; port skew
     - 420 ps; 15.1 ps
     - 426 ps; 17.9 ps
   * - clock insertion and skew, flat, SS
     - 476 ps, 55 ps
     - 495 ps, 59 ps
   * - power on the workload
     - 198.0 mW
     - 197.7 mW
   * - IR drop, VDD and VSS
     - 1.11%, 1.07%
     - 1.11%, 1.03%
   * - placed cells of the top (384 of them spare); utilization
     - 38,522; 77.9%
     - 40,099; 78.0%
   * - SLVT share of the engine's cells
     - 7.2%
     - 7.7%

Paths, flat
-----------

The worst setup path at SS (+3.7 ps) lies inside ``u_slice3`` and is the
slice's own, described in slice-14. The top's worst setup path (+41.1 ps)
runs from ``u_gather.scale[5].bit_shift[2]`` to ``u_gather.scaled_under[5]``
through the gather's shift and OR tree, with its capture clock 59 ps ahead
of its launch clock. Paths into a slice have +89.4 ps and out of a slice
+120.1 ps.

.. code-block:: text

   PATH worst setup, flat: slack 3.7 ps, inside u_slice3
   PATH worst setup in the top: slack 41.1 ps, inside top
   PATH worst setup into a slice: slack 89.4 ps, crosses top to u_slice4 between load_slew13001/Y and u_slice4/input60/A
   PATH worst setup out of a slice: slack 120.1 ps, crosses u_slice3 to top between u_slice3/output418/Y and load_slew6778/A

The worst hold path at FF (+4.3 ps) is the same in both modes. It is a scan
hop in the top's weight buffer, from
``u_distributor.u_wgt_buffer.entry[2].value[107]`` (QN, 37.2 ps) straight to
the SI pin of ``entry[3].value[107]``, with no cell between them and the
capture clock 38.8 ps after the launch clock. It crosses no slice
boundary. Paths at a slice boundary hold by +51.1 ps into a slice and
+28.4 ps out of one, so the slices' hold arcs do not decide the engine's
hold margin.

.. code-block:: text

   PATH worst hold, flat: slack 4.3 ps, inside top
   PATH worst hold inside a slice: slack 9.5 ps, inside u_slice0
   PATH worst hold into a slice: slack 51.1 ps, crosses top to u_slice4 between load_slew5827/Y and u_slice4/scan_in_buffer_1/A
   PATH worst hold out of a slice: slack 28.4 ps, crosses u_slice7 to top between u_slice7/output409/Y and _31222_/B2

In the shift mode the worst setup path (+545.7 ps at SS) is ``rst_n`` to
``u_distributor.act_ready`` under the 909 ps bound of the asynchronous
reset. The scan enable reaches all 28,063 scan-enable and test-enable pins
(27,777 on ``clk``, 286 on ``hclk``) with +4,121 ps of setup at SS and
+36.9 ps of hold at FF. More hold margin would come from a hold margin of
a few ps more in the flow's repair, which would put a buffer on most of the
weight buffer's scan hops; more setup margin from the slice, as slice-14
says.

Cells added by the layout
-------------------------

``make cell-classes`` on the top's final database against its synthesized
netlist (20,172 cells, 137 removed), the slices' contents left out:

.. list-table::
   :header-rows: 1

   * - class
     - cells
   * - design repair, slew and load
     - 10,862
   * - hold buffers
     - 4,323
   * - setup repair rebuffers
     - 2,930
   * - port buffers
     - 715
   * - clock tree buffers, trunk and H-tree included
     - 691
   * - spare cells
     - 384
   * - setup repair, remapped gates
     - 136
   * - scan port buffers
     - 16
   * - design repair, wire length
     - 7

Most of the growth is the design repair after global routing. It found
only 2 slew violations and 932 long wires, but it gives every net into or
over a hardened block sharper edges, and 9,926 nets of the top touch the
slices:

.. code-block:: text

   [INFO RSZ-0034] Found 2 slew violations.
   [INFO RSZ-0037] Found 932 long wires.
   [INFO RSZ-9972] Found 9926 net(s) into or over blocks that need sharper edges.
   [INFO RSZ-0038] Inserted 11158 buffers in 10353 nets.

These buffers follow from the floorplan: the top's logic lies in the spine
and the channels, and every stream bit and result bit meets a slice pin.
They are spread over thousands of small trees, mostly within 25 um of their
drivers, rather than on a few long nets. Two classes follow from the constraints. About 1,050
buffers (601 repair buffers and 455 rebuffers) are on the ``scan_en`` tree,
which the flow times within one core period. Of the hold buffers, 3,522 end
on SI pins, the scan hops of the collector, the weight buffer and the
gather, which the flow repairs for the shift mode.

DRC
---

The deck ran on 173 of 861 windows in this run. Two more draws on the same
GDS (``signoff run signoff/engine.toml --only drc --seed N --out
build/drc/engine-seedN`` for N = 2 and 3) passed with no judged marker:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 4680 s
   PASS  drc          3 of 3 items passed, 1090 s

``scripts/drc_windows.py`` counts 291 of the 861 windows drawn in the three
draws together (173, then 63 and 55 not drawn before). The release's GDS
has the same geometry; it differs only in the time stamps of its headers.
