=====================================
Athabasca-TMD design review
=====================================

1 Findings
==========

The plan was reviewed before design work, and every finding was shown with a
worked case. Findings R1 to R18 come from the plan review and C1 to C5 from its
second reading. The following table gives each failing case, its severity, the
fix or the reason for none, and the test or run that covers it. Bench tests are
named by their run (``test=NAME``), model tests by their pytest name, and flow
runs as "run:". Every bench run named here passes at the commit that the
README's table names, and run numbers refer to the records in runs/. Items
still marked planned have not been run.

.. list-table::
   :header-rows: 1
   :widths: 5 32 9 30 24

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - R1
     - With fixed one-beat offsets between core streams, two 96-byte tasks in
       adjacent chunks make two streams read one single-port bank group in the
       same cycle, and one-beat tasks collide sooner.
     - serious
     - Fixed offsets dropped. A rotating-priority arbiter grants each bank
       group to one stream per cycle.
     - ``test=edge_sizes``, 1 to 16 beats, every stream checked beat by beat;
       ``test=model_cases``
   * - R2
     - A read lands three cycles after issue in a one-entry launch register, so
       a core that drops ready loses the beats already in flight.
     - serious
     - Credit FIFO of 5 entries per launch port, reads issued only against a
       free entry.
     - ``test=backpressure``, random ready on every launch port, scoreboarded
   * - R3
     - With writes always first, ports sending one-beat tasks back to back
       write a chunk every cycle and no read is issued for about 130 cycles.
     - serious
     - Reads keep four cycles in five, last chunks first, a new task's first
       read outranks writes, and a chunk-completing beat is accepted only with
       a write slot.
     - ``test=workload`` latency with the other ports streaming;
       ``test=edge_sizes`` saturating one-beat run checks launch progress
   * - R4
     - A spilled task at the head of the launch queue holds resident tasks
       behind it for two L2 round trips.
     - serious
     - Spilled tasks wait in their own queue and join the launch order only
       when staged.
     - ``test=random_spill``, resident latency under mixed spill
   * - R5
     - Offset streams read four beats of a staged task at once from two
       single-port staging macros that R beats also write.
     - serious
     - Staged tasks stream in lockstep, each beat read once for all cores, and
       an R beat waits while its macro is read.
     - ``test=random_spill`` with eight groups and back-to-back R bursts
   * - R6
     - Four ports spilling 16-beat tasks bring four beats a cycle to a
       write-combining buffer drained at one beat a cycle.
     - serious
     - Spilled beats taken at most one per cycle against free buffer entries,
       and the spill rate is stated.
     - ``test=full_store``, all four ports spilling 16-beat tasks behind a
       held W channel
   * - R7
     - A 512-byte task needs four chunk indices at its first beat, and four
       chained find-first-sets lengthen the one-cycle allocator loop.
     - minor
     - Reservation by count, one index taken at each chunk write.
     - ``test=release_latency``: one, two and four launched tasks released
       in one cycle, and resident and spilled tasks without groups, each
       serving a first beat presented in the next cycle
   * - R8
     - Under fixed offsets the fourth of four one-group tasks dealt to cores 0
       to 3 has its valid at cycle 9.
     - serious
     - The arbiter of R1 replaces the offsets, so an idle path reads at once.
     - ``test=workload``, one-group tasks dealt to each core
   * - R9
     - ``beats`` is the length minus one, so ceil(``beats`` / 4) gives a
       one-beat task no chunk and a five-beat task one chunk.
     - serious
     - ``beats`` div 4 + 1 chunks, and ``beats`` div 2 + 1 lines when
       spilled.
     - ``test=edge_sizes`` with 1, 4, 5, 8, 9, 13 and 16 beats, resident and
       spilled; model: ``test_chunk_and_line_counts``
   * - R10
     - After a core reset in mid-task the core carries on, and its next beat
       is taken as a first beat, so every later task on the port is misframed.
     - serious
     - ``taskN_first`` added, and a port discards beats until a first beat.
     - ``test=reset_core``, reset in mid-task, every later task checked
   * - R11
     - A core reset drops AXI valids before their handshake and leaves up to
       32 reads owed, so the first prefetch after it launches old data.
     - serious
     - ``rst_n`` also resets the interconnect's port for the block, as the
       integration notes require.
     - ``test=reset_core`` with AW, W and AR outstanding, then the first spill
       and prefetch checked
   * - R12
     - A record's line is written at one spill base, then an APB reset or
       base write changes the base and the prefetch reads another address.
     - serious
     - The base is kept in each task's record at its grant.
     - ``test=reset_apb`` and ``test=spill_toggle``, base rewritten with
       spilled tasks in flight; model:
       ``test_base_is_captured_at_reservation``
   * - R13
     - Three bank groups hold 192 chunks, but the free list and watermark
       covered 256, and a chunk spans two rows.
     - serious for the fallback
     - Free list and watermark sized 64 x ``BANK_GROUPS``, the arbiter handles
       the two beats in one group, and the specification derives 7 cycles.
     - testbench on a ``BANK_GROUPS`` = 3 build, outside sign-off
       (``test=full_store``); model: ``test_three_groups_hold_192_chunks``
   * - R14
     - Revision B's configuration includes revision A's limits, whose clock
       entry allows 1.176 ns.
     - minor
     - Revision B adds a goal of ``period_ns`` at most 1.136.
     - run: revision B sign-off shows ``period_ns`` 1.136 (planned)
   * - R15
     - Two or four tasks completing together give launch latencies of 10, and
       up to 20, cycles.
     - serious, partly adopted
     - Adopted: the bound includes other ports' chunk writes. Not adopted:
       interleaving tasks transfer by transfer, because a core cannot start a
       group without its payload and waiting behind an earlier task on the
       same cores is throughput.
     - ``test=workload``, ``FIGURE launch_latency_cycles`` on free cores and a
       figure under load
   * - R16
     - A ceiling of 100,000 cells lets synthesis hold three times the
       estimate.
     - serious, not adopted
     - The ceiling stays at twice the estimate, since synthesis settings alone
       move the count by half. The count is brought to the estimate by
       ``BANK_GROUPS`` and reported against 50,000.
     - run 001: cell count of the first synthesis
   * - R17
     - A revision A grid at 2.97% with half its power in logic reaches 3.02%
       at 880 MHz before any ECO cell.
     - serious
     - Revision A built to at most 2.8%, which gives 2.91% at 880 MHz with 4%
       more instances. Revision B checks its own drop.
     - run: static IR drop of both revisions (planned)
   * - R18
     - 13,200 scan flops alone take 4,800 um2, so cells need about 8,500 um2,
       not the planned figure.
     - minor
     - Figures raised, core about 265.5 x 212.5 um, derived again from the
       first synthesis.
     - run 004: floorplan check in CI holds starting utilization at 47%
   * - C1
     - A spilled zero-group task frees its record while its write is
       unanswered, the next spilled task gets the record, counts the old
       response as its own, and reads its line before its own write lands.
     - serious
     - A spilled task with no groups is released only after all its write
       responses.
     - ``test=edge_sizes`` with 127 records in use, the record reused at once
       and slow B responses; model:
       ``test_spilled_zero_group_task_holds_record_until_responses``
   * - C2
     - Four 128-byte one-group tasks accepted in one cycle are written one per
       five cycles behind each other's reads, and the last launches 21 cycles
       after its last beat.
     - serious
     - A chunk-completing beat is accepted only with a write slot in the next
       cycle, and a new task's first read has priority at its bank group.
     - ``test=workload`` with four one-group tasks completing together on
       four ports
   * - C3
     - A core reset between two ``pclk`` edges is never seen by the APB side,
       no configuration load follows, and the task ports stay not ready.
     - serious
     - A core reset sets a load-request flag, held until the load lands, that
       starts the load through a synchronizer.
     - ``test=reset_core``, with ``rst_n`` low for 3.5 ns between ``pclk``
       edges
   * - C4
     - With the store full and spill off, a 512-byte task is passed over at
       every release because a waiting 256-byte task always fits.
     - serious
     - A port that does not fit keeps the round-robin pointer, and no other
       port is granted anything until it fits.
     - ``test=fairness``, mixed sizes with spill off; model:
       ``test_waiting_port_keeps_its_turn``
   * - C5
     - With three groups, a write rule that holds every group for both cycles
       of a chunk write needs 7.33 cycles per task.
     - serious for the fallback
     - A write blocks only the groups it writes, and with three groups a write
       is forced after five read cycles. The model's cycle estimate gives 7.0.
     - model: ``test_sustained_rate``; testbench on a ``BANK_GROUPS`` = 3
       build (``test=workload``, 7.000 cycles per task)

