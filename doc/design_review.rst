Filefish-OLR design review
==========================

The plan was reviewed by readers who had no part in it and who had only the requirements and the plan. They
worked concrete cases through it by reading and arithmetic, and reported ten faults, each with its failing case.
The plan was fixed for all ten. A second reading of the fixed plan found four more cases, which were fixed as
well. While writing the Filefish-OLR specification we recomputed the budgets and found three more.

Runs marked planned do not exist yet. Bench runs are named by their plusarg (``+test=NAME``); the results of
the bench runs are in run records 03 to 05.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 26 24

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
     - top bench run test=phases, runs started at every phase against fixed link skews
   * - 2
     - The write pointer counted markers. An empty muon crossing without a marker shifted every later muon list
       by one crossing until the next run, with no error.
     - high
     - Markers come with every crossing, empty or not. Pointers advance on each feeder's own 25-cycle timer. A
       missing or off-phase marker sets an error bit and its window is stored empty.
     - top bench run test=markers
   * - 3
     - Counts were cleared only by reads. Link traffic before RUN left counts in all 32 slots, and the first
       crossings of the run replayed records received before it.
     - medium
     - The run start clears every count, and feeders accept nothing while stopped or armed.
     - top bench run test=stale, traffic before RUN and between STOP and RUN, and test=offsets (a restart reading slots left by the previous run)
   * - 4
     - valid and update sat in the clock-gated E0 and E3 registers, which load only with valid. casc_out_valid
       stayed high after the first word, out_valid was high in every cycle, and both were X after reset.
     - medium
     - valid and update run in ungated flops with synchronous reset, and each stage's valid gates the next
       stage's data.
     - top bench run test=workload (one out_valid per crossing), four-state reset simulation
   * - 5
     - An APB reset after 60 of the 120 shift cycles zeroed the remaining step bits, and the core then applied a
       mixed step set.
     - medium
     - A load withdrawn by an APB reset before its shift ends sends no update, so the old steps stay active.
     - top bench run test=resets, APB reset in mid-load, lists checked against the old steps
   * - 6
     - Thresholds above SAT^2 removed distant objects. At SAT 31 and threshold 1000, two objects with etas 0 and
       200 and equal phi have a saturated dist2 of 961, so the victim was removed at a true deta^2 of 40,000.
     - medium
     - Threshold range 0 to SAT^2. The APB block refuses a larger value with PSLVERR.
     - top bench run test=threshold (SAT^2 and SAT^2 + 1 written, pairs at the saturation edge), tile bench run
       test=vectors and test=pairs
   * - 7
     - A second load could start 10 cycles after the first update was launched. Tile k's shadow starts shifting
       11 + 2k cycles after that launch, and the update reaches tile k after 4k cycles, so tiles 6 and 7 made the
       second load's bits active.
     - medium
     - A load stays in progress until its update word leaves tile 7.
     - top bench run test=loads, back-to-back loads with traffic, and test=handshake (LOAD_BUSY late in a load)
   * - 8
     - Neighbour hold. Tile pins 20 ps apart, E0 15 ps late and E3 15 ps early in every tile, 19 ps of OCV at FF
       and 8 ps of uncertainty need about 77 ps of hold delay at each of the seven tile boundaries, against a
       40 ps budget. A hardened tile's inputs cannot be repaired from the top.
     - high
     - E0 is clocked 10 to 20 ps before E3 by design, which brings the need to about 37 ps. The E0 to E3 path
       is repaired inside the tile.
     - flat timing at FF on tile-to-tile paths, clock report script for the E0 and E3 arrivals (planned)
   * - 9
     - The 850 ps stage budget left out 80 ps of tile skew and about 25 ps of clock OCV. A netlist closed to
       850 ps could miss by about 115 ps after the tree was built.
     - medium
     - Stage budget 735 ps, and 105 ps of extra setup uncertainty in synthesis and placement until the tree is
       built.
     - placed timing at SS with the extra uncertainty, post-CTS timing in the run record (planned)
   * - 10
     - SRAM clock pins hooked onto the tree after CTS add 25 fF each to a leaf and delay its flops by about
       30 ps, the assembler flops that face tile 0 among them.
     - medium
     - The SRAM clock pins are ordinary balanced sinks of the register tree.
     - clock report script, SRAM and assembler arrivals against tile 0's E0 (planned)

