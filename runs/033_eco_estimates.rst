Run 033: the ECO round times the nets it changes from their new wires
=====================================================================

Run 032's ECO round ended, on the final stage's own extraction, with setup
+6.9 ps and a new hold miss of -11.1 ps into one SRAM, where the round's
own estimates had read +6.1 ps. This run reads the cause, mends it in the
ECO stage (commits ``869a4f3`` and ``0042082``) and builds the ECO round
again on run 032's routed database (``5_2_route.odb`` and its extraction,
unchanged), in the same build folder. Excerpts are in ``runs/033_excerpts``.

Cause
-----

The path (excerpt ``sram_hold_probe.txt``) runs from the payload slot
register ``u_store.g_port[2].u_port.g_slot[2].slot_data[89]`` through an
AO21, a NAND2 and a BUFx5 into ``wd_in[25]`` of SRAM
``u_store.g_bank[2].g_sram[1]``, whose clock arrives 55 ps after the
register's at FF. On the routed database the register's output also
drove the scan link to ``slot_data[106]``, 47 um west: 18.2 fF, so the
output took 75.5 ps at FF and the path met hold by 31.9 ps. The round's
slew repair put a buffer (``wire31636``) on that link, the register then
drove 2.1 fF in 41.8 ps, and the path lost 43 ps.

The round's timer did not see it. With the extraction read and no
estimate beneath it, the resizer keeps a net's extracted parasitics when
the net changes: after the same slew repair in a trial session the
register's output net still carried its 17.3 fF of extracted wire and the
path read +30.9 ps; with ``estimate_parasitics -placement`` made before the
extraction was read, the changed net was estimated again (1.4 fF of wire)
and the path read -8.8 ps (excerpt ``estimate_trials.txt``).

Fix
---

The ECO stage now makes the placement estimate and reads the extraction
again over it, so that every net the repairs change is timed from its
placement while the others keep their extraction. Made right after the
first read, before the clock sizing and the hold-buffer moves, it left
those edits' nets pending and ``repair_design`` stopped with EST-0104
(inconsistent parasitics state) in the first attempt of this run; it is
therefore made after them. The hold repair's margin went from 5 to 8 ps,
since the placement estimate of the changed net read 2.3 ps better than
the final stage's extraction (-8.8 against -11.1 ps).

The moved hold buffers' nets are still timed on their old extraction:
the log's slews after the move equal those before, and
``est::estimate_parasitic_net`` on them changed nothing in a trial session
(excerpt ``estimate_trials.txt``).

ECO stage
---------

From the stage's log (excerpt ``eco_stage.txt``), on the routed database's
extraction for both corners:

===========================================  ===========  ==========  ============
Step                                         Setup (SS)   Hold        Slew misses
===========================================  ===========  ==========  ============
before                                       -2.0 ps      -1.7 ps     40
after the clock drivers                      -2.0 ps      -1.7 ps     40
estimate under the extraction                -2.0 ps      -1.7 ps     40
after slew repair                            -2.0 ps      -8.8 ps     0
after timing repair                          +12.5 ps     +8.3 ps     0
===========================================  ===========  ==========  ============

Run 032's round had read hold -1.7 ps after its slew repair and +6.1 ps
after repair, with 6 slew misses left; this one sees the SRAM path at
-8.8 ps, finds 34 hold endpoints and adds 27 hold buffers. It added 106
cells, resized 22 and moved 19 (run 032: 80, 22 and 19).

ECO route and final stage
-------------------------

The ECO's detailed route, from the incremental global route's guides with
every signal wire removed (as in run 032), ended clean after five passes
in 1 h 22 min 07 s at 14 threads, peak 43.9 GB (excerpt
``eco_route.txt``): 31,787, 4,908, 3,480, 113, 8 and 0 violations. The
final stage's own extraction on the flow's constraints reads setup
+11.6 ps at SS (``launch2_data[135]``, from port 2's FIFO select
register) and hold +3.6 ps, from a payload slot register into SRAM
``u_store.g_bank[1].g_sram[0]`` (excerpt ``final_stage.txt``); run 032's
round read +6.9 and -11.1 ps there. The layout picture ``runs/routed.png``
is this database.

Sign-off
--------

``make signoff`` at commit ``54f1e19`` (``scripts/signoff.sh``: ``signoff run
signoff/athabasca.toml --record -j 12``, then the own checks) on this
database, in the same build folder, ended ``SIGNOFF FAIL athabasca (not
signed off): 25 passed; failed: slack, clocks; open: electrical`` after
6,518 s (excerpt ``signoff.txt``):

- slack: every one of its 45 timing items passes, in both modes at SS, TT
  and FF: functional setup +14.8 ps at SS, output setup +9.3 ps
  (``launch2_data[135]``), hold +15.4 ps at SS, +11.4 ps at TT and
  +3.6 ps at FF, recovery and removal met. The check fails only on its
  pending row, which now covers nothing ("remove the row").
- clocks: every one of its 16 items passes. The ``clk`` registers are
  clocked at a mean of 332.6 ps after the port at SS, 248.9 ps at TT and
  203.0 ps at FF, port registers within 36.6 ps of the mean at SS (limit
  58.8), clock-pin slew at most 50.6 ps at TT (limit 60). The check fails
  only on its pending row.
