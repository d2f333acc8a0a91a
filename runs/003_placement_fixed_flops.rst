Run 003: timing-driven placement with fixed flops
==================================================

The netlist of run 001 went through the whole CI flow (floorplan, timing-driven
global placement and the checks of both modes), then the resize and detailed
placement stages, with flops held at RVT DFFHQNx1 as decided in run 002.

Tool lines
----------

Global placement and the two repair steps reported::

    worst slack max -249.91
    tns max -7166.17
    [INFO RSZ-0094] Found 101 endpoints with setup violations.
        final |  0 |  168 |  5 |  0 |  10 |  +0.0% |  0.563 | -78228.1 |  0.0 |  0 | u_alloc.next_record\[0\]$_SDFF_PN0_/D
    [INFO RSZ-0051] Resized 168 instances: 26 up, 0 up match, 0 down, 142 VT

and detailed placement moved cells by 0.2 um on average (16.7 um at most)::

    worst slack max -1.87
    tns max -6.05
    Design area 29642 um^2 49% utilization.

Figures
-------

The table below gives the figures at each stage, at SS with 5% OCV, 10% on
the SRAMs and the full setup uncertainty, on ideal clocks.

===========================  ==========  ==========  ==========
Figure                       Global      Resized     Detailed
===========================  ==========  ==========  ==========
WNS (ps)                     -249.9      +0.6        -1.9
TNS (ps)                     -7,166      0           -6.1
===========================  ==========  ==========  ==========

Cells are 82.9% RVT, 16.9% LVT and 0.2% SLVT. The CI flow took 19 minutes
29 seconds on this machine: synthesis 2:22, floorplan with grid 1:01, global
placement 14:40, the checks of both modes 1:21 and the floorplan check 0:26.
Most of the placement time is the resizer's rebuffering inside the first
timing-driven iteration.

Remaining paths
---------------

The failing endpoints after detailed placement, and the nearest ones, are
listed below with the start of their worst path.

=========  =====  ===========================================  ==============================
Slack ps   Ends   Endpoints                                    From
=========  =====  ===========================================  ==============================
-1.9       5      ``u_alloc.next_chunk[*]``                    ``u_expand.u_release.valid[0]``
-1.4       14     ``u_spill.lines_used[*]``                    port ``task3_valid``
-0.7       4      ``u_store.accepted_pending[*]``              port ``task3_valid``
+4.9       7      ``u_alloc.next_record[*]``                   ``u_expand.u_release.valid[0]``
+9.3       3      ``u_expand.evt_groups_launched[*]``          port ``launch3_ready``
+25.1      1      ``l2_awvalid``                               ``u_clk_reset.stage2``
+52.4      7      ``launch0_data[*]``                          ``u_fifo.data_select[3]``
=========  =====  ===========================================  ==============================

Release to allocation runs through the release table, the free list and its
find-first-set in one cycle, which the plan keeps unpipelined. The task and
launch handshake inputs arrive at 45% and 50% of the period and still pass
through counting logic before a register.

Not checked
-----------

Hold, clock skew and port skew wait for the clock tree. The early sign-off run
on this global placement passed its constraint, exception and tap checks and
failed only the shift mode's port budgets, for which the configuration has no
``[[timing.port]]`` entry yet.
