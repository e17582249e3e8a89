Sundarbans-FBC interface
========================

The block is seen through five interfaces: tile requests and returns to motion
compensation and reconstructed samples from it (north edge), an AXI4 master
with 512-bit data to the NoC (south edge), and the configuration ring with the
scan ports (west edge). Everything here is specified at the pins of
``fbc_top``. The coded format, the units behind the ports and the derivations
of the figures are in ``plan.rst``.

All main-domain ports are sampled and driven on the rising edge of ``clk``, and
a valid/ready transfer takes place at an edge where both are high.
``mc_req_valid`` and ``rec_valid`` may fall before their transfer, and nothing
is then taken. Every output comes from a register next to its pin, except for
the reset forcing described under Resets and the gating of ``mc_req_ready`` by
the two registered ``mc_req_valid`` samples (Tile requests).

Ports
-----

Clocks and resets
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Meaning
   * - ``clk``
     - in
     - 1
     - north
     - main clock, 1.2 GHz in ``func``, 100 MHz in ``shift``
   * - ``rst_n``
     - in
     - 1
     - north
     - main-domain and AXI reset, active low, asynchronous assertion
   * - ``ring_clk``
     - in
     - 1
     - west
     - ring clock, 200 MHz and asynchronous to ``clk`` in ``func``, 100 MHz in ``shift``
   * - ``ring_rst_n``
     - in
     - 1
     - west
     - ring-domain reset, active low, asynchronous assertion

Tile requests and returns
~~~~~~~~~~~~~~~~~~~~~~~~~

North edge, 330 ps outside share of the period.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``mc_req_valid``
     - in
     - 1
     - a tile request is presented
   * - ``mc_req_ready``
     - out
     - 1
     - the block takes the request at this edge
   * - ``mc_req_slot``
     - in
     - 4
     - picture slot ``s``
   * - ``mc_req_tile``
     - in
     - 17
     - tile index ``n`` within the slot
   * - ``mc_req_tag``
     - in
     - 6
     - tag returned with every beat of the tile
   * - ``mc_ret_valid``
     - out
     - 1
     - one return beat (no ready)
   * - ``mc_ret_tag``
     - out
     - 6
     - tag of the request
   * - ``mc_ret_beat``
     - out
     - 4
     - beat index ``b``, 0 to 15
   * - ``mc_ret_err``
     - out
     - 1
     - the tile is an error tile (every beat of it)
   * - ``mc_ret_data``
     - out
     - 320
     - 32 samples

Reconstructed-sample ports
~~~~~~~~~~~~~~~~~~~~~~~~~~

North edge, 330 ps.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``rec_valid``
     - in
     - 1
     - one input beat of 8 samples
   * - ``rec_ready``
     - out
     - 1
     - the block takes the beat at this edge
   * - ``rec_slot``
     - in
     - 4
     - slot, read on the tile's first beat only
   * - ``rec_tile``
     - in
     - 17
     - tile index, read on the tile's first beat only
   * - ``rec_data``
     - in
     - 80
     - 8 samples
   * - ``rec_done_valid``
     - out
     - 1
     - pulse: a tile is stored and visible to requests (no ready)
   * - ``rec_done_slot``
     - out
     - 4
     - slot of that tile
   * - ``rec_done_tile``
     - out
     - 17
     - tile index of that tile

AXI4 master
~~~~~~~~~~~

