#!/usr/bin/env python3
import argparse
import concurrent.futures
import importlib.util
import json
import re
import shlex
import shutil
import subprocess
import sys
from pathlib import Path

# The patch reader, the rules for assignments and conditions, and the bench runner are those of
# the revision 02 patch's mutants.
ROOT = Path(__file__).resolve().parent.parent
_spec = importlib.util.spec_from_file_location("fix_mutants", ROOT / "eco" / "fix_mutants.py")
fix = importlib.util.module_from_spec(_spec)
_spec.loader.exec_module(fix)

CAUGHT_ALL = fix.CAUGHT_ALL
SURVIVOR = fix.SURVIVOR
NO_RUN = fix.NO_RUN
CannotRun = fix.CannotRun

CONNECTION = re.compile(r"^(\s*\.(\w+)\s*\()(.*)(\)\s*,?\s*)$")
OUTPUT_PORTS = {"gated_clk", "X"}
SIBLINGS = {"p0_en": ["p1_en"], "p1_en": ["p0_en"], "clk0": ["clk", "clk1"], "clk1": ["clk", "clk0"]}
PARAMETER_TEST = re.compile(r"^(\s*if\s*\()([A-Z_][A-Z0-9_]*)(\)\s*begin\b.*)$")


# MUTATION RULES
# On top of the rules for assignments and conditions:
#   connection stuck     a port connection (enable, test enable, clock, scan_en) tied to 1'b0 or
#                        1'b1, or its ~ removed
#   connection swapped   an enable or macro clock taken from the other port, or a macro clock from
#                        clk (gate bypassed)
#   parameter flipped    a sized literal given to a parameter, and a generate test on a parameter
#                        inverted
def connection_mutants(text, changed):
    code = text.split("//")[0].rstrip()
    match = CONNECTION.match(code)
    if not match or match.group(2) in OUTPUT_PORTS:
        return []
    start = match.start(3)
    expression = match.group(3).strip()
    if not expression or not changed.intersection(range(start, match.end(3))):
        return []
    head, tail = match.group(1), match.group(4)
    found = []

    def add(label, new_expression):
        new_line = head + new_expression + tail
        if new_line != code and all(new_line != other for _, other in found):
            found.append((label, new_line))

    literal = fix.LITERAL.fullmatch(expression)
    if literal:
        for bit in (0,) if int(literal.group(1)) < 2 else (0, 1):
            add(f"{match.group(2)} {expression} bit {bit} flipped", fix.flip_literal(literal, bit))
        return found
    for value in (0, 1):
        add(f"{match.group(2)} ({expression}) stuck at {value}", f"1'b{value}")
    if expression.startswith("~"):
        add(f"{match.group(2)} ({expression}) ~ removed", expression[1:])
    for other in SIBLINGS.get(expression, []):
        add(f"{match.group(2)} ({expression}) taken from {other}", other)
    return found


def generate_test_mutants(text):
    match = PARAMETER_TEST.match(text.split("//")[0].rstrip())
    if not match:
        return []
    return [(f"{match.group(2)} test inverted", match.group(1) + "!" + match.group(2) + match.group(3))]


def make_mutants(lines, only, labels=()):
    mutants = []
    previous = ""
    for path, number, text, changed in lines:
        after_reset = re.search(r"\bif\s*\(\s*rst\s*\)", previous) is not None
        previous = text
        if only and not any(part in text for part in only):
            continue
        if re.match(r"\s*for\s*\(", text):
            continue
        found = connection_mutants(text, changed) + generate_test_mutants(text)
        if not found:
            found = fix.mutants_of_line(text, changed, after_reset)
        for label, new_line in found:
            if labels and not any(part in label for part in labels):
                continue
            mutants.append({"path": path, "line": number, "label": label, "text": new_line, "original": text})
    return mutants


# KNOWN SURVIVORS
# One line each: path:line, the mutation's label, a colon and the reason, for example
#   rtl/mre_sram_256x32.sv:30 test_enable (scan_en) stuck at 0: only scan shift opens the gate
def read_known(path):
    known = {}
    if path is None:
        return known
    for number, text in enumerate(Path(path).read_text().splitlines(), 1):
        if not text.strip():
            continue
        match = re.match(r"^(\S+:\d+) (.+?): (.+)$", text.strip())
        if not match or not match.group(3).strip():
            raise CannotRun(f"{path}:{number}: a known survivor needs path:line, the mutation and a reason")
        known[(match.group(1), match.group(2))] = match.group(3).strip()
    return known


