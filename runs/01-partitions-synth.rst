01: partition outputs in synthesis
==================================

Every output of the slice and of the encoder came out of synthesis with only 1 to 3 ps to spare,
where the port budget (``doc/budgets.rst``) leaves about 300 ps inside the partition. The
synthesis estimate showed why. The required time of an output path was about 106 ps after the
register's clock edge, not 308 ps:

.. code-block:: text

   Figures (ps, fF): ... latency 36 latency_growth 0.4 (a tree of 149 ps, more behind clock gates)
   Path from u_ret.data_r2[10]$_DFF_P_/QN to ret_data[138]: starts at 9.163, arrives at 102.664,
     is needed at 105.978, slack 3.314

Neither the port buffer, the 5 fF load, the driver nor the derates account for 200 ps. Before the
tree exists, ``at_mean_arrival`` gives ``-clock clk``, and synthesis times a port delay on a real
clock from the clock's source. It adds its own estimate of the tree (149 ps in the slice, 156 ps in
the encoder) to every input and takes it off every output. The budget counts from the registers'
mean arrival, as the layout does with ideal clocks before the tree and with the reference pin after
it. Outputs were therefore built about 200 ps too fast and inputs given 150 ps they will not have.

Fix
---

The synthesis script gives the clocks a latency of 0 after reading the SDC, so port delays count
from the registers' edge. The budget and the SDC stay as they are.

.. list-table::
   :header-rows: 1

   * - Figure (synthesis estimate)
     - Slice before
     - Slice after
     - Encoder before
     - Encoder after
   * - Output required time (ps after the edge)
     - 106
     - 267
     - 113
     - 265
   * - Worst output slack (ps)
     - 3.3
     - 127.1
     - 1.2
     - 119.9
   * - Worst input slack (ps)
     - 230.2
     - 87.5
     - 440.6
     - 207.4
   * - Cells
     - 34,274
     - 34,249
     - 36,761
     - 36,397
   * - Area (um2)
     - 6,504.2
     - 6,494.2
     - 7,313.5
     - 7,295.4

The inputs now carry the 500 ps of the budget in full, and the slice's descriptor inputs, which
fan out to 24 registers, keep 87 ps. The remaining 41 ps between 308 ps and the required time of an
output is the estimated port buffer and the derate. The layout was not affected by the fault, since
it times ports from the registers' edge in both cases.
