#!/usr/bin/env python3
# usage: power_breakdown.py [--limits LIMITS] [--activity-log LOG] RUN_FOLDER
import argparse
import csv
import glob
import json
import os
import re
import sys
import tomllib

TOLERANCE_MW = 0.1
CLOCK_PINS = ("clk0", "clk1")

# Flow-added cells by name, first match wins. Everything with a hierarchy separator is
# booked to its unit before these are tried.
GROUPS = [
    ("SRAM clock feed", r"clock_sram_"),
    ("clock tree", r"clkbuf_|clkload|clkinv_|axi_clock_|cts_"),
    ("scan enable tree", r"scan_en_buffer_"),
    ("spares", r"spare_"),
    ("taps, fill, decap, diodes", r"FILLER_|TAP_|PHY_|ANTENNA_|decap_|FILL_"),
    ("port buffers", r"input\d+$|output\d+$|output_hold_|scan_out_buffer_"),
    ("repair buffers", r"rebuffer\d+$|load_slew\d+$|max_cap\d+$|split\d+$|wire\d+$"),
    ("hold buffers", r"hold\d+$"),
    ("antenna buffers", r"antbuf\d+$|antload\d+$"),
    ("remapped logic", r"remap\d+$"),
    ("top level", r"_\d+_$|[A-Za-z]\w*\$_"),
]


def fail(message):
    print(f"POWER BREAKDOWN FAIL: {message}", file=sys.stderr)
    sys.exit(1)


def plain_name(name):
    return name.replace("\\", "").strip()


def unit_of(name):
    name = plain_name(name)
    match = re.match(r"([^./]+)[./]", name)
    if match:
        return match.group(1), True
    for group, pattern in GROUPS:
        if re.match(pattern, name):
            return group, False
    return None, False


# LIBERTY
# Every group at any depth, as (kind, argument, body)
def liberty_groups(text):
    for match in re.finditer(r"(\w+)\s*\(\s*([^)]*?)\s*\)\s*\{", text):
        depth = 1
        position = match.end()
        while depth and position < len(text):
            character = text[position]
            if character == "{":
                depth += 1
            elif character == "}":
                depth -= 1
            position += 1
        yield match.group(1), match.group(2).strip('"'), text[match.end():position - 1]


def energy_scale(text):
    capacitance = re.search(r"capacitive_load_unit\s*\(\s*([\d.]+)\s*,\s*(\w+)\s*\)", text)
    voltage = re.search(r'voltage_unit\s*:\s*"?([\d.]+)\s*(\w+)"?', text)
    if not capacitance or not voltage:
        fail("no capacitive_load_unit or voltage_unit in a macro Liberty")
    farads = {"pf": 1e-12, "ff": 1e-15}[capacitance.group(2).lower()] * float(capacitance.group(1))
    volts = {"v": 1.0, "mv": 1e-3}[voltage.group(2).lower()] * float(voltage.group(1))
    return farads * volts * volts


def read_macro_libraries(run):
    masters = {}
    paths = sorted(glob.glob(os.path.join(run, "power", "macro*.lib")))
    if not paths:
        fail(f"no power/macro*.lib in {run}")
    for path in paths:
        text = open(path).read()
        scale = energy_scale(text)
        for kind, cell, cell_body in liberty_groups(text):
            if kind != "cell":
                continue
            pins = {}
            for pin_kind, pin, pin_body in liberty_groups(cell_body):
                if pin_kind != "pin" or pin not in CLOCK_PINS:
                    continue
                conditions = []
                for power_kind, _, power_body in liberty_groups(pin_body):
                    if power_kind != "internal_power":
                        continue
                    when = re.search(r'when\s*:\s*"([^"]*)"', power_body)
                    related = re.search(r'related_pin\s*:\s*"?(\w+)', power_body)
                    if related and related.group(1) != pin:
                        continue
                    energies = {}
                    for edge in ("rise_power", "fall_power"):
                        values = re.search(edge + r"\s*\([^)]*\)\s*\{\s*values\s*\(\s*\"([^\"]+)\"", power_body)
                        if not values:
                            fail(f"{path}: {cell}/{pin} has an internal_power group without a scalar {edge}")
                        energies[edge] = float(values.group(1).split(",")[0]) * scale
                    conditions.append((when.group(1) if when else "", energies["rise_power"], energies["fall_power"]))
                if not conditions:
                    fail(f"{path}: {cell}/{pin} has no internal_power")
                pins[pin] = conditions
            if set(pins) != set(CLOCK_PINS):
                fail(f"{path}: {cell} lacks internal power on {', '.join(CLOCK_PINS)}")
            masters[cell] = {"library": os.path.basename(path), "pins": pins}
    return masters