South edge, 420 ps. Data is 512 bits, addresses 40 bits, IDs 3 bits. The port
has no lock, cache, protection, QoS, region or user signals.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
   * - ``axi_arvalid``, ``axi_arready``
     - out, in
     - 1, 1
   * - ``axi_arid``
     - out
     - 3
   * - ``axi_araddr``
     - out
     - 40
   * - ``axi_arlen``
     - out
     - 8
   * - ``axi_arsize``
     - out
     - 3
   * - ``axi_arburst``
     - out
     - 2
   * - ``axi_rvalid``, ``axi_rready``
     - in, out
     - 1, 1
   * - ``axi_rid``
     - in
     - 3
   * - ``axi_rdata``
     - in
     - 512
   * - ``axi_rresp``
     - in
     - 2
   * - ``axi_rlast``
     - in
     - 1
   * - ``axi_awvalid``, ``axi_awready``
     - out, in
     - 1, 1
   * - ``axi_awid``
     - out
     - 3
   * - ``axi_awaddr``
     - out
     - 40
   * - ``axi_awlen``
     - out
     - 8
   * - ``axi_awsize``
     - out
     - 3
   * - ``axi_awburst``
     - out
     - 2
   * - ``axi_wvalid``, ``axi_wready``
     - out, in
     - 1, 1
   * - ``axi_wdata``
     - out
     - 512
   * - ``axi_wstrb``
     - out
     - 64
   * - ``axi_wlast``
     - out
     - 1
   * - ``axi_bvalid``, ``axi_bready``
     - in, out
     - 1, 1
   * - ``axi_bid``
     - in
     - 3
   * - ``axi_bresp``
     - in
     - 2

Ring and scan
~~~~~~~~~~~~~

West edge. The ring ports have 2.0 ns of the ``ring_clk`` period outside. The
scan ports sit below the ring and have 3.0 ns in ``shift``.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``ring_sdi``
     - in
     - 1
     - serial data into the first node
   * - ``ring_ld``
     - in
     - 1
     - load strobe, sampled on the rising edge of ``ring_clk``
   * - ``ring_sdo``
     - out
     - 1
     - serial data out of the last node
   * - ``scan_en``
     - in
     - 1
     - 1 in ``shift``
   * - ``scan_in``
     - in
     - ``SCAN_CHAINS`` (89)
     - chain inputs
   * - ``scan_out``
     - out
     - ``SCAN_CHAINS`` (89)
     - chain outputs

The partition ports are specified in ``plan.rst`` (Partition ports).

Tile requests
-------------

A request names a slot, a tile and a tag. The block fetches the tile's entry,
reads the tile and returns it as exactly 16 beats on ``mc_ret``, with the
request's tag and beat indices 0 to 15 in order.

Beat ``b`` holds row ``b >> 1``, columns ``32 (b & 1)`` to ``32 (b & 1) + 31``.
Sample ``j`` of the beat is at ``mc_ret_data[10 j + 9 : 10 j]``.

Each request is given to one of the four slices at the edge that takes it, and
the slice is seen at the pins as the ID of the tile's reads. Each slice keeps a
ring credit: its 32 ring beats less those that its tiles hold and less the
reservations of its requests whose entry is not known yet. A slice has room for
a request while it has a free descriptor and a credit of at least 1 beat. The
request is charged its whole reservation, so the credit can fall to -9, and the
slice then takes nothing until its tiles free enough beats. A request reserves
10 beats, the largest tile. The exception is the request taken at the first edge
at which ``mc_req_ready`` is high after being low. While a request waits with
``mc_req_ready`` low, the block looks up its entry, and that request reserves
the tile's own beats (none for an error tile) if the look found the entry, or
10 beats if it did not. The look counts only if the request was on the pins and
not taken at every edge from the look to the edge that takes it, and no
configuration copy was applied in that time. So when ``mc_req_ready`` is about
to rise on a reservation under 10 beats, it stays low at that edge if
``mc_req_valid`` was low at either of the two edges before it, and a request
that follows a withdrawal is taken only on a reservation that holds any tile,
or on a look of its own. Rule 5 (Motion-compensation rules) keeps the request
the same while valid stays high.
When the entry is known, the tile keeps its own beats and gives back the rest.
It takes ring positions after those of the slice's earlier tiles, and a position
can still be held by an older tile while the slice is in debt. A read of such a
beat waits until the older tile has freed it. A hit's first read never waits for
that, since its slice had a credit of at least 1 when the request was taken.

