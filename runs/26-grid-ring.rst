26: a wider top grid, abstracts closed below the signal pins, the ring driver, and the top's second whole run
==============================================================================================================

Changes
-------

The top's first whole run (record 25) failed gate-level simulation, the static drop and one DRC marker.

- Grid (``flow/fbc_top/pdn.tcl``). M8 and M9 straps are 2 um wide, M9 on a 6.48 um pitch. M8 starts at
  5.4 um, so that the straps the grid generator adds in the channels keep their width and spacing (at
  2.16 um they came out 1 um wide and 0.52 um apart, three M8 markers in the trial of record 25). The
  encoder's M7 straps move to 7.388 um, between the top's M5 pairs: an M8 strap now crosses the
  encoder's north edge, where the top's M5 stack and the encoder's M7 via overlapped (26 router
  violations at x = 273.2 um in the first build). The bump feed points were written again from the new
  straps (516 VDD, 508 VSS).
- Abstracts (``flow/common/open_pins.tcl``). The M2.S.6 marker of record 25 at (271.61, 13.06) was a
  top V2 with its M2 pad in a gap of the encoder's abstract, 0.07 um inside the encoder's south edge,
  19.7 nm corner to corner from the encoder's own VIA23 pad. The routed abstract keeps each layer's
  shapes near the edges with gaps between them. No signal pin of either partition lies below M4, so
  M1 to M3 are now closed over the whole die in both abstracts. The partitions' layouts are unchanged.
- Bench (``tb/fbc_tb_ring.sv``). The ring driver's tasks, which the runs call from a class method,
  wrote ``ring_sdi`` and ``ring_ld`` directly. Verilator, the sign-off's simulator, re-evaluates no
  gate behind a pin on a write made there. In the final netlist the AND of ``ring_sdi`` with the ring
  reset feeds a scan flop's multiplexer twice, so it stays a variable of its own, refreshed only on the
  reset synchronizer's events, one edge after the flops sampled it, and every frame came one bit late.
  A small copy of those gates showed the same in Verilator and not in Icarus or the four-state
  simulator, and not when the same tasks ran from a module's ``initial``. The tasks now set two
  variables, and one static ``always`` block writes the pins in the same time step and region.
  ``scripts/ring_drive.sh`` (``make check-ring-drive``, in CI) holds the driver to that.
- Checks. ``scripts/top_ir.py`` (``make check-top-ir``) stands in for the sign-off's drop check at the
  top (see below), and ``make unit`` runs the six unit benches in CI.

Flow results
------------

On the working build (commit 50747e6 and its successors, which change no flow input), partitions
unchanged from record 25:

=================================  ======================  ======================
Figure                             Record 25               Record 26
=================================  ======================  ======================
Top placed setup, tree hold        +34.2, +9.6 ps          +16.4, +13.6 ps
Top routed setup, hold             +17.1, +8.9 ps          +25.9, +11.8 ps
Flat setup (SS), hold (SS, FF)     +12.3, +30.0, +6.5 ps   +12.3, +15.6, +9.6 ps
Clock insertion, skew (flat, SS)   419.9, 75.6 ps          431.6, 64.9 ps
Clock insertion, skew (flat, FF)   238.2, 51.4 ps          234.5, 36.2 ps
Router violations (slice/enc/top)  0, 0, 0                 0, 0, 0
Top hold cells                     8,919                   10,587
Cells routed (slice/enc/top)       39,925, 43,202, 81,974  39,925, 43,202, 83,595
Cells flat, SLVT share             284,876, 2.96%          286,497, 2.93%
Sensor interface, worst            602.5 ps                582.6 ps (``ts_dout`` setup, SS)
=================================  ======================  ======================

The top's hold cells rose again (8,919 to 10,587). Counted by the source at the head of each chain
(a script over the routed netlist, not kept): 2,264 on the slices' ``ret_data``, 2,090 on the
encoder's ``wb_data``, 1,192 on ``axi_rdata`` and 302 on ``rec_data``, the rest on the top's own
registers. Two of them, timed on the tree-stage and the final databases with the flow's report
setup:

================================================  ==========================  ==========================
Path, hold slack at SS and FF                     Tree stage (no hold cells)  Final (four hold cells)
================================================  ==========================  ==========================
``u_slice0/ret_data[16]`` to ``u_xbar`` beat reg  +77.7, +25.2 ps             +191.9, +72.8 ps
``u_enc/wb_data[168]`` to ``u_wr`` beat register  +60.8, +16.8 ps             +192.5, +75.0 ps
================================================  ==========================  ==========================

The four cells on each path were added at global routing, although the paths met hold at the tree
stage, and on the extracted layout they hold about 60 ps more than the margin asks for. Timed again
on the global-routing database with its own estimate (routes rebuilt with the platform's layer
settings), the slice path holds +57.6 ps at FF with its four cells: the capture clock arrives 26.9
ps later than on the extracted layout (279.7 against 252.8 ps, behind a clock gate and its own
three-level subtree) and the slice's clock pin 9.4 ps later, about 17 ps of pessimism. Without the
cells (about 63 ps at FF) the path would have stood near -5 ps there, so about 20 ps would have met
the top's 14 ps hold margin. Why the repair put in three times that much was not traced.

The top's second whole run
--------------------------

