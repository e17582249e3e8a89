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
the top (`runs/27`). Since then the RTL has changed in two places: the row decoder no longer reads
outside a tile when a row's codes end before or after its stated length, and the front end gives
each request to the first slice with room in place of strict rotation. The layout of all three
levels in the table is that of commit 93d735a (`runs/30`). The encoder's final netlist is the
release's, byte for byte, but no sign-off run has judged its GDS as written on this machine. The slice and the top
were signed off again on that layout with `--record` (`runs/30`; the slice's run had not ended when
it was recorded), and neither passes: the decode
rate on tiles of mixed sizes and with table fills is below 36 Gsample/s at the read latencies of the
bench's rate phases, so two of its twelve runs fail, at every level that runs the bench, and the
slice misses its clock slew limit at the typical corner. Timing
figures of paths that start or end at an SRAM or register-file pin rest on typical-only memory
views and are estimates; the table gives them apart.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Decode rate, sustained workload | at least 36 Gsample/s | 38.33 Gsample/s, 38.40 on raw tiles | bench `workload`, `raw_workload` (runs/30) |
| Decode rate at 200 cycles of read latency, 5-beat tiles | at least 36 Gsample/s | 37.17 | bench `latency_coded` (runs/30) |
| Decode rate at 200 cycles, tiles of 3 to 7 beats | at least 36 Gsample/s | **34.36, missed** (36 up to 170 cycles) | bench `latency_coded`, phase `latency_coded_sizes` (runs/30) |
| Decode rate at 90 cycles, raw tiles | at least 36 Gsample/s | 38.01 | bench `latency_raw` (runs/30) |
| Decode rate at 90 cycles, half raw and half 5-beat tiles | at least 36 Gsample/s | **34.78, missed** (36 up to 70 cycles) | phase `latency_raw_mixed` (runs/30) |
| Decode rate at 90 cycles, raw tiles with one table fill per 32 | at least 36 Gsample/s | **31.41, missed** (36 up to 50 cycles) | phase `latency_raw_misses` (runs/30) |
| Encode rate | 9.6 Gsample/s | 9.60, with write responses 6 cycles after the last W beat | bench `workload` (runs/30) |
| Hit to first AXI read | at most 6 cycles | 6 | bench `workload`, `cache` (runs/30) |
| Coverage of the RTL | 90% of lines and branches | **not measured on this RTL**: the check needs every bench run to pass. 100% and 100% after five written exclusions on the release RTL | runs/30, runs/27 |
| Mutants | 26 of 30, 14 of 20 in control | **not judged on this RTL**: with two bench runs failing, the sign-off judges no mutant. On the release RTL 29 of 30 and 19 of 20, slice 27 of 30 and 17 of 20, encoder 28 of 30 and 19 of 20 | runs/27 |
| Setup at SS, 0.833 ns, 25 ps uncertainty, 5% OCV | no negative slack | sign-off: slice +15.5 ps, encoder +75.7 ps (runs/27), top +46.5 ps; flat across both levels +20.2 ps. Paths at memory pins (estimates): flat +129.5 ps | runs/30 |
| Hold at SS and FF, 10 ps uncertainty | no negative slack | sign-off: slice +8.1 ps, encoder +12.8 ps (runs/27), top +7.2 ps; flat +24.6 ps at SS, +6.1 ps at FF. Paths at memory pins (estimates): flat +92.5 ps at SS, +14.2 ps at FF | runs/30 |
| Placed setup within about 5% of the period | -42 ps | slice +8.2 ps, encoder +39.2 ps, top +33.6 ps | runs/30 |
| Clock insertion through both levels | at most 650 ps, skew 120 ps | 446.8 ps, skew 61.2 ps (flat, slow corner, 66,991 sinks) | runs/30 |
| SLVT share | at most 35% | 3.54% over 278,379 cells | runs/30 |
| Starting utilization of the partitions | 63% | slice 63.12%, encoder 63.22%, each within one row | runs/30 |
| Channels between partitions | at most 12 um | **36.3 um, missed**: the spine between the slice columns; the sensor and its keep-out need it between slices 0 and 2, and the floorplan keeps it between slices 1 and 3. The other channels are at most 10.8 um | `check_floorplan.tcl` (runs/30) |
| Die outline | 4:3, 94,100 to 94,130 um2 | 354.24 x 265.68 um, 94,114 um2, fixed in the floorplan scripts | top release run (runs/27) |
| Sensor corner at 55% W, 40% H with a 6 um keep-out | exact | 194.832, 106.272 um, no cell within 6 um | runs/30 |
| Sensor interface at SS and FF | no negative slack | worst 571.4 ps (`ts_dout` setup at SS) | flat timing (runs/30) |
| Routing layers | slice M5, encoder M6, top M7 | within them at every level (floorplan check); the router's report clean at every level | runs/30 |
| Scan chains | one clock each, about 1,000 flops at most | 89 chains, longest 952, shifted through in simulation | runs/30 |
| Static IR drop | 2% per rail (0.5% partition, 1.5% top), 1% at the sensor | top 0.59% VDD, 0.83% VSS; slice 0.320% VDD, 0.305% VSS; at the sensor's pins 0.362%; encoder 0.376%, 0.385% (runs/27) | sign-off `ir`, `sensor_ir.py` (runs/30) |
| Cells (estimate; slice, encoder, top) | 48,000 / 65,000 / 35,000, about 290,000 in all | synthesized 34,291 / 36,397 / 63,274; routed 39,639 / 43,202 / 76,621, 278,379 flat | runs/30 |

