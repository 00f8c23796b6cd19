Filefish-OLR specification
==========================

Filefish-OLR removes overlapping trigger objects from every bunch crossing before the topological algorithm
block. Four links (electrons and photons, taus, jets, muons) each deliver up to eight 32-bit records per crossing.
We align the links in four SRAMs, pass each crossing through a cascade of eight programmable removal steps, and
compact the survivors into four dense lists with counts. One crossing enters every 25 cycles of core_clk
(1.0 GHz), and its lists leave a fixed 43 cycles after its first SRAM read.

The design has two levels in ASAP7:

- ``olr_tile`` is one cascade step. It is hardened once and placed eight times in a row.
- ``olr_top`` holds the feeders, SRAMs, read sequencer, assembler, side channel, compaction, APB block, chain
  controller, clock and reset distribution, and the eight tile instances.

What is seen at the ports and registers is specified in the Filefish-OLR interface. The review of this plan and
the cases it found are kept in the Filefish-OLR design review.

Data flow
---------

A crossing takes this path through the units:

- Feeder (``olr_feeder``, one per class). It registers its link at the port, checks the crossing markers and
  writes each record through a nine-entry write buffer into its SRAM. A 32-entry count file holds the number of
  records of every stored crossing.
- SRAM (``olr_sram``, one per class). A wrapper around ``fakeram7_256x32``. Address ``{crossing slot[4:0], record
  slot[2:0]}``, so each SRAM holds 32 crossings.
- Read sequencer (``olr_read_seq``). Runs the 25-cycle frame and the read crossing counter R, and reads record slots
  0 to 7 of one crossing from all four SRAMs in the first eight cycles of every frame.
- Assembler (``olr_assembler``). Builds the 576-bit cascade word from the reads and the counts and drives it
  across the channel to tile 0. It sends ET and quality, which never enter the tiles, into the side channel.
- Tiles 0 to 7 (``olr_tile``). Each tile removes victims of one class that lie close to surviving killers of
  another (or the same) class.
- Side channel (``olr_side_channel``). A four-stage register pipeline of 60 bits plus a tag along the south strip,
  from the assembler to the compaction unit.
- Compaction (``olr_compact``). Takes tile 7's word, rejoins coordinates with ET and quality, and registers four
  lists of eight records with counts on the output ports.
- APB block (``olr_apb``, apb_clk), command synchronizer (``olr_cmd_sync``) and chain controller
  (``olr_cfg_ctrl``). They hold the settings, carry commands and status between the clock domains, and shift
  the step settings into the tiles.

Records and the cascade word
----------------------------

A record is 32 bits. eta and phi share an LSB of 2 pi / 256.

============ ======= ===================================================
field        bits    meaning
============ ======= ===================================================
ET           [31:21] transverse energy, 0.5 GeV LSB, saturating
eta          [20:12] two's complement
phi          [11:4]  wraps modulo 256
quality      [3:0]   passed through
============ ======= ===================================================

Classes are numbered eg 0, tau 1, jet 2 and mu 3, and object ``i = 8 * class + slot``.

The cascade word is 576 bits wide. It carries only what the steps need:

============== =================================================================
bits           content
============== =================================================================
[17i+16:17i]   ``{eta[8:0], phi[7:0]}`` of object i (i = 0..31), eta in the upper 9 bits
544 + i        survival mask of object i
============== =================================================================

Two side bits travel beside the word on their own wires. ``valid`` marks a crossing. ``update`` tells every tile
to apply its new step setting from this word on. A word can carry update with valid low, which happens only
when a load completes while no frames are running.

Pipeline and latency
--------------------

Cycles are counted from frame cycle 0, the cycle of the first SRAM read of the crossing.

====================== =====================================================================
frame cycle            event
====================== =====================================================================
0                      count of the crossing read and cleared in all four count files
0..7                   record slot s read from all four SRAMs in cycle s
1..8                   slot s data captured into the assembler output register in cycle s + 1
9                      word on tile 0's west pins, valid high for one cycle
13 + 4k                word on tile k's east pins (k = 0..7), tile 7 in cycle 41
42                     word in the compaction input register
43                     lists and counts on the ports, out_valid high for one cycle
====================== =====================================================================

- A tile takes exactly 4 cycles from its west pins to its east pins (limit 4).
- The latency is 43 cycles from frame cycle 0 to out_valid (limit 45). It never depends on the data.
- The interval between crossings is 25 cycles, sustained.
- The testbench reports these as ``FIGURE latency_cycles``, ``FIGURE crossing_interval_cycles`` (top bench) and
  ``FIGURE tile_latency_cycles`` (tile bench).

