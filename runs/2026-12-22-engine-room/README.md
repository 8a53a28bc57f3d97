# Engine room on the full device

No full-device run with the shell locked in its boxes had routed since
commit d13d6b8. These runs looked for the cause in the room that the boxes
leave the engines. All runs used nextpnr-ecp5 0.11.1, router1 and
`--timing-allow-fail` so that the reports could be read, one core each, and
the netlists of commit 4f57453 (RTL of commit 9b6fc47).

## Room left by the boxes

The wider boxes of commit b029ddd held 46,296 of the device's 83,640 LUT
sites, which left 37,344 outside them for S's 40,646 engine LUTs (109 %) and
F's 35,300 (95 %). The region check passed because it counts the sites that
the shell leaves free inside its boxes as the engines' too. The engines
therefore filled the middle and spilled into the boxes.

The boxes were drawn again near the fill of the whole device (S uses 82 % of
its logic cells). `make shell-place` on the shell netlist of commit 4f57453
with each table:

| Table | Camera boxes | Hub, network (FF) | Control | Cells outside |
|---|---|---|---|---|
| n3 | 79 to 83 % | 78 %, 76 % | 76 %, rank map | hub 44, network 41 |
| n5 | 79 to 81 % | 69 %, 70 % | 76 %, rank map | none |
| n6 (committed) | 79 to 81 % | 71 %, 70 % | 66 %, bisection | none |

