#!/usr/bin/env python3
import argparse
import collections
import concurrent.futures
import glob
import os
import re
import subprocess
import sys
import time

SPARE = re.compile(r"spare_g(\d+)_u\d+$")
TIE = re.compile(r"spare_g(\d+)_tie\d+$")
TIE_NET = re.compile(r"spare_g(\d+)_low\d+$")
CELL_PREFIX = "sky130_fd_sc_hd__"
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
ROUTING_KEYS = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
NET_KEYS = {"USE", "SOURCE", "WEIGHT", "NONDEFAULTRULE", "PATTERN", "ESTCAP", "ORIGINAL", "PROPERTY",
            "XTALK", "FREQUENCY", "FIXEDBUMP", "SHIELDNET", "VPIN", "SUBNET"}
FLOORPLAN_KEYS = {"DIEAREA", "ROW", "TRACKS", "GCELLGRID"}
POWER_LAYER = "met5"  # the power grid's top layer, which the fix must not touch
DRIVING = {"OUTPUT", "INOUT"}
LISTED_TAPS = 12  # taps named per spare pin, the rest counted
PHYSICAL = re.compile(r"__(fill|decap|tap|diode)")


class DefError(Exception):
    pass


Component = collections.namedtuple("Component", "master status x y orientation")
Net = collections.namedtuple("Net", "connections wiring")
Pin = collections.namedtuple("Pin", "net direction x y layers text")


# LEF READER
# Layers with their types, fixed vias with their layers, and for each macro its size and the
# direction, use and centre of each pin (first port, in microns).
def read_lef(paths):
    library = {"layers": {}, "vias": {}, "macros": {}}
    for path in paths:
        try:
            with open(path, encoding="utf-8", errors="replace") as stream:
                read_lef_stream(library, stream)
        except OSError as error:
            raise DefError(f"{path}: cannot read ({error.strerror})")
        except (ValueError, IndexError) as error:
            raise DefError(f"{path}: unparsed LEF ({error})")
    if not library["layers"]:
        raise DefError("no LAYER definitions in the LEF files, so the technology LEF is missing")
    return library


def read_lef_stream(library, stream):
    block = None  # (kind, name) of the open top-level block
    macro = pin = None
    port = obstruction = False
    for line in stream:
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        key = words[0]

        if block is None:
            if key in ("LAYER", "VIA", "VIARULE", "SITE", "MACRO", "NONDEFAULTRULE") and len(words) > 1:
                block = (key, words[1])
                if key == "LAYER":
                    library["layers"].setdefault(words[1], None)
                elif key == "VIA":
                    library["vias"][words[1]] = set()
                elif key == "MACRO":
                    macro = {"size": None, "pins": {}}
                    library["macros"][words[1]] = macro
            elif key in ("UNITS", "PROPERTYDEFINITIONS", "SPACING"):
                block = (key, key)
            continue

        kind, name = block
        if key == "END" and len(words) > 1 and words[1] == name:
            block, macro, pin = None, None, None
            continue
        if kind == "LAYER" and key == "TYPE" and len(words) > 1:
            library["layers"][name] = words[1]
        elif kind == "VIA" and key == "LAYER" and len(words) > 1:
            library["vias"][name].add(words[1])
        elif kind == "MACRO":
            if obstruction:
                obstruction = key != "END"
            elif pin is not None:
                if key == "END" and len(words) == 1:
                    port = False
                    pin["ports"] += 1
                elif key == "END":
                    pin = None
                elif key == "DIRECTION":
                    pin["direction"] = words[1].rstrip(";")
                elif key == "USE":
                    pin["use"] = words[1].rstrip(";")
                elif key == "PORT":
                    port = True
                elif key == "RECT" and port and pin["ports"] == 0:
                    values = [float(word.rstrip(";")) for word in words[1:] if word not in (";", "MASK")][-4:]
                    pin["rects"].append(values)
            elif key == "PIN" and len(words) > 1:
                pin = {"direction": None, "use": "SIGNAL", "rects": [], "ports": 0}
                macro["pins"][words[1]] = pin
            elif key == "OBS":
                obstruction = True
            elif key == "SIZE" and len(words) >= 4:
                macro["size"] = (float(words[1]), float(words[3]))


