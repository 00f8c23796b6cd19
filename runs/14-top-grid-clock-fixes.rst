Top supply grid and tree stage fixes
====================================

Run 12's top sign-off failed two checks: static IR drop (3.44% on VDD, 4.88% on VSS, limit 1.5%) and clocks
(17 output registers 80.6 ps before the port registers' mean at SS, limit 50 ps; 9 clock pins at 69.3 ps of
slew at TT, limit 60 ps). Run 14 takes the top again from the grid stage with the fixes below (commit
314cffc), on run 12's floorplan and the tile of run 11.

Supply grid probes
------------------

Each probe replaced the supply grid of run 12's routed database with a variant (``pdngen -ripup``, then the
variant's grid) and ran only the ``ir`` check of the sign-off command on it, at the workload's power. Signal
wires were left as they were, so these databases are for the drop only. Probes A to C kept the old bump
model (VSS bumps 10.8 um east of the column, one M9 strap a bump); D to F used the new one, in which every bump
feeds each M9 strap of its net under its 16 um pad.

=====  ====================  ====================  ====================  ====================  ======  ======
probe  M7 straps             M8 straps             M9 straps             SRAM grid             VDD     VSS
=====  ====================  ====================  ====================  ====================  ======  ======
run12  0.544 um every 10.8   1.6 um every 21.6     1.6 um every 21.6     none (core M5 5.4)    3.44%   4.88%
A      as run 12             1.6 um every 10.8     4.0 um every 21.6     none                  2.01%   2.40%
B      as run 12             2.0 um every 10.8     6.0 um every 21.6     none                  1.63%   2.09%
C      as run 12             as B                  as B                  M5, M6 every 1.08     1.43%   1.92%
D      as run 12             1.8 um every 6.0      1.8 um every 6.0      M5, M6 every 1.08     1.18%   1.39%
E      as run 12             as D                  as D                  M5 1.08, M6 2.16      1.21%   1.46%
F      0.544 um every 5.4    as D                  as D                  M5, M6 every 1.08     1.15%   1.19%
=====  ====================  ====================  ====================  ====================  ======  ======

Pitches are for one supply, in um. A and B break the deck's 2 um width limit on M9 and served only to size
the mesh's share of the drop. The worst points stay in the west cluster (feeder channel and SRAMs), where the
feeders and the four SRAMs draw from the bumps nearest the die's west edge: the VSS drop in D was 5 to 10 mV
over the whole cluster, 4 mV even under its VSS bump, so both the mesh and the lower grid count. F is the
committed grid. M7 gives up 20% of its tracks to the supply; the top's vertical signals used 3.7% of M7 in
run 12's global route.

Tree stage
----------

- Clock wires are estimated with M7's values, and the tile branch's measured drift of 19.8 ps is added to the
  tile pins' targets (the calibration of run 13).
- The 55 ps slew rule for a sized cell is read at the cell's own clock-pin loads, with 100 ps at the inputs of
  further clock buffers. Run 12 read it at the group's flops, two buffers down, where one slow leaf set the
  slew for every size, so the east group's delay cell was made as fast as it could be and the group ended
  80 ps early.
- A leaf over 40 ps of clock slew at SS moves to the middle of its flops, then takes larger sizes. The leaf
  that gave run 12's 69.3 ps at TT sat 20 um from its 17 flops: 57.5 ps in this stage's estimate, 30.6 ps
  after the move.
- A delay chain now passes its target and trims its last cell; before, the chain stopped up to 24 ps short,
  and sizing, which can only make an HB4 faster, could not close the gap.

On run 12's placement the tree stage gives:

====================================  ==============  ==============
figure at SS, tree stage estimate     run 12          run 14
====================================  ==============  ==============
latest group against the target       +3 ps           +10.0 ps
earliest group against the target     -87 ps (east)   -6.8 ps
delay cells                           32              100
assembler registers, target           417.6 / 408.2   403.5 / 402.9
compaction registers, target          426.2 / 423.9   420.8 / 419.2
setup after repair                    +19.2 ps        +10.3 ps
hold buffers                          2,229           3,352
====================================  ==============  ==============

