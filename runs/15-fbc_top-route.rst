15: top routed
==============

The top was taken from placement to GDS in eight runs on the RTL of about 17:30 (commit 7741b58 with
the top's flow of dd7b5b5), placed on the partitions' views of record 05.

The global route of record 08 overflowed because of the scan chains, not the buses. The chain
stitch sorted by band first and by position second, so with Tcl's stable sort the position became
the main key, and each chain ran column by column between flops at random heights. At placement:

.. code-block:: text

   scan nets 22700  hpwl_x 32609  hpwl_y 1099657
   [INFO RSZ-0038] Inserted 22022 buffers in 11495 nets.
   [INFO GRT-9038] Overflow of the first routes: 1788771 tracks on 359305 gcell edges

The top now stitches its own chains by region and band, with a balanced ``scan_en`` tree. Three
further causes showed on the way to a clean route: the strip under the spine (write beat buffer and
R pin registers, density 0.75), split by moving the AXI pin ranges apart; vias on every M4 pin of
the slices' edges (6,394 detailed-route violations, mostly M5 end-of-line and cut spacing), cured by
a thin M5 blockage along each pin edge; and M8/M9 straps 0.8 um apart where the spacing table wants
1.0 um for wide straps (51 violations).

======================  ===================  ============================
Figure                  Record 08            Run 8
======================  ===================  ============================
Cells at placement      98,219               73,249
Setup at placement      -476.9 ps            -245.7 ps (scan ports only)
Setup after the tree    +37.6 ps             -104.1 ps
Global route overflow   about 1.7 million    2,971 tracks, no edge short
Setup routed            not reached          -45.3 ps (extracted)
Hold routed             not reached          -4.0 ps
Router DRC              not reached          0
Floorplan to GDS                             11 min 51 s (4 threads)
======================  ===================  ============================

All routed setup misses were partition scan outputs to the top's scan outputs, under the 330 ps
functional budget that commit 3083972 removed. ``signoff run --only slack,electrical`` on run 8 gave
-4.2 ps setup on ``u_slice1/scan_out[3]``, -2.2 ps hold on one chain link and 10 slew misses on the
partitions' scan output nets (0.374 ns against 0.32), which the partitions' port buffers of commit
0670927 address. An earlier layout's routing check failed with 197 end-of-line markers where the
top's wires meet the abstracts' obstructions beside the partition pins; that check was not run on
run 8. Clock insertion at the top's registers was 354 to 397 ps and 126 to 178 ps at the partitions'
clock pins, a sum of two separate timings, not flat timing.