The assembler output register is loaded slot by slot in cycles 1 to 8 and is complete when valid rises in
cycle 9. The side channel carries the 60 bits of ET and quality of each read cycle (4 classes of 11 + 4 bits) in
four stages to a two-crossing buffer in the compaction unit, where they wait until cycle 42.

Tile pipeline
~~~~~~~~~~~~~

The tile has four register stages. valid and update run beside the stages in ungated flops with synchronous reset,
as one-cycle pulses, and each stage's valid is the clock-gate enable of the next stage's data.

===== ============================== ======================================================================
stage bits                           content
===== ============================== ======================================================================
E0    576                            input register, loaded when casc_in_valid is high
E1    640 + 8                        saturated \|deta\| and \|dphi\| of each of the 64 pairs (5 + 5 bits at
                                     SAT 31), and the eight killer masks. The class selects and the
                                     killer broadcast sit in front of it.
E2    64                             one compare result per pair
E3    576                            output register. Coordinates and untouched masks come straight from
                                     E0, the victim masks are cleared where a pair fired.
===== ============================== ======================================================================

E3 takes the coordinates from E0 in the same edge in which it takes the new masks. This works because E0 holds
its word until the next one, and words with valid or update set are always at least 4 cycles apart at every tile
input. The testbench asserts this spacing at every tile.

Step function
-------------

Each tile is one step with a killer class K, a victim class V, a threshold T (0 to SAT^2) and an enable E. For
killer slot k and victim slot v the killer is object 8K + k and the victim object 8V + v:

- ``deta = eta_k - eta_v`` as a 10-bit signed difference, and ``adeta = min(|deta|, SAT)``.
- ``dphi = (phi_k - phi_v) mod 256`` read as a signed 8-bit value (-128 to 127), and ``adphi = min(|dphi|, SAT)``.
  The value -128 has a magnitude of 128 and saturates.
- ``dist2 = adeta^2 + adphi^2``.
- The pair fires when the killer's mask is set (as the word enters the step), ``dist2 < T``, and the pair is not
  an object against itself (K = V and k = v).
- Victim v's mask is cleared when any killer fires on it. A victim that is already cleared stays cleared.
- Every other mask and every coordinate passes unchanged. A step with E = 0 passes the word unchanged.

The steps run in tile order 0 to 7, so the tile order sets the priority between classes. Killer masks are read as
the word enters the step, so when K = V an object removed by a step can still remove others in that same step.
From the next step on it removes nothing.

The limit on T follows from the saturation. A pair with a saturated component has a saturated dist2 of at least
SAT^2 and a true dist2 of at least SAT^2, so for every T up to SAT^2 both give the same decision. A larger T would
remove pairs that are far apart, so the APB block refuses it (see section Sizing parameter SAT).

Alignment
---------

Links arrive with different fixed latencies, and every link marks each crossing with a marker on
``in_X_first``, 25 cycles apart, also when the crossing is empty. We store each link's crossings in its own SRAM at
a slot taken from the crossing number, and read class c with a programmable offset so that the four classes of one
output crossing belong together. The rules seen at the link ports (windows, markers, errors) are in the
Filefish-OLR interface, section Links.

Run start and frames
~~~~~~~~~~~~~~~~~~~~

- The RUN command only arms the engine. The run starts at the first marker of the reference link (register REF)
  that arrives at the port at least 2 cycles after the core accepted the command. We call that port cycle T0.
- At the start the count files of all four feeders are cleared and R = 0. Frame 0's cycle 0 is T0 + 2.
- Frame n covers port cycles T0 + 2 + 25n to T0 + 26 + 25n, and frame cycle f of frame n is port cycle
  T0 + 2 + 25n + f.
- In frame n, class c reads crossing slot ``(n - offset_c) mod 32``. It reads and clears the count in frame cycle
  0 and reads record slot s in frame cycle s. The mask of object slot s is ``s < count``.
- Output crossing n therefore carries link c's crossing ``n - offset_c``, or an empty list of class c while
  ``n < offset_c``, because the counts were cleared at the start.

The offsets (OFFSET) and the reference class (REF) are copied into core registers when the core accepts RUN, and
the run uses only the copies. Later APB writes, or an APB reset, change nothing until the next RUN.

Write pointers
~~~~~~~~~~~~~~

Every feeder runs its own 25-cycle timer and write pointer.

- A link whose first marker after the start arrives at port cycle ``T0 + 25j + p`` (0 <= p <= 24) stores that
  crossing in slot j mod 32, and each following window in the next slot. The pointer is loaded with the crossing
  number j, not with zero, so a missed first marker costs one empty crossing and never shifts the link.
