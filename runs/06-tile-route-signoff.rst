Tile clock tree, routing and first full sign-off
================================================

The tile went from placement to GDS with the flow of commit 9ccc841 (clock
tree with the E3 clock gate delayed behind a delay cell, repair at SS and FF
together with a 6 ps hold margin, shift-mode hold repair, global route that
stops on overflow, fill, detailed route on 8 threads, KLayout stream).

The first full sign-off failed five checks. Three came from one cause: the
tile bench raises scan_en_in during reset to check the feedthrough, and in
the netlist the scan flops then shift instead of resetting, so gatesim, and
with it power and ir, failed at cycle 5. equiv compared the stitched scan
chains against the unstitched synthesis netlist because the configuration
said scan went in at synthesis. electrical found 1,913 scan-enable pins at
19.2 ns of slew (no tree on the constant scan enable), and clocks found 32
E2 clock pins at 75.8 ps at TT after the E2 gate was downsized.

Fixes: the bench judges reset edges only with scan enable low; the
configuration states that the chains are stitched in the layout; the route
stage builds a scan-enable tree; the clock stage keeps the gates' slew.

========================  ================  ================
figure                    run 1 (18:18)     run 2 (20:10)
========================  ================  ================
func setup SS/TT/FF ps    +62.3/+202/+262   +75.7/+194/+259
func hold SS/TT/FF ps     +19.6/+12.7/+4.1  +21.5/+11.5/+5.1
shift hold FF ps          +9.1              +8.2
overflow, DRC             0, 0              0, 0
wirelength um             132,276           135,110
clock insertion SS        239 ps            246 ps
skew SS/TT/FF             33/34/-- ps       46/35/28 ps
E0 lead over E3 SS/FF     11.7/6.9 ps       15.9/9.6 ps
worst port flop offset    16.4 ps (SS)      21.9 ps (SS)
cells, area               26,381, 3,133     26,423, 3,147
sign-off                  5 checks fail     record only
========================  ================  ================

The second run passes every sign-off check but ``record``, which needs the
first recorded figures. A run with ``--record`` on the same database then
gave SIGNOFF PASS for olr_tile (27 checks passed) and wrote
``runs/signoff.csv``. Clock slew at TT is 47.4 ps (limit 60), static IR
drop 0.14% (limit 0.5%), power 2.93 mW on the vectors workload, port skew
21.9 ps against sign-off's 30 ps.

Not met, from the plan's clock budgets and held by the project's clock
report: the worst port flop is 21.9 ps from the mean at SS (plan 15 ps), and
E0 leads E3 by 9.6 ps at FF (plan 10 to 20 ps). The E3 flops spread over
about 30 ps because some branches of its gate's tree are long. 3,562 hold
buffers, mostly for the -32 ps input hold budget and the E0 to E3 path, add
9% of area; they are why the tile is 26,423 cells, not the 22,441 placed.
