#!/usr/bin/env python3
"""Check the top level's pin constraints against the device database and the bank plan."""

import argparse
import json
import os
import pathlib
import re
import shutil
import sys

DEVICE = "LFE5U-85F"
PACKAGE = "CABGA554"
TOP = "analyzer_top"

# Bank plan: every top-level port belongs to exactly one group
PLAN = [
    ("link left", r"lvds_clock|lvds_frame|lvds_x\[\d+\]", {6, 7}, "LVDS"),
    ("link right", r"lvds_y\[\d+\]", {2, 3}, "LVDS"),
    ("Ethernet PHY", r"rgmii_\w+?(\[\d+\])?|mdc|mdio|phy_reset_n", {2, 3}, "LVCMOS25"),
    ("SDRAM", r"sdram_\w+?(\[\d+\])?", {0, 1}, "LVCMOS33"),
    ("flash", r"flash_\w+", {8}, "LVCMOS33"),
    ("oscillator", r"osc_clk", {0, 1}, "LVCMOS33"),
    ("board", r"reset_n|trigger_in|trigger_out|reboot_n|led\[\d+\]", {0, 1, 4}, "LVCMOS33"),
]

# Clock inputs: PLL inputs need a dedicated PLL input pin, the PHY receive
# clock a primary clock pin, and each needs its FREQUENCY constraint
PLL_INPUTS = {"lvds_clock", "osc_clk"}
PRIMARY_CLOCK_INPUTS = {"rgmii_rxc"}

BANK_VCCIO = {0: 3.3, 1: 3.3, 2: 2.5, 3: 2.5, 4: 3.3, 6: 2.5, 7: 2.5, 8: 3.3}

# LVDS inputs count as 2.5 V because the 100-ohm input termination needs a 2.5 V bank
IO_TYPE_VCCIO = {
    "LVCMOS33": 3.3, "LVTTL33": 3.3, "LVCMOS25": 2.5, "LVCMOS18": 1.8,
    "LVCMOS15": 1.5, "LVCMOS12": 1.2, "LVDS": 2.5,
}

IOBUF_KEYS = {"IO_TYPE", "DIFFRESISTOR", "PULLMODE", "SLEWRATE", "DRIVE", "OPENDRAIN",
              "HYSTERESIS", "TERMINATION"}


class Failure(Exception):
    pass


def database_path(given):
    if given:
        return pathlib.Path(given)
    root = os.environ.get("TRELLIS_DB")
    if not root:
        ecppack = shutil.which("ecppack")
        if ecppack is None:
            raise Failure("no Trellis database: give --iodb, set TRELLIS_DB or put ecppack on PATH")
        root = pathlib.Path(ecppack).resolve().parent.parent / "share" / "trellis" / "database"
    return pathlib.Path(root) / "ECP5" / DEVICE / "iodb.json"


def database_path_or_none(given):
    try:
        return database_path(given)
    except Failure:
        return None


def load_device(path):
    if not path.is_file():
        raise Failure(f"device database {path} not found")
    data = json.loads(path.read_text())
    if PACKAGE not in data.get("packages", {}):
        raise Failure(f"{PACKAGE} not in {path}")
    metadata = {(m["row"], m["col"], m["pio"]): m for m in data["pio_metadata"]}
    max_row = max(m["row"] for m in data["pio_metadata"])
    max_col = max(m["col"] for m in data["pio_metadata"])
    pins = {}
    for site, place in data["packages"][PACKAGE].items():
        key = (place["row"], place["col"], place["pio"])
        meta = metadata.get(key, {})
        if place["col"] == 0:
            side = "left"
        elif place["col"] == max_col:
            side = "right"
        elif place["row"] == 0:
            side = "top"
        elif place["row"] == max_row:
            side = "bottom"
        else:
            side = "inner"
        pins[site] = {"key": key, "bank": meta.get("bank"), "function": meta.get("function", ""),
                      "side": side}
    by_key = {pin["key"]: site for site, pin in pins.items()}
    return pins, by_key


