#!/usr/bin/env python3
"""Clock crossings of the synthesized or the routed design, checked against the flow's rules.

Both checks walk the netlist from every register input back to the registers, memories,
pins and PLL lock outputs that launch it, and apply the same rules. The first register that
samples a signal of another clock has a name starting with cdc_ (last hierarchy level of a
name the RTL gave it). Its data input comes from one register of the source clock, one pin
or one lock, with no logic that merges several of them (an asynchronous reset may merge
requests). On the routed design each crossing also takes less than the shorter of the two
clock periods. A lock changes in no clock, so each one is a launch of its own, which needs a
synchronizer and has no routed bound. Any other cell output whose clock the walk does not
know fails the check.
"""

import argparse
import json
import re
import sys

from netlist import Netlist, split_hierarchy

PREFIX = "cdc_"
PIN = "input"

# Cells whose outputs follow their inputs within the cycle
COMBINATIONAL = {"LUT4", "CCU2C", "MULT18X18D", "PFUMX", "L6MUX21", "INV", "TRELLIS_COMB", "TRELLIS_RAMW"}
# Registers: clock port, sampled inputs and launched outputs
REGISTERS = {
    "TRELLIS_FF": ("CLK", ("DI", "M", "CE", "LSR"), ("Q",)),
    "IDDRX1F": ("SCLK", (), ("Q0", "Q1")),
    "IDDRX2F": ("SCLK", (), ("Q0", "Q1", "Q2", "Q3")),
    "ODDRX1F": ("SCLK", ("D0", "D1"), ()),
    "ODDRX2F": ("SCLK", ("D0", "D1", "D2", "D3"), ()),
    "TRELLIS_DPR16X4": ("WCK", ("DI", "WAD", "WRE"), ()),
    # nextpnr packs the DDR registers into the I/O logic
    "IOLOGIC": ("CLK", ("TXDATA0", "TXDATA1", "TXDATA2", "TXDATA3"),
                ("RXDATA0", "RXDATA1", "RXDATA2", "RXDATA3")),
    "SIOLOGIC": ("CLK", ("TXDATA0", "TXDATA1"), ("RXDATA0", "RXDATA1")),
}
# Write side of a LUT RAM after packing (TRELLIS_COMB in DPRAM mode)
LUTRAM_WRITE = ("WCK", ("WD", "WAD0", "WAD1", "WAD2", "WAD3", "WRE"), ())
# Inputs of a LUT RAM that reach its output within the cycle, before and after packing
LUTRAM_READ = {"TRELLIS_DPR16X4": ("RAD",), "TRELLIS_COMB": ("A", "B", "C", "D")}
# Outputs that come straight from a pad
PIN_OUTPUTS = {"TRELLIS_IO": ("O",), "IOLOGIC": ("INDD",), "SIOLOGIC": ("INDD",)}
# Outputs that change in no fabric clock: a PLL's lock. Each is a launch of its own,
# named after its cell and port, which must be synchronized and has no routed bound.
ASYNCHRONOUS_OUTPUTS = {"EHXPLLL": ("LOCK", "INTLOCK")}
# Cells that launch nothing: constants
CONSTANTS = {"VLO", "VHI"}