- The phase p of a link is fixed by its latency. p = 0 for the reference link.
- If a link has no marker in port cycles T0 to T0 + 24, its marker error bit is set.
- From then on the pointer advances on the timer, never on markers. A window whose first cycle has no marker is
  stored empty and sets the marker error bit.
- Feeders accept nothing while the engine is stopped or armed, and nothing before their own first marker.

Write path and buffer depth
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The SRAMs are single-port, and the eight reads of every frame have priority. A record on the port in cycle t is
in the feeder's input register in t + 1, enters the write buffer at the end of t + 1, and can be written in t + 2
at the earliest. We call t + 2 its earliest write cycle. Reads block writes in frame cycles 0 to 7, so writes
happen in frame cycles 8 to 24.

- At the end of frame cycle 7 the buffer holds every record whose earliest write lies in frame cycles 0 to 8,
  because none can be written in cycles 0 to 7. These nine cycles can span two windows, so nine records can be
  waiting. An example is a link at phase 8 that sends its crossing's eight records in the last eight cycles of
  its window and the next crossing's first record with the next marker.
- From frame cycle 8 on, the buffer writes one record in every cycle in which it holds one, and at most one
  record arrives per cycle. So it never holds more than nine, provided it accepts a push into a full buffer in a
  cycle that also pops.
- A frame's 25 cycles meet at most two windows, so at most 16 records have their earliest write in one frame.
  The 17 write cycles (8 to 24) are enough, and every record is written in the frame of its earliest write. The
  buffer is empty at every frame boundary.

The write buffer is therefore nine entries deep (record, slot address), and legal traffic never overflows it.
A record is counted in the count file when it enters the buffer.

Smallest safe offsets
~~~~~~~~~~~~~~~~~~~~~

A read is correct when every record of the crossing has been written, and its count is final, before frame cycle
0 of the frame that reads it. Window j of a link at phase p starts at port cycle T0 + 25j + p and its last cycle
is T0 + 25j + p + 24, so the earliest write cycles of its records run from frame j cycle p to port cycle
T0 + 25j + p + 26.

- Reference link (p = 0). The last earliest write is frame j cycle 24, so every record is written within frame j.
  Frame j + 1 may read it, and offset 1 is safe.
- Any other phase (p = 1..24). The last earliest write is frame j + 1 cycle p - 1, so the crossing is complete at
  the end of frame j + 1, and offset 2 is safe.
- Offset 1 fails for p >= 1. Take p = 1 and a crossing whose eighth record arrives in the last cycle of its window.
  That record is counted in frame j cycle 24, so frame j + 1 reads a count of 8 in cycle 0, but its earliest write
  is frame j + 1 cycle 0, and the reads hold it back until cycle 8. Record slot 7 is read in cycle 7 and returns
  the word of crossing j - 32.
- The largest offset, 31, is also safe. Frame n then reads slot n + 1 (mod 32), and crossing n + 1, which
  overwrites that slot, enters the feeders no earlier than frame n cycle 24.

Offsets below these values are not supported, and the lists are then undefined. A link with phase 0 that is
not the reference link may use offset 1.

The alignment needs the written word to replace the old one. The kit's behavioural model of the SRAM ORs the new
word into the old contents instead, so every simulation must use a model that replaces the word, or the lists go
wrong from the 33rd crossing of a run on. Records beyond a slot's count never reach the lists, so the SRAMs need
no initialization.

Stop
~~~~

- STOP takes effect at the next frame boundary. The frame in progress completes its reads and its launch, then no
  new frame starts and the feeders stop accepting.
- Crossings already launched drain to the outputs, each with its own out_valid pulse.
- STOP while armed disarms the engine. RUN while running or armed, and STOP while stopped, have no effect.
- The ET and quality buffer's entry select toggles with every launched crossing and is not reset by a run start.
  So a quick RUN after STOP cannot overwrite a crossing that is still in flight.

Compaction
----------

For each class, list slot j holds the j-th surviving record in slot order, as the full 32-bit record with ET and
quality rejoined with eta and phi. Unused slots are zero, and the count is the number of survivors (0 to 8).
The ranks of the surviving slots are formed from tile 7's pins on the way into the compaction input register,
so the cycle after it holds only the record crossbar and the ET and quality select. The outputs hold their values
between out_valid pulses.

Configuration chain and loads
-----------------------------

A tile's step setting has 15 bits: ``{enable[14], threshold[13:4], victim[3:2], killer[1:0]}``. Each tile holds a
shadow register in the chain and an active register that the step uses. Reset clears both, so every step is
disabled after a core reset.

