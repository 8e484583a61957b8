#!/usr/bin/env python3

import argparse
import json
import os
import re
import sys

FF_INPUTS = {"DI", "M", "CE", "LSR"}
DATA_INPUTS = {"DI", "M"}
IOLOGIC_INPUT = re.compile(r"(TXDATA|TSDATA)\d+|LSR|CE")
IOLOGIC_OUTPUT = re.compile(r"RXDATA\d+|INFF")
DPRAM_WRITE = re.compile(r"WD\d*|WAD\d+|WRE")
BOUNDARY_TYPES = {"TRELLIS_IO", "DCCA", "DCSC", "EHXPLLL", "CLKDIVF", "ECLKSYNCB", "ECLKBRIDGECS", "DELAYF",
                  "DELAYG", "DQSBUFM", "DDRDLLA", "GSR", "SGSR", "OSCG", "USRMCLK", "JTAGG", "EXTREFB", "PCSCLKDIV",
                  "DTR", "START", "TSALL", "SEDGA", "EHXPLLJ"}
KNOWN_TYPES = BOUNDARY_TYPES | {"TRELLIS_FF", "DP16KD", "SIOLOGIC", "IOLOGIC"}

# KINDS OF CROSSING
# Bundled data: held register, request register and the synchronizer that
# carries the request.
BUNDLES = [
    ("cdc_bundle.sv", "held", "req", "req_sync"),
    ("frame_buffer.sv", "commit_held", "commit_request", "commit_req_sync"),
    ("reg_cdc.sv", "held_value", "ack_toggle", "ack_sync"),
    ("reg_cdc.sv", "held_index", "request_toggle", "request_sync"),
]
GRAY = [
    ("async_fifo.sv", "write_gray", "write_meta"),
    ("async_fifo.sv", "read_gray", "read_meta"),
    ("frame_buffer.sv", "release_gray", "release_meta"),
]


class CheckError(Exception):
    pass


# NETLIST
class Netlist:
    def __init__(self, path):
        module = next(iter(json.load(open(path))["modules"].values()))
        self.cells = module["cells"]
        self.names = {}
        for name, net in module["netnames"].items():
            for index, bit in enumerate(net["bits"]):
                if isinstance(bit, int):
                    label = f"{name}[{index}]" if len(net["bits"]) > 1 else name
                    self.names.setdefault(bit, []).append((net.get("hide_name", 0), label))
        for bit in self.names:
            self.names[bit] = [label for _, label in sorted(self.names[bit])]
        self.driver, self.users = {}, {}
        for name, cell in self.cells.items():
            for port, bits in cell["connections"].items():
                direction = cell["port_directions"].get(port)
                for bit in bits:
                    if not isinstance(bit, int):
                        continue
                    if direction == "output":
                        self.driver[bit] = (name, port)
                    elif direction == "input":
                        self.users.setdefault(bit, []).append((name, port))

    def bit(self, cell, port):
        bits = [b for b in self.cells[cell]["connections"].get(port, []) if isinstance(b, int)]
        return bits[0] if bits else None

    def label(self, bit):
        return self.names.get(bit, [f"net{bit}"])[0]

    def source_file(self, cell):
        return os.path.basename(self.cells[cell].get("attributes", {}).get("src", "").split(":")[0])

    def mode(self, cell):
        return self.cells[cell]["parameters"].get("MODE", "").strip()

    # Clock port that an input or output port of a sequential cell belongs to,
    # or None for a combinational port.
    def clock_port(self, cell, port, output):
        kind = self.cells[cell]["type"]
        if kind == "TRELLIS_FF":
            return "CLK" if (port == "Q" if output else port in FF_INPUTS) else None
        if kind == "DP16KD":
            match = re.match(r"(AD|DI|CE|OCE|WE|CS|RST|DO)([AB])", port)
            return f"CLK{match[2]}" if match else None
        if kind in ("SIOLOGIC", "IOLOGIC"):
            pattern = IOLOGIC_OUTPUT if output else IOLOGIC_INPUT
            return "CLK" if pattern.fullmatch(port) else None
        if kind == "TRELLIS_COMB" and self.mode(cell) == "DPRAM":
            if output:
                return "WCK" if port in ("F", "OFX") else None
            return "WCK" if DPRAM_WRITE.fullmatch(port) else None
        return None

    def combinational(self, cell):
        return self.cells[cell]["type"] in ("TRELLIS_COMB", "TRELLIS_RAMW")


