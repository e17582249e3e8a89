Integration notes
=================

Sundarbans-FBC is placed once in each codec core, beside the motion
compensation and the core's NoC bridge. It is a 4:3 hard block in ASAP7, with
the tile and sample ports on its north edge, the AXI4 master on its south edge
and the configuration ring and scan on its west edge. These notes list what the
SoC must provide and what it can rely on. The ports themselves are specified in
``interface.rst``.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Entry point
     - ``func``
     - ``shift``
     - Uncertainty setup, hold
   * - ``clk``
     - north edge, above the spine
     - 1.2 GHz (0.833 ns)
     - 100 MHz
     - 25 ps, 10 ps
   * - ``ring_clk``
     - west edge
     - 200 MHz, asynchronous to ``clk``
     - 100 MHz
     - 150 ps, 10 ps

- The insertion delay of ``clk`` from its port to every flip-flop and SRAM clock
  pin of the block is at most 650 ps, with skew within 120 ps. The codec core
  and the NoC bridge balance their clock trees to the block's mean insertion
  delay.
- ``ring_clk`` has no phase relation to ``clk``. Every crossing inside the
  block is synchronized or qualified, so the SoC needs no constraint between
  the two beyond declaring them asynchronous.
- In ``shift``, ``scan_en`` is 1 and the tester drives both clocks at 100 MHz.
  The block has 89 chains, each inside one clock domain.

Resets
------

Both resets are active low, may be asserted asynchronously, and are released
through synchronizers inside the block.

.. list-table::
   :header-rows: 1

   * - Reset
     - Resets
     - Minimum assertion
     - Ports accept again
   * - ``rst_n``
     - main domain, partitions, AXI port
     - 32 ``clk`` cycles
     - within 9 ``clk`` and 4 ``ring_clk`` cycles after release (33 ``clk``
       cycles at 200 MHz), enables set
   * - ``ring_rst_n``
     - configuration ring, sensor controller
     - 8 ``ring_clk`` cycles and at least 64 ``clk`` cycles
     - ring frames from the 4th rising edge of ``ring_clk`` after release.
       ``CTRL`` and the bases must then be written again.

- ``rst_n`` is also the reset of the NoC bridge's side of the AXI port. The
  bridge must reset with it and finish its own reset within the 32 cycles, so
  that no transaction outlives the reset on either side.
- A main reset drops every request in flight. The motion compensation must
  treat its outstanding requests as lost, and a tile whose ``rec_done`` had not
  come must be encoded again before it is requested.
- A ring reset alone returns ``CTRL`` to 0, so decoding and encoding stop once
  the traffic in flight has finished, until the ring writes the configuration
  again.

AXI4 master
-----------

The block is an AXI4 master with 512-bit data, 40-bit addresses and 3-bit IDs.
We assume the following of the NoC:

- Read data of one ID returns in issue order, and so do write responses, as
  AXI4 requires. Order between IDs is free.
- The read latency is within the decode rate's cover: at most about 210
  cycles of ``clk`` from the AR handshake to the R beat on content coded at
  2:1, and about 100 cycles on raw content. A longer latency lowers the decode
  rate and loses nothing.
- The NoC accepts up to 132 reads outstanding: 32 on each of IDs 0 to 3 and 4
  on ID 4.
- The bridge supplies its defaults for the signals that the port does not
  have (lock, cache, protection, QoS, region and user), for normal, non-secure
  data accesses.

The block uses IDs 0 to 3 for tile reads (one per slice), 4 for length-table
fills, 5 for tile writes and 6 for entry writes. All transfers are 64-byte,
INCR and aligned. Reads are single beats. Write bursts have up to 10 beats and
never cross a 4 KB boundary, and an entry write is one beat with a one-byte
strobe. ``axi_rready`` and ``axi_bready`` are register outputs. Error responses
are reported to the motion compensation as error tiles and are not signaled
otherwise.

Motion compensation
-------------------

The motion compensation must keep these rules. The block does not check them.

1. No request for a tile between that tile's first ``rec`` beat and its
   ``rec_done``.
2. A tile's first ``rec`` beat only after the last ``mc_ret`` beat of every
   earlier request for that tile.
3. A tag is not used again before the 16th beat of its earlier request.
4. Every ``mc_ret`` beat is taken in the cycle it comes. ``mc_ret`` and
   ``rec_done`` have no ready, so space is reserved at request time.

A tile begun on ``rec`` should be completed, because a configuration change
waits for it.

Port budgets
------------

Every port is registered next to its pin inside the block. The budget is the
share of the period that lies outside the block, counted from the mean clock
arrival.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Outside share
     - Mode
   * - ``mc_*``, ``rec_*``
     - north
     - 330 ps
     - ``func``
   * - ``axi_*``
     - south
     - 420 ps
     - ``func``
   * - ``ring_*``
     - west
     - 2.0 ns
     - ``func``
   * - ``scan_*``
     - west, below the ring
     - 3.0 ns
     - ``shift``

The block's timing assumes a ``BUFx4_ASAP7_75t_R`` driver and a 5 fF load at
every port.

Power and the thermal sensor
----------------------------

M8 and M9 carry power over the whole block, and the block uses M1 to M9. We
assume the chip's bumps as 16 um pads on a 40 um pitch for each rail, each pad
feeding every M9 strap under it, with one VDD and one VSS pad over the thermal
sensor. A package with fewer or smaller pads over the block needs the IR-drop
analysis repeated.

The thermal sensor is a 24 x 24 um analog block with its lower-left corner at
55% of the block's width and 40% of its height. It draws 2 mW from its supply
pins on M6, which are fed by their own via stacks from M8. The static drop at
those pins must stay within 1% of the supply (6.3 mV at 0.63 V), against 2%
for the rest of the block. No cells are placed within 6 um of it, and no
signal crosses it on M1 to M6.

Hand-off views
--------------

``make handoff`` builds every view below from the routed database of its
level. These notes claim no results for them. The state of the last build is
recorded in ``runs/``.

.. list-table::
   :header-rows: 1

   * - View
     - Content
   * - GDS
     - merged layout of the top with the partitions and the sensor
   * - LEF
     - abstract of the top, and of ``fbc_slice`` and ``fbc_enc`` for their
       placements
   * - Liberty
     - timing views of the top and the partitions at the slow and fast
       corners
   * - Netlist
     - Verilog netlist of each level
   * - SPEF
     - extracted parasitics of each level
   * - SDC
     - constraints by mode (``func``, ``shift``) with the port budgets

The sensor's own LEF, Liberty and behavioral model come with the hand-off.
Its Liberty carries the 1.5 ns clock-to-output and the 200 ps setup and 100 ps
hold of its inputs at every corner.
