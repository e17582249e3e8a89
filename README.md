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

Figures come from the runs named in the last column (`runs/`). The layout and check figures are
from the CI trial of commit ae5175d (`runs/22`; later commits change only documents, records,
pictures and pending-row texts). The top's sign-off checks named below ran on the layout of the
trial before it (`runs/21`), the top's full sign-off on the trial of commit 0670927 (`runs/18`).
The RTL's logic is frozen at commit 7741b58; commit 974453e changed only checks. Nothing is signed
off yet: no level has had a SIGNOFF PASS on the layout that CI builds now.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Decode rate, sustained workload | at least 36 Gsample/s | 38.09 Gsample/s, 38.40 on raw tiles | bench `workload`, `raw_workload` (runs/22) |
| Decode rate at 200 cycles of read latency, 2:1 content | at least 36 Gsample/s | 37.17 | bench `latency_coded` (runs/22) |
| Decode rate at 90 cycles of read latency, raw content | at least 36 Gsample/s | 38.01 | bench `latency_raw` (runs/22) |
| Encode rate | 9.6 Gsample/s | 9.60 | bench `workload` (runs/22) |
| Hit to first AXI read | at most 6 cycles | 6 | bench `workload`, `cache` (runs/22) |
| Coverage of the RTL | 90% of lines and branches | 100% and 100% after five written exclusions | runs/22 |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20 | runs/22 |
| Setup at SS, 0.833 ns, 25 ps uncertainty, 5% OCV | no negative slack | routed: slice +4.4 ps, encoder +7.0 ps, top +61.0 ps; flat across both levels +21.3 ps | runs/22 |
| Hold at SS and FF, 10 ps uncertainty | no negative slack | routed: slice +8.5 ps, encoder +13.0 ps, top +4.4 ps; flat +3.8 ps at FF | runs/22 |
| Placed setup within about 5% of the period | -42 ps | slice +0.9 ps, encoder +49.0 ps, top -26.2 ps | runs/22 |
| Clock insertion through both levels | at most 650 ps, skew 120 ps | 402.2 ps, skew 42.1 ps (flat, slow corner, 66,985 sinks) | runs/22 |
| SLVT share | at most 35% | 3.30% over 295,810 cells | runs/22 |
| Starting utilization of the partitions | 63% | slice 63.21%, encoder 63.22%, each within one row (0.25% and 0.47%) | this build |
| Channels between partitions | at most 12 um | 10.8 um | runs/22 |
| Die outline | 4:3 | 354.24 x 265.68 um, 94,114 um2, fixed in the floorplan scripts | this build |
| Sensor corner at 55% W, 40% H with a 6 um keep-out | exact | 194.832, 106.272 um, no cell within 6 um | runs/22 |
| Routing layers | slice M5, encoder M6, top M7 | within them at every level, GDS at every level | runs/22 |
| Scan chains | one clock each, about 1,000 flops at most | 89 chains, longest 952, shifted through in simulation | runs/22 |
| Static IR drop | 2% per rail (0.5% partition, 1.5% top), 1% at the sensor | encoder 0.254%, slice 0.320% VDD and 0.305% VSS; top within its share and 0.581% at the sensor's pins on the layout of runs/18 | runs/21, runs/22, runs/18 |
| Cells (estimate; slice, encoder, top) | 48,000 / 65,000 / 35,000, about 290,000 in all | synthesized 34,254 / 36,397 / 62,662; routed 39,874 / 44,494 / 91,820, 295,810 flat | runs/22 |

## Status

We work from the specification in `doc/plan.rst` and `doc/interface.rst`. The state at this
commit:

Closed:

- Specification, interface, integration notes, budgets and the design review table (`doc/`).
- Murphi models of the request path (`make model`, `doc/model.rst`).
- The full RTL at `ROWS = 8`, its logic frozen at commit 7741b58, with the bit-exact reference
  model and a self-checking bench of twelve runs that passes as a whole (`tb/`), and unit benches.
- Coverage and mutants in CI through the sign-off command.
- Every level through scan, clock tree, routing, fill and GDS in CI (`make ci`), with the routed
  slack of each level, flat timing across both levels in both modes, the clock-tree check, the
  SLVT share, the scan shift simulation through all 89 chains and the four-state check after
  reset, each held to `signoff/pending`.
- Equivalence of the placed netlists with the RTL at every level (`make equiv`), and the
  project's own checks with their self-test (`doc/checks.rst`).
- Placed setup within 42 ps at every level: the encoder's chains now end near their scan ports
  (`runs/21`).
- The slice's static drop within its share, with straps of its own over each register file
  (`runs/22`).
- A slew ECO on the routed database of every level, as a stage of the flow (`eco`), and partition
  abstracts whose pins are open past the end-of-line keep-out: the top's electrical and slack
  checks pass on the layout of `runs/21`, and its routing check went from 121 markers to 5.

Open (each listed in `signoff/pending` where a check sees it):

- The top's DRC deck finds 117 M4.W.3 markers on the encoder's vias onto its register files'
  supply pins, four V4 spacing markers where the top's vias land beside the encoder's own inside
  its pins, and 22 M2, M3 and M4 spacing markers along the slices' pin edge, where the top's wires
  came near slice metal that the abstracts' cuts opened (`runs/21`). Its routing check finds five
  markers where one top wire on M5 ends beside the encoder's west edge. The top's
  DRC, routing and electrical checks have not run on the layout of `runs/22`, whose slice views
  changed.
- No level has had a whole sign-off run on the layout that CI builds now, so the top's `levels`
  check and SIGNOFF PASS are open. Gate-level simulation from an all-ones start failed on the
  register-file wrappers' collision check before commit 974453e and has not been run since.
- The top's placed setup is negative before the repairs that follow (hold is judged from the clock
  tree on).
- Two mutants of the draw survive, and each is proved to change no value that a rising clock samples
  (`make proofs`, also in CI): the encoder's clock gate with its clock inverted (`fbc_clk_gate.sv:9`),
  and the write path's plan memory written in every cycle (`fbc_wr.sv:735`). They stay counted as
  misses in the mutant figure.

## Building and testing

The test command is `make ci` (run by `.ci/run`, about 40 minutes on 15 cores). It needs the tools
named in `tools/README.rst`, OpenROAD, Verilator and the sign-off command `signoff`, which judges
the design (`signoff help`). `make flow` takes every level to GDS, `make signoff` runs the full
sign-off of every level and the checks across the levels, `make equiv` proves the placed netlists
equal to the RTL, `make check-scripts-selftest` shows each own check failing on its bad case, and
`make model` runs the Murphi models (Debian package `rumur`, outside CI).