class Graph:
    def __init__(self, netlist, aliases=None):
        self.netlist = netlist
        self.aliases = aliases
        self.launch_memo = {}
        self.asynchronous = {PIN}
        self.unknown = set()
        self.clock_memo = {}
        self.clock_nets = {}
        self.top_inputs = {bit: name for name, port in netlist.ports.items() if port["direction"] == "input"
                           for bit in port["bits"] if not isinstance(bit, str)}
        # Yosys names a net after a cell it drives (autoname); such a name is no RTL name
        kinds = {cell["type"] for cell in netlist.cells.values()} | set(COMBINATIONAL) | set(REGISTERS) | {"DP16KD"}
        if aliases:
            kinds |= {cell["type"] for cell in aliases.cells.values()}
        self.generated = re.compile(r"_(%s)_[A-Z]" % "|".join(re.escape(kind) for kind in sorted(kinds)))

    def clock(self, cell_name, port):
        """Name of the clock at a port, looking through clock buffers."""
        # Kept per net, because a clock net carries hundreds of names
        bit = self.netlist.port_bit(cell_name, port)
        if bit not in self.clock_memo:
            self.clock_memo[bit] = self.find_clock(bit)
        return self.clock_memo[bit]

    def find_clock(self, bit):
        seen, passed = set(), set()
        while bit is not None and bit not in seen:
            seen.add(bit)
            passed |= {name.replace("$glbnet$", "") for name in self.netlist.names(bit)}
            driver = self.netlist.drivers.get(bit)
            if not driver or self.netlist.cells[driver[0]]["type"] != "DCCA":
                break
            bit = self.netlist.port_bit(driver[0], "CLKI")
        if bit is None:
            return None
        # The name nearest the top, as a clock net carries one alias per level it passes
        names = sorted(self.netlist.names(bit), key=lambda name: (len(split_hierarchy(name)), len(name)))
        clock = (names[0] if names else f"net{bit}").replace("$glbnet$", "")
        # nextpnr names a clock by the net at the register, which may lie after a clock buffer
        self.clock_nets.setdefault(clock, set()).update(passed)
        return clock

    def register_ports(self, cell_name):
        cell = self.netlist.cells[cell_name]
        if cell["type"] == "TRELLIS_COMB" and cell.get("parameters", {}).get("MODE") == "DPRAM":
            return LUTRAM_WRITE
        return REGISTERS.get(cell["type"])

    def fanin(self, cell_name, output_port):
        """Input bits that reach an output of a cell within the cycle."""
        cell = self.netlist.cells[cell_name]
        kind = cell["type"]
        directions = cell.get("port_directions", {})
        if kind == "TRELLIS_DPR16X4" and output_port == "DO":
            ports = LUTRAM_READ[kind]
        elif kind == "TRELLIS_COMB" and cell.get("parameters", {}).get("MODE") == "DPRAM":
            ports = LUTRAM_READ[kind]
        elif kind in COMBINATIONAL:
            ports = [p for p, d in directions.items() if d == "input"]
        else:
            return []
        bits = []
        for port in ports:
            bits += [b for b in cell["connections"].get(port, []) if not isinstance(b, str)]
        return bits

    def sources(self, bit):
        """Cells that launch the value of a bit: registers, memories, pins and other boundaries."""
        found, stack, seen = set(), [bit], set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            driver = self.netlist.drivers.get(current)
            if not driver:
                if current in self.top_inputs:
                    found.add((self.top_inputs[current], PIN))
                continue
            inputs = self.fanin(*driver)
            if inputs:
                stack.extend(inputs)
            else:
                found.add(driver)
        return found

    def launches(self, bit):
        """Clocks (and PIN) that launch the value of a bit, kept per bit because cones share most of their bits."""
        memo = self.launch_memo
        stack, visiting = [(bit, False)], set()
        while stack:
            current, expanded = stack.pop()
            if current in memo:
                continue
            driver = self.netlist.drivers.get(current)
            inputs = self.fanin(*driver) if driver else []
            if not expanded:
                visiting.add(current)
                stack.append((current, True))
                stack.extend((b, False) for b in inputs if b not in memo and b not in visiting)
                continue
            found = set()
            if driver and not inputs:
                found.add(self.launch_clock(driver))
            elif not driver and current in self.top_inputs:
                found.add(PIN)
            for b in inputs:
                found |= memo.get(b, frozenset())
            memo[current] = frozenset(found - {None})
        return memo[bit]

    def launch_clock(self, source):
        cell_name, port = source
        if port == PIN:
            return PIN
        kind = self.netlist.cells[cell_name]["type"]
        if port in PIN_OUTPUTS.get(kind, ()):
            return PIN
        if port in ASYNCHRONOUS_OUTPUTS.get(kind, ()):
            launch = f"{cell_name}.{port}"
            self.asynchronous.add(launch)
            return launch
        registers = self.register_ports(cell_name)
        if registers and port in registers[2]:
            return self.clock(cell_name, registers[0])
        if kind == "DP16KD":
            # A block RAM on one clock launches in it; a dual-clock one is not a crossing (FIFO protocol)
            clocks = {self.clock(cell_name, "CLKA"), self.clock(cell_name, "CLKB")}
            return clocks.pop() if len(clocks) == 1 else None
        if kind not in CONSTANTS and kind not in COMBINATIONAL:
            # An output whose clock we do not know would hide any crossing behind it.
            # Logic with only constant inputs (a cut carry chain) launches nothing.
            self.unknown.add((cell_name, kind, port))
        return None

    def output_names(self, cell_name):
        """Names of a register's output. A routed netlist keeps one name a net, so the
        synthesized netlist it came from gives the others."""
        if self.aliases:
            cell = self.aliases.cells.get(cell_name)
            if cell and cell["type"] == self.netlist.cells[cell_name]["type"]:
                bit = self.aliases.port_bit(cell_name, "Q")
                if bit is not None:
                    return self.aliases.names(bit)
        bit = self.netlist.port_bit(cell_name, "Q")
        return self.netlist.names(bit) if bit is not None else []

    def rtl_names(self, cell_name):
        return [name for name in self.output_names(cell_name)
                if not name.startswith("$") and not self.generated.search(split_hierarchy(name)[-1])]

    def is_cdc(self, cell_name):
        if self.netlist.cells[cell_name]["type"] != "TRELLIS_FF":
            return False
        return any(split_hierarchy(name)[-1].startswith(PREFIX) for name in self.rtl_names(cell_name))

    def register_name(self, cell_name):
        names = self.rtl_names(cell_name)
        cdc_names = [name for name in names if split_hierarchy(name)[-1].startswith(PREFIX)]
        names = cdc_names or names or self.output_names(cell_name)
        return names[0] if names else cell_name

    def asynchronous_reset(self, cell_name, port):
        cell = self.netlist.cells[cell_name]
        return (port == "LSR" and cell["type"] == "TRELLIS_FF"
                and cell.get("parameters", {}).get("SRMODE") == "ASYNC")

    def merged_sources(self, cell_name, bit, capture):
        """Foreign sources (other clocks, pins, memories) that meet in logic before a register input."""
        return [s for s in self.sources(bit) if self.launch_clock(s) != capture
                and (s[1] == PIN or self.netlist.cells[s[0]]["type"] not in ("VLO", "VHI"))]


