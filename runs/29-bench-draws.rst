29: one random generator for each bench agent
=============================================

Cause
-----

Some runs took different cycle counts on the RTL, the synthesized netlist and the final netlist,
although each passed (record 26). The bench package had one generator for every draw
(``maker`` in ``tb/fbc_tb_pkg.sv``), and three processes drew from it on the same rising clock edge:
the memory model's read channel (``arready``, the R valid and the latency spread), its write
channel (``awready``, ``wready`` and the B valid) and the reconstruction driver (its gaps and the noise
on ``rec_slot`` and ``rec_tile`` after the first beat). The language leaves the order of such
processes open. The sign-off's simulator fixes one when it builds the bench, from its schedule of
the whole design, so each netlist got its own order and the same numbers went to other pins. The
order is fixed at the build, which is why all four start states gave the same count.

The schedules of the release's sign-off builds show the order at the clock edge:

==========================  ==========================
Build                       Order
==========================  ==========================
RTL                         write, read, rec
Synthesized netlist         write, rec, read
Final netlist               rec, write, read
==========================  ==========================

This order explains every count of the release run (RTL / synthesized / final):

===============  ======  ===========  ======
Run              RTL     Synthesized  Final
===============  ======  ===========  ======
errors           4,494   4,498        4,498
codes            6,927   6,927        6,724
slot_stride      8,254   8,251        8,251
reset_main       58,556  58,593       58,642
reset_ring       38,056  38,000       38,000
reset_both       13,897  13,879       13,879
the other six    equal   equal        equal
===============  ======  ===========  ======

The six equal runs draw nothing in the memory model. ``slot_stride``, ``reset_ring`` and
``reset_both`` draw only for ``arready``, whose process runs after the driver in both netlists and
before it in the RTL. In ``codes`` the slow write channel sets the end, and it draws first in the RTL
and in the synthesized netlist. With ``+trace``, the RTL and final builds of ``codes`` agree up to
cycle 1650; at cycle 1651 the final netlist takes AR ID 1, which the RTL takes at 1653 after an
``arready`` drawn low. Both move the same traffic (90 requests, 604 reads, 93 bursts).

No check was weakened by this, since every beat is scoreboarded and the netlists are proved equal to
the RTL. The netlists did, however, run other stimulus than the RTL, and a count that differs for no
known reason could have hidden a fault that only moves timing.

Fix
---

Each agent now draws from a generator of its own, seeded from ``+seed`` and its stream number
(``agent_maker`` in ``tb/fbc_tb_pkg.sv``): the read and write channels of the memory model, the
reconstruction driver and the request driver. With the final netlist of the release build and the
RTL, built by the sign-off's own command lines, all twelve runs take the same number of cycles, and
the ``+trace`` logs of ``codes`` and ``reset_main`` match line for line (1,913 and 5,660 lines):

================  ======
Run               Cycles
================  ======
workload          8,457
raw_workload      5,976
latency_coded     7,151
latency_raw       6,296
errors            4,523
codes             6,865
slot_stride       8,348
cache             18,623
reset_main        58,760
reset_ring        38,009
reset_both        13,839
ring              60,327
================  ======

Seven runs got new stimulus, so their counts moved (``codes`` from 6,927 to 6,865). The recorded
bench figures (``workload`` 8,457 cycles, the decode and encode rates and the hit latency) are
unchanged.

Sign-off with the new bench
---------------------------

``signoff run signoff/fbc_top.toml --only bench,coverage,mutants,gatesim -j 8`` with the new bench on
the layout of record 28:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 3886 s
   PASS  coverage     8 of 8 items passed, 3949 s
   PASS  gatesim      24 of 24 items passed, 4155 s
   PASS  mutants      2 of 2 items passed, 6270 s
         note: survivor 24 (all): rtl/fbc_clk_gate.sv:9: ... clk inverted at pin CLK of ...u_icg
         note: survivor 98 (control): rtl/fbc_wr.sv:735: u_wr.aw_load stuck at 1 in 'aw_load && plan_room', ...

Coverage stays at 100% of lines and branches, the mutant draws catch 29 of 30 and 19 of 20 with the
two survivors that ``make proofs`` covers, and every bench figure equals the recorded one. The
cycle counts that the run's logs print (``FIGURE cycles``) are the same for each of the twelve runs
in all nine of its simulations: the RTL bench, and the synthesized and the final netlist from each
of the four start states. They equal the table above.

The bench's own script, ``tb/run_bench.sh``, passes all twelve runs with the new bench when
``CELL_MODELS`` names the kit's model of the clock-gate cell. Without it the build stops on the
missing ``ICGx1_ASAP7_75t_R``, which the script's usage line does not say.

Not run
-------

- The slice's mutant check with the new bench, which was still running when this was recorded.
  The partitions' runs of the same four checks were started alongside (``-j 3`` each). The
  encoder's passed all four: bench 15 of 15, coverage 4 of 4, gate-level 24 of 24, mutants 28 of 30
  and 19 of 20 (9,838 s). The slice's passed bench 15 of 15, coverage 4 of 4 and gate-level 24 of 24
  (9,900 s).
