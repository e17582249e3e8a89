22: slice register-file straps and a wider register column
===========================================================

The slice's static drop was 0.72% on VDD and 0.67% on VSS against its 0.5% share (record 16), worst
at the line-buffer register files. Their M4 supply bars run 8.17 um across each macro, and only the
core M5 strap pairs crossed them, every 2.88 um, leaving up to 2.7 um of bar beyond the outer pair.
The sign-off's power sources for the slice are its own M5 pin shapes, so the drop is all in the bars
and the vias. M5 is the slice's top layer, so straps of its own must be pins too.

The grid now gets two more M5 pairs over each register file between every two core pairs, at a third
and two thirds of the pitch, added once the grid is built (``flow/fbc_slice/register_file_straps.tcl``)
and made boxes of the VDD and VSS pins, which the top's M5 to M8 stacks reach like the core straps.

With the straps alone the placement moved, and the detailed route left one M4 short at
(116.20, 0.43), in the pocket between the bitstream buffer's two register files and the slice's east
edge. That pocket holds the beat registers, the read muxes, the read-data pins and most of the
slice's hold cells (1,392 of about 2,600), which come after placement: it was 82% full after
placement and 95% after hold repair, and the routes crossing x = 116 on the strap pair there were
338 within 14 um of the south edge. Neither more routing effort nor the router's repair of the last
markers opened it. The column beside those register files is now 22.896 um wide, 3.024 um more, and
the pocket is 88% full after hold repair. A soft blockage over the pocket at 65% moved it only to
78% at placement, and one at 30% overflowed the global route at the pocket's top edge.

=================================  =================  =================
Figure                             Record 21          Record 22
=================================  =================  =================
Slice IR drop VDD, VSS             0.72%, 0.67%       0.320%, 0.305%
                                   (record 16)
Slice placed setup, hold           -1.2, -10.1 ps     +0.9, -11.5 ps
Slice routed setup, hold           +22.9, +9.1 ps     +4.4, +8.5 ps
Top placed setup, hold             -36.3, -9.7 ps     -26.2, -11.0 ps
Top routed setup, hold             +29.7, +7.4 ps     +61.0, +4.4 ps
Flat setup (SS), hold (SS, FF)     +22.9, +7.7, +6.8  +21.3, +5.1, +3.8
Clock insertion, skew (flat, SS)   443.3, 61.9 ps     402.2, 42.1 ps
Cells flat, SLVT share             298,655, 3.28%     295,810, 3.30%
=================================  =================  =================

The figures come from the CI trial of commit ae5175d (``.ci/run`` in a fresh clone, exit 0 in 38
minutes 23 seconds), whose slice DEF equals line for line the one that the sign-off judged:

.. code-block:: text

   pass drop/VDD: 0.31986 % (at most 0.5), 2.24 mV at u_lb.g_bank[2].u_lb.u_mem (44.788, 72.24)
   pass drop/VSS: 0.30471 % (at most 0.5), 2.13 mV at u_lb.g_bank[0].u_lb.u_mem (6.34, 72.24)
   PASS  grid         7 of 7 items passed
   PASS  routing      6 of 6 items passed
   PASS  macros       11 of 11 items passed

The slice's routed setup fell from +22.9 to +4.4 ps, on the port path from ``rd_valid`` to
``u_ring.rd_err_q``, which carries four hold buffers; the cause is not yet found. The pocket's
strap pair still shows 7 markers at the router's fifth iteration before they clear, so the corner
stays the slice's weakest. Bench, coverage and mutants repeated record 21.

Not run on this layout: the slice's other sign-off checks, and the top's DRC, routing and
electrical checks, whose figures in record 21 came from the top before the new slice views.
