25: partition cuts kept back from the pins, and the top's first whole sign-off run
==================================================================================

Change
------

The top's last markers (router 12, routing check 10, DRC deck 3 on 195 windows, record 24) were all
one kind: a top via on the outer end of a partition pin, 24 nm from the partition's own cut on the
same pin, under the 34 nm spacing of V3 and V4. The partition pins were 0.084 um long (0.096 um for
the clocks), too short to hold both cuts apart.

- Partition pins are now 0.27 um long and lie inside the die (``flow/fbc_slice/pins.tcl``,
  ``flow/fbc_enc/pins.tcl``).
- Before detailed routing, each partition gets cut obstructions on the layers next to its pins'
  layer, 0.15 um deep along every edge that carries pins (``flow/common/pin_cut_keepout.tcl``,
  ``PRE_DETAIL_ROUTE_TCL``): V3 and V4 along the slice's spine edge; V3 and V4 on the encoder's west
  edge, V4 and V5 on its south and north edges. The router's passes and the ECO keep them; the
  abstract is written without them (``flow/common/abstract.tcl``), and the final DEF drops them.
  The top's vias then have the outer 0.098 um of each pin, and the partition's the inner 0.102 um.

Flow results
------------

``.ci/run`` ran on commit fe6cb27 in a fresh clone with an empty HOME and passed (exit 0) in 44
minutes 7 seconds, beside the partitions' whole runs. Its three final DEFs equal byte for byte those
of the build that the sign-off runs below judged.

=================================  ======================  ======================
Figure                             Record 24               Record 25
=================================  ======================  ======================
Slice placed setup, tree hold      +0.9, +8.2 ps           +0.2, +8.3 ps
Encoder placed setup, tree hold    -8.6, +15.0 ps          +39.2, +13.8 ps
Top placed setup, tree hold        +13.6, +8.5 ps          +34.2, +9.6 ps
Slice routed setup, hold           +19.1, +10.6 ps         +12.2, +9.2 ps
Encoder routed setup, hold         +55.8, +14.1 ps         +68.9, +13.7 ps
Top routed setup, hold             +63.6, +10.6 ps         +17.1, +8.9 ps
Flat setup (SS), hold (SS, FF)     +19.7, +22.0, +8.6 ps   +12.3, +30.0, +6.5 ps
Clock insertion, skew (flat, SS)   419.3, 48.2 ps          419.9, 75.6 ps
Clock insertion, skew (flat, FF)   232.7, 32.0 ps          238.2, 51.4 ps
Router violations (slice/enc/top)  0, 0, 12                0, 0, 0
Hold cells (slice/enc/top)         1,955, 2,098, 4,984     1,907, 2,008, 8,919
Cells routed (slice/enc/top)       39,822, 42,872, 78,055  39,925, 43,202, 81,974
Cells flat, SLVT share             280,215, 3.62%          284,876, 2.96%
=================================  ======================  ======================

The encoder's placed setup, listed at -8.6 ps in record 24, is +39.2 ps on this placement, so that row
is gone with the router's top row. Bench figures, coverage and the top's mutant draw repeat record 24
(CI trial: 38.09, 38.40, 37.17 and 38.01 Gsample/s decode, 9.60 encode, hit to AR 6 cycles; mutants
29 of 30 and 19 of 20).

Two figures moved the wrong way, with every check still met:

- The top's hold cells rose from 4,984 to 8,919; its tree stage found 2,338 endpoints short of hold
  against 1,234, and global routing 1,943 against 661. Counted by the driver at the head of each
  chain (an odb script over both routed databases, not kept), the growth is on the partitions'
  outputs: the slices' ``ret_data`` from 182 to 2,551 cells and the encoder's ``wb_data`` from 1,047
  to 2,005; the top's own sources hold about the same (``u_xbar`` 332 to 344, ``u_wr`` 206 to 265).
  In the partitions' fast views the slice's clock tree path is 10.6 ps longer (minimum 120.1 to
  130.7 ps) and its ``ret_data`` arcs 11 ps later, and the encoder's minimum clock tree path is 6.8 ps
  shorter (111.2 to 104.4 ps); the slice's own insertion at SS rose 15.6 ps on its new placement
  (mean 229.1 to 244.7 ps). How the top's tree balanced against these views was not traced further,
  so the cause of the extra hold cells is open.
- Flat clock skew rose from 48.2 to 75.6 ps at SS (limit 120 ps), with the same change of the
  partitions' clock trees.

The sensor's interface in flat timing, functional mode:

============  ======  ======  ========  ========================================================
Pin           Check   Corner  Slack ps  Worst path
============  ======  ======  ========  ========================================================
``ts_cs_n``   setup   SS      1,640.3   ``u_cfg.u_ts_ctrl.ts_cs_n`` to the pin
``ts_cs_n``   hold    FF      2,571.8   the same
``ts_dout``   setup   SS      602.5     the pin to ``u_cfg.u_ts_ctrl.result[0]``
``ts_dout``   hold    FF      3,872.6   the pin to ``u_cfg.u_ts_ctrl.shift[0]``
============  ======  ======  ========  ========================================================