Among the slices with room, a request goes first to those whose credit holds
its whole reservation, so that a slice goes into debt only when none can hold
it. Among those it goes to a slice other than the one that took the request at
the last edge, then to the slice that holds the fewest tiles, then to the
one with the least credit that holds the reservation, or in debt to the one
with the most credit, then to the first in rotation after the slice that took
the request before it. A slice holds a tile from the edge that takes its request
until it frees the tile's descriptor (below). The choice is made in the cycle
before the edge, with the requests taken at the two edges before counted
against their slices, and beats or descriptors freed in that cycle count from
the next choice on. The first request after ``rst_n`` is released goes to
slice 0, and ``ring_rst_n`` and configuration copies leave the rotation as it
is.

``mc_req_ready`` is high only while all of these hold:

- the main domain is out of reset and its configuration copy is applied, with
  no copy waiting,
- ``CTRL[0]`` (decode enable) is 1,
- for ``mc_req_ready`` to rise, some slice has room, and for it to stay high,
  room is left for two requests (two slices with room, or one with a credit of
  11 beats and two descriptors), in both cases with the requests taken at the
  two edges before counted against their slices,
- at the first edge after it rises on a look's reservation under 10 beats,
  ``mc_req_valid`` was high at the two edges before (above),
- the miss table, whose 4 entries also serve the reads ahead of requests (AXI
  usage), can take a miss from every request accepted and not yet looked up
  and from the one that may be taken at the next edge,
- the 12 entries for misses that wait on a fill have one free for every
  request that can still miss,
- no tile waits for more beats than its request reserved (Motion-compensation
  rules).

A hit issues its first read within 6 edges of the edge that takes its request
while ``axi_arready`` is high.

At most 56 requests are taken and not yet returned in full. A slice holds at
most 8 tiles with descriptors, and frees a tile's descriptor before its return
ends: a coded tile's when its last row is decoded, a raw tile's when its last
return beat has read the ring, and an error tile's at once. Ring beats are
freed in descriptor order: a coded tile's with its descriptor, a raw tile's
first 8 once its return beat 12 has read them and its last 2 with its
descriptor. An error tile holds none. Up to 6 more tiles of a slice without
descriptors can be in its return: 4 waiting, the one being returned and one
whose last beats are on their way to ``mc_ret``.

``mc_ret`` carries at most one beat a cycle. Beats of one tile come in order.
Beats of different tiles can interleave in any way.

Error tiles
~~~~~~~~~~~

A tile is returned as an error tile, 16 beats with ``mc_ret_err`` at 1 and all
data bits at 0, in place of its data, when:

- its length-table entry is invalid (0 or 21 to 30), in which case no tile read
  is made,
- the table fill that was to give its entry had an error response, in which
  case no tile read is made,
- any of its tile reads had an error response (``RRESP`` not OKAY, or
  ``RLAST`` low),
- it is coded and has a row length above 1,024 or ``T > 256 E``.

A row whose codes do not end exactly at its stated length, or any other damage
inside valid lengths, is not detected. The tile then decodes to wrong samples
with ``mc_ret_err`` at 0, and the decode does not stall.

Reconstructed samples
---------------------

A tile comes in as 64 beats on ``rec``. Beat ``k`` holds samples ``8k`` to
``8k + 7`` in row-major order, and sample ``j`` of the beat is at
``rec_data[10 j + 9 : 10 j]``. ``rec_slot`` and ``rec_tile`` are taken from
beat 0 of the tile and ignored on the others.

``rec_ready`` can fall at any beat when the encoder's input buffer is full.
It is low while ``CTRL[1]`` (encode enable) is 0, and it falls at the next tile
boundary while a configuration copy waits.

The block codes the tile, writes it to its slot, writes its entry, and
invalidates the cache line that holds the entry. Then it raises
``rec_done_valid`` for one cycle with the tile's slot and index. ``rec_done``
reports tiles in the order in which they came in. A request accepted after the
``rec_done`` edge sees the new entry and data.