def parse_lpf(path):
    text = path.read_text()
    statements = []
    pending, start = "", None
    for number, line in enumerate(text.splitlines(), 1):
        line = re.sub(r"#.*|//.*", "", line).strip()
        while line:
            if start is None:
                start = number
            head, sep, line = line.partition(";")
            pending += " " + head
            if sep:
                statements.append((start, " ".join(pending.split())))
                pending, start = "", None
            line = line.strip()
    if pending.strip():
        raise Failure(f"{path}:{start}: statement without ';'")

    locate, iobuf, frequency_port, frequency_net = {}, {}, {}, {}
    errors = []
    for number, statement in statements:
        where = f"{path}:{number}"
        match = re.fullmatch(r'LOCATE COMP "([^"]+)" SITE "([^"]+)"', statement)
        if match:
            name, site = match.groups()
            if name in locate:
                errors.append(f"{where}: {name}: second LOCATE (first on line {locate[name][1]})")
            locate[name] = (site, number)
            continue
        match = re.fullmatch(r'IOBUF PORT "([^"]+)"((?: \w+=\w+)*)', statement)
        if match:
            name = match.group(1)
            settings = dict(item.split("=") for item in match.group(2).split())
            unknown = set(settings) - IOBUF_KEYS
            if unknown:
                errors.append(f"{where}: {name}: unknown IOBUF setting {', '.join(sorted(unknown))}")
            if name in iobuf:
                errors.append(f"{where}: {name}: second IOBUF (first on line {iobuf[name][1]})")
            iobuf[name] = (settings, number)
            continue
        match = re.fullmatch(r'FREQUENCY (PORT|NET) "([^"]+)" ([0-9.]+) MHZ', statement)
        if match:
            kind, name, value = match.groups()
            table = frequency_port if kind == "PORT" else frequency_net
            if name in table:
                errors.append(f"{where}: {name}: second FREQUENCY {kind}")
            table[name] = (float(value), number)
            continue
        errors.append(f"{where}: statement not understood: {statement}")
    return locate, iobuf, frequency_port, frequency_net, errors


def parse_spec_clocks(path):
    """FREQUENCY values from the specification's "Clock constraints" table."""
    lines = path.read_text().splitlines()
    try:
        start = next(i for i, line in enumerate(lines) if line.strip() == ".. list-table:: Clock constraints")
    except StopIteration:
        raise Failure(f"{path}: no 'Clock constraints' table")
    cells, rows = [], []
    for line in lines[start + 1:]:
        stripped = line.strip()
        if line and not line[0].isspace():
            break
        if stripped.startswith("* - "):
            if cells:
                rows.append(cells)
            cells = [stripped[4:]]
        elif stripped.startswith("- ") and cells:
            cells.append(stripped[2:])
    if cells:
        rows.append(cells)
    if len(rows) < 2:
        raise Failure(f"{path}: the 'Clock constraints' table has no rows")
    expected = {}
    for row in rows[1:]:
        match = re.fullmatch(r"``([^`]+)`` \((port|net)\)", row[0]) if len(row) >= 2 else None
        value = re.fullmatch(r"[0-9]+(?:\.[0-9]+)?", row[1]) if match else None
        if not value:
            raise Failure(f"{path}: 'Clock constraints' row not understood: {' | '.join(row)}")
        expected[(match.group(2).upper(), match.group(1))] = float(row[1])
    return expected


def check_frequencies(lpf, expected):
    _, _, frequency_port, frequency_net, _ = lpf
    errors = []
    given = {("PORT", name): value for name, (value, _) in frequency_port.items()}
    given.update({("NET", name): value for name, (value, _) in frequency_net.items()})
    for key, value in sorted(given.items()):
        kind, name = key
        if key not in expected:
            errors.append(f"{name}: FREQUENCY {kind} not in the specification's clock constraints")
        elif abs(value - expected[key]) > 1e-6:
            errors.append(f"{name}: FREQUENCY {value:g} MHz, the specification gives {expected[key]:g} MHz")
    for key in sorted(set(expected) - set(given)):
        errors.append(f"{key[1]}: the specification constrains it to {expected[key]:g} MHz, the LPF has no FREQUENCY {key[0]}")
    return errors


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)


def matching_paren(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] in "([{":
            depth += 1
        elif text[index] in ")]}":
            depth -= 1
            if depth == 0:
                return index
    raise Failure("unbalanced parentheses in the module header")


def split_top_level(text):
    items, depth, current = [], 0, ""
    for char in text:
        if char in "([{":
            depth += 1
        elif char in ")]}":
            depth -= 1
        if char == "," and depth == 0:
            items.append(current)
            current = ""
        else:
            current += char
    items.append(current)
    return [item.strip() for item in items if item.strip()]


def expand(name, direction, msb, lsb):
    if msb is None:
        return [(name, direction)]
    step = 1 if lsb <= msb else -1
    return [(f"{name}[{bit}]", direction) for bit in range(lsb, msb + step, step)]


