#!/usr/bin/env python3
import argparse
import re
import shutil
import subprocess
import sys
from decimal import Decimal, InvalidOperation
from pathlib import Path

FACTOR = Decimal("1.12")
RAISED_LAYERS = ("met1", "met2", "met3")
RULE_CORNERS = ("min", "nom", "max")
LIBERTY_CORNERS = ("ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95")
BANNED_MASTERS = (
    "sky130_fd_sc_hd__a2111oi_1",
    "sky130_fd_sc_hd__o2111ai_1",
    "sky130_fd_sc_hd__a222oi_1",
    "sky130_fd_sc_hd__a32oi_1",
    "sky130_fd_sc_hd__o32ai_1",
    "sky130_fd_sc_hd__dlygate4sd1_1",
    "sky130_fd_sc_hd__dlymetal6s2s_1",
)
TECH_LEF = "sky130_fd_sc_hd.tlef"
RULE_COLUMNS = ("spacing", "coupling", "fringe", "resistance")
RESISTANCE_COLUMNS = ("spacing", "spacing", "spacing", "resistance")
SHOWN_FAULTS = 6

LAYER_RC_DUMP = r"""
set channel [open [lindex $argv 0]]
set text [read $channel]
close $channel
set command ""
set count 0
foreach line [split $text \n] {
    append command $line \n
    if {![info complete $command]} continue
    if {[regexp {^\s*set\s+layer_rc\s} $command]} {
        eval $command
        incr count
    }
    set command ""
}
if {$count != 1} {
    puts stderr "$count layer_rc settings"
    exit 1
}
foreach {corner layers} $layer_rc {
    foreach {layer rc} $layers {
        puts [list $corner $layer {*}$rc]
    }
}
"""


def number(text):
    try:
        value = Decimal(text)
    except InvalidOperation:
        return None
    return value if value.is_finite() else None


class Comparison:
    def __init__(self, name):
        self.name = name
        self.selected = 0
        self.scaled = 0
        self.unchanged = 0
        self.faults = []

    def fault(self, message):
        self.faults.append(message)

    def value(self, place, kit, view, raise_it):
        old, new = number(kit), number(view)
        if raise_it and old is None:
            self.fault(f"{place}: the kit's '{kit}' is not a number")
            return
        if raise_it and old != 0:
            self.selected += 1
            if new is None:
                self.fault(f"{place}: '{view}' is not a number")
                return
            # A rounded value needs four digits, enough to tell 1.12 from 1.10 or 1.14.
            error = abs(new - old * FACTOR)
            half_digit = Decimal(1).scaleb(new.as_tuple().exponent) / 2
            if error == 0 or (error <= half_digit and len(new.normalize().as_tuple().digits) >= 4):
                self.scaled += 1
            else:
                self.fault(f"{place}: {view} is {new / old:.4g} times the kit's {kit}, not {FACTOR}")
            return
        if view != kit:
            if old is not None and new is not None and old != 0:
                self.fault(f"{place}: {view} is {new / old:.4g} times the kit's {kit}, where the rule keeps it")
            else:
                self.fault(f"{place}: '{view}' where the kit has '{kit}'")
        elif old is not None:
            self.unchanged += 1

    def verdict(self):
        # Count faults go first, ahead of the single values
        if self.selected == 0:
            self.faults.insert(0, "the rule selects no value in the kit's file")
        elif self.scaled == 0:
            self.faults.insert(0, "no value is scaled")
        if self.scaled != self.selected:
            self.faults.insert(0, f"{self.scaled} of the {self.selected} values that the rule selects are scaled")
        counts = f"{self.scaled} scaled, {self.unchanged} unchanged"
        return self.report(counts)

    def report(self, counts):
        lines = [f"{'FAIL' if self.faults else 'PASS'} {self.name}: {counts}"
                 + (f", {len(self.faults)} faults" if self.faults else "")]
        lines += [f"    {fault}" for fault in self.faults[:SHOWN_FAULTS]]
        if len(self.faults) > SHOWN_FAULTS:
            lines.append(f"    and {len(self.faults) - SHOWN_FAULTS} more")
        return not self.faults, lines


def read_pair(comparison, kit_path, view_path):
    if not kit_path.is_file():
        comparison.fault(f"the kit's {kit_path} is missing")
        return None
    if not view_path.is_file():
        comparison.fault("missing")
        return None
    kit, view = kit_path.read_text().splitlines(), view_path.read_text().splitlines()
    if not any(line.split() for line in view):
        comparison.fault("empty")
        return None
    if len(kit) != len(view):
        comparison.fault(f"{len(view)} lines where the kit has {len(kit)}")
        return None
    return zip(range(1, len(kit) + 1), kit, view)


