engine-16: whole sign-off PASS
==============================

The engine's database from engine-15 was built again on the fixed stage
keys. Its DEF has engine-15's hash (``f29fe58d``), and its GDS merges the
slice's GDS that slice-13 judged. ``signoff run signoff/engine.toml
--record -j 10`` took 41 minutes:

.. code-block:: text

   PASS  power        4 of 4 items passed, 739 s
           note: each lgu_slice counts with the 23.55 mW of its own run
   PASS  lvs          7 of 7 items passed, 764 s
   PASS  ir           2 of 2 items passed, 987 s
   PASS  mutants      2 of 2 items passed, 1578 s
   PASS  drc          3 of 3 items passed, 2469 s
           note: the deck ran on 173 of the die's 861 windows; --seed draws others
           note: 148191 markers lie in 15 rules that stock blocks break too, and are not judged
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS engine: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - engine-13
     - engine-16
   * - setup slack, SS; hold slack, FF (slices by their views)
     - +38.2 ps, +2.3 ps
     - +40.8 ps, +4.5 ps
   * - power on the workload, eight slices included
     - 198 mW
     - 198.0 mW
   * - IR drop, VDD and VSS
     - 6.00%, 7.24%
     - 1.11% (at u_slice6), 1.07%
   * - judged DRC markers
     - 525 (M4.W.3)
     - 0
   * - port register clock arrival (mean) and port skew, SS
     - not recorded
     - 420 ps, 15.1 ps
   * - placed cells of the top, utilization
     - not recorded
     - 38,522, 77.9%

The flat figures of engine-15 hold for this layout, since both the DEF and
the extracted parasitics are the same: setup +19.3 ps at SS, hold +4.5 ps
at FF, clock insertion 475.6 ps and skew 54.9 ps at SS, SLVT 7.2%. The
scan shift of this netlist passes through all 40 chains (27,363 flops) on
the project's simulator.

What the run leaves out: drc ran on 173 of 861 windows, and asap7 has no
LVS deck, so lvs traces metal to the cells' pins and extracts no devices.
A second draw, ``signoff run signoff/engine.toml --only drc --seed 2``,
ran the deck on another 173 windows (which may overlap the first) and
judged no marker either:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1535 s
           note: 147380 markers lie in 15 rules that stock blocks break too, and are not judged