The chain runs west to east through the tiles:

- cfg_in_data and cfg_in_shift are registered at the tile input. The shadow shifts while the registered shift bit
  is 1 (``shadow <= {shadow[13:0], data}``), and cfg_out_data (shadow bit 14) and cfg_out_shift are registered at
  the output.
- Each tile delays data and shift by 2 cycles alike, so during the 120 shift cycles the whole chain acts as one
  120-bit shift register. The controller sends tile 7's bit 14 first and tile 0's bit 0 last.
- A tile loads its active register from the shadow in the edge in which E0 captures a word with update set,
  whether valid is set or not. Every crossing is therefore processed by one complete set of steps.

A load runs in the chain controller:

1. When the core accepts LOAD it copies all eight step registers, and only then acknowledges. The shift uses the
   copy, so APB writes or an APB reset during the shift cannot mix settings.
2. The controller drives cfg_shift high for exactly 120 cycles, then waits 16 cycles (2 per tile) so that tile
   7's shadow is complete.
3. With frames running, update rides on the next launched crossing (valid and update both high). With no frame
   running (stopped, armed, or draining), the assembler sends it at once on a word with valid low.
4. The load stays in progress until the update word leaves tile 7, as seen by the compaction input register. Only
   then can the next load start, so a second load never changes a shadow before its update has passed.

If an APB reset arrives between the acceptance and the end of the shift, the controller completes the shift and
sends no update. The active steps keep the old set, and the load ends when the shift has passed through the chain.

An update word sent with valid low stays at least 9 cycles away from any crossing. While frames run, update never
travels alone. After a stop it leaves at least 16 cycles behind the last launched crossing, and a run started
later launches its first crossing no earlier than frame cycle 9.

Clock domain crossings
----------------------

core_clk and apb_clk are asynchronous. Every signal that crosses is one of these:

- Single-bit levels through a two-flop synchronizer (``olr_sync``): the command request, its acknowledge, the
  core's ready flag, the load-busy flag, and the APB block's ready flag.
- Multi-bit data held stable while the qualifying request or acknowledge is high: the command code, the 120 step
  bits, OFFSET and REF (towards the core), and the status word and refusal bit (towards APB).

The core copies the held data when it first sees the request, keeps the copy only if the request is still high
three cycles later, and then acknowledges. The APB block changes the held data only at an apb_clk edge with no
request pending, and drops request and data together on an APB reset, so a kept copy is always complete. Paths
between the domains carry a maximum delay of 1.0 ns, which is well inside the two core cycles that the request
spends in its synchronizer.

Resets
------

Each domain has its own reset. Both are asserted asynchronously and released through a two-stage synchronizer
(``olr_reset_sync``) that test_mode bypasses. The core reset is registered once more for the top's own core logic
and once more under each tile, which drives the tile's synchronous rst_n. Control flops have synchronous reset,
datapath flops have none.

Core reset alone:

- Pointers, counts, timers, the run state, the pipelines' valid and update bits, the chain controller and all
  tile configurations are cleared, so every step is disabled until the next load.
- In-flight crossings are lost, and out_valid and the output counts are 0.
- The APB registers keep their values. CORE_IN_RESET reads 1 while the core is in reset and for 32 core cycles
  after it (plus the synchronizer), and CORE_RESET_SEEN is set. The 32 cycles make even a one-cycle core reset visible to the APB side.
- Link inputs are ignored, and commands complete at once with PSLVERR.

APB reset alone:

- REF, OFFSET and STEP0 to STEP7 return to their reset values, and a pending command is withdrawn.
- The core keeps running on the copies it took. A load whose shift has not ended sends no update.

Scan and clock gating
---------------------

- Full scan. Every flop is a scan flop except the asynchronous flops of the two reset synchronizers, which
  test_mode bypasses. ASAP7 scan flops have no asynchronous reset, which is why control logic uses synchronous
  reset.
- Chains 0 to 7 run in core_clk from the top's west logic through the same chain segment of tiles 0 to 7 to the
  top's east logic. Chain 8 holds the apb_clk flops.
- Each tile carries eight chain segments from scan_in[7:0] to scan_out[7:0], with about 240 flops each. scan_en
  and test_mode pass through each tile as buffered feedthroughs.
- Modes are func and shift. In shift, scan_en = 1 and test_mode = 1 by case analysis, and core_clk and apb_clk run
  at 100 MHz.
