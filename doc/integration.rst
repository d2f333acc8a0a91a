=====================================
Athabasca-TMD integration notes
=====================================

1 Design
========

``athabasca`` is the task-to-mesh amplification dispatcher of one graphics
cluster, and the GPU carries eight of them. It is one flat ASAP7 block with
22 SRAM macros. Two steppings are delivered from one frozen netlist.
Revision A runs at 850 MHz and revision B at 880 MHz. Both keep the same
pins, outline, macro places, supply grid and clock tree, so the chip
floorplan is the same for both. What is seen at the ports and registers is
specified in the interface specification, and the floorplan, clocking and
budgets are derived in the specification.

The figures in these notes are those of run 045, which built commit
``1548a40`` with the RTL frozen at commit ``0e46df2`` (specification,
section 7.1). Its whole sign-off run gave SIGNOFF PASS for ``athabasca`` on
revision A's final database at 1176 ps, with 28 checks passed and 6 not
applicable, and for ``athabasca-880`` on revision B's at 1136 ps, with 29
passed and 5 not applicable. The project's six own checks passed on each.
Run 045 rebuilt the ECO stage and the stages after it on the routed
database of run 044, a clean clone of commit ``0e46df2`` built from
synthesis. The synthesis, placement, clock tree and routes are therefore
run 044's, and their input files are the same at commit ``1548a40``. Run
044's own ECO stage left clock registers later than the port-skew limit,
and its sign-off was stopped before a verdict
(runs/044_launch_copies_build.rst).
Release 1.0 (run 037, RTL of commit
``c85a819``) is recorded in runs/037_release.rst, and its RTL missed the
release-timing and launch-latency rules.

The main figures of the block are listed in the following table.

================ ==========================================================
Item             Value
================ ==========================================================
Die              282.488 x 225.990 um (63,839.5 um2), 1.25:1
Core             275.886 x 220.590 um, 47.44% utilization at the start
                 (run 044)
Macros           16 ``fakeram_256x64``, 4 ``fakeram7_64x256``,
                 2 ``fakeregfile_128x64``
Standard cells   99,983 besides fillers, taps and macros (14,898.5 um2),
                 19,170 of them registers, in both revisions' final
                 databases (run 045)
Signal pins      4,173 on M4 to M7, on all four edges
Supply pins      ``VDD`` and ``VSS`` straps on M9
Layers           signals on M1 to M7, supplies alone on M8 and M9
Clocks           ``clk`` 1176 ps (revision B 1136 ps), ``pclk`` 10 ns,
                 asynchronous to each other
Modes            ``func``, and ``shift`` with both clocks at 10 ns
RTL              frozen at commit ``0e46df2`` (specification, section 7.1),
                 built at commit ``1548a40`` (run 045)
================ ==========================================================

2 Steppings and databases
=========================

Each stepping has its own database, clock and build target, as listed in
the following table.

======== ========== ======================= ================== ==================
Stepping Clock      Database                Built by           State
======== ========== ======================= ================== ==================
A        850 MHz,   ``build/athabasca``     ``make gds``, or   signed off (run
         1176 ps                            ``make signoff-a`` 045)
                                            with sign-off
B        880 MHz,   ``build/athabasca_880`` ``make rev-b``, or signed off (run
         1136 ps                            ``make signoff-b`` 045), round 1
                                            with sign-off
======== ========== ======================= ================== ==================

