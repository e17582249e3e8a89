Thermal sensor views
====================

The thermal sensor (``fbc_tsense``, instance ``u_tsense``) is an analog block that we place
as a black box of 24 x 24 um. Its lower-left corner sits at 55% of the die width and 40% of
its height, in the spine between slices 0 and 2. We write three views of it from the sensor
sheet in the requirements: an abstract (``views/tsense/fbc_tsense.lef``), timing and power
models for three corners (``views/tsense/fbc_tsense_{ss,tt,ff}.lib``) and a behavioral model
for simulation (``views/tsense/fbc_tsense_model.sv`` with ``views/tsense/fbc_tsense_pkg.sv``; the design sources carry only a port stub, ``rtl/fbc_tsense.sv``). All three carry the
same signal pins with the same directions.

Pins
----

Signal pins are on M4 along the north edge, and the supply pins are horizontal M6 stripes
across the block. Coordinates are relative to the macro origin.

=========== ========= ===== ============================================ =========================
Pin         Direction Layer Shape (um)                                   Function
=========== ========= ===== ============================================ =========================
``ts_clk``  input     M4    10.692 23.952 10.932 23.976                  serial clock (ring clock)
``ts_cs_n`` input     M4    11.892 23.952 12.132 23.976                  chip select, active low
``ts_dout`` output    M4    13.092 23.952 13.332 23.976                  serial data
``VDD``     inout     M6    4 stripes 0.544 wide at y = 3.024 + 5.12n       power
``VSS``     inout     M6    4 stripes 0.544 wide at y = 5.584 + 5.12n       ground
=========== ========= ===== ============================================ =========================

The signal pins are 0.240 um long and 0.024 um tall. Their centre line is at y = 23.964,
which is an M4 track (offset 0.012 um, pitch 0.048 um), and their centres in x are on M5
tracks (offset 0.012 um, pitch 0.048 um). The macro origin must therefore be placed on a
multiple of 0.048 um in both axes. The supply stripes run from x = 0.096 to 23.904. Their
centres (the y values in the table) are on M6 tracks, and their width is one of the widths
that the M6 width table allows. All shapes are on the 0.001 um manufacturing grid.

Timing
------

``ts_clk`` is ``ring_clk`` itself (200 MHz), taken from the ring clock tree without any gate.
A falling ``ts_cs_n`` starts a conversion. On the next falling edge of ``ts_clk`` the sensor
drives a leading zero on ``ts_dout``, and on each of the following 12 falling edges one
result bit, most significant first. After the last bit it drives 0. The output never
floats. ``ts_cs_n`` must return high before the next conversion.

The Liberty gives the same figures at every corner:

=================================== ==================== ========
Check or arc                        Reference            Value
=================================== ==================== ========
``ts_dout`` clock to output         falling ``ts_clk``   1500 ps
``ts_cs_n`` setup                   falling ``ts_clk``   200 ps
``ts_cs_n`` hold                    falling ``ts_clk``   100 ps
``ts_dout`` output transition       10% to 90%           40 ps
``ts_clk``, ``ts_cs_n`` capacitance                      1.0 fF
=================================== ==================== ========

The controller (``fbc_ts_ctrl``) changes ``ts_cs_n`` only on rising edges, half a period
away from the falling edges that check it. It takes each bit on the rising edge that
follows the falling edge that launched it, so the bit has 2.5 - 1.5 = 1.0 ns to arrive,
less the flop's setup time and the 150 ps setup uncertainty of the ring clock. This margin
assumes a 50% duty cycle on ``ring_clk``.

Power
-----

The sensor draws 2 mW from ``VDD`` whether or not its port is clocked, so the Liberty
models all of it as leakage (``cell_leakage_power`` of 2,000,000,000 pW, related to
``VDD``) at every corner and carries no internal power on its pins. The static IR drop at
its supply pins must stay within 1%. The top feeds the M6 stripes with their own via stacks
from M7 and above.

Keep-out
--------

No standard cell may be placed within 6 um of the block, and no signal may be routed on M1
to M6 over it. The abstract obstructs M1 to M6 over the whole block. On M4 and M5 the
obstruction leaves one opening of 0.336 x 0.144 um above each signal pin, open to the north
edge, so that the router can drop a via onto the pin from M5. Only M7 and above cross the
block. The 6 um cell keep-out is not part of the abstract; the floorplan sets it as a
placement blockage around the instance.

How the views were written
--------------------------

- The abstract was written by hand. Layer names, track pitches and offsets, the M6 width
  table and the manufacturing grid come from the ASAP7 technology LEF and the platform's
  track definitions.
- The Liberty files were written by hand. Units (1 ps, 1 fF, 1 pW), slew and delay
  thresholds, and the operating conditions of each corner (``PVT_0P63V_100C`` for SS,
  ``PVT_0P7V_25C`` for TT, ``PVT_0P77V_0C`` for FF) follow the headers of the kit's
  sequential cell libraries, so that the sensor reads alongside them.
- The behavioral model follows the serial output of the ADS7818 sampling A/D converter
  model (functional section of its behavior process): the chip-select edge starts the
  conversion and the bits leave on falling clock edges. The model converts the value of
  ``fbc_tsense_pkg::temp_code`` (12 bits, ``12'h5A3`` unless a testbench sets it), sampled
  at the falling chip select, and drives each bit 1.5 ns after its edge. A second falling
  chip select restarts the sequence, and a rising one does not stop it. The model makes no
  timing checks, because static timing covers them from the Liberty.

We checked that OpenROAD reads the abstract together with the ASAP7 technology LEF and
that OpenSTA reads the three Liberty files and reports the three arcs above. The model runs
in ``tests/unit/cfg_tb.sv``, which converts random codes through the controller. The
sensor has no layout or netlist view of its own, so layout checks see only the abstract.
