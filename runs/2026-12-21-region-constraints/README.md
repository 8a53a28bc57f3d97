# Region constraints in nextpnr-ecp5

The region boxes of `flow/regions.py` were tried as placement constraints on
the S netlist of commit c6bfbd1 with nextpnr 0.11.1, placement only
(`--no-route`), seed 1, two threads each, under a time limit.

| Trial | Constraint | Result | Wall time |
|---|---|---|---|
| none | none | placed | 18.8 min |
| bound, rows | DSP and EBR bound to sites of their box, row order | placed | 17.3 min |
| hard regions | region constraint on DSP and EBR only | placed | 15.7 min |
| bound, centre | DSP and EBR bound to the sites nearest the box's middle | placed | 18.8 min |
| engines | logic of the engine copies in their boxes | stalled in strict legalisation | stopped at 45 min |
| engines 1 and 3 | the same for two copies | stalled | stopped at 18.6 min |
| cameras | logic of the camera and memory groups | stalled | stopped at 18.4 min |
| all, four variants of the boxes | every unit | stalled | stopped at 16 to 18 min |
| camera 0 wide | camera 0 alone in a box of 60 by 94 tiles | placed | 23.0 min |
| engines wide | each copy in its quadrant widened by 20 tiles | placed | 19.3 min |
| engines and cameras wide | both | hard-block step stalled | stopped at 25 min |
| heap, all | every unit, heap placer, attempt limit off | first iteration never ended | stopped at 31 min |

Estimated Fmax after placement, in MHz:

| Clock | none | bound, rows | hard regions | bound, centre | engines wide |
|---|---|---|---|---|---|
| clk_eng | 61.4 | 60.8 | 61.0 | 58.8 | 51.7 |
| clk_mem | 36.0 | 35.1 | 36.8 | 30.2 | 35.1 |
| clk_cap | 112.1 | 175.5 | 166.4 | 192.2 | 116.1 |
| clk_eth | 96.6 | 108.3 | 105.5 | 104.8 | 110.6 |

The static placer's analytic stage ignores region constraints, and only its
strict legaliser tests them. Without them 9 to 48 % of each engine's cells and
29 to 95 % of each shell unit's cells lie outside their boxes, which are 70 to
85 % full. The legaliser never moves a cell of a cluster (carry chains,
distributed RAMs and every flip-flop fed by the LUT of its slice), and all
flip-flops of a tile must share one clock and one LSR net, so a tight box runs
out of usable tiles and the legaliser, which has no attempt limit, keeps
searching. `perf` on a stalled run put the time in its cluster branch. The
heap placer has an attempt limit of cells squared over 8 in a 32-bit integer,
which overflows at 113,000 cells and falls to 10,000, the cause of its "Unable
to find legal placement". Eight distributed RAMs of the engine crossings
carried parts named for two regions, which the old script constrained to
both.

The flow therefore binds each region's multipliers and block RAMs to the free
sites nearest the middle of its box (`PNR_BIND=1`) and leaves the logic free.
No constrained run was routed here; the routed results are in the full-device
timing record.
