# ============================================================================
# athabasca_model.py : transaction-level reference model of the dispatcher
# ============================================================================

from collections import deque
from dataclasses import dataclass, field

# Sizes
PORTS = 4
CORES = 4
RECORDS = 128
BEAT_BYTES = 32
CHUNK_BEATS = 4
LINE_BEATS = 2
RECORD_BYTES = 512
LINE_BYTES = 64
CHUNKS_PER_GROUP = 64
ADDRESS_MASK = (1 << 40) - 1
FULL_STROBE = (1 << BEAT_BYTES) - 1
WATERMARK_RESET = 0x100
SPILL_QUEUE_DEPTH = 16
STAGING_LINES = 64
READS_OUTSTANDING = 32
CREDIT_DEPTH = 5
ISSUE_TO_PORT = 4


# ----------------------------------------------------------------------------
# Sizes of one task
# ----------------------------------------------------------------------------

def chunk_count(beats):
    """Chunks of a resident task; beats is the length minus one."""
    return beats // CHUNK_BEATS + 1


def line_count(beats):
    """L2 lines of a spilled task; beats is the length minus one."""
    return beats // LINE_BEATS + 1


def beat_word(seed, index):
    word = ((seed & 0xFFFF) << 16) | ((index & 0xF) << 12) | 0xA5
    value = 0
    for copy in range(8):
        value |= word << (32 * copy)
    return value


# ----------------------------------------------------------------------------
# Payload store address map
# ----------------------------------------------------------------------------

def bank_address(chunk, beat, bank_groups=4):
    """Bank group and row of one beat of a chunk."""
    address = CHUNK_BEATS * chunk + beat % CHUNK_BEATS
    return address % bank_groups, address // bank_groups


def chunk_write_cycles(chunk, beats_in_chunk, bank_groups=4):
    """Bank groups and rows written in each cycle of one chunk write.

    A beat goes into the first cycle unless its bank group is already
    written in that cycle, so three groups write a full chunk in two cycles.
    """
    cycles = []
    for beat in range(beats_in_chunk):
        group, row = bank_address(chunk, beat, bank_groups)
        for writes in cycles:
            if group not in {g for g, _ in writes}:
                writes.append((group, row))
                break
        else:
            cycles.append([(group, row)])
    return cycles


# ----------------------------------------------------------------------------
# Dealing and launch streams
# ----------------------------------------------------------------------------

def deal(groups, start):
    """Global group numbers per core, and the start core of the next task."""
    per_core = [[] for _ in range(CORES)]
    for group in range(groups):
        per_core[(start + group) % CORES].append(group)
    if groups == 0:
        return per_core, start
    return per_core, (start + groups) % CORES


@dataclass(frozen=True)
class Transfer:
    core: int
    task: int
    beat_valid: int
    beat: int
    group_valid: int
    group: int
    last: int
    data: int


def launch_streams(beats, groups, start, task, payload):
    """Transfers per core for one task, and the next start core.

    payload is the list of beat words; task is the value carried with
    every transfer (the record index at the port).
    """
    per_core, next_start = deal(groups, start)
    streams = {}
    for core, core_groups in enumerate(per_core):
        if not core_groups:
            continue
        length = max(beats + 1, len(core_groups))
        stream = []
        for index in range(length):
            has_beat = index <= beats
            has_group = index < len(core_groups)
            stream.append(Transfer(
                core=core,
                task=task,
                beat_valid=int(has_beat),
                beat=index if has_beat else 0,
                group_valid=int(has_group),
                group=core_groups[index] if has_group else 0,
                last=int(index == length - 1),
                data=payload[index] if has_beat else 0,
            ))
        streams[core] = stream
    return streams, next_start


# ----------------------------------------------------------------------------
# Spill lines
# ----------------------------------------------------------------------------

def spill_address(base, record, line):
    """L2 byte address of one line; base holds address bits 39:16."""
    return ((base << 16) + record * RECORD_BYTES + line * LINE_BYTES) & ADDRESS_MASK


