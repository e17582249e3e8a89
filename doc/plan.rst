Sundarbans-FBC specification
============================

Sundarbans-FBC is the lossless reference-frame compressor of one codec core.
It decodes 64x8 tiles of 10-bit samples for motion compensation at 32 samples a
cycle and encodes reconstructed tiles at 8 samples a cycle. DRAM is reached
through one AXI4 master with 512-bit data. The target is ASAP7 at 1.2 GHz
(0.833 ns) at SS, 0.63 V, 100 C.

A tile is predicted sample by sample with the median edge predictor, and each
mapped residual is sent as a Golomb-Rice code whose parameter follows a running
magnitude. Every tile has a fixed 640-byte slot in DRAM and a 5-bit entry in a
length table. A tile that would code longer than its slot is stored raw.

The ports and registers, the ordering rules and the resets as seen from outside
are specified in ``interface.rst``. Integration notes are in
``integration.rst``.

Levels
------

We build the block in two levels. The top, ``fbc_top``, holds the request front
end, the length-table cache, the AXI master, the return crossbar, the
configuration ring and the thermal sensor. The decode slice is a hardened
partition placed four times, and the encoder is a hardened partition placed
once.

.. list-table::
   :header-rows: 1

   * - Level
     - Module (instances)
     - Cells, estimate
     - Cells, synthesized
     - Cells, routed
     - Memories
     - Routing layers
   * - Top
     - ``fbc_top``
     - 35,000
     - 62,662
     - 76,683
     - 2 x ``fakeram7_256x256`` (length-table cache)
     - M1 to M7, power on M8 and M9
   * - Decode slice
     - ``fbc_slice`` (``u_slice0`` to ``u_slice3``)
     - 48,000 each
     - 34,254
     - 39,925
     - 2 x ``fakeregfile_128x64`` (bitstream buffer),
       4 x ``fakeregfile_64x64`` (line buffer)
     - M1 to M5
   * - Encoder
     - ``fbc_enc`` (``u_enc``)
     - 65,000
     - 36,397
     - 43,202
     - 4 x ``fakeregfile_64x64`` (input buffer),
       2 x ``fakeregfile_128x64`` (code buffer)
     - M1 to M6
   * - Thermal sensor
     - ``fbc_tsense`` (``u_tsense``)
     - black box, 24 x 24 um
     -
     -
     - none
     - signal pins on M4 (north side), supply pins on M6

This makes 32 SRAMs and about 4 x 48,000 + 65,000 + 35,000 = 292,000 cells. The
partitions stay well under the 110,000 cells that sign-off handles in one
level.

The synthesized and routed counts are those of ``ROWS`` = 8, the largest size
accepted, from the release build of runs/27. The slices and the encoder
synthesize to less than their estimates and the top to almost twice its
estimate, and in all 279,585 cells are routed against the 292,000 planned.
Routing adds 17 to 19% to a partition and 22% to the top, most of it in
repeaters, hold cells and the clock tree (runs/27). The locked ``cells``
figure of each level is a ceiling at twice its estimate, since synthesis
settings alone move a count by half.

The sizing parameter is ``ROWS`` in ``fbc_pkg``, the number of rows coded in
parallel in a slice and in the encoder. It is 8. The specification accepts 4
to 8, and at 4 the part drops to 8K60, with 16 samples a cycle decoded (19.2
Gsample/s against the 18 needed) and 4 encoded (4.8 Gsample/s).

Coded format
------------

This section defines the format bit for bit. Samples are
``x[r][i]`` with row ``r`` = 0..7 and column ``i`` = 0..63, each 10 bits
unsigned.

Prediction
~~~~~~~~~~

Each sample is predicted from its left neighbor ``a = x[r][i-1]``, the sample
above ``b = x[r-1][i]`` and the upper-left sample ``c = x[r-1][i-1]``. Missing
neighbors are replaced as follows, so every tile decodes on its own:

- ``r = 0``, ``i = 0``: ``a = b = c = 512``.
- ``r = 0``, ``i > 0``: ``b = c = a``. The prediction is then ``a``.
- ``r > 0``, ``i = 0``: ``a = c = b``. The prediction is then ``b``.

The prediction is the median edge predictor:

- if ``c >= max(a, b)``, then ``p = min(a, b)``,
- else if ``c <= min(a, b)``, then ``p = max(a, b)``,
- else ``p = a + b - c``.

``p`` always lies in 0..1023.

Residual mapping
~~~~~~~~~~~~~~~~

The encoder forms ``d = (x - p) mod 1024`` and the signed residual
``e = d - 1024`` if ``d >= 512``, else ``e = d`` (range -512..511). The mapped
value is ``m = 2e`` for ``e >= 0`` and ``m = -2e - 1`` for ``e < 0`` (range
0..1023).

The decoder inverts this with ``e = -((m + 1) >> 1)`` when ``m`` is odd and
``e = m >> 1`` when it is even, then ``x = (p + e) mod 1024``, taken in
0..1023.

Parameter state
~~~~~~~~~~~~~~~

Each row has a 12-bit magnitude state ``A``, which restarts at
``A_init = 16`` at the start of every row. After a sample with mapped value
``m`` it becomes ``A' = A - (A >> 2) + m``. ``A`` never exceeds 4,092, because
``0.75 A + 1023`` has its fixed point there.

The parameter function is ``K(A) = min(9, bitlen(A >> 2))``, where
``bitlen(v)`` is the position of the highest set bit plus one and
``bitlen(0) = 0``.

Sample ``i`` is coded with ``k_i = K(A after sample i-2)``. The state after
samples -1 and -2 is ``A_init``, so ``k_0 = k_1 = K(16) = 3``,
``k_2 = K(A_0)``, ``k_3 = K(A_1)`` and so on. This lag of one extra sample
keeps the state update out of the decoder's parse loop.

Codes
~~~~~

For a mapped value ``m`` and parameter ``k`` the quotient is ``q = m >> k``.

- If ``q < 6``, the code is ``q`` zero bits, a one bit, then the low ``k`` bits
  of ``m``, most significant first. Its length is ``q + 1 + k`` (1 to 15 bits).
- If ``q >= 6``, the code is an escape: six zero bits, then ``m[9:0]`` most
  significant first. Its length is 16 bits.

No code is longer than 16 bits. The decoder looks at a 16-bit window. If its
first six bits are all zero, the code is an escape and ``m`` is the next 10
bits. Otherwise ``q`` is the number of leading zeros (0 to 5), and ``m`` is
``q << k`` plus the ``k`` bits that follow the one bit.

A row is the 64 codes of its samples in column order. Its length ``L_r`` is at
most 64 x 16 = 1,024 bits.

Tile stream
~~~~~~~~~~~

A coded tile is a header of the eight row lengths ``L_0`` to ``L_7``, each an
11-bit field sent most significant bit first (88 bits), followed by rows 0 to 7
concatenated without gaps. Its length is ``T = 88 + L_0 + ... + L_7`` bits.

- If ``T <= 5120``, the tile is stored coded. Its entry is
  ``E = ceil(T / 256)`` (1 to 20, in 32-byte units) and it is fetched as
  ``B = ceil(E / 2)`` beats of 64 bytes (1 to 10). The encoder writes ``B``
  full beats, and bits ``T`` to ``512 B - 1`` are zero.
- If ``T > 5120``, the tile is stored raw, with ``E = 31`` and 10 beats.

A coded tile is valid when every ``L_r <= 1024`` and ``T <= 256 E``. The
decoder checks both (see the decode path).

Bit placement
~~~~~~~~~~~~~

Stream bit ``j`` is bit ``j mod 8`` of byte ``j / 8`` of the slot. On the
little-endian AXI bus that is bit ``j mod 512`` of beat ``j / 512``. Every
field, header and code alike, is written most significant bit first into
increasing ``j``.

A raw tile holds sample ``n = 64 r + i`` in slot bits ``10 n`` to ``10 n + 9``,
value bit ``v`` at slot bit ``10 n + v``. That is plain little-endian packing
of 5,120 bits in 10 beats.

Length-table entry
~~~~~~~~~~~~~~~~~~

Each tile has one byte in the length table, with ``E`` in bits [4:0] and bits
[7:5] zero. The encoder writes the upper bits as zero and the decoder ignores
them. Valid entries are 1 to 20 and 31. Entries 0 and 21 to 30 are invalid,
and a request for such a tile returns an error tile without any tile read.
Each 64-byte DRAM line holds 64 entries, so the encoder can write one entry
with a one-byte strobe.

Addresses
~~~~~~~~~

Bases and strides are ring registers in 64-byte units. For tile ``n`` of
picture slot ``s``:

- the tile's slot is at ``(slot_base + s * slot_stride) * 64 + n * 640``,
- its entry byte is at ``(lt_base + s * lt_stride) * 64 + n``.

Because the bases and strides are in 64-byte units, a slot starts on a beat
boundary and a cache line (32 entries) never straddles two DRAM lines. Note
that ``n * 640`` is ``n * 512 + n * 128``, so the tile offset needs no
multiplier.

Example
~~~~~~~

