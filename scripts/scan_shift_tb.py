#!/usr/bin/env python3
# ============================================================================
# scan_shift_tb.py : scan shift testbench, chain checks and verdict
# ============================================================================

import argparse
import json
import random
import re
import sys
from pathlib import Path

SCAN_MASTER = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_[RLS]+$")
PHYSICAL_MASTER = re.compile(r"^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_\w+$")
CLOCK_GATE_MASTER = re.compile(r"^ICGx\w+_ASAP7_75t_\w+$")
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\((.*?)\)\s*;", re.S | re.M)
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+|\w+)\s*;", re.M)
SEED = 20240617
MARGIN = 64


def plain(name):
    return name[1:] if name.startswith("\\") else name


# ----------------------------------------------------------------------------
# Netlist and chain list
# ----------------------------------------------------------------------------
def read_netlist(path, top):
    text = Path(path).read_text()
    start = re.search(rf"^module\s+{top}\b", text, re.M)
    if not start:
        sys.exit(f"scan shift: module {top} not found in {path}")
    end = text.find("endmodule", start.start())
    body = text[start.start():end]
    ports = {}
    for direction, msb, lsb, name in PORT.findall(body):
        width = int(msb) - int(lsb) + 1 if msb else 0
        ports[plain(name)] = (direction, width)
    instances = {}
    for match in INSTANCE.finditer(body):
        master = match.group(1)
        if master in ("input", "output", "inout", "wire", "assign", "module"):
            continue
        instances[plain(match.group(2))] = master
    defined = set(re.findall(r"^module\s+(\w+)", text, re.M))
    return ports, instances, defined


def read_chains(path):
    chains = {}
    problems = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 3 or not fields[0].isdigit() or not fields[1].isdigit():
            problems.append(f"line {number} is not 'chain position instance': {line}")
            continue
        chains.setdefault(int(fields[0]), []).append((int(fields[1]), fields[2]))
    return chains, problems


def check_consistency(ports, instances, chains, problems):
    count = ports.get("scan_in", ("", 0))[1]
    if count == 0 or ports.get("scan_out", ("", 0))[1] != count:
        problems.append("ports scan_in and scan_out are missing or differ in width")
    for name in ("clk", "pclk", "rst_n", "presetn", "scan_en", "test_mode"):
        if name not in ports:
            problems.append(f"port {name} is missing")

    listed = {}
    for chain in range(count):
        if chain not in chains:
            problems.append(f"chain {chain} is missing from the chain list")
    for chain, entries in sorted(chains.items()):
        if chain >= count:
            problems.append(f"chain {chain} has no scan_in/scan_out port")
        positions = sorted(position for position, _ in entries)
        if positions != list(range(len(entries))):
            problems.append(f"chain {chain}: positions are not 0..{len(entries) - 1}")
        for position, name in entries:
            if name in listed:
                problems.append(f"{name} is listed twice (chains {listed[name]} and {chain})")
            listed[name] = chain
            master = instances.get(name)
            if master is None:
                problems.append(f"chain {chain} position {position}: {name} is not in the netlist")
            elif not SCAN_MASTER.match(master):
                problems.append(f"chain {chain} position {position}: {name} is a {master}")

    scan_flops = [name for name, master in instances.items() if SCAN_MASTER.match(master)]
    unlisted = [name for name in scan_flops if name not in listed]
    if len(scan_flops) != len(listed):
        problems.append(f"netlist has {len(scan_flops)} scan flops, chain list has {len(listed)}")
    for name in unlisted[:10]:
        problems.append(f"scan flop {name} is in no chain")
    return count, len(scan_flops)


