Integration notes
=================

The engine is delivered as a hard block with its GDS, LEF, Liberty views,
netlists, parasitics and constraints. The die carries 32 copies. This
document lists what the chip must provide around each copy and what the
block's sign-off covers. Figures name the run that measured them; the run
records are in ``runs/``.

Clocks
------

``clk`` enters at the northeast corner from the die's clock spine and
``hclk`` on the west edge. The two clocks are asynchronous to each other.
The engine's own tree balances every register and macro clock pin inside
it, so the die's spine needs only to reach the corner pin.

The port budgets (500 ps on the weight stream, 450 ps on the activation
stream, 400 ps on the result stream and 1.25 ns on AHB-Lite) count from the
mean clock arrival at the engine's port registers, not from the clock pin.
The neighbours' registers that launch into and capture from these ports
must be clocked at that same arrival time. The tolerance is the port skew
that sign-off allows, 5% of the period (45.5 ps on ``clk``, 125 ps on
``hclk``), less the skew that the block itself uses. The arrivals below
are the mean over the port registers, from the clock pin, in sign-off's
timing of engine-17; the engine's own skew among them is given beside.

.. list-table:: Clock arrival at the port registers
   :header-rows: 1

   * - corner
     - ``clk`` arrival
     - ``clk`` port skew
     - ``hclk`` arrival
     - ``hclk`` port skew
   * - SS
     - 426 ps
     - 17.9 ps
     - 130 ps
     - 1.9 ps
   * - TT
     - 318 ps
     - 15.4 ps
     - 90 ps
     - 1.9 ps
   * - FF
     - 257 ps
     - 13.9 ps
     - 68 ps
     - 2.2 ps

The Liberty views give the same arrival as the clock latency of their port
arcs, at their own corner.

Resets
------

``rst_n`` may be asserted and released at any time; both edges are
synchronized inside. It must stay low for at least 4 clk cycles. ``hresetn``
must be released on an hclk edge, as AHB-Lite requires, and stay low for at
least 2 hclk cycles. At power-up both must be low together for at least
6 hclk cycles (15 ns), so that the core's reset has acted and its values
have passed the synchronizers before ``hresetn`` rises. After either reset,
software reads STATUS until PENDING is 0 before it writes START. The
interface specification gives what each reset does.

Streams
-------

The weight and activation sources sit at the far HBM-side fabric and the
result sink is the adjacent vector unit. Every ready output is registered,
so a source may offer a beat without looking at ready in the same cycle;
a beat is taken only at an edge where valid and ready are both high.

The result stream's pins are on the east edge in this order, south to
north: ``res_valid``, ``res_ready``, then ``res_data[0]`` to
``res_data[255]``. The vector unit's input pins should be placed in the
same order, so that the bus is routed without crossings. ``doc/pins`` gives
the layer and position of every east and west edge pin
(``engine_east.csv``, ``engine_west.csv``). Both tables are generated from
the final DEF by ``scripts/pin_table.py``, and sign-off holds them equal to
the built layout.

Power
-----

The engine's supply pins are its M9 straps. Bumps are expected as VDD and
VSS each on a 40 um square grid, offset from each other by 20 um, each a
16 um pad on the M9 straps under it. Measured from the engine's lower left
corner, VDD bumps are centred at (30, 30) um and VSS bumps at (10, 10) um,
each plus multiples of 40 um, which puts each pad over two M9 straps of
its own net. An engine holds 50 bumps of each net.

On the workload bench run (``+test=workload``: one tile of K = 1,024 with
all eight tokens and their adapters enabled), sign-off measured 197.7 mW for
the engine at TT, of which each slice counts 23.5 mW
(engine-17, slice-14). At 0.7 V that is 282 mA for the engine,
or 5.7 mA on each of its 50 VDD bumps if they share it evenly.
The macros' power rests on their typical-only view, so these figures are
estimates.