## Status

We work from the specification in `doc/plan.rst` and `doc/interface.rst`. The state at this
commit:

Closed:

- Specification, interface, integration notes, budgets, reset test plan and the design review
  table (`doc/`).
- Murphi models of the request path (`make model`, `doc/model.rst`).
- The full RTL at `ROWS = 8`, with the bit-exact reference model, a self-checking bench of twelve
  runs (`tb/`; ten pass, see Open) and six unit benches (`make unit`, in CI). Its logic was frozen at
  commit 7741b58, and two faults have since been mended in the row decoder and the front end's
  slice choice has changed (`runs/30`).
- Coverage and mutants in CI through the sign-off command (neither judged on this RTL, see Open);
  the mutant that survived each draw of the release is proved to change no sampled value (`make
  proofs`, in CI).
- Every level through scan, clock tree, routing, ECO, fill and GDS in CI (`make ci`), with the routed
  slack and the router's own report of each level, flat timing across both levels in both modes with
  the sensor's interface, the clock-tree check, the SLVT share, the scan shift simulation through all
  89 chains and the four-state check after reset, each held to `signoff/pending`.
- Equivalence of the placed netlists with the RTL at every level (`make equiv`), and the
  project's own checks with their self-test (`doc/checks.rst`).
- The outline, frozen at 354.24 x 265.68 um as fixed figures, with both partitions starting at 63%
  within one row.
- The hand-off folder (`make handoff`): GDS, LEF, Liberty per corner, netlists, SPEF and stand-alone
  SDC of every level and the sensor's views, with a manifest and a check that times the folder alone
  against flat timing (`doc/integration.rst`; built in the release run of `runs/27`, 37 files, 0.00 ps
  against flat timing in both modes).
- Release 1.0 (`runs/27`): one `make signoff` on a clean checkout of commit 5eda2af with every
  level's whole sign-off run under the release bars, then `make handoff`. The slice and the encoder:
  SIGNOFF PASS, 28 checks each. The top: SIGNOFF FAIL, 27 passed, failed `ir`
  (the `tool:` row), `drc` and `record` (see Open). The project's own checks on the same build
  pass: flat timing in both modes, the clock tree, the SLVT share, the scan shift through all 89
  chains, the four-state check after reset, the top's drop analysis and the drop at the sensor's
  pins, and the hand-off folder (37 files, timed alone against flat timing).
- Hold padding at the top. The router's hold repair by default also pads ends that meet the margin
  narrowly, and at the top's global routing it put 8,282 cells on about 2,070 ends that missed. The
  top now pads only ends that miss its margin: 3,507 hold cells in place of 10,587, 76,683 top cells
  in place of 83,595, with routed hold +5.1 ps and flat hold +6.5 ps at FF (`runs/27`).
- The DRC class at the partitions' edges. A partition's edge rails carry via stacks that reach 9 to
  23 nm past its south and north edges on M1 to M5, which the abstracts do not show. The top keeps
  M1 to M5 clear over 60 nm outside those edges, open round each signal pin. The release's M3.S.6
  marker is gone, and the deck finds none in the top's windows (`runs/28`).
- A routed hold ECO at the top. Ends that detailed routing leaves under 5 ps are padded on the
  routed top in both modes, with only their nets rerouted. On the layout of `runs/28` it mended one
  chain link (-7.5 ps) with one cell: routed hold +8.7 ps, sign-off +7.4 ps.
