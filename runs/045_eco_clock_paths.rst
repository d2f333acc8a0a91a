Run 045: ECO clock swaps up the clock paths on run 044's route
===============================================================

Run 045 checked out commit ``1548a40`` in run 044's clean clone and ran
``make gds`` then ``SIGNOFF_JOBS=7 make -j2 signoff``, from 18:25:35 UTC.
Only the ECO stage's script and its settings had changed, so the flow
rebuilt the ECO stage, the final stage and the GDS on run 044's routed
database (RTL of ``0e46df2``), and revision B's round after them. Both
revisions give SIGNOFF PASS. Excerpts are in ``runs/045_excerpts``.

Cause and fix
-------------

In run 044 the gates' tree leaf nets reached the ICG copies 27 to 33 ps
after the register mean at SS, so the gated registers behind the largest
copies stayed late after their own drivers went to SLVT (+66.3 ps against
58.8 ps in the stage's timing). Revision B's round, at its tighter bound,
then swapped two gate copies that revision A had left, and revision B's
frozen clock tree failed.

The ECO stage's clock step now runs in rounds. In each round, the first
cell up each late register's clock path that is not yet SLVT goes to
SLVT, so later rounds reach the leaf and trunk buffers of the gates' tree.
The bound uses revision B's clk period (``ECO_SWAP_SKEW_PERIODS``, from
athabasca_880_func.sdc), so revision B's round finds nothing left to
swap. A threshold swap keeps the cell's layout and pins, and no wire
changed (excerpt ``run045_flow.txt``):

::

  Clock clk round 1: 19076 registers, mean 371.7 ps, latest +73.9 ps, limit 56.8 ps; 402 registers later than +46.8 ps, 141 cells to swap
  Clock clk round 2: 19076 registers, mean 371.5 ps, latest +66.3 ps, limit 56.8 ps; 377 registers later than +46.8 ps, 14 cells to swap
  Clock clk round 3: 19076 registers, mean 371.3 ps, latest +56.9 ps, limit 56.8 ps; 216 registers later than +46.8 ps, 3 cells to swap
  Clock clk round 4: 19076 registers, mean 371.0 ps, latest +47.2 ps, limit 56.8 ps; 4 registers later than +46.8 ps, 1 cells to swap
  Clock clk round 5: 19076 registers, mean 371.0 ps, latest +46.4 ps, limit 56.8 ps; 0 registers later than +46.8 ps, 0 cells to swap

The step was first run as a probe on run 044's routed database with four
threads, and gave the same rounds and swaps as the stage at eight.

Sign-off
--------

``athabasca`` at 1176 ps gave SIGNOFF PASS with 28 passed, and
``athabasca-880`` at 1136 ps SIGNOFF PASS with 29 passed. The project's
own checks passed 6 of 6 on each (excerpt ``run045_flow.txt``). The
run ended at 19:56:56. runs/signoff.csv holds this run's recorded
figures. The following table compares them with run 043, the last
sign-off of the RTL of ``799f3fe``.

=================================== ================== ==================
Figure                              Run 043            Run 045
=================================== ================== ==================
Port skew at SS (A 58.8, B 56.8 ps) 49.8 ps            43.1 ps
Port skew at TT, FF                 43.9, 42.6 ps      41.2, 42.9 ps
Clock-pin slew at TT (limit 60 ps)  40.0 ps            46.5 ps
Setup at SS, A (internal, output)   +8.4, +16.0 ps     +15.8, +10.9 ps
Setup at SS, B (internal, output)   +5.9, +12.4 ps     +5.5, +8.3 ps
Hold at SS, TT, FF                  +20.2, +20.1,      +19.2, +15.3,
                                    +6.2 ps            +3.6 ps
Removal, shift mode, FF (presetn)   +37.5 ps           +31.7 ps
IR drop A (VDD, VSS), power         2.16%, 1.40%,      1.94%, 1.39%,
                                    158.9 mW           158.8 mW
IR drop B (VDD, VSS), power         2.23%, 1.43%,      1.98%, 1.42%,
                                    162.1 mW           162.0 mW
SLVT share A, B                     0.74%, 0.84%       0.93%, 1.05%
Revision B swaps                    99 (0.100%)        117 (0.117%)
DRC markers not judged              82,160             83,276
=================================== ================== ==================

Revision A's least setup margin is +15.8 ps from ``task2_data[3]`` and
its output margin +10.9 ps at ``launch1_data[80]``. Revision B's is
+5.5 ps from ``launch3_ready`` and +8.3 ps at ``launch2_data[50]``. Hold
at FF is +3.6 ps on both, on a scan shift path between two launch-queue
entries. DRC (134 of 667 windows), LVS and the router check were clean on
both. The hand-off views of both revisions were built from these
databases, and ``make check-views`` and ``make check-views-880`` found
nothing. The pictures are ``placed.png`` (run 044) and ``routed.png``.

Not checked
-----------

No clean clone of ``1548a40`` was built from synthesis. Its stages up to
the detailed route have the same inputs as run 044's, which were built
from an empty folder.
