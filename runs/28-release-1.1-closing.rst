Release 1.1: closing run on a clean clone of the release commit
================================================================

Run 32 is ``make signoff`` on a clean clone of c431707 (``git clone`` of ``main``, ``build`` a link to an
empty folder under ``/var/cache``, HOME set to an empty folder), on a host other than the one of runs 30 and 31,
15 cores, thread counts as committed. It ran in one invocation from 00:35:27 to 02:55:03 (2 h 19 min 36 s, from
the times of its log and of its last output). Its exit status was not captured; the log ends without a make
error, and the Makefile's last step exits non-zero when either level's sign-off or any own check fails.

Stage times, from the times of each stage's log:

=========================================== ==========
stage                                       ends at
=========================================== ==========
tile flow, synthesis to GDS                 22 min
top synthesis, floorplan, grid, placement   26 min
top tree stage                              76 min
top routing (detailed routing 41.6 min)     124 min
top extraction, ECO stage, finish, GDS      131 min
top sign-off beside the own checks          140 min
=========================================== ==========

The tile's sign-off ran beside the top's flow, as ``make signoff`` does.

Results
-------

- ``olr_tile``: SIGNOFF PASS, 28 checks (not applicable: frozen, macros, antenna, rebuilt, levels, faults).
  Area 2,936.2 um2, 2.1875 mW, setup +81.9 ps SS, hold +5.6 ps FF: the figures of runs 29 and 30.
- ``olr_top``: SIGNOFF PASS, 30 checks, the record check included (not applicable: frozen, antenna, rebuilt,
  faults). Its figures equal those recorded from run 31 in ``runs/signoff.csv``: cell area 4,163.28 um2,
  35.07 mW, setup +128.6 ps SS, hold +2.0 ps FF, wire 262,413 um, IR drop 0.91%, clock slew 38.4 ps at TT,
  port skew 33.5 ps.
- Own checks, all passing: four-state simulation, both clock reports at SS, TT and FF, the floorplan and scan
  targets of both levels (the top's nine chains included), the scan flush through every chain, the SLVT share
  (0.1% and 0.6%), flat timing with the model comparison in func and shift at SS and FF (10,596 slacks, none
  more than 25 ps apart).
- ``signoff lock``: LOCK PASS (0 of 4 locked files missing or changed, 0 pending rows off the locked list).
- Detailed routing of the top was clean after pass 8 (violations 10,200, 1,686, 1,323, 35, 6, 6, 1, 1, 0),
  and the route tail report (``build/olr_top/reports/route_tail.txt``) reads 0 passes after the eighth. Global
  route had no overflow; after repair it read -30.0 ps setup at SS and -0.8 ps hold at FF on global-route
  parasitics, as in run 30.
- ECO stage: facing registers -6.5 to 6.7 ps against tile 0's E0 and -9.2 to 8.5 ps against tile 7's E3 after
  16 clock cells changed flavour; 20 cells moved to RVT for hold (-5.9 to +2.0 ps at FF); no net rerouted.
  These are run 31's lines.
- ``make views`` on the build, with the clone at c431707: 22 files and ``MANIFEST.tsv`` in ``build/views``.
  (It was first run with the clone pulled to 60be32b, which adds only ``make worst-paths``; that manifest named
  60be32b as the checkout, so the views were gathered again at c431707.)

Worst paths
-----------

``make worst-paths`` (``flow/worst_paths.sh``) on this build wrote the worst setup and hold path of each mode and
corner from the sign-off's own timing reports: ``runs/worst_paths_olr_tile_run32.txt`` and
``runs/worst_paths_olr_top_run32.txt``. In short:

========= ============ ==================================================================== =========
level     check        path                                                                 slack
========= ============ ==================================================================== =========
olr_tile  setup, SS    ``u_config.step[2]_reg`` to ``g_victim[7].g_killer[5].u_pair``          +81.9 ps
                       ``.phi_distance_e1[3]_reg``
olr_tile  hold, FF     ``casc_out_valid_reg`` to ``g_victim[5].g_killer[2].u_pair``              +5.6 ps
                       ``.phi_distance_e1[0]_reg``
olr_top   setup, SS    ``u_assembler.data_slot[2]_reg`` to                                    +128.6 ps
                       ``u_side_channel.g_stage[1].stored[62]_reg``
olr_top   hold, FF     ``u_feeder_jet.g_entry[5].stored[15]_reg`` to                            +2.0 ps
                       ``u_feeder_jet.g_entry[7].stored[15]_reg``
========= ============ ==================================================================== =========

The worst shift-mode paths are the func ones at both levels for hold; for setup in shift the tile's worst is
the func path against shift's period, and the top's is the ``core_rst_n`` input to ``tile_rst_n_q[7]_reg``
under its max-delay constraint (+709.2 ps).

Two hosts, stage by stage
-------------------------

``make stage-hashes`` on this build wrote ``runs/stage_hashes_run32.tsv``. Against run 30's
(``runs/stage_hashes_run30.tsv``: a clean clone of 1dc1cb0 on the other host), whose build inputs differ from
c431707 only in ``flow/olr_top/eco.tcl``:

- ``olr_tile``: every stage is identical, synthesis to the final DEF and netlist.
- ``olr_top``: every stage is identical, synthesis through ``6_route`` (the routed DEF and netlist).
  ``6_eco`` and ``6_final`` have no run 30 counterpart, since run 30's ECO stage stopped on DRT-1231 and its
  build went on to run 31 with the changed ECO stage. Run 32's top figures, ECO lines, clock reports and final
  picture (same sha256 as ``runs/top_final.png``) equal run 31's, which ran the same ECO stage on run 30's
  routing.

So for release 1.1 no stage differs between the two hosts. Release 1.0's difference between hosts (two slew
buffers' orientation in the placed top, run 17 against run 19) did not come back here.

Before and after
----------------

Release 1.0 is run 19 (``make release-figures`` on its build, power with the SRAMs counted once as measured in
run 22's record); release 1.1 is run 32 (``make release-figures`` on its build; the same figures as run 31).

=========================================== ======================= =======================
figure                                      release 1.0 (run 19)    release 1.1 (run 32)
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
detailed routing of the top                 35 passes               9 passes (0 to 8)
make signoff on a clean clone               2 h 32 min              2 h 20 min (other host)
=========================================== ======================= =======================

Flat timing at FF, worst hold by boundary class (func and shift alike): tile to tile +56.1 ps, top to tile
+39.0 ps, tile to top +3.7 ps (model +57.5, +41.3 and +3.9 ps). Top clock report at SS: tile pin spread
16.2 ps, skew across all tiles 43.9 ps, SRAM clock pins 31.6 to 42.1 ps ahead of their feeders.

Both hold-buffer goals of the release (at most 1,000 at each level) are met, and both levels take less power on
the same workloads. Release 1.0's top Vt split was not taken. The top's link-input, SRAM-input and scan-shift
hold buffers keep the causes written in the README's weaknesses.

Layout pictures: ``runs/tile_final.png`` and ``runs/top_final.png`` (run 32's are byte-identical to them).