# The report gives, for every register input, the least and greatest arrival
# time after the launch clock edge, clock-to-output and logic included. Where
# several launch clocks reach one input, the widest range is kept.
def read_report(path):
    report = json.load(open(path))
    if "detailed_net_timings" not in report:
        raise CheckError(f"{path} has no detailed_net_timings (run nextpnr with --detailed-timing-report)")
    arrivals = {}
    for net in report["detailed_net_timings"]:
        for end in net["endpoints"]:
            delay = end["delay"]
            low, high = (delay, delay) if isinstance(delay, (int, float)) else delay
            key = (net["driver"], net["port"], end["cell"], end["port"])
            old = arrivals.get(key, (low, high))
            arrivals[key] = (min(old[0], low), max(old[1], high))
    periods = {clock: 1000.0 / figures["constraint"] for clock, figures in report.get("fmax", {}).items()}
    return arrivals, periods


# CROSSING SEARCH
def find_crossings(netlist, arrivals):
    errors = []
    clock_of = {}

    def clock(cell, port, output):
        key = (cell, port, output)
        if key not in clock_of:
            clock_port = netlist.clock_port(cell, port, output)
            bit = netlist.bit(cell, clock_port) if clock_port else None
            clock_of[key] = netlist.label(bit) if bit is not None else None
        return clock_of[key]

    # Clocks that reach each net through combinational logic
    masks, index, work = {}, {}, []
    for bit, (cell, port) in netlist.driver.items():
        name = clock(cell, port, True)
        if name is not None:
            masks[bit] = 1 << index.setdefault(name, len(index))
            work.append(bit)
    unknown = set()
    while work:
        bit = work.pop()
        for cell, port in netlist.users.get(bit, []):
            if clock(cell, port, False) is not None:
                continue
            if not netlist.combinational(cell):
                if netlist.cells[cell]["type"] not in KNOWN_TYPES:
                    unknown.add(netlist.cells[cell]["type"])
                continue
            for out_port, out_bits in netlist.cells[cell]["connections"].items():
                if netlist.cells[cell]["port_directions"].get(out_port) != "output":
                    continue
                for out in out_bits:
                    if isinstance(out, int) and masks.get(out, 0) | masks[bit] != masks.get(out, 0):
                        masks[out] = masks.get(out, 0) | masks[bit]
                        work.append(out)
    for kind in sorted(unknown):
        errors.append(f"cell type {kind} on a register path is not handled")

    # Launch registers behind each net, with the most cells of logic between
    cones = {}

    def cone(bit):
        if bit in cones:
            return cones[bit]
        cones[bit] = {}
        cell, port = netlist.driver.get(bit, (None, None))
        result = {}
        if cell is None:
            return result
        if clock(cell, port, True) is not None:
            result[(cell, port)] = 0
        if netlist.combinational(cell):
            for in_port, in_bits in netlist.cells[cell]["connections"].items():
                if netlist.cells[cell]["port_directions"].get(in_port) != "input":
                    continue
                if clock(cell, in_port, False) is not None or in_port == "WCK":
                    continue
                for in_bit in in_bits:
                    if isinstance(in_bit, int) and masks.get(in_bit):
                        for launch, depth in cone(in_bit).items():
                            result[launch] = max(result.get(launch, 0), depth + 1)
        cones[bit] = result
        return result

    sys.setrecursionlimit(100000)
    paths = []
    for bit, users in netlist.users.items():
        if not masks.get(bit):
            continue
        for cell, port in users:
            capture_clock = clock(cell, port, False)
            if capture_clock is None:
                continue
            foreign = masks[bit] & ~(1 << index[capture_clock]) if capture_clock in index else masks[bit]
            if not foreign:
                continue
            driver = netlist.driver[bit]
            low, high = arrivals.get((driver[0], driver[1], cell, port), (None, None))
            sources = cone(bit)
            for (launch_cell, launch_port), depth in sources.items():
                launch_clock = clock(launch_cell, launch_port, True)
                if launch_clock == capture_clock:
                    continue
                paths.append({
                    "launch": launch_cell, "launch_bit": netlist.bit(launch_cell, launch_port),
                    "launch_clock": launch_clock, "capture": cell, "port": port,
                    "capture_clock": capture_clock, "min": low, "max": high,
                    "logic": depth, "fan_in": len(sources),
                })
    return paths, errors


