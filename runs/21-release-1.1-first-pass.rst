Release 1.1, first pass through both levels
============================================

Run 21 is ``make signoff`` on a clean clone of be08c1a (``/work/e2e3``, build in ``/var/cache``), the first with
the new tile hold split, the delay cells for hold repair, the SRAM clock lead, the routing tail report and the
top's chain check. Its top was stopped twice and taken again from the tree stage with fixed scripts, so it is a
development run, not the closing one.

Tile
----

The tile flow took 21 minutes. The tree stage found 621 endpoints short of hold and inserted 621 HB4xp67 cells;
the routing stage added 8 more. Detailed routing ended clean within eight passes (``reports/route_tail.txt``:
"passes after the eighth: 0").

The tile's sign-off passed 27 checks and failed ``record``, because the figures moved from the recorded ones:

========================== ============ ============
figure                     recorded     run 21
========================== ============ ============
cell_area_um2              3,128.1      2,934.2
power_mw                   2.9806       2.1801
wire_length_um             135,040      116,272
setup / hold slack         +77.4 / +6.7 +79.6 / +6.1 ps
========================== ============ ============

``signoff run signoff/olr_tile.toml --record`` on the same build then wrote them to ``runs/signoff.csv``
(SIGNOFF PASS, record not compared).

Top, SRAM clock lead
--------------------

A first tree stage with a 60 ps lead (``build/olr_top_trial``, on interim tile views from the tile's tree
database) let the SRAM clock buffer climb up to four levels of the tree in search of an earlier net. The higher
nets lie far from the SRAMs, and the wire made the pins late instead::

    SRAM u_sram_eg.u_macro: clock pin at 503.6 ps, 379 feeder flops at 413.5 ps, target 343.9 ps
    SRAM u_sram_jet.u_macro: clock pin at 510.1 ps, 379 feeder flops at 414.2 ps, target 353.7 ps

The buffer now climbs at most two levels, keeps the earliest level tried, and aims at 45 ps (9c903e9). On the
real tile views the pins then led their feeders by 44.0, 40.0, 25.9 and 39.5 ps at SS (nominal), and the tree
stage found 335 endpoints short of hold and inserted 366 hold buffers, against 567 and 1,294 in release 1.0.

Top, scan order by clock arrival
--------------------------------

The same commit ordered each scan segment's leaves from the latest clocked to the earliest, so that no hand-off
between leaves would capture later than it launched. The leaves of like arrival lie apart, and the order drew
scan links across the die. At global route, after repair, setup was -199.0 ps at SS and hold -11.7 ps at FF
(release 1.0: -5.0 and +3.2), with 154 slew violations repaired by 313 buffers. On placement parasitics the
worst path was a scan link from tile 7 into the compaction block::

    u_tile_7/scan_out[7] (olr_tile)                    561.7
    wire2450 ... wire3953 (nine BUFx16f_ASAP7_75t_R)   1266.0
    u_compact.g_class[3].g_record[6].entry_select_reg/SI   1314.7   slack +38.1

The run was stopped in detailed routing, and f3604cd restores the nearest-first order. The scan hold buffers
keep their cause (below).

Top from f3604cd
----------------

The top was taken again from the tree stage on f3604cd, with the same tile.

============================================== ================== ==================
figure                                         run 19 (1.0)       run 21
============================================== ================== ==================
endpoints short of hold in the tree stage       567                486
hold buffers, tree stage / routing stage        1,294 / 633        516 / 62
setup SS / hold FF after the tree stage         --                 +20.2 / +0.5 ps
setup SS / hold FF at global route, repaired    -5.0 / +3.2 ps     +6.7 / -3.2 ps
SRAM pins ahead of their feeders               6.5 to 10.9 ps FF  25.9 to 44.0 ps SS
detailed routing                                35 passes, clean   58 passes, 2 left
============================================== ================== ==================

The SRAM leads of run 19 are from its routed clock report at FF, those of run 21 from the tree stage at SS
(nominal): 44.0, 40.0, 25.9 and 39.5 ps. Detailed routing did not converge, and the routing stage stopped on "detailed routing left 2 violations and 0
unrouted nets". The new pass reports locate the tail (``reports/route_tail.txt``, 49 passes after the eighth)::

    pass 9: 7 violations
      Metal Spacing on M6 at (1.3200, 60.9960) - (3.9230, 61.0560), net:in_tau_record[22] net:VSS
      Short on M6 at (1.6210, 63.2960) - (2.6030, 63.3280), net:in_eg_record[31] net:in_eg_record[13]
      Short on M6 at (1.7170, 54.0800) - (2.1950, 54.1120), net:in_mu_record[15] net:in_eg_record[8]
    pass 11: 4 violations
      Short on M6 at (1.7170, 59.9040) - (3.8750, 59.9160), net:in_mu_record[28] net:VSS

Every violation of the tail lies at the die's west edge in front of the west SRAM column (``u_sram_jet`` at x
1.08 to 9.44 um). The SRAM grid's M6 straps cross the column every 1.08 um for each supply, 0.288 um wide, and
begin 1.32 um (VSS) and 1.86 um (VDD) from the edge. 127 link input pins sit on M6 at the edge in that 16 um of
height, placed without regard to the straps, so a pin that faces a strap must leave its track within 1.3 um.
Release 1.0's tail (one M6 spacing violation from pass 9 to 32, place unsaved) most likely had the same cause.
Commit 5d37ad4 moves the link pins, in order, onto M6 tracks clear of the straps once the grid is built
(``flow/olr_top/pdn.tcl``): on run 21's floorplan all 136 moved, to heights 38.9 to 76.5 um, and none faces a
strap; with the move left out the stage stops on "92 link pins still face an M6 strap". Run 25 routed the top
with the moved pins clean in eight passes (runs/23-top-link-pins.rst).

Tile clock report
-----------------

``make olr_tile-clock`` on run 21's tile fails at SS::

    CLOCK SS E0 lead over E3                  23.2 ps
    CLOCK SS FAIL port flop e0_word[100]_reg 15.6 ps from the mean, over 15 ps
    CLOCK SS FAIL E0 leads E3 by 23.2 ps, outside 10 to 20 ps

TT (17.8 ps) and FF (15.0 ps) pass. The tree stage chose the same pair of E3 delay cells as in release 1.0 and
expected 17.3 ps at SS, taking off the 5.9 ps that release 1.0's tile lost in extraction; this tile lost none.
With that shift corrected (f2285c6) the tree stage still chooses the same pair, the fastest there is, and
expects 23.2 ps (run 23), so the lead needs a finer control than two delay cells.
