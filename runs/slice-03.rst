slice-03: placement after the read-port change
==============================================

RTL f087dff drives the memory read port from registers. The flow is that
of slice-02. Synthesis gave 9,966 cells and 2,368 registers (SLVT 14.0%).

.. list-table::
   :header-rows: 1

   * - figure
     - slice-02
     - slice-03
   * - worst setup slack (ps)
     - 34.3
     - 17.1
   * - worst hold slack (ps)
     - 52.3
     - 47.2
   * - area after placement (um2)
     - 3,673
     - 3,674
   * - trial global route overflow
     - 0
     - 0

The store read paths now have 47 ps of slack. The worst path is still the
lane accumulator, now at 819 ps of arrival:

.. code-block:: text

   ctrl.restart_3$_SDFF_PP0_/QN (SDFHx4_ASAP7_75t_SL)        49.4
   rebuffer984/Y (INVx8_ASAP7_75t_SL), fanout 25              63.4
   _14665_/Y (OR3x1_ASAP7_75t_SL)                            127.0
   15 x FAx1 carry chain                                     715.6
   lanes[1].lane_unit.acc[20]$_SDFF_PP0_/D                   818.8
   slack                                                      17.1

This is a path of the RTL. The restart select of ``lgu_lane`` feeds the
carry chain of the 21-bit accumulator from its first bit, and one restart
register serves all eight lanes. The flow leaves it as it is. The margin
against the -45 ps target is 62 ps.
