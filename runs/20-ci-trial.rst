20: CI after the top's slew margin
==================================

Commit 8875da3 raised the top's slew margin from 20% to 25% of each limit, after the sign-off of
record 19's layout found two nets 1 ps over the 0.32 ns limit. ``.ci/run`` ran in a fresh clone and
passed (exit 0) in 32 minutes 46 seconds. The partitions repeated record 19 exactly; the top
changed:

=================================  =================  =================
Figure                             Record 19          Record 20
=================================  =================  =================
Top placed setup, hold             -31.1, -11.4 ps    +6.7, -11.4 ps
Top routed setup, hold             +7.9, +10.0 ps     +32.5, +11.3 ps
Flat setup (SS), hold (SS, FF)     +12.4, +14.3, +6.8 +22.9, +24.2, +6.8
Clock insertion, skew (flat, SS)   404.3, 61.5 ps     403.8, 38.9 ps
Top cells routed                   91,679             97,028
Cells flat, SLVT share             297,372, 3.15%     302,721, 3.04%
=================================  =================  =================

Bench, coverage and mutants gave the figures of record 19; scan shift through the 89 chains, the
four-state check and the equivalence of every level passed again.

The sign-off command on this top (``--only slack,electrical``):

.. code-block:: text

   FAIL  electrical   11 of 13 items passed
           fail slew/func/SS: 2 pins over; worst rebuffer11532/A 0.3297 ns (at most 0.32),
           u_enc/wb_data[288] 0.3289 ns (at most 0.32)
   PASS  slack        48 of 48 items passed

The margin did not remove the misses: two other nets from the encoder's write-beat pins now end
10 ps over, so the slew rises in detailed routing, past what repair before it can see. An ECO on
the routed database is the fix still to write. This layout's DRC, LVS, IR and routing checks were
not run.
