slice-06: first detailed route of the slice
===========================================

The tree of slice-05 was routed on M2 to M6. Global routing ended without
overflow (19% of the resources used), but detailed routing stopped at 412
violations:

.. code-block:: text

   Violations left: 402 RightWayOnGridOnly on M5, 4 Metal Spacing on M4, 2 Metal Spacing on M1, 2 Metal Spacing on M2, 2 Metal Spacing on M3.

Two causes:

* The pin script started its pins at 2 um from the die corner and stepped
  by the M5 pitch, 20 nm off the M5 track grid (tracks at 0.012 + k x
  0.048 um). Every pin was off the grid. The pins now start on the first
  track after the edge gap, read from the database's track grid.
* The two banks of a column abutted, and so did the two middle columns
  standing back to back. The obstructions of the macros then stood 10 nm
  apart on M1 to M4. A gap of 0.216 um (four sites) now separates them,
  taken from the channels.

.. list-table::
   :header-rows: 1

   * - figure
     - slice-06
     - slice-07
   * - detailed route violations
     - 412
     - 0
   * - global route overflow
     - 0
     - 0
   * - channel width (um)
     - 24.6
     - 24.59
