Filefish-OLR interface
======================

Filefish-OLR takes four object links and an APB bus, and returns four cleaned object lists per bunch crossing.
This note gives what the engine shows at its ports and registers, and what happens where two requests meet. The
hardened tile's own ports follow at the end, for integration and for the tile testbench.

A cycle of a port is the core_clk cycle in which the port is driven. Inputs are sampled at the rising edge that
ends that cycle, and outputs change just after the rising edge that starts it.

Rules name the testbench run that checks them, by the NAME of its ``+test=NAME`` (top bench
``tb/olr_top_tb.sv``, tile bench ``tb/olr_tile_tb.sv``). The RTL is the frozen RTL (Filefish-OLR specification, section RTL freeze), signed off in run 18.
Every top run named here passes, except ``offset_zero`` and ``quick_rerun``, which fail on that RTL and are
marked as misses below. A rule marked "not covered" is checked by no bench run. ``meets`` and ``quick_rerun``
run apb_clk at 2 ns in part, because at the specified 10 ns some of these requests never meet.

Top ports
---------

.. list-table::
   :header-rows: 1
   :widths: 30 5 6 9 6 10 34

   * - port
     - dir
     - width
     - clock
     - edge
     - reset value
     - note
   * - in_eg_valid, in_tau_valid, in_jet_valid, in_mu_valid
     - in
     - 1
     - core_clk
     - west
     - --
     - record present
   * - in_eg_first, in_tau_first, in_jet_first, in_mu_first
     - in
     - 1
     - core_clk
     - west
     - --
     - crossing marker
   * - in_eg_record, in_tau_record, in_jet_record, in_mu_record
     - in
     - 32
     - core_clk
     - west
     - --
     - record, ignored when valid is 0
   * - out_valid
     - out
     - 1
     - core_clk
     - east
     - 0
     - one pulse per crossing
   * - out_eg_count, out_tau_count, out_jet_count, out_mu_count
     - out
     - 4
     - core_clk
     - east
     - 0
     - survivors, 0 to 8
   * - out_eg_list, out_tau_list, out_jet_list, out_mu_list
     - out
     - 256
     - core_clk
     - east
     - none
     - undefined until the first out_valid, slot j in bits [32j+31:32j]
   * - apb_paddr
     - in
     - 12
     - apb_clk
     - south
     - --
     - bits 1:0 ignored
   * - apb_psel, apb_penable, apb_pwrite
     - in
     - 1
     - apb_clk
     - south
     - --
     -
   * - apb_pwdata
     - in
     - 32
     - apb_clk
     - south
     - --
     - bits outside the register fields ignored
   * - apb_prdata
     - out
     - 32
     - apb_clk
     - south
     - 0
     -
   * - apb_pready, apb_pslverr
     - out
     - 1
     - apb_clk
     - south
     - 0
     -
   * - core_clk
     - in
     - 1
     -
     - south
     - --
     - 1.0 GHz in func, 100 MHz in shift
   * - apb_clk
     - in
     - 1
     -
     - south
     - --
     - 100 MHz, asynchronous to core_clk
   * - core_rst_n, apb_rst_n
     - in
     - 1
     -
     - south
     - --
     - active low, asserted asynchronously (section Resets)
   * - scan_en, test_mode
     - in
     - 1
     - core_clk
     - south
     - --
     - 0 in func, 1 in shift. test_mode may be high with scan_en low (scan capture). It then only bypasses the
       reset synchronizers.
   * - scan_in
     - in
     - 9
     -
     - south
     - --
     - chains 0 to 7 in core_clk, chain 8 in apb_clk
   * - scan_out
     - out
     - 9
     -
     - south
     - none
     - last flop of each chain, chains as scan_in

Link inputs are registered at the port before any logic, and every output comes straight from a flop. The scan
chains are stitched at placement, so in the RTL scan_out reads 0 and no flop reads scan_in. Only the layout and
its netlist connect them.

Links
-----

Each link c delivers one crossing every 25 cycles:

- ``in_X_first`` is high for one cycle per crossing, also for an empty crossing, and markers are exactly 25 cycles
  apart. The marker opens the crossing's window, the 25 cycles starting at the marker.
- A record is a cycle of the window with ``in_X_valid`` high. A crossing has at most eight records, in any cycles
  of its window. A record in the marker's cycle comes with the marker.
