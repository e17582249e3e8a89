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

Figures come from the runs named in the last column (`runs/`). Those of `runs/26` are from the
working build of commit 50747e6, whose later commits change no flow input, and from the top's whole
sign-off runs on that build, the last on commit eaea469. CI passed on commit eaea469 from a clean
clone in 38 minutes, and its three final DEFs equal those of that build byte for byte. The
partitions' figures are those of `runs/25`, whose layouts are unchanged. The RTL's logic is frozen
at commit 7741b58. The slice and the encoder are signed off: each passed a whole sign-off run
(SIGNOFF PASS) on the layout that CI builds now. The top is not signed off, so neither is the design
as a whole: its last whole run ended SIGNOFF OPEN, with 28 checks passed and one open in
`signoff/pending`, the static drop, where the sign-off's check takes each partition's current at the
centres of its supply pins (a `tool:` row, with our own analysis standing in).

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Decode rate, sustained workload | at least 36 Gsample/s | 38.09 Gsample/s, 38.40 on raw tiles | bench `workload`, `raw_workload` (runs/26) |
| Decode rate at 200 cycles of read latency, 2:1 content | at least 36 Gsample/s | 37.17 | bench `latency_coded` (runs/26) |
| Decode rate at 90 cycles of read latency, raw content | at least 36 Gsample/s | 38.01 | bench `latency_raw` (runs/26) |
| Encode rate | 9.6 Gsample/s | 9.60 | bench `workload` (runs/26) |
| Hit to first AXI read | at most 6 cycles | 6 | bench `workload`, `cache` (runs/26) |
| Coverage of the RTL | 90% of lines and branches | 100% and 100% after five written exclusions | top whole run (runs/26) |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20; the survivor of each draw is proved equivalent (`make proofs`). The partitions' own draws: slice 26 of 30 and 17 of 20, encoder 28 of 30 and 19 of 20; their survivors are killed (unit benches, `make unit`), proved or argued in `doc/checks.rst` | runs/26, runs/25 |
| Setup at SS, 0.833 ns, 25 ps uncertainty, 5% OCV | no negative slack | sign-off: slice +16.8 ps, encoder +75.7 ps, top +42.2 ps; flat across both levels +12.3 ps | runs/25, runs/26 |
| Hold at SS and FF, 10 ps uncertainty | no negative slack | sign-off: slice +10.2 ps, encoder +12.8 ps, top +12.1 ps; flat +15.6 ps at SS, +9.6 ps at FF | runs/25, runs/26 |
| Placed setup within about 5% of the period | -42 ps | slice +0.2 ps, encoder +39.2 ps, top +16.4 ps | runs/25, runs/26 |
| Clock insertion through both levels | at most 650 ps, skew 120 ps | 431.6 ps, skew 64.9 ps (flat, slow corner, 66,985 sinks) | runs/26 |
| SLVT share | at most 35% | 2.93% over 286,497 cells | runs/26 |
| Starting utilization of the partitions | 63% | slice 63.21%, encoder 63.22%, each within one row (0.25% and 0.47%) | runs/25 |
| Channels between partitions | at most 12 um | 10.8 um | runs/25 |
| Die outline | 4:3, 94,100 to 94,130 um2 | 354.24 x 265.68 um, 94,114 um2, fixed in the floorplan scripts | top whole run (runs/26) |
| Sensor corner at 55% W, 40% H with a 6 um keep-out | exact | 194.832, 106.272 um, no cell within 6 um | runs/25 |
| Sensor interface at SS and FF | no negative slack | worst 582.6 ps (`ts_dout` setup at SS) | flat timing (runs/26) |
| Routing layers | slice M5, encoder M6, top M7 | within them at every level, GDS at every level; the router's report, the sign-off's routing check and its DRC deck (195 of 972 windows at the top) clean at every level | runs/25, runs/26 |
| Scan chains | one clock each, about 1,000 flops at most | 89 chains, longest 952, shifted through in simulation | runs/25 |
| Static IR drop | 2% per rail (0.5% partition, 1.5% top), 1% at the sensor | slice 0.320% VDD, 0.305% VSS; encoder 0.376%, 0.385%; top 1.01% VDD, 0.90% VSS at the worst node with the partitions' current along their pins (`make check-top-ir`); **the sign-off's own check reads 4.17% VDD, 4.66% VSS at the encoder, with each partition's current at the centres of its pins (open, `tool:`)**; at the sensor's pins 0.430% | sign-off `ir`, `top_ir.py` and `sensor_ir.py` (runs/25, runs/26) |
| Cells (estimate; slice, encoder, top) | 48,000 / 65,000 / 35,000, about 290,000 in all | synthesized 34,254 / 36,397 / 62,654; routed 39,925 / 43,202 / 83,595, 286,497 flat | runs/25, runs/26 |

