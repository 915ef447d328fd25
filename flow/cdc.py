#!/usr/bin/env python3
"""Clock crossings of the synthesized or the routed design, checked against the flow's rules.

The first register that samples a signal of another clock has a name starting with cdc_
(last hierarchy level). Its data input comes from one register of the source clock, or one
pin, with no logic that merges several of them (an asynchronous reset may merge requests),
and on the routed design the path is shorter than the shorter of the two clock periods.
"""

import argparse
import json
import re
import sys

from netlist import Netlist, split_hierarchy

PREFIX = "cdc_"

# Cells whose outputs follow their inputs within the cycle
COMBINATIONAL = {"LUT4", "CCU2C", "MULT18X18D", "PFUMX", "L6MUX21", "INV", "TRELLIS_COMB"}
# Registers: clock port, sampled inputs and launched outputs
REGISTERS = {
    "TRELLIS_FF": ("CLK", ("DI", "M", "CE", "LSR"), ("Q",)),
    "IDDRX1F": ("SCLK", (), ("Q0", "Q1")),
    "IDDRX2F": ("SCLK", (), ("Q0", "Q1", "Q2", "Q3")),
    "ODDRX1F": ("SCLK", ("D0", "D1"), ()),
    "ODDRX2F": ("SCLK", ("D0", "D1", "D2", "D3"), ()),
    "TRELLIS_DPR16X4": ("WCK", ("DI", "WAD", "WRE"), ()),
}
# Inputs of a LUT RAM that reach its output within the cycle
LUTRAM_READ = ("RAD",)


class Graph:
    def __init__(self, netlist):
        self.netlist = netlist
        self.launch_memo = {}
        self.clock_memo = {}

    def clock(self, cell_name, port):
        """Name of the clock at a port, looking through clock buffers."""
        key = (cell_name, port)
        if key not in self.clock_memo:
            self.clock_memo[key] = self.find_clock(cell_name, port)
        return self.clock_memo[key]

    def find_clock(self, cell_name, port):
        bit = self.netlist.port_bit(cell_name, port)
        seen = set()
        while bit is not None and bit not in seen:
            seen.add(bit)
            driver = self.netlist.drivers.get(bit)
            if not driver or self.netlist.cells[driver[0]]["type"] != "DCCA":
                break
            bit = self.netlist.port_bit(driver[0], "CLKI")
        if bit is None:
            return None
        # The name nearest the top, as a clock net carries one alias per level it passes
        names = sorted(self.netlist.names(bit), key=lambda name: (len(split_hierarchy(name)), len(name)))
        return (names[0] if names else f"net{bit}").replace("$glbnet$", "")

    def fanin(self, cell_name, output_port):
        """Input bits that reach an output of a cell within the cycle."""
        cell = self.netlist.cells[cell_name]
        kind = cell["type"]
        directions = cell.get("port_directions", {})
        if kind in COMBINATIONAL:
            ports = [p for p, d in directions.items() if d == "input"]
        elif kind == "TRELLIS_DPR16X4" and output_port == "DO":
            ports = list(LUTRAM_READ)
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
                continue
            inputs = self.fanin(*driver)
            if inputs:
                stack.extend(inputs)
            else:
                found.add(driver)
        return found

    def launches(self, bit):
        """Clocks that launch the value of a bit, kept per bit because cones share most of their bits."""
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
            for b in inputs:
                found |= memo.get(b, frozenset())
            memo[current] = frozenset(found - {None})
        return memo[bit]

    def launch_clock(self, source):
        cell_name, port = source
        kind = self.netlist.cells[cell_name]["type"]
        if kind in REGISTERS and port in REGISTERS[kind][2]:
            return self.clock(cell_name, REGISTERS[kind][0])
        if kind == "DP16KD":
            # A block RAM on one clock launches in it; a dual-clock one is left to the routed check
            clocks = {self.clock(cell_name, "CLKA"), self.clock(cell_name, "CLKB")}
            return clocks.pop() if len(clocks) == 1 else None
        return None

    def is_cdc(self, cell_name):
        if self.netlist.cells[cell_name]["type"] != "TRELLIS_FF":
            return False
        bit = self.netlist.port_bit(cell_name, "Q")
        return bit is not None and any(split_hierarchy(name)[-1].startswith(PREFIX)
                                       for name in self.netlist.names(bit))

    def register_name(self, cell_name):
        bit = self.netlist.port_bit(cell_name, "Q")
        names = self.netlist.names(bit) if bit is not None else []
        return names[0] if names else cell_name

    def merged_sources(self, cell_name, port, capture):
        """Foreign sources (other clocks, pins, memories) that meet in logic before a register input."""
        bit = self.netlist.port_bit(cell_name, port)
        # An asynchronous reset may be the OR of several requests: only its release is synchronized
        if bit is None or port == "LSR":
            return []
        foreign = [s for s in self.sources(bit) if self.launch_clock(s) != capture
                   and self.netlist.cells[s[0]]["type"] not in ("VLO", "VHI")]
        return foreign


def bus_name(name):
    return re.sub(r"\[\d+\]$", "", name)