- The records keep their arrival order, so the k-th record of a window is object slot k.
- Records with valid low are ignored, whatever their data.

The engine aligns each link to the reference link's marker at the run start, as described in the Filefish-OLR
specification, section Alignment. The offsets must be at least 1 for a link at phase 0 and at least 2 for
every other phase. Smaller offsets give undefined lists.

Errors at the link ports set sticky bits in STATUS and never stop the engine:

.. list-table::
   :header-rows: 1
   :widths: 34 44 22

   * - event (while running, after the link's first marker)
     - outcome
     - bench run
   * - no marker in the first cycle of a window (marker missing, late or early)
     - The window is stored empty (count 0, its records dropped) and MARKER_ERR of the class is set. None of
       its records sets OVERFLOW_ERR.
     - markers
   * - marker in any other cycle (early or late marker)
     - MARKER_ERR is set, and the marker is otherwise ignored.
     - markers
   * - ninth or later record in one window
     - The record is dropped and OVERFLOW_ERR is set.
     - markers
   * - no marker of the link in the first 25 cycles of the run
     - MARKER_ERR is set. The link starts at its first marker, in the slot of its crossing number.
     - markers (jet), offsets (eg)

A shifted marker therefore always empties the window it belongs to and sets MARKER_ERR. The link stays aligned,
because every feeder advances on its own 25-cycle timer. While the engine is stopped or armed, while the core is
in reset, and before a link's first marker, the feeders accept nothing and report no errors (stale, resets).

Lists
-----

Output crossing n of a run leaves with out_valid high for exactly one cycle, in port cycle T0 + 45 + 25n, where
T0 is the port cycle of the reference marker that started the run. A testbench can therefore take
T0 = t(first out_valid) - 45.

- Class c's list of output crossing n is the list of link c's crossing n - offset_c after removal, or empty while
  n < offset_c.
- List slot j holds the j-th surviving record in object slot order, as the full 32-bit record as it arrived.
  Unused slots read 0.
- The count is the number of survivors (0 to 8).
- Lists and counts hold their values between out_valid pulses.

Every top bench run checks each output against its expected lists, the 25-cycle spacing of out_valid and the
held values between pulses. ``+test=workload`` checks 270 crossings at the sustained rate.

APB
---

The APB block is an APB3 slave on apb_clk with a 12-bit byte address. Registers are word aligned and apb_paddr[1:0]
is ignored.

- A transfer that needs no answer from the core completes without wait states: PREADY is high in the first access
  cycle.
- A command (a one-hot write to CTRL) and a STATUS read need the core's answer. They cross to core_clk by a
  request and acknowledge handshake and hold the access phase with PREADY low until the core answers. This takes
  three or four wait states, and more when the previous command's handshake has not yet returned to idle.
- The core accepts a command, and samples the core bits of a STATUS read, in the sixth or seventh core_clk cycle
  after the apb_clk edge that raises the request (the edge that ends the setup phase, once the previous handshake
  is idle).
- PREADY is high only in the last cycle of a transfer, and PSLVERR only with it. A transfer abandoned at an APB
  reset can still raise PREADY, with PSEL low, before the reset reaches the block.
- PRDATA is 0 on writes and on every transfer that ends with PSLVERR.

Register map
~~~~~~~~~~~~

========== ========== ======== ===================================================================== ============
address    name       access   bits                                                                  reset
========== ========== ======== ===================================================================== ============
0x000      CTRL       WO       [0] LOAD, [1] RUN, [2] STOP, [3] CLEAR, reads 0                       0
0x004      STATUS     RO       see below                                                             0x00000008
0x008      REF        RW       [1:0] reference class                                                 0
0x00C      OFFSET     RW       [4:0] eg, [12:8] tau, [20:16] jet, [28:24] mu                         0x02020202
0x010 + 4k STEP0 to   RW       [1:0] killer, [3:2] victim, [13:4] threshold, [16] enable             0
           STEP7
========== ========== ======== ===================================================================== ============

Bits not listed are ignored on writes and read 0. Addresses 0x030 to 0xFFC are unmapped. The class numbers are
eg 0, tau 1, jet 2 and mu 3. After a reset of both domains STATUS reads 0x00000008, because CORE_IN_RESET stays 1
until the core is ready, and then 0.

STATUS bits:

======= =================== ========= ======= ======================================================================
bit     name                domain    reset   meaning
======= =================== ========= ======= ======================================================================
0       RUNNING             core      0       frames are running
1       ARMED               core      0       RUN accepted, waiting for the reference marker
2       LOAD_BUSY           APB       0       a load is in progress, from the completion of its LOAD transfer until
                                              its update word has left tile 7 (or its shift has passed the chain,
                                              when no update is sent)
3       CORE_IN_RESET       APB       --      the core is in reset, or left it less than 32 core cycles ago. Not
                                              changed by an APB reset. It reads 1 after power-on because the core is
                                              in reset then.
4       CORE_RESET_SEEN     APB       0       sticky, set one apb_clk cycle after CORE_IN_RESET rises while the APB
                                              block is out of reset
11:8    MARKER_ERR          core      0       sticky, bit 8 + c for class c
15:12   OVERFLOW_ERR        core      0       sticky, bit 12 + c for class c
======= =================== ========= ======= ======================================================================

The APB-domain bits are synchronized copies and are read without waiting. The core bits are fetched through the
handshake. While the core is in reset they read 0 and the read completes at once. A power-on reset of both
domains leaves CORE_RESET_SEEN at 0, because the APB block never saw the core ready before it. Every top bench run
checks this after power-on.

STEPk sets tile k, which runs as step k of the cascade. Its fields map onto the 15-bit step setting as
``{enable = bit 16, threshold = bits 13:4, victim = bits 3:2, killer = bits 1:0}``. A STEP write changes only the
register. The tiles take the new value at the next LOAD.

Transfers
~~~~~~~~~

============================================== ============ ========== ============================ =================
transfer                                       wait states  PSLVERR    effect                       bench run
============================================== ============ ========== ============================ =================
write CTRL with 0                              none         0          none                         apb_errors
write CTRL with more than one command bit      none         1          none                         apb_errors
write CTRL, one bit, core in reset             none         1          none                         resets
write CTRL LOAD while LOAD_BUSY                none or      1          none                         apb_errors
                                               handshake
write CTRL, one bit, otherwise                 handshake    0          the command is carried out   all
read CTRL                                      none         0          reads 0                      apb_errors
read STATUS, core in reset                     none         0          core bits read 0             resets
read STATUS otherwise                          handshake    0          all bits                     all
write or read REF, OFFSET                      none         0          register written or read     all, resets
write STEPk with threshold above SAT^2         none         1          register unchanged           threshold
write STEPk while LOAD_BUSY                    none         1          register unchanged           loads, apb_errors
write STEPk otherwise, read STEPk              none         0          register written or read     all, resets
write STATUS, access to an unmapped address    none         1          none, PRDATA 0               apb_errors
============================================== ============ ========== ============================ =================

SAT^2 is 961 at SAT = 31. SAT is given in the Filefish-OLR specification, section Sizing parameter SAT. In the
bench run column, "all" means that every top bench run makes the transfer, and resets also reads back every
register. Every run checks that PRDATA is 0 on each write, and threshold and apb_errors check that bits outside
the fields and apb_paddr[1:0] are ignored.

Commands
~~~~~~~~

- LOAD. The core copies STEP0 to STEP7 when it accepts the command, shifts them into the tiles and applies them
  all at once. With frames running, the new steps apply from one launched crossing on, and every earlier crossing
  uses the old set. With no frame running, they apply at once. LOAD_BUSY is set from the end of the transfer
  until the update word has left tile 7, which takes 150 to 180 core cycles when no frames run and at most 210
  when they do.
- RUN. The core copies REF and OFFSET and arms the engine (ARMED). The run starts at the first marker of the
  reference link that arrives at least 2 core cycles after the core accepted RUN (RUNNING). The run start clears
  all stored counts, so nothing received before it reaches the lists.
- STOP. While running, frames stop at the next frame boundary. The frame in progress completes its reads and its
  crossing, and every launched crossing still reaches the outputs. While armed, STOP disarms.
- CLEAR. Clears MARKER_ERR, OVERFLOW_ERR and CORE_RESET_SEEN.

RUN while running or armed, and STOP while stopped, complete without error and have no effect.

Resets
------

Each domain has its own reset. The pin clears a two-stage synchronizer asynchronously, and the synchronizer's
output is registered once more before it drives the domain's logic (for the core, once for the top's logic and
once under each tile). The logic itself resets synchronously, so its clock must run while the reset is low. A
reset reaches the logic at the second rising edge after the pin falls, and the register releases the logic at the
third rising edge after the pin rises. With test_mode high the synchronizer is bypassed, and the release takes one
edge.

