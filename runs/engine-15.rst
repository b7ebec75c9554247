engine-15: wide clock trunk and the slice's new vias
====================================================

The engine was rebuilt on slice-12 with one more change. The trunk and
H-tree nets had a rule of double width on M6 and M7, and every M6 and M7
segment of them came out of the router as ``TAPER``, at the minimum width.
M6 and M7 have a width table (0.032, 0.16, 0.288, 0.416, 0.544 um) with no
0.064 um entry, and the kit's M6.W.3 and M7.W.3 forbid even multiples of
the minimum width. The rule now gives 0.16 um with 0.072 um spacing, and
the router keeps it: none of those segments is tapered now.

``signoff run signoff/engine.toml --record -j 10`` passed 27 checks, with
lvs clean and no M4 marker left in drc:

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 623 s
   FAIL  drc          3 of 4 items passed, 2398 s
           fail pending/rule/M4.W.3: nothing fails under the pending row engine:drc:rule/M4.W.3: remove the row
           note: the deck ran on 173 of the die's 861 windows; --seed draws others
   FAIL  levels       0 of 1 items passed, 0 s
           fail lgu_slice: no run of its own has judged this GDS; see 'signoff help levels'
   SIGNOFF FAIL engine (not signed off): 27 passed; failed: drc, levels

The levels miss came from the build. The key of each stage hashed the
stage before it ahead of remaking it, so a later make saw a changed key and
rebuilt the slice from placement while the engine was built. The layout
came out the same (the slice's DEF has the hash that slice-12 judged), but
the GDS had new time stamps in its header, and the engine's merge took that
GDS. With the slice not matched, its power was not charged either: the
run's power is 9.6 mW and its IR figures (0.70% and 1.02%) leave out the
slices, so they are not used. Each key now names the file it hashes as a
prerequisite, and the slice's GDS is written without time stamps.

The project's own figures on this layout, which the next run keeps
unchanged (same DEF):

.. list-table::
   :header-rows: 1

   * - figure
     - engine-13
     - engine-15
   * - flat setup slack, func, SS
     - +25.3 ps
     - +19.3 ps
   * - flat hold slack, func, FF
     - +2.3 ps
     - +4.5 ps
   * - flat setup and hold, shift, SS and FF
     - +537.4 and +18.6 ps; +728.8 and +2.3 ps
     - +525.7 and +20.6 ps; +713.7 and +4.5 ps
   * - clock insertion and skew, SS
     - 482.6 ps, 54.4 ps
     - 475.6 ps, 54.9 ps
   * - clock insertion and skew, FF
     - 298.4 ps, 40.6 ps
     - 289.4 ps, 40.7 ps
   * - SLVT share of the engine's cells
     - 8.8%
     - 7.2%
   * - four-state simulation of the final netlists
     - no unknown output
     - no unknown output (4,549 core, 1,655 fabric and 200 shift cycles)
   * - scan shift
     - 40 chains, 27,363 flops
     - 40 chains, 27,363 flops
