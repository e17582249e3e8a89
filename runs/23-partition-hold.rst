23: minimum input budgets and chains by clock leaf
==================================================

The slice's routed setup fell from +22.9 to +4.4 ps in record 22, on the port path from ``rd_valid``
to ``u_ring.rd_err_q``. That path carried five hold cells, 137 ps at the slow corner, two of them in
front of the input buffer and three on the segment that ``rd_err`` shares after the AO32 that merges
the two ports:

.. code-block:: text

   500.0  756.9 v input external delay
    19.3  778.9 v hold5364/Y (BUFx3_ASAP7_75t_SL)
    15.6  794.4 v hold4220/Y (BUFx6f_ASAP7_75t_SL)
    18.8  813.2 v input542/Y (BUFx6f_ASAP7_75t_SL)
   ...
    21.2  928.3 v hold4217/Y (BUFx2_ASAP7_75t_SL)
    39.3  967.6 v hold5525/Y (BUFx4_ASAP7_75t_R)
    42.5 1010.1 v hold5526/Y (BUFx4_ASAP7_75t_R)
           4.4   slack (MET)

Every input of the slice had a minimum input delay of 0, so the hold repair padded each port path,
and the paths from a port that setup needs are the ones that carry only the 308 ps left by the top's
500 ps. The repair on the global routes found ``u_ring.rd_err_q`` 14.7 ps short and put three cells
after the AO32, on the ``rd_valid`` path as well. On the routed layout the same endpoint holds with
58.6 ps. The straps and the wider column of record 22 moved the pocket's placement, which decided
where the repair put its cells, but the padding itself came from the zero budget.

The top launches every functional input of a partition from a register beside its end of the wire.
``scripts/port_arrivals.tcl`` on the routed top of 80979d0 gave the earliest arrival at the fast
corner, against the partition's own mean clock arrival, at every input of all four slices and of the
encoder, and again on the top rebuilt in this run (``doc/budgets.rst``). The smallest slice figure is
27.5 ps on the CI top (``u_slice3/rd_data[271]``) and 20.2 ps on the rebuilt one
(``u_slice1/rd_data[204]``), where the top clocked its read-return registers 27.4 ps ahead of the
slices' mean instead of 19.9 ps. Each input group now counts on about three quarters of its smallest
figure: 15 ps on ``rd_data``, 20 ps on ``rd_valid``, ``rd_err``, ``rst_n`` and ``ret_credit``, 30 ps
on ``rd_addr``, 40 ps on ``desc_*``, and in the encoder 60 ps on ``in_*`` and 20 ps on ``rst_n`` and
``wb_credit``. The SDC of both modes and the ports of the sign-off configurations carry the same
figures.

The slice was built once for each step, on the same synthesis:

==============================================  ===========  ==========  ==========  ===========
Slice                                           Setup (ps)   Hold (ps)   Hold cells  Cells
==============================================  ===========  ==========  ==========  ===========
``-min 0`` everywhere (CI of record 22)         +4.4         +8.5        2,040       39,880
20 ps on ``rd_*``                               +9.2         +6.0        2,121       39,946
20 ps on every functional input                 +12.4        +9.7        1,833       39,691
and the chains by clock leaf                    +13.5        +9.6        1,616       39,503
and no delay cells in the functional repair     +24.6        +9.4        1,437       39,237
15 ps on every functional input instead         +5.0         +9.6        1,827       39,609
per-group budgets (this run)                    +19.1        +10.6       1,955       39,828
==============================================  ===========  ==========  ==========  ===========

With 20 ps on ``rd_*`` alone, ``rd_valid`` to ``u_ring.rd_err_q`` went to +65.8 ps with one hold
cell, and the worst path became ``desc_valid`` to ``desc_entry_q[0]`` (+9.2 ps) behind two hold cells
of its own zero budget. With every input at 20 ps the worst routed path is the reconstruction loop
inside a row decoder. A single 15 ps figure put the hold cells back on the ``desc_*`` paths (+5.0 ps
at ``desc_tag_q[1]``), which is why each group has its own figure.

