10: testbench on the whole design
=================================

The bench ran under the sign-off command (``signoff run signoff/fbc_top.toml --only
lock,design,bench``), at three states of the RTL (the second in a trial of CI from a clean checkout). The simulator build of the whole design takes
about 19 minutes of the 20; the twelve runs take about 18 s together.

.. list-table::
   :header-rows: 1

   * - State
     - Passed
     - Failing runs
     - decode_gsps
     - encode_gsps
     - hit_ar_cycles
   * - 5228bd6 (first complete top)
     - 12 of 16
     - latency_coded, latency_raw, reset_main, ring
     - 37.79
     - 9.60
     - 5
   * - 46ab757 (configuration copy, slice assertions, bench wait)
     - 14 of 16
     - latency_coded (35.64), latency_raw (34.35)
     - 37.79
     - 9.60
     - 5
   * - bbcba24 (top inputs registered)
     - 14 of 16
     - latency_coded, latency_raw
     - 37.69
     - 9.60
     - 6

Excerpt of the last run:

.. code-block:: text

   FAIL  bench        14 of 16 items passed, 1126 s
       fail run/test=latency_coded,seed=3: BENCH FAIL at cycle 7316: latency_coded decodes
       35.84 Gsample/s, below 36
       fail run/test=latency_raw,seed=4: BENCH FAIL at cycle 6747: latency_raw decodes
       34.04 Gsample/s, below 36
   figures: bench_decode_gsps=37.69 bench_encode_gsps=9.6 bench_hit_ar_cycles=6
   bench_r_stall_cycles=0 bench_raw_gsps=38.4 bench_cache_hit_ar_cycles=6

The ``ring`` failure was the sensor node's range (0x20 to 0x21 instead of 0x3F), and
``reset_main`` a configuration write made during a main reset that the copy after release
missed. Both were fixed in the configuration block. The slice's assertions fired from a random
start before its reset had acted, and now wait for it. The bench itself waited for the ring's
load edge with ``iff``, which the simulator did not honour.

The two latency runs stay as listed misses (``signoff/pending``, design review row G). The bench
does not pass as a whole, so the mutant check is not in CI yet: it needs every run to pass with
no mutant on.
