=====================================
Athabasca-TMD specification
=====================================

1 Design
========

Athabasca-TMD is the task-to-mesh amplification dispatcher of one graphics
cluster. The four shader cores of the cluster hand task-shader outputs to it on
four task ports. For every task the block reserves payload space and a task
record, stores the payload, and then streams the payload and one descriptor per
mesh group to the cores that run those groups, over four launch ports. A
payload that arrives while the store is filled above a programmed watermark is
written to L2 over AXI and read back ahead of its launch. The 576-bit
L2-to-texture return bus of the neighboring cluster crosses the block with
exactly two register stages.

The block is one flat level, ``athabasca``, in ASAP7. Revision A is signed off
at 850 MHz. Revision B reaches 880 MHz by timing ECO rounds on the routed
revision A database, with function, macros, pins, power grid and clock tree
frozen. What is seen at the ports and registers is specified in the
Athabasca-TMD interface specification.

The main figures are listed in the following table.

========================== ======================================================
Item                       Value
========================== ======================================================
Core clock ``clk``         850 MHz (1176 ps), revision B 880 MHz (1136 ps)
APB clock ``pclk``         100 MHz, asynchronous to ``clk``
Modes                      ``func``, ``shift`` (scan shift, 100 MHz on both clocks)
Payload store              ``BANK_GROUPS`` = 4 groups of 4 ``fakeram_256x64``,
                           32 KB, 256 chunks of 128 bytes
Write-combining buffer     2 ``fakeram7_64x256``, 128 beats (64 lines)
Staging buffer             2 ``fakeram7_64x256``, 128 beats (64 lines)
Task records               2 ``fakeregfile_128x64`` side by side, 128 x 128 bits
Macros                     22, 18,022 um2 (18 and 15,213 um2 with three groups)
Standard cells             80,293 and 10,850 um2 synthesized (RTL freeze)
Outline                    core 275.886 x 220.590 um, die 282.488 x 225.990 um
Throughput                 one 128-byte task with 8 mesh groups every 5 cycles
Launch latency             at most 8 cycles for a resident task (section 3.4)
========================== ======================================================

The planned size is the synthesized netlist at the RTL freeze (commit
``0e46df2``, synthesized in run 044): 80,293 standard cells (10,850 um2)
and 19,170 flops with ``BANK_GROUPS`` = 4. The first estimate was about 50,000 cells and
13,200 flops. Three bank groups give more cells, not fewer, so four are
kept. The design is neither padded nor cut to meet a count. The outline was
sized from the netlist of commit ``c85a819`` (77,691 standard cells, 10,580 um2) and
is kept (section 7.1). Section 5.1 compares the flops of each unit with the
first estimate.

2 Units
=======

The block has five units and the pass-through pipeline. Each unit is one
module, and every SRAM, clock gate and synchronizer sits behind a wrapper
(``sram_sp_256x64``, ``sram_sp_64x256``, ``sram_1r1w_128x64``,
``clock_gate``, ``sync_2ff``, ``reset_sync``).

2.1 Reservation allocator
-------------------------

The allocator (``u_alloc``) serves the first beat of each task. It reserves
``beats`` div 4 + 1 chunks by count and one task record, or a record alone
when the task is spilled, and only then lets the first beat in. One
reservation is granted per cycle, in round-robin order over the ports that
present a first beat. A port that cannot be granted keeps the round-robin
pointer, and no other port is granted anything until its whole reservation
fits. A large task therefore never waits behind a stream of smaller ones.

The free list is a vector of 64 x ``BANK_GROUPS`` bits. A chunk index is taken
from it, lowest free first, at each chunk write, which is at most one a cycle,
so the grant needs no more than a count and a compare. Records are granted
lowest free first from a 128-bit vector. Allocate and release take effect in
the next cycle. This loop is one cycle long, cannot be pipelined and is closed
by compact placement in the west region.

A task is spilled when spill is enabled and the chunks in use plus its own
would exceed the watermark. The spill base address is copied into its record
at the grant, so a later register write or APB reset moves no payload.