- Core reset alone clears the whole core: run state, pointers, counts, pipelines, the chain controller and every
  tile's steps (all disabled). out_valid and the counts go to 0 and crossings in flight are lost. The APB
  registers keep their values, CORE_IN_RESET reads 1 and CORE_RESET_SEEN is set. A core reset of one core_clk
  cycle is enough for the APB block to see it.
- APB reset alone returns REF, OFFSET and STEP0 to STEP7 to their reset values, clears CORE_RESET_SEEN and
  withdraws a pending command. The core keeps running on the settings it copied.
- No transfer is accepted while the logic behind its port is in reset. Link inputs are ignored during a core
  reset and until a run starts. An APB transfer that starts while the APB block is in reset waits with PREADY low
  and is carried out once the reset has been released.
- After a core reset, commands are refused until CORE_IN_RESET reads 0, 32 core cycles and the synchronizer after
  the release. Software polls STATUS before its first command.

The resets run applies each reset alone in traffic, and the handshake run applies one-cycle core resets and both
resets with test_mode high.

Requests that meet
------------------

Where two requests meet on one address or resource, the outcome is fixed as follows, or the order is free where
the table says so. The bench run column names the top bench run that checks the outcome.

Memories and counts
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 24 44 32

   * - case
     - outcome
     - bench run
   * - SRAM read and a buffered write in the same cycle
     - The read wins. The write waits in the nine-entry write buffer and is done in a later cycle of the same
       frame. Legal traffic never fills the buffer beyond nine, and no record is lost.
     - buffer (16 records back to back across two windows), workload
   * - Read of a crossing that is still being written
     - Never at the supported offsets. Below them the lists are undefined.
     - workload, buffer and markers run at the smallest supported offsets. No run uses a smaller offset.
   * - Count read and clear, and a new record, on one count entry
     - Never at the supported offsets, because the frame reads a slot that no link is writing. Below them the
       outcome is free.
     - offset_zero, a miss: at offset 0 the RTL counts a record one cycle later than the specification's count
       timing, so a record in a window's first cycle is lost to the clear and the read returns an older count
   * - ET and quality buffer, crossings of a stopped run still in flight when a new run launches
     - The entry select is not reset by a run start, so the new run's crossings never overwrite an entry that is
       still to be read.
     - quick_rerun, which checks this and fails as a whole on the next rule

