engine_st-01: the mended register block on release 1.4's top
============================================================

The first layout of release 1.5's top: release 1.4's engine flow, floorplan,
settings and slice views, with the register block of ``st/rtl.patch``.
The slice is release 1.4's and was rebuilt with the same bytes as its
record (``final.def`` 3f24a93b..., ``final.odb`` 82bba874...). Built at six
threads, with the flow's hold margin of 5 ps.

Synthesis gives 20,192 cells (release 1.4: 20,216 in sign-off's count), and
the register block gains two registers. The post-route ECO, judged on the
open extractor's wires, read:

.. code-block:: text

   [INFO FLW-0997] slow corner: setup 36.4 ps before, 36.4 ps after, hold 18.6 ps before, 18.6 ps after
   [INFO FLW-0997] fast corner: setup 184.3 ps before, 184.3 ps after, hold -1.9 ps before, 4.9 ps after
   [INFO FLW-0998] 111 cells inserted, 0 resized, 0 removed, 202 nets rerouted, 0 router violations after

Sign-off
--------

``signoff run signoff/engine_st.toml --record`` gave SIGNOFF PASS with 30
checks, after ``slice_sp`` passed with 29 on the rebuilt slice.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4 (engine_sp)
     - engine_st-01
   * - setup at SS, hold at FF, func
     - +38.6 / +5.4 ps
     - +37.4 / +3.9 ps
   * - power on the workload
     - 184.321 mW
     - 184.313 mW
   * - top cell area
     - 5,373.3 um2
     - 5,372.5 um2
   * - tile cycles on the bench
     - 69,691
     - 69,691

The bench ran its twelve runs with the two status cases inside
``+test=fabric_resets +seed=5``. Of 56 mutants in sign-off's two draws, 49
were caught, 2 proved equivalent and 3 set aside by sign-off's rule, and
one survived: mutant 10, ``push`` stuck at 1 in the weight buffer's entry 2
clock-gate enable. The buffer holds at most three beats, so the entry that
the write pointer names is never valid, and the mutant only loads an entry
that is written again before it is read. No test can catch it. Release
1.4's run set the same mutant aside, and here sign-off's analysis did not
decide it.

Flat timing
-----------

The own figures passed but flat hold at FF, in both modes:

.. code-block:: text

   FIGURE flat func slow setup wns_ps 36.4 tns_ps 0.0
   FIGURE flat func fast hold wns_ps -0.0 tns_ps -0.0
   FAIL flat_timing: func at fast misses setup or hold

The worst end is ``wgt_data[185]`` into ``u_distributor.u_wgt_buffer.entry[2].value[185]``,
the same end that sign-off gives +3.9 ps at the top. The input delay counts
from the clock's mean arrival over the registers, 254.0 ps at FF when the
slices' registers are counted, and the entry is clocked at 298.3 ps from the
far end of the west branch. At the top alone the mean lies about 4 ps
earlier, so the flow's 5 ps hold margin, judged at the top, leaves nothing
flat.

Fix: the engine's hold margin is raised to 10 ps in
``flow/engine_st/config.mk`` for the whole flow, the post-route ECO
included (engine_st-02).