A tile with every sample at 512 maps every residual to 0. The parameters run
3, 3, 2, 2, 1, 1, 1, 1 and then 0, so a row codes in
4 + 4 + 3 + 3 + 2 + 2 + 2 + 2 + 56 x 1 = 78 bits. Then ``T = 88 + 8 x 78 = 712``,
``E = 3`` and ``B = 2``. The header field 78 is ``00001001110``, so bits 0 to
7 of the slot are 0, 0, 0, 0, 1, 0, 0, 1 and byte 0 is 0x90. The test vectors
in ``tests/cases/ref_vectors.txt`` carry this tile and others with their first
16 bytes.

Decode path
-----------

Front end
~~~~~~~~~

The front end takes ``mc_req`` (slot, tile, tag) at the north edge and gives
it to a slice at the edge that takes it. Each slice has a ring credit, its 32
beats less those held by its tiles and less the reservations of its requests
whose entry is not known yet. A slice has room for a request when it has a free
descriptor and a credit of at least 1. A request reserves the tile's own ``B``
beats (none for an error tile) when a look at the request while it waited on
the pins found its entry, and 10 beats, the largest tile, otherwise. It is
charged the whole reservation, so the credit can fall to -9. A slice below 1 is
in debt and takes nothing until its tiles free enough beats.

Requests are taken in order, so a raw tile that no slice can hold whole would
stop every request behind it with up to 9 beats free in each slice. Taking it
into debt lets its first read go out at once, while its later beats wait for
the older tiles of their slice (AR arbiter).

While a request waits on ``mc_req`` with ``mc_req_ready`` low, its pin
registers are looked up in the length-table cache in every cycle, at the lowest
priority at the SRAMs (Length-table cache). Fill data that has come back and is
not yet installed counts as a hit, and a look that gives way to other work
reads as a miss. The look's result comes two cycles later. It sets the
reservation of a request at the coming edge (``next_reserve``), to the tile's
beats on a hit and to 10 on a miss, but only if the same request has waited
since the look, that is, if it was on the pins and not taken at both edges
since. The reservation goes back to 10 whenever ready is high, because a
request may then be taken and the next one is unknown. It is held while ready
rises on it, so that the choice finds the room that ready counted on. Only the request taken at the first edge with ready high
can therefore reserve less than 10 beats.

Ready registered from such a look has seen the pins only up to the third edge
before the transfer. If valid was low at one of the two edges after those, the
request at the transfer may be a new one, so the pin ``mc_req_ready`` is the
ready register gated by the two registered valid samples whenever ready rose on
a reservation under 10 beats (``sized_q``). Once gated, ready is high in the
register only, the reservation goes back to 10, and ready stays high only with
room for two requests of 10 beats, as always while it is high. The interface's
rule 5 keeps a request that stays valid unchanged, so the request taken is the
one looked up.

Among the slices with room, a request goes first to those whose credit holds
its whole reservation, then to those that did not take the request at the last
edge, since two first reads of one slice a cycle apart come back too close for
its beat register and stall the R channel, then to the one that holds the
fewest tiles (the most free descriptors), then to the one with the least credit that still holds the
reservation, or in debt to the one with the most credit, then in rotation after
the slice chosen last. A slice goes into debt only when no slice can hold the
tile, and the choice is the same as without debt apart from the slice of the
last edge. A tile takes about as long to decode
whatever its size, so the tiles held measure a slice's queued work, and taking
the least room keeps the largest room for a raw tile. The rotation starts at slice 0 when ``rst_n`` is released.
``ring_rst_n`` and configuration copies leave it as it is.

The front end accepts a request only when some slice is sure to have room for
it, when the miss table can take a miss from every request already accepted and
not yet looked up, when the pool of waiting misses has an entry for every
request that can still miss, and while no short tile waits (below). An accepted
hit's first read therefore never waits for space. The request pins go straight into
registers, and the handshake is known a cycle later, so the credits are charged
two edges after a request is taken. In each cycle the front end chooses the
slice for a request at the coming edge from the credit registers, less the
reservation and a descriptor of each request of the last two edges, whose
slices are known by then. From the same figures it registers ``mc_req_ready``
for the edge after. While ready is high, the request at the coming edge may be
taken and charged to the chosen slice, so ready stays high only while room is
left for two requests: two slices with room, or one with a credit of 11 and
two descriptors. While ready is low no request can be taken at the coming
edge, so one slice with room raises it. Beats and descriptors that a slice frees at this edge count at once
for ready, and for the choice a cycle later, once they are in the credit
registers, which keeps an adder off the choice's path. The choice still finds
the room that ready counted on, since ready was formed a cycle earlier. Every
other gain waits for the credit registers, so the count errs only on the safe
side.

Each request looks its entry up in the length-table cache. A hit that is not
short (below) sends the tile's descriptor to its slice and its first AXI read
within 6 cycles (see Main sizes and margins). A miss joins the fill in flight
for its line, unless that fill has been dropped, or starts one. The tile
address is formed beside the lookup, from the slot's base and stride and
``n * 640``, so it is ready when the entry is. Misses wait in a pool of 12
entries, each with the reservation that its request was taken with.

When the entry is known, in the third cycle of the hit path for a hit and when
its fill is back for a miss, the tile gives back its reservation less its
``B`` beats and takes the ``B`` beats in its slice's ring, contiguous and
wrapping at 32. A tile's descriptor goes to its slice when its entry is known,
so a hit can pass an earlier miss of the same slice. Error tiles (invalid entry
or failed fill) take a descriptor and no ring space.

A tile with more beats than its request reserved is short. This happens only
when the motion compensation breaks one of its rules: a request changed while
valid stays high (rule 5), or a tile rewritten while a request for it waits or
is open (rules 1 and 2). The block then stays consistent. A short tile is
not issued on the hit path. It waits in its slice's queue until the slice has
the beats that it lacks. Ready is held low from the third edge after a short
hit is known, and the fourth after a short miss, until the tile is issued, and
the short tile takes its beats only in a
cycle in which ready is low and no request of the last two edges is still to be
charged, so no choice counts on the same beats. A later hit of the same slice can pass
it. While it cannot be issued it goes to the back of its slice's queue whenever
another tile waits there, because the beats that it lacks can be held by the
reservations of the tiles behind it, which then issue, are decoded and free
their beats.

A look counts only for a request on the pins. A request whose look was made
before a configuration copy was applied, or whose lookup was in flight at the
apply, reserves 10 beats, since the copy clears the cache and changes the
bases. Fill data counts for a look only while its fill is neither dropped nor
failed.

AR arbiter
~~~~~~~~~~

Tile reads are single 64-byte beats (ARLEN 0) with the slice number as ID.
The arbiter gives each cycle to, in order of priority:

1. the first read of a hit, in its reserved slot,
2. the first read of a tile whose fill has returned,
3. a length-table fill (ID 4), a demand fill before a prefetch,
4. continuation reads, round robin over the slices.

A tile takes its ring positions when it is issued, a hit in the third cycle of
its lookup and a tile from the slice queue when it leaves the hold register, so
positions, descriptors and the continuation queue of a slice all follow one
order, the order of issue. Every read of a beat waits until its ring position
is free. The front end
counts, per slice and modulo 64, the beats allocated to tiles and the beats that
the slice has freed, and gives each tile the allocation number of its first
beat. A read of the beat with number ``a`` passes only while ``a`` less the
freed count is below 32. A tile issued from its slice's hold register waits so
for its first beat, and continuation reads carry their numbers. A fresh hit's
first beat is always free, because its slice had a credit of at least 1 after
every earlier charge, so the hit path has no such wait (assertion
``hit_beat_free``).

The continuation reads of a slice are paced at one every 4 cycles, so an
in-order memory returns them no faster than the slice can write them, and one
slice's raw tile does not block the R channel for the others. A first read is
not held back by this pacing, and it can overtake any earlier read of its
slice, the first read of a tile that waited on a fill included. A slice can
get first reads in consecutive cycles, up to one for each of its 8
descriptors. A continuation read also waits while a taken request of its
slice is in the lookup pipeline (``first_soon``), since that request's first
read may follow within a few cycles. Without that, the reads of beats freed
after a debt came together with such a first read and stalled the R channel.
If the memory returns such a run back to back, the fan-out holds
its third and later beats in the skid buffer for a few cycles, and
``axi_rready`` falls.

The arbiter keeps a count per slice of the cycles of writing ahead
(``busy``, as at the fan-out) from the AR handshakes. It grants a continuation
read only while the count is at most 3 and no read of the slice is on its way
to the pins. The count gains 4 a handshake and loses 1 a cycle. While it stays
above 3, the slice's handshakes are at most one continuation read and the
first reads of distinct tiles. At most 8 of these tiles are held at once, and
a tile is freed only after the fan-out has delivered its beats, which it does
at most once every 4 cycles after the first two. Over ``d`` cycles at most
``10 + d / 4`` reads therefore come, so the count stays at most 3 + 40 = 43,
and it is kept in 6 bits.

