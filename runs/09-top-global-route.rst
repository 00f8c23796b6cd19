Top routing, first attempts
===========================

The top's route stage (flow/olr_top/route.tcl) on the tree database of run
08 stopped twice on faults of the script before detailed routing: the
filler step found no filler masters for the RVT rows (``DPL-0050 No fillers
found for RVTN``), and the detailed router refused a deprecated option
(``DRT-0509 -bottom_routing_layer is deprecated``). Both were fixed in the
script.

The third attempt reached detailed routing::

    Global route overflow markers: 0
    Global route SS: setup -20.5 ps, hold 17.5 ps
    Global route FF: setup 236.5 ps, hold -2.6 ps
    Global route after repair: setup_wns_ps_SS -9.9
    Global route after repair: hold_wns_ps_FF -1.0

With no overflow and setup within 10 ps at global route, detailed routing
was started on 4 threads. Its first pass had reached 70% with 3,897
violations after 14 minutes when this record was written, and no routed
database, GDS or top sign-off came out of this attempt. The global-route
slack is still 10 ps short at SS and 1 ps short of hold at FF, so the
route stage's repair needs another round before the top's sign-off.
