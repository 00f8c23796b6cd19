Filefish-OLR interface
======================

This is what Filefish-OLR shows at its ports and registers. The engine takes four object links and an APB bus,
and returns four cleaned object lists per bunch crossing. The hardened tile's own ports follow at the end,
for integration and for the tile testbench.

A cycle of a port is the core_clk cycle in which the port is driven. Inputs are sampled at the rising edge that
ends that cycle, and outputs change just after the rising edge that starts it.

Top ports
---------

.. list-table::
   :header-rows: 1
   :widths: 34 5 6 9 6 40

   * - port
     - dir
     - width
     - clock
     - edge
     - reset value and note
   * - in_eg_valid, in_tau_valid, in_jet_valid, in_mu_valid
     - in
     - 1
     - core_clk
     - west
     - record present
   * - in_eg_first, in_tau_first, in_jet_first, in_mu_first
     - in
     - 1
     - core_clk
     - west
     - crossing marker
   * - in_eg_record, in_tau_record, in_jet_record, in_mu_record
     - in
     - 32
     - core_clk
     - west
     - record, ignored when valid is 0
   * - out_valid
     - out
     - 1
     - core_clk
     - east
     - 0, one pulse per crossing
   * - out_eg_count, out_tau_count, out_jet_count, out_mu_count
     - out
     - 4
     - core_clk
     - east
     - 0, survivors 0 to 8
   * - out_eg_list, out_tau_list, out_jet_list, out_mu_list
     - out
     - 256
     - core_clk
     - east
     - undefined until the first out_valid, slot j in bits [32j+31:32j]
   * - apb_paddr
     - in
     - 12
     - apb_clk
     - south
     - bits 1:0 ignored
   * - apb_psel, apb_penable, apb_pwrite
     - in
     - 1
     - apb_clk
     - south
     -
   * - apb_pwdata
     - in
     - 32
     - apb_clk
     - south
     -
   * - apb_prdata
     - out
     - 32
     - apb_clk
     - south
     - 0
   * - apb_pready, apb_pslverr
     - out
     - 1
     - apb_clk
     - south
     - 0
   * - core_clk
     - in
     - 1
     -
     - south
     - 1.0 GHz in func, 100 MHz in shift
   * - apb_clk
     - in
     - 1
     -
     - south
     - 100 MHz, asynchronous to core_clk
   * - core_rst_n, apb_rst_n
     - in
     - 1
     -
     - south
     - active low, asserted asynchronously
   * - scan_en, test_mode
     - in
     - 1
     -
     - south
     - 0 in func, 1 in shift
   * - scan_in
     - in
     - 9
     -
     - south
     - chains 0 to 7 in core_clk, chain 8 in apb_clk
   * - scan_out
     - out
     - 9
     -
     - south
     - chains as scan_in