The grant is registered beside the arbiter and moves in the next cycle to the
AR pin register at the south edge, which has one skid entry behind it.
``axi_arready`` reaches only these two registers. It also goes into a pin
register, through which the arbiter sees each handshake a cycle later for its
pacing counts. The ring addresses of granted reads are written into the
per-slice queues a cycle after the grant.

Read return
~~~~~~~~~~~

Every R input goes into a pin register at the south edge, and the beat is
taken a cycle later, from the valid and the ready that were on the pins.
Behind the pin register is a two-entry skid buffer. ``axi_rready`` is a
register output and stays high while both entries could still take the beats
that the pins may deliver before it falls. A read is one beat, so a beat
without ``RLAST`` counts as an error response. Fill beats (ID 4) go to the
cache. A tile beat goes to its slice with the ring address that the top
recorded when it issued the read, in a per-slice queue in issue order. The top
keeps one port register per slice, placed at that slice's pins, so no single
register drives the read data to all four slices.

The top delivers beats to a slice by a model of the slice's two beat
registers. A slice writes one beat at a time into its buffer in 4 cycles,
starting 2 cycles after ``rd_valid`` at the earliest, so with two registers it
can hold one beat while it writes another. For each slice the top counts the
cycles of writing that the slice still holds (``busy``): a delivered beat adds
4, and the count falls by one each cycle. A beat is delivered only while
``busy`` is at most 4, that is while at most one beat is ahead of it. Otherwise
it waits in the skid buffer, and so do the beats behind it. The AR arbiter
keeps the same count per slice from the AR handshakes, so with a memory that
keeps each ID's spacing no beat has to wait.

Slice
~~~~~

A slice writes each beat from its 512-bit beat register into the bitstream
buffer at 128 bits a cycle, 64 bits into each of its two SRAMs, so a beat
takes 4 cycles. The buffer is a ring of 32 beats.

The slice takes its descriptors in order and starts a tile only when all its
beats are in. It marks each ring position as a beat arrives there, and clears
the marks of a tile's positions when it starts the tile, before the tile frees
them. A descriptor that comes while an older tile still holds some of its
positions (its slice was in debt) is looked at only once it is the oldest, and
the front end reads its beats only after the older tile has freed them, so
every mark then belongs to the tile that holds the position. Before the rows start it checks the header (``L_r <= 1024`` and
``T <= 256 E``) and forms the eight row start positions. If any beat had an
error response or the header fails, the slice returns the error tile instead
(16 beats of zero with ``mc_ret_err``), so a bad tile can neither hang the rows
nor follow a clean beat. A row decoder never reads past its tile's own beats.
It fetches only the 64-bit words that hold its row by the header's lengths,
from the word of the row's first bit to the word of its last, and a code that
runs past that last word reads zero bits without touching the SRAM. A corrupt
row can therefore neither collide with a beat being written nor read another
tile, and its samples depend only on its own tile.

Eight row decoders work as a wavefront, row ``r`` two samples behind row
``r-1``, and advance together. A row that is starved of bits stalls all eight
for that cycle. The wavefront runs on across tile boundaries: row ``r`` starts
the next tile right after its own last sample, so the 14 cycles of row skew
are paid once per busy period. A raw tile steps each row by 10 bits a sample
without prediction and keeps the same timing.

Each row decoder has two loops that close in one cycle:

- The parse loop takes the bit position, finds the leading zeros or the escape
  in the 16-bit window, forms the code length and the next position. It needs
  only the position and ``k``, which is already known because of the lag.
- The reconstruction loop takes the left sample, forms the prediction and adds
  the residual modulo 1024. We compute ``min(a,b)+e``, ``max(a,b)+e`` and
  ``a+b-c+e`` beside the comparisons and select at the end.

A short residual queue between the loops decouples them.

The line buffer turns the wavefront into raster order and holds two tiles in
16-bit sample slots. Each row collects four samples and writes one 64-bit
word, and word ``w`` of a row goes to SRAM ``w mod 4``. Rows of equal parity
write in the same cycle, to four different SRAMs. A return beat is half a row
(32 samples, 8 words), read in two cycles, and the slice needs one beat every
four cycles.

Return crossbar
~~~~~~~~~~~~~~~

The crossbar merges the four slices onto ``mc_ret``, one beat a cycle, with
round-robin arbitration. Beats of one tile stay in order. Beats of different
tiles can interleave. ``mc_ret`` has no ready, because the motion compensation
reserves space when it requests.

Length-table cache
------------------

The cache is two-way set-associative with one ``fakeram7_256x256`` per way. A
line holds 32 entries of one (slot, tile / 32).

.. list-table::
   :header-rows: 1

   * - Item
     - Definition
   * - Set
     - ``tile[12:5]`` (256 sets)
   * - Tag
     - ``{slot[3:0], tile[16:13]}`` (8 bits)
   * - SRAM word
     - [7:0] tag, entry ``e`` = ``tile[4:0]`` at
       [8+5e+4 : 8+5e], bits [255:168] zero
   * - Valid, LRU
     - flip-flops, one valid bit per way and set, one LRU bit per set
   * - Fill
     - reads the 64-byte DRAM line holding the entry (ID 4) and installs the
       32-entry half selected by ``tile[5]``
   * - Misses
     - up to 4 outstanding, prefetches included, hit under miss
   * - Port priority
     - a taken request's lookup, the invalidation read, the prefetch probe, a
       fill's install, a waiting request's look

A taken request's lookup wins every conflict at the single-port SRAMs, so the
hit path never waits. The invalidation read, the probe and the install wait
for a cycle without such a lookup, in that order. A waiting request's look
(Front end) reads the SRAMs only when none of them waits, and otherwise reads
as a miss. No install starts in the compare cycle of a lookup, a probe or an
invalidation, so the SRAM outputs that they compare stay as read. Requests
that wait on a fill take their entries from the fill data, not from the SRAM,
so a line that is evicted before they are served does them no harm.

An invalidation follows each entry write. The entry write's response reaches
the miss table two cycles after it is taken at the pins, through a register
beside the write queues and a register on the way across the die. In that
cycle every miss-table entry of the line that is not yet installed is marked
dropped, including a fill whose data has already returned. The invalidation
reaches the cache two cycles later, reads the set when no lookup needs the
SRAM and clears the valid bit of the way that holds the line. Marking the drop
ahead of the set read, not at it, matters: a fill installed after the set read
would otherwise carry the old entries past the invalidation, while a fill
installed before the drop is cleared by it. A dropped fill is not installed.
Requests already waiting on it take their entries from its data, and later
misses of that line start a new fill.

A miss-table entry stays one cycle after its fill is installed, and a miss of
its line in that cycle joins it. Without that cycle a lookup that read the SRAM
just before the install would fetch the line again and install it in both
ways. ``rec_done`` is raised only after the invalidation has cleared the
valid bit. The outcomes where requests meet on one line are specified in
``interface.rst``, and ``model.rst`` gives the model checks behind these
rules.

Once the lookup of a taken request at tile offset 16 of its line
(``tile[4:0]`` = 16) has been classified, the front end fetches the next line
of the same slot, ``{slot, tile[16:5] + 1}``, ahead of its requests. The line
number does not carry into the next slot, so the slot's last line starts no
prefetch. First the line is probed in the cache. The probe waits for a cycle
without a taken lookup or an invalidation read, so no lookup ever waits for it.
A newer probe replaces one that still waits for the SRAMs, and one that comes
while a probe is being read is dropped. The probe leaves the LRU bits as they
are.

If the probe misses, the line gets a miss-table entry with no waiter when all
of these hold:

- no miss-table entry holds the line, and no miss of the same cycle is on it,
- at least two entries are free, since the prefetch takes the highest free
  entry and leaves the lowest for a miss of the same cycle,
- more entries are free than requests accepted and not yet looked up, counting
  the one that may be taken at the coming edge.

The fill of a prefetch entry is issued after every demand fill that waits. Its
address is formed from the request's line address: the next line is the upper
half of the same 64-byte beat when ``tile[5]`` is 0, and the lower half of the
next beat when it is 1. From then on the entry is like any other. A miss of
the line joins it, its data is installed, and it is freed once installed with
no waiter. An entry write's response of its line drops it as it drops a demand
fill, and an error response frees it with nothing installed, which is all that
it does while no request waits on it.

Applying a configuration copy clears every valid bit and the miss table. The
front end therefore reports itself idle (``front_quiet``) to the configuration
logic only when no request is open, no fill is outstanding and no probe is
pending, since a prefetch has no request that would hold the copy back.

Encode path
-----------

``rec`` brings 8 samples a cycle of one tile in row-major order, with the slot
and tile index on the tile's first beat. Beats reach the encoder down the west
channel through its input port, with 16 credits.

The input buffer holds three tiles. It packs four 80-bit input beats into five
64-bit words, so a tile takes 80 words and three tiles take 240 of the 256
words of its four SRAMs. A tile that codes longer than its slot is then still
in the buffer when its raw copy is sent, while the next two tiles arrive.

