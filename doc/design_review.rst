Design review
=============

The plan was reviewed before design work against the requirements, by working
concrete cases through it: ordinary operation, limits, errors and mode
changes, and budgets. Rows R1 to R11 are the faults found that way. Rows A to E
were found by a second reading of the fixed plan against the interface, and
rows F and G while this specification was written. Rows H to M come from a
review of the change from strict rotation to the first slice with room, made
on the requirements and the changed plan alone, with a cycle model of the
plan's timings. Rows N to V come from a review of the reservation sized by a
look at the waiting request, the new slice choice and the next-line table
prefetch, made the same way, one reading for ordinary operation, limits and
errors and one for budgets. Row W is the fault that the ring debt mends, and rows X to Z come
from a review of that change, made on
the requirements, the changed plan and the interface alone. Every fix is in
``plan.rst`` and ``interface.rst``, and the request-path model of
``model.rst`` settled the races of rows R6 and A.

.. list-table::
   :header-rows: 1
   :widths: 5 35 10 30 20

   * - Row
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - Raw tiles at the target rate. Slice 0's ten reads leave back to back,
       an in-order memory returns them back to back, and the slice takes one
       beat every 4 cycles. The skid fills, ``axi_rready`` falls and the other
       slices wait: 13.8 samples a cycle in a cycle model, 16.6 Gsample/s
       against 36.
     - serious
     - The AR arbiter issues at most one read every 4 cycles for each slice,
       and a tile's first read goes ahead of continuation reads.
     - ``test=raw_workload``: ``decode_gsps`` at least 36 on raw tiles with no
       R-channel stall cycle
   * - R2
     - Three fixed tile slots per slice cover only about 105 cycles of read
       latency. At 120 cycles the model gave 34.2 Gsample/s.
     - serious
     - The bitstream buffer is a 32-beat ring per slice, allocated by the beat
       count of the entry and freed when row 7 ends. The latency it covers is
       an assumption on the SoC (see row G for its value).
     - ``test=latency_coded`` at 200 cycles on 2:1 content and
       ``test=latency_raw`` at 90 cycles on raw content, each against 36
       Gsample/s
   * - R3
     - ``rst_n`` falls with a 10-beat write half sent and 20 reads
       outstanding. The NoC, not reset, takes the next tile's beats for the old
       burst and returns old read beats to new tiles.
     - serious
     - ``rst_n`` is also the reset of the AXI port and of the NoC bridge's
       side, and every valid and ready output is forced low as soon as the
       reset is asserted.
     - ``test=reset_main``: ``rst_n`` in mid-traffic with the memory model
       reset with it, and protocol checkers on the AXI and tile ports
   * - R4
     - After ``rst_n`` alone the main domain's copies of the bases and enables
       are reset or unknown, since they arrive only after a ring write.
     - serious
     - On release of either reset the whole bank is copied once, and
       ``mc_req_ready`` and ``rec_ready`` stay low until the copy is applied.
       The recovery time includes the copy.
     - ``test=reset_main``, ``test=reset_ring``, ``test=reset_both`` with
       traffic in the first cycle the ports accept, ``test=ring`` with a
       ``CTRL`` write loaded in each ``ring_clk`` cycle of the copy after an
       ``rst_n`` release, and the four-state check ``scripts/x_after_reset.sh``
   * - R5
     - An error beat gives a row length past the fetched data and the rows
       stall for good, or a late error beat follows a return beat already sent
       without the error flag.
     - serious
     - A slice starts a tile only when all its beats are in. On an error
       response, a row length above 1,024 or a header and rows longer than
       the fetched length, it returns 16 zero beats with ``mc_ret_err``.
     - ``test=errors``: SLVERR on the first, a middle and the last beat,
       OKAY beats without ``RLAST``, headers that point past the data, row
       lengths above 1,024
   * - R6
     - The motion compensation requests a slot right after its last ``rec``
       beat, and a fill issued before the entry write's response installs the
       old entry.
     - serious
     - ``rec_done`` outputs. The entry is written after the tile data's last
       response, the line is invalidated after the entry's response, and a
       fill in flight is dropped. The interface rule is stated against
       ``rec_done``.
     - the request-path model (``make model``), and ``test=cache``, which
       requests a tile in the cycle after its ``rec_done`` and in the cycle
       after a fill returns for its line
   * - R7
     - With 97,200 tiles a picture, an entry stride gives 97,200 mod 64 = 48,
       so half the cache lines of odd slots are filled from the wrong 64-byte
       line.
     - serious
     - ``slot_base``, ``slot_stride``, ``lt_base`` and ``lt_stride`` are in
       64-byte units.
     - ``test=slot_stride``: several slots at a stride of 97,200 tiles
   * - R8
     - At about 2.5 W/mm2 (3.5 over the slices), one source per 50 um bump
       gives about 4.2% drop, against 1.5% for the top and 1% at the sensor's
       pins.
     - serious
     - The grid is sized for 2.5 W/mm2. The bumps are modeled as 16 um pads
       on a 40 um pitch for each rail, each feeding every M9 strap under it,
       with one VDD and one VSS pad over the sensor. The M8 and M9 straps are
       widened first if the drop misses.
     - sign-off IR drop at the top and the sensor-pin drop script, on the
       first routed top; the top's own drop analysis with the partitions'
       current along their pins (``make check-top-ir``, ``runs/26``), where
       the M8 and M9 straps were widened
   * - R9
     - A 345 x 259 um outline, sized from the total area at 63%, starts the
       slices at about 73%, because the sensor's position fixes the slice
       width at 0.45 W minus 30 um.
     - serious
     - The die is sized from the slice at 63%, about 365 x 274 um at the
       estimate. The outline is fixed at RTL freeze from the synthesized slice
       area.
     - the floorplan script's report of each partition's starting
       utilization, and the floorplan check in CI (63% or below)
   * - R10
     - Input register, transport, SRAM, compare, transport and AR register
       take all 6 cycles of the hit path, so a fill write, an invalidation or
       AR arbitration makes it 7.
     - serious
     - No transport stages (a buffered wire crosses the die height in about
       200 ps, inside the address and arbitration cycles). Lookups go ahead
       of fills and invalidations, and a hit's first read has a reserved
       arbitration slot. The 6 cycles hold while ``axi_arready`` is high.
     - ``hit_ar_cycles`` over ``test=workload``, and ``cache_hit_ar_cycles``
       over ``test=cache`` with fills and invalidations interleaved
   * - R11
     - At the sensor's rows the spine has about 860 usable vertical tracks,
       and the read data to the upper slices plus the pins of the lower slices
       facing that row need about 865.
     - moderate
     - The slice abstract keeps pins off the 36 um of its edge that faces the
       sensor, and the read data to the upper slices runs on M7 over the lower
       slices.
     - global route of the first top, with no overflow around the sensor
   * - A
     - ``rec_done`` is raised at the entry write's response while the
       invalidation still waits behind lookups. A request in the next cycle
       hits the old line and reads the new data with the old length.
     - serious
     - ``rec_done`` waits for the invalidation as well as the response. A
       fill outstanding for the line is not installed. Requests already
       waiting on it are served from its data, and a later request starts a
       new table read.
     - ``test=cache``, the unit bench of the front end (the entry write's
       response swept over every cycle around a fill), and ``make model``
   * - B
     - A tile's first read, sent in its reserved slot, overtakes the previous
       tile's continuation reads on the same ID. Beats matched to tiles in
       descriptor order land in the wrong tile's ring space.
     - serious
     - The top records each read's ring address in a per-slice queue in issue
       order and gives every returning beat its address. Slices allocate and
       decode tiles in descriptor order.
     - ``test=cache``, with raw and 2-beat tiles alternating on one slice
   * - C
     - A ring write lands in the main domain while requests are in flight. A
       tile is addressed with the old base and read after the change, or a
       line filled from the old table base hits afterwards.
     - serious
     - A copy is applied only when the main domain is idle. While it waits,
       ``mc_req_ready`` is low and ``rec_ready`` falls at the next tile
       boundary. Applying it clears every valid bit of the cache.
     - ``test=cache`` (base writes under traffic) and the unit bench of the
       configuration block
   * - D
     - The motion compensation requests a tile while it is being encoded, or
       starts encoding it while an earlier request's reads are outstanding.
       One tile then returns a mix of old and new beats under one entry.
     - serious
     - None in the block, because it cannot see which requests belong to
       which picture. Interface rules 1 and 2 forbid both, and the testbench
       checks them with assertions.
     - the bench's interface-rule assertions in every run; the hand run
       ``+test=violation`` shows each failing once
   * - E
     - A table fill gets an error response, and the requests waiting on it
       either hang or use a garbage entry. Entries 0 and 21 to 30 have no
       defined outcome.
     - serious
     - An errored fill installs nothing, and each request waiting on it
       returns 16 zero beats with ``mc_ret_err``. Invalid entries give the
       same error tile without a tile read.
     - ``test=errors`` (failed table fills with joined requests, one with an
       error response and one without ``RLAST``, entries 0 and 21 to 30)
   * - F
     - A corrupt row whose codes run past its stated length is parsed up to
       1,024 bits from its start, past the tile's own beats. The read can meet
       a beat of the next tile being written to the same register-file
       address in the same cycle.
     - serious
     - A row decoder never reads outside its tile's beats. Such a read gives
       zero bits and does not touch the SRAM.
     - ``test=errors``: rows whose codes end before their stated length, at
       read latencies of 1 to 160 cycles, and a row stated past its codes
       requested six times on four slices, each return against the reference
       model; the bench's row-read monitor (``tb/run_bench.sh``)
   * - G
     - A slice accepts a tile only while 10 ring beats are free, so at 2:1
       five tiles are resident, not six. The ring then covers about 230
       cycles of read latency at 2:1, not 300, and about 78 cycles raw. At
       90 cycles on raw content a slice finishes a tile every
       (90 + 127) / 3 = 72.3 cycles, which gives about 34.0 Gsample/s.
     - moderate
     - A raw tile, or a tile with an error response, starts once its beats
       have arrived, and a coded tile reads its header as soon as its first
       beat is written. A raw tile gives back its first 8 beats once its
       return has read them, so the next raw tile needs no full release, and
       the front end counts a release in the cycle it arrives. The ring then
       covers about 210 cycles at 2:1 and about 100 cycles raw (``plan.rst``,
       Bitstream buffer and read latency).
     - ``test=latency_raw``, ``test=latency_coded``, and the single-tile
       latencies of the slice's unit bench

   * - H
     - Tiles of mixed sizes. Under strict rotation one slice that holds large
       tiles turns every request away, while others have room: half raw, half
       5-beat tiles at 90 cycles gave 33.4 Gsample/s, and tiles of 3 to 7
       beats at 200 cycles 31.6. With the first slice with room, a cycle model
       still gives 0.977 and 0.937 of the goal, since a slice turns requests
       away with up to 9 beats free and tiles wait for their own slice's
       decoder.
     - serious
     - A request that waits on the pins is looked up before it is taken, and
       reserves its tile's own beats when the look found its entry. It goes
       to the slice with room that holds the fewest tiles, then to the one
       with the least room that holds it (``plan.rst``, Front end). The
       rates are 36.44 and 37.52 Gsample/s at 90 and 200 cycles.
     - ``test=latency_raw`` (``latency_raw_mixed``) and ``test=latency_coded``
       (``latency_coded_sizes``)
   * - I
     - Tiles read in index order with the table not cached. Every request
       taken while a fill is in flight is a miss on the same line, so no tile
       read leaves for about 106 cycles once every 32 tiles, and each slice
       runs dry: 0.87 of the goal at 90 cycles in the model, 31.4 Gsample/s in
       the bench.
     - serious
     - A lookup at tile offset 16 of a line fetches the slot's next line
       ahead (``plan.rst``, Length-table cache). The rate is 38.00
       Gsample/s at 90 cycles.
     - ``test=latency_raw`` (``latency_raw_misses``), ``test=cache`` (a
       prefetch raced against an entry write)
   * - J
     - The plan's ready rule kept room for two requests while ready was low,
       when no request can come at the next edge, so one slice with room for
       one request stayed unused.
     - moderate
     - Ready is registered from room for one request while it is low and for
       two while it is high, as the RTL does.
     - ``tests/unit/front_tb.sv`` (no slice with room passed over, no
       request taken without room)
   * - K
     - The cycle in which the slice is chosen was stated two ways, and "the
       slice chosen last" was not defined.
     - minor
     - The plan gives one statement: the choice for an edge is made in the
       cycle before it, from the credits less the requests of the last two
       edges, and the rotation moves on a request taken.
     - ``tests/unit/front_tb.sv`` (the first request after reset goes to slice
       0)
   * - L
     - A run of first reads to one slice, returned back to back, holds the
       R channel for about 14 cycles, and the plan gives no bound.
     - minor
     - None in the RTL: no beat is lost, and the rate runs count R-channel
       stall cycles. The bound is not stated.
     - ``test=workload`` and the rate runs (no R-channel stall)
   * - M
     - Capacities a verifier needs were not stated: requests in flight, reads
       outstanding on AXI, the wait list of misses.
     - minor
     - ``interface.rst`` states at most 56 requests taken and not yet
       returned. The others are not stated yet.
     - None yet: no committed run counts the requests in flight

   * - N
     - Coded tiles of 9 or 10 beats. A coded tile holds its beats until its
       last row is decoded, longer than a raw tile, so 10-beat coded content
       holds ``10 L + 1480`` beat-cycles a tile and the rings bound ``L`` to
       about 57 cycles (60 at 9 beats), far below the 100 stated for content
       with raw tiles.
     - serious
     - No change to the slice, whose release at the last row the plan fixes.
       The interface states the latency for such content apart, from the
       bench's characterization runs (``interface.rst``, Read latency).
     - ``test=latency_coded`` with ``+sizes_lo``, ``+sizes_hi`` and
       ``+mixed_latency`` (``runs/31``)
   * - O
     - Mixes with more raw tiles than half, or raw tiles with larger coded
       ones: at the turned-away level of 92 beats, three raw to one 5-beat
       tile bounds ``L`` to about 70 cycles and raw with 8-beat tiles to about
       61, so the even mix is not the hardest case.
     - moderate
     - The mixes are measured and the interface states the lowest figure.
     - ``test=latency_raw`` with ``+mixed_raw_quarters``,
       ``+mixed_coded_beats`` and ``+mixed_latency`` (``runs/31``)
   * - P
     - A short tile that took the beats it lacked as soon as they were free
       could take beats that ready and the choice had just counted for a
       request taken at the next edge, and overwrite a live tile.
     - serious
     - Ready is held low from the cycle after a short tile is known, and the
       short tile takes its beats only in a cycle with ready low and no
       request of the last two edges still to be charged.
     - ``tests/unit/front_tb.sv`` (no request taken while a short tile
       waits, a short tile issued only with the beats it lacks free), the
       RTL's ``reserved_in_ring`` assertion
   * - Q
     - A prefetch takes a miss-table entry in the cycle in which ready is
       formed for the edge after, and two uncached requests taken back to
       back find the table full.
     - serious
     - A probe's result counts as a used entry in the ready rule whether or
       not it allocates, and a prefetch needs two free entries.
     - ``tests/unit/front_tb.sv`` (``test_prefetch``), the RTL's
       ``miss_entry_free`` and ``entries_reserved`` assertions
   * - R
     - A short tile at the head of its slice's queue waits for beats that
       the reservations of the tiles queued behind it hold, with ready low:
       after a short request, three uncached raw misses on the only slice
       with beats resolve behind it and the block hangs.
     - serious
     - While a short tile cannot issue it goes to the back of its queue
       whenever another tile waits there.
     - ``tests/unit/front_tb.sv`` (``test_short_behind``: fails on the
       earlier RTL, 603 of 607 requests returned)
   * - S
     - The look is matched to the waiting request by valid and handshake
       alone. A slot or tile changed while valid stays high keeps the old
       look, and a request presented just after a withdrawal is taken on the
       look of the one before: with 27 of 32 beats held in every slice, a 3-beat
       request withdrawn for one edge and followed by a raw hit gave that hit
       its first read 177 cycles after it was taken.
     - serious
     - The interface's rule 5 holds a request unchanged while valid is high,
       and ``mc_req_ready`` is gated low at the edge after a rise on a look's
       reservation under 10 beats if valid was low at either of the two edges
       before, so a request that follows a withdrawal is taken only on room
       for any tile or on a look of its own. A tile is short only if the
       motion compensation breaks its rules.
     - ``tests/unit/front_tb.sv`` (``test_withdraw_hit``: fails on the earlier
       RTL, 3 of 48 cases taken on 1 beat with the first read 28 edges late),
       the top bench's ``withdraw`` run, and the pipeline model's run with
       withdrawals (``hit misses its AR cycle`` without the gate)
   * - T
     - A look made before a configuration copy is applied, or from fill data
       that is then dropped or failed, sizes a reservation from old entries.
     - moderate
     - Fill data counts for a look only while its fill is neither dropped nor
       failed, and a look answered before an apply or in the two cycles after
       does not count. The reservation goes back to 10 beats at the apply.
     - ``tests/unit/front_tb.sv`` (``test_apply_look``: fails on the earlier
       RTL)
   * - U
     - The prefetch window was given as about 250 cycles. With requests at
       16-cycle intervals and the look about 4 cycles before the first request
       of the next line is taken, the fill is hidden up to about 235 cycles.
     - minor
     - The plan states 235 cycles. The stated 210 cycles are not affected.
     - ``test=latency_coded`` at 230 cycles (``runs/31``)
   * - V
     - Taken lookups win every cycle at the cache, so a run of requests for
       tiles with invalid entries, which need no ring, can keep an
       invalidation waiting about 57 cycles and delay ``rec_done``.
     - minor
     - None in the RTL. The delay lasts only while requests are taken in
       every cycle, and the write-latency budget does not count it.
     - None: no run sends such a burst
   * - W
     - Requests are taken in order. While the request at the head is a raw
       tile and no slice has 10 beats, nothing is taken, with up to 9 beats
       free in every slice: half raw, half 5-beat tiles at 90 cycles decoded at
       35.73 to 36.43 Gsample/s over ten orders of the sizes.
     - serious
     - A slice takes a request at a credit of 1 and goes into debt by the rest
       of the reservation; every read waits until its ring position is free,
       and a fresh hit's first beat always is. A slice goes into debt only when
       no other can hold the tile.
     - the bench's ``latency_raw`` run over several orders, the unit bench's
       ``test_debt_*`` tests, both protocol models with debt (``model.rst``)
   * - X
     - If a slice's continuation reads followed the order of first reads while
       positions followed the order of entries, a hit that passed a miss could
       wait in the queue for a position that only the miss can free, behind
       the miss's own reads, and the slice would stop.
     - serious
     - Positions are taken at issue, so positions, descriptors and the
       continuation queue follow one order; stated in the AR arbiter section.
     - the pipeline model's ownership checks and its deadlock search with debt
   * - Y
     - A descriptor whose positions an older tile still holds could take that
       tile's late beats as its own, or clear their marks, and decode wrong
       samples or hang.
     - serious
     - The slice clears a tile's marks when it starts the tile, before the
       tile frees them, looks at a descriptor only when it is the oldest, and
       the front end reads a beat only after its position is freed; stated in
       the Slice section.
     - every bench run checks each returned tile against the reference with
       slices in debt, also at a read latency of a few cycles
   * - Z
     - The read-latency table gave about 100 cycles for raw content with up to
       a quarter of 5-beat tiles, while its own runs put that mix at 80; two
       rows gave bounds with no run at 36 Gsample/s, and the plan still said
       that no accepted request waits for space.
     - minor
     - The table was measured again after the change of row W, from runs that
       reach 36 Gsample/s for each row, and the sentence now speaks of hits.
     - characterization runs of ``runs/32``

Results of the twelve bench runs after the fix of row G: every run passes,
``latency_coded`` with 37.17 Gsample/s (35.84 before) and ``latency_raw`` with
38.01 Gsample/s (34.04 before). The workload gives 38.09 Gsample/s decode, 9.60
encode and 6 edges from a hit to its read (R10). ``make model`` passes at
the sizes that ``model.rst`` gives (R6, A). The four-state check finds no
unknown control output after reset (R4). The floorplan check reads the slice
at 63.05%, over 63% by its tap cells (listed), and the encoder at 61.6% (R9).
The top's static drop passed its 1.5% share with the grid fed at the bump pads,
and the sensor's supply pins read 0.581% against 1% (R8, ``runs/18``). The top
routed with no gcell edge short of tracks and no router violation once its scan
chains ran along bands (R11, ``runs/15``); the overflow of ``runs/08`` came from
the chain order, not from the read data round the sensor.
