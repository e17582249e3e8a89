02: encoder pin access and congestion at global routing
=======================================================

The first global route of the encoder stopped before routing:

.. code-block:: text

   [ERROR DRT-0073] No access point for PIN/wb_data[105]. 8 pins have none.

The eight pins stood on the south edge on M5, 0 to 0.13 um from an M5 supply strap, which the pin
placement could not see because the grid is built after it. The vertical pins of the encoder and
of the top now leave a span of 0.2 um either side of every strap pair, and the clock pins of both
move past a strap where they fall in one. The strap positions come from one definition that the
grids use too (``flow/common/geometry.tcl``).

With access mended, the route overflowed across 39% of the die, up to 238% near (124.3, 9.1) um,
and the router named the cause:

.. code-block:: text

   [WARNING GRT-1285] 1922 nets must cross the edge of the area from (65.5, 0.0) to (126.5, 45.4)
   um, but at these settings the router counts 1522 tracks across it

The encoder is 45 um tall and its macros are 28 um (input buffer, north edge) and 33.6 um (code
buffer, south edge) tall, and they block M2 to M4. With the code buffer on the south edge west of
the middle and the input buffer on the north edge beside it, every horizontal wire between the
west half and the merger had to pass below one row of macros and above the other, through a band
of about 7 um. Two changes followed, each against a cause:

- The M5 and M6 supply straps went from a 4.32 um to an 8.64 um pitch. A strap pair took about a
  sixth of the tracks of the layer, and both layers were over capacity. The encoder's own drop is
  fed at every strap, which now stand at most 8.64 um apart.
- The code buffer moved to the east end of the south edge, beside the merger and the write-beat
  pins, where no wire has to pass it.

Hold repair also took three buffers on many chain links, and the delay cells that the platform
bars with every xp67 cell now serve hold repair alone.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Hold cells
     - Die over 100%
     - Worst gcell
     - Edges over capacity
     - Wire (um)
   * - a
     - pins clear of straps, delay cells for hold
     - 2,368
     - 39%
     - 238%
     - 27,545
     - 675,367
   * - b
     - straps at 8.64 um
     - 2,630
     - 31%
     - 147%
     - 18,806
     - 659,458
   * - c
     - code buffer at the east end
     - 2,928
     - 7.2%
     - 112%
     - 171, all with free tracks
     - 531,872

Run c passed global routing without overflow, and detailed routing ended with no violation after
five iterations. The hold cells grew with each run (2,740 in shift-mode repair in run c, against
2,245 in run a), which is still open: chains are stitched by location before the tree is built, so
neighbours on a chain often hang on different clock leaves.

The drop of the 8.64 um grid has not been measured yet, neither in the encoder nor at the top.