Second reading
--------------

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 26 24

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
     - top bench run test=buffer
   * - S2
     - A link that missed its first marker after the start locked to the next one, at R = 1, and zeroed its
       pointer there. The link was one crossing late for the whole run, with no error.
     - high
     - At its first marker a feeder loads the pointer with the crossing number. No marker in the first 25
       cycles of the run sets the marker error bit.
     - top bench run test=markers
   * - S3
     - A LOAD while stopped never completed, because its update waited for a crossing that was never launched.
       LOAD_BUSY stayed set and every later LOAD and STEP write was refused.
     - medium
     - With no frame running, the update leaves at once on a word with valid low, and tiles load their steps on
       update alone.
     - top bench run test=loads
   * - S4
     - The core read APB settings after the handshake had ended. An APB reset one core cycle before the last
       shift bit changed that bit, and the withdrawal reached the core only after the shift, so a mixed set was
       applied. The offsets were sampled at the reference marker after RUN, after software could have written
       OFFSET again.
     - medium
     - The core copies the steps, offsets and reference class when it accepts the command, before it
       acknowledges, and shifts and starts only from the copies.
     - top bench run test=resets (APB reset in mid-load and in LOAD's wait states keeps the old set) and test=offsets (OFFSET and REF written, and RUN repeated, while armed; the run keeps the settings copied at the first RUN)

Found while writing the specification
-------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 26 24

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
     - sign-off port skew, clock report script (planned)
   * - W2
     - The kit's behavioural SRAM model ORs a write into the old word. Slot 0 written by crossing 0 and again by
       crossing 32 returns the OR of both records, so every list is wrong from the 33rd crossing of a run on.
     - high (simulation only)
     - Every simulation uses a model that replaces the word. The sign-off gate simulation corrects the kit's model
       itself.
     - top bench run test=workload, 270 crossings
   * - W3
     - A core reset shorter than two apb_clk periods could pass unseen by the APB block. CORE_RESET_SEEN stayed
       clear, and a command request still high after the reset was taken again.
     - medium
     - The core reports ready only 32 core cycles after its reset, and after a reset it waits for the request
       to fall before it takes another.
     - top bench runs test=resets and test=handshake (core reset during a pending STATUS read and RUN, and one-cycle core resets at seven positions around a RUN, which found that a refused RUN could still be carried out; fixed by holding the core's command intake until it reports ready)

Checks that found no fault
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - check
     - result
   * - tile pins against tracks
     - 590 pins per edge against 2,208 M4 and 1,656 M6 tracks over 106 um, and 72 pins per band against 276 M4
       and 207 M6 tracks. Every pin has more than six tracks.
   * - stage budget
     - 1,000 - 30 - 80 - 25 - 30 (setup) = 835 ps, which is 795 ps at 5% derate, less about 60 ps of
       clock-to-output gives about 735 ps.
   * - latency table
     - Tile 0's pins in cycle 9 and 4 cycles per tile put tile 7's east pins at cycle 41, the compaction input at
       42 and out_valid at 43, within 45. With frame cycle 0 at T0 + 2, out_valid comes at T0 + 45.
   * - offset rule
     - Every record is written in the frame of its earliest write, because the buffer never holds more than nine
       and 17 write cycles serve at most 16 records per frame. So offset 1 is safe at phase 0 and offset 2 at
       phases 1 to 24. Offset 31 is also safe.
   * - update spacing
     - An update word with valid low stays at least 9 cycles away from any crossing, so a step never changes
       under a crossing inside a tile.
   * - chain timing
     - Data and shift both take 2 cycles per tile, so the chain acts as one 120-bit shift register.
   * - clock totals
     - 245 + 350 = 595 ps from the root, and 20 + 80 = 100 ps of skew across all tiles.
   * - outlines
     - Tiles and channels take 480 um of the top's 600 um, and 106 + 20 + 4 = 130 um. Two SRAMs of 42 um stack
       in 84 um.
   * - top flops
     - About 6,200 flops against the plan's 5,500, because of the ninth buffer entry, the command copies and the
       compaction ranks. The top stays near its planned cell count.
