hs-study: release 1.2's layouts at 0.833 ns
============================================

Release 1.2's routed slice and engine were timed at the 1.2 GHz clock of
release 1.3 without any change to the layouts. The slice is release 1.2's
routed slice with sign-off's extraction, the engine is release 1.2's routed
top with the slice as its Liberty block and sign-off's extraction, and the
flat engine is the two routed netlists with both extractions, eight copies
of the slice's. Every failing endpoint was put into a class by
``scripts/timing_classes.tcl`` from its start and end instance names. The
script read the slice at 0.909 ns with release 1.2's constraints as a check,
and it gave sign-off's +46.0 ps.

At 0.833 ns setup fails at SS in the functional mode at every level, by at
most 34 ps. Two classes fail. The first is the slices' own arithmetic
(lane accumulate and rank sums), where logic depth binds. The second is
the weight port into the distributor, where the port budget binds. No
register-file, spine, collector, crossing or scan path fails. Shift setup
and hold at FF pass at every level, as the period does not enter them.

Setup at SS, functional mode
----------------------------

Slice alone:

.. list-table::
   :header-rows: 1

   * - class
     - failing endpoints
     - WNS (ps)
     - TNS (ps)
   * - lane accumulate
     - 61
     - -30.0
     - -719.4
   * - rank sums
     - 3
     - -29.8
     - -40.9
   * - total
     - 64
     - -30.0
     - -760.3

Engine at sign-off, slices as Liberty blocks:

.. list-table::
   :header-rows: 1

   * - class
     - failing endpoints
     - WNS (ps)
     - TNS (ps)
   * - distributor at the ports
     - 34
     - -34.0
     - -365.0
   * - total
     - 34
     - -34.0
     - -365.0

Flat engine:

.. list-table::
   :header-rows: 1

   * - class
     - failing endpoints
     - WNS (ps)
     - TNS (ps)
   * - distributor at the ports
     - 26
     - -31.3
     - -288.9
   * - lane accumulate
     - 517
     - -30.0
     - -6,865.4
   * - rank sums
     - 24
     - -29.8
     - -359.6
   * - gather
     - 2
     - -0.7
     - -1.4
   * - total
     - 569
     - -31.3
     - -7,515.2

The other classes (scan, crossings, register-file read and write, spine
trunks, result collector, distributor inside, control, other) have no
failing endpoint at any level.

Inside the slices the flat engine fails at 541 endpoints with a TNS of
-7,225.0 ps, against 8 x 64 = 512 endpoints and 8 x -760.3 = -6,082.4 ps
alone. The worst slack is the same -30.0 ps in every copy, because it is
set by the skew between two gated branches inside the slice. The extra 29
endpoints are all lane sums (69 in flat, 8 x 5 alone), whose worst goes
from -21.3 ps alone to -27.3 ps in flat (``lanes[7]``, ``dot`` to
``sum[31]``). The top's own endpoints fail at 28 (worst -31.3 ps, TNS
-290.2 ps).

What binds each class
---------------------

Lane accumulate is bound by logic depth. Synthesis built the lane adders as
ripple chains of full adders, so ``product_low`` to ``dot`` is 21 cells
(684.7 ps of cells against 2.3 ps of wire). A further 30 ps comes from the
clock, because the product registers' gate branch arrives later than the
dot registers' own:

.. code-block:: text

   PATH 1: slack -30.0 ps, lane accumulate
     from lanes[4].lane_unit.product_low[0]$_SDFF_PP0_/QN
     to   lanes[4].lane_unit.dot[15]$_SDFF_PP0_/D
     start at 200.4 ps, end clock at 170.3 ps, launch arc 106.2 ps
     cells 684.7 ps, wires 2.3 ps, depth 21 cells (4 buffers or inverters), slowest 43.6 ps in _15344_ (FAx1_ASAP7_75t_L)

The multiplies (``shadow`` or the ``x_pair`` word of ``ctrl`` to
``product_low`` and ``product_high``, 22 to 23 cells, -22.7 ps), the
21-bit ``acc`` (23 cells, -19.9 ps) and the 32-bit ``sum`` (16 cells,
-21.3 ps) fail in the same way.

Rank sums are bound by logic depth in the same way. ``rank.product_high`` to
``rank.dot`` is 21 cells and 693.6 ps of cells against 1.8 ps of wire, at
-29.8 ps.

