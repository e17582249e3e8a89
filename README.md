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

<img src="doc/images/fbc_top.png" width="560" alt="Top level after its clock tree: the cache SRAMs in the west column, four slices around the spine and the sensor, the encoder along the south edge">

## Targets and results

Figures come from the runs named in the last column (`runs/`), and the bench figures from
commit bbcba24. CI passed from a clean checkout of ee6de08 (runs/12). Nothing is signed off yet: no level has had a SIGNOFF PASS.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Decode rate, sustained workload | at least 36 Gsample/s | 37.69 Gsample/s, 38.40 on raw tiles | bench `workload`, `raw_workload` (runs/10) |
| Decode rate at 200 cycles of read latency, 2:1 content | at least 36 Gsample/s | 35.84, **missed** | bench `latency_coded` (runs/10) |
| Decode rate at 90 cycles of read latency, raw content | at least 36 Gsample/s | 34.04, **missed** | bench `latency_raw` (runs/10) |
| Encode rate | 9.6 Gsample/s | 9.60 | bench `workload` (runs/10) |
| Hit to first AXI read | at most 6 cycles | 6 | bench `workload`, `cache` (runs/10) |
| Setup at SS, 0.833 ns, 25 ps uncertainty, 5% OCV | no negative slack | slice +12.0 ps, encoder +50.0 ps (sign-off), top -352.8 ps at placement, not routed | runs/09, runs/11, runs/12 |
| Hold at SS and FF, 10 ps uncertainty | no negative slack | slice +7.5 ps, encoder +11.1 ps (sign-off) | runs/09, runs/11 |
| Clock insertion through both levels | at most 650 ps, skew 120 ps | about 365 to 408 ps, estimated as the sum of the levels' own trees (no flat run yet) | runs/07 |
| SLVT share | at most 35% | slice 8.9%, encoder 2.7% (routed), top 2.9% (placed) | runs/05, runs/06 |
| Starting utilization of the partitions | 63% | slice 62.7%, encoder 61.6% | floorplan check in CI |
| Channels between partitions | at most 12 um | 10.8 um | floorplan check in CI |
| Die outline | 4:3 | 354.24 x 265.68 um (not yet frozen) | runs/06 |
| Sensor corner at 55% W, 40% H with a 6 um keep-out | exact | 194.832, 106.272 um, no cell within 6 um | runs/07 |
| Routing layers | slice M5, encoder M6, top M7 | slice and encoder routed within their layers, top not routed | runs/05 |
| Static IR drop, 1% at the sensor's supply pins | 2% per rail (0.5% partition, 1.5% top) | encoder 2.9% on VDD, **missed**, slice and top not measured | runs/11 |
| Cells (estimate) | 48,000 / 65,000 / 35,000 | slice 34,091, encoder 36,397, top 62,441 (synthesized) | runs/05, runs/10 |

## Status

We work from the specification in `doc/plan.rst` and `doc/interface.rst`. The state at this
commit:

Closed:

- Specification, interface, integration notes and the design review table (`doc/`).
- Murphi models of the request path (`make model`, `doc/model.rst`).
- The full RTL at `ROWS = 8`, with the bit-exact reference model and a self-checking bench of
  twelve runs (`tb/`), unit benches for each partition and block (`tests/unit/`).
- Constraints for both modes at every level, and a flow that takes the slice and the encoder to
  GDS with no router violation, and places the top with its clock tree (`runs/`).
- Equivalence of the placed netlists with the RTL at every level (`make equiv`), and the
  project's own checks with their self-test (`doc/checks.rst`).

Open (each listed in `signoff/pending` where a check sees it):

- Two bench runs miss 36 Gsample/s at the assumed read latency (design review row G). The
  mutant and coverage checks wait for a bench that passes as a whole.
- The top's placed setup slack is -360 ps before repair, led by its reset distribution and
  the entry write's drop broadcast. An earlier RTL met timing after the tree. The top's global
  route overflowed and was stopped, so the top has no routed layout, flat timing, IR drop or
  GDS, and R8 and R11 of the review are unchecked.
- The sign-off of the routed partitions (logic, timing, layout and decks) passes slack, DRC,
  LVS, equivalence and crossings, and fails on slew and on scan outputs without a port buffer.
  The encoder's static drop is 2.9% against its 0.5% share, and the slice's power and drop
  checks have not run. The top has not been through sign-off.
- The locked planned cell counts are twice the specification's estimates (`signoff/pending`).
  The synthesized slice and encoder come out at 71% and 56% of the estimates at `ROWS = 8`,
  the largest size that the specification allows, and the top at 178% of its estimate.
- The RTL is not frozen, and the outline follows the synthesized areas until it is.
- The scan shift simulation, flat timing and the clock-tree check through both levels wait for
  a routed top. `doc/model.rst` still counts the hit path with the stages before the
  arbitration register was added.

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

The test command is `make ci` (run by `.ci/run`). It needs the tools named in
`tools/README.rst`, OpenROAD, Verilator and the sign-off command `signoff`, which judges the
design (`signoff help`). `make flow-place` takes every level to placement, `make equiv`
proves the placed netlists equal to the RTL, `make check-scripts-selftest` shows each own
check failing on its bad case, and `make model` runs the Murphi models (Debian package
`rumur`, outside CI).
