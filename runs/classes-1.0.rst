classes-1.0: release 1.0 by class
=================================

Release 1.0 was rebuilt from f3dc263's scripts in this build (both DEFs and
the slice GDS equal the checksums of ``runs/release-1.0.rst``), and its
power was measured by ``signoff run signoff/slice.toml --only power`` and
``signoff run signoff/engine.toml --only power``. The engine's run charged
its slices nothing, so its 9.750 mW is the top alone; with the slice's
23.498 mW eight times the engine draws 197.73 mW, as engine-17 measured.
The tables come from ``make power-classes-slice power-classes-engine
cure-classes-engine``. These are the figures that release 1.2 is judged
against.

Power on the workload at TT (mW), cells and area by class
---------------------------------------------------------

.. code-block:: text

   slice                         cells  area um2 SLVT%  leak   int    sw    total
   registers                      2368   865.1   0.8   0.002 2.175 0.388  2.565
   clock gates                      81    36.6  66.7   0.003 0.149 0.225  0.377
   combinational logic            7465   812.4  10.2   0.007 1.211 1.802  3.020
   clock tree buffers              103    20.8   0.0   0.000 0.291 0.607  0.897
   hold buffers                    997    80.9   0.0   0.000 0.286 0.337  0.623
   setup repair, rebuffers         428    43.5  41.8   0.003 0.055 0.359  0.417
   port and scan port buffers      401    30.8   0.5   0.000 0.020 0.010  0.031
   design repair, slew and load      2     0.1   0.0   0.000 0.001 0.003  0.003
   macros, Liberty                   8  1872.6         1.031 0.000 0.134  1.165
   macros, stated 8 x 1.800                                              14.400
   total                                                                 23.498
   placed 11,965 (11,845 without spares), cell area 1,904.4 um2, SLVT 8.5%

   top                           cells  area um2 SLVT%  leak   int    sw    total
   registers                      8435  3087.5   0.1   0.003 3.408 0.344  3.755
   clock tree buffers              691   124.8   0.0   0.000 0.835 1.151  1.987
   design repair, slew and load  10862   910.8   4.4   0.012 0.636 1.274  1.923
   combinational logic           11546  1179.0   6.4   0.009 0.353 0.560  0.922
   hold buffers                   4323   351.6   0.0   0.001 0.351 0.119  0.470
   setup repair, rebuffers        2930   257.9  36.0   0.024 0.131 0.304  0.459
   clock gates                      52    36.4 100.0   0.005 0.102 0.041  0.147
   port buffers                    715    53.9   3.4   0.001 0.052 0.024  0.077
   remapped gates, wire length,
   scan port buffers, ties         161    17.2                            0.010
   total                                                                  9.750
   placed 40,099 (39,715 without spares), cell area 6,064.0 um2, SLVT 5.9%

Leakage at TT is small beside switching, except the macros' own Liberty
leakage. Of the top's 4,323 hold buffers, 3,524 end on scan inputs, and of
the slice's 997, 309 end at the macros' inputs and 203 on scan inputs.

Nets that the router's repair cures against switching neighbours
----------------------------------------------------------------

The repair after global routing reports the nets into or over blocks that
need sharper edges (RSZ-9972, 9,926 nets) and buffers them. The count by
class replays that step on ``cts.odb`` with the cure and without it
(``set_signoff_parts -noise_cures 0``); the replay gives the step's own
count and buffers exactly. The slice has no cure.

.. code-block:: text

   class               cured   at a pin  buffers  in layout   pin nets
   stream data          1012          0     1112       1087          0
   broadcast             769        125      865        787        132
   weight words         1533         73     1642       1638        272
   result entries       3580        312     3872       3872       2064
   rank sums            1380          0     1547       1420        512
   scan                  776         47     1127       1071         71
   reset and test        189          6      246        238          6
   other                 703          0      711        705          0
   total                9942        563    11122      10818       3057

Only 563 of the cured nets touch a slice pin, and none of the others runs
over a slice: they are spine nets. A trial of the step on ``cts.odb`` shows
the rule that decides them: every net with an edge slower than about 55 ps
at SS at its loads is cured, and almost no net below 50 ps. Keeping buses
off the slices therefore changes little, while sharper edges at the spine's
drivers change much; release 1.2 is built on that.