- Wide data registers have no reset and load through a clock gate that opens only when they take new data. These
  are the tile stages E0 to E3 (each enabled by the valid of the stage in front), the assembler slot registers,
  the side channel stages, the write buffer entries, the compaction input register, the ET and quality store and
  the list register. The gate is ``olr_clock_gate``, a wrapper around one ASAP7 ICG cell whose test enable is
  scan_en.

Floorplan
---------

Tile
~~~~

The tile is 52.92 um wide and 105.84 um tall (2:1), routed on M1 to M6 with its power pins on M6. Its outline is
sized for 52% utilization from the synthesized cell area: 2,744.6 um2 in run 02 is 52.2% of the 5,262.8 um2 core.
After the clock tree, the hold buffers, repair and the scan enable tree, the routed cells take 3,128.1 um2, 59.4%
of the core (runs 11 and 18, taps, fill and decap not counted).

- Pins are placed by object slot. The edge is cut into eight equal horizontal bands of 13.25 um, and band j holds
  the coordinates and masks of the four objects of slot j (4 x 17 + 4 = 72 pins), on M4 and M6.
- The valid, update, chain, scan and test pins (14) sit at the border of bands 3 and 4, nearest to the E0 clock
  gate and the chain registers.
- Every west pin has its east partner on the same layer and track, so every channel wire is straight.
- E0 is a column at the west edge and E3 a column at the east edge. Victim v is selected and compared in band v.
- Killer k is selected in band k and broadcast vertically to all eight bands (136 wires of about 100 um on M3 and
  M5, buffered on M5). This broadcast is the critical wire of the tile and sits in the E0 to E1 stage.
- core_clk and rst_n are in the middle of the south edge.

Pin count check for one edge:

================================================= ========
item                                              count
================================================= ========
casc bits, valid, update                          578
cfg data and shift                                2
scan segments                                     8
scan_en, test_mode                                2
total per edge                                    590
M4 tracks over 106 um (48 nm pitch)               2,208
M6 tracks over 106 um (64 nm pitch)               1,656
================================================= ========

With 590 pins on 3,864 tracks every pin has more than six tracks, and a band needs 72 pins on its 276 M4 and 207
M6 tracks. The M6 power straps take part of the M6 tracks, which still leaves ample room.

Top
~~~

The plan put the top at about 600 um by 130 um. The floorplan of run 05b is 559.44 um by 129.12 um: a 105.84 um
tile row over a 21.12 um south strip, with 1.08 um of halo and margin above, and a west part that needs less than
the plan's 90 um because the feeders fit in the channel between the SRAM columns. From west to east:

- About 90 um for alignment. Two columns of two SRAMs (8.36 x 42 um each) stand on either side of a 25 um feeder
  channel. The macro pins are on the macro's west edge, so the west column is mirrored (MY) and the east column is
  unmirrored, and all SRAM pins face the channel. The assembler stands just west of tile 0.
- Tiles 0 to 7 in one row, all R0, 52.92 um each with 7.992 um channels (479.30 um). The channels hold only the straight
  wires between partner pins and the power straps.
- About 30 um east of tile 7 for compaction and the list output register.
- The south strip under the row carries the clock spine, the reset register under each tile, the side channel,
  and the APB block at its west end.

The tiles block M1 to M6 and M7 is vertical, so no horizontal top wire can cross the tile row. Everything that
runs west to east outside the cascade uses the south strip. The SRAMs block M1 to M4 only, so the link wires reach
the feeders over the west column on M5 and M6.

.. list-table::
   :header-rows: 1
   :widths: 20 68 12

   * - edge
     - ports
     - pins
   * - west
     - links, at the feeders' height
     - 136
   * - east
     - lists, counts, out_valid
     - 1,041
   * - south, west end
     - APB, apb_clk, apb_rst_n, scan_in[8:0], scan_out[8], scan_en, test_mode
     - 95
   * - south, middle
     - core_clk, core_rst_n
     - 2
   * - south, east end
     - scan_out[7:0], next to the end of chains 0 to 7
     - 8

The east edge has 2,708 M4 and 2,031 M6 tracks over 130 um, so its 1,041 pins have more than four tracks each.

Clock plan
----------

core_clk enters in the middle of the south edge and runs along the south strip as a spine. Each tile's clock pin
is fed by its own matched branch. apb_clk drives only the APB block and the apb_clk side of the synchronizers at
the west end of the strip.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - segment
     - budget
   * - top root to any tile clock pin
     - 245 ps, pins matched within 20 ps
   * - tile clock pin to any tile flop
     - 350 ps, skew 80 ps
   * - tile port flops (E0, E3, chain and scan boundary)
     - within 15 ps of the tile's mean arrival, E0 placed 10 to 20 ps before E3 by design
   * - top flops facing a tile (assembler output, compaction input)
     - within 15 ps of the facing tile's port flops
   * - top port registers (link input registers, list output register)
     - within 30 ps of their mean arrival
   * - SRAM clock pins
     - 10 to 80 ps before the mean of their feeder flops
   * - top root to any flop
     - 595 ps, skew 100 ps across all tiles
   * - clock slew at the flops
     - 60 ps at TT