def ports_from_sv(path, module):
    text = strip_comments(path.read_text())
    match = re.search(r"\bmodule\s+" + re.escape(module) + r"\b", text)
    if not match:
        raise Failure(f"module {module} not found in {path}")
    position = match.end()
    while text[position].isspace():
        position += 1
    if text[position] == "#":
        position = matching_paren(text, text.index("(", position)) + 1
        while text[position].isspace():
            position += 1
    if text[position] != "(":
        raise Failure(f"{path}: {module} has no port list")
    header = text[position + 1:matching_paren(text, position)]

    ports = []
    direction, msb, lsb = None, None, None
    declaration = re.compile(r"(?:(input|output|inout)\s+)?(?:(wire|logic|reg|tri|var)\s+)?"
                             r"(?:(signed|unsigned)\s+)?((?:\[[^\]]*\]\s*)*)([A-Za-z_]\w*)")
    for item in split_top_level(header):
        match = declaration.fullmatch(item)
        if not match:
            raise Failure(f"{path}: cannot read port declaration '{item}'")
        new_direction, kind, sign, dims, name = match.groups()
        if new_direction:
            direction = new_direction
            msb = lsb = None
        elif direction is None:
            raise Failure(f"{path}: port '{name}' has no direction (only ANSI headers are read)")
        if dims.strip():
            ranges = re.findall(r"\[\s*([^\]:]+?)\s*:\s*([^\]]+?)\s*\]", dims)
            if len(ranges) != 1 or not all(re.fullmatch(r"\d+", bound) for bound in ranges[0]):
                raise Failure(f"{path}: port '{name}' range '{dims.strip()}' is not one literal range")
            msb, lsb = int(ranges[0][0]), int(ranges[0][1])
        elif new_direction or kind or sign:
            msb = lsb = None
        ports += expand(name, direction, msb, lsb)
    return ports


def ports_from_json(path, module):
    data = json.loads(path.read_text())
    if module not in data.get("modules", {}):
        raise Failure(f"module {module} not in {path}")
    ports = []
    for name, port in data["modules"][module]["ports"].items():
        width = len(port["bits"])
        if width == 1 and "offset" not in port:
            ports.append((name, port["direction"]))
            continue
        offset = port.get("offset", 0)
        bits = range(offset, offset + width)
        if port.get("upto"):
            ports += [(f"{name}[{bit}]", port["direction"]) for bit in bits]
        else:
            ports += [(f"{name}[{bit}]", port["direction"]) for bit in reversed(bits)]
    return ports


def group_of(name):
    groups = [entry for entry in PLAN if re.fullmatch(entry[1], name)]
    return groups