# SOURCES
# The sources under test must be the repository's rtl/ and tb/ with both patches applied, so a
# copy made from an older patch is refused rather than mutated at the wrong lines.
def check_sources(source, work, design, patches):
    reference = work / "reference"
    names = design["files"] + design["bench"]["files"]
    for folder in sorted({Path(name).parts[0] for name in names}):
        shutil.copytree(ROOT / folder, reference / folder)
    for patch in patches:
        result = subprocess.run(["patch", "-d", str(reference), "-p1", "--fuzz=0", "--no-backup-if-mismatch", "--quiet"],
                                input=patch.read_text(), text=True, capture_output=True)
        if result.returncode != 0:
            raise CannotRun(f"{patch} does not apply: {result.stdout}{result.stderr}".strip())
    differing = [name for name in names if not (source / name).exists()
                 or (source / name).read_bytes() != (reference / name).read_bytes()]
    if differing:
        raise CannotRun(f"{source} is not rtl/ and tb/ with {', '.join(str(patch) for patch in patches)}: "
                        f"{', '.join(differing)} differ")
    shutil.rmtree(reference)


def build_base(source, work, design, lines):
    base = work / "base"
    if base.exists():
        shutil.rmtree(base)
    for folder in sorted({Path(name).parts[0] for name in design["files"] + design["bench"]["files"]}):
        shutil.copytree(source / folder, base / folder)
    for path, number, text, _ in lines:
        actual = (base / path).read_text().split("\n")
        if number > len(actual) or actual[number - 1] != text:
            raise CannotRun(f"{source} does not hold the patch: {path}:{number} is not {text.strip()!r}")
    return base


# The wrappers' gate assertions and the locked bench's checks, made ineffective for the blind
# bench of the selftest: every failure report of the bench and its model goes through fail().
BLIND_CHECKS = [
    ("rtl/mre_sram_256x32.sv", "|-> (clk0 === 1'b1))", "|-> 1'b1)"),
    ("rtl/mre_sram_256x32.sv", "|-> (clk1 === 1'b1))", "|-> 1'b1)"),
    ("rtl/mre_sram_512x32.sv", "|-> (clk0 === 1'b1))", "|-> 1'b1)"),
    ("rtl/mre_sram_512x32.sv", "|-> (clk1 === 1'b1))", "|-> 1'b1)"),
    ("tb/mre_tb.sv", "  function automatic void fail(string text);\n    if (finished)\n",
     "  function automatic void fail(string text);\n    if (1'b1)\n"),
]


# The design's own assertions (queue order, room, head buffers) see a lost SRAM access too, so
# the blind bench only reports theirs.
def blind_bench(base):
    for name, check, replacement in BLIND_CHECKS:
        path = base / name
        text = path.read_text()
        if text.count(check) != 1:
            raise CannotRun(f"the blind bench changed nothing: {check.strip()!r} not found once in {name}")
        path.write_text(text.replace(check, replacement))
    reports = 0
    for path in sorted((base / "rtl").glob("*.sv")):
        text = path.read_text()
        reports += text.count("else $error(")
        path.write_text(text.replace("else $error(", "else $display("))
    if reports == 0:
        raise CannotRun("the blind bench changed nothing: no assertion in rtl/")


# RUNS
# An extra test is either NAME=TOP:FILE,FILE[:PLUSARGS], a bench compiled with the sources' RTL
# that passes on exit 0 with a PASS line and no ERROR line, or NAME=COMMAND, run in the repository
# and passing on exit 0. In both, {src} stands for the folder of the sources under test, so a
# checker can be compiled with the locked bench: {src}/tb/mre_ref_model.sv,{src}/tb/mre_tb.sv.
EXTRA_FILES = re.compile(r"^(\w+):([^\s:]+)(?::(.*))?$")


def parse_extra(text):
    name, separator, value = text.partition("=")
    if not separator or not name or not value.strip():
        raise CannotRun(f"--extra {text}: expected NAME=TOP:FILE,...[:PLUSARGS] or NAME=COMMAND")
    match = EXTRA_FILES.match(value.strip())
    if match:
        files = [file for file in match.group(2).split(",") if file]
        missing = [file for file in files if "{src}" not in file and not (ROOT / file).exists()]
        if missing or not files:
            raise CannotRun(f"--extra {name}: missing {', '.join(missing) or 'bench files'}")
        return {"name": name, "top": match.group(1), "files": files, "plusargs": (match.group(3) or "").split()}
    return {"name": name, "command": value}


