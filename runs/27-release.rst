27: hold padding at the top, and release 1.0
=============================================

Hold padding
------------

The top's hold cells had grown from 4,984 (record 24) to 10,587 (record 26), and the paths timed in
record 26 held some 60 ps more than the margin. The flow's logs show where they came from:

======================================================  ===========================  ===========================
Hold repair (top, 14 ps margin)                         Record 26                    Record 27
======================================================  ===========================  ===========================
Tree stage, shift SDC                                   1,720 ends, 2,273 cells      1,720 ends, 2,257 cells
Tree stage, functional SDC                              19 ends, 32 cells            19 ends, 22 cells
Global routing, the stage's own repair                  2,058 ends, 6,871 cells      left out
Global routing, hook after it                           14 ends, 1,411 cells         1,817 ends, 1,228 cells
In all                                                  10,587                       3,507
======================================================  ===========================  ===========================

At global routing the repair found 2,058 ends under the margin, the worst at -12.7 ps, and put
6,871 cells on the die. The hook after it then found 14 ends that missed the margin by at most 3.3
ps, and put 1,411 more. The router's hold repair by default also pads the ends that meet the margin
narrowly, so most of these cells went onto paths that already met it. Every hold repair of the top now pads only the ends
that miss the margin (the option is in ``tools/tools.mk``), and the global routing stage's own
repair is left out, since the hook after it (``flow/common/post_global_route.tcl``) repairs the same
routes in both modes. The partitions' settings are unchanged.

Cells by kind
-------------

Counted from each level's final DEF by instance name, standard cells only (the release build):

=================================  ========  ========  ========  ===================
Kind                               Slice     Encoder   Top       Top, record 26
=================================  ========  ========  ========  ===================
Under the netlist's names          34,680    36,709    62,661    62,646
Clock tree                         502       948       1,380     1,380
Hold                               1,907     2,008     3,507     10,587
Repeaters and slew                 1,363     2,287     6,303     6,163
Port buffers                       876       649       1,797     1,795
Scan enable and scan out buffers   597       601       1,035     1,024
In all                             39,925    43,202    76,683    83,595
=================================  ========  ========  ========  ===================

The top's repeaters are on the long nets of the channels and of the strip below the encoder, which
are repaired with a quarter of each slew limit in hand (``SLEW_MARGIN``); its port buffers are one a
port. Of its hold cells, 2,257 come at the tree stage on chain links and the registers of input
ports, which need the delay. The flat design has 279,585 cells (286,497 in record 26).

Partitions
----------

The same padding happens in the partitions, on a smaller scale (slice 1,907 hold cells, encoder
2,008). A trial of the same settings there, not kept: the encoder came to 1,483 hold cells, routed
with no violation, at +39.0 ps setup and +13.2 ps hold (flow report); the slice's detailed routing
ended with 83 violations (41 end-of-line keep-outs and 15 shorts) where its current layout routes
clean. Its cause was not traced, so the partitions keep their settings for this release.

Flow results
------------

On the release build (commit 5eda2af, clean checkout); the partitions' layouts equal those of record
25 and 26 (their DEFs are byte-identical):

=================================  ======================  ======================
Figure                             Record 26               Record 27
=================================  ======================  ======================
Top placed setup, tree hold        +16.4, +13.6 ps         +16.4, +12.6 ps
Top routed setup, hold             +25.9, +11.8 ps         +19.8, +5.1 ps
Flat setup (SS), hold (SS, FF)     +12.3, +15.6, +9.6 ps   +12.3, +23.5, +6.5 ps
Clock insertion, skew (flat, SS)   431.6, 64.9 ps          430.9, 65.7 ps
Clock insertion, skew (flat, FF)   234.5, 36.2 ps          238.7, 41.8 ps
Router violations (slice/enc/top)  0, 0, 0                 0, 0, 0
Top hold cells                     10,587                  3,507
Cells routed (slice/enc/top)       39,925, 43,202, 83,595  39,925, 43,202, 76,683
Cells flat, SLVT share             286,497, 2.93%          279,585, 3.25%
Sensor interface, worst            582.6 ps                581.9 ps (``ts_dout`` setup, SS)
=================================  ======================  ======================

The top's worst routed hold is now a chain link, ``u_front.desc_raw[0]`` to the scan input of
``u_rd_ret.rd_data[12]`` through one delay cell, +5.1 ps at FF, where the capture clock arrives 41.5
ps after the launch clock. Both ends under 10 ps are scan inputs. Routed setup at the top fell by 6
ps, and the flat worst setup (+12.3 ps) did not move.

Release 1.0
-----------

On a clean clone of commit 5eda2af, with an empty HOME and an empty build folder:

.. code-block:: text

   make -k -j3 signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=6 SIGNOFF_JOBS.fbc_top=13
   make handoff

``--record`` is refused at a release ("CI and releases compare figures with the record"), so the
runs compared their figures with ``runs/signoff.csv`` as record 26's third whole run left it. The flow reached the top's GDS
in 12 minutes, the partitions' runs took 1 hour 44 minutes (encoder) and 2 hours 8 minutes (slice)
side by side, and the top's 1 hour 53 minutes.

