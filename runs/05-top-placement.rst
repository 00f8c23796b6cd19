Top placement and the compaction select fanout
==============================================

The first full-size placement of the top (commit c5ce76a, eight tile
instances as macros from the placed tile's views, four SRAMs, 18,964 cells
after synthesis) missed setup at SS by far more than the trial allows, with
155 ps of pre-tree uncertainty and 5% derates::

    setup at SS   WNS -595.0 ps, TNS -90300.7 ps

The worst paths started at ``u_compact.read_entry_reg``, the select between
the two crossings of the ET and quality buffer. It drove about 960
multiplexer selects, and the resizer buffered it as a chain of 17 buffers
ending in the list registers; its own input was at -244 ps. The side
channel's stage 2 was at -42 ps because a QN inverter between two stages
400 um apart had been placed at the far end of the strip.

Fix (commit 3d96cc7): one copy of the select flop per class and slot
(32 copies, each driving its 15 selects, kept apart in synthesis), the side
channel's stages storing alternate polarities so each stage-to-stage net is a
single QN-to-D wire, and the list registers holding the complement so the
flop drives the port buffer directly.

==========================  ===========  ===========
figure                      before       after
==========================  ===========  ===========
cells after synthesis       18,964       18,173
flops                       6,341        6,372
placed cells (no taps)      21,158       19,332
WNS at SS                   -595.0 ps    -20.4 ps
TNS at SS                   -90,300 ps   -60.8 ps
select to list register     -595 ps      +290 ps
side channel stage 1 to 2   -42 ps       +579 ps
==========================  ===========  ===========

The seven endpoints that still miss are count-file and level bits in the
feeders, about ten gates from ``u_read_seq.running_reg`` with no long
wire; they move from run to run with the flat ABC mapping and were at
+64 ps before. The die is 559.44 x 129.12 um: the plan's 600 um was not
needed because the feeders fit in the 25 um channel between the SRAM columns.
