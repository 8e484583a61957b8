#!/usr/bin/env python3

import argparse
import json
import os
import re
import sys

from check_hold import SdfError, read_sdf
from check_pins import GLOBAL_SKEW, PLL_PHASE_ERROR

FF_INPUTS = {"DI", "M", "CE", "LSR"}
DATA_INPUTS = {"DI", "M"}
IOLOGIC_INPUT = re.compile(r"(TXDATA|TSDATA)\d+|LSR|CE")
IOLOGIC_OUTPUT = re.compile(r"RXDATA\d+|INFF")
DPRAM_WRITE = re.compile(r"WD\d*|WAD\d+|WRE")
BOUNDARY_TYPES = {"TRELLIS_IO", "DCCA", "DCSC", "EHXPLLL", "CLKDIVF", "ECLKSYNCB", "ECLKBRIDGECS", "DELAYF",
                  "DELAYG", "DQSBUFM", "DDRDLLA", "GSR", "SGSR", "OSCG", "USRMCLK", "JTAGG", "EXTREFB", "PCSCLKDIV",
                  "DTR", "START", "TSALL", "SEDGA", "EHXPLLJ", "TRELLIS_ECLKBUF"}
KNOWN_TYPES = BOUNDARY_TYPES | {"TRELLIS_FF", "DP16KD", "SIOLOGIC", "IOLOGIC"}
CONSTANT_DRIVERS = {"$PACKER_GND", "$PACKER_VCC"}
CLOCK_BUFFERS = {"DCCA": "CLKI", "CLKDIVF": "CLKI", "TRELLIS_ECLKBUF": "ECLKI"}
KINDS_DOC = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "doc", "clocks.rst")

# A synchronized event may reach the register it qualifies through this many
# registers of logic. Registers that only copy the previous one (a delay
# line such as the read pipe of reg_cdc) are not counted.
QUALIFY_DEPTH = 2


class CheckError(Exception):
    pass


# KINDS AND BOUNDS
# The kinds and their bounds are read from the table of crossing kinds in the
# clock plan, so the document and the check cannot disagree.
BOUND_FORMS = [
    (re.compile(r"none"), "none"),
    (re.compile(r"none, unless its row above gives one"), "row"),
    (re.compile(r"skew between bits below (one|\d+) launch periods?"), "skew"),
    (re.compile(r"data delay below request delay plus (one|\d+) capture periods?"), "bundle"),
    (re.compile(r"delay below (one|\d+) launch periods?"), "delay"),
    (re.compile(r"arrival below (one|\d+) capture periods? less setup"), "arrival"),
    (re.compile(r"arrival after the first capture edge plus hold and before the next less setup"), "window"),
]
KIND_NAMES = ("two flops", "reset synchronizer", "Gray code", "bundled data", "dual-clock EBR",
              "sequenced reset", "related clocks")

# The crossing table names domains, and these are their clocks. The receive
# domain rxN is the clock of port N.
DOMAIN_CLOCKS = {"rxN": r"rgmii_rxc\[(\d+)\]"}


def rst_tables(path):
    lines = open(path).read().splitlines()
    tables, index = [], 0
    while index < len(lines):
        if re.fullmatch(r"=+( +=+)+", lines[index]) and index + 2 < len(lines):
            spans = [match.span() for match in re.finditer(r"=+", lines[index])]
            rows, border = [], 0
            index += 1
            while index < len(lines) and border < 2:
                line = lines[index]
                if re.fullmatch(r"=+( +=+)+", line):
                    border += 1
                elif line.strip():
                    cells = [line[start:(spans[k + 1][0] if k + 1 < len(spans) else None)].strip()
                             for k, (start, _) in enumerate(spans)]
                    if cells[0] or not rows:
                        rows.append(cells)
                    else:
                        rows[-1] = [f"{a} {b}".strip() for a, b in zip(rows[-1], cells)]
                index += 1
            tables.append(rows)
        else:
            index += 1
    return tables


def parse_bound(text):
    for pattern, form in BOUND_FORMS:
        match = pattern.fullmatch(text)
        if match:
            return form, 1 if not match.groups() or match[1] == "one" else int(match[1])
    return None


def domain_pattern(domain):
    return re.compile(DOMAIN_CLOCKS.get(domain, re.escape(f"clk_{domain}")))


