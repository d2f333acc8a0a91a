Run 044: release build of the launch-copy RTL from a clean clone
=================================================================

Run 044 was ``make gds`` then ``SIGNOFF_JOBS=7 make -j2 signoff`` in a
fresh clone of commit ``0e46df2`` with an empty build folder (a link to a
folder under /var/cache), started at 15:11:38 UTC. It builds the RTL
change of that commit. Revision B's sign-off failed ``frozen``, and the
run was stopped at 18:21, before revision A's verdict, to rebuild the
ECO stage (run 045). Excerpts are in ``runs/044_excerpts``.

RTL change
----------

The launch queue marked one entry as the copy of the latest resident
record, and every resident push moved the mark. A resident task X queued
behind a staged task whose record read was pending lost the mark to the
next resident task Y one cycle later. X was then read from the record
SRAM and launched 9 cycles after its last beat, and Y behind it also after
9. The queue now keeps two copy slots, taken in turn by resident pushes,
and the launch head keeps each slot's beats, groups and chunks. A task
within the latency bound is loaded at most two cycles after its push, so
only one later push can have taken the other slot by then.

The bench's new cases fail on the RTL of ``799f3fe`` and pass on
``0e46df2``, on a four-group and a three-group build (``test=release_latency``):

=============================== ================== ==================
Case (latency, at most 8)       RTL of 799f3fe     RTL of 0e46df2
=============================== ================== ==================
latency_two_behind_staged       X 9, Y 9           X 8, Y 8
latency_three_behind_staged     X 9, Y 9, Z 7      X 8, Y 8, Z 6
latency_behind_staged           8                  8
three_group_latency (3 groups)  8                  8
cycles per task (4 / 3 groups)  5.000 / 7.000      5.000 / 7.000
=============================== ================== ==================

The full bench passed on both builds. ``signoff run --only
lock,design,coverage,mutants`` passed (coverage 3 of 3, mutants 2 of 2,
among them a caught mutant of the new copy-slot clear), and CI (.ci/run
in a clean clone of ``0e46df2`` with an empty HOME) passed 7 of 7 in 503 s.

Flow
----

Synthesis gave 80,293 standard cells (10,853.6 um2) and 19,170 flops,
583 cells and 53 flops more than the RTL of ``799f3fe``. Placement ended
at 15:25, the tree stage at 15:32 and the global-route stage at 16:40 (66
minutes, 1,567,929 um, no overflow, rounds ending at +13.6 ps of setup
and +15.0 ps of hold with the ports' margin). The detailed route reached
0 violations after five passes in 39 min 8 s at 14 threads (peak 44.7
GB), with 1,377,696 um of wire, and the GDS was written at 17:32.

The tree stage's gate rounds left a gate copy 48.3 ps from the free-tree
mean on placement estimates (29.9 ps in run 043). On the routed
extraction the gates' tree leaf nets reached the ICG copies about 30 ps
after the register mean at SS. The ECO stage read 401 registers later
than its bound of +48.8 ps, on 140 drivers, and swapped them to SLVT:

::

  Clock clk: 19076 registers, mean 371.7 ps, latest +73.9 ps, limit 58.8 ps; 401 registers later than +48.8 ps, on 140 drivers
  Clock clk after 140 swaps: mean 371.5 ps, latest +66.3 ps

The latest registers sat behind ICGx5 copies already in SLVT, whose
clock inputs arrived 27 to 33 ps after the mean (probe on 6_final.odb).

Sign-off
--------

Revision B's round, at its bound of +46.8 ps, swapped two gate copies
that revision A had left, which changes revision B's frozen clock tree:

::

  FAIL  frozen       10 of 11 items passed, 512 s
          fail clock_tree: 2 changes: u_store.g_port[0].u_port.g_slot[1].u_gate.u_cell_copy13 (was ICGx5_ASAP7_75t_L ..., is ICGx5_ASAP7_75t_SL ...), ...

Every other item that reported on either revision passed, among them
slack, corners, electrical, lvs, drc, grid, power, mutants and gatesim.
The console interleaves both runs, so not every line can be given to a
revision. Neither run's ``clocks`` item had reported when the run was
stopped, so port skew at sign-off was not read.

Not done
--------

Neither revision's verdict, nor its ``clocks``, ``ir`` and ``goals``
items, was reached. The hand-off views were not built from this run.
