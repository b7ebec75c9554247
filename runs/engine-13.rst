engine-13: whole sign-off of the engine on the signed-off slice
===============================================================

The engine was rebuilt from synthesis with the slice of slice-09 (its M5
straps widened, which moved some of its pins), in about three minutes of
layout time on 8 threads, and run through
``signoff run signoff/engine.toml --record -j 10``. The feed points of the
bump model were written again from the routed M9 straps, since the earlier
ones belonged to a wider outline.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 313 s
   PASS  lvs          7 of 7 items passed, 676 s
   PASS  power        4 of 4 items passed, 716 s
   PASS  gatesim      14 of 14 items passed, 756 s
   PASS  clocks       16 of 16 items passed, 892 s
   FAIL  ir           0 of 2 items passed, 1068 s
           fail drop/VDD: 6.0014 % (at most 2), 42 mV at u_slice4 (60.018, 43.573)
           fail drop/VSS: 7.239 % (at most 2), 50.7 mV at u_slice7 (344.994, 43.957)
   PASS  mutants      2 of 2 items passed, 1558 s
   FAIL  drc          3 of 4 items passed, 2439 s
           fail rule/M4.W.3: 525 of 'M4 vertical width may not be an even integer multiple of its minimum width' at (309.38, 38.24) in lgu_engine ...
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF FAIL engine (not signed off): 27 passed; failed: ir, drc

The project's own figures on the same layout, flat across the hierarchy
with each slice's extracted parasitics:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - flat setup slack, func, SS
     - +25.3 ps
   * - flat hold slack, func, FF
     - +2.3 ps
   * - flat setup and hold, shift, SS and FF
     - +537.4 ps and +18.6 ps; +728.8 ps and +2.3 ps
   * - clock insertion and skew, SS (27,148 sinks)
     - 482.6 ps, 54.4 ps
   * - clock insertion and skew, FF
     - 298.4 ps, 40.6 ps
   * - SLVT share of the engine's cells
     - 8.8%
   * - scan shift
     - 40 chains, 27,363 flops
   * - four-state simulation of the final netlists
     - no unknown output

Two checks fail. Every M4.W.3 marker lies inside a slice, over its store.
The engine on the slice with 0.12 um M5 straps (engine-11) passed drc, so
the marks came with the 0.216 um straps of slice-08, most likely as M4
shapes of their vias onto the macros' M4 supply stripes. The slice's own
run checked 36 of its 81 windows and found none; the engine's run sampled
173 windows across all eight copies. The slice's drc result therefore does
not stand, and the strap width must be chosen again with the via shapes
checked on every window.

The IR drop is the other miss. Each slice is charged the 23.5 mW of its own
run, so the grid carries 188 mW to the slices' M6 pins. The engine's M8 and
M9 straps are 1.6 um wide at a 40 um pitch per rail, and the drop builds up
in them and in the M7 straps over the slices. One try with 8 um straps
stopped at the floorplan:

.. code-block:: text

   [ERROR PDN-0107] Width (8.0000 um) specified for layer M8 is greater than maximum width (2.0000 um).

The next layout needs groups of 2 um straps under each 16 um bump pad, and
denser M7 over the slices. The 1.35% and 1.67% of engine-12 came from a
scratch configuration on the earlier slice; why it charged the slices less
was not traced, so those figures are not used.
