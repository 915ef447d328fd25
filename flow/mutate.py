#!/usr/bin/env python3
"""Planted bugs: draw mutants into tests/mutants/table.tsv, and run each in its own copy of the tree."""

import argparse
import concurrent.futures
import json
import os
import random
import re
import shutil
import subprocess
import sys
import time

TABLE = "tests/mutants/table.tsv"
COLUMNS = ["id", "draw", "file", "line", "operator", "original", "mutated", "status", "check"]
HEADER = "# Drawn by flow/mutate.py draw; rows are only added, or removed when their line is gone or does not build"
PACKAGE = "CABGA554"
BASE_SEED = 20251

# Where each kind of mutant is drawn and the check that must catch it. An RTL line
# goes to its unit's testbench where there is one, else to the top-level testbench.
RTL_CHECKS = [("rtl/chain/", "chain-unit"), ("rtl/link/", "link-unit"), ("rtl/stats/", "stats-unit"),
              ("rtl/mem/", "mem-unit"), ("rtl/host/flash_", "flash-unit"), ("rtl/host/", "host-unit"),
              ("rtl/", "tb-run")]
LPF_FILE = "constraints/analyzer.lpf"
LPF_CHECK = "pincheck"
FLOW_LINES = {
    # file: (line pattern, check)
    "flow/synth.ys": (r"^\s*synth_ecp5\b", "synth"),
    "mk/flow.mk": (r"^DEVICE\s*:=", "pack"),
}
BUILD_CHECK = "lint-slang"
CHECK_TIMEOUT = 3600


# Table

def escape(text):
    return text.replace("\\", "\\\\").replace("\t", "\\t")


def unescape(text):
    return re.sub(r"\\(.)", lambda m: "\t" if m.group(1) == "t" else m.group(1), text)


def read_table(path=TABLE):
    rows = []
    if not os.path.exists(path):
        return rows
    lines = open(path).read().splitlines()
    if not lines or lines[0] != HEADER or lines[1].split("\t") != COLUMNS:
        sys.exit(f"mutate: {path} does not start with the expected header lines")
    for number, line in enumerate(lines[2:], start=3):
        fields = line.split("\t")
        if len(fields) != len(COLUMNS):
            sys.exit(f"mutate: {path}:{number} has {len(fields)} fields, not {len(COLUMNS)}")
        row = dict(zip(COLUMNS, fields))
        row["original"] = unescape(row["original"])
        row["mutated"] = unescape(row["mutated"])
        row["line"] = int(row["line"])
        row["draw"] = int(row["draw"])
        if row["status"] != "planted" and not re.fullmatch(r"equivalent: \S.*", row["status"]):
            sys.exit(f"mutate: {path}:{number}: status must be 'planted' or 'equivalent: <reason>'")
        rows.append(row)
    return rows


def write_table(rows, path=TABLE):
    os.makedirs(os.path.dirname(path), exist_ok=True)
    with open(path, "w") as out:
        out.write(HEADER + "\n" + "\t".join(COLUMNS) + "\n")
        for row in rows:
            values = dict(row, original=escape(row["original"]), mutated=escape(row["mutated"]))
            out.write("\t".join(str(values[column]) for column in COLUMNS) + "\n")


# Operators. Each takes the code part of a line and a random source and returns
# the mutated code, or None when it does not apply.

def code_and_comment(line, comment="//"):
    index = line.find(comment)
    return (line, "") if index < 0 else (line[:index], line[index:])


def condition_span(code):
    match = re.search(r"\bif\s*\(", code)
    if not match:
        return None
    depth = 0
    for index in range(match.end() - 1, len(code)):
        if code[index] == "(":
            depth += 1
        elif code[index] == ")":
            depth -= 1
            if depth == 0:
                return match.end(), index
    return None


def invert_condition(code, rng):
    span = condition_span(code)
    if not span:
        return None
    start, end = span
    return code[:start] + "!(" + code[start:end] + ")" + code[end:]


def swap_add_sub(code, rng):
    if re.match(r"\s*(localparam|parameter|input|output|inout|logic|wire|typedef)\b", code):
        return None
    places = [m for m in re.finditer(r"(?<=[\w)\]]) ([+-]) (?=[\w(])", code)]
    if not places:
        return None
    place = rng.choice(places)
    other = "-" if place.group(1) == "+" else "+"
    return code[:place.start(1)] + other + code[place.end(1):]


