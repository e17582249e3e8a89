28: keep-out along the partitions' row edges, and the top's routed hold ECO
==========================================================================

The M3 corner marker
--------------------

The DRC marker of the release run (M3.S.6 at (239.85, 12.94) um) lay between a top M3 wire and a
shape that belongs to the encoder but stands outside it. The encoder's lowest row puts its supply
rail on the south edge (y = 12.96 um), and the via stacks from that rail to the encoder's straps
reach past the edge. The top's wire ended with its VIA23 pad at y = 12.929 um, 31 nm below the edge
and so clear of the abstract, and 17 nm corner to corner from the encoder's VIA34 pad, which ends at
y = 12.943 um.

Measured on both partitions' GDS (release build), every shape past the die outline is of this kind
and lies on the south and north edges:

=========  ================  ================
Layer      Slice             Encoder
=========  ================  ================
M1, M2     9 nm              9 nm
M3         17 nm             17 nm
M4         12 nm             12 nm
M5         23 nm             23 nm
=========  ================  ================

On the west and east edges every partition shape stays at least 54 nm inside. The abstracts end at
the outline, so any top wire near a south or north edge could meet the same shapes. The top now
closes M1 to M5 over a strip of 60 nm outside both edges of every partition, leaving a gap of
0.1 um round each signal pin on that layer (``flow/fbc_top/edge_keepout.tcl``, after the grid). The
strip holds the largest reach plus the largest line-end spacing (31 nm), with the router's own
spacing from the strip on top. The flow log reads:

.. code-block:: text

   Routing keep-out along the partitions' row edges: 109 strips, 547 pin gaps

The placer's routability model sees the strips too, so the whole top came out differently from
placement on: placed setup +14.6 ps (+16.4 before), hold on the tree +10.7 ps (+12.6), 2,415 hold
cells at the tree stage and 1,986 at global routing (2,279 and 1,228 before).

Routed hold ECO
---------------

On the new routes one chain link missed hold after detailed routing. This is a scan input, timed
only in shift mode. The 13.4 ps that the hook after global routing printed as its worst hold are the
functional mode's figure, where ``scan_en`` is held at 0 and the scan inputs are not checked, so the
hook never repaired or reported this path, and the miss need not have come from detailed routing:

.. code-block:: text

   Startpoint: u_wr.ew_push$_DFF_P_
   Endpoint: u_xbar.g_slice[2].g_entry[3].beat[0]$_DFF_P_ (scan input)
   Corner: slow    clock network delay 355.8 launch, 437.1 capture    -7.5   slack (VIOLATED)
   Corner: fast    clock network delay 227.4 launch, 264.3 capture    -1.0   slack (VIOLATED)

A new stage after the slew ECO (``flow/common/eco_hold.tcl``, make target ``eco_hold-fbc_top``)
extracts the routed top, pads ends that miss 5 ps in the shift and the functional mode with the same
option as the top's other hold repairs, places the new cells with every other cell locked, and
reroutes only their nets. Sign-off read the top's hold 1.8 ps better than the routed extraction in
record 27, and flat timing 1.4 ps better; in this record sign-off read it 1.3 ps worse. A margin of
5 ps keeps each reading above zero. On this layout:

.. code-block:: text

   Routed, shift mode: worst slack min -7.5
   [INFO RSZ-0046] Found 1 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 1 hold buffers.
   New or resized cells: 1
   Nets rerouted: 2
   [INFO DRT-0199]   Number of violations = 0.
   After the ECO, func mode: worst slack min 8.7

A first version of the stage read the shift SDC without ``::clock_tree_built`` set, so the port
budgets were those of an ideal clock: it found 7,335 ends missing hold by up to 300 ps, put in 8,685
buffers, and global routing stopped on congestion (GRT-0232). The stage's own SDC reads now set it,
as the global-routing hook does.

Results
-------

Built on commit 55635d9 in a build folder whose partitions are byte-identical to those of the
release build; only the top was rebuilt. Whole sign-off of the top, ``signoff run
signoff/fbc_top.toml -j 13 --record`` (2 hours 16 minutes); the partitions' release runs stand for
the ``levels`` check.

