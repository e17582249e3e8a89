21: CI after the encoder's chain strips, the slew ECO and the top's physical fixes
==================================================================================

Commit c7e8115 brings five changes to the flow and one to the RTL's checks:

- The encoder's scan chains run out and back along strips of rows from its west edge, where its scan
  ports lie, so that no chain ends far from its ``scan_out`` pin (``SCAN_ORDER = strips``).
- A new stage between detailed routing and the last stage (``eco``) extracts the routed layout and
  repairs every net within a tenth of its slew limit, with the other cells locked and only the
  changed nets rerouted.
- The partitions' abstracts open each pin 0.05 um past both ends and 0.026 um beside it, and drop the
  stubs under 0.025 x 0.2 um that the cut leaves.
- The top's M5 to M8 via stacks take at most four rows of cuts.
- The register-file wrappers' collision checks are armed by their users' reset marks (checks only;
  the netlists do not change).

``.ci/run`` ran in a fresh clone with an empty HOME and passed (exit 0) in 42 minutes 5 seconds.

=================================  =================  =================
Figure                             Record 20          Record 21
=================================  =================  =================
Encoder placed setup, hold         -92.7, -8.2 ps     +49.0, -13.0 ps
Slice placed setup, hold           -1.2, -10.1 ps     -1.2, -10.1 ps
Top placed setup, hold             +6.7, -11.4 ps     -36.3, -9.7 ps
Encoder routed setup, hold         +40.9, +13.4 ps    +7.0, +13.0 ps
Slice routed setup, hold           +22.9, +9.1 ps     +22.9, +9.1 ps
Top routed setup, hold             +32.5, +11.3 ps    +29.7, +7.4 ps
Flat setup (SS), hold (SS, FF)     +22.9, +24.2, +6.8 +22.9, +7.7, +6.8
Clock insertion, skew (flat, SS)   403.8, 38.9 ps     443.3, 61.9 ps
Cells routed (slice, enc, top)     40,069, 45,417,    40,069, 44,494,
                                   97,028             93,885
Cells flat, SLVT share             302,721, 3.04%     298,655, 3.28%
Mutants, control                   28 of 30, 20/20    29 of 30, 19/20
=================================  =================  =================

The slice repeated record 20 exactly. The encoder's worst routed path is now an input port's
(``in_tile[11]`` to ``port_tile[11]``), whose register is clocked 40 ps before the mean arrival that
the port budget counts from. The top's worst placed paths are the read arbiter's queue pointers
(``u_rd_arb.rq_wp``), within the 42 ps that placement may miss by, and met after routing. The ECO
stage added two buffers and rerouted three nets at the top and changed nothing in the partitions.

Bench, coverage (100% of lines and branches), scan shift through the 89 chains, the four-state
check, equivalence of every level and both modes of flat timing passed. The new cache test catches
the mutant on the valid bit of way 1. The draw of mutants follows the RTL, and the new check lines
changed it: ``u_wr.aw_load`` stuck at 1 in the plan memory's write enable (``fbc_wr.sv:735``)
survives in the control group and is not yet answered, and the encoder's inverted gate clock
(``fbc_clk_gate.sv:9``) still survives. It loads a value half a cycle early where no register reads
it.

Sign-off on the layouts before this commit
------------------------------------------

The flow changes were first judged on a copy of record 20's build with the ECO stage, the pin cuts
and the grid change applied (the encoder's strips not yet), by ``--only`` runs:

===================================================  ==========================================
Layout                                               Result
===================================================  ==========================================
record 20                                            electrical 2 pins over 0.32 ns; routing
                                                     121 Lef58EolKeepOut (65 M4, 56 M5)
pins cut 0.026 um beside, grid in 4 rows of cuts     electrical pass; routing 12 on M4; drc
                                                     M4.W.3 117, V4.S.1-2-3 2, M2.S.6 1, no
                                                     M6.W.2 (195 of 972 windows)
same, pins cut 0.036 um beside                       routing 12 on M4, each moved by 0.005 um
same, 0.026 um, stubs under 0.1 um dropped           routing 4 on M4
===================================================  ==========================================

The 12 markers followed the edge of the cut, not the wire's keep-out: the cut left stubs of the
pins' own wires, 0.023 um wide, whose ends faced the top's wires. Commit c7e8115 drops stubs up to
0.2 um long. Record 18's layout had 876 M6.W.2 markers: each M5 to M8 stack spanned the 1.536 um of
the M8 strap on M6. With four rows of cuts no M6 shape of the top's grid is over 0.544 um.

The DRC markers left are traced but not fixed:

- M4.W.3 lies on the encoder's own vias onto its register files' supply pins. The kit's pins are
  0.096 um high, an even multiple of M4's width, and the grid's vias take that height. The
  encoder's own deck run (36 of 150 windows) passed, with no window on a register file.
- V4.S.1-2-3: the top's via onto an encoder M5 pin stands 24 nm from the encoder's own via inside
  the pin, which the abstract does not carry.
- M2.S.6: one corner-to-corner marker at (225.56, 243.59), at slice 3's west edge.

Sign-off on this record's layout
--------------------------------

``--only`` runs of the sign-off command on this record's GDS:

.. code-block:: text

   fbc_top  FAIL  electrical   13 of 14 items passed (the pending row is no longer needed)
            PASS  slack        48 of 48 items passed
            OPEN  routing      5 of 8 items passed
                    fail rules/Lef58EolKeepOut/M5: 3 ... inst:u_enc and net4295 at 59.664 31.615 um
                    fail rules/Lef58SpacingEndOfLine/M5: 1 ... at 59.676 31.615 um
                    fail rules/Metal_Spacing/M5: 1 ... at 59.676 31.615 um
            OPEN  drc          3 of 8 items passed (195 of 972 windows)
                    fail rule/M2.S.6: 15 at (188.74, 152.88), (188.74, 150.45) ...
                    fail rule/M3.S.6: 1 at (188.74, 244.45)
                    fail rule/M4.S.2: 6 at (188.60, 149.00), (188.63, 149.00), (188.72, 84.68) ...
                    fail rule/M4.W.3: 117 at (118.30, 51.36) ...
                    fail rule/V4.S.1-2-3: 4 at (228.11, 10.84), (226.72, 10.84) ...
   (the top's clocks check was still running when this record was written)
   fbc_enc  PARTIAL: 21 checks pass (logic, timing, layout, decks; frozen and antenna not
            applicable); setup +9.8 ps, hold +12.6 ps, power 71.6 mW, IR drop 0.254%,
            drc on 36 of 150 windows

The 121 keep-out markers at the partitions' pins are gone. The five left sit where one top wire on
M5 ends beside the encoder's west edge, against the abstract's M5 obstruction. No M6.W.2 marker is
left, but the deck finds new ones along the slices' pin edge (x = 188.7): M4 spacing at the pins,
and M2 and M3 corner spacing. Dropping the stubs opened space that is the slices' own metal, and
the top's wires came too near it there; the M2 and M3 markers are not yet traced. The cut and the
stubs need a second look before the next layout.

Gate-level simulation
---------------------

The sign-off's ``gatesim`` on the encoder (``--only gatesim``, 67 minutes) failed all 24 items from
the all-ones start: the ring's read-write collision check fired at the first edge, before any reset,
because the wrapper's check had no reset. The checks are now armed by the reset marks; ``gatesim``
has not been run again.

Not run
-------

The partitions' whole runs, and hence the top's ``levels`` check, and the top's LVS, IR and power
on this layout.
