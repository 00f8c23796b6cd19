Top link pins off the SRAM straps
=================================

Run 25 takes the top of commit 5d37ad4 from synthesis through detailed routing and into the ECO stage
(``/work/e2e6``), with run 21's tile, to see whether moving the link pins clears the routing tail of run 21.
It was started after runs 22 and 23 and is a development run.

The grid stage moved all 136 link pins onto clear M6 tracks (``Link pins: 136 of 136 moved``), and detailed
routing converged within eight passes::

    [INFO DRT-0195] Start 7th guides tiles iteration.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 0.
    passes after the eighth: 0

==================================== ================= =================
figure                               run 21            run 25
==================================== ================= =================
hold buffers, tree / routing stage   516 / 62          588 / 132
setup SS at global route, repaired   +6.7 ps           -210.6 ps
detailed routing                     58 passes, 2 left 8 passes, clean
setup SS / hold FF, extracted        --                +107.9 / -13.6 ps
shift setup SS / hold FF, extracted  --                +721.1 / +5.5 ps
==================================== ================= =================

The -210.6 ps at global route came from an estimate: the worst path ran from ``u_assembler.data_slot[2]_reg``
through nine repeaters into the side channel, and after routing and extraction setup is +107.9 ps at SS.

The extracted top does not yet meet release 1.0's clock plan or hold, and the ECO stage was repairing it when
the session ended:

- Hold at FF is -13.6 ps in func before the ECO stage. The ECO stage's threshold-voltage repair was not enough,
  and it went on to buffer repair with 144 cells changed and 3,351 nets to reroute, which had not finished.
- Facing registers: ``u_assembler.casc_valid_reg`` and ``u_cfg_ctrl.cfg_data_reg`` sit 24.7 and 24.5 ps from
  tile 0's E0 level and ``u_compact.word_valid_reg`` -17.5 ps from tile 7's E3 level at SS, against 15 ps, with
  no clock cell left to trim; 59 clock pins have over 55 ps of slew at SS.

These are the next work on the top, ahead of a closing run.
