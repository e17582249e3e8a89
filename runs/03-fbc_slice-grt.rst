03: slice congestion at global routing
======================================

The slice routes on M2 to M5 only, at 63% starting utilization. Its first global route after the
clock tree overflowed on half the die:

.. code-block:: text

   M3   321003   259982   80.99%   0 / 7 / 26091
   M5   252098   188178   74.64%   0 / 5 / 20357
   [WARNING GRT-9012] 48% of the die asks for more than detailed routing can fill, up to 483%
   near (43.3, 68.4) um.
   [WARNING GRT-1285] 2244 nets must cross the edge of the area from (0.0, 58.7) to (43.3, 88.6)
   um, but at these settings the router counts 1423 tracks across it

Three causes showed in the reports, and each got its own change:

- The line buffer stood as a row of four macros along the north edge from x = 43 to 109 um. The
  macros block M2 to M4, so the logic west of them reached the rest only across its south side.
  The row now starts at the west end of the edge.
- Hold repair put in 4,782 buffers (BUFx2 and BUFx4), most of them two or three on a chain link,
  since the platform bars the delay cells with every xp67 cell. Hold repair now has the delay
  cells, and the slice keeps an 8 ps hold margin instead of 15 ps, which covers the 4 to 6 ps that
  flat timing can cost a block.
- The M5 supply straps took about a sixth of M5, the vertical layer that overflowed with M3. The
  partitions' straps now stand 8.64 um apart instead of 4.32 um.

Two other places of the bitstream buffer were tried and given up, since each made a new enclosed
region: level with the sensor span (4,149 nets for 4,024 tracks across the rows below it) and at the
west end of the south edge (3,770 nets for 3,439 tracks between it and the read-data pins).

.. list-table::
   :header-rows: 1

   * - Run
     - Line buffer
     - Bitstream buffer
     - M5 pitch (um)
     - Hold cells
     - Die over 100%
     - Edges over capacity
     - Wire (um)
   * - a
     - north, middle to east
     - south, east
     - 4.32
     - 4,782 buffers
     - 48%
     - 54,245
     - 557,560
   * - b
     - north, west end
     - south, east
     - 4.32
     - 2,436 delay cells
     - 37%
     - 17,627
     - 483,435
   * - c
     - north, west end
     - south, east
     - 8.64
     - 2,411
     - 36%
     - 10,235
     - 497,586
   * - d
     - north, west end
     - level with the sensor span
     - 8.64
     - 2,306
     - 45%
     - 19,763
     - 522,690
   * - e
     - north, west end
     - south, west end
     - 8.64
     - 2,509
     - 44%
     - 29,374
     - 526,043
   * - f
     - north, west end
     - south, east
     - 8.64, hold margin 8 ps
     - 2,128
     - 30%
     - 4,700, all with free tracks
     - 465,619

Run f passed global routing without an overflow error. Its tightest gcell, at (117.4, 58.1) um, is
at 114% of what detailed routing can fill, and 3,715 track crossings stay over the adjusted
capacity after the repair that follows global routing. The drop of the 8.64 um grid has not been
measured yet.
