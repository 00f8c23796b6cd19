Tile first synthesis and the choice of SAT
==========================================

We synthesized the tile RTL of commit daf6ed4 with Yosys to the ASAP7 LVT
slow-corner Liberty (flat, ABC delay target 735 ps, no scan yet) at both ends
of the range that the plan allows for the saturation point SAT.

=====  ======  =====  ===========  =========
SAT    cells   flops  clock gates  area um2
=====  ======  =====  ===========  =========
31     18,101  1,906  4            2,476
15     13,763  1,778  4            2,011
=====  ======  =====  ===========  =========

The plan expected about 28,000 cells per tile after scan insertion. Both
values of SAT give fewer cells, and SAT = 31 comes nearest, so SAT stays at
31 and the largest threshold at 961. The planned tile size is corrected in
the specification to the placed count (run 02) rather than padded.

Not run here: timing with wires, which run 02 gives.
