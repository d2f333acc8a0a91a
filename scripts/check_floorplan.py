# ============================================================================
# check_floorplan.py : floorplan and scan targets on the placed design
# ============================================================================

import argparse
import re
import sys

import odb

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
UTILIZATION           = 0.47
UTILIZATION_TOLERANCE = 0.005
ASPECT_RATIO          = 1.25
ASPECT_TOLERANCE      = 0.01
MIN_HALO_UM           = 2.0
MIN_CHANNEL_UM        = 14.0
BANK_CHANNEL_UM       = 20.0
SIGNAL_LAYERS         = ("M1", "M7")
SIDE_LAYERS           = {"west": {"M4", "M6"}, "east": {"M4", "M6"},
                         "south": {"M5", "M7"}, "north": {"M5", "M7"}}

# Port groups: name pattern, edge, third of the edge (None for the whole edge)
PORT_GROUPS = [
    (r"task[0-3]_.*", "west", None),
    (r"launch[0-3]_.*", "east", None),
    (r"l2_(aw|w|b).*", "south", 0),
    (r"l2_(ar|r).*", "south", 2),
    (r"tex_in\[\d+\]", "south", 1),
    (r"clk|rst_n", "south", 1),
    (r"tex_out\[\d+\]", "north", 1),
    (r"apb_.*|pclk|presetn", "north", 0),
    (r"scan_.*|test_mode", "north", 2),
]

SCAN_CHAINS           = 24
CORE_CHAINS           = 23


class Checker:
    def __init__(self):
        self.failures = 0

    def check(self, condition, message):
        if condition:
            print(f"pass  {message}")
        else:
            print(f"FAIL  {message}")
            self.failures += 1
        return condition


def load(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database, database.getChip().getBlock()


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def macros(block):
    return [inst for inst in block.getInsts() if inst.getMaster().isBlock()]


def clean_name(inst):
    return inst.getName().replace("\\", "")


def box_of(block, inst):
    box = inst.getBBox()
    return tuple(microns(block, value) for value in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))


def core_of(block):
    core = block.getCoreArea()
    return tuple(microns(block, value) for value in (core.xMin(), core.yMin(), core.xMax(), core.yMax()))


# ----------------------------------------------------------------------------
# Outline and utilization at the start
# ----------------------------------------------------------------------------
def check_outline(checker, block):
    x0, y0, x1, y1 = core_of(block)
    width = x1 - x0
    height = y1 - y0
    ratio = width / height
    checker.check(abs(ratio - ASPECT_RATIO) <= ASPECT_TOLERANCE * ASPECT_RATIO,
                  f"core {width:.2f} x {height:.2f} um, aspect ratio {ratio:.3f} (target {ASPECT_RATIO})")

    die = block.getDieArea()
    checker.check(block.getDieAreaPolygon().isRect(),
                  f"die is a rectangle {microns(block, die.dx()):.2f} x {microns(block, die.dy()):.2f} um")

    cells = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() in ("CORE_WELLTAP", "ENDCAP"):
            continue
        cells += microns(block, master.getWidth()) * microns(block, master.getHeight())
    utilization = cells / (width * height)
    checker.check(abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE,
                  f"starting utilization {100 * utilization:.2f}% of the core (target {100 * UTILIZATION:.0f}%)")


# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------
def check_keepouts(checker, block):
    core = core_of(block)
    boxes = {clean_name(inst): box_of(block, inst) for inst in macros(block)}

    thin_halos = []
    for inst in macros(block):
        halo = inst.getHalo()
        widths = [microns(block, value) for value in (halo.xMin(), halo.yMin(), halo.xMax(), halo.yMax())] \
            if halo else [0.0]
        if min(widths) < MIN_HALO_UM:
            thin_halos.append(clean_name(inst))
    checker.check(not thin_halos, f"every macro has a halo of at least {MIN_HALO_UM} um "
                  f"({', '.join(thin_halos[:3]) or 'none missing'})")

    # Gaps between macros, and between a macro and the core edge
    edges = {"west edge": (core[0] - MIN_CHANNEL_UM, core[1], core[0], core[3]),
             "east edge": (core[2], core[1], core[2] + MIN_CHANNEL_UM, core[3]),
             "south edge": (core[0], core[1] - MIN_CHANNEL_UM, core[2], core[1]),
             "north edge": (core[0], core[3], core[2], core[3] + MIN_CHANNEL_UM)}
    obstacles = {**boxes, **edges}
    narrow = []
    for first, (ax0, ay0, ax1, ay1) in obstacles.items():
        for second, (bx0, by0, bx1, by1) in obstacles.items():
            overlap_x = min(ax1, bx1) - max(ax0, bx0)
            overlap_y = min(ay1, by1) - max(ay0, by0)
            gap = None
            if overlap_y > 0 and 0 < bx0 - ax1:
                gap = bx0 - ax1
            elif overlap_x > 0 and 0 < by0 - ay1:
                gap = by0 - ay1
            if gap is None or gap >= MIN_CHANNEL_UM:
                continue
            if gap > 2 * MIN_HALO_UM:
                narrow.append(f"{first} to {second} {gap:.2f} um")
    checker.check(not narrow, f"every gap is either inside the halos or at least {MIN_CHANNEL_UM} um "
                  f"({'; '.join(narrow[:3]) or 'none narrower'})")

    # Rows: none under a macro or its halo, none shorter than a channel
    short_rows = 0
    covered_rows = 0
    halo_boxes = []
    for inst in macros(block):
        x0, y0, x1, y1 = box_of(block, inst)
        halo = inst.getHalo()
        halo_boxes.append((x0 - microns(block, halo.xMin()), y0 - microns(block, halo.yMin()),
                           x1 + microns(block, halo.xMax()), y1 + microns(block, halo.yMax())))
    for row in block.getRows():
        box = row.getBBox()
        rx0, ry0, rx1, ry1 = (microns(block, value) for value in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))
        if rx1 - rx0 < MIN_CHANNEL_UM:
            short_rows += 1
        for hx0, hy0, hx1, hy1 in halo_boxes:
            if rx0 < hx1 - 1e-3 and hx0 < rx1 - 1e-3 and ry0 < hy1 - 1e-3 and hy0 < ry1 - 1e-3:
                covered_rows += 1
    checker.check(short_rows == 0, f"no row shorter than {MIN_CHANNEL_UM} um ({short_rows} found)")
    checker.check(covered_rows == 0, f"no row under a macro or its halo ({covered_rows} found)")

    # Standard cells clear of the macros and their halos, once legalized
    row_origins = {row.getOrigin()[1] for row in block.getRows()}
    cells = [inst for inst in block.getInsts() if not inst.getMaster().isBlock() and inst.isPlaced()]
    if not all(inst.getLocation()[1] in row_origins for inst in cells):
        print("note  cells are not on rows yet, so halo intrusion is judged on the detailed placement")
        return
    intruders = []
    for inst in cells:
        x0, y0, x1, y1 = box_of(block, inst)
        for hx0, hy0, hx1, hy1 in halo_boxes:
            if x0 < hx1 - 1e-3 and hx0 < x1 - 1e-3 and y0 < hy1 - 1e-3 and hy0 < y1 - 1e-3:
                intruders.append(clean_name(inst))
                break
    checker.check(not intruders, f"no standard cell inside a macro halo ({', '.join(intruders[:3]) or 'none'})")


# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
def check_pins(checker, block):
    die = block.getDieArea()
    core = block.getCoreArea()
    third = core.dx() / 3
    misplaced = []
    unmatched = []
    counted = 0
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        group = next((entry for entry in PORT_GROUPS if re.fullmatch(entry[0], name)), None)
        if group is None:
            unmatched.append(name)
            continue
        pattern, side, part = group
        for pin in bterm.getBPins():
            counted += 1
            box = pin.getBBox()
            layer = pin.getBoxes()[0].getTechLayer().getName()
            distances = {"west": box.xMin() - die.xMin(), "east": die.xMax() - box.xMax(),
                         "south": box.yMin() - die.yMin(), "north": die.yMax() - box.yMax()}
            edge = min(distances, key=distances.get)
            along = (box.xMin() + box.xMax()) / 2 if side in ("south", "north") else None
            wrong_part = part is not None and not (core.xMin() + part * third - 1
                                                   <= along <= core.xMin() + (part + 1) * third + 1)
            if edge != side or layer not in SIDE_LAYERS[side] or wrong_part:
                misplaced.append(f"{name} on {edge} {layer}")
    checker.check(not unmatched, f"every signal port belongs to a port group ({', '.join(unmatched[:3]) or 'all'})")
    checker.check(counted > 0 and not misplaced,
                  f"{counted} pins on their group's edge, third and layers ({'; '.join(misplaced[:3]) or 'none off'})")


# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
def pin_edge(inst):
    # Every kit SRAM here has its pins on the west edge of its own frame
    return {"R0": "west", "MX": "west", "MY": "east", "R180": "east"}.get(inst.getOrient(), "rotated")


def check_macro_pins(checker, block):
    # Each signal pin of a macro on a routing layer must have a track through its centre
    tech = block.getDataBase().getTech()
    tracks = {}
    for inst in macros(block):
        off_track = []
        for iterm in inst.getITerms():
            if iterm.getSigType() in ("POWER", "GROUND"):
                continue
            for mpin in iterm.getMTerm().getMPins():
                for box in mpin.getGeometry():
                    layer = box.getTechLayer()
                    if layer is None or layer.getType() != "ROUTING":
                        continue
                    if layer.getName() not in tracks:
                        grid = block.findTrackGrid(layer)
                        horizontal = layer.getDirection() == "HORIZONTAL"
                        tracks[layer.getName()] = (horizontal,
                                                   set(grid.getGridY() if horizontal else grid.getGridX()))
                    horizontal, lines = tracks[layer.getName()]
                    # Macros stand in R0, MY, MX or R180 only
                    outline = inst.getBBox()
                    orient = inst.getOrient()
                    if horizontal:
                        offset = (box.yMin() + box.yMax()) // 2
                        centre = outline.yMin() + offset if orient in ("R0", "MY") else outline.yMax() - offset
                    else:
                        offset = (box.xMin() + box.xMax()) // 2
                        centre = outline.xMin() + offset if orient in ("R0", "MX") else outline.xMax() - offset
                    if centre not in lines:
                        off_track.append(iterm.getMTerm().getName())
        checker.check(not off_track, f"macro {clean_name(inst)}: {len(off_track)} pins off their layer's tracks"
                      + (f" ({', '.join(off_track[:3])} ...)" if off_track else ""))