# A crossing row of a kind whose bound is "row" gives its own bound, or
# begins with "none". Its bound holds the crossings of that kind between
# the two domains it names.
def read_kinds(path):
    kinds, listed, crossing_rows = {}, set(), []
    for rows in rst_tables(path):
        header = rows[0]
        if header[:3] == ["Kind", "Structure", "Bound"]:
            for row in rows[1:]:
                name, bound = row[0], row[2]
                kinds[name] = parse_bound(bound)
                if kinds[name] is None:
                    raise CheckError(f"{path}: bound '{bound}' of kind '{name}' is not understood")
        elif header[:4] == ["Crossing", "From, to", "Kind", "Bound"]:
            crossing_rows += rows[1:]
            listed.update(kind.strip() for row in rows[1:] for kind in row[2].split(","))
    if not kinds:
        raise CheckError(f"{path}: no table with the columns Kind, Structure, Bound")
    if not listed:
        raise CheckError(f"{path}: no crossing table with the columns Crossing, From, to, Kind, Bound")
    missing = [name for name in KIND_NAMES if name not in kinds]
    unknown = [name for name in kinds if name not in KIND_NAMES]
    unlisted = sorted(listed - set(kinds))
    if missing or unknown or unlisted:
        raise CheckError(f"{path}: kinds missing {missing}, not known to the check {unknown}, "
                         f"used in the crossing table but not defined {unlisted}")

    row_bounds = []
    for name, domains, kind_text, bound in (row[:4] for row in crossing_rows):
        own = [kind.strip() for kind in kind_text.split(",") if kinds[kind.strip()][0] == "row"]
        if not own or bound.startswith("none"):
            continue
        form = parse_bound(re.sub(r" \([^()]*\)$", "", bound))
        ends = [domain.strip() for domain in domains.split(",")]
        if len(own) > 1 or form is None or form[0] in ("none", "row") or len(ends) != 2:
            raise CheckError(f"{path}: crossing '{name}' ({domains}, {kind_text}) has the bound '{bound}', "
                             f"which is not one bound of one kind between two domains")
        row_bounds.append({"name": name, "kind": own[0], "form": form, "launch": domain_pattern(ends[0]),
                           "capture": domain_pattern(ends[1]), "domains": domains})
    return kinds, row_bounds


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

    def kind(self, cell):
        return self.cells[cell]["type"]

    def mode(self, cell):
        return self.cells[cell]["parameters"].get("MODE", "").strip()

    # Clock port that an input or output port of a sequential cell belongs to,
    # or None for a combinational port. A DP16KD in a 36-bit mode writes on
    # port A through DIA and DIB and reads on port B through DOA and DOB.
    def clock_port(self, cell, port, output):
        kind = self.kind(cell)
        if kind == "TRELLIS_FF":
            return "CLK" if (port == "Q" if output else port in FF_INPUTS) else None
        if kind == "DP16KD":
            match = re.match(r"(AD|DI|CE|OCE|WE|CS|RST|DO)([AB])", port)
            if not match:
                return None
            if any(self.width(cell, side) == 36 for side in "AB") and match[1] in ("DI", "DO"):
                return "CLKA" if match[1] == "DI" else "CLKB"
            return f"CLK{match[2]}"
        if kind in ("SIOLOGIC", "IOLOGIC"):
            pattern = IOLOGIC_OUTPUT if output else IOLOGIC_INPUT
            return "CLK" if pattern.fullmatch(port) else None
        if kind == "TRELLIS_COMB" and self.mode(cell) == "DPRAM":
            if output:
                return "WCK" if port in ("F", "OFX") else None
            return "WCK" if DPRAM_WRITE.fullmatch(port) else None
        return None

    # nextpnr writes integer parameters as 32-digit binary strings
    def width(self, cell, side):
        text = str(self.cells[cell]["parameters"].get(f"DATA_WIDTH_{side}", "18")).strip()
        return int(text, 2) if len(text) == 32 and set(text) <= {"0", "1"} else int(text)

    def combinational(self, cell):
        return self.kind(cell) in ("TRELLIS_COMB", "TRELLIS_RAMW") and cell not in CONSTANT_DRIVERS

    def constant(self, bit):
        return bit is None or self.driver.get(bit, (None,))[0] in (None, *CONSTANT_DRIVERS)

    def outputs(self, cell):
        for port, bits in self.cells[cell]["connections"].items():
            if self.cells[cell]["port_directions"].get(port) == "output":
                yield from (b for b in bits if isinstance(b, int))


