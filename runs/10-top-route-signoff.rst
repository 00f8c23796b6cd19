Top routing and first top sign-off
==================================

Run 10 took the top from synthesis to GDS with the tile's delivered views of run 06b (flow of commit ea6cefb).
The route stage repaired at global route with 10 ps of margin and repaired setup again after the hold
buffers, which cost run 09 16 ps. Detailed routing on 8 threads converged in 57 minutes with no violation::

    Global route SS: setup -12.9 ps, hold 17.2 ps
    Global route FF: setup 239.4 ps, hold -2.2 ps
    [INFO RSZ-0032] Inserted 1575 hold buffers.
    Global route after repair: setup_wns_ps_SS -4.4
    Global route after repair: hold_wns_ps_FF 2.5
    [INFO DRT-0199]   Number of violations = 0.
    Routed, extracted:  func setup SS 88.1, hold FF 3.6  shift setup SS 692.1, hold FF 8.9

==============================  ============  ===========
figure (extracted)              run 09 (GRT)  run 10
==============================  ============  ===========
setup, func, SS                 -9.9 ps       +88.1 ps
hold, func, FF                  -1.0 ps       +3.6 ps
hold, shift, FF                 --            +8.9 ps
routing violations              --            0
standard cells                  --            24,945
SLVT share                      --            0.5%
==============================  ============  ===========

The worst setup path at SS runs from ``u_read_seq.running_reg`` to ``u_feeder_mu.count[1][3]_reg``; the worst
hold path at FF from ``u_compact.g_entry[0].g_slot[3].stored[16]_reg`` to ``u_compact.inverted_list[2][32]_reg``.

Sign-off findings
-----------------

The first ``signoff run`` at the top (on this database and on a copy refinished from its routed database)
found faults of our own flow that no earlier report had shown:

- The gate-level bench failed on the final netlist in every run (``slot 0 00000000 expected 9f079c6e``) and
  passed on the synthesised one, and equiv named ``u_sram_eg.u_macro/clk`` and ``u_sram_mu.u_macro/clk``.
  The tree stage had hung these two SRAMs on a buffer two levels below a feeder and an assembler clock gate,
  because it judged a leaf ungated by its two nearest drivers only. Timing saw a clock there, and the SRAMs
  took an edge only while the gate was enabled.
- 15,291 minimum-area errors on M2 and a few thousand on M3 and M4: the ECO stage had extracted the routing in
  its own session and then written the database, and the extraction drops the router's patches.
- Clock slew of 73.6 ps at TT on ten compaction flops (limit 60 ps), whose leaf the facing-register sizing had
  set to a BUFx2 to delay it.
- Signal slew up to 396 ps at SS (limit 320 ps) on 43 pins of the side channel's stage-to-stage wires, which
  met the limit at global route.
- Three slivers of M2 missing from the GDS (lvs ``gds/wires``), where a DEF path ends on a 3 nm segment with
  an explicit extension, which KLayout draws as one polyline and OpenDB as separate segments.
- The configuration lacked the scan insertion, the register map's unused bits and the seven clock-domain
  crossings, which were then listed and passed (structure, crossings, equiv registers).

Each was fixed in the flow (commit 6ae7ac8), and run 11 repeats the top with them. Run 10 itself is not
signed off.
