slice-14: spare cells, post-route ECO and the store clock buffers under straps
===============================================================================

The slice was rebuilt with three changes: 15 spare groups placed before the
clock tree, the post-route ECO stage, and ``scan_en`` left free in the shift
mode. The first whole run failed only on IR drop:

.. code-block:: text

   FAIL  ir           1 of 2 items passed, 613 s
           fail drop/VDD: 1.027 % (at most 1), 7.19 mV at _11435_ (32.292, 53.73)

The worst points were the rows that end beside a macro's clock pin, where
each store clock buffer (BUFx12f, 33 uW on the workload) stood at the row's
end. The nearest VDD strap of that row lay 4.3 um away, so the buffer's
current ran along the M1 and M2 rails. In slice-13 the same spot stayed
under the limit; the placement around it changed with the spare cells, and
the drop there went over. Each
store clock buffer now stands under the nearest VDD strap of its row. The
drop fell to 0.31% on VDD and 0.38% on VSS, and
``signoff run signoff/slice.toml --record -j 8`` passed in 13 minutes:

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 79 s
   PASS  drc          3 of 3 items passed, 540 s
   PASS  mutants      2 of 2 items passed, 603 s
   PASS  power        3 of 3 items passed, 750 s
   PASS  ir           2 of 2 items passed, 776 s
   SIGNOFF PASS slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The ECO stage found nothing to mend and routed nothing again:

.. code-block:: text

   [INFO FLW-0997] slow corner: setup 13.7 ps before, 13.7 ps after, hold 24.0 ps before, 24.0 ps after
   [INFO FLW-0997] fast corner: setup 217.0 ps before, 217.0 ps after, hold 10.0 ps before, 10.0 ps after
   [INFO FLW-0998] no change: the repair found nothing to mend, so nothing was rerouted

.. list-table::
   :header-rows: 1

   * - figure
     - slice-13
     - slice-14
   * - setup slack at SS; hold slack at FF
     - +21.9 ps; +7.9 ps
     - +17.8 ps; +9.5 ps
   * - setup slack in the shift mode at SS
     - not timed on ``scan_en``
     - +4.46 ns
   * - clock latency (mean at the port registers) and port skew, SS
     - 161 ps, 13.4 ps
     - 166 ps, 37.0 ps (limit 45.5 ps)
   * - power on the workload (estimate, macros on a typical view)
     - 23.55 mW
     - 23.50 mW (15.56 mW of it the macros)
   * - IR drop, VDD and VSS
     - 0.86%, 0.90%
     - 0.31%, 0.38%
   * - placed cells (120 of them spare); utilization
     - 11,734; 55.2%
     - 11,965; 55.5%
   * - router violations; judged DRC markers
     - 0; 0
     - 0; 0

The port skew grew because the register ``lanes[2].lane_unit.acc[18]`` is
clocked 37 ps after the mean. It stays within the limit, and the clock
arrival that integration uses is the mean.

Timing through the register file rests on its typical-only view with a
10% derate, so the slice's slack and power are estimates.

Paths
-----

The slice's worst paths, from flat timing of the engine on the same layout
(``make flat-timing``), are listed in engine-17. Inside a slice, the worst
setup path at SS (+3.7 ps flat, +17.8 ps in the slice's own sign-off) runs
from ``ctrl.last_4`` through an AO32 and AO331 select and a chain of seven
FAx1 full adders to ``lanes[0].lane_unit.sum[31]``. Its capture clock
arrives 68 ps before its launch clock, and 35 ps of that comes back as
clock reconvergence pessimism. The worst hold path at FF (+9.5 ps flat) is
a scan hop from ``lanes[4].lane_unit.acc[0]`` straight to the SI pin of
``lanes[5].lane_unit.dot[12]``. For more setup margin, the slice's repair
would be given a setup margin of its own (it has none today), or the
``ctrl.last_4`` register a later clock, since the path loses most to the
skew against it.

Cells added by the layout
-------------------------

``make cell-classes`` on the final database against the synthesized
netlist (9,958 cells, 44 removed):

.. list-table::
   :header-rows: 1

   * - class
     - cells
   * - hold buffers
     - 997
   * - setup repair rebuffers
     - 428
   * - port buffers
     - 393
   * - spare cells
     - 120
   * - clock tree buffers, the eight store clock buffers included
     - 103
   * - scan port buffers
     - 8
   * - design repair, slew and load
     - 2

Most hold buffers sit on the lanes' adder inputs, the register file's pins
and the scan inputs. 123 of the rebuffers are on ``scan_en``, which the
flow's constraints time within one core period. No class points to a
floorplan cause.

DRC
---

The deck ran on 36 of 81 windows in this run. Seven more draws
(``signoff run signoff/slice.toml --only drc --seed N --out build/drc/slice-seedN``
for N = 2 to 8) passed on the same GDS, and ``scripts/drc_windows.py``
counts 62 of the 81 windows drawn in the eight draws together. The draws
overlap heavily, so 19 windows were never drawn.