# DEF READER
def read_def(path):
    design = {"path": path, "units": None, "components": {}, "pins": {}, "nets": {}, "special": [],
              "vias": {}, "floorplan": [], "other": collections.defaultdict(list), "declared": {}}
    section = None
    pending = []
    first_line = 0
    finished = set()
    try:
        with open(path, encoding="utf-8") as stream:
            for number, line in enumerate(stream, 1):
                if not pending:
                    text = line.strip()
                    if not text or text.startswith("#"):
                        continue
                    if text.startswith("END"):
                        words = text.split()
                        if section and words[1:2] == [section]:
                            finished.add(section)
                            section = None
                            continue
                        if section is None:
                            continue
                        raise DefError(f"{path}:{number}: {text[:60]} inside {section}")
                    first_line = number
                words = line.split()
                pending.extend(words)
                if not pending or not pending[-1].endswith(";") or pending[-1].endswith("\\;"):
                    continue
                statement = pending
                pending = []
                if statement[-1] != ";":
                    statement[-1] = statement[-1][:-1]
                    statement.append(";")
                where = f"{path}:{first_line}"
                if section == "NETS":
                    add_net(design, statement, where)
                elif section == "COMPONENTS":
                    add_component(design, statement, where)
                elif section == "SPECIALNETS":
                    design["special"].append(" ".join(statement))
                elif section == "PINS":
                    add_pin(design, statement, where)
                elif section == "VIAS":
                    add_via(design, statement, where)
                elif section is not None:
                    design["other"][section].append(" ".join(statement))
                else:
                    section = read_header(design, statement, where)
    except OSError as error:
        raise DefError(f"{path}: cannot read ({error.strerror})")
    except UnicodeDecodeError:
        raise DefError(f"{path}: not a text file")

    if pending:
        raise DefError(f"{path}:{first_line}: statement without its closing semicolon")
    if section is not None:
        raise DefError(f"{path}: {section} section without its END")
    if design["units"] is None:
        raise DefError(f"{path}: no UNITS DISTANCE MICRONS line")
    for name, key in (("COMPONENTS", "components"), ("NETS", "nets"), ("PINS", "pins"),
                      ("SPECIALNETS", "special"), ("VIAS", "vias")):
        declared = design["declared"].get(name)
        if declared is None:
            if name in ("COMPONENTS", "NETS", "SPECIALNETS"):
                raise DefError(f"{path}: no {name} section")
            continue
        if name not in finished:
            raise DefError(f"{path}: {name} section without its END")
        if len(design[key]) != declared:
            raise DefError(f"{path}: {name} declares {declared} but {len(design[key])} were read")
        if declared == 0 and name in ("COMPONENTS", "NETS", "SPECIALNETS"):
            raise DefError(f"{path}: the {name} section is empty")
    return design


def read_header(design, statement, where):
    keyword = statement[0]
    try:
        if keyword == "UNITS":
            design["units"] = int(statement[3])
        elif keyword in FLOORPLAN_KEYS:
            design["floorplan"].append(" ".join(statement))
        elif len(statement) == 3 and statement[1].isdigit():
            design["declared"][keyword] = int(statement[1])
            return keyword
    except (IndexError, ValueError):
        raise DefError(f"{where}: unparsed {keyword} line: {' '.join(statement)[:120]}")
    return None


def add_component(design, statement, where):
    def unparsed():
        return DefError(f"{where}: unparsed component: {' '.join(statement)[:160]}")

    if statement[0] != "-" or len(statement) < 4 or statement[3] not in ("+", ";"):
        raise unparsed()
    name, master = statement[1], statement[2]
    status, x, y, orientation = None, None, None, None
    index = 3
    last = len(statement) - 1
    while index < last:
        if statement[index] != "+" or index + 1 >= last:
            raise unparsed()
        key = statement[index + 1]
        if key in ("PLACED", "FIXED", "COVER"):
            fields = statement[index + 2:index + 7]
            if len(fields) < 5 or fields[0] != "(" or fields[3] != ")" or fields[4] not in ORIENTATIONS:
                raise unparsed()
            try:
                x, y = int(fields[1]), int(fields[2])
            except ValueError:
                raise unparsed()
            status, orientation = key, fields[4]
            index += 7
        elif key == "UNPLACED":
            status = key
            index += 2
        else:
            index += 2
            while index < last and statement[index] != "+":
                index += 1
    if name in design["components"]:
        raise DefError(f"{where}: component {name} appears twice")
    design["components"][name] = Component(master, status, x, y, orientation)


def add_pin(design, statement, where):
    if statement[0] != "-" or len(statement) < 3:
        raise DefError(f"{where}: unparsed pin: {' '.join(statement)[:120]}")
    net, direction, x, y = None, None, None, None
    layers = set()
    try:
        for index, word in enumerate(statement):
            if word != "+":
                continue
            key = statement[index + 1]
            if key == "NET":
                net = statement[index + 2]
            elif key == "DIRECTION":
                direction = statement[index + 2]
            elif key in ("LAYER", "POLYGON"):
                layers.add(statement[index + 2])
            elif key in ("PLACED", "FIXED", "COVER") and x is None:
                x, y = int(statement[index + 3]), int(statement[index + 4])
    except (IndexError, ValueError):
        raise DefError(f"{where}: unparsed pin: {' '.join(statement)[:120]}")
    design["pins"][statement[1]] = Pin(net, direction, x, y, layers, " ".join(statement))


def add_via(design, statement, where):
    if statement[0] != "-" or len(statement) < 3:
        raise DefError(f"{where}: unparsed via: {' '.join(statement)[:120]}")
    layers = set()
    for index, word in enumerate(statement[:-1]):
        if word == "LAYERS" and statement[index - 1] == "+":
            layers.update(statement[index + 1:index + 4])
        elif word in ("RECT", "POLYGON") and statement[index - 1] == "+":
            layers.add(statement[index + 1])
    if not layers:
        raise DefError(f"{where}: via {statement[1]} without layers")
    design["vias"][statement[1]] = layers