# The report gives, for every register input, the greatest arrival time
# after the launch clock edge, clock-to-output and logic included. Where
# several launch clocks reach one input, the latest is kept.
def read_report(path):
    report = json.load(open(path))
    if "detailed_net_timings" not in report:
        raise CheckError(f"{path} has no detailed_net_timings (run nextpnr with --detailed-timing-report)")
    if "fmax" not in report:
        raise CheckError(f"{path} has no fmax section")
    arrivals, events = {}, {}
    for net in report["detailed_net_timings"]:
        events[(net["driver"], net["port"])] = net.get("event", "").split(" ")[-1]
        for end in net["endpoints"]:
            delay = end["delay"]
            high = delay if isinstance(delay, (int, float)) else delay[1]
            key = (net["driver"], net["port"], end["cell"], end["port"])
            arrivals[key] = max(arrivals.get(key, high), high)
    periods = {clock: 1000.0 / figures["constraint"] for clock, figures in report["fmax"].items()}
    return arrivals, periods, events


# A clock with no path inside its own domain is missing from the report's
# fmax, so its period comes from the constraint file.
def read_lpf_periods(path):
    periods = {}
    for line in open(path):
        match = re.match(r'\s*FREQUENCY\s+(?:NET|PORT)\s+"([^"]+)"\s+([0-9.]+)\s*MHZ\s*;', line, re.IGNORECASE)
        if match:
            periods[match[1]] = 1000.0 / float(match[2])
    return periods


def bare_clock(clock):
    return re.sub(r"^\$glbnet\$|\$TRELLIS_IO_IN$", "", clock)


def clock_period(periods, constraints, clock):
    if clock in periods:
        return periods[clock]
    if bare_clock(clock) in constraints:
        return constraints[bare_clock(clock)]
    raise CheckError(f"no period for clock {clock} in the report or the constraints")


# LEAST ARRIVALS, SETUP, HOLD AND CLOCK INSERTION
# These come from the routed SDF.
class Timing:
    def __init__(self, path, netlist):
        self.path, self.netlist = path, netlist
        self.into, self.least_at = {}, {}
        try:
            self.cells, interconnect = read_sdf(path)
        except SdfError as error:
            raise CheckError(str(error)) from None
        if not interconnect:
            raise CheckError(f"{path} has no interconnect delays")
        for source_cell, source_port, sink_cell, sink_port, low, high in interconnect:
            self.into[(sink_cell, sink_port)] = (source_cell, source_port, low, high)

    def check(self, cell, port):
        clock_port = self.netlist.clock_port(cell, port, False)
        found = [entry for entry in self.cells.get(cell, {"checks": []})["checks"]
                 if entry[0] == port and entry[2] == clock_port]
        if not found:
            raise CheckError(f"{cell}/{port} has no setup and hold check against {clock_port} in {self.path}")
        return max(entry[4] for entry in found), max(entry[3] for entry in found)

    # Least arrival at a register input from each launch register behind it,
    # from the launch clock pin: least clock to output, cell delays and
    # routes. nextpnr's report takes the greatest route delay into its least
    # arrival, 0.07 ns late on a route of 0.5 ns, so it is not used.
    def least(self, cell, port):
        if (cell, port) in self.least_at:
            return self.least_at[(cell, port)]
        self.least_at[(cell, port)] = found = {}
        if (cell, port) not in self.into:
            return found
        source, source_port, route, _ = self.into[(cell, port)]
        if source not in self.netlist.cells:
            return found
        paths = self.cells.get(source, {"iopaths": []})["iopaths"]
        clock_port = self.netlist.clock_port(source, source_port, True)
        if clock_port is not None:
            out = [entry[2] for entry in paths if entry[:2] == (clock_port, source_port)]
            # nextpnr writes no delay from a distributed RAM's write clock to
            # its read output, so a write is taken to reach it at once, which
            # can only make a least arrival earlier.
            if not out and clock_port == "WCK":
                out = [0.0]
            if not out:
                raise CheckError(f"{source} has no clock to output delay {clock_port} to {source_port} in {self.path}")
            found[(source, source_port)] = min(out) + route
        if self.netlist.combinational(source):
            for in_port, _, low, _ in (entry for entry in paths if entry[1] == source_port):
                if self.netlist.clock_port(source, in_port, False) is not None or in_port == "WCK":
                    continue
                for launch, arrival in self.least(source, in_port).items():
                    found[launch] = min(found.get(launch, arrival + low + route), arrival + low + route)
        return found

    def setup(self, cell, port):
        return self.check(cell, port)[0]

    def hold(self, cell, port):
        return self.check(cell, port)[1]

    # Routed delay from the PLL output to a clock pin, through its global
    # buffer, least and greatest.
    def insertion(self, cell, clock_port):
        low = high = 0.0
        for _ in range(3):
            if (cell, clock_port) not in self.into:
                raise CheckError(f"{cell}/{clock_port} has no clock delay in {self.path}")
            source, source_port, route_low, route_high = self.into[(cell, clock_port)]
            low, high = low + route_low, high + route_high
            if source not in self.netlist.cells or self.netlist.kind(source) not in CLOCK_BUFFERS:
                return low, high
            paths = [entry for entry in self.cells.get(source, {"iopaths": []})["iopaths"]
                     if entry[1] == source_port]
            if len(paths) != 1:
                raise CheckError(f"clock buffer {source} has {len(paths)} paths to {source_port} in {self.path}")
            low, high = low + paths[0][2], high + paths[0][3]
            cell, clock_port = source, paths[0][0]
        raise CheckError(f"clock of {cell} passes more than two buffers")


