import collections
import json
import math
import os
import re

DEVICE = "LFE5U-85F"
PACKAGE = "CABGA554"
LPF = "constraints/hn_top.lpf"
# A region takes no more of its LUT or FF places than this. The logic left
# to the placer fills the rest, so a region packed closer than the device
# as a whole (63 % of LUTs, 68 % of FFs) becomes a hot spot for the router.
FILL = 0.55
# The port regions take up to 57 % of their LUT places. With the rewrite's
# delay line in distributed RAM their LUT demand rose by about 2.5 % while
# each lost 640 flops, and at 55 % the top regions went a row deeper, which
# left the middle band 11 rows, too few for the merge groups side by side
# (commit 4079fce).
PORT_FILL = 0.57
PORTS = 8
LOGIC = ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD")

# Patterns are matched against the flattened instance path. A required
# pattern that matches no cell stops the run, so a renamed instance cannot
# leave its region empty.
PORT_UNITS = [("u_rx_mac", True), ("u_ingress_stamp", True), ("u_tx_mac", True),
              ("u_rx_stat_select", False), ("u_tx_stat_select", False),
              ("u_tod_ingress", False), ("u_tod_egress", False)]
# Of the frame buffers only the LUTs join the port, with the FFs that
# nextpnr clusters with them: their handshakes and pointer logic. The
# other FFs are the read and write pipelines at the EBR row, which lies in
# the region anyway, and they are left free like the port's own. Left to
# the placer, the read handshake of port 5's transmit buffer landed in port
# 6's region, 40 rows from its loads (run 29 seed 1).
PORT_BUFFERS = [("u_rx_buffer", True), ("u_tx_buffer", True)]
BUFFER_KINDS = ("TRELLIS_COMB", "TRELLIS_RAMW")
# Each port's read stage joins its region with its LUTs and distributed
# RAM, so that the placer cannot split its FIFO from its flush decision.
# Left free, port 1's FIFO sat at X65 to X74 by Y76 to Y80 and its flush
# decision at X43 Y52 (run 31 seed 6). A region of its own beside the EBR
# row would be a hole in the port's region (see Refinement in the pin plan).
READ_STAGE = [("u_rx_read", True)]
# The write side's synchronizers and commit register of each receive
# buffer stay free like every other FF: bound to the port regions they held
# the heap placer in its first legalisation for over 40 minutes on every
# seed (run 38).
# The packer's source merge has a register per group of three sources,
# which sits in the middle band by its sources' ports, so that three group
# words cross to the packer instead of eight streams (router2's overuse
# gathered at the packer's inputs in runs 68 and 69). The far ends of its
# sources' stream pipes join it, which took them out of the packer's block
# (runs 70 and 71; left free, runs 72 to 75 routed no seed). A group's LUTs
# are found from its registers back through the logic that drives them,
# because they are named after the shared net.
MERGE_GROUPS = {"merge west": (0, 1, 7), "merge middle": (2, 3), "merge east": (4, 5, 6)}
# The middle band is where the free core logic gathers, so a merge region
# leaves it more room than a port region leaves: at 55 % the heap placer
# could not legalise the bound cells on three of eight seeds of runs 70
# and 71 and on five of runs 72 and 73, and at 35 % every seed was placed
# (runs 74 and 75). With the far ends bound, 38 % is about the least at
# which the three regions fit side by side in the band. The band's height
# follows the top regions' depth, which a few dozen cells more in the
# largest port move by a row, so the merge regions then take the least of
# the fills below at which they fit (a row less left them one column short
# at 38 % on the netlist of release 2.0.2).
MERGE_FILLS = (0.38, 0.39, 0.40)
PIPE_FAR = re.compile(r"^port\[(\d)\]\.u_rx_pipe\.(entries|read_pointer|write_pointer|move|write_)")
GROUP_REGISTER = re.compile(r"^u_packer\.group_(word|tag)\[")
OUT_DATA = re.compile(r"^port\[(\d)\]\.u_rx_pipe\.out_data")
# Synthesis names some read-stage cells after another port's read stage
# (212 FFs, 80 carry cells and 120 LUTs in the netlist of commit 22af593,
# among them the parity counters of ports 1, 2, 3, 5 and 6), so their port
# is taken from the reset copy that clears them. Bound by name, port 5's
# parity counter sat in port 7's region, 55 columns from its event
# (clk_core, grade 7, run 101 seed 2).
READ_CELL = re.compile(r"^port\[(\d)\]\.u_rx_read\.")
READ_RESET = re.compile(r"^port\[(\d)\]\.u_rx_read\.(port_)?reset_copy\.held")
LINK_UNITS = [("u_link_tx", True)]
LINK_RX_UNITS = [("u_link_rx", True)]