The totals add up: 245 + 350 = 595 ps, and 20 ps between tile pins plus 80 ps inside a tile give 100 ps.

- The port registers are balanced among themselves, and we balance them, and all other top flops, to the level
  of the tiles' port flops. The constraints count the top's port budgets from the register nearest the mean
  clock arrival of all the top's core_clk registers (the sign-off's ``at_mean_arrival``, midway between the
  early and the late arrival). The link input registers sit at that reference: their mean midway arrival was
  386.9 ps at SS against 389.2 ps, and 250.8 ps at FF against 250.6 ps, in run 19. A link input still needs hold
  delay, because its input delay counts from the reference flop's early arrival while its register captures on
  its late one, and the timer gives an input delay's reference pin no credit for the clock path it shares with
  the register (33 ps at FF on run 19's worst link input, 17 ps of it on the shared spine). Clocking the link
  input registers earlier would move them out of the port registers' 30 ps window, in which they already sit up
  to 21 ps before the mean at SS.
- The SRAM clock pins are sinks of the register tree on buffers of their own, each hung above a leaf, because a
  pin's 25 fF would shift a leaf by about 30 ps. They are set to lead the feeder flops that drive the SRAM inputs
  by 45 ps at SS (nominal), and must lead them by 10 to 80 ps at every corner. Where the tree offers no earlier
  net near an SRAM, its lead is what the earliest net gives. The SRAM inputs have 50 ps of hold in the kit's Liberty
  and had about 350 ps of setup slack at SS in run 19, so the lead takes the place of hold delay on every
  address, data and enable input, and the read paths gain it. The lead rests on the kit's typical-only SRAM
  model with the sign-off's 10% derate, so it is an estimate.
- E0's lead over E3 inside the tile is set by one delay cell in front of the E3 clock gate, chosen among ten
  buffer sizes and flavours for the most room inside 10 to 20 ps at SS and at FF together; a second cell goes in
  front of it only where no single cell lands inside the window. A lead made of cell delay is about 1.5 times
  longer at SS than at FF, so no choice leaves much more than 2 ps of room at both ends together. Release 1.0's
  pair of cells, fastest sizes included, led by 23.2 ps at SS on release 1.1's tile (run 21); one BUFx4_SL leads
  by 19.2 ps at SS, 14.8 ps at TT and 12.5 ps at FF (run 26).
- Each top register that faces a tile has a clock leaf of its own set: a leaf that drove registers of both
  facing sets could be sized for only one of the two tile levels, and a register hung straight on a branch
  buffer arrives a leaf's delay early. The tree stage moves such registers to a new leaf beside the old one
  before it sizes the facing leaves.

Hold between neighbouring tiles rests on this balance and on the split of the boundary's hold margin between
the two tiles (section Tile port budgets). The E0 to E3 coordinate path loses the 10 to 20 ps of E0's lead inside
the tile and is repaired there.

Power plan
----------

Static IR drop is limited to 2% of the supply per rail, and the levels share it because their drops add:

- Tile: 0.5%. M1 and M2 rails on the cell rows, M5 and M6 straps, power pins on M6.
- Top: 1.5%. M7 straps connect to the tiles' M6 pins and to M5 straps over the SRAMs, whose power pins are on
  M4. An M8 and M9 mesh covers the die and carries no signals.

At 0.7 V the shares are 3.5 mV for the tile and 10.5 mV for the top. The bumps are modelled as power sources on
the M9 straps. The SRAMs are taken at 3 mW each, an estimate on an abstract model, so every IR figure at the top
is an estimate.

Threshold voltage
-----------------

- LVT is the default for logic, flops and clock buffers. Besides the two uses below, cells leave it only at the
  tile's E3 delay cell (a BUFx4_SL, section Clock plan) and in the top's ECO stage, which moves clock cells above
  the registers facing tiles 0 and 7 to RVT or SLVT, and the cells of near-failing hold paths, flops among them,
  to RVT.
- SLVT goes only on critical paths, at most 32% of the cells at each level.
- Hold buffers may use RVT cells to save area.

Budgets
-------

Stage timing
~~~~~~~~~~~~

We derive the logic and wire budget of one stage at SS from the 1,000 ps period:

============================================================ ==========
item                                                         ps
============================================================ ==========
period                                                       1,000
setup uncertainty                                            -30
tile skew                                                    -80
clock OCV (5% on the unshared clock paths)                   about -25
capture setup (SDFHx1, SS)                                   about -30
left for the derated data path                               835
data path at 5% derate (835 / 1.05)                          795
launch clock-to-output (SDFHx1, SS, 20 ps clock slew)        about -60
logic and wire per stage                                     about 735
============================================================ ==========

Until the tree is built, synthesis and placement add the skew and OCV (105 ps) to the setup uncertainty, which is
135 ps then.

Top I/O budgets:

========================= ===================== ==============================================
ports                     budget                meaning
========================= ===================== ==============================================
in_*                      400 ps input delay    link receivers are adjacent
out_*                     500 ps output delay   the algorithm block sits across the die
apb_p*                    4.5 ns each way       apb_clk at 100 MHz
========================= ===================== ==============================================

Link inputs are registered at the port before any logic, and every top output comes straight from a flop. APB
inputs feed the APB block's logic directly, which the 10 ns period allows.

Tile port budgets
~~~~~~~~~~~~~~~~~

Tile k's E3 flops drive tile k+1's E0 flops across a 7.992 um channel, so one boundary path is split between two
copies of the same tile. Each tile sees the other side as a port delay counted from its own mean clock arrival:

- The real path must fit 1,000 ps less 30 ps of uncertainty, 20 ps of tile pin mismatch, about 45 ps of OCV (5%
  of about 450 ps of unshared clock on the two sides) and about 5 ps of channel wire, which leaves 900 ps.
- The output side may take 970 ps less its output delay, and the input side 970 ps less its input delay, so the
  two delays must add up to at least 1,940 - 900 = 1,040 ps.
- We give each side 525 ps. The tile then has 445 ps from E3's clock to its east pin and from its west pin to E0,
  after the tree, and 340 ps before it (with the 135 ps pre-tree uncertainty).

Hold is split by what each side has. A boundary path runs from tile k's E3 flop through its port buffer, the
channel and tile k + 1's input logic to its E0 flop. Each tile times its side from its own mean clock arrival
(the register nearest the mean, as reference pin), with the 5% derates on its own clock, so the tile's internal
clock, the E0 lead and the later E3 (E0 4.5 ps before the mean and E3 7.6 ps after it at FF, run 18) are inside
each side's own check, and the tile's internal OCV is counted once on each side. What neither check sees is the
difference between the two tiles' mean edges, which at FF is:

=============================================================== ======
item                                                            ps
=============================================================== ======
tile clock pins matched at the top                              20
OCV, 5% of the top's branch to both tile pins (at most 143 ps    14.3
each at FF in run 19, all of it counted as unshared)
hold uncertainty                                                8
boundary need                                                   42.3
=============================================================== ======

