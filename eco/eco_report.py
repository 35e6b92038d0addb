#!/usr/bin/env python3
import argparse
import collections
import os
import re
import sys
from fractions import Fraction

SHARE_LIMIT = 8.0  # percent of the frozen standard cells
MACRO_PREFIX = "sky130_sram_"
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
SECTIONS = {"VIAS", "STYLES", "NONDEFAULTRULES", "REGIONS", "COMPONENTS", "PINS", "PINPROPERTIES",
            "BLOCKAGES", "SLOTS", "FILLS", "SPECIALNETS", "NETS", "SCANCHAINS", "GROUPS",
            "PROPERTYDEFINITIONS", "BEGINEXT"}
TOP_ROWS = 12
SPARE_PREFIX = "spare_g"  # spare cells and their ties, counted apart from the logic

Component = collections.namedtuple("Component", "master status x y orientation source")


class DefError(Exception):
    pass


# DEF READER
# Only the header, COMPONENTS and PINS are read. The reader stops after both sections, because
# NETS holds most of a routed DEF and nothing in it is compared.
def read_def(path):
    design = {"path": path, "name": None, "units": None, "die": None, "components": {},
              "declared_components": None, "pins": [], "declared_pins": None}
    section = None
    finished = set()
    pending = []
    first_line = 0
    try:
        with open(path, encoding="utf-8") as stream:
            for number, line in enumerate(stream, 1):
                if not pending:
                    text = line.strip()
                    if not text or text.startswith("#"):
                        continue
                    if text.startswith("END ") or text in ("END", "ENDEXT"):
                        if section:
                            finished.add(section)
                        section = None
                        if {"COMPONENTS", "PINS"} <= finished:
                            break
                        continue
                    first_line = number
                pending.extend(line.split())
                if not pending or not pending[-1].endswith(";") or pending[-1].endswith("\\;"):
                    continue
                statement = pending
                pending = []
                if statement[-1] != ";":
                    statement[-1] = statement[-1][:-1]
                    statement.append(";")
                if section == "COMPONENTS":
                    add_component(design, statement, path, first_line)
                elif section == "PINS":
                    if statement[0] != "-" or len(statement) < 3:
                        raise DefError(f"{path}:{first_line}: unparsed pin: {' '.join(statement)[:120]}")
                    design["pins"].append(statement[1])
                elif section is None:
                    section = read_header(design, statement, path, first_line)
    except OSError as error:
        raise DefError(f"{path}: cannot read ({error.strerror})")
    except UnicodeDecodeError:
        raise DefError(f"{path}: not a text file")

    if pending:
        raise DefError(f"{path}:{first_line}: statement without its closing semicolon")
    if design["declared_components"] is None:
        raise DefError(f"{path}: no COMPONENTS section")
    if "COMPONENTS" not in finished:
        raise DefError(f"{path}: COMPONENTS section without its END")
    if len(design["components"]) != design["declared_components"]:
        raise DefError(f"{path}: COMPONENTS declares {design['declared_components']} but "
                       f"{len(design['components'])} were read")
    if design["declared_pins"] is not None and len(design["pins"]) != design["declared_pins"]:
        raise DefError(f"{path}: PINS declares {design['declared_pins']} but {len(design['pins'])} were read")
    if design["units"] is None:
        raise DefError(f"{path}: no UNITS DISTANCE MICRONS line")
    if design["die"] is None:
        raise DefError(f"{path}: no DIEAREA line")
    return design


def read_header(design, statement, path, line):
    keyword = statement[0]
    try:
        if keyword == "DESIGN":
            design["name"] = statement[1]
        elif keyword == "UNITS":
            design["units"] = int(statement[3])
        elif keyword == "DIEAREA":
            values = [int(token) for token in statement[1:-1] if token not in ("(", ")")]
            if len(values) < 4 or len(values) % 2:
                raise ValueError
            design["die"] = list(zip(values[0::2], values[1::2]))
        elif keyword in ("COMPONENTS", "PINS"):
            design["declared_" + keyword.lower()] = int(statement[1])
    except (IndexError, ValueError):
        raise DefError(f"{path}:{line}: unparsed {keyword} line: {' '.join(statement)[:120]}")
    return keyword if keyword in SECTIONS else None


