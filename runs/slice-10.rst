slice-10: wider M5 straps for the store's vias
==============================================

The engine's drc found 525 M4.W.3 markers over the slices' stores. On the
slice's DEF, the vias from the 0.216 um M5 straps onto the macros' M4
supply stripes are ``via4_5_216_96_2_1``: two cut rows whose M4 shape is
0.096 um tall, twice M4's minimum width. The stripes are 0.096 um tall, and
the via fills their crossing with the strap. A scratch run of the grid
script on the floorplan compared the vias that each setting gives:

.. list-table::
   :header-rows: 1

   * - M5 strap
     - via onto the store's stripes
     - M4 shape
   * - 0.216 um
     - two rows, viarule M5_M4widePWR0p864
     - 0.216 x 0.096 um
   * - 0.216 um, one row only
     - one row, enclosure 0.036 um
     - 0.216 x 0.096 um
   * - 0.216 um, fixed VIA45
     - three single cuts
     - 0.216 x 0.096 um
   * - 0.12 um
     - two single cuts
     - 0.104 x 0.024 um
   * - 0.312 um
     - five single cuts; over a stripe's end, three cuts
     - 0.278 x 0.024 um; 0.204 x 0.096 um

This run took 0.312 um straps and moved the first pair 2.1 um into the core,
where no pair covers a stripe's end. It routed clean and passed 26 checks of
``signoff run signoff/slice.toml --record -j 8``, but not ir:

.. code-block:: text

   FAIL  ir           1 of 2 items passed, 982 s
           fail drop/VSS: 1.0946 % (at most 1), 7.66 mV at store_clock_buffer_2 (52.596, 53.46)

The worst cells stand at the west ends of the rows in the channel east of
store column 2. The strap pair at 51.78 um straddles the rows' start at
52.002 um, so it takes no via there, and the rails run 5.5 um to the next
pair. Among offsets that keep every pair clear of the stripes' ends, none
put a strap within 5 um of every channel row end, so this layout was
dropped.