2 Findings during implementation
================================

Work on the RTL, the testbench and the first placement showed the weaknesses
below. They are listed in the same form.

.. list-table::
   :header-rows: 1
   :widths: 5 32 9 30 24

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - I1
     - A core held off by ``launchN_ready`` stops the launch queue once the
       head task needs that core, so the other cores idle after their started
       streams end.
     - moderate, not fixed
     - The queue is served in order, and the specification says so. Queues
       of 128 tasks per core would cost about 30,000 flops, against a gain
       only while a core stalls indefinitely.
     - ``test=backpressure``: streams started on the other cores run to
       their end
   * - I2
     - The synthesized netlist has 77,691 standard cells and 18,877 flops, 1.55 times
       the plan's estimate of 50,000 cells and 13,200 flops.
     - minor
     - None. The credit FIFOs, the launch queue and per-stream state hold the
       extra flops, and three bank groups give more cells, not fewer, so
       ``BANK_GROUPS`` stays 4. The design is neither padded nor cut.
     - run 001 and run 004
   * - I3
     - Zeroing the 256-bit launch data with the reset-gated valid put the
       synchronized reset on 1,024 output paths, which missed by 193 ps at
       placement.
     - serious
     - Data fields are zeroed by the registered valid. In the cycle in which
       ``rst_n`` falls they may still show the old transfer while valid is
       low, as the interface specification states.
     - run 002 and run 004; ``test=reset_core``
   * - I4
     - With three bank groups the bench fails ``test=full_store`` and
       ``test=fairness``, which assume 256 chunks, and the write-slot wait
       reaches 27 cycles against the bench's fixed 24.
     - minor, for the fallback
     - The bench takes the chunk count and the write-slot wait from
       ``BANK_GROUPS``, and a three-group build runs every test but
       ``test=fairness``, which fills exactly 256 chunks and stays a
       four-group test. The workload runs at 7.000 cycles per task with a
       launch latency of 6.
     - ``BENCH_BANK_GROUPS=3 scripts/run_bench.sh``, in CI