2.2 Payload store
-----------------

The store (``u_store``) holds ``BANK_GROUPS`` bank groups of four
``fakeram_256x64``, each group 256 bits wide. Beat address
a = 4 x chunk + (beat mod 4) lies in group a mod ``BANK_GROUPS`` at row
a div ``BANK_GROUPS``. With four groups a chunk is one row across all groups.
With three it spans two rows and one group holds two of its beats.

Each task port has a one-chunk buffer in the ingress crossbar. A full chunk,
or the last partial chunk of a task, is written in one cycle, or in two cycles
when three groups put two of its beats in one group (beats 0 to 2 first, then
beat 3). A write blocks only the groups that it writes, and the other groups
serve reads in that cycle.

The write slot for cycle t+1 is decided in cycle t. It is granted when no
stream and no newly queued task wants a bank read in t+1, or when reads were
issued in each of the last K cycles with no chunk write among them. K is 4
with four groups and 5 with three. A task's last chunk goes ahead of other
chunks, except that a port passed over once goes ahead of every port that was
not, and ports of equal rank are served in round-robin order. Without that
exception a port holding a chunk that is not a task's last could wait for ever
behind one-beat tasks on the other ports. A beat that
completes a chunk buffer is accepted only together with a write slot in the
next cycle, so no buffer ever waits with data and no port waits behind another
port's full buffer.

2.3 Mesh launch expander
------------------------

The expander (``u_expand``) holds the task records and the launch queue.
Resident tasks enter the queue in the cycle of their last chunk write, and a
spilled task enters when its last line is in the staging buffer. The expander
takes the head task, deals its mesh groups round robin over the four cores,
and appends one stream to each receiving core's stream queue. Each core's
stream then runs on its own.

In each cycle every stream that holds a free credit asks for the bank group of
its next beat. A rotating-priority arbiter per group grants one stream. The
first read of the task leaving the head goes ahead of every stream at its
group, and a task's first read outranks the other streams. The grant is
registered beside the bank group as its address. Read data is registered beside
the group and carried by the read crossbar to the launch port's credit FIFO.
Transfers without a payload beat need no bank read and enter the FIFO in stream
order behind the beats.

A staged task streams in lockstep. Each staging beat is read once, when every
receiving port has a free credit, and is written into the FIFO of every
receiving port in the same cycle. A task's chunks and record are released when
every receiving port has accepted its last transfer. Every task finished in a
cycle frees its record and chunk count in the next cycle, however many finish
together, and the release table then drains their chunks into the allocator's
free vector one task a cycle. The vector gains at least one chunk a cycle
while the drain lasts and loses at most one to a chunk write, so every chunk
write finds a free chunk.

2.4 Spill path
--------------

The spill path (``u_spill``) takes spilled beats at most one per cycle over
all ports, against free entries of the write-combining buffer. Even beats go
to one macro and odd beats to the other, so a line of two beats is read in one
cycle. Lines are sent in the order they complete, one AW and two W beats each.
A spilled task is held from its grant until its prefetch starts, or until its
release when it has no mesh groups, and at most 16 are held. Once its last AW
has issued it waits in the spill queue for its write responses, which return
in AW order. A task whose last response returns leaves the spill queue in the
same cycle. A task without mesh groups is then released, and one with groups
moves to the read-back queue, so a task waiting for staging room never holds
back a release.

The prefetch engine takes the head of the read-back queue, reserves staging
lines for the whole payload, and
issues one read per line, up to 32 outstanding on one ID. R beats are written
into the staging macro of their parity. An R beat waits while its macro is
being read, and after one wait the two streams alternate between the macros.
A spilled task with no mesh groups is never read back.

2.5 APB register file
---------------------

The APB unit (``u_apb``) holds spill enable, watermark and spill base address
on the ``pclk`` side and loads them into the ``clk`` domain by a four-phase
request and acknowledge. The counters live in the ``clk`` domain and are read
by a snapshot over the same handshake. A ``clk``-domain reset sets a
load-request flag that stays set until the load has landed. The flag is
synchronized into ``pclk`` and starts the load, so a core reset shorter than
a ``pclk`` period still leads to a load.

