#!/usr/bin/env python3

import argparse
import heapq
import json
import re
import sys

CLOCK_PORT_NAMES = {"CLK", "CLKA", "CLKB", "WCK", "SCLK", "ECLK"}
TRIPLE = r"\((-?[0-9.]+(?:e-?[0-9]+)?):(-?[0-9.]+(?:e-?[0-9]+)?):(-?[0-9.]+(?:e-?[0-9]+)?)\)"
NAME = r"((?:[^\s()\\]|\\.)+)"
TIMESCALES = {"1ps": 0.001, "10ps": 0.01, "100ps": 0.1, "1ns": 1.0}


class SdfError(Exception):
    pass


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def split_pin(text):
    cell, _, port = unescape(text).rpartition("/")
    if not cell or not port:
        raise SdfError(f"no cell/port in {text}")
    return cell, port


def triple(groups):
    return [float(value) for value in groups]


# SDF READER
# Every line nextpnr writes is matched by one of these patterns. Anything else
# stops the check, because an ignored delay could hide a violation.
HEADER = re.compile(r'\((SDFVERSION|DESIGN|VENDOR|PROGRAM) "[^"]*"\)')
DIVIDER = re.compile(r"\(DIVIDER /\)")
TIMESCALE = re.compile(r"\(TIMESCALE (\S+)\)")
CELLTYPE = re.compile(r'\(CELLTYPE "([^"]*)"\)')
INSTANCE = re.compile(r"\(INSTANCE ?" + NAME + r"?\)")
INTERCONNECT = re.compile(r"\(INTERCONNECT " + NAME + " " + NAME + " " + TRIPLE + " " + TRIPLE + r"\)")
IOPATH = re.compile(r"\(IOPATH " + NAME + " " + NAME + " " + TRIPLE + " " + TRIPLE + r"\)")
SETUPHOLD = re.compile(r"\(SETUPHOLD \((posedge|negedge) " + NAME + r"\) \((posedge|negedge) " + NAME + r"\) "
                       + TRIPLE + " " + TRIPLE + r"\)")
OPENERS = {"(DELAYFILE": "DELAYFILE", "(CELL": "CELL", "(DELAY": "DELAY", "(ABSOLUTE": "ABSOLUTE",
           "(TIMINGCHECK": "TIMINGCHECK"}
PARENTS = {"DELAYFILE": None, "CELL": "DELAYFILE", "DELAY": "CELL", "ABSOLUTE": "DELAY", "TIMINGCHECK": "CELL"}


def read_sdf(path):
    cells, interconnect = {}, []
    stack, scale, cell = [], None, None
    with open(path) as handle:
        for number, raw in enumerate(handle, 1):
            line = raw.strip()
            where = stack[-1] if stack else None
            try:
                if not line:
                    continue
                if line in OPENERS:
                    block = OPENERS[line]
                    if PARENTS[block] != where:
                        raise SdfError(f"{block} inside {where}")
                    stack.append(block)
                    if block == "CELL":
                        cell = {"type": None, "name": None, "iopaths": [], "checks": []}
                    continue
                if line == ")":
                    if not stack:
                        raise SdfError("unbalanced )")
                    if stack.pop() == "CELL":
                        if cell["type"] is None or cell["name"] is None:
                            raise SdfError("cell without CELLTYPE or INSTANCE")
                        if cell["name"]:
                            cells[cell["name"]] = cell
                    continue
                if where == "DELAYFILE" and (HEADER.fullmatch(line) or DIVIDER.fullmatch(line)):
                    continue
                match = TIMESCALE.fullmatch(line)
                if where == "DELAYFILE" and match:
                    if match[1] not in TIMESCALES:
                        raise SdfError(f"timescale {match[1]} not handled")
                    scale = TIMESCALES[match[1]]
                    continue
                match = CELLTYPE.fullmatch(line)
                if where == "CELL" and match:
                    cell["type"] = match[1]
                    continue
                match = INSTANCE.fullmatch(line)
                if where == "CELL" and match:
                    cell["name"] = unescape(match[1] or "")
                    continue
                if scale is None:
                    raise SdfError("delay before TIMESCALE")
                match = INTERCONNECT.fullmatch(line)
                if where == "ABSOLUTE" and match:
                    rise, fall = triple(match.groups()[2:5]), triple(match.groups()[5:8])
                    interconnect.append((*split_pin(match[1]), *split_pin(match[2]),
                                         min(rise[0], fall[0]) * scale, max(rise[2], fall[2]) * scale))
                    continue
                match = IOPATH.fullmatch(line)
                if where == "ABSOLUTE" and match:
                    rise, fall = triple(match.groups()[2:5]), triple(match.groups()[5:8])
                    cell["iopaths"].append((unescape(match[1]), unescape(match[2]),
                                            min(rise[0], fall[0]) * scale, max(rise[2], fall[2]) * scale))
                    continue
                match = SETUPHOLD.fullmatch(line)
                if where == "TIMINGCHECK" and match:
                    setup, hold = triple(match.groups()[4:7]), triple(match.groups()[7:10])
                    cell["checks"].append((unescape(match[2]), match[3], unescape(match[4]), hold[2] * scale,
                                           setup[2] * scale))
                    continue
                raise SdfError("construct not handled")
            except SdfError as error:
                raise SdfError(f"{path}:{number}: {error}: {line[:120]}") from None
    if stack:
        raise SdfError(f"{path}: file ends inside {stack[-1]}")
    return cells, interconnect