def run_extra(sim, sources, design, extra, period, log, timeout):
    if "command" in extra:
        command = ["bash", "-c", extra["command"].replace("{src}", shlex.quote(str(sources)))]
    else:
        files = [str(ROOT / file.replace("{src}", str(sources))) for file in extra["files"]]
        command = (shlex.split(sim) + ["--top", extra["top"]] + [str(sources / name) for name in design["files"]]
                   + files + extra["plusargs"] + [f"+period_ns={period}"])
    log.parent.mkdir(parents=True, exist_ok=True)
    try:
        with open(log, "w") as output:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=timeout, cwd=ROOT)
    except subprocess.TimeoutExpired:
        return "hang"
    except OSError as error:
        raise CannotRun(f"{command[0]}: {error}")
    if "command" in extra:
        return "pass" if result.returncode == 0 else "fail"
    text = log.read_text(errors="replace")
    if not re.search(r"\b(PASS|FAIL)\b", text):
        raise CannotRun(f"{extra['name']} gave no verdict, see {log}")
    failed = re.search(r"^(ERROR|%Error)|ssertion failed", text, re.MULTILINE)
    passed = result.returncode == 0 and re.search(r"\bPASS\b", text) and not failed
    lines = text.splitlines()
    kept = [line for line in lines[:-50] if re.match(r"(ERROR|%Error|.*PASS|.*FAIL)", line)]
    log.write_text("\n".join(kept + lines[-50:]) + "\n")
    return "pass" if passed else "fail"


# The extra tests go first with --extra-first, where they take a second against the bench's
# twenty, and they alone see mutants that only change scan or idle clocks.
def judge(args, sources, design, runs, extras, logs):
    sim = f"{args.sim} --top {design['bench']['top']}"
    steps = [("bench", run) for run in runs]
    steps = ([("extra", extra) for extra in extras] + steps) if args.extra_first else steps + [("extra", extra) for extra in extras]
    for kind, step in steps:
        if kind == "bench":
            name = step[0]
            outcome = fix.run_bench(sim, sources, design, step, logs / f"{name}.log", args.timeout)
        else:
            name = step["name"]
            outcome = run_extra(args.sim, sources, design, step, args.period, logs / f"{name}.log", args.timeout)
        if outcome != "pass":
            return name + (" (hung)" if outcome == "hang" else "")
    return None


# SELF-TEST
# On a bench blind to the gates, the swapped gate enables must survive; on the real bench the
# same mutants must be caught; with no run selected nothing can be caught.
def selftest(args):
    only = ["(p0_en)", "(p1_en)"]
    labels = ["taken from"]
    common = [sys.executable, __file__, "--sim", args.sim, "--src", args.src, "--patch", args.patch,
              "--design", args.design, "--period", str(args.period), "--jobs", str(args.jobs),
              "--timeout", str(args.timeout)]
    cases = [
        ("blind bench", ["--blind", "--runs", args.runs], SURVIVOR, "SURVIVED"),
        ("real bench", ["--runs", args.runs], CAUGHT_ALL, None),
        ("no run selected", ["--runs", ""], NO_RUN, None),
    ]
    good = True
    for name, extra, expected, needed in cases:
        work = Path(args.work) / name.replace(" ", "_")
        command = (common + [str(work)] + extra + [word for part in only for word in ("--only", part)]
                   + [word for part in labels for word in ("--label", part)])
        result = subprocess.run(command, capture_output=True, text=True)
        print(f"selftest, {name}:")
        print("".join(f"  {line}\n" for line in result.stdout.splitlines()), end="")
        caught = re.search(r"\bcaught by\b", result.stdout)
        ok = result.returncode == expected and (needed is None or needed in result.stdout)
        if expected == SURVIVOR and caught:
            ok = False
        if expected == NO_RUN and caught:
            ok = False
        if not ok:
            print(f"  exit {result.returncode}, expected {expected}: the selftest case failed")
            good = False
    print("power mutants selftest: " + ("the swapped enables survive a blind bench and die on the real one, as they must"
                                        if good else "FAILED"))
    return CAUGHT_ALL if good else SURVIVOR