The channel wire (about 1 ps at FF) is not credited.

The sending side brings most of the margin without any added cell. Its earliest output is the E3 clock-to-output
through the port buffer: 168.6 ps from the clock pin in the tile's FF view (``scan_out[6]``, 4 fF, early arc),
which is 48.1 ps after the tile's mean insertion of 120.5 ps, and 51.5 ps after the mean in the tile's own FF
timing with derates (run 19). We therefore ask every output to arrive at least 43 ps after the mean edge (output
minimum delay -35 ps plus the 8 ps of uncertainty), which leaves 5 ps against the view. The input side keeps the
remainder: an input minimum delay of 0 ps, so every input path brings 8 ps of hold margin of its own.

============================================ ======
boundary hold margin at FF                   ps
============================================ ======
output side, arrival after the mean edge     43
input side, uncertainty on the input path    8
both sides                                   51
boundary need                                42.3
============================================ ======

The 8.7 ps left over covers a tile whose outputs come out earlier than the view's 48.1 ps, down to the 43 ps
floor. At SS the pin mismatch and uncertainty are the same and the branch OCV grows to about 23 ps (5% of two
branches of about 227 ps), a need of 50.7 ps, while the outputs arrive later, at least 61.5 ps after the mean in
the tile's own SS timing (run 19), so FF binds. The same budgets
hold in both modes, because the shift constraints read the same file.

An input that falls short of its 8 ps takes one delay cell at its pin, and an output that arrives before 43 ps
takes one at its port buffer, so no boundary carries a chain. Before release 1.1 the input side owned 40 ps (input
minimum -32 ps) and the output side 8 ps, which put five or six delay cells on about 600 tile inputs while the
outputs already arrived 51 ps after the mean edge.

