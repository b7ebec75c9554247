engine-01 and engine-02: first placements of the engine top
===========================================================

Working-tree RTL of the top before 27a2ceb, on a provisional slice abstract
of 96 x 90 um with its pins on one edge (kept in the build folder only),
with the first engine constraints. Synthesis of the top, slices as black
boxes, gave 20,250 instances (8,384 registers, 52 clock gates) against the
planned 15,000. By unit: collector 3,130, distributor 1,842, gather 1,665,
spine 1,414, register block 296, core control 89.

The outline derived from the abstract is 424.44 x 212.22 um, with a spine
of 30.22 um and channels of 10.03, 9.98 and 9.98 um between slices.

engine-01 stopped in global placement:

.. code-block:: text

   [GPL-0303] Region top-level has no free row area

The placer treats a region as closed to all other cells, and the unit
guides covered the whole spine. The guides were cut to the middle of the
spine, leaving 4.5 um strips along both slice rows and both ends for port,
clock and repair buffers. The same run had left the ``merge[c]`` guides
empty because a bracket in a braced pattern list acts as a character class
while the database names carry escaped brackets; matching now strips the
backslashes and compares prefixes.

engine-02 placed cleanly with 27,263 instances, 41.8% of the spine rows.

.. code-block:: text

   worst slack  -890 ps   scan_en to every flop and clock gate
                -585 ps   u_gather return_token to scaled_high (26 levels)
                -244 ps   slice scan_out to engine scan_out at half the period
                -240 ps   u_distributor up_count[3] to use_pair[5] (17 levels)
                -203 ps   wgt_valid to u_distributor wgt_ready
                -138 ps   u_collector core_reset fanout across 300 um

The first and third are constraint faults (``scan_en`` timed from hclk with
its input delay against the crossing bound; scan ports timed at half the
functional period). The others are RTL paths, sent back to the RTL.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS (ps)
     - TNS (ps)
   * - engine-01
     - global placement failed
     -
     -
   * - engine-02
     - detailed placement
     - -890
     - -6,047,945

Not run: hold, the fast corner, routing congestion.