# MAIN
def main():
    parser = argparse.ArgumentParser(description="Mutants of the RTL lines that the power patch adds.")
    parser.add_argument("work", help="work folder, emptied first")
    parser.add_argument("--sim", required=True, help="simulator command with the kit's models, without --top")
    parser.add_argument("--src", required=True, help="folder holding the patched rtl/ and tb/")
    parser.add_argument("--patch", default="fast/power.patch")
    parser.add_argument("--base-patch", default="eco/fix.patch", help="patch applied before --patch")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--period", type=float, required=True, help="clk period of the runs in ns")
    parser.add_argument("--runs", default="*", help="comma list of bench runs or parts of names, in this order; * for the rest")
    parser.add_argument("--extra", action="append", default=[], help="NAME=TOP:FILE,... or NAME=COMMAND, run after the bench")
    parser.add_argument("--extra-first", action="store_true", help="run the extra tests before the bench")
    parser.add_argument("--known", help="file of known survivors with their reasons")
    parser.add_argument("--only", action="append", default=[], help="mutate only added lines holding this text")
    parser.add_argument("--label", action="append", default=[], help="keep only mutations whose label holds this text")
    parser.add_argument("--jobs", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=300, help="seconds before a run counts as hung")
    parser.add_argument("--blind", action="store_true", help="disable the gate assertions and the bench's checks first")
    parser.add_argument("--selftest", action="store_true")
    args = parser.parse_args()

    if args.selftest:
        return selftest(args)

    work = Path(args.work).resolve()
    source = Path(args.src).resolve()
    design = json.loads((ROOT / args.design).read_text())
    design["clocks"][0]["period_ns"] = args.period
    patch = ROOT / args.patch
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)

    try:
        known = read_known(args.known)
        extras = [parse_extra(text) for text in args.extra]
        runs = fix.select_runs(design, args.runs)
        if not runs:
            print("no bench run selected, so no mutant can be caught")
            return NO_RUN
        lines = fix.added_rtl_lines(patch.read_text())
        mutants = make_mutants(lines, args.only, args.label)
        if not mutants:
            print(f"no mutant made from the RTL lines that {args.patch} adds")
            return NO_RUN
        check_sources(source, work, design, [ROOT / args.base_patch, patch])
        base = build_base(source, work, design, lines)
        if args.blind:
            blind_bench(base)
        if judge(args, base, design, runs, extras, work / "logs" / "base") is not None:
            print(f"the unmutated sources fail a run, see {work / 'logs' / 'base'}")
            return SURVIVOR
        print(f"unmutated sources pass {len(runs)} bench runs and {len(extras)} tests; {len(mutants)} mutants")

        def one(index):
            mutant = mutants[index]
            folder = work / "mutants" / f"{index:03d}"
            fix.place_mutant(base, folder, mutant)
            verdict = judge(args, folder, design, runs, extras, work / "logs" / f"{index:03d}")
            shutil.rmtree(folder)
            return verdict

        verdicts = []
        pool = concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.jobs))
        try:
            futures = [pool.submit(one, index) for index in range(len(mutants))]
            for mutant, future in zip(mutants, futures):
                verdict = future.result()
                where = f"{mutant['path']}:{mutant['line']}"
                if verdict:
                    state = f"caught by {verdict}"
                elif (where, mutant["label"]) in known:
                    state = f"SURVIVED, known: {known[(where, mutant['label'])]}"
                else:
                    state = "SURVIVED"
                print(f"{where} {mutant['label']}: {state}  [{mutant['text'].strip()}]", flush=True)
                verdicts.append(verdict)
        finally:
            pool.shutdown(cancel_futures=True)
    except CannotRun as error:
        print(f"could not run: {error}")
        return NO_RUN

    survivors = [mutant for mutant, verdict in zip(mutants, verdicts) if verdict is None]
    unknown = [mutant for mutant in survivors if (f"{mutant['path']}:{mutant['line']}", mutant["label"]) not in known]
    print(f"{len(mutants)} mutants, {len(mutants) - len(survivors)} caught, {len(survivors)} survived "
          f"({len(unknown)} not listed as known)")
    for mutant in unknown:
        print(f"survivor: {mutant['path']}:{mutant['line']} {mutant['label']}")
    return SURVIVOR if unknown else CAUGHT_ALL


if __name__ == "__main__":
    sys.exit(main())
