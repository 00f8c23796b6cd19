Release 1.1: facing leaf closed, ECO reroute stopped
====================================================

Run 30 is ``make signoff`` on a clean clone of 1dc1cb0 on a new host (15 cores, empty build folder), the first
run of the tree stage that treats a net driven by a ``clkbuf_`` branch buffer as a branch net (04bae6f). It
stopped after 294 minutes in the top's ECO stage, so the top has no final database, no sign-off and none of its
own checks. The tile completed and signed off.

Tile
----

The tile's figures equal run 29's, which ran on another host: SIGNOFF PASS with 28 checks, cell area 2,936.2
um2, 2.1875 mW, setup +81.9 ps at SS and hold +5.6 ps at FF, 23,468 cells (LVT / RVT / SLVT 22,767 / 672 / 29),
detailed routing clean with no pass after the eighth. ``make stage-hashes`` on this build lists the sha256 of
each stage's DEF and netlist (``runs/stage_hashes_run30.tsv``) for a comparison with a later host.

Top tree stage
--------------

``u_compact.word_valid_reg`` now leaves the branch net of ``clkbuf_2_2_0``::

    Facing registers: 1 of set 1 moved off the branch net of clkbuf_2_2_0_clock_east_flops_net to facing_leaf_1,
        -13.8 ps from the target there, 7.6 ps on the new leaf
    Facing registers: 580 flops on 66 leaves at 389.6 ps against 387.4 ps

The rule now also tries the assembler's slot-clock subnets (``clkbuf_3_*``), 64 of them. Every group stayed on its
net (2.9 to 9.9 ps from tile 0's E0 level there, 21.1 to 30.1 ps on a leaf of its own), as in run 29, at a cost
of about 20 minutes of tree-stage time. The tree stage inserted 555 hold buffers (run 29: 556).

Routing
-------

Global route had no overflow. After repair the worst setup at SS on global-route parasitics was -30.0 ps, on
the path from ``u_assembler.data_slot[2]_reg`` at the west end across the die to
``u_side_channel.g_stage[1].stored[62]_reg`` (nine BUFx6f repeaters, 62 ps of wire into the last pin). Hold
at FF was -0.8 ps, with 91 hold buffers. Detailed routing ended clean in eight passes in 83 minutes. Once
extracted, setup was +128.6 ps at SS and hold -4.6 ps at FF in func, and +709.2 / +2.3 ps in shift, so the
global-route figure was 159 ps pessimistic on that path.

ECO stage
---------

The facing registers on the extracted routing were within 6.7 ps of tile 0's E0 level and, after the trims,
11.9 ps of tile 7's E3 level. ``u_compact.word_valid_reg`` came out 16.7 ps early, where the tree stage had
estimated 7.6 ps late on placement parasitics. Its trim walked up the east cluster::

    clock_delay_1_03059 to HB4xp67_ASAP7_75t_R above 51 flops, u_compact.word_valid_reg from -9.2 to 27.8 ps
    clkbuf_0_clock_east_flops_net to BUFx12_ASAP7_75t_SL above 51 flops, from 27.8 to 21.3 ps
    clkbuf_2_2_0_clock_east_flops_net to BUFx12_ASAP7_75t_SL above 9 flops, from 21.3 to 15.5 ps
    facing_leaf_1 to BUFx6f_ASAP7_75t_SL above 1 flops, from 15.5 to 11.9 ps

The first of these moves the clock of 50 other east-cluster registers by about 37 ps before the next three
take part of it back, and hold at FF fell from -4.6 to -11.7 ps after the 20 trims. Twenty cells moved to RVT
brought it to -0.4 ps, with no LVT cell left on the failing path (``tile_rst_n_q[7]_reg/SI`` in shift mode),
so the stage repaired it with one hold buffer and rerouted 12 nets. The router's first pass over the whole
die left 502 violations, the second 486, and the third stopped::

    [ERROR DRT-1231] Pin u_feeder_mu.g_entry\[5\].stored\[3\]_reg/SE does not have access point

That register sits at x = 28 um, the buffer near x = 507 um, and none of its nets was among the 12. This is the
failure of runs 12 and 14. Its cause was not found in this run, since the stage writes its violation report
only at the end.

Next
----

- Keep the facing trim from walking above a facing register's own leaf onto cells that clock many other
  registers, or stop it at the first cell that overshoots. The tree stage's estimate for the new leaf was 24 ps
  off the extraction, so the leaf should be sized on the extracted arrival in the ECO stage instead.
- Locate the reroute's violations (write the router's report after each pass, as the route stage does) before
  another buffer repair is allowed to reroute.

================================== ====================== ====================== ======================
figure                             release 1.0 (run 19)   run 29                 run 30
================================== ====================== ====================== ======================
top hold buffers, tree / routing   1,294 / 633            556 / 101              555 / 91
top setup SS / hold FF, extracted  +105.4 / +2.9 ps       +126.9 / -4.3 ps       +128.6 / -4.6 ps
  after the ECO stage              --                     +126.9 / +2.1 ps       stopped (DRT-1231)
detailed routing                   35 passes              8 passes, clean        8 passes, clean
assembler against tile 0 E0        9.1 ps                 -6.8 to 6.8 ps         -6.5 to 6.7 ps
compaction against tile 7 E3       13.5 ps                -25.2 to 8.5 ps        -6.8 to 11.9 ps
================================== ====================== ====================== ======================
