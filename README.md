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
from the CI trial of commit 8875da3 (`runs/20`), the top's full sign-off from the trial of commit
0670927 (`runs/18`). The RTL is frozen at commit 7741b58. Nothing is signed off yet: no level has
had a SIGNOFF PASS (the encoder's full run passed every check on a layout one script revision
older, `runs/16`).

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Decode rate, sustained workload | at least 36 Gsample/s | 38.09 Gsample/s, 38.40 on raw tiles | bench `workload`, `raw_workload` (runs/20) |
| Decode rate at 200 cycles of read latency, 2:1 content | at least 36 Gsample/s | 37.17 | bench `latency_coded` (runs/20) |
| Decode rate at 90 cycles of read latency, raw content | at least 36 Gsample/s | 38.01 | bench `latency_raw` (runs/20) |
| Encode rate | 9.6 Gsample/s | 9.60 | bench `workload` (runs/20) |
| Hit to first AXI read | at most 6 cycles | 6 | bench `workload`, `cache` (runs/20) |
| Coverage of the RTL | 90% of lines and branches | 100% and 100% after five written exclusions | runs/20 |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30, 20 of 20 | runs/20 |
| Setup at SS, 0.833 ns, 25 ps uncertainty, 5% OCV | no negative slack | routed: slice +22.9 ps, encoder +40.9 ps, top +32.5 ps; flat across both levels +22.9 ps | runs/20 |
| Hold at SS and FF, 10 ps uncertainty | no negative slack | routed: slice +9.1 ps, encoder +13.4 ps, top +11.3 ps; flat +6.8 ps at FF | runs/20 |
| Placed setup within about 5% of the period | -42 ps | slice -1.2 ps, encoder -92.7 ps (**missed**, two scan outputs before the repair after global route), top +6.7 ps | runs/20 |
| Clock insertion through both levels | at most 650 ps, skew 120 ps | 403.8 ps, skew 38.9 ps (flat, slow corner, 66,985 sinks) | runs/20 |
| SLVT share | at most 35% | 3.04% over 302,721 cells | runs/20 |
| Starting utilization of the partitions | 63% | slice 63.05% (listed), encoder 61.6%, counting taps | runs/20 |
| Channels between partitions | at most 12 um | 10.8 um | runs/20 |
| Die outline | 4:3 | 354.24 x 265.68 um, 94,114 um2 | runs/20 |
| Sensor corner at 55% W, 40% H with a 6 um keep-out | exact | 194.832, 106.272 um, no cell within 6 um | runs/20 |
| Routing layers | slice M5, encoder M6, top M7 | within them at every level, GDS at every level | runs/20 |
| Scan chains | one clock each, about 1,000 flops at most | 89 chains, longest 952, shifted through in simulation | runs/20 |
| Static IR drop | 2% per rail (0.5% partition, 1.5% top), 1% at the sensor | encoder 0.25%, slice 0.72% (**missed**); top within its share and 0.581% at the sensor's pins on the layout of runs/18 | runs/16, runs/18 |
| Cells (estimate) | 48,000 / 65,000 / 35,000, about 290,000 in all | slice 40,069, encoder 45,417, top 97,028 routed; 302,721 flat | runs/20 |

## Status

We work from the specification in `doc/plan.rst` and `doc/interface.rst`. The state at this
commit:

Closed:

- Specification, interface, integration notes, budgets and the design review table (`doc/`).
- Murphi models of the request path (`make model`, `doc/model.rst`).
- The full RTL at `ROWS = 8`, frozen at commit 7741b58, with the bit-exact reference model and a
  self-checking bench of twelve runs that passes as a whole (`tb/`), and unit benches.
- Coverage and mutants in CI through the sign-off command.
- Every level through scan, clock tree, routing, fill and GDS in CI (`make ci`), with the routed
  slack of each level, flat timing across both levels in both modes, the clock-tree check, the
  SLVT share, the scan shift simulation through all 89 chains and the four-state check after
  reset, each held to `signoff/pending`.
- Equivalence of the placed netlists with the RTL at every level (`make equiv`), and the
  project's own checks with their self-test (`doc/checks.rst`).

Open (each listed in `signoff/pending` where a check sees it):

- The slice's static drop is 0.72% on VDD and 0.67% on VSS against its 0.5% share, at its
  line-buffer register files (`runs/16`).
- The top's full sign-off (`runs/18`) ran on the layout before the last three commits of the
  flow. Its DRC deck finds 876 M6 width markers and about 140 others in the top's own shapes, and
  its routing check finds 124 end-of-line keep-out markers where the top's wires end beside the
  partitions' pins, against the abstracts' obstructions. On the current layout (`runs/20`) slack
  passes and two nets from the encoder's write-beat pins are 10 ps over the 0.32 ns slew limit;
  its DRC, LVS, IR and routing checks were not run again.
- No level has a SIGNOFF PASS on the layout that CI builds now, and the top's sign-off needs the
  partitions' runs on the same GDS.
- The placed slack of the encoder (two scan outputs) and the placed hold of every level (ideal
  clocks) are negative before the repairs that follow; the slice starts at 63.05%.
- Two mutants survive (a valid-select bit of the cache, an encoder clock gate's clock), and a
  TS_CTRL write during a conversion is not tested.
- The locked planned cell counts are twice the specification's estimates (`signoff/pending`).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | top-level testbench and the bit-exact reference model |
| `tests/` | unit benches, test inputs (`tests/cases/`), scan and four-state benches |
| `model/` | Murphi models of the request path (`make model`) |
| `views/` | the sensor's LEF, Liberty and model, and behavioral models of the SRAM macros |
| `constraints/` | SDC per level and mode |
| `flow/` | floorplan, pins, macros, power grid, scan, clock and report scripts per level |
| `tools/` | tool-specific make include, synthesis script and equivalence jobs (see `tools/README.rst`) |
| `scripts/` | the project's own checks (see `doc/checks.rst`) |
| `signoff/` | sign-off configurations, locked limits and the list of open items |
| `doc/` | specification, interface, integration notes, design review, budgets |
| `runs/` | table and records of the layout runs |

## Building and testing

The test command is `make ci` (run by `.ci/run`, about 30 minutes on 15 cores). It needs the tools
named in `tools/README.rst`, OpenROAD, Verilator and the sign-off command `signoff`, which judges
the design (`signoff help`). `make flow` takes every level to GDS, `make signoff` runs the full
sign-off of every level and the checks across the levels, `make equiv` proves the placed netlists
equal to the RTL, `make check-scripts-selftest` shows each own check failing on its bad case, and
`make model` runs the Murphi models (Debian package `rumur`, outside CI).
