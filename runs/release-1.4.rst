release-1.4: clean sign-off and release of release 1.4
======================================================

Release 1.4 is commit 6c78c78: the single-port derivative (``slice_sp``,
``engine_sp``) after closure, with the four earlier releases unchanged.

Clean run
---------

Each clean run cloned a commit into an empty folder beside the project,
with an empty build folder and an empty HOME, and ran ``make signoff``
there and then ``make handoff``.

The first, of commit 9ed30f2, exited 2 after 11,731 s. Every sign-off
configuration passed and every older release's checksum equalled its
record, and one own figure failed:

.. code-block:: text

   SIGNOFF PASS slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS engine: 31 passed; not applicable: frozen, antenna, faults
   SIGNOFF PASS engine_eco: 32 passed; not applicable: antenna, faults
   SIGNOFF PASS slice_lp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS engine_lp: 31 passed; not applicable: frozen, antenna, faults
   SIGNOFF PASS slice_hs: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS engine_hs: 31 passed; not applicable: frozen, antenna, faults
   SIGNOFF PASS slice_sp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS engine_sp: 31 passed; not applicable: frozen, antenna, faults
   FAIL macro_count: [Errno 2] No such file or directory: '.../build/engine_sp/lgu_engine.lef'
   FAIL macro_count: 4 findings
   PASS release checksums: 9 files equal their records
   make: *** [flow/signoff.mk:29: signoff] Error 1

``sp-macro-count`` reads the engine's own LEF and Liberty views, which
no step before the figures makes in an empty build folder; the working
build had them from an earlier make. The target now names both levels'
views, so make builds them first (commit 6c78c78); no layout changed.
Every other own figure of the five releases passed in that run, and
``make handoff`` exited 0 after 182 s, with every engine view within
10 ps of flat timing at SS and FF.

The second, of commit 6c78c78 (``make signoff SIGNOFF_JOBS=14``, started
at 00:51:56 UTC), had given SIGNOFF PASS for the first eight
configurations, through slice_sp, when the working session that ran it
ended and stopped it; it has no result.

The third, of commit 74f290b, exited 0. That commit descends from the
release commit 6c78c78 and changes no design, constraint or layout
script: it adds the slice's view check, the records and release 1.4's
six checksum rows, and the checksums below show the same layouts. It ran
``make signoff SIGNOFF_JOBS=14`` from 03:16:05 to 05:17:10 UTC, 7,265 s:

.. code-block:: text

   SIGNOFF PASS slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS engine: 31 passed; not applicable: frozen, antenna, faults
   SIGNOFF PASS engine_eco: 32 passed; not applicable: antenna, faults
   SIGNOFF PASS slice_lp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS engine_lp: 31 passed; not applicable: frozen, antenna, faults
   SIGNOFF PASS slice_hs: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS engine_hs: 31 passed; not applicable: frozen, antenna, faults
   SIGNOFF PASS slice_sp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS engine_sp: 31 passed; not applicable: frozen, antenna, faults
   PASS macro_count: 16 fakeram7_64x256 in the engine and no register file or withdrawn memory in 27 views
   PASS check_views: 1025 port figures within 10.0 ps at slow
   PASS check_views: 1025 port figures within 10.0 ps at fast
   PASS check_views: 461 port figures within 10.0 ps at slow
   PASS check_views: 461 port figures within 10.0 ps at fast
   PASS release checksums: 15 files equal their records

Every own figure of the five releases passed, with the same values as in
the first run. The 15 files are release 1.0's two DEFs and slice GDS,
release 1.1's DEF and GDS, the two DEFs of releases 1.2 and 1.3, and
release 1.4's six DEF, GDS and ODB files below. ``make handoff`` in the
same folder then exited 0 after 122 s: every engine view within 10 ps of
flat timing at SS and FF (1,025 figures at each, largest -2.0 ps), and
the derivative slice's views within 10 ps of its own flat timing (461
figures at each, largest -0.4 ps).

Record and release runs
-----------------------