def add_net(design, statement, where):
    def unparsed():
        return DefError(f"{where}: unparsed net: {' '.join(statement)[:160]}")

    if statement[0] != "-" or len(statement) < 3:
        raise unparsed()
    name = statement[1]
    connections = []
    index = 2
    last = len(statement) - 1
    while index < last and statement[index] in ("(", "MUSTJOIN"):
        if statement[index] == "MUSTJOIN":
            index += 1
        try:
            close = statement.index(")", index)
        except ValueError:
            raise unparsed()
        fields = statement[index + 1:close]
        if statement[index] != "(" or len(fields) < 2:
            raise unparsed()
        connections.append((fields[0], fields[1]))
        index = close + 1
    wiring = []
    while index < last:
        if statement[index] != "+" or index + 1 >= last:
            raise unparsed()
        key = statement[index + 1]
        end = index + 2
        while end < last and statement[end] != "+":
            end += 1
        if key in ROUTING_KEYS:
            wiring.append(" ".join(statement[index + 1:end]))
        elif key not in NET_KEYS and key != "SYNTHESIZED":
            raise unparsed()
        index = end
    if name in design["nets"]:
        raise DefError(f"{where}: net {name} appears twice")
    design["nets"][name] = Net(frozenset(connections), " + ".join(wiring))


# WIRING SHAPES
# A path is cut into one shape per pair of points, so a rerouted net is compared piece by piece.
def wiring_shapes(net, wiring, via_layers, routing_layers):
    shapes = collections.Counter()
    if not wiring:
        return shapes
    for part in wiring.split(" + "):
        tokens = part.split()[1:]
        if tokens and tokens[0] == "NOSHIELD":
            tokens = tokens[1:]
        elements = []
        for token in tokens:
            if token == "NEW":
                elements.append([])
            elif not elements:
                elements.append([token])
            else:
                elements[-1].append(token)
        try:
            for element in elements:
                add_element_shapes(shapes, element, via_layers, routing_layers)
        except (IndexError, ValueError, KeyError, TypeError) as error:
            raise DefError(f"net {net}: unparsed wiring ({error}): {part[:160]}")
    return shapes


def add_element_shapes(shapes, element, via_layers, routing_layers):
    layer = element[0]
    index = 1
    count = len(element)
    while index < count and element[index] in ("TAPER", "TAPERRULE", "STYLE"):
        index += 1 if element[index] == "TAPER" else 2
    point = None
    while index < count:
        token = element[index]
        if token == "(":
            close = element.index(")", index)
            values = element[index + 1:close]
            x = point[0] if values[0] == "*" else int(values[0])
            y = point[1] if values[1] == "*" else int(values[1])
            if point is not None:
                shapes[("wire", layer, min(point, (x, y)), max(point, (x, y)))] += 1
            point = (x, y)
            index = close + 1
        elif token == "MASK":
            index += 2
        elif token == "RECT":
            if element[index + 1] != "(" or element[index + 6] != ")":
                raise ValueError("RECT")
            left, bottom, right, top = (int(value) for value in element[index + 2:index + 6])
            shapes[("rect", layer, (point[0] + left, point[1] + bottom, point[0] + right, point[1] + top))] += 1
            index += 7
        elif token == "VIRTUAL":
            point = (int(element[index + 2]), int(element[index + 3]))
            index += 5
        else:
            if token not in via_layers:
                raise KeyError(f"via {token} has no definition")
            shapes[("via", token, point)] += 1
            others = [name for name in via_layers[token] if name in routing_layers and name != layer]
            if layer in via_layers[token] and len(others) == 1:
                layer = others[0]
            index += 2 if index + 1 < count and element[index + 1] in ORIENTATIONS else 1
    if point is None:
        raise ValueError("no point")


def shape_layers(shape, via_layers):
    return via_layers[shape[1]] if shape[0] == "via" else {shape[1]}


# PIN PLACES
def pin_place(design, library, instance, pin):
    if instance == "PIN":
        top = design["pins"].get(pin)
        return (top.x, top.y) if top and top.x is not None else None
    component = design["components"].get(instance)
    if component is None or component.x is None:
        return None
    macro = library["macros"].get(component.master)
    units = design["units"]
    if macro is None or macro["size"] is None or not macro["pins"].get(pin, {}).get("rects"):
        return component.x, component.y
    rects = macro["pins"][pin]["rects"]
    px = (min(rect[0] for rect in rects) + max(rect[2] for rect in rects)) / 2 * units
    py = (min(rect[1] for rect in rects) + max(rect[3] for rect in rects)) / 2 * units
    width, height = macro["size"][0] * units, macro["size"][1] * units
    offset = {"N": (px, py), "S": (width - px, height - py), "FN": (width - px, py), "FS": (px, height - py),
              "W": (height - py, px), "E": (py, width - px), "FW": (py, px), "FE": (height - py, width - px)}
    dx, dy = offset[component.orientation]
    return component.x + dx, component.y + dy


def pin_direction(design, library, instance, pin):
    if instance == "PIN":
        top = design["pins"].get(pin)
        if top is None or top.direction is None:
            return None
        # A top-level input drives the block from outside, and an output is a load.
        return {"INPUT": "OUTPUT", "OUTPUT": "INPUT"}.get(top.direction, top.direction)
    component = design["components"].get(instance)
    if component is None:
        return None
    macro = library["macros"].get(component.master)
    if macro is None or pin not in macro["pins"]:
        return None
    return macro["pins"][pin]["direction"]


