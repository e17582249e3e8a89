12: CI from a clean checkout
============================

``.ci/run`` ran in a fresh clone of commit ee6de08 with an empty build folder and an empty HOME,
as CI runs it. It passed in 22 minutes 45 seconds (exit 0), with the three levels placed in
parallel and the bench build beside them (``make ci``, three jobs).

.. code-block:: text

   CHECK floorplan_slice PASS utilization 62.7%, layers to M5, 12 chains up to 678 flops, 0 failures
   CHECK floorplan_enc PASS utilization 61.6%, layers to M6, 16 chains up to 714 flops, 0 failures
   CHECK floorplan_top PASS widest channel 10.8 um, sensor at 194.832 106.272, layers to M7,
   25 chains up to 930 flops, 0 failures
   CHECK slack_place_fbc_slice PASS setup -52.5 ps, hold -10.7 ps, listed as open in signoff/pending
   CHECK slack_place_fbc_enc PASS setup -9.2 ps, hold -7.2 ps, listed as open in signoff/pending
   CHECK slack_place_fbc_top PASS setup -352.8 ps, hold 2.7 ps, listed as open in signoff/pending
   equiv-fbc_top: synthesis proof, exit 0 after 62 s
   equiv-fbc_top: layout proof, exit 0 after 11 s
   SIGNOFF PARTIAL fbc_top (not signed off): 5 passed            (early, placed top)
   SIGNOFF PARTIAL fbc_top (not signed off): 2 passed; open: bench   (lock, design, bench)

An earlier trial (commit 46ab757) had stopped on two faults of the project's own: the slack gate
read a report name that the flow had since changed, and the early sign-off of the top failed
``sdc`` on scan ports without a functional budget. Both were fixed in ee6de08.

In CI the top is placed on the placed partitions' views (``ABSTRACT_FROM=place``), so its
placement differs from the one on routed partitions in records 06 to 08.
