engine_st-02: release 1.5's engine with hold repaired to 10 ps
==============================================================

engine_st-01 passed sign-off but left flat hold at FF at -0.0 ps on the
weight port's ends into the weight buffer. engine_st-02 repairs hold to
10 ps instead of 5 in the whole engine flow (``HOLD_SLACK_MARGIN`` in
``flow/engine_st/config.mk``). Nothing else changed, and the layout was
rebuilt from the floorplan at six threads.

The post-route ECO, on the open extractor's wires:

.. code-block:: text

   [INFO FLW-0997] slow corner: setup 44.7 ps before, 8.6 ps after, hold 15.4 ps before, 21.7 ps after
   [INFO FLW-0997] fast corner: setup 177.5 ps before, 164.7 ps after, hold 1.1 ps before, 10.0 ps after
   [INFO FLW-0998] 77 cells inserted, 29 resized, 0 removed, 174 nets rerouted, 0 router violations after

Setup at SS fell in the ECO's design repair, not in its hold repair. The
repair found 26 nets into or over the slices whose edges it sharpened with
27 buffers, and two long wires. Its setup repair then saw 55 ends at
-37.3 ps and closed them by sizing, and the worst path after routing runs
from ``u_gather.return_token[0][1]`` across the spine to
``u_gather.scale[4].byte_shifted_sums[6]`` through three of the new
buffers. Its slack is +8.6 ps flat and +13.2 ps at sign-off. In
engine_st-01 the same repair added no buffer on such a path.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4
     - engine_st-01
     - engine_st-02
   * - sign-off setup at SS, hold at FF, func
     - +38.6 / +5.4 ps
     - +37.4 / +3.9 ps
     - +13.2 / +9.3 ps
   * - flat setup at SS, hold at FF, func
     - +32.8 / +3.1 ps
     - +36.4 / -0.0 ps
     - +8.6 / +5.6 ps
   * - flat shift, setup at SS, hold at FF
     - +487.5 / +3.1 ps
     - +484.0 / -0.0 ps
     - +485.5 / +5.6 ps
   * - power on the workload
     - 184.321 mW
     - 184.313 mW
     - 184.329 mW
   * - top cell area
     - 5,373.3 um2
     - 5,372.5 um2
     - 5,426.3 um2
   * - top power (engine less eight slices)
     - 9.135 mW
     - 9.128 mW
     - 9.143 mW

``signoff run signoff/engine_st.toml --record`` gave SIGNOFF PASS with 30
checks. Every own figure of ``make st-figures`` passed: flat timing in
both modes at SS and FF, clock insertion 503.8 ps and skew 70.0 ps at SS
(319.5 and 44.2 ps at FF), SLVT 4.0% (slice 3.7%, top 5.2%), the targets,
16 macros and no register file in 21 views, scan shift through all 40
chains (29,480 flops, chain 39 of 290), the four-state simulation of the
RTL and of both netlists, and the port-register arrival. ``make
handoff-st`` checked the engine's views against flat timing: 1,025 port
figures at SS and at FF, largest difference -7.2 ps (``wgt_valid`` setup
at SS), within 10 ps. ``make sp-slice-targets`` passed on the slice's final
DEF.

The mutant draw is the same as engine_st-01's: mutant 10 survives and is
equivalent (``doc/verification.rst``).

A fresh clone with an empty build folder rebuilt the slice and the engine
with the same bytes (``make signoff-inputs`` and ``make build-1.5``):

.. code-block:: text

   slice_sp/final.def   3f24a93b821e5ec2...
   engine_st/final.def  2e5a97d447200985...
   engine_st/final.gds  8a1f40a839b95b37...
   engine_st/final.odb  77cccac1a5d6d1c9...
