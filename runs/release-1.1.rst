release-1.1: clean sign-off of both releases and release run of 651551a
========================================================================

Release 1.1 is commit ``651551a``. A fresh clone of it, with an empty build
folder and an empty HOME, ran ``make signoff`` to the end (87 minutes): it
rebuilt release 1.0 and signed off the slice and the engine as before,
built the change on the engine just built, signed it off (engine_eco-02)
and ran the project's figures of both releases. ``signoff run
signoff/engine_eco.toml --release`` then passed (33 minutes), and ``make
handoff`` built the hand-off of both releases (1 minute). Every step ended
with exit status 0, and the working tree stayed clean.

Release run
-----------

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 231 s
   PASS  frozen       17 of 17 items passed, 272 s
   PASS  rtl          6 of 6 items passed, 423 s
   PASS  lvs          7 of 7 items passed, 640 s
   PASS  mutants      2 of 2 items passed, 1159 s
   PASS  drc          3 of 3 items passed, 1981 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        12 of 12 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_tile_cycles=69691 synth_cells=20195 die_area_um2=82012 core_area_um2=82012 cell_area_um2=6064 wire_length_um=4.4422e+05 power_mw=197.74 period_ns=0.909 setup_slack_ns=0.041143 hold_slack_ns=0.004269
   SIGNOFF PASS engine_eco: 31 passed; not applicable: lock, antenna, faults

Lock is not applicable in a clone without the locked originals beside it;
CI and the working copy compare the limits with them and pass. Antenna is
not applicable because the kit has no antenna rules.

Frozen figures
--------------

.. list-table::
   :header-rows: 1

   * - figure
     - target
     - measured
   * - cells added, removed, resized, moved
     - 0
     - 0, 0, 0, 0
   * - nets rerouted
     - 73, the nets of the change's log
     - 73
   * - kept: base layers, ports, pins, pin order, outline, clock tree
     - unchanged
     - unchanged, the three used flops excepted from the clock tree
   * - held layers V4, M5 to M9 (wires, vias and fill)
     - unchanged
     - unchanged

Spare cells used and nets changed
---------------------------------

The change uses 41 spare cells of the top, all within 50 um of the register
block: 38 gates in groups 5, 6, 8, 9, 10, 24, 25, 26 and 41, and the flops
``spare_25_sdfh`` (byte flag), ``spare_26_sdfh`` and ``spare_8_sdfh`` (byte
lane bits 0 and 1), which take ``clknet_leaf_6_hclk`` and join chain 39
ahead of ``u_regs.hold_shift[31]``. The make rule keeps the full list, by
cell, group and function with every connection, in
``build/eco/engine/eco_cells.tsv``, and the 73 changed nets, 41 new and 32
of release 1.0, in ``build/eco/engine/nets.tsv``. Five of the 32 had wire on
M5 (``net2737``, ``net6837``, ``net7048``, ``net7188``, ``net7478``); that
wire stands as it was.

Worst paths through the changed logic
-------------------------------------

Flat, on sign-off's parasitics (``make eco-change-timing`` on the same
layout, engine_eco-01):

.. code-block:: text

   PATH func slow setup through the spare gates: 468.6 ps from hready to spare_25_sdfh/D
   PATH func fast hold through the spare gates: 25.8 ps from haddr[1] to spare_8_sdfh/D
   PATH func fast hold through the new flops' inputs: 11.1 ps from u_regs.hold_shift[37]$_DFF_P_/QN to spare_25_sdfh/SI
   PATH shift slow setup through the spare gates: 4218.6 ps from hready to spare_25_sdfh/D

The changed engine's own figures in the clean run: flat setup +3.7 ps at SS
and hold +4.3 ps at FF in the functional mode (the same paths as release
1.0's), insertion 494.7 ps and skew 58.9 ps at SS, 28,066 scan-enable pins
timed, scan shift through 40 chains of 27,366 flops with chain 39 at 288,
four-state simulation of the patched RTL and of the final netlists passed.

Checksums (sha256)
------------------

.. list-table::
   :header-rows: 1

   * - file
     - sha256
   * - start: engine ``final.def`` of the clean run
     - ``f73338dd33a1de8cff16d58e3c5ac8b712f17eead7bc30db532a4ac118cf169b``
   * - release 1.0's engine ``final.def``
     - ``f73338dd33a1de8cff16d58e3c5ac8b712f17eead7bc30db532a4ac118cf169b``
   * - release 1.1 engine ``final.def``
     - ``fb801c7450110d195485f04ba57ce348e8e4abf0a52dab07a5764f1ead1e4b4c``
   * - release 1.1 engine ``final.gds``
     - ``e5854f3aff4ecba738d15f5b26b9012b4fbdd82fe61169f7e69a66f08607193e``
   * - release 1.1 engine ``final.v``
     - ``52e2eb50e51c34fa6bc0fcdd74e6cf3294ae45ba9c708126689dcf6286020120``

The slice's DEF and GDS are byte for byte release 1.0's. The change's DEF
and GDS are byte for byte those of engine_eco-01, built in another folder,
so its GDS, written without time stamps, repeats exactly. Release 1.0's
engine GDS differs from its release record only in time stamps, as before.

Hand-off
--------

``make handoff`` built ``build/handoff/engine_eco`` beside release 1.0's
folders, with a manifest naming release 1.1, the commit, a clean tree and
the PASS of engine_eco. The engine's views agreed with flat timing at every
stream and AHB-Lite port (1,025 figures within 10 ps at SS and FF). The
manifest describes the change's GDS as the layout flow's, while it is the
flow's merge written again without time stamps.

Cells left without work
-----------------------

A metal-only change removes no cell, so the gates that served only the old
word enables stay. The inverted word enable of each half now feeds only
the OAI21 token gates, and the buffers ``load_slew7196``, ``load_slew7336``
and ``load_slew7626``, which fed the muxes' A1 and B1 pins, drive only
their own wire, which keeps its M5 piece and, where that piece has two vias
down, closes a ring through it. They add leakage and a little load on the
word enables, and no function.

What was left out
-----------------

DRC ran on sampled windows, and LVS traces metal to the cells' pins, as in
release 1.0. ``make eco-change-timing`` is not part of ``make signoff``; its
paths come from engine_eco-01, whose layout is the same.