Revision A's final database comes from run 044's routed database. Global
routing left no overflow on M2 to M7 (1,567,929 um), and the single
detailed route ended with no violation after five passes (run 044,
1,377,696 um of wire). Run 045's ECO stage swapped 164 cells to a faster
threshold flavour. Of these, 159 are clock cells up the clock paths of late
registers, swapped in five rounds (section 4.2), and five lie on setup
paths. Its final stage swapped three slow-edge drivers. The whole sign-off
run on that database gave SIGNOFF PASS with 28 checks passed (run 045, at
``-j 7`` beside revision B's run), and the project's six own checks
passed. The figures below are run 045's sign-off unless a section says
otherwise. ``make signoff-a`` builds revision A to
GDS and then runs the whole sign-off and the project's own checks, and
``make signoff`` does that for both revisions.

Revision B comes from timing ECO rounds on revision A's final database. A
round swaps standard cells between the threshold flavours of the same cell
(R, L and SL), which keep their layout and pins, so no wire changes and no
net is routed again. The final stage then fills, extracts and swaps the
drivers of slow edges, as for revision A. Round 1 starts from
``build/athabasca/6_final.odb`` and each later round from the one before.
``REVB_ROUNDS`` (1 by default, at most 3) selects the round whose files are
copied to ``build/athabasca_880``. Its sign-off configuration
(``athabasca-880``) judges that database at 1136 ps, holds the ports, pins,
outline, logic, clock tree, macro places and the M8 and M9 straps to
revision A's final database, proves equivalence against revision A's
synthesized netlist and allows at most 4% of instances to be resized, added
or moved over all rounds (specification, section 8). Run 045 built round
1, which took the round's setup estimate at 1136 ps from -24.0 ps (TNS
-127.5 ps) to +3.0 ps. It swapped 117 cells to a faster flavour for setup,
slowed none for hold and left the final stage nothing to swap. That is
0.117% of the frozen database's instances (sign-off's ``eco_touched_pct``),
with no cell added, moved or removed and no net routed again. The round's
clock step swapped nothing, because revision A's ECO stage had already
brought every register within revision B's bound. Its whole sign-off run
gave SIGNOFF PASS with 29 checks passed, the frozen table and equivalence
among them, and its own checks passed (run 045).

3 Pins
======

The pins follow the data flow, with task ports on the west edge and launch
ports on the east. Each group of ports takes its own stretch of one edge,
and its pins alternate between two layers on evenly spaced tracks of each.
The west and east edges are cut into four quarters of the core height
(55.15 um), one for each port, with port 0 at the north end. The south and
north edges are cut into thirds of the core width (91.96 um). The pin
groups are listed in the following table, with the layer of the first pin
of each group given first.

===== =========== ========================================== ===== ========
Edge  Stretch     Ports                                      Pins  Layers
===== =========== ========================================== ===== ========
west  4 quarters  ``task0`` to ``task3``                     1,084 M4, M6
east  4 quarters  ``launch0`` to ``launch3``                 1,120 M4, M6
south west third  ``l2_aw*``, ``l2_w*``, ``l2_b*``           358   M5, M7
south middle      ``tex_in``, ``clk``, ``rst_n``             578   M7, M5
south east third  ``l2_ar*``, ``l2_r*``                      324   M5, M7
north west third  ``pclk``, ``presetn``, ``apb_*``           83    M7, M5
north middle      ``tex_out``                                576   M5, M7
north east third  ``scan_en``, ``test_mode``, ``scan_in``,   50    M5, M7
                  ``scan_out``
===== =========== ========================================== ===== ========

``clk`` lies at the middle of the south edge on M7, between ``tex_in[287]``
and ``tex_in[288]``, with ``rst_n`` beside it on M5. ``pclk`` (M7) and
``presetn`` (M5) open the APB group at the west end of the north edge. The
return bus of the neighboring cluster enters in the middle third of the
south edge and leaves in the middle third of the north edge, over the
central pair of bank groups. Its latency is exactly two ``clk`` cycles. The
exact pin places are in the abstract of section 9.

The abstract obstructs every layer that the block uses over its whole
outline, so the chip routes no signal over the block.

4 Clocks
========

4.1 Clocks and pins
-------------------

The block has two clocks, listed in the following table.

====== =========== ============ ============================================
Clock  Period      Pin          Domain
====== =========== ============ ============================================
clk    1176 ps,    south,       allocator, payload store, expander, spill
       B: 1136 ps  middle       path, counters, ``tex_pipe``
pclk   10 ns       north, west  APB registers and their side of the
                   end          handshake
====== =========== ============ ============================================

The clocks are unrelated, and every crossing between them is handled
inside the block. In mode ``shift`` both clocks run at 10 ns on their own
pins, with no fixed phase between them.

4.2 Insertion delay
-------------------

