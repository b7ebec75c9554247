engine_hst-01: the mended register block on release 1.3's top
==============================================================

The first layout of release 1.6's top: release 1.3's engine flow,
floorplan, settings and slice views at 0.833 ns, with the register block of
``st/rtl.patch``. The slice is release 1.3's and was rebuilt with the same
bytes as its record (``final.def`` 5c06eb0a...). Built at six threads.

The post-route ECO, on the layout tool's extraction as in release 1.3:

.. code-block:: text

   [INFO FLW-0997] slow corner: setup 1.0 ps before, 0.8 ps after, hold 12.4 ps before, 13.7 ps after
   [INFO FLW-0997] fast corner: setup 134.2 ps before, 134.2 ps after, hold 3.7 ps before, 4.8 ps after
   [INFO FLW-0998] 22 cells inserted, 94 resized, 0 removed, 266 nets rerouted, 0 router violations after

``slice_hs`` passed sign-off on the rebuilt slice (29 checks, release 1.3's
figures). Flat timing on the open extractor's wires of the engine and
sign-off's of the slice read +10.8 ps setup at SS and +2.5 ps hold at FF.
Sign-off of ``engine_hst`` failed slack, and the run was stopped there:

.. code-block:: text

   FAIL  slack        34 of 36 items passed
         fail hold/func/FF: -0.001553 ns (at least 0), wgt_data[4] to u_distributor.u_wgt_buffer.entry[1].value[4]$_SDFF_PP0_/D; 4 of 17508 endpoints miss, by 0.003637 ns in all

Setup at SS was +6.8 ps, from ``wgt_valid`` to the clock gate of the weight
buffer's entry 3. The hold miss is release 1.3's thin hold on the same ends
(R13-2), whose cause engine_sp-02 found: the layout tool's extraction reads
the far end of the clock trunk early, and the ECO held the nets that the
hold buffers of these ends need. The ECO read +4.8 ps where sign-off read
-1.6 ps.

Fix (engine_hst-02), in ``flow/engine_hst/config.mk``: the ECO judges on
the open extractor's wires (``ECO_EXTRACTION = rcx``), global routing and
the ECO use release 1.4's hook, which leaves every net into a register data
pin free, and hold is repaired to 10 ps, as in release 1.5.
