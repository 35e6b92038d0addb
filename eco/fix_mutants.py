#!/usr/bin/env python3
import argparse
import concurrent.futures
import difflib
import json
import re
import shlex
import shutil
import subprocess
import sys
from pathlib import Path

KEYWORDS = {"assign", "if", "else", "begin", "end", "logic", "localparam", "always_ff", "always_comb",
            "posedge", "negedge", "or", "and", "not"}
TERM = re.compile(r"(?<!['\w])([a-z_][A-Za-z0-9_]*)(\[[^\]]+\])?")
LITERAL = re.compile(r"(\d+)'([bdh])([0-9A-Fa-f_]+)")
ASSIGNMENT = re.compile(r"(?<![=!<>])(<=|=)(?!=)")
CHECK = re.compile(r"\bassert\s+property\b|\$error\b")  # assertions are the bench's, not the design's
TOKEN = re.compile(r"\d+'[bdh][0-9A-Fa-f_]+|[A-Za-z_]\w*(?:\[[^\]]+\])?|==|!=|<=|\S")

# Exit codes: 0 every mutant caught, 1 a survivor or a failing unmutated run, 2 something could not run.
CAUGHT_ALL = 0
SURVIVOR = 1
NO_RUN = 2


class CannotRun(Exception):
    pass


# ADDED LINES
# Each added line with the characters that the patch changed: all of a new line, and on a line
# that replaces a removed one, the tokens that differ from the closest removed line.
def changed_characters(text, removed):
    tokens = [(match.start(), match.end(), match.group()) for match in TOKEN.finditer(text)]
    best = None
    for old in removed:
        ratio = difflib.SequenceMatcher(None, old, text).ratio()
        if ratio >= 0.6 and (best is None or ratio > best[0]):
            best = (ratio, old)
    changed = set()
    if best is None:
        for start, end, _ in tokens:
            changed.update(range(start, end))
        return changed
    old_tokens = [match.group() for match in TOKEN.finditer(best[1])]
    matcher = difflib.SequenceMatcher(None, old_tokens, [token for _, _, token in tokens], autojunk=False)
    for kind, _, _, first, last in matcher.get_opcodes():
        if kind != "equal":
            for start, end, _ in tokens[first:last]:
                changed.update(range(start, end))
    return changed


def added_rtl_lines(patch_text):
    lines = []
    path = None
    number = 0
    removed = []
    for text in patch_text.splitlines():
        if text.startswith("+++ "):
            name = text[4:].split("\t")[0].strip()
            path = name[2:] if name.startswith("b/") else name
            continue
        if text.startswith("--- ") or text.startswith("diff "):
            continue
        hunk = re.match(r"@@ -\d+(?:,\d+)? \+(\d+)(?:,\d+)? @@", text)
        if hunk:
            number = int(hunk.group(1))
            removed = []
            continue
        if path is None:
            continue
        if text.startswith("-"):
            removed.append(text[1:])
        elif text.startswith("+"):
            if path.startswith("rtl/") and not CHECK.search(text[1:]):
                lines.append((path, number, text[1:], changed_characters(text[1:], removed)))
            number += 1
        elif text.startswith(" "):
            removed = []
            number += 1
    return lines


# MUTATION RULES
# Each rule rewrites one part of the line's right-hand side or condition, never what it assigns:
#   operator inverted    & and | swapped, == and != swapped, a ~ removed
#   term stuck           a signal or bit select replaced by 1'b0 or 1'b1 (in an if, stuck at 0 on
#                        the reset is a lost reset)
#   constant bit flipped bit 0 or bit 1 of a sized literal (after an if on the reset, the reset
#                        value flipped)
def expression_span(code):
    condition = re.search(r"\bif\s*\((.*)\)", code)
    if condition:
        return condition.start(1), condition.end(1), None
    assignment = ASSIGNMENT.search(code)
    if not assignment:
        return None
    target = re.findall(r"[A-Za-z_]\w*", code[:assignment.start()])
    return assignment.end(), len(code), target[-1] if target else None


def flip_literal(match, bit):
    width, base, digits = int(match.group(1)), match.group(2), match.group(3).replace("_", "")
    value = int(digits, {"b": 2, "d": 10, "h": 16}[base]) ^ (1 << bit)
    text = {"b": format(value, "b"), "d": str(value), "h": format(value, "X")}[base]
    return f"{width}'{base}{text}"