# ----------------------------------------------------------------------------
# Testbench
# ----------------------------------------------------------------------------
TESTBENCH = """\
// ============================================================================
// scan_shift_tb.sv : scan shift of every chain at once
// ============================================================================

module scan_shift_tb;

  localparam int CHAINS = {chains};
  localparam int CYCLES = {cycles};

  logic              clk       = 1'b0;
  logic              pclk      = 1'b0;
  logic              rst_n     = 1'b0;
  logic              presetn   = 1'b0;
  logic              scan_en   = 1'b1;
  logic              test_mode = 1'b1;
  logic [CHAINS-1:0] scan_in   = '0;
  wire  [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] stimulus [0:CYCLES-1];
  integer            log;

  athabasca dut (
{connections}
  );

  // Shift clocks, 10 ns on both ports and in phase
  always #5 clk = ~clk;
  always #5 pclk = ~pclk;

  // Inputs change and outputs are sampled on the falling edge
  initial begin
    $readmemb("{stimulus}", stimulus);
    log = $fopen("{log}", "w");

    repeat (2) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    presetn = 1'b1;

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      scan_in = stimulus[cycle];
      @(posedge clk);
      @(negedge clk);
      $fdisplay(log, "%b", scan_out);
    end

    $fclose(log);
    $finish;
  end

endmodule
"""


def write_testbench(ports, count, lengths, build):
    cycles = max(lengths.values()) + MARGIN
    driven = {"clk", "pclk", "rst_n", "presetn", "scan_en", "test_mode", "scan_in", "scan_out"}
    connections = []
    for name, (direction, width) in ports.items():
        if name in driven:
            connections.append(f"    .{name:<22}({name})")
        elif direction == "input":
            connections.append(f"    .{name:<22}('0)")
    text = TESTBENCH.format(chains=count, cycles=cycles, connections=",\n".join(connections),
                            stimulus=build / "stimulus.mem", log=build / "scan_out.log")
    (build / "scan_shift_tb.sv").write_text(text)

    generator = random.Random(SEED)
    words = [generator.getrandbits(count) for _ in range(cycles)]
    (build / "stimulus.mem").write_text("".join(f"{word:0{count}b}\n" for word in words))
    return cycles


def write_stubs(instances, defined, models, build):
    known = defined | set(models)
    needed = sorted(set(instances.values()) - known)
    lines = ["// Physical-only cells and clock gate drive variants", ""]
    missing = []
    for master in needed:
        if PHYSICAL_MASTER.match(master):
            lines += [f"module {master};", "endmodule", ""]
        elif CLOCK_GATE_MASTER.match(master):
            lines += [f"module {master} (input CLK, input ENA, input SE, output GCLK);",
                      "  ICGx1_ASAP7_75t_R u_cell (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));",
                      "endmodule", ""]
        else:
            missing.append(master)
    (build / "stubs.v").write_text("\n".join(lines))
    return missing


def module_names(paths):
    names = set()
    for path in paths:
        names.update(re.findall(r"^\s*module\s+(\w+)", Path(path).read_text(), re.M))
    return names


def generate(arguments):
    build = Path(arguments.build).resolve()
    build.mkdir(parents=True, exist_ok=True)
    ports, instances, defined = read_netlist(arguments.netlist, arguments.top)
    chains, problems = read_chains(arguments.chains)
    count, scan_flops = check_consistency(ports, instances, chains, problems)

    missing = write_stubs(instances, defined, module_names(arguments.models), build)
    for master in missing:
        problems.append(f"no model for cell {master}")

    print(f"scan shift: netlist {arguments.netlist}: {len(instances)} instances, {scan_flops} scan flops")
    print(f"scan shift: chain list {arguments.chains}: {len(chains)} chains, "
          f"{sum(len(entries) for entries in chains.values())} flops")
    if problems:
        for problem in problems[:40]:
            print(f"scan shift: FAIL {problem}")
        if len(problems) > 40:
            print(f"scan shift: ... {len(problems) - 40} more")
        return 1

    lengths = {chain: len(entries) for chain, entries in chains.items()}
    cycles = write_testbench(ports, count, lengths, build)
    (build / "chains.json").write_text(json.dumps({"lengths": lengths, "cycles": cycles}))
    print(f"scan shift: testbench shifts {cycles} cycles")
    return 0


# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
def measure(stream_in, stream_out, cycles):
    """Shift count d with out[s] = in[s - d + 1] ^ (d odd), over at least MARGIN samples."""
    for delay in range(1, cycles - MARGIN + 2):
        inverted = delay % 2
        if all(stream_out[s] == stream_in[s - delay + 1] ^ inverted for s in range(delay - 1, cycles)):
            return delay
    return None


