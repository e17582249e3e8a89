04: partition clock trees and the memories' clock pins
======================================================

The tree is built with the memories' clock pins taken off, and the pins are hung on it afterwards.
Hung on the nearest leaf net, as before, they left the memories late at the encoder's first
clock tree (run a, slow corner, placement estimate):

.. code-block:: text

   insertion registers slow: 11426 pins, 208.0 to 302.2 ps, mean 217.7 ps, 1% to 99% 210.8 to 242.3 ps
     late 302.2 u_in_buf.g_read[1].u_memory.u_mem/rclk
     late 285.2 u_in_buf.g_read[2].u_memory.u_mem/rclk
     late 285.2 g_row[7].u_row.lead_up_left[2]$_DFFE_PP_/CLK

A register file has two clock pins of 25 fF each, about three times the load of a leaf's
registers, so the leaf that took a memory slowed down with all its registers. The spread of 94 ps
was over the 60 ps that a partition may use. Each memory now gets a buffer of its own, one size
above the leaf's buffer and fed from the leaf's input net, so it sits at the depth of the leaves
(run b).

The tree builder is held to 50 ps of skew, which leaves 10 ps of the 60 ps for routing, and the
tree is routed on M4 and M5 and estimated with M5's resistance.

.. list-table::
   :header-rows: 1

   * - Level, run
     - Sinks
     - Insertion, slow (ps)
     - Mean, slow (ps)
     - 99% of sinks within (ps)
     - Insertion, fast (ps)
   * - Encoder, a (leaf nets)
     - 11,426
     - 208.0 to 302.2
     - 217.7
     - 31.5
     - 117.9 to 176.9
   * - Encoder, b (own buffers)
     - 11,426
     - 207.9 to 233.1
     - 217.5
     - 16.3
     - 117.9 to 139.0
   * - Encoder, b, final (extracted)
     - 11,426
     - 203.9 to 230.6
     - 214.6
     - 18.9
     - 115.4 to 135.5
   * - Slice, b, final (extracted)
     - 8,132
     - 242.3 to 275.2
     - 255.1
     - 20.2
     - 140.0 to 166.0

Insertion is measured from the partition's clock pin to every register and memory clock pin,
midway between the early and late arrival (``make report-LEVEL REPORT_STAGE=...``). Clock gates
are no sinks. The clock gates' own pins are reached about 130 ps before the registers behind
them, which the timer counts into the setup skew of the enable paths (159 ps in the encoder);
those paths meet timing.