Motion-compensation rules
~~~~~~~~~~~~~~~~~~~~~~~~~

The motion compensation must keep these rules. The block does not check them,
and the testbench checks rules 1, 2 and 5 with assertions.

1. No request for a tile is made, or waits on the pins, between that tile's
   first ``rec`` beat and its ``rec_done``.
2. A tile's first ``rec`` beat comes only after the last ``mc_ret`` beat of
   every earlier request for that tile.
3. A tag is not used again before the 16th beat of its earlier request has
   come.
4. Every ``mc_ret`` beat is taken when it comes. Space is reserved at request
   time.
5. While ``mc_req_valid`` is high and the request is not taken, its slot, tile
   and tag stay the same. A request is withdrawn by taking ``mc_req_valid`` low
   for at least one edge, and another request may follow at the next edge.

If rule 5 is broken, a request can be taken on the look of another one, and its
tile can have more beats than were reserved. Such a tile waits until its slice
has the beats that it lacks, ``mc_req_ready`` stays low meanwhile, and its first
read can come more than 6 edges after its request was taken. Later hits of its
slice can pass it. The block stays consistent and returns every tile.

A configuration copy waits for a ``rec`` tile in progress, so a tile once begun
should be completed.

AXI usage
---------

.. list-table::
   :header-rows: 1

   * - ID
     - Use
     - Length
     - Address
   * - 0 to 3
     - tile reads of slice 0 to 3
     - ARLEN 0, one 64-byte beat
     - ``(slot_base + s * slot_stride) * 64 + n * 640 + 64 i`` for beat ``i``
   * - 4
     - length-table fills, for misses and ahead of requests
     - ARLEN 0, one 64-byte beat
     - the 64-byte line holding entry ``m``,
       ``(lt_base + s * lt_stride) * 64 + m``, with ``m = n`` for a miss
   * - 5
     - tile writes
     - bursts of up to 10 beats, split at 4 KB
     - the tile's slot
   * - 6
     - entry writes
     - AWLEN 0, one beat
     - the 64-byte line holding the entry
   * - 7
     - not used
     -
     -

Every transfer has ``AxSIZE`` 6 (64 bytes) and ``AxBURST`` INCR, and every
address is 64-byte aligned.

- A tile write covers ``B`` beats (10 for a raw tile) from the start of the
  slot, with ``WSTRB`` all ones. If the tile would cross a 4 KB boundary, it is
  sent as two bursts, the first ending at the boundary. ``WLAST`` marks the
  last beat of each burst.
- The entry write is issued after the write responses of all the tile's data
  bursts. Its ``WSTRB`` has the single bit ``n mod 64`` set, and that byte lane
  carries the entry, bits [7:5] zero. The other lanes are zero.
- ``axi_rready`` is low only while beats wait in the block's two-entry R
  buffer. It falls when one entry is taken and a beat may still be on the
  pins. ``axi_bready`` is high whenever the main domain is out of reset.
- ``RLAST`` must be high on every beat, since every read is one beat. A beat
  with ``RLAST`` low is handled as an error response.

The block also reads table lines that no request has asked for yet. Once a
request for tile ``n`` of slot ``s`` with ``n mod 32 = 16`` has been taken and
looked up, the block reads the line that holds the next 32 entries of the slot, from
entry ``32 (n / 32 + 1)``. It does so unless ``n / 32`` is the slot's last
line (4,095), those entries are cached or already being read, or the miss
table lacks room. The read has ID 4 and the form of any fill, and it is issued
after every fill that a request waits on. Its data is installed, or dropped at
an entry write of the line, as a fill's is. When the request's own entries are
in the lower half of a 64-byte line, the next 32 are in its upper half, and the
read is of that same line.

Responses other than OKAY are handled as follows:

- on a tile read, the tile becomes an error tile,
- on a table fill, nothing is installed and each request waiting on it returns
  an error tile (a fill ahead of requests may have none),
- on a tile data write, the entry is written as 0, so a later request returns
  an error tile,
- on an entry write, no action, and ``rec_done`` still follows.

At most 32 tile reads per slice ID and 4 fills are outstanding, 132 reads in
all.

Read latency
~~~~~~~~~~~~

The decode rate of 36 Gsample/s holds while the AXI read latency (AR handshake
to R beat at the port), the same for tile reads and table fills, is at most the
figure of its content below, with the requests meeting the table lines in index
order, so that the lines are read ahead of their requests. A coded tile holds
its ring beats until its last row is decoded, longer than a raw tile, so content
that codes at 9 beats a tile or more needs the shortest latency.

.. list-table::
   :header-rows: 1

   * - Content
     - Read latency
   * - coded at 2:1 on average, tiles of 3 to 7 beats in any mix
     - about 250 cycles
   * - a quarter raw, three quarters 5-beat tiles
     - about 140 cycles
   * - coded at 8 beats a tile
     - about 120 cycles
   * - raw, with one table fill per 32 tiles
     - about 110 cycles
   * - raw, or half raw and half 5-beat tiles
     - about 100 cycles
   * - three quarters raw, a quarter 5-beat tiles
     - 90 cycles
   * - coded at 9 beats a tile
     - 70 cycles
   * - half raw, half 8-beat tiles
     - 60 cycles
   * - coded at 10 beats a tile
     - 50 cycles

Each figure is the longest latency, in steps of 10 cycles, at which every one of
four orders of the tile sizes decoded at 36 Gsample/s or more (``runs/32``).

``plan.rst`` derives the bound and gives the runs. A longer latency lowers the
decode rate without loss of data.

A slice writes a beat in 4 cycles. If the memory returns a slice's beats closer
than that, which follows when a slice's first reads are issued in consecutive
cycles and the memory keeps their spacing, ``axi_rready`` falls for the cycles
needed, and no beat is lost.

Write latency
~~~~~~~~~~~~~

The encode rate of 9.6 Gsample/s holds while every write response comes at
most 200 cycles after the last W beat of its burst (W handshake to B handshake
at the port). ``plan.rst`` derives the figure. A longer latency lowers the
encode rate through ``rec_ready`` without loss of data.

Configuration ring
------------------

The ring follows the daisy chain of the "DAC8840 octal trim DAC" model
(functionality section), with a 24-bit frame, a sampled load strobe, address
ranges per node, and reads.

Frame
~~~~~

A frame is 24 bits, shifted most significant bit first.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [23:16]
     - address: bit 7 (frame bit 23) is 1 for a read and 0 for a write,
       bits 6:0 select the register
   * - [15:0]
     - data

The chain runs from ``ring_sdi`` through the configuration node and then the
sensor node to ``ring_sdo``, 48 bits in all. At each rising edge of
``ring_clk``:

- with ``ring_ld`` at 0, every node shifts by one bit: it takes ``ring_sdi`` or
  the previous node's most significant bit,
- with ``ring_ld`` at 1, nothing shifts, and each node acts on the frame that it
  holds if the address lies in its range. A write frame updates the register.
  A read frame keeps its address field as sent, read bit included, and its
  data becomes the register's value.

``ring_sdi`` and ``ring_ld`` are registered at the pins, so a shift or a load
takes effect one edge after the edge that samples it. A frame whose address
lies in no node's range is left as it is, and address 0x7F is used as a
no-operation frame. After shifting 48 bits, the sensor node holds the first
frame sent and the configuration node the second. After the k-th shift edge of
the next sequence (k = 1 to 48), ``ring_sdo`` shows bit k of the two frames as
the load left them, counted from the sensor node's most significant bit, as
SDO does in the model. A read is therefore seen one frame sequence later.
``ring_ld`` is high for one cycle after a complete sequence of 48 shifts, and
the block does not count bits. A write to a read-only register or to an unused
address is ignored, and a read of an unused address gives 0.