Row encoder ``r`` codes row ``r`` at one sample a cycle, starting once its row
has arrived, that is 8 r + 8 cycles into the tile. It finishes 64 cycles later,
just when row ``r`` of the next tile is in, so the encoder keeps 8 samples a
cycle. Each row's code goes into its own 1,024-bit region of the code buffer,
which holds two tiles (2 x 8 x 1,024 bits, exactly its two SRAMs).

The code merger writes the header and the rows, bit-aligned, as 512-bit beats
to the top. A tile with ``T > 5120`` is sent raw from the input buffer instead.
Tiles leave the encoder in arrival order.

The top writes each tile as bursts of up to 10 beats (AWID 5), split at 4 KB
boundaries. After the tile's last write response it writes the entry byte
(AWID 6, one beat, one-byte strobe). After that write's response it
invalidates the matching cache line, and once the invalidation is done it
raises ``rec_done`` with the slot and tile. If any data write of the tile had
an error response, the entry is written as 0, so a later decode returns the
error tile rather than wrong samples.

Configuration ring and thermal sensor
-------------------------------------

The ring runs on ``ring_clk`` (200 MHz, asynchronous to ``clk``). It follows
the serial trim DAC of the "DAC8840 octal trim DAC" model (functionality
section): frames of address and data shift through a chain of nodes on the
rising clock edge, each node passes the bit it shifts out to the next, and a
load strobe makes each node act on the frame it holds. We widen the frame to
24 bits (8-bit address, 16-bit data), sample the load strobe on the clock edge
instead of using it as a level, give each node an address range, and add
reads. The frame and register map are in ``interface.rst``.

Two nodes sit in the top: the configuration node (enables, bases, strides) and
the sensor node. The configuration reaches the main domain through a
four-phase request and acknowledge handshake in which the main side asks for
every copy. It asks when it leaves reset, when the ring domain leaves reset,
and after every configuration write that the ring side reports. The ring side
copies its bank into a holding register when it sees the request, and keeps
the holding register still until the request falls. The main side raises
``cfg_hold`` with the request, applies the copy only when it is idle, and
clears the cache as it applies. A write that lands after the copy was taken
keeps ``cfg_hold`` high until the next copy has landed, so no port accepts
with an older configuration. Because the copy is taken after the main side's
release, a write made during a main reset is in the copy applied after it.
Either reset in the middle of a transfer abandons it, and a fresh transfer
follows.

The sensor controller is in the ring domain next to the sensor. The sensor's
port works like the "ADS7818 sampling 12-bit A/D converter" model (behavior
process). A falling ``ts_cs_n`` starts a conversion, the next falling edge of
``ts_clk`` drives a 0 on ``ts_dout``, and the following twelve falling edges
each drive one result bit, most significant first. Each bit is valid 1.5 ns
after its edge. After the last bit our black box drives 0, where the reference
model releases its output. ``ts_cs_n`` needs 200 ps setup and 100 ps hold to
the falling edge. The reference model also samples only after its input has
been in sample mode for 350 ns, so the controller keeps ``ts_cs_n`` high for
at least 70 ``ring_clk`` cycles before each conversion, counted from the end of
the previous one or from the ring reset.

The controller launches ``ts_cs_n`` on the rising edge of ``ring_clk``, which
gives the sensor half a cycle (2.5 ns) of setup, and captures each bit on the
rising edge after the falling edge that drove it. That leaves
2.5 - 1.5 = 1.0 ns for the 150 ps uncertainty and the skew of the ring tree.
A conversion takes 13 ``ring_clk`` cycles after ``ts_cs_n`` falls. The
controller never raises ``ts_cs_n`` during a conversion except through the ring
reset, so the bit-order change that the reference model makes on such an edge
is never used. ``ts_clk`` is ``ring_clk`` through the ring tree.

Memories
--------

Every SRAM sits behind a wrapper of our own. The kit's models of the register
files are unusable, so we keep our own behavioral models of the three macros in
``views/sram/``.

.. list-table::
   :header-rows: 1

   * - Where
     - Count
     - Macro (size)
     - Wrapper
     - Use
   * - Top
     - 2
     - ``fakeram7_256x256`` (33.25 x 84.0 um)
     - ``fbc_sram_sp256x256``
     - length-table cache, one per way
   * - Each slice
     - 2
     - ``fakeregfile_128x64`` (8.36 x 33.6 um)
     - ``fbc_sram_2c128x64``
     - bitstream buffer, 32 beats of 512 bits
   * - Each slice
     - 4
     - ``fakeregfile_64x64`` (8.36 x 28.0 um)
     - ``fbc_sram_2c64x64``
     - line buffer, two tiles of 16-bit slots
   * - Encoder
     - 4
     - ``fakeregfile_64x64``
     - ``fbc_sram_2c64x64``
     - input buffer, three tiles
   * - Encoder
     - 2
     - ``fakeregfile_128x64``
     - ``fbc_sram_2c128x64``
     - code buffer, two tiles of 8 x 1,024 bits

That is 2 + 4 x 6 + 6 = 32 macros. The sizes are those of the kit's LEF
abstracts.

Both clocks of every two-clock register file are tied to ``clk``. We use each
as one read port and one write port in the same clock. Read data is valid in
the cycle after the read and holds while no read is made. No address is read
in the cycle in which it is written, and an assertion in the wrapper checks
this. The single-port SRAMs give read data in the cycle after a read.

Partition ports
---------------

Every partition port is registered at both ends, next to its pin, and every
port is budgeted once for all four slice placements.

``fbc_slice``
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - main clock
   * - ``rst_n``
     - in
     - 1
     - synchronous, active low, from the top's registered reset tree
   * - ``scan_en``
     - in
     - 1
     - scan shift enable
   * - ``scan_in``
     - in
     - ``SLICE_CHAINS`` (12)
     - stitched in layout, unused in RTL
   * - ``scan_out``
     - out
     - ``SLICE_CHAINS`` (12)
     - tied low in RTL
   * - ``desc_valid``
     - in
     - 1
     - a new tile for this slice, in allocation order
   * - ``desc_tag``
     - in
     - 6
     - request tag
   * - ``desc_base``
     - in
     - 5
     - ring beat index of the tile's first beat (wraps at 32)
   * - ``desc_beats``
     - in
     - 4
     - beats fetched, 1 to 10, or 0 for an error tile
   * - ``desc_raw``
     - in
     - 1
     - raw tile (10 beats, no header)
   * - ``desc_err``
     - in
     - 1
     - error tile: no beats come, return 16 zero beats with the error flag
   * - ``desc_entry``
     - in
     - 5
     - length entry ``E``, for the check ``T <= 256 E``
   * - ``rd_valid``
     - in
     - 1
     - one R beat for this slice
   * - ``rd_addr``
     - in
     - 5
     - ring beat index where the beat is written
   * - ``rd_err``
     - in
     - 1
     - RRESP was not OKAY
   * - ``rd_data``
     - in
     - 512
     - beat data
   * - ``free_valid``
     - out
     - 1
     - pulse: the oldest tile is done with its ring space (row 7 decoded, or
       raw or error tile done). A raw tile gives two pulses, the first for its
       leading 8 beats.
   * - ``ret_valid``
     - out
     - 1
     - one return beat
   * - ``ret_tag``
     - out
     - 6
     - request tag
   * - ``ret_beat``
     - out
     - 4
     - beat index 0 to 15
   * - ``ret_err``
     - out
     - 1
     - error tile
   * - ``ret_data``
     - out
     - 320
     - 32 samples
   * - ``ret_credit``
     - in
     - 1
     - pulse: the top moved one beat of this slice onto ``mc_ret``

The top holds the slice's credits: 32 ring beats, 8 descriptors and 4 return
beats after reset.

- A descriptor takes one descriptor credit and ``desc_beats`` ring credits.
  ``free_valid`` returns both for the oldest tile. For a raw descriptor
  (``desc_raw`` with ``desc_err`` low) it comes twice: the first pulse returns
  8 ring credits once the tile's first 8 beats have been read, and the second
  the other 2 with the descriptor credit. A raw tile that ends as an error tile
  sends both at its end, one cycle apart.
- The top allocates ring space in descriptor order, contiguous and wrapping at
  32, and sends a descriptor no later than its tile's first ``rd`` beat.
- The top sends a slice at most one ``rd`` beat every 4 cycles. Beats can
  arrive in any order across tiles, because a tile's first read can overtake
  the previous tile's continuation reads. Each beat carries its ring address.
- The slice decodes its tiles in descriptor order. It starts a coded tile when
  all its beats are written, a raw tile or a tile with an error response when
  all its beats have arrived, and an error descriptor at once.
- The slice never has more than 4 return beats without a ``ret_credit``.

