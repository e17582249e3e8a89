24: first whole sign-off runs, the frozen outline and the top's rule classes
============================================================================

Whole runs on the layout of record 22
-------------------------------------

Both partitions had their first whole sign-off run, every check included, on the CI build of commit
ae5175d (the layouts of record 22, RTL frozen at 7741b58, the collision checks armed by reset):
``signoff run signoff/fbc_slice.toml -j3 --record`` and the same for the encoder, side by side on a
machine shared with other runs. The slice took 3 hours 18 minutes and the encoder 3 hours,
most of it in the ``rtl`` and ``equiv`` proofs and the mutant and gate-level simulation builds.

.. code-block:: text

   PASS  gatesim      24 of 24 items passed, 11322 s
   PASS  drc          3 of 3 items passed, 11440 s
   PASS  mutants      2 of 2 items passed, 11858 s
   N/A   record       27 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS fbc_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

   PASS  gatesim      24 of 24 items passed, 10540 s
   PASS  drc          3 of 3 items passed, 10560 s
   SIGNOFF PASS fbc_enc: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Gate-level simulation passed all 24 items at both levels, from three random starts and from all
ones, so the collision checks armed by the reset marks hold on the netlists. These runs judged the
layouts of record 22. The layouts of this record changed after them, so the top's ``levels`` check
needs the partitions' whole runs on the new GDS (below).

Changes
-------

- The outline is frozen: die, partitions, sensor and strips are fixed figures in
  ``flow/common/geometry.tcl``, and the derivation stays in the plan. The encoder is 2.16 um lower
  (44.28 um) and starts at 63.22% under the plan's definition of starting utilization (cells without
  taps and end caps over the core less macros and halos, within one row of 63%); the slice starts at
  63.21%. The freed height widens the south strip to 12.96 um.
- Every functional partition input has a real minimum input delay (``doc/budgets.rst``), the chains
  are reordered by clock leaf on the built tree, and the delay cells are barred again before the
  functional repair (record 23).
- The encoder's register-file straps are 0.12 um pairs at 0.864 um, whose grid vias keep a 0.024 um
  M4 box. The top redraws the M4 boxes of its cache vias to their rows of cuts. The partitions'
  abstracts carry their own cuts within 0.1 um of each signal pin, open only the top layer of a
  supply pin, and write other nets' metal inside a pin's hole back as drawn.
- The top's M9 straps are its supply pins, so the hand-off abstract has them.
- Flat timing derates the partitions' register files by 10%, as their own constraints do, and
  gives the sensor's interface table. The router's own report is now judged at every level
  (``scripts/route_drc.py``).

Results
-------

``.ci/run`` ran on commit 0ccd8bd in a fresh clone with an empty HOME and passed (exit 0) in 44
minutes 12 seconds, beside three sign-off runs. Its three final DEFs equal line for line those of the
build that the sign-off runs below judged.

=================================  ======================  ======================
Figure                             Record 22               Record 24
=================================  ======================  ======================
Slice placed setup, tree hold      +0.9, -11.5 (placed)    +0.9, +8.2 ps
Encoder placed setup, tree hold    +49.0, -13.0 (placed)   -8.6, +15.0 ps
Top placed setup, tree hold        -26.2, -11.0 (placed)   +13.6, +8.5 ps
Slice routed setup, hold           +4.4, +8.5 ps           +19.1, +10.6 ps
Encoder routed setup, hold         +7.0, +13.0 ps          +55.8, +14.1 ps
Top routed setup, hold             +61.0, +4.4 ps          +63.6, +10.6 ps
Flat setup (SS), hold (SS, FF)     +21.3, +5.1, +3.8 ps    +19.7, +22.0, +8.6 ps
Clock insertion, skew (flat, SS)   402.2, 42.1 ps          419.3, 48.2 ps
Router violations (slice/enc/top)  not judged              0, 0, 12
Hold cells (slice/enc/top)         2,040, 4,376, 17,251    1,955, 2,098, 4,984
Cells routed (slice/enc/top)       39,874, 44,494, 91,820  39,822, 42,872, 78,055
Cells flat, SLVT share             295,810, 3.30%          280,215, 3.62%
Starting utilization (slice/enc)   62.2%, 60.8% (no taps)  63.21%, 63.22%
Mutants, control                   29 of 30, 19 of 20      29 of 30, 19 of 20
=================================  ======================  ======================

