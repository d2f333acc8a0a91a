Run 042: clock drivers of late registers swapped at the ECO stage
==================================================================

Run 041 failed sign-off's port skew on both revisions: six payload-slot
registers came 58.5 to 59.4 ps after the ``clk`` port registers' mean at
SS, against 58.8 ps for revision A (2 over) and 56.8 ps for revision B
(6 over). Run 042 is the release clone of runs 040 and 041 moved to commit
``797465f``, whose only change to the build's inputs is in the ECO stage's
script, so ``make gds`` then ``SIGNOFF_JOBS=7 make -j2 signoff`` rebuilt
from the ECO stage on run 041's routed database (started at 08:44:12 UTC,
ended at 10:04:10). The synthesis and placement are run 040's and the tree,
global route and detailed route are run 041's. Excerpts are in
``runs/042_excerpts``.

Cause
-----

The six registers hang in pairs from three ICGx4 gate copies in LVT,
``u_store.g_port[N].u_port.g_slot[3].u_gate`` copies of ports 0, 1 and 3.
Each sits on a leaf net of the gates' tree whose gates lie on both sides of
a macro (run 041's record). The next latest registers, on the register-tree
leaf ``clkbuf_leaf_210_clk_regs``, came 45.3 ps after the mean at sign-off,
so only those three copies stood over either limit.

Change
------

Commit ``797465f``, ECO stage (flow/scripts/eco_swap.tcl): before the
setup and hold passes, the session reads every register's clock arrival at
the slow corner on the routed extraction, and the cell that drives the
clock pin of each register later than the mean by more than 5% of the
clock's period less 10 ps (``ECO_SWAP_SKEW_GUARD``) goes to its SLVT twin.
A threshold swap keeps the cell's layout and pins, so no wire changes. The
mean counts every register of the clock, where sign-off counts only those
on port paths, and the flow's two-corner session reads the spread a few ps
wider than sign-off (64.2 against 59.4 ps for the latest register on run
041's database).

Commit ``be2d309`` makes the hold pass look its chosen cell up by the
database's name, whose brackets are escaped; the timer's name of such a
cell found nothing. No cell that the pass may choose has a bracket in its
name in this design, so run 042's result does not depend on it.

Flow
----

Excerpt ``run042_flow.txt``:

- ECO stage, revision A: 19,023 registers, mean 370.9 ps, latest +64.2 ps;
  six registers over +48.8 ps on three drivers, each ICGx4 LVT to SLVT;
  latest then +53.4 ps. Setup repair by threshold swaps took the stage's
  estimate from -9.3 to +11.3 ps, and no hold endpoint was under the 4 ps
  margin (+6.1 ps). Seven swaps in all (``eco_swaps_a.txt``), and the
  final stage's slew step two more.
- Revision B's round on revision A's final database, against 56.8 ps:
  the same three copies over +46.8 ps, already SLVT, stay. 102 swaps took
  setup from -24.1 to +4.6 ps.
- Revision A's GDS was written at 08:50:29 and revision B's at 08:58:08;
  sign-off of both revisions ran from 08:50 to 10:04.

Sign-off
--------

Both revisions give SIGNOFF PASS (excerpts ``signoff_a_items.txt`` and
``signoff_b_items.txt``): ``athabasca`` at 1176 ps with 28 passed (not
applicable: frozen, antenna, rebuilt, levels, faults, record), and
``athabasca-880`` at 1136 ps with 29 passed (not applicable: antenna,
rebuilt, levels, faults, record). The project's own checks passed 6 of 6
on each. runs/signoff.csv holds this run's recorded figures.

=================================== ================== ==================
Figure                              Run 041            Run 042
=================================== ================== ==================
Port skew at SS (A 58.8, B 56.8 ps) 59.4 ps, 2 / 6     49.5 ps, 0 over
                                    over
Port skew at TT, FF                 49.5, 45.2 ps      43.4, 42.0 ps
Clock-pin slew at TT (limit 60 ps)  40.4 ps            40.4 ps
Setup at SS, A (internal, output)   +11.9, +11.6 ps    +12.7, +10.8 ps
Setup at SS, B (internal, output)   +5.3, +9.4 ps      +6.1, +8.6 ps
Hold at SS, TT, FF                  +19.5, +20.9,      +20.3, +20.9,
                                    +6.1 ps            +6.1 ps
Removal, shift mode, FF (presetn)   +37.4 ps           +37.4 ps
IR drop A (VDD, VSS), power         2.16%, 1.40%,      2.16%, 1.40%,
                                    158.9 mW           158.9 mW
IR drop B (VDD, VSS), power         2.23%, 1.43%,      2.23%, 1.43%,
                                    162.1 mW           162.1 mW
Placed cells, area                  99,319,            99,319,
                                    14,849.2 um2       14,849.2 um2
SLVT share A, B                     0.73%, 0.84%       0.74%, 0.84%
Revision B swaps                    102 (0.103%)       102 (0.103%)
=================================== ================== ==================

The latest port register is still
``u_store.g_port[0].u_port.g_slot[3].slot_data[2]``, now at 395.0 ps
against a mean of 345.6 ps at SS (404.9 ps in run 041), 9.9 ps earlier;
the flow's own session read 10.8 ps. Revision B's setup at SS (+6.1 ps,
``launch3_ready`` to ``u_expand.u_release.drain_select[5]``) is its
least margin. DRC (82,321 markers in the 16 rules that stock blocks break
too, not judged; 134 of 667 windows), LVS and the router check were clean
on both. The scan flush (24 chains, 19,099 flops, 0 failures), the
four-state check (200 samples of 30 control outputs, 0 unknown), the
outline and chain check, the SLVT share and the clock report passed on
both final netlists. The routed picture is ``routed.png``; the placement
is run 040's (runs/040_excerpts/placed.png).

Not done
--------

Run 042's synthesis and placement come from run 040 (a clean clone of
``9d9b480``) and its tree and routes from run 041 (``3b362bd``): the
inputs of those stages are the same files at ``797465f``, but no clean
clone of ``797465f`` ran from synthesis.
