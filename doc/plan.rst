Esla-LGU design plan
====================

Esla-LGU is one GEMV engine of an LLM serving accelerator. It streams INT8
base weights once per tile and applies them to a batch of eight decode
tokens, each with its own rank-16 low-rank adapter. The process is ASAP7 and
the core clock runs at 1.1 GHz (909 ps) at SS, 0.63 V, 100 C. What is seen at
the ports and registers is specified in the interface specification; this
document describes how the engine is built.

The engine has two levels. The slice (``lgu_slice``) is hardened once and
placed eight times. The engine (``lgu_engine``) holds the eight slices and
the shared top logic.

Tile schedule
-------------

A tile runs in three phases, in lockstep in all eight slices.

Base pass
   For each input pair kp, each row group g and each token t, lane l of
   slice s adds W[r][2kp..2kp+1] . x[t][2kp..2kp+1] into partial-sum entry
   (t, g). A lane holds its weight pair for the eight cycles of a group. The
   slice's rank unit computes rank rows 2s and 2s+1 of z on the same pass,
   in the cycle of token h in group 2h+1 and the cycle after it. The pass
   takes K/2 x 128 cycles, 65,536 for K = 1,024.

Gather
   The top reads the 128 rank sums, 16 from each slice, requantizes each
   token's vector to INT8 with its adapter's shift, and keeps the 128 bytes
   in flip-flops. The phase takes 32 cycles.

Up-projection
   For each row group g and token t, 32 B beats arrive. Each gives two lanes
   one rank pair, and the broadcast carries the matching pair of q[t]. Each
   lane sums its 16 terms in a 21-bit accumulator. With the block's last
   beat the lanes make the last update of entry (t, g): it is read, added to
   the accumulator and sent to the collector instead of being written back.
   The phase takes 16 x 8 x 32 = 4,096 cycles.

Cycle budget for K = 1,024: 65,536 + 32 + 4,096, plus about 6 cycles of
fill and 24 of drain, gives about 69,700 cycles against the limit of
70,136.

Slice
-----

Ports
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 6 72

   * - port
     - dir
     - function
   * - ``clk``
     - in
     - core clock
   * - ``rst_n``
     - in
     - synchronous reset, active low, from the top's reset pipeline
   * - ``bc_valid``
     - in
     - a compute step (base or up-projection)
   * - ``bc_up``
     - in
     - 0 for a base step, 1 for an up-projection step
   * - ``bc_token[2:0]``, ``bc_group[3:0]``
     - in
     - token t and row group g of the step; the token of a rank read
   * - ``bc_first``
     - in
     - base step of input pair 0: the read data is ignored
   * - ``bc_last``
     - in
     - up step with the block's last beat: last update of entry (t, g)
   * - ``bc_rpair[2:0]``, ``bc_lpair[1:0]``
     - in
     - up step: rank pair j and lane pair lp of the B beat
   * - ``bc_data[15:0]``
     - in
     - base step: x[t][2kp] (bits 7:0) and x[t][2kp+1]; up step: q[t][2j]
       and q[t][2j+1]
   * - ``bc_rkrd``
     - in
     - rank-sum read of token ``bc_token``
   * - ``wt_valid``
     - in
     - load a W or A word
   * - ``wt_sel[2:0]``
     - in
     - 0 to 3: W word of lane pair 0 to 3 into the shadow weights; 4: A word
   * - ``wt_data[31:0]``
     - in
     - the slice's word of the weight beat; in an up step, the B word
   * - ``ro_valid``, ``ro_ready``, ``ro_data[255:0]``
     - out, in, out
     - output register: result of lane l in bits 32l+31 to 32l
   * - ``rk_data[63:0]``
     - out
     - z[t][2s] (bits 31:0) and z[t][2s+1] of the last rank read
   * - ``scan_en``, ``scan_in[3:0]``, ``scan_out[3:0]``
     - in, in, out
     - scan

All ``bc_*`` and ``wt_*`` inputs come straight from top registers and are
registered at the slice's edge. Outputs come from registers.

Timing at the slice pins, for a step at the pins in cycle n:

* A W word at the pins in cycle n is in the shadow register from edge n+1.
  A base step with t = 0 moves the shadow weights into the active weights,
  and a W word in the same cycle goes into the shadow, so it belongs to the
  next group.
* The read-modify-write of a base step: read address at edge n+2 (edge 0 of
  the memory cycle), bank-selected read data registered at edge n+3, 32-bit
  sums registered at edge n+4, written at edge n+5. Read-modify-write latency
  is three cycles, inside the limit of four. The dot product takes two
  stages, edges n+2 and n+3, beside the read.
* The last update of a step at the pins in cycle n loads ``ro_data`` and
  raises ``ro_valid`` at edge n+6. ``ro_ready`` high in cycle m clears
  ``ro_valid`` at edge m+1.
* A rank read at the pins in cycle n gives ``rk_data`` from edge n+2.

The schedule never touches one entry twice within four cycles: the base pass
returns to an entry after at least 128 cycles, and the last update reads
each entry once. Slices do not stall: every step at the pins is executed.

