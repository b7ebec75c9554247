engine-03 to engine-06: closing the top's placed timing
=======================================================

The engine top from 27a2ceb onward, placed on the routed slice's own
abstract and slow view (``build/slice/lgu_slice.lef``,
``lgu_slice_slow.lib``) with ``make engine-place NUM_CORES=4``: SS
libraries, 5% derates, 30 ps setup uncertainty, scan flops swapped in and
clock gates kept. Timing was read with the slice's Liberty loaded, so the
paths into and out of the slices are timed.

The core reset's test-mode selection is now one kit cell behind the
``lgu_reset_bypass`` wrapper. Synthesis had mapped the selection into an
OA222 with a consensus term that passed ``rst_n`` with ``test_mode`` at 0,
which the crossings check failed. With the wrapper the check passes on the
placed engine (7 of 7 items).

engine-03 (bypass, first RTL path fixes, ``scan_en`` on clk at 454.5 ps)
placed at -362.4 ps. The scan ports were timed at the functional period,
where they carry no data:

.. code-block:: text

   -362.4  u_slice7 scan_out to scan_out[28] (297.7 ps in the slice, 640 ps of buffers)
   -348.5  scan_en to u_slice1/scan_en
   -328.2  scan_in[28] to u_slice7
   -216.0  u_gather scaled_high[3], a 41-bit bound compare built as an OA332 ripple

``scan_en`` and ``test_mode`` are now timed against clk with no delay and
held by case analysis in both sign-off modes; the scan chains get an
11-cycle setup multicycle in the flow constraints (11 cycles are the 10 ns
shift period). The gather went back to a shift followed by constant
compares. engine-04 then placed at +44.4 ps.

engine-05 added a reset to the distributor's registered tile flags, and the
gather path swung to -345.8 ps through a chain of AO32x1 cells; one gather
reset register also drove 256 bits (-53.7 ps). engine-06 splits the
requantization shift over two stages (whole bytes in the second return
stage, at most 7 bits in the next) and gives each gather lane and each
collector column its own reset copy.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
   * - engine-03
     - bypass, first path fixes
     - -362.4
     - -553,451
     - +66.1
   * - engine-04
     - scan constraints, gather shift per lane
     - +44.4
     - 0
     - +62.7
   * - engine-05
     - reset on the tile flags
     - -345.8
     - -3,386
     - +57.7
   * - engine-06
     - byte shift, per-lane and per-column reset copies
     - +42.6
     - 0
     - +65.1

The worst placed paths of engine-06 are ``u_distributor.control[15]``
(+42.6 ps) and ``u_collector.merge[2].value[10]`` (+46.5 ps). The bench
passes on every RTL change with the same tile cycle count (69,691).

Small RTL changes moved the placed slack by up to 390 ps, so the margin is
held only for this netlist. Not run here: hold at FF, routing, the top's
own scan chains (32 to 39 are not stitched yet).
