Filefish-OLR design review
==========================

The plan was read against the requirements alone, and concrete cases were worked through it by reading and
arithmetic. That reading found ten faults, each with its failing case, and the plan was fixed for all ten. A
second reading of the fixed plan found four more cases, which were fixed as well. While writing the Filefish-OLR
specification we recomputed the budgets and found three more.

Each row names the test or run that now covers its fix. Bench runs are named by their plusarg (``+test=NAME``).
Every top bench run and every tile bench run in the sign-off's run lists passed in the sign-offs of run 18
(``make signoff`` on a clean clone), and run records 03, 04 and 07 tell how the runs came about. Where nothing covers a fix, the row says so.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 24 28

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - Alignment depended on the cycle of the RUN command. With eg markers at phase 5 and mu markers at phase 20,
       a run at cycle 10 stored eg crossing 1 and mu crossing 0 in slot 1, and a run at cycle 22 stored crossing
       1 of both there. Any fixed offsets paired the wrong crossings in 10 or 15 of the 25 command phases.
     - high
     - RUN only arms. The run starts at the next marker of the reference link, and every other link starts at
       its own first marker after it.
     - top bench run test=phases, a RUN at each of the 25 phases of the reference crossing against fixed link
       skews, with the start crossing and every list checked
   * - 2
     - The write pointer counted markers. An empty muon crossing without a marker shifted every later muon list
       by one crossing until the next run, with no error.
     - high
     - Markers come with every crossing, empty or not. Pointers advance on each feeder's own 25-cycle timer. A
       missing or off-phase marker sets an error bit and its window is stored empty.
     - top bench run test=markers, empty crossings and missing, late and early markers, with the lists and the
       error bits checked
   * - 3
     - Counts were cleared only by reads. Link traffic before RUN left counts in all 32 slots, and the first
       crossings of the run replayed records received before it.
     - medium
     - The run start clears every count, and feeders accept nothing while stopped or armed.
     - top bench run test=stale, traffic before RUN and between STOP and RUN, and test=offsets, a restart
       reading slots left by the previous run
   * - 4
     - valid and update sat in the clock-gated E0 and E3 registers, which load only with valid. casc_out_valid
       stayed high after the first word, out_valid was high in every cycle, and both were X after reset.
     - medium
     - valid and update run in ungated flops with synchronous reset, and each stage's valid gates the next
       stage's data.
     - every top bench run (out_valid exactly 25 cycles apart, never unknown), the four-state simulation
       (``tests/fourstate/run.sh``, passes in CI), and the gate-level runs from random and all-ones initial states
       in the sign-off of run 18
   * - 5
     - An APB reset after 60 of the 120 shift cycles zeroed the remaining step bits, and the core then applied a
       mixed step set.
     - medium
     - A load withdrawn by an APB reset before its shift ends sends no update, so the old steps stay active.
     - top bench run test=resets, APB resets after a LOAD transfer and in its wait states, with the lists checked
       against the old steps
   * - 6
     - Thresholds above SAT^2 removed distant objects. At SAT 31 and threshold 1000, two objects with etas 0 and
       200 and equal phi have a saturated dist2 of 961, so the victim was removed at a true deta^2 of 40,000.
     - medium
     - Threshold range 0 to SAT^2. The APB block refuses a larger value with PSLVERR.
     - top bench run test=threshold (SAT^2 accepted, 962, 1000 and 1023 refused, pairs at the saturation edge),
       tile bench runs test=vectors, test=pairs and test=control (thresholds above SAT^2 through the chain)
   * - 7
     - A second load could start 10 cycles after the first update was launched. Tile k's shadow starts shifting
       11 + 2k cycles after that launch, and the update reaches tile k after 4k cycles, so tiles 6 and 7 made the
       second load's bits active.
     - medium
     - A load stays in progress until its update word leaves tile 7.
     - top bench run test=loads, back-to-back loads in traffic, and test=handshake, where LOAD_BUSY must not
       read low before the switched crossing has left
   * - 8
     - Neighbour hold. Tile pins 20 ps apart, E0 15 ps late and E3 15 ps early in every tile, 19 ps of OCV at FF
       and 8 ps of uncertainty need about 77 ps of hold delay at each of the seven tile boundaries, against a
       40 ps budget. A hardened tile's inputs cannot be repaired from the top.
     - high
     - E0 is clocked 10 to 20 ps before E3 by design, which brings the need to about 37 ps. The E0 to E3 path
       is repaired inside the tile.
     - tile clock report (``flow/olr_tile/clock_report.tcl``), E0 ahead of E3 by 17.3 ps at SS and 11.9 ps at FF
       (run 18). Tile sign-off hold +6.7 ps at FF within its port budgets (run 18). Flat timing
       (``tests/flat/run.sh``) finds no boundary miss in func and shift at SS and FF: worst tile-to-tile hold
       +86.4 ps and worst tile-to-top hold +5.7 ps at FF, and the tile models within 21.3 ps of flat (run 18).
   * - 9
     - The 850 ps stage budget left out 80 ps of tile skew and about 25 ps of clock OCV. A netlist closed to
       850 ps could miss by about 115 ps after the tree was built.
     - medium
     - Stage budget 735 ps, and 105 ps of extra setup uncertainty in synthesis and placement until the tree is
       built.
     - placed tile at SS with the extra uncertainty, +19.3 ps (run 02). After the tree the top's tree stage gives
       +23.0 ps (run 08), and the routed, extracted levels give +77.4 ps in the tile and +105.4 ps at the
       top (run 18).
   * - 10
     - SRAM clock pins hooked onto the tree after CTS add 25 fF each to a leaf and delay its flops by about
       30 ps, the assembler flops that face tile 0 among them.
     - medium
     - The SRAM clock pins are ordinary balanced sinks of the register tree.
     - top clock report (``flow/olr_top/clock_report.tcl``), SRAM clock pins within 9.0 ps of their feeder flops
       at SS and 10.9 ps at FF (run 18). The assembler registers that face tile 0's E0 are within 9.1 ps at SS and
       8.5 ps at FF of that tile's E0 mean, against the plan's 15 ps (run 18).