def bus_name(name):
    return re.sub(r"\[\d+\]$", "", name)


def find_crossings(graph):
    """Every register input launched by another clock or a pin, with the rules applied.

    Returns the crossings by (launch, capture, register), each with its bits and the cell
    ports it ends on, the problems, and the registers that capture pins without a cdc_ name.
    """
    netlist = graph.netlist
    crossings, problems, pin_captures, reached, foreign = {}, [], {}, set(), set()
    for cell_name in netlist.cells:
        registers = graph.register_ports(cell_name)
        if not registers:
            continue
        clock_port, inputs, _ = registers
        capture = graph.clock(cell_name, clock_port)
        for port in inputs:
            bits = netlist.cells[cell_name]["connections"].get(port, [])
            for index, bit in enumerate(bits):
                if isinstance(bit, str):
                    continue
                launches = set(graph.launches(bit)) - {capture}
                if not launches:
                    continue
                pin_name = port if len(bits) == 1 else f"{port}[{index}]"
                foreign.add((cell_name, pin_name))
                is_register = netlist.cells[cell_name]["type"] == "TRELLIS_FF"
                target = graph.register_name(cell_name) if is_register else cell_name
                cdc = graph.is_cdc(cell_name)
                if launches == {PIN} and not cdc:
                    # A pin sampled in its interface clock is an I/O path
                    pin_captures.setdefault(capture, set()).add(bus_name(target))
                    continue
                if not cdc:
                    problem = (f"unsynchronized crossing {', '.join(sorted(launches - {PIN}))} -> {capture} "
                               f"into {bus_name(target)} ({pin_name})")
                    if problem not in problems:
                        problems.append(problem)
                    continue
                reached.add(cell_name)
                # Only an asynchronous reset may be the OR of several requests: its release is synchronized
                if not graph.asynchronous_reset(cell_name, port):
                    merged = graph.merged_sources(cell_name, bit, capture)
                    if len(merged) > 1:
                        problems.append(f"logic merges {len(merged)} signals before synchronizer {target} ({pin_name})")
                for launch in launches:
                    entry = crossings.setdefault((launch, capture, bus_name(target)),
                                                 {"bits": 0, "ends": [], "asynchronous": launch in graph.asynchronous})
                    entry["bits"] += 1
                    entry["ends"].append((cell_name, pin_name))
    for cell_name, kind, port in sorted(graph.unknown):
        problems.append(f"no launch clock known for {kind} output {cell_name}.{port}, which reaches a register")
    idle = sorted(name for name in netlist.cells if name not in reached and graph.is_cdc(name))
    return crossings, problems, pin_captures, idle, foreign


