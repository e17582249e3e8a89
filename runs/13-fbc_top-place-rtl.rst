13: top placement after the reset and control-path changes
===========================================================

The top was synthesized and placed ten times while its RTL changed (reset tree, write path, address
adders, cache set decode, crossbar pick), on the routed partitions' views of record 05. The last
run is the RTL of commit 7741b58. Timing is the project's report at placement (slow corner setup,
fast corner hold, estimated wires).

==================================  =======================  ==========================
Figure                              Before (RTL of 13:35)    After (7741b58)
==================================  =======================  ==========================
Worst setup, functional paths       -243.3 ps                +9.6 ps
Worst setup, all paths              -243.3 ps                -239.6 ps (scan ports)
Setup TNS                           -69,376 ps, 899 ends     -3,350 ps, 55 ends (scan)
Hold, slow and fast                 +4.3, -3.1 ps            -10.0, -12.3 ps (scan_in)
``rst_n`` recovery                  -207 ps                  +444 ps
Cells placed                        101,260                  73,630
==================================  =======================  ==========================

The causes, from the paths:

- ``rst_n`` reached nine port synchronizers, some on the south edge, and the placer routed the net
  round the west column (30 buffers, 1,063 ps). One synchronizer per edge and a reset register
  beside each unit cut the fan-out, and the net now runs down the spine.
- The write path's AW decision read the entry-write count (``ew_count``) through five levels of
  logic and 40 um of wire into every queue entry. It now reads registered flags, and each side of
  the entry write keeps its own count. The drop broadcast to the miss table is registered.
- Between runs the worst functional path moved between -469 and +22 ps, placement variance that
  the changes above reduced to a narrow band.

The remaining failures are all scan-chain port paths: the functional SDC gave the scan ports 330
ps outside the block, while the chain ends sit up to 250 um from the west edge. Commit 3083972
gives these ports the whole period, as ``doc/budgets.rst`` derives. The bench passed all 12 runs on
this RTL, and both equivalence proofs of the placed top passed (30 s and 9 s).