Second reading
--------------

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 24 28

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - Write buffer too shallow. A link at phase 8 sends crossing A's eight records in the last eight cycles of
       its window and crossing B's first record with B's marker. Their earliest writes fall in frame cycles 0 to
       8, reads block writes in cycles 0 to 7, so nine records wait for eight entries.
     - high
     - Nine entries, and a push into a full buffer is accepted in a cycle that also pops.
     - top bench run test=buffer, full windows alternating between the last and the first eight cycles
   * - S2
     - A link that missed its first marker after the start locked to the next one, at R = 1, and zeroed its
       pointer there. The link was one crossing late for the whole run, with no error.
     - high
     - At its first marker a feeder loads the pointer with the crossing number. No marker in the first 25
       cycles of the run sets the marker error bit.
     - top bench runs test=markers (missing first jet marker) and test=offsets (missing first eg marker of the
       second run), with the lists and the error bits checked
   * - S3
     - A LOAD while stopped never completed, because its update waited for a crossing that was never launched.
       LOAD_BUSY stayed set and every later LOAD and STEP write was refused.
     - medium
     - With no frame running, the update leaves at once on a word with valid low, and tiles load their steps on
       update alone.
     - top bench runs test=loads (set 3 loaded while stopped) and test=handshake (a load while stopped, busy for
       its full length), tile bench run test=control (update alone)
   * - S4
     - The core read APB settings after the handshake had ended. An APB reset one core cycle before the last
       shift bit changed that bit, and the withdrawal reached the core only after the shift, so a mixed set was
       applied. The offsets were sampled at the reference marker after RUN, after software could have written
       OFFSET again.
     - medium
     - The core copies the steps, offsets and reference class when it accepts the command, before it
       acknowledges, and shifts and starts only from the copies.
     - top bench runs test=resets (APB reset in mid-load and in LOAD's wait states keeps the old set) and
       test=offsets (OFFSET and REF written, and RUN repeated, while armed, and the run keeps the settings
       copied at the first RUN)

Found while writing the specification
-------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 24 28

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - W1
     - The top's port registers had no balance target, while the port budgets count from their mean clock
       arrival. With the link input registers at the west end clocked at, for example, 250 ps and the list output
       register matched to tile 7 at 500 ps, the port registers would be 250 ps apart.
     - medium
     - The link input registers and the list output register are balanced within 30 ps of their mean, at the
       level of the tiles' port flops.
     - ``flow/olr_top/port_registers.tcl``: the 1,177 port registers within 21.0 ps of their own mean at SS,
       13.9 ps at TT and 9.8 ps at FF (run 18). The sign-off's port skew check, which counts from the mean of all
       core_clk registers, gives 36.4 ps against its 50 ps.
   * - W2
     - The kit's behavioural SRAM model ORs a write into the old word. Slot 0 written by crossing 0 and again by
       crossing 32 returns the OR of both records, so every list is wrong from the 33rd crossing of a run on.
     - high (simulation only)
     - Every simulation uses a model that replaces the word. The sign-off gate simulation corrects the kit's model
       itself.
     - top bench run test=workload, 270 crossings, in RTL and gate-level simulation in the sign-off of run 18
   * - W3
     - A core reset shorter than two apb_clk periods could pass unseen by the APB block. CORE_RESET_SEEN stayed
       clear, and a command request still high after the reset was taken again.
     - medium
     - The core reports ready only 32 core cycles after its reset, and after a reset it waits for the request
       to fall before it takes another.
     - top bench runs test=resets and test=handshake (core reset during a pending STATUS read and RUN, and
       one-cycle core resets at seven positions around a RUN). The handshake run found that a refused RUN could
       still be carried out, which was fixed by holding the core's command intake until it reports ready.

Release 1.1 hold split
----------------------

Release 1.1 moves most of the tile boundary's hold margin from the receiving tile's inputs to the sending tile's
outputs (Filefish-OLR specification, section Tile port budgets). The new split was read against the
specification and the integration notes alone, by working each boundary at FF in func and shift. R1 is the
change itself, and R2 to R7 are the faults and gaps that reading found. R8 is the top's SRAM clock lead of the same
release, and R9 the placement and trim of the registers that face the end tiles.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 24 28

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The split breaks if a tile's earliest output comes out before 43 ps after its mean edge at FF while its
       neighbour's input adds only its 8 ps, or if the top matches the tile clock pins worse than 20 ps.
     - high
     - Output minimum delay -35 ps and input minimum delay 0 ps in the tile's constraints and its sign-off
       budgets. The tile's own sign-off holds every output to the 43 ps, and the top's clock report holds the
       pins to 20 ps.
     - the tile's sign-off in runs 22 and 30 (output and input hold at SS and FF, func and shift); the top's
       clock report (tile pins within 16.2 ps at SS) and flat timing (tile to tile hold +56.1 ps at FF, func and
       shift) in runs 31 and 32
   * - R2
     - Assembler to tile 0, FF, func (``casc_in*``) and shift (``scan_in*`` and ``cfg_in_*`` from the top's west
       logic). With the assembler allowed 15 ps before tile 0's port flops and 19 ps of OCV, its clock-to-output
       and wire must bring about 32 ps more than before, because tile 0's inputs no longer add their own 40 ps.
     - medium
     - The top times the whole path through tile 0's FF view and repairs its own side. The delay cells this
       takes are counted among the top's hold buffers (tile-facing class).
     - the top's sign-off and flat timing in runs 31 and 32 (top to tile hold +39.0 ps at FF, func and shift)
   * - R3
     - Tile 7 to the compaction register, FF. With tile 7's outputs at the 43 ps floor and the compaction
       register up to 15 ps after the E3 level, the margin falls to about 0 less the flop's hold time.
     - medium
     - Unchanged by this release, since the tile's outputs keep their own clock-to-output. The top's sign-off
       times the path through tile 7's view, and flat timing times it on the real tile.
     - flat timing in runs 31 and 32 (tile to top hold +3.7 ps at FF, func and shift; compaction registers within
       9.2 ps of tile 7's E3 level)
   * - R4
     - ``rst_n`` is driven by a top register under each tile, which no output contract covered, and the tile
       input now brings 8 ps instead of 40.
     - low
     - The reset registers are timed by the top against each tile's view and repaired at the top.
     - the top's sign-off and flat timing in runs 31 and 32 (``rst_n`` is the largest model difference, 18.0 ps at SS,
       with the model pessimistic)
   * - R5
     - The OCV term rested on an unstated "380 ps of unshared clock". Read as 236 ps a side, the margin is -0.7
       ps.
     - medium
     - The derivation now counts the top's branch to both pins as unshared (at most 143 ps each at FF, run 19),
       and states that each tile's own check already derates its internal clock from its reference pin. The
       need is 42.3 ps against 51.
     - the specification's table, with the branch figures of run 19's FF clock report
   * - R6
     - The split was derived at FF only, while OCV grows at SS (about 23 ps) and the documents did not say
       whether shift uses the same budgets.
     - low
     - At SS the need is 50.7 ps and the outputs arrive at least 61.5 ps after the mean (run 19). The shift
       constraints read the same budgets.
     - the tile's sign-off at SS and FF in both modes, run 22
   * - R7
     - Every figure behind the split came from release 1.0 views and flat timing, with the old input delays.
     - medium
     - The tile is rebuilt on the split and the top, flat timing and the model comparison are run again on its
       views.
     - the tile (runs 22 and 30) and flat timing with the model comparison on the release 1.1 top (runs 31 and 32)
   * - R8
     - The SRAM clock pins lead their feeder flops by 45 ps at SS. A lead larger than an SRAM input's setup slack
       at SS (about 350 ps in run 19) would break setup on the writes, and a pin hung high in the tree far from
       its SRAM arrives late instead (90 ps after its feeders in a trial that let the buffer climb four levels).
     - medium
     - The buffer climbs at most two levels and keeps the earliest level tried. The top's clock report holds
       every SRAM pin to a lead of 10 to 80 ps at SS, TT and FF.
     - the top's clock report in runs 31 and 32: 31.6 to 42.1 ps at SS, 22.2 to 33.3 ps at TT and 17.1 to 29.1 ps
       at FF
   * - R9
     - A facing register hung on a branch net beside clock buffers (``u_compact.word_valid_reg``, 25.2 ps early
       in run 29), and the ECO stage's trim of it could swap a delay cell above 50 other registers, overshoot to
       27.8 ps late and pull back with swaps higher up, which moved the others' clock and took hold at FF to
       -11.7 ps (run 30).
     - medium
     - The tree stage takes such a register to a leaf of its own when that brings it nearer its target, and
       the ECO stage undoes any trim that leaves the register farther from its target.
     - runs 31 and 32: compaction registers within 8.5 ps at SS and 9.2 ps at FF, hold +2.0 ps at FF with 20 cells
       moved to RVT and no reroute

Checks that found no fault
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 18 50 32

   * - check
     - result
     - measured since
   * - tile pins against tracks
     - 590 pins per edge against 2,208 M4 and 1,656 M6 tracks over 106 um, and 72 pins per band against 276 M4
       and 207 M6 tracks. Every pin has more than six tracks.
     - tile routed with no overflow and no violation (run 18)
   * - stage budget
     - 1,000 - 30 - 80 - 25 - 30 (setup) = 835 ps, which is 795 ps at 5% derate, less about 60 ps of
       clock-to-output gives about 735 ps.
     - routed, extracted setup +77.4 ps in the tile and +105.4 ps at the top (run 18)
   * - latency table
     - Tile 0's pins in cycle 9 and 4 cycles per tile put tile 7's east pins at cycle 41, the compaction input at
       42 and out_valid at 43, within 45. With frame cycle 0 at T0 + 2, out_valid comes at T0 + 45.
     - 43 cycles in every top bench run and 4 cycles pin to pin in the tile bench, in the sign-offs of run 18
   * - offset rule
     - Every record is written in the frame of its earliest write, because the buffer never holds more than nine
       and 17 write cycles serve at most 16 records per frame. So offset 1 is safe at phase 0 and offset 2 at
       phases 1 to 24. Offset 31 is also safe.
     - top bench runs test=workload and test=buffer at the smallest offsets, test=offsets up to 31
   * - update spacing
     - An update word with valid low stays at least 9 cycles away from any crossing, so a step never changes
       under a crossing inside a tile.
     - Not covered by a test. No run sends an update word with valid low while crossings are in flight.
   * - chain timing
     - Data and shift both take 2 cycles per tile, so the chain acts as one 120-bit shift register.
     - top bench run test=loads, step sets that differ in every tile, and tile bench run test=control
   * - clock totals
     - 245 + 350 = 595 ps from the root, and 20 + 80 = 100 ps of skew across all tiles.
     - 426.1 ps to any flop and 38.0 ps across the tiles at SS (run 18)
   * - outlines
     - Tiles and channels take 480 um of the top's 600 um, and 106 + 20 + 4 = 130 um. Two SRAMs of 42 um stack
       in 84 um.
     - tile 52.92 x 105.84 um, top die 559.44 x 129.12 um with 7.992 um channels (run 18)
   * - top flops
     - About 6,200 flops against the plan's 5,500, because of the ninth buffer entry, the command copies and the
       compaction ranks. The top stays near its planned cell count.
     - 6,185 flops in the top's clock report and 23,069 routed cells (run 18)
