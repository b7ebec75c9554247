release-1.2: clean sign-off of release 1.2 (open, not released)
===============================================================

Commit d117f56 was cloned into an empty folder with an empty build folder
and an empty HOME, and ``make signoff`` ran there, then ``make handoff``.
Release 1.2 is not released: its slice's power goal is missed and with it
the engine's, both listed in ``signoff/pending``, so its sign-off is open
and a release run (``--release``, where nothing may be open) cannot pass.

``make signoff`` exited 0 after 5,363 s. It rebuilt releases 1.0 and 1.1,
laid out release 1.2, and ran every sign-off configuration and every own
figure:

.. code-block:: text

   SIGNOFF PASS slice: 28 passed
   SIGNOFF PASS engine: 30 passed
   SIGNOFF PASS engine_eco: 31 passed
           fail power_mw: 22.937 (at most 22.6) [open: ...]
   SIGNOFF OPEN slice_lp (not signed off): 27 passed; open: goals
           fail lgu_slice: build/signoff/slice_lp/report.json says OPEN [open: listed at the block's level]
           fail power_mw: 192.43 (at most 190) [open: ...]
   SIGNOFF OPEN engine_lp (not signed off): 28 passed; open: levels, goals
   PASS release checksums: 5 files equal their records

Every other check of release 1.2 passed at both levels, DRC on sampled
windows as in release 1.0. The own figures of all three releases passed:
flat timing, clock tree, targets, SLVT share, cell classes, four-state,
scan shift (40 chains, 27,366 flops, with release 1.2's chain list), release
1.1's worst paths through its change (setup +468.6 ps at SS, hold +11.1 ps
at FF, now from this run), release 1.2's scan hops, port-register arrival,
power and cured nets by class, and release 1.0's class figures.

The release runs were then made in the same folder, and both fail where
the sign-off is open, as the release bars allow nothing open:

.. code-block:: text

   signoff run signoff/slice_lp.toml --release
   SIGNOFF FAIL slice_lp (not signed off): 27 passed; failed: goals
   signoff run signoff/engine_lp.toml --release
   SIGNOFF FAIL engine_lp (not signed off): 28 passed; failed: levels, goals

``make handoff`` built every release's folder, release 1.2's with its
chain lists, and then stopped at the check of release 1.2's engine views
against flat timing: the slow view is 10.3 ps off at ``res_data[6]``, whose
port buffer is the only LVT one of the bus, past the check's 10 ps; the
fast view passes. Release 1.1's manifest now names its GDS as the flow's
merge written again without time stamps.

Targets
-------

.. list-table::
   :header-rows: 1

   * - target
     - goal
     - release 1.0
     - release 1.2
   * - slice power on the workload
     - <= 22.6 mW
     - 23.498 mW
     - 22.937 mW, open
   * - slice cell area
     - <= 1,905 um2
     - 1,904.4 um2
     - 1,810.9 um2
   * - engine power on the workload
     - <= 190.0 mW
     - 197.73 mW
     - 192.43 mW, open
   * - top's power
     - <= 9.0 mW
     - 9.750 mW
     - 8.933 mW
   * - top's cell area
     - <= 5,500 um2
     - 6,064.0 um2
     - 5,471.7 um2
   * - top's placed cells without spares
     - <= 30,000
     - 39,715
     - 29,843
   * - setup at SS, hold at FF (sign-off, slice; engine)
     - >= 0
     - +17.8, +9.5 ps; +41.1, +4.2 ps
     - +37.7, +10.4 ps; +52.1, +9.7 ps
   * - flat setup at SS and hold at FF, func; shift
     - >= 0
     - +3.7, +4.3 ps; +545.7, +4.3 ps
     - +18.3, +8.4 ps; +430.1, +8.4 ps
   * - clock insertion and skew, flat, SS; FF
     - <= 600, <= 100 ps
     - 494.7, 58.9 ps; 293.8, 33.1 ps
     - 486.1, 69.7 ps; 298.4, 44.1 ps
   * - mean clk arrival at the port registers, SS, TT, FF
     - within 10 ps
     - 426, 318, 257 ps
     - 416.2, 309.9, 250.0 ps
   * - mean hclk arrival at the port registers, SS, TT, FF
     - within 25 ps
     - 130, 90, 68 ps
     - 111.0, 75.8, 56.3 ps
   * - SLVT share of the engine's cells
     - <= 32%
     - 7.7%
     - 7.3%
   * - IR drop
     - <= 2% (engine)
     - 1.11%
     - 1.08%

The port-register figures are OpenROAD's extraction; sign-off's own mean
clk arrival over all registers is 418.0, 310.9 and 250.9 ps.

Cured nets, cell classes and power by class before and after are in
``runs/classes-1.0.rst``, ``runs/slice_lp-01.rst`` and
``runs/engine_lp-01.rst``, whose figures this run repeated exactly. Hold
buffers on scan inputs fell from 3,524 to 164 in the top and from 203 to
13 in the slice.

Checksums (sha256)
------------------

.. list-table::
   :header-rows: 1

   * - file
     - sha256
   * - release 1.0 slice ``final.def``
     - ``13fb5d092d5f6c5314c5540ed54a76cc21da672e1134fa1c8e3e9585a5dea326``
   * - release 1.0 slice ``final.gds``
     - ``eae74cbd5f14c7482e1cd52c8ab51e9dd9fb8329bbc503f873277c09f9a649d0``
   * - release 1.0 engine ``final.def``
     - ``f73338dd33a1de8cff16d58e3c5ac8b712f17eead7bc30db532a4ac118cf169b``
   * - release 1.1 engine ``final.def``
     - ``fb801c7450110d195485f04ba57ce348e8e4abf0a52dab07a5764f1ead1e4b4c``
   * - release 1.1 engine ``final.gds``
     - ``e5854f3aff4ecba738d15f5b26b9012b4fbdd82fe61169f7e69a66f08607193e``
   * - release 1.2 slice ``final.def``
     - ``bac8697189678730554e86f4fb35aa3652cbcd0b0fe99f09672032d11ac18a96``
   * - release 1.2 engine ``final.def``
     - ``765ee1ae4665480d3d7b2e4c196036988c79e1e7aa0c2a3ccf59a8fc3a7be849``

Release 1.2's DEFs equal those of the working build of slice_lp-01 and
engine_lp-01. Its GDS files carry the flow's time stamps.
