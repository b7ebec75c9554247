Verification
============

The engine is verified at its ports against a cycle-accurate reference
model, written from the interface specification apart from the RTL. The
testbench drives the engine and the model with the same inputs and compares
every output port in every cycle after reset, and data whenever it is
valid. It also checks every result against y computed directly from the
random W, A, B and x of the run, so a fault of the model is caught too. The
slice is tested where it stands, as the eight instances of the engine.

Testbench runs
--------------

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - run
     - content
   * - ``workload``
     - one tile with K = 1,024, eight tokens on eight adapters, streams
       always valid and the result always ready; prints
       ``FIGURE tile_cycles``
   * - ``stalls``
     - random valid and ready on all three streams, a long result
       back-pressure and input starvation inside a tile
   * - ``tables``
     - tables written during a run (they take effect at the next START),
       tokens disabled and enabled between runs, K = 2
   * - ``core_reset``
     - ``rst_n`` alone for 4 clk cycles in the base pass, the gather and
       the up-projection; a queued START discarded by the reset; a START
       in the first hclk cycle after; a reset through the test-mode bypass
   * - ``fabric_reset``
     - ``hresetn`` alone for 2 hclk cycles in mid-traffic and in each cycle
       of the START handshake; a write and a read in the first hclk cycle
       after it
   * - ``both_resets``
     - the power-up reset from the start state, and both resets together
       in mid-traffic and in each cycle of the handshake
   * - ``registers``
     - BUSY in the read right after START, REFUSED, write-1-to-clear,
       unmapped offsets, ignored byte and halfword writes

AHB-Lite assertions hold in every run: ``hreadyout`` is high, also in
reset, ``hresp`` is OKAY and ``hrdata`` is 0 outside a read data phase. A
run of one tile with K = 4,096 (``longest``) passes too, but takes 27 s and
is kept out of the sign-off list, whose runs must take under 40 s together.
The seven runs take 13 s in the simulator.

Coverage and mutants
--------------------

The runs reach every line and branch of the RTL: 618 lines and 243
branches of the engine, 175 and 68 of the slice. Of the drawn mutants the
benches catch 27 of 30 and 19 of 20 in the slice's control, and 29 of 30
and 20 of 20 in the engine (slice-13, engine-16). The survivors leave every port unchanged in
every cycle, so no port-level test can catch them:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - survivor
     - why it is not seen at the ports
   * - clock of lane 2's accumulator gate inverted
     - the register moves to the falling edge, and the accumulator's
       updates are at least three cycles apart; only timing analysis sees
       the half-cycle paths
   * - one bit of ``acc_3``'s reset value inverted
     - the one accumulate it causes after reset adds a dot-product register
       that is itself reset to 0, and every block restarts the accumulator
   * - one bit of the A word's reset value inverted
     - the A word is always loaded before a rank step uses it
   * - reset of ``base_3`` lost
     - ``base_2`` clears it in the second reset cycle, and the first pass
       of each entry ignores the read data
   * - the weight buffer's third entry written on every push
     - the ready rule keeps the buffer at three beats or fewer, so the
       entry at the write pointer is always free

A scan unload right after reset would show the reset-value survivors in a
netlist; it is not part of the bench. A bench that reads the registers
inside the RTL was tried and cannot serve: the mutants run on the design as
Yosys writes it, in which the slice's internal names are gone, so that
bench does not build there.

Release 1.1
-----------

The bench of release 1.1 is release 1.0's with three runs added, as a patch
(``eco/tb.patch``) that make applies with the model's and the RTL's to the
copy under ``build/eco/source``. The model takes a byte write to 0x10 to
0x17 into the one entry at the end of its data phase and merges the lane
into a read of the next address phase. Each new run compares every read
with the model and with a copy of the registers that the bench keeps from
the specification, and every result with y computed from the run's data.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - run
     - content
   * - ``byte_writes``
     - each token written by byte just before and after word writes to
       the same register and read back in the next address phase, with
       random data on the other lanes; byte writes to every other offset,
       halfword writes everywhere, other sizes and unaligned word writes
       change nothing; 800 random back-to-back transfers
   * - ``byte_start``
     - byte writes with no START since reset read back at once and later;
       a run started right after eight byte writes; byte writes during a
       run and while a START waits reach the core only at the next
       accepted START
   * - ``byte_reset``
     - for every token a byte write with ``hresetn`` low in its data phase
       is lost, one whose address phase falls in reset has no effect, and
       one in the first hclk cycle after the reset takes effect; a run
       goes on with its own table through the reset