.. code-block:: text

   PASS  slack        48 of 48 items passed, 1637 s
   PASS  routing      6 of 6 items passed, 2660 s
   PASS  lvs          7 of 7 items passed, 2735 s
   PASS  bench        16 of 16 items passed, 3535 s
   PASS  gatesim      24 of 24 items passed, 5195 s
   PASS  power        4 of 4 items passed, 5400 s
   PASS  coverage     8 of 8 items passed, 5422 s
   OPEN  ir           0 of 2 items passed, 5814 s
         fail drop/VDD: 4.1747 % (at most 1.5), 29.2 mV at u_enc (206.928, 34.99) [open: tool: ...]
         fail drop/VSS: 4.6646 % (at most 1.5), 32.7 mV at u_enc (206.928, 34.959) [open: tool: ...]
   PASS  mutants      2 of 2 items passed, 7096 s
   FAIL  drc          3 of 4 items passed, 7364 s
         fail pending/rule/M3.S.6: nothing fails under the pending row fbc_top:drc:rule/M3.S.6: remove the row
         note: the deck ran on 195 of the die's 972 windows; --seed draws others
   PASS  levels       2 of 2 items passed, 0 s
   N/A   record       28 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL fbc_top (not signed off): 27 passed; failed: drc; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

The deck found no marker outside the rules that stock blocks break too, and the only DRC failure is
the pending row itself, which is now removed. With it gone the top's verdict is SIGNOFF OPEN, with
the drop check's ``tool:`` row as the one open item. The deck draws the same 195 windows at the same
seed, the one with the old marker among them; the other four fifths of the die were not checked in
this run.

=================================  ======================  ======================
Figure                             Record 27 (release)     Record 28
=================================  ======================  ======================
Sign-off setup, hold (top)         +37.8, +6.9 ps          +49.1, +7.4 ps
Sign-off power (top)               407.0 mW                407.2 mW
Top routed setup, hold (flow)      +19.8, +5.1 ps          +46.2, +8.7 ps
Flat setup (SS), hold (SS, FF)     +12.3, +23.5, +6.5 ps   +12.3, +25.1, +8.4 ps
Flat shift setup (SS)              +3,081.9 ps             +3,097.8 ps
Clock insertion, skew (flat, SS)   430.9, 65.7 ps          443.9, 64.3 ps
Clock insertion, skew (flat, FF)   238.7, 41.8 ps          240.2, 34.3 ps
Top hold cells                     3,507                   4,402
Cells routed (top), flat           76,683, 279,585         77,433, 280,335
SLVT share                         3.25%                   2.93%
Top cell area, wire length         13,591 um2, 967,773 um  13,644 um2, 955,758 um
Drop, own analysis (VDD, VSS)      0.98%, 0.91%            0.96%, 0.93%
Drop at the sensor's pins          0.430%                  0.429%
Sensor interface, worst            581.9 ps                597.8 ps (``ts_dout`` setup, SS)
Router violations (top)            0                       0
DRC markers judged (top)           1 (M3.S.6)              0
=================================  ======================  ======================

The project's own checks on the same build:

.. code-block:: text

   CHECK flat_timing_func PASS setup slow 12.3 ps, hold slow 25.1 ps, hold fast 8.4 ps
   CHECK flat_timing_shift PASS setup slow 3097.8 ps, hold slow 25.1 ps, hold fast 8.4 ps
   CHECK clock_tree PASS insertion 443.9 ps, skew 64.3 ps at slow (fast 240.2, 34.3) over 66985 sinks
   CHECK vt_share PASS 2.93% SLVT of 280335 cells under fbc_top (limit 35%)
   CHECK scan_shift PASS 89 chains, longest 952 flops
   CHECK x_after_reset PASS 12 control outputs known in 863 samples
   CHECK slack_route_fbc_top PASS setup 46.2 ps, hold 8.7 ps
   CHECK route_drc_fbc_top PASS 0 violations
   CHECK floorplan_top PASS widest channel 10.8 um, sensor at 194.832 106.272, layers to M7, 25 chains up to 952 flops, 0 failures
   CHECK top_ir PASS worst drop VDD 0.96%, VSS 0.93%, limit 1.5%
   CHECK sensor_ir PASS 0.429% worst drop at u_tsense of 699.9 mV (limit 1%)

The drop check was tried again, as every ``tool:`` row is, and reads as in records 26 and 27.

Clean checkout and hand-off
---------------------------

A local CI trial (``.ci/run``, empty HOME and build folder) on commit 647304b passed in 3,900 s,
slowed by the sign-off runs beside it; its routed top equals this one (the hold ECO again put one
cell on the same link, hold +8.7 ps). ``make handoff`` on that build then wrote 37 files and timed
the folder alone against flat timing:

.. code-block:: text

   manifest: 37 files, commit 647304b (clean); fbc_tsense to be filled at (194.832, 106.272) um
   CHECK handoff_func PASS 12 figures, largest difference 0.00 ps (tolerance 1.0 ps)
   CHECK handoff_shift PASS 12 figures, largest difference 0.00 ps (tolerance 1.0 ps)

Not run
-------

- The deck on other windows of the new top (``--seed``).
- A sign-off run from a clean checkout; the partitions came from the release build, and their stage
  keys showed them up to date.
- The 895 further hold cells came with the new placement; their ends were not compared one by one
  with record 27's.