The layouts of the working build and of the first and third clean runs
are the same bytes: all six ``final.def``, ``final.gds`` and ``final.odb``
files of both derivative levels have the checksums below in the three
builds, and
the slice's DEF is the one that engine_sp-02 was signed off on. The record and
release runs ran on the working build of the same commit:

.. code-block:: text

   signoff run signoff/slice_sp.toml --record
   SIGNOFF PASS slice_sp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   signoff run signoff/engine_sp.toml --record
   SIGNOFF PASS engine_sp: 30 passed; not applicable: frozen, antenna, faults, record
   signoff run signoff/slice_sp.toml --release
   SIGNOFF PASS slice_sp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff run signoff/engine_sp.toml --release
   SIGNOFF PASS engine_sp: 31 passed; not applicable: frozen, antenna, faults

The slice's record left ``runs/signoff.csv`` unchanged. The engine's
moved only its power, from 184.328 to 184.321 mW, since the bench's
workload run now starts under the bench top that also carries the gap
run.

Goals
-----

Every figure is sign-off's from the record runs above, or the project's
own from ``make sp-figures`` in the first clean run (the third gave the
same figures). Power rests on the
derivative's stated 7.2 mW a macro and is an estimate.

.. list-table::
   :header-rows: 1

   * - goal
     - limit
     - release 1.2
     - release 1.4
     - run
   * - setup at SS, hold at FF, func, slice
     - >= 0
     - +46.0 / +7.3 ps
     - +42.2 / +7.5 ps
     - slice_sp sign-off
   * - setup at SS, hold at FF, func, engine
     - >= 0
     - +42.0 / +4.2 ps
     - +38.6 / +5.4 ps
     - engine_sp sign-off
   * - setup at SS, hold at FF, shift, slice and engine
     - >= 0
     - engine +509.0 / +4.2 ps
     - slice +4,224.2 / +7.5 ps; engine +487.8 / +5.4 ps
     - slice_sp, engine_sp sign-off
   * - flat timing, func, SS setup and FF hold
     - >= 0
     - +44.7 / +2.6 ps
     - +32.8 / +3.1 ps
     - ``make sp-flat-timing``, clean run
   * - flat timing, shift, SS setup and FF hold
     - >= 0
     - +505.9 / +2.6 ps
     - +487.5 / +3.1 ps (FF setup +700.5 ps)
     - ``make sp-flat-timing``, clean run
   * - slice power on the workload
     - <= 23.5 mW
     - 22.577 mW
     - 21.898 mW
     - slice_sp sign-off
   * - engine power on the workload
     - <= 198.0 mW
     - 189.81 mW
     - 184.321 mW
     - engine_sp sign-off
   * - top power, the engine less eight slices
     - <= 11.0 mW
     - 9.193 mW
     - 9.135 mW
     - ``make sp-top-power``, clean run
   * - slice cell area
     - <= 2,200 um2
     - 1,778.4 um2
     - 1,945.9 um2
     - slice_sp sign-off
   * - top cell area
     - <= 6,064 um2
     - 5,491.1 um2
     - 5,373.3 um2
     - engine_sp sign-off
   * - die area, slice
     - 10,028.0 to 10,029.5 um2
     - 7,228.9 um2
     - 10,028.6 um2 (100.116 x 100.170 um)
     - slice_sp sign-off
   * - die area, engine
     - 108,335.0 to 108,337.0 um2
     - 82,012.5 um2
     - 108,335.8 um2 (465.480 x 232.740 um)
     - engine_sp sign-off
   * - cycles of a tile on the bench
     - <= 70,136
     - 69,691
     - 69,691
     - engine_sp sign-off
   * - slice utilization at the floorplan
     - 52% within one point
     - 51.9%
     - 51.94%
     - ``make sp-utilization``, clean run
   * - channels between slices, outline
     - <= 12 um, 2:1
     - 10 um, 2:1
     - 10.00 um, 2.000
     - ``make sp-targets``, clean run
   * - clock insertion and skew, flat, SS
     - <= 600, <= 100 ps
     - 481.9, 47.8 ps
     - 507.6, 70.1 ps (FF 321.7, 45.3 ps)
     - ``make sp-clock-tree``, clean run
   * - SLVT share of the engine's cells
     - <= 32%
     - 5.0%
     - 4.1% (slice 3.7%, top 5.6%)
     - ``make sp-vt-share``, clean run
   * - macros in every view
     - 16 ``fakeram7_64x256``, no register file or withdrawn shape
     - 
     - 16, none in 27 views
     - ``make sp-macro-count``, third clean run
   * - scan shift through every chain
     - every chain
     - pass
     - slice 2,632 flops in 4 chains; engine 29,478 flops in 40 chains
     - ``make sp-scan``, clean run
   * - four-state, RTL and final netlists
     - no unknown control output
     - pass
     - pass
     - ``make sp-four-state``, clean run
   * - Liberty check of the macro copy
     - no internal power, in every reader
     - 
     - pass, 5 readers
     - ``make sp-liberty-check``, clean run
   * - views against flat timing at every port, SS and FF
     - within 10 ps
     - pass
     - pass, 1,025 figures at each; largest -2.0 ps (``act_data[57]``)
     - ``make check-views-sp``, clean run
   * - slice views against the slice's own flat timing, SS and FF
     - within 10 ps
     - not checked
     - pass, 461 figures at each; largest -0.4 ps (``bc_first`` setup)
     - ``make check-slice-views-sp``, third clean run
   * - bank pin access on the final layout
     - every bank pin reached
     - 
     - 521 of 521 a bank, 0 pin-access messages
     - ``make sp-pin-access``, working build

