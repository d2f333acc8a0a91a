#!/usr/bin/env python3
# ============================================================================
# check_views.py : consistency of one revision's hand-off views
# ============================================================================
# Usage: check_views.py VIEWS_DIR DEF [DESIGN]
#
# Reads the views that make writes into VIEWS_DIR (DESIGN.lef, DESIGN.v,
# DESIGN_{SS,TT,FF}.lib, DESIGN_{SS,TT,FF}.spef, DESIGN_{func,shift}.sdc,
# DESIGN.gds) and the final DEF of the same database, and fails unless:
#   - every file is there and not empty;
#   - the LEF macro's size equals the DEF's die area;
#   - each Liberty file is the model of its own corner: library name
#     DESIGN_CORNER and the nominal voltage and temperature of that corner
#     of the kit (SS 0.63 V 100 C, TT 0.70 V 25 C, FF 0.77 V 0 C);
#   - the three models have the same pins, and every port of the netlist's
#     top module is a pin or bus of the models;
#   - every output pin that has a clock-to-output arc has it at all three
#     corners, and its delay at the smallest load rises from FF to TT to SS
#     (a fast view written with the slow corner's delays fails here).
# Prints one line per finding and a summary; exits 1 on any finding.

import os
import re
import sys

CORNERS = {"SS": (0.63, 100.0), "TT": (0.70, 25.0), "FF": (0.77, 0.0)}


def fail_now(message):
    print(f"check_views: {message}")
    sys.exit(1)


def read(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        return None
    with open(path, errors="replace") as handle:
        return handle.read()


def parse_liberty(text):
    """Library name, nominal voltage and temperature, pin and bus names, and
    for each output pin the smallest first-index cell_rise of its
    rising_edge arcs."""
    name = re.match(r"\s*library\s*\(\s*\"?([\w]+)\"?\s*\)", text)
    voltage = re.search(r"nom_voltage\s*:\s*([\d.]+)", text)
    temperature = re.search(r"nom_temperature\s*:\s*(-?[\d.]+)", text)
    if not (name and voltage and temperature):
        return None
    pins = set(re.findall(r"\b(?:pin|bus)\(\s*\"([^\"]+)\"\s*\)", text))
    clock_to_output = {}
    # Split on pin groups; each chunk runs to the next pin or bus group
    chunks = re.split(r"\n\s*(?=(?:pin|bus)\(\")", text)
    for chunk in chunks:
        head = re.match(r"pin\(\"([^\"]+)\"\)", chunk)
        if not head or "direction : output" not in chunk:
            continue
        delays = []
        for arc in re.finditer(r"timing_type\s*:\s*rising_edge;\s*cell_rise\([^)]*\)\s*\{\s*"
                               r"index_1\([^)]*\);\s*values\(\"([-\d.]+)", chunk):
            delays.append(float(arc.group(1)))
        if delays:
            clock_to_output[head.group(1)] = min(delays)
    return name.group(1), float(voltage.group(1)), float(temperature.group(1)), pins, clock_to_output


def top_ports(verilog, design):
    match = re.search(r"\bmodule\s+" + re.escape(design) + r"\s*\((.*?)\);", verilog, re.S)
    if not match:
        return None
    return {port.strip().lstrip("\\").split("[")[0]
            for port in match.group(1).split(",") if port.strip()}


def main(argv):
    if len(argv) not in (2, 3):
        fail_now("usage: check_views.py VIEWS_DIR DEF [DESIGN]")
    views, def_path = argv[0], argv[1]
    design = argv[2] if len(argv) == 3 else "athabasca"
    findings = []

    names = [f"{design}.lef", f"{design}.v", f"{design}.gds",
             f"{design}_func.sdc", f"{design}_shift.sdc"]
    names += [f"{design}_{corner}.{ext}" for corner in CORNERS for ext in ("lib", "spef")]
    for name in names:
        path = os.path.join(views, name)
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            findings.append(f"missing or empty: {path}")
    if findings:
        for line in findings:
            print(line)
        fail_now(f"{len(findings)} view files missing")

    # Outline
    lef = read(os.path.join(views, f"{design}.lef"))
    size = re.search(r"MACRO\s+" + re.escape(design) + r"\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", lef, re.S)
    deftext = read(def_path)
    if deftext is None:
        fail_now(f"cannot read {def_path}")
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", deftext)
    die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", deftext)
    if not (size and units and die):
        fail_now("no SIZE in the LEF, or no UNITS or DIEAREA in the DEF")
    scale = float(units.group(1))
    width = (int(die.group(3)) - int(die.group(1))) / scale
    height = (int(die.group(4)) - int(die.group(2))) / scale
    lef_width, lef_height = float(size.group(1)), float(size.group(2))
    if abs(lef_width - width) > 0.001 or abs(lef_height - height) > 0.001:
        findings.append(f"LEF size {lef_width} x {lef_height} um, die {width} x {height} um")
    else:
        print(f"outline: LEF {lef_width} x {lef_height} um equals the die")

    # Models
    models = {}
    for corner, (volts, degrees) in CORNERS.items():
        text = read(os.path.join(views, f"{design}_{corner}.lib"))
        parsed = parse_liberty(text)
        if parsed is None:
            findings.append(f"{corner}: no library name, nom_voltage or nom_temperature")
            continue
        name, voltage, temperature, pins, clock_to_output = parsed
        if name != f"{design}_{corner}":
            findings.append(f"{corner}: library is named {name}")
        if abs(voltage - volts) > 1e-6 or abs(temperature - degrees) > 1e-6:
            findings.append(f"{corner}: nominal {voltage} V {temperature} C, not {volts} V {degrees} C")
        if not clock_to_output:
            findings.append(f"{corner}: no clock-to-output arc")
        models[corner] = (pins, clock_to_output)
        print(f"{corner}: {len(pins)} pins and buses, {len(clock_to_output)} outputs with a "
              f"clock-to-output arc, {min(clock_to_output.values(), default=0):.1f} to "
              f"{max(clock_to_output.values(), default=0):.1f} ps at the smallest load")
    if len(models) == len(CORNERS):
        pins = {corner: model[0] for corner, model in models.items()}
        if not pins["SS"] == pins["TT"] == pins["FF"]:
            findings.append("the three models have different pins")
        ports = top_ports(read(os.path.join(views, f"{design}.v")), design)
        if not ports:
            findings.append(f"no module {design} in the netlist")
        else:
            absent = sorted(ports - pins["SS"])
            if absent:
                findings.append(f"{len(absent)} netlist ports not in the models: {', '.join(absent[:8])}")
            else:
                print(f"netlist: all {len(ports)} ports of {design} are in the models")
        arcs = {corner: model[1] for corner, model in models.items()}
        disordered = 0
        for pin in sorted(set(arcs["SS"]) | set(arcs["TT"]) | set(arcs["FF"])):
            if not all(pin in arcs[corner] for corner in CORNERS):
                findings.append(f"{pin}: clock-to-output arc missing at a corner")
                continue
            if not arcs["FF"][pin] < arcs["TT"][pin] < arcs["SS"][pin]:
                disordered += 1
                if disordered <= 8:
                    findings.append(f"{pin}: clock-to-output FF {arcs['FF'][pin]:.1f}, "
                                    f"TT {arcs['TT'][pin]:.1f}, SS {arcs['SS'][pin]:.1f} ps")
        if disordered:
            findings.append(f"{disordered} outputs without FF < TT < SS")
        else:
            print("clock-to-output: FF < TT < SS on every output")

    for line in findings:
        print(f"FINDING: {line}")
    print(f"check_views: {len(findings)} findings")
    return 1 if findings else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
