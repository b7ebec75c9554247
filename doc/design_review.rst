Design review
=============

The plan was reviewed twice by reviewers who had no part in it and worked
from the requirements and the plan alone. The first review came before
design work. The second came while the design was under way, after the RTL
had been written, so its fixes changed RTL, constraints and the
specification that were already in use. The routed block was reviewed
before its release, and the change of release 1.1 and the plans of
releases 1.2 and 1.3 were each reviewed as first written. Each finding
below is a failing case that the reviewer worked through. The fix is the
change that was made, and the last column names the test or run that
covers it.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - Stream framing depended on a table taken asynchronously. Disabling a
       token during tile n changed the beat count of tile n or n+1
       depending on when the core took the table, and every later beat was
       misassigned.
     - high
     - Every token's A and B beats stay in the stream, so the format depends
       on K alone. The engine works in runs, and K, the tables and the tile
       count are copied only at START, only while the core is idle.
     - Bench runs ``tables`` and ``workload`` (see below).
   * - DR-2
     - An AHB-Lite access in the first cycle after ``hresetn`` was lost
       behind a two-stage reset synchronizer, and ready low in reset broke
       AHB-Lite.
     - high
     - ``hresetn`` is the register block's synchronous reset; ``hreadyout``
       is always high.
     - Bench run ``fabric_reset``; protocol assertions in every run.
   * - DR-3
     - A core reset alone left the core on reset-value tables while the
       register block showed the committed ones, so the next tile was
       misframed.
     - high
     - A core reset ends the run; the core stays idle with both ready
       outputs low until the next START, and ABORTED is set.
     - Bench run ``core_reset``.
   * - DR-4
     - A fabric reset during a pending commit corrupted the core's copy of
       the tables.
     - medium
     - A holding register that only START loads and no reset clears feeds
       the core, with a four-phase request and acknowledge.
     - Bench run ``fabric_reset`` (``hresetn`` in each cycle of the
       handshake).
   * - DR-5
     - ASAP7 has no scan flip-flop with a clear, so registers with an
       asynchronous reset could not be scanned.
     - medium
     - Synchronous resets everywhere. After the second review no flip-flop
       has an asynchronous clear. Clock gates are forced open in reset, and
       the don't-use list keeps SDF* and ICG*.
     - Scan shift simulation of the routed engine through all 40 chains
       (27,363 flops; ``make engine-scan``).
   * - DR-6
     - The IR analysis would charge each macro its placeholder internal
       power plus the stated 1.8 mW.
     - high
     - The run-time copy of the macro Liberty has no internal power; the
       1.8 mW is added as the stated macro power at the slice level. Bumps
       are modelled as VDD and VSS on 40 um grids offset by 20 um.
     - Slice sign-off power and IR (slice-12: 23.55 mW, of it 15.6 mW in
       the macros; 0.90% drop); engine sign-off IR (engine-15: 0.70% on
       VDD, 1.02% on VSS).
   * - DR-7
     - With M5 straps only over the macros, lane rows between two M6 straps
       had no via path to the M6 supply pins.
     - high
     - M5 straps across the whole slice core, crossing the macros too
       (over the macros, narrower straps of the store's own grid).
     - The slice's grid and IR checks in sign-off (slice-12).
   * - DR-8
     - The clock insertion budget was met only by luck: about 550 ps of the
       600 ps limit with RVT repeaters and a stock slice tree.
     - medium
     - LVT trunk and H-tree on M6 and M7 with a wide-wire rule (0.16 um,
       because the kit's width table has no double width); slice tree
       built with M5's wire resistance, at most 250 ps.
     - Flat insertion delay and skew on the routed engine: 476 ps and
       55 ps at SS (``make clock-tree``, engine-15).

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R2-1
     - A START queued during run 1 ran by itself after a core reset and took
       the rest of run 1's beats as its own. The same happened when the
       reset fell after the core had copied the holding register but before
       the request fell.
     - high
     - The core keeps a reset flag and takes no request while it is set.
       The register block, on seeing it, drops its request, so a pending or
       queued START is discarded and ABORTED is set.
     - Bench run ``core_reset`` (queued START, then ``rst_n``).
   * - R2-2
     - The asynchronous assertion of ``rst_n`` reached the ready registers
       through the synchronizer's asynchronous clear and could make them
       metastable, and a beat could be accepted at the edge where the
       buffer behind it was reset.
     - high
     - Both edges of ``rst_n`` are synchronized by plain flip-flops. The
       ready outputs fall two edges before any other register is reset, so
       no beat is accepted by logic in reset.
     - Bench run ``core_reset``; sign-off crossings check of the reset
       synchronizer.
   * - R2-3
     - The port budgets could not be met against the clock pin when the
       port registers sit about 450 ps behind it, and the plan did not say
       which clock reference the budgets assume.
     - medium
     - The budgets count from the mean clock arrival at the engine's port
       registers. Integration must clock the neighbours' registers at the
       same latency, within the stated tolerance.
     - Sign-off timing of the routed engine: port budgets from the mean
       arrival, and the clocks check of the port registers (engine-15).
   * - R2-4
     - The engine IR analysis seemed to have no current for the slices, so
       its 2% share could pass with the top's current alone.
     - high
     - No change to the plan. Sign-off charges each hardened block with the
       power of its own run (23.5 mW a slice, 15.6 mW of it in the macros),
       so the case does not hold. With that current the grid meets its
       share once every bump pad sits on straps of its own net.
     - Engine sign-off IR (engine-15): drop of 0.70% on VDD and 1.02% on
       VSS, against 2%.
   * - R2-5
     - A one-cycle core reset released the collector before the slices,
       which still held old results, so every later result was shifted.
     - high
     - Every core register is reset at the same edge through equal
       distribution stages, and ``rst_n`` has a minimum low time of four
       clock cycles.
     - Bench runs ``core_reset`` and ``both_resets`` at the minimum length.
   * - R2-6
     - A STATUS read right after START returned idle from before the run.
     - medium
     - BUSY is a run count in the register block, set when START is
       accepted and cleared by the completion of that run.
     - Bench run ``registers`` (STATUS read right after START).

Block review
------------

The routed block was reviewed once more before its release. The findings
concern what sign-off checks and what the records show, not the plan.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - id
     - finding
     - severity
     - fix
     - covered by
   * - R-1
     - Both sign-off modes held ``scan_en`` by case analysis, so its tree
       to about 28,000 scan-enable and clock-gate test-enable pins was timed
       only in the flow, never at sign-off.
     - high
     - The shift mode leaves ``scan_en`` free, with the tester's half
       period as its budget on each shift clock. Its paths across the two
       clocks are bounded to one shift period.
     - Sign-off timing of the shift mode, and the flat timing log, which
       times all 28,063 such pins (in engine-17 setup +4,121 ps at SS and hold +36.9 ps at FF).
   * - R-2
     - Figures that rest on the register file's typical-only view or on
       the slice's abstract and timing views were not marked as estimates.
     - medium
     - The README and the documents mark them.
     - README, integration notes.
   * - R-3
     - The run records gave no paths, and did not explain the cells that
       the layout adds to the synthesized netlists.
     - medium
     - The flat timing names the worst setup and hold paths of each level
       and mode with their stages, and ``make cell-classes`` breaks the
       added cells into classes.
     - Run records of the final sign-off.
   * - R-4
     - DRC ran on sampled windows, with no count of the windows drawn.
     - medium
     - Further ``--seed`` draws, counted by ``scripts/drc_windows.py``.
     - The README lists the windows covered at each level.
   * - R-5
     - The top's unit benches and the gate-level cell models used open
       tools directly, outside the tools' make include.
     - low
     - Both run through the make include with the team's simulator and
       synthesis tool.
     - ``make top-benches``, ``make engine-scan``, ``make four-state``.
   * - R-6
     - This document said that both plan reviews came before design work.
     - low
     - The introduction says that the second came while the design was
       under way.
     - This document.
   * - R-7
     - The flat hold margin at FF was +4.5 ps, and the path was not named.
     - medium
     - The path is a scan hop inside the top's weight buffer, with no cell
       between two flops. It crosses no slice boundary, so the slices'
       hold arcs do not decide it.
     - Flat timing at FF in both modes (+4.3 ps in engine-17).

Release 1.1 change review
-------------------------

Release 1.1 adds byte writes to the token table as a metal-only change of
the released engine. One reviewer with no part in the plan read the
requirements, the released register block, the register map and the change
as first written.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - ER-1
     - The change held the layers it routed on, and rerouting the changed
       nets also moves neighbouring wires and the clock trunks on M6 and
       M7, so a correct change failed the frozen layers.
     - high
     - M5 and above are held, V4 with them. Only the changed nets are
       routed, below M5, with every other net held as fixed wire, and
       their wiring is spliced into the released layout.
     - ``frozen`` in the change's sign-off: layers V4 and M5 to M9
       unchanged, 73 nets rerouted, equal to the change's net list.
   * - ER-2
     - The used spare flops kept their spare names, which the scan checks
       skip, so three functional hclk flops would be off the chains.
     - high
     - The used flops join the register block's hclk chain in metal, and
       the scan checks skip only spare flops whose clock is still tied.
     - Scan shift of the changed engine through every chain, chain 39 at
       288 flops; scan-enable count of the flat timing.
   * - ER-3
     - A byte flag behind the holding register's clock gate loads only on
       an accepted START, so a byte write without START was lost.
     - high
     - The new flops take the leaf that clocks the address-phase
       registers, found by its sinks, with only buffers between it and
       ``hclk``.
     - Bench run ``byte_start``; the leaf check of the change's edit;
       port skew in the change's sign-off.
   * - ER-4
     - Changing the engine's GDS writer broke release 1.0's checksum, and
       a separate target let ``make signoff`` pass without the change.
     - medium
     - Release 1.0's scripts stay as they are. The change starts from a
       DEF whose checksum must equal release 1.0's, only its own GDS is
       written without time stamps, and ``make signoff`` builds it and
       runs its sign-off.
     - A clean ``make signoff`` with both releases; the start checksum
       check of the change's make rule.
   * - ER-5
     - A read in the next address phase must show the new byte, the model
       bypassed only word writes, and a read multiplexer with a TOKENS
       decode of its own would read the old word.
     - high
     - The specification states the merged read-back and the model merges
       the lane. The edit first checks that the word enables reach only
       the 40 table muxes, which also feed the read path, and then gives
       each token its own enable on those muxes. The flag's next state
       is gated by ``hresetn``.
     - Bench runs ``byte_writes`` and ``byte_reset``; ``equiv`` and
       ``rtl`` on the patched RTL.

Release 1.2 plan review
-----------------------

Release 1.2 lays out release 1.1's function again to take back area and
power. One reviewer with no part in the plan read the requirements, the
plan's release 1.2 section as first written, the released run records,
constraints and sign-off configurations, and reported five faults. The
findings R11-1 to R11-3 were left open by release 1.1 and are closed in the
same work.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - PR-1
     - Scan hops sent to the leaf clocked later eat hold. Release 1.0's
       worst flat hold (+4.3 ps at FF) is such a hop, 38.8 ps of clock
       later with no cell between, and hold repair would put the buffers
       back.
     - high
     - Each chain is reordered on the built and balanced tree, so that a
       hop stays on its leaf or goes to a flop clocked no later than its
       source at FF.
     - ``lp-scan-hops``: no hop later than 3.5 ps on another leaf, hold
       buffers on scan inputs 36 in the top (3,524 in release 1.0) and
       5 in the slice; flat hold at FF in both modes; ``lp-scan``.
   * - PR-2
     - Taking the router's cure off clocked nets at the slices on the
       strength of timing windows, which no check computes, leaves a risk
       that sign-off, which grounds coupling, cannot see.
     - high
     - The cure stays on with release 1.0's settings. Its count falls only
       because edges are sharper when it looks: slew margin in the design
       repair and drivers sized one step up. No class loses its cure, so
       no coupling script is needed.
     - ``cure-classes-engine`` and ``cure-classes-engine_lp``: nets cured
       by class before and after (9,942 and 5,481).
   * - PR-3
     - A 23.0 mW slice and a 190.0 mW engine leave 6.0 mW for a top that
       drew 9.7, so both level goals could pass while the engine misses.
     - high
     - Slice at most 22.6 mW and top at most 9.0 mW, which add to at most
       190.0; macros are charged 1.8 mW each whatever the RTL does.
     - Sign-off power of ``slice_lp`` and ``engine_lp`` (22.577 and
       189.81 mW); the top's share from ``power-classes-engine_lp``
       (9.193 mW, over its 9.0: ``runs/engine_lp-02.rst``).
   * - PR-4
     - Recovering threshold voltage down to the slice's own zero spends
       the 14 ps that the slice loses to the top's clock in flat timing.
     - high
     - ``slice_lp`` repairs with 15 ps of setup and 8 ps of hold in hand;
       flat timing is checked on the engine.
     - ``lp-flat-timing`` on the routed engine (+44.7 ps of setup at SS
       and +2.6 ps of hold at FF). The trial on the placed engine
       (``lp-figures-trial``) stops on the spare cells' tie nets, which
       the estimate leaves without parasitics, as it does on release
       1.0's engine, so flat timing was checked after routing only.
   * - PR-5
     - Neighbours are clocked at release 1.0's mean arrival at the port
       registers, and a rebuilt tree can move it while every check passes;
       reordered chains need new patterns.
     - medium
     - The mean arrival at the port registers stays within 10 ps (clk)
       and 25 ps (hclk) of release 1.0's at SS, TT and FF; the chain lists
       are handed off.
     - ``lp-port-arrival``; ``scan_chains.txt`` in the hand-off.
   * - R11-1
     - No run aimed a byte write with ``htrans`` IDLE or BUSY at the token
       table.
     - medium
     - Directed run ``byte_idle`` and a unit bench case; release 1.1's RTL
       passes both, so no RTL change was needed.
     - ``lp-idle-bytes-1.1`` on release 1.1's RTL; ``byte_idle`` in the
       bench of ``engine_lp`` and ``slice_lp``.
   * - R11-2
     - The hand-off manifest called release 1.1's GDS the layout flow's.
     - low
     - The manifest names it the flow's merge of the change's DEF, written
       again without time stamps.
     - ``handoff-engine_eco`` manifest.
   * - R11-3
     - Release 1.1's worst paths came from an earlier run, not the
       release run.
     - low
     - ``make signoff`` runs ``make eco-change-timing``.
     - A clean ``make signoff``.

Release 1.3 plan review
-----------------------

Release 1.3 lays out release 1.2's function again at a 0.833 ns core clock.
One reviewer with no part in the plan read the requirements, the whole plan
with its release 1.3 section as first written, the locked limits, the
sign-off command's notes on timing, layout and the project, and release
1.2's records, floorplan script, constraints and bench clock, and reported
three faults. No requirement was eased. The finding R12-1 was left open by
release 1.2 and is closed in the same work. The runs named in the last
column were made for release 1.3 and passed (``runs/release-1.3.rst``).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - HR-1
     - A new slice netlist moves the locked outline. Release 1.0's slice
       floorplan sizes the core from the synthesized cell area at 52% and
       rounds it to sites and rows, so its 1,691 um2 of cells give
       7,228.9 um2, and only 1,686 to 1,695 um2 keep the locked 7,228 to
       7,230 um2. Retiming the lane accumulate or synthesizing at 0.833 ns
       moves it (5 um2 more gives 7,238.1 um2), and past 1,702.5 um2 the
       slice gains a row and the engine grows to 82,450 um2. The chains are
       fixed at 592 flops each as well.
     - high
     - The slice floorplan takes release 1.0's die and core as fixed
       figures. Release 1.0's slice netlist is kept unless a path report
       shows that the layout cannot close a path. A new netlist must fill
       the core to 52% within one point at the floorplan (1,629 to
       1,766 um2 of cells). The chains keep their count and are rebalanced
       to lengths within one flop of each other.
     - ``die_area_um2`` goals in the sign-off of ``slice_hs`` and
       ``engine_hs``; the floorplan step's utilization check
       (``flow/slice_hs/floorplan.tcl`` stops the flow with FLW-0903
       outside 51 to 53%) and ``make hs-utilization``; scan shift through
       every chain with the new lists (``make hs-scan``,
       ``make slice_hs-scan``).
   * - HR-2
     - The plan's remedy for the port paths breaks the specified handshake.
       ``wgt_valid`` to the accept index goes from +42.0 ps to about
       -34 ps, and the plan put a register at the pin with the decode made
       from registered state. The ready and stall rules count the beat
       accepted at edge e in ``wgt_ready`` of cycle e. With the decode a
       cycle late, a buffer at two beats keeps ready high in cycle e and
       takes a beat at edge e+1 that the model refuses, so the workload
       fails in every tile. ``act_valid`` and ``res_ready`` are alike.
     - high
     - Valid and ready inputs keep their same-cycle effect, and no
       register is put at the pin. The plan met their pin-to-register
       budget of about 260 ps, less port skew, by computing both outcomes
       ahead, by a copy of the push term for each group of endpoints and
       by placing the ready flop, pointers, count and entry clock gates
       within about 20 um of their pins. Release 1.3 meets it without an
       RTL change, by the top's repair with 10 ps in hand. Placing those
       cells within 20 um was tried and lost 30 ps at the entry clock
       gates (``runs/engine_hs-01.rst``), so they stay 60 to 115 um from
       their pins.
     - The locked benches on release 1.3's RTL and final netlists in the
       sign-off of ``slice_hs`` and ``engine_hs`` (``bench`` and
       ``gatesim``); ``engine_hs`` setup at SS in func; the port paths in
       the worst-path list of ``runs/release-1.3.rst``.
   * - HR-3
     - Releases built side by side race on the platform copy. ``make
       signoff`` was a serial chain. Run in parallel from a clean checkout,
       two releases both find the copy missing, and its script deletes its
       target before copying, which removes the LEF and Liberty that the
       other is reading. CI once recorded this, before ``make ci`` built
       the platform alone first.
     - medium
     - ``make signoff`` builds ``signoff-inputs`` alone (the platform copy,
       the source copies of releases 1.1 to 1.3 and the ports' bench runs
       that the layouts price power on),
       then ``build-1.0`` to ``build-1.3`` two at a time, each at
       ``NUM_CORES=6`` as its checksums were recorded, and then the sign-off
       runs one at a time. Release 1.1 follows release 1.0, whose engine it
       changes.
     - The clean ``make signoff`` of release 1.3, with every older
       checksum equal to its record.
   * - R12-1
     - The README contradicted itself on ``signoff/pending``. Its opening
       said that the file lists release 1.2's slice and engine power, its
       Building section said that the file is empty, and the file holds the
       project's row ``figures:top_power_mw``. The opening also gave only
       release 1.0's state.
     - low
     - The README's opening gives the state of every release and says
       what ``signoff/pending`` holds.
     - README.
   * - R13-1
     - ``make handoff`` of release 1.3 exited 2: the check of the slow
       engine view against flat timing gave ``res_data[3]`` 12.2 ps less
       late in the view, past its 10 ps.
     - medium
     - The check read the view's output tables at the 5 fF load alone,
       while a timer adds the pin capacitance that the view gives for the
       wire inside the engine. It now adds it, and fails an output without
       one. The views and the tolerance are unchanged.
     - ``make check-views-cases`` (a raised and a missing capacitance
       fail); ``make handoff`` on release 1.3's build exits 0, with every
       output within 1 ps at SS and FF (``runs/release-1.3.rst``).

Release 1.4 plan review
-----------------------

Release 1.4 is a derivative whose partial-sum store is built on two
single-port ``fakeram7_64x256`` a slice. Two reviewers with no part in the
plan read the requirements and the whole plan with its release 1.4 section
as first written, and checked it against release 1.0's RTL, floorplan and
pin scripts, the interface specification and the kit's views of both
macros. Both found SR-1, and SR-2 and SR-3 came from one reviewer each. No
requirement was eased. The plan was changed as below before the first
script, and the runs in the last column were made for the derivative's
first full pass.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - SR-1
     - One write-data net shared by both banks cannot carry two writes in
       one cycle. Steps at the pins in cycles n (bank 0), n+1 (bank 1) and
       n+3 (bank 0), with n+2 and n+4 idle, hold step n's write behind step
       n+3's read, and it retires at n+6 on bank 0 while step n+1's write
       goes in at n+6 on bank 1. The distributor's issue order avoids the
       case, but the store would rest on that order without saying so.
     - medium
     - Each bank has its own write-data select, between the holding
       register and the lanes' sums, and its own write-data net. One
       holding register then serves any pattern of idle cycles.
     - The store's unit bench with random idle cycles against a reference
       memory, eight seeds, with 53 to 151 collisions and 10 to 29
       two-write cycles a seed, and its checker on both banks' ports
       (``make sp-store-bench``, ``sp-store-bench-verilator``); 46 of 50
       mutants killed, the other four equivalent (``make
       sp-store-mutants``); the released slice bench with the checker
       bound, one to five two-write cycles a seed (``make
       sp-slice-bench``); the locked benches on the derivative's RTL
       (``make sp-engine-bench``, and the bench in sign-off).
   * - SR-2
     - The macro's internal power is not removed for the derivative.
       Release 1.0's platform step strips only the register file's, and
       the kit's 1.345 pJ a clock edge would add about 2.96 mW a macro on
       top of the stated 7.2 mW.
     - low
     - The derivative's own build step writes a copy of the macro's
       Liberty without internal power into its own build folder, and every
       flow step and configuration of the derivative reads that copy.
     - ``make sp-liberty-check`` on the copy, on the slice flow's library
       lists and on both configurations, and its failing run on the kit's
       own file (``make sp-liberty-check-cases``); ``macro_power_mw`` in
       slice_sp's sign-off report.
   * - SR-3
     - Spreading the engine pins along the taller edges puts ``wgt_valid``
       about 48 um and ``res_ready`` about 115 um off the spine, costing
       about 20 and 60 ps on the same-cycle handshake paths.
     - medium
     - The derivative keeps release 1.0's pin order and pin placement,
       packed about the spine's middle on the west and east edges.
     - The committed pin tables (``doc/pins/engine_sp``, release 1.0's
       order and layers, moved with the spine); engine_sp setup at SS in
       func with the port paths in the worst-path list (engine_sp-01).

Release 1.4 closure review
--------------------------

The first pass of the derivative was reviewed against the requirements, the
plan and its run records before closure. The findings below were each
fixed at their cause or are listed with it. R13-2 stays with release 1.3,
which is released and is not changed.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R13-2
     - Release 1.3 leaves the weight port's ends into the weight buffer at
       +2.4 ps of hold at FF at sign-off and +2.7 ps flat, below the
       flow's 5 ps margin.
     - low
     - Not changed, since release 1.3 is released. The cause is R14-1's:
       its ECO read the worst of these paths +5.0 ps with one corner
       loaded against sign-off's +2.4 ps, and could not buffer them
       (RSZ-0064).
     - ``runs/engine_sp-02.rst``; release 1.3's sign-off still passes.
   * - R14-1
     - The engine misses hold at FF by 2.5 ps at sign-off and 4.2 ps flat
       on nine ``wgt_data`` ends into entry 0 of the weight buffer, while
       the flow's ECO reads +2.6 ps and changes nothing there.
     - high
     - The layout tool's extraction gave the wide clock trunk a third of
       the open extractor's resistance and twice its ground capacitance,
       so the weight buffer's far branch came 8 ps early against the
       mean-arrival reference of the port budget. The ECO held the net
       into entry 0's data pin, which also feeds another entry's hold
       buffer. engine_sp's ECO now extracts with the open extractor and
       the kit's via resistances, as sign-off does, and leaves every net
       into a register data pin free. Budgets, uncertainty, derates and
       exceptions are unchanged.
     - engine_sp sign-off, hold at FF +5.4 ps in both modes; flat +3.1 ps
       (``make sp-flat-timing``); the ECO's parasitics read these paths
       equal to sign-off's (``runs/engine_sp-02.rst``).
   * - R14-2
     - Sign-off's mutant run of the derivative keeps a survivor,
       ``held_bank`` inverted in the retire, since under Verilator its
       bench makes no collision and no cycle with two writes.
     - high
     - A twelfth bench run, ``+group_gaps``, leaves gaps between groups of
       steps and makes 490 collisions a slice. No run of the engine can
       make a cycle with two writes. That case is listed in
       ``signoff/pending`` and covered by the store's unit bench and the
       slice bench outside sign-off.
     - Sign-off's mutants check of ``engine_sp``: mutant 29 caught, none
       surviving; the new run fails on a copy with the bank inverted.
   * - R14-3
     - Flat skew is 70.2 ps at SS, against 34.3 ps in release 1.3, and
       about 61 ps of it lies inside the slice, whose macros are clocked
       before its latest flops.
     - low
     - Planned, not a default of the tree builder. Release 1.2's plan
       clocks each macro a buffer stage ahead of the registers around it
       (``STORE_CLOCK_LEVELS = 3``) to keep hold buffers off its inputs,
       which need about 50 ps. In the slice the macros lead the median
       flop by 44 ps at SS and 21 ps at FF, and the latest flop
       (``held_data``) by 59 and 35 ps. The lead gives the write side's
       worst hold at FF, +20.7 ps at ``addr_in``, and costs write-side
       setup at SS, which keeps +187.3 ps. Without it the write pins
       would sit near 0 ps of hold and need buffers. Kept.
     - Flat skew 70.1 ps after closure, within the 100 ps limit
       (``make sp-clock-tree``).
   * - R14-4
     - Only the channel's picture of the derivative was committed.
     - low
     - Pictures of the whole routed slice and engine.
     - ``doc/images/slice_sp.png``, ``doc/images/engine_sp.png``, made by
       ``make`` from the final DEFs.
   * - R14-5
     - 43 read registers and 35 bank selects stand below the banks, not in
       the channel.
     - low
     - Accepted as recorded in the first pass.
     - ``make sp-pin-access`` on the final layout: 521 of 521 signal pins
       of each bank reached by routing, no pin-access message.

Register block status findings
------------------------------

Two faults of the register block's status logic, present in every release
up to 1.4, and a check that CI did not make, were found after release 1.4.
Releases 1.5 and 1.6 fix both faults at their cause. Releases 1.0 to 1.4
are released and are not changed.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S-1
     - A run A started before a fabric reset ends while a run B accepted
       after it runs. A's end lowers the run count, so BUSY reads 0 during
       B, and a core reset in B leaves ABORTED at 0.
     - high
     - BUSY is the request or ``owned``, set for the one run that the core
       takes on the block's own request. That run's end is the next
       change of ``done_toggle``, whose expected value is read one cycle
       after the acknowledge.
     - ``+test=fabric_reset_busy``, ``+test=fabric_reset_abort`` and the
       unit bench's fabric reset cases; all fail on release 1.4
       (``make st-status-cases``).
   * - S-2
     - A core reset clears both toggles at the edge that raises the flag.
       Where the toggles' synchronizers resolve one hclk edge before the
       flag's, the reset is counted as a run end and a tile: ABORTED stays
       0 and TILES_DONE gains a tile.
     - high
     - Toggle changes are found one register after the synchronizer, so
       the flag is always seen first. TILES_DONE and BUSY's fall take one
       more hclk cycle.
     - The unit bench with the flag 60 ps after and 60 ps before the
       toggles around an hclk edge; fails on release 1.4.
   * - S-3
     - CI made no early sign-off of release 1.4's engine and held its
       placed slice only to utilization.
     - medium
     - ``ci-sp-engine-early`` and ``ci-sp-targets``, with the slice's own
       floorplan targets in ``check_targets.tcl``.
     - ``make sp-targets-cases``; the early steps have no failing case of
       their own (``signoff/pending``).