# COMPARISON
def compare(start, fix, library):
    result = {}
    units = fix["units"]
    if start["units"] != units:
        raise DefError(f"the DEFs differ in units ({start['units']} and {units} per um)")
    via_layers = dict(library["vias"])
    via_layers.update(start["vias"])
    via_layers.update(fix["vias"])
    routing_layers = {name for name, kind in library["layers"].items() if kind == "ROUTING"}
    result["via_layers"] = via_layers

    # Components
    moves = collections.defaultdict(list)
    for name, old in start["components"].items():
        new = fix["components"].get(name)
        if new is None:
            moves["removed"].append(name)
        elif new.master != old.master:
            moves["other master"].append(name)
        elif (new.x, new.y) != (old.x, old.y):
            moves["moved"].append(name)
        elif new.orientation != old.orientation:
            moves["re-oriented"].append(name)
        elif new.status != old.status:
            moves["other status"].append(name)
    moves["added"] = [name for name in fix["components"] if name not in start["components"]]
    result["components"] = moves

    # Nets
    changes = {}
    added_shapes, removed_shapes = collections.Counter(), collections.Counter()
    net_shapes = {}
    for name in list(start["nets"]) + [name for name in fix["nets"] if name not in start["nets"]]:
        old, new = start["nets"].get(name), fix["nets"].get(name)
        if old is not None and new is not None and old == new:
            continue
        if old is None:
            status = "new"
        elif new is None:
            status = "removed"
        elif old.connections != new.connections:
            status = "connections changed"
        else:
            status = "rerouted only"
        old_shapes = wiring_shapes(name, old.wiring, via_layers, routing_layers) if old else collections.Counter()
        new_shapes = wiring_shapes(name, new.wiring, via_layers, routing_layers) if new else collections.Counter()
        if status == "rerouted only" and old_shapes == new_shapes:
            continue
        plus, minus = new_shapes - old_shapes, old_shapes - new_shapes
        added_shapes.update(plus)
        removed_shapes.update(minus)
        changes[name] = status
        net_shapes[name] = (plus, minus)
    result["nets"] = changes
    result["net_shapes"] = net_shapes
    result["added_shapes"] = added_shapes
    result["removed_shapes"] = removed_shapes

    # Top-level pins, power grid and floorplan
    texts = [{name: pin.text for name, pin in design["pins"].items()} for design in (start, fix)]
    result["pins"] = sorted(name for name in set(texts[0]) | set(texts[1]) if texts[0].get(name) != texts[1].get(name))
    special_plus = collections.Counter(fix["special"]) - collections.Counter(start["special"])
    special_minus = collections.Counter(start["special"]) - collections.Counter(fix["special"])
    result["special"] = (special_plus, special_minus)
    result["floorplan"] = (collections.Counter(start["floorplan"]) != collections.Counter(fix["floorplan"]))
    result["other"] = sorted(section for section in set(start["other"]) | set(fix["other"])
                             if collections.Counter(start["other"].get(section, []))
                             != collections.Counter(fix["other"].get(section, [])))

    # Spare pin connections
    spare_pins = [{}, {}]
    for side, design in enumerate((start, fix)):
        for net_name, net in design["nets"].items():
            for instance, pin in net.connections:
                if instance.startswith("spare_g"):
                    spare_pins[side][instance, pin] = net_name
    used = set()
    for key in set(spare_pins[0]) | set(spare_pins[1]):
        if SPARE.match(key[0]) and spare_pins[0].get(key) != spare_pins[1].get(key):
            used.add(key[0])
    result["spare_pins"] = spare_pins
    result["used"] = sorted(used)
    return result


def special_layers(statement, via_layers):
    layers = set()
    tokens = statement.split()
    for index, token in enumerate(tokens[:-1]):
        if token in ROUTING_KEYS or token in ("NEW", "SHIELD"):
            layers.add(tokens[index + 1])
        elif token in ("RECT", "POLYGON") and tokens[index - 1] == "+":
            layers.add(tokens[index + 1])
        elif token in via_layers:
            layers.update(via_layers[token])
    return layers