3 Findings after the first release
==================================

Cases worked through the RTL of release 1.0 against the interface
specification showed the faults F1 to F5, which changed the release table,
the allocator, the spill path, the launch head and the bank arbiter. The
changed plan was then reviewed in the same way as the first one, which gave
L1 and L2. They are listed in the same form.

.. list-table::
   :header-rows: 1
   :widths: 5 32 9 30 24

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - F1
     - With every chunk in use, two launched tasks finishing in one cycle L
       serve a waiting two-chunk task only in L + 5, and four in L + 7,
       since the release table freed one task a cycle.
     - serious
     - Every finished task frees its record and chunk count in the next
       cycle on a lane of its own, and the chunks drain into the free vector
       one task a cycle behind the count.
     - ``test=release_latency``, cases ``release_two_launches`` and
       ``release_four_launches``
   * - F2
     - A spilled task without groups whose last write response is accepted
       in cycle B frees its record for a first beat presented in B + 2, not
       B + 1.
     - serious
     - The spill queue's head and its last response are decided a cycle
       ahead, so the release leaves a register in B + 1.
     - ``test=release_latency``, cases ``release_spilled_no_groups`` and
       ``release_spilled_record_order``
   * - F3
     - A spilled task without groups queued behind a spilled task that waits
       for staging room keeps its record until that task's read back starts
       (80 cycles after its last response in the bench's case).
     - serious
     - Tasks leave the spill queue at their last response. Those without
       groups are released there, and the others wait in a read-back queue
       of their own.
     - ``test=release_latency``, case ``release_behind_staging_wait``
   * - F4
     - A one-group resident task behind a staged task that has just entered
       the launch queue goes through the record SRAM and launches 9 cycles
       after its last beat.
     - serious
     - The launch head keeps copies of the records of the two latest
       resident tasks and loads a queued resident task from its copy, also
       when a second resident task enters the queue in the next cycle.
     - ``test=release_latency``, cases ``latency_behind_staged``,
       ``latency_two_behind_staged`` and ``latency_three_behind_staged``
       (8 cycles)
   * - F5
     - Three waiting first reads of an earlier task kept a bank group ahead
       of the head read, which then launched 9 cycles after its last beat.
     - serious
     - The head read goes ahead of every stream at its group. A waiting
       first read is passed by at most seven head reads.
     - ``test=release_latency``, case ``latency_behind_waiting_streams``
       (6 cycles)
   * - L1
     - With launch ports 1 and 2 held off, one-group tasks dealt round robin
       fill all eight release entries from cores 1 and 2. A task for the
       idle, ready core 3 then waits at the head for a release entry and
       launches 208 cycles after its last beat.
     - serious
     - The bound's condition in the interface specification, section 4.2,
       now includes a free release entry for the task. A cap on the entries
       that one core can hold would need a new release rule and is not
       made.
     - none in the bench; shown in a review simulation
   * - L2
     - With three bank groups, a full chunk of another port granted two
       cycles before the head read writes its beat 3 in the head read's group,
       and behind a staged task that has just entered the launch takes 9
       cycles.
     - serious, for the fallback
     - With three groups the slot rule holds back a full chunk, unless its
       slot is forced, while a resident task completes or the launch
       queue's head entry is a copied record (specification, section 3.4).
       The latency in this case is 8 cycles.
     - ``test=three_group_latency`` on a ``BANK_GROUPS`` = 3 build