``fbc_enc``
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``, ``rst_n``, ``scan_en``
     - in
     - 1 each
     - as the slice
   * - ``scan_in``, ``scan_out``
     - in, out
     - ``ENC_CHAINS`` (16)
     - as the slice
   * - ``in_valid``
     - in
     - 1
     - one ``rec`` beat
   * - ``in_slot``
     - in
     - 4
     - slot, from the tile's first beat
   * - ``in_tile``
     - in
     - 17
     - tile index, from the tile's first beat
   * - ``in_data``
     - in
     - 80
     - 8 samples
   * - ``in_credit``
     - out
     - 1
     - pulse: one input beat credit returned
   * - ``wb_valid``
     - out
     - 1
     - one 512-bit write beat of a tile
   * - ``wb_first``
     - out
     - 1
     - first beat of the tile
   * - ``wb_last``
     - out
     - 1
     - last beat of the tile
   * - ``wb_slot``
     - out
     - 4
     - slot
   * - ``wb_tile``
     - out
     - 17
     - tile index
   * - ``wb_entry``
     - out
     - 5
     - ``E`` (1 to 20 or 31), valid on every beat
   * - ``wb_beats``
     - out
     - 4
     - ``B`` (1 to 10), valid on every beat
   * - ``wb_data``
     - out
     - 512
     - beat data, stream bit ``j`` of the beat at bit ``j``
   * - ``wb_credit``
     - in
     - 1
     - pulse: the top took one write beat

The top starts with 16 input credits and the encoder with 4 write-beat
credits. Tiles leave the encoder in arrival order.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - ``func``
     - ``shift``
     - Uncertainty setup, hold
   * - ``clk``
     - ``clk`` (north, above the spine)
     - 0.833 ns
     - 10 ns
     - 25 ps, 10 ps
   * - ``ring_clk``
     - ``ring_clk`` (west)
     - 5.0 ns, asynchronous to ``clk``
     - 10 ns
     - 150 ps, 10 ps

The modes are ``func`` and ``shift``. In ``shift``, ``scan_en`` is 1 and the
tester drives both clocks at 100 MHz. Each scan chain stays inside one clock
domain, so no lockup latch is needed. The chains are 12 per slice, 16 in the
encoder, 24 in the top's ``clk`` domain and 1 in the ring domain, 89 in all.
The two clocks meet only at synchronizers and at the qualified configuration
crossing. Chains are stitched by location after global placement. The slice's
and the top's follow a serpentine over bands of 16 rows. The encoder's scan
ports lie on its short west edge, so each of its chains takes a strip of rows,
runs out along one half of it and back along the other, and ends near its
``scan_out`` pin. Once the clock tree is built, each chain takes its flops again
leaf by leaf of the tree, in the order in which it first reached each leaf, with
its ends, its length and its falling-edge flops first kept. A link between
leaves sees the tree's early and late spread at hold, so most links then join
flops of one leaf.

``clk`` enters at the north edge above the spine. A trunk down the spine drives
the partitions' clock pins and the top's own groups. A partition's clock pin
sits on its spine-facing edge, as near the middle as the edge allows. On the
slice the middle of that edge falls inside the 36 um span that faces the
sensor, where no pin may stand, so the slice's clock pin sits just above that
span. SRAM clock pins hang on the register tree,
not on a tree of their own. The 30 register files have two clock pins each and
the cache SRAMs one, so the tree drives 62 SRAM clock pins.

The insertion delay from ``clk`` to every flip-flop and SRAM clock pin, through
both levels, is at most 650 ps, with skew within 120 ps. We share it out as
follows:

- Each partition's own tree takes about 250 ps from its clock pin, with a
  spread of 60 ps.
- The top's trunk reaches every partition clock pin within
  650 - 250 - 60 / 2 = 370 ps, with the pins matched within 60 ps. The two
  spreads add up to the 120 ps of skew.
- The top balances its own sinks to the partitions' mean arrival, within the
  same 120 ps.

``ring_clk`` has a small tree from the west edge to the ring logic and the
sensor controller, and it drives ``ts_clk``.

Resets
------

``rst_n`` resets the main domain and ``ring_rst_n`` the ring domain. Each is
asserted asynchronously and released through a two-flop synchronizer
(``fbc_rst_sync``) in its own domain. The top's flip-flops and the partitions
use synchronous reset, because ASAP7 scan flip-flops have no reset pin. Only
control state is reset, not wide data registers. Synchronizers use flip-flops
with asynchronous reset.

The main reset is spread by a tree of registers, so that no register drives
resets across the die:

- The partitions get it through 3 stages, so every partition flip-flop is
  reset at most 4 cycles after the synchronizer output falls.
- The top's units get it through 2 stages, one register for each region (west
  column, spine, south edge) and one beside each unit (front end, cache,
  sample input, crossbar, read arbiter). Every top flip-flop is reset at most
  3 cycles after the synchronizer output falls.
- The read return and the write path take it through a register of their own
  beside them, straight from the synchronizer, so that ``axi_rready`` and
  ``axi_bready`` keep their recovery time of 4 cycles.
- The configuration block takes the synchronizer output itself.

``rst_n`` is also the reset of the AXI port, and the NoC bridge resets its side
with it. Every valid and ready output is forced low as soon as the reset is
asserted, ahead of its pin register's next edge. The outputs of each edge have
a synchronizer of their own for this, one at the north edge and one at the
south edge, so ``rst_n`` reaches three synchronizers in all. What each reset
does, its minimum length and its recovery time are in ``interface.rst``.

Reset tests
~~~~~~~~~~~

The testbench covers each reset requirement in the runs below, which are listed
in ``tests/cases/bench_runs.txt`` with their seeds. A run that starts from a
random state carries ``+verilator+rand+reset+2`` and its seed
(``+verilator+seed+N``) in its name. Unless the table says otherwise, every
reset in these runs is held for its minimum length, and throughout every run
the bench checks that no valid or ready output is high while
``rst_n`` is low and that each one falls within 10 ps of the assertion.

.. list-table::
   :header-rows: 1

   * - Requirement
     - Run
     - Check
   * - ``rst_n`` alone, at 32 ``clk`` cycles
     - ``reset_main``
     - Requests and tiles in flight are dropped, and the traffic that follows
       returns and writes what the reference model gives. One reset of 80
       cycles spans a ring write.
   * - ``ring_rst_n`` alone, at 8 ``ring_clk`` and 64 ``clk`` cycles
     - ``reset_ring``
     - Traffic in flight finishes, ``CTRL`` reads 0 afterwards,
       ``mc_req_ready`` is low, at most the open tile and one more are taken
       on ``rec``, and ``ring_sdo`` is low from the 4th edge in reset.
   * - Both together, each at its minimum length
     - the power-up of every run but ``reset_ring``, ``reset_both``
     - ``reset_both`` resets both in mid-traffic four times: together at
       their minimum lengths, with ``rst_n`` held 200 cycles, released
       together after 64 cycles, and with ``ring_rst_n`` held up to 4
       ``ring_clk`` cycles past its minimum.
   * - Each reset alone from a random start state
     - ``reset_ring``, seed 10
     - ``rst_n`` alone while the ring domain keeps its random state, then
       ``ring_rst_n`` alone. ``CTRL`` and ``TS_CTRL`` then read 0, and the
       run's traffic follows.
   * - Both together from a random start state
     - ``reset_main``, seed 9, and ``reset_both``, seed 11
     - The power-up of each run.
   * - ``rst_n`` in mid-traffic
     - ``reset_main``
     - At a random time, in a write burst before its last beat, and with at
       least 20 reads outstanding.
   * - ``ring_rst_n`` in mid-traffic
     - ``reset_ring``
     - Two rounds with requests and tiles in flight.
   * - Access in the first cycle after ``rst_n``
     - ``reset_main``
     - A request, and in mid-traffic a ``rec`` tile, are presented from
       inside the reset and must be taken in the first cycle that the port
       accepts, within 9 ``clk`` and 4 ``ring_clk`` cycles of the release
       and one more of each for the phase and the ready register.
       ``axi_rready`` and ``axi_bready`` must be high 4 cycles after it.
   * - Access in the first cycle after ``ring_rst_n``
     - ``reset_ring``, ``reset_both``, ``ring``
     - The first frame shifts its first bit at the 4th ``ring_clk`` edge
       after the release and must read back ``CTRL`` as 0. The request and
       tile presented meanwhile must be taken within 7 ``ring_clk`` and 14
       ``clk`` cycles of the ``CTRL`` write's ``ring_ld`` edge, with one
       more of each as above. In ``ring``, a conversion started by the first
       frame must take the code set 68 edges after the release, since it
       waits 70 cycles.
   * - ``rst_n`` in each cycle of a transfer between clocks
     - ``reset_main``, ``ring``
     - ``rst_n`` in each ``clk`` cycle 0 to 39 after a reset's release (the
       copy that follows it) and 0 to 59 after the ``ring_ld`` edge of a
       ``SLOT_BASE`` write (the copy that follows it, at most 56 cycles). In
       ``ring``, a ``CTRL`` write loaded in each ``ring_clk`` cycle 1 to 10
       after the release must still clear the decode enable, and ``rst_n`` 0,
       6 and 12 ``ring_clk`` edges into a conversion leaves its result intact.
   * - ``ring_rst_n`` in each cycle of a transfer between clocks
     - ``reset_ring``, ``ring``
     - ``ring_rst_n`` in each ``ring_clk`` cycle 0 to 9 after a ``CTRL``
       write's ``ring_ld`` edge, with the ``clk`` phase moved by 0 to 5
       cycles. In ``ring``, ``ring_rst_n`` after each edge 0 to 16 of a
       conversion, which spans 15 edges. After an even edge ``TS_RESULT``
       must read 0, and after an odd one the next conversion must return the
       code that it samples.

