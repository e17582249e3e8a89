05: partitions routed
=====================

Both partitions went from synthesis to GDS with the changes of records 01 to 04, each on its own
layers (slice M2 to M5, encoder M2 to M6, pins on M4 and M5). Both detailed routes ended with no
violation.

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice
     - Encoder
   * - Synthesis key
     - f9078dd03c5883f8
     - 66870d5310dc5be4
   * - Cells after synthesis
     - 34,091
     - 36,397
   * - Cells at GDS (no fill, taps, end caps)
     - 39,776
     - 43,610
   * - Cell area at GDS (um2)
     - 6,121
     - 7,268
   * - Utilization outside macros at GDS
     - 61.6%
     - 61.3%
   * - Threshold flavours (RVT, LVT, SLVT)
     - 77.0%, 14.1%, 8.9%
     - 92.2%, 5.0%, 2.7%
   * - Global route: crossings over the adjusted capacity
     - 5,378, all with free tracks
     - 125, all with free tracks
   * - Detailed route: iterations, violations
     - 18, 0
     - 9, 0
   * - Wire length (um), vias
     - 376,897, 511,909
     - 432,279, 497,681
   * - Setup WNS slow, TNS (ps)
     - 6.4, 0
     - 44.2, 0
   * - Hold WNS slow, fast (ps)
     - 15.0, 7.8
     - 40.6, 11.8
   * - Insertion slow, mean (ps)
     - 242.3 to 275.2, 255.1
     - 203.9 to 230.6, 214.6
   * - Insertion fast (ps)
     - 140.0 to 166.0
     - 115.4 to 135.5

The figures are from ``make report-LEVEL REPORT_STAGE=6_final`` on the extracted layout, in the
functional mode. The slice's setup slack went from -52.5 ps after placement to -5.6 ps at global
routing and 6.4 ps after extraction. Its worst path runs from the input ``rd_valid`` to the
enable of the clock gate ``u_ring.g_beat[1].u_beat_gate``, whose clock pin is reached about 130 ps
before the registers, so that port path has 308 ps less that early arrival. The next ones are in
the row decoders (``g_row[*].u_row.state_q``, ``pos``) and the ring address register, at 11 to
19 ps. Both hold margins were kept (8 ps in the slice, 15 ps in the encoder).

Not checked yet: the shift mode on the routed layouts, the sign-off command on either partition,
the static drop with the 8.64 um grids, and flat timing with the top. Hold repair still adds
about 2,000 to 3,600 cells a partition, most on chain links. The RTL of the slice and of the
encoder changed again after these runs, and both are being rebuilt.