Placement is judged on setup alone now, and hold on the built tree (``doc/checks.rst``). The
encoder's placed setup is -8.6 ps on row 2's stall path, whose gates the placer set far apart at the
new height, within the 42 ps that placement may miss by and listed; routed it has +55.8 ps. Flat
timing now derates the partitions' register files by 10%, so its hold at SS is not comparable with
record 22's. Bench figures, coverage (100% of 2,888 lines and 1,145 branches) and the mutant draw
repeat record 22; the control draw's survivor and the other one are the two mutants that ``make
proofs`` shows to change no sampled value.

The sensor's interface in flat timing, functional mode (shift adds 2.5 ns to each slack):

============  ======  ======  ========  ========================================================
Pin           Check   Corner  Slack ps  Worst path
============  ======  ======  ========  ========================================================
``ts_cs_n``   setup   SS      1,617.2   ``u_cfg.u_ts_ctrl.ts_cs_n`` to the pin
``ts_cs_n``   hold    FF      2,574.1   the same
``ts_dout``   setup   SS      572.3     the pin to ``u_cfg.u_ts_ctrl.result[0]``
``ts_dout``   hold    FF      3,876.1   the pin to ``u_cfg.u_ts_ctrl.shift[0]``
============  ======  ======  ========  ========================================================

The top's rule classes
----------------------

The classes of record 21 were measured over the whole die of the top's GDS with a KLayout script of
the rules (not kept in the repository), on the CI layout of record 22 and on a top built with these
fixes alone (before the outline and budget changes above); M2.S.6 and M3.S.6 were measured in 3 um
bands along every partition edge:

==============================================  ==================  ==================
Class                                           Record 22 layout    With the fixes
==============================================  ==================  ==================
M4.W.3 (via M4 boxes of 0.096 um)               5,126 vias          0
V4.S.1-2-3 (top via beside a partition cut)     8 places            0
M2.S.6 at the slices' pin edge                  30                  1
M3.S.6, M4.S.2 at the slices' pin edge          6, 6                0, 0
Top via to partition cut under the LEF's 34 nm  119                 11
==============================================  ==================  ==================

- M4.W.3: on a 0.216 um strap, the grid's via generator gives the via's M4 box the whole overlap of
  strap and pin, which on the register files' and the caches' 0.096 um supply pins is an even
  multiple of M4's width. The slice escaped it because its 0.12 um straps reuse the core's via.
- V4.S: the top's router dropped vias onto partition pins 24 nm from the partition's own cuts, which
  the abstract did not carry.
- The pin-edge spacing: the M1 and M2 rails were pins too, so the pin cut opened holes along every
  rail at the edge, and the top's router saw cell metal beside them as free.
- The five routing markers of record 21 at the encoder's west edge are gone.

With the partitions' cuts in the abstracts, the top's router now sees the pairs it had placed under
the LEF's cut spacing, and reports 12 that it did not move (8 V3 at the slices' pin edge, 3 V3 at the
encoder's west edge, 1 V4 at its south edge), listed as ``route_drc_fbc_top``.

The top's sign-off subset on this layout (``--only layout,timing,goals -j3``), run beside the
partitions' whole runs:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 3994 s
   PASS  slack        48 of 48 items passed, 4007 s
   PASS  power        4 of 4 items passed, 4455 s
   PASS  ir           2 of 2 items passed, 4909 s
   PASS  macros       19 of 19 items passed, 5173 s
   OPEN  routing      5 of 7 items passed, 5456 s
         fail rules/Lef58CutSpacingTable/V3: 9 ... _023545_ at 188.739 154.668 um, _023878_ at 188.739 254.028 um ...
         fail rules/Lef58CutSpacingTable/V4: 1 ... _025267_ and _025505_ at 236.484 12.996 um

   PASS  clocks       16 of 16 items passed, 8097 s
   PASS  sdc          21 of 21 items passed, 8099 s
   ERROR goals        2 of 5 items passed, 0 s
         error bench_decode_gsps: this run measured no figure bench_decode_gsps; ...
   figures: die_area_um2=94114 ... power_mw=40.736 period_ns=0.833 setup_slack_ns=0.077369 hold_slack_ns=0.013389

Every check of the layout and timing groups passed but routing: setup +77.4 ps and hold +13.4 ps at
the top's own level, the clock checks that had not finished in record 21, and the die area of
94,114 um2 within its locked goal. The goals that failed are the bench's figures, which a run
without the bench cannot measure. The top's drop is 0.79% on VDD and 1.29% on VSS against its 1.5%
share, and at the sensor's pins 0.454% and 0.494% (``scripts/sensor_ir.py`` on that run's voltage
files).

