#!/usr/bin/env python3
# usage: reset_gate_list.py NETLIST [--include FILE] [--unknown-enable NETLIST_COPY [--candidate N]]
import argparse
import re
import sys

TOP = "mre_top"
GATE_CELL = re.compile(r"sky130_fd_sc_hd__sdlclkp_\d+$")
MACRO_CELL = re.compile(r"sky130_sram_\w+$")
MACRO_CLOCKS = ("clk0", "clk1")
# Cells that pass one input straight on, which a trace may cross
PASS_CELL = re.compile(r"sky130_fd_sc_hd__(buf|clkbuf|inv|clkinv|bufinv|dlygate\w*|clkdlybuf\w*|dlymetal\w*|bufbuf)_\d+$")
FLOP_CELL = re.compile(r"sky130_fd_sc_hd__\w*df\w*_\d+$")
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "HI", "LO", "COUT", "SUM"}


def identifier(name):
    return name if re.fullmatch(r"[A-Za-z_]\w*", name) else "\\" + name + " "


def read_top(path):
    text = open(path).read()
    start = re.search(rf"^module {TOP}\b", text, re.M)
    if not start:
        sys.exit(f"no module {TOP} in {path}")
    end = text.index("\nendmodule", start.end())
    body = text[start.end():end]

    instances = []
    aliases = {}
    statement_pattern = re.compile(r"\s*(\\\S+|[A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\((.*)\)\s*$", re.S)
    pin_pattern = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^)\s]*)\s*\)")
    for statement in body.split(";"):
        statement = statement.strip()
        if statement.startswith("assign"):
            match = re.match(r"assign\s+(\\\S+|\S+)\s*=\s*(\\\S+|\S+)\s*$", statement)
            if match:
                aliases[match.group(1).lstrip("\\")] = match.group(2).lstrip("\\")
            continue
        match = statement_pattern.match(statement)
        if not match or match.group(1) in ("input", "output", "wire", "inout", "module"):
            continue
        pins = {pin: net.strip().lstrip("\\") for pin, net in pin_pattern.findall(match.group(3))}
        instances.append({"cell": match.group(1), "name": match.group(2).lstrip("\\"), "pins": pins})
    if not instances:
        sys.exit(f"no instances in {TOP} of {path}")
    return instances, aliases


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--include")
    parser.add_argument("--unknown-enable", metavar="NETLIST_COPY")
    parser.add_argument("--candidate", type=int, default=0)
    options = parser.parse_args()
    if not options.include and not options.unknown_enable:
        parser.error("give --include, --unknown-enable or both")
    instances, aliases = read_top(options.netlist)

    drivers = {}
    for instance in instances:
        for pin, net in instance["pins"].items():
            if pin in OUTPUT_PINS and net:
                drivers[net] = (instance, pin)

    # Back through buffers, inverters and assigns to the first cell that is none of them
    def source(net):
        for _ in range(1000):
            while net in aliases:
                net = aliases[net]
            if net not in drivers:
                return None, None, net
            instance, pin = drivers[net]
            if not PASS_CELL.match(instance["cell"]):
                return instance, pin, net
            net = instance["pins"].get("A")
        sys.exit(f"a loop of buffers at {net}")

    # GATES AND GATED MACRO PINS
    gates = [instance for instance in instances if GATE_CELL.match(instance["cell"])]
    if not gates:
        sys.exit(f"no {GATE_CELL.pattern} instance in {options.netlist}")
    gated_pins = []
    gate_of_pin = {}
    for instance in instances:
        if not MACRO_CELL.match(instance["cell"]):
            continue
        for pin in MACRO_CLOCKS:
            if pin not in instance["pins"]:
                sys.exit(f"{instance['name']} has no {pin} connection")
            driver, driver_pin, _ = source(instance["pins"][pin])
            if driver and GATE_CELL.match(driver["cell"]) and driver_pin == "GCLK":
                gated_pins.append((instance["name"], pin))
                gate_of_pin[(instance["name"], pin)] = driver["name"]
    for gate in gates:
        if "GATE" not in gate["pins"] or "GCLK" not in gate["pins"]:
            sys.exit(f"{gate['name']} has no GATE or GCLK connection")

    # The arrays keep one entry when a list is empty, so that the testbench compiles on every
    # netlist; the counts bound its loops.
    def probes(kind, references, labels):
        size = max(len(references), 1)
        lines = [f"wire [{size - 1}:0] {kind};",
                 f"localparam string {kind.upper()}_NAMES [{size}] = '{{"]
        lines.append(",\n".join(f'    "{label}"' for label in (labels or ["none"])))
        lines.append("};")
        lines += [f"assign {kind}[{index}] = {reference};" for index, reference in enumerate(references)]
        return lines

    lines = [f"localparam int GATE_COUNT = {len(gates)};", f"localparam int GATED_PIN_COUNT = {len(gated_pins)};"]
    lines += probes("gate_enables", [f"dut.{identifier(gate['name'])}.GATE" for gate in gates],
                    [gate["name"] for gate in gates])
    lines += probes("gated_clocks", [f"dut.{identifier(name)}.{pin}" for name, pin in gated_pins],
                    [f"{name}/{pin}" for name, pin in gated_pins])
    if options.include:
        with open(options.include, "w") as handle:
            handle.write("\n".join(lines) + "\n")
        print(f"{len(gates)} clock gates, {len(gated_pins)} gated macro clock pins")

    # UNKNOWN ENABLE CASE
    # Candidates are the flops that reach a gate's GATE through buffers alone, gates onto macro
    # pins first, and then the flops in the logic cone of the first gate, nearest first. In a
    # cone the unknown can be masked in reset (an AND with a low input), so the caller takes the
    # next candidate until one fails its run.
    if options.unknown_enable is None:
        return
    macro_gates = set(gate_of_pin.values())
    candidates = []
    for gate in sorted(gates, key=lambda gate: gate["name"] not in macro_gates):
        flop, _, _ = source(gate["pins"]["GATE"])
        if flop and FLOP_CELL.match(flop["cell"]) and "D" in flop["pins"]:
            candidates.append((gate, flop))
    if gates:
        front = [gates[0]["pins"]["GATE"]]
        seen = set()
        while front:
            net = front.pop(0)
            while net in aliases:
                net = aliases[net]
            if net in seen or net not in drivers:
                continue
            seen.add(net)
            instance, _ = drivers[net]
            if FLOP_CELL.match(instance["cell"]):
                if "D" in instance["pins"] and (gates[0], instance) not in candidates:
                    candidates.append((gates[0], instance))
                continue
            if MACRO_CELL.match(instance["cell"]):
                continue
            front.extend(net for pin, net in instance["pins"].items() if pin not in OUTPUT_PINS)
    if options.candidate >= len(candidates):
        sys.exit(f"only {len(candidates)} registers drive a gate enable")
    gate, flop = candidates[options.candidate]

    text = open(options.netlist).read()
    declaration = re.compile(re.escape(flop["cell"]) + r"\s+" + re.escape(identifier(flop["name"]).rstrip()) + r"\s*\(")
    match = declaration.search(text)
    if not match:
        sys.exit(f"cannot find {flop['name']} in {options.netlist}")
    end = text.index(";", match.end())
    statement, count = re.subn(r"\.D\(\s*(\\\S+\s|[^)\s]*)\s*\)", ".D(1'bx)", text[match.start():end], count=1)
    if count != 1:
        sys.exit(f"{flop['name']} has no D connection")
    with open(options.unknown_enable, "w") as handle:
        handle.write(text[:match.start()] + statement + text[end:])
    print(f"unknown D at {flop['name']}, which drives the enable of {gate['name']}")

if __name__ == "__main__":
    main()