Two limits apply to these runs:

- The ring clock's phase against ``clk`` is set once per run by the seed, and
  5 ns is within 2 ps of six ``clk`` periods, so a crossing is seen at one
  phase in each run, and ``reset_ring`` moves it only by whole ``clk``
  cycles. Synchronizer metastability is not simulated.
- The runs start from random states in Verilator's two-state simulation. The
  sign-off's gate-level simulation repeats every run from three random
  starts and from all ones on the netlists, outside CI.

Floorplan
---------

.. code-block:: text

    north:  mc_req  rec           clk   mc_ret  rec_done
    +--------+-------------------+------+-------------------+
    | cache  |  slice 1          |spine |  slice 3          |
    | SRAM 1 |  (u_slice1, R0)   | xbar |  (u_slice3, MY)   |
    |        |                   |      |                   |
    | front  +-------------------+------+-------------------+
    | end    |  slice 0          |sensor|  slice 2          |
    |        |  (u_slice0, R0)   |R fan |  (u_slice2, MY)   |
    | cache  |                   |      |                   |
    | SRAM 0 +-------------------+------+-------------------+
    | ring   |  encoder (u_enc)                             |
    |        |                                              |
    +--------+----------------------------------------------+
    south:  axi_ar  axi_r               axi_aw  axi_w  axi_b
    west:   ring_*, and scan_* below the ring

The die is a 4:3 rectangle, fixed at RTL freeze.

- The sensor's lower-left corner is at 55% of the width and 40% of the height,
  in the spine between slices 0 and 2. It has a 6 um keep-out for cells, and
  its LEF obstructs M1 to M6, so only M7 crosses it.
- The spine, between the two slice columns, is the top's own placement region.
  It holds the return crossbar, the read-data fan-out and the sensor
  controller, next to the sensor. The slices face it with all their data pins,
  the left column in R0 and the right column mirrored. The 512-bit read data
  comes up from the south edge and fans out to the four slices around the
  keep-out.
- A slice keeps its pins off the 36 um of its edge that faces the sensor and
  its keep-out, and the read data for the upper slices runs on M7 over the
  lower ones.
- Partition pins are 0.27 um long. The top lands its vias on a pin's outer
  0.15 um, where the partition's router may place no cut on the layers next
  to the pin's layer; the partition's own vias stay on the inner part. With
  V3 and V4 cuts 18 nm wide and 34 nm apart at least, that leaves the top two
  M3 tracks or one M5 track on each pin (``flow/common/pin_cut_keepout.tcl``).
- A partition's outer rows put their rails on its south and north edges, and
  the rails' via stacks reach up to 23 nm past them (M1 to M5), which the
  abstracts do not show. The top keeps M1 to M5 clear over 60 nm outside those
  edges, except round each signal pin (``flow/fbc_top/edge_keepout.tcl``).
- The west column holds both cache SRAMs with their pins toward the front end,
  the front end itself and the ring logic. The request path runs from
  ``mc_req`` at the north edge through the cache to ``axi_ar`` at the south
  edge.
- The encoder is a flat partition along the south, under the slices. ``rec``
  reaches it down the west channel, and its write data leaves its south edge
  straight to ``axi_w``.
- Channels between partitions are at most 12 um wide, except the spine, which
  is 36.288 um wide over the full height of both slice rows (see Outline). The
  top routes over the slices on M6 and M7 and over the encoder on M7.
- Partitions start at 63% utilization (see below).

The sensor controller sits in the spine next to the sensor, not in the west
column. The ring logic in the west column reaches it with a few ring-domain
signals, which have the whole 5 ns period.

Outline
~~~~~~~

The outline is fixed, and every level's floorplan reads the same figures, so no
floorplan depends on the synthesis of another level.

.. list-table::
   :header-rows: 1
   :widths: 20 26 26 28

   * - Item
     - Lower-left corner (um)
     - Size (um)
     - Orientation
   * - Die
     - 0, 0
     - 354.24 x 265.68
     -
   * - ``u_slice0``
     - 59.616, 66.96
     - 129.168 x 88.56
     - R0
   * - ``u_slice1``
     - 59.616, 166.32
     - 129.168 x 88.56
     - R0
   * - ``u_slice2``
     - 225.072, 66.96
     - 129.168 x 88.56
     - MY
   * - ``u_slice3``
     - 225.072, 166.32
     - 129.168 x 88.56
     - MY
   * - ``u_enc``
     - 59.616, 12.96
     - 294.624 x 44.28
     - R0
   * - ``u_tsense``
     - 194.832, 106.272
     - 24 x 24
     - R0

This leaves a 10.8 um strip along the north edge and a 12.96 um strip along the
south edge. The west channel, from the west column to the slices and the
encoder, and the channel between the slice rows are 10.8 um wide, and the
channel between the encoder and the lower slices is 9.72 um. The spine runs from
x = 188.784 to 225.072 um, so the sensor's keep-out ends 0.048 um clear of the
left slices and the right slices end on the east edge. The spine is the one
channel over the 12 um limit. Between slices 0 and 2 the sensor and its keep-out
need its width, and between slices 1 and 3 the floorplan keeps the same width,
since both slices of a column stand at one x.

The die was sized at the RTL freeze (commit 7741b58) from the synthesized areas
of both partitions: cells and macros, with every flop grown to its scan twin,
7,110 um2 for the slice and 8,128 um2 for the encoder. A slice is
``0.45 W - 30`` um wide and the encoder ``0.9 W - 24`` um. A bisection over the
die width ``W`` looked for the width at which both slice rows and the encoder,
each at 63%, together with two 10.8 um edge strips and two 10.8 um channels,
are ``0.75 W`` tall. It gave W = 351.38 um, with slices of 128.12 x 88.09 um and
an encoder of 292.24 x 44.15 um.

The die was then rounded up to whole steps of 8.64 x 6.48 um, which keeps it
4:3. Heights are multiples of 2.16 um, the least common multiple of the row
height (0.27 um) and the M4 pitch (0.048 um), so the rows and M4 tracks of all
levels are in step. Widths are multiples of 0.432 um (8 sites, 9 M5 tracks).
41 steps give 354.24 x 265.68 um (94,114 um2). From there:

- The slice width snaps down from 129.408 um to 129.168 um.
- The sensor's corner falls on 55% and 40% of the die exactly, 194.832 and
  106.272 um, which lie on its 0.054 um and 0.048 um grids.
- The left slices stand 6 um west of the sensor, their west edge snapped down
  to x = 59.616 um, and the right slices end on the east edge.
- The encoder spans the rest of the width, 294.624 um. At the freeze its height
  was rounded up to 45.36 um at 63% of its synthesized area, and the slices took
  the height that was left, 88.56 um each. The die would have grown a step if
  the slices had come out above 63%, but they took 62.2% of their outline.

That height left the encoder at 61.37% under the definition below, more than
one row short of 63%. It now has 164 rows (44.28 um), which gives 63.22%. Its
origin stays on the 2.16 um grid, at y = 12.96 um, so the south strip gained
2.16 um and the channel above the encoder gave up 1.08 um. An even number of
rows puts the same rail on both edges of the encoder.

The south strip holds the pin registers of the read data and the write beats,
and it is where the top's global route is tightest. We also took a narrower
encoder of the old height (288.576 x 45.36 um, 62.96%, the east end 6 um short
of the die edge) through the top's routing. The table compares the top in the
CI build of the frozen outline and in both trial builds, of which the last is
this build.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Top level
     - Frozen outline
     - Narrower encoder
     - Fewer encoder rows
   * - Global-route overflow (sum over layers)
     - 524
     - 4,260
     - 137
   * - Tightest area, share of what detailed routing can fill
     - 106%
     - 117%
     - 106%
   * - Placed setup (ideal clocks)
     - -26.2 ps
     - -109.8 ps
     - +35.6 ps
   * - Routed setup / hold
     - +61.0 / +4.4 ps
     - +31.7 / +10.0 ps
     - +44.9 / +10.8 ps
   * - Detailed-route markers
     - 5
     - 0
     - 0

The encoder itself routes at +14.1 ps setup and +11.6 ps hold in this build
(+35.3 and +11.3 ps with the narrower shape). Its placed setup is -27.8 ps, on
the stall path from ``u_pack.hold`` to ``u_supply.count`` in ``g_row[2]``, which
placement spread over 160 um of the encoder's length. A trial with the same rows
and 0.432 um less width placed at +34.3 ps, so this is placement variation on
that path rather than a cost of the height.

Starting utilization
~~~~~~~~~~~~~~~~~~~~

