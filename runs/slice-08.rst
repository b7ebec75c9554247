slice-08: static IR drop of the slice
=====================================

The slice's whole sign-off run (slice-07's layout, 2026-12-22) passed every
layout and timing check, but the drop on VSS was just over the slice's 1%
share once the workload ran on the final netlist:

.. code-block:: text

   FAIL  ir  1 of 2 items passed
         fail drop/VSS: 1.0164 % (at most 1), 7.12 mV at _11435_ (32.4, 54.54)
   figures: power_mw=23.457

The worst node is a cell in the channel between the first two macro
columns. Of the slice's 23.5 mW, 15.6 mW is the macros' (8 x 1.8 mW plus
their leakage), drawn through their M4 stripes into the 0.12 um M5 straps
that cross them and up to the M6 pins, so the straps over the store carry
most of the current. The straps were widened to 0.216 um, the next width
the grid allows, at the same 5.4 um pitch; the pins, which avoid the straps,
moved with them.

.. list-table::
   :header-rows: 1

   * - figure
     - M5 straps 0.12 um
     - M5 straps 0.216 um
   * - IR drop, worst rail
     - 1.016% (7.12 mV)
     - 0.852% (5.96 mV)
   * - power
     - 23.46 mW
     - 23.52 mW
   * - setup slack at SS
     - +23.4 ps
     - +28.8 ps
   * - hold slack at FF
     - +9.0 ps
     - +9.9 ps
   * - M5 signal wire
     - 23,164 um
     - 22,660 um

The second column comes from a run of the slice alone to its final layout
with ``--only power,ir,slack,routing,clocks``; the other checks were not
repeated on that layout.