# REPORT
def build_report(start, fix, library, result):
    lines = []
    checks = []
    units = fix["units"]
    via_layers = result["via_layers"]
    layer_order = list(library["layers"])
    layer_types = library["layers"]
    spare_pins = result["spare_pins"]
    fix_nets = fix["nets"]

    def check(name, failures, limit=8):
        if failures:
            detail = "; ".join(failures[:limit])
            if len(failures) > limit:
                detail += f"; and {len(failures) - limit} more"
            checks.append(f"FAIL {name}: {detail}")
        else:
            checks.append(f"PASS {name}")

    def place_text(component):
        if component.x is None:
            return "( unplaced )"
        return f"( {component.x / units:.3f} {component.y / units:.3f} )"

    # Spares used
    lines.append("SPARES USED")
    lines.append("Distances are Manhattan, in um, from the spare's pin to each other pin on its net. "
                 "Pins on a spare tie net are listed as tied.")
    lines.append(f"{'instance':<18}{'kind':<10}{'group':<7}{'location (um)':<26}{'taps':>5}{'max (um)':>10}")
    kinds, groups = collections.Counter(), collections.Counter()
    floating, open_outputs, new_ties, left_tied, unknown = [], [], [], [], []
    for spare in result["used"]:
        component = fix["components"].get(spare) or start["components"][spare]
        kind = component.master.replace(CELL_PREFIX, "")
        group = "g" + SPARE.match(spare).group(1)
        kinds[kind] += 1
        groups[group] += 1
        macro = library["macros"].get(component.master)
        if macro is None:
            unknown.append(f"{spare} ({component.master} not in the LEF files)")
            lines.append(f"{spare:<18}{kind:<10}{group:<7}{place_text(component):<26}")
            continue
        rows = []
        largest = 0.0
        tap_count = 0
        for pin, info in sorted(macro["pins"].items()):
            if info["use"] in ("POWER", "GROUND"):
                continue
            net_name = spare_pins[1].get((spare, pin))
            start_net = spare_pins[0].get((spare, pin))
            if net_name is None:
                rows.append(f"    {pin:<5} {info['direction'].lower():<7}open")
                if info["direction"] == "INPUT":
                    floating.append(f"{spare} {pin} is on no net")
                else:
                    open_outputs.append(f"{spare} {pin} is on no net")
                continue
            if TIE_NET.match(net_name):
                rows.append(f"    {pin:<5} {info['direction'].lower():<7}tied to {net_name}")
                if net_name == start_net:
                    left_tied.append(f"{spare} {pin}")
                else:
                    new_ties.append(f"{spare} {pin} moved to {net_name}")
                continue
            here = pin_place(fix, library, spare, pin)
            taps = []
            for instance, tap_pin in sorted(fix_nets[net_name].connections):
                if instance == spare:
                    continue
                there = pin_place(fix, library, instance, tap_pin)
                if here is None or there is None:
                    taps.append((None, instance, tap_pin))
                    continue
                distance = (abs(here[0] - there[0]) + abs(here[1] - there[1])) / units
                taps.append((distance, instance, tap_pin))
                largest = max(largest, distance)
            tap_count += len(taps)
            taps.sort(key=lambda tap: (tap[0] is None, -(tap[0] or 0)))
            named = [f"{instance}/{tap_pin} " + ("unplaced" if distance is None else f"{distance:.1f}")
                     for distance, instance, tap_pin in taps[:LISTED_TAPS]]
            if len(taps) > LISTED_TAPS:
                named.append(f"and {len(taps) - LISTED_TAPS} more")
            rows.append(f"    {pin:<5} {info['direction'].lower():<7}{net_name}: "
                        + (", ".join(named) or "no other pin"))
        lines.append(f"{spare:<18}{kind:<10}{group:<7}{place_text(component):<26}"
                     f"{tap_count:>5}{largest:>10.1f}")
        lines.extend(rows)
    if not result["used"]:
        lines.append("none")
    lines.append("")
    lines.append(f"Spares used: {len(result['used'])}")
    lines.append("By kind: " + (", ".join(f"{kind} {count}" for kind, count in sorted(kinds.items())) or "none"))
    lines.append("By group: " + (", ".join(f"{group} {count}" for group, count in sorted(groups.items())) or "none"))
    lines.append("")

    # Nets changed
    lines.append("NETS CHANGED")
    changes = result["nets"]
    lines.append(f"{'net':<48}{'change':<22}{'pins':>11}{'added (um)':>12}{'removed (um)':>14}")
    statuses = collections.Counter()
    for name, status in sorted(changes.items(), key=lambda item: (item[1], item[0])):
        statuses[status] += 1
        plus, minus = result["net_shapes"][name]
        old, new = start["nets"].get(name), fix_nets.get(name)
        pins = f"{len(old.connections) if old else '-'} -> {len(new.connections) if new else '-'}"
        grown = sum(wire_length(shape) * count for shape, count in plus.items()) / units
        cut = sum(wire_length(shape) * count for shape, count in minus.items()) / units
        lines.append(f"{name:<48}{status:<22}{pins:>11}{grown:>12.2f}{cut:>14.2f}")
    if not changes:
        lines.append("none")
    lines.append("")
    for status in ("new", "connections changed", "rerouted only", "removed"):
        lines.append(f"{status:<22}{statuses[status]:>7}")
    lines.append(f"{'total':<22}{len(changes):>7}")
    lines.append("")

    # Wire by layer
    lines.append("WIRE BY LAYER")
    wires = {side: collections.Counter() for side in ("added", "removed")}
    vias = {side: collections.Counter() for side in ("added", "removed")}
    for side, shapes in (("added", result["added_shapes"]), ("removed", result["removed_shapes"])):
        for shape, count in shapes.items():
            if shape[0] == "wire":
                wires[side][shape[1]] += wire_length(shape) * count
            elif shape[0] == "via":
                for layer in via_layers[shape[1]]:
                    if layer_types.get(layer) == "CUT":
                        vias[side][layer] += count
    lines.append(f"{'layer':<8}{'added (um)':>12}{'removed (um)':>14}{'net (um)':>12}")
    for layer in layer_order:
        if layer_types[layer] == "ROUTING":
            plus, minus = wires["added"][layer] / units, wires["removed"][layer] / units
            lines.append(f"{layer:<8}{plus:>12.2f}{minus:>14.2f}{plus - minus:>+12.2f}")
    plus, minus = sum(wires["added"].values()) / units, sum(wires["removed"].values()) / units
    lines.append(f"{'total':<8}{plus:>12.2f}{minus:>14.2f}{plus - minus:>+12.2f}")
    lines.append("")
    lines.append(f"{'cut':<8}{'added':>12}{'removed':>14}{'net':>12}")
    for layer in layer_order:
        if layer_types[layer] == "CUT":
            plus, minus = vias["added"][layer], vias["removed"][layer]
            lines.append(f"{layer:<8}{plus:>12}{minus:>14}{plus - minus:>+12}")
    plus, minus = sum(vias["added"].values()), sum(vias["removed"].values())
    lines.append(f"{'total':<8}{plus:>12}{minus:>14}{plus - minus:>+12}")
    lines.append("")

    # Masks
    lines.append("MASKS THAT CHANGE")
    changed_layers = set()
    for shape in list(result["added_shapes"]) + list(result["removed_shapes"]):
        changed_layers.update(shape_layers(shape, via_layers))
    special_plus, special_minus = result["special"]
    for statement in list(special_plus) + list(special_minus):
        changed_layers.update(special_layers(statement, via_layers))
    for name in result["pins"]:
        for design in (start, fix):
            if name in design["pins"]:
                changed_layers.update(design["pins"][name].layers)
    moves = result["components"]
    cell_changes = sum(len(moves[kind]) for kind in moves if kind != "other status")
    ordered = [layer for layer in layer_order if layer in changed_layers]
    ordered += sorted(changed_layers - set(layer_order))
    lines.append("Routing and cut layers: " + (", ".join(ordered) if ordered else "none"))
    if cell_changes:
        lines.append(f"Base layers (wells, diffusion, poly, implants and the cells' own li1 and mcon) can change, "
                     f"because {cell_changes} components differ.")
    else:
        lines.append("Base layers (wells, diffusion, poly, implants and the cells' own li1 and mcon) do not change. "
                     "The component check covers them.")
    if result["other"]:
        lines.append("Other sections that differ: " + ", ".join(result["other"]))
    lines.append("")

    # Checks
    notes = []

    # Name logic cells ahead of fill and taps, which are many and tell less.
    def examples(names):
        masters = [fix["components"].get(name) or start["components"][name] for name in names]
        ranked = sorted((bool(PHYSICAL.search(component.master)), name) for name, component in zip(names, masters))
        return ", ".join(name for _, name in ranked[:3]) + (", ..." if len(names) > 3 else "")

    component_failures = [f"{len(moves[kind])} {kind} ({examples(moves[kind])})"
                          for kind in ("added", "removed", "moved", "re-oriented", "other master") if moves[kind]]
    check("components", component_failures)
    if moves["other status"]:
        notes.append(f"Components with another placement status only ({len(moves['other status'])}): "
                     f"{examples(moves['other status'])}")

    check("spares used", [] if result["used"] else ["no spare changed its connections"])

    # Drivers and loads on every changed net, so a load moved off its net cannot float either.
    drivers, loads, missing = {}, {}, set()
    nets_to_check = {spare_pins[1][key] for key in spare_pins[1] if key[0] in result["used"]}
    nets_to_check |= {name for name in changes if name in fix_nets}
    for name in nets_to_check:
        drivers[name], loads[name] = [], []
        for instance, pin in fix_nets[name].connections:
            direction = pin_direction(fix, library, instance, pin)
            if direction is None:
                master = fix["components"][instance].master if instance in fix["components"] else "no component"
                missing.add(f"{instance} {pin} ({master})")
                continue
            if direction in DRIVING:
                drivers[name].append((instance, pin))
            if direction in ("INPUT", "INOUT"):
                loads[name].append((instance, pin))
    for spare in result["used"]:
        component = fix["components"].get(spare)
        macro = library["macros"].get(component.master) if component else None
        if macro is None:
            continue
        for pin, info in sorted(macro["pins"].items()):
            name = spare_pins[1].get((spare, pin))
            if name is None or info["use"] in ("POWER", "GROUND"):
                continue
            if info["direction"] == "INPUT" and not drivers.get(name):
                floating.append(f"{spare} {pin} on undriven net {name}")
            if info["direction"] == "OUTPUT" and not [load for load in loads[name] if load[0] != spare]:
                open_outputs.append(f"{spare} {pin} drives no load on {name}")
    for name in sorted(changes):
        if name in fix_nets and not drivers.get(name):
            floating.extend(f"{instance} {pin} on undriven net {name}"
                            for instance, pin in sorted(loads.get(name, [])) if not SPARE.match(instance))
    unknown.extend(sorted(missing))
    check("pin directions known", unknown)
    check("floating inputs", sorted(set(floating)))
    check("spare outputs loaded", sorted(set(open_outputs)))
    check("single driver", [f"{name} driven by " + ", ".join(f"{instance} {pin}" for instance, pin in sorted(found))
                            for name, found in sorted(drivers.items()) if len(found) > 1])
    check("spare inputs tied", new_ties)
    if left_tied:
        notes.append(f"Inputs of used spares left tied ({len(left_tied)}): " + ", ".join(left_tied))

    power = []
    met5_nets = sorted(name for name, (plus, minus) in result["net_shapes"].items()
                       if any(POWER_LAYER in shape_layers(shape, via_layers) for shape in list(plus) + list(minus)))
    if met5_nets:
        power.append(f"{len(met5_nets)} nets changed on {POWER_LAYER} ({', '.join(met5_nets[:3])})")
    if special_plus or special_minus:
        power.append(f"SPECIALNETS differ in {sum(special_plus.values())} added and "
                     f"{sum(special_minus.values())} removed statements")
    check("power grid", power)

    ties = [name for name, component in start["components"].items() if TIE.match(name)]
    lost = [name for name in ties if name not in fix["components"]
            or fix["components"][name].master != start["components"][name].master]
    check("tie cells kept", ([] if ties else ["no spare tie cell in the start DEF"]) + lost)
    def loaded(name, side):
        design = (start, fix)[side]
        nets = {spare_pins[side].get((name, pin)) for pin in ("LO", "HI")} - {None}
        return any(instance != name for net in nets for instance, pin in design["nets"][net].connections)

    idle = sorted(name for name in ties if name not in lost and loaded(name, 0) and not loaded(name, 1))
    if idle:
        notes.append(f"Tie cells left without a load, which stay ({len(idle)}): " + ", ".join(idle))

    floorplan = []
    if result["floorplan"]:
        floorplan.append("die area, rows or tracks differ")
    if result["pins"]:
        floorplan.append(f"{len(result['pins'])} top-level pins differ ({', '.join(result['pins'][:3])})")
    floorplan.extend(f"{section} differs" for section in result["other"])
    check("floorplan and pins", floorplan)

    if notes:
        lines.append("NOTES")
        lines.extend(notes)
        lines.append("")
    lines.append("CHECKS")
    lines.extend(checks)
    passed = all(line.startswith("PASS") for line in checks)
    lines.append("FIX REPORT PASS" if passed else "FIX REPORT FAIL")
    return lines, checks, passed


