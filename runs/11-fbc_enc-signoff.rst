11: first sign-off of the routed encoder
========================================

The sign-off command ran on the routed encoder of record 05 (``signoff run signoff/fbc_enc.toml
--only logic,timing,layout,decks``, 30 minutes on the shared machine), on the RTL of commit
3d810aa, whose encoder files are those routed. Excerpt of the run's output:

.. code-block:: text

   PASS  placement    4 of 4 items passed
   PASS  grid         7 of 7 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    6 of 6 items passed
   PASS  macros       11 of 11 items passed
   PASS  equiv        6 of 6 items passed
   PASS  crossings    4 of 4 items passed
   PASS  rtl          6 of 6 items passed
   FAIL  electrical   10 of 13 items passed
           fail slew/func/SS: 51 pins over; worst u_merge.assembly[257]$_DFF_P_/SE 0.3708 ns
           (at most 0.32)
           fail port_buffers: 2 ports meet logic with no buffer or pad between: scan_out[6], scan_out[7]
   PASS  slack        36 of 36 items passed
   PASS  lvs          7 of 7 items passed
   PASS  drc          3 of 3 items passed
   PASS  routing      6 of 6 items passed
   PASS  power        3 of 3 items passed
   FAIL  ir           0 of 2 items passed
           fail drop/VDD: 2.9219 % (at most 0.5), 20.5 mV at u_in_buf.g_read[0].u_memory.u_mem
           fail drop/VSS: 2.5613 % (at most 0.5), 17.9 mV at u_in_buf.g_read[0].u_memory.u_mem
           note: static, with ideal supplies: VDD over its 18 pin shapes on M6
   figures: power_mw=72.042 setup_slack_ns=0.049977 hold_slack_ns=0.011126

Timing closes with 50.0 ps of setup and 11.1 ps of hold slack, and the workload's power is
72.0 mW. Two faults are the flow's:

- The drop is 2.9% on VDD and 2.6% on VSS, against the 0.5% share of a partition. The grid is
  fed only at its 18 M6 pin shapes, and the worst point is an input-buffer register file far from
  them. Record 05 widened the M5 and M6 strap pitch to 8.64 um to free vertical tracks, which
  halved the feed. The top's M8 and M9 straps land on every M6 strap of the partition, so the
  partition's own pins should follow the same pitch, and the grid under the register files
  needs its own straps. Not yet changed.
- The scan-enable net to the merger's assembly registers has a 0.37 ns slew in both modes, and
  two chain ends reach ``scan_out`` without a port buffer, as in the slice (record 09).