def add_component(design, statement, path, line):
    def unparsed():
        return DefError(f"{path}:{line}: unparsed component: {' '.join(statement)[:160]}")

    if statement[0] != "-" or len(statement) < 4 or statement[3] not in ("+", ";"):
        raise unparsed()
    name, master = statement[1], statement[2]
    status, x, y, orientation, source = None, None, None, None, None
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
        elif key == "SOURCE":
            source = statement[index + 2]
            index += 3
        else:
            index += 2
            while index < last and statement[index] != "+":
                index += 1
    if name in design["components"]:
        raise DefError(f"{path}:{line}: component {name} appears twice")
    design["components"][name] = Component(master, status, x, y, orientation, source)


# CELL CLASSES
def cell_class(name, component):
    master = component.master
    if master.startswith(MACRO_PREFIX):
        return "macro"
    cell = master.split("__", 1)[-1]
    if cell.startswith("fill"):
        return "fill"
    if cell.startswith("tap"):
        return "tap"
    if cell.startswith("decap") or cell.startswith("lpflow_decapkapwr"):
        return "decap"
    # Any other cell that the DEF marks as physical only is counted with the fill.
    if component.source == "DIST":
        return "fill"
    if name.startswith(SPARE_PREFIX):
        return "spare"
    return "logic"


def classify(design):
    groups = collections.defaultdict(dict)
    for name, component in design["components"].items():
        groups[cell_class(name, component)][name] = component
    return groups


def drive_family(master):
    return re.sub(r"_\d+$", "", master)


def microns(value, units):
    return f"{float(Fraction(value, units)):.3f}"


def same_place(first, first_units, second, second_units):
    if first.orientation != second.orientation:
        return False
    if first.x is None or second.x is None:
        return first.x is None and second.x is None
    return (first.x * second_units == second.x * first_units
            and first.y * second_units == second.y * first_units)


def read_banned(path):
    try:
        with open(path, encoding="utf-8") as stream:
            masters = [line.split("#", 1)[0].strip() for line in stream]
    except (OSError, UnicodeDecodeError) as error:
        raise DefError(f"{path}: cannot read the banned list ({error})")
    masters = list(dict.fromkeys(master for master in masters if master))
    if not masters:
        raise DefError(f"{path}: the banned list is empty")
    return masters


