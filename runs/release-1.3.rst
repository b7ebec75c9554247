release-1.3: clean sign-off and release of release 1.3
======================================================

Commit 67edb14 was cloned into an empty folder beside the project, with an
empty build folder and an empty HOME. ``make signoff`` ran there, then the
two release runs, then ``make handoff``. Release 1.3 is commit 67edb14.

``make signoff`` exited 0 after 7,551 s. It built the platform copy and the shared inputs alone, the
four releases two at a time (their layouts took 9 minutes in all), and
then ran every sign-off configuration one at a time and every own figure:

.. code-block:: text

   SIGNOFF PASS slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS engine: 31 passed; not applicable: frozen, antenna, faults
   SIGNOFF PASS engine_eco: 32 passed; not applicable: antenna, faults
   SIGNOFF PASS slice_lp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS engine_lp: 31 passed; not applicable: frozen, antenna, faults
   SIGNOFF PASS slice_hs: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS engine_hs: 31 passed; not applicable: frozen, antenna, faults
   PASS release checksums: 7 files equal their records
   make signoff exit 0 after 7551 s

Release runs, in the same folder:

.. code-block:: text

   signoff run signoff/slice_hs.toml --release
   SIGNOFF PASS slice_hs: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff run signoff/engine_hs.toml --release
   SIGNOFF PASS engine_hs: 31 passed; not applicable: frozen, antenna, faults

``make handoff`` then built the hand-off folders of all four releases,
release 1.3's with its views, chain lists and manifest, and exited 2 on
the comparison of release 1.3's slow engine view with flat timing:

.. code-block:: text

   FIGURE view slow result late flat_ps 703.2 view_ps 703.8 at res_data[87], largest difference -12.2 at res_data[3] over 257 ports
   FAIL check_views: result late at slow differs by -12.2 ps at res_data[3], past 10.0 ps
   PASS check_views: 1025 port figures within 10.0 ps at fast    (make check-views-hs-fast, run after)

Releases 1.0 and 1.2 passed the same comparison in the same run. The slow
view gives one result output 12.2 ps less late than flat timing, against a
tolerance of 10 ps; the other 1,024 figures are within it. The cause is
given under "Hand-off check of the views" below, and ``make handoff`` now
exits 0.

Every own figure of the four releases passed, release 1.1's worst paths
through its change and the scan shift of every level included.

Three earlier clean runs of the same release stopped within minutes on
faults of the new ``make signoff`` itself, each mended in a commit of its
own before the run above: the shared inputs were named by variables that
later make files set, release 1.0's engine was synthesized in the same
make as its slice, and the makes that ``make signoff`` calls inherited
release 1.0's slice views empty. No layout was built differently.

Targets
-------