# CLASSIFICATION
# A register is known by the names of its output net and by the name of its
# cell, which yosys derives from the register and which nextpnr keeps. Only
# registers marked keep in the RTL are sure to keep their own name.
def register_names(netlist, cell, bit=None):
    if bit is None and netlist.cells[cell]["type"] == "TRELLIS_FF":
        bit = netlist.bit(cell, "Q")
    names = list(netlist.names.get(bit, [])) if bit is not None else []
    stem = re.sub(r"_TRELLIS_FF_Q(_\d+)?$", "", cell)
    return names + ([stem] if stem != cell else [cell])


def split(name, register):
    match = re.fullmatch(r"(?:(.*)\.)?" + re.escape(register) + r"(?:\[(\d+)\])?", name)
    return (match[1] or "", match[2]) if match else None


def classify(netlist, path):
    launch_names = register_names(netlist, path["launch"], path["launch_bit"])
    capture_names = register_names(netlist, path["capture"])
    launch_file = netlist.source_file(path["launch"])
    capture_file = netlist.source_file(path["capture"])

    # Held data may be captured by any register of the destination, since
    # each capture is enabled by the synchronized request.
    for source_file, held, _, _ in BUNDLES:
        if launch_file != source_file:
            continue
        for name in launch_names:
            found = split(name, held)
            if found:
                return ("bundle", found[0], held, None)

    for source_file, pointer, target in GRAY:
        if launch_file != source_file:
            continue
        for name in launch_names:
            found = split(name, pointer)
            if not found:
                continue
            if path["logic"]:
                return ("error", found[0], pointer, f"logic between Gray pointer {name} and its synchronizer")
            for capture in capture_names:
                captured = split(capture, target)
                if captured and captured[0] == found[0]:
                    return ("gray", found[0], pointer, None)
            return ("error", found[0], pointer, f"Gray pointer {name} captured by {capture_names[0]}")

    stages = [split(capture, "stage") for capture in capture_names]
    stages = [found for found in stages if found]
    if stages and capture_file in ("sync_bit.sv", "reset_sync.sv"):
        prefix = stages[0][0]
        if path["port"] == "LSR" and capture_file == "reset_sync.sv":
            return ("reset", prefix, "stage", None)
        first = all(found[1] in (None, "0") for found in stages)
        if path["port"] in DATA_INPUTS and first and capture_file == "sync_bit.sv":
            if path["fan_in"] > 1:
                return ("error", prefix, "stage",
                        f"synchronizer {capture_names[0]} is fed by logic of {path['fan_in']} registers")
            return ("sync", prefix, "stage", None)
    return ("error", "", "", "unlisted crossing {} ({}) -> {}/{} ({})".format(
        launch_names[0], path["launch_clock"], capture_names[0], path["port"], path["capture_clock"]))