# Phase of each PLL output in VCO periods, from its coarse and fine phase
# settings. Two outputs with the same divider keep their difference whatever
# setting gives zero phase.
def pll_phase(netlist, cell, output):
    def number(parameter):
        text = str(netlist.cells[cell]["parameters"].get(parameter, "")).strip()
        if not text:
            raise CheckError(f"{cell} has no {parameter}")
        return int(text, 2) if len(text) == 32 and set(text) <= {"0", "1"} else int(text)

    return number(f"{output}_CPHASE") + number(f"{output}_FPHASE") / 8, number(f"{output}_DIV")


# Related clocks: the data must arrive after the first capture edge that
# follows the launch edge, hold included, and before the next one, setup
# included. The edge moves with the routed clock delays, the PLL's phase
# error and the skew between two global networks.
def window(structure, timing, path, period):
    netlist = structure.netlist
    launch_pll, launch_output = structure.clock_source(path["launch_clock"])
    capture_pll, capture_output = structure.clock_source(path["capture_clock"])
    launch_phase, launch_divider = pll_phase(netlist, launch_pll, launch_output)
    capture_phase, capture_divider = pll_phase(netlist, capture_pll, capture_output)
    if launch_divider != capture_divider:
        raise CheckError(f"{path['launch_clock']} and {path['capture_clock']} have different dividers")
    offset = (capture_phase - launch_phase) * period / capture_divider % period
    launch_at = timing.insertion(path["launch"], netlist.clock_port(path["launch"], path["launch_port"], True))
    capture_at = timing.insertion(path["capture"], netlist.clock_port(path["capture"], path["port"], False))
    spread = PLL_PHASE_ERROR + GLOBAL_SKEW
    latest = offset + capture_at[1] - launch_at[0] + spread
    earliest = offset + capture_at[0] - launch_at[1] - spread
    setup, hold = timing.check(path["capture"], path["port"])
    return latest + hold, earliest + period - setup


# CROSSING SEARCH
def find_crossings(netlist, arrivals, timing):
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
                if netlist.kind(cell) not in KNOWN_TYPES:
                    unknown.add(netlist.kind(cell))
                continue
            for out in netlist.outputs(cell):
                if masks.get(out, 0) | masks[bit] != masks.get(out, 0):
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
            high = arrivals.get((driver[0], driver[1], cell, port))
            least = timing.least(cell, port)
            sources = cone(bit)
            for (launch_cell, launch_port), depth in sources.items():
                launch_clock = clock(launch_cell, launch_port, True)
                if launch_clock == capture_clock:
                    continue
                paths.append({
                    "launch": launch_cell, "launch_port": launch_port,
                    "launch_bit": netlist.bit(launch_cell, launch_port),
                    "launch_clock": launch_clock, "capture": cell, "port": port,
                    "capture_clock": capture_clock, "min": least.get((launch_cell, launch_port)), "max": high,
                    "logic": depth, "fan_in": len(sources),
                })
    return paths, errors, clock


# The launch clock that nextpnr gives each block RAM output must be the one
# the check assumes, or a read port would be taken for a crossing or missed.
def launch_disagreements(netlist, events, clock):
    errors = []
    for (cell, port), event in events.items():
        if cell in netlist.cells and netlist.kind(cell) == "DP16KD" and event:
            assumed = clock(cell, port, True)
            if assumed is not None and assumed != event:
                errors.append(f"{cell}/{port} is launched by {event} in the report but by {assumed} here")
    return errors