Starting utilization is the area of the standard cells on the floorplan, without
the physical-only cells (taps, end caps and fillers), over the core area less
the macros and their halos. The cells are the synthesized netlist with its
flops swapped to scan flops, before placement adds buffers, and the halo is the
2 um band in which the flow cuts the rows around a macro. A partition meets the
63% target when its figure lies within one row of it, where one row is the
change in utilization that one more row across the core would give. The
floorplan check computes the figure. The encoder as frozen was measured on the
CI build of that outline, the other rows on this build.

.. list-table::
   :header-rows: 1
   :widths: 22 22 18 14 12 12

   * - Partition
     - Core (um)
     - Free core (um2)
     - Cells (um2)
     - Start
     - One row
   * - Slice
     - 129.168 x 88.56
     - 8,927.6
     - 5,642.7
     - 63.21%
     - 0.25%
   * - Encoder, as frozen
     - 294.624 x 45.36
     - 10,852.6
     - 6,660.3
     - 61.37%
     - 0.45%
   * - Encoder
     - 294.624 x 44.28
     - 10,534.4
     - 6,660.3
     - 63.22%
     - 0.47%

Counting the taps and the macros over the whole core, as the check did before,
the slice read 63.05% and the encoder 61.6% (runs/22).

Power
-----

M8 and M9 carry power over the whole die. The partitions' grids end on their
top layer (M5 for the slices, M6 for the encoder) and are joined by via stacks
from M8. The cache SRAMs get M5 straps across their M4 pins, and the sensor's
M6 supply pins get their own stacks. Each SRAM counts as 3 mW and the sensor
as 2 mW. The grid is sized for about 2.5 W/mm2 (3.5 W/mm2 over the slices).