Hold cells by kind
------------------

The chains were stitched by location before the tree existed. We counted the links whose two flops
hang on one leaf net of the tree, and the hold cells on each kind of link:

=========  =================  ===================  ======================
Level      Links on one leaf  Hold cells on them   Hold cells on the rest
=========  =================  ===================  ======================
slice      5,185 of 8,153     6                    785
encoder    6,259 of 11,404    28                   3,342
top        8,616 of 23,171    81                   13,572
=========  =================  ===================  ======================

A link between leaves sees the spread between the early and the late clock from the point where the
two branches part, which at the top was 18.7 ps on a link 1.6 um long (CRPR gave back only 6 ps),
and that takes one or two delay cells. The clock tree stage now takes each chain's flops leaf by leaf
(``flow/common/post_cts.tcl``), keeping its ends and length, so that the chain lists stay valid:
7,627 of 8,153 slice links, 10,156 of 11,404 encoder links and 21,569 of 23,171 top links now join
flops of one leaf. The floorplan check traced all 16 encoder chains and all 25 top chains, and the
scan shift simulation passed on the routed encoder (16 chains, longest 714).

The clock tree stage lets the hold repair use the kit's delay cells (``HB*xp67``), and they stayed
allowed through the functional repair that follows, whose sizing took them for small buffers: it
made delay cells of 281 of the slice's 544 input buffers, on paths that the hold repair had just
padded. On the routed slice with the chains by leaf, the worst hold path through each of its 1,616
hold cells still had 5 ps or more over the 8 ps margin, and 1,440 of them had 20 to 45 ps. The delay
cells are now barred again before the functional repair. The slice's tree stage then put in 1,042
hold cells instead of 926, but the repair on the global routes added 395 instead of 692, and the
input buffers stayed buffers.

Inserted cells by level and kind, before (CI build of 80979d0, the layouts of record 22) and after
(this run), counted by instance name in the routed DEF. Physical cells (taps, fill, decaps) are left
out. Clock tree counts ``clkbuf``, ``clkload`` and the macro clock buffers, repeaters are ``rebuffer``,
``split``, ``load_slew`` and ``wire`` cells, port buffers ``input`` and ``output``, scan buffers the
enable tree and the ``scan_out`` buffers. Input buffers that sizing turned into delay cells count as
port buffers.

=========  ===========  =======  =======  =======  =========  =====  ======  =======
Level      Build        Synth.   Design   Clock    Hold       Rep.   Ports   Scan
=========  ===========  =======  =======  =======  =========  =====  ======  =======
slice      before       34,254   34,736   346      2,040      1,284  877     597
slice      after        34,254   34,736   346      1,955      1,318  876     597
encoder    before       36,397   36,670   521      4,376      1,683  649     601
encoder    after        36,397   36,752   521      1,117      1,807  649     601
top        before       62,662   62,691   1,466    17,251     7,427  1,798   1,195
top        after        62,662   62,643   1,224    3,345      8,028  1,792   1,089
=========  ===========  =======  =======  =======  =========  =====  ======  =======

Totals: slice 39,880 to 39,828, encoder 44,500 to 41,447, top 91,828 to 78,121. The top's "after" is the top built on the partitions of the fourth slice step in the table above (20 ps budgets, chains by leaf, delay cells still allowed); see below.

The large groups and their causes:

- Top hold cells (17,251): 13,572 on chain links between flops of two clock leaves, 81 on links
  within one leaf, and the rest on data pins: 1,285 behind ``axi_rdata``, whose minimum input delay
  of 0 is the SoC's side of the AXI budget and stays, 581 behind the slices' ``ret_data``, 256
  behind ``rec_data`` and 225 behind the encoder's ``wb_data``. The chain order took the chain links down to
  1,102, and 3,345 hold cells remain.
