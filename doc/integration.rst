Filefish-OLR integration notes
==============================

These notes are for whoever places ``olr_top`` in the chip and for whoever reuses the hardened ``olr_tile``.
Ports and registers are in the Filefish-OLR interface; budgets and the floorplan are in the Filefish-OLR
specification.

Hand-off views
--------------

``make olr_tile`` builds the tile to GDS and writes its views. Nothing built is committed; every file below is
rebuilt from the checkout.

======================================== =====================================================================
file                                     content
======================================== =====================================================================
build/olr_tile/6_final.gds               tile layout, cells kept as instances
build/olr_tile/views/olr_tile.lef        abstract: outline, pins on M4/M6 (west, east) and M5 (south), M1-M6
                                         obstruction, power pins on M6
build/olr_tile/views/olr_tile_ss.lib     timing model at SS (0.63 V, 100 C), one session, no driving cell
build/olr_tile/views/olr_tile_tt.lib     timing model at TT
build/olr_tile/views/olr_tile_ff.lib     timing model at FF
build/olr_tile/views/olr_tile.v          routed netlist
build/olr_tile/views/olr_tile_*.spef     extracted parasitics (the kit has one set of RC rules)
build/olr_tile/views/olr_tile.sdc        the tile's functional constraints
build/olr_top/6_final.gds, 6_final.v     top layout and netlist (not built yet, see the README)
======================================== =====================================================================

The views carry no clock uncertainty and no OCV derate, so the top applies its own once. Each Liberty file is
written with only its corner loaded, so each view has its own clock-to-output.

Using the tile
--------------

- Place every copy R0, in one row, with each tile's east pins facing the next tile's west pins on the same
  tracks. The tile pitch of the top is 60.912 um, a multiple of the 0.432 um grid that keeps partner pins on
  track, which leaves 7.992 um channels.
- The channels carry only the straight partner wires on M4 and M6 and the power straps. Keep standard cells out
  of them.
- Drive ``core_clk`` with matched insertion to every copy: the tile pins must agree within 20 ps, because the
  boundary hold margin of 48 ps is shared between the two neighbours (Filefish-OLR specification, section Tile
  port budgets). The tile's own insertion from its clock pin is 246 ps at SS, 180 ps at TT and 142 ps at FF
  (run 06b).
- ``rst_n`` is synchronous. Drive it from a flop under each tile, clocked by the same tree.
- ``scan_en_in`` and ``test_mode_in`` pass through to ``scan_en_out`` and ``test_mode_out``. They are constants
  in both modes and are never timed as one-cycle paths.
- The eight scan segments of each tile (``scan_in[j]`` to ``scan_out[j]``) hold 238 or 239 flops each. The
  scan flops have only an inverted output, so every stage inverts.

Power
-----

The tile's grid is M1/M2 rails with M5/M6 straps; its VDD and VSS pins are the M6 straps. The top reaches them
with M7 straps and an M8/M9 mesh. Static IR drop is shared out between the levels: 0.5% inside the tile (0.14%
measured in run 06b) and 1.5% at the top. Each SRAM is taken at 3 mW, an estimate on the kit's abstract model.

Clocks and modes
----------------

Two clocks, core_clk (1.0 GHz in func, 100 MHz in shift) and apb_clk (100 MHz), asynchronous to each other.
Every path between them goes through the request and acknowledge handshake and is bounded at 1.0 ns. Modes are
func (scan_en = 0, test_mode = 0) and shift (both 1).
