Run 036: the global-route fixes for run 035's two misses, judged by sign-off's timing groups
============================================================================================

``SIGNOFF_JOBS=7 make -j2 signoff`` in a fresh clone of commit ``e2e0b6f``,
with an empty build folder, on a new machine. The global-route stage of
that commit put the wire-length bound into the repair rounds, where it did
not converge (below); the stage was stopped, the bound moved ahead of the
first route (commit ``dc8530e``, fetched into the same clone) and
``make -j2 signoff`` started again in it. Synthesis to the shift-mode
repair were kept, since their inputs' content had not changed; every stage
from the global route on was built at ``dc8530e``. This run is therefore
not a release build from a clean clone. The whole sign-off runs that make
started on the final databases were stopped, since they could not end
within the working session, and sign-off's timing groups (``signoff run
--only parasitics,slack,electrical,clocks -j 7``, each with its own
``--out``) judged both revisions instead. Such a run is no sign-off.
Excerpts are in ``runs/036_excerpts``.

Changes against run 035
-----------------------

========================================  ==========================================================
Run 035's miss (its record)                Change in the global-route stage
========================================  ==========================================================
removal in shift mode from ``rst_n`` to    the hold repair of each round also times the reset ports:
``u_clk_reset.stage1``, -14.5 ps at FF;    their hold false path is lifted (``unset_path_exceptions``,
only the shift-mode repair after the       since OpenSTA has no ``reset_path``) and their minimum input
tree judged it                             delays are taken 25 ps earlier (``reset_hold_extra``), with
                                           the port hold margin of the stop criterion covering them;
                                           ``read_sdc`` sets the false path again
slew 0.3252 and 0.3206 ns at SS on two     every wire is bounded to 100 um by
``tex_out`` wires of about 150 um (the     ``repair_design -max_wire_length`` on placement estimates,
extraction read 29% and 44% more than      before the first global route
the placement estimate)
========================================  ==========================================================

A probe on a two-register netlist showed that ``unset_path_exceptions
-hold -from`` of both reset ports lifts the false path (the removal checks
appear, at -41.9 ps with a minimum delay of -25 ps) and that reading the
constraints again removes them once more. On this run's global-route
database, with placement estimates and the constraints' own delays, the
removal check from ``rst_n`` to ``u_clk_reset.stage2`` read +52.2 ps at
FF through the new hold buffer ``hold33729`` (the stage's hold repair had
added it).

First attempt of the global-route stage
---------------------------------------

At ``e2e0b6f`` the bound was an argument of the rounds' ``repair_design``,
on global-route parasitics. The resizer warned that a bound under 151 um
adds wire delay (RSZ-0065) and its progress table showed no line after the
first in 30 minutes. A stack trace of the process showed the cause: each
repeater that the length repair inserted resized its driver
(``Resizer::resizeToTargetSlew``), which asks for the new net's
parasitics and so runs an incremental global route of the whole design
(``GlobalRouter::updateDirtyRoutes``, ``FastRouteCore::getOverflow2Dmaze``).
On placement estimates the same repair took 67 s: 2,146 long wires and 314
slew misses, 2,728 buffers inserted in 2,307 nets and 13 cells resized.

Stages
------

============================  ==========  ==========================================
Stage                         Time        Note
============================  ==========  ==========================================
synthesis, floorplan, macros  3 min
placement                     17 min
trees                         11 min
shift-mode repair             2 min       removal -15.6 ps to +12.0 ps on placement
                                          estimates, as in run 035
global route with repairs     1 h 02 min  second attempt; two rounds
detailed route                1 h 20 min  1 h 11 min 55 s of routing, 5 passes
extraction, ECO round         5 min       15 threshold swaps
final stage and GDS           6 min
RTL to GDS                    3 h 06 min  without the 55 minutes of the first
                                          global-route attempt
============================  ==========  ==========================================

Global-route stage
------------------

Global route without overflow on M2 to M7 (1,534,559 um, 98,615 nets, 681 s
to the first route, including the 67 s length repair); the stage's own
estimates (excerpt ``grt_rounds.txt``):

=====================================  ==========  ==========  =========  ===========
Global-route stage                     Setup, SS   Hold        Slew miss  Port hold
=====================================  ==========  ==========  =========  ===========
before repair                          -29.5 ps    -15.4 ps    366        --
after the clock drivers (5 sized)      -29.5 ps    -15.6 ps    366        --
round 1, before hold repair            +20.3 ps    --          0          -27.6 ps
round 1, after legalization and route  -63.1 ps    +9.7 ps     9          +8.6 ps
round 2, before hold repair            +20.3 ps    --          0          +8.6 ps
round 2, after legalization and route  +20.3 ps    +15.0 ps    0          +15.0 ps
=====================================  ==========  ==========  =========  ===========

