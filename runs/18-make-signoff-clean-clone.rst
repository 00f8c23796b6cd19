make signoff from a clean clone, commit 17c5079
===============================================

``make signoff`` ran in one invocation on a fresh clone of commit 17c5079, with an empty ``build/`` (a link to a
new folder), from 16:36 to 19:52. Wall time 3 h 15 min 49 s, 543% of one core on average, 18.2 GB peak
resident memory (``/usr/bin/time -v``). Nothing else ran on the machine until 19:52.

Stages
------

Start and end are the times of each stage's log. The tile's sign-off ran beside the top's flow, and the own
checks beside the top's sign-off.

==========================  ========  ========  =======  ==================================================
stage                       start     end       minutes  result
==========================  ========  ========  =======  ==================================================
tile synthesis to pins      16:36:49  16:38:02  1        21,858 cells after synthesis
tile placement              16:38:10  16:39:30  1
tile tree stage             16:39:32  16:47:30  8
tile routing                16:47:31  17:08:45  21       0 violations
tile finishing, GDS, views  17:08:48  17:12:13  4        LEF, Liberty SS/TT/FF, netlist, SPEF, SDC
tile sign-off               17:12:13  17:26:51  15       SIGNOFF PASS, 28 checks
top synthesis to grid       17:12:14  17:14:49  3
top placement               17:14:52  17:18:14  3
top tree stage              17:18:44  18:06:18  48       1,294 hold buffers
top routing                 18:06:23  19:24:43  78       0 violations after pass 34
top extraction, ECO stage   19:24:49  19:32:44  8        17 facing clock cells trimmed, 8 cells to RVT
top finishing, GDS          19:32:45  19:35:40  3
top sign-off                19:35:41  19:52:38  17       SIGNOFF PASS, 30 checks
own checks                  19:35:41  19:52:38  17       all pass but the top clock report at TT (below)
==========================  ========  ========  =======  ==================================================

The one failure
---------------

The top's clock report at TT stopped at once: ``couldn't open "build/olr_top/reports/tile_insertion_tt.txt"``.
The report reads the tile's insertion at each corner, and make built the SS and FF files only, because the
ECO stage needs those two and nothing asked for TT. Earlier runs had the TT file from a run by hand. So
``make signoff`` ended with exit 2, with both sign-offs passing. Commit c3cbca4 makes the clock report depend on
all three files. On the same build, ``make olr_top-clock`` with that commit then built the TT file and passed at
SS, TT and FF.

Against the runs before it
--------------------------

- The tile repeats run 11: the routed netlist and DEF are the same bytes, the SPEF and the Liberty views differ
  only in their date lines, and the sign-off figures are the recorded ones.
- The top's placement summary repeats run 14's, on which run 17 was built. The tree stage's last detailed
  placement mirrored 6,131 cells where run 17's mirrored 6,132 (tree-stage script of commit 1519c4e in run 17,
  of 17c5079 here, which moved one procedure into ``flow/olr_top/checks.tcl``). The cause of the one-cell
  difference was not traced. The routing then differs.
- Detailed routing needed passes 0 to 34 (run 17: 0 to 7). Violations after passes 0 to 3 were 10,665, 1,818,
  1,228 and 38; one M6 metal spacing violation stayed from pass 9 to pass 32, and pass 34 ended with none.
  Each pass after the eighth took under 25 s. The routing stage took 78 minutes with global routing and the
  reports. The spacing violation's place was not saved (the stage keeps only the final report).
- The hold buffers are the same in number and class as run 17's (``flow/hold_classes.tcl`` on this run's
  routed top): 1,927, of which scan shift 737, top inputs 591, SRAM inputs 548, tile to top 42, top
  internal 9.

===========================================  ===================  ===================
figure                                       run 17               run 18
===========================================  ===================  ===================
cells (sign-off count)                       23,069               23,069
setup SS / hold FF, extracted, func          +103.2 / +2.3 ps     +105.4 / +2.9 ps
static IR drop VDD / VSS                     1.15% / 1.20%        1.15% / 1.20%
clock slew TT / port-register skew SS        39.4 / 30.9 ps       39.2 / 36.4 ps
power, workload, TT                          53.65 mW             53.65 mW
tile pins matched SS / FF                    8.9 / -- ps          9.1 / 8.1 ps
insertion / skew across tiles, SS            425.5 / 37.8 ps      426.1 / 38.0 ps
assembler against tile 0 E0, worst SS / FF   8.5 / 8.2 ps         9.1 / 8.5 ps
compaction against tile 7 E3, worst SS / FF  13.1 / 11.9 ps       13.5 / 12.3 ps
model against flat, derated, SS / FF         21.3 / 15.6 ps       21.3 / 15.6 ps
flat boundary hold FF / setup SS             +5.9 / +296.2 ps     +5.7 / +295.5 ps
===========================================  ===================  ===================

The top clock report at TT gives tile pins within 8.7 ps, the assembler at worst 8.1 ps and the compaction register at
worst 12.2 ps (``u_compact.word_update_reg``, also the worst in run 17, where it shared its leaf with the chain
controller's ``cfg_shift_reg``).

Worst paths
-----------

From the top's sign-off (``build/signoff_top/report.json``):

=====  ======  =====  ====================================  ======================================================  ========
level  check   mode   startpoint                            endpoint                                                slack ps
=====  ======  =====  ====================================  ======================================================  ========
top    setup   func   ``core_rst_n_q_reg``                  ``u_side_channel.g_stage[1].stage_valid_reg/D``         +105.4
top    hold    func   ``u_feeder_tau.count[30][3]_reg``     ``u_assembler.g_slot[0].g_class[0].coordinate[2]_reg``  +2.9
                                                            (scan data pin SI)
top    setup   shift  ``core_rst_n`` (port)                 ``tile_rst_n_q[7]_reg/D``                               +724.2
tile   setup   func   ``u_config.step[0]_reg``              ``g_victim[7].g_killer[3].u_pair.eta_distance_e1[1]``   +77.4
tile   hold    func   ``casc_out[14]_reg``                  ``casc_out[16]_reg/SI``                                 +6.7
=====  ======  =====  ====================================  ======================================================  ========

Setup is at SS and hold at FF.

Own checks
----------

Every own check ran inside ``make signoff`` (``build/own_checks/own_checks.log``) and passed, except the top
clock report at TT above: four-state simulation, the tile's clock report at SS, TT and FF, the top's at SS and
FF, floorplan and scan targets at both levels, scan flush through every chain at both levels, SLVT share (tile
0.1%, top 0.6%), and flat timing with the model comparison in func and shift at SS and FF. In the flat check,
two tile pins at SS (``u_tile_0/casc_in_update`` and ``u_tile_2/casc_in_update``) were first apart by more than
25 ps; timed again by their worst paths, as the check does, they came within 25 ps. The largest difference
left is 21.3 ps at SS (``u_tile_4/casc_in_update``, hold) and 15.6 ps at FF, in both modes.

``make views`` on this build wrote 22 files and the manifest; every file that a sign-off recorded matched its
recorded sha256.

After the run, ``signoff run signoff/olr_tile.toml --release`` and ``signoff run signoff/olr_top.toml --release``
on this build (each with its own ``--out``) gave SIGNOFF PASS at both levels with the release bars (28 and 30
checks, the same figures).
