Release 1.5
===========

Release 1.5 is release 1.4 with the register block's status mended, at
commit 197d5d8, which also holds release 1.6. Its layout comes from the
files of commit ee377ce, which later commits leave unchanged for it, and
its model patch from commit 386c587. The slice is release 1.4's
(``slice_sp``, unchanged bytes) and the engine's top is laid out again as
``engine_st`` (engine_st-02).

The faults
----------

Releases 1.0 to 1.4 count runs in the register block: an accepted START
raises the count and any change of the core's run toggle lowers it. A
fabric reset clears the count while the core goes on with its run, so that
run's end lowers the count of a START accepted after the reset, and BUSY
reads 0 while the later run still runs. A core reset in that run then
finds the count at 0 and leaves ABORTED at 0. The core reset also clears
both toggles at the edge that raises the reset flag, and the register
block found toggle changes at the synchronizer output, so where the
toggles' synchronizers resolved one hclk edge before the flag's, the reset
was counted as a run end and a tile end.

The mend
--------

BUSY is the request or ``owned``, a flag for the one run that the core took
on this block's own request. Its end is the next change of the run toggle,
whose expected value is read one cycle after the acknowledge. A run that
was running or already taken when ``hresetn`` fell is never owned. Toggle
changes are found one register after the synchronizer, so the flag is
always seen first (``doc/plan.rst``, "Handshake logic"). TILES_DONE and
BUSY's fall now show in STATUS 5 hclk cycles after the core event instead
of 4 (``doc/interface.rst``).

Tests that fail on release 1.4
------------------------------

``make st-status-cases`` runs the new unit bench and the two new engine
cases on release 1.4's copy, with release 1.4's model:

.. code-block:: text

   FAIL toggles before the flag: read 3 of STATUS in the reset gave 00020000
   FAIL ack before the end of the run before hresetn: read 17 of STATUS before the second run ended gave 00010006
   FAIL end of the run before hresetn before ack: read 16 of STATUS before the second run ended gave 00010006
   ERROR 5707.5 ns cycle 6278: BUSY in read 961 after the START behind hresetn: read 00010006, expected 00000001 under mask 00000001
   ERROR 5910.0 ns cycle 6501: ABORTED after a core reset in the run behind hresetn: read 00010000, expected 00000100 under mask 00000307
   PASS the status cases fail on release 1.4 as expected

On release 1.5's copy the unit bench passes and the engine bench passes
its fourteen runs (``make st-benches``).

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - what
     - result
   * - slice_sp
     - sign-off of the rebuilt slice
     - SIGNOFF PASS, 29 checks, figures equal to release 1.4's
   * - engine_st-01
     - first layout, ``--record``
     - SIGNOFF PASS, 30 checks; flat hold at FF -0.0 ps
   * - engine_st-02
     - hold repaired to 10 ps, ``--record``
     - SIGNOFF PASS, 30 checks; every own figure passes
   * - engine_st ``--release``
     - the release bars, on the files of commit 197d5d8
     - SIGNOFF PASS, 31 checks, the record within its bounds

The release run's verdicts, in the order sign-off printed them:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      2 of 2 items passed, 0 s
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 36 s
   PASS  size         2 of 2 items passed, 52 s
   PASS  structure    7 of 7 items passed, 58 s
   PASS  design       14 of 14 items passed, 71 s
   PASS  equiv        6 of 6 items passed, 96 s
   PASS  grid         7 of 7 items passed, 198 s
   PASS  coverage     3 of 3 items passed, 292 s
   PASS  crossings    9 of 9 items passed, 331 s
   PASS  parasitics   3 of 3 items passed, 344 s
   PASS  electrical   13 of 13 items passed, 346 s
   PASS  slack        36 of 36 items passed, 352 s
   PASS  corners      11 of 11 items passed, 359 s
   PASS  macros       7 of 7 items passed, 434 s
   PASS  routing      6 of 6 items passed, 556 s
   PASS  lvs          7 of 7 items passed, 629 s
   PASS  rtl          6 of 6 items passed, 706 s
   PASS  bench        16 of 16 items passed, 788 s
   PASS  power        4 of 4 items passed, 791 s
   PASS  clocks       16 of 16 items passed, 964 s
   PASS  constrained  19 of 19 items passed, 964 s
   PASS  exceptions   3 of 3 items passed, 964 s
   PASS  sdc          21 of 21 items passed, 965 s
   PASS  gatesim      24 of 24 items passed, 1098 s
   PASS  ir           2 of 2 items passed, 1129 s
   PASS  mutants      2 of 2 items passed, 2041 s
   PASS  drc          3 of 3 items passed, 3063 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        9 of 9 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS engine_st: 31 passed; not applicable: frozen, antenna, faults

Goals
-----

.. list-table::
   :header-rows: 1

   * - goal
     - limit
     - release 1.4
     - release 1.5
   * - setup at SS, hold at FF, func, sign-off
     - >= 0
     - +38.6 / +5.4 ps
     - +13.2 / +9.3 ps
   * - setup at SS, hold at FF, shift, sign-off
     - >= 0
     - +487.8 / +5.4 ps
     - +493.8 / +9.3 ps
   * - flat timing, SS setup and FF hold, func; shift
     - >= 0
     - +32.8 / +3.1 ps; +487.5 / +3.1 ps
     - +8.6 / +5.6 ps; +485.5 / +5.6 ps
   * - engine power on the workload
     - <= 198.0 mW
     - 184.32 mW
     - 184.33 mW
   * - top power, engine less eight slices
     - <= 11.0 mW
     - 9.135 mW
     - 9.143 mW
   * - top cell area
     - <= 6,064 um2
     - 5,373.3 um2
     - 5,426.3 um2
   * - die area
     - the frozen outline
     - 108,336 um2
     - 108,336 um2
   * - cycles of a tile on the bench
     - <= 70,136
     - 69,691
     - 69,691
   * - clock insertion, skew (flat, SS)
     - <= 600, <= 100 ps
     - 507.6, 70.1 ps
     - 503.8, 70.0 ps
   * - SLVT share of the engine's cells
     - <= 32%
     - 4.1%
     - 4.0%

The slice's figures are release 1.4's. Pins, pin order and outline are
release 1.4's, and the edge pin tables are equal (``doc/pins/engine_st``).
The scan chains are release 1.4's but for chain 39, the register block's,
which holds 290 flops instead of 288.

Checksums (sha256)
------------------

.. list-table::
   :header-rows: 1

   * - file
     - sha256
   * - release 1.5 engine ``final.def``
     - ``2e5a97d447200985853b8f601e52cb5548f6f5d4c015acab5c9a0ad9ba853789``
   * - release 1.5 engine ``final.gds``
     - ``8a1f40a839b95b3774895006df7a2b3ee7cc02596116479469d4e6aa5acbe3e8``
   * - release 1.5 engine ``final.odb``
     - ``77cccac1a5d6d1c959b24896daf7cb081e75f187edf043e03fdae1519b25f117``

The slice's files are release 1.4's, whose checksums stand in its record.
A fresh clone with an empty build folder rebuilt all four with the same
bytes. ``make signoff`` of all seven releases from a clean folder was not
run for this release.
