Run 016: release build routed in detail
=======================================

A clean clone of commit ``a0e0e39``, with its own empty build folder, ran
``make signoff`` on a new machine. The make was stopped once during
detailed routing and started again at commit ``03db06d``, which changes
only the router's thread count in the Makefile, so that the ECO stage
would run at 10 threads. Every stage up to detailed routing ran from
``a0e0e39``, and the input sums kept them when the make was started
again.

Stages
------

The table gives setup at the slow corner and hold at both corners at the
end of each stage, on the parasitics that the stage uses.

=====================  ========  ========  ==========================================
Stage                  Setup     Hold      Note
=====================  ========  ========  ==========================================
Detailed placement     +5.0 ps   n/a       ideal clocks
Clock tree             -0.8 ps   +7.8 ps   6,691 hold buffers
Global route           -7.8 ps   -18.8 ps  no overflow, 396 buffers for slew,
                                           1,024 hold buffers
Detailed route         +136.5    -46.8 ps  extracted, 0 violations
=====================  ========  ========  ==========================================

Detailed routing
----------------

With the macros on the M4 track grid (run 013) the router finished with no
violation after nine passes, in 2 h 57 min at 14 threads::

    [INFO DRT-0199]   Number of violations = 37550.     (pass 0)
    [INFO DRT-0199]   Number of violations = 6722.      (pass 1)
    [INFO DRT-0199]   Number of violations = 317.       (pass 3)
    [INFO DRT-0199]   Number of violations = 7.         (passes 6 and 7)
    [INFO DRT-0199]   Number of violations = 0.         (pass 8)
    Total wire length = 1338012 um.
    Total number of vias = 1094395.
    [INFO DRT-0267] cpu time = 29:49:29, elapsed time = 02:57:22, memory = 40556.32 (MB), peak = 47656.82 (MB)

The peak of 47.7 GB is the whole memory of the 48 GB machine. A swap file
was added to the machine during the second pass so that the run could go
on; none was used. The Makefile now routes at 10 threads.

Passes 6 to 8 each took 7 to 16 minutes for fewer than ten violations,
and each of the first three took 25 to 45 minutes.

ECO stage
---------

On extracted parasitics, with the constraints read again after extraction,
setup was met at the slow corner with 136 ps to spare, and 2,498 endpoints
missed hold, the worst at the SRAM write-data pins::

    worst slack max 136.46
    worst slack min -46.78
    [INFO RSZ-0098] No setup violations found
    [INFO RSZ-0046] Found 2498 endpoints with hold violations.
        0 |       0 |       0 |            0 |    +0.0% | -46.776 | -41856.312 | u_store.g_bank[1].g_sram[3].u_sram.u_macro/wd_in[52]

The SRAMs are clocked late against the registers that write them: at the
end of global routing the worst path, from a payload-store slot register
to ``u_store.g_bank[3].g_sram[2]``, had its launch clock at 254.5 ps and
the SRAM's at 341.1 ps at the fast corner, and the SRAM's hold time is
50 ps. Setup at the slow corner moved from -7.8 ps at global route to
+136.5 ps after extraction. That gap is larger than the 20 to 45 ps
expected from global-route estimates, and is not explained yet. Run 017
reads the same database in sign-off.

The hold repair stopped at its limit of 2% of the instances with the
worst endpoint hardly moved, and the incremental global route then
stopped the stage::

        final |       0 |       0 |            0 |    +0.7% | -43.314 | -15283.794 | u_expand.g_port[2].u_fifo.g_entry[4].data[225]$_DFF_P_/SI
    [WARNING RSZ-0066] Unable to repair all hold violations.
    ECO: 3262 cells added, moved or resized, 10903 neighbours, 9085 nets to route again
    [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.
    Error: eco.tcl, 127 GRT-0116

The ECO stage sets none of the layer reserves that the global-route stage
sets, and it read a routed database into a new session, so its global
router saw every routed wire with the full capacity of each layer. That is
the first thing to mend. The repair of 2,498 hold misses on extracted
parasitics also took over 40 minutes, and the SRAM write-data misses need
the SRAMs' clock to come earlier rather than buffers.

So ``make signoff`` stopped after detailed routing in this build, with no
final database, GDS or sign-off run of its own. Run 017 took the routed
database on by hand.
