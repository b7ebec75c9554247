slice-01: first slice floorplan
===============================

The first floorplan kept strips of at least 15.5 um beside the outer store
columns, so that their rows would get taps, and 16.4 um channels. With
1,686 um2 of cells (scan flops counted) and 1,873 um2 of macros at 52%, that
rule set the core to 97.3 x 70.5 um:

.. code-block:: text

   [INFO FLW-0902] slice core 97.31 x 70.47 um: cells 1686 um2, macros 1873 um2, at 52%

Only 14 um of rows were left below the 56 um tall columns for the lanes,
the rank unit and the slice control.

The run then stopped in the scan swap. The layout tool's ``swapMaster``
refuses a master with more pins than the old one:

.. code-block:: text

   [WARNING ODB-0045] Failed(termSize) to swap: DFFHQNx1_ASAP7_75t_R -> SDFHx1_ASAP7_75t_R ...

Fixes
-----

* The scan swap now creates each scan flop anew under the old name and
  connects the old pins, then ``SE`` to ``scan_en``.
* The core is square. Where the outer strips would be too short for taps,
  the outer columns stand flush with the core edge and the two channels
  take the rest of the width (24.6 um each at this size).

.. list-table::
   :header-rows: 1

   * - figure
     - slice-01
     - slice-02
   * - core (um)
     - 97.3 x 70.5
     - 82.7 x 82.9
   * - rows below the store (um)
     - 14.5
     - 26.9
   * - channel width (um)
     - 16.4
     - 24.6
   * - outer strips (um)
     - 15.5
     - 0

Nothing of this run was timed.
