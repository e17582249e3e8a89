Port budgets
============

Every port of the slice and of the encoder is registered next to its pin, and so is the top's end
of each partition connection. A partition path therefore runs from one register in the top to one
register in the partition, or back, and crosses exactly one spine or channel wire. The budget splits
the 833 ps period between the two levels once, and the same split holds for all four slice
placements, so the slice is built once for its worst placement.

Port delays are counted from the mean clock arrival at the registers of the level that is timed. The
top balances its own registers to the partitions' mean arrival, so both levels count from the same
instant and the clock tree does not appear in the split.

Functional mode
---------------

On a partition input, the top's share covers the clock-to-output of its register, the repeated wire
across the spine or channel and the partition's port buffer, and the partition's share covers the wire
from its pin to the register beside it and that register's setup time. On a partition output the
roles turn round: the partition's share covers the clock-to-output of its register, its port buffer
and the wire to its pin, and the top's share covers the wire across the spine and the setup time of
the top's register.

=========================================  ===========
Segment                                    Share (ps)
=========================================  ===========
Top register, spine wire, port buffer      500
Partition pin to its register              308
Setup uncertainty of ``clk``               25
Period                                     833
=========================================  ===========

The 500 ps are the ``-max`` input and output delays in the partitions' SDC. The ``-min`` delays of
the outputs are 0, so each partition holds its own hold margin at its output pins. The inputs get
the minimum that the top guarantees, derived below.

The longest partition wire is the read data from the spine registers beside the sensor to the lower
window of an upper slice, about 100 um including the run across the spine. A repeated wire covers
the die height of about 260 um in about 200 ps, so this wire takes about 80 ps. With about 60 ps of
clock-to-output at the slow corner and about 40 ps for the fan-out to four slices and the port
buffer, the top uses about 180 ps of its 500 ps. The register beside a partition pin is at most
20 um away, so the partition uses about 60 ps of its 308 ps. These figures are estimates from the
kit's slow Liberty, and the placed levels replace them.

Synthesis must see the same reference. Its timer counts a port delay on a real clock from the
clock's source and, before any tree exists, adds its own estimate of the tree (149 ps in the slice
and 156 ps in the encoder) to every input and takes it off every output. An output then kept about
106 ps of its 308 ps, and the partitions' outputs were built to that figure or missed it
(``runs/01-partitions-synth.rst``). The synthesis script therefore gives the clocks a latency of 0,
so that port delays count from the registers' edge as they do in the layout, where the mean arrival
is the reference once the tree is built. The split itself stands.

In functional mode the tester holds ``scan_en`` low, and the SDC says so. The chain ports
(``scan_in``, ``scan_out``) have no register in the top, which wires them straight to its own pins
and leaves only 20 ps of the period outside, since every port must leave some share there. The
top's share is its wire from the west edge to the partition pins, about 300 um away at the far
slices, and the partition keeps the rest for the path between its pin and the end of a chain.

=========================================  ===========
Chain port segment                         Share (ps)
=========================================  ===========
Outside the top                            20
Top pin to partition pin                   380
Partition pin to the end of a chain        408
Setup uncertainty of ``clk``               25
Period                                     833
=========================================  ===========

Minimum input delays
--------------------

Every functional input of a partition is launched by a register in the top beside its end of the
wire: a read-return register of the spine for the slices' ``rd_*``, a sample register on the north
edge for the encoder's ``in_*``, and other registers of the top for the rest. Its earliest arrival
at the pin is that register's clock-to-output and the wire, less the time by which the top clocks
the register ahead of the partition's mean arrival. A partition that counted on 0 ps instead padded
its port paths for hold, and those paths are the ones that the 500 ps of the top's share leave short
of setup (``runs/23-partition-hold.rst``).

We measured the earliest arrival at the fast corner at each input of every placement, against the
mean clock arrival at that partition's own registers, with ``scripts/port_arrivals.tcl`` on two
routed tops: the CI build of commit 80979d0, and the top rebuilt on the partitions of
``runs/23-partition-hold.rst``. The functional and the shift mode gave the same figures. Each figure
below is the smallest over the four slice placements.

====================================  ===========  ============  ==========
Inputs                                CI top (ps)  Rebuilt (ps)  ``-min``
====================================  ===========  ============  ==========
slice ``rd_data``                     27.5         20.2          15
slice ``rd_valid``, ``rd_err``        33.2         30.3          20
slice ``rd_addr``                     53.7         42.3          30
slice ``desc_*``                      74.3         53.9          40
slice ``rst_n``                       28.7         43.2          20
slice ``ret_credit``                  52.3         31.9          20
encoder ``in_*``                      80.6         107.3         60
encoder ``rst_n``, ``wb_credit``      27.1         88.8          20
====================================  ===========  ============  ==========

The earliest slice input on the CI top is ``u_slice3/rd_data[271]``. Its register in the top is
clocked at 202.4 ps against the slice's mean of 222.3 ps, and its 36.6 ps of clock-to-output and
10.3 ps of inverter bring the data to the pin 27.5 ps after the mean. On the rebuilt top the read
return registers were clocked 27.4 ps ahead of the slices' mean instead of 19.9 ps, and
``u_slice1/rd_data[204]`` arrived 20.2 ps after it. The cell delays follow from the netlist, while the
clock offset moves with the top's tree and placement, so each group's budget keeps about a quarter
of its smallest figure in hand, rounded down to 5 ps. The encoder's samples come through a repeated
wire from the top's north edge and keep 60 ps. The scan inputs keep 0 ps, since the top wires them from its own pins
without a register.

The top checks these figures itself. The partitions' fast timing views carry, at every input, the
hold requirement that follows from the budget, which the top's timing and hold repair see at the
pins, and flat hold timing at the fast corner times the real paths across both levels.

Scan shift
----------

Both clocks run at 10 ns from the tester, and ``scan_en`` is timed like any other input. The top's
ports take 3.0 ns outside the chip, as the specification requires. The partitions take the first
half of the period outside and leave 4,975 ps inside after the 25 ps of setup uncertainty, which
covers any chain wire or ``scan_en`` tree across the top.

Top ports
---------

The top's ports are registered next to their pins. The outside share is the specification's, and
the chip keeps the rest of the period from the pin to that register.

===========================  ======  ============  ===========
Ports                        Clock   Outside (ps)  Inside (ps)
===========================  ======  ============  ===========
``mc_*``, ``rec_*``          clk     330           478
``axi_*``                    clk     420           388
``ring_*``                   ring    2,000         2,850
scan chains, functional      both    20            813, 4,980
all ports, shift             both    3,000         6,850
===========================  ======  ============  ===========

The inside figures leave out the setup uncertainty of each clock (25 ps for ``clk``, 150 ps for
``ring_clk`` and in shift).

The resets ``rst_n`` and ``ring_rst_n`` are asserted asynchronously and released through two-flop
synchronizers, so they have no clocked budget. Their assertion must reach every synchronizer, and
every valid or ready output that it forces low, within one period of its clock (833 ps for
``rst_n``, 5,000 ps for ``ring_rst_n`` after its 2,000 ps outside, 10,000 ps in shift). Removal and
hold are not checked, since the release is synchronized.
