#!/usr/bin/env python3
import argparse
import re
import subprocess
import sys
from decimal import Decimal
from pathlib import Path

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

NUMBER = re.compile(r"([-+]?)(\d+(?:\.\d*)?|\.\d+)(?:([eE])([-+]?)(\d+))?")

# Reads the one complete "set layer_rc" command of a Tcl file without sourcing the rest, and
# prints a row for each corner and layer.
LAYER_RC_DUMP = r"""
set channel [open [lindex $argv 0]]
set text [read $channel]
close $channel
set command ""
set found 0
foreach line [split $text \n] {
    append command $line \n
    if {![info complete $command]} continue
    if {[regexp {^\s*set\s+layer_rc\s} $command]} {
        eval $command
        incr found
    }
    set command ""
}
if {$found != 1} {
    puts stderr "found $found layer_rc settings"
    exit 1
}
foreach {corner layers} $layer_rc {
    foreach {layer rc} $layers {
        puts [list $corner $layer {*}$rc]
    }
}
"""


class KitError(Exception):
    pass


def scale_number(text, factor):
    match = NUMBER.fullmatch(text)
    if not match:
        raise KitError(f"not a number: {text}")
    sign, mantissa, marker, exponent_sign, exponent_digits = match.groups()
    value = Decimal(mantissa) * factor
    if value == 0:
        return text
    if not marker:
        return sign + format(value.normalize(), "f")

    # Keep the kit's exponent style, and its mantissa between 1 and 10 where it was.
    exponent = int(exponent_sign + exponent_digits)
    if 1 <= Decimal(mantissa) < 10 and value >= 10:
        value /= 10
        exponent += 1
    exponent_text = f"{abs(exponent):0{len(exponent_digits)}d}"
    if exponent < 0:
        exponent_text = "-" + exponent_text
    elif exponent_sign == "+":
        exponent_text = "+" + exponent_text
    return sign + format(value.normalize(), "f") + marker + exponent_text


# TECHNOLOGY LEF
def routing_layers(lef_text):
    layers = []
    name = None
    for line in lef_text.splitlines():
        words = line.split()
        if len(words) == 2 and words[0] == "LAYER":
            name, kind, width = words[1], None, None
        elif name and words[:2] == ["TYPE", "ROUTING"]:
            kind = "ROUTING"
        elif name and len(words) >= 3 and words[0] == "WIDTH" and width is None:
            width = Decimal(words[1])
        elif name and words == ["END", name]:
            if kind == "ROUTING":
                layers.append((name, width))
            name = None
    return layers


def update_lef(text, factor):
    keywords = {"EDGECAPACITANCE": 1, "CAPACITANCE": 2}
    lines = text.splitlines(keepends=True)
    found = {layer: 0 for layer in RAISED_LAYERS}
    layer = None
    for index, line in enumerate(lines):
        words = line.split()
        if len(words) == 2 and words[0] == "LAYER":
            layer = words[1]
        elif layer and words == ["END", layer]:
            layer = None
        elif layer in RAISED_LAYERS and words and words[0] in keywords:
            position = keywords[words[0]]
            if words[0] == "CAPACITANCE" and words[1] != "CPERSQDIST":
                raise KitError(f"line {index + 1}: unexpected capacitance model {words[1]}")
            parts = re.split(r"(\s+)", line)
            slot = [i for i, part in enumerate(parts) if part and not part.isspace()][position]
            parts[slot] = scale_number(parts[slot], factor)
            lines[index] = "".join(parts)
            found[layer] += 1
    for name, count in found.items():
        if count != 2:
            raise KitError(f"{name} has {count} capacitance values in the technology LEF, not 2")
    return "".join(lines), sum(found.values())


# EXTRACTION RULES
def rule_metals(rules_text, layers):
    # The rules count li1 as Metal 1. Widths confirm the numbering against the LEF.
    widths = {}
    lines = rules_text.splitlines()
    for index, line in enumerate(lines[:-1]):
        header = re.fullmatch(r"Metal (\d+) RESOVER", line.strip())
        width = re.fullmatch(r"WIDTH Table 1 entries:\s+(\S+)", lines[index + 1].strip())
        if header and width:
            widths[int(header.group(1))] = Decimal(width.group(1))
    count = re.search(r"^LayerCount (\d+)", rules_text, re.M)
    if not count or int(count.group(1)) != len(layers) or sorted(widths) != list(range(1, len(layers) + 1)):
        raise KitError("the rules' metals do not match the LEF's routing layers")
    for number, (name, width) in enumerate(layers, start=1):
        if widths[number] != width:
            raise KitError(f"rules Metal {number} is {widths[number]} um wide, LEF {name} {width} um")
    return {number for number, (name, _) in enumerate(layers, start=1) if name in RAISED_LAYERS}


