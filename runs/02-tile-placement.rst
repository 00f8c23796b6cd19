Tile placement at full size
===========================

Flow of commit e06fccc: Yosys synthesis with scan flops (SDFHx1), floorplan
at 52% target utilization with an outline twice as tall as wide, power grid,
pins by object band, timing-driven global placement, chain stitching and
detailed placement, 8 threads.

==================  ===========  ==========
figure              synthesis    placed
==================  ===========  ==========
cells (no taps)     21,858       22,441
flops               1,906        1,906
buffers             1,346        1,937
cell area um2       2,744.6      2,832.8
utilization         52.2%        53.8%
SLVT share          0%           0%
WNS at SS           --           +19.3 ps
TNS at SS           --           0
==================  ===========  ==========

Die 52.92 x 105.84 um (core 50.76 x 103.68 um). Setup carries 135 ps of
uncertainty until the tree is built (30 ps, 80 ps of tile skew and 25 ps of
clock OCV) and 5% derates.

The worst path starts at the active step register and runs through the
killer class select into a pair's phi difference::

    u_config.step[0]_reg/QN (SDFHx1)        96.92
    place5673/Y (BUFx3, fanout 38)          269.55
    ... subtract and saturate, 6 MAJx2 ...  652.83
    u_pair.phi_distance_e1[2]_reg/D         813.67
    data required time                      832.95
    slack (MET)                              19.28

The class-select bits fan out to 272 multiplexer selects over the tile
height, so 170 ps of this path is buffering. The E0 column forms at the
west edge and E3 at the east edge without placement regions (picture
tile_place.png: E0 red, E3 blue, E1 and E2 green).

Not checked here: hold, which the clock tree stage repairs.
