Run 004: clean run from synthesis to detailed placement
========================================================

``make ci-flow place picture check-floorplan`` rebuilt every stage from
synthesis on the RTL of this run, with the settings of run 003. It is the
reference for the placed timing and for the power grid. A second identical
run on the same netlist gave the same figures.

Tool lines
----------

Synthesis and the floorplan::

       77713 2.82E+04 cells
       18877  5.5E+03   DFFHQNx1_ASAP7_75t_R
    Standard cells 10580.1 um2, macros 18022.0 um2
    Core 275.886 x 220.590 um, utilization 47.00%

Placement::

    worst slack max -48.05                     (global placement)
    tns max -3821.85
    [INFO RSZ-0094] Found 251 endpoints with setup violations.
    [INFO RSZ-0051] Resized 12 instances: 0 up, 0 up match, 0 down, 12 VT
    worst slack max 2.24                       (detailed placement)
    tns max 0.00
    Design area 29439 um^2 48% utilization.

The CI checks of both modes printed ``Constraints, macros and supplies are
clean``, and the floorplan check ended with ``0 failures`` on the global and
on the detailed placement.

Figures
-------

The table below gives setup at SS (0.63 V, 100 C) with 5% OCV, 10% on the
SRAMs and 35.3 ps of uncertainty, on ideal clocks and placement parasitics.

===============================  =============
Figure                           Run 004
===============================  =============
WNS after global placement       -48.1 ps
WNS after detailed placement     +2.2 ps
TNS after detailed placement     0
Standard-cell area               11,417 um2
Utilization with repair          48%
RVT / LVT / SLVT cells           85.1 / 14.9 / 0.0%
Largest legalization move        18.7 um
CI flow (synthesis to checks)    about 19 min 30 s
Whole run                        21 min 18 s
===============================  =============

Nearest paths
-------------

No path fails. The nearest ones all start or end at a port, as the table
below shows; the worst register-to-register path (``u_store.take`` to
``u_alloc.next_chunk``, the single-cycle allocation loop) has 90.7 ps.

========  ====  =====================================  ======================
Slack ps  Ends  Endpoints                              From
========  ====  =====================================  ======================
2.2       8     ``u_expand.u_release.release_select``  port ``launch2_ready``
5.2       128   ``u_spill.order_port``                 port ``task0_valid``
15.8      2     ``taskN_ready``                        ``u_clk_reset.stage2``
18.7      1     ``l2_bready``                          ``u_clk_reset.stage2``
25.7      3     ``u_expand.evt_groups_launched``       port ``launch3_ready``
26.4      53    ``launchN_data``                       ``u_fifo.data_select``
========  ====  =====================================  ======================

The worst one arrives at 588 ps, half the period, and crosses 14 gates::

    588.0  588.0 v input external delay
      2.5  590.5 v launch2_ready (in)
     44.5  635.0 v input303/Y (BUFx2_ASAP7_75t_R)
     ...
     38.2 1108.4 ^ _111766_/Y (AND4x1_ASAP7_75t_L)
                   u_expand.u_release.release_select[5]$_SDFF_PN0_/D
      2.2   slack (MET)

Power grid estimate
-------------------

``analyze_power_grid`` on this placement, with Liberty power at SS, an input
activity of 0.1 and the grid fed over its M9 pins, gave a worst drop of
9.3 mV on VDD (1.47%) and 7.1 mV on VSS (1.13%). The SRAMs drew 2.6 mW each
in that run. The worst point is the upper task-record macro in the north-east
corner, and scaling its current to 3 mW gives about 10.6 mV (1.7% of 0.63 V),
under the 2.8% that the grid is built for. This is an estimate on placement,
with typical-only SRAM views and no real supply bumps; sign-off judges the
routed block.

Not checked
-----------

Hold, clock latency and port skew need the clock tree. Scan chains do not
exist yet, so the floorplan check was not asked to trace them.