The DRC deck on the top's GDS of this layout (``--only drc -j11``, 54 minutes, 195 of 972 windows)
leaves 3 markers at one place, on the encoder's south pin edge, against 143 in record 21:

.. code-block:: text

   OPEN  drc          3 of 5 items passed, 3265 s
         fail rule/M5.S.2: 2 of 'Min. vertical spacing between M5 : 40nm' at (267.18, 13.24) in fbc_top, (267.18, 13.23) in fbc_top
         fail rule/V4.S.1-2-3: 1 of 'Min. spacing between V4 : 33nm' at (267.18, 13.24) in fbc_top
         note: the deck ran on 195 of the die's 972 windows; --seed draws others

==================================  ===========  ===========
DRC class (top, 195 windows)        Record 21    Record 24
==================================  ===========  ===========
M4.W.3                              117          0
V4.S.1-2-3                          4            1
M2.S.6, M3.S.6, M4.S.2              15, 1, 6     0, 0, 0
M5.S.2                              0            2
==================================  ===========  ===========

The windows are the same draw in both runs. The one place left is a top via onto an encoder pin
0.28 um inside the encoder's south edge, beside the encoder's own cut and M5, of the same kind as the
routing check's markers.

Partition whole runs on this layout
-----------------------------------

Both partitions ran whole on this layout (``signoff run ... -j5 --record``), beside the top's runs
and the CI trial:

.. code-block:: text

   fbc_slice
   pass drop/VDD: 0.31986 % (at most 0.5), 2.24 mV at u_lb.g_bank[2].u_lb.u_mem (44.788, 72.24)
   PASS  gatesim      24 of 24 items passed, 6781 s
   SIGNOFF PASS fbc_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

   fbc_enc
   pass drop/VDD: 0.37643 % (at most 0.5), 2.63 mV at u_in_buf.g_read[0].u_memory.u_mem (24.052, 27.984)
   pass drop/VSS: 0.38543 % (at most 0.5), 2.7 mV at u_in_buf.g_read[0].u_memory.u_mem (24.052, 27.984)
   SIGNOFF PASS fbc_enc: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

=====================  ==================  ==================
Sign-off figure        Slice               Encoder
=====================  ==================  ==================
Setup, hold            +29.1, +10.5 ps     +59.5, +13.4 ps
Power (workload, TT)   73.3 mW             71.8 mW
IR drop VDD, VSS       0.320%, 0.305%      0.376%, 0.385%
Gate-level simulation  24 of 24            24 of 24
Run time               2 h 14 min          1 h 42 min
=====================  ==================  ==================

Both partitions are signed off on the GDS and RTL that the top of this record takes. The encoder's
drop rose from 0.254% to 0.38% with the narrower register-file straps, within its 0.5% share. Each
run wrote its 27 main figures to ``runs/signoff.csv`` (``--record``), which the ``record`` check of
later runs compares with.

Hand-off
--------

``make handoff`` on the same build wrote 38 files with their manifest, and its check timed the folder
alone against flat timing in both modes:

.. code-block:: text

   func slack setup slow                               19.71        19.71      -0.00
   func slack hold fast                                 8.55         8.55       0.00
   CHECK handoff_func PASS 12 figures, largest difference 0.00 ps (tolerance 1.0 ps)
   CHECK handoff_shift PASS 12 figures, largest difference 0.00 ps (tolerance 1.0 ps)

The top's LEF now has its supply pins on M9, where the bumps land, besides M1, M2 and M8. The manifest
names ``fbc_tsense`` as the cell that the analog GDS must fill, at (194.832, 106.272) um in R0.

What is left
------------

- The top has had no whole sign-off run. The partitions' PASS on the GDS that it takes is now there
  for its ``levels`` check; its own gate-level simulation, the rest of its function and logic groups
  and the DRC deck have to run in one whole run of several hours.
- The 10 cut-spacing markers of the routing check, the router's 12 and the deck's 3: the partitions'
  own cuts stand at the outer end of their pins, where the top's vias land. Keeping them back from the
  pins' outer ends in the partition flows is the next step.
- The encoder's placed setup, -8.6 ps, is listed; the slices' read data still carries about 1,000
  hold cells each (record 23).
- Not run on this layout: ``make signoff`` from a clean checkout and the release runs.