The static IR-drop limit of 3% per rail is shared between the levels: 1%
inside the slice and 2% for the engine grid down to the slice pins and the
top's cells. Sign-off measured 0.31% and 0.38% in the slice and 1.11% and 1.03% in
the engine (VDD and VSS). The chip's own grid down to the bumps is outside
that budget.

Test
----

In the shift mode ``scan_en`` and ``test_mode`` are high, both clocks run
at 100 MHz and ``rst_n`` is held high. ``test_mode`` routes the core reset
past its synchronizer and must stay high for the whole test. ``scan_en`` is
timed like any other input against half the shift period from the tester,
on either clock. Every clock gate's test enable is ``scan_en``, so every
register shifts while it is high. The scan flip-flops have only an inverted
output, so a chain of L flip-flops inverts its data L times. Each chain is
clocked by one clock.

.. list-table:: Scan chains of the engine
   :header-rows: 1

   * - chains
     - ports
     - clock
     - length (flip-flops)
   * - 0 to 31
     - ``scan_in[31:0]``, ``scan_out[31:0]``
     - ``clk``
     - 592 each (chain 4s+c is chain c of slice s)
   * - 32 to 38
     - ``scan_in[38:32]``, ``scan_out[38:32]``
     - ``clk``
     - 1,162 each
   * - 39
     - ``scan_in[39]``, ``scan_out[39]``
     - ``hclk``
     - 285 in release 1.0, 288 in release 1.1

To shift, hold ``rst_n`` high, raise ``test_mode`` and ``scan_en``, and
clock both clocks at up to 100 MHz. A capture cycle lowers ``scan_en`` for
one clock edge with ``test_mode`` still high. Capture at the shift rate is
timed in the shift mode, where ``scan_en`` is free. ``make engine-scan`` shifts
random data through every chain of the routed netlists and checks each
chain's length and inversion.

Spare cells
-----------

Both levels carry spare cells for metal-only changes. Each group holds one
NAND2x1, NOR2x1, INVx2, BUFx2, AOI21x1, OAI21x1 and SDFHx1 (all RVT) and a
TIELOx1 that ties every input of the group low, the flop's clock included.
The outputs are open. The slice has 15 groups (120 cells, 17.7 um grid), so
the engine holds 120 groups inside its slices, and the top 48 groups (384
cells, 18.1 um grid). Every spare cell is named ``spare_<group>_<kind>``,
for instance ``spare_3_nand2`` or ``u_slice5/spare_12_sdfh``, so a query
by name finds them in the netlists, the DEF and the GDS. A metal-only change
disconnects the inputs it needs from the group's tie cell and routes them
and the output on the metal layers; the cells themselves stay where they
are. An unused spare flop is on no scan chain and its clock is tied; one
that a change puts to use gets a leaf of the tree and joins a chain.
Release 1.1 uses 41 spare cells of the top, in groups 5, 6, 8, 9, 10, 24,
25, 26 and 41.

Release 1.1
-----------

Release 1.1 changes the engine in metal only: the byte writes to the token
table of the interface specification ("Byte writes to the token table") are
built from 38 spare gates and 3 spare flops of the top, and no cell was
added, removed or moved. The slice is release 1.0's, with its views, GDS
and netlists unchanged. The engine's outline, pins, pin order, cells and
places, base layers and every wire, via and fill shape on M5 to M9 (and
V4) are release 1.0's, as the change's sign-off checks, so the abstract,
the bump feed points and the power grid are the same. Its netlists,
parasitics, timing views and GDS are new, and the chip takes them from
``build/handoff/engine_eco``.