Register map
~~~~~~~~~~~~

Addresses are the 7-bit register addresses. The configuration node holds 0x00
to 0x1F and the sensor node 0x20 to 0x3F. Bases and strides are in 64-byte
units and are split over three addresses: [15:0], [31:16], and [33:32] in data
bits [1:0].

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ``ID``
     - read only
     - 0xFBC1
     - block identifier
   * - 0x01
     - ``CTRL``
     - read, write
     - 0x0000
     - [0] decode enable, [1] encode enable
   * - 0x04 to 0x06
     - ``SLOT_BASE``
     - read, write
     - 0
     - ``slot_base`` [15:0], [31:16], [33:32]
   * - 0x08 to 0x0A
     - ``SLOT_STRIDE``
     - read, write
     - 0
     - ``slot_stride`` [15:0], [31:16], [33:32]
   * - 0x0C to 0x0E
     - ``LT_BASE``
     - read, write
     - 0
     - ``lt_base`` [15:0], [31:16], [33:32]
   * - 0x10 to 0x12
     - ``LT_STRIDE``
     - read, write
     - 0
     - ``lt_stride`` [15:0], [31:16], [33:32]
   * - 0x20
     - ``TS_CTRL``
     - read, write
     - 0x0000
     - write [0] = 1 starts a conversion, read [0] is busy
   * - 0x21
     - ``TS_RESULT``
     - read only
     - 0x0000
     - [11:0] code, [15] valid

Unlisted bits read as 0.

Configuration copy
~~~~~~~~~~~~~~~~~~

The main domain works from its own copy of ``CTRL`` and the bases and strides.
A copy is made after every ring write to 0x01 to 0x12 and on release of either
reset.

- A copy is applied only when the main domain is idle: no request accepted and
  not yet returned in full, no table read (ID 4) outstanding, reads ahead of
  requests included, and no ``rec`` tile begun and not yet reported by
  ``rec_done``.
- While a copy waits, ``mc_req_ready`` is low, and ``rec_ready`` is low from
  the next tile boundary on.
- Applying a copy clears every valid bit of the length-table cache.
- Each write is copied on its own. To change a base or a stride, write ``CTRL``
  with the matching enable at 0 first, then the base or stride, then the
  enable. The block does not guard against traffic between the parts of one
  value.
- The length-table cache can hold lines that no request has asked for yet
  (AXI usage), and only the block's own entry writes invalidate a line. If
  another master writes the length table, a configuration copy must be applied
  afterwards, before any request that must see the new entries. The ring write
  that starts the copy (``CTRL`` written with its current value will do) must
  come after the responses of the table writes. Requests taken before the copy
  is applied may use the old entries.

With the main domain idle and no transfer in progress, a write is applied
within 7 ``ring_clk`` cycles and 14 ``clk`` cycles of its ``ring_ld`` edge (56
``clk`` cycles at 200 MHz). A write that lands while a transfer is in progress
waits for that transfer and then for one more, so its bound is about twice
that. ``cfg_hold`` covers the whole wait, so no port accepts with the older
configuration meanwhile. The unit bench of the configuration block checks the
hold, not a cycle bound.

Thermal sensor
~~~~~~~~~~~~~~

Writing ``TS_CTRL`` with bit 0 at 1 starts a conversion, unless one is busy, in
which case the write is ignored. ``TS_CTRL[0]`` reads as 1 from that write
until the result is in. ``TS_RESULT[15]`` is cleared by the write that starts
a conversion and set when the conversion completes, and ``TS_RESULT[11:0]``
holds the last completed code. A read that meets an update in the same edge
returns the value before it.

A write while busy is ignored in the wait for ``ts_cs_n`` and in the serial
transfer alike. The running conversion keeps its code and its timing, and the
write is not kept for later, so no further conversion runs until ``TS_CTRL``
is written again after the result is in.

