# Full-device timing, runs 2 to 10

These runs followed the first full-device runs. Each was placed and routed
by `flow/pnr.sh` with the static placer, the region site check only (the
boxes are not applied as constraints, see the first runs' record), and
without `--timing-allow-fail`, so nextpnr stops on failed timing and
`flow/timing_report.py` reads the log's timing summary.

| Run | Sources | What changed before it |
|---|---|---|
| 2 | commit 67cadf5 | engine copies closed at 120 MHz out of context; reset synchronizers marked keep on the variable; slot locks registered |
| 3 | commit fd6d198 | keep moved onto the processes, where it holds; port-open level registered per device; network unit at 167 MHz out of context |
| 4 | commit c6bfbd1 | the arbiter grants from the previous cycle's requests; the engine crossing's write ready is a register |
| 10 | commit 310f967 | the camera merger routes answers by its owner alone; each camera's answers registered beside it |
| 9 | commit f82e8fd | the window's offer a register; the slice's command ready without the span arithmetic; each requester's open level its own register, ports 0, 2 and 3 always open at the controller |
| 8 | commit 517fb16 | a slice beside each camera on both its ports; camera boxes widened |
| 7 | sources of commit b8ca28b, synthesis and binding as committed in 7b34d3e and 7ac4fdf | each captured word written a cycle after pairing; each unit kept as its own hierarchy in synthesis; multipliers and block RAMs bound near the middle of their box |
| 6 | commit 90b5d69 | the camera merger chooses from registered requests; each camera port's configuration and time copied beside it; the I/O block's synchronizer active high |
| 5 | commit 733c64f | a register slice on every controller port; every engine-side output of the engine crossing registered; reset requests copied per HyperRAM unit, and the I/O cells reset from a register of their own |

## Results

| Clock (required) | Run 1 S | Run 2 S | Run 3 S seed 1 | Run 3 S seed 2 | Run 4 S seed 1 |
|---|---|---|---|---|---|
| clk_mem (100 MHz) | 55.5 | 61.2 | 50.4 | 50.7 | 44.8 |
| clk_cap (200 MHz) | 127.2 | 134.3 | 167.6 | 169.2 | 187.5 |
| clk_eng (90 MHz) | 67.7 | 67.5 | 80.3 | 84.0 | 81.8 |
| clk_eth (125 MHz) | 112.3 | 128.7 | 149.7 | 153.3 | 148.8 |
| clk_ctl (50 MHz) | 87.7 | – | 91.1 | 90.1 | 94.4 |
| hold violations | 0 | 0 | 0 | 0 | 0 |

| Clock (required) | Run 1 F | Run 3 F seed 1 | Run 3 F seed 2 | Run 4 F seed 1 |
|---|---|---|---|---|
| clk_mem (100 MHz) | 64.6 | 48.1 | 45.2 | 60.4 |
| clk_cap (200 MHz) | 135.6 | 192.1 | 205.9 | 120.6 |
| clk_eng (90 MHz) | 69.9 | 70.1 | 72.0 | 74.2 |
| clk_eth (125 MHz) | 118.6 | 145.0 | 146.9 | 148.4 |
| clk_ctl (50 MHz) | 87.1 | 91.1 | 89.5 | 89.5 |
| hold violations | 0 | 0 | 0 | 0 |

Figures in MHz. Run 3 used 62,281 LUTs, 48,959 flip-flops, 185 EBR, 117 DSP
and 148 I/O in S, and 53,177 LUTs, 45,870 flip-flops, 159 EBR, 133 DSP and
148 I/O in F. The camera clocks and `rgmii_rxc` met in every run. F run 3
stopped `flow/pnr.sh` after nextpnr had finished, because the script was
edited while it ran; its report was judged afterwards with
`flow/timing_report.py` by hand.

The check of the asynchronous crossings fails F run 3 on `clk_ctl` to
`clk_cap` (5.03 and 5.73 ns against 5 ns). That worst path is a reset request
reaching the asynchronous reset of a synchronizer, which is not a data
crossing, but the check reads only the worst path of each clock pair from
nextpnr's report and cannot tell them apart.

## Causes

Run 2 showed that keep on a variable does not stop Yosys from merging
identical flip-flops: one `mem_port_cdc` synchronizer drove the port logic of
all four copies, and one reset synchronizer the I/O cells of all four
HyperRAM banks. Moving keep onto the processes fixed both in run 3, which
brought `clk_cap` from 134 to 168 MHz and `clk_eng` from 68 to 80–84 MHz.

In run 3 the worst `clk_mem` path ran from the host window's `cmd_valid`
through the arbiter's combinational round-robin grant into camera 0's writer
(16.5 ns, of which 12.5 ns routing, across the die from column 95 to 15). The
worst `clk_eng` path ran from the engine crossing of device 2, placed near
its HyperRAM at the top right, through its write ready into copy 2's writer,
placed at the bottom (a 3.5 ns route). Both are combinational handshakes
between units that the placer put far apart, which the region boxes would
prevent. Run 4 registers both handshakes.

The remaining `clk_cap` path is the I/O block's own reset synchronizer, placed
in the middle of the die, driving the reset of its DQ output registers
(5.1 ns of routing).

    ERROR: Max frequency for clock '$glbnet$clk_cap': 167.62 MHz (FAIL at 200.00 MHz)
    Info:   clk-to-q  0.40  0.40 Source memory[0].unit.io.cap_reset_LUT4_Z_D_TRELLIS_FF_Q.Q
    Info:    routing  3.38  3.78 Net memory[0].unit.io.cap_reset_LUT4_Z_D (43,38) -> (4,9)
    Info:    routing  1.72  5.68 Net memory[0].unit.io.cap_reset (4,9) -> (14,25)

![S run 3](placement_S_run3_seed1.png) ![F run 3](placement_F_run3_seed1.png)

Run 4 of F raised `clk_mem` from 45–48 to 60.4 MHz and `clk_eng` to
74.2 MHz once the two handshakes were registered. Its worst paths are again
routes between units placed far apart: the engine crossing of device 1 at the
lower left feeding copy 0's port logic 3.0 ns away, and the I/O block's reset
logic of HyperRAM 1 placed in the middle of the die (3.9 ns and 3.6 ns routes,
which set `clk_cap` back to 120.6 MHz on this seed).

    timing_report: clk_mem   60.40 MHz against 100.00 MHz  FAILED
    timing_report: clk_cap  120.55 MHz against 200.00 MHz  FAILED
    timing_report: clk_eng   74.23 MHz against  90.00 MHz  FAILED
    timing_report: clk_eth  148.41 MHz against 125.00 MHz  met

![F run 4](placement_F_run4_seed1.png)

In run 4 of S `clk_mem` fell to 44.8 MHz on a path that starts at camera 1's
striped port, runs through device 0's burst merger and the host window's
valid logic, and ends in camera 1 again: 2.7 ns of logic and 19.6 ns of
routing between units at columns 13, 83 and 18. The burst merger and the
window still hand valid and ready straight through, which is the next pair of
handshakes to register.

![S run 4](placement_S_run4_seed1.png)

## Run 5

Run 5 put a register slice (`burst_slice`) in front of every controller port,
so that both readies a requester sees are registers and the arbiter reads its
requests from registers beside it. It also registered every output of the
engine crossing on the engine side, and gave each HyperRAM unit its own
`clk_ctl` copies of the reset requests, because Yosys had merged the four
units' identical OR of `mem_reset_request` and `cap_reset_request` into one
LUT in the middle of the die. The region boxes of cameras 0 and 2 grew by one
column for the slices. Four runs were placed, seeds 1 and 2 of each variant,
from `build/r5` netlists of commit 733c64f (the slice's readies were not yet
masked by `port_open`, which commit 2b24ac8 added).

| Clock (required) | S seed 1 | S seed 2 | F seed 1 | F seed 2 |
|---|---|---|---|---|
| clk_mem (100 MHz) | 66.1 | 70.4 | 69.1 | 75.3 |
| clk_cap (200 MHz) | 161.3 | 205.7 | 165.1 | 202.8 |
| clk_eng (90 MHz) | 92.7 | 80.1 | 92.3 | 89.4 |
| clk_eth (125 MHz) | 155.3 | 147.8 | 154.7 | 149.0 |
| clk_ctl (50 MHz) | 89.5 | 94.7 | 90.6 | 90.9 |
| hold violations | 0 | 0 | 0 | 0 |

Run 5 used 63,129 LUTs, 49,859 flip-flops, 189 EBR, 117 DSP and 148 I/O in
S, and 54,120 LUTs, 46,770 flip-flops, 163 EBR, 133 DSP and 148 I/O in F.
The camera clocks and `rgmii_rxc` met in every run, and every crossing was
within its bound, `clk_ctl` to `clk_cap` at 3.96 ns (S seed 1) against 6.14 ns
in run 4.

`clk_eng` met in two runs and `clk_cap` in two others. The worst `clk_eng`
path of S seed 2 runs from a depthwise activation register of copy 3 at the
bottom of the die to a multiplier the placer put at the top (5.6 ns, then
3.5 ns back to the product register), which only a placement constraint on
the copy's multipliers removes.

    Info:    routing  5.56  5.96 Net variant.engine.g_copy[3].copy.depthwise.activation[2][4] (73,87) -> (36,10)
    Info:      logic  3.07  9.02 Source variant.engine.g_copy[3].copy.depthwise.kernel_byte2[2]_MULT18X18D_B9.P7
    Info:    routing  3.46 12.48 Net ...kernel_byte2[2]_MULT18X18D_B9_P9[7] (36,10) -> (51,57)

The failing `clk_cap` paths run from the I/O block's synchronizer, placed in
the middle of the die, through the inverter that Yosys puts between an
active-low reset and the flip-flops' active-high LSR, to flip-flops of the
I/O block 30 columns from its pins (3.0 and 2.2 ns of routing). The worst
`clk_mem` paths start at a slice register, pass the camera merger's choice,
which still depended on both cameras' valids, run twelve LUTs deep through
the partner camera's writer and out to LUTs that ABC shared with the
scheduler's time counter in the middle of the die (2.2 to 3.1 ns routes).
Run 6 chooses the merged burst from registered requests, copies each camera
port's configuration and `time_us` into registers beside it, and gives the
I/O block an active-high synchronizer (`rst_sync_high`).

![S run 5 seed 2](placement_S_run5_seed2.png) ![F run 5 seed 2](placement_F_run5_seed2.png)

## Run 6

| Clock (required) | S seed 1 | S seed 2 | F seed 1 | F seed 2 |
|---|---|---|---|---|
| clk_mem (100 MHz) | 69.0 | 71.3 | 70.8 | 71.4 |
| clk_cap (200 MHz) | 217.5 | 158.8 | 204.7 | 213.8 |
| clk_eng (90 MHz) | 86.7 | 92.8 | 84.0 | 96.0 |
| clk_eth (125 MHz) | 118.6 | 140.9 | 173.6 | 137.9 |
| clk_ctl (50 MHz) | 93.9 | 88.1 | 89.6 | 87.9 |
| hold violations | 0 | 0 | 0 | 0 |

Netlists of commit 90b5d69 in `build/r6`. `flow/pnr.sh` stopped after
nextpnr had finished on S seed 1, because the script was edited while it ran,
and that run was judged by `flow/timing_report.py` by hand. F seed 2 met every
clock but `clk_mem`, and `clk_cap` met in three of the four runs. S seed 2's
`clk_cap` path ran from the byte pairing through the write enables of the
capture buffer to words spread 30 rows toward the controller, so commit
b8ca28b writes each word a cycle after it is paired. `clk_mem` stayed at 69 to
71 MHz on camera paths, twelve LUTs from a slice register through the merger
and the writer, with excursions to LUTs that the flattened synthesis shares
between the camera and logic 60 columns away; S seed 1 missed `clk_eth` on the
reset of the network's descriptor crossing, whose inverter drove a flip-flop
placed in the far corner (7.3 ns). `clk_eng` missed on the depthwise
multipliers, which the placer puts far from their copy.

    Info:    routing  7.25  8.15 Net network.descriptor_crossing.dst_rst_n_LUT4_D_Z (88,7) -> (4,86)

![F run 6 seed 2](placement_F_run6_seed2.png)

## Runs 7 and 8

Run 7 tried two flow changes on S together with the capture buffer's
register stage. Synthesis keeps every unit as its own hierarchy
(`keep_hierarchy` on `cam_port`, `hram_unit`, `engine_copy` and the other
units), so that ABC shares no LUT between units, which raised the S netlist
from 63,115 to 64,544 LUTs. `flow/regions.py` binds each region's multipliers
and block RAMs to the free sites nearest the middle of its box and leaves the
logic free (`PNR_BIND=1`), because region constraints on logic stall the
static placer (see the region constraints record). Seed 1 was also placed
without the binding.

| Clock (required) | S seed 1 | S seed 2 | S seed 3 | S seed 1, not bound | F seed 2, run 8 |
|---|---|---|---|---|---|
| clk_mem (100 MHz) | 65.2 | 62.4 | 64.7 | 63.1 | 68.9 |
| clk_cap (200 MHz) | 308.6 | 298.7 | 305.8 | 272.9 | 229.7 |
| clk_eng (90 MHz) | 95.1 | 91.8 | 92.5 | 82.5 | 90.5 |
| clk_eth (125 MHz) | 133.4 | 133.2 | 103.1 | 144.4 | 131.7 |
| clk_ctl (50 MHz) | 96.6 | 95.9 | 95.6 | 100.3 | 95.8 |
| hold violations | 0 | 0 | 0 | 0 | 0 |

With both changes `clk_cap` and `clk_eng` met on all three S seeds and
`clk_eth` on two, against one seed in five earlier runs for `clk_cap`; without
the binding `clk_eng` fell back to 82.5 MHz. Run 7 used 64,544 LUTs, 50,616
flip-flops, 189 EBR and 117 DSP in S, and run 8 57,306 LUTs, 48,667
flip-flops, 163 EBR and 133 DSP in F. `clk_mem` did not move. Its worst paths
in run 7 started at the host window's offer, four LUTs deep and across the
die into device 2's slice and its span arithmetic (seed 1), and at the
per-device open-level register, placed 90 columns from device 3, through the
slice's ready mask into camera 3's writer (seeds 2 and 3). In run 8 (F seed 2)
it ran from a camera-side slice's open level through the merger's routing of
responses, which still included the cycle a command is taken, into twelve
levels of the camera writer's response handling.

S seeds 1 to 3 of run 7 failed the crossing check: `clk_ctl` to `rgmii_rxc`
at 8.01 and 8.95 ns and `clk_ctl` to `clk_eth` at 8.14 ns, against 8 ns. Each
is a reset request reaching the asynchronous preset of a synchronizer that
the placer put in the far corner of the die (6.6 ns of routing), most likely
because every flip-flop of a tile must share one clock and one LSR net and
such a synchronizer needs a tile of its own. The check reads only the worst
path of each clock pair, so it cannot tell these apart from data crossings,
and it stays failed.

    Info:    routing  6.61  8.66 Net network.receive.event_ctl_reset.rst_req (35,8) -> (115,85)
    Info:      setup  0.29  8.95 Source network.receive.event_rxc_reset.chain_TRELLIS_FF_DI.LSR

Runs 8 S seeds 1 and 2 and F seed 1 were stopped while routing, when run 9's
sources superseded them. The next sources register the window's offer, take
the span arithmetic out of the slice's command ready, give each requester its
own open-level register with ports 0, 2 and 3 always open at the controller,
route the merger's answers by its owner alone and register each camera's
answers beside it.

![S run 7 seed 1](placement_S_run7_seed1.png) ![F run 8 seed 2](placement_F_run8_seed2.png)

## Run 9

| Clock (required) | S seed 2 | F seed 2 |
|---|---|---|
| clk_mem (100 MHz) | 81.8 | 85.6 |
| clk_cap (200 MHz) | 283.6 | 250.0 |
| clk_eng (90 MHz) | 88.7 | 90.9 |
| clk_eth (125 MHz) | 118.2 | 153.3 |
| clk_ctl (50 MHz) | 85.8 | 98.3 |
| hold violations | 0 | 0 |

`clk_mem` rose from 62 to 71 MHz in runs 7 and 8 to 81.8 and 85.6 MHz. F seed
2 met every other clock and every crossing. S seed 2 missed `clk_eng` by
1.3 MHz, `clk_eth` at 118.2 MHz and the crossing check at 9.01 ns from
`clk_ctl` to `clk_eth`. Seeds 1 of both variants were stopped while routing:
the router had cut S seed 1's unrouted arcs only from 134,000 to 118,000 in
40 minutes, and F seed 1 was stopped with it by mistake. With the hard blocks
bound, routing takes 40 to 80 minutes against 15 in runs 5 and 6. The worst
`clk_mem` path in both seeds runs from the controller slice's command ready
through the merger's response routing, which still used that ready in the
cycle a command is taken, into the camera writer's response handling, 9.5 to
10.0 ns of routing. Run 10 removes it.

    Info:    routing  1.69  5.24 Net merge_resp_valid[0] (19,42) -> (14,29)
    Info:    routing  2.19 11.39 Net camera[0].port.a_resp_valid_..._LUT4 (32,33) -> (58,41)

![F run 9 seed 2](placement_F_run9_seed2.png)

## Run 10

| Clock (required) | S seed 1 | S seed 2 | F seed 2 |
|---|---|---|---|
| clk_mem (100 MHz) | 74.8 | 79.3 | 88.5 |
| clk_cap (200 MHz) | 229.4 | 300.2 | 237.2 |
| clk_eng (90 MHz) | 95.2 | 86.9 | 90.8 |
| clk_eth (125 MHz) | 136.2 | 125.6 | 127.9 |
| clk_ctl (50 MHz) | 96.3 | 93.4 | 93.7 |
| hold violations | 0 | 0 | 0 |

S seed 1 failed the crossing check at 5.30 ns from `clk_ctl` to `clk_cap`
against 5 ns. F seed 1 was still routing when the session ended, and the S
paths were not read.

F seed 2 met every clock but `clk_mem`, which rose to 88.5 MHz, with every
crossing within its bound. Its worst `clk_mem` path is no longer a handshake:
it runs from camera 1's scaler registers to a multiplier that the binding put
on DSP row 34, where the region boxes give cameras 1 and 3 their multipliers,
45 rows from the logic the placer gathered near camera 1's pins, and back
(4.1 and 3.7 ns of routing around the multiplier's 3.1 ns). The next run binds
only the engine copies' hard blocks and leaves the cameras' multipliers free,
or gives the cameras their multipliers on row 58.

    Info:    routing  4.11  4.50 Net camera[1].port.scaler.h1_fx[5] (53,79) -> (17,34)
    Info:      logic  3.07  7.57 Source camera[1].port.scaler.product_MULT18X18D_P9.P0
    Info:    routing  3.73 11.30 Net camera[1].port.scaler.product[0] (17,34) -> (53,79)

![F run 10 seed 2](placement_F_run10_seed2.png)

## Where this leaves timing

Runs 5 to 10 turned every handshake between units into registers, gave every
unit its own reset requests and open levels, kept each unit's hierarchy
through synthesis and bound the hard blocks near the middle of their boxes.
`clk_cap`, `clk_eng`, `clk_eth`, `clk_ctl`, `rgmii_rxc` and the camera clocks
meet together on some seeds of both variants, and hold meets in every run.
`clk_mem` rose from 45 to 61 MHz in run 4 to 88.5 MHz in run 10 but still
misses 100 MHz. Its worst path in run 10 is a camera multiplier that the
binding put far from its logic, so the next run binds only the engines' hard
blocks. Beyond that, the remaining lever is to keep each camera, memory and
engine group's logic inside its box, which nextpnr's static placer cannot do
with region constraints today.

## Not checked

No run met every clock, so no bitstream from these runs is a release
candidate. No other seed of run 4 was placed, runs 7 to 10 were not placed
with the region boxes' logic constraints, and the crossing check reads only
the worst path of each clock pair.
