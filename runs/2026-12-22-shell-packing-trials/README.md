# Shell packing trials

The full-device runs with the shell locked in its boxes routed slowly or not
at all, and the shell alone, packed, reached only 62.6 to 63.8 MHz on
`clk_mem` (shell placement record). These trials placed and routed the shell
alone (the shell netlist, with the engine stand-in) to find the cause. Every
trial locked one unconstrained static placement of the shell netlist and
packed it with `flow/shell_pack.py`, then routed with router1, seed 1,
nextpnr-ecp5 0.11.1, `--timing-allow-fail` so that the figures could be read.
Unless a row says otherwise the netlist is that of commit d658a7a (the RTL of
da1bdad).

## Results

| Trial | Netlist | Boxes | Packing | Router | Routing time | clk_mem | clk_eng | clk_ctl |
|---|---|---|---|---|---|---|---|---|
| head_nopack | d658a7a | none: cells left where the placer put them | none | router1 | 178 s | 101.72 MHz | 110.14 MHz | 100.10 MHz |
| rank_9e | 9e94254 | 80 % fill (the boxes of that commit) | rank map | router1 | 2,925 s | 68.76 MHz | 73.21 MHz | 78.16 MHz |
| head_rank | d658a7a | 80 % fill | rank map | router1 | 2,689 s | 71.64 MHz | 74.24 MHz | 75.44 MHz |
| wide_rank | d658a7a | 60 to 68 % fill (the boxes now in `flow/floorplan.py`) | rank map | router1 | 2,078 s | 92.03 MHz | 97.84 MHz | 76.56 MHz |
| areas_9e | 9e94254 | 80 % fill | module areas, rank map | router1 | stopped with 100,550 arcs left after 1,717 s | | | |
| areas_9e_r2 | 9e94254 | 80 % fill | module areas, rank map | router2 | stopped at iteration 10, 9,158 wires overused | | | |
| head_rank_r2 | d658a7a | 80 % fill | rank map | router2 | stopped at iteration 15, 5,671 wires overused | | | |
| X1 | d658a7a | 60 to 68 % | module areas, tile cap 6 | router1 | stopped with 93,069 arcs left after 1,514 s, when the session that ran it ended | | | |
| X2 to X6 | d658a7a | both | rank or linear map, module areas, tile caps 6 and 7 | router1 | stopped after 4 to 15 minutes to free cores | | | |

Every other clock met its target in every routed trial (clk_cap 317 to
335 MHz, clk_eth 141.5 to 180.3 MHz, rgmii_rxc 251 to 290 MHz, camera clocks
172 MHz or more). `clk_eng` here is only the shell's side of the engine
crossings, because the stand-in replaces the engines.

## Cause

The shell as the placer leaves it routes in three minutes and meets
`clk_mem`, but it lies across the whole die: the hub and the network sit in
the middle (0 and 3 % of their cells inside their boxes), the cameras half in
their bands. Packing moves every cell into a box, and the rank map fills the
tiles it uses. Tile fill, counted from the written placements:

| Placement | Tiles used | Tiles with 8 LUTs | Tiles with 8 flip-flops |
|---|---|---|---|
| unconstrained (head_nopack) | 6,228 | 1,644 | 765 |
| head_rank, 80 % boxes | 4,634 | 3,170 | 1,580 |
| wide_rank, 60 to 68 % boxes | 5,075 | 2,871 | 1,417 |

With two thirds of its tiles full, the router ripped up about one arc in
three in the boxes. The worst `clk_mem` path of rank_9e ran inside the
network's port slice 3 between tiles 30 columns apart, because the rank map
of a box made of two rectangles sent one small module to both. The larger
boxes gave the router room and brought `clk_mem` from 71.6 to 92.0 MHz and
the shell's `clk_eng` from 74.2 to 97.8 MHz.

```
wide_rank, clk_mem critical path (10.87 ns, 15 logic elements):
  Source memory[0].unit.controller.words_TRELLIS_FF_Q.Q
  ... device_ready ... controller.slice_wr_ready[3] (26,31) -> (33,45)
  ... controller.slice[3].port_slice.pop ... count_next ...
head_rank, clk_eng critical path (13.47 ns):
  Source variant.engine.cmd_valid_TRELLIS_FF_Q_1.Q
  routing 4.00 ns  Net eng_cmd_valid[2] (54,66) -> (121,44)
  ... engine_cross[2].port.command_words (carry) ... eng_wr_ready_TRELLIS_FF_Q.DI
```

## Decision and what follows

The boxes in `flow/floorplan.py` and doc/floorplan.rst are now the larger
ones, and the packer keeps the rank map. The module areas, the linear map
and the tile cap stay in the packer as settings that are off by default; no
trial with them finished routing, so they are not judged. `make shell-place`
now places the shell without routing it and packs it in a second nextpnr run
(about eight minutes in all, where the routed version took over half an
hour).

Not done here: the `clk_mem` path inside HyperRAM unit 0 (controller word
count through the slices' ready and pop logic) needs a register, and the
engine side of engine crossing 2 takes the engine's command valid straight
into the crossing's word count. Both are registered since commits c80b440 and 6eb1774
(shell path pipelining record). The full-device runs on these boxes are in
runs/2026-12-22-full-device-wide-boxes.
