Integration notes
=================

Sundarbans-FBC is placed once in each codec core, beside the motion compensation and the core's NoC
bridge. It is a hard block of 354.24 x 265.68 um in ASAP7 (``plan.rst``, Die size), a 4:3 rectangle
with the tile and sample ports on its north edge, the AXI4 master on its south edge, and the
configuration ring and scan ports on its west edge. Inside it, four decode slices (``fbc_slice``) and the encoder
(``fbc_enc``) are hardened partitions of the top (``fbc_top``), and the thermal sensor
(``fbc_tsense``) is an analog black box. These notes are written for the SoC team. The ports are
specified in ``interface.rst`` and the design in ``plan.rst``.

Hand-off views
--------------

``make handoff`` builds every level from a clean checkout to GDS, writes the partitions' abstracts,
runs flat timing through both levels in both modes, and then writes the views below into
``build/handoff/``, one folder a level. It ends by checking the folder (``make check-handoff``,
below). ``make handoff-views`` writes the folder without the check.

.. list-table::
   :header-rows: 1

   * - Level
     - Files
     - Content
   * - ``fbc_top``
     - ``fbc_top.gds``
     - the top's layout merged with the layouts of both partitions
   * - 
     - ``fbc_top.lef``
     - abstract of the whole block: its signal pins, ``VDD`` and ``VSS``, and every layer that it
       uses closed over the die, with each pin cut open
   * - 
     - ``fbc_top_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - timing model of the block at SS, TT and FF
   * - 
     - ``fbc_top.v``
     - final netlist of the top, with the partitions and the sensor as instances
   * - 
     - ``fbc_top_ss.spef``, ``_tt.spef``, ``_ff.spef``
     - parasitics of the top's own nets
   * - 
     - ``fbc_top.func.sdc``, ``fbc_top.shift.sdc``
     - constraints of each mode
   * - ``fbc_slice``, ``fbc_enc``
     - ``NAME.lef``, ``NAME_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - abstract and timing models, as the top was built with them
   * - 
     - ``NAME.v``, ``NAME_ss.spef``, ``_tt.spef``, ``_ff.spef``
     - final netlist and parasitics
   * - 
     - ``NAME.func.sdc``, ``NAME.shift.sdc``
     - port budgets of the partition, one budget for all four slice placements
   * - ``fbc_tsense``
     - ``fbc_tsense.lef``, ``fbc_tsense_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - the sensor's abstract and timing models (``sensor.rst``)
   * - 
     - ``fbc_tsense_model.sv``, ``fbc_tsense_pkg.sv``
     - behavioral model for simulation

``manifest.txt`` lists every file with its level, kind, corner or mode, size, SHA-256, the build file
that it was copied or written from, and the key of the flow stage that made that file. Its header
gives the commit, and whether the working tree had changes.

Notes on the views:

- The GDS holds the layouts of the four slices and the encoder. The sensor's cell ``fbc_tsense`` is
  empty and must be filled with the analog team's GDS. It is placed as ``u_tsense`` in R0, with its
  origin at (194.832, 106.272) um in ``fbc_top`` (``runs/19``). The kit's memories
  (``fakeram7_256x256``, ``fakeregfile_128x64``, ``fakeregfile_64x64``) are abstracts without layout,
  so their cells are empty too.
- Each Liberty file is written in a session with only its corner loaded, and from constraints without
  the driving cell of the ports. Otherwise the driver's delay would be counted into every arc. TT is
  written from the kit's typical cells with the partitions' typical views.
- ASAP7 has one set of RC rules, so the sign-off's slow corner (maximum RC) and fast corner (minimum
  RC) read the same extraction. The top's SPEF of each corner is the flow's extraction under the
  corner's name, and each partition's is the one written with its abstract for that corner.
- Every SDC stands alone. It sources no file, and every budget is a number. A port budget counts from
  the mean clock arrival at the block's registers, so each delay names a reference pin, the register
  clock pin nearest that mean at both corners. Each exception carries its reason.

``make check-handoff`` reads the folder into a fresh timing session with only its files and the
kit's cell and memory views. It links the top's netlist with the partitions' netlists and their SPEF,
times each mode at SS and FF, and compares the worst setup and hold slack at each corner, and the
slack at every sensor pin, with flat timing of the same build (``make check-flat-timing``). It fails
on a difference over 1.0 ps, on a file that the manifest lists but the folder lacks or holds at
another size, and on a level without its full set of views.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - ``func``
     - ``shift``
     - Uncertainty setup, hold
   * - ``clk``
     - north edge, above the spine
     - 1.2 GHz (833 ps)
     - 100 MHz
     - 25 ps, 10 ps
   * - ``ring_clk``
     - west edge
     - 200 MHz, asynchronous to ``clk``
     - 100 MHz
     - 150 ps, 10 ps

