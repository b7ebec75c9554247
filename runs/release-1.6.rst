Release 1.6
===========

Release 1.6 is release 1.3, the 1.2 GHz speed grade of the register-file
engine, with the register block's status mended as in release 1.5
(``runs/release-1.5.rst`` gives the faults, the mend and the tests). It is
at commit 197d5d8, which also holds release 1.5. The slice is release
1.3's (``slice_hs``, unchanged bytes) and the engine's top is laid out
again as ``engine_hst`` (engine_hst-02). The figure scripts' target check
for this engine was corrected after 197d5d8 to read its own slice's
abstract.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - what
     - result
   * - slice_hs
     - sign-off of the rebuilt slice
     - SIGNOFF PASS, 29 checks, figures equal to release 1.3's
   * - engine_hst-01
     - first layout with release 1.3's ECO
     - slack failed: hold at FF -1.6 ps on the weight port; stopped
   * - engine_hst-02
     - ECO on the open extractor's wires, hold to 10 ps, ``--record``
     - SIGNOFF PASS, 30 checks; every own figure passes
   * - engine_hst ``--release``
     - the release bars, on the files of commit 197d5d8
     - SIGNOFF PASS, 31 checks, the record within its bounds

Goals
-----

.. list-table::
   :header-rows: 1

   * - goal
     - limit
     - release 1.3
     - release 1.6
   * - ``clk`` period
     - <= 0.8334 ns
     - 0.833 ns
     - 0.833 ns
   * - setup at SS, hold at FF, func, sign-off
     - >= 0
     - +17.2 / +2.4 ps
     - +8.3 / +4.9 ps
   * - setup at SS, hold at FF, shift, sign-off
     - >= 0
     - +424.0 / +2.4 ps
     - +429.2 / +4.9 ps
   * - flat timing, SS setup and FF hold, func; shift
     - >= 0
     - +18.9 / +2.7 ps; +424.1 / +2.7 ps
     - +10.7 / +8.4 ps; +427.3 / +8.4 ps
   * - tile time on the workload, 69,691 cycles
     - recorded
     - 58,053 ns
     - 58,053 ns
   * - engine power on the workload
     - <= 203.0 mW
     - 198.93 mW
     - 198.93 mW
   * - top cell area
     - <= 6,064 um2
     - 5,482.6 um2
     - 5,459.5 um2
   * - clock insertion, skew (flat, SS)
     - <= 600, <= 100 ps
     - 468.3, 34.3 ps
     - 468.7, 31.2 ps
   * - SLVT share of the engine's cells
     - <= 32%
     - 9.1%
     - 9.5%

Sign-off figures are engine_hst-02's ``--record`` run, the others ``make
hst-figures`` on it (``runs/engine_hst-02.rst``). Outline, pins and pin
order are release 1.0's, and the edge pin tables equal ``doc/pins``. The
scan chains are release 1.3's but for chain 39, which holds 290 flops
instead of 288.

Checksums (sha256)
------------------

.. list-table::
   :header-rows: 1

   * - file
     - sha256
   * - release 1.6 engine ``final.def``
     - ``b3207f7cea3f4ca92065e631e7f56af14896d496646d8ce5ea2019411606d8da``
   * - release 1.6 engine ``final.gds``
     - ``dea78dcf136d523d4893787d1b865d31ec72a2c83032e41b94e1a328757aa112``
   * - release 1.6 engine ``final.odb``
     - ``7fdd3a85812ec5c54c96d5fff03cb38d391053bd52fa310617400e8724d00312``

The engine's GDS is written again without time stamps. The slice's files
are release 1.3's, whose DEF checksum stands in its record. A fresh clone
with an empty build folder rebuilt the slice and the engine with the same
bytes. ``make signoff`` of all seven releases from a clean folder was not
run for this release.
