Run 028: detailed-route memory against the thread count
=======================================================

Run 019's detailed route took 3 h 04 min at 14 threads and peaked at
46.9 GB on the 48 GB machine. To see whether fewer threads would keep it
inside physical memory, the same global-routed database
(``5_1_grt.odb`` and ``5_1_route.guide`` of run 019) was routed again in a
scratch folder at 7 threads, with ``MALLOC_ARENA_MAX=2`` so that the C
library's per-thread heaps could not account for the growth, and stopped at
20% of the first pass. Other jobs shared the machine.

=============================  ==================  ==================
First pass                     Run 019, 14 threads  7 threads, 2 arenas
=============================  ==================  ==================
pin access                     5 min                42 min
memory at 10%                  16.3 GB              14.2 GB
memory at 20%                  25.9 GB              23.9 GB
=============================  ==================  ==================

The memory grows with the routed wires, not with the threads: halving the
threads saved 2 GB at 20% while the pass ran about half as fast; the
scratch route's pin access, 42 minutes, shared the machine with a placement
and a tree stage. The thread
count therefore stays at 14, and the swap file stays beside the route.

Where the time goes
-------------------

Run 019's log gives the passes (violations after each, elapsed time):
35,539 (41 min), 6,305 (42 min), 4,603 (23 min), 236 (13 min), 17 (7 min),
8 and 8 in two passes over the guide tiles (29 and 16 min, nearly single
threaded) and 0 in the last pass over stubborn tiles (12 min). Of the
first pass's violations, 20,389 (57%) lay on M2: 13,200 end-of-line
keep-outs, 4,729 rechecks and 2,460 shorts; 6,820 lay on M3. M7 carried 6%
of its capacity in global routing. The global-route stage now reserves
more of M2 and M3 (adjustments 0.55 and 0.40, from 0.40 and 0.25), so that
fewer wires need the pin-access layers. Its effect is measured on the next
build's route.

The places of the first pass's violations were not read: the scratch route
was stopped before its report was written.