The insertion delay of ``clk`` from its port to every flip-flop and SRAM clock pin, through both
levels, is at most 650 ps with a skew of at most 120 ps. The last measured figures are:

.. list-table::
   :header-rows: 1

   * - Corner
     - Latest sink
     - Skew
     - Mean arrival of ``clk``
     - Mean arrival of ``ring_clk``
     - Run
   * - SS
     - 446.8 ps
     - 61.2 ps
     - 386.8 ps
     - 285.6 ps
     - ``runs/30``
   * - FF
     - 249.0 ps
     - 41.5 ps
     - 225.7 ps
     - 165.0 ps
     - ``runs/30``

The SRAMs and register files have typical views only, which the constraints derate by 10% on their
clock-to-output and not on their setup and hold checks. Every slack of a path that starts or ends at
a memory pin is therefore an estimate. Flat timing reports such paths apart: on the layout of
``runs/30`` the worst is +129.5 ps setup at SS, +92.5 ps hold at SS and +14.2 ps hold at FF, against
+20.2, +24.6 and +6.1 ps over all paths.

The codec core and the NoC bridge balance their trees to the block's mean arrival, which is the
reference of every port budget below. ``make check-flat-timing`` prints the mean arrival of each
clock at each corner for the build that it times, and the hand-off SDC names the register whose clock
pin stands at that mean.

``ring_clk`` has a small tree of its own from the west edge to the ring logic and the sensor
controller, and it drives the sensor's ``ts_clk`` without a gate. It has no insertion target, because
the ring ports have 2.0 ns of the period outside and every crossing to ``clk`` is synchronized. The
SoC declares the two clocks asynchronous and needs no constraint between them.

In ``shift``, ``scan_en`` is 1 and the tester drives both clocks at 100 MHz. The block has 89 scan
chains, each in one clock domain: 88 on ``clk`` and the last one, ``scan_in[88]`` to
``scan_out[88]``, on ``ring_clk``.

Pins and budgets
----------------

Every port except the chain ports and the resets is registered next to its pin. A budget is the
share of the period outside the block, counted from the mean clock arrival. The minimum input and
output delay is 0 everywhere, so the block keeps its own hold margin at its pins. The block is timed
with a ``BUFx4_ASAP7_75t_R`` driving each input and a 5 fF load on each output.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - In, out
     - Clock
     - Outside, ``func``
   * - north
     - ``mc_req_*`` (valid, slot, tile, tag), ``rec_valid``, ``rec_slot``, ``rec_tile``, ``rec_data``
     - 130, 0
     - ``clk``
     - 330 ps
   * - north
     - ``mc_req_ready``, ``mc_ret_*`` (valid, tag, beat, err, data), ``rec_ready``, ``rec_done_*``
     - 0, 356
     - ``clk``
     - 330 ps
   * - south
     - ``axi_*`` inputs (ready and valid signals, ``rdata``, ``rid``, ``rresp``, ``rlast``, ``bid``,
       ``bresp``)
     - 528, 0
     - ``clk``
     - 420 ps
   * - south
     - ``axi_*`` outputs (AR, AW and W channels, ``rready``, ``bready``)
     - 0, 694
     - ``clk``
     - 420 ps
   * - west
     - ``ring_sdi``, ``ring_ld``, ``ring_sdo``
     - 2, 1
     - ``ring_clk``
     - 2.0 ns
   * - west, below the ring
     - ``scan_en``, ``scan_in[88:0]``, ``scan_out[88:0]``
     - 90, 89
     - ``clk``, ``ring_clk`` for chain 88
     - 20 ps (held still)
   * - north, west
     - ``rst_n``, ``ring_rst_n``
     - 2, 0
     - asynchronous
     - see Resets

In ``shift`` every port has 3.0 ns of the 10 ns period outside, against ``clk`` and, for the ring
ports, the last chain and ``scan_en``, against ``ring_clk``. In ``func`` the tester holds
``scan_en`` low, and the chain ports take only 20 ps outside because the top wires them straight to
the partitions' chain ends, up to 300 um from the west edge (``budgets.rst``). The partitions'
budgets (500 ps outside of 833 ps on every partition port, in ``fbc_slice.func.sdc`` and
``fbc_enc.func.sdc``) concern only a re-implementation of a partition.