========================================= ================== =================
tile ports                                input delay ps     output delay ps
========================================= ================== =================
casc_in*, cfg_in_*, scan_in*, rst_n       0 to 525           --
casc_out*, cfg_out_*, scan_out*           --                 -35 to 525
scan_en_in, test_mode_in and their outs   0 to 350           -35 to 350
========================================= ================== =================

Where the top faces a tile, it times the whole path through the tile's views, which carry the tile's own input
path and clock-to-output, and repairs its own side. The assembler's output registers therefore need only what
tile 0's view asks at FF, and the compaction register sees tile 7's outputs at least 43 ps after tile 7's mean
edge.

Scan enable and test mode are constant in both modes (case analysis), so their budgets only bound the
feedthrough for integration. Every input is driven by BUFx2_ASAP7_75t_L and every output sees 4 fF, the
neighbour's port buffer and the channel.

Cells and flops
~~~~~~~~~~~~~~~

The tile's flops follow from its stages:

========================================= ======
register                                  flops
========================================= ======
E0 with valid and update                  578
E1 with killer masks, valid and update    650
E2 with valid and update                  66
E3 with valid and update                  578
chain input, shadow, output, active       34
total                                     1,906
========================================= ======

The plan put the tile at about 28,000 cells after scan insertion: 64 pair units of about 200 cells, about 1,900
flops, the class selects, clock gates and buffers. The first synthesis measured 18,101 cells at SAT = 31 and
13,763 at SAT = 15 before scan (run 01 of the run records), and the placed tile with scan flops and placement
buffers has 22,441 cells and 2,833 um2 (run 02). SAT = 31 comes nearest to the plan, so it stays. With the clock
tree, hold buffers and repair the routed tile has 26,392 cells and 3,162 um2 (run 11, repeated by run 18), so we
corrected the planned tile size to about 26,400 cells for release 1.0. Release 1.1's hold split and delay cells
take it to 23,482 cells and 2,934 um2 of cells (run 22), and 23,468 cells and 2,936 um2 with the E3 delay cell
(run 30), so we correct the planned tile size to about 23,500 cells.

The top's flops:

============================================================= ======
register                                                      flops
============================================================= ======
feeder input registers (4 x 34)                               136
write buffers (4 x 9 entries x 40 bits)                       1,440
count files (4 x 32 x 4)                                      512
feeder timers, pointers and error bits                        about 100
read sequencer                                                about 20
assembler output register with valid and update               578
side channel (4 stages x 65)                                  260
ET and quality buffer (2 x 8 x 60)                            960
compaction input register and ranks                           about 680
list and count output register with out_valid                 1,041
command synchronizer copies and chain controller              about 290
APB block and synchronizers                                   about 220
total                                                         about 6,200
============================================================= ======

The plan put the top's logic at about 16,000 cells, the 1,024-bit crossbar being the largest part. Synthesis gives
18,173 cells and placement 19,332 (run 05b), and the routed top, with its clock tree, its delay cells and the
tree stage's hold buffers, has 23,069 (run 18; 26,895 in run 14, before the scan chains were reordered by clock
leaf and the tree stage's hold buffers fell from 3,352 to 1,294). The whole engine is therefore about
8 x 26,392 + 23,069 = 234,000 cells, close to the planned 240,000, and we corrected the planned top size to about
23,000 cells for release 1.0. Release 1.1 routes the top with 21,759 cells (run 31), so the engine is about
8 x 23,468 + 21,759 = 209,500 cells, and we correct the planned top size to about 21,800 cells.

Sizing parameter SAT
--------------------

SAT, the saturation point of \|deta\| and \|dphi\|, is the area parameter. It is a constant of the package
``olr_pkg`` and never a module parameter, because the top instantiates the tile without overrides. It is planned
at 31, and any value from 15 to 31 is acceptable. Its final value is set after the first synthesis.

=================================== ========= =========
item                                SAT = 31  SAT = 15
=================================== ========= =========
bits of adeta and adphi             5         4
E1 pair bits                        640       512
largest dist2 (2 SAT^2)             1,922     450
dist2 width                         11        9
largest threshold (SAT^2)           961       225
threshold field (chain and APB)     10        10
=================================== ========= =========

The threshold field stays 10 bits wide at every SAT, and the APB block refuses any value above SAT^2.

RTL freeze
----------

The RTL is frozen at the state of commit 9fdc5e3. Both levels have been through layout and the full sign-off
command from that RTL (the tile in runs 06b and 11, the top in runs 10 and 12), and the faults those runs found
were all in the flow. Any later RTL change needs a reason from a report, a review finding or a failing test,
and is named in the commit that makes it.
