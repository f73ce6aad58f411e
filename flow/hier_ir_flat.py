#!/usr/bin/env python3
import argparse
import csv
import math
import re
import sys
import tomllib

VOLTAGE_HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
RAIL_KINDS = {"VDD": "power", "VSS": "ground"}
HEADER_KEEP = ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA")
HEADER_SKIP = ("ROW", "TRACKS", "GCELLGRID")
# Sections that a drop analysis of the supply nets does without
SECTION_SKIP = ("NONDEFAULTRULES", "PINS", "NETS", "BLOCKAGES", "PROPERTYDEFINITIONS", "REGIONS", "GROUPS")
COMPONENT = re.compile(r"^- (\S+) (\S+)((?: \+ SOURCE \S+)*) \+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+) ;$")
SUPPLY_NET = re.compile(r"^- (\S+)(?: \( [^()]* \))* \+ USE (POWER|GROUND)$")
WIRE = re.compile(r"^(\+ ROUTED|NEW) (\S+) (\d+) \+ SHAPE (\S+) (.*?)( ;)?$")
POINT = re.compile(r"\( (-?\d+|\*) (-?\d+|\*)( \d+)? \)")


class InputError(Exception):
    pass


# DEF READING
def statements(lines, path):
    """Statements of one DEF section, each joined into one line, up to the section's END."""
    text = []
    for number, line in lines:
        line = line.strip()
        if not line:
            continue
        if line.startswith("END "):
            if text:
                raise InputError(f"{path} line {number}: statement cut off by {line}")
            return
        text.append(line)
        if line.endswith(";"):
            yield number, " ".join(text)
            text = []
    raise InputError(f"{path}: a section has no END")


def read_def(path, handlers):
    """Passes each header line and each section's statements of a DEF to its handler."""
    with open(path) as handle:
        lines = enumerate(handle, start=1)
        for number, line in lines:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            keyword = words[0]
            if keyword == "END" and words[1:] == ["DESIGN"]:
                return
            if keyword in handlers:
                handlers[keyword](line.strip(), statements(lines, path))
            elif keyword in SECTION_SKIP:
                for _ in statements(lines, path):
                    pass
            elif keyword in HEADER_KEEP or keyword in HEADER_SKIP:
                handlers["header"](keyword, line.strip())
            else:
                raise InputError(f"{path} line {number}: cannot read '{line.strip()[:60]}'")
    raise InputError(f"{path}: no END DESIGN")


class Layout:
    """The supply nets, vias and components of one level's DEF."""

    def __init__(self, path):
        self.path = path
        self.header = []
        self.design = None
        self.units = None
        self.vias = []             # (name, definition after the name)
        self.components = []       # (name, master, source, status, x, y, orientation)
        self.nets = {}             # net: (use, [wires])
        read_def(path, {"header": self.keep_header, "VIAS": self.read_vias,
                        "COMPONENTS": self.read_components, "SPECIALNETS": self.read_nets})
        if self.design is None or self.units is None:
            raise InputError(f"{path}: no DESIGN or UNITS")

    def keep_header(self, keyword, line):
        if keyword == "DESIGN":
            self.design = line.split()[1]
        if keyword == "UNITS":
            self.units = int(line.split()[3])
        if keyword in HEADER_KEEP:
            self.header.append(line)

    def read_vias(self, line, body):
        for number, text in body:
            match = re.match(r"^- (\S+) (.*)$", text)
            if not match:
                raise InputError(f"{self.path} line {number}: cannot read via '{text[:60]}'")
            self.vias.append(match.groups())

    def read_components(self, line, body):
        for number, text in body:
            match = COMPONENT.match(text)
            if not match:
                raise InputError(f"{self.path} line {number}: cannot read component '{text[:80]}'")
            name, master, source, status, x, y, orientation = match.groups()
            self.components.append((name, master, source, status, int(x), int(y), orientation))

    def read_nets(self, line, body):
        for number, text in body:
            parts = re.split(r" (?=\+ ROUTED |NEW )", text)
            match = SUPPLY_NET.match(parts[0])
            if not match:
                raise InputError(f"{self.path} line {number}: cannot read special net '{parts[0][:60]}'")
            wires = []
            for part in parts[1:]:
                wire = WIRE.match(part)
                if not wire:
                    raise InputError(f"{self.path} near line {number}: cannot read wire '{part[:60]}'")
                wires.append(wire.group(2, 3, 4, 5))
            self.nets[match.group(1)] = (match.group(2), wires)


