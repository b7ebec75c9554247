Esla-LGU interface specification
================================

The engine computes, for each of eight decode tokens t,

.. code-block:: text

   y[t] = W x[t] + B[a(t)] q(A[a(t)] x[t])

where W is the 1,024 by K base matrix, A (16 by K) and B (1,024 by 16) are
the down- and up-projections of the adapter a(t) that the token table gives
token t, and q() requantizes the rank-16 vector to INT8. All inputs are
signed INT8 and results are INT32. The engine receives A and B in its weight
stream, so it never stores an adapter. It needs only each adapter's
requantization shift.

This document gives everything that is seen at the ports and in the
registers, at cycle level. The reference model and the testbench are written
from it.

Conventions
-----------

Clock edges of ``clk`` are numbered. A register that loads at edge e holds
its new value during cycle e, which lasts until edge e+1. A transfer on a
valid/ready port takes place at edge e when valid and ready are both high in
cycle e-1. All outputs come from registers.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 66

   * - port
     - dir
     - clock
     - function
   * - ``clk``
     - in
     -
     - core clock, 1.1 GHz (1.2 GHz in release 1.3), enters at the northeast corner
   * - ``rst_n``
     - in
     -
     - core reset, asynchronous, active low
   * - ``wgt_valid``
     - in
     - clk
     - weight beat offered
   * - ``wgt_ready``
     - out
     - clk
     - weight beat accepted when high together with ``wgt_valid``
   * - ``wgt_data[255:0]``
     - in
     - clk
     - weight beat, 32 bits for each slice
   * - ``act_valid``
     - in
     - clk
     - activation beat offered
   * - ``act_ready``
     - out
     - clk
     - activation beat accepted
   * - ``act_data[63:0]``
     - in
     - clk
     - one input element for each token, byte t for token t
   * - ``res_valid``
     - out
     - clk
     - result beat offered
   * - ``res_ready``
     - in
     - clk
     - result beat taken by the vector unit
   * - ``res_data[255:0]``
     - out
     - clk
     - eight INT32 results
   * - ``hclk``
     - in
     -
     - fabric clock, 400 MHz, asynchronous to ``clk``
   * - ``hresetn``
     - in
     - hclk
     - fabric reset, active low, deasserted on an hclk edge
   * - ``hsel``, ``haddr[7:0]``, ``htrans[1:0]``, ``hwrite``, ``hsize[2:0]``, ``hburst[2:0]``, ``hprot[3:0]``, ``hmastlock``, ``hwdata[31:0]``, ``hready``
     - in
     - hclk
     - AHB-Lite slave inputs
   * - ``hreadyout``, ``hresp``, ``hrdata[31:0]``
     - out
     - hclk
     - AHB-Lite slave outputs
   * - ``scan_en``
     - in
     -
     - scan shift enable, also the test enable of every clock gate, 0 in the
       functional mode
   * - ``test_mode``
     - in
     -
     - test mode, bypasses the core reset synchronizer, 0 in the functional
       mode
   * - ``scan_in[39:0]``
     - in
     -
     - scan chain inputs
   * - ``scan_out[39:0]``
     - out
     -
     - scan chain outputs

Weight, activation, AHB-Lite and test pins are on the west edge and the
result stream is on the east edge. The pin order for the vector unit is
``res_valid``, ``res_ready``, then ``res_data[0]`` to ``res_data[255]`` from
south to north.

The figures of this document hold with ``clk`` at its rated frequency and
``hclk`` at 400 MHz.

Tile
----

A run is a number of tiles. A tile computes 1,024 output rows for the eight
tokens over K input elements. K is even, from 2 to 4,096. Slice s (0 to 7)
owns rows 128s to 128s+127. Within a slice, row group g (0 to 15) is rows
128s+8g to 128s+8g+7 and lane l (0 to 7) takes row 128s+8g+l. Rank rows 2s
and 2s+1 of A are computed in slice s. The input pair kp (0 to K/2-1) is
elements 2kp and 2kp+1.

Each tile takes K activation beats and K/2 x 72 + 4,096 weight beats, and
gives 1,024 result beats. The format depends on K alone.

Weight stream
~~~~~~~~~~~~~

A weight beat carries one 32-bit word for each slice: bits 32s+31 to 32s
belong to slice s. The beats of one tile come in this order.

Base pass, for kp = 0 to K/2-1, for h = 0 to 7:

1. four W beats of row group 2h, for lane pair lp = 0 to 3;
2. four W beats of row group 2h+1, for lp = 0 to 3;
3. one A beat for token h.

Up-projection, for g = 0 to 15, for t = 0 to 7, for rank pair j = 0 to 7,
for lp = 0 to 3: one B beat.