Units
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - unit
     - content
   * - lane (8, ``lgu_lane``)
     - shadow and active weight pairs; two-stage dot product; 21-bit
       up-projection accumulator; 32-bit add of the read-modify-write
   * - rank unit (``lgu_rank``)
     - A word register, one two-element dot product, 16 INT32 sums
       (2 rank rows x 8 tokens), rank-read output register
   * - partial-sum store (``lgu_psum_store``)
     - 8 x ``fakeregfile_64x64`` behind ``lgu_sram_64x64``, two deep (bank is
       entry bit 6, the token's bit 2) by four wide (64 bits, two lanes, each);
       bank select and read register for each 64-bit column
   * - slice control (``lgu_slice_ctrl``)
     - input registers, decode of the broadcast, read-modify-write pipeline
       control, output register control

Entry (t, g) is address {t[1:0], g} in bank t[2]. Only the selected bank is
read. The write mask is tied to the write enable.

``LANES`` (default 8) is the slice's sizing parameter. The store is
32 x ``LANES`` bits wide, so only 8 keeps eight macros to a slice.

Top
---

.. list-table::
   :header-rows: 1
   :widths: 20 8 72

   * - module
     - clock
     - content
   * - ``lgu_ahb_regs``
     - hclk
     - AHB-Lite slave, registers, holding register, START handshake, status
   * - ``lgu_core_ctrl``
     - clk
     - reset synchronizer and distribution, request and acknowledge, core
       copy of the tables, run and tile counters
   * - ``lgu_distributor``
     - clk
     - input buffers, sequencer, credit counter
   * - ``lgu_spine``
     - clk
     - broadcast and weight pipeline with four register stages to every
       slice, reset distribution to the slices
   * - ``lgu_gather``
     - clk
     - rank-sum readout, requantization, 128-byte store
   * - ``lgu_collector``
     - clk
     - four-stage merge chain toward the east edge, result buffer
   * - ``lgu_engine``
     - both
     - the eight slices and the units above

Sequencer and spine
~~~~~~~~~~~~~~~~~~~

The sequencer is the only place that decides when the engine advances. It
follows the issue rules of the interface specification. A step or weight
word decided in cycle c is registered at the sequencer's output at edge c+1
and passes four spine stages, so every slice sees it at its pins in cycle
c+5. The spine has one stage at each slice column; the columns nearer the
west take their tap early and add stages, so all paths have four.

Gather
~~~~~~

The gather starts at the cycle after the last base step. It waits for the
rank units to finish, then issues eight rank reads (one per token). Each
slice answers two cycles after the read reaches it, and the answers return
to the gather through two spine stages. Requantization takes two stages and
the bytes are stored by token. A disabled token stores zeros. The
up-projection reads the store by (t, j), in the same cycle in which the
sequencer decides the step.

Collector
~~~~~~~~~

All eight slices fill their output registers at the same edge F. The
collector takes slice s at edge F + 1 + s + (s mod 4) into the register of
column s mod 4, and every column register passes its entry east at each
edge. The entries then leave the chain in slice order, one per cycle, and
enter the result buffer at edges F + 5 + s. The buffer has seven entries and
the output register. Credits return to the sequencer through two stages.

Slice port budgets
~~~~~~~~~~~~~~~~~~

Every slice input is driven straight from a top register: the spine stage
or the reset distribution stage at the slice's column. Every slice output
is captured by a top register beside the slice's pins: the collector's
column register or the gather's return stage. Each side of the boundary
therefore holds one register, the pin and a few micrometres of wire, with
no logic, and both registers are clocked at the same latency. At SS a scan
flip-flop needs about 70 to 105 ps from clock to output into a 5 fF load and
about 40 ps of setup, so one such stage needs well under 200 ps of the
879 ps left after the 30 ps setup uncertainty. The top's share is set to
250 ps for inputs (clock to output of the spine register and the wire) and
for outputs (the wire and the setup of the top register), which leaves the
slice 629 ps for its own paths from and to its pins. Minimum delays are 0 ps,
as at the engine's ports. In the shift mode every slice port takes half of
the 10 ns period.

Sizes
-----

The slice synthesizes to 9,953 cells with ``LANES`` at 8: 2,368
flip-flops, 81 clock gates and 8 macros (the first synthesis of the RTL
gave 9,937). That is half the 20,000 instances first estimated, and this
plan uses the measured count. ``LANES`` stays at 8: the store is
32 x ``LANES`` bits wide, so 6 or 10 lanes would need six or ten macros,
and a lane count cannot be traded against size here.

At the floorplan the slice holds 1,691 um2 of standard cells (scan flops
counted) and 1,873 um2 of macros. At 52% utilization the core needs
(1,691 + 1,873) / 0.52 = 6,854 um2, which is made square at 82.8 x 82.9 um,
in a die of 85.0 x 85.05 um. The four macro columns (8.36 um each) leave two
channels of about 24.7 um, wider than the 16 um first planned, because the
measured cell area is smaller than estimated while the macros are not, and
a square slice keeps the engine near 2:1. The tree, hold buffers and repair
raise the routed utilization to 55%.

The RTL is frozen at 75f16b8 with these sizes, and the outline below is
fixed with it. The engine outline follows from the slice. Four slices of 85 um with three
10 um channels and two end margins of at least 5 um need 380 um; two slices
of 85.05 um, a spine of at least 30 um and 1 um at each edge need 202.1 um.
Holding 2:1 and rounding to a pair of rows gives 405 x 202.5 um, so the
extra width goes to end margins of 17.5 um and the channels stay at 10 um,
inside the limit of 12 um.

Power grid
----------

The slice has M1 and M2 rails, M5 straps of 0.216 um in VDD and VSS pairs
every 5.4 um across the core, and M6 straps of 0.288 um every 5.4 um, which
are its supply pins. The macros' supply pins are M4 stripes 0.096 um tall.
A via from a 0.216 um strap onto such a stripe has two cut rows and an M4
shape of twice the minimum width, which the kit's rule M4.W.3 forbids. Over
the macros the core straps therefore give way to straps of 0.12 um every
2.7 um, whose vias have a single cut row and an M4 shape 0.024 um tall. They
start 0.6 um into each macro, clear of the stripes' ends, where a strap
would get a full-height via again. The slice's share of the IR-drop limit
is 1%.

The engine adds its own grid around and over the slices. The spine and
channels have M5 straps of 0.12 um every 5.4 um and M6 straps every
10.8 um. M7 straps of 0.544 um stand every 11.874 um for each net, an
eighth of the 94.992 um slice pitch, with a VDD and a VSS strap either
side of the middle of every slice, because the drop analysis feeds each
slice supply pin at its middle. M8 and M9 carry power only, with a 1.6 um
strap of each net every 8 um. The bumps are VDD and VSS each on a 40 um
grid, VDD centred from (30, 30) um and VSS from (10, 10) um, and each
16 um pad covers two M9 straps and crosses two M8 straps of its own net.

On the workload each slice draws 23.5 mW, or 33.6 mA, and the engine
198 mW in all (estimates, since the register file's power comes from its
typical-only view), which is 2.4 W/mm2, so each bump feeds about 5.7 mA. A 1.6 um strap on M8 or M9
has 0.25 ohm/um. A pad that lay 20 um along its M9 strap from the nearest
M8 strap of its net would lose about 28 mV (4%) on that length alone, so
every pad sits on crossings of its own net's M8 and M9 straps.

Clock tree
----------

The core clock enters at the engine's northeast corner. A trunk of LVT
buffers (BUFx16f) about 65 um apart runs west along the north edge of the
spine to its middle, and an H-tree splits it to a tap in each slice
column. Each tap drives two LVT buffers, one for the column's two slice
clock pins and one for a register group of the top, whose tree the tree
builder makes below it, balanced against the slices' own clock paths. The
trunk and H-tree nets are routed on M6 and M7 at 0.16 um with 0.072 um
spacing. The kit's width table allows 0.032, 0.16, 0.288 um and wider,
so a double-width rule is cut back to the minimum by the router.

The longest path, about 350 um of wide trunk with its buffers, takes about
200 ps at SS. The slice's tree, built for M5's resistance with the store's
clock pins on the register tree, adds at most 250 ps, which keeps the
insertion delay at every flop and macro clock pin within the 600 ps limit.

Spare cells
-----------

Both levels carry spare cells for metal-only changes after hand-off. A
group holds one each of NAND2x1, NOR2x1, INVx2, BUFx2, AOI21x1, OAI21x1
and SDFHx1, all RVT, and a TIELOx1 that ties every input of the group
low. The outputs are left open. The groups are placed after global
placement and before legalization, at the points of a square grid over the
rows that are clear of macros, slices and blockages. In the engine a group
that falls inside a unit guide joins that guide.

.. list-table::
   :header-rows: 1

   * - level
     - groups
     - spare cells
     - grid pitch
     - share of the level's instances
   * - slice
     - 15
     - 120
     - 17.7 um
     - 1.0% of 11,900
   * - engine top
     - 48
     - 384
     - 18.1 um
     - 1.0% of 38,800

The shares are of the routed instances other than spare cells, taps and
fillers, the engine's without the slices' contents.

The gates, the tie cells and the tie nets are dont_touch, so timing repair
and the ECO leave them as placed. The flops are not, because the tree
builder stops on a dont_touch register. With their clock tied low they get
no tree, and they stay off the scan chains. Every spare cell is named
``spare_<group>_<kind>`` (``spare_3_nand2``), and spare cells are kept out
of the instance counts that are compared with the specification's
estimates.

Post-route ECO
--------------

After detailed routing each level passes through an ECO stage
(``flow/common/eco.tcl``) before the final database is written. The routed
wires are extracted and timed at the SS and FF corners, the engine with the
slice's own view of each corner. The fillers are taken out first. A port
whose net meets logic without a buffer gets one again, because setup repair
after global routing can remove a port buffer together with a hold buffer
ahead of it. Slew, capacitance, setup and hold are then repaired with the
margins of the clock tree stage, hold only at endpoints that miss its
margin. New and resized cells are legalized with every other cell locked,
the nets whose pins or cells changed lose their wires and are routed again
by an incremental global route and detailed routing, and the fillers are
put back. The log gives the worst setup and hold slack at each corner
before and after, the cells inserted and resized, the nets rerouted and the
router's violations, which must be zero. Where the repair finds nothing to
mend, the stage says so and routes nothing again. The final database, DEF,
netlist and GDS are written from its result.

Release 1.1 change
------------------

Release 1.1 adds byte writes to the token table (doc/interface.rst, "Byte
writes to the token table") as a metal-only change of release 1.0's routed
engine. The released RTL, model, benches and build scripts stay as they
are. The RTL, model and bench changes are patches in ``eco/``, which make
applies to a copy under ``build/eco/source``. The layout change is a
scripted stage on release 1.0's engine DEF, whose checksum must equal the
one in the release record (``runs/release-1.0.rst``).

The patched RTL adds two address-phase registers on ``hclk``: the byte
flag, set by a byte write to TOKENS0 or TOKENS1 and cleared by ``hresetn``,
and the byte lane ``haddr[1:0]``, which has no reset because only the flag
qualifies it. Token t is written when its half's word write is high, or
when the flag is set, ``data_index[0]`` selects its half and the lane is
t mod 4. Synthesis of the patched RTL gives 23 cells more than release
1.0's, 3 of them registers.

In the released netlist every bit of the table is the flop's reset AND of
an AO32 with the word enable, inverted, on A1, the old value on A2 and A3,
the word enable on B1 and ``hwdata`` on B2. The read path takes the same
AO32 outputs. The edit checks that the word enables reach nothing else, and
then puts each token's own enable, inverted and true, on A1 and B1 of its
five muxes, so that the muxes keep the pin access they had.

.. list-table:: Logic of the change
   :header-rows: 1

   * - term
     - function
     - spare cells
   * - byte flag's next state
     - ``hresetn & taken & hwrite & hsize == 0 & (TOKENS0 | TOKENS1)``,
       from the word write's own decode terms and the read multiplexer's
       TOKENS selects
     - 6 gates
   * - byte flag, byte lane
     - registers on the leaf that clocks ``data_write`` and
       ``data_index``
     - 3 SDFH, 3 buffers on their outputs, 2 buffers ahead of the lane
   * - half and lane decode
     - ``half_h = flag & (data_index[0] == h)`` and the lane terms, true
       or inverted as the token gates need
     - 11 gates
   * - token enables
     - lanes 0 and 1: ``~(half & lane | word)`` in an AOI21, then an
       inverter; lanes 2 and 3: ``~((~half | ~lane) & ~word)`` in an
       OAI21, then an inverter
     - 16 gates

The spares come from the nine groups within 50 um of the register block's
centre. The token gates take the four groups nearest their muxes, and the
two forms let each of those carry one AOI21 and one OAI21 token. The
flops, decode and address-phase terms take the next groups. A gate that
needs fewer inputs than its spare has leaves the others on the group's
tie-low net, or ties two of them together. The flops' x1 outputs drive only
the next scan input, and a spare buffer beside each drives the decode. A
spare buffer delays each lane input, which otherwise misses hold at FF
straight from its input buffer. In all the change uses 38 spare gates and 3
spare flops, and adds, removes and moves no cell.

The three flops join the register block's ``hclk`` chain just ahead of
``hold_shift[31]``, with the scan enable of the nearest copy of the
``scan_en`` tree, so that chain 39 grows from 285 to 288 flops.

The changed nets, 73 in all, are routed on M2 to M4 in a scratch session of
the router. Every other net near the change becomes special there, its
wire fixed, so that nothing else moves. A changed net that had wire on M5
or above keeps that wire exactly, and the lower landing of each via down
from it becomes a temporary pin, so that the router joins it again; where
a held piece has two vias down this closes a ring through it. The routed
nets are spliced into release 1.0's DEF, which otherwise stays line for
line. The stage then writes the database and netlist, times the change at
both corners on the flow's extraction, and fails on a miss of setup, hold,
slew or capacitance. The GDS is merged by the flow and written without
time stamps.

Release 1.2 layout
------------------

Release 1.2 is release 1.1's function laid out again at both levels, to
take back the area and power that the 1.0 layout spent on its own settings.
Its sources are the released RTL, model and benches with ``eco/*.patch``
and then ``lp/*.patch`` applied to a copy under ``build/lp/source``. The
outline, pins and pin order, clocks, modes, macros, floorplan, power grid,
clock structure and chain count are release 1.0's. The slice's netlist is
1.0's netlist: its synthesis reads 1.0's constraints, so that the outline
that the floorplan derives from the cell area stays as it is. The levels are
``slice_lp`` and ``engine_lp``, with settings in ``flow/slice_lp`` and
``flow/engine_lp`` and flow constraints of their own.

.. list-table:: What release 1.2 changes in the layout
   :header-rows: 1
   :widths: 24 38 38

   * - item
     - 1.0
     - 1.2
   * - power in the layout steps
     - not priced
     - priced from placement on the ports of the bench run ``stalls``
       (seed 2), 2,048 clk cycles from the first weight beat, with
       registers drawn together on their clock
   * - scan chains
     - stitched by location after placement
     - reordered on the built tree ahead of timing repair
   * - ``scan_en``
     - timed within one core period, tree left to the repairs
     - timed on the shift budget, balanced tree built after the stitch
       (top)
   * - macro clocks (slice)
     - buffer fed two levels above the leaf
     - fed three levels above the leaf
   * - slice repair margins
     - setup 0 ps, hold 8 ps
     - setup 15 ps, hold 8 ps
   * - slice port buffers
     - as the repair leaves them
     - held at ``BUFx2`` once placed
   * - top design repair
     - no slew margin
     - 25% slew margin, drivers of slow nets sized one step up on a trial
       route after the tree
   * - slice clock tree
     - clock gates up to x8, leaves aimed at 0.6 of the registers' slew,
       ``BUFx12f`` macro clock buffers
     - clock gates up to x4, leaves aimed at the registers' own slew,
       ``BUFx6f`` macro clock buffers
   * - hold repair at global routing (both levels)
     - every end padded, those that meet the margin narrowly included
     - only ends that miss the margin

Power is measured on the workload, and the layout must not tune itself to
that run, so it prices the ``stalls`` run, the only other run that streams
whole tiles. Its window holds the first tile's base pass at full rate, the
gather, part of the up-projection and the register writes that queue the
next run, ahead of the stalls that the run adds later.

A scan hop into a flop that is clocked later than its source takes a hold
buffer. Once the tree is built and balanced, each chain is ordered again so
that every hop stays on one clock leaf or goes to a flop whose late arrival
at FF is no later than its source's. Each domain's flops are split into its
chains by area, leaves follow in falling arrival within a chain, and flops
within a leaf follow a short path. Chain count, ports, domains and lengths
are 1.0's (the hclk chain holds release 1.1's three flops, 288 in all).

``scan_en`` is held at 0 in the functional mode, so its tree is timed as
sign-off times it in shift: launched on either clock with half the 10 ns
shift period. ``set_max_delay`` of one shift period from the port replaces
the single-cycle check, and the hold check stays at the launch edge. In the
top the tree is rebuilt after the stitch, with ``BUFx8`` cells of 14 loads
at most, grouped by place within a 30 um span, every enable at the same
depth. ``test_mode`` and the reset keep 1.0's constraints.

The slice's macros have about 50 ps of hold at their inputs and more than
200 ps of setup in hand on the write side, while their read side has some
490 ps at SS. Clocking them one buffer stage ahead of the registers around
them takes most hold buffers off their inputs. The slice keeps 15 ps of
setup and 8 ps of hold in its repair, because it loses up to 14 ps of setup
and a few ps of hold to the top's clock in flat timing.

The slice's tree had sized lane clock gates up to ``ICGx8DC``, whose clock
pin loads the tree with 5.9 fF against 2.2 fF, to drive 32 registers no
faster than they need, and aimed its leaves at 0.6 of the registers' clock
slew, while the registers' clock power is flat over clock slews of 20 to
80 ps. Gates stop at x4, the leaves aim at the registers' own slew, and two
macro clock pins take a ``BUFx6f``. The slower tree puts the slice's
earliest registers about 15 ps later at SS, and the top balances its
registers to that. Hold repair at global routing mends only the ends that
miss the margin: the ends that meet it narrowly were padded after the tree,
and the post-route ECO mends what routing takes below it.

The router's repair after global routing buffers every net among the slices
whose edge at its loads is slower than about 55 ps at SS, against
switching neighbours. This cure stays on with 1.0's settings, so its count
falls only where edges are already sharp when it looks: the design repair
keeps a quarter of each slew limit in hand, and at the end of the tree stage
each driver of a slow net is given the next size of its own cell on a trial
route. Nothing takes the cure off any net, so reset, ``scan_en`` and
``test_mode`` keep it, and no coupling check is needed.

Release 1.3 speed grade
-----------------------

Release 1.3 is release 1.2's function laid out again at both levels for a
core clock of 0.833 ns (1.2 GHz). The levels are ``slice_hs`` and
``engine_hs``, with settings in ``flow/slice_hs`` and ``flow/engine_hs``
and constraints of their own (``constraints/*_hs_*.sdc``). The sources are
the released RTL, model and benches with ``eco/*.patch``, ``lp/*.patch``
and then ``hs/*.patch``, if there are any, applied to a copy under
``build/hs/source``. hclk stays at 400 MHz and the scan shift at 100 MHz.
The outline, pins and pin order, floorplan, macros, power grid, modes and
chain count are release 1.2's. The slice's synthesis still reads release
1.0's constraints, so its netlist is release 1.0's. Sign-off holds the
period to 0.8334 ns with a goal of its own, because the locked 0.909 ns is
only a longest period.

The port budgets outside the engine stay in ns (0.5 ns on ``wgt_*``,
0.45 ns on ``act_*`` and 0.4 ns on ``res_*``), since the fabric's
flop-to-pin delay does not shrink with the clock. The engine's share of
each port path therefore falls by 76 ps, to 333, 383 and 433 ps. The
crossings between hclk and clk stay bounded to one core period, which is
now 833 ps, and the scan ports' multicycle follows the 10 ns shift period
to 12 core cycles.

.. list-table:: What release 1.3 changes in the layout
   :header-rows: 1
   :widths: 24 38 38

   * - item
     - 1.2
     - 1.3
   * - core clock period in the flow and sign-off SDCs
     - 909 ps
     - 833 ps
   * - slice floorplan
     - core derived from the synthesized cell area at 52% utilization
     - release 1.0's die (84.996 x 85.05 um) and core (1.08 um margin,
       82.836 x 82.89 um) as fixed figures, with the utilization at the
       floorplan held to 51 to 53% by the floorplan step
   * - top setup repair margin
     - 0 ps
     - 10 ps
   * - ``scan_en`` bound of one shift period
     - in the flow SDC
     - in the flow SDC only, and left out of sign-off's functional mode,
       which holds ``scan_en`` at 0 and sets ``scan_en_held``
   * - multicycle of the scan ports
     - 11 core cycles
     - 12 core cycles
   * - post-route ECO (top)
     - design repair on every net
     - nets on paths with less than 150 ps of setup slack keep what
       global routing gave them, the net into each end excepted

Release 1.0's floorplan derived the core from the cell area and rounded it
to sites and rows, which keeps the locked outline only for 1,686 to
1,695 um2 of cells. Release 1.3 fixes the die and core instead, and its
floorplan step (``flow/slice_hs/floorplan.tcl``) stops the flow when the
cells and the 1,872.6 um2 of macros fill the 6,866.3 um2 core to less than
51% or more than 53%. That allows 1,629 to 1,766 um2 of cells. Flops are
counted at the area of their scan twins, because the scan swap comes after
the floorplan.

The top keeps 10 ps of setup in hand in its repair because the weight and
activation ports meet their shares by only a few ps once the tree is
built, and the sign-off views and extraction must not take that away. The
bound on ``scan_en`` would match no path where ``scan_en`` is held at 0,
so the sign-off SDC of the functional mode leaves it out.

The post-route ECO repairs the design again on the routed wires, and on
the top it put a long-wire buffer and three slew buffers on the path from
the collector's ``ro_ready[0]`` across the top to the merge of column 0,
which took it from +91 to -46 ps at SS. In the ECO the top therefore holds
every net on a path with less than 150 ps of setup slack, except the net
into the path's end, where hold buffers go. The router's cure acts on
those nets at global routing as before.

Timed at 0.833 ns, release 1.2's layouts fail setup at SS in two classes
(``runs/hs-study.rst``). Both are to be closed in the layout, without an
RTL change:

* The slices' lane and rank adders are bound by logic depth. They keep
  release 1.0's slice netlist and are closed by the repair at the tighter
  clock, which sizes cells and changes their threshold voltage where a
  path needs it.
* The weight and activation port paths into the distributor are bound by
  the port budget. They are met by the repair at the tighter clock, with
  10 ps in hand at the top. A register at the pin is not an option,
  because it would change which beat is accepted (doc/design_review.rst,
  "Release 1.3 plan review"). The ready flops, pointers, counts and entry
  clock gates stay where placement puts them, 60 to 115 um from their
  pins, against the 20 um that the plan allowed for
  (``make hs-port-registers``).

The figures of both levels are recorded in ``runs/slice_hs-01.rst`` and
``runs/engine_hs-01.rst``.

Release 1.4 single-port derivative
----------------------------------

Release 1.4 is a derivative of the engine whose partial-sum store is built
on the kit's single-port ``fakeram7_64x256`` (64 words of 256 bits, one
read or one write a cycle, no write mask): two macros a slice and 16 an
engine, in place of eight ``fakeregfile_64x64`` a slice. This departs from
the interface specification's store by design. Function, ports and pin
order, clocks, modes, port budgets and the cycle behaviour at every port
are unchanged, so the model is unchanged. The function is release 1.1's
at 1.1 GHz and the layout starts from release 1.2's settings. The levels
are ``slice_sp`` and ``engine_sp``. The sources are the released files
with ``eco/*.patch``, ``lp/*.patch`` and then ``sp/*.patch`` applied to a
copy under ``build/sp/source``.

Store
~~~~~

Entry (t, g) is word {t[2:1], g} of bank t[0]. The base pass runs tokens
innermost, so successive base steps alternate banks, and each bank is read
at most every other cycle and written at most every other cycle.

.. list-table:: Store timing of a step at the slice pins in cycle n
   :header-rows: 1
   :widths: 40 30 30

   * - event
     - base step
     - last update
   * - read request registered
     - n+1
     - n+2
   * - macro read edge
     - n+2
     - n+3
   * - bank-selected read data in the read register
     - n+3
     - n+4
   * - sums registered
     - n+4
     - n+5
   * - write request (``write_enable``)
     - n+4
     - none
   * - macro write edge
     - n+5, or n+6 when held
     - none

A base step of input pair 0 does not read, and its read register is
cleared. A single-port bank cannot read and write in one cycle, so a write
that meets a read of its bank loses to the read, whose step has a fixed
latency. The write waits in the holding register (256 data bits, 6
address bits, the bank and a valid bit) and goes in at the next edge, four
cycles after its read. Steps at n, n+1 and n+3 make such a collision, and
with n+4 idle the held write of step n and the ordinary write of step n+1
go in at the same edge on the two banks. Each bank therefore has its own
write-data select, between the holding register and the lanes' sums, and
its own write-data net.

One holding register is enough for any pattern of idle cycles. In the
cycle after a collision the held write's bank has neither a read nor a new
write, because both come at most every other cycle, so the held write
always retires in that cycle. A collision on the other bank in the same
cycle loads the register as it empties. The entry of a held write is not
read before it retires, because the base pass returns to an entry after
128 cycles and the last update only reads. A core reset clears the valid
bit.

The macro sits behind the wrapper ``lgu_sram_64x256``. Its chip enable is
low in every cycle without a read or a write, and in scan shift. The
simulation model (``macros/fakeram7_64x256.sv`` in the derivative's copy)
is written from the macro's Liberty and LEF, which give no function. It
reads on an enabled cycle without write enable, writes the whole word
with it, and leaves the read data unknown after a write. An unknown chip
enable, write enable or address makes the whole array unknown.

.. list-table:: Store of release 1.2 and of the derivative, per slice
   :header-rows: 1
   :widths: 34 33 33

   * - item
     - 1.2
     - 1.4
   * - macros
     - eight ``fakeregfile_64x64``, 1R1W, in four columns of two banks
     - two ``fakeram7_64x256``, single-port
   * - bank of entry (t, g)
     - t[2]
     - t[0]
   * - word of entry (t, g)
     - {t[1:0], g}
     - {t[2:1], g}
   * - macro area (LEF)
     - 1,872.6 um2
     - 3,112.2 um2
   * - stated macro power on the workload
     - 1.8 mW a macro
     - 7.2 mW a macro (estimate)
   * - write latency after the read
     - three cycles
     - three cycles, four when held

The stated power of 7.2 mW scales the specification's 1.8 mW, which
belongs to a register file moving 64 bits a cycle, to a macro moving 256
bits a cycle at equal energy a bit. The power figures of the derivative
are therefore estimates. The derivative's own build step writes a copy of
the macro's Liberty without internal power, and its configurations read
that copy. The Liberty's leakage (128.9 uW a macro) stays.

Floorplans and RTL freeze
~~~~~~~~~~~~~~~~~~~~~~~~~

The derivative's RTL is frozen at the commit that fixes these outlines in
its floorplan scripts. A later RTL change needs a reason from a report, a
review or a failing test.

.. list-table:: Outlines fixed at the derivative's RTL freeze
   :header-rows: 1
   :widths: 30 35 35

   * - item
     - slice (``slice_sp``)
     - engine (``engine_sp``)
   * - die
     - (0, 0) to (100.116, 100.170) um, 10,028.6 um2
     - (0, 0) to (465.480, 232.740) um, 108,335.8 um2
   * - core
     - (1.080, 1.080) to (99.036, 99.090) um, 97.956 x 98.010 um,
       9,600.7 um2
     - the die
   * - set in
     - ``flow/slice_sp/config.mk`` (``SLICE_CORE_WIDTH``,
       ``SLICE_CORE_HEIGHT``; ``CORE_MARGIN`` of 1.08 um)
     - ``flow/engine_sp/config.mk`` (``DIE_AREA``, and the slice size
       that the pin step checks)

The slice core was sized from the trial netlist (1,683.0 um2 of cells, or
1,874.8 um2 with flops at the area of their scan twins, and 3,112.2 um2 of
macros) at 52%, kept square so that the engine stays 2:1, and rounded to
site pairs and rows: 363 rows of 0.27 um and 97.956 um of width, 51.94% at
the floorplan. The floorplan step now stops the flow when a netlist fills
this core outside 51 to 53%, or leaves less than 23 um between the banks.

Both banks stand at the slice's north edge, away from the pins on the south
edge, flush with the core's west and east edges. The west bank is mirrored
(MY) and the east bank is not (R0), so their pin edges face each other
across a channel of 31.442 um (x from 34.330 to 65.772 um), and bit b of
both banks lies at the same height. The banks' south edge is at
y = 52.272 um, on the M4 pitch. Placement is left free: two trials that
held the store logic in the channel by a region overflowed at global
routing (runs/slice_sp-01.rst). Free placement puts 213 of 256 read
registers, 221 of 256 bank selects, the whole holding register and all
512 write selects in the channel, and the rest within 10 um below the
banks.

The engine is release 1.0's floorplan around the larger slice: two rows of
four slices, the south row mirrored, 9.996 um channels, a spine of
30.40 um and end margins of 17.52 um, at 2:1. The pins keep release 1.0's
order, layers and pitch, packed about the spine's middle. ``clk`` enters
at the northeast corner, and its trunk takes two hops of about 112 um to
the middle of the spine, where an H-tree in a strip of its own feeds the
eight slice clock pins.

Closure
~~~~~~~

Closure changed no RTL, outline or constraint, and the slice's layout is
the one of the freeze. Only the engine's post-route ECO changed. The
weight port's input delay counts from the registers' mean clock arrival,
and the weight buffer is clocked from the far end of the west branch
through its own clock gates, about 35 ps after that mean at FF. Its hold
is therefore decided by the clock trunk's wires, on the wide M6 and M7
routes that the layout tool's extraction rated at a third of sign-off's
resistance. The engine's ECO extracts its database with the open extractor
and the kit's via resistances, as sign-off does, and repairs hold to the
flow's 5 ps margin on those wires. It keeps the near-critical nets of
release 1.3 untouched but leaves every net into a register data pin free
for hold buffers. The ECO added 114 hold buffers (runs/engine_sp-02.rst).

The slice's macros stay clocked a buffer stage ahead of the registers
around them, as release 1.2 planned. They lead the median flop by 44 ps
at SS and 21 ps at FF, which is most of the engine's flat skew of 70 ps.

Releases 1.5 and 1.6 status mend
--------------------------------

Releases 1.5 and 1.6 are releases 1.4 and 1.3 with the register block's
status logic mended (Handshake logic). A run that ran across a fabric reset
no longer lowers BUSY for a later START when it ends, and a core reset is
always seen as a reset, never as a run end or a finished tile. Ports,
registers, the START handshake and every port cycle are those of the
release mended. TILES_DONE and BUSY's fall at a run's end reach STATUS one
hclk cycle later, in 5 hclk cycles instead of 4. The register block gains
two registers.

Only the engine's top is laid out again, as ``engine_st`` on release 1.4's
slice and ``engine_hst`` on release 1.3's, each with its release's
floorplan, settings, tree and post-route ECO. ``engine_st`` repairs hold
to 10 ps instead of 5 (runs/engine_st-01.rst). The constraints are those
of the release mended, with the crossing comment of the mended design. The
sources are the release's copy with ``st/*.patch`` applied, under
``build/st/source`` and ``build/hst/source``. The model follows the mended
register block, and the testbench adds a fabric reset during a run
followed by a queued run, with a core reset in that run. A unit bench
drives the register block's core side by hand, with the reset flag
reaching it one hclk edge after the toggles and before them.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - period
     - domain
   * - clk
     - ``clk``
     - 0.909 ns (func, 0.833 ns in release 1.3), 10 ns (shift)
     - slices, sequencer, gather, collector
   * - hclk
     - ``hclk``
     - 2.5 ns (func), 10 ns (shift)
     - register block

The clocks are asynchronous to each other. Every crossing goes through
``lgu_sync``, a two-flop synchronizer. From hclk to clk cross the request
and the reset acknowledge. From clk to hclk cross the acknowledge, the core
reset flag, the core's active state, and a toggle each at the end of a tile
and of a run. The holding register crosses as data qualified by the request:
it is loaded only while no request is pending, so it is stable whenever the
core samples it.

The core reset is synchronized at both edges by ``lgu_sync`` (no
asynchronous clear anywhere). Its output lowers the ready outputs at the
next edge and feeds a two-stage distribution (one stage at the root, one at
each slice column and in each top unit), whose last stage is the
synchronous reset of every other core register. ``test_mode`` selects
``rst_n`` itself in place of the synchronized reset. The register block
uses ``hresetn`` directly as its synchronous reset.

The core keeps a reset flag, set by reset. While it is set the core takes no
request. The register block, on seeing the flag, drops its request, clears
BUSY and raises a reset acknowledge; the core clears the flag when it sees
the acknowledge and the request low, and the acknowledge then falls.

Handshake logic
~~~~~~~~~~~~~~~

Each crossing is a two-flop synchronizer without reset. Names ending in
``_sync`` are synchronizer outputs.

Core side, at each clk edge, with ``core_reset`` the last stage of the
reset distribution:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - condition
     - action
   * - ``core_reset``
     - ``reset_flag`` <= 1, ``ack`` <= 0, run ends, result buffer emptied
   * - idle, ``req_sync``, not ``ack``, not ``reset_flag``
     - copy the holding register, ``ack`` <= 1, run starts
   * - ``ack`` and not ``req_sync``
     - ``ack`` <= 0
   * - ``reset_flag``, ``reset_ack_sync`` and not ``req_sync``
     - ``reset_flag`` <= 0
   * - last B beat of a tile used
     - ``tile_toggle`` inverts
   * - run ends
     - ``done_toggle`` inverts

``active`` (the core's running state), ``ack``, ``reset_flag``,
``tile_toggle`` and ``done_toggle`` cross to hclk. ``req`` and ``reset_ack``
cross to clk.

Register block, at each hclk edge when ``hresetn`` is high. PENDING is
``req`` or ``ack_sync`` or ``reset_flag_sync`` or ``reset_ack``. BUSY is
``req`` or ``owned``, where ``owned`` marks a run that the core took on this
block's own request. ``tile_late`` and ``done_late`` are the synchronized
toggles one register later, and ``tile_seen`` is ``tile_late`` one register
later again.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - condition
     - action
   * - START written, not PENDING
     - load the holding register, ``req`` <= 1, TILES_DONE <= 0
   * - START written, PENDING
     - REFUSED <= 1
   * - ``req`` and ``ack_sync``
     - ``req`` <= 0, ``owned`` <= 1, ``owned_new`` <= 1
   * - ``owned_new``
     - ``owned_new`` <= 0, ``owned_end`` <= not ``done_sync``
   * - ``reset_flag_sync`` and not ``reset_ack``
     - ``reset_ack`` <= 1, ``req`` <= 0, ``owned`` <= 0, ABORTED <= 1 if
       BUSY
   * - ``reset_ack`` and not ``reset_flag_sync``
     - ``reset_ack`` <= 0
   * - ``owned``, not ``owned_new``, ``done_late`` = ``owned_end``, not
       ``reset_flag_sync``
     - ``owned`` <= 0 (the run has ended)
   * - ``tile_late`` differs from ``tile_seen``, not ``reset_flag_sync``
     - TILES_DONE + 1

The core takes a request only when idle, so the run taken on a request is
the one whose end is the next change of ``done_toggle``. The run before it
ended at least one clk cycle before the acknowledge. Each crossing wire is
bounded to one core period, shorter than an hclk period, so two bits that
change in that order are taken at most one hclk edge apart, and
``done_sync`` holds the earlier end one cycle after ``ack_sync`` rises. That
is the cycle in which ``owned_end`` is read. A run that was running or
already taken when ``hresetn`` fell is never ``owned``, so its end leaves
BUSY alone.

A core reset raises ``reset_flag`` and clears both toggles at one clk edge.
Their synchronizers can resolve them one hclk edge apart, so toggle changes
are found one register after the synchronizer and the flag is always seen
first: it masks the cleared toggles, and ABORTED is set while ``owned`` is
still 1. While ``hresetn`` is low the late and seen registers follow the
toggles, so that no change is counted when the reset ends. A core reset
within a few cycles of a run's end can therefore report that run as
aborted.

Releases 1.0 to 1.4 keep a run count of 0 to 2 instead of ``owned``, raised
by an accepted START and lowered by any ``done_toggle`` change, and find
toggle changes at the synchronizer output. A run that ends after a fabric
reset can then lower the count of a later START, and a core reset can
reach the count as a run end before the flag (Releases 1.5 and 1.6 status
mend).

Core reset timing: the synchronizer output ``reset_seen`` (or, in
``test_mode``, the inverted ``rst_n`` itself) is high from edge 2 after
``rst_n`` falls. The ready registers take it at edge 3. The distribution
registers it at edge 3 (root) and edge 4 (column and unit), and every other
core register is reset at edge 5.

Clock gates are ``lgu_clock_gate``, the kit's integrated clock gate with its
test enable on ``scan_en``. Every gate's enable includes the reset, so that
gated registers are reset too.

The two modes are func and shift. In shift, ``scan_en`` and ``test_mode``
are 1 and both clocks run at 100 MHz.
