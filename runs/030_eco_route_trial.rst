Run 030: a small timing ECO routed in a session of its own
==========================================================

Run 025 showed that the ECO stage's detailed route walks the whole die at
the full route's pace. To see whether that came from the size of run 025's
change (441 slew buffers, clock sizing and moves, 3,049 nets rerouted), a
scratch script made a small ECO on run 019's routed database
(``5_2_route.odb``, with an earlier extraction of the same database,
``5_3_eco_before.spef``, read for both corners)
at 7 threads: setup repair with no margin and no TNS pass, hold repair with
no margin and at most 1% of buffers, old cells locked around legalization,
the wires of every net of a changed cell or with changed pins destroyed,
then ``global_route -end_incremental`` and ``detailed_route`` with the
flow's settings. Excerpt: ``runs/030_excerpts/eco_trial.txt``.

Result
------

The repair changed 43 cells: 15 threshold-voltage swaps and one pin swap
for setup, and 28 hold buffers. The script then found no net with wires
left to destroy. A second scratch session showed why: ``repair_timing``
itself removes the wires of the nets of every cell it resizes, a threshold
swap too (94,598 nets with wires before a setup repair of 13 cells, 94,558
after). That is also how run 019's flavour ECO lost the wires of 73 nets.

The detailed route then assigned tracks to 434,295 vertical and 330,181
horizontal wire segments, as many as run 019's full route (434,206 and
330,120), and its first pass grew to 34.2 GB by 20% after 10 minutes, the
memory of a full route. The router loaded the routed database and routed
every net again; it was stopped there, since the build's own detailed route
needed the memory.

So a detailed route started in a new session costs a full route whatever
the size of the change, and the ECO stage's routing, as a stage of its own,
cannot be an incremental round. OpenROAD's router routes incrementally
only within the session that holds its state, after its own full route
(as after antenna repair). An ECO round that keeps the other wires must
therefore run in the detailed-route stage's session: route, write the
routed database, extract, repair, route incrementally and write again. That
session would hold the router's 40 GB and the timer's data together. It has
not been tried yet.

Threshold-voltage swaps are not free of routing either, since the resizer
drops the swapped cell's wires; a swap keeps its pins, so its old wires
would still fit if they were kept.