With r0 = 128s + 8g + 2lp and r1 = r0 + 1, the word of slice s holds:

.. list-table::
   :header-rows: 1

   * - beat
     - bits 7:0
     - bits 15:8
     - bits 23:16
     - bits 31:24
   * - W (kp, g, lp)
     - W[r0][2kp]
     - W[r0][2kp+1]
     - W[r1][2kp]
     - W[r1][2kp+1]
   * - A (kp, h)
     - A[a(h)][2s][2kp]
     - A[a(h)][2s][2kp+1]
     - A[a(h)][2s+1][2kp]
     - A[a(h)][2s+1][2kp+1]
   * - B (g, t, j, lp)
     - B[a(t)][r0][2j]
     - B[a(t)][r0][2j+1]
     - B[a(t)][r1][2j]
     - B[a(t)][r1][2j+1]

A and B beats are in the stream for every token, enabled or not. The engine
ignores those of a disabled token.

Activation stream
~~~~~~~~~~~~~~~~~

Beat k (0 to K-1) carries x[t][k] in byte t of ``act_data`` for each token t.

Result stream
~~~~~~~~~~~~~

Results leave in the order g = 0 to 15, then t = 0 to 7, then s = 0 to 7.
The beat for (g, t, s) carries y[t][128s+8g+l] in bits 32l+31 to 32l, for
l = 0 to 7.

Arithmetic
~~~~~~~~~~

For each token t and row r the engine forms, in 32-bit two's complement
with wrap-around:

.. code-block:: text

   base[t][r] = sum over k of W[r][k] * x[t][k]
   z[t][i]    = sum over k of A[a(t)][i][k] * x[t][k]       (i = 0 to 15)
   q[t][i]    = sat8(round(z[t][i] / 2^shift(a(t))))        (0 if token t is disabled)
   up[t][r]   = sum over i of B[a(t)][r][i] * q[t][i]
   y[t][r]    = base[t][r] + up[t][r]

round() is round half up: for shift n > 0 the result is
floor((z + 2^(n-1)) / 2^n), computed without overflow; for n = 0 it is z.
sat8() clamps to -128 and 127. With K at most 4,096 no sum can overflow.

Register map
------------

The register block is an AHB-Lite slave with no wait states. Every register
is 32 bits wide at a word-aligned offset. In release 1.0 only word accesses
(``hsize`` = 2, ``haddr[1:0]`` = 0) have an effect. Release 1.1 also takes
byte writes to the token table, as described under "Byte writes to the
token table" below, and is otherwise the same. A write of another size or
alignment, and a write to an unmapped or read-only offset, is ignored. A
read of an unmapped offset returns 0. ``hresp`` is always OKAY and ``hreadyout`` is
always high, in reset too. ``hburst``, ``hprot`` and ``hmastlock`` are not
used.

.. list-table::
   :header-rows: 1
   :widths: 10 12 10 68

   * - offset
     - name
     - access
     - fields
   * - 0x00
     - CTRL
     - W
     - bit 0 START: writing 1 starts a run (see below). Reads as 0.
   * - 0x04
     - STATUS
     - R, W1C
     - bit 0 BUSY, bit 1 PENDING, bit 2 CORE_ACTIVE, bit 8 ABORTED (write 1
       to clear), bit 9 REFUSED (write 1 to clear), bits 31:16 TILES_DONE,
       modulo 65,536
   * - 0x08
     - LENGTH
     - RW
     - bits 10:0 K/2 - 1, so that K = 2 x (LENGTH + 1)
   * - 0x0C
     - TILES
     - RW
     - bits 15:0 number of tiles in a run, minus 1
   * - 0x10
     - TOKENS0
     - RW
     - byte t (t = 0 to 3) describes token t: bits 3:0 adapter, bit 7 enable
   * - 0x14
     - TOKENS1
     - RW
     - byte t-4 describes token t (t = 4 to 7), as TOKENS0
   * - 0x20 to 0x2C
     - SHIFT0 to SHIFT3
     - RW
     - byte i of SHIFTn, bits 4:0, is the shift of adapter 4n+i

Unused bits read as 0. ``hresetn`` clears every register above, and every
status bit, to 0.

