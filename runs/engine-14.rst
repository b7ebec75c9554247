engine-14: bumps on their own straps, a denser upper grid, and a via name shared by two levels
==============================================================================================

The IR drop of engine-13 (6.0% VDD, 7.2% VSS) came mostly from the bump
model, not from the straps' width. The currents of engine-13's analysis
show 8.6 mA along 10 um of the M9 strap at x = 150 um, from the pad to the
M8 strap of its net: the feed points of each VDD pad were written at
y = 10 um plus multiples of 40, where the VSS M8 straps run, and the VDD M8
straps lie 20 um away. The bump script now takes the bump grid from
(30, 30) um for VDD and (10, 10) um for VSS and feeds every M9 strap of the
net that lies wholly under each 16 um pad. With only that change,
``signoff run signoff/engine.toml --only ir`` on engine-13's layout gave:

.. code-block:: text

   Percentage drop  : 0.97 %     (VDD)
   Percentage drop  : 1.31 %     (VSS)

The grid itself was changed too (``flow/engine/pdn.tcl``). M8 and M9 have a
1.6 um strap of each net every 8 um, so that two straps of a net lie under
each pad. M7 stands every 11.874 um, an eighth of the slice pitch, with a
VDD and a VSS strap 0.544 um either side of each slice's middle, because
the analysis feeds every slice pin shape at its middle. It showed 3.7 mA
on the 0.54 um of M6 from one such middle to the nearest M7 strap.

The engine was rebuilt on slice-11 and run through
``signoff run signoff/engine.toml --record -j 8``:

.. code-block:: text

   PASS  ir           2 of 2 items passed, 1150 s
   FAIL  lvs          6 of 7 items passed, 636 s
           fail shorts: 1 shorts: VDD to VSS to _00022_ to _00030_ (the database has no metal on M4 at 0.492 101.220 um)
   FAIL  drc          3 of 6 items passed, 2732 s
           fail rule/M4.AUX.3: 6998 of 'M4 may not bend' ...
           fail rule/M4.S.1: 7316 of 'Min. vertical spacing between M4 : 24nm' ...
           fail rule/M4.W.3: 12074 of 'M4 vertical width may not be an even integer multiple of its minimum width' ...
   SIGNOFF FAIL engine (not signed off): 27 passed; failed: drc, lvs

.. list-table::
   :header-rows: 1

   * - figure
     - engine-13
     - engine-14
   * - IR drop, VDD and VSS
     - 6.00%, 7.24%
     - 1.11%, 1.04%
   * - setup slack, SS; hold slack, FF
     - +38.2 ps, +2.3 ps
     - +23.5 ps, +2.5 ps
   * - power on the workload
     - 198 mW
     - 198.5 mW

The drc and lvs misses have one cause. The slice's store vias and the
engine's own rail vias are both named ``VIA45_1_2_58_58``, with different
shapes: in the slice a 0.096 um tall M4 landing (pdngen fills the crossing
with the store's stripe), in the engine a 0.024 um one. The GDS merge joins
cells of the same name, so every copy took both shapes. The tall landing
on the engine's rail stacks breaks M4.W.3 and the M4 spacing rules, and at
the west edge it touches a signal wire (the short). It also shows that
slice-11 still had tall landings over the store. The next run replaces the
store's vias by ones with a landing only as tall as their cut rows, and
gives the slice's via cells a prefix of their own before the merge.
