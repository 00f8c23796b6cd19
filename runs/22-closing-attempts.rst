Release 1.1 closing attempts
============================

Run 22 is ``make signoff`` on a clean clone of afcddda (``/work/e2e4``), started while run 21's top was still
routing, to reach a closing run in time. Its tile came out byte for byte as run 21's (``1_synth.v``,
``6_final.v`` and ``6_final.def`` equal), and the tile's sign-off passed every check against the recorded
figures::

    SIGNOFF PASS olr_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

Its top was stopped in the tree stage: the command that stopped run 21's make also matched run 22's, and make
signoff ended with exit 2. Run 22 therefore has no top.

Run 23 is ``make signoff`` on a clean clone of f2285c6, which corrects the tree stage's extraction shift of the
E0 lead. Its tree stage chose the same E3 delay cells as before and expected the same lead::

    E3 delay cells BUFx6f_ASAP7_75t_SL and BUFx6f_ASAP7_75t_SL: expected lead 23.2 ps at SS and 15.0 ps at FF after extraction

so its tile would repeat run 21's, with the tile clock report failing at SS, and its top would repeat run 21's
routing failure, which lies in the top's pin placement and grid (runs/21-release-1.1-first-pass.rst). It was
stopped in the tile's detailed routing. Release 1.1 has no closing run yet.

A tree-stage trial (run 24, ``build/olr_tile``, not committed) let the tree stage drop the first of the two E3
delay cells where the fastest pair led by more than 20 ps. It chose a single BUFx4_ASAP7_75t_L and expected
13.6 ps at SS and 10.4 ps at FF, but read 23.6 ps and 12.7 ps once the parasitics were estimated again, as if
the removed cell were still timed. The cause was not found in the time left, and the trial was stopped and not
kept.

Figures of release 1.1 so far
-----------------------------

The tile is complete and signed off (run 22); the top reached global route (run 21).

=========================================== ======================= =======================
figure                                      release 1.0 (run 19)    release 1.1 so far
=========================================== ======================= =======================
tile hold buffers                           3,539                   629 (621 + 8), run 22
  on tile inputs / in scan shift            3,455 / 84              579 / 50
top hold buffers                            1,927                   578 (516 + 62) before
                                                                    routing, run 21
tile placed cells                           26,392                  23,482, run 22
tile cell area                              3,128.1 um2             2,934.2 um2, run 22
tile power, TT, its workload                2.981 mW                2.180 mW, run 22
  internal / switching / leakage            1.767 / 1.189 / 0.025   1.302 / 0.853 / 0.024
  clock / sequential / combinational        0.361 / 0.681 / 1.939   0.358 / 0.680 / 1.142
tile LVT / RVT / SLVT cells                 22,767 / 3,595 / 30     22,767 / 685 / 30
tile setup SS / hold FF, sign-off           +77.4 / +6.7 ps         +79.6 / +6.1 ps
top power, TT, workload, SRAMs counted once 41.65 mW                not measured (not routed)
=========================================== ======================= =======================

The top's 1.0 power on the corrected basis comes from ``signoff run signoff/olr_top.toml --only power`` on run
19's build with 1.1's power settings (SRAMs counted once from their Liberty): 41.65 mW, of which the top's own
cells take 2.89 mW of clock, 2.50 mW of sequential and 0.93 mW of combinational power, and the SRAMs and tiles
35.32 mW. The 53.65 mW reported for release 1.0 counted each SRAM's planned 3 mW on top of its Liberty power.
Release 1.0's figures are from ``make release-figures`` on run 19's build, and release 1.1's tile hold classes
from ``flow/hold_classes.tcl`` on run 22's tile.