Port hold includes the reset ports' removal checks from this run on. Before
repair, setup was 16 ps better than in run 035 (-45.6 ps) and there were
81 fewer slew misses. Round 1 inserted 1,422 buffers in 607 nets and
resized 30 cells for slew (622 misses on global-route parasitics), then 12
buffers and 82 resizes (72 flavour swaps) for setup, then 1,133 hold
buffers; after its legalization and route it ended 83 ps short of its setup
aim with 9 slew misses, one of them 65% over the limit. Round 2 inserted 51
buffers and resized 21 cells for slew, found no setup miss and added 5 hold
buffers, and met every aim. The stage ran 3,593 s (run 035: about 4,200 s).

Detailed route, ECO round and final stage
-----------------------------------------

The detailed route ended clean after five passes (32,753, 5,448, 3,924, 156
and 0 violations) in 1 h 11 min 55 s of routing at 14 threads, peak
44.5 GB, with a 16 GB swap file added by hand before the run (excerpt
``route_eco_final.txt``). The ECO round read setup -11.1 ps and hold
+7.4 ps on the route's extraction and swapped 15 cells to a faster flavour
(setup +11.3 ps). The final stage swapped 5 slow-edge drivers and left no
pin over its 304 ps bound (run 035: 16 swapped, 4 left over it). Revision
B's round 1 read setup -25.1 ps at 1136 ps, swapped 50 cells (setup
+10.2 ps, hold +7.4 ps) and its final stage found no pin over 304 ps.

Sign-off's timing groups
------------------------

``signoff run signoff/athabasca.toml --only parasitics,slack,electrical,clocks
-j 7 --out build/signoff/quick_a``, and the same with
``signoff/athabasca_880.toml`` and ``--out build/signoff/quick_b``, side by
side. The figures are read from the runs' timing reports.

=====================================  ===========================  ===========================
Item                                   Revision A                   Revision B
=====================================  ===========================  ===========================
parasitics                             PASS, 3 of 3                 PASS, 3 of 3
slack                                  PASS, 45 of 45               PASS, 45 of 45
electrical                             PASS, 13 of 13               PASS, 13 of 13
clocks                                 PASS, 16 of 16 (4,170 s)     PASS, 16 of 16 (4,186 s)
setup, functional mode, SS             +11.3 ps                     +10.3 ps
hold, both modes, FF                   +7.4 ps                      +7.4 ps
removal, shift mode, ``rst_n`` to      +47.1 ps FF, +77.9 ps TT     the same
``u_clk_reset`` (run 035: -14.5,
-10.9)
removal, shift mode, ``presetn`` to    +44.7 ps FF                  the same
``u_pclk_reset.stage1``
worst slew, SS                         0.3034 ns, limit 0.32        the same
                                       (a FIFO flop's scan input)
cells besides fillers, taps, macros    97,180 (SLVT 0.59%)          97,180 (SLVT 0.65%)
=====================================  ===========================  ===========================

The slew limit is met with 16.6 ps to spare at SS (run 035: 5.2 ps over).
The two revisions' worst slew pins and removal paths are the same, since
revision B's round changes flavours only on setup paths.

Revision A's logic and layout groups
------------------------------------

While the clock checks ran, ``signoff run signoff/athabasca.toml --only
layout,logic -j 8 --out build/signoff/quick_a2`` judged revision A's
database (verdict SIGNOFF PARTIAL, 11 passed): size, structure, equiv,
placement, crossings, grid, macros, rtl, power, ir and routing pass;
frozen (nothing frozen in revision A's configuration) and antenna (no
antenna rules in the kit) are not applicable. Its figures: 97,180 placed
cells with 14,576 um2 of standard-cell area (54.0% of the core with the
macros), 1,347,996 um of wire and no router violation, 158.10 mW at the
workload (123.84 mW in the macros) and a static drop of 2.12% (14.9 mV) on
the worst rail against 3%. The project's scan shift simulation of the final
netlist (``scripts/scan_shift.sh``) shifted all 24 chains (18,863 flops)
without a failure.

What was not run
----------------

The whole sign-off of either revision was not run. Not run on these
databases: the function group (lock, design, bench, coverage, mutants,
gatesim), drc, lvs, corners, sdc, constrained, exceptions and goals for
revision A; everything but parasitics, slack, electrical and clocks for
revision B; the project's outline, clock-report and four-state checks on
both, and scan shift on B; the hand-off views. runs/signoff.csv was not
renewed. The release stays open: it needs one ``make signoff`` from a
clean clone at this flow, which takes about 3 h 06 min to GDS on this
run's stage times and about 1 h 53 min of sign-off for both revisions
side by side (run 035).