# STRUCTURE
# Everything below looks only at cell types, pins and connections. Names are
# used only to print what was found.
class Structure:
    def __init__(self, netlist, paths, clock, period):
        self.netlist = netlist
        self.clock = clock
        self.period = period
        self.flops = {name for name, cell in netlist.cells.items() if cell["type"] == "TRELLIS_FF"}

        # Two-flop synchronizers: a register without enable whose data input
        # comes straight from a register of another clock and whose output
        # goes only to the data input of one more such register on its own
        # clock.
        self.synchronizers = {}
        for path in paths:
            first = path["capture"]
            if first not in self.flops or path["port"] not in DATA_INPUTS:
                continue
            second = self.single_follower(first)
            if second is None or not self.free_running(first) or not self.free_running(second):
                continue
            if path["logic"] or path["fan_in"] > 1:
                continue
            self.synchronizers[first] = {"first": first, "second": second, "request": path["launch"],
                                         "launch_clock": path["launch_clock"],
                                         "capture_clock": path["capture_clock"], "path": path}
        self.reach = self.qualified()

    def flop_clock(self, cell):
        return self.clock(cell, "Q", True)

    def free_running(self, cell):
        return self.netlist.constant(self.netlist.bit(cell, "CE"))

    def single_follower(self, cell):
        netlist = self.netlist
        users = netlist.users.get(netlist.bit(cell, "Q"), [])
        if len(users) != 1:
            return None
        follower, port = users[0]
        if follower not in self.flops or port not in DATA_INPUTS:
            return None
        if self.flop_clock(follower) != self.flop_clock(cell):
            return None
        return follower

    def data_source(self, cell):
        for port in ("M", "DI"):
            bit = self.netlist.bit(cell, port)
            if bit is not None:
                return bit
        return None

    # Registers reached from each synchronizer output through logic and at
    # most QUALIFY_DEPTH registers of the same clock: register -> {source
    # clock of the synchronizer: (depth, synchronizers)}.
    def qualified(self):
        netlist = self.netlist
        reach = {}
        for first, sync in self.synchronizers.items():
            domain = sync["capture_clock"]
            best = {}
            work = [(netlist.bit(sync["second"], "Q"), 0, True)]
            while work:
                bit, depth, direct = work.pop()
                for cell, port in netlist.users.get(bit, []):
                    if netlist.combinational(cell):
                        if (cell, depth) in best:
                            continue
                        best[(cell, depth)] = True
                        work.extend((out, depth, False) for out in netlist.outputs(cell))
                        continue
                    if cell not in self.flops or self.flop_clock(cell) != domain:
                        continue
                    if best.get(cell, QUALIFY_DEPTH + 1) <= depth:
                        continue
                    best[cell] = depth
                    shift = direct and port in DATA_INPUTS
                    step = depth if shift else depth + 1
                    if step <= QUALIFY_DEPTH:
                        work.append((netlist.bit(cell, "Q"), step, True))
            for cell, depth in best.items():
                if isinstance(cell, tuple):
                    continue
                entry = reach.setdefault(cell, {}).get(sync["launch_clock"])
                if entry is None or depth < entry[0]:
                    reach[cell][sync["launch_clock"]] = (depth, [first])
                elif depth == entry[0]:
                    entry[1].append(first)
        return reach

    # A capture register that samples a held value on every edge is safe
    # when every register behind it, within QUALIFY_DEPTH registers, takes
    # the value only under the synchronized event. The event is then that
    # of the nearest such register.
    def sampled_later(self, cell, source_clock):
        netlist = self.netlist
        domain = self.flop_clock(cell)
        found, seen, work = None, set(), [(netlist.bit(cell, "Q"), 1)]
        while work:
            bit, depth = work.pop()
            for user, _ in netlist.users.get(bit, []):
                if netlist.combinational(user):
                    if (user, depth) not in seen:
                        seen.add((user, depth))
                        work.extend((out, depth) for out in netlist.outputs(user))
                    continue
                if user not in self.flops or self.flop_clock(user) != domain:
                    return None
                entry = self.reach.get(user, {}).get(source_clock)
                if entry is not None:
                    if found is None or entry[0] < found[0]:
                        found = entry
                    continue
                if depth >= QUALIFY_DEPTH or (user, "flop") in seen:
                    if (user, "flop") not in seen:
                        return None
                    continue
                seen.add((user, "flop"))
                work.append((netlist.bit(user, "Q"), depth + 1))
        return found

    # A chain of registers on one clock and one asynchronous reset whose
    # first data input is a constant.
    def reset_chain(self, cell):
        netlist = self.netlist
        if cell not in self.flops or netlist.cells[cell]["parameters"].get("SRMODE", "").strip() != "ASYNC":
            return False
        reset = netlist.bit(cell, "LSR")
        for _ in range(6):
            source = self.data_source(cell)
            if netlist.constant(source):
                return True
            before = netlist.driver.get(source, (None, None))[0]
            if before not in self.flops or netlist.bit(before, "LSR") != reset \
                    or self.flop_clock(before) != self.flop_clock(cell):
                return False
            cell = before
        return False

    # The ECLKSYNCB that can stop a clock, found by walking back through the
    # clock buffers and dividers from the clock net.
    def stop_register(self, clock_net):
        netlist = self.netlist
        bit = next((b for b, labels in netlist.names.items() if clock_net in labels), None)
        for _ in range(8):
            cell = netlist.driver.get(bit, (None,))[0]
            if cell is None:
                return None
            kind = netlist.kind(cell)
            if kind == "ECLKSYNCB":
                stop = netlist.driver.get(netlist.bit(cell, "STOP"), (None,))[0]
                return stop if stop in self.flops else None
            if kind not in CLOCK_BUFFERS:
                return None
            bit = netlist.bit(cell, CLOCK_BUFFERS[kind])
        return None

    def register_cone(self, cell):
        netlist = self.netlist
        found, seen, work = set(), set(), [netlist.bit(cell, port) for port in ("DI", "M", "CE")]
        while work:
            bit = work.pop()
            if bit is None or bit in seen:
                continue
            seen.add(bit)
            driver = netlist.driver.get(bit, (None,))[0]
            if driver in self.flops:
                found.add(driver)
            elif driver is not None and netlist.combinational(driver):
                for port, bits in netlist.cells[driver]["connections"].items():
                    if netlist.cells[driver]["port_directions"].get(port) == "input":
                        work.extend(b for b in bits if isinstance(b, int))
        return found

    def same_period(self, first, second):
        return abs(self.period(first) - self.period(second)) < 1e-6

    # Clocks from the same PLL output divider tree: the source cell behind
    # the global buffer of each clock.
    def clock_source(self, clock_net):
        netlist = self.netlist
        bit = next((b for b, labels in netlist.names.items() if clock_net in labels), None)
        cell, port = netlist.driver.get(bit, (None, None))
        if cell is not None and netlist.kind(cell) == "DCCA":
            cell, port = netlist.driver.get(netlist.bit(cell, "CLKI"), (None, None))
        return cell, port