def shift_points(text, dx, dy):
    def moved(match):
        x, y, extension = match.groups()
        x = x if x == "*" else str(int(x) + dx)
        y = y if y == "*" else str(int(y) + dy)
        return f"( {x} {y}{extension or ''} )"
    return POINT.sub(moved, text)


def wire_via(route):
    """The via at the end of a wire's route, or None for a plain path."""
    words = route.split()
    return None if words[-1] == ")" else words[-1]


# LAYOUT
def merge_layout(args):
    if args.block_def is None:
        return top_layout(args)
    if args.placement is None:
        raise InputError("the flat layout needs the block instance's place (--placement)")
    placement = " ".join(line for line in open(args.placement) if not line.startswith("#")).split()
    if len(placement) != 7 or placement[0] != "PLACEMENT":
        raise InputError(f"{args.placement}: cannot read '{' '.join(placement)}'")
    _, instance, master, x, y, orientation, units = placement
    # Only R0 is merged: a turned or mirrored block would need every cell's orientation and each via's shapes
    # turned with it, and the floorplan places the block at R0, which its check holds.
    if orientation != "R0":
        raise InputError(f"{instance} is placed {orientation}; the merge takes R0 only")
    dx, dy = int(x), int(y)

    top = Layout(args.top_def)
    block = Layout(args.block_def)
    if block.design != master:
        raise InputError(f"{instance} is a {master}, but {args.block_def} holds {block.design}")
    if top.units != int(units) or block.units != top.units:
        raise InputError(f"database units differ: top {top.units}, block {block.units}, query {units}")
    for net in ("VDD", "VSS"):
        if net not in top.nets or net not in block.nets:
            raise InputError(f"no special net {net} in both layouts")

    block_via = {name: f"{instance}_{name}" for name, _ in block.vias}
    vias = top.vias + [(block_via[name], definition) for name, definition in block.vias]

    components = [item for item in top.components if item[0] != instance]
    if len(components) != len(top.components) - 1:
        raise InputError(f"{args.top_def}: no component {instance}")
    for name, cell, source, status, cx, cy, cell_orientation in block.components:
        components.append((f"{instance}/{name}", cell, source, status, cx + dx, cy + dy, cell_orientation))

    # The block's outline at the top, from the block's die
    die_line = next((line for line in block.header if line.startswith("DIEAREA")), "")
    die = [int(value) for value in re.findall(r"-?\d+", die_line)]
    if len(die) != 4:
        raise InputError(f"{args.block_def}: no rectangular DIEAREA")
    outline = (die[0] + dx, die[1] + dy, die[2] + dx, die[3] + dy)

    dropped = 0
    with open(args.def_out, "w") as out:
        out.write(f"# generated by flow/hier_ir_flat.py from {args.top_def} and {args.block_def}, "
                  f"{instance} flattened\n")
        for line in top.header:
            out.write(line + "\n")
        out.write(f"VIAS {len(vias)} ;\n")
        for name, definition in vias:
            out.write(f"    - {name} {definition}\n")
        out.write("END VIAS\n")
        out.write(f"COMPONENTS {len(components)} ;\n")
        for name, cell, source, status, cx, cy, cell_orientation in components:
            out.write(f"    - {name} {cell}{source} + {status} ( {cx} {cy} ) {cell_orientation} ;\n")
        out.write("END COMPONENTS\n")
        out.write(f"SPECIALNETS {len(top.nets)} ;\n")
        for net, (use, wires) in top.nets.items():
            lines = []
            for layer, width, shape, route in wires:
                if args.fault == "no_block_vias" and layer == "M6" and wire_via(route):
                    point = POINT.search(route)
                    px, py = int(point.group(1)), int(point.group(2))
                    if outline[0] < px < outline[2] and outline[1] < py < outline[3]:
                        dropped += 1
                        continue
                lines.append(f"{layer} {width} + SHAPE {shape} {route}")
            if net in block.nets:
                for layer, width, shape, route in block.nets[net][1]:
                    via = wire_via(route)
                    if via is not None:
                        route = route[:-len(via)] + block_via.get(via, via)
                    lines.append(f"{layer} {width} + SHAPE {shape} {shift_points(route, dx, dy)}")
            out.write(f"    - {net} ( * {net} ) + USE {use}\n")
            out.write("      + ROUTED " + "\n      NEW ".join(lines) + " ;\n")
        out.write("END SPECIALNETS\nEND DESIGN\n")

    if args.fault == "no_block_vias":
        if dropped == 0:
            raise InputError("no M6 via of the top over the block to drop")
        print(f"FAULT no_block_vias planted: {dropped} M6-M7 vias of the top over {instance} dropped")

    with open(args.cells, "w") as out:
        out.write(f"# generated by flow/hier_ir_flat.py: the cells of {args.def_out}, top or block\n")
        for item in components:
            out.write(f"{item[0].replace(chr(92), '')}\t{'block' if item[0].startswith(instance + '/') else 'top'}\n")
    top_wires = sum(len(wires) for _, wires in top.nets.values())
    block_wires = sum(len(wires) for _, wires in block.nets.values())
    print(f"FLAT {instance} ({master}) at {dx / top.units:.3f} {dy / top.units:.3f} um {orientation}")
    print(f"FLAT components: {len(top.components) - 1} of the top, {len(block.components)} of the block")
    print(f"FLAT supply wires and vias: {top_wires - dropped} of the top, {block_wires} of the block")

    write_sources(args)