def check_macros(checker, block):
    core = core_of(block)
    center_x = (core[0] + core[2]) / 2
    center_y = (core[1] + core[3]) / 2
    boxes = {inst: box_of(block, inst) for inst in macros(block)}

    banks = {}
    named = {}
    for inst in boxes:
        name = clean_name(inst)
        found = re.fullmatch(r"u_store[./]g_bank\[(\d+)\][./]g_sram\[(\d+)\][./]u_sram[./]u_macro", name)
        if found:
            banks.setdefault(int(found.group(1)), {})[int(found.group(2))] = inst
            continue
        found = re.fullmatch(r"u_(spill|expand)[./]u_(wcb_even|wcb_odd|stage_even|stage_odd|record_lo|record_hi)"
                             r"[./]u_macro", name)
        checker.check(found is not None, f"macro {name} is one of the planned macros")
        if found:
            named[found.group(2)] = inst

    groups = sorted(banks)
    checker.check(len(groups) in (3, 4) and all(sorted(banks[group]) == [0, 1, 2, 3] for group in groups),
                  f"{len(groups)} bank groups of four slices")

    # Columns: one per group, west to east, even groups facing east
    columns = []
    for group in groups:
        lefts = {round(boxes[inst][0], 3) for inst in banks[group].values()}
        orients = {inst.getOrient() for inst in banks[group].values()}
        expected = "MY" if group % 2 == 0 else "R0"
        checker.check(len(lefts) == 1 and orients == {expected},
                      f"bank group {group} is one column in {expected} ({', '.join(sorted(orients))})")
        columns.append((group, min(boxes[inst][0] for inst in banks[group].values()),
                        max(boxes[inst][2] for inst in banks[group].values())))
    checker.check([group for group, left, right in sorted(columns, key=lambda column: column[1])] == groups,
                  "bank groups stand in order from west to east")
    for (group, left, right), (next_group, next_left, next_right) in zip(columns, columns[1:]):
        gap = next_left - right
        if group % 2 == 0:
            checker.check(abs(gap - BANK_CHANNEL_UM) < 0.1,
                          f"channel between bank groups {group} and {next_group} is {gap:.2f} um")
        else:
            checker.check(gap < MIN_HALO_UM,
                          f"bank groups {group} and {next_group} stand back to back ({gap:.2f} um)")
    if len(columns) == 4:
        middle = (columns[1][2] + columns[2][1]) / 2
        checker.check(abs(middle - center_x) < 1.0, f"central bank pair meets at x {middle:.2f} um "
                      f"(core centre {center_x:.2f})")

    # Line buffers and records
    expectations = {"wcb_even": ("MY", "south-west"), "wcb_odd": ("MY", "south-west"),
                    "stage_even": ("R0", "south-east"), "stage_odd": ("R0", "south-east"),
                    "record_lo": ("R0", "north-east"), "record_hi": ("R0", "north-east")}
    east_of_banks = max(right for group, left, right in columns) if columns else center_x
    for key, (orient, corner) in expectations.items():
        inst = named.get(key)
        if not checker.check(inst is not None, f"{key} macro exists"):
            continue
        x0, y0, x1, y1 = boxes[inst]
        if corner == "south-west":
            where = x1 < center_x and y0 < center_y and x0 > core[0]
        elif corner == "south-east":
            where = x0 > east_of_banks and y0 < center_y
        else:
            where = x0 > east_of_banks and y0 >= center_y
        checker.check(inst.getOrient() == orient and where,
                      f"{key} in the {corner} in {orient} ({inst.getOrient()} at {x0:.1f}, {y0:.1f})")

    # Pins face a channel at least as wide as the minimum
    blocked_pins = []
    for inst, (x0, y0, x1, y1) in boxes.items():
        side = pin_edge(inst)
        if side == "rotated":
            blocked_pins.append(f"{clean_name(inst)} rotated to {inst.getOrient()}")
            continue
        free = (x0 - core[0]) if side == "west" else (core[2] - x1)
        for other, (ox0, oy0, ox1, oy1) in boxes.items():
            if other is inst or min(y1, oy1) - max(y0, oy0) <= 0:
                continue
            if side == "west" and ox1 <= x0:
                free = min(free, x0 - ox1)
            if side == "east" and ox0 >= x1:
                free = min(free, ox0 - x1)
        if free < MIN_CHANNEL_UM:
            blocked_pins.append(f"{clean_name(inst)} faces {free:.2f} um on its {side} side")
    checker.check(not blocked_pins, f"every macro's pin edge faces at least {MIN_CHANNEL_UM} um "
                  f"({'; '.join(blocked_pins[:3]) or 'all do'})")

    # Clear of each other
    overlaps = [f"{clean_name(first)} and {clean_name(second)}"
                for first, (ax0, ay0, ax1, ay1) in boxes.items()
                for second, (bx0, by0, bx1, by1) in boxes.items()
                if first.getId() < second.getId() and ax0 < bx1 and bx0 < ax1 and ay0 < by1 and by0 < ay1]
    checker.check(not overlaps, f"no two macros overlap ({'; '.join(overlaps[:3]) or 'none'})")

    # On the row grid, inside the core
    site = block.getRows()[0].getSite()
    origin = block.getCoreArea()
    off_grid = [clean_name(inst) for inst in boxes
                if (inst.getLocation()[0] - origin.xMin()) % site.getWidth()
                or (inst.getLocation()[1] - origin.yMin()) % site.getHeight()]
    checker.check(not off_grid, f"macros on the placement grid ({', '.join(off_grid[:3]) or 'all'})")
    outside = [clean_name(inst) for inst, (x0, y0, x1, y1) in boxes.items()
               if x0 < core[0] or y0 < core[1] or x1 > core[2] or y1 > core[3]]
    checker.check(not outside, f"macros inside the core ({', '.join(outside[:3]) or 'all'})")


# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------
def check_layers(checker, database, block):
    tech = database.getTech()
    lowest = tech.findLayer(SIGNAL_LAYERS[0]).getRoutingLevel()
    highest = tech.findLayer(SIGNAL_LAYERS[1]).getRoutingLevel()
    checker.check(lowest <= block.getMinRoutingLayer() and block.getMaxRoutingLayer() <= highest,
                  f"signal routing levels {block.getMinRoutingLayer()} to {block.getMaxRoutingLayer()} "
                  f"within {SIGNAL_LAYERS[0]} to {SIGNAL_LAYERS[1]}")
    checker.check(lowest <= block.getMinLayerForClock() and block.getMaxLayerForClock() <= highest,
                  f"clock routing levels {block.getMinLayerForClock()} to {block.getMaxLayerForClock()}")

    high_wires = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for pin in bterm.getBPins():
            for box in pin.getBoxes():
                level = box.getTechLayer().getRoutingLevel()
                if level > highest or level < lowest:
                    high_wires.append(bterm.getName())
    checker.check(not high_wires, f"signal pins on {SIGNAL_LAYERS[0]} to {SIGNAL_LAYERS[1]} "
                  f"({', '.join(high_wires[:3]) or 'all'})")

    supply_pins = {bterm.getName(): {box.getTechLayer().getName() for pin in bterm.getBPins()
                                     for box in pin.getBoxes()}
                   for bterm in block.getBTerms() if bterm.getSigType() in ("POWER", "GROUND")}
    checker.check(set(supply_pins) >= {"VDD", "VSS"} and all(layers == {"M9"} for layers in supply_pins.values()),
                  f"supply pins on M9 only ({supply_pins and {k: sorted(v) for k, v in supply_pins.items()}})")


# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
def driver_port(net, visited=None):
    # Follow buffers, inverters and clock gates back to the port that drives a net
    visited = visited or set()
    if net is None or net.getId() in visited:
        return None
    visited.add(net.getId())
    for bterm in net.getBTerms():
        if bterm.getIoType() == "INPUT":
            return bterm.getName()
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            inst = iterm.getInst()
            for other in inst.getITerms():
                if other.isInputSignal() and other.getNet() is not None and \
                        other.getMTerm().getName() in ("A", "CLK"):
                    return driver_port(other.getNet(), visited)
    return None


def next_stage(net):
    # Follow buffers and inverters to the scan input or output port that a net reaches
    frontier = [net]
    seen = set()
    while frontier:
        current = frontier.pop()
        if current is None or current.getId() in seen:
            continue
        seen.add(current.getId())
        # A chain flop can also drive a functional output through a buffer
        for bterm in current.getBTerms():
            if bterm.getIoType() == "OUTPUT" and bterm.getName().startswith("scan_out"):
                return bterm
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster().getName()
            if master.startswith("SDF") and iterm.getMTerm().getName() == "SI":
                return inst
            if re.match(r"(BUF|INV|HB)", master):
                for other in inst.getITerms():
                    if other.isOutputSignal():
                        frontier.append(other.getNet())
    return None


def check_chains(checker, block):
    scan_flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDF")]
    if not scan_flops:
        checker.check(False, "scan chains: the design has no scan flops yet, so no chain can be checked")
        return

    chained = set()
    for chain in range(SCAN_CHAINS):
        start = block.findBTerm(f"scan_in[{chain}]")
        end = block.findBTerm(f"scan_out[{chain}]")
        if not checker.check(start is not None and end is not None, f"chain {chain} has both ports"):
            continue
        stage = next_stage(start.getNet())
        length = 0
        domains = set()
        while isinstance(stage, odb.dbInst) and stage.getName() not in chained:
            chained.add(stage.getName())
            length += 1
            domains.add(driver_port(stage.findITerm("CLK").getNet()))
            stage = next_stage(stage.findITerm("QN").getNet())
        reached = isinstance(stage, odb.dbBTerm) and stage.getName() == end.getName()
        expected = "clk" if chain < CORE_CHAINS else "pclk"
        checker.check(reached and length > 0 and domains == {expected},
                      f"chain {chain}: {length} flops clocked by {sorted(str(domain) for domain in domains)}"
                      f" (expected {expected}), {'ends' if reached else 'does not end'} at {end.getName()}")
    unchained = [inst.getName() for inst in scan_flops if inst.getName() not in chained]
    checker.check(not unchained, f"every scan flop is on a chain ({len(unchained)} left over)")


def main():
    parser = argparse.ArgumentParser(
        description="floorplan and scan targets; run with openroad -python -exit")
    parser.add_argument("--floorplan", required=True, help="database after the power grid")
    parser.add_argument("--placed", required=True, help="database after placement")
    parser.add_argument("--chains", action="store_true", help="also trace the scan chains")
    arguments = parser.parse_args()

    checker = Checker()
    database, block = load(arguments.floorplan)
    print(f"== {arguments.floorplan}")
    check_outline(checker, block)

    database, block = load(arguments.placed)
    print(f"== {arguments.placed}")
    check_keepouts(checker, block)
    check_pins(checker, block)
    check_macros(checker, block)
    check_macro_pins(checker, block)
    check_layers(checker, database, block)
    if arguments.chains:
        check_chains(checker, block)

    print(f"{checker.failures} failures")
    sys.exit(1 if checker.failures else 0)


main()