.. list-table::
   :header-rows: 1

   * - target
     - goal
     - release 1.2
     - release 1.3
     - run
   * - ``clk`` period
     - <= 0.8334 ns
     - 0.909 ns
     - 0.833 ns
     - slice_hs, engine_hs sign-off
   * - setup at SS, hold at FF, func, slice
     - >= 0
     - +46.0 / +7.3 ps
     - +40.0 / +8.1 ps
     - slice_hs sign-off
   * - setup at SS, hold at FF, func, engine
     - >= 0
     - +42.0 / +4.2 ps
     - +17.2 / +2.4 ps
     - engine_hs sign-off
   * - setup at SS, hold at FF, shift, slice and engine
     - >= 0
     - engine +509.0 / +4.2 ps
     - slice +4,201.0 / +8.1 ps; engine +424.0 / +2.4 ps
     - slice_hs, engine_hs sign-off
   * - flat timing, func, SS setup and FF hold
     - >= 0
     - +44.7 / +2.6 ps
     - +18.9 / +2.7 ps
     - ``make hs-flat-timing``
   * - flat timing, shift
     - >= 0
     - +505.9 / +2.6 ps
     - +424.1 / +2.7 ps
     - ``make hs-flat-timing``
   * - tile time, ``bench_tile_cycles * period_ns``
     - recorded
     - 63,349 ns
     - 58,053 ns (69,691 cycles)
     - slice_hs, engine_hs sign-off
   * - slice power on the workload
     - <= 24.0 mW
     - 22.577 mW
     - 23.604 mW
     - slice_hs sign-off
   * - engine power on the workload
     - <= 203.0 mW
     - 189.81 mW
     - 198.93 mW
     - engine_hs sign-off
   * - top's power, the engine less eight slices
     - <= 11.0 mW
     - 9.193 mW
     - 10.100 mW
     - ``make hs-power-classes``
   * - slice cell area
     - <= 1,905 um2
     - 1,778.4 um2
     - 1,844.7 um2
     - slice_hs sign-off
   * - top's cell area
     - <= 6,064 um2
     - 5,491.1 um2
     - 5,482.6 um2
     - engine_hs sign-off
   * - clock insertion and skew, flat, SS
     - <= 600, <= 100 ps
     - 481.9, 47.8 ps
     - 468.3, 34.3 ps
     - ``make hs-clock-tree``
   * - SLVT share of the engine's cells
     - <= 32%
     - 5.0%
     - 9.1% (slice 9.9%, top 6.8%)
     - ``make hs-vt-share``
   * - slice utilization at the floorplan
     - 52% within one point
     - 51.9%
     - 51.90%
     - ``make hs-utilization``
   * - slice and engine outline
     - 7,228 to 7,230 and 82,012 to 82,013 um2
     - 7,228.9, 82,012.5 um2
     - 7,228.9, 82,012 um2
     - slice_hs, engine_hs sign-off
   * - channels, spares
     - <= 12 um, about 1%
     - 10 um; 120 and 384 cells
     - 10 um; 120 and 384 cells
     - ``make hs-targets``
   * - scan shift through every chain, new lists
     - 40 chains
     - pass
     - pass
     - ``make hs-scan``, ``slice_hs-scan``
   * - four-state, RTL and final netlists
     - no unknown control output
     - pass
     - pass
     - ``make hs-four-state``
   * - views against flat timing at every port, SS and FF
     - within 10 ps
     - pass
     - pass, after the check's correction below (first run: slow missed
       by 12.2 ps at ``res_data[3]``)
     - ``make check-views-hs``

The study's classes before and after
------------------------------------

