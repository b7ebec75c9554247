engine-11: whole sign-off with the wider strips, and the drop at the bumps
==========================================================================

The engine of engine-11 (6 um strips beside the unit guides,
engine-07.rst), RTL 75f16b8, with the slice of slice-07, was run through
``signoff run signoff/engine.toml -j 8``.

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 248 s
   PASS  slack        36 of 36 items passed, 256 s
   PASS  crossings    7 of 7 items passed, 276 s
   PASS  lvs          7 of 7 items passed, 504 s
   PASS  gatesim      14 of 14 items passed, 777 s
   PASS  power        4 of 4 items passed, 950 s
   OPEN  ir           0 of 2 items passed, 951 s
   PASS  mutants      2 of 2 items passed, 1785 s
   PASS  drc          3 of 3 items passed, 2552 s
   FAIL  levels       0 of 1 items passed, 0 s
           fail lgu_slice: build/signoff/slice/report.json says FAIL
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL engine (not signed off): 27 passed; failed: levels, record; open: ir; not applicable: frozen, antenna, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - figure
     - engine-10
     - engine-11
   * - setup slack, func SS (ps)
     - +33.3
     - +46.6
   * - hold slack, func FF (ps)
     - +1.1
     - +4.6
   * - clock latency of the top's registers, SS (ps)
     - 448
     - 449
   * - clock skew of the top's registers (ps)
     - 30.4
     - 39.7
   * - port skew (ps)
     - 15.1
     - 20.4
   * - largest clock slew (ps)
     - 39.8
     - 33.1
   * - pins over a slew limit
     - 44
     - 0
   * - placed cells
     - 27,343
     - 38,345
   * - cell area (um2)
     - 5,144
     - 5,918
   * - power on the workload (mW)
     - 9.0
     - 9.6

Flat figures of the routed engine with the slice's netlist and its own
extracted parasitics (the project's clock tree and flat timing scripts):

.. code-block:: text

   FIGURE clock slow insertion_ps 505.3 skew_ps 43.0
   FIGURE clock fast insertion_ps 317.9 skew_ps 43.9
   FIGURE flat func slow setup wns_ps 16.7 tns_ps 0.0
   FIGURE flat func slow hold wns_ps 20.1 tns_ps 0.0
   FIGURE flat func fast hold wns_ps 4.6 tns_ps 0.0

The 27,148 clock sinks reach from 462 ps (``u_distributor`` at the west
end) to 505 ps (a store column of ``u_slice7``) at SS, inside the limits
of 600 ps and 100 ps.

Drop at the bumps
-----------------

The committed feed points were written from an earlier outline and some
lie off the present die, so the ir check stopped without a figure.
``scripts/bump_sources.tcl`` run on the routed DEF gives 250 points for
each rail on the present M9 straps. With those points, in a configuration
that differs from ``signoff/engine.toml`` only in the power file, the
drop misses the engine's 2% share:

.. code-block:: text

   fail drop/VDD: 2.1639 % (at most 2), 15.1 mV at clkbuf_leaf_3__11036_ (39.096, 91.53)
   fail drop/VSS: 2.5736 % (at most 2), 18 mV at clkbuf_leaf_3__11036_ (39.096, 91.8)

The worst cells stand at the west end of the spine, beside the south slice
row, where the register block and the distributor draw the most current
between M5 straps 10.8 um apart. A trial with the spine's M5 straps at
5.4 um, as in the slice, met the share on the same workload:

.. code-block:: text

   drop/VDD: 1.3377 % (at most 2), 9.36 mV at load_slew14161 (25.569, 91.53)
   drop/VSS: 1.7054 % (at most 2), 11.9 mV at clkbuf_5_3__f_clock_registers_0_net (39.987, 91.8)

engine-12 takes M5 at 5.4 um into the flow. It overflowed global routing
by one M4 track, so M4 now keeps 95% of its tracks. It routed with no
overflow and no violation, and a run of every layout, timing and logic
check and LVS (not DRC, bench, gate simulation or mutants, which were not
run for lack of time), with the rewritten feed points, passed all but the
pending row:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 262 s
   PASS  slack        36 of 36 items passed, 265 s
   PASS  routing      6 of 6 items passed, 361 s
   PASS  lvs          7 of 7 items passed, 378 s
   FAIL  ir           2 of 3 items passed, 596 s
           fail pending/*: nothing fails under the pending row engine:ir: remove the row
   PASS  clocks       16 of 16 items passed, 628 s

Its drop is 1.35% (VDD) and 1.67% (VSS), setup +32.7 ps at SS, hold
+5.0 ps at FF, clock latency of the top's registers 436 ps, skew 41.9 ps,
port skew 16.2 ps. The scan shift simulation passes (27,363 flops in 40
chains). DRC of its GDS has not been run.