# A when condition of literals joined by &, its pins taken as independent
def condition_probability(when, duty_of):
    probability = 1.0
    for literal in filter(None, (part.strip() for part in when.split("&"))):
        match = re.fullmatch(r"(!?)\s*(\w+)", literal)
        if not match:
            fail(f"cannot weigh the when condition '{when}'")
        duty = duty_of(match.group(2))
        probability *= (1.0 - duty) if match.group(1) else duty
    return probability


# ACTIVITY
def read_activity(run):
    path = os.path.join(run, "activity", "activity.tcl")
    activity = {}
    pattern = re.compile(r'set\s+"::so::activity\((.*)\)"\s+\{(\S+)\s+(\S+)\}')
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line)
            if match:
                activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
    if not activity:
        fail(f"no activity in {path}")
    return activity


def read_port_activity(path):
    ports = []
    pattern = re.compile(r"PORT ACTIVITY (\S+) port0 (\d+) port1 (\d+) cycles (\d+) gated (\d) (\d)")
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line)
            if match:
                wrapper = re.sub(r"\.u_port_activity$", "", match.group(1))
                ports.append({"wrapper": wrapper, "accesses": (int(match.group(2)), int(match.group(3))),
                              "cycles": int(match.group(4)), "gated": (match.group(5) == "1", match.group(6) == "1")})
    if not ports:
        fail(f"no PORT ACTIVITY lines in {path}")
    return ports