def mutants_of_line(text, changed, after_reset):
    code = text.split("//")[0].rstrip()
    span = expression_span(code)
    if span is None:
        return []
    start, end, target = span
    head, body, tail = code[:start], code[start:end], code[end:]
    found = []

    def add(label, new_body, first, last):
        new_line = head + new_body + tail
        if not changed.intersection(range(start + first, start + last)):
            return
        if new_line != code and all(new_line != other for _, other in found):
            found.append((label, new_line))

    for match in re.finditer(r"(?<=[\w\])}\s])\s*([&|])\s*(?![&|=])", body):
        if body[match.start(1) - 1:match.start(1)] in ("&", "|"):
            continue
        other = "|" if match.group(1) == "&" else "&"
        add(f"{match.group(1)} to {other}", body[:match.start(1)] + other + body[match.end(1):],
            match.start(1), match.end(1))
    for match in re.finditer(r"==|!=", body):
        other = "!=" if match.group() == "==" else "=="
        add(f"{match.group()} to {other}", body[:match.start()] + other + body[match.end():], match.start(), match.end())
    for match in re.finditer(r"~", body):
        add("~ removed", body[:match.start()] + body[match.end():], match.start(), match.end())

    is_condition = re.search(r"\bif\b", head) is not None
    for match in TERM.finditer(body):
        name = match.group(1)
        if name in KEYWORDS or name == target:
            continue
        for value in (0, 1):
            if is_condition and name == "rst" and value == 0:
                label = "lost reset"
            else:
                label = f"{match.group()} stuck at {value}"
            add(label, body[:match.start()] + f"1'b{value}" + body[match.end():], match.start(), match.end())

    for match in LITERAL.finditer(body):
        bits = (0,) if int(match.group(1)) < 2 else (0, 1)
        for bit in bits:
            label = "reset value flipped" if after_reset else f"{match.group()} bit {bit} flipped"
            add(label, body[:match.start()] + flip_literal(match, bit) + body[match.end():], match.start(), match.end())
    return found


def make_mutants(lines, only):
    mutants = []
    previous = ""
    for path, number, text, changed in lines:
        after_reset = re.search(r"\bif\s*\(\s*rst\s*\)", previous) is not None
        previous = text
        if only and not any(part in text for part in only):
            continue
        for label, new_line in mutants_of_line(text, changed, after_reset):
            mutants.append({"path": path, "line": number, "label": label, "text": new_line})
    return mutants


# SOURCES
def build_base(root, work, patch, design):
    base = work / "base"
    if base.exists():
        shutil.rmtree(base)
    folders = sorted({Path(name).parts[0] for name in design["files"] + design["bench"]["files"]})
    for folder in folders:
        shutil.copytree(root / folder, base / folder)
    result = subprocess.run(["patch", "-d", str(base), "-p1", "--fuzz=0", "--no-backup-if-mismatch", "--quiet"],
                            input=patch.read_text(), text=True, capture_output=True)
    if result.returncode != 0:
        raise CannotRun(f"{patch} does not apply: {result.stdout}{result.stderr}".strip())
    return base


# The checks of DROP_SEEN as read, removed for the blind bench of the self-test: the model's
# comparison and the bench's own check of the clear against a drop.
BLIND_CHECKS = [
    ("tb/mre_ref_model.sv", "if (flag_expected >= 0 && data[2] !== flag_expected[0])"),
    ("tb/mre_tb.sv", "if (seen[0] != 1'b0 || seen[CLEAR_SWEEP - 1] != 1'b1 || steps != 1)"),
]


def blind_bench(base):
    for name, check in BLIND_CHECKS:
        path = base / name
        text = path.read_text()
        if text.count(check) != 1:
            raise CannotRun(f"the blind bench changed nothing: {check} not found once in {name}")
        path.write_text(text.replace(check, "if (1'b0)"))


def place_mutant(base, folder, mutant):
    if folder.exists():
        shutil.rmtree(folder)
    shutil.copytree(base, folder)
    path = folder / mutant["path"]
    lines = path.read_text().split("\n")
    lines[mutant["line"] - 1] = mutant["text"]
    path.write_text("\n".join(lines))


# RUNS
def select_runs(design, wanted):
    runs = []
    for plusargs in design["bench"]["plusargs"]:
        name = ",".join(word.lstrip("+") for word in plusargs.split())
        runs.append((name, plusargs))
    picked = []
    for token in [part.strip() for part in wanted.split(",") if part.strip()]:
        for run in runs:
            if (token == "*" or token in run[0]) and run not in picked:
                picked.append(run)
    return picked


def run_bench(sim, sources, design, run, log, timeout):
    files = [str(sources / name) for name in design["files"] + design["bench"]["files"]]
    period = design["clocks"][0]["period_ns"]
    command = shlex.split(sim) + files + run[1].split() + [f"+period_ns={period}"]
    log.parent.mkdir(parents=True, exist_ok=True)
    try:
        with open(log, "w") as output:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=timeout)
    except subprocess.TimeoutExpired:
        return "hang"
    except OSError as error:
        raise CannotRun(f"{command[0]}: {error}")
    text = log.read_text(errors="replace")
    if not re.search(r"^(BENCH (PASS|FAIL)|ERROR cycle|" + re.escape(design["bench"]["top"]) + ":)", text, re.MULTILINE):
        raise CannotRun(f"run {run[0]} did not start, see {log}")
    failed = re.search(r"^(ERROR|BENCH FAIL|%Error)|ssertion failed", text, re.MULTILINE)
    passed = result.returncode == 0 and re.search(r"^BENCH PASS$", text, re.MULTILINE) and not failed

    # Memory models print every access, so a log keeps only the bench's own report lines and its end.
    lines = text.splitlines()
    report = re.compile(r"(ERROR|%Error|BENCH|cycle \d+:|" + re.escape(design["bench"]["top"]) + ":)|.*ssertion failed")
    kept = [line for line in lines[:-50] if report.match(line)]
    log.write_text("\n".join(kept + lines[-50:]) + "\n")
    return "pass" if passed else "fail"


