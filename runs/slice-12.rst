slice-12: store vias with short landings, and via cells of its own
==================================================================

engine-14 showed that the store's vias in slice-11 still had M4 landings
0.096 um tall: pdngen fills the crossing of a strap with the store's
stripe whatever the strap's width. A hook after the grid
(``flow/slice/store_vias.tcl``) now replaces every such via by one with the
same cuts and an M4 landing as tall as its cut row, 0.024 um, with 19 nm of
M4 beyond the cuts along the stripe:

.. code-block:: text

   [INFO FLW-0921] 888 vias onto the store's M4 stripes cut to their cut rows
   - VIA45_1_2_58_58_landing + RECT M4 ( -60 -12 ) ( 60 12 ) + RECT M5 ( -60 -23 ) ( 60 23 ) ...

The slice's GDS then has its 14 via cells renamed with the prefix
``lgu_slice_`` (``flow/common/prefix_vias.py``), so that the engine's merge
cannot join them with the engine's vias of the same name. The slice routed
with no violations and gave SIGNOFF PASS in
``signoff run signoff/slice.toml --record -j 6``:

.. code-block:: text

   PASS  ir           2 of 2 items passed, 783 s
   PASS  drc          3 of 3 items passed, 922 s
   SIGNOFF PASS slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - slice-11
     - slice-12
   * - setup slack, SS
     - +28.1 ps
     - +21.9 ps
   * - hold slack, FF
     - +9.2 ps
     - +7.9 ps
   * - power on the workload
     - 23.62 mW
     - 23.55 mW
   * - IR drop, VDD and VSS
     - 0.852%, 0.881%
     - 0.86%, 0.90%
   * - cell area
     - 1,895 um2
     - 1,884 um2

The slack moved with a different placement; the netlist and constraints
are the same.