# ROUTED NETLIST
def read_netlist(path):
    module = next(iter(json.load(open(path))["modules"].values()))
    names = {}
    for name, net in module["netnames"].items():
        for bit in net["bits"]:
            if isinstance(bit, int):
                names.setdefault(bit, []).append((net.get("hide_name", 0), len(name), name))
    net_name = {bit: min(entries)[2] for bit, entries in names.items()}
    return module["cells"], net_name


def cross_check(cells_json, sdf_cells, interconnect):
    errors = []
    for name in cells_json:
        if name not in sdf_cells:
            errors.append(f"cell {name} of the netlist is not in the SDF")
    drivers, users = {}, {}
    for name, cell in cells_json.items():
        for port, bits in cell["connections"].items():
            direction = cell["port_directions"].get(port)
            for bit in bits:
                if not isinstance(bit, int):
                    continue
                if direction == "output":
                    drivers[bit] = (name, port)
                elif direction == "input":
                    users.setdefault(bit, []).append((name, port))
    expected = set()
    for bit, sinks in users.items():
        if bit in drivers:
            expected.update((*drivers[bit], *sink) for sink in sinks)
    found = {entry[:4] for entry in interconnect}
    for missing in sorted(expected - found)[:10]:
        errors.append("connection {}/{} -> {}/{} has no INTERCONNECT delay".format(*missing))
    if len(expected - found) > 10:
        errors.append(f"{len(expected - found) - 10} more connections without a delay")
    return errors


