# Full device without the shell lock

To tell whether the boxes and the locked shell or the design itself hold the
router back, the netlists of the release run of commit e5a5833 (the same as
those of commit 83518f6) were placed and routed with nothing locked and no
region: plain `nextpnr-ecp5 --placer static --seed 1 --router router1` with
the LPF, one thread, `--timing-allow-fail`. The machine was less loaded than
during the release.

## F

F routed in 2,774 s of router time, 267,953 arcs, where the release runs of
the same netlist with the shell locked had 36,255 to 46,741 arcs left after
10,800 s:

    Info: Routing complete.
    Info: Router1 time 2773.58s

| Clock (MHz) | Required | Unlocked, routed |
|---|---|---|
| `clk_eng` | 90 | 93.39 |
| `clk_mem` | 100 | 71.29, missed |
| `clk_eth` | 125 | 146.13 |
| `clk_cap` | 200 | 325.10 |
| `clk_ctl` | 50 | 88.68 |
| `rgmii_rxc` | 125 | 254.91 |
| camera clocks | 74.25 | 116.62 to 195.50 |

The placer estimated `clk_eng` at 66.13 MHz, so the routed figure came out
41 % above the estimate. The `clk_mem` miss is the shell spread over the die
without its boxes: the worst path runs from `camera[0].camera_up` through
the near slice's command ready to the clock enable of a camera frame buffer
register, 1.29 ns of logic and 12.73 ns of routing. The shell alone in its
boxes meets `clk_mem` at 101.51 to 103.81 MHz (`runs/2026-12-23-release`,
`runs/2026-12-22-engine-room`). The placer's last legalisation lengthened
the wire by 65.6 % (556,606 to 921,574) without the regions.

## S and router2

S without the lock was still in the placer's final legalisation of 71,775
cells after 65 minutes and was stopped. Router2 on the unlocked F placement
(three threads) reached 15,109 overused wires at iteration 11 and then rose
again, as on the locked placement, and was stopped at iteration 13.

## What it shows

With the shell locked in its boxes the router needs several times more time
per arc on the same engines (about 17 ms an iteration in the release's last
hour against 4 to 6 ms here, of which the lighter machine explains a part),
so the shell's boxes, packed to 70 to 80 %, and the routes that the engines
must take through and around them are what hold routing back, more than the
engines' own fill. The engine copies of this netlist reach 93.39 MHz once
routed. Neither was a run of the committed flow: no hold, crossing, box or
interface check ran, no netlist or bitstream was written, and there is no
picture because the run wrote no placement file. The netlist is the one
before the registered abort and the trained read capture.
