Project checks
==============

The sign-off command judges each level on its own. A few targets of the specification lie across the
levels or outside what it measures, so we check them with short scripts of our own in ``scripts/``:
timing and the clock tree through both levels, the floorplan rules that CI holds the placed layout to,
the SLVT share, the drop at the sensor's supply pins, the top's drop with the partitions' current
along their pins, three simulations and the unit benches. Each script takes its inputs as arguments,
prints a ``FAIL`` line for every violation, and ends with one line ``CHECK name PASS|FAIL figure``.
It exits non-zero on a violation and also when it cannot judge: a missing or unreadable file, an
unparsed line, a missing report section or no objects found.

``make check-scripts-selftest`` (``tests/checks.mk``) runs every script on the cases in
``tests/cases/``. Each bad case must fail with its named message, and each good case must pass.

The make targets run each check through ``scripts/listed.sh KEY``, so that a measured failure
stands only where ``signoff/pending`` has the row ``KEY``, as for the sign-off's own items. A check
that printed no verdict, or one that could not run, fails whatever the list says, and a row whose
check passes must be removed. Its self-test cases are ``tests/cases/listed/``.

Hold is judged from the clock tree on. At placement the clocks are ideal and hold repair has not
run, so a placed hold figure says nothing about the layout: ``make check-slack-LEVEL`` judges setup on
the placed database and hold on the database after the tree and its hold repair (``4_cts``, wires
estimated from the placement), and ``make check-routed-slack-LEVEL`` judges both on the extracted
routed layout.

Checks
------

