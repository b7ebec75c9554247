engine_eco-01: release 1.1's change on release 1.0's engine
=============================================================

The change was built on the engine of the release 1.0 runs, whose DEF has
the checksum of the release record, and signed off with
``signoff/engine_eco.toml`` (``--record``, 34 minutes).

.. code-block:: text

   start build/engine/final.def: f73338dd...f169b, release 1.0: f73338dd...f169b
   [INFO FLW-0979] the word enables of both halves reach only the 40 table muxes, which also feed the read path
   [INFO FLW-0982] 9 spare groups within 50 um: 25 8 24 26 9 41 6 10 5
   [INFO FLW-0983] 38 spare gates and 3 spare flops used; 73 nets changed, 5 of them with held wire
   [INFO FLW-0989] 17 temporary pins join held pieces of the changed nets
   [INFO FLW-0986] 11685 nets held as special wire with 229207 shapes
   [INFO FLW-0990] detailed route call 1 leaves 0 violations
   32 nets replaced, 41 added, 42839 nets
   ECO hold slack at fast through the new flops' D and scan inputs: 11.1 ps
   ECO slew and capacitance violations: 0

   PASS  frozen       17 of 17 items passed, 335 s
   PASS  rtl          6 of 6 items passed, 526 s
   PASS  drc          3 of 3 items passed, 2023 s
   PASS  goals        12 of 12 items passed, 0 s
   SIGNOFF PASS engine_eco: 31 passed; not applicable: antenna, faults, record

Frozen figures: 0 cells added, removed, resized or moved, 73 nets rerouted.
The M5 wire length is 67,560.752 um before and after, and the total grows
by 2,483.5 um of M2 to M4.

How the route was reached
-------------------------

Four routes of the change came before this one, each judged on the router's
markers and the timing step:

* Byte select on A3 and the word enable on B1 of each mux, with the nets
  that had held wire cut back to their kept pins. A held wire of the old
  B1 net ran over B1 of ``_23782_``, so the router found no way in for the new
  enable.
* The same, with every changed net routed anew and its held wire joined
  through temporary pins. One short was left at ``_23627_``, where four of
  the AO32's five pins then carried changed nets and only one M2 track
  crosses B1; moving the select to A2 moved the short. Each token's enable
  on A1 and B1 instead keeps the muxes' release 1.0 access, and routed
  clean.
* The spares taken nearest first, regardless of what they drive: the
  token nets crossed the whole west end and 15 pins missed the 320 ps
  slew limit, up to 527 ps. Placing each token's gates by its muxes, the
  decode and flops in the next groups, and spare buffers on the flops'
  outputs left none.
* The lane flops straight from their input buffers missed hold by 12.2 ps
  at FF; one spare buffer ahead of each gives +25.8 ps.

The router's first two seeds left two end-of-line markers between a held
via of ``net7188`` and a fixed neighbour on M4; the third routes clean and
is the one the make rule uses.

.. list-table::
   :header-rows: 1

   * - figure
     - engine-18 (release 1.0)
     - engine_eco-01
   * - setup at SS, func / shift
     - +41.1 / +554.3 ps
     - +41.1 / +553.6 ps
   * - hold at FF, func / shift
     - +4.2 / +4.2 ps
     - +4.3 / +4.3 ps
   * - port skew at SS
     - 23.0 ps
     - 22.6 ps
   * - static IR drop, VDD
     - 1.11%
     - 1.11%
   * - power on the workload
     - 197.7 mW
     - 197.7 mW
   * - coverage, mutants
     - 100%, 29 of 30 and 20 of 20
     - 100%, 29 of 30 and 20 of 20

Worst paths through the change, flat on sign-off's parasitics
(``make eco-change-timing``): setup +468.6 ps at SS from ``hready`` to the
byte flag, hold +25.8 ps at FF from ``haddr[1]`` to a lane flop and +11.1 ps
on the scan hop from ``u_regs.hold_shift[37]`` into the byte flag. Figures
rest on the slice's views in sign-off and are estimates in the same way as
release 1.0's.
