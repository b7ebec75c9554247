release-1.2: clean sign-off and release of release 1.2
======================================================

Commit c208d02 was cloned into an empty folder beside the project, with an
empty build folder and an empty HOME. ``make signoff`` ran there, then the
two release runs, then ``make handoff``. Release 1.2 is commit c208d02.

``make signoff`` exited 0 after 6,227 s. It rebuilt releases 1.0 and 1.1,
laid out release 1.2, and ran every sign-off configuration and every own
figure:

.. code-block:: text

   SIGNOFF PASS slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS engine: 31 passed; not applicable: frozen, antenna, faults
   SIGNOFF PASS engine_eco: 32 passed; not applicable: antenna, faults
   SIGNOFF PASS slice_lp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS engine_lp: 31 passed; not applicable: frozen, antenna, faults
   PASS release checksums: 5 files equal their records

The own figures of all three releases passed: flat timing, clock tree,
targets, SLVT share, cell classes, four-state, scan shift (40 chains,
27,366 flops, with release 1.2's chain list), release 1.1's worst paths
through its change (setup +468.6 ps at SS from ``hready`` to
``spare_25_sdfh/D``, hold +11.1 ps at FF into ``spare_25_sdfh/SI``),
release 1.2's scan hops, port-register arrival, power and cured nets by
class, and release 1.0's class figures.

Release runs, in the same folder:

.. code-block:: text

   signoff run signoff/slice_lp.toml --release
   SIGNOFF PASS slice_lp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff run signoff/engine_lp.toml --release
   SIGNOFF PASS engine_lp: 31 passed; not applicable: frozen, antenna, faults

``make handoff`` exited 0. It built the hand-off folders of all three
releases, release 1.2's with its views, chain lists and manifest, and
compared both engines' views with flat timing: release 1.2's are within
10 ps at all 1,025 port figures at SS and at FF (the slow view's largest
difference is -5.9 ps at ``res_valid``), as release 1.0's are.

Later commits add this record, the documents and a row of the project's
own in ``signoff/pending`` for the top's power (below); none of them is
read by the layout, so ``make`` rebuilds release 1.2 as c208d02 does. The
two release runs were repeated in the same folder at e3bd3c6, with that row
in place, and passed again with the same counts: sign-off reads a row
under a key of the project's own as no item of its runs.

Targets
-------

.. list-table::
   :header-rows: 1

   * - target
     - goal
     - release 1.0
     - release 1.2
   * - slice power on the workload
     - <= 22.6 mW
     - 23.498 mW
     - 22.577 mW
   * - slice cell area
     - <= 1,905 um2
     - 1,904.4 um2
     - 1,778.4 um2
   * - engine power on the workload
     - <= 190.0 mW
     - 197.73 mW
     - 189.81 mW
   * - top's power (engine less eight slices)
     - <= 9.0 mW
     - 9.750 mW
     - 9.193 mW, missed
   * - top's cell area
     - <= 5,500 um2
     - 6,064.0 um2
     - 5,491.1 um2
   * - top's placed cells without spares
     - <= 30,000
     - 39,715
     - 29,637
   * - setup at SS, hold at FF, func (sign-off, slice; engine)
     - >= 0
     - +17.8, +9.5 ps; +41.1, +4.2 ps
     - +46.0, +7.3 ps; +42.0, +4.2 ps
   * - setup at SS, hold at FF, shift (engine)
     - >= 0
     - +553.6, +4.3 ps
     - +509.0, +4.2 ps
   * - flat setup at SS and hold at FF, func; shift
     - >= 0
     - +3.7, +4.3 ps; +545.7, +4.3 ps
     - +44.7, +2.6 ps; +505.9, +2.6 ps
   * - clock insertion and skew, flat, SS; FF
     - <= 600, <= 100 ps
     - 494.7, 58.9 ps; 293.8, 33.1 ps
     - 481.9, 47.8 ps; 296.0, 36.4 ps
   * - mean clk arrival at the port registers, SS, TT, FF
     - within 10 ps
     - 426, 318, 257 ps
     - 421.9, 314.0, 253.4 ps
   * - mean hclk arrival at the port registers, SS, TT, FF
     - within 25 ps
     - 130, 90, 68 ps
     - 108.8, 75.4, 56.9 ps
   * - SLVT share of the engine's cells
     - <= 32%
     - 7.7%
     - 5.0%
   * - IR drop
     - <= 2% (engine)
     - 1.11%
     - 1.07%

The sign-off figures come from this run's ``slice_lp`` and ``engine_lp``
runs, release 1.0's from ``runs/release-1.0.rst``. The port-register
figures are OpenROAD's extraction; sign-off's own mean clk arrival over all
registers is 424.0, 315.9 and 255.2 ps. The top's power misses its own
9.0 mW; ``runs/engine_lp-02.rst`` gives the trials and the cause, and the
row stands in ``signoff/pending`` under a key of the project's own.

Worst paths
-----------

.. code-block:: text

   slice_lp, sign-off, func SS setup  +46.0 ps  lanes[4].lane_unit.product_low[0] -> lanes[4].lane_unit.dot[15]
   slice_lp, sign-off, func FF hold    +7.3 ps  bc_data[15] (port) -> ctrl.data_1[15]
   engine_lp, sign-off, func SS setup +42.0 ps  wgt_valid (port) -> u_distributor.wgt_accept_index[2]
   engine_lp, sign-off, func FF hold   +4.2 ps  u_distributor.u_act_buffer.entry[1].value[6] -> u_spine.u_trunk_1.data_out[17]
   flat, func SS setup                +44.7 ps  in the top (inside a slice +46.0, into a slice +153.6, out of one +117.7)
   flat, func FF hold                  +2.6 ps  wgt_data[171] (port) -> u_distributor.u_wgt_buffer.entry[3].value[171]
                                                (inside a slice +8.1, into a slice +33.3, out of one +36.7)

Classes before and after
------------------------

.. code-block:: text

   slice                     1.0 cells  1.0 mW   1.2 cells  1.2 mW
   registers                      2368   2.565        2368   2.591
   clock gates                      81   0.377          81   0.311
   combinational logic            7465   3.020        7139   2.875
   clock tree buffers              103   0.897          74   0.707
   hold buffers                    997   0.623          34   0.018
   setup rebuffers                 428   0.417         517   0.415
   remapped gates                    -       -         479   0.075
   port and scan port buffers      401   0.031         401   0.023
   macros (stated and Liberty)       8  15.565           8  15.562
   total                                23.498               22.577

   top                       1.0 cells  1.0 mW   1.2 cells  1.2 mW
   registers                      8435   3.755        8438   4.516
   clock tree buffers              691   1.987         740   2.083
   design repair, slew and load  10862   1.923        3579   0.659
   combinational logic           11546   0.922       11619   1.013
   hold buffers                   4323   0.470         729   0.112
   setup rebuffers                2930   0.459        2963   0.586
   clock gates                      52   0.147          52   0.155
   port buffers                    715   0.077         701   0.046
   scan enable tree                  -       -         577   0.002
   total                                 9.750                9.193

Release 1.0's figures are those of ``runs/classes-1.0.rst``, which this run
repeated (``release-1.0-classes``). Hold buffers on scan inputs fell from
3,524 to 36 in the top and from 203 to 5 in the slice.

Nets cured by the router against switching neighbours, top:

.. code-block:: text

   class               1.0 cured  1.2 cured   1.0 buffers  1.2 buffers
   stream data              1012        130          1112           63
   broadcast                 769        443           865          301
   weight words             1533       1279          1642          385
   result entries           3580       1919          3872         1110
   rank sums                1380        756          1547          561
   scan                      776        289          1127          282
   reset and test            189        121           246          152
   other                     703        544           711          131
   total                    9942       5481         11122         2985

The replay of release 1.2's step counts 5,481 cured nets where the step
flagged 5,168 (RSZ-9972), and inserts 2,994 buffers against the step's
3,554; the layout holds 3,532. No class lost its cure.

Checksums (sha256)
------------------

.. list-table::
   :header-rows: 1

   * - file
     - sha256
   * - release 1.0 slice ``final.def``
     - ``13fb5d092d5f6c5314c5540ed54a76cc21da672e1134fa1c8e3e9585a5dea326``
   * - release 1.0 slice ``final.gds``
     - ``eae74cbd5f14c7482e1cd52c8ab51e9dd9fb8329bbc503f873277c09f9a649d0``
   * - release 1.0 engine ``final.def``
     - ``f73338dd33a1de8cff16d58e3c5ac8b712f17eead7bc30db532a4ac118cf169b``
   * - release 1.1 engine ``final.def``
     - ``fb801c7450110d195485f04ba57ce348e8e4abf0a52dab07a5764f1ead1e4b4c``
   * - release 1.1 engine ``final.gds``
     - ``e5854f3aff4ecba738d15f5b26b9012b4fbdd82fe61169f7e69a66f08607193e``
   * - release 1.2 slice ``final.def``
     - ``676ca68bf6e280b43b4105b1d563dfc74b591e5c88746ccf5837157ed648182c``
   * - release 1.2 engine ``final.def``
     - ``b69d4d07b035048974771823ef08ec50743c30febd49c7ba49273566ffef0eba``

Release 1.2's DEFs equal those of the working build of slice_lp-02 and
engine_lp-02. Its GDS files carry the flow's time stamps.