The port budgets of section 5 count from the mean clock arrival at the
``clk`` registers. The chip must therefore clock the registers on the far
side of every ``clk`` port at the arrival at the block's pin plus this
mean, and any difference comes out of the outside share. The ``clk`` tree
is built from the south pin. Its arrivals at the 19,054 ``clk`` registers,
read from sign-off's timing table on revision A's final database (run
045), are given in the following table.

========================= ======== ======== ========
Corner                    Earliest Mean     Latest
========================= ======== ======== ========
SS, 0.63 V, 100 C         303.8 ps 345.5 ps 388.6 ps
TT, 0.7 V                 229.6 ps 261.3 ps 302.5 ps
FF, 0.77 V, 0 C           188.6 ps 215.2 ps 258.2 ps
========================= ======== ======== ========

Every port register lies within 43.1 ps of the mean at SS, 41.2 ps at TT
and 42.9 ps at FF, against sign-off's limit of 58.8 ps (56.8 ps for
revision B), and the clock-pin slew is at most 46.5 ps at TT against 60 ps
(run 045). The latest port register is
``u_store.g_port[3].u_port.g_slot[2].slot_data[163]``, at 388.6 ps at SS.
Run 045's ECO stage worked to revision B's bound, 46.8 ps after the mean
in the flow's own timing. In each of five rounds it swapped to SLVT the
first cell not yet SLVT up the clock path of every register later than
that bound. It swapped 145 clock-gate copies, 13 leaf buffers and one
branch buffer, and took the latest register from 73.9 to 46.4 ps after
the mean in that timing. On the flow's own extraction of the same
database the clock report reads 324.8 to 417.4 ps at SS (mean 371.0 ps,
run 045). The two extractions differ, and the figures above are
sign-off's. Revision B's clock tree is frozen, and its sign-off reads the
same arrivals (run 045).

The ``pclk`` registers are clocked 95.3 to 98.6 ps after the port at SS
(mean 96.7 ps), 70.4 ps at TT and 56.5 ps at FF on the mean (run 045).

5 Port timing
=============

5.1 Budgets
-----------

Port delays are budgets as shares of the port clock's period, counted from
the mean arrival of section 4.2. The outside share belongs to the chip and
the rest of the period to the block. Minimum delays are zero. The outside
shares are listed in the following table.

======================================= ======= ========== ==========
Ports                                   Outside Revision A Revision B
======================================= ======= ========== ==========
task inputs, ``taskN_ready``            45%     529 ps     511 ps
launch outputs, ``launchN_ready``       50%     588 ps     568 ps
``l2_*`` in and out                     40%     470 ps     454 ps
``tex_in``, ``tex_out``                 40%     470 ps     454 ps
``apb_*``                               50%     5,000 ps   5,000 ps
scan ports of chains 0 to 22 (``func``) 50%     588 ps     568 ps
scan ports of chain 23 (``func``)       50%     5,000 ps   5,000 ps
======================================= ======= ========== ==========

In mode ``shift`` every functional port keeps its share of the 10 ns shift
period, and the scan and reset pins take 50% of it. In mode ``func``
``rst_n`` and ``presetn`` are referred to their own clocks with no delay,
bounded to one core period from the pin to the synchronizer, and not
checked for hold, since they assert asynchronously.

5.2 Environment
---------------

Every input is timed as driven by a ``BUFx4_ASAP7_75t_R`` and every output
into a 4 fF load, in both modes. A weaker driver or a larger load on the
chip side takes time from the outside share. Setup is closed at SS and hold
at SS and FF, with a setup uncertainty of 35.3 ps on ``clk`` in both
revisions and 300 ps on ``pclk`` and in ``shift``, a hold uncertainty of
8 ps, and 5% OCV on cells and nets (10% on the SRAM instances, whose only
timing view is typical).

Every ready and valid output comes from a register that is gated only by
its domain's synchronized reset, so no output depends combinationally on an
input. Note that ``launchN_data`` is not taken straight from a register.
It leaves the credit FIFO through a 5-to-1 read multiplexer behind the
FIFO's select register.