An address phase is taken at an hclk edge where ``hsel``, ``hready`` and
``htrans[1]`` are high. A write takes effect at the end of its data phase,
so a read in the next address phase returns the new value. ``hrdata`` is
loaded at the edge that takes the address phase, is valid during the data
phase and is 0 outside a read data phase. A read returns the register
block's own registers as they are after that edge, and the bits that come
from the core (CORE_ACTIVE and the core's part of PENDING) as they were
before it. Only word reads are defined.

Byte writes to the token table
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In release 1.1, a byte write (``hsize`` = 0) to any of the offsets 0x10 to
0x17 updates the entry of the one token that its address selects: token
``haddr[1:0]`` for 0x10 to 0x13 and token 4 + ``haddr[1:0]`` for 0x14 to
0x17. The entry takes bits 3:0 (adapter) and bit 7 (enable) of the byte lane
that AHB-Lite uses for that address, ``hwdata[8*haddr[1:0] +: 8]``. The
other seven entries keep their values. Like a word write, the byte write
takes effect at the end of its data phase, so a read of TOKENS0 or TOKENS1
in the next address phase returns the word with that one entry changed, and
the core sees the new entry only from the next accepted START.

Every other access keeps the release 1.0 rule. Halfword writes anywhere,
and byte writes to every offset outside 0x10 to 0x17, are ignored. A byte
write whose address phase is taken while ``hresetn`` is low has no effect,
and one whose data phase meets ``hresetn`` low is lost in the reset of the
table. Release 1.0 ignores every byte write, these included.

Where two updates of one field meet at an edge, a START that clears
TILES_DONE wins over a tile that ends, and ABORTED set by a core reset wins
over a write that clears it.

Runs and the START handshake
----------------------------

Software writes LENGTH, TILES and the two tables, then writes START. START
is accepted when PENDING is 0. It then copies LENGTH, TILES and both tables
into a holding register, sets BUSY, clears TILES_DONE and raises a request
to the core. The holding register is loaded only by an accepted START and
is never cleared by a reset. A START written while PENDING is 1 is refused:
nothing changes but REFUSED, which is set.

The core takes the request only while it is idle. It then copies the
holding register in one cycle, acknowledges, and accepts the run's beats.
With the core idle, the run's ready outputs rise at the third clk edge after
the hclk edge that accepts START, or at the fourth where the synchronizer
resolves late. PENDING is high from an accepted START until the fabric side
has seen the acknowledge and the core has seen the request fall. PENDING
falls within 10 hclk cycles after the run's ready outputs rise. While the
core runs, another START can be accepted. It waits until the current run
ends. Its ready outputs rise in the second cycle after that run ends. Writes
to LENGTH, TILES and the tables change only the register block and take
effect at the next accepted START.

BUSY stays high until every run that START has accepted has finished, that
is, until the run has ended (see Results). BUSY is therefore high in the
read that follows an accepted START, whatever the state of the core. The
end of a run that START accepted before the last fabric reset does not lower
BUSY. CORE_ACTIVE is the core's own running state, synchronized to hclk, and
is the one to read after a fabric reset. TILES_DONE counts the tiles whose
last weight beat has been used since the last accepted START.

A core event shows in every STATUS read whose address phase is taken 4 hclk
cycles or more after the clk edge that ends the event's cycle, and in none
before that edge. In releases 1.5 and 1.6 a tile's end and BUSY's fall at
a run's end take 5 hclk cycles. The events are a tile's last B beat used
(TILES_DONE), a run's first ready cycle and its end (CORE_ACTIVE, and BUSY
at the end), and a core reset acting (PENDING, ABORTED). A core reset can
drop a tile that ends within 4 hclk cycles before the reset acts. After a
fabric reset TILES_DONE counts the tiles that end after ``hresetn`` rises,
and a tile that ends while ``hresetn`` is low, or within 4 hclk cycles
before it falls, may or may not be counted.

Ready and stall rules
---------------------

These rules fix every cycle at the ports. The reference model follows them.

Input buffers
~~~~~~~~~~~~~

Each input stream has a four-entry buffer. ``wgt_ready`` is high in cycle e
exactly when a run is active, the weight beats accepted up to edge e are
fewer than the run's total, the buffer holds at most two beats in cycle e,
and no core reset is seen (see Resets). ``act_ready`` follows the same rule
for activations. A run's totals are its number of tiles times the beats per
tile given above. A beat accepted at edge e can be used from cycle e on.

Issue
~~~~~

The core issues at most one compute step a cycle, and uses at most one
weight beat a cycle, from the head of the weight buffer. Steps issued in the
base pass are (kp, g, t) in the order kp, g, t.

* A W beat of group g can be used in a cycle in which the step (g-1, t = 0)
  of the group before it in the order, in the same tile, has been issued, in
  that cycle or earlier. The W beats of the first group of a tile can be used
  as soon as they are at the head of the buffer. An A beat can be used as
  soon as it is at the head of the buffer.
* Step (kp, g, 0) is issued in the first cycle after the step before it in
  which the four W beats of group g have been used in earlier cycles, and,
  for odd g, the A beat that follows them. For g = 0 the activation buffer
  must also hold two beats, and both are taken in that cycle. Steps
  (kp, g, 1) to (kp, g, 7) follow in the next seven cycles without a gap.
