#!/usr/bin/env python3
# Hand-off view read-back

import argparse
import fnmatch
import gzip
import os
import re
import sys
import time
import tomllib
from pathlib import Path

KIT = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
SUPPLY_USES = {"POWER", "GROUND"}
FAULTS_SHOWN = 20

# Half of the 1 nm LEF grid, so that rounding alone never fails a compare
TOLERANCE = 0.0005

STARTED = time.time()


def say(message):
    print(f"[{time.time() - STARTED:6.1f} s] {message}", flush=True)


class Check:
    def __init__(self, name):
        self.name = name
        self.faults = []

    def fail(self, message):
        self.faults.append(message)

    def close(self, summary):
        for fault in self.faults[:FAULTS_SHOWN]:
            say(f"FAIL {self.name}: {fault}")
        if len(self.faults) > FAULTS_SHOWN:
            say(f"FAIL {self.name}: and {len(self.faults) - FAULTS_SHOWN} more")
        if self.faults:
            count = f"{len(self.faults)} fault" + ("s" if len(self.faults) > 1 else "")
            say(f"FAIL {self.name}: {count}, {summary}")
        else:
            say(f"ok   {self.name}: {summary}")
        return not self.faults


def same_box(first, second):
    return all(abs(a - b) <= TOLERANCE for a, b in zip(first, second))


def within(box, outline):
    return (box[0] >= outline[0] - TOLERANCE and box[1] >= outline[1] - TOLERANCE
            and box[2] <= outline[2] + TOLERANCE and box[3] <= outline[3] + TOLERANCE)


def show_box(box):
    return "(" + " ".join(f"{value:g}" for value in box) + ")"


def normal_box(x1, y1, x2, y2):
    return (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))


def text_of(path):
    opener = gzip.open if str(path).endswith(".gz") else open
    with opener(path, "rt") as source:
        return source.read()


# Abstract LEF
# Only the statements below are expected in a block abstract. Any other
# stops the read, so that a shape in an unknown form is never skipped.

class Macro:
    def __init__(self, name):
        self.name = name
        self.size = None
        self.pins = {}
        self.obstructions = []


class Pin:
    def __init__(self, name):
        self.name = name
        self.use = "SIGNAL"
        self.shapes = []