``signoff run signoff/fbc_top.toml -j14 --record`` on commit 1746dd8 (1 hour 24 minutes), with the
partitions' whole runs of record 25 on the same GDS and RTL:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 5023 s
         note: the deck ran on 195 of the die's 972 windows; --seed draws others
   OPEN  gatesim      22 of 24 items passed, 3606 s
   OPEN  ir           0 of 2 items passed, 4204 s
         fail drop/VDD: 4.1749 % (at most 1.5), 29.2 mV at u_enc (206.928, 34.99) [open: tool: ...]
         fail drop/VSS: 4.6649 % (at most 1.5), 32.7 mV at u_enc (206.928, 34.959) [open: tool: ...]
   PASS  levels       2 of 2 items passed, 0 s
   SIGNOFF OPEN fbc_top (not signed off): 27 passed; open: gatesim, ir; not applicable: frozen, antenna, rebuilt, faults, record

DRC, routing, LVS, equivalence, slack (+42.2 ps setup at SS, +12.1 ps hold at FF), clocks, bench,
coverage (100% of lines and branches) and mutants (29 of 30, 19 of 20, the same two survivors, both
proved) pass. Gate-level simulation still ran the old bench, since the driver was mended during
the run; the rerun is below.

Gate-level simulation with the mended bench
-------------------------------------------

``signoff run signoff/fbc_top.toml --only gatesim -j6`` on commit eaea469 (the new ring driver, the
same layout):

.. code-block:: text

   PASS  gatesim      24 of 24 items passed, 1770 s

Some runs' cycle counts differ between the RTL, the synthesized and the final netlist, each the
same from all four start states (``codes``: 6,927 on RTL and synthesized, 6,779 and 6,724 on the
final netlists of records 25 and 26; ``reset_main`` and ``errors`` within 0.1%). All pass; why the
counts move with the netlist is not traced.

The top's third whole run
-------------------------

``signoff run signoff/fbc_top.toml -j14 --record`` on commit eaea469 (the mended bench, the same
layout and partitions; 1 hour 25 minutes). ``runs/signoff.csv`` holds its figures.

.. code-block:: text

   PASS  gatesim      24 of 24 items passed, 3940 s
   OPEN  ir           0 of 2 items passed, 4429 s
   PASS  mutants      2 of 2 items passed, 4808 s
   PASS  drc          3 of 3 items passed, 5090 s
   PASS  levels       2 of 2 items passed, 0 s
   SIGNOFF OPEN fbc_top (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

Every figure of the second run repeats: setup +42.2 ps, hold +12.1 ps, 407.6 mW, coverage 100% of
lines and branches, mutants 29 of 30 and 19 of 20, and the drop figures in the table below.
``make check-top-ir`` and ``make check-sensor-ir`` on this run give 1.01% VDD and 0.90% VSS, and
0.430% at the sensor's pins.

CI trial
--------

``.ci/run`` on commit eaea469 in a fresh clone with an empty HOME: exit 0 in 37 minutes 42 seconds
(record 25's trial: 44 minutes 7 seconds). Its three final DEFs equal those of the build above byte
for byte. It now also runs the unit benches (``make unit``, about 8 s), their self-test with four
mutants, and the ring driver's check.

Hand-off
--------

``make handoff`` on the same build wrote 37 files and the manifest, and its check timed the folder
alone against flat timing in both modes: 12 figures each, largest difference 0.00 ps.

Static drop
-----------

The sign-off's drop check takes each partition's current at the centres of its supply pin shapes:
the slice's 0.12 um M5 straps are up to 88.6 um long, the encoder's 0.288 um M6 straps 294.6 um. In
its current file of record 25, 1.2 mA ran along a slice strap into its centre, and the encoder's
current into the middle and the two ends of each M6 strap; M6 at 0.288 um has 1.32 ohm per um, and
the nearest M7 strap stood 2.6 to 10.4 um from the middle. A partition draws its current all along
its straps through its own grid, and its own run takes the pins as ideal. ``scripts/top_ir.py`` solves
the same layout with the sign-off's instance power, the partitions' own power and the same feed
points, with the partitions' pins written as pieces of at most 2.16 um. With the pins as drawn, it
reproduced the sign-off's figures at the partitions on record 25's layout (4.30% and 5.43% at the
encoder, against 4.30% and 5.44%).

=======================  ===================  =================  ======================
Worst drop, VDD and VSS  Sign-off, rec. 25    Sign-off, rec. 26  ``top_ir.py``, rec. 26
=======================  ===================  =================  ======================
Encoder                  4.30%, 5.44%         4.17%, 4.66%       0.48%, 0.47%
Slices (worst)           3.39%, 3.90%         3.26%, 2.82%       0.75%, 0.65%
Top cells (worst)        2.34%, 3.05%         1.27%, 2.56%       1.01%, 0.90%
Sensor's pins            0.634% (worse rail)  0.28%, 0.44%       0.27%, 0.42%
=======================  ===================  =================  ======================

On record 25's layout, ``top_ir.py`` gave 1.22% and 1.41% at the worst node, so the old grid met the
share with little margin, and the wider one leaves 0.5%. The sign-off's figure at the encoder moved
little with the grid, as it is set by the pins' own resistance. The row ``fbc_top:ir`` stays in
``signoff/pending`` with a reason that starts with ``tool:``, and ``make check-top-ir`` stands in for
it. Top cells at the south-east corner read 2.56% on VSS in the sign-off's analysis and 0.90% in
ours; the difference is the encoder's current that the sign-off draws at the east ends of its M6
pins, beside that corner.

Before this grid, experiments on record 25's layout showed where the drop lay. The grid was rebuilt
on a copy of the routed database and the drop analysis that the sign-off's ir check had written for
record 25 was run again on it (nothing of this is committed). An extra pair of M7 straps over the
middle of the encoder's pins took the encoder from 4.30% to 3.39% on VDD, and with the partitions'
pins in pieces the unchanged grid gave 0.55%: most of the reported drop lies in the pins.