def check_netlist(netlist):
    """Every crossing in the synthesized netlist ends on a cdc_ register fed by one source."""
    crossings, problems, _, _, _ = find_crossings(Graph(netlist))
    return crossings, problems


def clock_of(event):
    if event == "<async>":
        return None
    return event.split(" ", 1)[1].replace("$glbnet$", "")


def analyse(netlist, report, aliases):
    """Crossings of a routed design by the netlist rules, with routed delays from nextpnr's report.

    The delay of a crossing is the latest arrival nextpnr reports at any of its register
    inputs. nextpnr lists one arrival for each launch clock that reaches an input without
    naming the clock, so the latest one is taken, which can only overstate the delay.
    """
    if "detailed_net_timings" not in report:
        raise ValueError("timing report has no detailed_net_timings")
    missing = [name for name, cell in netlist.cells.items()
               if cell["type"] == "TRELLIS_FF" and name not in aliases.cells]
    if missing:
        raise ValueError(f"{len(missing)} flip-flops of the routed netlist are not in the synthesized one "
                         f"(for example {missing[0]}): the two netlists do not belong together")
    graph = Graph(netlist, aliases)
    crossings, problems, pin_captures, idle, foreign = find_crossings(graph)
    constraints = {clock_of("posedge " + net): 1000.0 / figures["constraint"]
                   for net, figures in report["fmax"].items()}
    periods = {}
    for clock, nets in graph.clock_nets.items():
        found = {constraints[net] for net in nets if net in constraints}
        if len(found) == 1:
            periods[clock] = found.pop()

    arrivals, timed_crossings = {}, {}
    for net in report["detailed_net_timings"]:
        launch = clock_of(net["event"])
        for endpoint in net["endpoints"]:
            key = (endpoint["cell"], endpoint["port"])
            arrivals[key] = max(arrivals.get(key, 0.0), endpoint["delay"][1])
            capture = clock_of(endpoint["event"])
            if launch is not None and capture is not None and launch != capture:
                timed_crossings[key] = (launch, capture)

    # The walk must find every input that nextpnr times from another clock
    for (cell, port), (launch, capture) in sorted(timed_crossings.items()):
        if (cell, port) not in foreign:
            problems.append(f"nextpnr times a path {launch} -> {capture} into {cell}.{port} "
                            f"that the crossing search did not find")

    for (launch, capture, target), entry in crossings.items():
        delays = [arrivals.get(end) for end in entry["ends"]]
        if entry["asynchronous"] and launch != PIN and all(delay is None for delay in delays):
            # nextpnr times nothing from a PLL lock, and a level that changes in no
            # clock needs only its synchronizer
            entry["delay"], entry["bound"] = None, None
            continue
        if None in delays:
            cell, port = entry["ends"][delays.index(None)]
            problems.append(f"crossing {launch} -> {capture} into {target}: no routed delay for {cell}.{port}")
            entry["delay"], entry["bound"] = None, None
            continue
        entry["delay"] = max(delays)
        if entry["asynchronous"]:
            entry["bound"] = None
            continue
        if launch not in periods or capture not in periods:
            problems.append(f"crossing {launch} -> {capture} into {target}: a clock period is unknown")
            entry["bound"] = None
            continue
        entry["bound"] = min(periods[launch], periods[capture])
        if entry["delay"] > entry["bound"]:
            problems.append(f"crossing {launch} -> {capture} into {target}: {entry['delay']:.2f} ns "
                            f"exceeds {entry['bound']:.2f} ns")
    return crossings, problems, pin_captures, idle