HEADER_STATEMENTS = {"VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE"}
MACRO_STATEMENTS = {"CLASS", "FOREIGN", "SYMMETRY", "SITE", "PROPERTY", "SOURCE", "EEQ", "LEQ"}
PIN_STATEMENTS = {"DIRECTION", "SHAPE", "TAPERRULE", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY", "MUSTJOIN"}


def lef_statements(path):
    lines = [line.split("#", 1)[0].split() for line in text_of(path).splitlines()]
    pending = []
    for number, words in enumerate(lines, 1):
        if not words:
            continue
        if not pending and words[0] in ("MACRO", "PIN", "PORT", "OBS", "END", "UNITS", "PROPERTYDEFINITIONS"):
            yield number, words
            continue
        pending.extend(words)
        while ";" in pending:
            end = pending.index(";")
            if end:
                yield number, pending[:end]
            pending = pending[end + 1:]
    if pending:
        raise ValueError(f"{path}: statement '{' '.join(pending[:4])}' has no ';'")


def read_lef(path):
    macros = []
    macro = pin = None
    shapes = None
    layer = None
    skipping = None
    for number, words in lef_statements(path):
        keyword = words[0]
        where = f"{path}:{number}"
        if skipping is not None:
            if words == ["END", skipping]:
                skipping = None
            continue
        if macro is None:
            if keyword == "MACRO":
                macro = Macro(words[1])
            elif keyword in ("UNITS", "PROPERTYDEFINITIONS"):
                skipping = keyword
            elif keyword == "END" and words[1:] == ["LIBRARY"]:
                break
            elif keyword not in HEADER_STATEMENTS:
                raise ValueError(f"{where}: unparsed statement '{' '.join(words)}' outside a MACRO")
            continue

        # Shapes of a pin's port or of the obstructions
        if shapes is not None:
            if keyword == "END":
                shapes = None
            elif keyword == "LAYER":
                layer = words[1]
            elif keyword == "RECT":
                numbers = words[3:] if words[1] == "MASK" else words[1:]
                if len(numbers) != 4:
                    raise ValueError(f"{where}: RECT with {len(numbers)} coordinates")
                shapes.append((layer, normal_box(*(float(value) for value in numbers))))
            elif keyword != "CLASS":
                raise ValueError(f"{where}: {keyword} shapes are not read, only RECT")
            continue

        if pin is not None:
            if keyword == "PORT":
                shapes = pin.shapes
            elif keyword == "USE":
                pin.use = words[1]
            elif keyword == "END":
                if words[1:] != [pin.name]:
                    raise ValueError(f"{where}: 'END {' '.join(words[1:])}' closes PIN {pin.name}")
                macro.pins[pin.name] = pin
                pin = None
            elif keyword not in PIN_STATEMENTS and not keyword.startswith("ANTENNA"):
                raise ValueError(f"{where}: unparsed statement '{' '.join(words)}' in PIN {pin.name}")
            continue

        if keyword == "SIZE":
            macro.size = (float(words[1]), float(words[3]))
        elif keyword == "ORIGIN":
            if float(words[1]) or float(words[2]):
                raise ValueError(f"{where}: ORIGIN {words[1]} {words[2]} is not read, only 0 0")
        elif keyword == "PIN":
            pin = Pin(words[1])
        elif keyword == "OBS":
            shapes = macro.obstructions
        elif keyword == "END":
            if words[1:] != [macro.name]:
                raise ValueError(f"{where}: 'END {' '.join(words[1:])}' closes MACRO {macro.name}")
            macros.append(macro)
            macro = None
        elif keyword not in MACRO_STATEMENTS:
            raise ValueError(f"{where}: unparsed statement '{' '.join(words)}' in MACRO {macro.name}")

    if macro is not None or pin is not None or shapes is not None:
        raise ValueError(f"{path} ends inside a MACRO")
    if len(macros) != 1:
        raise ValueError(f"{path} holds {len(macros)} macros, not one")
    macro = macros[0]
    if macro.size is None:
        raise ValueError(f"{path}: MACRO {macro.name} has no SIZE")
    unshaped = sorted(name for name, pin in macro.pins.items() if not pin.shapes)
    if unshaped:
        raise ValueError(f"{path}: {len(unshaped)} pins without a RECT, first {unshaped[0]}")
    return macro


# DEF die area

def read_die_area(path):
    scale = None
    opener = gzip.open if str(path).endswith(".gz") else open
    with opener(path, "rt") as text:
        for line in text:
            if line.startswith("UNITS DISTANCE MICRONS"):
                scale = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                if scale is None:
                    raise ValueError(f"{path} gives no UNITS ahead of its DIEAREA")
                points = [(float(x) / scale, float(y) / scale)
                          for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)]
                if len(points) != 2:
                    raise ValueError(f"{path}: DIEAREA has {len(points)} points, not a rectangle of two")
                return normal_box(*points[0], *points[1])
            elif line.startswith(("COMPONENTS", "PINS")):
                break
    raise ValueError(f"{path} has no DIEAREA ahead of its COMPONENTS")


# Netlist ports