Failing setup endpoints at SS in the functional mode, by class
(``make hs-timing-classes``, on sign-off's databases and extraction). The
classes not listed have none at any level.

.. list-table::
   :header-rows: 1

   * - level, class
     - release 1.2 at 0.833 ns (hs-study)
     - release 1.3
     - what closed it
   * - slice, lane accumulate
     - 61 ends, -30.0 ps, -719.4 ps
     - none (worst of the slice +40.0 ps)
     - the slice's repair at the tighter clock: sizing and threshold
       voltage on release 1.0's netlist
   * - slice, rank sums
     - 3 ends, -29.8 ps, -40.9 ps
     - none
     - as the lane accumulate
   * - engine, distributor at the ports
     - 34 ends, -34.0 ps, -365.0 ps
     - none (worst of the engine +17.2 ps)
     - the top's repair at the tighter clock with 10 ps in hand
   * - flat, every class
     - 569 ends, -31.3 ps, -7,515.2 ps
     - none (worst +18.9 ps)
     - both of the above

Worst paths
-----------

.. code-block:: text

   slice, func, SS  +40.0 ps  lanes[4].lane_unit.product_high[0] -> lanes[4].lane_unit.dot[15]
   engine, func, SS +17.2 ps  wgt_data[177] -> u_distributor.u_wgt_buffer.entry[0].value[177]
                    +17.9 ps  wgt_data[108] -> u_distributor.u_wgt_buffer.entry[0].value[108]
   engine, func, FF  +2.4 ps  wgt_data[191] -> u_distributor.u_wgt_buffer.entry[1].value[191] (hold)
   slice, func, FF   +8.1 ps  lanes[7].lane_unit.sum[27] -> store.store_column[3].store_bank[1].sram.memory (hold)
   flat, func, SS   +18.9 ps  in the top

The port paths of the weight and activation streams lead the engine's list
at SS: they are bound by the port budget, and the valid inputs' paths into
the accept index and entry clock gates, which failed by 34.0 ps in the
study, now pass. The registers that ``wgt_valid``, ``act_valid`` and
``res_ready`` reach stand 60 to 115 um from their pins
(``make hs-port-registers``), against the plan's 20 um, as
``engine_hs-01.rst`` explains.

VT share and leakage by class
-----------------------------

.. list-table::
   :header-rows: 1

   * - class
     - slice SLVT, leakage (1.2)
     - slice SLVT, leakage (1.3)
     - top SLVT, leakage (1.2)
     - top SLVT, leakage (1.3)
   * - registers
     - 0.7%, 0.002 mW
     - 0.9%, 0.002 mW
     - 0.1%, 0.004 mW
     - 0.3%, 0.005 mW
   * - combinational logic
     - 5.3%, 0.004 mW
     - 8.7%, 0.006 mW
     - 5.6%, 0.008 mW
     - 7.9%, 0.011 mW
   * - clock gates
     - 33.3%, 0.001 mW
     - 33.3%, 0.001 mW
     - 100%, 0.005 mW
     - 100%, 0.005 mW
   * - clock tree buffers
     - 0.0%, 0.000 mW
     - 69.7%, 0.002 mW
     - 0.0%, 0.000 mW
     - 0.0%, 0.000 mW
   * - setup rebuffers
     - 7.2%, 0.001 mW
     - 10.5%, 0.001 mW
     - 24.0%, 0.014 mW
     - 22.4%, 0.015 mW
   * - hold buffers
     - 0.0%, 0.000 mW
     - 38.3%, 0.001 mW
     - 0.0%, 0.000 mW
     - 0.0%, 0.000 mW
   * - the level less its macros
     - 3.5%, 0.008 mW
     - 7.7%, 0.014 mW
     - 3.9%, 0.036 mW
     - 4.7%, 0.042 mW

Leakage is sign-off's, at its power corner. The macros' 1.031 mW a slice
is their Liberty's and does not change.

Power and cells by class
------------------------

.. list-table::
   :header-rows: 1

   * - class
     - slice cells, mW (1.2)
     - slice cells, mW (1.3)
     - top cells, mW (1.2)
     - top cells, mW (1.3)
   * - registers
     - 2,368, 2.591
     - 2,368, 2.840
     - 8,438, 4.516
     - 8,438, 4.929
   * - clock gates
     - 81, 0.311
     - 81, 0.171
     - 52, 0.155
     - 52, 0.166
   * - combinational logic
     - 7,139, 2.875
     - 6,954, 2.685
     - 11,619, 1.013
     - 11,534, 1.143
   * - clock tree buffers
     - 74, 0.707
     - 89, 0.957
     - 740, 2.083
     - 663, 2.403
   * - design repair, slew and load
     - 2, 0.000
     - 2, 0.001
     - 3,579, 0.659
     - 3,353, 0.601
   * - hold buffers
     - 34, 0.018
     - 545, 0.716
     - 729, 0.112
     - 774, 0.127
   * - setup rebuffers
     - 517, 0.415
     - 721, 0.491
     - 2,963, 0.586
     - 3,412, 0.662
   * - setup remapped gates
     - 479, 0.075
     - 900, 0.139
     - 196, 0.011
     - 225, 0.016
   * - port and scan port buffers
     - 401, 0.023
     - 395, 0.024
     - 717, 0.049
     - 715, 0.053
   * - scan enable tree
     - 
     - 
     - 577, 0.002
     - 660, 0.001
   * - the level less its macros
     - 7.015 mW
     - 8.026 mW
     - 9.193 mW
     - 10.100 mW

Port-register arrival
---------------------

Mean clock arrival at the engine's port registers (``make
hs-port-arrival``, OpenROAD's extraction), handed off in
``doc/integration.rst``:

.. list-table::
   :header-rows: 1

   * - corner
     - ``clk``, 1.2
     - ``clk``, 1.3
     - ``hclk``, 1.2
     - ``hclk``, 1.3
   * - SS
     - 421.9 ps
     - 414.6 ps
     - 108.8 ps
     - 111.1 ps
   * - TT
     - 314.0 ps
     - 309.3 ps
     - 75.4 ps
     - 76.0 ps
   * - FF
     - 253.4 ps
     - 250.1 ps
     - 56.9 ps
     - 56.6 ps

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
   * - release 1.3 slice ``final.def``
     - ``5c06eb0a185819345f6bc515461214fd5132aab59c4e929927eb57147f8fb268``
   * - release 1.3 engine ``final.def``
     - ``a95f43f466624b6cff2068617eb8c8b7ae2e3b2ca04d3d556bbedb329ebabfb4``

Release 1.3's DEFs equal those of the working builds of slice_hs-01 and
engine_hs-03. Its GDS files carry the flow's time stamps.

Hand-off check of the views
---------------------------

The path to ``res_data[3]`` at SS is the same stage for stage in flat
timing and in a session set up as the view's: the collector's output
flop, a slew buffer, an inverter and the output buffer, which drives
4.76 fF of wire inside the engine and the 5 fF load. The clock reaches the
flop 5.5 ps later in flat timing, which sees a 20 ps transition at ``clk``,
and the view's tables take that transition as an index.

.. code-block:: text

   stage (late, SS)                          flat     view session
   u_collector.res_data[3] flop CLK          417.16   411.67
   flop QN, SDFHx3                          +115.29  +115.29
   load_slew6601, BUFx5                      +56.92   +56.92
   _22507_, INVx1                            +17.34   +17.34
   output625, BUFx3, 9.76 fF                 +45.57   +45.57
   res_data[3]                               665.67   660.17

The view gives ``res_data[3]`` a pin capacitance of 4.7649 fF, the wire
inside the engine, and its table starts at that figure. A timer adds it
to the load on the net, and so reads 634.6 ps, or 666.3 ps with the 5%
derate, 0.66 ps later than flat timing. The check had read the table at
the 5 fF load alone (622.4 ps, 653.5 ps derated), which made the -12.2 ps.
``res_data[3]`` has the longest wire of any engine port; in releases 1.0
and 1.2 the same error made the views 6.6 and 5.9 ps early.

The check now adds each output's pin capacitance to the load and fails an
output that has arcs but no capacitance. ``make check-views-cases`` shows
it failing on a view whose ``res_data[9]`` capacitance is raised to
12.5 fF (+28.6 ps) and on one without it. The views, the tolerance and
the layouts are unchanged (all 51 ``final.def``, ``final.gds`` and
``final.odb`` files of the build kept their sha256, and
``make release-checksums`` passed).

``make handoff``, run again on the same build with the corrected check,
exited 0:

.. code-block:: text

   FIGURE view slow result late flat_ps 703.2 view_ps 704.0 at res_data[87], largest difference +0.9 at res_data[235] over 257 ports
   PASS check_views: 1025 port figures within 10.0 ps at slow
   FIGURE view fast result early flat_ps 291.1 view_ps 290.9 at res_data[219], largest difference -0.3 at res_data[3] over 257 ports
   PASS check_views: 1025 port figures within 10.0 ps at fast

.. list-table:: Largest clock-to-output difference, view less flat (ps)
   :header-rows: 1

   * - release
     - SS before
     - SS after
     - FF before
     - FF after
   * - 1.0
     - -6.6
     - +0.9
     - -3.4
     - -0.2
   * - 1.2
     - -5.9
     - +1.0
     - -2.7
     - -0.2
   * - 1.3
     - -12.2
     - +0.9
     - -5.4
     - -0.3

Release 1.1's engine view and the typical views of every release are not
compared with flat timing by any target.

Open and unchecked
------------------

* Hold is thin in the top: +2.4 ps at sign-off and +2.7 ps flat at FF, on
  the weight port into the weight buffer.
* The port registers stand 60 to 115 um from their pins, where the plan
  allowed 20 um. A trial that placed them there lost 30 ps (engine_hs-01).
* The slice's hold buffers grew from 34 to 545 and draw 0.70 mW. Where
  they sit beyond the macros' write data was not looked at.
* What release 1.0's sign-off leaves out holds here too: DRC outside the
  sampled windows, transistor-level LVS, crosstalk, electromigration and
  dynamic IR drop.
