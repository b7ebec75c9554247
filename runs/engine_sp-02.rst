engine_sp-02: hold at the weight port closed
=============================================

engine_sp-01 left nine ``wgt_data`` ends into the weight buffer below the
flow's 5 ps hold margin at FF. Four readings of the worst of them
(``wgt_data[207]`` into ``entry[0].value[207]``) disagreed:

.. list-table::
   :header-rows: 1

   * - reading
     - parasitics
     - hold at FF
   * - the post-route ECO, both corners in one session
     - the layout tool's extraction
     - +2.6 ps
   * - flat timing of the routed engine
     - the layout tool's extraction of both levels
     - +4.7 ps
   * - sign-off
     - sign-off's extraction
     - -2.5 ps
   * - flat timing of the routed engine
     - sign-off's extraction of both levels
     - -4.2 ps

Cause
-----

The path was read stage by stage in one timer, at FF with one corner
loaded, once with the ECO's parasitics and once with sign-off's. The port's
drive, its wire (4.1 fF against 4.2), the port buffer, the shared ``AND2x6``
and the data pin's wire agree within 0.7 ps, and the data arrives 43.9 and
43.7 ps after the launch reference. The difference lies in the clock:

.. code-block:: text

                                        layout tool's    sign-off's
   clock_trunk_2 to clock_branch_west/A     13.8 ps        33.1 ps    (wire)
   clock_trunk_2_net                        61.4 fF        38.5 fF    (ground 47.7 / 24.8 fF, coupling 13.7 / 13.7 fF)
                                           964 ohm       3,353 ohm
   launch reference (mean arrival)        233.6 ps       256.1 ps
   capture, entry[0].value[207]/CLK       260.8 ps       291.4 ps
   capture less reference                  27.2 ps        35.3 ps
   slack                                   +5.1 ps        -2.9 ps

The input delay counts from the registers' mean clock arrival, and the
weight buffer is clocked from the far end of the west branch through its
own clock gates, 27 to 35 ps after the mean. The layout tool's extraction
gives the wide trunk wires on M6 and M7 about a third of the resistance
and twice the ground capacitance that the open extractor gives with the
same rules file, and it gives the vias none. The far branch therefore came
8 ps early against the mean in every reading that the flow made. The open
extractor run on a DEF of the same layout, with the kit's via resistances
(17.2 ohm on V1 to V3, 11.8 on V4 and V5, 8.2 on V6 and V7), reproduces
sign-off's reading.

The ECO also could not act on what it saw. It holds every net on a path
with less than 150 ps of setup slack (the rule that release 1.3 added for
``ro_ready[0]``) and left only the net into each path's own end free. The
net ``_16210_`` from the ``AND2x6`` feeds entries 0 and 1 directly and the
hold buffers of entries 2 and 3, so it lay inside those paths and was held,
and so were the port net and the port buffer's output. ``repair_timing
-hold`` found 8 ends below the margin, inserted 4 buffers elsewhere, left
the worst at +2.57 ps and reported RSZ-0064.

Release 1.3's engine has the same two faults on the same ends. Its ECO
read +3.2 ps and reported RSZ-0064, and its own extraction reads the worst
weight-port path +5.0 ps with one corner loaded where sign-off's reads
+2.4 ps, which is R13-2.

Fix
---

* With ``ECO_EXTRACTION = rcx`` (set in ``flow/engine_sp/config.mk``), the
  ECO writes a DEF of its database, extracts it with the open extractor and
  the via resistances of the platform's ``setRC.tcl``
  (``flow/common/extract_rcx.tcl``), and reads the result for both corners,
  before its repair and after it. Other levels keep their extraction.
* ``flow/engine_sp/global_route.tcl`` holds the same near-critical nets,
  but leaves free every net that drives a register's data pin (1,821 nets
  held, 14,907 free).
* The uncertainty, derates, port budgets (minimum input delay 0) and the
  set of exceptions are unchanged, and so is the 5 ps margin.

The whole engine was laid out again from the floorplan, since the level's
settings file changed. The slice's
layout is unchanged (DEF SHA-256 ``3f24a93b...``).

Result
------

.. code-block:: text

   [INFO FLW-0981] 1821 nets on paths with less than 150 ps of setup slack held in the ECO, 14907 nets into register data pins left free
   [INFO RSZ-0046] Found 184 endpoints with hold violations.
           0 |       0 |       0 |            0 |    +0.0% |  -3.146 | -14.339 | u_distributor.u_wgt_buffer.entry\[3\].value\[252\]$_SDFF_PP0_/D
       final |       1 |     114 |            0 |    +0.0% |   5.019 |   0.000 | u_distributor.u_wgt_buffer.entry\[0\].value\[65\]$_SDFF_PP0_/D
   [INFO FLW-0997] fast corner: setup 178.9 ps before, 178.9 ps after, hold -3.1 ps before, 4.9 ps after
   [INFO FLW-0998] 116 cells inserted, 3 resized, 0 removed, 216 nets rerouted, 0 router violations after

The ECO's parasitics after the repair and sign-off's give the same slack,
to four decimals in ps, on the three worst weight-port ends and on ``entry[0].value[207]``
(+4.0464 and +12.0700 ps in the layout tool's timer).

.. list-table::
   :header-rows: 1

   * - reading of the worst weight-port path at FF
     - before
     - after
   * - the post-route ECO (its worst end)
     - +2.6 ps
     - +4.9 ps
   * - flat, the layout tool's extraction
     - +4.7 ps
     - +14.4 ps (``entry[2].value[117]``)
   * - sign-off, func and shift
     - -2.5 ps
     - +5.4 ps (``wgt_data[16]`` into ``entry[1].value[16]``)
   * - flat, sign-off's extraction, func and shift
     - -4.2 ps
     - +3.1 ps (the same path)

Sign-off of engine_sp with ``--record`` gave SIGNOFF PASS (30 passed).
Setup at SS is +38.6 ps, hold at FF +5.4 ps, power 184.33 mW and the top's
cell area 5,373.3 um2 (+7.9 um2 for the hold buffers). The layout tool's
own extraction now reads the weight port 9 ps better than sign-off, and
nothing in the flow judges by it after routing.

Not checked: the other levels' ECOs still judge on the layout tool's
extraction, and how far it differs from sign-off's on their nets was not
measured. Their released layouts are not changed.