Power and cells by class, beside release 1.2 (``make sp-power-classes``,
clean run; mW on the workload, the macros at their stated figures):

.. list-table::
   :header-rows: 1

   * - class
     - slice_lp
     - slice_sp
     - engine_lp top
     - engine_sp top
   * - registers
     - 2,368 cells, 2.591
     - 2,632, 2.672
     - 8,438, 4.516
     - 8,438, 4.416
   * - combinational logic
     - 7,139, 2.875
     - 8,006, 3.154
     - 11,619, 1.013
     - 11,627, 1.078
   * - clock tree buffers
     - 74, 0.707
     - 77, 0.490
     - 740, 2.083
     - 685, 2.013
   * - hold buffers
     - 34, 0.018
     - 16, 0.002
     - 729, 0.112
     - 663, 0.113
   * - setup rebuffers
     - 517, 0.415
     - 494, 0.260
     - 2,963, 0.586
     - 2,484, 0.523
   * - the level less its macros
     - 7.015
     - 6.986
     - 9.193
     - 9.135
   * - macros
     - 8 register files, 14.400 stated
     - 2 SRAMs, 14.400 stated
     - 8 slices, 180.613
     - 8 slices, 175.185
   * - total
     - 22.577
     - 21.898
     - 189.806
     - 184.321

Worst paths
-----------

.. code-block:: text

   slice, func, SS   +42.2 ps  rank.dot_index[1] -> rank.sum_entry[6].value[27]
   slice, func, FF    +7.5 ps  bc_data[8] -> ctrl.data_1[8] (hold)
   slice, shift, SS  +4,224.2 ps  scan_en -> lanes[4].lane_unit.acc[9]
   engine, func, SS  +38.6 ps  wgt_valid -> u_distributor.u_wgt_buffer.entry[3].u_gate (clock gate enable)
                     +48.1 ps  wgt_valid -> u_distributor.u_wgt_buffer.entry[2].u_gate
   engine, func, FF   +5.4 ps  wgt_data[16] -> u_distributor.u_wgt_buffer.entry[1].value[16] (hold)
   engine, shift, SS +487.8 ps  rst_n -> u_distributor.act_ready
   engine, shift, FF  +5.4 ps  wgt_data[16] -> u_distributor.u_wgt_buffer.entry[1].value[16] (hold)
   flat, func, SS    +32.8 ps  wgt_valid -> u_distributor.u_wgt_buffer.entry[3].u_gate (in the top; inside a slice +37.8 ps)
   flat, func, FF     +3.1 ps  wgt_data[16] -> u_distributor.u_wgt_buffer.entry[1].value[16] (hold; inside a slice +8.4 ps)
                      +4.4 ps  haddr[4] -> u_regs.data_index[2] (hold, hclk)
   flat, shift, SS  +487.5 ps;  shift, FF hold +3.1 ps (the same weight-port path)

