release-1.0: clean sign-off and release of f3dc263
==================================================

Release 1.0 is commit ``f3dc263``. A fresh clone of it, with an empty build
folder and an empty HOME, ran ``make signoff`` to the end (slice-15 and
engine-18, 47 minutes), then ``signoff run signoff/slice.toml --release``
and ``signoff run signoff/engine.toml --release`` (11 and 30 minutes), then
``make handoff`` (1 minute). Every step ended with exit status 0, and the
working tree stayed clean.

Release runs
------------

.. code-block:: text

   PASS  record       15 of 15 items passed, 0 s
   figures: bench_tile_cycles=69691 synth_cells=9958 die_area_um2=7228.9 core_area_um2=6866.3 cell_area_um2=1904.4 wire_length_um=80866 power_mw=23.498 period_ns=0.909 setup_slack_ns=0.017809 hold_slack_ns=0.009455 timed_endpoints=15005 exceptions=1 excepted_endpoints=0
   SIGNOFF PASS slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

.. code-block:: text

   PASS  rebuilt      2 of 2 items passed, 0 s
   PASS  lvs          7 of 7 items passed, 613 s
   PASS  ir           2 of 2 items passed, 823 s
   PASS  mutants      2 of 2 items passed, 923 s
   PASS  drc          3 of 3 items passed, 1789 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_tile_cycles=69691 synth_cells=20172 die_area_um2=82012 core_area_um2=82012 cell_area_um2=6064 wire_length_um=4.4174e+05 power_mw=197.73 period_ns=0.909 setup_slack_ns=0.041143 hold_slack_ns=0.004247 timed_endpoints=44154 exceptions=21 excepted_endpoints=25933 max_delays_ns=10.909 multicycles=21
   SIGNOFF PASS engine: 30 passed; not applicable: lock, frozen, antenna, faults

Lock is not applicable in a clone without the locked originals beside it;
CI and the working copy compare the limits with them and pass. Antenna is
not applicable because the kit has no antenna rules.

Layout checksums (sha256)
-------------------------

.. list-table::
   :header-rows: 1

   * - file
     - sha256
   * - slice ``final.def``
     - ``13fb5d092d5f6c5314c5540ed54a76cc21da672e1134fa1c8e3e9585a5dea326``
   * - slice ``final.gds``
     - ``eae74cbd5f14c7482e1cd52c8ab51e9dd9fb8329bbc503f873277c09f9a649d0``
   * - engine ``final.def``
     - ``f73338dd33a1de8cff16d58e3c5ac8b712f17eead7bc30db532a4ac118cf169b``
   * - engine ``final.gds``
     - ``5c053030f14f8ae73ed62d7ebffd0d469b16a6cbb9c4a77e4e91eb792ffa0dfb``

Both DEFs and the slice's GDS are byte for byte those of slice-14 and
engine-17. The engine's GDS differs from engine-17's in 1,812 bytes of the
time stamps in its structure headers, with the same length and geometry,
because it is written with time stamps.

Hand-off
--------

``make handoff`` built ``build/handoff/slice`` and ``build/handoff/engine``
from the same databases. Each manifest names the commit, says the working
tree was clean, and names a sign-off run that says PASS. The engine's views
agree with flat timing at every stream and AHB-Lite port:

.. code-block:: text

   PASS check_views: 1025 port figures within 10.0 ps at slow
   PASS check_views: 1025 port figures within 10.0 ps at fast

The largest difference is the result stream's clock-to-output, 6.6 ps early
in the view at SS (``res_data[9]``).

What was left out
-----------------

DRC ran on sampled windows; further draws on the same layouts are counted
in the README. LVS traces metal to the cells' pins, since the kit has no
LVS deck.