# ANALYSIS
def analyse(sdf_cells, interconnect, cells_json, net_name):
    fanout, into = {}, {}
    for driver_cell, driver_port, user_cell, user_port, low, high in interconnect:
        fanout.setdefault((driver_cell, driver_port), []).append(((user_cell, user_port), low))
        into[(user_cell, user_port)] = (low, high)

    clock_ports, arcs, launches, endpoints = {}, {}, [], {}
    for name, cell in sdf_cells.items():
        ports = {check[2] for check in cell["checks"]}
        ports |= {path[0] for path in cell["iopaths"] if path[0] in CLOCK_PORT_NAMES}
        clock_ports[name] = ports
        for source, target, low, _ in cell["iopaths"]:
            if source in ports:
                launches.append((name, source, target, low))
            else:
                arcs.setdefault((name, source), []).append((target, low))
        for data_port, edge, clock_port, hold, _ in cell["checks"]:
            key = (name, data_port)
            previous = endpoints.get(key)
            if previous is None or hold > previous[2]:
                endpoints[key] = (clock_port, edge, hold)

    def clock_of(cell, port):
        bits = [b for b in cells_json.get(cell, {}).get("connections", {}).get(port, []) if isinstance(b, int)]
        if not bits:
            return None
        return net_name.get(bits[0], f"net{bits[0]}")

    def launch_edge(cell):
        parameters = cells_json.get(cell, {}).get("parameters", {})
        return "negedge" if parameters.get("CLKMUX", "").strip() == "INV" else "posedge"

    errors = []
    domains = {}
    best = {}
    heap = []
    for cell, clock_port, target, clock_to_out in launches:
        clock = clock_of(cell, clock_port)
        if clock is None or (cell, clock_port) not in into:
            errors.append(f"{cell}/{clock_port}: clock pin without a net or a delay")
            continue
        domains.setdefault(clock, {"paths": 0, "opposite": 0, "worst": None})
        arrival = into[(cell, clock_port)][0] + clock_to_out
        state = ((cell, target), clock)
        if arrival < best.get(state, (float("inf"),))[0]:
            best[state] = (arrival, cell, launch_edge(cell))
            heapq.heappush(heap, (arrival, cell, target, clock))
    for (cell, _), (clock_port, _, _) in endpoints.items():
        clock = clock_of(cell, clock_port)
        if clock is not None:
            domains.setdefault(clock, {"paths": 0, "opposite": 0, "worst": None})

    # Minimum arrival per clock, launch clock delay included
    while heap:
        arrival, cell, port, clock = heapq.heappop(heap)
        if best[((cell, port), clock)][0] < arrival:
            continue
        origin = best[((cell, port), clock)]
        pin = (cell, port)
        steps = [(user, arrival + low) for user, low in fanout.get(pin, [])]
        steps += [((cell, target), arrival + low) for target, low in arcs.get(pin, [])]
        for next_pin, next_arrival in steps:
            state = (next_pin, clock)
            if next_arrival < best.get(state, (float("inf"),))[0]:
                best[state] = (next_arrival, origin[1], origin[2])
                heapq.heappush(heap, (next_arrival, next_pin[0], next_pin[1], clock))

    # Hold slack at every register input reached from its own clock
    crossings = 0
    for (pin, clock), (arrival, launch_cell, edge) in best.items():
        check = endpoints.get(pin)
        if check is None:
            continue
        clock_port, capture_edge, hold = check
        capture_clock = clock_of(pin[0], clock_port)
        if capture_clock != clock:
            crossings += 1
            continue
        if (pin[0], clock_port) not in into:
            errors.append(f"{pin[0]}/{clock_port}: clock pin without a delay")
            continue
        # nextpnr gives global clock nets no delay, so the skew term counts only
        # on clocks routed through the fabric.
        required = into[(pin[0], clock_port)][1] + hold
        slack = arrival - required
        domain = domains[clock]
        domain["paths"] += 1
        # Opposite-edge paths get no half-period credit, which is pessimistic.
        domain["opposite"] += edge != capture_edge
        if domain["worst"] is None or slack < domain["worst"][0]:
            domain["worst"] = (slack, launch_cell, f"{pin[0]}/{pin[1]}", arrival, required)
    return domains, crossings, errors


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("sdf")
    parser.add_argument("routed_json")
    parser.add_argument("--no-paths", action="append", default=[], metavar="CLOCK",
                        help="clock net that must have no register-to-register path")
    args = parser.parse_args()

    try:
        sdf_cells, interconnect = read_sdf(args.sdf)
    except (OSError, SdfError) as error:
        print(f"FAIL hold: {error}")
        sys.exit(1)
    try:
        cells_json, net_name = read_netlist(args.routed_json)
    except (OSError, ValueError, KeyError, StopIteration) as error:
        print(f"FAIL hold: cannot read {args.routed_json}: {error}")
        sys.exit(1)

    errors = cross_check(cells_json, sdf_cells, interconnect)
    domains, crossings, more = analyse(sdf_cells, interconnect, cells_json, net_name)
    errors += more
    if not domains:
        errors.append("no clock domain found")

    for clock in sorted(domains):
        domain = domains[clock]
        if domain["worst"] is None:
            if clock in args.no_paths:
                print(f"  {clock:44s} no paths, as expected")
            else:
                errors.append(f"{clock}: no register-to-register path analysed")
            continue
        slack, launch, capture, arrival, required = domain["worst"]
        verdict = "met" if slack >= 0 else "VIOLATED"
        print(f"  {clock:44s} {domain['paths']:7d} register inputs  worst hold slack {slack:7.3f} ns  {verdict}")
        print(f"  {'':44s} {launch} -> {capture} (arrival {arrival:.3f}, required {required:.3f})")
        if domain["opposite"]:
            print(f"  {'':44s} {domain['opposite']} opposite-edge paths checked with no half-period credit")
        if slack < 0:
            errors.append(f"{clock}: hold violated by {-slack:.3f} ns at {capture}")
        if clock in args.no_paths:
            errors.append(f"{clock}: expected no paths, found {domain['paths']}")
    print(f"  {crossings} pins reached from another clock, left to the crossing check")

    for error in errors:
        print(f"error: {error}")
    print(f"hold: {len(domains)} clocks, {len(errors)} errors")
    sys.exit(1 if errors else 0)


if __name__ == "__main__":
    main()
