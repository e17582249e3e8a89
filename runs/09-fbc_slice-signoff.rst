09: first sign-off of the routed slice
======================================

The sign-off command ran on the routed slice of record 05 (``signoff run signoff/fbc_slice.toml
--only logic,timing,layout,decks``, 22 minutes on the shared machine), on the RTL of commit
a63c457. The function group was left out, since the slice's bench is the top's and ran on its own
(record 10). Excerpt of the run's output:

.. code-block:: text

   PASS  placement    4 of 4 items passed
   PASS  grid         7 of 7 items passed
   PASS  size         2 of 2 items passed
           note: the design has 34071 of the 96000 cells planned
   PASS  macros       11 of 11 items passed
   PASS  structure    6 of 6 items passed
   PASS  equiv        6 of 6 items passed
   PASS  crossings    4 of 4 items passed
   ERROR power        0 of 1 items passed
           error run: the bench does not build: %Error-MODMISSING: rtl/fbc_sram_sp256x256.sv:11:3:
           Cannot find file containing module: 'fakeram7_256x256'
   ERROR ir           0 of 1 items passed
   PASS  lvs          7 of 7 items passed
   FAIL  electrical   8 of 13 items passed
           fail slew/func/SS: 64 pins over; worst rebuffer982/A 0.5056 ns (at most 0.32)
           fail port_buffers: 3 ports meet logic with no buffer or pad between: scan_out[0],
           scan_out[10], scan_out[11]
   PASS  parasitics   3 of 3 items passed
   PASS  corners      11 of 11 items passed
   PASS  slack        36 of 36 items passed
   PASS  rtl          6 of 6 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   PASS  clocks       10 of 10 items passed
   PASS  sdc          20 of 20 items passed
   figures: synth_cells=34085 die_area_um2=11439 cell_area_um2=6121.3 period_ns=0.833
   setup_slack_ns=0.012034 hold_slack_ns=0.007535

Timing closes at sign-off with 12.0 ps of setup and 7.5 ps of hold slack over both modes and all
corners, a little better than the flow's own report (6.4 and 7.8 ps).

The power and drop checks did not run: the slice is tested where it stands in the top's bench,
and that bench needs every macro model of the top, which the slice's configuration did not name.
The configuration now names the cache SRAM and the sensor as well (commit 7923b7e); the checks
have not been run again.

The electrical failures are the flow's. One net driven through ``rebuffer982`` has a 0.51 ns slew
at the slow corner, and three chain ends reach ``scan_out`` straight from a flop, with no port
buffer. Both are for the next layout run: a slew repair after routing, and a buffer on every
``scan_out`` after stitching. Neither has been fixed yet.