def write_sources(args):
    """A square pin box of the net around each bump point, which the analysis takes as its sources."""
    bumps = tomllib.load(open(args.bumps, "rb"))["power"]
    half = args.source_um / 2
    for net in ("VDD", "VSS"):
        points = bumps.get(f"sources.{net}") or bumps.get("sources", {}).get(net)
        if not points:
            raise InputError(f"{args.bumps}: no sources.{net}")
        with open(f"{args.sources_prefix}{net}.pins", "w") as out:
            out.write(f"# generated by flow/hier_ir_flat.py from {args.bumps}: layer and box in um\n")
            for layer, px, py in points:
                if layer != args.source_layer:
                    raise InputError(f"{args.bumps}: a {net} source on {layer}, not {args.source_layer}")
                out.write(f"{layer} {px - half:.4f} {py - half:.4f} {px + half:.4f} {py + half:.4f}\n")
        print(f"FLAT {net}: {len(points)} pin boxes on {args.source_layer}, {args.source_um} um squares")


def write_def(path, source, layout, components):
    with open(path, "w") as out:
        out.write(f"# generated by flow/hier_ir_flat.py from {source}\n")
        for line in layout.header:
            out.write(line + "\n")
        out.write(f"VIAS {len(layout.vias)} ;\n")
        for name, definition in layout.vias:
            out.write(f"    - {name} {definition}\n")
        out.write("END VIAS\n")
        out.write(f"COMPONENTS {len(components)} ;\n")
        for name, cell, source_text, status, cx, cy, cell_orientation in components:
            out.write(f"    - {name} {cell}{source_text} + {status} ( {cx} {cy} ) {cell_orientation} ;\n")
        out.write("END COMPONENTS\n")
        out.write(f"SPECIALNETS {len(layout.nets)} ;\n")
        for net, (use, wires) in layout.nets.items():
            lines = [f"{layer} {width} + SHAPE {shape} {route}" for layer, width, shape, route in wires]
            out.write(f"    - {net} ( * {net} ) + USE {use}\n")
            out.write("      + ROUTED " + "\n      NEW ".join(lines) + " ;\n")
        out.write("END SPECIALNETS\nEND DESIGN\n")


def top_layout(args):
    """The top's own supply layout with the block left as its macro, as sign-off reads it."""
    if args.instance is None or args.block_master is None:
        raise InputError("the top alone needs --instance and --block-master")
    top = Layout(args.top_def)
    for net in ("VDD", "VSS"):
        if net not in top.nets:
            raise InputError(f"{args.top_def}: no special net {net}")
    masters = {name: cell for name, cell, *_ in top.components}
    if masters.get(args.instance) != args.block_master:
        raise InputError(f"{args.top_def}: no component {args.instance} of {args.block_master}")
    write_def(args.def_out, f"{args.top_def}, {args.instance} kept as a macro", top, top.components)
    with open(args.cells, "w") as out:
        out.write(f"# generated by flow/hier_ir_flat.py: the cells of {args.def_out}, top or block\n")
        for item in top.components:
            out.write(f"{item[0].replace(chr(92), '')}\t{'block' if item[0] == args.instance else 'top'}\n")
    print(f"FLAT top alone: {len(top.components)} components, {args.instance} ({args.block_master}) as a macro")
    print(f"FLAT supply wires and vias: {sum(len(wires) for _, wires in top.nets.values())} of the top")
    write_sources(args)