def constant_off_by_one(code, rng):
    if re.match(r"\s*(input|output|inout|typedef)\b", code):
        return None
    # Literals outside bit ranges only, and a sized literal keeps its width
    token = re.compile(r"\[|\]|(\d*)'([sS]?)([bBoOdDhH])([0-9a-fA-F_]+)\b|(?<![\w'$.])(\d+)(?![\w'.])")
    bases = {"b": 2, "o": 8, "d": 10, "h": 16}
    places = []
    depth = 0
    for match in token.finditer(code):
        text = match.group(0)
        if text == "[":
            depth += 1
        elif text == "]":
            depth -= 1
        elif depth == 0:
            places.append(match)
    if not places:
        return None
    place = rng.choice(places)
    if place.group(5):
        value = int(place.group(5))
        new = value + 1 if value == 0 or rng.random() < 0.5 else value - 1
        return code[:place.start()] + str(new) + code[place.end():]
    width, signed, base, digits = place.group(1), place.group(2), place.group(3), place.group(4)
    radix = bases[base.lower()]
    value = int(digits.replace("_", ""), radix)
    new = value + 1 if value == 0 or rng.random() < 0.5 else value - 1
    if width and new >= 2 ** int(width):
        new = value - 1
    if new < 0:
        return None
    text = {2: format(new, "b"), 8: format(new, "o"), 10: str(new), 16: format(new, "x")}[radix]
    return code[:place.start()] + f"{width}'{signed}{base}{text}" + code[place.end():]


def swap_logic(code, rng):
    places = [m for m in re.finditer(r"&&|\|\|", code)]
    if not places:
        return None
    place = rng.choice(places)
    other = "||" if place.group(0) == "&&" else "&&"
    return code[:place.start()] + other + code[place.end():]


def swap_compare(code, rng):
    span = condition_span(code)
    if not span:
        return None
    start, end = span
    condition = code[start:end]
    swaps = {"==": "!=", "!=": "==", "<=": ">", ">=": "<", "<": ">=", ">": "<="}
    places = [m for m in re.finditer(r"==|!=|<=|>=|(?<![<>=!])<(?![<=])|(?<![<>=-])>(?![>=])", condition)]
    if not places:
        return None
    place = rng.choice(places)
    condition = condition[:place.start()] + swaps[place.group(0)] + condition[place.end():]
    return code[:start] + condition + code[end:]


def drop_reset_term(code, rng, context=None):
    if not context or not re.fullmatch(r"\s*[\w.\[\]:]+\s*<=\s*[^;]+;\s*", code):
        return None
    indent = re.match(r"\s*", code).group(0)
    return indent + ";"


RTL_OPERATORS = {
    "invert-condition": invert_condition,
    "swap-add-sub": swap_add_sub,
    "constant-off-by-one": constant_off_by_one,
    "swap-and-or": swap_logic,
    "swap-compare": swap_compare,
    "drop-reset-term": drop_reset_term,
}


def in_reset_branch(lines, index):
    # An assignment under 'if (rst...)' or 'if (reset...)' with no else or end in between
    for back in range(index - 1, max(-1, index - 12), -1):
        code = code_and_comment(lines[back])[0]
        if re.search(r"\bif\s*\(\s*!?\s*\w*(rst|reset)\w*\s*\)", code):
            return True
        if re.search(r"\b(else|end|always_ff|always|endcase)\b", code):
            return False
    return False


def lpf_sites():
    # The Trellis database is installed next to ecppack
    ecppack = shutil.which("ecppack")
    if not ecppack:
        sys.exit("mutate: ecppack not found, so the Trellis database cannot be found either")
    iodb = os.path.join(os.path.dirname(os.path.realpath(ecppack)), "..", "share", "trellis",
                        "database", "ECP5", "LFE5U-85F", "iodb.json")
    data = json.load(open(iodb))
    return sorted(data["packages"][PACKAGE])


def swap_frequency(code, rng, context):
    match = re.match(r'(\s*FREQUENCY\s+(?:PORT|NET)\s+"[^"]+"\s+)([\d.]+)(\s*MHZ\s*;)', code, re.I)
    if not match:
        return None
    others = sorted({value for value in context["frequencies"] if value != match.group(2)})
    if not others:
        return None
    return match.group(1) + rng.choice(others) + match.group(3) + code[match.end():]