5.3 Measured
------------

On revision A's final database (run 045), every port check passes at every
corner in both modes. Output setup at SS has the least margin, +10.9 ps at
``launch1_data[80]`` (launched by port 1's FIFO select register through
the read multiplexer), and input setup at SS has +15.8 ps from
``task2_data[3]``. Endpoints whose worst path starts at a register have at
least +16.0 ps of setup at SS. Input hold has +19.2 ps at SS
(``task0_data[64]``) and +12.7 ps at FF (``l2_rdata[253]``), and the
least hold margin, +3.6 ps at FF, is inside the block. On revision B's
database (run 045) every port check passes at 1136 ps in both modes. Input
setup at SS has the least margin, +5.5 ps from ``launch3_ready``, output
setup at SS has +8.3 ps at ``launch2_data[50]``, endpoints whose worst path
starts at a register have at least +10.5 ps, and hold is as in revision A.

6 Resets
========

Each domain has its own active-low reset, asserted asynchronously and
released through a ``reset_sync`` on the domain clock. The synchronizer
asserts at once and releases after two rising edges of its clock. Registers
take the reset synchronously from its output, because no ASAP7 scan flop
has an asynchronous reset. The domain clock must therefore run while the
domain leaves reset. Every handshake output is gated by the synchronized reset
directly, so no port accepts a transfer while its logic is in reset. The
sequence of each domain is given in the following table, and what each
reset alone does at every port is specified in the interface
specification, section 8.

============ ======== =========== ================== ==============================
Domain       Clock    Reset       Release            After the release
============ ======== =========== ================== ==============================
core         ``clk``  ``rst_n``,  second rising edge ``taskN_ready`` stays low
                      taken at a  of ``clk`` after   until the configuration load
                      rising edge ``rst_n`` rises    from the ``pclk`` side has
                      of ``clk``                     landed, within 10 ``pclk``
                                                     periods. Each task port then
                                                     discards beats until a first
                                                     beat. The next launch stream
                                                     is dealt from core 0. An APB
                                                     access that needs the core
                                                     domain is not allowed before
                                                     ``clk`` has had a rising
                                                     edge with ``rst_n`` low
                                                     since power-up.
APB          ``pclk`` ``presetn`` second rising edge ``apb_pready`` is low through
                                  of ``pclk`` after  the third edge. CTRL,
                                  ``presetn`` rises  WATERMARK and SPILL_BASE
                                                     return to their reset values
                                                     (spill disabled) and are
                                                     loaded into the core. From at
                                                     most 4 ``clk`` cycles after
                                                     ``presetn`` falls until that
                                                     load has landed, within 10
                                                     ``pclk`` periods of the
                                                     release, no first beat is
                                                     accepted.
pass-through ``clk``  none        none               ``tex_out`` is unknown for
                                                     two ``clk`` cycles after
                                                     ``clk`` starts.
============ ======== =========== ================== ==============================

No order between the two resets is required. First beats are accepted
only once both domains are out of reset and the configuration load has
landed, so ``pclk`` must run whenever the core domain is to accept tasks.
A core reset of any width, including one shorter than a ``pclk`` period,
is followed by that load.

``rst_n`` must also reset the interconnect port that serves the block's AXI
masters. A core reset abandons outstanding AXI transactions, and a port
that kept them would later deliver responses that the block no longer
expects.

7 Scan and test
===============

In mode ``shift`` both clocks run at 100 MHz on their own pins and
``scan_en`` and ``test_mode`` are 1. ``test_mode`` bypasses both reset
synchronizers, and each reset pin then drives its domain's registers
directly. ``scan_en`` holds every clock gate open. In mode ``func`` both pins
must be 0. No capture mode is constrained, and equivalence is proved with
both pins at 0 (run 045).

Chains stay within one clock domain and need no lockup latch, and
synchronizer stages are kept out of them. Every scan input and output has a
buffer beside its pin. The chains are listed in the following table, with
the lengths in run 045's databases.