Sign-off's mutant draw
----------------------

The engine's mutants check drew 56 mutants over its two draws: 50 caught,
2 proved equivalent (a constant of the core reset's condition in the
distributor), and 4 set aside by sign-off's rule without proof and
redrawn (7, 10, 19 and 95), none surviving. Mutant 29, the holding
register's bank inverted in the retire, is caught by the gap run:

.. code-block:: text

   29,all,caught,"test=stalls,seed=12,group_gaps",".../lgu_psum_store.sv:47: u_slice3.store.held_bank inverted in 'held_valid && held_bank == 1'(bank)', in the logic of u_slice3.store.bank_retire"
   note: all: set aside by rule, without proof, and redrawn: 7, 10, 19. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
   note: control: set aside by rule, without proof, and redrawn: 95. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
   PASS  mutants      2 of 2 items passed

Report excerpts
---------------

.. code-block:: text

   engine_sp --record
   PASS  slack        36 of 36 items passed
   PASS  bench        16 of 16 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed      (7.76 mV, 1.11%)
   PASS  drc          3 of 3 items passed      (0 violations in the sampled windows)
   PASS  lvs          7 of 7 items passed
   PASS  goals        9 of 9 items passed
   note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
   note: each lgu_slice counts with the 21.9 mW of its own run

   Startpoint: wgt_data[16] (input port clocked by clk)
   Endpoint: u_distributor.u_wgt_buffer.entry[1].value[16]$_SDFF_PP0_
                                           0.0054   slack (MET)      (func, FF, hold)

   slice_sp --record
   Startpoint: rank.dot_index[1]$_SDFF_PP0_
   Endpoint: rank.sum_entry[6].value[27]$_SDFF_PP0_
                                           0.0422   slack (MET)      (func, SS, setup)

Checksums (sha256)
------------------

.. list-table::
   :header-rows: 1

   * - file
     - sha256
   * - release 1.4 slice ``final.def``
     - ``3f24a93b821e5ec2010fcf8d8165efde83f6829a1fe943dc24d97493bde977af``
   * - release 1.4 slice ``final.gds``
     - ``90d9fbcf737f7b4918bb3c2b191466d7fafd84cc1c7d5eeed50f31f2e39e2392``
   * - release 1.4 slice ``final.odb``
     - ``82bba874efb003fdc832bf169ce693a4b5170c2403740ced3f27e23b8a62eea6``
   * - release 1.4 engine ``final.def``
     - ``5713ea4a4fd32b08ed53733c11f237e991697b5c6be95ed8c2f62c58cb2b126c``
   * - release 1.4 engine ``final.gds``
     - ``a7185c79c828e655f11cf273b0162823046270004029453c1f7a7641931412af``
   * - release 1.4 engine ``final.odb``
     - ``1defcad3a94110c674acbaa8e53624a518268cd70f3d014d9eef1d1c87dd8116``

The engine's GDS is written again without time stamps (``eco/write_gds.py``)
from this release on, so it holds on a rebuild; its geometry is the flow's.
``make release-checksums`` compares these six files beside the earlier
releases' nine; the six pass on the working build, and all 15 in the
third clean run.

Open and unchecked
------------------

* No run of the engine makes a cycle that writes both banks of a slice,
  since its ports cannot make one; ``signoff/pending`` lists it
  (``sp-bench:two_write_cycles``). The store's unit bench and the released
  slice bench make such cycles outside sign-off.
* 43 read registers and 35 bank selects stand below the banks rather than
  in the channel, as recorded in the first pass; every bank pin is reached
  by routing (``make sp-pin-access``).
* The slice's macros are clocked a buffer stage ahead of its registers, as
  planned, which gives most of the flat skew.
* The other levels' ECOs still judge hold on the layout tool's extraction;
  their released layouts are not changed.
* What release 1.0's sign-off leaves out holds here too: DRC outside the
  sampled windows, transistor-level LVS, crosstalk, electromigration and
  dynamic IR drop.