APB writes and commands against the engine
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 24 44 32

   * - case
     - outcome
     - bench run
   * - STEP write while frames run, no load in progress
     - The register changes. The tiles keep their steps until a LOAD sends the update.
     - resets (steps written and loaded, the update cancelled by an APB reset, lists stay on the old set)
   * - STEP write during a load
     - PSLVERR, the register keeps its value. The load uses the copy taken when it was accepted.
     - loads, apb_errors
   * - LOAD during a load
     - PSLVERR, nothing changes. The running load completes.
     - apb_errors
   * - REF or OFFSET write while armed
     - The register changes, and the run keeps the copies it took at RUN. The new values apply from the next RUN
       accepted while stopped.
     - offsets (new REF and OFFSET read back, the run starts at its expected crossing with the old offsets)
   * - REF or OFFSET write while running
     - As while armed.
     - meets
   * - RUN while armed or running, STOP while stopped
     - Completes without error, no effect.
     - apb_errors, offsets (RUN while armed)
   * - STOP while armed
     - Disarms. No frame starts and no output appears.
     - apb_errors
   * - STOP accepted before frame 0's cycle 0 (port cycle T0 + 2)
     - STOP wins. The engine disarms and no crossing appears. From frame 0's cycle 0 on, frame 0 launches and
       drains.
     - meets
   * - RUN accepted close to a reference marker
     - The run starts at the first reference marker that arrives at least 2 core cycles after the core accepted
       RUN.
     - phases (RUN at all 25 phases of the reference crossing). The bench checks the start against the cycles of
       the RUN transfer, because it cannot see the core accept the command.
   * - STOP while running, with traffic
     - Frames stop at the next frame boundary. Every crossing launched before it leaves with its own out_valid.
       Link data after the boundary is ignored without errors.
     - phases and stale check that at most two outputs follow the STOP transfer, each with the right lists, and
       stale that later traffic sets no error bit. All runs check that every launched crossing leaves.
   * - RUN shortly after STOP
     - A RUN accepted before the stop has taken effect has no effect, so software waits until RUNNING reads 0.
       The new run then starts at the next reference marker. Crossings of the old run still in flight leave
       first, and the new run's first out_valid comes at T0 + 45 of the new start.
     - apb_errors (RUN 0 to 4 apb_clk cycles after STOP, start and lists of the new run checked). quick_rerun
       misses with apb_clk at 2 ns: a RUN that reaches the core in the frame where the STOP takes effect arms
       the engine with the stopped run's REF and OFFSET. At the specified 10 ns such a RUN cannot arrive that
       early.
   * - CLEAR and a new error in the same core cycle
     - The clear wins and the new error is lost. The order is free, because the error is reported again when it
       repeats.
     - meets
   * - CLEAR pending when the APB block sees the core enter reset
     - CORE_RESET_SEEN ends set, whatever the order.
     - meets
   * - STATUS read while core bits change
     - The bits are sampled once, when the core answers. The order is free.
     - meets
   * - Command or STATUS read while the previous handshake is still returning to idle
     - The new request waits until the previous acknowledge has fallen, which adds wait states. Nothing is lost.
     - loads, handshake (STATUS polled back to back during loads)