## Status

We work from the specification in `doc/plan.rst` and `doc/interface.rst`. The state at this
commit:

Closed:

- Specification, interface, integration notes, budgets, reset test plan and the design review
  table (`doc/`).
- Murphi models of the request path (`make model`, `doc/model.rst`).
- The full RTL at `ROWS = 8`, its logic frozen at commit 7741b58, with the bit-exact reference
  model and a self-checking bench of twelve runs that passes as a whole (`tb/`), and six unit benches
  (`make unit`, in CI).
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
- The hand-off folder (`make handoff`): GDS, LEF, Liberty per corner, netlists, SPEF and stand-alone
  SDC of every level and the sensor's views, with a manifest and a check that times the folder alone
  against flat timing (`doc/integration.rst`; built on the layouts of `runs/26`, 37 files, 0.00 ps
  against flat timing in both modes).
- Whole sign-off runs of the slice and the encoder: SIGNOFF PASS at both, on the layouts that CI
  builds now (`runs/25`).
- The top's whole sign-off run on commit eaea469 (`runs/26`): 28 checks pass, among them DRC (the M2 marker of
  `runs/25` is gone with the partitions' layers below their signal pins closed in the abstracts), LVS,
  routing, equivalence, crossings, slack in every mode and corner, clocks, bench, gate-level
  simulation, coverage, mutants and the `levels` check on the partitions' PASS.
- The top's grid: M8 and M9 at 2 um, M9 on half the pitch. With the partitions' current entering
  along their pins, the worst drop is 1.01% VDD and 0.90% VSS against the top's 1.5%
  (`make check-top-ir`, in `make signoff`).
- The ring runs of gate-level simulation: the bench's ring driver wrote the pins from a class
  method, on which the sign-off's simulator re-evaluates no gate, so the final netlist took every
  frame one cycle late. The pins are now written by a static process (`make check-ring-drive`, in CI),
  and the top's gate-level simulation passes 24 of 24 (`runs/26`).

Open (each listed in `signoff/pending` where a check sees it):

- The top is not signed off (SIGNOFF OPEN):
  - `fbc_top:ir` (`tool:`): the sign-off's drop check takes each partition's current at the centres
    of its supply pin shapes, straps up to 295 um long, and reads 4.17% VDD and 4.66% VSS at the
    encoder, 1.8 to 3.3% at the slices and 2.56% at the top cells beside the encoder's east end. Our
    own analysis of the same layout with the partitions' current along their pins stands in
    (`scripts/top_ir.py`, `runs/26`).
- The top's hold cells rose from 4,984 (`runs/24`) to 8,919 (`runs/25`) and 10,587 (`runs/26`), most of
  them on the partitions' outputs (slice `ret_data`, encoder `wb_data`) and on `axi_rdata`. The ones
  timed were added at global routing on paths that met hold at the tree stage, and hold some 60 ps
  more than the margin on the extracted layout; which part of the global-routing estimate misjudges
  them is not traced. The slices' read data still carries about 1,000 hold cells in each slice
  (`runs/23`).
- In the bench, `rst_n` and `ring_rst_n` are still written from the class. They reach only
  asynchronous reset pins in the current netlists, and no check holds them to that.
- `make signoff` from a clean checkout has not been run in one go. Release 1.0 (`signoff run
  --release` at every level and `make handoff` on that commit) is not yet run; with the `tool:` row
  it cannot pass the release bars.

## Building and testing

The test command is `make ci` (run by `.ci/run`, about 40 minutes on 15 cores). It needs the tools
named in `tools/README.rst`, OpenROAD, Verilator and the sign-off command `signoff`, which judges
the design (`signoff help`). `make flow` takes every level to GDS, `make signoff` runs the full
sign-off of every level and the checks across the levels, `make equiv` proves the placed netlists
equal to the RTL, `make check-scripts-selftest` shows each own check failing on its bad case, `make unit` runs
the unit benches, `make check-top-ir` the top's drop analysis after its sign-off, `make proofs` runs
the mutant proofs, `make handoff` builds and checks the hand-off folder (`doc/integration.rst`), and
`make model` runs the Murphi models (Debian package `rumur`, outside CI).
