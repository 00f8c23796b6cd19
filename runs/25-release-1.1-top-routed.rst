Release 1.1: both levels routed, top facing register open
=========================================================

Run 29 is ``make signoff`` in a clone of a8e03b1 (``/work/relA``, build under ``/var/cache``). Its top tree
stage was stopped once and the clone brought to 010d083 with ``git pull`` before ``make signoff`` was started
again; the only build input that changed, ``flow/olr_top/cts.tcl``, is first read by the top's tree stage, and
make took every earlier stage as it stood. It is therefore a development run, not the closing run of a clean
clone. It took 225 min of wall time for the second invocation.

Results (``build/own_checks`` and the sign-off reports of run 29):

- ``olr_tile``: SIGNOFF PASS, 28 checks (same figures as run 26).
- ``olr_top``: 29 of 30 sign-off checks pass, drc, lvs, ir, slack, electrical and gatesim among them; ``record``
  fails because the figures moved from release 1.0's recorded ones (cell area 4,164.2 um2 against 4,243, power
  35.07 mW against release 1.0's record). The figures were not recorded, because the own clock report fails.
- Own checks: four-state, targets (both levels, chains included), scan flush, SLVT share (0.1% / 0.6%) and flat
  timing with the model comparison pass. The top's clock report fails at SS, TT and FF:
  ``u_compact.word_valid_reg`` is -25.2 ps from tile 7's E3 level against 15 ps; the ECO stage found no clock
  cell left to trim above it.

================================== ====================== ======================
figure                             release 1.0 (run 19)   run 29
================================== ====================== ======================
top hold buffers, tree / routing   1,294 / 633            556 / 101
top setup SS / hold FF, extracted  +105.4 / +2.9 ps       +126.9 / +2.1 ps after
                                                          13 cells moved to RVT
detailed routing                   35 passes              8 passes, clean
top power, TT workload             41.65 mW (SRAMs once)  35.07 mW
top cell area                      4,243 um2              4,164.2 um2
assembler against tile 0 E0        9.1 ps                 -6.8 to 6.8 ps
compaction against tile 7 E3       13.5 ps                -25.2 to 8.5 ps
flat boundary hold FF, func/shift  +5.7 ps                +3.8 ps
model against flat                 21.3 SS / 15.6 FF      within 25 ps, 0 apart
================================== ====================== ======================

The tree stage of 010d083 left the three slot-clock groups of assembler registers on their branch nets (5.3 to
5.8 ps from the target there, 23.9 to 24.6 ps on a leaf of their own), and the assembler set came out within
6.8 ps of tile 0's E0. ``u_compact.word_valid_reg`` was again not taken off its net. Read on run 29's final database, it hangs on
``clknet_2_2_0_clock_east_flops_net`` with nine compaction entry-select flops and a dummy load, driven by the
level-2 branch buffer ``clkbuf_2_2_0``: no load is a clock cell, so the rule took the net for a leaf. The tree
stage now marks a net driven by any ``clkbuf_`` buffer other than a leaf as a branch net; that change has not
been run.

Layout pictures: ``runs/top_final.png`` and ``runs/tile_final.png`` (run 29).