def move_pin(code, rng, context):
    match = re.match(r'(\s*LOCATE\s+COMP\s+"[^"]+"\s+SITE\s+")([A-Z]+\d+)(".*)', code)
    if not match:
        return None
    free = [site for site in context["sites"] if site not in context["used_sites"]]
    return match.group(1) + rng.choice(free) + match.group(3)


def change_io_type(code, rng, context):
    match = re.search(r"IO_TYPE=(\w+)", code)
    if not match:
        return None
    other = {"LVDS": "LVCMOS25", "LVCMOS25": "LVCMOS33", "LVCMOS33": "LVCMOS25",
             "LVCMOS18": "LVCMOS33", "SSTL15_I": "LVCMOS33"}.get(match.group(1))
    if not other:
        return None
    return code[:match.start(1)] + other + code[match.end(1):]


LPF_OPERATORS = {
    "swap-frequency": swap_frequency,
    "move-pin": move_pin,
    "change-io-type": change_io_type,
}


def drop_synth_option(code, rng, context):
    options = [m for m in re.finditer(r" -(nowidelut|abc9|nodffe|noccu2|nobram|nodsp|dff)\b", code)]
    if not options:
        return None
    option = rng.choice(options)
    return code[:option.start()] + code[option.end():]


def change_device(code, rng, context):
    choices = []
    if "--85k" in code:
        choices.append(("--85k", "--45k"))
    if "CABGA554" in code:
        choices.append(("CABGA554", "CABGA381"))
    if not choices:
        return None
    old, new = rng.choice(choices)
    return code.replace(old, new, 1)


FLOW_OPERATORS = {
    "drop-synth-option": drop_synth_option,
    "change-device": change_device,
}


# Candidates

def rtl_files():
    listed = []
    for line in open("flow/rtl.f"):
        path = line.split("//")[0].strip()
        if path and not path.startswith(("+", "-")):
            listed.append(path)
    return listed


def candidates(kind):
    """(file, line number, operator, function, context) for every place a mutant can go."""
    found = []
    # Only committed lines are drawn, so a table row always names a line of the history
    tracked = set(subprocess.run(["git", "ls-files"], capture_output=True, text=True,
                                 check=True).stdout.split())
    if kind == "rtl":
        for path in [path for path in rtl_files() if path in tracked]:
            lines = open(path).read().splitlines()
            for index, line in enumerate(lines):
                code = code_and_comment(line)[0]
                if not code.strip() or code.lstrip().startswith(("`", "*", "/*")):
                    continue
                for name, function in RTL_OPERATORS.items():
                    context = in_reset_branch(lines, index) if name == "drop-reset-term" else None
                    probe = random.Random(0)
                    if name == "drop-reset-term":
                        mutated = function(code, probe, context)
                    else:
                        mutated = function(code, probe)
                    if mutated is not None and mutated != code:
                        found.append((path, index + 1, name, function, context))
    elif kind == "constraints":
        text = open(LPF_FILE).read()
        context = {
            "frequencies": re.findall(r'FREQUENCY\s+(?:PORT|NET)\s+"[^"]+"\s+([\d.]+)\s*MHZ', text, re.I),
            "sites": lpf_sites(),
            "used_sites": set(re.findall(r'SITE\s+"([A-Z]+\d+)"', text)),
        }
        for index, line in enumerate(text.splitlines()):
            code = code_and_comment(line, "#")[0]
            for name, function in LPF_OPERATORS.items():
                mutated = function(code, random.Random(0), context)
                if mutated is not None and mutated != code:
                    found.append((LPF_FILE, index + 1, name, function, context))
    else:
        for path, (pattern, _) in FLOW_LINES.items():
            for index, line in enumerate(open(path).read().splitlines()):
                code = code_and_comment(line, "#")[0]
                if not re.search(pattern, code):
                    continue
                for name, function in FLOW_OPERATORS.items():
                    mutated = function(code, random.Random(0), None)
                    if mutated is not None and mutated != code:
                        found.append((path, index + 1, name, function, None))
    return found


