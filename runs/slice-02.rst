slice-02: first placement of the slice
======================================

RTL 577600f, constraints of the functional mode with ``scan_en`` free,
scan flops swapped in after the floorplan, clock gates as instantiated.

Synthesis at SS with LVT, RVT and SLVT gave 9,937 cells at ``LANES`` = 8,
8 of them macros and 2,360 registers. The SLVT share is 13.6% of the
instances after synthesis and 7.8% after placement, against the limit of
32%.

.. code-block:: text

   [FLOW-040] 9937 cells, 2360 of them registers, area 3348.3; the clock of 909 ps is met with 8 ps to spare
   LVT 1633 16.4%   RVT 6943 69.9%   SLVT 1353 13.6%

The floorplan holds 52% at the pdn step (3,600 um2 in a 6,857 um2 core) and
54% after placement (3,673 um2). Placed timing at SS, ideal clock, 5%
derates and 30 ps setup uncertainty:

.. code-block:: text

   tns max 0.00
   worst slack max 34.25
   worst slack min 52.31

The worst paths run from ``ctrl.restart_3`` into the lanes' 21-bit
up-projection accumulators (``lanes[*].lane_unit.acc[20:16]``), through a
ripple chain of 13 full adders. A trial global route on M2 to M6 found no
overflow (16.9% of the resources used; the tightest gcells, at 99%, lie
against the pin edge of column 1). The picture shows the lanes grouped in
the two channels and below the store, with the upper channels nearly empty
at this utilization.

Nothing in the flow needed fixing for the -45 ps target. Not checked here:
clock tree, hold repair, detailed routing and DRC; the scan inputs are
still open.
