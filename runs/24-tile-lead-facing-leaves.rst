Tile clock lead by one cell, facing registers on leaves of their own
===================================================================

Runs 26 to 28 are development runs of commit b057ec8 and its working state. Their build folders were lost when
the machine they ran on was shut down, so only the figures written down while they ran are left; no layout
picture or report of them is kept.

Run 26: tile, one E3 delay cell
-------------------------------

The tile's tree stage of b057ec8, on run 22's placed tile, puts one delay cell in front of the E3 clock gate and
a second only where no single cell lands inside the 10 to 20 ps window at SS and FF. It chose one
``BUFx4_ASAP7_75t_SL`` and expected 19.3 ps at SS and 12.7 ps at FF after extraction. The tile's clock report
(``flow/olr_tile/clock_report.tcl``) on the routed tile:

====== ============== ===================================
corner E0 ahead of E3 worst port flop from the mean
====== ============== ===================================
SS     19.2 ps        14.8 ps (``e0_word[100]_reg``)
TT     14.8 ps        12.4 ps
FF     12.5 ps        12.6 ps
====== ============== ===================================

against 10 to 20 ps and 15 ps: the report passes at every corner, where run 22's tile failed at SS (23.2 ps
lead, 15.6 ps port flop). ``signoff run signoff/olr_tile.toml`` passed all 28 checks, the record among them
(within 2% of the recorded figures): cell area 2,936.2 um2, power 2.1875 mW, setup +81.9 ps at SS, hold +5.6 ps at
FF, 23,468 cells, of which 22,767 LVT, 672 RVT and 29 SLVT.

Run 27: top with facing leaves
------------------------------

Run 27 took the top from run 25's placement (run 21's tile) through the tree stage and routing of b057ec8. The
tree stage inserted 589 hold buffers and moved facing registers:

- ``u_compact.word_update_reg`` off ``clkbuf_leaf_72``, which it shared with assembler and chain controller
  registers (run 25: assembler registers 24.7 ps late after extraction), to a leaf of its own;
- three groups of 11, 10 and 10 assembler registers off branch nets of the slot clocks
  (``clkbuf_3_1__f``, ``clkbuf_3_7__f``, ``clkbuf_3_6__f`` of ``u_assembler.g_slot[*].slot_clk``) to new
  leaves;
- ``u_compact.word_valid_reg``, 17.5 ps early in run 25, was not moved: the rule did not see its net as a
  branch net, and why was not found.

At global route the assembler registers sat 13.3 to 41.6 ps after tile 0's E0 (run 25: 13.3 to 25.8 ps) and the
compaction registers -3.5 to 36.6 ps from tile 7's E3, and setup after repair was -30.0 ps at SS, hold -2.1 ps at
FF. A new leaf adds a buffer's delay, and the assembler registers had been late already, so the moves off the
slot-clock branch nets made them later. Commit 010d083 keeps a leaf made on a branch net only where, sized for
its set's target, it brings the registers' mean arrival nearer the target than the branch net had it. The run
ended with the machine during detailed routing.

Run 28: clean clone of b057ec8
------------------------------

Run 28 started the top from synthesis on a clean clone of b057ec8 with run 26's tile. Its tree stage finished
(cell area 50,422.8 um2, the stage's report) and routing had begun when the machine was shut down.
