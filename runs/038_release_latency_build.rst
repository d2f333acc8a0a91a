Run 038: first build of the release-timing and launch-latency RTL
==================================================================

``make gds`` in a fresh clone of commit ``3f9a8ac`` beside the working
copy, with an empty build folder (a link to a folder under /var/cache),
started at 17:32:35 UTC. This is the first layout of the RTL that frees
every task finished in a cycle in the next cycle, releases spilled tasks
without groups at their last write response, loads a queued resident task
from a copy of its record and puts the head read ahead of every stream at
its bank group (design review, F1 to F5). The RTL of commit ``84adea6``,
where it is frozen, differs from it in one comment of ``bank_arbiter.sv``.
The floorplan keeps the outline sized from the netlist of commit
``c85a819``. Excerpts are in ``runs/038_excerpts``.

Synthesis and outline
---------------------

The release lanes, the chunk drain, the read-back queue of the spill path
and the launch head's record copy add 1,884 cells and 236 flops. A first
form of the release change decoded all 16 released chunks a cycle into the
free vector, which cost 726 um2 of cells and would have moved the outline
to 48.5%; draining them one task a cycle behind the released count and
records, as the single release did before, brought the change to 205 um2.

==========================  =================  =================
Item                        Run 037            Run 038
==========================  =================  =================
cells, synthesized          77,713             79,597
flops                       18,881             19,117
standard-cell area          10,580.1 um2       10,784.7 um2
starting utilization        47.00%             47.33%
core                        275.886 x 220.590  the same
==========================  =================  =================

Stages
------

Times are read from the stage logs' modification times.

============================  ==========  ==========================================
Stage                         Time        Note
============================  ==========  ==========================================
synthesis, floorplan, macros  2 min
placement                     11 min      resize -131.5 ps to +2.3 ps
trees                         7 min
shift-mode repair             2 min
global route with repairs     1 h 11 min  three rounds, ended at +8.2 ps
detailed route                44 min      36 min 21 s of routing, 5 passes
extraction, ECO round         3 min       1 threshold swap
final stage and GDS           2 min       1 slow-edge driver swapped
RTL to GDS                    2 h 20 min
============================  ==========  ==========================================

The stages ran faster than in run 037 on this machine; the detailed route's
wall time fell from 1 h 23 min 32 s to 36 min 21 s for about the same
processor time (7 h 25 min), with the same peak of 45.3 GB.

Clock tree
----------

The tree spreads wider than run 032's (its last recorded tree report) on the
same scripts. At the tree stage the clock report reads 115.9 ps of skew over
the ``clk`` registers, against 66.3 ps in run 032, and the gate sizing ends
with one copy 88.0 ps off the free-tree mean (run 032: 32.4 ps). Most of the
copies still off are single-register copies of the credit FIFOs' gates that
are already at the smallest gate and arrive about 50 ps early. At the start
of the global-route stage the registers' arrivals spread from 325.4 to
506.7 ps, with a worst clock-pin slew of 191.1 ps (run 037: 357.1 to 427.6
ps, 76.4 ps). The cause was not found in this run (excerpt
``tree_stage.txt``).

========================================  ===============  ===============
Tree stage, placement estimates           Run 032          Run 038
========================================  ===============  ===============
free-tree mean                            386.9 ps         402.7 ps
worst gate copy off the mean              32.4 ps          88.0 ps
``clk`` registers, min to max             363.8-430.2 ps   324.9-440.8 ps
``clk`` registers, skew                   66.3 ps          115.9 ps
========================================  ===============  ===============

Timing after the tree
---------------------

After the tree stage's own repair the worst endpoints are the release
table's drain choice (-18.1 ps), from ``launchN_ready`` through the finished
test, a credit FIFO's read select (-15.7 ps) and the store's write-slot
state (-8.8 ps), on placement estimates in a session of its own (excerpt
``cts_paths.txt``). The drain choice's flops arrive about 66 ps before the
port budgets' reference register.

Global-route stage
------------------

The stage's figures on its own estimates are given in the following table
against run 037 (excerpt ``grt_rounds.txt``). The first route left no
overflow on M2 to M7 (1,604,713 um, 4.6% more wire than run 037).