Resets
------

Both resets are active low, asserted asynchronously and released through two-flop synchronizers in
their own domain. The assertion must reach every synchronizer within one period of its clock (833 ps
for ``rst_n`` and 5.0 ns for ``ring_rst_n``, 10 ns in ``shift``), and the SDC bounds it so. While a
domain is in reset, no port that it serves accepts a transfer, and its valid and ready outputs are
forced low at once.

.. list-table::
   :header-rows: 1

   * - Reset
     - Clears
     - Minimum length
     - Ports accept again
   * - ``rst_n``
     - the main domain, the partitions and the AXI port; every request and tile in flight is dropped
     - 32 ``clk`` cycles
     - ``mc_req_ready`` and ``rec_ready`` within 9 ``clk`` and 4 ``ring_clk`` cycles after release
       (33 ``clk`` cycles at 200 MHz), ``axi_rready`` and ``axi_bready`` within 4 ``clk`` cycles
   * - ``ring_rst_n``
     - the ring registers and the sensor controller; a conversion in progress is abandoned, and the
       reset values (both enables at 0) are copied to the main domain once its traffic ends
     - 8 ``ring_clk`` cycles and at least 64 ``clk`` cycles
     - ring frames from the 4th rising edge of ``ring_clk`` after release; ``ts_cs_n`` falls no
       earlier than 70 ``ring_clk`` cycles after it

``rst_n`` is also the reset of the NoC bridge's side of the AXI port. The bridge must reset with it
and finish its own reset within the 32 cycles, so that no transaction outlives the reset on either
side. The motion compensation must treat its outstanding requests as lost, and a tile whose
``rec_done`` had not come must be encoded again before it is requested. After ``ring_rst_n``, the
ring must write ``CTRL``, the bases and the strides again before traffic resumes. The derivation of
both lengths is in ``interface.rst`` (Resets).

Power
-----

The block has one supply, ``VDD`` and ``VSS``, at 0.63 V at SS. M8 and M9 carry the grid over the
whole die, and the block's signals use M1 to M7. The drop analysis assumes the chip's bumps as
16 um pads on a 40 um pitch for each rail, each pad feeding every M9 strap under it, with one
``VDD`` and one ``VSS`` pad over the sensor. A package with fewer or smaller pads over the block
needs the analysis repeated. In it, each SRAM (the two cache SRAMs and the 30 register files) draws
3 mW and the sensor 2 mW.

The static drop limit is 2% per rail, and the drops of the levels add, so it is shared out:

.. list-table::
   :header-rows: 1

   * - Share
     - Limit
     - Measured
     - Run
   * - Inside a partition
     - 0.5%
     - slice 0.320% on ``VDD``, 0.305% on ``VSS``; encoder 0.376%, 0.385%
     - ``runs/25``
   * - Top grid, bumps to a partition's pins or a top cell
     - 1.5%
     - 0.59% on ``VDD``, 0.83% on ``VSS``
     - ``runs/30``
   * - At the sensor's supply pins, in all
     - 1%
     - 0.362% at the worse rail (of 700 mV)
     - ``runs/30``

The figures are from the sign-off's drop analysis of each level at the typical corner (0.7 V), and at
the sensor's pins from the top's, read by ``scripts/sensor_ir.py``. ``scripts/top_ir.py`` solves the
top's layout again with the partitions' current entering along their supply pins (0.96% and 0.93% on
the layout of ``runs/28``). The top's M8 and M9 straps are 2 um wide, M8 on a 12.96 um pitch and M9 on
6.48 um, and M9 carries the block's supply pins.

Thermal sensor
--------------

The sensor is a 24 x 24 um analog block, placed by the thermal team with its lower-left corner at
55% of the block's width and 40% of its height, at (194.832, 106.272) um (``runs/19``), in the spine
between slices 0 and 2. No standard cell stands within 6 um of it, and no signal crosses it on M1 to
M6, which its abstract obstructs. Only the top's M7 wires and the M8 and M9 grid pass over it. Its
signal pins are on M4 on its north edge, and its supply pins are M6 stripes fed by their own via
stacks from above.

Its port follows ``sensor.rst``. ``ts_clk`` is ``ring_clk``. Each of the twelve result bits is valid
1.5 ns after a falling edge of ``ts_clk``, and ``ts_cs_n`` must be set up 200 ps before a falling edge
and held 100 ps after it. The sensor's Liberty carries these figures at every corner, and the top's
SDC derates them by 10%, since the views are typical only. ``make check-flat-timing`` prints every
path to and from the ``u_tsense`` pins at SS and FF with the worst path and slack of each pin.

