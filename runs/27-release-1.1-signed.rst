Release 1.1: ECO stage fixed, both levels pass sign-off
=======================================================

Run 31 is ``make signoff`` in run 30's clone (``/work/relB``, build under ``/var/cache``) after ``git pull`` to
86e8df1. The only build input that changed is ``flow/olr_top/eco.tcl``, so make redid the top's ECO stage,
finishing, sign-off and the own checks, and the tile's sign-off, and took every earlier stage from run 30's
clean clone of 1dc1cb0. It ran 34 minutes. It is a development run, not the closing run of a clean clone of
the release commit.

Fix
---

The ECO stage's facing trim now undoes a swap that leaves the trimmed register farther from its target. On
the same extracted routing as run 30::

    clock_delay_1_03059 to HB4xp67_ASAP7_75t_R above 51 flops would take u_compact.word_valid_reg from -9.2
        to 27.8 ps, undone
    facing_leaf_1 to BUFx6f_ASAP7_75t_R above 1 flops would take u_compact.word_valid_reg from -9.2 to 11.9 ps,
        undone
    Facing registers against u_tile_0 e0_mean: -6.5 to 6.7 ps
    Facing registers against u_tile_7 e3_mean: -9.2 to 8.5 ps
    After 16 facing clock cells changed flavour:  func setup SS 128.6, hold FF -5.9  shift setup SS 709.2, hold FF 3.3
    Hold by threshold voltage, round 0, 20 cells to RVT:  func setup SS 128.6, hold FF 2.0  shift setup SS 709.2, hold FF 5.2
    ECO: 20 cells moved to RVT, no net rerouted

Results
-------

- ``olr_tile``: SIGNOFF PASS, 28 checks, the same figures as runs 29 and 30.
- ``olr_top``: 29 of 30 checks passed and ``record`` failed, as the figures had moved from release 1.0's
  (power 35.07 against 53.65 mW, setup +128.6 against +103.2 ps). ``signoff run signoff/olr_top.toml --record``
  on the same build then wrote them to ``runs/signoff.csv`` and ended with SIGNOFF PASS (29 checks, record not compared while recording).
- Own checks, all passing: four-state simulation, both clock reports at SS, TT and FF, the floorplan and scan
  targets of both levels (the top's nine chains included), the scan flush through every chain, the SLVT share
  (0.1% and 0.6%) and flat timing with the model comparison in func and shift at SS and FF (10,596 slacks, none
  more than 25 ps apart).

Top clock report (``build/olr_top/reports/clock_*.txt``):

=================================== =========== =========== ===========
figure                              SS          TT          FF
=================================== =========== =========== ===========
tile pin spread                     16.2 ps     --          14.2 ps
skew across all tiles               43.9 ps     --          37.4 ps
assembler against tile 0 E0, worst -6.5 ps      6.0 ps      6.6 ps
compaction against tile 7 E3, worst 8.5 ps      4.3 ps      -9.2 ps
SRAM clock pins ahead of feeders    31.6 to     22.2 to     17.1 to
                                    42.1 ps     33.3 ps     29.1 ps
=================================== =========== =========== ===========

Flat timing at FF, worst hold by boundary class (func and shift alike): tile to tile +56.1 ps, top to tile
+39.0 ps, tile to top +3.7 ps (model +57.5, +41.3 and +3.9 ps).

Before and after
----------------

Release 1.0 is run 19 (``make release-figures`` on its build, power with the SRAMs counted once as measured in
run 22's record); release 1.1 is run 31.

=========================================== ======================= =======================
figure                                      release 1.0 (run 19)    release 1.1 (run 31)
=========================================== ======================= =======================
tile hold buffers                           3,539                   616
  on tile inputs / in scan shift            3,455 / 84              579 / 37
top hold buffers                            1,927                   646
  top inputs / SRAM inputs / scan shift     591 / 548 / 737         220 / 164 / 257
  tile to top / top internal                42 / 9                  0 / 5
tile placed cells / cell area               26,392 / 3,128.1 um2    23,468 / 2,936.2 um2
top placed cells / cell area                23,069 / 4,243.0 um2    21,759 / 4,163.3 um2
tile LVT / RVT / SLVT cells                 22,767 / 3,595 / 30     22,767 / 672 / 29
top LVT / RVT / SLVT cells                  --                      20,416 / 1,220 / 123
tile power, TT, its workload                2.981 mW                2.188 mW
  internal / switching / leakage            1.767 / 1.189 / 0.025   1.309 / 0.854 / 0.025
  clock / sequential / combinational        0.361 / 0.681 / 1.939   0.366 / 0.680 / 1.141
top power, TT, workload, SRAMs counted once 41.65 mW                35.07 mW
  top cells: clock / sequential / comb.     2.89 / 2.50 / 0.93      2.79 / 2.51 / 0.80
  tiles and SRAMs                           35.32 mW                28.98 mW
tile setup SS / hold FF, sign-off           +77.4 / +6.7 ps         +81.9 / +5.6 ps
top setup SS / hold FF, sign-off            +105.4 / +2.9 ps        +128.6 / +2.0 ps
flat boundary hold at FF, func and shift    +5.7 ps                 +3.7 ps
model against flat, derated                 21.3 SS / 15.6 FF ps    18.0 SS / 13.7 FF ps
detailed routing of the top                 35 passes               8 passes
=========================================== ======================= =======================

The release 1.1 figures are from ``python3 flow/release_figures.py`` on run 31's build, the hold buffers by
class from ``flow/hold_classes.tcl`` as that script runs it. Release 1.0's top Vt split was not taken. Both
hold-buffer goals of the release (at most 1,000 at each level) are met, and both levels take less power. The
top's scan-shift and input hold buffers keep the causes written in the README's weaknesses. The flat boundary
hold at FF is lower than release 1.0's (+3.7 ps, tile 7 into the compaction register) but stays above 0 at every
boundary pin, which is the release's target.

Layout pictures: ``runs/top_final.png`` and ``runs/tile_final.png`` (run 31; the tile is run 30's).
