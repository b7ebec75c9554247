slice-13: the slice-12 layout with a reproducible GDS
=====================================================

engine-15 found that the slice's GDS had changed after slice-12 judged it,
although its DEF had not: a stale stage key had made the slice's layout
again under the engine, and the GDS header carries time stamps. With the
keys fixed and the GDS written without time stamps, only the slice's GDS
step ran again, and two writes of the same layout gave the same bytes. The
DEF keeps the hash of slice-12 (``c6cd5ae3``), so every layout figure is
slice-12's. ``signoff run signoff/slice.toml --record -j 8``:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 908 s
           note: the deck ran on 36 of the die's 81 windows; --seed draws others
   PASS  ir           2 of 2 items passed, 918 s
   PASS  mutants      2 of 2 items passed, 955 s
   SIGNOFF PASS slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, SS; hold slack, FF
     - +21.9 ps, +7.9 ps
   * - clock latency (mean at the port registers) and port skew, SS
     - 161 ps, 13.4 ps
   * - clock skew, SS; clock slew
     - 21.9 ps; 26.7 ps
   * - power on the workload
     - 23.55 mW (15.56 mW of it the macros)
   * - IR drop, VDD and VSS
     - 0.86%, 0.90%
   * - cells placed, cell area, utilization
     - 11,734; 1,884 um2; 55.2% routed
   * - router violations; judged DRC markers
     - 0; 0 (15,843 markers in rules that stock blocks break too)

The scan shift of the routed netlist now runs on the project's simulator
and passes through all four chains (2,368 flops). A copy of the netlist
with one scan input tied low fails it:

.. code-block:: text

   FAIL chain 3: scan_out does not follow scan_in