# RESISTANCE
# Sign-off states its table of layer and via resistances in the script of its drop analysis, in ohms a square
# and ohms a cut, and sets it on the database whatever the platform says. The analysis takes the same table.
SIGNOFF_TABLE = re.compile(r"^set ::so::ohms \[list ((?:\"[^\"]*\" ?)+)\]$", re.MULTILINE)
RESISTANCE_LAYERS = [f"M{level}" for level in range(1, 10)] + [f"V{level}" for level in range(1, 9)]


def write_resistance(args):
    tables = []
    for path in args.signoff_script:
        found = SIGNOFF_TABLE.findall(open(path).read())
        if len(found) != 1:
            raise InputError(f"{path}: {len(found)} resistance tables, not one")
        words = re.findall(r"\"([^\"]*)\"", found[0])
        if len(words) % 2:
            raise InputError(f"{path}: the resistance table has an odd number of words")
        tables.append((path, {layer: float(ohms) for layer, ohms in zip(words[::2], words[1::2])}))
    path, table = tables[0]
    for other, other_table in tables[1:]:
        if other_table != table:
            raise InputError(f"{path} and {other} state different resistance tables")
    missing = [layer for layer in RESISTANCE_LAYERS if not table.get(layer, 0.0) > 0.0]
    if missing:
        raise InputError(f"{path}: no resistance for {', '.join(missing)}")
    if args.fault == "platform_table":
        # The values the analysis took before: the platform's wire values per micron at each layer's minimum
        # width, and the grid settings' M8 and M9
        table.update({"M6": 0.3796, "M8": 0.336, "M9": 0.356})
        print("FAULT platform_table planted: M6, M8 and M9 at 0.3796, 0.336 and 0.356 ohm a square")
    with open(args.out, "w") as out:
        out.write(f"# generated by flow/hier_ir_flat.py from {', '.join(path for path, _ in tables)}\n")
        for layer, ohms in table.items():
            out.write(f"{layer}\t{ohms}\n")
    print("RESISTANCE " + " ".join(f"{layer} {table[layer]}" for layer in RESISTANCE_LAYERS))


# POWER
def read_cells(path):
    """The flat layout's cells, without escapes, and those of them that belong to the block."""
    cells, block = set(), set()
    for number, line in enumerate(open(path), start=1):
        if line.startswith("#"):
            continue
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 2 or fields[1] not in ("top", "block"):
            raise InputError(f"{path} line {number}: cannot read '{line.strip()}'")
        cells.add(fields[0])
        if fields[1] == "block":
            block.add(fields[0])
    return cells, block


def read_power(path, macro_mw):
    table = {}
    with open(path, newline="") as handle:
        rows = csv.reader(handle, delimiter="\t")
        header = next(rows, None)
        if header is None or "instance" not in header or "total_w" not in header or "cell" not in header:
            raise InputError(f"{path}: header {header} has no instance, cell and total_w")
        name_column, cell_column, power_column = (header.index(key) for key in ("instance", "cell", "total_w"))
        for number, row in enumerate(rows, start=2):
            try:
                watts = float(row[power_column])
                cell = row[cell_column]
            except (ValueError, IndexError):
                raise InputError(f"{path} line {number}: cannot read {row}")
            if not math.isfinite(watts) or watts < 0:
                raise InputError(f"{path} line {number}: power {row[power_column]}")
            # A memory's workload figure is added to its Liberty power, as in the sign-off power figure.
            table[row[name_column]] = (cell, watts + 1e-3 * macro_mw.get(cell, 0.0))
    if not table:
        raise InputError(f"{path}: no instances")
    return table


