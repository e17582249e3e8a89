17: coverage and mutants
========================

Sign-off's coverage and mutants checks on the bench after commit 7741b58's RTL and the bench
additions of the following commit (``signoff run ... --only coverage`` and ``--only mutants``).

=========  =======================  =======================
Level      Lines                    Branches
=========  =======================  =======================
top        99.93% (2,878 of 2,880)  99.91% (1,141 of 1,142)
slice      100% (799)               100% (343)
encoder    99.85% (657 of 658)      99.67% (304 of 305)
=========  =======================  =======================

The encoder's figure is from the RTL of about 16:20, before the bench additions, with a copy of the
configuration that left out the two latency runs, which failed then. Five arms are excluded, each
with its reason in the configuration; the bound on ``fbc_rd_arb``'s busy count is argued, not
proved.

The mutants check passed at the top: 26 of 30 caught over all modules (bar 85%), 20 of 20 in control
logic, one mutant proved equivalent and one set aside by its rule. The survivors:

- ``fbc_lt_cache.sv:127``, one input bit of way 1's valid select stuck at 1: needs a stale line in
  one particular set. Not answered.
- ``fbc_enc_credit.sv:25``, bit 4 of the spare credits' reset value stuck at 1: the codes run's
  write back-pressure was added to expose the overrun; no mutants run has confirmed it.
- ``fbc_clk_gate.sv:9``, one encoder FIFO clock gate's clock inverted. Not answered.
- ``fbc_enc_raw.sv:54``, ``beat_finished`` inverted: the same back-pressure is meant to expose it,
  not confirmed.

A TS_CTRL write during a conversion (ignored by the specification) is not tested.
