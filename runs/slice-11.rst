slice-11: own straps over the store
===================================

The core's M5 straps went back to 0.216 um at the offset of slice-09, and
the store grid got straps of its own over each macro: 0.12 um in VDD and
VSS pairs every 2.7 um, from 0.6 um into the macro, joined to the M4
stripes below and to the M6 straps above. The core straps now stop at the
macros' halos. The DEF holds only single-row vias onto the stripes:

.. code-block:: text

       889 VIA45_1_2_58_58             (M4 shape 0.104 x 0.024 um)
      3233 via4_5_216_32_1_1_250_58    (rail stacks, as before)

The slice routed with no violations and gave SIGNOFF PASS in
``signoff run signoff/slice.toml --record -j 8``:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 682 s
           note: the deck ran on 36 of the die's 81 windows; --seed draws others
   PASS  ir           2 of 2 items passed, 806 s
   SIGNOFF PASS slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - slice-09
     - slice-11
   * - setup slack, SS
     - +28.8 ps
     - +28.1 ps
   * - hold slack, FF
     - +9.9 ps
     - +9.2 ps
   * - clock latency (mean at the port registers) and port skew, SS
     - 163 ps, 20 ps
     - 158 ps, 17.5 ps
   * - power on the workload
     - 23.52 mW
     - 23.62 mW
   * - IR drop, worst rail
     - 0.852%
     - 0.881% (VSS; VDD 0.852%)
   * - cell area
     - 1,876 um2
     - 1,895 um2

The slice's own drc samples 36 of its 81 windows. The engine's run samples
all eight copies, and that is where the store's vias are judged.
