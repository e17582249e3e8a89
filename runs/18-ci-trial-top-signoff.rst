18: CI through routing, and the top's first full sign-off
=========================================================

``.ci/run`` ran in a fresh clone of commit 0670927 with an empty build folder and an empty HOME. It
took 28 minutes 23 seconds and ended with exit 2 on five faults, all fixed or listed by commit
9195988 (record 19):

- equivalence of the partitions stopped in the netlist writer, on scan port nets that the flow now
  keeps from repair (``ODB-0374``);
- the floorplan check read the slice at 63.05% against 63%, since the outline leaves its tap cells
  out (listed);
- the routed top missed hold by 1.8 ps, and flat timing by 3.3 ps at FF, on chain links in the
  write path at the top's 8 ps hold margin;
- the early sign-off of the top failed its SDC check on scan ports with no outside share.

Everything else passed: the bench (16 items), coverage (100% of lines and branches after five
exclusions), mutants (28 of 30, 20 of 20 in control logic), scan shift through 89 chains, the
SLVT share (3.35%), the clock-tree check (430.5 ps, skew 54.2 ps) and the equivalence of the top.

The sign-off command then ran on that layout of the top (``signoff run signoff/fbc_top.toml --only
logic,timing,layout,decks``, 63 minutes with the CI trial beside it for part of the time):

.. code-block:: text

   PASS  size, placement, grid, equiv, macros, rtl, parasitics, corners, lvs, power, exceptions,
         clocks, constrained, ir
   FAIL  structure    5 of 6 items passed
           fail constant_output: 24 constant outputs not listed under [[allow]]
   FAIL  crossings    2 of 4 items passed
           fail unlisted/func: 150 crossings with no [[crossing]] entry
   FAIL  electrical   7 of 13 items passed
           fail slew/func/SS: 20 pins over; worst scan_enable_buffer_1158/A 0.586 ns (at most 0.32)
   FAIL  slack        46 of 48 items passed
           fail hold/func/FF: -0.002968 ns, u_wr.axi_awaddr[29] to u_wr.next_data[113]/SI
   FAIL  routing      5 of 7 items passed
           fail rules/Lef58EolKeepOut/M4: 66 ... inst:u_slice0 at 188.700 151.524 um
           fail rules/Lef58EolKeepOut/M5: 58 ... inst:u_enc at 249.072 10.896 um
   FAIL  sdc          19 of 21 items passed
           fail input_delay/func: scan_in[0] ... [0, 0] ns (max above 0)
   PASS  ir           note: static, VDD at the 292 points of power.sources; VSS at the 244

The static drop passes the top's 1.5% share with the grid fed at the bump pads, and the project's
check reads the sensor's supply pins from that run's voltage files:

.. code-block:: text

   CHECK sensor_ir PASS 0.581% worst drop at u_tsense of 700.0 mV (limit 1%)

Commit 9195988 answers the structure, crossings, electrical, slack and SDC failures (record 19).
The routing markers are where the top's wire ends meet the abstracts' obstructions beside the
partitions' pins, which ``flow/common/open_pins.tcl`` opens by only 0.024 um; they stay open. The
DRC deck's run and the ``levels`` check were still running when this record was written.