2.6 Pass-through pipeline
-------------------------

``tex_pipe`` (``u_tex``) is two register stages from ``tex_in`` to
``tex_out``, with no reset, enable or clock gate. Stage 1 sits in the south
strip and stage 2 in the north strip, both under and over the central pair of
bank groups.

3 Throughput and latency
========================

3.1 128-byte workload
---------------------

A 128-byte task is four beats. With eight mesh groups over four cores each core
receives two groups and the whole payload, so its stream is max(4, 2) = 4
transfers. The task costs one chunk write, which with four groups blocks every
group for one cycle, and 16 reads, which fill all four groups in 4 cycles. The
task therefore takes 1 + 16 / 4 = 5 cycles. The write rule of section 2.2
allows a write after exactly 4 read cycles, which matches this schedule with
no slack. In steady state the four streams run one beat apart, and a write
cycle holds all of them, so the offset survives it. The launch ports then
carry 4 transfers in 5 cycles each (80%), the task ports 0.8 beats per cycle
in all, and the allocator grants once in 5 cycles.

The cycle estimate in the reference model, with the write-slot rule, the bank
arbiter, five credits per port and always-ready cores, gives 5.00 cycles per
task over 300 tasks after 100 tasks of warm-up. The testbench reports
``FIGURE cycles_per_task`` from a sustained run of this workload.

3.2 Three bank groups
---------------------

With three groups a task needs 4 writes and 16 reads, 20 accesses on 3 groups,
so at least 6.67 cycles. A full chunk takes two write cycles. The first writes
beats 0 to 2 in all three groups, and the second writes beat 3 in one group
while the other two serve reads. If the second write cycle held every group,
as an earlier form of the write rule said, a task would need 2 + 16 / 3 =
7.33 cycles. With writes blocking only their own groups the schedule is one
full write cycle, one cycle with 2 reads and five read cycles with 3 reads
each, 17 read slots for 16 reads, so 7 cycles, and K = 5 allows exactly this.
The cycle estimate in the reference model gives 7.00 cycles per task with
three groups, including bank conflicts, and the testbench on a three-group
build gives 7.000. The estimate also shows that keeping
K = 4 for three groups forces writes too early and gives 8.5 cycles.

3.3 Other payloads
------------------

A beat b of a chunk always lies in group b mod 4 with four groups, so a
payload that is not a whole number of chunks loads the low groups more than
the high ones. Group 0 carries one write and C reads for every chunk, where C
is the number of receiving cores (at most 4). A resident task therefore takes
at least (C + 1) x (``beats`` div 4 + 1) cycles. Each launch port also carries
max(``beats`` + 1, groups for that core) transfers, which bounds tasks with
many groups. Under continuous read demand chunk writes get one cycle in K + 1.
The following table gives these bounds and the reference model's cycle
estimate for eight mesh groups, over 300 tasks after 100 of warm-up.

====== ====== =================== ===================== =====================
Bytes  Beats  Bound, four groups  Estimate, four groups Estimate, three groups
====== ====== =================== ===================== =====================
32     1      5                   5.00                  5.00
128    4      5                   5.00                  7.00
160    5      10                  10.17                 10.11
256    8      10                  10.17                 14.59
512    16     20                  20.00                 27.84
====== ====== =================== ===================== =====================

A task with 255 mesh groups carries 64 transfers on three cores and 63 on the
fourth, and the start core moves by three from task to task, so a run of such
tasks takes at least 63.75 cycles per task whatever its payload.

