Run 043: release build of the current RTL from a clean clone
=============================================================

Run 043 was ``make gds`` then ``SIGNOFF_JOBS=7 make -j2 signoff`` in a
fresh clone of commit ``be2d309`` with an empty build folder (a link to a
folder under /var/cache), from 10:06:39 to 13:13:13 UTC. It builds the RTL
of ``799f3fe`` with the ECO stage's clock step of run 042. Excerpts are in
``runs/043_excerpts``.

Flow
----

Synthesis, the floorplan and placement gave the same databases as run 040,
and the tree stage the same ``4_cts.odb`` as run 041, byte for byte. The
global-route stage's clock ECO and rounds read the same figures as run 041
(clk registers 366.0 to 444.0 ps, mean 397.5 ps, rounds ending at +10.8 ps
of setup and +15.0 ps of hold with the ports' margin, 1,541,515 um without
overflow) in 53 minutes. The detailed route reached 0 violations after
seven passes in 37 min 26 s at 14 threads (peak 44.8 GB), with 1,346,345
um of wire against run 041's 1,346,333 um: the router at 14 threads does
not repeat to the byte.

The ECO stage swapped the same three gate copies to SLVT (latest register
+64.5 ps before, +53.8 ps after, in the flow's own timing) and three more
cells for setup. Revision B's round made 99 swaps (excerpt
``run043_flow.txt``).

Sign-off
--------

Both revisions give SIGNOFF PASS (excerpts ``signoff_a_items.txt`` and
``signoff_b_items.txt``): ``athabasca`` at 1176 ps with 28 passed, and
``athabasca-880`` at 1136 ps with 29 passed. The project's own checks
passed 6 of 6 on each. runs/signoff.csv holds this run's recorded figures.
The following table compares them with run 042.

=================================== ================== ==================
Figure                              Run 042            Run 043
=================================== ================== ==================
Port skew at SS (A 58.8, B 56.8 ps) 49.5 ps            49.8 ps
Port skew at TT, FF                 43.4, 42.0 ps      43.9, 42.6 ps
Clock-pin slew at TT (limit 60 ps)  40.4 ps            40.0 ps
Setup at SS, A (internal, output)   +12.7, +10.8 ps    +8.4, +16.0 ps
Setup at SS, B (internal, output)   +6.1, +8.6 ps      +5.9, +12.4 ps
Hold at SS, TT, FF                  +20.3, +20.9,      +20.2, +20.1,
                                    +6.1 ps            +6.2 ps
Removal, shift mode, FF (presetn)   +37.4 ps           +37.5 ps
IR drop A (VDD, VSS), power         2.16%, 1.40%,      2.16%, 1.40%,
                                    158.9 mW           158.9 mW
IR drop B (VDD, VSS), power         2.23%, 1.43%,      2.23%, 1.43%,
                                    162.1 mW           162.1 mW
SLVT share A, B                     0.74%, 0.84%       0.74%, 0.84%
Revision B swaps                    102 (0.103%)       99 (0.100%)
DRC markers not judged              82,321             82,160
=================================== ================== ==================

Revision A's least setup margin is +8.4 ps from ``task3_valid`` to
``u_spill.order_single[36]``, and revision B's +5.9 ps from
``launch3_ready``. DRC (134 of 667 windows), LVS and the router check were
clean on both. The scan flush (24 chains, 19,099 flops, 0 failures), the
four-state check, the outline and chain check, the SLVT share and the
clock report passed on both final netlists. The pictures are
``placed.png`` and ``routed.png``.

Not done
--------

The hand-off views were not built from run 043's databases; those of run
042 passed ``make check-views`` and ``make check-views-880``. The
integration notes give run 042's figures.
