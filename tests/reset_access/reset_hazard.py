#!/usr/bin/env python3
import argparse
import shutil
import sys
from pathlib import Path

# Each edit must match exactly once, so a changed wrapper or unit stops the selftest instead of
# leaving a copy without the hazard.
WRAPPER = "rtl/mre_sram_256x32.sv"
GROUP_UNIT = "rtl/mre_ingress.sv"


def replace_once(text, old, new, name):
    if text.count(old) != 1:
        raise SystemExit(f"reset hazard: {name} holds {text.count(old)} copies of {old.strip()!r}, expected one")
    return text.replace(old, new)


def main():
    parser = argparse.ArgumentParser(description="Copy of the gated RTL whose group table gate on one port "
                                                 "stays closed until that port's first access after a core reset.")
    parser.add_argument("source", help="folder holding the gated rtl/")
    parser.add_argument("output", help="folder for the copy, emptied first")
    parser.add_argument("--port", type=int, choices=(0, 1), default=1, help="1 lookup port, 0 table access port")
    args = parser.parse_args()

    source = Path(args.source)
    output = Path(args.output)
    if output.exists():
        shutil.rmtree(output)
    shutil.copytree(source / "rtl", output / "rtl")

    # WRAPPER
    # The port's gate enable passes through a register that is cleared in reset and set by the
    # port's first access, so that access meets a closed gate.
    path = output / WRAPPER
    text = path.read_text()
    text = replace_once(text, "  parameter bit GATE_PORT1 = 1'b1\n",
                        "  parameter bit GATE_PORT1 = 1'b1,\n  parameter bit HELD_PORT = 1'b0\n", WRAPPER)
    text = replace_once(text, "  input  logic        scan_en,\n",
                        "  input  logic        scan_en,\n  input  logic        rst,\n", WRAPPER)
    text = replace_once(text, "  logic clk1;\n",
                        "  logic clk1;\n  logic gate_armed;\n\n"
                        "  always_ff @(posedge clk) begin\n"
                        "    if (rst) begin\n"
                        "      gate_armed <= 1'b0;\n"
                        f"    end else if (p{args.port}_en) begin\n"
                        "      gate_armed <= 1'b1;\n"
                        "    end\n"
                        "  end\n", WRAPPER)
    text = replace_once(text, f"      .enable      (p{args.port}_en),\n",
                        f"      .enable      (p{args.port}_en & (gate_armed | ~HELD_PORT)),\n", WRAPPER)
    path.write_text(text)

    # UNITS
    # The reset reaches every 256 x 32 wrapper, and only the group table holds its gate.
    for name in sorted({"rtl/mre_ingress.sv", "rtl/mre_header.sv"}):
        path = output / name
        text = path.read_text()
        count = text.count("mre_sram_256x32 u_")
        if count == 0:
            raise SystemExit(f"reset hazard: {name} has no 256 x 32 wrapper")
        text = text.replace("    .scan_en  (scan_en),\n", "    .scan_en  (scan_en),\n    .rst      (rst),\n")
        if name == GROUP_UNIT:
            text = replace_once(text, "mre_sram_256x32 u_group_ram (",
                                "mre_sram_256x32 #(.HELD_PORT (1'b1)) u_group_ram (", name)
        path.write_text(text)

    print(f"reset hazard: group table port {args.port} gate held closed until its first access after a core reset, in {output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