Link inputs are registered at the port before any logic. Every output comes straight from a flop.
Until scan stitching, scan_out reads 0 and no flop reads scan_in.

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
   :widths: 45 55

   * - event (while running, after the link's first marker)
     - outcome
   * - no marker in the first cycle of a window (marker missing, late or early)
     - The window is stored empty (count 0, its records dropped) and MARKER_ERR of the class is set.
   * - marker in any other cycle (early or late marker)
     - MARKER_ERR is set, and the marker is otherwise ignored.
   * - ninth or later record in one window
     - The record is dropped and OVERFLOW_ERR is set.
   * - no marker of the link in the first 25 cycles of the run
     - MARKER_ERR is set. The link starts at its first marker, in the slot of its crossing number.

A shifted marker therefore always empties the window it belongs to and sets MARKER_ERR. The link stays aligned,
because every feeder advances on its own 25-cycle timer. While the engine is stopped or armed, while the core is
in reset, and before a link's first marker, the feeders accept nothing and report no errors.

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

APB
---

The APB block is an APB3 slave on apb_clk with a 12-bit byte address. Registers are word aligned and apb_paddr[1:0]
is ignored.

- A transfer that needs no answer from the core completes without wait states: PREADY is high in the first access
  cycle.
- A command (a one-hot write to CTRL) and a STATUS read need the core's answer. They cross to core_clk by a
  request and acknowledge handshake and hold the access phase with PREADY low until the core answers. This takes
  three or four wait states, and more when the previous command's handshake has not yet returned to idle.
- PREADY is high only in the last cycle of a transfer, and PSLVERR only with it.
- PRDATA is 0 on writes and on every transfer that ends with PSLVERR.

Register map
~~~~~~~~~~~~

========== ========== ======== ===================================================================== ============
address    name       access   bits                                                                  reset
========== ========== ======== ===================================================================== ============
0x000      CTRL       WO       [0] LOAD, [1] RUN, [2] STOP, [3] CLEAR, reads 0                       0
0x004      STATUS     RO       see below                                                             0
0x008      REF        RW       [1:0] reference class                                                 0
0x00C      OFFSET     RW       [4:0] eg, [12:8] tau, [20:16] jet, [28:24] mu                         0x02020202
0x010 + 4k STEP0 to   RW       [1:0] killer, [3:2] victim, [13:4] threshold, [16] enable             0
           STEP7
========== ========== ======== ===================================================================== ============

Bits not listed are ignored on writes and read 0. Addresses 0x030 to 0xFFC are unmapped.

STATUS bits:

======= =================== ========= ==============================================================================
bit     name                domain    meaning
======= =================== ========= ==============================================================================
0       RUNNING             core      frames are running
1       ARMED               core      RUN accepted, waiting for the reference marker
2       LOAD_BUSY           APB       a load is in progress, from the completion of its LOAD transfer until its
                                      update word has left tile 7 (or its shift has passed the chain, when no
                                      update is sent)
3       CORE_IN_RESET       APB       the core is in reset, or left it less than 32 core cycles ago
4       CORE_RESET_SEEN     APB       sticky, set when the core enters reset
11:8    MARKER_ERR          core      sticky, bit 8 + c for class c
15:12   OVERFLOW_ERR        core      sticky, bit 12 + c for class c
======= =================== ========= ==============================================================================

The APB-domain bits are synchronized copies and are read without waiting. The core bits are fetched through the
handshake. While the core is in reset they read 0 and the read completes at once.

STEPk sets tile k, which runs as step k of the cascade. Its fields map onto the 15-bit step setting as
``{enable = bit 16, threshold = bits 13:4, victim = bits 3:2, killer = bits 1:0}``. A STEP write changes only the
register. The tiles take the new value at the next LOAD.

Transfers
~~~~~~~~~

============================================== ============ ========== ==============================================
transfer                                       wait states  PSLVERR    effect
============================================== ============ ========== ==============================================
write CTRL with 0                              none         0          none
write CTRL with more than one command bit      none         1          none
write CTRL, one bit, core in reset             none         1          none
write CTRL LOAD while LOAD_BUSY                none or      1          none
                                               handshake
write CTRL, one bit, otherwise                 handshake    0          the command is carried out
read CTRL                                      none         0          reads 0
read STATUS, core in reset                     none         0          core bits read 0
read STATUS otherwise                          handshake    0          all bits
write or read REF, OFFSET                      none         0          register written or read
write STEPk with threshold above SAT^2         none         1          register unchanged
write STEPk while LOAD_BUSY                    none         1          register unchanged
write STEPk otherwise, read STEPk              none         0          register written or read
write STATUS, access to an unmapped address    none         1          none, PRDATA 0
============================================== ============ ========== ==============================================

SAT^2 is 961 at SAT = 31. SAT is given in the Filefish-OLR specification, section Sizing parameter SAT.

Commands
~~~~~~~~

- LOAD. The core copies STEP0 to STEP7 when it accepts the command, shifts them into the tiles and applies them
  all at once. With frames running, the new steps apply from one launched crossing on, and every earlier crossing
  uses the old set. With no frame running, they apply at once. LOAD_BUSY is set from the end of the transfer
  until the update word has left tile 7, which takes about 175 core cycles when no frames run and up to about
  200 when they do.
- RUN. The core copies REF and OFFSET and arms the engine (ARMED). The run starts at the first marker of the
  reference link that arrives at least 2 core cycles after the core accepted RUN (RUNNING). The run start clears
  all stored counts, so nothing received before it reaches the lists.
- STOP. While running, frames stop at the next frame boundary. The frame in progress completes its reads and its
  crossing, and every launched crossing still reaches the outputs. While armed, STOP disarms.
- CLEAR. Clears MARKER_ERR, OVERFLOW_ERR and CORE_RESET_SEEN.

RUN while running or armed, and STOP while stopped, complete without error and have no effect.

Resets
------

Both resets are asserted asynchronously and released through a two-stage synchronizer.

- Core reset alone clears the whole core: run state, pointers, counts, pipelines, the chain controller and every
  tile's steps (all disabled). out_valid and the counts go to 0 and crossings in flight are lost. The APB
  registers keep their values, CORE_IN_RESET reads 1 and CORE_RESET_SEEN is set.
- APB reset alone returns REF, OFFSET and STEP0 to STEP7 to their reset values and withdraws a pending command.
  The core keeps running on the settings it copied.
- No transfer is accepted while the logic behind its port is in reset. Link inputs are ignored during a core
  reset and until a run starts. An APB transfer that starts while the APB block is in reset waits with PREADY low
  and is carried out once the reset has been released.
- After a core reset, commands are refused until CORE_IN_RESET reads 0, 32 core cycles and the synchronizer after
  the release. Software polls STATUS before its first command.

Requests that meet
------------------

Where two requests meet on one address or resource, the outcome is fixed as follows.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - case
     - outcome
   * - SRAM read and a buffered write in the same cycle
     - The read wins. The write waits in the nine-entry write buffer and is done in a later cycle of the same
       frame. Legal traffic never fills the buffer beyond nine, and no record is lost.
   * - Read of a crossing that is still being written
     - Never at the supported offsets. Below them the lists are undefined.
   * - Count read and clear, and a new record, on one count entry
     - Never at the supported offsets (the frame reads a slot that no link is writing). At offset 0 the new
       record's count wins.
   * - APB write to a STEP register during a load
     - PSLVERR, the register keeps its value. The load uses the copy taken when it was accepted.
   * - LOAD during a load
     - PSLVERR, nothing changes. The running load completes.
   * - LOAD while stopped or armed
     - Completes. The update travels on a word with valid low and every step changes at once. No out_valid pulse
       belongs to it.
   * - LOAD while running
     - The lists follow the old step set up to one crossing and the new set from the next crossing on, never
       back.
   * - REF or OFFSET write while armed or running
     - The register changes, the run keeps the copies it took at RUN. The new values apply from the next RUN
       accepted while stopped.
   * - RUN while armed or running, STOP while stopped
     - Completes without error, no effect.
   * - STOP while armed
     - Disarms. No frame starts and no output appears.
   * - STOP while running, with traffic
     - Frames stop at the next frame boundary. Every crossing launched before it leaves with its own out_valid.
       Link data after the boundary is ignored without errors.
   * - RUN shortly after STOP
     - A RUN accepted before the stop has taken effect has no effect, so software waits until RUNNING reads 0.
       The new run then starts at the next reference marker. Crossings of the old run still in flight leave
       first, and the new run's first out_valid comes at T0 + 45 of the new start.
   * - Command while the core is in reset
     - PSLVERR at once, nothing changes. CLEAR does not clear CORE_RESET_SEEN then.
   * - Command or STATUS read pending when the core enters reset
     - A command completes with PSLVERR and is not carried out after the reset. A STATUS read completes with the
       core bits 0. The order is free only where the core had already acknowledged the command when its reset
       began: the acknowledge and the reset cross to apb_clk separately, so the transfer may complete OK, and
       the reset then clears the command's effect as it clears every core state. Either way nothing of the
       command remains after the reset.
   * - STATUS read while the core is in reset
     - Completes at once with PSLVERR low. RUNNING, ARMED and the error bits read 0, CORE_IN_RESET reads 1.
   * - APB reset during a pending command
     - The transfer is abandoned. The core carries out the command only if it had accepted it before the reset.
       A LOAD accepted before the reset still sends no update when the reset comes before its shift ends. STATUS
       shows the outcome of a RUN or STOP (ARMED, RUNNING). If the master still holds PSEL when the reset ends,
       the block takes the transfer again as a new one, with the registers at their reset values.
   * - APB reset during a load, after its transfer
     - Before the shift ends, no update is sent and the old steps stay active. LOAD_BUSY falls when the shift has
       passed the chain. After the shift, the update is sent as usual.
   * - Core reset during a load
     - The load is cancelled, LOAD_BUSY falls and every step is disabled until the next LOAD.
   * - Marker early, late or missing, ninth record
     - See section Links.
   * - CLEAR and a new error in the same core cycle
     - The new error is cleared too. The order is free, because the error is reported again when it repeats.
   * - STATUS read while core bits change
     - The bits are sampled once, when the core answers. The order is free.
   * - Access in the first cycle after a reset ends
     - APB: the transfer waits until the APB block is out of reset and then completes normally. Core: commands
       complete with PSLVERR until CORE_IN_RESET reads 0, and link data is ignored until a run starts.

Tile ports
----------

The tile is placed eight times in a row. Every west pin has an east partner on the same layer and track.

==================================== ===== ======= ======= ===========================================================
port                                 dir   width   edge    note
==================================== ===== ======= ======= ===========================================================
core_clk                             in    1       south   middle of the edge
rst_n                                in    1       south   synchronous, active low, from a top register under the tile
casc_in                              in    576     west    cascade word, band j holds the objects of slot j
casc_in_valid, casc_in_update        in    1       west
casc_out                             out   576     east    from E3
casc_out_valid, casc_out_update      out   1       east    0 after reset
cfg_in_data, cfg_in_shift            in    1       west    configuration chain
cfg_out_data, cfg_out_shift          out   1       east    0 after reset
scan_in                              in    8       west    tile segment of chains 0 to 7
scan_out                             out   8       east    tied 0 until scan stitching
scan_en_in, test_mode_in             in    1       west
scan_en_out, test_mode_out           out   1       east    buffered feedthrough of the inputs
==================================== ===== ======= ======= ===========================================================

Tile timing:

- A word on the west pins in cycle c, with casc_in_valid high, is on the east pins in cycle c + 4 with
  casc_out_valid high for one cycle. casc_in_update travels the same way, with or without valid.
- Words with valid or update set must be at least 4 cycles apart at the west pins.
- casc_out holds its last word while casc_out_valid is low, except at a reset edge that meets a word in E2, where E3 still loads that word while valid is cleared. It is undefined until the first word has passed.
- The active step changes in the edge that captures casc_in_update = 1, so that word and every later one use the
  new step.
- cfg_in_data and cfg_in_shift reach cfg_out_data and cfg_out_shift 2 cycles later. While the registered shift bit
  is 1, the shadow shifts in the data bit, and cfg_out_data carries the shadow's bit 14.
- Reset disables the step (shadow and active register 0) and clears the valid, update and chain output flops.
  casc_out passes a word unchanged while the step is disabled.

The step function and its arithmetic are in the Filefish-OLR specification, section Step function.
