slice-05: store clocks on the register tree
===========================================

RTL f087dff with the scan chains stitched after global placement (four
chains of 592 flops) and both corners loaded from the floorplan on. The
tree is built at M5's wire resistance with a 30 ps skew limit, the store's
16 clock pins taken off the clock net before it. Afterwards the flow
constraints are read again and setup and hold are repaired with an 8 ps
hold margin.

The tree itself came out the same in every try:

.. code-block:: text

   [INFO CTS-0901]  Latency 189.5 - 201.1 ps, skew 11.6 ps, largest slew at a register 45.2 ps, wire 4129 um

How the macros joined it decided the hold repair. The first script hung
each clock pin on the nearest leaf, which happened to lie behind a clock
gate, and the store was clocked 195 ps after its write registers. The
second allowed only leaves without a gate, but these are few and far, and
eight clock pins of 25 fF each on one leaf made it worse:

.. code-block:: text

    505.33 source latency store.store_column[0].store_bank[0].sram.memory/rclk ^
   -170.92 target latency store.store_column[0].column_data[51]$_SDFF_PP0_/CLK ^

Each macro now gets a BUFx12f of its own, fed two levels above the nearest
ungated leaf, which stands in for the leaf level and the clock gates.

.. list-table::
   :header-rows: 1

   * - macro clock
     - latency at rclk (ps)
     - hold buffers
     - setup / hold after repair (ps)
   * - nearest leaf, gated
     - 368
     - 2,283
     - +21.7 / +8.1
   * - nearest ungated leaf
     - 505
     - 2,411
     - +7.0 / -225.9
   * - own buffer, two levels up
     - about 180
     - 795
     - +20.2 / +8.0

The remaining hold buffers sit mostly on scan paths from QN to the next
flop's SI and on the store's write pins, which need 50 ps of hold. The
figures are the flow's own estimates at placement.