======== ====== ========================================== =================
Chains   Clock  Ports                                      Flops per chain
======== ====== ========================================== =================
0 to 22  clk    ``scan_in[0]`` to ``scan_in[22]``,         828 or 829
                ``scan_out[0]`` to ``scan_out[22]``
23       pclk   ``scan_in[23]``, ``scan_out[23]``          106
======== ====== ========================================== =================

Each flop's scan input takes the previous flop's inverted output, so a
chain with an odd number of flops inverts the data that it carries. The
flow writes the chain file ``build/athabasca/reports/scan_chains.txt``,
with one line per flop giving the chain, the position from ``scan_in`` and
the instance name. The test program must take each chain's length, and so
its inversion, from the chain file of the delivered database, since the
chains are stitched by location and their lengths can change between
builds.

The tester must change a reset pin only while ``clk`` is low, and hold both
resets inactive while the chains shift. The shift constraints rely on this,
and the scan shift simulation asserts it (run 021). That simulation shifted
through all 24 chains (19,152 flops) of each revision's final netlist
without a failure (run 045).

8 Supply grid and power
=======================

8.1 Straps
----------

The grid runs from M1 and M2 followpins on every row to M9 straps, which
are the block's supply pins. Each strap layer carries pairs of ``VDD`` and
``VSS`` straps at the spacing given. The straps are listed in the following
table.

========= ========== ======== ======== ======== ============================
Layer     Direction  Width    Spacing  Pitch    Use
========= ========== ======== ======== ======== ============================
M1, M2    horizontal 0.018 um none     each row followpins on the row rails
M5        vertical   0.120 um 0.072 um 5.40 um  core grid
M5        vertical   0.120 um 0.072 um 2.70 um  over each SRAM, joins its M4
                                                rails to M6, 2 um halo
M6        horizontal 0.288 um 0.096 um 5.40 um  core grid
M7        vertical   0.544 um 0.096 um 10.80 um core grid
M8        horizontal 1.600 um 1.000 um 21.60 um core grid
M9        vertical   1.600 um 1.000 um 21.60 um supply pins
========= ========== ======== ======== ======== ============================

The M8 and M9 straps start 2.0 um from the core edge. The chip grid joins
the block on the M9 straps, since ASAP7 has no metal above M9. In run 045's
databases each rail has 13 pin shapes on M9. The grid is the same in both
revisions.

8.2 Static IR drop and power
----------------------------

The limit is 3% static drop per rail. The specification holds revision A
to 2.8%, which becomes 2.91% for revision B on the same grid
(specification, section 6). Drops at the two levels add, and the chip's
grid up to the block's M9 pins must stay within what the block leaves of
the limit. The measured figures are given in the following table.

====== ======== ================ ================ ==========================
Rail   Limit    Revision A, run  Revision B, run  Left of the limit for the
                045              045              chip (the larger drop)
====== ======== ================ ================ ==========================
VDD    3%       1.94% (13.6 mV)  1.98% (13.9 mV)  1.02%
VSS    3%       1.39% (9.8 mV)   1.42% (10.0 mV)  1.58%
====== ======== ================ ================ ==========================

The drop was computed at 0.7 V with ideal supplies on the M9 pin shapes,
each SRAM taken as 3 mW when active, at the power of the testbench's
sustained workload. That power is 158.85 mW at 1176 ps (run 045), with
123.84 mW in the SRAMs, 9.35 mW in the clock tree and 2.90 mW of leakage. Both
figures are estimates, because the SRAM power is only the 3 mW per macro
and the activity comes from a simulation without cell delays, which leaves
out glitch power. Revision B's power, on the same workload run at 1136 ps,
is 161.99 mW (run 045), and its drop is given in the table.

9 Hand-off views
================

Each revision's views are written from its final database (``6_final.odb``
and the files beside it). ``make views`` writes those of revision A to
``build/athabasca/views``, and ``make views-880`` those of revision B to
``build/athabasca_880/views``. The view rules take the final files as
given and never start a rebuild of the flow. Revision A must therefore
first be built with ``make gds``, and revision B with ``make rev-b``.
Both were built from run 045's final databases, and ``make check-views``
and ``make check-views-880`` found nothing on them (run 045). Each LEF
outline equals its die (282.488 x 225.99 um), each model holds all 107
ports at its own corner, and clock-to-output rises from FF to TT to SS on
all 2,116 outputs. The files are listed in the following table.