def update_rules(text, factor, metals):
    lines = text.splitlines(keepends=True)
    metal = None
    table = None
    in_rows = False
    scaled = zeros = 0
    for index, line in enumerate(lines):
        words = line.split()
        if len(words) >= 3 and words[0] == "Metal":
            metal, table = int(words[1]), words[2]
        elif words[:2] == ["DIST", "count"]:
            in_rows = True
        elif words == ["END", "DIST"]:
            in_rows = False
        elif in_rows and words:
            if len(words) != 4:
                raise KitError(f"line {index + 1}: a table row of {len(words)} values")
            # Rows are spacing, coupling, fringe and resistance. RESOVER rows hold spacings and
            # resistance alone, so those tables stay as they are.
            if metal in metals and table != "RESOVER":
                parts = re.split(r"(\s+)", line)
                numbers = [i for i, part in enumerate(parts) if part and not part.isspace()]
                for slot in numbers[1:3]:
                    parts[slot] = scale_number(parts[slot], factor)
                    scaled += 1
                    zeros += Decimal(parts[slot]) == 0
                lines[index] = "".join(parts)
    if scaled == 0:
        raise KitError("no capacitance row found for met1 to met3")
    return "".join(lines), scaled, zeros


# LAYER RC
def layer_rc_rows(settings):
    result = subprocess.run(["tclsh", "/dev/stdin", str(settings)], input=LAYER_RC_DUMP,
                            capture_output=True, text=True)
    if result.returncode != 0:
        raise KitError(f"{settings}: {result.stderr.strip()}")
    rows = [line.split() for line in result.stdout.splitlines()]
    if not rows or any(len(row) != 4 for row in rows):
        raise KitError(f"{settings}: layer_rc is not a list of corner, layer, resistance and capacitance")
    return rows


def write_layer_rc(rows, factor):
    corners = {}
    scaled = 0
    for corner, layer, resistance, capacitance in rows:
        if layer in RAISED_LAYERS:
            capacitance = scale_number(capacitance, factor)
            scaled += 1
        corners.setdefault(corner, []).append(f"{layer} {{{resistance} {capacitance}}}")
    body = "".join(f"    {corner} {{{' '.join(layers)}}}\n" for corner, layers in corners.items())
    return "set layer_rc {\n" + body + "}\n", scaled


# DONT USE
def liberty_cells(path):
    return set(re.findall(rb'\bcell\s*\(\s*"?(\w+)', path.read_bytes()))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pdk", type=Path, required=True)
    parser.add_argument("--flow", type=Path, required=True)
    parser.add_argument("--settings", type=Path, required=True)
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--factor", type=Decimal, default=Decimal("1.12"))
    arguments = parser.parse_args()

    tech_lef = arguments.flow / "platforms/sky130hd/lef/sky130_fd_sc_hd.tlef"
    rules_dir = arguments.pdk / "sky130A/libs.tech/openlane"
    liberty_dir = arguments.pdk / "sky130A/libs.ref/sky130_fd_sc_hd/lib"
    arguments.out.mkdir(parents=True, exist_ok=True)

    lef_text = tech_lef.read_text()
    layers = routing_layers(lef_text)
    text, count = update_lef(lef_text, arguments.factor)
    (arguments.out / tech_lef.name).write_text(text)
    print(f"{tech_lef.name}: {count} values raised")

    text, count = write_layer_rc(layer_rc_rows(arguments.settings), arguments.factor)
    (arguments.out / "layer_rc.tcl").write_text(text)
    print(f"layer_rc.tcl: {count} values raised")

    for corner in RULE_CORNERS:
        rules = rules_dir / f"rules.openrcx.sky130A.{corner}.calibre"
        rules_text = rules.read_text()
        text, count, zeros = update_rules(rules_text, arguments.factor, rule_metals(rules_text, layers))
        (arguments.out / rules.name).write_text(text)
        print(f"{rules.name}: {count} values raised, {zeros} of them zero")

    for corner in LIBERTY_CORNERS:
        cells = liberty_cells(liberty_dir / f"sky130_fd_sc_hd__{corner}.lib")
        missing = [master for master in BANNED_MASTERS if master.encode() not in cells]
        if missing:
            raise KitError(f"not in the {corner} Liberty: {' '.join(missing)}")
    (arguments.out / "dont_use.txt").write_text("".join(master + "\n" for master in BANNED_MASTERS))
    print(f"dont_use.txt: {len(BANNED_MASTERS)} masters, each in the {', '.join(LIBERTY_CORNERS)} Liberty")


if __name__ == "__main__":
    try:
        main()
    except (KitError, OSError) as error:
        sys.exit(f"kit update: {error}")