# CLASSIFICATION
def classify(structure, path):
    netlist = structure.netlist
    launch, capture = path["launch"], path["capture"]
    launch_clock, capture_clock = path["launch_clock"], path["capture_clock"]

    if capture in structure.synchronizers and structure.synchronizers[capture]["path"] is path:
        return "two flops", capture

    if path["port"] == "LSR" and structure.reset_chain(capture):
        return "reset synchronizer", capture

    # Resets that the link clock sequencer releases while it holds the edge
    # clock stopped, from a register that shares its state with the stop.
    stop = structure.stop_register(capture_clock)
    if stop is not None and structure.flop_clock(stop) == launch_clock and launch in structure.flops:
        if structure.register_cone(launch) & structure.register_cone(stop):
            return "sequenced reset", launch

    source_launch = structure.clock_source(launch_clock)
    source_capture = structure.clock_source(capture_clock)
    if source_launch[0] is not None and source_launch[0] == source_capture[0] \
            and netlist.kind(source_launch[0]) == "EHXPLLL" and structure.same_period(launch_clock, capture_clock):
        return "related clocks", capture

    # Bundled data: the capture register is loaded by an event synchronized
    # from the launch clock, and the launch register changes only after an
    # event synchronized back from the capture clock.
    captured = structure.reach.get(capture, {}).get(launch_clock)
    held = structure.reach.get(launch, {}).get(capture_clock)
    if held and not captured:
        captured = structure.sampled_later(capture, launch_clock)
    if captured and held:
        return "bundled data", tuple(sorted(captured[1]))
    if path["port"] in DATA_INPUTS and capture in structure.flops and structure.single_follower(capture):
        return "error", f"synchronizer {name(netlist, capture)} is fed through logic of {path['fan_in']} registers"
    if captured or held:
        side = "the launch register is not held by an event from the capture clock" if captured \
            else "the capture register is not loaded by an event from the launch clock"
        return "error", f"{describe(netlist, path)}: {side}"
    return "error", f"unsynchronized crossing {describe(netlist, path)}"


def name(netlist, cell):
    if netlist.kind(cell) == "TRELLIS_FF":
        return netlist.label(netlist.bit(cell, "Q"))
    return cell


