#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

GATE_LINE = re.compile(r"^GATE EDGES (\S+)\.u_gate_edge_check port (\d) (?:gated: (\d+) access edges, (\d+) closed cycles, "
                       r"(\d+) scan cycles, (\d+) unknown cycles, (\d+) mismatches|(free))$")
LATE_LINE = re.compile(r"^LATE READ (\S+)\.u_late_read_check port (\d) (?:gated: (\d+) closed edges, (\d+) unknown spans|(free))$")
GATE_FIELDS = ("access", "closed", "scan", "unknown", "mismatches")
LATE_FIELDS = ("closed", "spans")


def read_runs(folder):
    runs = []
    for line in (folder / "results.txt").read_text().splitlines():
        result, log, arguments = line.split(" ", 2)
        runs.append((result, folder / log, arguments))
    return runs


def read_ports(log, pattern, fields):
    ports = {}
    for line in log.read_text(errors="replace").splitlines():
        match = pattern.match(line)
        if not match:
            continue
        groups = match.groups()
        key = (groups[0].removeprefix("mre_tb.dut."), int(groups[1]))
        if groups[-1] == "free":
            ports[key] = None
        else:
            ports[key] = dict(zip(fields, (int(value) for value in groups[2:2 + len(fields)])))
    return ports


def add_up(runs, pattern, fields, expected_ports):
    totals = {}
    faults = []
    for result, log, arguments in runs:
        ports = read_ports(log, pattern, fields)
        if len(ports) != expected_ports:
            faults.append(f"{log.name} ({arguments}) reports {len(ports)} SRAM ports, not {expected_ports}")
        for key, counts in ports.items():
            if counts is None:
                totals.setdefault(key, None)
                continue
            total = totals.get(key) or dict.fromkeys(fields, 0)
            for field in fields:
                total[field] += counts[field]
            totals[key] = total
        if result != "PASS":
            faults.append(f"{log.name} ({arguments}) failed")
    return totals, faults


def gate_edges(runs, expected_ports):
    totals, faults = add_up(runs, GATE_LINE, GATE_FIELDS, expected_ports)
    print(f"{'wrapper':34} {'port':>4} {'access edges':>13} {'closed cycles':>14} {'scan cycles':>12} {'mismatches':>11}")
    for (wrapper, port), counts in sorted(totals.items()):
        if counts is None:
            print(f"{wrapper:34} {port:>4}   free, not counted")
            continue
        print(f"{wrapper:34} {port:>4} {counts['access']:>13} {counts['closed']:>14} {counts['scan']:>12} {counts['mismatches']:>11}")
        if counts["access"] == 0:
            faults.append(f"{wrapper} port {port} is gated and saw no access edge")
        if counts["mismatches"]:
            faults.append(f"{wrapper} port {port} has {counts['mismatches']} mismatching cycles")
    gated = [counts for counts in totals.values() if counts is not None]
    passed = sum(result == "PASS" for result, _, _ in runs)
    figures = (f"{passed} of {len(runs)} runs passed, {len(gated)} gated and {len(totals) - len(gated)} free ports, "
               f"{sum(counts['access'] for counts in gated)} access edges and {sum(counts['closed'] for counts in gated)} "
               f"closed cycles checked, {sum(counts['mismatches'] for counts in gated)} mismatches")
    return figures, faults


def late_read(runs, expected_ports):
    totals, faults = add_up(runs, LATE_LINE, LATE_FIELDS, expected_ports)
    print(f"{'wrapper':34} {'port':>4} {'closed edges':>13} {'unknown spans':>14}")
    for (wrapper, port), counts in sorted(totals.items()):
        if counts is None:
            print(f"{wrapper:34} {port:>4}   free, not counted")
            continue
        print(f"{wrapper:34} {port:>4} {counts['closed']:>13} {counts['spans']:>14}")
        if counts["spans"] == 0:
            faults.append(f"{wrapper} port {port} is gated and its read data were never made unknown")
    gated = [counts for counts in totals.values() if counts is not None]
    passed = sum(result == "PASS" for result, _, _ in runs)
    figures = (f"{passed} of {len(runs)} runs passed, {len(gated)} gated and {len(totals) - len(gated)} free ports, "
               f"{sum(counts['spans'] for counts in gated)} unknown read words after "
               f"{sum(counts['closed'] for counts in gated)} closed edges")
    return figures, faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("check", choices=("gate-edges", "late-read"))
    parser.add_argument("folder", type=Path)
    parser.add_argument("--ports", type=int, required=True)
    parser.add_argument("--title", required=True)
    options = parser.parse_args()

    runs = read_runs(options.folder)
    if not runs:
        print(f"{options.title}: FAIL, no run")
        return 1
    check = gate_edges if options.check == "gate-edges" else late_read
    figures, faults = check(runs, options.ports)
    for fault in faults:
        print(f"  {fault}")
    print(f"{options.title}: {'FAIL' if faults else 'PASS'}, {figures}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