def token_pairs(comparison, line_number, kit_line, view_line):
    kit, view = kit_line.split(), view_line.split()
    if len(kit) != len(view):
        comparison.fault(f"line {line_number}: {len(view)} words where the kit has {len(kit)}")
        return []
    return list(zip(kit, view))


# TECHNOLOGY LEF
def kit_routing_layers(lef_path):
    layers, name, routing, width = [], None, False, None
    for line in lef_path.read_text().splitlines():
        words = line.split()
        if len(words) == 2 and words[0] == "LAYER":
            name, routing, width = words[1], False, None
        elif name and words[:2] == ["TYPE", "ROUTING"]:
            routing = True
        elif name and words[:1] == ["WIDTH"] and width is None and len(words) > 1:
            width = number(words[1])
        elif name and words == ["END", name]:
            if routing:
                layers.append((name, width))
            name = None
    return layers


def check_lef(kit_path, view_path):
    comparison = Comparison(view_path.name)
    pairs = read_pair(comparison, kit_path, view_path)
    layer = None
    found = {name: [] for name in RAISED_LAYERS}
    for line_number, kit_line, view_line in pairs or []:
        words = kit_line.split()
        if len(words) == 2 and words[0] == "LAYER":
            layer = words[1]
        elif layer and words == ["END", layer]:
            layer = None
        raised = None
        if layer in RAISED_LAYERS and words[:1] == ["EDGECAPACITANCE"]:
            raised = 1
        elif layer in RAISED_LAYERS and words[:2] == ["CAPACITANCE", "CPERSQDIST"]:
            raised = 2
        if raised:
            found[layer].append(words[0])
        for index, (kit, view) in enumerate(token_pairs(comparison, line_number, kit_line, view_line)):
            place = f"line {line_number} ({layer} {words[0]})" if layer else f"line {line_number}"
            comparison.value(place, kit, view, index == raised)
    if pairs is not None:
        for name, terms in found.items():
            if sorted(terms) != ["CAPACITANCE", "EDGECAPACITANCE"]:
                comparison.fault(f"the kit's {name} has {' '.join(terms) or 'no capacitance'}, not the area and edge terms")
    return comparison.verdict()


# EXTRACTION RULES
def check_rules(kit_path, view_path, layers):
    comparison = Comparison(view_path.name)
    pairs = read_pair(comparison, kit_path, view_path)
    if pairs is None:
        return comparison.verdict()
    kit_lines = kit_path.read_text().splitlines()

    # Layer numbering: the rules count li1 as Metal 1, which the LEF widths confirm
    widths = {}
    for index, line in enumerate(kit_lines[:-1]):
        header = re.fullmatch(r"Metal (\d+) RESOVER", line.strip())
        entry = re.fullmatch(r"WIDTH Table 1 entries:\s+(\S+)", kit_lines[index + 1].strip())
        if header and entry:
            widths[int(header.group(1))] = number(entry.group(1))
    names = {}
    for metal, (name, width) in enumerate(layers, start=1):
        if widths.get(metal) != width:
            comparison.fault(f"the kit's Metal {metal} is {widths.get(metal)} um wide, the LEF's {name} {width} um")
        names[metal] = name
    if len(widths) != len(layers):
        comparison.fault(f"the kit's rules have {len(widths)} metals, the LEF {len(layers)} routing layers")

    metal, table, title, in_rows = None, None, "", False
    for line_number, kit_line, view_line in pairs:
        words = kit_line.split()
        if len(words) >= 3 and words[0] == "Metal":
            metal, table, title = int(words[1]), words[2], kit_line.strip()
        elif words[:2] == ["DIST", "count"]:
            in_rows = True
        elif words == ["END", "DIST"]:
            in_rows = False
        row = in_rows and words[:2] != ["DIST", "count"] and len(words) > 0
        if row and len(words) != 4:
            comparison.fault(f"line {line_number}: a row of {len(words)} values in the kit")
        raised = row and names.get(metal) in RAISED_LAYERS and table != "RESOVER"

        columns = RESISTANCE_COLUMNS if table == "RESOVER" else RULE_COLUMNS
        for index, (kit, view) in enumerate(token_pairs(comparison, line_number, kit_line, view_line)):
            column = columns[index] if row and index < 4 else "word"
            place = f"line {line_number} ({title}, {names.get(metal)}, {column})" if metal else f"line {line_number}"
            comparison.value(place, kit, view, raised and index in (1, 2))
    return comparison.verdict()