def describe(netlist, path):
    return "{} ({}) -> {}/{} ({})".format(name(netlist, path["launch"]), path["launch_clock"],
                                          name(netlist, path["capture"]), path["port"], path["capture_clock"])


# BOUNDS
def check_bounds(structure, paths, periods, constraints, kinds, row_bounds, timing, listing):
    netlist = structure.netlist
    errors, lines = [], []
    groups = {kind: {} for kind in KIND_NAMES}
    for path in paths:
        kind, key = classify(structure, path)
        if kind == "error":
            errors.append(key)
        else:
            groups[kind].setdefault(key, []).append(path)
            if listing:
                listing.write(f"{kind}: {describe(netlist, path)} {path['max']}\n")

    def period(clock):
        return clock_period(periods, constraints, clock)

    def arrivals(group, field):
        if any(p[field] is None for p in group):
            raise CheckError(f"{describe(netlist, group[0])}: a register input has no arrival time in the report "
                             f"or the SDF")
        return [p[field] for p in group]

    # Two-flop synchronizers whose outputs meet in logic carry one value, so
    # they are held to the Gray-code bound. Sets are joined when they reach a
    # common register without a register between.
    owner = {}

    def find(item):
        while owner.setdefault(item, item) != item:
            item = owner[item]
        return item

    met_by = {}
    for first in groups["two flops"]:
        sync = structure.synchronizers[first]
        start = netlist.bit(sync["second"], "Q")
        seen, work = set(), [start]
        while work:
            bit = work.pop()
            for cell, _ in netlist.users.get(bit, []):
                if netlist.combinational(cell):
                    if cell not in seen:
                        seen.add(cell)
                        work.extend(netlist.outputs(cell))
                elif cell in structure.flops:
                    key = (cell, sync["launch_clock"])
                    if key in met_by:
                        owner[find(first)] = find(met_by[key])
                    else:
                        met_by[key] = first
    sets = {}
    for first in groups["two flops"]:
        sets.setdefault(find(first), []).append(first)
    for members in sets.values():
        if len(members) > 1:
            for first in members:
                groups["Gray code"].setdefault(members[0], []).extend(groups["two flops"].pop(first))

    counts = []
    matched = {row["name"]: 0 for row in row_bounds}
    for kind in KIND_NAMES:
        found = groups[kind]
        if kind == "dual-clock EBR":
            found = {cell: [] for cell, data in netlist.cells.items() if data["type"] == "DP16KD"
                     and netlist.bit(cell, "CLKA") != netlist.bit(cell, "CLKB")
                     and None not in (netlist.bit(cell, "CLKA"), netlist.bit(cell, "CLKB"))}
        counts.append((kind, len(found), sum(len(group) for group in found.values())))
        for key, group in sorted(found.items(), key=lambda item: str(item[0])):
            title = kind
            form, count = kinds[kind]
            if form == "none":
                continue
            first = group[0]
            if form == "row":
                launch, capture = bare_clock(first["launch_clock"]), bare_clock(first["capture_clock"])
                rows = [row for row in row_bounds if row["kind"] == kind and row["launch"].fullmatch(launch)
                        and row["capture"].fullmatch(capture)]
                if len(rows) > 1:
                    errors.append(f"{describe(netlist, first)}: bounded by several crossings "
                                  f"{[row['name'] for row in rows]}")
                    continue
                if not rows:
                    continue
                matched[rows[0]["name"]] += 1
                title = rows[0]["name"]
                form, count = rows[0]["form"]
            label = name(netlist, first["capture"] if kind != "sequenced reset" else first["launch"])
            if form == "skew":
                clocks = {p["launch_clock"] for p in group}
                if len(clocks) != 1:
                    errors.append(f"{label}: bits launched on several clocks {sorted(clocks)}")
                    continue
                limit = count * period(clocks.pop())
                skew = max(arrivals(group, "max")) - min(arrivals(group, "min"))
                verdict = "met" if skew < limit else "VIOLATED"
                lines.append(f"  {title:18s} {label:56s} skew {skew:6.3f} ns < {limit:6.3f} ns "
                             f"over {len(group)} bits  {verdict}")
                if skew >= limit:
                    errors.append(f"{label}: skew {skew:.3f} ns not below {limit:.3f} ns")
            elif form == "bundle":
                requests = [structure.synchronizers[first_flop]["path"] for first_flop in key]
                request = min(arrivals(requests, "min"))
                clocks = {p["capture_clock"] for p in group}
                limit = request + count * period(clocks.pop())
                worst = max(group, key=lambda p: p["max"] if p["max"] is not None else float("inf"))
                data = max(arrivals(group, "max"))
                label = name(netlist, structure.synchronizers[key[0]]["request"])
                verdict = "met" if data < limit else "VIOLATED"
                lines.append(f"  {title:18s} {label:56s} data {data:6.3f} ns < request {request:6.3f} + "
                             f"{count} period = {limit:6.3f} ns over {len(group)} paths  {verdict}")
                if data >= limit:
                    errors.append(f"{label}: data delay {data:.3f} ns to {name(netlist, worst['capture'])} "
                                  f"not below {limit:.3f} ns")
            elif form == "delay":
                limit = count * period(first["launch_clock"])
                delay = max(arrivals(group, "max"))
                verdict = "met" if delay < limit else "VIOLATED"
                lines.append(f"  {title:18s} {label:56s} delay {delay:6.3f} ns < {limit:6.3f} ns "
                             f"over {len(group)} paths  {verdict}")
                if delay >= limit:
                    errors.append(f"{label}: delay {delay:.3f} ns not below {limit:.3f} ns")
            elif form == "arrival":
                limits = [count * period(p["capture_clock"]) - timing.setup(p["capture"], p["port"]) for p in group]
                worst = max(range(len(group)), key=lambda i: arrivals(group, "max")[i] - limits[i])
                arrival, limit = arrivals(group, "max")[worst], limits[worst]
                verdict = "met" if arrival < limit else "VIOLATED"
                clocks = f"{bare_clock(first['launch_clock'])} -> {bare_clock(first['capture_clock'])}"
                lines.append(f"  {title:18s} {clocks:28s} {label:56s} arrival {arrival:6.3f} ns < {limit:6.3f} ns "
                             f"({count} period less setup)  {verdict}")
                if arrival >= limit:
                    errors.append(f"{title} {clocks}: arrival {arrival:.3f} ns at {label} not below {limit:.3f} ns")
            elif form == "window":
                for path in group:
                    low, high = window(structure, timing, path, period(path["capture_clock"]))
                    early, late = arrivals([path], "min")[0], arrivals([path], "max")[0]
                    verdict = "met" if low < early and late < high else "VIOLATED"
                    lines.append(f"  {title:18s} {label:56s} arrival {early:6.3f} to {late:6.3f} ns within "
                                 f"{low:6.3f} to {high:6.3f} ns  {verdict}")
                    if verdict != "met":
                        errors.append(f"{label}/{path['port']}: arrival {early:.3f} to {late:.3f} ns not within "
                                      f"{low:.3f} to {high:.3f} ns, between the first capture edge after the "
                                      f"launch and the next")
    for row in row_bounds:
        if not matched[row["name"]]:
            errors.append(f"crossing '{row['name']}' has a bound but no {row['kind']} crossing from "
                          f"{row['domains']} was found")
    return counts, lines, errors


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("routed_json")
    parser.add_argument("report_json")
    parser.add_argument("sdf", help="routed SDF, for least arrivals, setup, hold and clock delays")
    parser.add_argument("--lpf", help="constraints, for the period of a clock that the report leaves out")
    parser.add_argument("--list", type=argparse.FileType("w"), help="write every crossing path with its kind")
    parser.add_argument("--kinds", default=KINDS_DOC, help="clock plan with the table of crossing kinds")
    args = parser.parse_args()

    try:
        kinds, row_bounds = read_kinds(args.kinds)
        netlist = Netlist(args.routed_json)
        timing = Timing(args.sdf, netlist)
        arrivals, periods, events = read_report(args.report_json)
        constraints = read_lpf_periods(args.lpf) if args.lpf else {}
        paths, errors, clock = find_crossings(netlist, arrivals, timing)
        errors += launch_disagreements(netlist, events, clock)
        if not paths:
            errors.append("no crossing found, which a design with several clocks cannot have")
        structure = Structure(netlist, paths, clock, lambda name: clock_period(periods, constraints, name))
        counts, lines, more = check_bounds(structure, paths, periods, constraints, kinds, row_bounds, timing,
                                           args.list)
    except (OSError, ValueError, KeyError, StopIteration, CheckError) as error:
        print(f"FAIL crossings: {error}")
        sys.exit(1)

    for line in lines:
        print(line)
    for error in errors + more:
        print(f"error: {error}")
    for kind, found, count in counts:
        print(f"  {kind:18s} {found:5d} crossings {count:6d} register paths")
    print(f"crossings: {len(paths)} register paths, {len(errors + more)} errors")
    sys.exit(1 if errors + more else 0)


if __name__ == "__main__":
    main()
