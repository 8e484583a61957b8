import heapq

# Ports 6 and 7 take their receive clocks on bottom-edge pins without a
# clock function, so RXC reaches its global buffer through fabric. Left to
# nextpnr, the buffer site came from a distance rule and router2 chose a
# different path on each seed (port 7 at 2.50 to 3.12 ns in run 34), which
# moved the port's receive window and its ingress calibration. The buffer is
# therefore bound to the site with the fastest path from the pad, and that
# path is bound with locked strength, which router2 keeps as it stands.
# Port 2's clock pin reaches its buffer through fabric as well: routed
# 0.554 to 0.675 ns on most seeds but 0.944 to 1.190 ns on run 63 seed 6,
# where its receive window lost hold by 0.113 ns. Its fastest path is the
# 0.675 ns route of the other seeds. Ports 3 and 5 were left to the
# router, which took port 3's clock over a route 0.048 ns faster than on
# every other seed on run 83 seed 1, where its receive window lost setup
# by 0.007 ns. Both are bound to their fastest paths too, and their input
# delays are set for those.
CLOCKS = ["rgmii_rxc[2]", "rgmii_rxc[3]", "rgmii_rxc[5]", "rgmii_rxc[6]", "rgmii_rxc[7]"]
SEARCH_LIMIT = 4.0      # ns, far beyond any path found


def pip_delay(context, pip):
    return context.getDelayNS(context.getPipDelay(pip).maxDelay())


def free_wire(context, wire):
    """A wire that no cell pin uses and no net holds yet."""
    if not context.checkWireAvail(wire):
        return False
    for _ in context.getWireBelPins(wire):
        return False
    return True


def fastest_path(context, source, sinks):
    """Dijkstra on pip delays from the pad wire to the first buffer input reached."""
    distance = {source: 0.0}
    uphill = {}
    heap = [(0.0, source)]
    while heap:
        delay, wire = heapq.heappop(heap)
        if delay > distance[wire]:
            continue
        if wire in sinks:
            bel = sinks[wire]
            path = []
            while wire != source:
                pip = uphill[wire]
                path.append(pip)
                wire = context.getPipSrcWire(pip)
            return delay, list(reversed(path)), bel
        if delay > SEARCH_LIMIT:
            break
        for pip in context.getPipsDownhill(wire):
            if not context.checkPipAvail(pip):
                continue
            end = context.getPipDstWire(pip)
            if end not in sinks and not free_wire(context, end):
                continue
            reach = delay + pip_delay(context, pip)
            if reach < distance.get(end, float("inf")):
                distance[end] = reach
                uphill[end] = pip
                heapq.heappush(heap, (reach, end))
    raise SystemExit(f"clock routes: no path from {source} to a free global buffer within {SEARCH_LIMIT} ns")


def apply(context):
    nets, cells = {}, {}
    for name, net in context.nets:
        nets[name] = net
    for name, cell in context.cells:
        cells[name] = cell
    for clock in CLOCKS:
        net = nets.get(f"{clock}$TRELLIS_IO_IN")
        pad = cells.get(f"{clock}$tr_io")
        if net is None or pad is None or "BEL" not in pad.attrs:
            raise SystemExit(f"clock routes: no pad or input net for {clock}")
        users = []
        for user in net.users:
            users.append(user)
        if len(users) != 1 or users[0].cell.type != "DCCA" or users[0].port != "CLKI":
            raise SystemExit(f"clock routes: {clock} drives {len(users)} pins, a global buffer alone expected")
        buffer = users[0].cell

        # The buffer's own site counts as free, since it is released below.
        sinks = {}
        for bel in context.getBels():
            if context.getBelType(bel) == "DCCA" and (context.checkBelAvail(bel) or bel == buffer.bel):
                sinks[context.getBelPinWire(bel, "CLKI")] = bel
        source = context.getBelPinWire(str(pad.attrs["BEL"]), "O")
        delay, path, bel = fastest_path(context, source, sinks)

        if buffer.bel != bel:
            context.unbindBel(buffer.bel)
            context.bindBel(bel, buffer, STRENGTH_LOCKED)
        context.bindWire(source, net, STRENGTH_LOCKED)
        for pip in path:
            context.bindPip(pip, net, STRENGTH_LOCKED)
        print(f"clock routes: {clock} to {bel}, {len(path)} pips, {delay:.3f} ns")


if "ctx" in globals():
    apply(ctx)