The distributor at the ports is bound by the port budget. All 34 of its
failing endpoints start at ``wgt_valid`` (26), ``wgt_data`` (7) or
``act_valid`` (1), and end on the accept index, tile and count, the weight
buffer's count, entries and entry clock gates, and ``wgt_ready``. The input
arrives 500 ps after the mean clock arrival (455.7 ps), while the register
that takes it is clocked at 392.3 ps, 63 ps ahead of the mean. Only seven
cells remain, and their wires add up to 3.7 ps:

.. code-block:: text

   PATH 1: slack -34.0 ps, distributor at the ports
     from wgt_valid
     to   u_distributor.wgt_accept_index[2]$_SDFFE_PP0P_/D
     start at 955.7 ps, end clock at 392.3 ps, launch arc 14.9 ps
     cells 223.2 ps, wires 3.7 ps, depth 7 cells (3 buffers or inverters), slowest 61.0 ps in _33441_ (OA33x2_ASAP7_75t_R)

The entry clock gates' enables fail by up to 28.9 ps with only four cells.
The gate's setup time of 65.6 ps takes most of the budget there. In flat
timing the same path fails by 31.3 ps.

The gather fails only in flat timing, by 0.7 ps at two endpoints, from
``return_token`` to ``scale[0].byte_shifted_sums`` and
``scale[4].byte_shifted_sums``.

Shift mode and hold
-------------------

.. list-table::
   :header-rows: 1

   * - level
     - shift setup, SS (ps)
     - functional hold, FF (ps)
     - shift hold, FF (ps)
   * - slice
     - +4,151.2
     - +7.3
     - +7.3
   * - engine at sign-off
     - +433.0
     - +4.2
     - +4.2
   * - flat engine
     - +429.9
     - +2.6
     - +2.6

No endpoint fails in these nine cases, and each hold figure is release
1.2's. The script lists paths only where endpoints fail, so the paths
behind these figures were not looked at.

Constraints
-----------

The 0.833 ns files were read as written, with one value that the study
showed to be stale. At 0.833 ns the 10 ns shift period is 12 core cycles,
but ``constraints/engine_hs_flow.sdc`` still gave the scan ports a
multicycle of 11 (9.16 ns). That was tighter than the shift period, so no
path was relaxed, and the file now gives 12 (9.996 ns). The slice keeps the
top's 250 ps on its boundary ports at the faster clock.

How the figures were made
-------------------------

Each case is one session of ``scripts/timing_classes.tcl`` with four
threads. The slice and the engine were read in openroad, loaded as
sign-off loads them (corner Liberty, sign-off's database, the parasitics
before and after the constraints, propagated clocks):

.. code-block:: text

   TIMING_CLASSES_DATABASE=build/signoff/slice_lp/layout/final.odb \
   TIMING_CLASSES_SPEF=build/signoff/slice_lp/parasitics/SS.spef \
   TIMING_CLASSES_SDC=constraints/slice_hs_func.sdc TIMING_CLASSES_CORNER=SS \
   PLATFORM_DIR=build/platform/asap7 \
   openroad -no_init -no_splash -threads 4 -exit scripts/timing_classes.tcl

For the engine the database and parasitics are those of
``build/signoff/engine_lp``, the constraints ``constraints/engine_hs_func.sdc``
and ``TIMING_CLASSES_BLOCK_LIBERTY=build/slice_lp/lgu_slice_slow.lib``
(``_fast`` at FF). The flat engine was read by ``scripts/flat_timing_read.tcl``
in the layout tool, with the variables that ``flow/figures.mk`` passes to
flat timing: ``FLAT_ENGINE_NETLIST=build/engine_lp/final.v``,
``FLAT_SLICE_NETLIST=build/slice_lp/final.v``, both levels' sign-off
extraction and ``FLAT_SDC=constraints/engine_hs_func.sdc``. Shift mode used
``constraints/slice_shift.sdc`` and ``constraints/engine_hs_shift.sdc``,
and FF used the FF extraction. The logs are kept outside the project.

The script was shown to refuse bad input twice. A session that loaded the
slice and its constraints without parasitics stopped with ``FAIL
timing_classes: 12194 loaded nets without parasitics``. A session with no
design stopped with ``FAIL timing_classes: no linked design with cells in
the session``. Both exited 1.

Not run
-------

* The engine at sign-off and the flat engine were not timed at 0.909 ns as
  a check. Only the slice was.
* Classes without failing endpoints were not measured for their margin, so
  the register files' read and write margins in the plan remain unchecked.
* The typical corner was not timed, and neither was any check other than
  setup and hold (recovery, pulse width, slew, capacitance).
* The study changed no layout, and no placement or repair was tried.