# BOUNDS
def check_bounds(netlist, paths, periods):
    errors, lines = [], []
    counts = {"sync": 0, "reset": 0}
    bundles, grays = {}, {}
    for path in paths:
        kind, prefix, register, problem = classify(netlist, path)
        if kind == "error":
            errors.append(problem)
        elif kind in counts:
            counts[kind] += 1
        elif kind == "bundle":
            bundles.setdefault((prefix, register), []).append(path)
        else:
            grays.setdefault((prefix, register), []).append(path)

    def period(clock):
        if clock not in periods:
            raise CheckError(f"no period for clock {clock} in the report")
        return periods[clock]

    # Bundled data settles before the request is seen
    for (prefix, register), data in sorted(bundles.items()):
        _, _, request, synchronizer = next(b for b in BUNDLES if b[1] == register)
        stage = f"{prefix}.{synchronizer}.stage" if prefix else f"{synchronizer}.stage"
        requests = [p for p in paths if any((split(n, request) or (None,))[0] == prefix
                                            for n in register_names(netlist, p["launch"], p["launch_bit"]))
                    and any(n in (stage, stage + "[0]") for n in register_names(netlist, p["capture"]))]
        label = f"{prefix}.{register}" if prefix else register
        if not requests:
            errors.append(f"{label}: no request path {request} -> {stage}[0] found")
            continue
        if any(p["min"] is None for p in requests) or any(p["max"] is None for p in data):
            errors.append(f"{label}: a data or request input has no arrival time in the report")
            continue
        request_delay = min(p["min"] for p in requests)
        clocks = {p["capture_clock"] for p in data} | {p["capture_clock"] for p in requests}
        if len(clocks) != 1:
            errors.append(f"{label}: data and request captured on different clocks {sorted(clocks)}")
            continue
        limit = request_delay + period(clocks.pop())
        worst = max(data, key=lambda p: p["max"])
        verdict = "met" if worst["max"] < limit else "VIOLATED"
        lines.append(f"  bundle  {label:48s} data {worst['max']:6.3f} ns < request {request_delay:6.3f} "
                     f"+ period = {limit:6.3f} ns  {verdict}")
        if worst["max"] >= limit:
            errors.append(f"{label}: data delay {worst['max']:.3f} ns to {worst['capture']} "
                          f"not below {limit:.3f} ns")

    # Gray pointer bits arrive within one source period of each other
    for (prefix, register), bits in sorted(grays.items()):
        label = f"{prefix}.{register}" if prefix else register
        if len(bits) < 2:
            errors.append(f"{label}: only {len(bits)} pointer bit found crossing")
            continue
        clocks = {p["launch_clock"] for p in bits}
        if len(clocks) != 1:
            errors.append(f"{label}: pointer bits launched on several clocks {sorted(clocks)}")
            continue
        if any(p["min"] is None or p["max"] is None for p in bits):
            errors.append(f"{label}: a pointer input has no arrival time in the report")
            continue
        limit = period(clocks.pop())
        skew = max(p["max"] for p in bits) - min(p["min"] for p in bits)
        verdict = "met" if skew < limit else "VIOLATED"
        lines.append(f"  gray    {label:48s} skew {skew:6.3f} ns < {limit:6.3f} ns over {len(bits)} bits  {verdict}")
        if skew >= limit:
            errors.append(f"{label}: skew {skew:.3f} ns not below {limit:.3f} ns")

    lines.append(f"  {counts['sync']} synchronizer inputs and {counts['reset']} reset synchronizer inputs, no bound")
    return lines, errors


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("routed_json")
    parser.add_argument("report_json")
    args = parser.parse_args()

    try:
        netlist = Netlist(args.routed_json)
        arrivals, periods = read_report(args.report_json)
        paths, errors = find_crossings(netlist, arrivals)
        if not paths:
            errors.append("no crossing found, which a design with several clocks cannot have")
        lines, more = check_bounds(netlist, paths, periods)
    except (OSError, ValueError, KeyError, StopIteration, CheckError) as error:
        print(f"FAIL crossings: {error}")
        sys.exit(1)

    for line in lines:
        print(line)
    for error in errors + more:
        print(f"error: {error}")
    print(f"crossings: {len(paths)} register paths, {len(errors + more)} errors")
    sys.exit(1 if errors + more else 0)


if __name__ == "__main__":
    main()
