32: hits after a withdrawn request, ring debt for mixed content, and two layouts of the top
===========================================================================================

Faults
------

- A hit taken just after a withdrawn request could wait far past 6 cycles. With every slice at
  27 of its 32 beats and the read data held back, a 3-beat hit X on the pins for 3 edges, valid
  low for one edge and then a raw hit Y: Y was taken at the next rising ready on X's 3-beat
  reservation, became a short tile and read 177 cycles later (242 in the bench's run, which
  holds the data longer). The reservation was cleared on a fall of valid only while
  ``ready_next`` was low, and ready registered from a look saw the pins only up to the third
  edge before the transfer.
- Half raw, half 5-beat tiles at 90 cycles decoded at 35.73 to 36.43 Gsample/s over ten orders of
  the sizes (seeds 21 to 30), five of them below 36. Requests are taken in order; while a raw tile
  at the head found no slice with 10 beats, nothing was taken, with up to 9 beats free in each
  slice.

Mends
-----

- ``mc_req_ready`` is the ready register gated by the two registered valid samples whenever ready
  rose on a look's reservation under 10 beats, and interface rule 5 keeps a waiting request
  unchanged while valid is high. A withdrawal followed by another request stays legal; that
  request is taken on room for any tile or on a look of its own.
- A slice takes a request at a ring credit of 1 and goes into debt by the rest of its reservation
  (down to -9). Positions are still taken in issue order, and every read waits until its position
  is freed, counted per slice modulo 64; a fresh hit's first beat is always free. The choice
  prefers slices that hold the whole reservation, then slices other than the one of the last
  edge, then the earlier order. A continuation read waits while a taken request of its slice is in
  the lookup pipeline.

A trial that put the slice of the last edge ahead of the whole reservation still stalled the R
channel in 2 of 10 orders and gave one hit of the unit bench's random withdrawal test 7 cycles to
its read; it was not kept. The stalls that remain (1 or 2 cycles in some orders) follow two first
reads of one slice a cycle apart, where only that slice holds a raw tile whole; the interface
states this case, and the bench now fails a rate phase only on stalls without it.

Checks
------

- Top bench, 14 runs, all pass (``tb/run_bench.sh`` on commit 35660dc). ``withdraw``: 120 cases,
  every hit at 6 edges; on the front end before the gate it fails, 242 edges. ``latency_raw``
  over six orders of the mixed phase: lowest 36.88 at seed 4, 36.64 over seeds 21 to 30; the front
  end before the debt fails it (seed 4: 35.99 and 35.76). ``debt`` at 2 to 6 cycles of latency:
  227 tiles read in debt, every return checked. With ``+r_close_window=0`` the mixed phase fails on
  its stalls.
- Unit benches (``make unit``) pass; ``test_withdraw_hit`` fails 3 of 48 cases on the front end
  before the gate.
- ``make model``: four runs pass with debt and the gate (``model.rst``); without the read gate the
  pipeline model fails "read into ring space of another tile", and without the ready gate the
  run with withdrawals fails "hit misses its AR cycle".

.. list-table::
   :header-rows: 1

   * - Phase (latency)
     - Before (958c149)
     - After (35660dc)
   * - ``latency_coded`` (5 beats, 200)
     - 38.40
     - 38.40
   * - ``latency_coded_sizes`` (3 to 7 beats, 200)
     - 37.52
     - 38.05
   * - ``latency_raw`` (raw, 90)
     - 38.01
     - 38.40
   * - ``latency_raw_mixed`` (half raw, half 5 beats, 90), lowest over six orders
     - 35.76 (seed 4)
     - 36.88 (seed 4)
   * - ``latency_raw_misses`` (raw, fills, 90)
     - 38.00
     - 38.40
   * - ``workload``
     - 38.33
     - 38.40

Read latency at which every one of four orders (seeds 21 to 24) keeps 36 Gsample/s, in steps of
10 cycles, with ``+mixed_latency``, ``+mixed_raw_quarters``, ``+mixed_coded_beats`` on the bench
of commit 2da07bd: 3 to 7 beats 250 (36.03; was 230), a quarter raw 140 (36.49), 8 beats 120
(36.72), raw with fills 110 (36.07), raw 100 (37.62), half raw 100 (36.30; was 95), three
quarters raw 90 (36.25; was 80), 9 beats 70 (36.80; was 50), half raw with 8 beats 60 (36.04),
10 beats 50 (36.59). Three quarters raw misses at 100 (35.54), so the about 100 cycles stated
before for content with raw tiles is still missed for that mix and for tiles of 9 or more beats.

Layouts
-------

The top of commit 958c149 (ready gate only) and of commit 2da07bd (with the debt); the slice and
the encoder are those of ``runs/31``, byte for byte.

.. list-table::
   :header-rows: 1

   * - Figure
     - 958c149
     - 2da07bd
   * - Synthesized cells (top)
     - 66,279
     - 66,715
   * - Placed setup (ps)
     - +7.6
     - -50.2, listed (``u_front.write_ptr[5]``, ``chosen``, ``next_reserve``)
   * - Routed setup, hold (ps, the flow's report)
     - +20.9, +9.0
     - +49.8, +8.1
   * - Router violations
     - 0
     - 0

On the layout of 2da07bd: flat setup +20.2 ps, hold +23.5 ps at SS and +2.9 ps at FF; clock
insertion 431.6 ps, skew 60.2 ps over 67,449 sinks; SLVT 3.90% of 284,297 cells; scan shift
through 89 chains (longest 971), the four-state check, the ring driver check and equivalence of
every level pass; the floorplan check fails only on the spine (listed).

Sign-off
--------

A whole run of the top of commit 958c149 (ready gate only, before the ring debt) with ``-j 8``
and ``--record``, from a checkout of that commit with copies of its build, the partitions' runs of
``runs/31`` in place:

.. code-block:: text

   FAIL  ir           0 of 2 items passed, 5558 s
           fail drop/VDD: 4.1751 % (at most 1.5), 29.2 mV at u_enc (206.928, 34.99)
           fail drop/VSS: 4.6646 % (at most 1.5), 32.7 mV at u_enc (206.928, 34.959)
   FAIL  levels       0 of 2 items passed, 0 s
           fail fbc_slice: build/signoff/fbc_slice/report.json says PASS, but changed since: rtl/fbc_front.sv
   SIGNOFF FAIL fbc_top (not signed off): 27 passed; failed: ir, levels

Setup +29.7 ps, hold +10.0 ps, clock slew at TT 27.8 ps, power 407.8 mW. The partitions' runs judged
the bench with the ``fbc_front.sv`` of their commit, so ``levels`` needs them repeated after any
change of the front end, which ``make signoff`` does and this session did not. With the levels'
runs present, the top's run counts each partition with its own power (73.56 mW a slice, 71.96 mW
the encoder), and the static drop at the encoder rises to 4.18% and 4.66% against the top's 1.5%
share. The earlier top runs counted the partitions at no power, since their ``levels`` had
failed, and read 0.61% and 0.83%. The project's own analysis with the partitions' current spread
along their supply pins read 0.96% and 0.94% (``runs/31``). The cause has not been traced; both are
listed in ``signoff/pending``.

The top of 2da07bd has had no sign-off run. CI's sign-off subset on a clean checkout of commit
35660dc (its RTL) passes: bench 16 of 16, coverage 100% of lines and 99.9% of branches (one branch
of ``fbc_front.sv``), mutants 29 of 30 and 20 of 20 in control.