Spilled payloads are limited by the spill path. Spilled beats enter at one per
cycle over all four ports, which is the rate of the W channel. A line always
takes two W beats and two R beats, also when its second beat is missing, so a
spilled task of L beats costs 2 x ceil(L / 2) W cycles and as many R cycles.
A one-beat spilled task therefore moves at half a beat per cycle. With 32 line
reads outstanding, 64 R beats are in flight, so the R channel keeps its full
rate while the L2 round trip is at most 64 cycles. A staged task launches in
lockstep at one beat per cycle, and only when every receiving core is ready.
Spilled tasks carry no launch latency bound.

3.4 Launch latency
------------------

The bound applies to a resident task whose receiving cores are ready and are
not streaming an earlier task, whatever the other task ports do. The following
budget counts cycles after the handshake of the task's last beat in cycle 0.

====== =================================================================
Cycle  Step
====== =================================================================
1      last chunk written, as guaranteed when the beat was accepted,
       record written and task entered in the launch queue
2      first read issued, with priority at its bank group, and no write
       slot granted for this cycle because of that read
3      SRAM read
4      read data registered beside the bank group
5      read crossbar into the launch port's credit FIFO
6      ``launchN_valid`` high at the port
====== =================================================================

The expander takes a task entered in cycle 1 from the bypass of the record
write, or, when tasks are ahead of it in the queue, from its copy of the
record, never from the record SRAM. It keeps copies of the records of the two
latest resident tasks, which covers every task loaded within this budget,
since at most one resident task enters the queue in a cycle. The head's first read
goes ahead of every stream at its group and only a chunk write can hold it,
and none is granted for the cycle of that read. The two spare cycles cover a
task that reaches the head behind one that is leaving it, such as a staged
task that has just entered the queue. With three groups the first read also
issues in cycle 2 and valid rises in cycle 6. A full chunk there writes its
beat 3 in the group of beat 0 two cycles after its slot, so such a slot is
not granted, unless it is forced, while a resident task completes or the
queue's head entry is a task whose record the expander has copied. A
forced slot comes only after five cycles without a chunk write, later than
any first read within this budget.

When four ports complete a task in the same cycle, only one last beat is
accepted in that cycle, and the others are held until a write slot is free.
Each task's latency counts from the acceptance of its own last beat. Waiting
behind an earlier task on the same cores is throughput, and the testbench
reports it separately. It prints ``FIGURE launch_latency_cycles`` as the
largest latency over the tasks to which the bound applies.

3.5 Credit FIFO depth
---------------------

A read issued in cycle i is written into the port's FIFO at the end of cycle
i+3 and can be taken at the port in cycle i+4. The entry is free for a new
issue in cycle i+5 at the earliest, so one transfer per cycle needs 4 + 1 = 5
entries. Every stream counts its reads in flight against its port's free
entries, so back-pressure from one core never drops a beat and never holds
another core's stream. An entry holds 278 bits (data 256, task 7, group 8,
beat 4 and 3 flags), and the four FIFOs take 5,560 flops.

4 Clocks, resets and modes
==========================

4.1 Clocks
----------

The block has two clocks, listed in the following table.

====== ============ ============= =========================================
Clock  Period       Pin           Domain
====== ============ ============= =========================================
clk    1176 ps      south, middle allocator, store, expander, spill path,
       (B: 1136 ps)               counters, ``tex_pipe``
pclk   10 ns        north, west   APB registers and their handshake side
====== ============ ============= =========================================

The clocks are unrelated. Every path between them passes a ``sync_2ff`` or
carries data held stable by a request and acknowledge. Such data paths are
bounded by ``set_max_delay`` of one core period with
``-ignore_clock_latency`` and cut for hold by ``set_false_path -hold``. The
crossings are the configuration bus and the load request into ``clk``, the
counter snapshot and acknowledge into ``pclk``, and each domain's reset state
into the other.

The ``clk`` tree is built from the south pin. Registers on port paths are
held within sign-off's limit of the mean clock arrival, and port budgets count
from that mean. Clock gates (``clock_gate``) enable the chunk buffers, the
credit FIFO entries and the bank slices, and are open when ``scan_en`` is 1.

4.2 Resets
----------