def judge(sim, sources, design, runs, logs, timeout):
    for run in runs:
        outcome = run_bench(sim, sources, design, run, logs / f"{run[0]}.log", timeout)
        if outcome == "hang":
            return f"{run[0]} (hung)"
        if outcome != "pass":
            return run[0]
    return None


# SELF-TEST
# The script itself must report survivors on a bench blind to DROP_SEEN, catch the same mutants on
# the real bench, and report nothing caught when no run is selected.
def selftest(args):
    only = ["drop_seen, status_idle"]
    common = [sys.executable, __file__, "--sim", args.sim, "--patch", args.patch, "--design", args.design,
              "--jobs", str(args.jobs), "--timeout", str(args.timeout)]
    cases = [
        ("blind bench", ["--blind", "--runs", args.runs], SURVIVOR, "SURVIVED"),
        ("real bench", ["--runs", args.runs], CAUGHT_ALL, None),
        ("no run selected", ["--runs", ""], NO_RUN, None),
    ]
    good = True
    for name, extra, expected, needed in cases:
        work = Path(args.work) / name.replace(" ", "_")
        command = common + [str(work)] + extra + [word for part in only for word in ("--only", part)]
        result = subprocess.run(command, capture_output=True, text=True)
        print(f"selftest, {name}:")
        print("".join(f"  {line}\n" for line in result.stdout.splitlines()), end="")
        caught = re.search(r"\bcaught by\b", result.stdout)
        ok = result.returncode == expected and (needed is None or needed in result.stdout)
        if expected == NO_RUN and caught:
            ok = False
        if not ok:
            print(f"  exit {result.returncode}, expected {expected}: the self-test case failed")
            good = False
    print("fix mutants selftest: " + ("the script fails on a blind bench, as it must" if good else "FAILED"))
    return CAUGHT_ALL if good else SURVIVOR


# MAIN
def main():
    parser = argparse.ArgumentParser(description="Mutants of the RTL lines that the fix patch adds.")
    parser.add_argument("work", help="work folder, emptied first")
    parser.add_argument("--sim", required=True, help="simulator command that compiles and runs the files appended")
    parser.add_argument("--patch", default="eco/fix.patch")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--runs", default="*", help="comma list of run names or parts of them, tried in this order; * for the rest")
    parser.add_argument("--only", action="append", default=[], help="mutate only added lines holding this text")
    parser.add_argument("--jobs", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=300, help="seconds before a run counts as hung")
    parser.add_argument("--blind", action="store_true", help="remove the bench's checks of DROP_SEEN first")
    parser.add_argument("--selftest", action="store_true")
    args = parser.parse_args()

    if args.selftest:
        return selftest(args)

    root = Path.cwd()
    work = Path(args.work).resolve()
    design = json.loads((root / args.design).read_text())
    patch = root / args.patch
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)

    runs = select_runs(design, args.runs)
    if not runs:
        print("no bench run selected, so no mutant can be caught")
        return NO_RUN
    mutants = make_mutants(added_rtl_lines(patch.read_text()), args.only)
    if not mutants:
        print(f"no mutant made from the RTL lines that {args.patch} adds")
        return NO_RUN

    try:
        base = build_base(root, work, patch, design)
        if args.blind:
            blind_bench(base)
        for run in runs:
            if run_bench(args.sim, base, design, run, work / "logs" / "base" / f"{run[0]}.log", args.timeout) != "pass":
                print(f"the unmutated sources fail run {run[0]}, see {work / 'logs' / 'base'}")
                return SURVIVOR
        print(f"unmutated sources pass {len(runs)} runs; {len(mutants)} mutants")

        def one(index):
            mutant = mutants[index]
            folder = work / "mutants" / f"{index:03d}"
            place_mutant(base, folder, mutant)
            verdict = judge(args.sim, folder, design, runs, work / "logs" / f"{index:03d}", args.timeout)
            shutil.rmtree(folder)
            return verdict

        verdicts = []
        pool = concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.jobs))
        try:
            futures = [pool.submit(one, index) for index in range(len(mutants))]
            for mutant, future in zip(mutants, futures):
                verdict = future.result()
                print(f"{mutant['path']}:{mutant['line']} {mutant['label']}: "
                      + (f"caught by {verdict}" if verdict else "SURVIVED") + f"  [{mutant['text'].strip()}]", flush=True)
                verdicts.append(verdict)
        finally:
            pool.shutdown(cancel_futures=True)
    except CannotRun as error:
        print(f"could not run: {error}")
        return NO_RUN

    survivors = sum(1 for verdict in verdicts if verdict is None)
    print(f"{len(mutants)} mutants, {len(mutants) - survivors} caught, {survivors} survived")
    return SURVIVOR if survivors else CAUGHT_ALL


if __name__ == "__main__":
    sys.exit(main())