def check(arguments):
    build = Path(arguments.build)
    setup = json.loads((build / "chains.json").read_text())
    lengths = {int(chain): length for chain, length in setup["lengths"].items()}
    cycles = setup["cycles"]
    count = len(lengths)
    stimulus = (build / "stimulus.mem").read_text().split()
    samples = (build / "scan_out.log").read_text().split()
    if len(stimulus) != cycles or len(samples) != cycles:
        print(f"scan shift: FAIL {len(samples)} samples of {cycles} cycles")
        print(f"scan shift: {count} chains, {sum(lengths.values())} flops, {count} failures")
        return 1

    failures = 0
    print(f"{'chain':>5}  {'listed':>6}  {'measured':>8}  {'unknown':>7}  {'errors':>6}  result")
    for chain in range(count):
        column = count - 1 - chain
        stream_in = [int(word[column]) for word in stimulus]
        raw_out = [word[column] for word in samples]
        length = lengths[chain]
        full = raw_out[length - 1:]
        unknown = sum(1 for value in full if value not in "01")
        stream_out = [int(value) if value in "01" else -1 for value in raw_out]
        errors = sum(1 for s in range(length - 1, cycles)
                     if stream_out[s] != stream_in[s - length + 1] ^ (length % 2))
        measured = measure(stream_in, stream_out, cycles)
        passed = errors == 0 and unknown == 0 and measured == length
        failures += 0 if passed else 1
        shown = measured if measured is not None else "none"
        print(f"{chain:>5}  {length:>6}  {shown:>8}  {unknown:>7}  {errors:>6}  {'pass' if passed else 'FAIL'}")

    print(f"scan shift: {count} chains, {sum(lengths.values())} flops, {failures} failures")
    return 1 if failures else 0


# ----------------------------------------------------------------------------
# Broken netlist
# ----------------------------------------------------------------------------
def swap_scan_inputs(arguments):
    """Swap the SI nets of two flops of one chain, a quarter and a half along it."""
    chains, problems = read_chains(arguments.chains)
    if problems or arguments.chain not in chains:
        sys.exit(f"scan shift: chain {arguments.chain} is not in {arguments.chains}")
    entries = dict(chains[arguments.chain])
    length = len(entries)
    first = entries[length // 4]
    second = entries[length // 2]
    text = Path(arguments.netlist).read_text()

    spans = []
    for name in (first, second):
        escaped = re.escape("\\" + name) + r"\s" if not re.fullmatch(r"\w+", name) else re.escape(name) + r"\s"
        statement = re.search(r"^\s*\w+\s+" + escaped + r"[^;]*;", text, re.M)
        if not statement:
            sys.exit(f"scan shift: {name} is not in {arguments.netlist}")
        pin = re.compile(r"\.SI\((.*?)\)(?=[,)\s])", re.S).search(text, statement.start(), statement.end())
        if not pin:
            sys.exit(f"scan shift: {name} has no SI connection")
        spans.append((pin.start(1), pin.end(1), pin.group(1)))

    (low, high) = sorted(spans)
    text = text[:low[0]] + high[2] + text[low[1]:high[0]] + low[2] + text[high[1]:]
    Path(arguments.output).write_text(text)
    print(f"scan shift: chain {arguments.chain}: SI of positions {length // 4} and {length // 2} swapped "
          f"({first}, {second}), expected length {length - (length // 2 - length // 4)}")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("generate")
    command.add_argument("--netlist", required=True)
    command.add_argument("--chains", required=True)
    command.add_argument("--build", required=True)
    command.add_argument("--top", default="athabasca")
    command.add_argument("--models", nargs="+", default=[])
    command = commands.add_parser("check")
    command.add_argument("--build", required=True)
    command = commands.add_parser("break")
    command.add_argument("--netlist", required=True)
    command.add_argument("--chains", required=True)
    command.add_argument("--chain", type=int, default=7)
    command.add_argument("--output", required=True)
    arguments = parser.parse_args()
    action = {"generate": generate, "check": check, "break": swap_scan_inputs}[arguments.command]
    return action(arguments)


if __name__ == "__main__":
    sys.exit(main())
