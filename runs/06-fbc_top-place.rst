06: top placed on the routed partitions
=======================================

The top was placed on the abstracts written from the routed slice and encoder (record 05), with
the RTL of the working tree at 13:30 (synthesis: 62,892 cells, 23,196 registers, area 16,694 um2).
Placement gave 98,219 cells and 15,104 um2 of cell area, 52.4% of the area outside the macros.

.. code-block:: text

   setup slow: worst slack -476.9, tns -33988.9, 659 failing endpoints
   hold fast: worst slack -4.0, tns -5.1, 2 failing endpoints

Failing paths by register group, slow corner, placement estimate (worst slack in ps, endpoints):

.. code-block:: text

   -476.9     30  u_wr.u_entry_addr.high_pick[*] -> u_wr.u_entry_addr.sum[*]
   -306.9      4  rst_n -> g_port_rst[*].u_port_rst_sync.rst_out_n
   -136.6      4  u_rd_arb.queued[*] -> u_rd_arb.rq_ring[*]
   -119.8     50  u_rd_ret.pin_data[*] -> u_rd_ret.rd_data[*]
   -119.0     26  u_front.look2_tile[*] -> u_front.u_line_addr.sum[*]
   -105.2     12  u_wr.bw_head[*] -> u_wr.ew_tile[*][*]
    -88.0    255  u_lt_way0.u_mem/rd_out[*] -> u_cache.valid0[*]
    -51.2      1  u_rd_ret.ready_q -> axi_rready
    -42.2      2  u_slice0/ret_valid -> u_xbar.pick[*]

All but the reset are in the RTL that is being reworked (write path, read arbiter, read return,
front end address arithmetic, cache), and they are left to it. Two input ports reach logic before
any register (``axi_arready``, ``axi_awready``), against the rule that every top port is
registered next to its pin.

The reset is the flow's. Under the new bound (``set_max_delay 833 -ignore_clock_latency`` from
``rst_n``), ``rst_n`` reaches the ten reset synchronizers, which stand beside their port groups
around the die, through a chain of 32 buffers laid by placement repair for wire length and slew
(1,160 ps). A buffer tree across the die height takes about 250 ps, so this is for timing
repair after the clock tree to mend.

A later state of the RTL (13:35) placed at -243.3 ps (TNS -69,376 ps over 899 endpoints), now led
by the write path's entry counter (``u_wr.ew_count[*] -> u_wr.bw_tile[*][*]``, 68 endpoints) and
again the reset (-207.2 ps). After the clock tree and its repair, both states met setup (record 07),
the reset paths included.
