make signoff from a clean clone
===============================

``make signoff`` was started at 06:41 on a fresh clone of commit 314cffc, with an empty ``build/``, beside run
14 (which was taken from the grid stage on in the working checkout). It was stopped at 09:53, in the top's
detailed routing, to leave the machine to run 14's ECO stage, so it did not reach the top's sign-off or the
own checks. What it ran:

========================  =================================================================================
step                      result
========================  =================================================================================
tile, synthesis to GDS    every stage ran; final summary identical to run 11's
tile views                LEF, Liberty SS/TT/FF, netlist, SPEF, SDC written
tile sign-off             SIGNOFF PASS, 28 checks; setup +77.435 ps, hold +6.671 ps, 2.9806 mW, 21,858
                          synthesis cells, die 5,601.1 um2: the same figures as run 11's recorded sign-off
top synthesis             netlist identical to run 14's (byte for byte)
top floorplan to tree     placement and tree-stage summaries identical to run 14's
top detailed routing      violations after passes 0 to 3: 10,475, 2,099, 1,575, 99, as in run 14; stopped
========================  =================================================================================

So the flow repeats itself at a fixed thread count through the tile's sign-off and the top's first four
routing passes. ``make signoff`` has still not run to its end in one invocation; the top's routing, ECO,
finishing and sign-off, and the own checks, ran only in run 14's checkout.