# REPORT
def build_report(eco, frozen, banned, new_layout=False, compare="slot"):
    lines = []
    failures = []
    eco_units, frozen_units = eco["units"], frozen["units"]
    eco_groups, frozen_groups = classify(eco), classify(frozen)

    for label, design in (("ECO", eco), ("frozen", frozen)):
        lines.append(f"{label} design {design['name']}, {len(design['components'])} components, "
                     f"{design['units']} units per um")
    lines.append("")

    lines.append("BANNED INSTANCES")
    eco_masters = collections.Counter(component.master for component in eco["components"].values())
    frozen_masters = collections.Counter(component.master for component in frozen["components"].values())
    width = max(len(master) for master in banned) + 2
    lines.append(f"{'master':<{width}}{'ECO':>8}{'frozen':>8}")
    for master in banned:
        lines.append(f"{master:<{width}}{eco_masters[master]:>8}{frozen_masters[master]:>8}")
    banned_eco = sum(eco_masters[master] for master in banned)
    banned_frozen = sum(frozen_masters[master] for master in banned)
    lines.append(f"{'total':<{width}}{banned_eco:>8}{banned_frozen:>8}")
    lines.append(f"banned instances in the ECO design: {banned_eco} (limit 0)")
    if banned_eco:
        failures.append(f"{banned_eco} banned instances")
    lines.append("")

    lines.append("INSTANCE CLASSES")
    lines.append(f"{'class':<34}{'ECO':>9}{'frozen':>9}")
    rows = [("standard cells", lambda groups: sum(len(groups[kind]) for kind in groups if kind != "macro")),
            ("fill", lambda groups: len(groups["fill"])),
            ("tap", lambda groups: len(groups["tap"])),
            ("decap", lambda groups: len(groups["decap"])),
            ("spare cells and ties", lambda groups: len(groups["spare"])),
            ("without fill, tap, decap and spares", lambda groups: len(groups["logic"])),
            ("macros", lambda groups: len(groups["macro"]))]
    for label, count in rows:
        lines.append(f"{label:<34}{count(eco_groups):>9}{count(frozen_groups):>9}")
    physical = collections.Counter(component.master for kind in ("fill", "tap", "decap")
                                   for groups in (eco_groups, frozen_groups)
                                   for component in groups[kind].values())
    lines.append("fill, tap and decap masters: " + ", ".join(sorted(physical)) if physical
                 else "fill, tap and decap masters: none")
    unplaced = sum(1 for component in eco_groups["logic"].values() if component.status in (None, "UNPLACED"))
    if unplaced:
        lines.append(f"unplaced standard cells in the ECO design: {unplaced}")
    lines.append("")

    eco_cells, frozen_cells = eco_groups["logic"], frozen_groups["logic"]
    added = [name for name in eco_cells if name not in frozen_cells]
    removed = [name for name in frozen_cells if name not in eco_cells]
    resized, retyped, moved = [], [], []
    for name, old in frozen_cells.items():
        new = eco_cells.get(name)
        if new is None:
            continue
        if new.master != old.master:
            (resized if drive_family(new.master) == drive_family(old.master) else retyped).append(name)
        elif not same_place(new, eco_units, old, frozen_units):
            moved.append(name)
    changed = len(added) + len(removed) + len(resized) + len(retyped)
    base = len(frozen_cells)
    changed_names.extend(sorted(added + resized + retyped))

    lines.append("CHANGED STANDARD CELLS (by instance name, fill, tap, decap and spares apart)")
    lines.append(f"{'added':<34}{len(added):>9}")
    lines.append(f"{'removed':<34}{len(removed):>9}")
    lines.append(f"{'resized (same cell, other drive)':<34}{len(resized):>9}")
    lines.append(f"{'retyped (other cell)':<34}{len(retyped):>9}")
    lines.append(f"{'changed':<34}{changed:>9}")
    lines.append(f"{'base (frozen standard cells)':<34}{base:>9}  (spares apart)")
    if base:
        share = 100.0 * changed / base
        if new_layout:
            lines.append(f"changed share: {share:.2f}% (a new layout: information)")
        else:
            lines.append(f"changed share: {share:.2f}% (limit {SHARE_LIMIT:g}%)")
        if share > SHARE_LIMIT and not new_layout:
            failures.append(f"changed share {share:.2f}% over {SHARE_LIMIT:g}%")
    else:
        lines.append("changed share: no base")
        failures.append("no standard cells in the frozen design")
    lines.append(f"{'moved, otherwise unchanged':<34}{len(moved):>9}  (information)")
    lines.append("")

    changes = collections.Counter()
    for name in added:
        changes["added", eco_cells[name].master] += 1
    for name in removed:
        changes["removed", frozen_cells[name].master] += 1
    for name in resized + retyped:
        changes["resized" if name in resized else "retyped",
                f"{frozen_cells[name].master} -> {eco_cells[name].master}"] += 1
    if changes:
        lines.append(f"TOP CHANGES BY MASTER ({min(TOP_ROWS, len(changes))} of {len(changes)})")
        for (kind, masters), count in sorted(changes.items(), key=lambda item: (-item[1], item[0]))[:TOP_ROWS]:
            lines.append(f"{count:>7}  {kind:<8} {masters}")
        lines.append("")

    # The ECO must leave every spare as the frozen layout has it, for a later metal-only fix.
    lines.append("SPARE CELLS")
    eco_spares, frozen_spares = eco_groups["spare"], frozen_groups["spare"]
    spare_changes = collections.Counter()
    for name, old in frozen_spares.items():
        new = eco_spares.get(name)
        if new is None:
            spare_changes["removed"] += 1
        elif new.master != old.master:
            spare_changes["other master"] += 1
        elif not same_place(new, eco_units, old, frozen_units):
            spare_changes["moved"] += 1
    spare_changes["added"] = sum(1 for name in eco_spares if name not in frozen_spares)
    spare_masters = collections.Counter(component.master for component in eco_spares.values())
    lines.append(f"{'spare cells and ties':<34}{len(eco_spares):>9}{len(frozen_spares):>9}")
    for master, count in sorted(spare_masters.items()):
        lines.append(f"  {master:<32}{count:>9}{sum(1 for c in frozen_spares.values() if c.master == master):>9}")
    for kind in ("added", "removed", "other master", "moved"):
        lines.append(f"{'spares ' + kind:<34}{spare_changes[kind]:>9}")
    changed_spares = sum(spare_changes.values())
    if new_layout:
        lines.append("spare changes: a new layout places its own groups (information)")
    elif changed_spares:
        failures.append(f"{changed_spares} spare cells changed")
    banned_spares = sum(spare_masters[master] for master in banned)
    if banned_spares:
        failures.append(f"{banned_spares} spare cells of a banned master")
    lines.append("")

    lines.append("SRAM PLACEMENT (origin in um)")
    eco_macros, frozen_macros = eco_groups["macro"], frozen_groups["macro"]
    if not frozen_macros:
        failures.append("no SRAM in the frozen design")
    width = max(len(name) for name in list(frozen_macros) + list(eco_macros) + ["instance"]) + 2
    lines.append(f"{'instance':<{width}}{'frozen':<25}{'ECO':<25}result")
    for name in sorted(set(frozen_macros) | set(eco_macros)):
        old, new = frozen_macros.get(name), eco_macros.get(name)
        places = []
        for component, units in ((old, frozen_units), (new, eco_units)):
            if component is None:
                places.append("absent")
            elif component.x is None:
                places.append(component.status or "no placement")
            else:
                places.append(f"{microns(component.x, units):>9} {microns(component.y, units):>9} "
                              f"{component.orientation}")
        if old is None or new is None:
            result = "added" if old is None else "missing"
        elif old.master != new.master:
            result = "other master"
        elif old.x is None or new.x is None:
            result = "not placed"
        elif same_place(new, eco_units, old, frozen_units):
            result = "same"
        elif old.orientation == new.orientation:
            result = "moved"
        elif old.x * eco_units == new.x * frozen_units and old.y * eco_units == new.y * frozen_units:
            result = "turned"
        else:
            result = "moved and turned"
        if result != "same" and not new_layout:
            failures.append(f"SRAM {name} {result}")
        lines.append(f"{name:<{width}}{places[0]:<25}{places[1]:<25}{result}")
    lines.append("")

    lines.append("OUTLINE AND PINS")
    dies = [" ".join(f"( {microns(x, design['units'])} {microns(y, design['units'])} )" for x, y in design["die"])
            for design in (frozen, eco)]
    die_result = "same" if dies[0] == dies[1] else "differs"
    lines.append(f"{'die area (um)':<16}frozen {dies[0]}, ECO {dies[1]}, {die_result}")
    # A layout in a slot of its own compares banned cells and spares' masters only: its die and pins
    # are information.
    if die_result != "same" and compare == "slot":
        failures.append("die area differs")
    pin_names = [set(design["pins"]) for design in (frozen, eco)]
    pin_result = "same" if pin_names[0] == pin_names[1] and len(frozen["pins"]) == len(eco["pins"]) else "differs"
    lines.append(f"{'pins':<16}frozen {len(frozen['pins'])}, ECO {len(eco['pins'])}, "
                 f"{len(pin_names[1] - pin_names[0])} only in ECO, {len(pin_names[0] - pin_names[1])} only in frozen, "
                 f"{pin_result}")
    if pin_result != "same" and compare == "slot":
        failures.append("pins differ")
    if compare != "slot":
        lines.append("die and pins: a layout in a slot of its own (information)")
    if new_layout:
        lines.append("SRAM places: a new layout places its macros anew (information)")
    lines.append("")
    return lines, failures