.. list-table::
   :header-rows: 1
   :widths: 18 34 20 28

   * - Script
     - Checks
     - Limit
     - Seen to fail on
   * - ``check_floorplan.tcl``
     - Placed DEF of one level with the flow's settings: starting utilization from the floorplan
       stage, channels between stacked and side-by-side partitions, sensor position and keep-out, pin edges, the
       slice's pins kept off the span facing the sensor, macro orientations, die aspect, the highest
       routing layer in ``config.mk`` and in any routed signal wire, and every scan chain traced
       through the netlist from ``scan_in`` to ``scan_out``
     - 63% utilization within one row of the core, 12 um channels, sensor corner at 0.55 W and 0.40 H within one site, no cell
       within 6 um, 4:3 within 1%, M5, M6 and M7, chains of at most 1,000 flops in one clock
       domain
     - One fault each in copies of a small slice and top written by
       ``tests/cases/floorplan/cases.tcl``, for example a flop 6 um from the sensor (``1 instances
       within 6 um of the sensor``), a 14 um channel, a 38 um spine, a chain with one flop on ``ring_clk`` and a
       broken chain, and a slice under 63% by more than one row (19 bad cases)
   * - ``check_slack.py``
     - Worst slack of one level from the flow's timing report, against the rows of
       ``signoff/pending``: setup at placement, hold on the built clock tree, both on the routed
       layout (``--checks``)
     - No negative slack unless the pending list has the row ``slack_place_LEVEL``,
       ``slack_cts_LEVEL`` or ``slack_route_LEVEL``, and no such row once the slack is met
     - A negative report without a row, a report cut short before its hold line, a met report
       whose row is still listed, a placed report with negative hold judged on the tree, a tree
       report without a hold line and an unknown check (``tests/cases/slack/``)
   * - ``route_drc.py``
     - The router's violation report after its last pass on one level: the last ECO's where one
       rerouted nets (the top's hold ECO, then the slew ECO), else detailed routing's
     - No violation unless the pending list has the row ``route_drc_LEVEL``
     - A report with a cut spacing and a short, a report with an unparsed line, and a missing report
       (``tests/cases/route_drc/``)
   * - ``flat_timing.tcl``
     - Setup at the slow corner and hold at the slow and fast corners of one mode, on the linked
       netlists of all levels with each partition's parasitics read under its instance
     - No negative slack
     - ``slice_slow_path.spef`` with 3 pF on one data net inside a slice (setup WNS -22,791 ps), and
       a missing partition SPEF
   * - ``flat_timing.tcl -sensor``
     - Every path to and from the pins of ``u_tsense`` in the same session: the worst path of each
       pin and check with its slack, and the ring clock's falling edge at ``ts_clk``
     - No negative slack, and no sensor pin without a timed path
     - ``sensor_slow_select.spef`` with a slow chip-select net, and a sensor instance name that
       does not exist
   * - ``flat_timing.tcl -memory``
     - In the same session, the worst setup and hold slack at both corners of the paths that start
       and that end at the instances of each memory named, printed as estimates, since the memory
       views are typical ones
     - No memory named without an instance, and none without a timed path each way
     - The case's register file, whose data pins are unconnected, and a memory that the case does
       not hold
   * - ``check_handoff.tcl``
     - The hand-off folder read alone into a fresh timing session with the kit's cell views: the
       top's netlist linked with the partitions' netlists and SPEF, under the hand-off SDC of one
       mode, timed at the slow and fast corners and compared figure by figure with flat timing of
       the same build
     - Every file of the manifest present, and each slack and sensor figure within 1 ps of flat timing
     - A hand-off folder without a partition's fast SPEF, and flat figures with one hold slack
       moved to 99 ps
   * - ``clock_tree.tcl``
     - Insertion delay from ``clk`` to every flip-flop and SRAM clock pin through both levels, and
       the spread between the earliest and the latest, without the derates
     - 650 ps and 120 ps at the slow corner, fast reported
     - ``slice_slow_clock.spef`` with 600 fF on a slice's clock net (1,148 ps, skew 1,041 ps)
   * - ``vt_share.py``
     - Share of ``_SL`` cells in each level's netlist and in the flattened design, tap, fill and
       decap cells left out
     - 35% of cells
     - ``slvt_heavy_slice.v`` (75.00% in the slice), and a top whose slice netlist is missing
   * - ``sensor_ir.py``
     - Static drop at the sensor's ``VDD`` and ``VSS`` nodes in the sign-off run's voltage files, in
       mV and in percent of the supply in the power file
     - 1% of the supply
     - ``high_drop_VDD.voltage.csv`` (9.90 mV, 1.414% of 700 mV), and a ground file without sensor
       nodes
   * - ``top_ir.py``
     - Static drop over the top's routed layout at the sign-off run's instance power, each partition
       at its own run's power and the SRAMs and sensor with their added shares, fed at the sign-off
       configuration's bump points, with each partition's supply pins written as pieces of at most
       2.16 um. It stood in for the sign-off's ``ir`` check at the top while that check took a
       partition's current at the centres of its pin shapes, before version 1.6d of the command
     - 1.5% of the supply (``ir_drop_pct``)
     - ``high`` (12.00 mV, 1.71% at ``u_slice0``), a missing voltage file, and a partition with no
       instance in the power file
   * - ``scan_shift.sh``
     - Simulation of a stitched netlist with the cell models: 64 random bits per chain shifted in
       with ``scan_en`` high, all chains at once, must come out on ``scan_out`` after exactly the
       chain's listed length, all true or all inverted
     - Every chain of the chain lists, every scan port
     - ``broken_chain.v`` (a scan input tied to a functional net), and a chain list one flop longer
       than the netlist
   * - ``x_after_reset.sh``
     - Four-state simulation of ``fbc_top`` with idle, driven inputs: no control output is X or Z
       from the last 16 cycles of reset on, through the copy after reset, a ring write of ``CTRL``
       and the copy that follows. The readys must rise, so the copy is seen
     - No unknown ``*_valid``, ``*_ready``, ``mc_ret_err``, ``axi_wlast`` or ``ring_sdo``
     - ``valid_x_top.sv``, a stand-in of the top whose ``mc_ret_valid`` has no reset
   * - ``ring_drive.sh``
     - The bench's ring driver (``tb/fbc_tb_ring.sv``) in the sign-off's simulator with its
       options, called from a class method as the runs call it, against a copy of the routed top's
       ring inputs: ``u_cfg.sdi_q`` and ``u_cfg.ld_q`` behind their AND with the ring reset and
       their scan multiplexers. Three transfers must reach the registers at the rising edge after
       each bit is driven
     - Every frame bit and the load at their own edge
     - ``pins_from_tasks.sv``, the driver that wrote the pins from its tasks (no ``ld_q`` at the
       load's edge, and the next two frames read as the ones before them)
   * - ``unit_bench.sh``
     - One unit bench from its file list: the simulation's exit status and the bench's last summary
       line
     - Status 0 within the time limit, and ``BENCH PASS`` or a count of at least one part passed and
       none failed
     - The slice's bench on mutants 25 and 90 and the encoder's on 12 and 20, each in a copy of the
       RTL written by ``tests/cases/unit/mutants.sh``, a bench without a pass line, a bench that does
       not compile and one that never ends (5 s limit)

Unit benches
------------

The unit benches in ``tests/unit/`` test one block or partition each, from their own file lists
(``NAME.f``, paths from the repository's root), with the kit's cell file for the clock gate, whose
model runs in the simulator as it is. ``make unit`` runs all six one after another through
``scripts/unit_bench.sh``, and CI runs it. ``make unit-NAME`` runs one. Every bench gets seed 1
(``UNIT_SEED``), which the simulator takes and ``enc_tb`` and ``enc_row_tb`` also read as ``+seed``,
four threads and a limit of 300 s. An error, a failed assertion, a compile error, a time-out or a
missing pass line fails the bench, whatever else it printed, and a failure stands only where
``signoff/pending`` lists the row ``unit_NAME``.

.. list-table::
   :header-rows: 1

   * - Bench
     - Tests
     - Pass line
     - Wall time
   * - ``cfg_tb``
     - Configuration ring, copy to the main side and sensor controller, with the sensor's model
     - ``BENCH PASS``
     - 1.1 s
   * - ``enc_tb``
     - Encoder partition: 288 tiles in 14 phases and a reset, write beats decoded, input rate
     - ``15 passed, 0 failed``
     - 1.3 s
   * - ``enc_row_tb``
     - Row encoders against the reference coder
     - ``1 passed, 0 failed``
     - 0.4 s
   * - ``front_tb``
     - Front end, length-table cache, read arbiter, read fan-out and return crossbar
     - ``front_tb: 1 passed, 0 failed``
     - 5.3 s
   * - ``slice_tb``
     - One decode slice: 180 tiles, latencies, ring frees and bank arbitration
     - ``1 passed, 0 failed``
     - 1.3 s
   * - ``wrappers_tb``
     - Memory, clock gate and synchronizer wrappers
     - ``BENCH PASS``
     - 0.1 s

The times are the longest of three runs of each bench through ``scripts/unit_bench.sh``, compile
included, on the commit that added the target. ``make unit`` took 7 to 9 s for all six.

The benches and the RTL set no time unit, so they take the kit cell file's 1 ns / 10 ps, which
every list reads ahead of the bench. The cell file must therefore not be given as a library file,
whose time unit does not carry to the files after it. ``cfg_tb`` would then run on 1 ns steps, and
its clock's half period of 0.4165 ns would round to zero.

Row-read monitor
----------------

``tb/run_bench.sh`` builds the top's bench with one file more than ``design.json`` names,
``tb/fbc_tb_rows.sv``. It is bound into every ``fbc_slice`` and follows each row decoder's ring
reads, from the slice's descriptors and row jobs, against the beats of the tile that the row
decodes. A read outside them fails the run, in every run of the bench.

The sign-off's bench may not reach inside the design, so there a row that reads outside its tile is
seen on the RTL only where the read meets a write of the same ring word, through the register-file
wrapper's assertion ``read_write_collision``. The ``errors`` run sweeps the read latency over rows
that end before their stated length for this reason, since such reads meet the ring's writes at
about 20 to 36 cycles. The netlists have no assertions, and neither has the RTL that the sign-off's
mutant check reads, so there a row read outside its tile is caught only if it changes a valid
tile's samples.

Proofs
------

Some mutants of the sign-off's draws change no value that a rising clock samples, so no bench run can
kill them. ``make proofs`` (``tests/unit/mutant_proofs.sby``, run in CI) proves the invariants that
they rest on, each with a broken twin that must fail:

- ``supply``: in the encoder's input buffer feeding row 7, the queue is never pushed while full and
  the write pointer always points just past the last sample held, so the row's supply entry that a
  falling-edge clock gate would load early is never one that is read.
- ``plan``: in ``fbc_wr``, the plan memory's room flag means exactly fewer than four entries and the
  write pointer always points past the last entry, so a write in every cycle lands only on a free
  slot.
- ``window``: in a row decoder, a code parsed while word 0 leaves the window (``pending``) never
  carries past word 1, because it starts at most 15 bits into it. ``base_last`` is read only under
  that carry, so the flag it picks while ``pending`` is never used.
- ``ring``: after a reset of at least four cycles, the last stage of the ring's read pipeline names
  no row in either bank, so the first cycle after reset delivers no word whatever ``tag_valid[2]``
  holds. The harness takes the row and header requests as low in each cycle after a reset edge,
  which they are, being flops of the row decoders and the sequencer that clear at that edge.
- ``mask``: the tile sequencer loads its beat mask only in ``S_IDLE``, and the load that ends
  ``S_IDLE`` reads a descriptor written since reset. A written descriptor has at most 10 beats, so
  the mask's terms for beats 10 to 15 are never set in a mask that is used.

The broken twins fail with a counterexample, those of ``ring`` and ``mask`` in a bounded check of 8 steps.
The proofs hold with ``scan_en`` at 0, as the sign-off holds it. The row decoder, the ring and the sequencer carry assertions that the proof reader does not take, so
``window``, ``ring`` and ``mask`` read them on their own, with their assertions left out, and reach their
nets through probe wires that the script ties after flattening.

Surviving mutants of the partitions
-----------------------------------

The sign-off runs of the slice and the encoder on commit 412b7c5 left ten survivors in their draws
(``mutants/mutants.csv`` of each run). The partitions are tested where they stand, in the top's bench,
which may not reach inside the design. Where a mutant shows only at a partition's ports or inside it,
the new check is in the partition's unit bench (``tests/unit/slice_tb.sv``, ``tests/unit/enc_tb.sv``),
which the sign-off's mutant count does not run, so 12, 20, 25 and 90 still survive in its draws. Each
mutant was applied by hand to a copy of the RTL (29 in the term for beat 14 alone, as the sign-off
draws it) and run against the changed benches, and the same runs pass on the RTL as it is. The kills
in the slice's and the encoder's unit benches were first seen in such runs, with a behavioural model
of the kit's clock gate. They are now self-test cases of ``scripts/unit_bench.sh`` with the kit's cell
file, so CI sees each of the two benches fail on its mutants, and ``make unit`` runs the benches on the
RTL as it is.

.. list-table::
   :header-rows: 1

   * - Level, draw, number
     - Mutant
     - Outcome
   * - slice, all, 3
     - ``arrived[9]`` is set in every cycle that does not clear it
     - Killed in the top's ``errors``: after a reset, raw tile 5 takes ring beats 0 to 9 of slice 0
       and its last beat fails. The mutant starts it as a raw tile before beat 9 arrives, and the
       bench finds data beats where an error tile is due
   * - slice, all, 22
     - ``base_last`` takes word 0's flag while ``pending``
     - Proved by ``window``
   * - slice, all, 25
     - ``free_fire`` reads ``part_now`` of the even neighbour of an odd ``oldest``
     - Killed in the slice's unit bench, which now requires a raw tile without a failed beat to
       give its two free pulses at least two cycles apart. The mutant gives the first only at the
       tile's end when the tile sits in an odd descriptor
   * - slice, all, 29
     - Bit 3 of the base inverted in the mask term for beat 14 alone
     - Proved by ``mask``: no used mask comes from a descriptor of more than 10 beats
   * - slice, control, 90
     - The round-robin pointers of the ring banks never leave 0, so rows are served in fixed
       priority
     - Killed in the slice's unit bench, which now checks that no row asking for a bank is passed
       over twice by another row. The order of grants shows at the slice's ports only as timing
   * - slice, control, 103
     - ``mask_load`` stays high out of reset, so the mask reloads in every cycle
     - Argued: ``mask`` proves that the mask is loaded only in ``S_IDLE``. A reload outside it reads
       the same descriptor entry, which is rewritten only when eight descriptors are held and a
       ninth comes, and the top's descriptor credits never send it
   * - slice, control, 108
     - ``tag_valid[2]`` keeps its value through reset
     - Proved by ``ring`` for the first cycle after reset. In the first three reset cycles the
       held value can also hand the rows words, which land only in queue entries at or past
       ``queue_count`` (held at 0 in reset). Argued: such an entry can reach the parse window only
       as the entry behind its row's last word, and the window reads zero there, so it never
       reaches a sample
   * - encoder, all, 12
     - Input-buffer memory 1 reads in every cycle
     - Killed in the encoder's unit bench by the register-file wrapper's assertion
       (``read_write_collision``): the extra reads meet writes to the same address. The assertion
       also fires in the top's bench on the RTL, but the sign-off's mutated netlist has none
   * - encoder, all, 20
     - ``wb_beats[1]`` is cleared in cycles without a write beat
     - Killed in the encoder's unit bench, which now checks that the write-beat fields hold
       between beats. The top reads them only with ``wb_valid``
   * - encoder, control, 94
     - The code buffer's write enables are high in reset and in the first cycle after it
     - Argued: the extra writes come while the encoder is in reset and in the first cycle after
       it, before any row has a word. Every word that the merge reads (a row's words up to its
       length, with the odd word of a last single read dropped) is written by its own tile after
       that

The arguments are not proofs. A proof of 103 needs the return path's order of frees, one of 94 the
merge's reads of the code buffer, and the rest of 108 the row decoder's use of its queue.

Inputs
------

- The chain list is the one that the scan stitching writes next to each level's database
  (``scan_chains.tsv``): a header line, then one tab-separated line per chain with its scan port
  index, clock port, flop count, first and last flop. At the top, the partitions' chains are given
  with the offset of their first top scan port (``0:`` for ``u_slice0``, ``12:`` for ``u_slice1`` and
  so on), because the top's own list holds only its own chains.
- Flat timing and the clock tree read one SPEF per level for both corners, since the kit has one RC
  set. Partition instances without their own SPEF stop the run, and so does a loaded net without
  parasitics. Each mode is a run of its own.
- The voltage files are read by their column names (instance, terminal, layer and voltage), so the
  column order does not matter. The supply is the highest node of the power file, the feed, unless
  ``--supply`` gives it. The sign-off's drop analysis runs at the typical corner by default, so the
  percentage is of that corner's supply, not of the 0.63 V of the slow corner.
- The simulations call the command in ``SIMULATE`` with the testbench's top and a file list, and the
  unit benches also with a seed. Both clocks of the top run from the tester's clock in the scan shift,
  as in ``shift`` mode.
  ``ring_drive.sh`` runs in Verilator instead, since the hazard it guards against lies in that
  simulator's scheduling.

Limits of the checks
--------------------

- Insertion delay is taken as the latest arrival of either edge at each sink, and the skew as the
  spread over all sinks, which is stricter than the skew between launching and capturing registers.
- ``sensor_ir.py`` read the voltage files of the top's sign-off run of ``runs/18``, where it found
  one node of each rail at the sensor (0.472% on VDD, 0.581% on VSS of 700 mV).
- ``top_ir.py`` solves with OpenROAD's drop analysis, as the sign-off does, and differs from it only in
  the partitions' pins. Each partition is still one node inside, joined to the centre of every piece of
  its pins, so the figure is the drop at the partition's pins as a whole, which its own run takes as
  ideal. Layer resistances are the platform's ohms per um at each layer's width (M8 and M9 take M7's
  sheet resistance, V9 takes V8's). With the pins as drawn, it gave the sign-off's own figures at the
  partitions on the layout of ``runs/25`` (4.30% VDD, 5.43% VSS at the encoder, against 5.44%).
- Verilator does not re-evaluate a gate when one of its inputs is written from a class method, and
  the bench's runs are methods of a class. ``ring_sdi`` and ``ring_ld`` therefore go through a
  static process in the ring driver, which ``ring_drive.sh`` holds it to. ``rst_n`` and
  ``ring_rst_n`` are copied to the pins by a static process in ``fbc_tb`` too, with nonblocking
  assignments, since a blocking copy held the ring reset low and failed the ring runs. No own check
  holds the reset copy to that form.