def wire_length(shape):
    if shape[0] != "wire":
        return 0
    (x1, y1), (x2, y2) = shape[2], shape[3]
    return abs(x2 - x1) + abs(y2 - y1)


def default_lefs(start_path):
    home = os.environ.get("FLOW_HOME")
    if not home:
        raise DefError("no --lef given and FLOW_HOME is not set")
    platform = os.path.join(home, "platforms", "sky130hd", "lef")
    paths = [os.path.join(platform, "sky130_fd_sc_hd.tlef"), os.path.join(platform, "sky130_fd_sc_hd_merged.lef")]
    return paths + sorted(glob.glob(os.path.join(os.path.dirname(start_path), "macros", "*.lef")))


def run_report(arguments, start_path, fix_path, report_path):
    began = time.time()
    lefs = arguments.lef or default_lefs(start_path)
    library = read_lef(lefs)
    start = read_def(start_path)
    fix = read_def(fix_path)
    result = compare(start, fix, library)
    lines, checks, passed = build_report(start, fix, library, result)
    header = [f"{'Start DEF':<11}{start_path}", f"{'Fix DEF':<11}{fix_path}",
              f"{'LEF':<11}{', '.join(lefs)}",
              f"{'Components':<11}{len(start['components'])} start, {len(fix['components'])} fix",
              f"{'Nets':<11}{len(start['nets'])} start, {len(fix['nets'])} fix",
              f"{'Run time':<11}{time.time() - began:.0f} s", ""]
    directory = os.path.dirname(report_path)
    if directory:
        os.makedirs(directory, exist_ok=True)
    with open(report_path, "w", encoding="utf-8") as stream:
        stream.write("\n".join(header + lines) + "\n")
    for line in checks:
        print(line)
    print("FIX REPORT PASS" if passed else "FIX REPORT FAIL")
    print(f"report: {report_path}")
    return 0 if passed else 1


