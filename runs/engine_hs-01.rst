engine_hs-01: release 1.3's engine at 0.833 ns
==============================================

Release 1.2's engine failed 34 endpoints at 0.833 ns at sign-off, all from
``wgt_valid``, ``wgt_data`` and ``act_valid`` into the distributor, by up
to 34.0 ps (``hs-study.rst``). This layout keeps release 1.2's settings on
release 1.3's slices (``flow/engine_hs``), with the clock at 0.833 ns, the
scan ports' multicycle at 12 core cycles and 10 ps of setup in hand in the
top's repair. No RTL was changed.

First sign-off (engine_hs-01)
-----------------------------

The flow gave +21.4 ps at SS on its own extraction before the post-route
ECO and -46.4 ps after it. Sign-off agreed:

.. code-block:: text

   FAIL  slack        35 of 36 items passed
         fail setup/func/SS: -0.031876 ns (at least 0), u_collector.ro_ready[0]$_SDFF_PP0_/QN
         to u_collector.merge[0].value[112]$_DFF_P_/D; 86 of 17513 endpoints miss, by 1.292 ns in all

The path runs from the collector's ``ro_ready[0]`` register on the east
side across the top to the merge of column 0 on the west. Before the ECO
it had +91.3 ps. The ECO's design repair, which judges edges and lengths
on the routed wires, cut its long net with a long-wire buffer
(``max_length10010``) and three slew buffers (``load_slew10011`` to
``10013``) and sized the buffers around them down, which added about
140 ps. Turning off the power pricing in the ECO gave the same result, so
the pricing was not the cause.

In the ECO the top now holds every net on a path with less than 150 ps of
setup slack, except the net into the path's end, where hold buffers go
(``flow/engine_hs/global_route.tcl``). A bound of 40 ps held 296 nets and
missed this path, whose slack before the ECO was +91 ps. With 150 ps the
ECO holds 3,204 nets, inserts 15 cells and keeps +21.4 ps. Holding the
end nets too kept hold at FF at +2.1 ps, because the hold buffers could
not go in. The router's cure at global routing is unchanged: 5,078 nets
flagged against 5,168 in release 1.2.

A trial that moved the registers near their pins (engine_hs-02)
---------------------------------------------------------------

The plan places the ready flop, pointers, count and entry clock gates of
each valid and ready input within about 20 um of its pin. In this layout
they stand 60 to 115 um away (``make hs-port-registers``). A trial moved
the 97 of them to within 20 um of their pins after global placement,
before the chains were stitched, and ran on to global routing:

.. list-table::
   :header-rows: 1

   * - figure, flow's estimate at SS
     - engine_hs
     - trial
   * - worst setup after the tree's repair
     - +11.2 ps
     - -33.2 ps
   * - worst setup after global routing (10 ps in hand)
     - +24.1 ps
     - -40.3 ps, 4 ends
   * - worst end
     - ``wgt_accept_count[7]``
     - ``u_wgt_buffer.entry[1].u_gate.gate/ENA``

Beside the pin the entry clock gates take their clock 26 ps earlier, since
the clock enters on the same west edge, and the registers that set the
mean clock arrival that the port budget counts from move 14 ps later. The
gate's enable, with a setup time of about 68 ps, loses both. The trial was
not taken further, and the registers stay where placement puts them.

Sign-off (engine_hs-03)
-----------------------

.. code-block:: text

   SIGNOFF PASS engine_hs: 30 passed; not applicable: frozen, antenna, faults, record
   figures: bench_tile_cycles=69691 synth_cells=20195 die_area_um2=82012 core_area_um2=82012
   cell_area_um2=5482.6 power_mw=198.93 period_ns=0.833 setup_slack_ns=0.017219
   hold_slack_ns=0.00243 tile_time_ns=58053

The worst setup paths are the weight port into the weight buffer, bound
by the port budget:

.. code-block:: text

   0.0172 wgt_data[177] -> u_distributor.u_wgt_buffer.entry[0].value[177]
   0.0179 wgt_data[108] -> u_distributor.u_wgt_buffer.entry[0].value[108]
   0.0211 wgt_data[200] -> u_distributor.u_wgt_buffer.entry[0].value[200]

The worst hold at FF (+2.4 ps) is ``wgt_data[191]`` into
``u_wgt_buffer.entry[1].value[191]``, the same kind of path.

.. list-table:: Release 1.3's top beside release 1.2's
   :header-rows: 1

   * - figure
     - engine_lp-02 (0.909 ns)
     - engine_hs-03 (0.833 ns)
   * - sign-off setup at SS, hold at FF (func)
     - +42.0 / +4.2 ps
     - +17.2 / +2.4 ps
   * - engine power on the workload
     - 189.81 mW
     - 198.93 mW (goal 203.0)
   * - top power, the engine less eight slices
     - 9.193 mW
     - 10.100 mW (own goal 11.0)
   * - top cell area
     - 5,491.1 um2
     - 5,482.6 um2 (goal 6,064)
   * - top placed cells without spares
     - 29,637
     - 29,846
   * - clock tree buffers
     - 740 (2.083 mW)
     - 663 (2.403 mW)
   * - registers
     - 8,438 (4.516 mW)
     - 8,438 (4.929 mW)
   * - setup rebuffers
     - 2,963 (0.586 mW)
     - 3,412 (0.662 mW)
   * - hold buffers
     - 729
     - 774
   * - SLVT share of the top's cells
     - 5.4%
     - 6.8%

The figures by class come from ``make hs-power-classes`` and
``make lp-power-classes``.

Not run: the trial of engine_hs-02 was judged at global routing only. Its
figures are the flow's estimates, not sign-off's.