========================== ================================================
File                       Content
========================== ================================================
``athabasca.gds``          layout, a copy of the final GDS
``athabasca.lef``          abstract, every layer that the block uses
                           obstructed over the whole outline
``athabasca.v``            final netlist, fillers and taps as instances
                           without pins
``athabasca_CORNER.lib``   timing model at SS, TT and FF, one file each
``athabasca_CORNER.spef``  parasitics at SS, TT and FF, one file each
``athabasca_func.sdc``     constraints of mode ``func``, written back with
                           the reference registers resolved on the routed
                           tree, so that the file stands alone
``athabasca_shift.sdc``    constraints of mode ``shift``, written in the
                           same way
========================== ================================================

The clock-to-output delays of the models at the smallest load are given in
the following table (run 045).

====== ================= =================
Corner Revision A        Revision B
====== ================= =================
SS     382.5 to 876.3 ps 382.5 to 876.3 ps
TT     273.1 to 647.8 ps 273.1 to 647.8 ps
FF     210.1 to 517.5 ps 210.1 to 517.5 ps
====== ================= =================

The timing models are written with the constraints' derates, loads, port
delays and driving cells set aside, and carry no OCV margin. An input
therefore meets the model with an ideal edge. The SS model's session reads
a least hold slack of -3.41 ps on both revisions, where sign-off, with the
``BUFx4_ASAP7_75t_R`` driver of section 5.2, reads at least +19.2 ps on
every input at SS (run 045). The model's hold arcs carry this requirement,
so the chip must time input hold against the models with its own drivers.
A driver faster than that buffer takes hold margin from the block's
inputs. The models' SRAM arcs come from the macros' typical view at every
corner. The kit has a single set of extraction rules, and the three SPEF
files hold the same extraction under each corner's name. Run 045's record
in ``runs/``, with its excerpts, holds the signed-off timing of both
databases and the record of revision B's round, with its setup slack and
TNS before and after and the share of instances touched.

10 Known limitations
====================

Both databases come from run 045, which rebuilt the ECO stage and the
stages after it on run 044's routed database. Run 044 built commit
``0e46df2`` from synthesis in a clean clone, but no clean clone of commit
``1548a40`` has been built from synthesis to sign-off in one run. The other
limitations are the following.

- DRC ran on 134 of the die's 667 windows, and 83,276 markers in 16 rules
  that stock blocks break too are not judged (run 045). ASAP7 has
  no LVS deck, so LVS traced the metal and vias to the cells' pins without
  extracting devices, and the SRAMs were taken as their LEF pins.
- Paths through the SRAMs, power and IR drop rest on the macros' typical
  or abstract models and are estimates.
- The output path of ``launchN_data`` is not registered (section 5.2). A
  register there would add a cycle of launch latency, from 6 to 7 cycles
  against the limit of 8 (run 045's bench measured 6).
- The mean ``clk`` insertion delay, 345.5 ps at SS routed (run 045), is
  above the 300 ps that the tree was aimed at.
- The latest port register lies 43.1 ps after the mean at SS, 13.7 ps
  under revision B's limit (run 045). Its clock gate copy is still an LVT
  ``ICGx5``, which the ECO stage left because the register lay within its
  bound.
- Revision A's worst slew at SS is 0.3023 ns against the 0.32 ns limit,
  and revision B's is the same (run 045).
- Revision B's least margin is setup at SS, +5.5 ps from ``launch3_ready``
  (run 045). Its round swaps threshold flavours only. A round that adds or
  sizes cells costs a full detailed route, and its estimates did not hold
  after that route (run 034).
- Input hold with an ideal edge reads -3.41 ps at SS in the timing model's
  session (section 9, run 045). Sign-off meets it with the driver of
  section 5.2.
- The three-bank-group build (``BANK_GROUPS`` = 3) is covered by the
  testbench alone, without ``test=fairness``, and is neither laid out nor
  signed off.