# TABLE
def table(headers, rows, aligns):
    cells = [[str(value) for value in row] for row in rows]
    widths = [max(len(headers[column]), *(len(row[column]) for row in cells)) for column in range(len(headers))]
    rule = "  ".join("=" * width for width in widths)

    def line(values):
        return "  ".join(value.rjust(width) if align == "r" else value.ljust(width)
                         for value, width, align in zip(values, widths, aligns)).rstrip()

    return "\n".join([rule, line(headers), rule, *(line(row) for row in cells), rule])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run")
    parser.add_argument("--limits", default="signoff/mre_top_fast.limits.toml")
    parser.add_argument("--activity-log")
    options = parser.parse_args()
    run = options.run
    for part in ("report.json", "power/instances.tsv", "activity/activity.tcl", options.limits):
        path = part if part == options.limits else os.path.join(run, part)
        if not os.path.isfile(path):
            fail(f"no {path}")

    # SIGN-OFF FIGURES
    report = json.load(open(os.path.join(run, "report.json")))
    figures = report.get("figures") or {}
    classes = [("total", "power_mw"), ("clock", "clock_power_mw"), ("sequential", "sequential_power_mw"),
               ("combinational", "combinational_power_mw"), ("macro", "macro_power_mw"),
               ("leakage", "leakage_power_mw"), ("internal", "internal_power_mw"), ("switching", "switching_power_mw")]
    missing = [key for _, key in classes if key not in figures]
    if missing:
        fail(f"report.json has no {', '.join(missing)}")

    limits = tomllib.load(open(options.limits, "rb"))
    adders = (limits.get("power") or {}).get("macro_mw") or {}

    # INSTANCES
    masters = read_macro_libraries(run)
    units = {}
    unit_order = []
    other = {}
    macros = []
    with open(os.path.join(run, "power", "instances.tsv")) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            name = plain_name(row["instance"])
            total_mw = float(row["total_w"]) * 1e3
            if row["cell"] in masters:
                macros.append({"name": name, "master": row["cell"], "internal_mw": float(row["internal_w"]) * 1e3,
                               "total_mw": total_mw})
            unit, hierarchical = unit_of(name)
            if unit is None:
                entry = other.setdefault(row["cell"], [0, 0.0, name])
                entry[0] += 1
                entry[1] += total_mw
                continue
            if unit not in units:
                units[unit] = [0, 0.0, hierarchical]
                unit_order.append(unit)
            units[unit][0] += 1
            units[unit][1] += total_mw
    if not macros:
        fail("instances.tsv holds no instance of a macro Liberty cell")

    unknown_masters = sorted({macro["master"] for macro in macros} - set(adders))
    if unknown_masters:
        fail(f"{options.limits} gives no power.macro_mw for {', '.join(unknown_masters)}")
    adder_mw = sum(float(adders[macro["master"]]) for macro in macros)

    print("Sign-off classes")
    print()
    print(table(["class", "mW"], [(label, f"{figures[key]:.3f}") for label, key in classes], "lr"))
    print()
    print(f"Macro power and the total include {len(macros)} x {adder_mw / len(macros):.1f} mW = {adder_mw:.1f} mW "
          "of macro power from the limits, which no instance carries.")
    print()

    # UNITS AND GROUPS
    rows = []
    for unit in sorted(unit_order, key=lambda name: (not units[name][2], -units[name][1])):
        count, power_mw, _ = units[unit]
        rows.append((unit, count, f"{round(power_mw, 3) + 0.0:.3f}"))
    for cell, (count, power_mw, example) in sorted(other.items(), key=lambda item: -item[1][1]):
        rows.append((f"other: {cell} (as {example})", count, f"{power_mw:.3f}"))
    if not other:
        rows.append(("other", 0, "0.000"))
    instance_mw = sum(entry[1] for entry in units.values()) + sum(entry[1] for entry in other.values())
    expected_mw = figures["power_mw"] - adder_mw
    rows.append(("sum of instances", sum(entry[0] for entry in units.values()) + sum(entry[0] for entry in other.values()),
                 f"{instance_mw:.3f}"))
    rows.append(("sign-off total less macro adder", "", f"{expected_mw:.3f}"))
    print("Instances by unit and group")
    print()
    print(table(["unit or group", "instances", "mW"], rows, "lrr"))
    print()
    if abs(instance_mw - expected_mw) > TOLERANCE_MW:
        print(f"POWER BREAKDOWN FAIL: instances sum to {instance_mw:.3f} mW, sign-off's total less the macro adder "
              f"is {expected_mw:.3f} mW (limit {TOLERANCE_MW} mW)")
        sys.exit(1)

    # MACRO CLOCK PINS
    activity = read_activity(run)
    clock_rate = activity.get("clk", (0.0, 0.0))[0]
    pin_rows = []
    pin_power = {}
    for macro in sorted(macros, key=lambda item: item["name"]):
        split_mw = 0.0
        for pin in CLOCK_PINS:
            key = f"{macro['name']}.{pin}"
            if key not in activity:
                fail(f"activity.tcl has no toggle rate for {key}")
            rate, duty = activity[key]

            def duty_of(signal, instance=macro["name"]):
                if f"{instance}.{signal}" not in activity:
                    fail(f"activity.tcl has no duty for {instance}.{signal}")
                return activity[f"{instance}.{signal}"][1]

            conditions = masters[macro["master"]]["pins"][pin]
            weights = [condition_probability(when, duty_of) for when, _, _ in conditions]
            if abs(sum(weights) - 1.0) > 0.01:
                fail(f"{macro['master']}/{pin}: when conditions cover {sum(weights):.3f} of the time, not all of it")
            energy = sum(weight * (rise + fall) / 2.0 for weight, (_, rise, fall) in zip(weights, conditions)) / sum(weights)
            power_mw = energy * rate * 1e3
            split_mw += power_mw
            pin_power[key] = (power_mw, rate)
            pin_rows.append((key, f"{rate / 1e6:.2f}", f"{duty:.3f}", f"{energy * 1e12:.3f}", f"{power_mw:.3f}"))
        pin_rows.append((f"{macro['name']} internal (instances.tsv)", "", "", "", f"{macro['internal_mw']:.3f}"))
        if abs(split_mw - macro["internal_mw"]) > 0.01 * max(macro["internal_mw"], 0.1):
            pin_rows.append((f"{macro['name']} not on clk0 or clk1", "", "", "", f"{macro['internal_mw'] - split_mw:.3f}"))
    print("SRAM clock pins")
    print()
    print(table(["pin", "toggles (M/s)", "duty", "pJ per edge", "mW"], pin_rows, "lrrrr"))
    print()
    energy_spread = []
    for master, entry in sorted(masters.items()):
        for pin in CLOCK_PINS:
            values = {value for _, rise, fall in entry["pins"][pin] for value in (rise, fall)}
            energy_spread.append(f"{master}/{pin} {'one energy' if len(values) == 1 else f'{len(values)} energies'}")
    print("The energy per edge is the mean of rise_power and fall_power, weighted by the duty of each when "
          f"condition (csb, web) where they differ ({'; '.join(energy_spread)}).")
    print()
    adder_rows = [(macro["name"], macro["master"], f"{float(adders[macro['master']]):.1f}")
                  for macro in sorted(macros, key=lambda item: item["name"])]
    adder_rows.append(("sum", "", f"{adder_mw:.1f}"))
    print(table(["macro", "master", "adder (mW)"], adder_rows, "llr"))
    print()

    # PORT IDLE SHARES
    if not options.activity_log:
        return
    ports = read_port_activity(options.activity_log)
    gate_cells = [row for row in csv.DictReader(open(os.path.join(run, "power", "instances.tsv")), delimiter="\t")
                  if row["cell"].startswith("sky130_fd_sc_hd__sdlclkp_4")]
    gate_mw = sum(float(row["total_w"]) for row in gate_cells) * 1e3 / len(gate_cells) if gate_cells else 0.0
    port_rows = []
    saving_mw = 0.0
    new_gates = 0
    matched = set()
    for port in ports:
        candidates = [macro["name"] for macro in macros
                      if ("." + port["wrapper"]).endswith("." + re.sub(r"\.u_macro$", "", macro["name"]))]
        if len(candidates) != 1:
            fail(f"{port['wrapper']} matches {len(candidates)} macros of the run")
        macro = candidates[0]
        matched.add(macro)
        for index, pin in enumerate(CLOCK_PINS):
            power_mw, rate = pin_power[f"{macro}.{pin}"]
            idle = 1.0 - port["accesses"][index] / port["cycles"]
            if not port["gated"][index]:
                note, saved = "free-running", 0.0
            elif clock_rate and rate < 0.99 * clock_rate:
                note, saved = "gated in this run", 0.0
            else:
                note, saved = "", power_mw * idle
                new_gates += 1
            saving_mw += saved
            port_rows.append((f"{macro}.{pin}", port["accesses"][index], port["cycles"], f"{idle:.3f}",
                              f"{power_mw:.3f}", f"{saved:.3f}", note))
    unmatched = sorted({macro["name"] for macro in macros} - matched)
    if unmatched:
        fail(f"no PORT ACTIVITY line for {', '.join(unmatched)}")
    port_rows.append(("sum", "", "", "", "", f"{saving_mw:.3f}", ""))
    print(f"SRAM port idle shares ({os.path.basename(options.activity_log)})")
    print()
    print(table(["pin", "accesses", "cycles", "idle", "pin mW", "saving mW", "note"], port_rows, "lrrrrrl"))
    print()
    print(f"A gated pin is taken to toggle only in its access cycles. The {new_gates} gates cost about "
          f"{new_gates * gate_mw:.3f} mW more, at the {gate_mw * 1e3:.2f} uW mean of this run's {len(gate_cells)} "
          f"sdlclkp_4 cells, so the net saving is about {saving_mw - new_gates * gate_mw:.3f} mW.")


if __name__ == "__main__":
    main()
