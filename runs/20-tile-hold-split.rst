Tile hold split and delay cells
===============================

Release 1.0's tile carried 3,539 hold buffers, 3,455 of them on its inputs (``flow/hold_classes.tcl`` on run
11's database, which runs 18 and 19 repeat). The input hold budget of -32 ps made every input bring 40 ps of
hold margin of its own, while the sending tile's outputs already arrived 51.5 ps after the mean edge at FF and
the output budget asked for 8 ps. Run 20 rebuilds the tile from its floorplan in ``build/olr_tile`` with the new
split of the Filefish-OLR specification (section Tile port budgets) and judges it at the tree stage.

Measurements on release 1.0
---------------------------

On run 19's routed tile, one session a corner with its SPEF, both modes (a script of the session, not kept):

========================================= =========== ===========
earliest output after the tile's mean      FF          SS
========================================= =========== ===========
``scan_out`` (worst of all outputs)        51.5 ps     61.5 ps
``casc_out``                               52.3 ps     --
========================================= =========== ===========

The tile's FF view (run 19) gives the earliest early clock-to-output as 168.6 ps from the clock pin
(``scan_out[6]``, 4 fF), 48.1 ps after the mean insertion of 120.5 ps. The top's FF clock report of run 19 gives
136.0 to 143.3 ps from the root to the tile pins.

Trials
------

Both trials start from the same placement (setup +19.3 ps at SS before the tree, as in run 02) with the new
budgets (input minimum 0, output minimum -35 ps).

========================================== ================ ================ ================
tree stage                                 run 11 (1.0)     20a, BUFx2 only  20b, delay cells
========================================== ================ ================ ================
endpoints short of hold before repair       634              621              621
hold buffers inserted                       3,532            1,782            621
cells used                                  BUFx2 (RVT)      BUFx2 (RVT)      HB4xp67 (RVT)
hold slack FF / SS after repair             --               +4.8 / +13.1     +4.8 / +13.5
setup slack SS / FF                         --               +87.0 / +278.4   +87.0 / +261.3
cell area                                   --               3,021.2 um2      2,954.7 um2
========================================== ================ ================ ================

Trial 20a showed that the new split alone leaves about three cells an input. A path such as ``casc_in[100]`` to
``e0_word[100]_reg`` carried three BUFx2 and 25.5 ps of hold slack at FF, because the repair binds at SS, where
the input delay counts from the reference flop's early arrival and the capture flop is clocked late: the 5%
derates on two clock paths of about 200 ps each take about 20 ps, with no common-path credit for an input
delay's reference pin. The platform bars the kit's delay cells with the other fractional sizes. Trial 20b lets
hold repair alone use the RVT delay cells (``unset_dont_use`` around each ``repair_timing -hold``), and every
short endpoint then takes exactly one HB4xp67.

The routed result of 20b is that of the closing run, whose record gives it.