.. code-block:: text

   PASS  gatesim      24 of 24 items passed, 7360 s
   PASS  mutants      2 of 2 items passed, 7677 s
   SIGNOFF PASS fbc_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

   PASS  gatesim      24 of 24 items passed, 6005 s
   PASS  mutants      2 of 2 items passed, 6238 s
   SIGNOFF PASS fbc_enc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

   FAIL  ir           0 of 2 items passed, 4971 s
         fail drop/VDD: 4.1747 % (at most 1.5), 29.2 mV at u_enc (206.928, 34.99) [open: tool: ...]
         fail drop/VSS: 4.664 % (at most 1.5), 32.6 mV at u_enc (206.928, 34.959) [open: tool: ...]
   PASS  mutants      2 of 2 items passed, 6121 s
   FAIL  drc          3 of 4 items passed, 6782 s
         fail rule/M3.S.6: 1 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (239.85, 12.94) in fbc_top; stock blocks have none
         note: the deck ran on 195 of the die's 972 windows; --seed draws others
   PASS  levels       2 of 2 items passed, 0 s
   FAIL  record       29 of 30 items passed, 0 s
         fail cell_area_um2: 13591, recorded as 14137 (within 283)
   SIGNOFF FAIL fbc_top (not signed off): 27 passed; failed: ir, drc, record; not applicable: frozen, antenna, rebuilt, faults

The partitions repeat record 25: slice setup +16.8 ps and hold +10.2 ps, encoder +75.7 ps and +12.8
ps, drop 0.320% and 0.385%, 73.6 and 72.0 mW. Their mutant draws catch 27 of 30 and 17 of 20 (slice)
and 28 of 30 and 19 of 20 (encoder), with the survivors listed in ``doc/checks.rst``. At the top: setup +37.8 ps at SS, hold +6.9 ps at FF,
407.0 mW, mutants 29 of 30 and 19 of 20 (the two proved survivors of earlier runs), bench 16 of 16
and gate-level simulation 24 of 24.

The DRC marker is new with this layout: a top M3 shape ends 13 to 35 nm below the encoder's south
edge (y = 12.96 um) at x = 239.85 um, corner to corner with the encoder's own M3 inside. The
abstracts close M1 to M3 over the partitions' dies (record 26), but the router keeps no corner
spacing to an obstruction's edge and the technology LEF has no such rule, so the same class as
record 26's M2 marker can recur wherever a partition has metal on its edge. It is not fixed in this
release; a keep-out of one spacing round the closed layers is the fix to try. The ``record`` failure
follows from the hold change (cell area 13,591 against 14,137 um2 recorded, 2% allowed), and a
release run may not record; ``signoff run signoff/fbc_top.toml --only placement --record`` on the same
build then renewed the figure in ``runs/signoff.csv``.

The static drop check was run again on the new top layout and reads as before, 4.1747% on VDD and
4.664% on VSS at the encoder. Our own analysis of the same layout and power, with the partitions' pins in pieces, gives 0.98%
on VDD and 0.91% on VSS (1.01% and 0.90% in record 26).

The project's own checks in the same ``make signoff``, and the CI checks run afterwards on the same
build (``make check-slack check-routed-slack check-route-drc check-floorplan``):

.. code-block:: text

   CHECK flat_timing_func PASS setup slow 12.3 ps, hold slow 23.5 ps, hold fast 6.5 ps
   CHECK flat_timing_shift PASS setup slow 3081.9 ps, hold slow 23.5 ps, hold fast 6.5 ps
   CHECK clock_tree PASS insertion 430.9 ps, skew 65.7 ps at slow (fast 238.7, 41.8) over 66985 sinks
   CHECK vt_share PASS 3.25% SLVT of 279585 cells under fbc_top (limit 35%)
   CHECK scan_shift PASS 89 chains, longest 952 flops
   CHECK x_after_reset PASS 12 control outputs known in 863 samples
   CHECK slack_route_fbc_top PASS setup 19.8 ps, hold 5.1 ps
   CHECK route_drc_fbc_top PASS 0 violations
   CHECK floorplan_top PASS widest channel 10.8 um, sensor at 194.832 106.272, layers to M7, 25 chains up to 952 flops, 0 failures
   CHECK top_ir PASS worst drop VDD 0.98%, VSS 0.91%, limit 1.5%
   CHECK sensor_ir PASS 0.430% worst drop at u_tsense of 699.9 mV (limit 1%)

The last two ran after the top's release run, on its power and drop files
(``make -o signoff-full-fbc_top check-top-ir check-sensor-ir``), since the top's failed run stops
make from reaching them.

Hand-off
--------

``make handoff`` wrote 37 files for the four levels with the manifest (``runs/27-handoff-manifest.tsv``,
copied from the folder's ``manifest.txt``, which ``scripts/handoff_manifest.py`` writes), and timed
the folder alone against flat timing:

.. code-block:: text

   manifest: 37 files, commit 5eda2af (clean); fbc_tsense to be filled at (194.832, 106.272) um
   CHECK handoff_func PASS 12 figures, largest difference 0.00 ps (tolerance 1.0 ps)
   CHECK handoff_shift PASS 12 figures, largest difference 0.00 ps (tolerance 1.0 ps)

After the release
-----------------

Commit be4c369 drives the bench's ``rst_n`` and ``ring_rst_n`` from a static process, as the ring
pins already were. The first form, a blocking copy, failed every ring run (the ring reset stayed
low); the nonblocking one passes the top's bench, 16 of 16 items with the same figures, and
gate-level simulation, 24 of 24 on the release layout (``signoff run --only bench`` and ``--only
gatesim``). After the release, ``signoff/pending`` also lists the DRC marker, and
``runs/signoff.csv`` holds the top's new cell area. No other sign-off input changed.

Not run
-------

- A CI trial of the release commit; CI runs on landing.
- A whole ``--record`` run on the new top layout, which a release refuses; only the placement
  check's figures were renewed.