- electrical: 4 pins over the 0.32 ns slew limit at SS in both modes
  (worst 0.336 ns at ``place21968/A``; excerpt ``slew_misses.txt``), TT and
  FF met, capacitance met. Three are long wires driven by BUFx2 repair
  buffers (about 150 um each), one a 61 um scan link driven by a scan
  flop. The ECO round had read all of them under its 0.288 ns bound
  before its route laid the wires anew.
- Passed besides: lock, size, structure, design, bench, equiv, crossings,
  placement, coverage (99.0% of lines, 98.9% of branches), gatesim,
  mutants, grid, lvs, rtl, drc (no violation; 81,481 markers in the rules
  that stock blocks break too, not judged), parasitics, corners, power
  (156.61 mW at the workload), exceptions, constrained, sdc, macros, ir
  (VDD 1.93%, 13.5 mV; VSS 1.39%, 9.7 mV), routing (no router marker, no
  open or short) and goals (5.000 cycles per task, launch latency 6
  cycles, die 63,839 um2).
- record: with ``--record`` the figures were written to runs/signoff.csv.

The own checks all passed (excerpts ``own_checks.txt``,
``clock_report.txt``, ``scan_shift.txt``): outline and chains (core
275.89 x 220.59 um, 47.00%), SLVT share 0.23% (213 of 93,939 cells), the
clock report (``clk`` registers 328.9 to 398.7 ps at SS on the flow's
extraction), the scan shift simulation (24 chains, 18,863 flops, 0
failures) and the four-state simulation.

Slew step on the routed wires
-----------------------------

The four pins are long wires whose drivers the ECO round had no reason to
touch, and the round cannot judge wires that its own route lays later.
The final stage therefore got a step of its own (commits ``c62b3b5`` and
``67cc66d``): on its extraction, which read the same slews as sign-off's
(0.336 ns at ``place21968/A`` in both), the drivers of pins over 95% of
the limit (0.304 ns) are swapped to the next faster threshold flavour of
the same cell, whose layout and pins are the same, in up to three passes.
The first version wrote the database again in the extraction's session
and lost the router's patches (the GDS shrank from 192.4 to 181.0 MB;
extract_parasitics drops them, as run 023 found), so it was stopped
before sign-off read it; the swaps are now listed in
``6_final_swaps.txt`` and applied to the written database in a session of
their own (``final_swaps.tcl``). Make was told not to remake
``5_3_eco.odb`` (``make -o``), since the ECO stage's script had changed
after this run only by the ``ECO_GROUTE`` switch, whose default keeps the
commands that this run's ECO ran.

On this database the step swapped 11 drivers (excerpt ``final_swaps.txt``):
three BUFx2 repair buffers from LVT to SLVT, three scan flops from RVT to
LVT, three hold buffers from RVT to LVT and one BUFx16f scan-enable buffer
from RVT to SLVT. The worst slew at SS fell from 0.336 to 0.312 ns on the
flow's extraction; the three BUFx2 at SLVT have no faster flavour and stay
between 0.305 and 0.312 ns. Setup (+11.6 ps) and hold (+3.6 ps) on the
same extraction did not change, and the GDS is 192.4 MB.

Sign-off after the swaps
------------------------

``signoff run signoff/athabasca.toml --only
slack,electrical,equiv,drc,lvs,routing -j 12 --out build/signoff/run033_swap``
at commit ``67cc66d`` judged the database with the swaps (excerpt
``signoff_swaps.txt``; SIGNOFF FAIL, 5 passed, failed: electrical, after
2,643 s): slack
passed all 45 items (functional setup +14.8 ps at SS, hold +3.6 ps at FF,
as before the swaps); electrical passed all 13 of its items, worst slew
0.312 ns at ``place21968/A`` at SS, and failed only on its pending row,
which covered nothing any more and is removed, so ``signoff/pending`` is
empty; equivalence (18,881 registers, 2,138 outputs), DRC, LVS and
routing passed.
Clocks, IR drop, power, the function groups and the constraint audit were
not run again on this database: the swaps changed no clock cell, no wire
and no function, and those checks passed on the database before them.

Revision B, round 1
-------------------

Revision B's first round (``flow/rev_b.mk``, ECO stage with
``ECO_CLOCK=0`` at the 880 MHz flow constraints) was tried on revision A's
final database before the swaps: its setup repair stopped with GRT-0703
(no segment of the routing connects to the pin position) in the
incremental global-route mode that revision A's round uses, once with and
once without the hold-buffer moves. With ``ECO_GROUTE=full`` (commit
``e80096b``), which leaves the incremental mode out and routes every net
globally after the edits, the repair ran through. Built by make on the
database with the swaps (excerpt ``revb_round1_eco.txt``): setup -25.2 ps
(TNS -185.3 ps, 61 endpoints) to +10.1 ps on its estimates, hold +8.7 ps,
no slew miss; 34 cells added, 75 resized (74 of them threshold swaps), 1
moved and 2 removed, 112 of the frozen database's instances (0.12%); the
full global route ended without overflow. Its detailed route was stopped
after two minutes, since it would have outlived the session; the repaired
database and its guides are in ``build/athabasca_880/r1``.

Unchecked
---------

- No whole sign-off run has judged the database with the swaps, and no
  release build of a clean clone has been judged with this flow.
- The own checks ran on the database before the swaps.
- The views (``make views``) were built from run 032's first ECO database,
  not from this one.
- The moved hold buffers' nets are still timed on their old extraction in
  the ECO round.
