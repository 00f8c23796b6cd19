Runs
====

One row per run that decided something. Slacks are at the slow corner (SS, 0.63 V, 100 C) unless marked;
before the clock tree they include the pre-tree setup allowance (135 ps in the tile, 155 ps at the top).
Hold is the worst at the fast corner (FF). "--" means the stage did not produce the figure.

===  =========  ==========  ===============  =========  ==========  =========  ========  =====  =========  ===============
run  level      commit      stage reached    WNS ps     TNS ps      hold ps    overflow  DRC    area um2   record
===  =========  ==========  ===============  =========  ==========  =========  ========  =====  =========  ===============
01   olr_tile   daf6ed4     synthesis        --         --          --         --        --     2,476      01-tile-first-synthesis
02   olr_tile   e06fccc     placement        +19.3      0           --         --        --     2,832.8    02-tile-placement
03   olr_tile   009d599     bench, mutants   --         --          --         --        --     --         03-tile-mutants
04   olr_top    e2bc3f4     mutants          --         --          --         --        --     --         04-top-mutants-yosys-read
05a  olr_top    c5ce76a     placement        -595.0     -90,300     --         --        --     3,952      05-top-placement
05b  olr_top    3d96cc7     placement        -20.4      -60.8       --         --        --     3,736      05-top-placement
06a  olr_tile   9ccc841     GDS, sign-off    +62.3      0           +4.1       0         0      3,133      06-tile-route-signoff
06b  olr_tile   9ccc841     GDS, sign-off    +75.7      0           +5.1       0         0      3,147      06-tile-route-signoff
07   olr_top    9fdc5e3     bench, mutants   --         --          --         --        --     --         07-top-bench-mutants
08   olr_top    9fdc5e3     clock tree       +23.0      0           +3.4       --        --     --         08-top-clock-tree
09   olr_top    52f50d0     global route     -9.9       --          -1.0       0         --     --         09-top-global-route
10   olr_top    ea6cefb     GDS, sign-off    +88.1      0           +3.6       0         0      4,398      10-top-route-signoff
11   olr_tile   24c32be     GDS, sign-off    +77.4      0           +6.7       0         0      3,162      11-tile-clock-balance
12   olr_top    6ae7ac8     GDS, sign-off    +111.1     0           +1.2       0         0      4,446      12-top-route-signoff
13   olr_top    --          clock tree       +17.3      0           +3.6       --        --     --         12-top-route-signoff
14   olr_top    50ee954     GDS, sign-off    +92.4      0           +2.1       0         0      4,549      14-top-grid-clock-fixes
15   both       314cffc     top routing      --         --          --         --        --     --         15-make-signoff-clean-clone
16   olr_tile   1f0a1fc     views, flat      --         --          --         --        --     --         16-tile-views-against-flat
17   olr_top    548b395     GDS, sign-off    +103.2     0           +2.3       0         0      4,243      17-top-clock-scan-order
18   both       17c5079     make signoff     +105.4     0           +2.9       0         0      4,243      18-make-signoff-clean-clone
19   both       c3cbca4     make signoff     +105.4     0           +2.9       0         0      4,243      19-make-signoff-closing
20   olr_tile   9cb7060     clock tree       +87.0      0           +4.8       --        --     2,954.7    20-tile-hold-split
21a  olr_tile   be08c1a     GDS, sign-off    +79.6      0           +6.1       0         0      2,934.2    21-release-1.1-first-pass
21b  olr_top    f3604cd     detailed route   +6.7       0           -3.2       0         2      --         21-release-1.1-first-pass
22   both       afcddda     tile sign-off    +79.6      0           +6.1       0         0      2,934.2    22-closing-attempts
23   both       f2285c6     tile tree        --         --          --         --        --     --         22-closing-attempts
24   olr_tile   --          clock tree       --         --          --         --        --     --         22-closing-attempts
25   olr_top    5d37ad4     ECO (stopped)    +107.9     0           -13.6      0         0      --         23-top-link-pins
26   olr_tile   b057ec8     GDS, sign-off    +81.9      0           +5.6       0         0      2,936.2    24-tile-lead-facing-leaves
27   olr_top    b057ec8     global route     -30.0      --          -2.1       0         --     --         24-tile-lead-facing-leaves
28   both       b057ec8     top routing      --         --          --         --        --     --         24-tile-lead-facing-leaves
29   both       010d083     make signoff     +126.9     0           +2.1       0         0      4,164.2    25-release-1.1-top-routed
30   both       1dc1cb0     top ECO          +128.6     0           -4.6       0         0      --         26-release-1.1-eco-reroute
31   both       86e8df1     make signoff     +128.6     0           +2.0       0         0      4,163.3    27-release-1.1-signed
32   both       c431707     make signoff     +128.6     0           +2.0       0         0      4,163.3    28-release-1.1-closing
===  =========  ==========  ===============  =========  ==========  =========  ========  =====  =========  ===============