def write_power(args):
    macro_mw = tomllib.load(open(args.macros, "rb"))["power"]
    macro_mw = macro_mw.get("macro_mw", {}) or {key[len("macro_mw."):]: value for key, value in macro_mw.items()
                                                 if key.startswith("macro_mw.")}
    if not macro_mw:
        raise InputError(f"{args.macros}: no macro_mw")
    top = read_power(args.top_power, macro_mw)
    block = read_power(args.block_power, macro_mw)
    layout_names, block_names = read_cells(args.cells)

    if top.get(args.instance, ("", 0))[0] != args.block_master:
        raise InputError(f"{args.top_power}: no row of {args.instance} as a {args.block_master}")
    del top[args.instance]
    scale = 10.0 if args.fault == "block_power_x10" else 1.0
    if scale != 1.0:
        print(f"FAULT block_power_x10 planted: every cell of {args.instance} at ten times its power")
    powers = {name: watts for name, (_, watts) in top.items()}
    if args.block_as_macro:
        # Sign-off gives a hardened block the power of its own level's run as one figure.
        powers[args.instance] = scale * sum(watts for _, watts in block.values())
    else:
        powers.update({f"{args.instance}/{name}": scale * watts for name, (_, watts) in block.items()})

    missing = sorted(set(powers) - layout_names)
    unpowered = sorted(layout_names - set(powers))
    if missing or unpowered:
        raise InputError(f"power tables and layout differ: {len(missing)} rows without a cell "
                         f"({', '.join(missing[:3])}), {len(unpowered)} cells without a row "
                         f"({', '.join(unpowered[:3])})")

    with open(args.out, "w") as out:
        out.write(f"# generated by flow/hier_ir_flat.py from {args.top_power}, {args.block_power} and {args.macros}\n")
        for name, watts in powers.items():
            if watts > 0:
                out.write(f"{name}\t{watts:.6e}\n")
    block_watts = sum(watts for name, watts in powers.items() if name in block_names)
    total = sum(powers.values())
    print(f"POWER instances with power: {sum(1 for watts in powers.values() if watts > 0)} "
          f"({sum(1 for name, watts in powers.items() if watts > 0 and name in block_names)} in {args.instance})")
    print(f"POWER total {1e3 * total:.2f} mW, {1e3 * block_watts:.2f} mW in {args.instance}, "
          f"{1e3 * total / args.supply:.1f} mA at {args.supply} V; macros at {macro_mw} mW")


# REPORT
def run_faults(folder, rail, powers):
    """Faults of one rail's run: its log, connectivity, warnings and the power it took."""
    failures = []
    log_path = f"{folder}/{rail}.log"
    try:
        log = open(log_path).read()
    except OSError:
        return [f"{rail}: no analysis log {log_path}"]
    try:
        errors = open(f"{folder}/{rail}.errors").read()
    except OSError:
        errors = ""
    if errors.strip():
        faults = max(1, errors.count("violation type"))
        failures.append(f"{rail} connectivity: {faults} faults in {folder}/{rail}.errors")
    warnings = re.findall(r"^\[(?:WARNING|ERROR) (?:PSM|ODB)-\d+\].*$", log, re.MULTILINE)
    if warnings:
        failures.append(f"{rail}: {len(warnings)} warnings and errors of the analysis, first '{warnings[0][:120]}'")
    if not re.search(rf"^IR_FLAT_ANALYSIS {rail} done$", log, re.MULTILINE):
        failures.append(f"{rail}: the analysis did not finish (see {log_path})")
        return failures
    if not re.search(rf"^IR_FLAT_RESISTANCE {rail} (\S+ \S+ ?){{17,}}$", log, re.MULTILINE):
        failures.append(f"{rail}: no resistance table applied (see {log_path})")
    reported = re.search(r"^Total power\s*:\s*(\S+) W", log, re.MULTILINE)
    total = sum(powers.values())
    if not reported:
        failures.append(f"{rail}: no total power in {log_path}")
    elif abs(float(reported.group(1)) - total) > 0.01 * total:
        failures.append(f"{rail}: the analysis took {reported.group(1)} W, the power table {total:.4e} W")
    applied = re.search(rf"^IR_FLAT_POWER {rail} (\d+) instances", log, re.MULTILINE)
    if not applied or int(applied.group(1)) != len(powers):
        failures.append(f"{rail}: power applied to {applied.group(1) if applied else 'no'} instances, "
                        f"not the table's {len(powers)}")
    return failures