def print_crossings(crossings, problems, pin_captures, idle, out=sys.stdout):
    print("| From | To | Capture register | Bits | Routed delay (ns) | Bound (ns) |", file=out)
    print("|---|---|---|---|---|---|", file=out)
    for (launch, capture, target), entry in sorted(crossings.items()):
        if entry["delay"] is not None:
            delay = f"{entry['delay']:.2f}"
        else:
            delay = "not timed" if entry["asynchronous"] and launch != PIN else "none"
        if entry["bound"] is not None:
            bound = f"{entry['bound']:.2f}"
        elif entry["asynchronous"]:
            bound = "none (asynchronous input)"
        else:
            bound = "unknown"
        print(f"| {launch} | {capture} | `{target}` | {entry['bits']} | {delay} | {bound} |", file=out)
    print(file=out)
    for capture, targets in sorted(pin_captures.items()):
        print(f"Pins captured in {capture} without a cdc_ register (IO paths, not crossings): "
              f"{len(targets)} registers, for example `{sorted(targets)[0]}`.", file=out)
    if idle:
        print(f"cdc_ registers that no crossing path reaches (later synchronizer stages): {len(idle)}.", file=out)
    for problem in problems:
        print(f"FAIL: {problem}", file=out)


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="mode", required=True)
    synth = sub.add_parser("netlist")
    synth.add_argument("json")
    routed = sub.add_parser("routed")
    routed.add_argument("routed")
    routed.add_argument("report")
    routed.add_argument("--synth", required=True, help="the synthesized netlist the routed one was made from")
    args = parser.parse_args()
    try:
        if args.mode == "netlist":
            crossings, problems = check_netlist(Netlist(args.json))
            for (launch, capture, target), entry in sorted(crossings.items()):
                print(f"  {launch} -> {capture}: {target} ({entry['bits']} bits)")
            for problem in problems[:50]:
                print(f"cdc: FAIL: {problem}")
            if len(problems) > 50:
                print(f"cdc: and {len(problems) - 50} more")
        else:
            with open(args.report) as report_file:
                report = json.load(report_file)
            crossings, problems, pin_captures, idle = analyse(Netlist(args.routed), report, Netlist(args.synth))
            print_crossings(crossings, problems, pin_captures, idle)
        print(f"cdc: {len(crossings)} crossings, {len(problems)} problems")
    except (OSError, ValueError, KeyError) as error:
        print(f"cdc.py: FAIL: {error}", file=sys.stderr)
        sys.exit(1)
    if not crossings and not problems:
        print("cdc.py: FAIL: no clock crossing found in a design with several clocks", file=sys.stderr)
        sys.exit(1)
    sys.exit(1 if problems else 0)


if __name__ == "__main__":
    main()
