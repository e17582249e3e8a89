31: decode rate on mixed content and with table fills, the slice's clock slew, and one layout of all levels
=========================================================================================================

Faults
------

The decode rate fell below 36 Gsample/s inside the read latencies that the interface had stated
before ``runs/30`` (about 210 cycles on 2:1 content, about 100 on raw), in the three rate phases
of the bench:

- ``latency_raw_mixed`` (half raw, half 5-beat tiles, all hits, 90 cycles): 34.78 Gsample/s.
- ``latency_coded_sizes`` (3 to 7 beats, all hits, 200 cycles): 34.36.
- ``latency_raw_misses`` (raw, one table fill per 32 tiles, 90 cycles): 31.41.

A slice took a request only with 10 free ring beats, since its entry was not known, so the rings
turned requests away with up to 9 beats free in each slice. With the tiles requested in index
order, every request taken while a table fill was out missed on the same line and waited for it,
and every slice ran dry once per 32 tiles.

The slice also missed the sign-off's clock slew limit at the typical corner on the layout of
``runs/30``: 85.39 ps against 60 at four sinks of ``clknet_leaf_102_clk``.

First trial
-----------

The slice was chosen once the entry was known, in the hit path's third cycle, with requests
accepted against the rings' pooled room in units of 10 beats. The rates rose to 35.40 (mixed) and
36.02 (sizes), with the fill case unchanged at 31.41. At refusal about 17 of the 18 to 20 free beats
were still stranded below 10 in their slices. The choice put 7 to 8 gate levels and their fan-out
into the third cycle: the top synthesized at -140.2 ps (the release's front end: -44.2) and placed at
+1.9 ps. Not kept.

Mend
----

- While a request waits with ready low, its pin register is looked up in the cache in every cycle
  at the lowest priority of the SRAMs. If the same request has waited since the look, it reserves
  its tile's own beats, so ready rises as soon as a slice has them. A request is given the slice
  with room that holds the fewest tiles, then the one with the least room that holds it, then in
  rotation. With the rotation alone the mixed phase reached 35.82.
- A lookup at tile offset 16 of a table line probes the cache for the slot's next line and, on a
  miss, fetches it with no waiting request, after every demand fill.
- A tile with more beats than its request reserved (a request replaced after its look, or an entry
  rewritten before its miss resolves) is short: it waits in its slice's queue while ready is low.

The design review of the change (``doc/design_review.rst``, rows N to V) and the request-path
models found three faults of the first version of that RTL, mended before the layout:

- A short tile at the head of its queue waited for beats held by the reservations of the tiles
  queued behind it, and the block hung (the review's case: three raw misses behind a short hit on
  the only slice with beats; the unit bench returned 603 of 607 requests and stopped). It now goes
  to the back of the queue while it cannot issue.
- A look answered before a configuration copy sized the reservation of the request taken after
  it. The reservation goes back to 10 at the apply, and looks of the two cycles after do not count.
- A resolved short miss could issue in the cycle before it was counted, while ready, formed a
  cycle ahead, rose on the beats that it took (the pipeline model with a withdrawn request). It now
  issues only once a short tile is counted.

Two more changes kept the top's placement-stage timing within reach: the short count is formed
from registers, and a held tile's give-back is registered with it.

Rates
-----

``tb/run_bench.sh`` on commit ee474a2 (and the same figures on 39b9747):

.. list-table::
   :header-rows: 1

   * - Phase
     - Latency
     - Before (93d735a)
     - After
   * - ``latency_coded`` (5 beats)
     - 200
     - 37.17
     - 38.40
   * - ``latency_coded_sizes`` (3 to 7 beats)
     - 200
     - 34.36
     - 37.52
   * - ``latency_raw`` (raw)
     - 90
     - 38.01
     - 38.01
   * - ``latency_raw_mixed`` (half raw, half 5 beats)
     - 90
     - 34.78
     - 36.44
   * - ``latency_raw_misses`` (raw, fills)
     - 90
     - 31.41
     - 38.00

No phase stalls the R channel, and all twelve runs pass. The same runs with ``+mixed_latency``,
``+sizes_lo``, ``+sizes_hi``, ``+mixed_raw_quarters`` and ``+mixed_coded_beats`` give the figures of
``plan.rst`` (Bitstream buffer and read latency): coded tiles of 3 to 7 beats hold 36 Gsample/s
to 230 cycles (36.77), raw tiles with fills to 100 (36.15), a quarter raw to 110 (37.03), half raw
to 95 (36.00), three quarters raw to 80 (36.98). Content that codes at 9 or 10 beats a tile, and
half raw with 8-beat tiles, miss 36 at 50 and 60 cycles (9 beats: 36.29 at 50, 34.73 at 57; 10
beats: 34.88 at 50; raw with 8 beats: 35.55 at 60). A coded tile holds its ring beats until its
last row is decoded, longer than a raw tile. ``interface.rst`` states each figure. The about 100
cycles stated before for content with raw tiles, mixes included, hold only up to a quarter raw.

Clock slew of the slice
-----------------------

The router had run ``clknet_leaf_102_clk`` about 100 um round the crowded strip between the ring's
register file and the east pins, 22.9 fF of wire on a 31-sink BUFx8. The flow reads neither the
typical corner nor clock slew. A first trial rebuilt the tree to a tighter aim and broke hold at
global routing (-54.4 ps, 112 router faults); a repair of the whole routed tree changed 965 clock
cells and lost 20 ps of setup. The slice now has a routed SDC (66 ps at the slow corner, at most
56.6 at the typical one on this tree), read by the routed ECO alone. The ECO gives the far sinks a
buffer at their centroid, fed one level up where the leaf buffer stands. Fed straight from there
they clocked 55 ps early and a port path into ``u_ring.in_sel`` missed setup by 16.1 ps at sign-off,
so two more buffers in a chain give back most of the detour's delay. Four cells changed; the router
is clean.

.. code-block:: text

   Clock net clknet_leaf_102_clk: 4 of its sinks over 66 ps, from 99.2 ps, to clock_slew_0_08154
   Slew misses after the ECO: 0
   Clock nets with sinks over 66.0000 ps after the ECO: 0

The flow's own routed report reads -6.4 ps at ``u_ring.rd_addr_q[0]`` and -3.3 ps at
``u_ring.in_sel`` (input-port paths with hold cells, whose sinks now clock earlier), the sign-off's
extraction +2.4 ps at SS on the same layout (``--only slack,electrical``). ``signoff/pending`` lists
the flow's figure.

Layout
------

One layout of all three levels from commit ee474a2, on this machine's build folder. The slice and
the encoder keep their RTL; the slice changed from its routed ECO on, and the encoder's routed
netlist and DEF are those of ``runs/30`` byte for byte.

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice
     - Encoder
     - Top
   * - Synthesized cells
     - 34,291
     - 36,397
     - 66,021 (63,274)
   * - Routed cells
     - 39,642 (39,639)
     - 43,202
     - 80,485 (76,621)
   * - Placed setup (ps)
     - +8.2
     - +39.2
     - -64.9 (+33.6), listed
   * - Routed setup, hold (ps, the flow's report)
     - -6.4, +8.3 (+7.5, +8.3), listed
     - +68.9, +13.7
     - +41.4, +9.7 (+35.4, +9.0)
   * - Router violations
     - 0
     - 0
     - 0

Figures in brackets are those of ``runs/30``. The top's placed slack is at ``u_front.probe_line[0]``
(the probe's line register, behind the lookup's third cycle over placement-stage wires) and at the
fill address of the arbiter; the clock tree's repair closes them (+34.9 ps at global routing).

Flat timing across both levels (``make check-flat-timing``): setup +20.2 ps at SS, hold +20.9 ps
at SS and +7.3 ps at FF in the functional mode; shift setup 2,944.5 ps. The sensor's worst interface
path is ``ts_dout`` setup at SS, +444.5 ps. Paths that start or end at a memory pin, reported apart
as estimates: worst setup +115.5 ps at SS (a cache SRAM's read data into ``u_cache.lru_v``) and
+324.0 ps at FF, worst hold +100.8 ps at SS and +14.2 ps at FF (into an input-buffer register file of
the encoder). Clock insertion 434.8 ps, skew 72.1 ps at SS over 67,372
sinks (``make check-clock-tree``). Clock slew within the slice's 66 ps at every corner and mode
(``make check-clock-slew``, worst 37.8 ps at FF in the shift mode as printed). SLVT 3.47% of 282,255
cells. The scan shift through all 89 chains (longest 968), the four-state check after reset, the
ring driver check, equivalence of every level (``make equiv``), the mutant proofs and the unit
benches pass. The floorplan check fails only on the spine (listed).

Sign-off
--------

Whole runs of the slice (``-j 5``), the encoder (``-j 4``) and the top (``-j 6``), side by side,
with ``--record``, on this layout and commit ee474a2's RTL:

.. code-block:: text

   SIGNOFF PASS fbc_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS fbc_enc: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF FAIL fbc_top (not signed off): 28 passed; failed: levels; not applicable: frozen, antenna, rebuilt, faults, record
   levels fbc_slice: no run of its own has judged this GDS; see 'signoff help levels'

The top's ``levels`` check read the partitions' results when its run started, about ten minutes
after theirs, and so found no finished run. ``signoff run signoff/fbc_top.toml --only levels``
after both had ended passes (2 of 2 items). A whole top run after the partitions' was not made.

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice
     - Encoder
     - Top
   * - Setup at SS, hold (ps)
     - +2.4, +8.1
     - +75.7, +12.8
     - +55.5, +10.1
   * - Clock slew at TT (ps, limit 60)
     - 41.3 (85.39)
     - 29.3
     - 34.9
   * - Static drop VDD, VSS
     - 0.320%, 0.305%
     - 0.376%, 0.385%
     - 0.61%, 0.83%
   * - Coverage, lines and branches
     - 100%, 100%
     - 100%, 100%
     - 100%, 99.9% (``fbc_front.sv`` line 1002, one branch)
   * - Mutants, all and control
     - 28 of 30, 18 of 20
     - 28 of 30, 19 of 20
     - 29 of 30, 20 of 20
   * - Power on the workload (mW)
     - 73.56
     - 71.96
     - 41.14 (partitions by Liberty)

The bench, gate-level runs from all starts, DRC and LVS pass at every level. ``make check-top-ir``
reads 0.96% VDD and 0.94% VSS with the partitions' current along their pins, and the drop at the
sensor's pins is 0.362%.

Not run
-------

- A whole top run after the partitions' runs, the hand-off folder, a release run and a run from a
  clean checkout.
- Other DRC draws (``--seed``).
- CI on this machine; its pieces ran one by one.