# Instances that the layout picture marks
changed_names = []


def main():
    parser = argparse.ArgumentParser(description="Compare the ECO's DEF with the frozen DEF.")
    parser.add_argument("--banned", required=True, help="banned masters, one a line")
    parser.add_argument("--report", default="build/eco/report/eco_report.rpt")
    parser.add_argument("--new-layout", action="store_true",
                        help="a layout made anew in the frozen design's slot: only banned cells, spares' masters, "
                             "die and pins are judged")
    parser.add_argument("--compare", choices=("slot", "banned"), default="slot",
                        help="with --new-layout: 'slot' judges die and pins against the frozen design's, "
                             "'banned' only banned cells and spares' masters")
    parser.add_argument("eco_def")
    parser.add_argument("frozen_def")
    arguments = parser.parse_args()

    try:
        banned = read_banned(arguments.banned)
        eco = read_def(arguments.eco_def)
        frozen = read_def(arguments.frozen_def)
        if arguments.compare != "slot" and not arguments.new_layout:
            parser.error("--compare banned needs --new-layout")
        lines, failures = build_report(eco, frozen, banned, arguments.new_layout, arguments.compare)
    except DefError as error:
        lines, failures = [str(error), ""], [str(error)]
    lines[:0] = [f"{'ECO DEF':<13}{arguments.eco_def}", f"{'Frozen DEF':<13}{arguments.frozen_def}",
                 f"{'Banned list':<13}{arguments.banned}", ""]
    lines.append(f"ECO REPORT FAIL ({', '.join(failures)})" if failures else "ECO REPORT PASS")

    os.makedirs(os.path.dirname(arguments.report) or ".", exist_ok=True)
    with open(arguments.report, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    with open(os.path.join(os.path.dirname(arguments.report) or ".", "changed_instances.txt"), "w") as stream:
        stream.write("".join(f"{name}\n" for name in changed_names))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
