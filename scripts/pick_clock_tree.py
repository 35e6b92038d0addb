#!/usr/bin/env python3
"""Keeps the clock tree try whose latest clk register comes earliest, or with --by spread the one
whose clk registers spread least (then the earliest latest)."""
import pathlib
import re
import shutil
import sys

REGISTERS = re.compile(r"^clk registers: ([0-9.]+) to ([0-9.]+) ns, mean ([0-9.]+)$", re.M)


def main():
    arguments = sys.argv[1:]
    by_spread = arguments[:2] == ["--by", "spread"]
    if by_spread:
        arguments = arguments[2:]
    elif arguments[:1] == ["--by"]:
        sys.exit(f"unknown choice {arguments[1:2]}")
    tries_dir, out_dir = (pathlib.Path(name) for name in arguments[:2])
    rows = []
    for folder in sorted(tries_dir.iterdir()):
        report = folder / "reports" / "clock_tree.rpt"
        if (folder / "failed").exists() or not report.exists() or not (folder / "7_clock_tree.odb").exists():
            rows.append((folder.name, None))
            continue
        found = REGISTERS.search(report.read_text())
        if not found:
            sys.exit(f"{report} has no clk register figures")
        rows.append((folder.name, tuple(float(value) for value in found.groups())))
    if by_spread:
        built = [(round(figures[1] - figures[0], 3), figures[1], name) for name, figures in rows if figures]
    else:
        built = [(figures[1], figures[2], name) for name, figures in rows if figures]
    if not built:
        sys.exit(f"no clock tree try in {tries_dir} finished")
    chosen = min(built)[2]

    lines = ["kept by " + ("least spread" if by_spread else "earliest latest register"),
             "try                 earliest  latest    mean", "------------------  --------  -------  ------"]
    for name, figures in rows:
        if figures:
            lines.append(f"{name:18}  {figures[0]:8.3f}  {figures[1]:7.3f}  {figures[2]:6.3f}" + ("  kept" if name == chosen else ""))
        else:
            lines.append(f"{name:18}  failed, see its log")
    (out_dir / "reports").mkdir(parents=True, exist_ok=True)
    (out_dir / "reports" / "clock_tree_tries.rpt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))

    source = tries_dir / chosen
    for name in ("7_clock_tree.odb", "7_clock_tree.def"):
        shutil.copyfile(source / name, out_dir / name)
    for report in (source / "reports").iterdir():
        shutil.copyfile(report, out_dir / "reports" / report.name)
    shutil.copyfile(source / "logs" / "clock_tree.log", out_dir / "logs" / "clock_tree.log")


if __name__ == "__main__":
    main()