In n3 the hub's and the network's lone flip-flops (configuration copy bits
and the output reader's taken time) found no slice whose clock, reset and
enable fitted, so both boxes went back to about 70 %. n6 takes three columns
from the hub for the control unit, and the bisection then seats every
register bit of the control unit, which the rank map had to do before.

## The shell alone in the new boxes

Each trial packed and routed the shell netlist alone (seed 1):

| Trial | Control | Cells outside | Router time | clk_mem | clk_eng | clk_eth |
|---|---|---|---|---|---|---|
| n5, committed packer | rank map | 0 | stopped at 2,357 s, 19,921 arcs left | | | |
| n5, control bisected | bisection | 10 (control) | 1,491 s | 98.99 | 112.26 | 145.05 |
| n6, control bisected | bisection | 0 | 752 s | 101.58 | 112.69 | 146.43 |

n6 meets every clock with no hold violation, `clk_cap` at 301.20 MHz and
`clk_ctl` at 90.93 MHz, so the control unit no longer keeps the rank map
(`HCNN_PACK_RANK_UNITS` is empty by default). Its worst `clk_mem` path runs
from engine crossing 2's done flag through the scheduler's `engine_idle`
logic to a result register:

    Source engine_cross[2].interface_cross.sent_done_TRELLIS_FF_DI_Q_TRELLIS_FF_Q.Q
    Sink   scheduler.engine_idle_LUT4_D_Z_LUT4_Z_D_LUT4_Z_D_LUT4_Z_B_LUT4_B_D_LUT4_Z.D
    ...
    Sink   scheduler.res_camera_LUT4_B_Z_LUT4_A_Z_LUT4_D_Z_LUT4_Z_D_LUT4_Z_D_LUT4_D_Z_LUT4_Z.D

## Round n1: the full device in boxes n5

`flow/pnr.sh` on S and F, seeds 1 and 2 (static placer) and F seed 3 (heap
placer), with the n5 placement locked. The placer estimated 62.29 MHz on
`clk_mem` in every run. Routing was no faster than in the earlier rounds:

| Run | Router time | Arcs left |
|---|---|---|
| S seed 1 | 1,757 s | 250,886 |
| S seed 2 | 1,823 s | 246,450 |
| F seed 1 | 1,878 s | 218,938 |
| F seed 2 | 1,800 s | 218,166 |
| F seed 3 (heap) | 1,570 s | 228,921 |

All five were stopped. A placement of S seed 1 alone (`--no-route`) showed
why. The middle of the die and the boxes were both filled to 82 to 84 % of
their LUTs, but thousands of engine cells sat in the slices that the shell
leaves free inside its boxes, far from the rest of their copy:

| Copy | Cells | In shell boxes | Mean distance of those from the copy's centre |
|---|---|---|---|
| 0 | 17,702 | 2,702 (hub 1,254, camera0 729, control 614, camera1 105) | 37 tiles |
| 1 | 17,696 | 675 | 36 tiles |
| 2 | 17,693 | 2,295 (camera2 1,189, network 499, hub 393, camera3 214) | 39 tiles |
| 3 | 17,687 | 577 | 39 tiles |

Router2's first iteration on that placement (`--router2-heatmap`) found
109,168 wires overused, spread over the whole die, a little more in the
camera boxes than in the middle.

## Round k1: engines kept out of the boxes

`flow/regions.py` now takes `HCNN_ENGINE_KEEP_OUT=1`, which constrains every
engine cell but the hard blocks to the sites outside the shell's boxes, and
`flow/floorplan.py` sets it for F. With the n6 placement locked, the placer
estimated 74.54 MHz on `clk_mem` and 125.27 MHz on `clk_eth` (62.29 and
116.05 MHz in round n1), and F's engine logic stayed outside the boxes.

- F, seeds 1 and 2 (static placer): placed, and routed faster than in round
  n1 at first, but then slowed down as much (table below).
- S, seeds 1 and 2 (static placer): the annealing refinement stopped at its
  tenth iteration for 25 minutes, and both runs were stopped.
- S, seed 1 (heap placer): failed, "Unable to find legal placement for cell
  'variant.engine.g_copy[0].copy.depthwise.activation[3]_TRELLIS_FF_Q_7'",
  because S's engines need 92 % of the LUT sites outside the boxes. The site
  check shows the same when S is given the rule:

      regions: engines  cells  73816  DSP  96/135  EBR 168/187  LUT  40632/ 44272  FF  32508/ 44272
      regions: FAIL: engines needs 40632 LUTs, over 85% of 44272

  so S keeps its engines free to use the boxes' spare sites.

| Run | Router time | Arcs left |
|---|---|---|
| F seed 1, n1 | 1,878 s | 218,938 |
| F seed 1, k1 | 1,303 s | 197,185 |
| F seed 1, k1 | 3,502 s | 170,302 |
| F seed 2, k1 | 1,323 s | 182,550 |
| F seed 2, k1 | 3,579 s | 158,805 |
| F seed 2, k1, stopped | 7,567 s | 134,833 |

In round k2 the engines' multipliers and block RAMs were left unbound as
well, and the static placer stopped in "Strict legalising 483 cells" for 20
minutes (S and F seed 1, both stopped): F's engines need 150 block RAMs and
only 148 sites lie outside the boxes. Round k3 therefore kept only the logic
out and left the hard blocks free. It routed no faster than k1 (F seed 1
227,697 and seed 2 215,148 arcs left after about 600 s, against k1's
214,298), so the binding is not the cause, and the runs were stopped. An
unconstrained S placement without a lock stopped in its strict legalisation
the same way and was stopped after 30 minutes.

## Where the router is stuck

Router2's congestion maps of k1's F seed 1 placement (`--router2-heatmap`,
four iterations, 106,571 wires overused in the first and 40,311 in the
fourth) place the overuse in the engine area, most of it below the hub and
the network boxes, and list the nets that carry it. The worst are nets that
reach across a whole copy:

| Net (copy 0 or 1) | Sinks | Overused wires, iteration 4 |
|---|---|---|
| `$PACKER_GND_NET` | 5,460 | 641 |
| `copy.reader.load_depthwise_..._Q` | 512 | 223 |
| `copy.depthwise.next_shifting` | 1,666 | 212 |
| `copy.depthwise.g_column[0].line_buffer.0.1_DOA0[0]` | 256 | 164 |
| `copy.depthwise.out_row_last_..._Z[2]` | 1,152 | 158 |
| `copy.rst_n_LUT4_D_Z` | 2,335 | 147 |
| `copy.pointwise.result_fifo.read_pointer[1]` | 641 | 113 |

The ground net's sinks are mostly the A and C inputs of carry cells (4,046)
and of distributed RAM write ports (872), all routed from one driver.

## The shell alone on the current RTL

`make shell-place` and a routed shell-alone run on commit 65fb9f7 (with the
registered start decision of commit 2a14e9f) put every cell inside its box
and met every clock but `clk_mem`, at 97.11 MHz (router time 750 s). The
worst path now runs from engine crossing 2's done report through the
scheduler's tag compare, result queue count and indexed write into a result
register, about ten LUT levels, 8.10 of its 10.30 ns routing.

`flow/crossings.py` on that routed shell (variant S's list) found four
crossings that the list lacked, each `engine_idle_eng` bit (`clk_eng`) into
`engine_status_sync` (`clk_ctl`):

    crossings: FAIL: unlisted: engine_idle_eng_TRELLIS_FF_Q.Q (clk_eng) -> engine_status_sync.stage_TRELLIS_FF_Q_47.M (clk_ctl), 1.112 ns

The register was added when the synchronizer's input was taken from a flop,
and the list's row `status.engine` did not name it. With the row extended to
`engine_idle_eng*` and `engine_present_eng*` the check passes, worst
synchronous `clk_mem` to `clk_cap` path 4.231 ns against 4.700 ns and hold
slack 0.109 ns. The stand-in replaces the engines in this netlist, so the
engines' own crossings were not checked.

## The shell alone after the done path change

On commit 3ce46a2 (the scheduler's registered done decision merged) the
hub grew by 426 LUTs and `make shell-place` left 12 of its flip-flops
outside the box. With the hub's box one row taller, to row 21 (commit
e5501e0), every shell cell is inside, and the shell alone routed in 744 s
with every clock met and no hold violation:

    timing_report: clk_mem        103.81 MHz against  100.00 MHz  met
    timing_report: clk_eng        111.84 MHz against   90.00 MHz  met
    timing_report: clk_eth        146.84 MHz against  125.00 MHz  met
    timing_report: clk_cap        304.69 MHz against  200.00 MHz  met
    timing_report: clk_ctl         93.56 MHz against   50.00 MHz  met

The worst `clk_mem` path is now in engine crossing 0's read FIFO (its
write-side pointer arithmetic), no longer in the scheduler. The crossing
check passes on this routed shell, the new row `engine_if.report_decode`
included (4.632 ns against 20 ns), worst synchronizer slack 4.390 ns and
`clk_mem` to `clk_cap` hold slack 0.112 ns. `doc/shell_placement.png` is
this placement.

## Round r5: engine fanout copies

A branch gave the engine copy's widest enables registered copies per
depthwise channel and pointwise lane (kept from merging), so that no enable
drives more than 195 flip-flops where the shift enable drove 1,666; the
copy's reset (2,502 sinks) was left, because a registered reset tree failed
the engine testbench's start in the first cycle after the reset. Out of
context the F copy fell to 125.60, 112.64 and 117.38 MHz on seeds 1 to 3
(129.20, 125.85 and 125.61 before) and S to 136.24 and 138.43 MHz. F seed 1
was placed and routed with and without the branch, with the shell of commit
65fb9f7 locked and F's engines kept out of the boxes:

| Run | Placer estimate clk_eng | Arcs left near 1,290 s | Arcs left near 4,370 s |
|---|---|---|---|
| r5, engines of main | 58.31 MHz | 196,871 | 158,935 |
| r5b, fanout copies | 51.71 MHz | 209,767 | 165,446 |

The copies did not speed the router and cost the copy its timing, so the
branch was not merged. Both runs were stopped.

## Not done

No placement picture of a routed full device exists yet. The spill of F's
engines into the boxes in round n1 was not counted. The constant nets were
left as they are.
