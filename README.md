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

Figures come from the runs named in the last column (`runs/`). Those of `runs/25` are from the CI
trial of commit fe6cb27 and the sign-off runs on the same build, whose final DEFs equal the trial's
byte for byte. Later commits add tests for the partitions' surviving mutants and change documents,
records, pictures and pending-row texts; CI passed on commit 6749ade from a clean clone (47 minutes). The RTL's
logic is frozen at commit 7741b58. The slice and the encoder are signed off: each passed a whole
sign-off run (SIGNOFF PASS) on the layout that CI builds now. The top is not signed off: its first
whole run (`runs/25`) failed three checks, listed in `signoff/pending` (gate-level simulation of the
ring runs on the final netlist, the static drop with the partitions' own power, and one DRC marker),
so the design as a whole is not signed off.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Decode rate, sustained workload | at least 36 Gsample/s | 38.09 Gsample/s, 38.40 on raw tiles | bench `workload`, `raw_workload` (runs/25) |
| Decode rate at 200 cycles of read latency, 2:1 content | at least 36 Gsample/s | 37.17 | bench `latency_coded` (runs/25) |
| Decode rate at 90 cycles of read latency, raw content | at least 36 Gsample/s | 38.01 | bench `latency_raw` (runs/25) |
| Encode rate | 9.6 Gsample/s | 9.60 | bench `workload` (runs/25) |
| Hit to first AXI read | at most 6 cycles | 6 | bench `workload`, `cache` (runs/25) |
| Coverage of the RTL | 90% of lines and branches | 100% and 100% after five written exclusions | top whole run (runs/25) |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20; the survivor of each draw is proved equivalent (`make proofs`). The partitions' own draws: slice 26 of 30 and 17 of 20, encoder 28 of 30 and 19 of 20; their survivors are killed, proved or argued in `doc/checks.rst` | runs/25 |
| Setup at SS, 0.833 ns, 25 ps uncertainty, 5% OCV | no negative slack | sign-off: slice +16.8 ps, encoder +75.7 ps, top +26.8 ps; flat across both levels +12.3 ps | runs/25 |
| Hold at SS and FF, 10 ps uncertainty | no negative slack | sign-off: slice +10.2 ps, encoder +12.8 ps, top +10.2 ps; flat +30.0 ps at SS, +6.5 ps at FF | runs/25 |
| Placed setup within about 5% of the period | -42 ps | slice +0.2 ps, encoder +39.2 ps, top +34.2 ps | runs/25 |
| Clock insertion through both levels | at most 650 ps, skew 120 ps | 419.9 ps, skew 75.6 ps (flat, slow corner, 66,985 sinks) | runs/25 |
| SLVT share | at most 35% | 2.96% over 284,876 cells | runs/25 |
| Starting utilization of the partitions | 63% | slice 63.21%, encoder 63.22%, each within one row (0.25% and 0.47%) | runs/25 |
| Channels between partitions | at most 12 um | 10.8 um | runs/25 |
| Die outline | 4:3, 94,100 to 94,130 um2 | 354.24 x 265.68 um, 94,114 um2, fixed in the floorplan scripts | top whole run (runs/25) |
| Sensor corner at 55% W, 40% H with a 6 um keep-out | exact | 194.832, 106.272 um, no cell within 6 um | runs/25 |
| Sensor interface at SS and FF | no negative slack | worst 602.5 ps (`ts_dout` setup at SS) | flat timing (runs/25) |
| Routing layers | slice M5, encoder M6, top M7 | within them at every level, GDS at every level; the router's report and the sign-off's routing check clean at every level | runs/25 |
| Scan chains | one clock each, about 1,000 flops at most | 89 chains, longest 952, shifted through in simulation | runs/25 |
| Static IR drop | 2% per rail (0.5% partition, 1.5% top), 1% at the sensor | slice 0.320% VDD, 0.305% VSS; encoder 0.376%, 0.385%; **top 4.30% VDD, 5.44% VSS at the encoder with the partitions' own power (fails, listed)**; at the sensor's pins 0.634% | sign-off `ir` and `sensor_ir.py` (runs/25) |
| Cells (estimate; slice, encoder, top) | 48,000 / 65,000 / 35,000, about 290,000 in all | synthesized 34,254 / 36,397 / 62,662; routed 39,925 / 43,202 / 81,974, 284,876 flat | runs/25 |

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
  and `runs/24`, and again on those that CI builds now (`runs/25`).
- Partition pins are 0.27 um long, and the partitions' own cuts are kept back from their outer
  0.15 um, where the top's vias land: the router reports no violation at any level, and the top's
  sign-off routing check finds no marker, against 12 and 10 in `runs/24` (`runs/25`).
- The top's first whole sign-off run (`runs/25`): 26 checks pass, among them LVS, equivalence with
  the synthesized netlist and the RTL, crossings, slack in every mode and corner, clocks, bench,
  coverage, mutants and the `levels` check on the partitions' PASS.

Open (each listed in `signoff/pending` where a check sees it):

- The top is not signed off. Its whole run failed three checks:
  - Gate-level simulation of the final netlist fails the two ring runs from every start, each ring
    frame coming back one bit late; the synthesized netlist passes all twelve runs. A probe shows the
    gate in front of the ring's input register still holding its old value at the clock edge 2.5 ns
    after the bench changed its input at the falling edge, so the simulation's schedule is
    suspected; not yet shown (`fbc_top:gatesim`).
  - Static drop: 4.30% on VDD and 5.44% on VSS at the encoder and 3.1 to 3.3% at the slices, against
    the top's 1.5% share, now that the partitions' own 366 mW flow through the top's grid. The drop
    of `runs/24` (0.79%, 1.29%) counted only the top's own power and was too low. The M8 and M9 straps
    and the encoder's M7 straps need strengthening (`fbc_top:ir`).
  - DRC deck: one M2 corner-to-corner marker at the encoder's south edge on 195 of 972 windows, down
    from 3 in `runs/24` (`fbc_top:drc`).
- The partitions' own mutant draws left 4 and 3 survivors in the slice's draws and 2 and 1 in the
  encoder's (`runs/25`). Four are now killed (one in the top's bench, three in the unit benches, which
  have no make target and are not in CI), four proved (`make proofs`) and two argued
  (`doc/checks.rst`); the sign-off's count, which runs only the top's bench, will still show four.
- The top's hold cells rose from 4,984 to 8,919 with the new partition layouts, on the partitions'
  outputs (slice `ret_data`, encoder `wb_data`); the cause is not traced (`runs/25`). The slices' read
  data still carries about 1,000 hold cells in each slice (`runs/23`).
- `make signoff` from a clean checkout has not been run in one go; the runs of `runs/25` are on a
  working build whose DEFs equal the clean CI build's. Release 1.0 (`signoff run --release` at every
  level and `make handoff` on that commit) is not yet run.

## Building and testing

The test command is `make ci` (run by `.ci/run`, about 45 minutes on 15 cores). It needs the tools
named in `tools/README.rst`, OpenROAD, Verilator and the sign-off command `signoff`, which judges
the design (`signoff help`). `make flow` takes every level to GDS, `make signoff` runs the full
sign-off of every level and the checks across the levels, `make equiv` proves the placed netlists
equal to the RTL, `make check-scripts-selftest` shows each own check failing on its bad case, `make proofs` runs
the mutant proofs, `make handoff` builds and checks the hand-off folder (`doc/integration.rst`), and
`make model` runs the Murphi models (Debian package `rumur`, outside CI).