``rst_n`` and ``presetn`` each pass a ``reset_sync`` in their own domain,
which asserts at once and releases after two edges of the domain clock. Flops
are reset synchronously from its output, since no ASAP7 scan flop has an
asynchronous reset, and every handshake output is gated by it directly, so no
port accepts a transfer while its logic is in reset. ``rst_n`` is also the
reset of the L2 port, so the interconnect's port for the block is reset with
it. ``tex_pipe`` has no reset. What each reset alone does at the ports is
specified in the interface specification.

4.3 Modes
---------

In mode ``func`` both ``scan_en`` and ``test_mode`` are 0. In mode ``shift``
both are 1, each clock runs at 10 ns on its own port, ``test_mode`` bypasses
the reset synchronizers, and the clock gates are open. Chains stay within one
clock domain, 23 on ``clk`` and one on ``pclk``, about 550 flops each, and
synchronizer stages are kept out of them.

5 Floorplan
===========

5.1 Outline
-----------

The outline is a rectangle 1.25 times as wide as it is tall, sized so that
standard cells and macros fill 47% of the core at the start. The macros take
18,022 um2 (16 x 702.2 for ``fakeram_256x64``, 4 x 1,556.1 for
``fakeram7_64x256`` and 2 x 280.9 for ``fakeregfile_128x64``). Cells are
estimated at 8,500 um2, mostly about 13,200 scan flops at 0.36 um2 (4,800 um2)
and hold buffers on the SRAM inputs (730 um2). The core area is then
(18,022 + 8,500) / 0.47 = 56,400 um2, which gives a width of
sqrt(1.25 x 56,400) = 265.5 um and a height of 212.5 um (787 rows of 0.27 um).
This was the first estimate. The outline was derived from the synthesized
netlist of commit ``c85a819`` instead: 28,602 um2 at 47% gives a core of
275.886 x 220.590 um, which later netlists keep (section 7.1). Ten rows of margin (2.7 um) lie north and south of the core, and
the east and west margins (3.240 and 3.362 um) make the die exactly 1.25 times
as wide as it is tall (282.488 x 225.990 um, 63,839 um2).

The following table compares the first estimate of flops with the
synthesized netlist at the RTL freeze, counted by instance name.

==================================== ============ ===========
Group                                Estimate     Synthesized
==================================== ============ ===========
chunk buffers (``u_store`` ports)    4,096        4,184
credit FIFOs (``u_expand`` ports)    5,560        5,932
bank read registers                  1,024        1,090
``tex_pipe``                         1,152        1,152
allocator, spill, APB                about 1,400  4,500
launch queue, streams, release       none         2,248
other                                none         64
total                                13,232       19,170
==================================== ============ ===========

The spill path's registers (3,376 flops, among them 768 for AXI write
data, 512 for the read buffer and 768 for the write-combining and staging
ports) and the expander's launch queue, per-stream state and release logic
were left out of the estimate, and account for most of the difference. Of the
60,460 combinational cells, about 11,800 are inverters that turn the DFFHQNx1
QN output into Q, and about 5,800 are buffers from the mapping.

5.2 Regions
-----------

The data flow runs from west to east, so the macro columns stand north to
south between the ingress logic in the west and the launch logic in the east.
The following table gives the regions from west to east.

============= ======= ==========================================================
Region        Width   Contents
============= ======= ==========================================================
West          79.3 um task port logic, chunk buffers, allocator, spill decision,
                      write-combining pair at the south-west corner, APB unit
                      and synchronizers at the north-west corner
BG0           16.72   four ``fakeram_256x64`` in a column, pins east
Channel 0     20      bank slices of BG0 and BG1
BG1, BG2      33.44   central pair back to back, BG1 pins west, BG2 pins east,
                      return bus routed north over it
Channel 1     20      bank slices of BG2 and BG3
BG3           16.72   four ``fakeram_256x64``, pins west
East          79.3    read crossbar, expander, credit FIFOs, launch registers,
                      records in the north half, staging pair at the south-east
                      corner
============= ======= ==========================================================