The top is fed at the chip's bumps, which we model as 16 um pads on a 40 um
pitch for each rail, each pad feeding every M9 strap under it, with one VDD and
one VSS pad over the sensor. If the drop misses, the M8 and M9 straps are
widened first. With the partitions' own 366 mW counted, the top's straps are
2 um wide (M8's widest), M8 on a 12.96 um pitch and M9 on 6.48 um.

The sign-off's drop analysis takes each partition's current at the centres of
its supply pin shapes, which are straps up to 295 um long, so most of the drop
it reports at a partition lies in the pins themselves. We judge the top's share
with our own analysis of the same layout, in which the partitions' current
enters along their pins (``scripts/top_ir.py``, ``doc/checks.rst``).

Main sizes and margins
----------------------

Throughput
~~~~~~~~~~

- Decode: 4 slices x 8 rows x 1 sample = 32 samples a cycle, and
  32 x 1.2 GHz = 38.4 Gsample/s against the 36 Gsample/s needed (7% margin).
- At 36 Gsample/s each slice must finish a tile every
  512 / (36 / 1.2 / 4) = 68.3 cycles. At full rate it takes 64.
- Return: each slice sends 16 beats a tile, one every 4 cycles, so the four
  slices fill ``mc_ret`` at one beat a cycle.
- Read bandwidth: on raw content, 32 samples a cycle need 10 beats every 16
  cycles, or 0.63 of the R channel's one beat a cycle. Each slice needs 10
  beats every 64 cycles and the pacing allows 16.
- Encode: 8 samples a cycle, 8 x 1.2 GHz = 9.6 Gsample/s. A raw tile needs 10
  write beats every 64 cycles.

Bitstream buffer and read latency
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The rings of 32 beats bound the AXI read latency ``L`` (cycles from the AR
handshake to the R beat at the port, the same for tile reads and table fills)
under which the decode rate holds. We count what each tile holds and for how
long. From the acceptance of a hit to the acceptance that its release allows,
a coded tile of ``B`` beats takes:

- 6 cycles from the request to the AR handshake,
- ``L``,
- ``4 (B - 1)`` cycles of pacing for the remaining beats,
- 3 cycles from the R port to the slice's port register (pin register and the
  top's port register for the slice),
- the slice's own part, from its last beat at the port to the release,
- 3 cycles for the release to reach the front end's port register and the
  ready register, and for the next request to be taken.

A coded tile is released when row 7 ends. Its header is read as soon as its
first beat is written, so the rows start 8 cycles after the last beat reaches
the port, and the release comes about 100 cycles after it, 78 of them for the
wavefront. A coded tile therefore holds its ``B`` beats for ``L + 108 + 4 B``
cycles. A request taken while ready was already high also holds the other
``10 - B`` beats of its reservation for the 5 cycles until its entry is known,
and a request taken as ready rises after a look holds only its ``B`` beats.
The figures of ``H`` below count the 10 beats for every request, so they err
on the safe side.

A raw tile starts its return as soon as every beat has arrived with its
response, which is 3 cycles after the last beat, since the return needs its
last two beats no earlier than 36 cycles later. It gives back its first 8
beats once its return beat 12 has read them, after
6 + 36 + 3 + (3 + 13 x 4) + 3 = 103 cycles and ``L``, and the last 2 with its
descriptor at its end, 12 cycles later. Because the ring is allocated in
order, only those leading beats can be taken again. The figures of the slice's
part are those of the slice's unit bench, with a return beat every 4 cycles as
when the four slices share ``mc_ret``.

A miss holds its reservation until its entry has reached its slice's queue.
For the request that starts the fill that is ``L + 14`` cycles:
7 to the fill's AR handshake, ``L``, and 7 more through the R port, the miss
table and the queue. Its first read follows 2 cycles later, and from then on
it holds its ``B`` beats as a hit would. A request that joins the fill waits
only for the rest of it.

At 36 Gsample/s a tile enters the block every 512 / 30 = 17.07 cycles. By
Little's law the tiles in flight then hold ``H / 17.07`` beats on average,
where ``H`` is the mean over the tiles of beats times the cycles for which they
are held. Because a request goes to any slice with room, the four rings act as
one pool of 128 beats for this count, and a slice with large tiles or a waiting
miss does not hold up the others. A request is turned away only while no slice
has a descriptor and a credit of at least 1, so with descriptors free the level
is 4 x 32 = 128 charged beats (``H`` up to 2,185) whatever the size of
the waiting tile, and up to 9 more in each slice in debt. The rate needs ``H /
17.07`` below that level, which bounds ``L``:

.. list-table::
   :header-rows: 1

   * - Content
     - ``H`` (beat-cycles)
     - Bound on ``L``
   * - Raw, all hits
     - ``10 L + 1054``
     - 113
   * - 5 beats, all hits
     - ``5 L + 665``
     - 304
   * - 3 to 7 beats, 5 on average, all hits
     - ``5 L + 673``
     - 302
   * - Half raw, half 5 beats, all hits
     - ``7.5 L + 860``
     - 176

The bound is needed, not sufficient. A tile taken into debt has its later
beats read only as the older tiles of its slice free theirs, so it arrives
later than its own latency says. A slice decodes its tiles one at a time
in order, so a tile whose beats are in can wait for its slice's decoder, and
its beats stay held meanwhile. Choosing the slice that holds the fewest tiles
keeps the slices' queues even, but the wait remains.

Table fills are hidden when the tiles meet their table lines in index order. A
request at tile offset 16 of line ``k`` starts the fill of line ``k + 1``
(Length-table cache). With the SRAMs and the AR channel free, that fill's AR
handshake comes 10 edges after the request is taken: 3 to classify the lookup,
3 for the probe's read and compare and the entry's allocation, and 4 more, as
for a demand fill. The first request of line ``k + 1`` is taken 16 requests
later, 16 x 17.07 = 273 cycles at 36 Gsample/s and 256 cycles at the decode
rate of 38.4, and its look comes about 4 cycles before that. For ``L`` up to
about 235 cycles the line's data is back by then, and the 32 requests of the line hit,
on the fill data until it is installed. At a longer latency the first requests
of the line join the fill and wait only for the rest of it. The lines of a run
up to the one that holds its first request at offset 16 are not fetched ahead,
and their requests wait on demand fills.

The figures that we state as the assumption on the SoC (``interface.rst``, Read
latency) are those measured in the testbench on the RTL, with the memory
answering every read, fills too, a fixed ``L`` after its AR handshake and a
request waiting in every cycle. The rate is taken over the middle 80% of the
returned beats, and each phase must reach 36 Gsample/s on its own. The phases
``latency_coded_sizes`` (of the run ``latency_coded``) and
``latency_raw_mixed`` and ``latency_raw_misses`` (of ``latency_raw``) request
600 tiles of one slot once each in index order. The figures at other
latencies and for other content come from the same runs and seeds with
``+mixed_latency=N``, and with ``+sizes_lo``, ``+sizes_hi``,
``+mixed_raw_quarters`` and ``+mixed_coded_beats`` (``runs/31``).

.. list-table::
   :header-rows: 1

   * - Phase
     - Content
     - ``L``
     - Decode rate (Gsample/s)
   * - ``latency_coded``
     - 5 beats, hits
     - 200
     - 38.40
   * - ``latency_raw``
     - raw, hits
     - 90
     - 38.01
   * - ``latency_coded_sizes``
     - 3 to 7 beats, 5 on average, in random order, hits
     - 200
     - 37.52
   * - ``latency_coded_sizes``
     - 3 to 7 beats, 5 on average, in random order, hits
     - 210, 220, 230
     - 37.21, 36.81, 36.77
   * - ``latency_raw_mixed``
     - half raw, half 5 beats in random order, hits
     - 90
     - 36.44
   * - ``latency_raw_mixed``
     - half raw, half 5 beats in random order, hits
     - 95, 100, 110
     - 36.00, 35.80, 34.93
   * - ``latency_raw_misses``
     - raw, table not cached, one fill per 32 tiles
     - 90
     - 38.00
   * - ``latency_raw_misses``
     - raw, table not cached, one fill per 32 tiles
     - 100, 110
     - 36.15, 34.46
   * - ``latency_raw_mixed``
     - a quarter raw, three quarters 5 beats
     - 90, 100, 110
     - 37.98, 37.49, 37.03
   * - ``latency_raw_mixed``
     - three quarters raw, a quarter 5 beats
     - 60, 70, 80, 90, 100
     - 38.17, 37.55, 36.98, 35.94, 34.46
   * - ``latency_raw_mixed``
     - half raw, half 8 beats
     - 60, 70, 80, 90, 100
     - 35.55, 34.72, 33.72, 33.75, 32.70
   * - ``latency_coded_sizes``
     - 8 beats
     - 50 to 100
     - 38.40
   * - ``latency_coded_sizes``
     - 9 beats
     - 50, 57, 60, 70, 90, 100
     - 36.29, 34.73, 34.12, 33.18, 30.67, 29.44
   * - ``latency_coded_sizes``
     - 10 beats
     - 50, 57, 60, 70, 90, 100
     - 34.88, 33.47, 32.97, 32.64, 29.99, 28.82

No measured phase stalls the R channel. We therefore state about 210 cycles on
coded content of 2:1 on average, tiles of mixed sizes included, and about 100
cycles on raw content and on raw content with up to a quarter of 5-beat tiles,
in both cases with the table lines met in index order. Heavier mixes and
content that codes at 9 or 10 beats a tile need less, since a coded tile holds
its beats until its last row is decoded: 95 cycles for an even mix of raw and
5-beat tiles, 80 for three quarters raw, under 60 for raw with 8-beat tiles and
50 or less for 9 and 10 beats (``interface.rst``, Read latency). The bitstream
buffer sets every figure. The ring is the size of the slice's two 128 x 64
SRAMs, and a release of a coded tile's leading beats before its last row, as
a raw tile's are released, would raise the figures for such content.

Hit path
~~~~~~~~

A request that hits issues its first AXI read within 6 cycles while
``axi_arready`` is high. The path runs
the full height of the die, from ``mc_req`` at the north edge through the west
column to ``axi_ar`` at the south edge, and has no transport stages. A buffered
wire crosses the die height in about 200 ps. The wire from the north pins to
the cache SRAMs has the first cycle to itself, and the wire to the south pins
has the fifth.

We count clock edges from the edge that takes the request (edge 0) to the edge
of the AR handshake. Each edge loads one register:

.. list-table::
   :header-rows: 1

   * - Edge
     - Register loaded
     - Logic in the cycle before it
   * - 0
     - ``mc_req`` pin registers (valid, slot, tile, tag), slice chosen for a
       request at this edge
     - the slice choice from the credit registers and ``next_reserve``: room,
       fewest tiles held, least ring room, rotation (the pins go straight into
       registers)
   * - 1
     - SRAM address (the macro's input register), second lookup register,
       tile and line address terms as four words each
     - handshake from the registered valid and ready, set index, wire to the
       west column, two rows of full adders
   * - 2
     - hit, entry and tile address
     - SRAM access, tag compare against the valid bits read in this cycle,
       entry select, two rows of full adders and the parallel-prefix add of
       the address
   * - 3
     - first-read register of the arbiter
     - hit classification, the tile's beats against its reservation, ring
       allocation, descriptor
   * - 4
     - arbitration register
     - arbitration, with the first read of a hit in its reserved slot
   * - 5
     - ``axi_ar`` pin register
     - wire to the south edge
   * - 6
     - (AR handshake)
     - ``axi_arvalid`` and ``axi_arready`` high

The tile address is split over the first two cycles. The base, the stride
multiples selected by the slot bits and ``n * 640`` are seven terms. In the
first cycle, beside the wire from the pins, two rows of full adders take them
to four words. In the second, two more rows take them to two, and a
parallel-prefix adder sums those. The line address of a fill is formed the
same way. Both take the configuration from copies a cycle behind, which is
safe because a copy is applied only while no request is open. A taken
request's lookup never waits for an install, an invalidation, a probe or a
waiting request's look, and a hit's first read has its own arbitration slot, so
no other traffic adds a cycle.

The slice is chosen at edge 0, before the entry is known, so the third cycle
only compares the tile's beats with the reservation that its request was taken
with, a register by then. A tile that fits is issued as usual and gives back
the beats that it does not use. Under the interface's rules every hit fits
its reservation (Front end), so the requirement of 6 cycles is met for every
hit, with no cycle to spare, as in the pipeline model (``model.rst``).

Write latency
~~~~~~~~~~~~~

The top holds at most 4 tiles whose data bursts are issued and whose entry
write is not. At 9.6 Gsample/s a tile comes every 64 cycles, so each tile can
keep its place for 4 x 64 = 256 cycles. With ``axi_awready`` and
``axi_wready`` high, it keeps it for:

- 7 cycles from the release of the place to its first AW in the AW register,
  1 to take the tile and 6 to form its addresses and load the register,
- 3 cycles to its first W beat and 2 for each further beat, since the W pin
  register takes a beat every 2 cycles,
- the write latency ``L_W`` (last W handshake to B handshake at the port),
- 3 cycles from the B pins to the entry write's AW, which frees the place.

.. list-table::
   :header-rows: 1

   * - Content
     - ``B``
     - Fixed part
     - ``L_W`` covered
   * - Raw
     - 10
     - 7 + 3 + 18 + 3 = 31
     - about 225 cycles
   * - 2:1
     - 5
     - 7 + 3 + 8 + 3 = 21
     - about 235 cycles

The entry writes have 4 places of their own and hold each for about
``L_W`` + 8 cycles, so they allow more. The count leaves out waits for the
encoder's beats. The top holds 4 of them, and each further beat is sent only
against the credit of an earlier one. We therefore state 200 cycles as the
assumption on the SoC. No run has measured it, since the testbench's memory
gives every write response of the workload 6 cycles after the last W beat.

Die size
~~~~~~~~

The sensor's position, not the total area, sizes the die. For a die of width
``W`` the sensor and its keep-out end at ``0.55 W + 24 + 6`` um, and the right
slice column fills the rest, so a slice is ``0.45 W - 30`` um wide. The slice
height follows from ``H = 0.75 W`` after the encoder row and two 12 um
channels. We size the die so that the slice starts at 63% utilization. With the
estimated cell counts this gives about 365 x 274 um, where the slice is
0.45 x 365 - 30 = 134 um wide and the sensor's keep-out spans x = 194.75 to
230.75 um and y = 103.5 to 139.5 um. A die sized from the total area at 63%
would start the slices at about 73%. The outline fixed at the RTL freeze is
derived under Floorplan.

IR drop
~~~~~~~

The limit is 2% per rail, and the drops of the two levels add, so we share it
out. At 0.63 V:

.. list-table::
   :header-rows: 1

   * - Share
     - Limit
     - At 0.63 V
   * - Inside a partition
     - 0.5%
     - 3.15 mV
   * - Top grid, bumps to partition grid or top cell
     - 1.5%
     - 9.45 mV
   * - Total per rail
     - 2%
     - 12.6 mV
   * - Sensor supply pins, total
     - 1%
     - 6.3 mV

The sensor draws 2 mW, or 3.2 mA at 0.63 V.

A partition's register files take their supply on M4 bars that run across the
whole macro, about 8 um. Core strap pairs every 2.88 um left up to 2.7 um of bar
beyond the outer pair and took the slice to 0.72%, so each register file gets
two more pairs between every two core pairs, which are pins of the partition
like the core straps. The encoder's get pairs of their own at 1.728 um, joined
to its M6 straps.

Port budgets
~~~~~~~~~~~~

The budgets are the outside share of the period, counted from the mean clock
arrival, because the codec core and the NoC bridge balance to our insertion
delay. Every top port is registered next to its pin.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Outside share
     - Inside share (period - outside - setup uncertainty)
   * - ``mc_*``, ``rec_*``
     - north
     - 330 ps
     - 833 - 330 - 25 = 478 ps
   * - ``axi_*``
     - south
     - 420 ps
     - 833 - 420 - 25 = 388 ps
   * - ``ring_*``
     - west
     - 2.0 ns
     - 5,000 - 2,000 - 150 = 2,850 ps
   * - ``scan_*``, in ``shift``
     - west
     - 3.0 ns
     - 10,000 - 3,000 - 150 = 6,850 ps

The inside share holds the pin register's clock-to-output or setup and the wire
to the pin. In ``shift`` both clocks carry the larger uncertainty, 150 ps. Ports are driven by ``BUFx4_ASAP7_75t_R`` and loaded with 5 fF.