def check_netlist(netlist):
    """Every crossing in the synthesized netlist ends on a cdc_ register fed by one source."""
    graph = Graph(netlist)
    crossings, problems = {}, []
    for cell_name, cell in netlist.cells.items():
        kind = cell["type"]
        if kind not in REGISTERS:
            continue
        clock_port, inputs, _ = REGISTERS[kind]
        capture = graph.clock(cell_name, clock_port)
        for port in inputs:
            bit = netlist.port_bit(cell_name, port)
            if bit is None:
                continue
            launches = set(graph.launches(bit)) - {capture}
            if not launches:
                continue
            target = graph.register_name(cell_name) if kind == "TRELLIS_FF" else f"{cell_name}.{port}"
            if not graph.is_cdc(cell_name):
                problem = (f"unsynchronized crossing {', '.join(sorted(launches))} -> {capture} "
                           f"into {bus_name(target)} ({port})")
                if problem not in problems:
                    problems.append(problem)
                continue
            merged = graph.merged_sources(cell_name, port, capture)
            if len(merged) > 1:
                problems.append(f"logic merges {len(merged)} signals before synchronizer {target}")
            for launch in launches:
                entry = crossings.setdefault((launch, capture, bus_name(target)), {"bits": 0})
                entry["bits"] += 1
    return crossings, problems


def clock_of(event):
    if event == "<async>":
        return None
    return event.split(" ", 1)[1].replace("$glbnet$", "")


def analyse(netlist, report):
    """Crossings of a routed design with their routed delays, from nextpnr's timing report."""
    graph = Graph(netlist)
    periods = {clock_of("posedge " + net): 1000.0 / figures["constraint"]
               for net, figures in report["fmax"].items()}
    if "detailed_net_timings" not in report:
        raise ValueError("timing report has no detailed_net_timings")

    crossings = {}
    problems = []
    async_inputs = {}
    crossing_cells = set()
    for net in report["detailed_net_timings"]:
        launch = clock_of(net["event"])
        for endpoint in net["endpoints"]:
            capture = clock_of(endpoint["event"])
            cell = endpoint["cell"]
            if capture is None or launch == capture:
                continue
            crossing_cells.add(cell)
            cdc = graph.is_cdc(cell)
            target = graph.register_name(cell) if netlist.cells[cell]["type"] == "TRELLIS_FF" else cell
            if launch is None:
                if not cdc:
                    async_inputs.setdefault(capture, set()).add(bus_name(target))
                    continue
                key = ("input", capture, bus_name(target))
            else:
                key = (launch, capture, bus_name(target))
                if not cdc:
                    problems.append(f"unsynchronized crossing {launch} -> {capture}: "
                                    f"{net['net']} into {cell}.{endpoint['port']}")
                    continue
            merged = graph.merged_sources(cell, endpoint["port"], capture)
            if len(merged) > 1:
                problems.append(f"logic merges {len(merged)} signals before synchronizer {target}")
            entry = crossings.setdefault(key, {"bits": 0, "delay": 0.0})
            entry["bits"] += 1
            entry["delay"] = max(entry["delay"], endpoint["delay"][1])

    for (launch, capture, target), entry in crossings.items():
        if launch == "input":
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

    idle = sorted(name for name in netlist.cells if graph.is_cdc(name) and name not in crossing_cells)
    return crossings, problems, async_inputs, idle


def print_crossings(crossings, problems, async_inputs, idle, out=sys.stdout):
    print("| From | To | Capture register | Bits | Routed delay (ns) | Bound (ns) |", file=out)
    print("|---|---|---|---|---|---|", file=out)
    for (launch, capture, target), entry in sorted(crossings.items()):
        bound = "none (asynchronous input)" if entry["bound"] is None else f"{entry['bound']:.2f}"
        print(f"| {launch} | {capture} | `{target}` | {entry['bits']} | {entry['delay']:.2f} | {bound} |", file=out)
    print(file=out)
    for capture, targets in sorted(async_inputs.items()):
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
    args = parser.parse_args()
    try:
        if args.mode == "netlist":
            crossings, problems = check_netlist(Netlist(args.json))
            for (launch, capture, target), entry in sorted(crossings.items()):
                print(f"  {launch} -> {capture}: {target} ({entry['bits']} bits)")
            print(f"cdc: {len(crossings)} crossings, {len(problems)} problems")
            for problem in problems[:50]:
                print(f"cdc: FAIL: {problem}")
            if len(problems) > 50:
                print(f"cdc: and {len(problems) - 50} more")
        else:
            crossings, problems, async_inputs, idle = analyse(Netlist(args.routed), json.load(open(args.report)))
            print_crossings(crossings, problems, async_inputs, idle)
    except (OSError, ValueError, KeyError) as error:
        print(f"cdc.py: FAIL: {error}", file=sys.stderr)
        sys.exit(1)
    if not crossings and not problems:
        print("cdc.py: FAIL: no clock crossing found in a design with several clocks", file=sys.stderr)
        sys.exit(1)
    sys.exit(1 if problems else 0)


if __name__ == "__main__":
    main()