- Top repeaters (7,476 at placement): about 1,800 on the partitions' return wires into the
  crossbar's registers (``ret_data`` of the four slices, ``wb_data`` of the encoder) and about 4,300
  inside the top's own logic. They come with the floorplan's long wires and were not changed.
- Encoder hold cells (4,376): 3,342 on chain links between leaves and 377 behind ``in_*``. Both are
  gone to 1,117.
- Slice hold cells (2,040): 785 on chain links between leaves, 547 behind ``rd_data`` and about 600
  in front of the register files' write pins. The chains now carry 143. Behind ``rd_data`` there are
  now 1,055: each beat register needs its data about 37 ps after the reference register's early
  clock (its own late clock is 13 ps later, then 10 ps of uncertainty, 6 ps of hold time and the 8 ps
  margin), and the top guarantees only 15 ps of that. Before, the sizing of the functional repair
  had also turned 540 input buffers into delay cells, which counted as port buffers.
- The pocket east of the bitstream buffer's register files (x 106.0 to 129.2 um, y 2.2 to 35.8 um):
  cell area over the box, macros' halos included, was 75.7% after placement, 82.7% at the tree and
  83.4% routed, with 664 hold cells; it is now 74.4% at the tree and 79.1% routed, with 1,039 hold
  cells, most of them on ``rd_data``.

Routed slack (functional SDC, extracted, setup at the slow corner, hold at the fast one), and flat
timing of the three levels (``scripts/flat_timing.tcl``):

=============  ================  ================
Level          Before            After
=============  ================  ================
slice          +4.4, +8.5        +19.1, +10.6
encoder        +7.0, +13.0       +92.7, +13.7
top            +61.0, +4.4       +20.4, +12.2
flat, func     +21.3, +3.8       +19.6, +9.6
flat, shift    not in record 22  +3,081.2, +9.6
=============  ================  ================

Checks
------

``make selftest-slack`` passes its ten cases, among them a placed report with negative hold that
placement now passes and the tree stage fails. Placement is judged on setup alone (slice +0.9,
encoder +49.0, top -10.4 ps), hold at the tree (slice +8.2, encoder +15.0, top +13.9 ps) and both
on the routed layouts. The floorplan check traced every chain of the routed encoder and of a top
reordered on the tree, and the scan shift simulation passed on the routed encoder.

The top and the flat figures come from the top built on the partitions of the fourth slice step and
the encoder with its budgets and chains by leaf, before the delay cells were barred: the top's worst
routed path is now ``axi_rdata[193]`` to ``u_rd_ret.pin_data[193]`` (+20.4 ps) behind four hold cells
of the AXI inputs' zero minimum. The top built on the final partition views reached the global route
(placed setup -10.4 ps, hold at the tree +13.9 ps, 77,011 cells after the global route), but its
detailed route had 3,151 violations left in its fifth iteration after 20 minutes on the loaded machine
and was stopped, so it has no routed or flat figure. On the earlier top the earliest slice inputs
still meet the final budgets (``rd_data`` 20.2 against 15 ps).

The sign-off's ``sdc`` check passed on the final slice (20 of 20 items, ``--only sdc``), so the
slice's SDC and its configuration agree on the new budgets.

What is left
------------

- The read data still carries about 1,000 hold cells in each slice, four times over in the flat
  design. Each beat register needs its data about 37 ps after the reference clock in the slice's own
  timing, and the top gives 20 to 27 ps. The top could give the rest once, before its read data fans
  out to the four slices, with a larger budget that its own hold repair then meets against the
  slices' hold arcs.
- The repair on the global routes still adds 400 to 700 hold cells a partition, most of them beside
  the beat registers, and leaves most hold cells 20 ps or more over the margin.
- The top's functional repair at the tree removed 303 of its 1,195 scan-enable buffers, which the
  functional SDC sees as constant. The shift-mode repair on the global routes rebuffers that tree, but
  the electrical check has not been run on this layout.
- Not run: the top's route on the final partition views and flat timing on it, the encoder's
  ``sdc`` check, the other sign-off checks, CI, and the top's DRC and routing checks.
