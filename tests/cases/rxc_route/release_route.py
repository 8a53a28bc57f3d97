# Release route of rgmii_rxc in S seed 4

from nextpnrpy_ecp5 import STRENGTH_LOCKED

ROUTE = [
    "X69/Y0/0_0_JPADDIA_PIO->0_0_JDIA",
    "X69/Y0/0_0_JDIA->0_1_JQ0",
    "X69/Y1/0_0_JQ0->-3_0_H06W0003",
    "X63/Y1/3_0_H06W0003->-1_0_H02W0001",
    "X61/Y1/1_0_H02W0001->0_0_JD7",
    "X67/Y0/-6_1_JD7->-67_0_G_JTLQPCLKCIB0",
    "X67/Y0/-67_0_G_JTLQPCLKCIB0->-67_0_G_TDCC1CLKI",
    "X67/Y0/-67_0_G_TDCC1CLKI->-67_0_G_CLKI_TDCC1",
]

# swap the locked route for the release's slower one
net = ctx.cells["rgmii_rxc$tr_io"].ports["O"].net
ctx.ripupNet(net.name)
ctx.bindWire(ctx.getPipSrcWire(ROUTE[0]), net, STRENGTH_LOCKED)
for pip in ROUTE:
    ctx.bindPip(pip, net, STRENGTH_LOCKED)
print("release_route: rgmii_rxc bound to the release route of S seed 4", flush=True)