At the pins, a byte write (``hsize`` = 0) to 0x10 to 0x17 now updates one
token's entry, and a read of TOKENS0 or TOKENS1 in the next address phase
returns the word with that entry changed. Everything else at the pins is
as in release 1.0, the stream timing included: the change lies on ``hclk``
and its worst setup and hold slacks at the AHB-Lite inputs are +468.6 ps
and +25.8 ps (engine_eco-01, flat on sign-off's parasitics). The three new
flops take the register block's ``hclk`` leaf and join chain 39, which
grows from 285 to 288 flip-flops, so a chip's test patterns for that chain
must be regenerated. Chains 0 to 38 are unchanged.

Release 1.2
-----------

Release 1.2 is release 1.1's function laid out again at both levels, and
the chip is to take it in place of release 1.1 from
``build/handoff/slice_lp`` and ``build/handoff/engine_lp``. Release 1.2 is
commit c208d02, signed off at both levels (``runs/release-1.2.rst``). Every
view changes: the GDS, the LEF
abstracts of both levels (same outline, pins and blockages), the Liberty
views, the netlists, the SPEF and the flow's constraints. The function at
the pins is release 1.1's, and the outline, pins, pin order and edge pin
tables are release 1.0's, which the engine's sign-off holds equal to
``doc/pins``. The sign-off modes' constraints are unchanged.

The mean clock arrival at the port registers moves as below (port-arrival
figure on release 1.2's engine, OpenROAD's extraction). The neighbours'
registers follow it as in the section on clocks.

.. list-table:: Mean clock arrival at the port registers, release 1.2
   :header-rows: 1

   * - corner
     - ``clk``
     - change from 1.0
     - ``hclk``
     - change from 1.0
   * - SS
     - 421.9 ps
     - -4.1 ps
     - 108.8 ps
     - -21.2 ps
   * - TT
     - 314.0 ps
     - -4.0 ps
     - 75.4 ps
     - -14.6 ps
   * - FF
     - 253.4 ps
     - -3.6 ps
     - 56.9 ps
     - -11.1 ps

Every scan chain is ordered anew, so the chip's scan patterns must be
generated again from the chain lists of the hand-off (``scan_chains.txt``
of each level, each chain's flip-flops from ``scan_in`` to ``scan_out``).
Chain count, ports, clock domains and lengths are unchanged, chain 39 at
288 flip-flops as in release 1.1.

``scan_en`` is timed in the layout against the shift budget, half the
10 ns shift period, as sign-off times it; the chip's tester must not
change it in the functional mode, where the block takes it as held at 0.

Release 1.3
-----------

Release 1.3 is release 1.2's function at a core clock of 0.833 ns
(1.2 GHz), for a faster part of the accelerator. The chip takes it from
``build/handoff/slice_hs`` and ``build/handoff/engine_hs``. Release 1.3 is
commit 67edb14, signed off at both levels (``runs/release-1.3.rst``). The
views are written at 1.2 GHz: the Liberty views of both levels at SS, TT
and FF time every arc against the 0.833 ns clock, and the constraints of
the hand-off (``slice_hs_*.sdc``, ``engine_hs_*.sdc``) set ``clk`` to
833 ps. ``hclk`` stays at 400 MHz and the scan shift at 100 MHz. Every
port figure of both engine views is within 10 ps of flat timing.

The pins, pin order, outline, edge pin tables and function at the pins are
release 1.2's, and the port budgets stay in ns: 0.5 ns outside the engine
on ``wgt_*``, 0.45 ns on ``act_*``, 0.4 ns on ``res_*`` and 1.25 ns on
AHB-Lite. The fabric's own flop-to-pin delay must therefore meet them as
at 1.1 GHz. The crossings between ``hclk`` and ``clk`` are bounded to one
833 ps core period. The workload takes the same 69,691 cycles a tile,
58,053 ns at 0.833 ns.

The mean clock arrival at the port registers is below (port-arrival figure
on release 1.3's engine, OpenROAD's extraction). The neighbours' registers
follow it as in the section on clocks.

.. list-table:: Mean clock arrival at the port registers, release 1.3
   :header-rows: 1

   * - corner
     - ``clk``
     - change from 1.2
     - ``hclk``
     - change from 1.2
   * - SS
     - 414.6 ps
     - -7.3 ps
     - 111.1 ps
     - +2.3 ps
   * - TT
     - 309.3 ps
     - -4.7 ps
     - 76.0 ps
     - +0.6 ps
   * - FF
     - 250.1 ps
     - -3.3 ps
     - 56.6 ps
     - -0.3 ps

Every scan chain is ordered anew on the new tree, so the chip's scan
patterns must be generated again from the chain lists of release 1.3's
hand-off (``scan_chains.txt`` of each level). Chain count, ports, clock
domains and lengths are release 1.2's.

Release 1.4 derivative
----------------------

Release 1.4 is a derivative that builds the partial-sum store of each
slice on two single-port ``fakeram7_64x256`` instead of eight register
files, so the chip places and tests 16 macros an engine instead of 64.
Function, ports, pin order, clocks, modes and port budgets are release
1.1's at 1.1 GHz, and the model is unchanged.

The outline is larger, because two 64 x 256 macros take more area than
eight 64 x 64 register files: the slice is 100.116 x 100.170 um and the
engine 465.480 x 232.740 um (108,335.8 um2), still at 2:1, against
release 1.2's 405 x 202.5 um. The pins keep release 1.0's order, layers
and pitch, packed about the spine's middle, which lies 15.1 um further
north. The edge pin tables are in ``doc/pins/engine_sp``.

Inside a slice a write that meets a read of its bank waits one cycle in a
holding register, so the store's write follows its read by three cycles,
or four when held. No port sees it: the results, ``res_valid`` and the
ready signals keep release 1.1's cycles, and the entry of a held write is
not read again for 128 cycles.

The kit's Liberty of the macro charges 1.345 pJ of internal energy a clock
edge, which would count the macro's power twice beside the derivative's
stated 7.2 mW a macro. Every flow step and sign-off therefore reads a copy
without internal power and adds the stated figure on top. The
power figures are therefore estimates that rest on that figure: 21.9 mW a
slice and 184.3 mW an engine on the workload, of which 14.4 and 115.2 mW
are the macros.

``make handoff`` writes the derivative's files to ``build/handoff/slice_sp``
and ``build/handoff/engine_sp``, with the same contents as release 1.2's
folders, and checks the engine's views against flat timing at SS and FF
(1,025 port figures at each) and the slice's views against the slice's
own flat timing on sign-off's extraction (``make check-slice-views-sp``:
every bus and stream port facing the spine, 461 figures at each corner,
largest difference -0.4 ps at SS and -0.4 ps at FF, tolerance 10 ps). The
slice's reset and scan ports are not compared, as the engine's are not.

.. list-table:: Mean clock arrival at the port registers, release 1.4 beside release 1.2
   :header-rows: 1

   * - corner
     - ``clk``, 1.2
     - ``clk``, 1.4
     - ``hclk``, 1.2
     - ``hclk``, 1.4
   * - SS
     - 421.9 ps
     - 443.0 ps
     - 108.8 ps
     - 126.8 ps
   * - TT
     - 314.0 ps
     - 335.1 ps
     - 75.4 ps
     - 86.5 ps
   * - FF
     - 253.4 ps
     - 274.2 ps
     - 56.9 ps
     - 64.3 ps

The ``clk`` arrival is about 21 ps later at every corner, because the
trunk is longer on the larger outline (``make sp-port-arrival``, in the
clean run of ``runs/release-1.4.rst``).

Releases 1.5 and 1.6 status mend
--------------------------------

Releases 1.5 and 1.6 are releases 1.4 and 1.3 with the register block's
status mended. Outline, pins, pin order, clocks, modes, port budgets and
every port cycle are those of the release mended, and so is each slice's
hand-off (``build/handoff/slice_sp``, ``build/handoff/slice_hs``). The
engines' files are in ``build/handoff/engine_st`` and
``build/handoff/engine_hst``.

Software sees two changes in STATUS. BUSY stays 1 until every run accepted
since the last fabric reset has ended, also when a run started before that
reset ends first, and a core reset during such a run sets ABORTED.
TILES_DONE and BUSY's fall show 5 hclk cycles after the core event instead
of 4. The register block's scan chain 39 holds 290 flops instead of 288,
so the scan patterns must be generated again from the new chain lists.

.. list-table:: Mean clock arrival at the port registers, release 1.5 beside release 1.4
   :header-rows: 1

   * - corner
     - ``clk``, 1.4
     - ``clk``, 1.5
     - ``hclk``, 1.4
     - ``hclk``, 1.5
   * - SS
     - 443.0 ps
     - 436.3 ps
     - 126.8 ps
     - 127.7 ps
   * - TT
     - 335.1 ps
     - 331.7 ps
     - 86.5 ps
     - 88.5 ps
   * - FF
     - 274.2 ps
     - 272.8 ps
     - 64.3 ps
     - 66.9 ps

.. list-table:: Mean clock arrival at the port registers, release 1.6 beside release 1.3
   :header-rows: 1

   * - corner
     - ``clk``, 1.3
     - ``clk``, 1.6
     - ``hclk``, 1.3
     - ``hclk``, 1.6
   * - SS
     - 414.6 ps
     - 418.7 ps
     - 111.1 ps
     - 139.4 ps
   * - TT
     - 309.3 ps
     - 313.7 ps
     - 76.0 ps
     - 95.8 ps
   * - FF
     - 250.1 ps
     - 254.8 ps
     - 56.6 ps
     - 72.0 ps

The figures come from ``make st-port-arrival`` and ``make hst-port-arrival``
on sign-off's layouts (``runs/engine_st-02.rst``, ``runs/engine_hst-02.rst``).
The ``hclk`` arrival of release 1.6 is about 28 ps later at SS than release
1.3's.

Not analysed or not signed off
------------------------------

Sign-off covers static timing at SS, TT and FF in the functional and shift
modes, static IR drop, power on the workload, DRC on sampled windows,
connectivity, equivalence and the testbench with its mutants. The following
was not analysed or is not signed off:

* Electromigration and current density. The kit's technology file gives no
  current limits, so neither the grid nor signal wires were checked.
* Crosstalk and noise. Timing uses coupled capacitance as ground
  capacitance, and no signal-integrity analysis was run.
* Dynamic IR drop. Only the static drop at the workload's average power was
  measured.
* LVS at transistor level. The kit has no LVS deck, so sign-off traces the
  metal to each cell's pins and extracts no devices.
* DRC outside the drawn windows. The deck runs on sampled windows of the
  die: the README gives the windows covered at each level.
* Antenna rules. The kit has none, and sign-off reports antenna as not
  applicable for that reason.
* Timing through the partial-sum store. The register file has only a
  typical-corner view, which every corner reads with a 10% derate, so paths
  through it are estimates.
* The engine's sign-off timing reads the slice through its abstract and
  timing views. Flat timing of both netlists (``make flat-timing``) checks
  it, but only that project script times the slices' insides together with
  the top.

Hand-off files
--------------

``make handoff`` writes the hand-off of each level to ``build/handoff/slice``
and ``build/handoff/engine``. It takes the final databases, the GDS and the
parasitics that sign-off judged, remakes none of them and stops where one is
missing, so it is run after ``make signoff``. It ends with ``make
check-views``. In the table, ``TOP`` is ``lgu_slice`` or ``lgu_engine`` and
``LEVEL`` is ``slice`` or ``engine``.

.. list-table::
   :header-rows: 1
   :widths: 25 35 40

   * - File
     - Contents
     - How to read it
   * - ``TOP.gds``
     - Layout. The engine's holds the eight slices merged.
     - Top cell ``TOP``. The slice's via cells carry the prefix
       ``lgu_slice_`` to keep them apart from the engine's own.
   * - ``TOP.lef``
     - Abstract with the outline, every signal pin with its layer, and
       ``VDD`` and ``VSS`` on the top supply layer (the engine's M9 straps,
       the slice's M6 straps). Every layer in use is an obstruction over
       the whole block.
     - After the kit's technology LEF.
   * - ``TOP_slow.lib``, ``TOP_typical.lib``, ``TOP_fast.lib``
     - Timing views at SS, TT and FF, each timed with sign-off's
       parasitics of its corner.
     - One view per corner in a timing session. The clock uncertainty and
       the OCV derate of the clock-to-output arcs are left out, because
       the chip's constraints add both. Setup and hold constraints include
       the block's own 5% derate.
   * - ``TOP.v``
     - Routed netlist without taps, fillers and decaps. Tie cells stay.
     - Simulation with the kit's cell models and timing. The engine's
       instantiates ``lgu_slice``, which ``lgu_slice.v`` of the slice
       gives.
   * - ``TOP.pg.v``
     - Routed netlist of every cell with its ``VDD`` and ``VSS``
       connections.
     - LVS at the chip.
   * - ``TOP_SS.spef``, ``TOP_TT.spef``, ``TOP_FF.spef``
     - Sign-off's extraction of the level's own nets.
     - With ``TOP.v``. For flat timing of the engine, the slice's is read
       once for each instance (``read_spef -path u_slice0`` and so on).
       The three are equal, because the kit gives one set of extraction
       rules.
   * - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``, ``LEVEL_flow.sdc``
     - Signed-off constraints of the functional and scan shift modes. The
       functional file sources the flow's file beside it.
     - Times in ps and loads in fF. The port delays count from the mean
       clock arrival at the port registers (``at_mean_arrival``), which
       the sign-off tool's SDC library provides.
   * - ``engine_east.csv``, ``engine_west.csv``
     - Signal pins of the engine's east edge (the result stream) and west
       edge (weight, activation, AHB-Lite, resets, scan).
     - One row per pin from south to north, with its layer and the centre
       of its shape in um from the lower left corner. ``doc/pins`` keeps
       the same tables, and sign-off holds them equal to the built ones.
   * - ``MANIFEST.txt``
     - Size and sha256 of every file and what it was made from, the commit
       and whether the working tree was clean, and the name and verdict of
       the level's sign-off run.
     - Comma-separated after three comment lines.

``make check-views`` compares the engine's SS and FF views with flat timing
of the engine and its slices at every port of the weight, activation and
result streams and of AHB-Lite. Both sides see a 20 ps input transition and
a 5 fF load. An output's tables are read at that load plus the pin
capacitance that the view gives it, which is the wire inside the engine,
as a timer reads them. A port whose view differs by more than 10 ps fails the
check. The view's clock-to-output is taken with the chip's 5% derate on it.
The worst port of each group of release 1.0 gave these figures (ps), with
setup and hold as the requirement at the port.

.. list-table::
   :header-rows: 1

   * - Group
     - Setup at SS, flat / view
     - Hold at FF, flat / view
     - Clock to output, late at SS, flat / view
     - Clock to output, early at FF, flat / view
   * - Weight stream
     - -102.8 / -102.8
     - 203.2 / 203.2
     - 678.5 / 679.3
     - 329.7 / 329.6
   * - Activation stream
     - -52.8 / -53.0
     - 199.8 / 199.8
     - 699.5 / 700.4
     - 335.4 / 335.4
   * - Result stream
     - -27.5 / -28.4
     - 199.5 / 199.5
     - 751.1 / 751.6
     - 294.7 / 294.6
   * - AHB-Lite
     - 554.7 / 554.7
     - 34.2 / 34.2
     - 365.3 / 365.5
     - 141.4 / 141.4

The largest difference over all 1,025 port figures of a corner is 0.9 ps
late in the view, on the result stream's clock-to-output at SS. Read at
the 5 fF load alone, the tables had made the view up to 6.6 ps early
(``res_data[9]``), and 12.2 ps early on release 1.3's ``res_data[3]``,
whose wire inside the engine is the longest of any port.
