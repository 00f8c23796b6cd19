Top with the fixed flow, and its sign-off
=========================================

Run 12 repeated the top from synthesis with the tile of run 11 and the flow fixes found by run 10's sign-off
(commit 6ae7ac8): SRAM clocks only on ungated nets, clock cells sized within 55 ps of slew at SS, 20% slew
margin at global route, extraction for the ECO in a session of its own, and split DEF paths in the stream.

=============================  ==========  ==========
figure                         run 10      run 12
=============================  ==========  ==========
setup, func, SS (extracted)    +88.1 ps    +111.1 ps
hold, func, FF (extracted)     +3.6 ps     +1.2 ps
hold, shift, FF (extracted)    +8.9 ps     +8.3 ps
routing violations             0           0
standard cells                 24,945      25,416
sign-off checks passed         6           27
=============================  ==========  ==========

The routed top passes equiv, rtl, gatesim (22 runs), crossings, lvs, routing, drc, electrical, slack, power
(53.6 mW) and levels, among 27 checks. It fails two:

- ir: 3.44% on VDD at ``u_sram_jet.u_macro`` and 4.88% on VSS at ``u_sram_eg.u_macro`` (limit 1.5%). The SRAMs
  draw their planned 3 mW each through the 0.12 um M5 straps of the core grid into their M4 pins, and the drop
  sits at their west edge. The fix is a grid of the SRAMs' own, with wider M5 straps at a finer pitch, in the
  floorplan and grid stages, which means the top's flow again from the grid.
- clocks: 17 output registers (``out_*_count``, ``out_valid``) 80.6 ps before the mean of the port registers
  at SS (limit 50 ps), and 9 clock pins at 69.3 ps of slew at TT (limit 60 ps), among them
  ``tile_rst_n_q[7]_reg``. Both sit on small leaves of the east cluster. The slew rule added to the tree
  stage after run 10 judged every cell by the slew at its group's flops, so it also sized the delay cell
  ahead of the east ungated group, where the leaves set the slew, up to a BUFx12, and the group lost its
  delay.

Own checks on run 12: scan flush through all nine chains (21,620 flops) passes, SLVT share 0.5%, and the top
clock report gives 424.7 ps of insertion, 40.4 ps of skew across the tiles and 11.5 ps between the tile pins
at SS. The assembler and compaction registers arrive 26 and 32 ps (worst 33 and 63 ps) before the tile flops
they face (plan 15 ps), because the tree stage's estimate with M5's wire values runs 23 to 43 ps late on the
top's spine and cluster nets. Estimated with M7's values, run 10's tree came within 5 ps of every group's
extracted arrival, and the tile branch 19.8 ps early. A tree stage with that estimate reached the facing
targets within 2 and 5 ps (run 13, tree stage only); it was stopped during detailed routing to leave the
machine to the ECO below, so it has no routed result, and the committed tree stage is still run 12's.

The calibrated tree stage of run 13 differs from the committed one in the wire estimate and the targets::

    set_wire_rc -clock -layer M7
    set tile_branch_drift 19.8
    set target [expr {[arrival $tile_pins] + $tile_branch_drift + $port_mean}]

with the same drift added to the tile pins' targets and to the facing registers' targets. Its tree stage gave
setup +17.3 ps at SS and hold +3.6 ps at FF, with the facing registers at 401.4 ps against 403.0 ps
(assembler) and 414.7 ps against 419.3 ps (compaction).

ECO attempts on run 12
----------------------

The ECO stage was given a clock repair for the two clock misses: delay cells between the east leaves and the
17 early output registers (their means moved to 417 and 449 ps at SS in the ECO's own estimate, against
the port registers' mean of 408 ps), and a BUFx8 of their own for the clock pins over 55 ps of slew at SS::

    Port registers: mean clock arrival 408.1 ps at SS, 17 more than 40 ps early
    Leaf clkbuf_2_1_0_clock_east_flops_net: 4 port registers now at 449.2 ps after 2 delay cells
    Leaf clkbuf_2_3_0_clock_east_flops_net: 13 port registers now at 416.7 ps after 1 delay cells

Both reroutes stopped in the router's third pass on a pin of a flop that no change had touched, in the west
cluster, 450 um from every change::

    [ERROR DRT-1231] Pin u_feeder_mu.g_entry\[0\].stored\[27\]_reg/D does not have access point

The first attempt also repaired hold to 3 ps (16 hold buffers, 200 nets to reroute); the second repaired only
misses and rerouted the nets of every cell within 2 um of a change (102 cells, 1,800 nets); each took about
35 minutes to the stop. The clock repair is therefore off unless ECO_CLOCK_REPAIR=1, and by default the ECO
stage passes run 12's routed database on unchanged, as it did in run 12. The next attempt should also destroy
the wires of that flop's nets before the reroute. No routed database with the clock repair exists.
