# RGMII receive clock route lock

import heapq
import os

from nextpnrpy_ecp5 import STRENGTH_LOCKED

PORT = "rgmii_rxc"
RECORD = os.environ["HCNN_RXC_ROUTE"]
LIMIT_PS = 3000


def log(text, record=None):
    print(f"rxc_route: {text}", flush=True)
    if record is not None:
        record.write(f"rxc_route: {text}\n")


def clock_net():
    pad_name = f"{PORT}$tr_io"
    if pad_name not in ctx.cells:
        raise RuntimeError(f"no pad cell {pad_name}")
    net = ctx.cells[pad_name].ports["O"].net
    if net is None:
        raise RuntimeError(f"pad {pad_name} drives no net")
    users = []
    for user in net.users:
        users.append(user)
    if len(users) != 1 or users[0].cell.type != "DCCA" or users[0].port != "CLKI":
        raise RuntimeError(f"{net.name} must feed one global buffer and nothing else")
    return ctx.cells[pad_name], net, users[0].cell


def delay(pips):
    slow = fast = 0
    for pip in pips:
        quad = ctx.getPipDelay(pip)
        slow += quad.maxDelay()
        fast += quad.minDelay()
    return f"{ctx.getDelayNS(fast):.3f} to {ctx.getDelayNS(slow):.3f} ns"


def search(source, targets):
    """Fastest free route from source to any target wire, by slow then fast delay, then pip count."""
    best = {source: (0, 0, 0)}
    back = {}
    heap = [(0, 0, 0, str(source), source)]
    found = []
    while heap:
        slow, fast, hops, name, wire = heapq.heappop(heap)
        if best[wire] != (slow, fast, hops):
            continue
        if found and (slow, fast, hops) > found[0][0]:
            break
        if slow > LIMIT_PS:
            break
        if wire in targets:
            found.append(((slow, fast, hops), wire))
            continue
        for pip in ctx.getPipsDownhill(wire):
            target = ctx.getPipDstWire(pip)
            if not ctx.checkPipAvail(pip) or not ctx.checkWireAvail(target):
                continue
            quad = ctx.getPipDelay(pip)
            cost = (slow + quad.maxDelay(), fast + quad.minDelay(), hops + 1)
            if target not in best or cost < best[target]:
                best[target] = cost
                back[target] = pip
                heapq.heappush(heap, (*cost, str(target), target))
    if not found:
        raise RuntimeError(f"no free route from {source} to a global buffer within {LIMIT_PS} ps")

    # take the first buffer by name among equally fast ones
    wire = min(found, key=lambda entry: targets[entry[1]])[1]
    pips = []
    while wire != source:
        pips.append(back[wire])
        wire = ctx.getPipSrcWire(back[wire])
    return list(reversed(pips))


def lock(pad, net, buffer):
    source = ctx.getBelPinWire(pad.bel, "O")
    targets = {}
    for bel in ctx.getBels():
        if ctx.getBelType(bel) == "DCCA" and (str(bel) == str(buffer.bel) or ctx.checkBelAvail(bel)):
            targets[ctx.getBelPinWire(bel, "CLKI")] = str(bel)
    pips = search(source, targets)
    chosen = ctx.getPipDstWire(pips[-1])
    bel = targets[chosen]

    with open(RECORD, "w") as record:
        log(f"{net.name} from {source} to {bel}/CLKI", record)

        # move the buffer when a free one is faster to reach
        if bel != str(buffer.bel):
            old = buffer.bel
            ctx.unbindBel(old)
            ctx.bindBel(bel, buffer, STRENGTH_LOCKED)
            if not ctx.isBelLocationValid(bel, False):
                raise RuntimeError(f"{buffer.name} is not valid on {bel}")
            log(f"moved {buffer.name} from {old} to {bel}", record)

        # bind the source wire and every pip
        ctx.bindWire(source, net, STRENGTH_LOCKED)
        for pip in pips:
            ctx.bindPip(pip, net, STRENGTH_LOCKED)
            record.write(f"pip {pip}\n")
        log(f"locked {len(pips)} pips, {delay(pips)}", record)


def check(net, buffer):
    with open(RECORD) as record:
        locked = [line.split()[1] for line in record if line.startswith("pip ")]

    # walk back from the buffer over the pips bound to the net
    wire = ctx.getBelPinWire(buffer.bel, "CLKI")
    routed = []
    while True:
        uphill = None
        for pip in ctx.getPipsUphill(wire):
            bound = ctx.getBoundPipNet(pip)
            if bound is not None and bound.name == net.name:
                uphill = pip
        if uphill is None:
            break
        routed.append(uphill)
        wire = ctx.getPipSrcWire(uphill)
    routed.reverse()
    wires = 0
    for _ in net.wires:
        wires += 1

    with open(RECORD, "a") as record:
        problems = []
        if not locked:
            problems.append("the record lists no locked pip")
        if [str(pip) for pip in routed] != locked:
            problems.append(f"routed over {len(routed)} pips, not the {len(locked)} locked ones")
            for pip in routed:
                record.write(f"routed {pip}\n")
        if wires != len(routed) + 1:
            problems.append(f"the net holds {wires} wires, its route from the pad {len(routed) + 1}")
        if problems:
            log(f"FAIL: {'; '.join(problems)}", record)
        else:
            log(f"PASS: {net.name} routed over the {len(routed)} locked pips to {buffer.bel}, {delay(routed)}",
                record)


# Bind the route before routing and check it after. nextpnr's ECP5 graph has
# no wire from a top-edge PCLK pad into a global buffer except through a
# DLLDELD, so the router takes rgmii_rxc over general wiring and may pick a
# slower route in any run.
pad, net, buffer = clock_net()
if ctx.getBoundWireNet(ctx.getBelPinWire(buffer.bel, "CLKI")) is None:
    lock(pad, net, buffer)
else:
    check(net, buffer)
