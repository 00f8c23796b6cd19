Tile clock targets
==================

Run 06b missed two of the plan's tile clock targets: the worst port flop sat 21.9 ps from the mean at SS
(limit 15 ps) and E0 led E3 by only 9.6 ps at FF (limit 10 to 20 ps). Two E3 flops hung on the ungated tree
and arrived 20 ps before the gated ones, every E3 leaf had been left at BUFx2 by a target that was too late,
and the sizing trials read timing from nets that only the changed cell had re-estimated, which ran a few ps
fast.

The tree stage (commit 24c32be) now balances the buffers below the E0 and E3 gates level by level toward
each group's mean, reads each size trial as a change against the cell's present size, sets the lead with two
delay cells ahead of the E3 gate (chosen from 36 pairs for a lead inside the window at SS and FF after the
extraction drift measured on the previous routed tile) and moves the other subtrees to the midpoint of E0
and E3. A first trial with the older drift figures landed at 20.8 ps of lead at SS and 15.2 ps of port flop
offset, both just outside. Run 11 is the second trial.

=========================  ==============  ==============  ===========
figure, routed (SS/TT/FF)  run 06b         run 11          limit
=========================  ==============  ==============  ===========
E0 lead over E3            15.9/12.1/9.6   17.3/13.7/11.9  10 to 20 ps
worst port flop offset     21.9/16.5/13.4  13.2/12.1/12.4  15 ps
insertion (SS)             246.1 ps        233.8 ps        350 ps
skew (SS)                  45.6 ps         27.4 ps         80 ps
setup, func, SS            +75.7 ps        +77.4 ps        >= 0
hold, func, FF             +5.1 ps         +6.7 ps         >= 0
hold, shift, FF            +8.2 ps         +12.0 ps        >= 0
cell area                  3,147.1 um2     3,161.8 um2     --
=========================  ==============  ==============  ===========

The tile gives SIGNOFF PASS on run 11 (28 checks, power 2.98 mW). The margins to the clock limits are small
(2.7 ps of lead at SS, 1.9 ps at FF, 1.8 ps of port flop offset), and the drift figures come from one routed
trial.
