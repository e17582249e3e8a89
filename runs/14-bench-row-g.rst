14: bench after the ring release changes
========================================

The twelve bench runs (``tb/run_bench.sh``, Verilator) on the slice and front-end RTL of commit
a3397cf, which releases ring space sooner (design review row G).

==================  ==============  ==============
Run                 Before (10)     After
==================  ==============  ==============
``workload``        37.69 Gsample/s 38.09 Gsample/s
``latency_coded``   35.84           37.17
``latency_raw``     34.04           38.01
``raw_workload``                    38.40
hit to first read   6 edges         6 edges
encode              9.60            9.60
==================  ==============  ==============

Every run passes, with the bench's assertions compiled in. A probe in the slice's unit bench gave
the cause: a raw tile waited 62 cycles from its last beat to its release and held all 10 ring beats
until its last return beat, and a coded tile read its header only after every beat was written.
The unit bench now checks the single-tile latencies (coded 63 cycles to the first return beat and
103 to the release, raw 10 and 52); the old RTL fails those limits. ``make model`` passed with the
two-step release (messages model 22.9 million states in 255 s, pipeline model 0.5 million in 53 s).

Starting a raw tile's return before all its beats are in was judged and left out: a later beat with
an error response must turn the whole tile into error beats.