@dataclass(frozen=True)
class Line:
    address: int
    data: tuple
    strobes: tuple


def spill_lines(base, record, payload):
    """AW address and the two W beats (data, strobes) of every line."""
    lines = []
    for line in range(line_count(len(payload) - 1)):
        data = []
        strobes = []
        for beat in (LINE_BEATS * line, LINE_BEATS * line + 1):
            if beat < len(payload):
                data.append(payload[beat])
                strobes.append(FULL_STROBE)
            else:
                data.append(0)
                strobes.append(0)
        lines.append(Line(spill_address(base, record, line), tuple(data), tuple(strobes)))
    return lines


# ----------------------------------------------------------------------------
# Dispatcher state
# ----------------------------------------------------------------------------

@dataclass
class Task:
    record: int
    port: int
    beats: int
    groups: int
    spilled: bool
    base: int
    payload: list = field(default_factory=list)
    complete: bool = False
    lines_owed: int = 0
    chunks: list = field(default_factory=list)
    receivers: set = field(default_factory=set)
    lasts_accepted: set = field(default_factory=set)


@dataclass(frozen=True)
class Grant:
    port: int
    record: int
    spilled: bool


class Dispatcher:
    """Reservation, release, spill and launch order of the block.

    Calls stand for events in the order the block sees them. Each call to
    arbitrate() is one allocator cycle, and its result takes effect before
    the next call, as allocate and release do in the next cycle.
    """

    def __init__(self, bank_groups=4, spill_enable=False, watermark=WATERMARK_RESET,
                 spill_base=0, spill_queue_depth=SPILL_QUEUE_DEPTH):
        self.bank_groups = bank_groups
        self.chunk_total = CHUNKS_PER_GROUP * bank_groups
        self.spill_enable = spill_enable
        self.watermark = watermark
        self.spill_base = spill_base
        self.spill_queue_depth = spill_queue_depth
        self.in_use = 0
        self.free_chunks = list(range(self.chunk_total))
        self.free_records = list(range(RECORDS))
        self.pointer = 0
        self.waiting_port = None
        self.tasks = {}
        self.spill_held = []
        self.spill_completed = deque()
        self.launch_queue = deque()
        self.response_owners = deque()
        self.staging_free = STAGING_LINES
        self.start_core = 0
        self.released = []

    # Reservation
    def decide(self, beats):
        """Outcome of a reservation now: 'resident', 'spill' or None (wait)."""
        needed = chunk_count(beats)
        if not self.free_records:
            return None
        if self.spill_enable and self.in_use + needed > self.watermark:
            if len(self.spill_held) >= self.spill_queue_depth:
                return None
            return "spill"
        if self.in_use + needed > self.chunk_total:
            return None
        return "resident"

    def arbitrate(self, requests):
        """One allocator cycle; requests maps port to (beats, groups)."""
        if not requests:
            return None
        if self.waiting_port is not None and self.waiting_port in requests:
            order = [self.waiting_port]
        else:
            self.waiting_port = None
            order = [(self.pointer + step) % PORTS for step in range(PORTS)]
            order = [port for port in order if port in requests]
        port = order[0]
        beats, groups = requests[port]
        outcome = self.decide(beats)
        if outcome is None:
            self.waiting_port = port
            self.pointer = port
            return None
        self.waiting_port = None
        self.pointer = (port + 1) % PORTS
        record = self.free_records.pop(0)
        spilled = outcome == "spill"
        task = Task(record, port, beats, groups, spilled, self.spill_base)
        if spilled:
            self.spill_held.append(record)
        else:
            self.in_use += chunk_count(beats)
        self.tasks[record] = task
        return Grant(port, record, spilled)

    # Ingress
    def write_chunk(self, record):
        """One chunk write of a resident task takes the lowest free chunk."""
        task = self.tasks[record]
        assert not task.spilled
        assert len(task.chunks) < chunk_count(task.beats)
        self.free_chunks.sort()
        task.chunks.append(self.free_chunks.pop(0))
        return task.chunks[-1]

    def complete(self, record, payload):
        """Last beat of a task written; returns the AW lines of a spilled task."""
        task = self.tasks[record]
        assert len(payload) == task.beats + 1
        task.payload = list(payload)
        task.complete = True
        if task.spilled:
            lines = spill_lines(task.base, record, payload)
            task.lines_owed = len(lines)
            self.spill_completed.append(record)
            self.response_owners.extend([record] * len(lines))
            return lines
        while len(task.chunks) < chunk_count(task.beats):
            self.write_chunk(record)
        if task.groups == 0:
            self.release(record)
        else:
            self.launch_queue.append(record)
        return []

    # Spill path
    def write_response(self):
        """One B response, which belongs to the oldest unanswered line."""
        record = self.response_owners.popleft()
        task = self.tasks[record]
        task.lines_owed -= 1
        if task.lines_owed == 0 and task.groups == 0:
            self.spill_held.remove(record)
            self.spill_completed.remove(record)
            self.release(record)
        return record

    def prefetch(self):
        """Read addresses of the next spilled task, or None if it must wait."""
        candidates = [r for r in self.spill_completed if self.tasks[r].groups > 0]
        if not candidates:
            return None
        record = candidates[0]
        task = self.tasks[record]
        if task.lines_owed > 0:
            return None
        lines = line_count(task.beats)
        if lines > self.staging_free:
            return None
        self.staging_free -= lines
        self.spill_held.remove(record)
        self.spill_completed.remove(record)
        return [spill_address(task.base, record, line) for line in range(lines)]

    def staged(self, record):
        """Last line of a task read back; a resident task entering in the
        same cycle must be completed first."""
        self.launch_queue.append(record)

    # Launch
    def launch(self):
        """Head of the launch queue: its streams per core."""
        record = self.launch_queue.popleft()
        task = self.tasks[record]
        streams, self.start_core = launch_streams(task.beats, task.groups, self.start_core,
                                                  record, task.payload)
        task.receivers = set(streams)
        if task.spilled:
            self.staging_free += line_count(task.beats)
        return streams

    def accept_last(self, record, core):
        task = self.tasks[record]
        assert core in task.receivers
        task.lasts_accepted.add(core)
        if task.lasts_accepted == task.receivers:
            self.release(record)

    # Release
    def release(self, record):
        task = self.tasks.pop(record)
        if not task.spilled:
            self.in_use -= chunk_count(task.beats)
        self.free_chunks.extend(task.chunks)
        self.free_records.append(record)
        self.free_records.sort()
        self.released.append(record)