# SELFTEST
# Each bad case is the good fix DEF with one text edit, so the failure it makes is known.
def first_used_pin(start_path, fix_path, library, want):
    start_pins = scan_spare_pins(start_path)
    masters = scan_spare_masters(fix_path)
    for (instance, pin), (net, number) in sorted(scan_spare_pins(fix_path).items()):
        if TIE_NET.match(net) or start_pins.get((instance, pin), (None,))[0] == net:
            continue
        macro = library["macros"].get(masters.get(instance))
        if macro and macro["pins"].get(pin, {}).get("direction") == want:
            return instance, pin, number
    raise DefError(f"{fix_path}: no used spare with a connected {want.lower()} pin")


def scan_spare_pins(path):
    pins = {}
    inside = False
    net = None
    pattern = re.compile(r"\( (spare_g\d+_u\d+) (\S+) \)")
    with open(path, encoding="utf-8") as stream:
        for number, line in enumerate(stream, 1):
            if not inside:
                inside = line.startswith("NETS ")
                continue
            if line.startswith("END NETS"):
                break
            if line.startswith("    - "):
                net = line.split()[1]
            if "spare_g" in line:
                for instance, pin in pattern.findall(line):
                    pins[instance, pin] = (net, number)
    return pins


def scan_spare_masters(path):
    masters = {}
    with open(path, encoding="utf-8") as stream:
        for line in stream:
            if line.startswith("    - spare_g"):
                words = line.split()
                masters[words[1]] = words[2]
            elif line.startswith("END COMPONENTS"):
                break
    return masters


def edit_def(source, target, edit):
    with open(source, encoding="utf-8") as reader, open(target, "w", encoding="utf-8") as writer:
        done = False
        for number, line in enumerate(reader, 1):
            if not done:
                changed = edit(number, line)
                if changed is not None:
                    line, done = changed, True
            writer.write(line)
    if not done:
        raise DefError(f"{source}: the selftest edit for {target} found nothing to change")


