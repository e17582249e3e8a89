19: CI from a clean checkout, every level routed
================================================

``.ci/run`` ran in a fresh clone of commit 9195988 with an empty build folder and an empty HOME. It
passed (exit 0) in 51 minutes 58 seconds, with the bench, coverage and mutants beside the flow
(``make ci``, four jobs). Excerpt:

.. code-block:: text

   PASS  bench        16 of 16 items passed
   PASS  coverage     8 of 8 items passed
   PASS  mutants      2 of 2 items passed
   CHECK floorplan_slice FAIL utilization 63.0%, ... 1 failures         (listed)
   CHECK floorplan_enc PASS utilization 61.6%, layers to M6, 16 chains up to 714 flops, 0 failures
   CHECK floorplan_top PASS widest channel 10.8 um, sensor at 194.832 106.272, layers to M7,
   25 chains up to 952 flops, 0 failures
   CHECK slack_place_fbc_slice PASS setup -1.2 ps, hold -10.1 ps, listed as open in signoff/pending
   CHECK slack_place_fbc_enc PASS setup -92.7 ps, hold -8.2 ps, listed as open in signoff/pending
   CHECK slack_place_fbc_top PASS setup -31.1 ps, hold -11.4 ps, listed as open in signoff/pending
   CHECK slack_route_fbc_slice PASS setup 22.9 ps, hold 9.1 ps
   CHECK slack_route_fbc_enc PASS setup 40.9 ps, hold 13.4 ps
   CHECK slack_route_fbc_top PASS setup 7.9 ps, hold 10.0 ps
   CHECK flat_timing_func PASS setup slow 12.4 ps, hold slow 14.3 ps, hold fast 6.8 ps
   CHECK flat_timing_shift PASS setup slow 3035.6 ps, hold slow 14.3 ps, hold fast 6.8 ps
   CHECK clock_tree PASS insertion 404.3 ps, skew 61.5 ps at slow (fast 224.6, 42.4) over 66985 sinks
   CHECK vt_share PASS 3.15% SLVT of 297372 cells under fbc_top (limit 35%)
   CHECK scan_shift PASS 89 chains, longest 952 flops
   CHECK x_after_reset PASS 12 control outputs known in 863 samples
   equiv-fbc_top: synthesis proof, exit 0 after 37 s
   equiv-fbc_top: layout proof, exit 0 after 9 s

The bench figures: decode 38.09 Gsample/s on the workload, 38.40 on raw tiles, 37.17 at 200 cycles
of latency on 2:1 content and 38.01 at 90 cycles on raw content, encode 9.60, 6 cycles from a hit
to its read. Coverage is 100% of lines and branches with five written exclusions; mutants 28 of 30
(93.3%) and 20 of 20 in control logic. The survivors are a valid-select bit of the cache's way 1
stuck at 1 (``fbc_lt_cache.sv:127``) and one encoder FIFO clock gate's clock inverted
(``fbc_clk_gate.sv:9``), both unanswered. The placement figures repeated those of record 18 to the
tenth of a picosecond.

The routed levels: slice 40,069 cells, encoder 45,417, top 91,679 (14,653 um2, 50.8% of the area
outside macros), 297,372 flat. Flat timing reads each slice instance's SPEF with its path.

The sign-off command then ran on this layout of the top, for the checks that record 18 had failed
or that the last commits changed (``--only slack,electrical,structure,crossings,clocks,sdc,
constrained,exceptions``):

.. code-block:: text

   PASS  structure    7 of 7 items passed
   PASS  crossings    8 of 8 items passed
   FAIL  electrical   11 of 13 items passed
           fail slew/func/SS: 2 pins over; worst rebuffer6371/A 0.321 ns (at most 0.32),
           u_enc/wb_data[273] 0.3206 ns (at most 0.32)
   PASS  slack        48 of 48 items passed

The top's DRC, LVS, IR and routing checks were not run again on this layout.