The register block's unit bench gains the same cases (``eco/unit_bench.patch``).
On release 1.0's RTL the seven old runs pass and each new run fails, as
the change requires:

.. code-block:: text

   byte_writes: ERROR 90.0 ns cycle 99: token 0, transfer 2, read of 10: read 818c0d02, expected 818c0d0a under mask ffffffff
   byte_start:  ERROR 25.0 ns cycle 27: token 0 with no START, transfer 1, read of 10: read 00000000, expected 00000006 under mask ffffffff
   byte_reset:  ERROR 55.0 ns cycle 60: token 6 in the first cycle after hresetn, transfer 1, read of 14: read 00000000, expected 00820000 under mask ffffffff
   unit bench:  FAIL TOKENS0 after a byte write to token 0: got 04030201, expected 0403020f

On the patched RTL all ten runs pass, in 11 s of the simulator. The
change's sign-off (engine_eco-01) measures coverage and mutants on the
patched copy with the same bars: every line and branch (626 lines and 243
branches), 29 of 30 mutants over all modules and 20 of 20 in control. The
survivor is the weight buffer's third entry written on every push, the
same one as release 1.0's and for the same reason.

Release 1.2
-----------

Release 1.2's bench is release 1.1's with one directed run, ``byte_idle``
(seed 11), added by ``lp/tb.patch``. Every transfer of the bench now carries
its own ``htrans``, and the bench's expected register values take a write
only when ``htrans[1]`` is high. The run sends, for each token, byte,
halfword and word writes with ``htrans`` IDLE and BUSY and data that would
change the entry, before and after real writes and with the data phase of
one overlapping the address phase of the other, a byte burst of NONSEQ,
BUSY and SEQ that wraps in the table and ends with BUSY, and an idle START
that must leave STATUS at 0. Each word is read back in the next address
phase, and a run then follows whose results show that the core took only
the real entries. The unit bench gains the same case
(``lp/unit_bench.patch``). The ten earlier runs keep their stimulus.

Release 1.1's RTL passes the new run and the unit case
(``make lp-idle-bytes-1.1``), so release 1.2 needs no RTL change. The run
was seen to fail on copies of the register block that take an idle or busy
byte write:

.. code-block:: text

   byte write taken without htrans[1]: ERROR 57.5 ns cycle 63: hrdata 0a04010f, model 0a04018f
   busy byte write taken:              ERROR 100.0 ns cycle 110: hrdata 0a08888f, model 0a088888
   busy START taken:                   ERROR 42.5 ns cycle 46: hrdata 00000003, model 00000000
   unit bench:                         FAIL TOKENS0 after an idle byte write to token 0: got 8584030d, expected 85840382

Sign-off of ``engine_lp`` and ``slice_lp`` runs the eleven runs on release
1.2's copy and on its final netlists, with coverage and mutants at the same
bars (``runs/engine_lp-01.rst``, ``runs/engine_lp-02.rst``).

