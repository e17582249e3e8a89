16: partitions' second sign-off
===============================

Both partitions were rebuilt with denser grids, port buffers on every scan output, a ``scan_en``
tree and a repair after global route (commit 0670927, before its chain-order fix), on the RTL of
commit 7741b58, and signed off (``signoff run ... --only logic,timing,layout,decks``, 66 minutes for
the slice and 48 for the encoder on the loaded machine).

======================  ==========================  ==========================
Figure                  Slice                       Encoder
======================  ==========================  ==========================
Verdict                 FAIL (ir)                   PASS, all 21 checks
Setup, hold             +20.9, +9.8 ps              +60.8, +5.8 ps
IR drop VDD, VSS        0.72%, 0.67%                0.254%, 0.242%
Power                   74.3 mW                     72.6 mW
DRC, LVS                0, pass                     0, pass
Insertion (slow)        251 ps (243 to 292)         223 ps (215 to 257)
Clock skew              20.6 ps                     20.5 ps
Cells                   40,367                      43,513
SLVT share              6.1%                        2.6%
======================  ==========================  ==========================

.. code-block:: text

   fail drop/VDD: 0.72 % (at most 0.5), 5.04 mV at u_lb.g_bank[1].u_lb.u_mem (25.78, 72.24)
   fail drop/VSS: 0.67457 % (at most 0.5), 4.72 mV at u_lb.g_bank[1].u_lb.u_mem (25.78, 72.24)

The slice's line-buffer register files, 8.4 um wide, are fed only by the two or three core strap
pairs that cross them, and the slice has no layer above M5 on which straps of their own could be
tied in, as the encoder's are. The drop at its cells is at most 1.41 mV. Not yet changed.

The layouts that this run judged came from one script revision before the final one; the final
layouts had only ``--only slack,electrical`` (slice +6.5 and +9.3 ps, encoder +51.6 and +13.4 ps,
electrical 13 of 13 in both). The slice's detailed route took 31 minutes with the denser grid,
against 2 before. The function group (bench, coverage, mutants, gatesim) was not part of these runs.