# ----------------------------------------------------------------------------
# Sequential run on one port
# ----------------------------------------------------------------------------

def expected_streams(tasks):
    """Per-core transfer lists for tasks sent one after another, spill off.

    tasks is a list of (beats, groups, seed); the task field of each
    transfer is the task's position in the list.
    """
    dispatcher = Dispatcher()
    per_core = {core: [] for core in range(CORES)}
    for position, (beats, groups, seed) in enumerate(tasks):
        grant = dispatcher.arbitrate({0: (beats, groups)})
        assert grant is not None and not grant.spilled
        payload = [beat_word(seed, index) for index in range(beats + 1)]
        dispatcher.complete(grant.record, payload)
        if groups == 0:
            continue
        streams = dispatcher.launch()
        for core, stream in streams.items():
            per_core[core].extend(
                Transfer(t.core, position, t.beat_valid, t.beat, t.group_valid, t.group,
                         t.last, t.data)
                for t in stream)
            dispatcher.accept_last(grant.record, core)
    return per_core


# ----------------------------------------------------------------------------
# Cycle estimate of the sustained resident workload
# ----------------------------------------------------------------------------

def estimate_cycles_per_task(bank_groups=4, beats=3, groups=8, tasks=400, warmup=100):
    """Cycles per task with the write-slot rule, bank arbiter and credit FIFOs.

    Every core is always ready and a chunk always waits at ingress, so
    writes take only the forced slots. Chunk writes block only the bank
    groups that they write.
    """
    read_window = 4 if bank_groups == 4 else 5
    chunks_per_task = chunk_count(beats)
    free_chunks = list(range(CHUNKS_PER_GROUP * bank_groups))
    write_plan = deque()
    written = 0
    in_flight_tasks = 0
    launch_queue = deque()
    stream_queues = [deque() for _ in range(CORES)]
    issue_cycles = [deque() for _ in range(CORES)]
    arbiter_pointer = [0] * bank_groups
    reads_left = {}
    task_chunks = {}
    done_cycles = []
    read_run = 0
    start = 0
    cycle = 0
    while len(done_cycles) < tasks and cycle < 100 * tasks:
        # Chunk write slot
        blocked = set()
        writing = False
        entering = None
        if not write_plan and in_flight_tasks < RECORDS and len(free_chunks) >= chunks_per_task:
            wants_read = any(stream_queues[core] for core in range(CORES)) or launch_queue
            if read_run >= read_window or not wants_read:
                task = written
                written += 1
                in_flight_tasks += 1
                free_chunks.sort()
                chunks = [free_chunks.pop(0) for _ in range(chunks_per_task)]
                task_chunks[task] = chunks
                for index, chunk in enumerate(chunks):
                    count = min(CHUNK_BEATS, beats + 1 - CHUNK_BEATS * index)
                    for writes in chunk_write_cycles(chunk, count, bank_groups):
                        write_plan.append((task, index == len(chunks) - 1, writes))
        if write_plan:
            task, final, writes = write_plan[0]
            write_plan.popleft()
            blocked = {group for group, _ in writes}
            writing = True
            if final and not any(t == task for t, _, _ in write_plan):
                entering = task

        # Launch queue to per-core streams
        if launch_queue:
            task = launch_queue[0]
            per_core, next_start = deal(groups, start)
            if all(len(stream_queues[c]) < 2 for c in range(CORES)):
                launch_queue.popleft()
                start = next_start
                receivers = [c for c in range(CORES) if per_core[c]]
                reads_left[task] = len(receivers) * (beats + 1)
                for core in receivers:
                    stream_queues[core].append([task, 0, True])

        # Bank arbitration
        requests = {}
        for core in range(CORES):
            queue = stream_queues[core]
            while issue_cycles[core] and issue_cycles[core][0] + ISSUE_TO_PORT < cycle:
                issue_cycles[core].popleft()
            if not queue or len(issue_cycles[core]) >= CREDIT_DEPTH:
                continue
            task, beat, first = queue[0]
            chunk = task_chunks[task][beat // CHUNK_BEATS]
            group, _ = bank_address(chunk, beat, bank_groups)
            if group in blocked:
                continue
            requests.setdefault(group, []).append((not first, core))
        issued = 0
        for group, contenders in requests.items():
            contenders.sort(key=lambda c: (c[0], (c[1] - arbiter_pointer[group]) % CORES))
            core = contenders[0][1]
            arbiter_pointer[group] = (core + 1) % CORES
            entry = stream_queues[core][0]
            task = entry[0]
            entry[1] += 1
            entry[2] = False
            issue_cycles[core].append(cycle)
            issued += 1
            reads_left[task] -= 1
            if entry[1] > beats:
                stream_queues[core].popleft()
            if reads_left[task] == 0:
                done_cycles.append(cycle)
                free_chunks.extend(task_chunks.pop(task))
                in_flight_tasks -= 1

        read_run = read_run + 1 if issued and not writing else 0
        if entering is not None:
            launch_queue.append(entering)
        cycle += 1
    span = done_cycles[tasks - 1] - done_cycles[warmup - 1]
    return span / (tasks - warmup)


if __name__ == "__main__":
    for groups_count in (4, 3):
        rate = estimate_cycles_per_task(bank_groups=groups_count)
        print(f"BANK_GROUPS={groups_count} cycles_per_task={rate:.3f}")