A conversion waits until ``ts_cs_n`` has been high for 70 ``ring_clk`` cycles,
then takes 13 cycles, so the result is in at most 85 ``ring_clk`` cycles after
the ``ring_ld`` edge of the start.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Two requests for one tile
     - Each is served on its own and returns 16 beats. Their order is free
       unless they share a slice.
   * - Two requests on one slice
     - The slice decodes and returns its tiles in descriptor order. A tile's
       descriptor goes out when its entry is known, so among hits the order is
       request order, and a hit can pass an earlier miss of the same slice.
   * - Hit under miss on one cache line
     - A lookup that hits is served at once, whatever misses are outstanding.
   * - Two misses on one cache line
     - The second joins the fill of the first, and the line is read once. Both
       take their entries from the fill data. A miss on a line that is being
       read ahead of requests joins that read in the same way.
   * - Fill and invalidation of one line
     - A fill of the line, for a miss or ahead of requests, that is not yet
       installed in the cycle of the entry write's response, whether its data
       has come back or not, is dropped and not installed. Requests already waiting on it are served from its
       data. A later request does not join it and starts a new table read. A
       fill installed before that cycle is cleared by the invalidation.
   * - Two lines in one set
     - A fill takes an invalid way if the set has one, and otherwise
       replaces the least recently used way. Requests waiting on a fill take
       their entries from its data, so an eviction never loses an entry that
       they need.
   * - Lookup, fill, invalidation and read ahead on one SRAM
     - The lookup of a taken request goes first, then the invalidation, the
       check of a line to be read ahead, and the fill's install. A look at a
       waiting request comes last and counts as a miss when it gives way, so
       the request then reserves 10 beats.
   * - Entry write and ``rec_done``
     - ``rec_done`` follows both the entry write's response and the
       invalidation of its line. Fills of the line not yet installed two
       cycles after the response are dropped.
   * - Reads on one AXI ID (0 to 3)
     - Issued in order, except that a tile's first read is not paced and can
       overtake any earlier read of its slice, the first read of a tile that
       waited on a fill included. The top records each read's ring address in
       a per-slice queue in issue order and gives every returning beat its
       address, so the return order across tiles is free.
   * - Fills on ID 4
     - Returned in issue order and matched to the miss table in that order.
   * - Writes on IDs 5 and 6
     - The data bursts of a tile come before its entry write, which waits for
       their responses. The order between other bursts and entry writes is
       free. Tiles are written and reported in ``rec`` order.
   * - ``mc_ret``
     - Beats of a tile in order. Tiles interleave. Slices are served round
       robin. There is no ready.
   * - A slot being encoded
     - Covered by the motion-compensation rules 1 and 2. Two encodes of one
       tile are written and reported in ``rec`` order.
   * - Configuration copy and traffic
     - The copy is applied only when the main domain is idle, so no request
       sees two configurations.
   * - Ring read and sensor update
     - The read returns the value before the update.
   * - Register-file read and write of one address
     - Never in the same cycle. A row decoder never reads outside its own
       tile's beats.

Resets
------