A column of four macros is 168 um tall, which leaves a strip of 22.25 um to
the south and to the north. Stage 1 of ``tex_pipe`` sits in the south strip
and stage 2 in the north strip, under and over the central pair. A bank slice
holds a group's address, enable and read-data registers beside its pins.
Channels narrower than 14 um get no tap cells, so a channel is either at least
20 um wide or blocked. The write-combining and staging pairs (33.25 x 46.8 um
each) sit side by side, 66.5 um wide, within their 79.3 um regions. With three
bank groups BG3 and the east half of channel 1 go, and the outline is derived
again.

5.3 Pins
--------

Task ports are placed on the west edge, launch ports on the east, AXI and
``tex_in`` on the south, and ``tex_out``, APB and test ports on the north.
West and east pins use M4 and M6 in turn, and south and north pins M5 and M7.
The following table gives the pin pitch, with 5 um left free at each end of
the west and east edges.

========== =============== ====== ======= ========= ====================
Edge       Group           Pins   Span    Pitch     Tracks between pins
                                  (um)    (um)      on one layer
========== =============== ====== ======= ========= ====================
west       task ports      1,084  202.5   0.187     7.8 M4, 5.8 M6
east       launch ports    1,120  202.5   0.181     7.5 M4, 5.7 M6
south      AXI write       358    88.5    0.247     10.3 M5, 7.7 M7
south      ``tex_in``,     578    88.5    0.153     6.4 M5, 4.8 M7
           clk, rst_n
south      AXI read        324    88.5    0.273     11.4 M5, 8.5 M7
north      APB, pclk,      83     88.5    1.07      44 M5, 33 M7
           presetn
north      ``tex_out``     576    88.5    0.154     6.4 M5, 4.8 M7
north      scan, test      50     88.5    1.77      74 M5, 55 M7
========== =============== ====== ======= ========= ====================

Each edge is divided into thirds of 88.5 um on the south and north. The
return bus pins fill the middle third, and the bus narrows onto the central
pair within the strips.

5.4 Routing over the macro field
--------------------------------

The macros block M1 to M4, so both crossbars cross the macro columns on M6
and the return bus runs north on M5 and M7. At the central pair the M6
demand is 512 read-data wires from channel 0 to the east and 512 write-data
wires from the west to channel 1, plus about 40 address and control wires.
The 168 um column offers 2,625 M6 tracks, so the crossbars use about 41% of
them before power straps. Over the 33.44 um central pair M5 offers 696 tracks
and M7 522. The bus takes 288 on each, and the straps of section 6 take
about 12 M5 and 30 M7 tracks, so M5 is about 43% and M7 about 61% used.

6 Power grid
============

Signals route on M1 to M7, and M8 and M9 carry only power. The grid has M1 and
M2 followpins, M5 and M7 vertical straps, M6 and M8 horizontal straps, and M9
vertical straps that are the block's supply pins. The SRAM supply rails on M4
are joined by an M5 strap pair over each macro. Over the central pair the M5
and M7 strap pitch is set with the 576 bus tracks, as counted in section 5.4.

Static drop is held to 3% per rail at the typical corner (0.7 V), with each
SRAM taken as 3 mW. The 22 SRAMs draw at most 66 mW, and logic is taken as
equal, so about 132 mW or 189 mA flows, and 3% (21 mV) allows a grid
resistance of 0.11 ohm. The grid is frozen for revision B. Its clock is 3.5%
faster, which raises the logic half of the power by 3.5%, and its ECO adds at
most 4% of instances. Revision A is therefore built to at most 2.8%, which
becomes 2.8 x (0.5 + 0.5 x 1.035 x 1.04) = 2.91% for revision B.

7 Timing plan
=============

Setup is closed at SS (0.63 V, 100 C) and hold at SS and FF (0.77 V, 0 C),
with 5% OCV derates on cells and nets, early and late, and 10% on the SRAM
instances, whose only view is typical. Setup uncertainty is 3% of the period,
35.3 ps on ``clk`` and 300 ps on ``pclk`` and in ``shift``. Hold uncertainty is
8 ps everywhere. Revision B keeps 35.3 ps, which covers its own 34.1 ps.