- The top's grid: M8 and M9 at 2 um, M9 on half the pitch. With the partitions' current entering
  along their pins, the worst drop is 0.96% VDD and 0.93% VSS against the top's 1.5% (`make
  check-top-ir`, in `make signoff`; `runs/28`).
- The bench drives `ring_sdi`, `ring_ld`, `rst_n` and `ring_rst_n` from static processes, since the
  sign-off's simulator re-evaluates no gate on a write from a class method (`make check-ring-drive`
  holds the ring driver to that, in CI).
- Each bench agent draws from a random generator of its own. With one shared generator, the order in
  which the simulator ran the agents on a clock edge decided which pin got which number, and that
  order differs between the RTL and each netlist, so the netlists ran other stimulus and other cycle
  counts. Now every run takes the same number of cycles on the RTL, the synthesized and the final
  netlist, from every start state (the top's sign-off bench and gate-level runs, `runs/29`).

- The row decoder reads only its tile's own words. A row whose codes ended before its stated
  length let the parser leave a job that the fetcher was still on, so a new job overwrote the
  fetcher's entry and it read round the ring, into other tiles and into a beat being written. A
  code that started in a job's last word took its tail from a stale queue entry. The bench's
  `errors` run now feeds both cases and checks every return against the reference model, and
  `tb/run_bench.sh` adds a monitor of every row read (`runs/30`).
- A request goes to the first slice with room, so one slice that holds large tiles or waits on a
  fill no longer stalls the others (design review rows H to M). It raised the rate on mixed tile
  sizes from 32.4 and 33.3 to 34.4 and 34.8 Gsample/s, still short (see Open).
- The top's static drop. The sign-off's check read 4.17% VDD and 4.66% VSS in `runs/26` to `28`, with
  each partition's current at the centres of its pins. Under the command's version 1.6d it reads
  0.59% and 0.83% on the layout of `runs/30`, against the top's 1.5%, so its `tool:` row is gone.
- The floorplan check judges the channel between side-by-side partitions as well as stacked ones,
  and flat timing reports the paths at every SRAM and register-file pin apart, as estimates.

Open (each listed in `signoff/pending` where a check sees it):

- The decode rate misses 36 Gsample/s inside the read latencies of the bench's rate phases: 34.36
  on tiles of 3 to 7 beats at 200 cycles, 34.78 on half raw and half 5-beat tiles and 31.41 on raw
  tiles with one table fill per 32, at 90 cycles. The interface now states the latencies measured
  on such content (170 cycles coded, 50 with raw tiles and fills). A slice turns requests away with
  up to 9 beats free, since the entry is not known when a request is taken, and in index order every
  request taken during a fill waits on it. Choosing the slice once the entry is known, and fetching
  the next table line ahead, are not done. The two runs `latency_coded` and `latency_raw` fail at
  every level that runs the bench, on the RTL and on both netlists, and with them failing the
  sign-off judges no mutant and measures no coverage, so neither is known for the new front end and row decoder.
- The spine between the slice columns is 36.3 um wide, against at most 12 um for a top channel
  (`floorplan_fbc_top`).
- The slice's clock slew at the typical corner is 85.39 ps against 60 at 4 of its 8,165 clock pins, all on one leaf net at its south-east (`fbc_slice:clocks`). The flow never reads the typical corner, and the release layout passed; the row decoder's change moved the placement. Not repaired.
- The top's `levels` check fails: no sign-off run of the slice or the encoder had judged their GDS
  of this build when the top's run ended. The slice's run had not ended at this commit, and the
  encoder has had no run on its rewritten GDS.
- `scripts/top_ir.py` (`make check-top-ir`) was not run on this layout, since it reads the
  slice's finished sign-off.
- Release 1.0 holds the release's RTL and layout, and no release has been made since. The sign-off
  runs of `runs/30` ran on a build of this machine, not on a clean checkout, and the hand-off folder
  was not built for this layout.
- The deck checks a fifth of the top's windows a run, and other draws (`--seed`) have not been run
  on the new top.
- The partitions pad narrowly met hold ends too (slice 1,907 hold cells, encoder 2,008). A trial of the
  top's setting gave the encoder 1,483 hold cells with clean routes, and left the slice with 83
  router violations in one spot at its south edge (x 115 to 120 um), after global routes with 1,612
  overflowing gcell edges against the current layout's 917. The cause is not traced, so the
  partitions keep their settings.
- The top's hold cells were not traced end by end since the release (4,402 on the layout of
  `runs/28` against the release's 3,507).
- Stated and not tested: that `mc_req_valid` and `rec_valid` may fall before their transfer (no bench
  run withdraws a valid), the write-response latency of 200 cycles behind the encode rate (derived;
  the bench answers writes after 6 cycles), the goals at `ROWS = 4` (never built), and the bound of
  56 requests in flight (no run counts them).
- In the sign-off's bench the row-read monitor cannot run (the bench may not reach inside the
  design), so on the netlists a stray row read shows only through wrong samples.

## Building and testing

The test command is `make ci` (run by `.ci/run`, about 40 minutes on 15 cores). It needs the tools
named in `tools/README.rst`, OpenROAD, Verilator and the sign-off command `signoff`, which judges
the design (`signoff help`). `make flow` takes every level to GDS, `make signoff` runs the full
sign-off of every level and the checks across the levels, `make equiv` proves the placed netlists
equal to the RTL, `make check-scripts-selftest` shows each own check failing on its bad case, `make unit` runs
the unit benches, `make check-top-ir` the top's drop analysis after its sign-off, `make proofs` runs
the mutant proofs, `make handoff` builds and checks the hand-off folder (`doc/integration.rst`), and
`make model` runs the Murphi models (Debian package `rumur`, outside CI). The release run was
`make -k -j3 signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=6 SIGNOFF_JOBS.fbc_top=13`, about 4 hours on
15 cores, then `make handoff`.