Routing, ECO and sign-off
-------------------------

The global route had no overflow (M7 at 4.0% of its tracks). Detailed routing ended with no violation after
a long tail (9 violations at the sixth pass, one from there to the 41st), 2 h 13 min on 8 threads, part of it
beside run 15. Extracted, the routed top had setup +92.4 ps at SS and hold -9.0 ps at FF. The ECO stage of
commit 314cffc repaired the hold with 16 buffers, and the reroute of their 129 nets stopped on DRT-1231 at
``u_compact.g_entry[1].g_slot[7].stored[43]_reg/D``, as run 12's two clock repairs had. The ECO stage of
commit 50ee954 instead moved the 41 LVT cells of the paths within 2 ps to RVT, with no reroute: hold +2.1 ps
at FF, setup unchanged.

=====================================  ==============  ==============  ==========
figure                                 run 12          run 14          limit
=====================================  ==============  ==============  ==========
setup, func, SS (extracted)            +111.1 ps       +92.4 ps        >= 0
hold, func, FF (extracted)             +1.2 ps         +2.1 ps         >= 0
hold, shift, FF (extracted)            +8.3 ps         +8.8 ps         >= 0
static IR drop, VDD / VSS              3.44% / 4.88%   1.08% / 1.36%   1.5%
clock slew at TT, worst pin            69.3 ps         43.4 ps         60 ps
port-register skew at SS               80.6 ps         25.6 ps         50 ps
insertion to any flop (SS)             424.7 ps        438.8 ps        595 ps
skew across the tiles (SS)             40.4 ps         47.3 ps         100 ps
tile clock pins matched (SS)           11.5 ps         18.4 ps         20 ps
assembler outputs to tile 0, worst     32.8 ps         27.3 ps         15 ps
compaction inputs from tile 7, worst   62.5 ps         36.0 ps         15 ps
standard cells                         25,416          26,895          --
power (workload, TT)                   53.6 mW         53.7 mW         --
sign-off                               27 pass, 2 fail SIGNOFF PASS    --
=====================================  ==============  ==============  ==========

The top gives SIGNOFF PASS (29 checks, ``build/signoff_top``, recorded in ``runs/signoff.csv``). The clock
figures come from the sign-off (slew, port-register skew) and from ``flow/olr_top/clock_report.tcl``. The
scan flush through all nine chains (21,620 flops) passes once ``tests/scan/flush.py`` also models the RVT and
SLVT flavours of its hand-written flops, which the ECO stage's swap brought into the netlist; before that it
failed on the missing module. SLVT share is 0.5%.

Two targets are still missed. The facing registers miss the plan's 15 ps: the tree stage placed them within
0.6 and 1.6 ps of their targets in its own estimate, and the routed arrivals drift from it by up to 35 ps on
the compaction side. Flat timing at FF (``tests/flat/run.sh``) finds two hold misses on paths from tile 7 to
the compaction registers, ``u_tile_7/casc_out[395]`` at -2.7 ps and ``[575]`` at -0.6 ps, where the tile
model gives +5.1 and +6.2 ps; the sign-off times the tiles by their model and passes. With the derates the
model and the flat slacks lie up to 55.5 ps apart at SS (4,143 of 10,596 slacks over 25 ps) and 32.6 ps at FF,
without them 25.8 ps (3 slacks) and 16.4 ps.

A probe of the ECO stage with a 10 ps hold margin (337 cells to RVT, setup +69.2 ps) left both flat hold
misses as they were (-2.7 and -0.6 ps) and the model's slack on those pins unchanged: their top-level paths had
no LVT cell to move. It was not kept; the committed stage takes paths within 2 ps.