# LAYER RC
def layer_rc_rows(comparison, path, whose):
    if not path.is_file():
        comparison.fault(f"{whose} {path} is missing" if whose else "missing")
        return None
    result = subprocess.run(["tclsh", "/dev/stdin", str(path)], input=LAYER_RC_DUMP,
                            capture_output=True, text=True)
    rows = [line.split() for line in result.stdout.splitlines()]
    if result.returncode != 0 or not rows:
        comparison.fault(f"{whose or 'the view'} sets no layer_rc: {result.stderr.strip() or 'empty'}")
        return None
    for row in rows:
        if len(row) != 4:
            comparison.fault(f"{whose or 'the view'}: layer_rc row '{' '.join(row)}' is not corner, layer, R and C")
    return rows


def check_layer_rc(settings, view_path):
    comparison = Comparison(view_path.name)
    kit_rows = layer_rc_rows(comparison, settings, "the flow's")
    view_rows = layer_rc_rows(comparison, view_path, None)
    if kit_rows is None or view_rows is None or comparison.faults:
        return comparison.verdict()
    if [row[:2] for row in kit_rows] != [row[:2] for row in view_rows]:
        comparison.fault("corners or layers differ from the flow's layer_rc")
        return comparison.verdict()
    for kit, view in zip(kit_rows, view_rows):
        corner, layer = kit[:2]
        comparison.value(f"{corner} {layer} resistance", kit[2], view[2], False)
        comparison.value(f"{corner} {layer} capacitance", kit[3], view[3], layer in RAISED_LAYERS)
    return comparison.verdict()


# DONT USE
def check_dont_use(view_path, liberty_dir):
    comparison = Comparison(view_path.name)
    if not view_path.is_file():
        comparison.fault("missing")
        return comparison.report("no masters")
    lines = view_path.read_text().splitlines()
    if not any(line.strip() for line in lines):
        comparison.fault("empty")
    for line_number, line in enumerate(lines, start=1):
        if line.strip() not in BANNED_MASTERS:
            comparison.fault(f"line {line_number}: '{line}' is not a banned master")
    for master in BANNED_MASTERS:
        count = sum(line.strip() == master for line in lines)
        if count != 1:
            comparison.fault(f"{master} is listed {count} times" if count else f"{master} is missing")
    for corner in LIBERTY_CORNERS:
        liberty = liberty_dir / f"sky130_fd_sc_hd__{corner}.lib"
        if not liberty.is_file():
            comparison.fault(f"the kit's {liberty} is missing")
            continue
        cells = set(re.findall(rb'\bcell\s*\(\s*"?(\w+)', liberty.read_bytes()))
        for master in BANNED_MASTERS:
            if master.encode() not in cells:
                comparison.fault(f"{master} is not in the {corner} Liberty")
    return comparison.report(f"{len(lines)} masters, each in the {', '.join(LIBERTY_CORNERS)} Liberty")


def check(views, pdk, flow, settings):
    tech_lef = flow / "platforms/sky130hd/lef" / TECH_LEF
    rules_dir = pdk / "sky130A/libs.tech/openlane"
    layers = kit_routing_layers(tech_lef) if tech_lef.is_file() else []
    results = [check_lef(tech_lef, views / TECH_LEF), check_layer_rc(settings, views / "layer_rc.tcl")]
    for corner in RULE_CORNERS:
        name = f"rules.openrcx.sky130A.{corner}.calibre"
        results.append(check_rules(rules_dir / name, views / name, layers))
    results.append(check_dont_use(views / "dont_use.txt", pdk / "sky130A/libs.ref/sky130_fd_sc_hd/lib"))
    for _, lines in results:
        print("\n".join(lines))
    passed = all(ok for ok, _ in results)
    print(f"KIT CHECK {'PASS' if passed else 'FAIL'}")
    return passed


# SELFTEST
def raised_word(word):
    mantissa, exponent = re.fullmatch(r"([^eE]+)([eE].*)?", word).groups()
    return format((Decimal(mantissa) * FACTOR).normalize(), "f") + (exponent or "")


def raise_value(text, pattern, after, column):
    lines = text.splitlines(keepends=True)
    start = next(index for index, line in enumerate(lines) if re.search(after, line))
    index = next(index for index in range(start + 1, len(lines)) if re.search(pattern, lines[index]))
    words = lines[index].split()
    words[column] = raised_word(words[column])
    lines[index] = " ".join(words) + "\n"
    return "".join(lines)


def raise_layer_rc(text, layer):
    return re.sub(rf"({layer} \{{\S+ )(\S+)\}}", lambda match: match.group(1) + raised_word(match.group(2)) + "}",
                  text, count=1)


def blocks(output):
    found, name = {}, None
    for line in output.splitlines():
        if line.startswith(("PASS ", "FAIL ")):
            name = line.split()[1].rstrip(":")
            found[name] = [line]
        elif name and line.startswith("    "):
            found[name].append(line.strip())
    return found