Area is the standard-cell area without taps and fill (the tile's row 01 is before scan insertion). Run 13 ran
the tree stage of a calibrated script that is not committed; it was stopped in detailed routing. Run 14 ran
the flow of commit 314cffc to routing and the ECO stage of commit 50ee954 on that routing. Run 15 is ``make
signoff`` on a clean clone, stopped in the top's detailed routing. Run 16 rewrote the tile's views from run 11's
database and compared them with flat timing on run 14's top. Run 17 took the top from run 14's placement: tree
stage and routing of commit 1519c4e, ECO stage of 548b395 (its area is the sign-off's cell_area_um2). Run 18 is
``make signoff`` in one invocation on a clean clone; it stopped only at the top's clock report at TT, for a missing
make prerequisite (the slacks and area are the top's). Run 19, the closing run, is ``make signoff`` on a clean
clone of the fixed commit: it ran to its end with every check passing and repeated run 18's databases.

Run 20 judged the tile's new hold split at the tree stage, first with BUFx2 hold repair (20a), then with the
kit's delay cells (20b, the row). Run 21 is ``make signoff`` on a clean clone of be08c1a; its tile is the row 21a,
and its top, taken again from the tree stage on f3604cd after two stopped trials, failed detailed routing with
2 violations left (21b: WNS and hold at global route after repair). Run 22 is ``make signoff`` on a clean clone
of afcddda, whose tile signed off and whose top was stopped in the tree stage. Run 23 was stopped in the tile's
routing once its tree stage showed the same E3 delay cells as before. Run 24 was an uncommitted tree-stage trial of the tile's E3 delay cells, stopped and not kept. Run 25 took the top of
5d37ad4 with run 21's tile through detailed routing (clean) into the ECO stage, whose reroute had not finished
when the session ended (slack and hold extracted before the ECO stage).

Runs 26 to 28 ran on a machine that was then shut down, and their builds were lost (their record keeps the
figures written down while they ran). Run 29 is ``make signoff`` in a clone of a8e03b1 brought to 010d083
before the top's tree stage ran again; both levels are routed, the tile signs off and the top fails only the
record check and its own clock report (one compaction register 25.2 ps early).

Run 30 is ``make signoff`` on a clean clone of 1dc1cb0 on a new host. The tile signed off with run 29's figures;
the top's ECO stage stopped on DRT-1231 in its reroute after one hold buffer, so the row gives the top's
extracted slacks before the ECO stage. Run 31 is ``make signoff`` in the same clone brought to 86e8df1, which
changed only the top's ECO stage: both levels pass the sign-off, the top once its figures were recorded. Run 32 is
the closing run of release 1.1: ``make signoff`` on a clean clone of c431707 on another host than runs 30 and 31, both levels SIGNOFF
PASS with the record check, every own check passing, every stage identical to run 30's up to the top's
routing and every figure equal to run 31's.