def read_drops(path, rail, supply):
    """Each instance's worst drop on the rail, with its place, from a voltage file."""
    kind = RAIL_KINDS[rail]
    drops = {}
    with open(path, newline="") as handle:
        rows = csv.reader(handle)
        header = next(rows, None)
        if header != VOLTAGE_HEADER:
            raise InputError(f"{path}: header {header}")
        for number, row in enumerate(rows, start=2):
            try:
                name = row[0].replace("\\", "")
                x, y, volts = float(row[3]), float(row[4]), float(row[5])
            except (ValueError, IndexError):
                raise InputError(f"{path} line {number} cannot be read")
            if not math.isfinite(volts):
                raise InputError(f"{path} line {number} voltage {row[5]}")
            drop = round(supply - volts if kind == "power" else volts, 9)
            if name not in drops or drop > drops[name][0]:
                drops[name] = (drop, x, y)
    if not drops:
        raise InputError(f"{path}: no instances")
    return drops


def worst_of(drops, names, powers):
    # Cells on one node share its drop; the one with power names the place.
    best = None
    for name in names:
        drop, x, y = drops[name]
        key = (drop, name in powers)
        if best is None or key > best[0]:
            best = (key, name, x, y)
    return None if best is None else (best[0][0], best[1], best[2], best[3])


def rail_report(args, rail, powers, block_names, lines):
    folder = args.run
    failures = run_faults(folder, rail, powers)
    if any("did not finish" in failure or "no analysis log" in failure for failure in failures):
        return failures
    path = f"{folder}/{rail}.voltage.csv"
    try:
        drops = read_drops(path, rail, args.supply)
    except (OSError, InputError) as error:
        return failures + [f"{rail}: {error}"]
    seen = {"block": {name for name in drops if name in block_names}}
    seen["top"] = set(drops) - seen["block"]

    limit_mv = 10.0 * args.limit_pct * args.supply
    lines.append(f"{rail}: instances solved {len(seen['block'])} of {len(block_names)} in {args.instance}, "
                 f"{len(seen['top'])} of the top")
    unsolved = [name for name in powers if name not in drops]
    if unsolved:
        failures.append(f"{rail}: {len(unsolved)} instances with power have no voltage, first {unsolved[0]}")
    if len(seen["block"]) != len(block_names):
        failures.append(f"{rail}: {len(block_names) - len(seen['block'])} cells of {args.instance} have no voltage")
    for part, label in (("block", f"cells of {args.instance}"), ("top", "cells of the top")):
        worst = worst_of(drops, seen[part], powers)
        if worst is None:
            failures.append(f"{rail}: no {label} in {path}")
            continue
        drop, name, x, y = worst
        text = (f"{rail} {label}: worst drop {1e3 * drop:.2f} mV ({100 * drop / args.supply:.2f}% of "
                f"{args.supply} V) at {name} ({x:.3f}, {y:.3f}), limit {limit_mv:.2f} mV")
        if 1e3 * drop > limit_mv:
            failures.append(text)
        else:
            lines.append("PASS " + text)
    return failures


def read_power_table(path):
    powers = {}
    for line in open(path):
        if line.startswith("#"):
            continue
        name, watts = line.rstrip("\n").split("\t")
        powers[name] = float(watts)
    return powers


def report(args):
    args.limit_pct = tomllib.load(open(args.limits, "rb"))["limits"]["ir_drop_pct"]
    powers = read_power_table(args.power)
    _, block_names = read_cells(args.cells)
    total = sum(powers.values())
    block_watts = sum(watts for name, watts in powers.items() if name in block_names)
    print(f"IR_FLAT run {args.run}")
    print(f"instances with power: {len(powers)} ({sum(1 for name in powers if name in block_names)} in "
          f"{args.instance}); total {1e3 * total:.2f} mW ({1e3 * block_watts:.2f} mW in {args.instance}), "
          f"{1e3 * total / args.supply:.1f} mA at {args.supply} V")
    failures = []
    for rail in args.rails:
        lines = []
        rail_failures = rail_report(args, rail, powers, block_names, lines)
        for line in lines:
            print(line)
        for failure in rail_failures:
            print("FAIL " + failure)
        failures += rail_failures
    if failures:
        print(f"IR_FLAT FAIL ({len(failures)})")
        return 1
    print(f"IR_FLAT PASS: every cell within {args.limit_pct}% of {args.supply} V on {' and '.join(args.rails)}")
    return 0