def selftest(views, out, arguments):
    command = [sys.executable, __file__, "--pdk", str(arguments.pdk), "--flow", str(arguments.flow),
               "--settings", str(arguments.settings)]
    kit_rules = arguments.pdk / "sky130A/libs.tech/openlane"
    rules = {corner: f"rules.openrcx.sky130A.{corner}.calibre" for corner in RULE_CORNERS}
    where_kept = "where the rule keeps it"
    cases = {
        "lef_met4": (TECH_LEF, lambda text: raise_value(text, r"CAPACITANCE CPERSQDIST", r"^LAYER met4\s*$", 2),
                     ["(met4 CAPACITANCE)", where_kept]),
        "lef_empty": (TECH_LEF, lambda text: "", ["empty"]),
        "rules_met4": (rules["max"], lambda text: raise_value(text, r"^\d", r"^Metal 5 OVER 1$", 1),
                       ["(Metal 5 OVER 1, met4, coupling)", where_kept]),
        "rules_resistance": (rules["nom"], lambda text: raise_value(text, r"^\d", r"^Metal 3 OVER 0$", 3),
                             ["(Metal 3 OVER 0, met2, resistance)", where_kept]),
        "rules_unscaled": (rules["min"], lambda text: (kit_rules / rules["min"]).read_text(), ["no value is scaled"]),
        "rules_missing": (rules["nom"], None, ["missing"]),
        "layer_rc_met4": ("layer_rc.tcl", lambda text: raise_layer_rc(text, "met4"), ["met4 capacitance", where_kept]),
        "dont_use_missing": ("dont_use.txt", lambda text: text.replace("sky130_fd_sc_hd__dlymetal6s2s_1\n", ""),
                             ["sky130_fd_sc_hd__dlymetal6s2s_1 is missing"]),
    }

    def expect_failure(case, folder, expected):
        result = subprocess.run(command + ["--views", str(folder)], capture_output=True, text=True)
        (folder / "check.log").write_text(result.stdout + result.stderr)
        found = blocks(result.stdout)
        passed = result.returncode == 1 and result.stdout.rstrip().endswith("KIT CHECK FAIL")
        for name, phrases in expected.items():
            lines = found.get(name, [])
            faults = [line for line in lines[1:] if all(phrase in line for phrase in phrases)]
            if lines and lines[0].startswith("FAIL") and faults:
                print(f"PASS selftest {case}: {name} fails with '{faults[0]}'")
            else:
                print(f"FAIL selftest {case}: {name} does not fail with {phrases}")
                passed = False
        if result.returncode != 1:
            print(f"FAIL selftest {case}: the check exits with {result.returncode}")
        return passed

    # Good views must pass, or a failing check would prove nothing
    result = subprocess.run(command + ["--views", str(views)], capture_output=True, text=True)
    passed = result.returncode == 0
    last = (result.stdout.strip().splitlines() or ["no output"])[-1]
    print(f"{'PASS' if passed else 'FAIL'} selftest good views: the check ends with '{last}'")

    # Views written at 1.10
    folder = out / "scale_1.10"
    shutil.rmtree(folder, ignore_errors=True)
    writer = Path(__file__).with_name("kit_update.py")
    subprocess.run([sys.executable, str(writer), "--pdk", str(arguments.pdk), "--flow", str(arguments.flow),
                    "--settings", str(arguments.settings), "--out", str(folder), "--factor", "1.10"],
                   check=True, stdout=subprocess.DEVNULL)
    scaled_files = [TECH_LEF, "layer_rc.tcl"] + list(rules.values())
    passed &= expect_failure("scale_1.10", folder, {name: ["is 1.1 times the kit's", "not 1.12"] for name in scaled_files})

    for case, (name, edit, phrases) in cases.items():
        folder = out / case
        shutil.rmtree(folder, ignore_errors=True)
        shutil.copytree(views, folder, ignore=shutil.ignore_patterns("selftest", "*.sha256"))
        target = folder / name
        if edit is None:
            target.unlink()
        else:
            text = target.read_text()
            changed = edit(text)
            if changed == text:
                print(f"FAIL selftest {case}: the edit changed nothing")
                passed = False
                continue
            target.write_text(changed)
        passed &= expect_failure(case, folder, {name: phrases})

    print(f"KIT SELFTEST {'PASS' if passed else 'FAIL'}")
    return passed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", type=Path, required=True)
    parser.add_argument("--pdk", type=Path, required=True)
    parser.add_argument("--flow", type=Path, required=True)
    parser.add_argument("--settings", type=Path, required=True)
    parser.add_argument("--selftest", type=Path, help="folder for the bad copies")
    arguments = parser.parse_args()
    if arguments.selftest:
        return selftest(arguments.views, arguments.selftest, arguments)
    return check(arguments.views, arguments.pdk, arguments.flow, arguments.settings)


if __name__ == "__main__":
    sys.exit(0 if main() else 1)