AXI4 master
-----------

The block is an AXI4 master with 512-bit data, 40-bit addresses and 3-bit IDs. It has no lock,
cache, protection, QoS, region or user signals, and the bridge supplies its defaults for normal,
non-secure data accesses. Every transfer is 64 bytes a beat, INCR and aligned.

.. list-table::
   :header-rows: 1

   * - ID
     - Use
     - Transfers
     - Outstanding
   * - 0 to 3
     - tile reads of slices 0 to 3
     - one beat
     - 32 per ID
   * - 4
     - length-table fills, for misses and ahead of requests
     - one beat
     - 4
   * - 5
     - tile writes
     - bursts of up to 10 beats, split at a 4 KB boundary
     - 
   * - 6
     - entry writes
     - one beat, a one-byte strobe
     - 
   * - 7
     - not used
     - 
     - 

Ordering:

- Read data and write responses of one ID must return in issue order, as AXI4 requires. The order
  between IDs is free.
- Tile reads on one ID are issued in order, except that a tile's first read is not paced and can
  overtake any earlier read of its slice, the first read of a tile that waited on a table fill
  included. The block gives every returning beat its own ring address, so that order does not
  matter.
- A tile's entry write is issued only after the write responses of all its data bursts.
- ``RLAST`` must be high on every beat, since every read is one beat. A beat with ``RLAST`` low is
  handled as an error response.

Error responses are reported only to the motion compensation, as error tiles (16 beats with
``mc_ret_err`` set and zero data). An error on a tile read makes that tile an error tile. An error on
a table fill installs nothing, and every request waiting on it returns an error tile. An error on a
tile data write makes the block write the tile's entry as 0, so that a later request for it returns
an error tile. An error on an entry write is ignored, and ``rec_done`` still follows.

The decode rate of 36 Gsample/s assumes a read latency, from the AR handshake to the R beat at the
block's pins and the same for tile reads and table fills, of at most about 250 cycles on coded
content of 2:1 on average, mixed sizes included, and about 100 cycles on raw content and on half
raw, half coded content, with the table lines met in index order. Three quarters raw mixed with
coded tiles needs 90 cycles, and content that codes at 9 or 10 beats a tile 70 and 50 cycles
(``interface.rst``, Read latency). ``plan.rst``
(Bitstream buffer and read latency) derives the figures and names the runs. A longer latency lowers
the decode rate and loses nothing. ``axi_rready`` is low only while beats wait in the block's
two-entry R buffer, which happens when a slice's beats come back closer than 4 cycles apart, and
``axi_bready`` is high whenever the main domain is out of reset.

Table reads come ahead of requests as well as for misses. Once a request at tile offset 16 of a
table line is taken and looked up, the block reads the slot's next line unless it is cached or already being
read (``interface.rst``, AXI usage). With tiles requested in index order this is one table read
per 32 tiles, made before the tiles are requested, and the last read of a run can fall on the
64-byte line after the last one that the run uses, which the NoC must answer like any other read.
In other orders a read ahead may go unused, at most one for each request at tile offset 16. An
error response to a read that no request waits on is ignored.

Only the block's own entry writes and a configuration copy clear cached table lines. Software or
another master that writes the length table must therefore have a copy applied afterwards, as
``interface.rst`` (Configuration copy) describes, since the cache can hold any line, including one
read ahead.

Motion compensation
-------------------

The motion compensation must keep these rules, which the block does not check:

1. No request for a tile, taken or waiting, between that tile's first ``rec`` beat and its ``rec_done``.
2. A tile's first ``rec`` beat only after the last ``mc_ret`` beat of every earlier request for that
   tile.
3. A tag is not used again before the 16th beat of its earlier request.
4. Every ``mc_ret`` beat is taken in the cycle that it comes. ``mc_ret`` and ``rec_done`` have no
   ready, so space is reserved at request time.
5. A request stays the same while ``mc_req_valid`` is high and it is not taken. To withdraw it,
   ``mc_req_valid`` falls for at least one edge, and another request may follow at the next edge.

A tile begun on ``rec`` should be completed, because a configuration change waits for it.

While a request waits with ``mc_req_ready`` low, the block looks up its entry and reserves only
the tile's own ring beats for it. A withdrawal in the last edges before ``mc_req_ready`` would rise
on that look keeps it low for that edge, so the next request is taken only once room for it is
certain. Every hit then issues its first read within 6 cycles while ``axi_arready`` is high.