=====================================  ==========  ==========  ==========  ==========
Global-route stage                     Run 037                 Run 038
-------------------------------------  ----------------------  ----------------------
item                                   setup       hold        setup       hold
=====================================  ==========  ==========  ==========  ==========
before repair                          -29.5 ps    -15.4 ps    -353.8 ps   -71.0 ps
round 1, before hold repair            +20.3 ps    --          +20.1 ps    --
round 1, after legalization and route  -63.1 ps    +9.7 ps     -197.6 ps   +10.8 ps
round 2, after legalization and route  +20.3 ps    +15.0 ps    +9.5 ps     +15.0 ps
round 3, after legalization and route  --          --          +8.2 ps     +15.0 ps
=====================================  ==========  ==========  ==========  ==========

Before repair there were 750 slew misses (run 037: 366). The first setup
repair started from -117.6 ps at the allocator's ``next_record``, whose
record search now takes four released records a cycle. The stage's three
rounds ended with no slew, capacitance or hold miss but 11.8 ps short of
the +20 ps aim, and the flow went on to the detailed route.

Detailed route, ECO round and final stage
-----------------------------------------

The detailed route ended clean after five passes (33,473, 5,324, 4,016, 149,
4 and 0 violations; run 037: 32,753 to 0 in the same number). On the
route's extraction the ECO round read setup +10.0 ps and hold +2.6 ps,
swapped one cell to a faster flavour (setup +12.0 ps), and found no hold
endpoint under its 4 ps bound. The final stage swapped one slow-edge
driver (excerpt ``route_eco_final.txt``). Revision B's round 1 read setup
-16.1 ps at 1136 ps and swapped 63 cells (setup +10.0 ps, hold +2.6 ps).

Sign-off's timing groups
------------------------

``signoff run signoff/athabasca.toml --only parasitics,slack,electrical -j
7`` on revision A's final database gave SIGNOFF PARTIAL with the three
groups passed in 558 s (excerpt ``signoff_timing_a.txt``).

=====================================  =======================  =======================
Item                                   Run 037                  Run 038
=====================================  =======================  =======================
setup, functional mode, SS             +11.3 ps                 +11.9 ps
hold, functional mode, SS / TT / FF    +12.7 / +18.2 / +7.4 ps  +32.8 / +15.0 / +2.6 ps
worst slew, SS (limit 0.32 ns)         0.3034 ns                0.2960 ns
=====================================  =======================  =======================

The worst setup path still runs from a credit FIFO's read select to
``launch2_data``. The worst hold path is a ``tex_pipe`` stage-1 pair at FF,
+2.6 ps against run 037's +7.4 ps, which the wider clock spread explains.

``signoff run signoff/athabasca.toml --only
placement,macros,grid,routing,power,ir -j 6`` passed all six groups
(excerpt ``signoff_groups.txt``): 100,361 placed cells with 14,927 um2 of
standard-cell area (run 037: 97,180 and 14,576 um2), 1,402,569 um of wire
and no router violation, 158.58 mW at the workload (run 037: 158.10 mW) and
a static drop of 2.15% on VDD and 1.40% on VSS (run 037: 2.12% and 1.39%).

Revision B's ``signoff run signoff/athabasca_880.toml --only
parasitics,slack,electrical,frozen,goals -j 8`` passed parasitics, slack
(setup +10.0 ps at 1136 ps, hold +2.6 ps), electrical and frozen. Its goals
group ended in ERROR, because the run was asked for goals without the bench
and placement groups that measure their figures; the share of instances
touched was therefore not judged there. The round resized 63 cells and
added, removed or moved none, against 100,361 placed cells (0.063%).

What was not run
----------------

The whole sign-off of either revision was not run on run 038's databases,
and runs/signoff.csv was not renewed. Not run on revision A: gatesim,
size, equiv, rtl, structure, crossings, antenna, clocks, drc, lvs,
corners, sdc, constrained, exceptions, rebuilt, levels, goals and faults
(the function group's lock, design, bench, coverage and mutants passed on
the same RTL and bench from the working copy). Not run on revision B: all
but the four groups above and the goals error. Also not run: the
project's scan shift, four-state, SLVT and clock-report checks, and the
hand-off views of both revisions. Run 038 was built from commit ``3f9a8ac``,
whose RTL differs from the frozen ``84adea6`` in one comment, so a release
build from a clean clone of the landing commit is still needed.

