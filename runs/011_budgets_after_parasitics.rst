Run 011: port budgets measured before the parasitics existed
============================================================

The port budgets of both modes are set from the mean clock arrival of the
registers (``at_mean_arrival`` in the SDC), measured when the SDC is read.
The stages read the SDC right after the database, before any parasitics
were estimated, so the clock wires counted for nothing and the mean came
out early.

Diagnosis
---------

A hold probe on the global-route database found the worst hold path from
``scan_in[12]`` to the first flop of chain 12::

    0.0  309.3 v input external delay
    2.2  311.5 v scan_in[12] (in)
                371.6 ^ u_spill.stage_rd_data[190]$_DFFE_PP_/CLK
    -80.2   slack (VIOLATED)

The port's minimum delay of 0 stood at 309 ps, while the flop was clocked at
372 ps, and the clock report of run 009 gave a mean of 570 ps for the
registers on placement parasitics. Every input port path was judged against
a mean that was too early: hold too pessimistic, which added hold buffers,
and setup too optimistic on inputs, which sign-off would have found.

Fix
---

Global route, the ECO, the final report and the clock report now read the
SDC again after estimating or extracting parasitics. Global routing of the
release build was restarted with that change.

The clock-tree stage was fixed the same way after run 012. Its hold buffers
did not fall with it (run 014), so the early budgets were not their main
cause.