Port delays are budgets as shares of the port clock's period, counted from
the mean clock arrival at the port registers, with minimum delays of zero. The
following table gives the outside share in picoseconds.

================================= ===== ============ ============
Ports                             Share Revision A   Revision B
================================= ===== ============ ============
task inputs, ``taskN_ready``      45%   529 ps       511 ps
launch outputs, ``launchN_ready`` 50%   588 ps       568 ps
``l2_*`` in and out               40%   470 ps       454 ps
``tex_in``, ``tex_out``           40%   470 ps       454 ps
``apb_*`` (``pclk``)              50%   5,000 ps     5,000 ps
scan and test ports (``shift``)   50%   5,000 ps     5,000 ps
================================= ===== ============ ============

Flops and clock buffers are RVT, and LVT and SLVT serve repair, with SLVT at
most 35% of cells in both revisions. The paths that set the period are planned
as follows.

=========================================== ==================================
Path                                        Plan
=========================================== ==================================
free-list count, grant and update           one cycle, allocator placed
                                            compactly in the west region
expander grant to SRAM address              registered in the bank slice
bank read register to far credit FIFO       one cycle across about 150 um on
                                            M6, crossbar in the east region
chunk buffer to bank group write pins       one cycle across about 150 um
``tex_pipe`` stage 1 to stage 2             one cycle across about 170 um
``tex_in`` to stage 1, stage 2 to           60% of the period, flops placed
``tex_out``                                 at the pins in the strips
=========================================== ==================================

7.1 RTL freeze of revision A
----------------------------

The RTL of revision A is frozen at commit ``0e46df2``. Scan, the clock trees
and the flow's repairs change the netlist after synthesis, never the RTL.
After the freeze, an RTL change needs a reason from a report, a review or a
failing test, and is recorded in the run records.

The outline was sized at 47% starting utilization from the netlist of commit
``c85a819`` (10,580.1 um2 of standard cells and 18,022.0 um2 of macros) and
is kept for chip integration, so the frozen netlist (10,790.0 um2) starts at
47.34%. The outline is given in the following table. The die adds ten rows
north and south of the core for the pins, and east and west margins that
make it 1.25:1.

=============== ================ =================
Item            Core             Die
=============== ================ =================
Width           275.886 um       282.488 um
Height          220.590 um       225.990 um
Area            60,857.7 um2     63,839.4 um2
=============== ================ =================

8 Revision B
============

Revision B starts from the routed revision A database. Each round swaps cells
between the threshold flavours of the same cell (R, L, SL) within the SLVT
limit. Such a swap keeps the cell's layout and pins, so no wire changes and no
net is routed again. Sizing and buffering are left out: a round that changes a
cell's layout or pins needs a detailed route of every net with this flow's
router, and its estimates did not hold after that route (run 034). At most 4% of
instances are resized, added or moved over all rounds together, against the
frozen database. The instances counted are the cells of the frozen database
that carry signals (logic, flops, clock buffers, ties and hold buffers), and
taps, fill, decaps and macros are not counted. Each round is proven equivalent
to the frozen netlist and signed off at 1136 ps.

The constraints of revision B are those of revision A with the core period
set to 1136 ps, so every port budget and crossing bound is its share of
1136 ps. Its sign-off configuration, ``athabasca-880``, includes the revision
A limits, whose 1.176 ns is only the longest period allowed, and adds goals of
``period_ns`` at most 1.136 and of at most 4% of instances touched. A frozen
table holds the ports, pins, outline, logic, clock tree, macro places and the
supply straps on M8 and M9 to the frozen database. The supply wires on M1 to
M7 share their layers with signal routing, which the table cannot hold apart,
so the ECO adds no supply wire and the grid and IR drop checks judge them.
Static drop is checked on the testbench workload run at 1136 ps.
