# Sundarbans-FBC

Sundarbans-FBC is the lossless reference-frame compressor of one codec core of an 8K
transcoding SoC. It decodes 64x8 tiles of 10-bit samples for motion compensation at 32
samples a cycle, encodes reconstructed tiles at 8 samples a cycle, and reaches DRAM through
one AXI4 master with 512-bit data. Samples are predicted by the median edge predictor and
their residuals sent as Golomb-Rice codes. Every tile has a fixed 640-byte slot and a 5-bit
length-table entry. The target is ASAP7 at 1.2 GHz (SS, 0.63 V, 100 C), in two levels. The
top `fbc_top` holds the request front end, the length-table cache, the AXI master, the
configuration ring and a thermal sensor black box. The decode slice `fbc_slice` is a hardened
partition placed four times, and the encoder `fbc_enc` is placed once.

<img src="doc/images/fbc_top.png" width="560" alt="Routed top level: the cache SRAMs in the west column, four slices around the spine and the sensor, the encoder along the south edge">

## Targets and results

Release 1.0 is commit 5eda2af (tag `release-1.0`), signed off at the slice and the encoder and not at
the top (`runs/27`). Since then the row decoder reads only its own tile, the front end sizes each
request's ring reservation by a look at the waiting request and fetches the next table line ahead,
a request that follows a withdrawal is never taken on the look of the one before, and a slice takes
a request into ring debt when no slice can hold its tile whole (`runs/31`, `runs/32`). The
partitions' layout is that of commit ee474a2 (`runs/31`), unchanged since. The top's layout in the
table is that of commit 2da07bd, the RTL of this commit, checked by the flow and the project's own
scripts (`runs/32`). The last whole sign-off runs are of the slice and the encoder on their layout
(`runs/31`, SIGNOFF PASS each) and of the top on its layout of commit 958c149, before the ring
debt (`runs/32`): the top passed 27 checks and failed `ir` (4.18% and 4.66% against its 1.5% share, once its run counted the partitions' own power) and `levels` (the partitions' runs had judged an earlier `fbc_front.sv`). The top of this commit has had no sign-off run, so the design is
not signed off. Timing figures of paths that start or end at an SRAM or register-file pin rest on
typical-only memory views and are estimates; the table gives them apart.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Decode rate, sustained workload | at least 36 Gsample/s | 38.40 Gsample/s, 38.40 on raw tiles | bench `workload`, `raw_workload` (runs/32) |
| Decode rate at 200 cycles of read latency, 5-beat tiles | at least 36 Gsample/s | 38.40 | bench `latency_coded` (runs/32) |
| Decode rate at 200 cycles, tiles of 3 to 7 beats | at least 36 Gsample/s | 38.05 (36 up to 250 cycles) | phase `latency_coded_sizes` (runs/32) |
| Decode rate at 90 cycles, raw tiles | at least 36 Gsample/s | 38.40 (36 up to 100 cycles) | bench `latency_raw` (runs/32) |
| Decode rate at 90 cycles, half raw and half 5-beat tiles, every order of the sizes | at least 36 Gsample/s | lowest 36.88 over the phase's six orders, 36.64 over sixty (36 up to 100 cycles) | phase `latency_raw_mixed` (runs/32) |
| Decode rate at 90 cycles, raw tiles with one table fill per 32 | at least 36 Gsample/s | 38.40 (36 up to 110 cycles) | phase `latency_raw_misses` (runs/32) |
| Decode rate at about 100 cycles on content with raw tiles, mixes included | at least 36 Gsample/s | **missed for heavy mixes**: a quarter raw 36 up to 140, half raw up to 100, three quarters raw up to 90 (35.54 at 100), raw with 8-beat tiles up to 60; coded at 8 beats up to 120, at 9 beats up to 70, at 10 beats up to 50 | characterization runs (runs/32) |
| Encode rate | 9.6 Gsample/s | 9.60, with write responses 6 cycles after the last W beat | bench `workload` (runs/32) |
| Hit to first AXI read | at most 6 cycles | 6, also for every hit taken after a withdrawn request | bench `workload`, `cache`, `withdraw` (runs/32) |
| Coverage of the RTL | 90% of lines and branches | top 100% of lines and 99.9% of branches (one branch of `fbc_front.sv` not reached); slice and encoder 100% and 100% (runs/31) | sign-off `coverage` (CI run of commit 35660dc, runs/32) |
| Mutants | 26 of 30, 14 of 20 in control | top 29 of 30, 20 of 20 in control; slice 28 of 30, 18 of 20; encoder 28 of 30, 19 of 20 (runs/31) | sign-off `mutants` (CI run of commit 35660dc, runs/32) |
| Setup at SS, 0.833 ns, 25 ps uncertainty, 5% OCV | no negative slack | sign-off: slice +2.4 ps, encoder +75.7 ps (runs/31), top of 958c149 +29.7 ps; flat across both levels on the top of 2da07bd +20.2 ps. Paths at memory pins (estimates): flat +121.3 ps | runs/31, runs/32 |
| Hold at SS and FF, 10 ps uncertainty | no negative slack | sign-off: slice +8.1 ps, encoder +12.8 ps (runs/31), top of 958c149 +10.0 ps; flat on the top of 2da07bd +23.5 ps at SS, +2.9 ps at FF. Paths at memory pins (estimates): flat +9.0 ps at FF | runs/31, runs/32 |
| Placed setup within about 5% of the period | -42 ps | slice +8.2 ps, encoder +39.2 ps (runs/31), top **-50.2 ps, missed** (the ring's allocation count and the slice choice; routed +49.8 ps, listed) | runs/32 |
| Clock insertion through both levels | at most 650 ps, skew 120 ps | 431.6 ps, skew 60.2 ps (flat, slow corner, 67,449 sinks) | runs/32 |
| Clock slew at every clock pin | 60 ps at TT (sign-off) | sign-off at TT: slice 41.3 ps, encoder 29.3 ps (runs/31), top of 958c149 27.8 ps; the slice's routed SDC holds 66 ps at SS, met at every corner (`check-clock-slew`) | runs/31, runs/32 |
| SLVT share | at most 35% | 3.90% over 284,297 cells | runs/32 |
| Starting utilization of the partitions | 63% | slice 63.12%, encoder 63.22%, each within one row | runs/30 |
| Channels between partitions | at most 12 um | **36.3 um, missed**: the spine between the slice columns; the sensor and its keep-out need it between slices 0 and 2, and the floorplan keeps it between slices 1 and 3. The other channels are at most 10.8 um | `check_floorplan.tcl` (runs/31) |
| Die outline | 4:3, 94,100 to 94,130 um2 | 354.24 x 265.68 um, 94,114 um2, fixed in the floorplan scripts | top release run (runs/27) |
| Sensor corner at 55% W, 40% H with a 6 um keep-out | exact | 194.832, 106.272 um, no cell within 6 um | runs/31 |
| Sensor interface at SS and FF | no negative slack | worst 547.6 ps (`ts_dout` setup at SS) | flat timing (runs/32) |
| Routing layers | slice M5, encoder M6, top M7 | within them at every level (floorplan check); the router's report clean at every level | runs/31 |
| Scan chains | one clock each, about 1,000 flops at most | 89 chains, longest 971, shifted through in simulation | runs/32 |
| Static IR drop | 2% per rail (0.5% partition, 1.5% top), 1% at the sensor | slice 0.320%, 0.305%; encoder 0.376%, 0.385% (runs/31); top of 958c149 **4.18% VDD, 4.66% VSS, missed** at the encoder once the sign-off counts the partitions' own power (listed); the project's analysis with the partitions' current along their pins 0.96% and 0.94% and the sensor's pins 0.362% (runs/31) | sign-off `ir` (runs/32), `check-top-ir`, `sensor_ir.py` (runs/31) |
| Cells (estimate; slice, encoder, top) | 48,000 / 65,000 / 35,000, about 290,000 in all | synthesized 34,291 / 36,397 / 66,715; 284,297 flat after routing | runs/31, runs/32 |

## Status

We work from the specification in `doc/plan.rst` and `doc/interface.rst`. The state at this
commit:

Closed:

- Specification, interface, integration notes, budgets, reset test plan and the design review
  table (`doc/`).
- Murphi models of the request path (`make model`, `doc/model.rst`): four runs pass, each under
  three minutes, with the slice chosen at acceptance, the reservation sized by the look, the ready
  gate after a withdrawal, ring debt with reads held for their positions and the next-line
  prefetch.
- The full RTL at `ROWS = 8`, with the bit-exact reference model, a self-checking bench of
  fourteen runs (`tb/`; all pass) and six unit benches (`make unit`, in CI). Its logic was frozen
  at commit 7741b58; since then two faults of the row decoder have been mended (`runs/30`) and the
  front end has changed for the decode rate and for withdrawn requests (`runs/31`, `runs/32`).
- The decode rate on mixed tile sizes and with table fills. A request that waits on the pins is
  looked up before it is taken and reserves its tile's own beats, goes to the slice that holds the
  fewest tiles and then the least room that holds it, and a lookup at tile offset 16 fetches the
  next table line ahead. A slice takes a request into ring debt when no slice can hold its tile
  whole, and each read waits until its ring position is freed. The rate phases pass at 200 and 90
  cycles: 38.05 on 3 to 7 beats, 38.40 on raw tiles with fills, and half raw, half 5-beat tiles on
  six orders of the sizes at 36.88 or more (design review rows H, I, N to V and W to Z,
  `runs/31`, `runs/32`).
- Every hit meets 6 cycles, also one taken right after a withdrawn request: `mc_req_ready` is
  gated by the registered valid samples when ready rose on a look, and interface rule 5 keeps a
  waiting request unchanged (design review row S, bench run `withdraw`, `runs/32`).
- Coverage and mutants in CI through the sign-off command; the mutant that survived each draw of
  the release is proved to change no sampled value (`make proofs`, in CI).
- Every level through scan, clock tree, routing, ECO, fill and GDS in CI (`make ci`), with the routed
  slack and the router's own report of each level, flat timing across both levels in both modes with
  the sensor's interface, the clock-tree check, the clock slew at every corner (`make
  check-clock-slew`), the SLVT share, the scan shift simulation through all 89 chains and the
  four-state check after reset, each held to `signoff/pending`.
- The slice's clock slew. A leaf that the router ran about 100 um round a crowded strip gave 85.39
  ps at the typical corner against 60. The slice's routed SDC limits clock slew to 66 ps at the slow
  corner, and its routed ECO gives the far sinks of such a leaf a buffer of their own behind a short
  chain that keeps their arrival (`runs/31`).
- Equivalence of the placed netlists with the RTL at every level (`make equiv`), and the
  project's own checks with their self-test (`doc/checks.rst`).
- The outline, frozen at 354.24 x 265.68 um as fixed figures, with both partitions starting at 63%
  within one row.
- The hand-off folder (`make handoff`): GDS, LEF, Liberty per corner, netlists, SPEF and stand-alone
  SDC of every level and the sensor's views, with a manifest and a check that times the folder alone
  against flat timing (`doc/integration.rst`; built in the release run of `runs/27`, 37 files, 0.00 ps
  against flat timing in both modes).
- Release 1.0 (`runs/27`): one `make signoff` on a clean checkout of commit 5eda2af with every
  level's whole sign-off run under the release bars, then `make handoff`.
- Hold padding at the top only on ends that miss its margin, a routed hold ECO at the top, the DRC
  class at the partitions' edges, the top's grid and static drop, the ring driver's static processes
  and each bench agent's own random generator (`runs/27` to `runs/30`).
- The row decoder reads only its tile's own words (`runs/30`).
- The floorplan check judges the channel between side-by-side partitions as well as stacked ones,
  and flat timing reports the paths at every SRAM and register-file pin apart, as estimates.

Open (each listed in `signoff/pending` where a check sees it):

- The design is not signed off: the top of this commit (with the ring debt) has had no sign-off run.
  The top's last whole run is of commit 958c149 (27 checks passed; `ir` and `levels` failed, both listed), and its `levels` check
  judged the partitions' finished runs of `runs/31`; the partitions' runs were not repeated, since
  their layouts are unchanged. A whole `make signoff` in its order has not been run.
- The top's static drop in the sign-off reads 4.18% on VDD and 4.66% on VSS at the encoder against
  its 1.5% share once the run counts the partitions' own power, which it did for the first time in
  `runs/32` (`fbc_top:ir`). Not traced.
- The read latency stated before for content with raw tiles (about 100 cycles) is met by raw,
  a quarter raw and half raw mixes, and missed by three quarters raw (90 cycles; 35.54 Gsample/s at
  100), half raw with 8-beat tiles (60) and content that codes at 9 or 10 beats a tile (70 and 50)
  (`interface.rst`, Read latency). A coded tile holds its ring beats until its last row is decoded.
  Releasing its leading beats once every row has fetched past them would change the slice; not done.
- A rate phase may stall the R channel for a cycle or two where one slice takes consecutive requests
  because only it holds a raw tile whole; the interface states this case, and the bench fails only
  on other stalls. Such stalls, of 1 or 2 cycles, came in 9 of 60 orders of the mixed phase at 90
  cycles (seeds 21 to 30).
- The spine between the slice columns is 36.3 um wide, against at most 12 um for a top channel
  (`floorplan_fbc_top`).
- The top's placed setup is -50.2 ps at the ring's allocation count (`u_front.write_ptr`), the slice
  choice and the reservation register, which the clock tree's repair closes (+49.8 ps routed;
  `slack_place_fbc_top`).
- The slice's own routed report reads -6.4 ps at `u_ring.rd_addr_q[0]` and -3.3 ps at
  `u_ring.in_sel`, input-port paths whose sinks clock earlier after the clock slew relief; the
  sign-off's extraction reads +2.4 ps at SS there (`slack_route_fbc_slice`).
- Release 1.0 holds the release's RTL and layout, and no release has been made since. The sign-off
  runs of `runs/31` and `runs/32` ran on builds of this machine, not on a clean checkout, and the
  hand-off folder was not built for these layouts.
- The deck checks a fifth of the top's windows a run, and other draws (`--seed`) have not been run
  on the new top.
- The partitions pad narrowly met hold ends too (slice 1,907 hold cells, encoder 2,008); a trial of
  the top's setting left the slice with 83 router violations, not traced.
- Short tiles come only when the motion compensation breaks its rules (a waiting request changed
  while valid stays high). The front-end unit bench makes them that way; the models reach none.
  The unit bench checks that no request is taken from 2 edges after a short tile is known, while
  the plan lets the front end count it at the third or fourth edge; a random run with rule-5 breaks
  showed such takes and is not in the bench. One rotation guard (no rotation in a cycle in which a
  hit enters the same queue) is not reached by any test. The bench checks rule 1 only for taken
  requests, not for one that waits on the pins while its tile is encoded.
- The protocol models check debt only with one slice (two slices always find an empty one at their
  size), never reach a first read that waits in the hold register for its position (the unit
  bench does), and do not model the choice's key for the slice of the last edge or the wait of
  continuation reads behind a request in the lookup pipeline.
- Stated and not tested: the write-response latency of 200 cycles behind the encode rate (derived;
  the bench answers writes after 6 cycles), the goals at `ROWS = 4` (never built), the bound of 56
  requests in flight (no run counts them), and a run of invalid-entry requests delaying `rec_done`
  (design review row V).
- The bench's ring check sees frees only as bounds from the pins, so a read gate that fails at
  short latency may show only through wrong data; two open requests for one tile on different
  slices cannot be told apart, and the reads in that window are counted and skipped. The reset runs
  with a random start state fail in the row monitor at cycle 1 at seed 103 on every RTL tried,
  the bench's own seeds 9 to 11 pass; not traced.
- In the sign-off's bench the row-read monitor cannot run (the bench may not reach inside the
  design), so on the netlists a stray row read shows only through wrong samples.

## Building and testing

The test command is `make ci` (run by `.ci/run`, about 59 minutes on 15 cores for commit 35660dc, with a sign-off run beside it). It needs the tools
named in `tools/README.rst`, OpenROAD, Verilator and the sign-off command `signoff`, which judges
the design (`signoff help`). `make flow` takes every level to GDS, `make signoff` runs the full
sign-off of every level and the checks across the levels, `make equiv` proves the placed netlists
equal to the RTL, `make check-scripts-selftest` shows each own check failing on its bad case, `make unit` runs
the unit benches, `make check-top-ir` the top's drop analysis after its sign-off, `make proofs` runs
the mutant proofs, `make handoff` builds and checks the hand-off folder (`doc/integration.rst`), and
`make model` runs the Murphi models (Debian package `rumur`, outside CI). The release run was
`make -k -j3 signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=6 SIGNOFF_JOBS.fbc_top=13`, about 4 hours on
15 cores, then `make handoff`.