Loads against runs
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 24 44 32

   * - case
     - outcome
     - bench run
   * - LOAD while running
     - The lists follow the old step set up to one crossing and the new set from the next crossing on, never
       back.
     - loads (sets 0, 1 and 2 in traffic), resets, handshake
   * - LOAD while stopped
     - Completes. The update travels on a word with valid low and every step changes at once. No out_valid pulse
       belongs to it.
     - loads (set 3), handshake (set 2, LOAD_BUSY high for at least 168 core cycles less two apb_clk cycles)
   * - LOAD while armed
     - As while stopped.
     - meets
   * - RUN accepted while a load is in progress
     - The run starts as usual. Crossings launched before the update use the old set, and the new set applies
       from the crossing that carries the update, or from the first crossing if the update leaves before the run
       starts.
     - meets
   * - STOP accepted while a load is in progress
     - The load completes. If no frame runs when the shift has settled, the update leaves at once on a word with
       valid low.
     - meets

Resets during a handshake, a load or a run
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 24 44 32

   * - case
     - outcome
     - bench run
   * - Core reset while frames run
     - Crossings in flight are lost, out_valid and the counts go to 0, and no out_valid comes until the next run.
     - resets
   * - Command while the core is in reset
     - PSLVERR at once, nothing changes. CLEAR does not clear CORE_RESET_SEEN then.
     - resets (RUN, LOAD, STOP and CLEAR refused, CORE_RESET_SEEN still set, registers kept)
   * - STATUS read while the core is in reset
     - Completes at once with PSLVERR low. RUNNING, ARMED and the error bits read 0, CORE_IN_RESET reads 1.
     - resets (the bench allows two wait states, for a read that starts before the APB block has seen the reset)
   * - Command or STATUS read pending when the core enters reset
     - A command completes with PSLVERR and is not carried out after the reset. A STATUS read completes with the
       core bits 0. The order is free only where the core had already acknowledged the command when its reset
       began: the acknowledge and the reset cross to apb_clk separately, so the transfer may complete OK, and
       the reset then clears the command's effect as it clears every core state. Either way nothing of the
       command remains after the reset.
     - handshake (STATUS read and RUN pending at a core reset, and one-cycle core resets at seven positions
       around a RUN, among them a RUN acknowledged before its reset that completed OK and left nothing)
   * - Core reset during a load
     - The load is cancelled, LOAD_BUSY falls and every step is disabled until the next LOAD.
     - meets
   * - APB reset while frames run
     - The registers return to their reset values and the run goes on with its copies.
     - resets (RUNNING still set, registers at reset values, lists unchanged)
   * - APB reset during a pending command
     - The transfer is abandoned. The core carries out the command only if it had accepted it before the reset.
       A LOAD accepted before the reset still sends no update when the reset comes before its shift ends. STATUS
       shows the outcome of a RUN or STOP (ARMED, RUNNING). If the master still holds PSEL when the reset ends,
       the block takes the transfer again as a new one, with the registers at their reset values.
     - apb_errors (RUN at four reset delays), resets (LOAD, no update, old set kept) and meets (RUN withdrawn
       before the core accepted it, PSEL dropped and held)
   * - APB reset during a load, after its transfer
     - Before the shift ends, no update is sent and the old steps stay active. LOAD_BUSY falls when the shift has
       passed the chain. After the shift, the update is sent as usual.
     - resets (before the shift ends), meets (after it)

