Filefish-OLR integration notes
==============================

These notes are for whoever places ``olr_top`` in the chip and for whoever reuses the hardened ``olr_tile``.
Ports and registers are in the Filefish-OLR interface; budgets and the floorplan are in the Filefish-OLR
specification.

Hand-off views
--------------

``make views`` gathers both levels' signed-off files into ``build/views`` and lists each one in
``build/views/MANIFEST.tsv`` with its level, kind, corner or mode, size and sha256. It builds nothing: the
flows (``make olr_tile``, ``make olr_top``) and the sign-off runs must have run first, and ``make signoff`` runs
them all. Nothing built is committed. The manifest checks every file that a sign-off recorded against the
sha256 in that sign-off's report, and refuses a build file written after its level's sign-off. Its run column
names the checkout that gathered the files; the build folders themselves record no commit.

The views of release 1.0 come from run 19, ``make signoff`` on a clean clone of commit c3cbca4
(``runs/19-make-signoff-closing.rst``); ``make views`` on that build wrote 22 files. Run 19 repeated run 18's
databases, so the figures below, which name run 18, hold for it unchanged.

Release 1.1 changes the tile's port budgets and the hold contract between neighbours (below). Its views come
from run 32, ``make signoff`` on a clean clone of the release commit c431707
(``runs/28-release-1.1-closing.rst``); ``make views`` on that build, with the clone at c431707, wrote 22 files.
Run 32's figures equal those of run 31, which the notes below name (run 32 repeated run 30's databases up to
the top's routing and run 31's from there, on another host). Release 1.0's tile
views were written with the earlier budgets (inputs -32 to 525 ps, outputs 0 to 525 ps), and a top built on
them keeps release 1.0's contract.

================================ ==========================================================================
file in build/views              content
================================ ==========================================================================
olr_tile.gds                     tile layout, cells kept as instances
olr_tile.lef                     abstract: outline, pins on M4/M6 (west, east) and M5 (south), M1-M6
                                 obstruction, power pins on M6
olr_tile_ss.lib, _tt, _ff        timing model per corner (SS is 0.63 V, 100 C), each written with only its
                                 corner loaded and without a driving cell on the clock port
olr_tile.v                       routed netlist
olr_tile_{ss,tt,ff}.spef         extracted parasitics (the kit has one set of RC rules, so the three are alike)
olr_tile_final.sdc               functional constraints as written by the finishing stage
olr_top.gds                      top layout with the tile merged as its own GDS; the SRAM stays an empty
                                 cell, because the kit ships no GDS for it
olr_top.v                        routed netlist
olr_top_{ss,tt,ff}.spef          extracted parasitics
olr_top_final.sdc                functional constraints as written by the finishing stage
<level>.func.sdc, .shift.sdc     the sign-off's mode constraints, with the ``<level>.sdc`` body they read
================================ ==========================================================================

The Liberty views time both modes (the tile flow writes them so since run 16). Their check arcs carry the tile's
own OCV as tables over the input slew, and each clock-to-output arc has an early copy for hold, so the top
applies its uncertainty and derates to the delay arcs only.