Release 1.2's own figures (power and cells by class, the replay of the
router's cure, the port-register arrival and the release checksums) refuse
bad inputs in ``make lp-figures-cases``, ``make port-arrival-cases`` and
``make release-checksums-cases``. The power by class takes a cell's power
down to a picowatt below zero, since a cell's Liberty can give negative
internal energy (one AND2 of release 1.2's top reads -1.3e-15 W), and
refuses -2 nW (``tests/cases/power_classes_negative.tsv``).

Release 1.3
-----------

Release 1.3 keeps release 1.2's bench, model and unit benches and adds no
run. The released sources with release 1.1's and 1.2's patches are copied
to ``build/hs/source``, which 1.3's synthesis, benches and sign-off read.
The sign-off command adds ``+period_ns`` of the design's first clock to
every run, and ``designs/slice_hs.json`` and ``designs/engine_hs.json``
give ``clk`` 0.833 ns, so every run clocks the engine at 1.2 GHz and the
workload's power is measured at that rate. Sign-off records the tile time
as ``bench_tile_cycles`` times ``period_ns``.

Sign-off of ``slice_hs`` and ``engine_hs`` runs the eleven runs of release
1.2 on release 1.3's copy of the RTL and on its final netlists:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - run
     - seed
   * - ``workload``
     - 1 (the bench's default)
   * - ``stalls``
     - 2
   * - ``tables``
     - 3
   * - ``core_reset``
     - 4
   * - ``fabric_reset``
     - 5
   * - ``both_resets``
     - 6
   * - ``registers``
     - 7
   * - ``byte_writes``
     - 8
   * - ``byte_start``
     - 9
   * - ``byte_reset``
     - 10
   * - ``byte_idle``
     - 11

Coverage and mutants are measured on release 1.3's copy at the same bars
as release 1.2's. The unit benches of the register block and the
distributor run on the same copy (``make hs-top-benches``). The records
are ``runs/slice_hs-01.rst`` and ``runs/engine_hs-01.rst``.

Continuous integration gains six steps for release 1.3. Each reads the
copy of the sources, which is made once ahead of them.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - step
     - what it runs
   * - ``ci-hs-bench``
     - the lock, design, bench and coverage checks of ``engine_hs``'s
       sign-off, so the bench runs at 0.833 ns
   * - ``ci-hs-mutants``
     - the mutants check of ``engine_hs``'s sign-off
   * - ``ci-hs-top-benches``
     - ``make hs-top-benches``
   * - ``ci-hs-flow``
     - the slice's flow through global placement, with the floorplan
       step's utilization check and the placed database checked against
       the flow's rules (``flow/common/check_place.tcl``), then the rest of
       placement to ``build/slice_hs/place.def``
   * - ``ci-hs-early``
     - the early sign-off of ``slice_hs`` on its placed DEF
   * - ``ci-hs-targets``
     - the floorplan and scan targets (``scripts/check_targets.tcl``) of
       the placed DEF with release 1.3's slice settings, failing on an
       unstitched chain

Release 1.3 also counts failing setup endpoints at SS in the functional
mode by class, from their start and end instance names
(``scripts/timing_classes.tcl``). ``make hs-timing-classes`` runs it on
the slice, on the engine with the slice as a Liberty block and on the flat
engine, with sign-off's databases and extraction. It stops on a path that
no class takes, on a loaded net without parasitics, and when the listed
endpoints do not add up to the timer's own worst and total slack. Read on
release 1.2's slice at 0.909 ns with 1.2's constraints, it gave sign-off's
+46.0 ps. It was seen to refuse a session without parasitics and one
without a design, and exited 1 on both:

.. code-block:: text

   slice without parasitics: FAIL timing_classes: 12194 loaded nets without parasitics
   no design:                FAIL timing_classes: no linked design with cells in the session

``scripts/port_registers.tcl`` gives, for ``wgt_valid``, ``act_valid``
and ``res_ready``, the registers and clock gates that the input reaches
within a cycle and their distance from its pin (``make
hs-port-registers``). The distances are figures. ``make
hs-port-registers-cases`` shows that it refuses a port that does not
exist and a port that reaches no register (``hreadyout``).

Release 1.4 derivative
----------------------

The derivative keeps release 1.2's bench, model and unit benches. Its
sources are the released files with ``eco/*.patch``, ``lp/*.patch`` and
``sp/rtl.patch`` applied to ``build/sp/source``. Sign-off of ``slice_sp``
and ``engine_sp`` runs the eleven runs of release 1.2 on that copy and on
the final netlists, and measures coverage and mutants at release 1.2's
bars. ``make sp-engine-bench`` runs every case that the designs of
releases 1.0 to 1.2 list, and ``make sp-top-benches`` the unit benches of
the register block and the distributor.

The store has a unit bench of its own (``tests/store_sp``), written from
the plan's description of the store. It drives ``lgu_psum_store`` with the
slice controller's timing: base steps with tokens innermost, random token
and group patterns and random idle cycles between steps, each a
read-modify-write that adds a random addend to the captured data. A
reference memory checks every captured read. Each run also holds a reset
in mid-traffic and a scan-shift phase, and the slice controller is fed the
same steps, so that its store requests must match the bench's. A checker
on both banks' macro ports asserts that:

* no bank takes a read and a write in one cycle, and its chip enable,
  write enable and address agree with the request that is due;
* a held write retires in the next cycle, and its bank takes no other
  access then;
* chip enable is low in every cycle without a read or a write, and in scan
  shift.

The bench counts collisions (a write meeting a read of its bank) and
cycles in which both banks are written, and fails when either count is
zero. Eight seeds run in the project's simulator and in Verilator, with
equal figures, about 3,000 cycles each:

.. list-table::
   :header-rows: 1

   * - seed
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
   * - collisions
     - 58
     - 57
     - 53
     - 76
     - 126
     - 100
     - 95
     - 151
   * - two-write cycles
     - 10
     - 14
     - 10
     - 14
     - 28
     - 19
     - 18
     - 29

With the holding register taken out of a copy of the store, every seed
fails: seed 1 gives 176 errors (a held write not retired, read data
unknown where the reference has a value, no cycle writing both banks).
``make sp-store-mutants`` draws 50 mutants on the store and the bank
mapping. The bench kills 46, and the other four are equivalent:

* the address select with the held write ahead of the read, because a held
  write's bank is never read in the cycle it retires;
* the holding register's clock gate always open, because the register is
  read only in the cycle after it loads;
* the held bank taken from ``read_bank``, because the register loads only
  on a collision, where both requests name the same bank;
* ``held_valid`` without its reset, because the controller makes no
  request from the second reset cycle on and a core reset lasts at least
  four cycles.

The checker is also bound into every slice of the released slice bench
(``make sp-slice-bench``, seeds 1 to 4: 30 to 42 collisions and one to
five two-write cycles) and of the engine bench (``make
sp-engine-collisions``). In the engine bench the real controller makes no
collision in ``workload``, and 32 in ``stalls`` (four a slice, 16 of them
as a held write retires) under the project's simulator, but none under
Verilator, whose ``stalls`` run takes 26,217 cycles against 34,801. The
difference comes from an ordering race in the locked bench.

Sign-off runs the bench in Verilator, so the eleven locked runs never reach
the holding register there. A twelfth run, ``+test=stalls +seed=12
+group_gaps``, is added to both derivative designs. Its module
(``tests/sp_gaps/lgu_group_gaps.sv``) stands beside the locked bench under
the derivative's own bench top, ``lgu_sp_tb``, and acts only with
``+group_gaps``. The bench may not bind into the design, so a top of its
own carries it, and the other eleven runs are unchanged under it. During each base pass it holds back the
last weight beat that a group of eight steps needs, so that the next group
starts 0, 1, 2 or 3 cycles after the last one ends (20, 50, 20 and 10% of
the groups, drawn from the seed). The interface specification's issue rules
give the step times, and the plan's store timing (read two cycles after
issue, write five after, a held write one later) gives the collisions that
each gap makes. A one-cycle gap holds the write of the group's last step
behind the next group's first read of that bank. The run's results stay
checked against the model by the locked ``stalls`` test, and the module
fails the run when it sees no collision, or a held write that meets
another access to its bank.

.. list-table::
   :header-rows: 1

   * - ``+group_gaps``, each slice
     - steps
     - one-cycle gaps
     - collisions
     - of them as a held write retires
     - two-write cycles
   * - first pass
     - 3,072
     - 203
     - 350
     - 175
     - 0
   * - both passes
     - 4,352
     - 284
     - 490
     - 245
     - 0

The store checker bound into all eight slices saw the same counts at the
macro pins, with no error. With the held bank inverted in a scratch copy of
the store, the run fails with result errors while ``+test=stalls +seed=2``
passes. Sign-off's draw for ``engine_sp`` then catches mutant 29
(``held_bank`` inverted in the retire), which survived before: 30 caught,
2 equivalent and none surviving (``--only bench,mutants``). The full
``--record`` run of release 1.4 repeated it (mutant 29 caught by
``test=stalls,seed=12,group_gaps``): of 56 mutants in its two draws 50
were caught, 2 proved equivalent and 4 set aside by sign-off's rule for
changes seen only at a RAM's idle pins or in scan mode (7, 10, 19 and 95),
and none survives (``runs/release-1.4.rst``).

No run of the engine can make a cycle in which both banks are written.
Base steps issue in unbroken groups of eight with the tokens alternating
banks, so where a write is held at a gap, the next group's read of the
other bank holds that bank's write too, and the gather keeps last updates
32 cycles away from base writes. Only a bench that drives one slice
reaches the case. The store's unit bench and the released slice bench make
it outside sign-off, and ``signoff/pending`` lists it. The module depends
on names inside the locked bench and model (the weight valid percentage,
the model's step counters and weight queue), and a change to them stops its
build. Its counts are predictions from the model's issue times, since
sign-off reads nothing inside the design, and it has not run on the final
netlists outside sign-off's gate-level check.

Continuous integration gains nine steps for the derivative. The copy of
the sources and the macro's Liberty copy are made once, ahead of them.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - step
     - what it runs
   * - ``ci-sp-bench``
     - the lock, design, bench and coverage checks of ``engine_sp``'s
       sign-off
   * - ``ci-sp-mutants``
     - the mutants check of ``engine_sp``'s sign-off
   * - ``ci-sp-store``
     - the store's unit bench in the project's simulator and in
       Verilator, its mutants, and the Liberty check's failing cases
   * - ``ci-sp-benches``
     - the released slice bench with and without the store checker, the
       engine bench's runs and the unit benches on the derivative's sources
   * - ``ci-sp-flow``
     - the slice's flow through global placement, with the floorplan's
       utilization check, then the rest of placement to
       ``build/slice_sp/place.def``
   * - ``ci-sp-early``
     - the early sign-off of ``slice_sp`` on its placed DEF
   * - ``ci-sp-targets``
     - the floorplan and scan targets of the placed DEF against the
       derivative's own floorplan (outline, utilization window, keep-outs,
       pin edge, the banks' places, orientations and pin sides, the
       channel, four chains of 658 flops, routing layers), failing on an
       unstitched chain, then the check's failing cases
       (``make sp-targets-cases``)
   * - ``ci-sp-engine-early``
     - the early sign-off of ``engine_sp`` on its synthesized netlist,
       whose synthesis reads a timing view of the placed slice where the
       routed view is not built
   * - ``ci-sp-liberty-check``
     - the check that the slice flow's libraries and both configurations
       read the store macro's Liberty without internal power

The engine's early sign-off has no Liberty of the slice in CI, so it
judges neither the paths into and out of the slices nor whether the four
multicycle paths of the engine's flow constraints match a path.

Releases 1.5 and 1.6 status mend
--------------------------------

Releases 1.5 and 1.6 mend the register block's status on releases 1.4 and
1.3. Their copies of the model follow the mended block (``st/model.patch``),
and the testbench (``st/tb.patch``) gains two cases:

* ``+test=fabric_reset_busy``: a run of K = 32 is started, ``hresetn`` is
  held low for two hclk cycles while it runs, and a run of K = 2 is
  started behind it. STATUS is read in every transfer until the second
  run's last result is taken, and BUSY must stay 1 throughout.
* ``+test=fabric_reset_abort``: the same start, with no read during the
  second run, and ``rst_n`` low for four clk cycles 200 cycles into it.
  ABORTED must read 1 once PENDING is 0, and a new run then completes.

Sign-off allows twelve runs, so its bench runs both cases after the
released ``fabric_reset`` case in one run, ``+test=fabric_resets +seed=5``.

The unit bench ``tests/status/tb_status_crossing.sv`` drives the register
block's core side by hand, with AHB-Lite transfers on the bus side:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - what must hold
   * - core reset in a run with one tile done, flag with the toggles, 60 ps
       after them (one hclk edge later) and 60 ps before them
     - ABORTED 1, TILES_DONE 1, BUSY 0 from the read in which ABORTED
       rises
   * - a run taken before ``hresetn`` ends just before and just after the
       acknowledge of a START accepted behind it
     - BUSY 1 in every read until the second run ends
   * - core reset while the START behind ``hresetn`` still waits
     - STATUS 0x00000100 (ABORTED alone) once PENDING is 0

``make st-benches`` runs the unit bench, every engine run of sign-off's
list with both cases alone, and ``st-status-cases``. That target applies
only the testbench patch to release 1.4's copy and passes only when the
unit bench and both engine cases fail there with their expected messages:
release 1.4 reads STATUS 0x00020000 when the toggles come first, reads
BUSY 0 in the queued run, and leaves ABORTED at 0. The orders are made by
fixed offsets around an hclk edge, with no model of metastability, and at
engine level the flag and the toggles reach the register block together,
so the toggles-first order is tested at unit level only.

Sign-off's mutant draws of ``engine_st`` and ``engine_hst`` meet both bars,
and each leaves one survivor, mutant 10: ``push`` stuck at 1 in the clock
gate enable of the weight buffer's entry 2. The buffer holds at most three
beats, because ``wgt_ready`` falls once it holds three, so the entry that
the write pointer names is never valid. The mutant only loads that entry
with the port's data in cycles without a push, and the push loads it again
before it is read, so no test can catch it. Sign-off's own analysis did not
decide it in these runs. It sets the same mutant aside in release 1.4's
draw, and it survives in release 1.3's draw in CI too.

Continuous integration gains seven steps for the two releases:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - step
     - what it runs
   * - ``ci-st-bench``, ``ci-hst-bench``
     - sign-off's lock, design, bench and coverage checks of ``engine_st``
       and ``engine_hst``
   * - ``ci-st-mutants``, ``ci-hst-mutants``
     - sign-off's mutant draws of both
   * - ``ci-st-benches``
     - ``make st-status-bench st-engine-bench st-status-cases``
   * - ``ci-hst-top-benches``
     - the released unit benches and the status bench on release 1.6's
       copy
   * - ``ci-st-engine-early``, ``ci-hst-engine-early``
     - the early sign-off of each engine's synthesized netlist, whose
       synthesis reads a timing view of its placed slice

Own checks
----------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - check
     - what it does
   * - four-state simulation
     - the RTL and the netlists from an all-unknown start, with the resets at
       their minimum lengths; fails if a control output is unknown after its
       domain's reset (``make four-state``)
   * - unit benches of the top
     - the register file with the core control (``tb_ahb_regs``) and the
       distributor with its input buffer (``tb_distributor``), each in four
       states from an all-unknown start against its own model
       (``make top-benches``)
   * - scan shift
     - shifts every chain of the routed netlist and fails on a broken, short
       or crossed chain (``make slice-scan``, ``make engine-scan``)
   * - SLVT share
     - counts the threshold flavours of the standard cells of both levels,
       the slices eight times (``make vt-share``)
   * - flat timing and clock tree
     - the whole engine flat, each slice's netlist and parasitics by path,
       setup and hold in both modes at SS and FF, and the clock insertion
       and skew over every flop and macro clock pin (``make flat-timing
       clock-tree``)
   * - floorplan and scan targets
     - utilization, keep-outs, pin sides, macro orientation, channels,
       chains and routing layers of the placed levels
       (``scripts/check_targets.tcl``)

Each was seen to fail on a bad input. Skew is the spread of the late
arrival of the rising clock edge over every flop and macro clock pin at one
corner, with clock-gate pins left out.