def check_for(kind, path):
    if kind == "rtl":
        return next(check for prefix, check in RTL_CHECKS if path.startswith(prefix))
    if kind == "constraints":
        return LPF_CHECK
    return FLOW_LINES[path][1]


def draw(counts, round_number, rows, under=()):
    rng = random.Random(f"{BASE_SEED}/{round_number}")
    taken = {(row["file"], row["line"]) for row in rows}
    added = []
    next_id = 1 + max([int(row["id"][1:]) for row in rows] or [0])
    for kind in ("rtl", "constraints", "flow"):
        pool = candidates(kind)
        if kind == "rtl" and under:
            pool = [entry for entry in pool if entry[0].startswith(under)]
        lines = sorted({(path, number) for path, number, *_ in pool} - taken)
        for _ in range(counts[kind]):
            if not lines:
                sys.exit(f"mutate: no {kind} line is left to draw from")
            path, number = lines.pop(rng.randrange(len(lines)))
            taken.add((path, number))
            options = [entry for entry in pool if entry[0] == path and entry[1] == number]
            _, _, name, function, context = rng.choice(options)
            line = open(path).read().splitlines()[number - 1]
            comment_mark = "//" if kind == "rtl" else "#"
            code, comment = code_and_comment(line, comment_mark)
            if kind == "rtl" and name != "drop-reset-term":
                mutated = function(code, rng)
            else:
                mutated = function(code, rng, context)
            added.append({
                "id": f"M{next_id:03d}", "draw": round_number, "file": path, "line": number,
                "operator": name, "original": line, "mutated": mutated + comment,
                "status": "planted", "check": check_for(kind, path),
            })
            next_id += 1
    return added


# Running

def tree_files():
    listing = subprocess.run(["git", "ls-files", "--cached", "--others", "--exclude-standard", "-z"],
                             capture_output=True, text=True, check=True).stdout
    return [path for path in listing.split("\0")
            if path and os.path.isfile(path) and not path.startswith("build/")]


def make_copy(destination, files, check):
    if os.path.exists(destination):
        shutil.rmtree(destination)
    for path in files:
        target = os.path.join(destination, path)
        os.makedirs(os.path.dirname(target), exist_ok=True)
        shutil.copy2(path, target)
    os.makedirs(os.path.join(destination, "build"))
    # Checks after synthesis reuse the tree's netlist; its content stamp reruns synthesis if the mutant touches an input
    if check in ("synth", "cdc", "pack"):
        for stage in ("flow", "synth"):
            source = os.path.join("build", stage)
            if os.path.isdir(source):
                shutil.copytree(source, os.path.join(destination, "build", stage), copy_function=shutil.copy2)


def locate(row, lines):
    number = row["line"]
    if number <= len(lines) and lines[number - 1] == row["original"]:
        return number
    # The line moved: take the copy of its text nearest to where it was
    matches = [index + 1 for index, line in enumerate(lines) if line == row["original"]]
    return min(matches, key=lambda match: abs(match - number)) if matches else None


def run_make(tree, target, log_path):
    # The copy's make stands alone: no job server or variables from the make that runs this script
    environment = {key: value for key, value in os.environ.items()
                   if key not in ("MAKEFLAGS", "MFLAGS", "MAKELEVEL", "MAKEOVERRIDES")}
    start = time.time()
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(["make", "--no-print-directory", "-j2", target], cwd=tree, stdout=log,
                                    stderr=subprocess.STDOUT, stdin=subprocess.DEVNULL, timeout=CHECK_TIMEOUT,
                                    env=environment)
            code = result.returncode
        except subprocess.TimeoutExpired:
            code = None
    return code, time.time() - start


def run_control(check, files, work):
    tree = os.path.join(work, f"control-{check}")
    make_copy(tree, files, check)
    code, seconds = run_make(tree, check, os.path.join(work, f"control-{check}.log"))
    return check, code, seconds