First cycle after a reset
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 24 44 32

   * - case
     - outcome
     - bench run
   * - APB transfer starting in the first apb_clk cycle after apb_rst_n rises
     - The transfer waits with PREADY low until the APB block is out of reset, then completes normally. With
       test_mode high it waits two apb_clk cycles less.
     - handshake (write completes with PSLVERR low and reads back, test_mode saves exactly two wait states),
       resets
   * - Command in the first apb_clk cycle after core_rst_n rises
     - PSLVERR, because CORE_IN_RESET still reads 1.
     - resets
   * - STATUS read before CORE_IN_RESET reads 0
     - Completes at once with the core bits 0 and CORE_IN_RESET 1.
     - handshake, meets
   * - Link data in the first core cycle after a core reset
     - Ignored, because no run is armed after a reset.
     - resets (that cycle carries a reference marker, no output follows until the next RUN, and that run's lists
       are checked)

Tile ports
----------

The tile is placed eight times in a row. Every west pin has an east partner on the same layer and track.

==================================== ===== ======= ======= ======= ===================================================
port                                 dir   width   edge    reset   note
==================================== ===== ======= ======= ======= ===================================================
core_clk                             in    1       south   --      middle of the edge
rst_n                                in    1       south   --      synchronous, active low, from a top register under
                                                                   the tile
casc_in                              in    576     west    --      cascade word, band j holds the objects of slot j
casc_in_valid, casc_in_update        in    1       west    --
casc_out                             out   576     east    none    from E3
casc_out_valid, casc_out_update      out   1       east    0
cfg_in_data, cfg_in_shift            in    1       west    --      configuration chain
cfg_out_data, cfg_out_shift          out   1       east    0
scan_in                              in    8       west    --      tile segment of chains 0 to 7
scan_out                             out   8       east    none    last flop of each segment, tied 0 in the RTL
scan_en_in, test_mode_in             in    1       west    --
scan_en_out, test_mode_out           out   1       east    --      buffered feedthrough of the inputs
==================================== ===== ======= ======= ======= ===================================================

Tile timing:

- A word on the west pins in cycle c, with casc_in_valid high, is on the east pins in cycle c + 4 with
  casc_out_valid high for one cycle. casc_in_update travels the same way, with or without valid.
- Words with valid or update set must be at least 4 cycles apart at the west pins.
- casc_out holds its last word while casc_out_valid is low, except at a reset edge that meets a word in E2, where
  E3 still loads that word while valid is cleared. It is undefined until the first word has passed.
- The active step changes in the edge that captures casc_in_update = 1, so that word and every later one use the
  new step.
- cfg_in_data and cfg_in_shift reach cfg_out_data and cfg_out_shift 2 cycles later. While the registered shift bit
  is 1, the shadow shifts in the data bit, and cfg_out_data carries the shadow's bit 14.
- Reset disables the step (shadow and active register 0) and clears the valid, update and chain output flops.
  casc_out passes a word unchanged while the step is disabled.

The tile bench checks every word and control output against a cycle model of these rules. ``+test=vectors`` and
``+test=pairs`` cover the step function and the 4-cycle latency, and ``+test=control`` covers updates alone, on a
word and after a shift with words passing during it. ``+test=reset`` applies a reset during a chain shift with a
word in every pipeline stage, and checks the control outputs low after the edge and the step disabled and its
shadow empty afterwards. An update that meets a shift in the same cycle loads the shadow as it stood before that
edge. The top never does this, because its controller waits 16 cycles after the last shift, and no tile bench run
covers it.

The step function and its arithmetic are in the Filefish-OLR specification, section Step function.