Each reset is asserted asynchronously and released through a synchronizer in
its own domain. While a domain is in reset, no port that it serves accepts a
transfer. Every valid and ready output of the domain is forced low as soon as
the reset is asserted, ahead of its pin register's next edge: ``mc_req_ready``,
``mc_ret_valid``, ``rec_ready``, ``rec_done_valid``, ``axi_arvalid``,
``axi_rready``, ``axi_awvalid``, ``axi_wvalid`` and ``axi_bready`` for
``rst_n``. For ``ring_rst_n``, ring frames are ignored, ``ring_sdo`` is low,
and ``ts_cs_n`` is forced high.

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
     - Minimum length
     - Recovery
   * - ``rst_n`` alone
     - The main domain, the partitions and the AXI port are reset, and every
       request and tile in progress is dropped. The NoC bridge resets its side
       with it. A tile whose ``rec_done`` had not come may be left in DRAM
       with part of its new data under its old entry, so it must be encoded
       again before it is requested. The ring keeps its registers and keeps
       working, and writes made meanwhile are copied after release.
     - 32 ``clk`` cycles
     - ``mc_req_ready`` and ``rec_ready`` rise (enables set) within 9 ``clk``
       and 4 ``ring_clk`` cycles after ``rst_n`` rises, 33 ``clk`` cycles at
       200 MHz. ``axi_rready`` and ``axi_bready`` rise within 4 ``clk``
       cycles.
   * - ``ring_rst_n`` alone
     - The ring registers and the sensor controller are reset, and a
       conversion in progress is abandoned. The main domain sees a copy
       waiting, so ``mc_req_ready`` falls and ``rec_ready`` falls at the next
       tile boundary. Traffic in progress finishes with the old configuration,
       then the reset values are copied, which leaves both enables at 0.
     - 8 ``ring_clk`` cycles and at least 64 ``clk`` cycles
     - Ring frames count from the 4th rising edge of ``ring_clk`` after
       ``ring_rst_n`` rises. ``ts_cs_n`` falls no earlier than 70 ``ring_clk``
       cycles after release.
   * - Both
     - As both rows above. The reset values are copied after the later
       release.
     - each its own
     - As both rows, counted from the later release. Traffic resumes after the
       ring has written ``CTRL``.

The minimum lengths cover the following:

- ``rst_n``: the assertion forces the valid and ready outputs low at once
  through the asynchronous path of their synchronizers. It reaches every
  flip-flop of the top within 3 cycles (2 tree stages and the synchronous
  reset edge) and every partition flip-flop within 4 cycles (3 tree stages and
  the synchronous reset edge). The main side's
  acknowledge of the configuration handshake falls at the first edge, and the
  ring side sees it within 3 ``ring_clk`` cycles, 18 ``clk`` cycles at 200 MHz,
  so a copy asked for after release starts at once. The longest of these is 19
  cycles. The rest of the 32 is margin, and the NoC bridge must finish its own
  reset within them.
- ``ring_rst_n``: the ring domain needs 3 ``ring_clk`` cycles, 2 for its
  synchronizer and 1 for the synchronous reset. The main side sees the ring
  reset through its own two-stage synchronizer within 3 ``clk`` cycles and
  drops its acknowledge, which the ring side reads after release within 3
  ``ring_clk`` cycles. At 200 MHz the 64 ``clk`` cycles (53 ns) are the longer
  limit. They keep the main side's view of the reset independent of the
  ``ring_clk`` frequency.

The ``rst_n`` recovery is the sum of 3 ``clk`` cycles of synchronizer, 1 to
ask for a copy, 3 ``ring_clk`` cycles to see the request, 1 to load the holding
register and raise the transfer, 3 ``clk`` cycles to see it, 1 to apply it and
1 for the ready register. The top also keeps ``mc_req_ready`` and ``rec_ready``
low until the last stage of the partition reset tree has released.

Measured figures
----------------

The testbench measures these figures over its sustained workload, at
``ROWS`` = 8.

.. list-table::
   :header-rows: 1

   * - Figure
     - Definition
     - Goal
   * - ``decode_gsps``
     - samples returned on ``mc_ret`` per second at 1.2 GHz, over the
       sustained part of the run
     - at least 36, or 18 at ``ROWS`` = 4
   * - ``encode_gsps``
     - samples taken on ``rec`` per second at 1.2 GHz, over the sustained
       part of the run
     - at least 9.6, or 4.8 at ``ROWS`` = 4
   * - ``hit_ar_cycles``
     - the largest number of clock edges from the request handshake to the
       handshake of the tile's first read, over the requests that hit while
       ``axi_arready`` stays high
     - at most 6
