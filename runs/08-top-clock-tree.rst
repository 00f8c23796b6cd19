Top clock tree
==============

The top's tree (flow/olr_top/cts.tcl, estimated parasitics after the tree,
RTL of commit 9fdc5e3) has one register tree for core_clk whose sinks are
the top's flops, the four SRAM clock pins and the eight tile clock pins,
balanced so that the tiles' flops (the tile's own insertion from its clock
pin, measured on the routed tile of run 06b) and the top's flops facing
them arrive together. Repair ran at SS and FF together.

===================================  ============  ============  ========
figure (SS unless marked)            plan          measured      met
===================================  ============  ============  ========
root to tile clock pins              245 ps        213.8 ps      yes
tile pins matched                    20 ps         0.8 ps        yes
root to any flop                     595 ps        432.3 ps      yes
skew across all tiles                100 ps        36.9 ps       yes
assembler outputs against tile 0 E0  15 ps         19.7 ps       no
compaction input against tile 7 E3   15 ps         -23.9 ps      no
SRAM clock pins against feeders      balanced      3.1 to 8.4    yes
setup at SS / hold at FF             >= 0          +23.0 / +3.4  yes
===================================  ============  ============  ========

At FF the same tree gives 145 ps to the tile pins (0.8 ps spread), 279 ps to
the latest flop and 24.5 ps of skew across the tiles. The worst facing
flops are the valid and mask bits at the ends of the assembler and
compaction registers; their means are within 2 and 10 ps. Routing of this
database had not finished when this record was written.
