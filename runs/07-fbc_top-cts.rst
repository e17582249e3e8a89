07: top clock tree and the sensor keep-out
==========================================

Sensor keep-out
---------------

The project's floorplan check failed on the placed top:

.. code-block:: text

   FAIL 2703 instances within 6 um of the sensor: PHY_EDGE_ROW_371_3_Left_1666 ...

The rows were cut around every macro with the same 2 um halo, so end caps, taps and cells stood
up to 4 um inside the sensor's 6 um keep-out. The macro script of the top now cuts the rows back
to 6 um around the sensor, rounded out to whole sites, before tap insertion cuts them around the
other macros (134 rows cut). The check then passed:

.. code-block:: text

   ok   0 instances within 6 um of the sensor
   CHECK floorplan_top PASS widest channel 10.8 um, sensor at 194.832 106.272, layers to M7,
   25 chains up to 962 flops, 0 failures

Clock tree
----------

The top's tree was built on a copy of the RTL taken at 13:41 (``sha256`` of ``rtl/*.sv`` in name
order 3ab032d0707c), since the top's RTL was still changing and restarted the flow at every edit.
It serves 23,156 sinks, among them the five partition clock pins, which the tree builder balances
by the insertion delay in the partitions' timing views. After the repair that follows the tree, on
estimated wires:

.. code-block:: text

   setup slow: worst slack 37.6, tns 0.0, 0 failing endpoints
   hold fast: worst slack 15.0, tns 0.0, 0 failing endpoints
   insertion registers slow: 23156 pins, 374.6 to 408.3 ps, mean 389.2 ps
   insertion macros slow: 5 pins, 122.6 to 164.2 ps (u_slice1 122.6, u_slice3 125.5,
     u_slice2 130.1, u_slice0 130.2, u_enc 164.2)

Adding the partitions' own insertion at the slow corner (slice 242.3 to 275.2 ps, encoder 203.9 to
230.6 ps, record 05) gives these arrivals from the ``clk`` port:

.. list-table::
   :header-rows: 1

   * - Sinks
     - Slow corner (ps)
   * - Top registers and cache SRAMs
     - 374.6 to 408.3
   * - Slice registers and memories
     - 364.9 to 405.4
   * - Encoder registers and memories
     - 368.1 to 394.8

So the estimate is 365 to 408 ps through both levels, against the limits of 650 ps and 120 ps of
skew. It is a sum of two separate timings on estimated top wires; flat timing on extracted
parasitics has not been run. The top's setup slack at this stage comes from the repair after the
tree (4,406 buffers, 86,245 cells resized), on an RTL that was still being reworked.

The top has 107,425 cells after the tree (16,698 um2, 57.9% of the area outside the macros).
Hold repair put 4,392 buffers into it, most on scan links.