# CALIBRATION
def point_currents(path, x_text):
    """The wire pieces of a current file that end at the given x, and the current into each such point."""
    pieces, points = [], {}
    with open(path) as handle:
        header = handle.readline()
        if not header.startswith("Node0 Layer,"):
            raise InputError(f"{path}: header {header.strip()[:60]}")
        for line in handle:
            if x_text not in line:
                continue
            fields = line.rstrip("\n").split(",")
            if len(fields) != 7:
                raise InputError(f"{path}: cannot read '{line.strip()}'")
            for layer, x, y in (fields[0:3], fields[3:6]):
                if x == x_text:
                    pieces.append(line.rstrip("\n"))
                    key = (layer, y)
                    points[key] = points.get(key, 0.0) + abs(float(fields[6]))
    return pieces, points


def calibrate_rail(args, rail, powers, block_names):
    failures = run_faults(args.run, rail, powers)
    try:
        own = read_drops(f"{args.run}/{rail}.voltage.csv", rail, args.supply)
        signoff = read_drops(f"{args.signoff}/{rail}.voltage.csv", rail, args.supply)
    except (OSError, InputError) as error:
        return failures + [f"{rail}: {error}"]
    if set(own) != set(signoff):
        failures.append(f"{rail}: the runs solve different instances ({len(set(own) - set(signoff))} only here, "
                        f"{len(set(signoff) - set(own))} only in sign-off's)")
    top = [name for name in own if name not in block_names and name in signoff]
    worst_own = worst_of(own, top, powers)
    worst_signoff = worst_of(signoff, top, powers)
    if worst_own is None or args.instance not in own or args.instance not in signoff:
        return failures + [f"{rail}: no top cells or no {args.instance} in the voltage files"]
    difference = 1e3 * (worst_own[0] - worst_signoff[0])
    spread = max(top, key=lambda name: abs(own[name][0] - signoff[name][0]))
    print(f"{rail} cells of the top: own {1e3 * worst_own[0]:.2f} mV at {worst_own[1]}, sign-off "
          f"{1e3 * worst_signoff[0]:.2f} mV at {worst_signoff[1]}, difference {difference:+.2f} mV")
    print(f"{rail} largest difference at one cell of the top: "
          f"{1e3 * (own[spread][0] - signoff[spread][0]):+.2f} mV at {spread}")
    print(f"{rail} {args.instance} at its one point: own {1e3 * own[args.instance][0]:.2f} mV, sign-off "
          f"{1e3 * signoff[args.instance][0]:.2f} mV")
    if abs(difference) > args.tolerance_mv:
        failures.append(f"{rail} cells of the top: own worst drop {difference:+.2f} mV off sign-off's, "
                        f"tolerance {args.tolerance_mv} mV")

    # The instance's current, drawn at one point of each of its supply straps in both runs
    current = powers.get(args.instance, 0.0) / args.supply
    x_text = f"{signoff[args.instance][1]:.4f}"
    try:
        _, own_points = point_currents(f"{args.run}/{rail}.current.csv", x_text)
        signoff_pieces, signoff_points = point_currents(f"{args.signoff}/{rail}.current.csv", x_text)
    except (OSError, InputError) as error:
        return failures + [f"{rail}: {error}"]
    for line in signoff_pieces:
        print(f"{rail} sign-off current file: {line}")
    print(f"{rail} {args.instance} current at x {x_text}: own {len(own_points)} points, "
          f"{1e3 * sum(own_points.values()):.2f} mA; sign-off {len(signoff_points)} points, "
          f"{1e3 * sum(signoff_points.values()):.2f} mA")
    if not signoff_points or sorted(own_points) != sorted(signoff_points):
        failures.append(f"{rail}: {args.instance}'s current enters at {sorted(own_points)[:4]} here "
                        f"and at {sorted(signoff_points)[:4]} in sign-off's run")
    for points, label in ((own_points, "own"), (signoff_points, "sign-off's")):
        if abs(sum(points.values()) - current) > 0.01 * current:
            failures.append(f"{rail}: {label} run draws {1e3 * sum(points.values()):.2f} mA at "
                            f"{args.instance}'s points, not its {1e3 * current:.2f} mA")
    return failures