def read_ports(path, top):
    text = text_of(path)
    header = re.search(rf"^module\s+{re.escape(top)}\s*\((.*?)\)\s*;", text, re.M | re.S)
    if header is None:
        raise ValueError(f"{path} has no module {top}")
    listed = [name.strip().lstrip("\\") for name in header.group(1).split(",")]
    body = text[header.end():text.find("endmodule", header.end())]

    ports = {}
    declared = set()
    for direction, msb, lsb, names in re.findall(
            r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([^;]+);", body, re.M):
        for name in names.split(","):
            name = name.strip().lstrip("\\")
            declared.add(name)
            if msb:
                low, high = sorted((int(msb), int(lsb)))
                for bit in range(low, high + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    missing = [name for name in listed if name not in declared]
    if missing:
        raise ValueError(f"{path}: {len(missing)} ports of {top} have no declaration, first {missing[0]}")
    return ports


# GDS

def read_layer_map(path):
    entries = re.findall(r"'([\w.]+)\s*:\s*(\d+)/(\d+)'", Path(path).read_text())
    if not entries:
        raise ValueError(f"no layer_map entries in {path}")
    return {name: (int(layer), int(datatype)) for name, layer, datatype in entries}


def read_gds(path, top):
    import klayout.db as db

    layout = db.Layout()
    layout.read(str(path))
    cell = layout.cell(top)
    if cell is None:
        raise ValueError(f"{path} has no cell {top}")
    if not cell.is_top():
        raise ValueError(f"cell {top} is not a top cell of {path}")
    return layout, cell


def layer_shapes(layout, cell, layer, datatype):
    index = layout.find_layer(layer, datatype)
    return [] if index is None else list(cell.shapes(index).each())


def gds_pins(layout, cell, layer_map, layer):
    """The pin rectangles of one metal, each with its net and the labels on it."""
    if f"{layer}.PIN" not in layer_map or f"{layer}.LABEL" not in layer_map:
        raise ValueError(f"the layer map has no pin or label datatype for {layer}")
    labels = [shape.dtext for shape in layer_shapes(layout, cell, *layer_map[f"{layer}.LABEL"]) if shape.is_text()]
    pins = []
    for shape in layer_shapes(layout, cell, *layer_map[f"{layer}.PIN"]):
        if shape.is_text():
            continue
        box = shape.dbbox()
        rectangle = (box.left, box.bottom, box.right, box.top)
        if not (shape.is_box() or (shape.is_polygon() and shape.polygon.is_box())):
            raise ValueError(f"{layer} pin shape within {show_box(rectangle)} is not a rectangle")
        names = {text.string for text in labels
                 if box.left - TOLERANCE <= text.x <= box.right + TOLERANCE
                 and box.bottom - TOLERANCE <= text.y <= box.top + TOLERANCE}

        # Take the net from the shape's property, which def2stream writes,
        # or else from the one label on it
        net = shape.property(1)
        if net is None and len(names) == 1:
            net = next(iter(names))
        pins.append((None if net is None else str(net), rectangle, names))
    return pins


# Liberty

class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.children = []

    def value(self, name, default=None):
        return self.attributes.get(name, default)

    def groups(self, kind):
        return [child for child in self.children if child.kind == kind]


LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|\n|[(){}:;,]|[^\s(){}:;,"]+')


def read_liberty(path):
    source = text_of(path)

    # Drop comments and line continuations before splitting into tokens
    source = re.sub(r"/\*.*?\*/", lambda match: "\n" * match.group(0).count("\n"), source, flags=re.S)
    source = re.sub(r"\\[ \t]*\r?\n", " ", source)
    tokens = LIBERTY_TOKEN.findall(source)
    position = 0

    def word(token):
        return token[1:-1] if token.startswith('"') else token

    # A simple attribute ends at a semicolon or, as OpenSTA sometimes writes it, at the line's end
    def parse_body(group):
        nonlocal position
        while True:
            while position < len(tokens) and tokens[position] in ("\n", ";"):
                position += 1
            if position >= len(tokens):
                if group.kind != "root":
                    raise ValueError(f"{path} ends inside {group.kind} group")
                return
            name = tokens[position]
            position += 1
            if name == "}":
                return
            while tokens[position] == "\n":
                position += 1
            if tokens[position] == ":":
                position += 1
                value = []
                while tokens[position] not in (";", "\n", "}"):
                    value.append(word(tokens[position]))
                    position += 1
                group.attributes[name] = " ".join(value)
            elif tokens[position] == "(":
                position += 1
                arguments = []
                while tokens[position] != ")":
                    if tokens[position] not in (",", "\n"):
                        arguments.append(word(tokens[position]))
                    position += 1
                position += 1
                while position < len(tokens) and tokens[position] == "\n":
                    position += 1
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    child = Group(name, arguments)
                    group.children.append(child)
                    parse_body(child)
                else:
                    group.attributes[name] = arguments
            else:
                raise ValueError(f"{path}: unexpected '{tokens[position]}' after '{name}'")

    root = Group("root", [])
    try:
        parse_body(root)
    except IndexError:
        raise ValueError(f"{path} ends inside a statement") from None
    libraries = root.groups("library")
    if len(libraries) != 1:
        raise ValueError(f"{path} holds {len(libraries)} library groups")
    return libraries[0]


def liberty_pins(cell, library):
    types = {kind.arguments[0]: kind for kind in library.groups("type")}
    pins = {}
    for pin in cell.groups("pin"):
        for name in pin.arguments:
            pins[name] = (pin.value("direction"), pin)
    for bus in cell.groups("bus"):
        members = bus.groups("pin")
        for pin in members:
            for name in pin.arguments:
                pins[name] = (pin.value("direction", bus.value("direction")), pin)
        if members:
            continue

        # Expand a bus written without bit groups from its type
        kind = types.get(bus.value("bus_type"))
        if kind is None:
            raise ValueError(f"bus {bus.arguments[0]} names an unknown bus_type")
        first, last = sorted((int(kind.value("bit_from")), int(kind.value("bit_to"))))
        for bit in range(first, last + 1):
            pins[f"{bus.arguments[0]}[{bit}]"] = (bus.value("direction"), bus)
    return pins


# Checks

def check_outline(macro, die, gds):
    check = Check("outline")
    width, height = macro.size
    outline = (0.0, 0.0, width, height)
    if not same_box(die, outline):
        check.fail(f"LEF SIZE {width:g} BY {height:g} is not the DEF die area {show_box(die)}")

    layout, cell, layer_map = gds
    box = cell.dbbox()
    bounds = (box.left, box.bottom, box.right, box.top)
    if not same_box(bounds, outline):
        check.fail(f"GDS cell {cell.name} spans {show_box(bounds)}, not the LEF SIZE")
    boundary = [shape.dbbox() for shape in layer_shapes(layout, cell, *layer_map["DIEAREA"])]
    boundary = [(box.left, box.bottom, box.right, box.top) for box in boundary]
    if len(boundary) != 1 or not same_box(boundary[0], outline):
        check.fail(f"GDS die area layer holds {', '.join(map(show_box, boundary)) or 'nothing'}, not one box of the LEF SIZE")

    shapes = [(f"pin {pin.name}", layer, box) for pin in macro.pins.values() for layer, box in pin.shapes]
    shapes += [("obstruction", layer, box) for layer, box in macro.obstructions]
    for owner, layer, box in shapes:
        if not within(box, outline):
            check.fail(f"{owner} {layer} {show_box(box)} reaches outside the LEF SIZE")
    return check.close(f"LEF SIZE {width:g} by {height:g} um against the DEF die area and the GDS, "
                       f"{len(shapes)} LEF rectangles")


def check_pins(macro, gds):
    check = Check("lef-gds pins")
    layout, cell, layer_map = gds
    layers = sorted({layer for pin in macro.pins.values() for layer, _ in pin.shapes})
    found = {layer: gds_pins(layout, cell, layer_map, layer) for layer in layers}
    matched = set()

    # Find each LEF rectangle among the GDS pins of its net
    rectangles = 0
    for pin in macro.pins.values():
        placed = labelled = False
        for layer, box in pin.shapes:
            rectangles += 1
            hits = [index for index, (net, shape, _) in enumerate(found[layer]) if net == pin.name and same_box(shape, box)]
            matched.update((layer, index) for index in hits)
            labelled = labelled or any(pin.name in found[layer][index][2] for index in hits)
            if hits:
                placed = True
                continue
            moved = [show_box(shape) for net, shape, _ in found[layer] if net == pin.name]
            where = f", the GDS has it at {', '.join(moved[:3])}" if moved else ", the GDS has no pin of that name"
            check.fail(f"pin {pin.name} {layer} {show_box(box)} is not in the GDS{where}")
        if placed and not labelled:
            check.fail(f"pin {pin.name} has no label on any of its GDS pin shapes")

    # Report GDS pins that the LEF lacks
    for layer, pins in found.items():
        for index, (net, shape, _) in enumerate(pins):
            if (layer, index) not in matched:
                check.fail(f"GDS {layer} pin {net or '(no net)'} {show_box(shape)} has no LEF rectangle")
    return check.close(f"{len(macro.pins)} pins, {rectangles} rectangles on {', '.join(layers)} in cell {cell.name}")


def check_cells(gds, allowed):
    check = Check("gds cells")
    layout, cell, _ = gds
    merged = []
    empty = []
    for index in cell.called_cells():
        child = layout.cell(index)
        if child.bbox().empty():
            if any(fnmatch.fnmatchcase(child.name, pattern) for pattern in allowed):
                empty.append(child.name)
            else:
                check.fail(f"cell {child.name} has no shapes, so its layout was not merged")
        else:
            merged.append(child.name)
    blocks = sorted(name for name in merged if "_ASAP7_75t_" not in name and not name.startswith("VIA"))
    summary = f"{len(merged)} cells with layout" + (f", blocks {', '.join(blocks)}" if blocks else "")
    if empty:
        summary += f", empty as allowed: {', '.join(sorted(empty))}"
    return check.close(summary)


def check_liberty(macro, ports, untimed, corner, path):
    check = Check(f"liberty {corner}")
    library = read_liberty(path)
    expected = f"{macro.name}_{corner}"
    if library.arguments[0] != expected:
        check.fail(f"library {library.arguments[0]} is not {expected}")
    cells = {cell.arguments[0]: cell for cell in library.groups("cell")}
    if macro.name not in cells:
        check.fail(f"no cell {macro.name}")
        return check.close(path)
    pins = liberty_pins(cells[macro.name], library)

    # Every netlist port, and no other signal pin
    supplies = {name for name, pin in macro.pins.items() if pin.use in SUPPLY_USES}
    for name in sorted(set(ports) - set(pins)):
        check.fail(f"port {name} of the netlist is missing")
    for name in sorted(set(pins) - set(ports) - supplies):
        check.fail(f"pin {name} is no port of the netlist")
    pins = {name: pin for name, pin in pins.items() if name in ports}
    clocks = {name for name, (_, group) in pins.items() if group.value("clock") == "true"}
    if not clocks:
        check.fail("no pin has 'clock : true'")

    # Collect each pin's arcs and the pins that combinational arcs start from
    arcs = {name: {(arc.value("timing_type", "combinational"), arc.value("related_pin"))
                   for arc in group.groups("timing")} for name, (_, group) in pins.items()}
    starts = {related for pairs in arcs.values() for kind, related in pairs if kind.startswith("combinational")}
    through = set()
    quiet = set()

    # Clock insertion, checks at inputs and clock-to-output at outputs
    for name, (direction, _) in sorted(pins.items()):
        kinds = {kind for kind, related in arcs[name] if related in clocks}
        if name in clocks:
            missing = {"min_clock_tree_path", "max_clock_tree_path"} - {kind for kind, _ in arcs[name]}
            if missing:
                check.fail(f"clock {name} has no {' or '.join(sorted(missing))} arc")
            continue
        combinational = name in starts if direction == "input" else any(kind.startswith("combinational") for kind, _ in arcs[name])
        if direction == "input":
            missing = {"setup_rising", "hold_rising"} - kinds
        else:
            missing = {"rising_edge"} - kinds
        if not kinds and combinational:
            through.add(name)
            continue
        if not kinds and name in untimed:
            quiet.add(name)
            continue
        if missing:
            check.fail(f"{direction} {name} has no {' or '.join(sorted(missing))} arc from {', '.join(sorted(clocks))}")

    summary = f"{Path(path).name}, {len(pins)} ports, clocks {', '.join(sorted(clocks))}"
    if through:
        summary += f", {len(through)} with combinational arcs alone"
    if quiet:
        summary += f", {len(quiet)} unread or constant without arcs"
    return check.close(summary)


def untimed_ports(config):
    if config is None:
        return set()
    with open(config, "rb") as source:
        settings = tomllib.load(source)
    names = set()
    for entry in settings.get("allow", []):
        if entry.get("what") in ("unread_input", "constant_output"):
            names.update(entry.get("names", []))
    return names


def main():
    parser = argparse.ArgumentParser(description="Read the hand-off views of one block back, and fail when they "
                                                 "disagree or can't be read.")
    parser.add_argument("--lef", required=True, help="abstract LEF of the block")
    parser.add_argument("--gds", required=True, help="GDS with the block as its top cell")
    parser.add_argument("--def", dest="def_path", required=True, help="final DEF of the block")
    parser.add_argument("--netlist", required=True, help="final netlist of the block")
    parser.add_argument("--lib", action="append", required=True, metavar="CORNER=FILE",
                        help="Liberty file of a corner, named BLOCK_CORNER inside; repeat for each corner")
    parser.add_argument("--config", help="sign-off configuration whose unread inputs and constant outputs "
                                         "may go without timing arcs")
    parser.add_argument("--allow-empty", action="append", default=[], metavar="PATTERN",
                        help="cells that may stay empty in the GDS, such as macros without a layout")
    parser.add_argument("--layer-map", default=str(KIT / "KLayout" / "asap7.lyt"),
                        help="KLayout technology whose layer_map names the pin, label and die area datatypes")
    args = parser.parse_args()

    corners = []
    for entry in args.lib:
        if "=" not in entry:
            parser.error(f"--lib {entry}: write CORNER=FILE")
        corners.append(entry.split("=", 1))

    # Read the inputs
    # Any file that can't be read fails the whole check.
    try:
        say(f"reading {args.lef}")
        macro = read_lef(args.lef)
        say(f"read MACRO {macro.name}, {len(macro.pins)} pins, {len(macro.obstructions)} obstructions")
        say(f"reading {args.def_path}")
        die = read_die_area(args.def_path)
        say(f"reading {args.netlist}")
        ports = read_ports(args.netlist, macro.name)
        say(f"read {len(ports)} ports of {macro.name}")
        untimed = untimed_ports(args.config)
        say(f"reading {args.gds}")
        layout, cell = read_gds(args.gds, macro.name)
        gds = (layout, cell, read_layer_map(args.layer_map))
        say(f"read cell {cell.name}")
    except Exception as error:
        say(f"FAIL read: {type(error).__name__}: {error}")
        say("FAIL: the views can't be read")
        return 1

    results = []
    for name, work in [("outline", lambda: check_outline(macro, die, gds)),
                       ("lef-gds pins", lambda: check_pins(macro, gds)),
                       ("gds cells", lambda: check_cells(gds, args.allow_empty))] + \
                      [(f"liberty {corner}", lambda corner=corner, path=path: check_liberty(macro, ports, untimed, corner, path))
                       for corner, path in corners]:
        say(f"checking {name}")
        try:
            results.append(work())
        except Exception as error:
            say(f"FAIL {name}: could not run: {type(error).__name__}: {error}")
            results.append(False)

    failed = results.count(False)
    if failed:
        say(f"FAIL {macro.name}: {failed} of {len(results)} checks failed")
        return 1
    say(f"PASS {macro.name}: {len(results)} checks")
    return 0


if __name__ == "__main__":
    sys.exit(main())