# DEVICE AND PINS
def database_path():
    roots = [os.environ.get("TRELLIS_DB", ""), "/usr/local/share/trellis/database",
             "/usr/share/trellis/database"]
    for root in roots:
        path = os.path.join(root, "ECP5", DEVICE, "iodb.json")
        if root and os.path.exists(path):
            return path
    raise SystemExit("floorplan: no Trellis iodb.json found for " + DEVICE)


def pin_tiles():
    """Tile (column, row) of every located port bit of the LPF."""
    package = json.load(open(database_path()))["packages"][PACKAGE]
    tiles = {}
    for line in open(LPF):
        match = re.match(r'\s*LOCATE\s+COMP\s+"([^"]+)"\s+SITE\s+"(\w+)"', line)
        if match:
            site = package[match[2]]
            tiles[match[1]] = (site["col"], site["row"])
    return tiles


def port_pins(tiles):
    """RGMII data and control pins of each port. RXC is left out because it reaches a global network."""
    pins = collections.defaultdict(list)
    for name, tile in tiles.items():
        match = re.fullmatch(r"rgmii_(rxd|txd|rx_ctl|tx_ctl|txc)\[(\d+)\]", name)
        if match:
            index = int(match[2])
            pins[index // 4 if match[1] in ("rxd", "txd") else index].append(tile)
    return pins


# GEOMETRY
class Fabric:
    def __init__(self, context):
        self.slices = collections.Counter()       # TRELLIS_COMB bels per tile
        self.logic_bels = collections.defaultdict(list)
        self.ebr_rows = collections.defaultdict(list)
        for bel in context.getBels():
            kind = context.getBelType(bel)
            if kind == "DP16KD":
                location = context.getBelLocation(bel)
                self.ebr_rows[location.y].append((location.x, bel))
            if kind in LOGIC:
                location = context.getBelLocation(bel)
                self.logic_bels[(location.x, location.y)].append(bel)
            if kind == "TRELLIS_COMB":
                location = context.getBelLocation(bel)
                self.slices[(location.x, location.y)] += 1
        self.x0 = min(x for x, _ in self.slices)
        self.x1 = max(x for x, _ in self.slices)
        self.y0 = min(y for _, y in self.slices)
        self.y1 = max(y for _, y in self.slices)
        for sites in self.ebr_rows.values():
            sites.sort(key=lambda site: site[0])

    def capacity(self, box):
        x0, y0, x1, y1 = box
        return sum(self.slices[(x, y)] for x in range(x0, x1 + 1) for y in range(y0, y1 + 1))

    def least_width(self, places, y0, y1):
        rows = sum(1 for y in range(y0, y1 + 1) if self.slices[(self.x0, y)])
        return math.ceil(places / (8 * rows)) if rows else self.x1 + 1


def spread(items, low, high):
    """Place intervals (key, centre, width) side by side in [low, high], in order of centre and as near to it as they fit."""
    items = sorted(items, key=lambda item: item[1])
    if sum(width for _, _, width in items) > high - low + 1:
        raise SystemExit(f"floorplan: {[key for key, _, _ in items]} need more than {high - low + 1} places")
    starts = [min(max(round(centre - width / 2), low), high - width + 1) for _, centre, width in items]
    for i in range(1, len(items)):
        starts[i] = max(starts[i], starts[i - 1] + items[i - 1][2])
    starts[-1] = min(starts[-1], high - items[-1][2] + 1)
    for i in reversed(range(len(items) - 1)):
        starts[i] = min(starts[i], starts[i + 1] - items[i][2])
    return {key: (start, start + width - 1) for (key, _, width), start in zip(items, starts)}


# CELL GROUPS
def pattern(prefix, units, kinds=LOGIC):
    return [(re.compile(r"^" + prefix + re.escape(unit) + r"\."), unit, required, kinds) for unit, required in units]


def collect(context, groups):
    """Cells of each group by pattern, with their COMB, FF and EBR counts."""
    members = {name: {} for name in groups}
    hits = collections.Counter()
    for cell_name, cell in context.cells:
        if cell.type not in LOGIC:
            continue
        name = cell_name.lstrip("\\")
        for group, patterns in groups.items():
            found = next((unit for regex, unit, _, kinds in patterns
                          if cell.type in kinds and regex.match(name)), None)
            if found:
                members[group][cell_name] = cell.type
                hits[(group, found)] += 1
                break
    missing = [f"{group}: {unit}" for group, patterns in groups.items()
               for _, unit, required, _ in patterns if required and not hits[(group, unit)]]
    if missing:
        raise SystemExit("floorplan: no cells for " + ", ".join(missing))
    return members


def merge_members(context):
    """LUTs and distributed RAM of each merge group: far pipe ends by name, group logic by its fan-in."""
    members = {name: {} for name in MERGE_GROUPS}
    by_port = {p: name for name, ports in MERGE_GROUPS.items() for p in ports}
    for cell_name, cell in context.cells:
        name = cell_name.lstrip("\\")
        far = PIPE_FAR.match(name)
        if far and int(far[1]) in by_port and cell.type in ("TRELLIS_COMB", "TRELLIS_RAMW"):
            members[by_port[int(far[1])]][cell_name] = cell.type
        # Synthesis names every group register after the first group, so a
        # register's group is found from the pipes that feed its logic.
        if not (GROUP_REGISTER.match(name) and cell.type == "TRELLIS_FF"):
            continue
        logic, sources = {}, collections.Counter()
        frontier = [cell]
        for _ in range(3):
            drivers = []
            for sink in frontier:
                for port in ("DI", "M", "A", "B", "C", "D"):
                    if port not in sink.ports or sink.ports[port].net is None:
                        continue
                    driver = sink.ports[port].net.driver.cell
                    if driver is None:
                        continue
                    source = OUT_DATA.match(driver.name.lstrip("\\"))
                    if source and int(source[1]) in by_port:
                        sources[by_port[int(source[1])]] += 1
                    elif driver.type == "TRELLIS_COMB" and driver.name not in logic:
                        logic[driver.name] = driver.type
                        drivers.append(driver)
            frontier = drivers
        if sources:
            members[sources.most_common(1)[0][0]].update(logic)
    for name, cells in members.items():
        if not cells:
            raise SystemExit(f"floorplan: no cells for {name}")
    return members


def read_stage_owners(context, members):
    """Move read-stage cells to the port whose reset copy clears them, or whose such cells they drive or take.

    A LUT or carry cell moves only when none of the cleared cells that it
    connects to belongs to the port of its name. Returns the number of
    cells moved.
    """
    named = {}
    owner = {}
    cells = {}
    for cell_name, cell in context.cells:
        match = READ_CELL.match(cell_name.lstrip("\\"))
        if not match or cell.type not in LOGIC:
            continue
        named[cell_name] = int(match[1])
        cells[cell_name] = cell
        if cell.type != "TRELLIS_FF" or "LSR" not in cell.ports or cell.ports["LSR"].net is None:
            continue
        driver = cell.ports["LSR"].net.driver.cell
        reset = READ_RESET.match(driver.name.lstrip("\\")) if driver is not None else None
        if reset:
            owner[cell_name] = int(reset[1])
    for _ in range(3):
        found = {}
        for cell_name, port in named.items():
            cell = cells[cell_name]
            if cell_name in owner or cell.type == "TRELLIS_FF":
                continue
            votes = collections.Counter()
            for _, end in cell.ports:
                net = end.net
                if net is None:
                    continue
                ends = [net.driver.cell]
                for user in net.users:
                    ends.append(user.cell)
                for other in ends:
                    if other is not None and other.name in owner:
                        votes[owner[other.name]] += 1
            if votes:
                found[cell_name] = port if port in votes else votes.most_common(1)[0][0]
        if not found:
            break
        owner.update(found)
    group_of = {cell: group for group, group_cells in members.items() for cell in group_cells}
    moved = 0
    for cell_name, port in owner.items():
        group = f"port {port}"
        if port == named[cell_name] or group_of.get(cell_name) == group:
            continue
        if cell_name in group_of:
            del members[group_of[cell_name]][cell_name]
        members[group][cell_name] = cells[cell_name].type
        moved += 1
    return moved


def join_clusters(context, members):
    """Give every cell of a placement cluster the region that most of its cells have.

    nextpnr places a carry chain, a distributed RAM and an FF fed directly
    by a LUT as one cluster, and a cluster whose cells are bound to two
    regions that do not meet can never be placed. Returns the number of
    cells whose region changed.
    """
    parent = {}

    def root(name):
        parent.setdefault(name, name)
        while parent[name] != name:
            parent[name] = parent[parent[name]]
            name = parent[name]
        return name

    for _, net in context.nets:
        driver = net.driver
        if driver.cell is None or driver.cell.type not in LOGIC:
            continue
        dedicated = driver.port == "FCO" or driver.port.startswith(("WDO", "WADO"))
        for user in net.users:
            if user.cell is None or user.cell.type not in LOGIC:
                continue
            if dedicated or (driver.port == "F" and user.cell.type == "TRELLIS_FF" and user.port == "DI"):
                parent[root(driver.cell.name)] = root(user.cell.name)

    group_of = {cell: group for group, cells in members.items() for cell in cells}
    votes = collections.defaultdict(collections.Counter)
    for cell in parent:
        if cell in group_of:
            votes[root(cell)][group_of[cell]] += 1
    kinds = {}
    for name, cell in context.cells:
        kinds[name] = cell.type
    moved = 0
    for cell in parent:
        ballot = votes.get(root(cell))
        chosen = ballot.most_common(1)[0][0] if ballot else None
        if group_of.get(cell) != chosen:
            if cell in group_of:
                del members[group_of[cell]][cell]
            if chosen:
                members[chosen][cell] = kinds[cell]
            moved += 1
    return moved


def read_stage_pattern(p):
    return pattern(rf"port\[{p}\]\.", READ_STAGE, BUFFER_KINDS)


def demand(cells):
    kinds = collections.Counter(cells.values())
    return max(kinds["TRELLIS_COMB"], kinds["TRELLIS_FF"])


# PLAN
def plan(context):
    fabric = Fabric(context)
    tiles = pin_tiles()
    pins = port_pins(tiles)

    groups = {f"port {p}": pattern(rf"port\[{p}\]\.", PORT_UNITS)
              + pattern(rf"port\[{p}\]\.", PORT_BUFFERS, BUFFER_KINDS) + read_stage_pattern(p)
              for p in range(PORTS)}
    groups["link tx"] = pattern("", LINK_UNITS)
    groups["link rx"] = pattern("", LINK_RX_UNITS)
    members = collect(context, groups)
    members.update(merge_members(context))
    print(f"floorplan: {read_stage_owners(context, members)} read-stage cells go to the port of their reset")
    moved = join_clusters(context, members)
    print(f"floorplan: {moved} cells follow the region of their cluster")
    need = {name: demand(cells) for name, cells in members.items()}

    # Each port sits on the edge of its pins, centred on their columns.
    centre, edge = {}, {}
    for p in range(PORTS):
        columns = [x for x, _ in pins[p]]
        rows = {y for _, y in pins[p]}
        if len(rows) != 1:
            raise SystemExit(f"floorplan: pins of port {p} lie on more than one edge")
        centre[p] = sum(columns) / len(columns)
        edge[p] = "top" if rows.pop() < fabric.y0 else "bottom"

    # Port regions take the edge rows down to the depth at which every port
    # of the edge fits beside the others, and no region is more than twice
    # as wide as deep. The bottom edge has two ports only, which would
    # otherwise get strips of 60 columns. The top edge is planned first;
    # the link receive region then takes the left edge from below the top
    # regions to the bottom edge, and the bottom ports share what is east
    # of it.
    boxes = {}

    def edge_regions(side, low):
        ports = [p for p in range(PORTS) if edge[p] == side]
        for depth in range(1, fabric.y1 - fabric.y0 + 1):
            y0, y1 = (fabric.y0, fabric.y0 + depth - 1) if side == "top" else (fabric.y1 - depth + 1, fabric.y1)
            width = {p: fabric.least_width(need[f"port {p}"] / PORT_FILL, y0, y1) for p in ports}
            spans = None
            while sum(width.values()) <= fabric.x1 - low + 1:
                spans = spread([(p, centre[p], width[p]) for p in ports], low, fabric.x1)
                short = [p for p in ports
                         if need[f"port {p}"] > PORT_FILL * fabric.capacity((spans[p][0], y0, spans[p][1], y1))]
                if not short:
                    break
                spans = None
                for p in short:
                    width[p] += 1
            if spans and all(spans[p][1] - spans[p][0] + 1 <= 2 * depth for p in ports):
                break
        if not spans:
            raise SystemExit(f"floorplan: the ports of the {side} edge do not fit side by side at {PORT_FILL:.0%}")
        for p in ports:
            boxes[f"port {p}"] = (spans[p][0], y0, spans[p][1], y1)

    edge_regions("top", fabric.x0)

    # The link receive lanes and their word assembly take a strip of the
    # left edge, the side of their pins, from below the top regions to the
    # bottom edge. Left free, they settled in port 7's region, whose tiles
    # then held 78 % of their LUT places against port 6's 60 %, and router2
    # found three quarters of its overuse there (runs 26 and 28).
    link_rx_pins = [(x, y) for name, (x, y) in tiles.items() if name.startswith("link_rx")]
    if not link_rx_pins or any(x >= fabric.x0 for x, _ in link_rx_pins):
        raise SystemExit("floorplan: the link receive pins do not lie on the left edge")
    top = max(boxes[f"port {p}"][3] for p in range(PORTS) if edge[p] == "top") + 1
    for width in range(1, fabric.x1 - fabric.x0 + 1):
        box = (fabric.x0, top, fabric.x0 + width - 1, fabric.y1)
        if need["link rx"] <= FILL * fabric.capacity(box):
            break
    boxes["link rx"] = box

    edge_regions("bottom", box[2] + 1)

    # The link transmit logic takes a box twice as high as wide on the
    # edge of its pins, centred on their rows and kept between the two
    # edges' port regions.
    link = [(x, y) for name, (x, y) in tiles.items() if name.startswith("link_tx")]
    if len({x for x, _ in link}) != 1 or link[0][0] <= fabric.x1:
        raise SystemExit("floorplan: the link transmit pins do not lie on the right edge")
    top = max(boxes[f"port {p}"][3] for p in range(PORTS) if edge[p] == "top") + 1
    bottom = min(boxes[f"port {p}"][1] for p in range(PORTS) if edge[p] == "bottom") - 1
    middle = sum(y for _, y in link) / len(link)
    for width in range(1, fabric.x1 - fabric.x0 + 1):
        height = min(2 * width, bottom - top + 1)
        y0 = min(max(round(middle - height / 2), top), bottom - height + 1)
        box = (fabric.x1 - width + 1, y0, fabric.x1, y0 + height - 1)
        if need["link tx"] <= FILL * fabric.capacity(box):
            break
    boxes["link tx"] = box

    # The merge groups share the middle band between the link regions, each
    # centred on its sources' ports.
    low, high = boxes["link rx"][2] + 1, boxes["link tx"][0] - 1
    rows = (top, bottom)
    for merge_fill in MERGE_FILLS:
        widths = {name: fabric.least_width(need[name] / merge_fill, *rows) for name in MERGE_GROUPS}
        spans = None
        while sum(widths.values()) <= high - low + 1:
            spans = spread([(name, sum(centre[p] for p in ports) / len(ports), widths[name])
                            for name, ports in MERGE_GROUPS.items()], low, high)
            short = [name for name in MERGE_GROUPS
                     if need[name] > merge_fill * fabric.capacity((spans[name][0], top, spans[name][1], bottom))]
            if not short:
                break
            spans = None
            for name in short:
                widths[name] += 1
        if spans:
            break
    if not spans:
        raise SystemExit(f"floorplan: the merge groups do not fit side by side in X{low}..{high} "
                         f"Y{top}..{bottom} at {MERGE_FILLS[-1]:.0%}")
    print(f"floorplan: merge groups at {merge_fill:.0%} in X{low}..{high} Y{top}..{bottom}")
    for name in MERGE_GROUPS:
        boxes[name] = (spans[name][0], top, spans[name][1], bottom)

    return fabric, boxes, members, need, merge_fill, memory_plan(context, fabric, centre, edge)


# BLOCK RAM
def memory_plan(context, fabric, centre, edge):
    """EBR sites for each frame buffer and link FIFO, side by side in one row.

    Left to the placer, the eight EBRs of one buffer were spread over up to
    80 columns and three rows (run 17), so its write and read words crossed
    the die. The port sides of the top ports' buffers have two register
    stages and the core sides one, so a top port's receive buffer takes the
    row nearest its pins, with its read stage and stream pipe carrying the
    words to the packer, and its transmit buffer the row at the region's
    inner edge, nearer the locator. With the rows the other way round the
    locator's single write stage reached row 22 and clk_core fell to 61 to
    64 MHz in the placer's estimates (run 18). The bottom ports' buffers
    share the row nearest their pins. The link FIFOs and the packer's queue
    take the ends of the row in between, beside the link pins they serve.
    """
    memories = collections.defaultdict(list)
    for cell_name, cell in context.cells:
        if cell.type != "DP16KD":
            continue
        name = cell_name.lstrip("\\")
        match = re.match(r"port\[(\d+)\]\.(u_rx_buffer|u_tx_buffer)\.", name)
        if match:
            memories[(int(match[1]), match[2])].append(cell_name)
        elif re.match(r"u_down_fifo\.", name):
            memories["down fifo"].append(cell_name)
        elif re.match(r"(u_up_fifo|u_packer)\.", name):
            memories["up fifo"].append(cell_name)
        else:
            raise SystemExit(f"floorplan: no row for block RAM {name}")

    rows = sorted(fabric.ebr_rows)
    if len(rows) < 4:
        raise SystemExit(f"floorplan: {len(rows)} EBR rows, four expected")
    top_rows, middle_row, bottom_row = rows[:2], rows[-2], rows[-1]
    wanted = collections.defaultdict(list)      # row -> (key, centre column)
    for key in memories:
        if isinstance(key, tuple):
            port, unit = key
            if edge[port] == "top":
                row = top_rows[0] if unit == "u_rx_buffer" else top_rows[1]
            else:
                row = bottom_row
            wanted[row].append((key, centre[port] + (0.5 if unit == "u_rx_buffer" else -0.5)))
        else:
            wanted[middle_row].append((key, fabric.x0 if key == "down fifo" else fabric.x1))

    plan = {}
    for row, items in wanted.items():
        sites = fabric.ebr_rows[row]
        columns = [x for x, _ in sites]
        index = [(key, min(range(len(columns)), key=lambda i: abs(columns[i] - column)), len(memories[key]))
                 for key, column in items]
        for key, (first, last) in spread(index, 0, len(sites) - 1).items():
            bels = [bel for _, bel in sites[first:last + 1]]
            name = f"port {key[0]} {key[1][2:]}" if isinstance(key, tuple) else key
            plan[name] = {"bels": bels, "cells": memories[key],
                          "box": (sites[first][0], row, sites[last][0], row)}
    return plan


# APPLY
def apply(context):
    fabric, boxes, members, need, merge_fill, memories = plan(context)
    report = []
    for name, memory in memories.items():
        region = name.replace(" ", "_")
        context.createRectangularRegion(region, *memory["box"][:2], *memory["box"][:2])
        for bel in memory["bels"]:
            context.addBelToRegion(region, bel)
        for cell in memory["cells"]:
            context.constrainCellToRegion(cell, region)
        x0, y0, x1, _ = memory["box"]
        print(f"floorplan: {name:16s} X{x0}..{x1} Y{y0}  {len(memory['cells'])} EBRs on {len(memory['bels'])} sites")
        report.append({"name": name, "box": memory["box"], "demand": len(memory["cells"]),
                       "capacity": len(memory["bels"]), "cells": memory["cells"]})
    for name, box in boxes.items():
        region = name.replace(" ", "_")
        context.createRectangularRegion(region, box[0], box[1], box[0], box[1])
        for x in range(box[0], box[2] + 1):
            for y in range(box[1], box[3] + 1):
                for bel in fabric.logic_bels[(x, y)]:
                    context.addBelToRegion(region, bel)
        # FFs are left free. One fed straight from a LUT is placed with it as
        # a cluster anyway, and the others can then leave a region whose
        # tiles run out of clock, reset and enable combinations, where the
        # heap placer would otherwise give up on them.
        bound = [cell for cell, kind in members[name].items() if kind != "TRELLIS_FF"]
        for cell in bound:
            context.constrainCellToRegion(cell, region)
        capacity = fabric.capacity(box)
        fill = need[name] / capacity
        free = len(set(members[name]) - set(bound))
        print(f"floorplan: {name:8s} X{box[0]}..{box[2]} Y{box[1]}..{box[3]}  {len(bound):6d} cells bound, "
              f"{free:5d} FFs free  {need[name]:6d} of {capacity:6d} LUT or FF "
              f"places ({fill:.0%})")
        if not bound:
            raise SystemExit(f"floorplan: region {name} got no cells")
        limit = merge_fill if name in MERGE_GROUPS else PORT_FILL if name.startswith("port") else FILL
        if fill > limit + 0.005:
            raise SystemExit(f"floorplan: region {name} is {fill:.0%} full")
        report.append({"name": name, "box": box, "demand": need[name], "capacity": capacity, "cells": bound})
    output = os.environ.get("FLOORPLAN_REGIONS")
    if output:
        json.dump(report, open(output, "w"))


if "ctx" in globals():
    apply(ctx)
