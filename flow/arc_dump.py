# Per-arc delay dump for flow/estimate_paths.py
#
# Run inside nextpnr on a placed netlist:
#   HCNN_ARCS=arcs.json nextpnr-ecp5 --85k --package CABGA381 --speed 8 \
#       --json placed.json --no-pack --no-place --no-route --run flow/arc_dump.py
# An unrouted arc gets nextpnr's own estimate of its delay.

import json
import os

nets = []
for name, net in ctx.nets:
    if net.driver.cell is None:
        continue
    users = []
    for user in net.users:
        delay = ctx.getDelayNS(ctx.getNetinfoRouteDelay(net, user))
        users.append([user.cell.name, user.port, round(delay, 3)])
    nets.append([name, net.driver.cell.name, net.driver.port, users])

cells = {name: [cell.type, cell.bel] for name, cell in ctx.cells}

with open(os.environ["HCNN_ARCS"], "w") as handle:
    json.dump({"nets": nets, "cells": cells}, handle)
print(f"arc_dump: {len(nets)} nets written to {os.environ['HCNN_ARCS']}")