def check(ports, lpf, pins, by_key):
    locate, iobuf, frequency_port, frequency_net, errors = lpf
    names = [name for name, _ in ports]
    directions = dict(ports)
    if len(set(names)) != len(names):
        errors.append("the port list names a port twice")

    # Constraints for ports that do not exist
    for table, kind in ((locate, "LOCATE"), (iobuf, "IOBUF"), (frequency_port, "FREQUENCY PORT")):
        for name in sorted(set(table) - set(names)):
            errors.append(f"{name}: {kind} for a port the top level does not have")

    sites = {}
    bank_voltages = {}
    pll_corners = {}
    for name in names:
        groups = group_of(name)
        if len(groups) != 1:
            errors.append(f"{name}: matches {len(groups)} groups of the bank plan, must match one")
            continue
        group, _, banks, io_type = groups[0]

        if name not in locate:
            errors.append(f"{name}: no LOCATE")
            continue
        site = locate[name][0]
        if site not in pins:
            errors.append(f"{name}: site {site} is not a {PACKAGE} pin")
            continue
        pin = pins[site]
        sites.setdefault(site, []).append(name)

        if pin["bank"] not in banks:
            errors.append(f"{name}: site {site} is in bank {pin['bank']}, "
                          f"the plan puts {group} in bank {' or '.join(map(str, sorted(banks)))}")

        settings = iobuf.get(name, ({}, None))[0]
        actual_type = settings.get("IO_TYPE")
        if name not in iobuf:
            errors.append(f"{name}: no IOBUF")
        elif actual_type is None:
            errors.append(f"{name}: IOBUF has no IO_TYPE")
        elif actual_type != io_type:
            errors.append(f"{name}: IO_TYPE {actual_type}, the plan has {io_type} for {group}")
        if actual_type is not None:
            if actual_type not in IO_TYPE_VCCIO:
                errors.append(f"{name}: IO_TYPE {actual_type} is not one this check knows")
            else:
                bank_voltages.setdefault(pin["bank"], {}).setdefault(IO_TYPE_VCCIO[actual_type], []).append(name)
            if "DRIVE" in settings and IO_TYPE_VCCIO.get(actual_type) != 3.3:
                errors.append(f"{name}: DRIVE is only supported on 3.3 V pins")

        row, col, pio = pin["key"]
        if actual_type == "LVDS":
            if directions.get(name) != "input":
                errors.append(f"{name}: LVDS ports must be inputs")
            if pin["side"] not in ("left", "right"):
                errors.append(f"{name}: site {site} is on the {pin['side']} side, LVDS inputs need a left or right bank")
            if pio != "A":
                errors.append(f"{name}: site {site} is PIO {pio}, LVDS needs the A pin of a true pair")
            else:
                partner = by_key.get((row, col, "B"))
                if partner is None:
                    errors.append(f"{name}: site {site} has no B pin in {PACKAGE}")
                else:
                    sites.setdefault(partner, []).append(name + " (complement)")
            if settings.get("DIFFRESISTOR") != "100":
                errors.append(f"{name}: LVDS input without DIFFRESISTOR=100")
        elif "DIFFRESISTOR" in settings:
            errors.append(f"{name}: DIFFRESISTOR on a single-ended port")

        if name in PLL_INPUTS:
            match = re.fullmatch(r"(ULC|URC|LLC|LRC)_GPLL\d+T_IN", pin["function"])
            if not match:
                errors.append(f"{name}: site {site} is not a PLL input pin (function '{pin['function']}')")
            else:
                pll_corners.setdefault(match.group(1), []).append(name)
            if directions.get(name) != "input":
                errors.append(f"{name}: clock input declared as {directions.get(name)}")
        if name in PRIMARY_CLOCK_INPUTS and not re.fullmatch(r"PCLKT\d+_\d+", pin["function"]):
            errors.append(f"{name}: site {site} is not a primary clock input pin (function '{pin['function']}')")
        if name in PLL_INPUTS | PRIMARY_CLOCK_INPUTS and name not in frequency_port:
            errors.append(f"{name}: clock input without FREQUENCY PORT")

    for site, users in sorted(sites.items()):
        if len(users) > 1:
            errors.append(f"site {site} used by {', '.join(users)}")
    for corner, users in sorted(pll_corners.items()):
        if len(users) > 1:
            errors.append(f"{', '.join(users)} all enter the {corner} PLL, which takes one input")
    for bank, voltages in sorted(bank_voltages.items()):
        if len(voltages) > 1:
            detail = "; ".join(f"{v} V: {', '.join(users[:3])}" for v, users in sorted(voltages.items()))
            errors.append(f"bank {bank} mixes VCCIO {detail}")
        expected = BANK_VCCIO.get(bank)
        for voltage, users in voltages.items():
            if expected is None:
                errors.append(f"bank {bank} has no VCCIO in the plan ({users[0]})")
            elif voltage != expected:
                errors.append(f"bank {bank} is {expected} V in the plan, {users[0]} needs {voltage} V")
    return errors, sites


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--show-database", action="store_true",
                        help="print the path of the device database and stop")
    parser.add_argument("--lpf", type=pathlib.Path)
    source = parser.add_mutually_exclusive_group()
    source.add_argument("--top", type=pathlib.Path, help="SystemVerilog file of the top level")
    source.add_argument("--json", type=pathlib.Path, help="Yosys JSON netlist of the top level")
    parser.add_argument("--module", default=TOP)
    parser.add_argument("--iodb", help="Trellis iodb.json of the device")
    parser.add_argument("--spec", type=pathlib.Path, help="specification with the clock constraints table")
    args = parser.parse_args()

    if args.show_database:
        path = database_path_or_none(args.iodb)
        if path is None or not path.is_file():
            print("pincheck: error: device database not found", file=sys.stderr)
            return 2
        print(path)
        return 0
    if args.lpf is None or args.spec is None or (args.top is None and args.json is None):
        parser.error("--lpf, --spec and one of --top or --json are required")

    try:
        pins, by_key = load_device(database_path(args.iodb))
        if args.top:
            ports = ports_from_sv(args.top, args.module)
        else:
            ports = ports_from_json(args.json, args.module)
        if not ports:
            raise Failure(f"{args.module} has no ports")
        lpf = parse_lpf(args.lpf)
        errors, sites = check(ports, lpf, pins, by_key)
        errors += check_frequencies(lpf, parse_spec_clocks(args.spec))
    except (Failure, OSError, ValueError, KeyError) as error:
        print(f"pincheck: error: {error}", file=sys.stderr)
        return 2

    for error in errors:
        print(f"pincheck: error: {error}")
    if errors:
        print(f"pincheck: FAILED with {len(errors)} error{'s' if len(errors) > 1 else ''}")
        return 1

    banks = {}
    for site in sites:
        banks[pins[site]["bank"]] = banks.get(pins[site]["bank"], 0) + 1
    summary = ", ".join(f"bank {bank}: {count}" for bank, count in sorted(banks.items()))
    print(f"pincheck: passed, {len(ports)} ports on {len(sites)} of {len(pins)} pins ({summary})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