def calibrate(args):
    powers = read_power_table(args.power)
    _, block_names = read_cells(args.cells)
    if block_names != {args.instance}:
        raise InputError(f"{args.cells}: the top alone must hold {args.instance} as its one block cell")
    print(f"IR_FLAT_CALIBRATE run {args.run} against {args.signoff}")
    print(f"{args.instance} as a macro at {1e3 * powers.get(args.instance, 0.0):.2f} mW "
          f"({1e3 * powers.get(args.instance, 0.0) / args.supply:.2f} mA); "
          f"top total {1e3 * sum(powers.values()):.2f} mW")
    failures = []
    for rail in args.rails:
        rail_failures = calibrate_rail(args, rail, powers, block_names)
        for failure in rail_failures:
            print("FAIL " + failure)
        failures += rail_failures
    if failures:
        print(f"IR_FLAT_CALIBRATE FAIL ({len(failures)})")
        return 1
    print(f"IR_FLAT_CALIBRATE PASS: the top alone within {args.tolerance_mv} mV of sign-off on "
          f"{' and '.join(args.rails)}")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    layout = commands.add_parser("layout", help="the flat supply layout and the source files")
    layout.add_argument("--top-def", required=True)
    layout.add_argument("--block-def", help="without it, the top alone with the block as its macro")
    layout.add_argument("--placement", help="the block instance's place, from the top's database")
    layout.add_argument("--instance", help="the block instance, for the top alone")
    layout.add_argument("--block-master", help="the block's master, for the top alone")
    layout.add_argument("--bumps", required=True)
    layout.add_argument("--source-layer", default="M9")
    layout.add_argument("--source-um", type=float, required=True)
    layout.add_argument("--supply", type=float, required=True)
    layout.add_argument("--def-out", required=True)
    layout.add_argument("--cells", required=True, help="written: every cell under its flat name, top or block")
    layout.add_argument("--sources-prefix", required=True)
    layout.add_argument("--fault", choices=["no_block_vias"])

    power = commands.add_parser("power", help="the power table of every cell of the flat layout")
    power.add_argument("--top-power", required=True)
    power.add_argument("--block-power", required=True)
    power.add_argument("--macros", required=True, help="the workload's configuration with its memory powers")
    power.add_argument("--instance", required=True)
    power.add_argument("--block-master", required=True)
    power.add_argument("--cells", required=True, help="the flat layout's cells")
    power.add_argument("--supply", type=float, required=True)
    power.add_argument("--out", required=True)
    power.add_argument("--block-as-macro", action="store_true", help="the block as one instance at its total")
    power.add_argument("--fault", choices=["block_power_x10"])

    resistance = commands.add_parser("resistance", help="sign-off's table of layer and via resistances")
    resistance.add_argument("--signoff-script", nargs="+", required=True, help="sign-off's drop analysis scripts")
    resistance.add_argument("--out", required=True)
    resistance.add_argument("--fault", choices=["platform_table"])

    calibration = commands.add_parser("calibrate", help="the top alone against sign-off's run of it")
    calibration.add_argument("--run", required=True)
    calibration.add_argument("--signoff", required=True, help="sign-off's folder of voltage and current files")
    calibration.add_argument("--power", required=True)
    calibration.add_argument("--cells", required=True)
    calibration.add_argument("--instance", required=True)
    calibration.add_argument("--rails", nargs="+", default=["VDD", "VSS"])
    calibration.add_argument("--supply", type=float, required=True)
    calibration.add_argument("--tolerance-mv", type=float, required=True)

    summary = commands.add_parser("report", help="worst drop of each rail against the limit")
    summary.add_argument("--run", required=True)
    summary.add_argument("--power", required=True)
    summary.add_argument("--cells", required=True)
    summary.add_argument("--instance", required=True)
    summary.add_argument("--rails", nargs="+", default=["VDD", "VSS"])
    summary.add_argument("--supply", type=float, required=True)
    summary.add_argument("--limits", required=True, help="the specification's limits, with ir_drop_pct")
    args = parser.parse_args()

    try:
        if args.command == "layout":
            merge_layout(args)
        elif args.command == "power":
            write_power(args)
        elif args.command == "resistance":
            write_resistance(args)
        elif args.command == "calibrate":
            return calibrate(args)
        else:
            return report(args)
    except (InputError, OSError, KeyError, ValueError, tomllib.TOMLDecodeError) as error:
        print(f"IR_FLAT FAIL: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
