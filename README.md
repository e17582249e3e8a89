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

Figures come from the runs named in the last column (`runs/`). Those of `runs/24` are from the CI
trial of commit 0ccd8bd (later commits change only documents, records, pictures and pending-row
texts) and the sign-off runs on the same layouts, which equal the trial's line for line. The RTL's
logic is frozen at commit 7741b58. The slice and the encoder are signed off: each passed a whole
sign-off run (SIGNOFF PASS) on the layout that CI builds now (`runs/24`). The top is not signed off:
it has had no whole run, and its routing check and DRC deck have open markers at the partitions'
pins, so the design as a whole is not signed off.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Decode rate, sustained workload | at least 36 Gsample/s | 38.09 Gsample/s, 38.40 on raw tiles | bench `workload`, `raw_workload` (runs/24) |
| Decode rate at 200 cycles of read latency, 2:1 content | at least 36 Gsample/s | 37.17 | bench `latency_coded` (runs/24) |
| Decode rate at 90 cycles of read latency, raw content | at least 36 Gsample/s | 38.01 | bench `latency_raw` (runs/24) |
| Encode rate | 9.6 Gsample/s | 9.60 | bench `workload` (runs/24) |
| Hit to first AXI read | at most 6 cycles | 6 | bench `workload`, `cache` (runs/24) |
| Coverage of the RTL | 90% of lines and branches | 100% and 100% after five written exclusions | runs/24 |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20; the survivor of each draw is proved equivalent (`make proofs`) | runs/24 |
| Setup at SS, 0.833 ns, 25 ps uncertainty, 5% OCV | no negative slack | routed: slice +19.1 ps, encoder +55.8 ps, top +63.6 ps; flat across both levels +19.7 ps | runs/24 |
| Hold at SS and FF, 10 ps uncertainty | no negative slack | routed: slice +10.6 ps, encoder +14.1 ps, top +10.6 ps; flat +22.0 ps at SS, +8.6 ps at FF | runs/24 |
| Placed setup within about 5% of the period | -42 ps | slice +0.9 ps, encoder -8.6 ps (listed), top +13.6 ps | runs/24 |
| Clock insertion through both levels | at most 650 ps, skew 120 ps | 419.3 ps, skew 48.2 ps (flat, slow corner, 66,985 sinks) | runs/24 |
| SLVT share | at most 35% | 3.62% over 280,215 cells | runs/24 |
| Starting utilization of the partitions | 63% | slice 63.21%, encoder 63.22%, each within one row (0.25% and 0.47%) | runs/24 |
| Channels between partitions | at most 12 um | 10.8 um | runs/24 |
| Die outline | 4:3, 94,100 to 94,130 um2 | 354.24 x 265.68 um, 94,114 um2, fixed in the floorplan scripts | runs/24 |
| Sensor corner at 55% W, 40% H with a 6 um keep-out | exact | 194.832, 106.272 um, no cell within 6 um | runs/24 |
| Sensor interface at SS and FF | no negative slack | worst 572.3 ps (`ts_dout` setup at SS) | flat timing (runs/24) |
| Routing layers | slice M5, encoder M6, top M7 | within them at every level, GDS at every level | runs/24 |
| Scan chains | one clock each, about 1,000 flops at most | 89 chains, longest 952, shifted through in simulation | runs/24 |
| Static IR drop | 2% per rail (0.5% partition, 1.5% top), 1% at the sensor | slice 0.32% VDD, 0.30% VSS; encoder 0.376%, 0.385%; top 0.79%, 1.29%; at the sensor's pins 0.454%, 0.494% | sign-off `ir` and `sensor_ir.py` (runs/24) |
| Cells (estimate; slice, encoder, top) | 48,000 / 65,000 / 35,000, about 290,000 in all | synthesized 34,254 / 36,397 / 62,662; routed 39,822 / 42,872 / 78,055, 280,215 flat | runs/24 |

## Status

We work from the specification in `doc/plan.rst` and `doc/interface.rst`. The state at this
commit:

Closed:

- Specification, interface, integration notes, budgets, reset test plan and the design review
  table (`doc/`).
- Murphi models of the request path (`make model`, `doc/model.rst`).
- The full RTL at `ROWS = 8`, its logic frozen at commit 7741b58, with the bit-exact reference
  model and a self-checking bench of twelve runs that passes as a whole (`tb/`), and unit benches.
- Coverage and mutants in CI through the sign-off command; the mutant that survives each draw is
  proved to change no sampled value (`make proofs`, in CI).
- Every level through scan, clock tree, routing, ECO, fill and GDS in CI (`make ci`), with the routed
  slack and the router's own report of each level, flat timing across both levels in both modes with
  the sensor's interface, the clock-tree check, the SLVT share, the scan shift simulation through all
  89 chains and the four-state check after reset, each held to `signoff/pending`.
- Equivalence of the placed netlists with the RTL at every level (`make equiv`), and the
  project's own checks with their self-test (`doc/checks.rst`).
- The outline, frozen at 354.24 x 265.68 um as fixed figures, with both partitions starting at 63%
  within one row.
- Real minimum input delays at the partitions' inputs and chains ordered by clock leaf: the top's
  hold cells fell from 17,251 to 4,984 and the flat design from 295,810 to 280,215 cells
  (`runs/23`, `runs/24`).
- The hand-off folder (`make handoff`): GDS, LEF, Liberty per corner, netlists, SPEF and stand-alone
  SDC of every level and the sensor's views, with a manifest and a check that times the folder alone
  against flat timing (`doc/integration.rst`).
- Whole sign-off runs of the slice and the encoder: SIGNOFF PASS at both, on the layouts of `runs/22`
  and again on those that CI builds now (`runs/24`).

Open (each listed in `signoff/pending` where a check sees it):

- The top has had no whole sign-off run, so it is not signed off: its gate-level simulation, the
  rest of its function and logic groups and the DRC deck have to run in one whole run. The
  partitions' PASS that its `levels` check needs is in place (`runs/24`).
- The top's router leaves 12 cut markers where its vias land on partition pins beside the
  partitions' own cuts, which the abstracts now carry; the sign-off's routing check sees 10 of the
  same pairs, and the DRC deck 3 markers at one such place on 195 of 972 windows, down from 143 in
  `runs/21` (`route_drc_fbc_top`, `fbc_top:routing`, `fbc_top:drc`).
- The encoder's placed setup is -8.6 ps, within the 42 ps allowed at placement (listed).
- The slices' read data still carries about 1,000 hold cells in each slice, since the beat registers
  need their data later than the top's 15 ps budget gives (`runs/23`).
- Release 1.0 (`make signoff` from a clean checkout, `signoff run --release` at every level and
  `make handoff` on that commit) is not yet run.

## Building and testing

The test command is `make ci` (run by `.ci/run`, about 45 minutes on 15 cores). It needs the tools
named in `tools/README.rst`, OpenROAD, Verilator and the sign-off command `signoff`, which judges
the design (`signoff help`). `make flow` takes every level to GDS, `make signoff` runs the full
sign-off of every level and the checks across the levels, `make equiv` proves the placed netlists
equal to the RTL, `make check-scripts-selftest` shows each own check failing on its bad case, `make proofs` runs
the mutant proofs, `make handoff` builds and checks the hand-off folder (`doc/integration.rst`), and
`make model` runs the Murphi models (Debian package `rumur`, outside CI).