def one_site_move(moved):
    def edit(number, line):
        words = line.split()
        if (len(words) > 8 and words[0] == "-" and words[3] == "+" and words[4] == "PLACED"
                and not words[1].startswith("spare_g") and words[2].startswith(CELL_PREFIX)
                and not PHYSICAL.search(words[2])):
            words[6] = str(int(words[6]) + 460)
            moved.append(words[1])
            return "    " + " ".join(words) + "\n"
        return None
    return edit


def cut_pin(instance, pin, line_number):
    def edit(number, line):
        if number != line_number:
            return None
        return line.replace(f" ( {instance} {pin} )", "", 1)
    return edit


def run_selftest(arguments):
    directory, (start_path, fix_path, frozen_path) = arguments.selftest, arguments.files
    os.makedirs(directory, exist_ok=True)
    lefs = arguments.lef or default_lefs(start_path)
    library = read_lef(lefs)

    # Bad inputs
    floating_spare, floating_pin, floating_line = first_used_pin(start_path, fix_path, library, "INPUT")
    output_spare, output_pin, output_line = first_used_pin(start_path, fix_path, library, "OUTPUT")
    moved = []
    edit_def(fix_path, os.path.join(directory, "floating.def"), cut_pin(floating_spare, floating_pin, floating_line))
    edit_def(fix_path, os.path.join(directory, "unloaded.def"), cut_pin(output_spare, output_pin, output_line))
    edit_def(fix_path, os.path.join(directory, "moved.def"), one_site_move(moved))
    absent = os.path.join(directory, "absent.def")
    if os.path.exists(absent):
        os.remove(absent)

    # case, start, fix, exit status, start and part of the line that the log must hold
    cases = [
        ("good", start_path, fix_path, 0, "FIX REPORT PASS", ""),
        ("floating", start_path, os.path.join(directory, "floating.def"), 1,
         "FAIL floating inputs:", f"{floating_spare} {floating_pin} is on no net"),
        ("unloaded", start_path, os.path.join(directory, "unloaded.def"), 1,
         "FAIL spare outputs loaded:", f"{output_spare} {output_pin} is on no net"),
        ("moved", start_path, os.path.join(directory, "moved.def"), 1, "FAIL components:", f"1 moved ({moved[0]})"),
        ("frozen", frozen_path, start_path, 1, "FAIL components:", "other master"),
        ("missing", start_path, absent, 2, f"fix_report: {absent}:", "cannot read"),
    ]
    lef_options = [word for path in lefs for word in ("--lef", path)]

    def run(case):
        name, start, fix, status, prefix, fragment = case
        command = [sys.executable, os.path.abspath(__file__)] + lef_options + [
            start, fix, os.path.join(directory, f"{name}.rpt")]
        began = time.time()
        log_path = os.path.join(directory, f"{name}.log")
        with open(log_path, "w", encoding="utf-8") as log:
            code = subprocess.call(command, stdout=log, stderr=subprocess.STDOUT)
        with open(log_path, encoding="utf-8") as log:
            text = log.read().splitlines()
        found = [line for line in text if line.startswith(prefix) and fragment in line]
        ending = {0: "FIX REPORT PASS", 1: "FIX REPORT FAIL"}.get(status)
        behaved = code == status and bool(found) and (ending is None or ending in text)
        detail = found[0] if found else f"no line '{prefix} ... {fragment}'"
        if len(detail) > 140:
            detail = detail[:80] + " ... " + fragment if fragment else detail[:137] + "..."
        return behaved, (f"{'PASS' if behaved else 'FAIL'} {name}: exit {code} (expected {status}), "
                         f"{time.time() - began:.0f} s, {detail}")

    # Three reports at a time keep the selftest within four cores.
    with concurrent.futures.ThreadPoolExecutor(max_workers=3) as pool:
        outcomes = list(pool.map(run, cases))
    for _, line in outcomes:
        print(line)
    passed = all(behaved for behaved, _ in outcomes)
    print("FIX REPORT SELFTEST PASS" if passed else "FIX REPORT SELFTEST FAIL")
    return 0 if passed else 1


def main():
    parser = argparse.ArgumentParser(
        usage="%(prog)s [--lef LEF] START.def FIX.def REPORT.rpt\n"
              "       %(prog)s [--lef LEF] --selftest DIR START.def FIX.def FROZEN.def",
        description="Report a metal-only fix made from spare cells, comparing the fix's DEF with the start DEF.")
    parser.add_argument("--lef", action="append",
                        help="technology, cell or macro LEF, repeated (default: the platform's LEF files from "
                             "FLOW_HOME and macros/*.lef beside the start DEF)")
    parser.add_argument("--selftest", metavar="DIR", help="build the bad cases in DIR and check the report on them")
    parser.add_argument("files", nargs=3, metavar="FILE",
                        help="the two DEFs and the report, or the selftest's three DEFs")
    arguments = parser.parse_args()

    try:
        if arguments.selftest:
            return run_selftest(arguments)
        return run_report(arguments, *arguments.files)
    except DefError as error:
        print(f"fix_report: {error}", file=sys.stderr)
        return 2


if __name__ == "__main__":
    sys.exit(main())