How far the models lie from flat timing: ``tests/flat/run.sh`` times the whole top flat (eight tile netlists with
their SPEF inside the top's) and with the views, with the sign-off's uncertainty and 5% OCV, and compares every
boundary pin's setup and hold slack, 10,596 slacks in all. On run 31 the largest difference is 18.0 ps at SS
(``u_tile_2/rst_n``, hold, model pessimistic) and 13.7 ps at FF, in func and shift, against a limit of 25 ps.
Flat timing has no boundary miss: the worst boundary hold at FF is +56.1 ps between tiles, +39.0 ps from the
top into a tile and +3.7 ps from a tile into the top, and the worst boundary setup is +283.5 ps at SS.

Using the tile
--------------

- Place every copy R0, in one row, with each tile's east pins facing the next tile's west pins on the same
  tracks. The tile pitch of the top is 60.912 um, a multiple of the 0.432 um grid that keeps partner pins on
  track, which leaves 7.992 um channels.
- The channels carry only the straight partner wires on M4 and M6 and the power straps. Keep standard cells out
  of them.
- Drive ``core_clk`` with matched insertion to every copy: the tile pins must agree within 20 ps, because the
  boundary hold margin is shared between the two neighbours (below). The top of run 31 matches its eight pins
  within 16.2 ps at SS and 14.2 ps at FF.
- The tile's own insertion, from its clock pin to its flops, on the routed tile with its SPEF, with a 20 ps
  clock slew at the pin and no derates, as the top's tree stage and clock report take it
  (``build/olr_top/reports/tile_insertion_*.txt``, release 1.1's tile, run 30):

  ======  ==========  ==========  =======  ==========  ==========  ==========  ============
  corner  earliest    latest      spread   mean        E0 mean     E3 mean     port flops
  ======  ==========  ==========  =======  ==========  ==========  ==========  ============
  SS      181.4 ps    209.1 ps    27.7 ps  196.2 ps    185.0 ps    204.7 ps    194.9 ps
  TT      136.0 ps    160.6 ps    24.6 ps  147.6 ps    139.6 ps    154.7 ps    147.1 ps
  FF      109.6 ps    132.8 ps    23.2 ps  119.6 ps    113.3 ps    125.9 ps    119.6 ps
  ======  ==========  ==========  =======  ==========  ==========  ==========  ============

  The tile's own clock report, which drives the clock port through the constraints' driving cell, gives
  230.8 ps to the latest flop and 27.1 ps of skew at SS (run 30). Registers that face a tile should be clocked at
  the tile pin's arrival plus the E0 mean (west side) or the E3 mean (east side); the top's facing registers are
  within 6.5 ps (assembler) and 8.5 ps (compaction) of that at SS and 6.6 and 9.2 ps at FF, run 31.
- Port budgets (Filefish-OLR specification, section Tile port budgets): every input is constrained from 0 to
  525 ps and every output from -35 to 525 ps, counted from the tile's mean clock arrival, with 8 and 30 ps of
  uncertainty for hold and setup.
- Hold contract between neighbours. One boundary path is shared by two tiles, and its hold margin is split by
  what each side has. The sending tile's outputs arrive at least 43 ps after its mean edge at FF, which its E3
  clock-to-output and port buffer give without added cells (51.5 ps in the tile's own FF timing, run 19). The
  receiving tile's inputs bring only the 8 ps of hold uncertainty. Together that is 51 ps against the 47 ps a
  boundary needs at FF (20 ps of pin mismatch, 19 ps of OCV on the unshared clock, 8 ps of uncertainty). An
  integrator must keep the tile clock pins within 20 ps of each other, because nothing else in the path absorbs
  a larger mismatch, and must time anything else that drives a tile input against the tile's FF view, which
  asks for the data at the pin no earlier than the view's hold arcs allow.
- ``rst_n`` is synchronous. Drive it from a flop under each tile, clocked by the same tree, as the top does with
  ``tile_rst_n_q``.
- ``scan_en_in`` and ``test_mode_in`` pass through to ``scan_en_out`` and ``test_mode_out``. They are constants
  in both modes and are never timed as one-cycle paths.
- The eight scan segments of each tile (``scan_in[j]`` to ``scan_out[j]``) hold 238 or 239 flops each. The
  scan flops have only an inverted output, so every stage inverts.

Power
-----

The tile's grid is M1/M2 rails with M5/M6 straps; its VDD and VSS pins are the M6 straps. The top reaches them
with M7 straps and an M8/M9 mesh. Static IR drop is shared out between the levels: 0.5% inside the tile,
measured from the tile's own pins (0.13% on VDD and 0.15% on VSS, run 18), and 1.5% at the top, from the bump
points listed in the top's sign-off configuration (1.15% on VDD and 1.20% on VSS, run 18; 0.91% on the worse
rail in release 1.1, run 31). The worst top drop sits at a clock buffer of the west cluster. Power on the
workload at TT is 2.98 mW a tile and 53.65 mW for the top with its tiles and SRAMs (run 18), and 2.19 mW a tile
and 35.07 mW for the top in release 1.1 (runs 30 and 31, each SRAM counted once).

Release 1.0's top power counted each SRAM twice, with the internal and leakage power of the kit's abstract
model (about 2.9 mW an SRAM on the workload) and the planned 3 mW on top of it; counted once, from its Liberty,
release 1.0's top takes 41.65 mW (run 19's build, the sign-off's power check with release 1.1's settings). Either
way the SRAM power is an estimate on the kit's typical-only model, and so are the SRAM timing figures (the SRAM
clock pins within 11 ps of their feeder flops in release 1.0, the SRAM input hold buffers).

Clocks and modes
----------------

Two clocks, core_clk (1.0 GHz in func, 100 MHz in shift) and apb_clk (100 MHz), asynchronous to each other.
Every path between them goes through the request and acknowledge handshake and is bounded at 1.0 ns. Modes are
func (scan_en = 0, test_mode = 0) and shift (both 1).

Resets
------

Each domain has its own reset pin, asserted asynchronously and released through a two-stage synchronizer that
test_mode bypasses (Filefish-OLR specification, section Resets; Filefish-OLR interface, section Resets):

- ``core_rst_n`` clears the whole core, the tiles' configurations included, and drops in-flight crossings; the
  APB registers keep their values, and commands are refused with PSLVERR until the core reports ready.
- ``apb_rst_n`` returns REF, OFFSET and STEP0 to STEP7 to their reset values and withdraws a pending command;
  the core runs on with the copies it took.
- The logic behind each synchronizer resets synchronously, so its clock must run while the reset is low. The
  reset pins are timed by a 1.0 ns maximum delay to their synchronizers, with no port budget.

Scan
----

Chains 0 to 7 run in core_clk from the top's west logic through the same segment of tiles 0 to 7 to the top's
east logic; chain 8 holds the apb_clk flops. Each tile segment holds 238 or 239 flops, and a whole chain 2,676 to
2,686 flops (chain 8: 189). The scan flops have only an inverted output, so every stage inverts; the parity of
each chain is printed by ``tests/scan/flush.py``. Run 18's scan flush shifted patterns through all nine chains
of the routed netlists and passed.
