Top bench, mutants and the one-cycle core reset
===============================================

With the tile's modules judged at the tile level (run 03), the top's mutant
run before commit b07a1da caught 24 of 30 (all) and 16 of 20
(control). Each survivor was a hole in the bench: counts never checked to be
0 after reset, no run with reference class jet or mu, no offset of 16 or
more, no run with test_mode high, no core reset during a pending command,
and LOAD_BUSY never checked late in a load. Two runs were added (offsets,
handshake), and the other checks went into every run.

========================  ===========  ===============
draw (commit b07a1da)     all (26/30)  control (14/20)
========================  ===========  ===============
before                    24           16
after, default            29           19
after, seed 2             27           20
========================  ===========  ===============

The survivors left cannot be reached from the ports: the write buffer's
full flag without a pop (at most nine entries by construction), a lost
reset on a side-channel valid whose crossing is discarded anyway, and a
shorter settle count after the chain shift that still completes every
shadow register before the update word arrives.

A later directed check (commit 9fdc5e3) pulls core_rst_n low for one core
cycle at seven positions around a RUN. Two outcomes broke the
specification: a reset 3 to 15 ns before the transfer gave PSLVERR, but the
core had already come out of reset and carried the RUN out. The core now
takes no request until it reports ready, which the APB block sees first.
A RUN that the core had acknowledged before its reset may still complete
OK; the reset clears it, and the interface now states this race.

Bench figures of commit 9fdc5e3 (signoff, bench check): 11 runs pass,
crossing interval 25 cycles, latency 43 cycles; the tile bench gives 4
cycles pin to pin. Mutants were not rerun after commit 9fdc5e3.