The top's routing check
-----------------------

On this layout, before the whole runs (``signoff run signoff/fbc_top.toml --only routing -j2``, 46
minutes), the technology LEF's rules hold everywhere: the one item that failed was the pending row
``fbc_top:routing``, under which nothing failed any more, so the row was removed.

.. code-block:: text

   FAIL  routing      6 of 7 items passed, 2781 s
         fail pending/*: nothing fails under the pending row fbc_top:routing: remove the row

Partition whole runs
--------------------

Both partitions ran whole on this layout, side by side (``signoff run signoff/fbc_slice.toml -j5
--record`` and the same for the encoder; 2 hours 6 minutes and 1 hour 48 minutes):

.. code-block:: text

   PASS  gatesim      24 of 24 items passed, 7223 s
   PASS  drc          3 of 3 items passed, 7244 s
   PASS  mutants      2 of 2 items passed, 7534 s
   SIGNOFF PASS fbc_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

   PASS  gatesim      24 of 24 items passed, 6257 s
   PASS  mutants      2 of 2 items passed, 6440 s
   SIGNOFF PASS fbc_enc: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

=====================  ==================  ==================
Sign-off figure        Slice               Encoder
=====================  ==================  ==================
Setup, hold            +16.8, +10.2 ps     +75.7, +12.8 ps
Power (workload, TT)   73.6 mW             72.0 mW
IR drop VDD, VSS       0.320%, 0.305%      0.376%, 0.385%
Gate-level simulation  24 of 24            24 of 24
Coverage (lines)       799 of 799          667 of 667
Mutants, control       26 of 30, 17 of 20  28 of 30, 19 of 20
=====================  ==================  ==================

``runs/signoff.csv`` holds both runs' figures (``--record``). The partition draws left mutants that
no bench check caught: 4 and 3 in the slice's draws, 2 and 1 in the encoder's (their lists are in
each run's ``mutants/mutants.csv``). Both draws pass their bars; the better tests for these
survivors are listed under what is left.

Hand-off
--------

``make handoff`` on the same build wrote 37 files and the manifest, and its check timed the folder
alone against flat timing in both modes: 12 figures each, largest difference 0.00 ps.

The top's first whole run
-------------------------

Once both partitions had passed, the top ran whole on the same build (``signoff run
signoff/fbc_top.toml -j14 --record``, 1 hour 34 minutes), with the pending list emptied of the rows
that its checks were expected to clear:

.. code-block:: text

   PASS  slack        48 of 48 items passed, 817 s
   PASS  lvs          7 of 7 items passed, 2034 s
   PASS  rtl          6 of 6 items passed, 2412 s
   PASS  bench        16 of 16 items passed, 3350 s
   PASS  coverage     8 of 8 items passed, 3524 s
   FAIL  gatesim      22 of 24 items passed, 3989 s
         fail final/test=reset_ring,...: fails from seed1, seed2, seed3, ones: BENCH FAIL at cycle 762: ring read of 01 came back with address c0
         fail final/test=ring,seed=12: fails from seed1, seed2, seed3, ones: BENCH FAIL at cycle 673: ring read of 00 came back with address c0
   PASS  power        4 of 4 items passed, 4183 s
   FAIL  ir           0 of 2 items passed, 4599 s
         fail drop/VDD: 4.3011 % (at most 1.5), 30.1 mV at u_enc (206.928, 34.99)
         fail drop/VSS: 5.4386 % (at most 1.5), 38.1 mV at u_enc (206.928, 34.959)
   PASS  mutants      2 of 2 items passed, 5295 s
   FAIL  drc          3 of 4 items passed, 5637 s
         fail rule/M2.S.6: 1 of 'Min. corner-to-corner spacing between two M2 : 20nm' at (271.61, 13.06) in fbc_top
   PASS  levels       2 of 2 items passed, 0 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF FAIL fbc_top (not signed off): 26 passed; failed: gatesim, ir, drc; not applicable: frozen, antenna, rebuilt, faults, record

Every other check passed: structure, crossings, equivalence with the synthesized netlist and with
the RTL, LVS (85,928 nets, no open or short), routing, electrical, clocks, the SDC and exception
checks, the bench and its goals, coverage (2,888 lines and 1,145 branches), mutants (29 of 30 and
19 of 20), and the ``levels`` check on the partitions' PASS. Setup +26.8 ps and hold +10.2 ps at the
top's own level; power 407.0 mW. The run wrote the top's figures to ``runs/signoff.csv``. The three
failures stand in ``signoff/pending`` with what is known of each:

- Gate-level simulation: the synthesized netlist passes all twelve runs, and the final netlist all
  but the two ring runs, from every start. Each frame read back over the ring comes one bit late
  (``a10000 810000`` read as ``d08000 408000``). A copy of the simulation with a probe on the
  ring's input registers shows ``u_cfg.sdi_q`` and ``u_cfg.ld_q`` taking ``ring_sdi`` and ``ring_ld``
  one ``ring_clk`` cycle later than in the RTL simulation, while the equivalence of the final netlist
  with the synthesized one passes. The cause is not found yet.
- IR drop: this is the first top run that counts the partitions' own power (each copy with its own
  run's figure), since the partitions' whole runs had finished before it; the run of record 24 went
  beside them and counted only the top's 40.7 mW, so its 0.79% and 1.29% were too low. With 407 mW
  the drop is 4.30% on VDD and 5.44% on VSS at the encoder, 3.1 to 3.3% at the slices, against the
  top's 1.5% share. The top's own cells stand at 0.2 to 0.5% beside the encoder and 2.3% at worst
  (the north-east corner), so the M8 and M9 straps (1.6 um at 12.96 um) and the encoder's M7 straps
  (0.544 um at 12.96 um) are too weak for the partitions' current. The plan's first remedy is wider
  M8 and M9 straps; the technology allows at most 2.0 um on M8, so the pitch has to close as well.
  The drop at the sensor's supply pins is 0.634% (``make check-sensor-ir`` on this run), within 1%.
- DRC deck: one M2 corner-to-corner marker at the encoder's south edge, on the same draw of 195
  windows; the M5 and V4 markers of record 24 at the encoder's pins are gone.

Ring runs on the final netlist
------------------------------

The sign-off's simulation of the final netlist was rebuilt by hand in a scratch folder, from its own
flattened netlist and command line, with probes on the ring's input register ``u_cfg.sdi_q``. At
the rising ``ring_clk`` edge 2.5 ns after the bench raised ``ring_sdi`` (at the falling edge), the
register's D input, an AND of ``ring_sdi`` and the ring reset, still read 0 while both of its inputs
read 1; it read 1 at the next falling edge, so the register took each bit one cycle late. The
synthesized netlist has the same gate and passes. A second build, with the bench's ring driver
writing ``ring_sdi`` and ``ring_ld`` by blocking instead of nonblocking assignments, failed the same
way. A gate whose output disagrees with its inputs at a sampled instant points at the simulation's
schedule rather than at the netlist, whose equivalence with the synthesized one passes; this is not
yet shown, and the row stays open without a 'tool:' reason.

A first try at the top's grid
-----------------------------

Three top builds with a stronger grid were made on the same partitions, outside the committed flow
(``flow/fbc_top/pdn.tcl`` changed by hand; the bump feed points written again by
``flow/fbc_top/bump_sources.tcl``):

- M8 and M9 at 2.0 um on a 6.48 um pitch, the encoder's M7 straps on 6.48 um: the router left 19
  violations, shorts and end-of-line markers among the top's wires at the encoder's south pins
  (x = 208.7) and V7 spacing at the encoder's north edge, and the ECO stopped on two shorts.
- The same with the encoder's M7 straps at 12.96 um: 9 router violations at the same pins.
- M8 at 2.0 um on 12.96 um and M9 at 2.0 um on 6.48 um (M8's widest strap is 2.0 um): routed to
  GDS with 3 M8 spacing markers between VDD and VSS straps at y = 62 um. Its ``--only power,ir``
  run (516 VDD and 508 VSS feed points, 407.1 mW) read:

  ==============================  ====================  ====================
  Node                            This record           Wider M8, denser M9
  ==============================  ====================  ====================
  Encoder VDD, VSS                4.30%, 5.44%          3.67%, 4.23%
  Slices VDD (worst, best)        3.3%, 3.0%            2.7%, 2.1%
  Worst top cell VDD, VSS         2.33%, 3.05%          1.33%, 2.05%
  ==============================  ====================  ====================

The mesh itself answers to wider and denser straps, but most of the drop at the partitions lies
between the top's M8 and the partitions' top layers, where the current enters through the via stacks
at the crossings of M8 with the slices' M5 straps and through the encoder's M7 straps. None of these
changes is committed: each needs the routing at the encoder's south pins and the M8 spacing settled
first, and the next step is more connections into the partitions rather than a wider mesh alone.

Since the runs
--------------

The partitions' surviving mutants got better tests or proofs after these runs (``doc/checks.rst``,
"Surviving mutants of the partitions"): slice 3 is killed by a new stimulus in the top's ``errors``
run, 25 and 90 and the encoder's 12 and 20 in the partitions' unit benches (run by hand; the
sign-off's count does not run them), 22, 29 and the first cycle of 108 are proved (``make proofs``,
with broken twins), and 103, 94 and the rest of 108 are argued. The top's bench passes on the RTL
with the new stimulus (``--only design,bench``: 14 and 16 items); the whole runs above used the
bench before it.

What is left
------------

- The top's three failures (``fbc_top:gatesim``, ``fbc_top:ir``, ``fbc_top:drc``), then a whole top
  run, then ``make signoff`` from a clean checkout and the release runs.
- The top's hold cells on the partitions' outputs (4,984 to 8,919), and the slices' read-data hold
  cells.
- The unit benches have no make target and are not in CI.