def run_mutant(row, files, work):
    tree = os.path.join(work, row["id"])
    make_copy(tree, files, row["check"])
    path = os.path.join(tree, row["file"])
    if not os.path.exists(path):
        return dict(row, result="gone", detail="file removed", seconds=0.0)
    lines = open(path).read().split("\n")
    number = locate(row, lines)
    if number is None:
        return dict(row, result="gone", detail="line not found", seconds=0.0)
    lines[number - 1] = row["mutated"]
    open(path, "w").write("\n".join(lines))
    log = os.path.join(work, f"{row['id']}.log")
    seconds = 0.0
    if row["file"] in rtl_files():
        code, seconds = run_make(tree, BUILD_CHECK, log + ".build")
        if code != 0:
            return dict(row, result="no-build", detail=f"{BUILD_CHECK} failed", seconds=seconds)
    code, more = run_make(tree, row["check"], log)
    seconds += more
    detail = f"line {number}" if number != row["line"] else ""
    if code is None:
        return dict(row, result="timeout", detail=detail, seconds=seconds)
    result = "caught" if code != 0 else "survived"
    # A survivor's copy is kept for a look
    if result == "caught":
        shutil.rmtree(tree, ignore_errors=True)
    return dict(row, result=result, detail=detail, seconds=seconds)


def run(jobs, work, only=None):
    rows = read_table()
    planted = [row for row in rows if row["status"] == "planted" and (not only or row["id"] in only)]
    equivalent = [row for row in rows if row["status"].startswith("equivalent")]
    os.makedirs(work, exist_ok=True)
    files = tree_files()

    checks = sorted({row["check"] for row in planted})
    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        controls = [pool.submit(run_control, check, files, work) for check in checks]
        mutants = [pool.submit(run_mutant, row, files, work) for row in planted]
        control_results = [future.result() for future in controls]
        results = [future.result() for future in mutants]

    failures = []
    print("Controls (unmutated copies)")
    for check, code, seconds in control_results:
        state = "passed" if code == 0 else ("timed out" if code is None else "FAILED")
        print(f"  {check:12s} {state:10s} {seconds:7.1f} s")
        if code != 0:
            failures.append(f"control {check} {state}: its mutants cannot be judged")
    failed_controls = {check for check, code, _ in control_results if code != 0}

    print("Mutants")
    caught = []
    for result in results:
        kind = "rtl" if result["file"] in rtl_files() else "settings"
        verdict = result["result"]
        if result["check"] in failed_controls and verdict == "caught":
            verdict = "not judged"
        print(f"  {result['id']} {result['file']}:{result['line']} {result['operator']:20s} "
              f"{result['check']:10s} {verdict:10s} {result['seconds']:7.1f} s {result['detail']}")
        if verdict == "caught":
            caught.append((result["id"], kind))
        elif verdict in ("gone", "no-build"):
            print(f"    {result['id']} must leave the table ({verdict}) and another be drawn")
        else:
            failures.append(f"{result['id']} {verdict}")
    for row in equivalent:
        print(f"  {row['id']} {row['file']}:{row['line']} {row['operator']:20s} {row['status']}")

    if len(caught) < 3:
        failures.append(f"only {len(caught)} planted bugs caught, at least 3 are needed")
    if not any(kind == "settings" for _, kind in caught):
        failures.append("no planted bug in the constraints or flow settings was caught")
    print(f"mutate: {len(caught)} of {len(planted)} planted bugs caught")
    for failure in failures:
        print(f"mutate: FAIL: {failure}")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="command", required=True)
    draw_parser = sub.add_parser("draw")
    draw_parser.add_argument("--rtl", type=int, default=0)
    draw_parser.add_argument("--constraints", type=int, default=0)
    draw_parser.add_argument("--flow", type=int, default=0)
    draw_parser.add_argument("--under", nargs="+", default=[],
                             help="draw RTL lines only from files under these folders or names starting so")
    run_parser = sub.add_parser("run")
    run_parser.add_argument("--jobs", type=int, default=4)
    run_parser.add_argument("--work", default="build/mutants")
    run_parser.add_argument("--only", nargs="+", help="these mutants alone, to look at a new row")
    args = parser.parse_args()

    if args.command == "draw":
        rows = read_table()
        round_number = 1 + max([row["draw"] for row in rows] or [0])
        added = draw({"rtl": args.rtl, "constraints": args.constraints, "flow": args.flow},
                     round_number, rows, tuple(args.under))
        write_table(rows + added)
        for row in added:
            print(f"{row['id']} {row['file']}:{row['line']} {row['operator']}: {row['mutated'].strip()}")
    else:
        sys.exit(run(args.jobs, args.work, args.only))


if __name__ == "__main__":
    main()