* Gather: after the last base step of a tile, no B beat is used for 32
  cycles. The first B beat can be used in cycle c + 32, where c is the cycle
  of that last base step.
* A B beat is used (and its step issued) in any cycle in which it is at the
  head of the buffer, the gather is done, and, for the last beat of a block
  (j = 7, lp = 3), the result credit counter is at least 8.
* After the last B beat of a tile, the W beats of the next tile can be used
  from the next cycle on.

Results
~~~~~~~

The eight results of block (g, t) enter the result buffer one a cycle, in
slice order: slice s at edge c + 16 + s, where c is the cycle in which the
block's last B beat was used. The result buffer holds eight entries,
including the output register. An entry that entered at edge e can be
offered on the port from cycle e + 1. Entries leave in order, one at each
edge where ``res_valid`` and ``res_ready`` are high, and the next entry, if
eligible, is offered in the following cycle.

The credit counter is 8 when a run starts. Using the last B beat of a block
takes 8 credits in that cycle. Each result beat taken at edge e returns one
credit, which counts from cycle e + 3.

A run ends when its last B beat has been used and all 8 credits have come
back. The core is idle from the next cycle. An idle core with a pending
request takes it in the cycle after it sees the request, so with a queued
START the next run's ready outputs rise in the second cycle after the run
ends.

Throughput
~~~~~~~~~~

With both input streams always valid and the result stream always ready,
every input pair takes exactly 128 cycles, and a tile with K = 1,024 takes
about 69,700 cycles from its first accepted weight beat to its last result
beat, against the limit of 70,136 (65,536 + 4,600).

Resets
------

The core reset ``rst_n`` is asynchronous. Both of its edges pass through a
two-flop synchronizer; no flip-flop has an asynchronous clear. Two clk edges
after ``rst_n`` falls the reset is seen: from the next edge ``wgt_ready`` and
``act_ready`` are low. Two edges after that, every other core register is
reset, in the top and in all slices at the same edge. A beat accepted in
between is discarded. The core stays in reset until two edges after
``rst_n`` rises. In ``test_mode`` the synchronizer is bypassed.

A core reset alone ends any run. The result buffer is emptied, the core
comes out idle with both ready outputs low, and it takes no request until
the register block has seen the reset. The register block then drops any
pending request, so a START that was pending or queued is discarded, clears
BUSY, and sets ABORTED if BUSY was set. A new START is needed.

The fabric reset ``hresetn`` resets the register block only. A run in
progress goes on with the tables that the core holds, and CORE_ACTIVE shows
it. If ``hresetn`` falls during a START handshake, the run starts with the
committed tables if the core had already taken the request, and otherwise
does not start. CORE_ACTIVE says which. After ``hresetn`` BUSY is 0 and
TILES_DONE counts from 0.

When both resets are applied, the register block keeps PENDING high until
the core's reset has been handled, within 10 hclk cycles after the later of
the rises of ``hresetn`` and ``rst_n``.
PENDING rises at most four hclk cycles after a core reset has acted, so
after ``rst_n`` alone software waits that long before it polls PENDING.

At power-up every register holds an unknown value, including the
synchronizers between the two clocks, which have no reset. Both resets must
then be low together for at least 6 hclk cycles (15 ns), so that the core's
reset has acted and its reset values have passed the synchronizers before
``hresetn`` rises.

.. list-table:: Minimum reset lengths
   :header-rows: 1

   * - reset
     - minimum low time
     - reason
   * - ``rst_n``
     - 4 clk cycles
     - two synchronizer stages and the two-stage distribution to the slices
   * - ``hresetn``
     - 2 hclk cycles
     - every fabric register is reset in one cycle; one more for margin
   * - both, at power-up
     - 6 hclk cycles (15 ns) together
     - the core reset acts after five clk edges and its values then cross
       three hclk stages

After either reset, software reads STATUS until PENDING is 0 before it
writes START. An AHB-Lite access in the first hclk cycle after ``hresetn``
rises is taken normally.

Scan
----

In the shift mode ``scan_en`` and ``test_mode`` are 1, both clocks run at
100 MHz and ``rst_n`` is held high. Every flip-flop is a scan flip-flop, but
the two of each synchronizer, which are left off the chains. Each chain is
clocked by one clock.

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - content
   * - 0 to 31
     - clk
     - chain 4s+c is chain c of slice s
   * - 32 to 38
     - clk
     - the core registers of the top
   * - 39
     - hclk
     - the register block

A slice has four chains, ``scan_in[3:0]`` to ``scan_out[3:0]``, of equal
length within one flip-flop. Chains are stitched by location after
placement. The RTL ties every ``scan_out`` low; in the netlist each
``scan_out`` follows the last flip-flop of its chain, so its value is
defined only in the shift mode.
