Tile mutants and the pair sweep
===============================

The first mutant run of the tile bench (signoff, default draw, RTL of
commit daf6ed4, bench runs vectors and control) caught 16 of 30 mutants over
all modules, against 26 needed. The survivors sat in single pair units:
entries of the square tables (``value == SAT_W'(i)`` stuck at 0 in one
pair's ``eta_square``), constant bits of ``DIST_W'(i * i)``, and bit 7 of one
pair's phi difference. Two reset mutants (``cfg_out_shift`` and
``casc_out_update``) also survived.

Random words rarely put one pair's distance at the threshold edge, so a
mutant inside one of the 64 pair units was never seen at the pins. We added
two runs to the tile bench:

- pairs: every saturated |deta| and |dphi| from 0 to 31 and the edges
  beyond, in both signs and across the phi wrap, at T = dist2 and
  T = dist2 + 1, eight isolated pairs a word, so every pair unit's table
  entries reach an output.
- reset: reset in the middle of a chain shift and with words in every
  pipeline stage, with all control outputs checked low after the edge.

======================  ===========  ===========
draw                    all (26/30)  control (14/20)
======================  ===========  ===========
before, default         16           18
after, default          30           20
after, seed 2           30           20
after, seed 3           29           20
======================  ===========  ===========

The remaining survivor of seed 3 keeps E1's clock enable on during scan
enable, which no pin can show because E2 loads only after E1 loaded the
same word. Commit 009d599.
