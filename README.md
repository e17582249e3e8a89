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

Release 1.0 is commit 5eda2af (tag `release-1.0`). Its figures come from one `make signoff` on a clean checkout of that
commit, in which every level's whole sign-off ran under the release bars (`SIGNOFF_FLAGS=--release`),
followed by `make handoff` (`runs/27`). The partitions' figures equal those of `runs/25`, since their
layouts are unchanged. The RTL's logic is frozen at commit 7741b58. The slice and the encoder are
signed off: each passed its release run (SIGNOFF PASS). The top is not signed off, and so neither is
the design as a whole. Its release run passed 27 checks and failed three: the static drop, where the
sign-off's check takes each partition's current at the centres of its supply pins (a `tool:` row,
with our own analysis standing in), one DRC marker that the new top layout brought (M3 corner
spacing at the encoder's south edge), and `record`, since the top's cell area had moved by more than
2% from `runs/signoff.csv` and a release run may not record. After the release, commit be4c369
changes how the bench drives its resets (the top's bench, 16 of 16, and gate-level simulation, 24 of
24, pass with it on the release layout).

The top's layout has changed since the release. Commit 55635d9 keeps the top's wires clear of the
shapes that the partitions' edge rails reach past their outlines, which caused the DRC marker, and
pads hold ends that detailed routing leaves short by an ECO on the routed top (`runs/28`). The
partitions are unchanged. The top's whole sign-off on that layout, with `--record`, passed 27 checks.
The deck found no marker, and `drc` failed only because `signoff/pending` still listed the old
marker ("nothing fails under the pending row"), so that row is gone. The drop check's `tool:` row
is the one open item, and the top is still not signed off. The table gives the figures of
`runs/28` for the top and across the levels, and those of the release (`runs/27`) for the
partitions.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Decode rate, sustained workload | at least 36 Gsample/s | 38.09 Gsample/s, 38.40 on raw tiles | bench `workload`, `raw_workload` (runs/27) |
| Decode rate at 200 cycles of read latency, 2:1 content | at least 36 Gsample/s | 37.17 | bench `latency_coded` (runs/27) |
| Decode rate at 90 cycles of read latency, raw content | at least 36 Gsample/s | 38.01 | bench `latency_raw` (runs/27) |
| Encode rate | 9.6 Gsample/s | 9.60 | bench `workload` (runs/27) |
| Hit to first AXI read | at most 6 cycles | 6 | bench `workload`, `cache` (runs/27) |
| Coverage of the RTL | 90% of lines and branches | 100% and 100% after five written exclusions | top release run (runs/27) |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20; the survivor of each draw is proved equivalent (`make proofs`). The partitions' own draws: slice 27 of 30 and 17 of 20, encoder 28 of 30 and 19 of 20; their survivors are killed (unit benches, `make unit`), proved or argued in `doc/checks.rst` | runs/27 |
| Setup at SS, 0.833 ns, 25 ps uncertainty, 5% OCV | no negative slack | sign-off: slice +16.8 ps, encoder +75.7 ps (runs/27), top +49.1 ps; flat across both levels +12.3 ps | runs/28 |
| Hold at SS and FF, 10 ps uncertainty | no negative slack | sign-off: slice +10.2 ps, encoder +12.8 ps (runs/27), top +7.4 ps; flat +25.1 ps at SS, +8.4 ps at FF | runs/28 |
| Placed setup within about 5% of the period | -42 ps | slice +0.2 ps, encoder +39.2 ps, top +14.6 ps | runs/28 |
| Clock insertion through both levels | at most 650 ps, skew 120 ps | 443.9 ps, skew 64.3 ps (flat, slow corner, 66,985 sinks) | runs/28 |
| SLVT share | at most 35% | 2.93% over 280,335 cells | runs/28 |
| Starting utilization of the partitions | 63% | slice 63.21%, encoder 63.22%, each within one row (0.25% and 0.47%) | runs/27 |
| Channels between partitions | at most 12 um | 10.8 um | runs/27 |
| Die outline | 4:3, 94,100 to 94,130 um2 | 354.24 x 265.68 um, 94,114 um2, fixed in the floorplan scripts | top release run (runs/27) |
| Sensor corner at 55% W, 40% H with a 6 um keep-out | exact | 194.832, 106.272 um, no cell within 6 um | runs/25 |
| Sensor interface at SS and FF | no negative slack | worst 597.8 ps (`ts_dout` setup at SS) | flat timing (runs/28) |
| Routing layers | slice M5, encoder M6, top M7 | within them at every level, GDS at every level; the router's report and the sign-off's routing check clean at every level; the DRC deck clean at every level (the top's 195 of 972 windows in runs/28) | runs/27, runs/28 |
| Scan chains | one clock each, about 1,000 flops at most | 89 chains, longest 952, shifted through in simulation | runs/28 |
| Static IR drop | 2% per rail (0.5% partition, 1.5% top), 1% at the sensor | slice 0.320% VDD, 0.305% VSS; encoder 0.376%, 0.385% (runs/27); top 0.96% VDD, 0.93% VSS at the worst node with the partitions' current along their pins (`make check-top-ir`); **the sign-off's own check reads 4.17% VDD, 4.66% VSS at the encoder, with each partition's current at the centres of its pins (open, `tool:`)**; at the sensor's pins 0.429% | sign-off `ir`, `top_ir.py` and `sensor_ir.py` (runs/28) |
| Cells (estimate; slice, encoder, top) | 48,000 / 65,000 / 35,000, about 290,000 in all | synthesized 34,254 / 36,397 / 62,662; routed 39,925 / 43,202 / 77,433, 280,335 flat | runs/28 |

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

Open (each listed in `signoff/pending` where a check sees it):

- The top is not signed off:
  - `fbc_top:ir` (`tool:`): the sign-off's drop check takes each partition's current at the centres
    of its supply pin shapes, straps up to 295 um long, and reads 4.17% VDD and 4.66% VSS at the
    encoder in `runs/26`, `27` and `28`. Our own analysis of the same layout with the partitions'
    current along their pins stands in (`scripts/top_ir.py`, 0.96% and 0.93% in `runs/28`). With
    this row the top cannot pass the release bars, nor reach SIGNOFF PASS.
- Release 1.0 holds the release's layout and its M3.S.6 marker, and no release has been made of the
  layout of `runs/28`. Its sign-off run started from the release build's partitions, not from a
  clean checkout; a clean checkout of the same commit passed CI and built the hand-off (37 files,
  0.00 ps against flat timing in both modes).
- The deck checks a fifth of the top's windows a run, and other draws (`--seed`) have not been run
  on the new top.
- The partitions pad narrowly met hold ends too (slice 1,907 hold cells, encoder 2,008). A trial of the
  top's setting gave the encoder 1,483 hold cells with clean routes, and left the slice with 83
  router violations in one spot at its south edge (x 115 to 120 um), after global routes with 1,612
  overflowing gcell edges against the current layout's 917. The cause is not traced, so the
  partitions keep their settings.
- The keep-out changed the top's placement too, and the top has 4,402 hold cells where the release
  has 3,507. The extra cells were not traced end by end.
- The slice's mutant check has not yet finished with the bench's new generators. Its bench,
  coverage and gate-level checks pass with them, as do all four of the encoder's (`runs/29`).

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
