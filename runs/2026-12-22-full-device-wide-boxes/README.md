# Full-device runs with the wider boxes

These runs place both variants with the shell locked in the boxes of commit
b029ddd, drawn at 60 to 68 % of their LUTs, after the shell alone reached
92.0 MHz on `clk_mem` in those boxes (shell packing trials record). Each run
is `flow/pnr.sh` with `PNR_ALLOW_FAIL=1`, the static placer and router1,
nextpnr-ecp5 0.11.1, on one core each, four runs side by side.

## Round w1 (netlists of commit d658a7a)

S and F, seeds 1 and 2. The lock bound every shell cell (S 50,561, F 50,562).
After placement nextpnr estimated `clk_mem` at 62.5 MHz and `clk_eng` at
56.9 to 71.7 MHz. The four runs had about 185,000 to 220,000 arcs left to
route after some 40 minutes when the session that ran them ended, which
stopped them. Nothing was routed.

## Round r1 (netlists of commit c7a4928)

Commit c7a4928 adds F's two-word word paths and the shell path pipelining
(controller word pull, engine crossing command). `make shell-place` packed
every shell unit whole into its box:

    shell_pack: control   4422 cells,    0 outside its box, 100.0 % inside
    shell_pack: network   6624 cells,    0 outside its box, 100.0 % inside
    shell_pack: camera3   8892 cells,    0 outside its box, 100.0 % inside
    regions: lock bound 50991 shell cells, 0 left to the placer

Utilization as placed, against 83,640 logic cells, 208 EBRs, 156 DSPs and
365 I/O sites:

| Variant | LUT4 | FF | EBR | MULT18X18D | I/O |
|---|---|---|---|---|---|
| S | 68,631 (82 %) | 55,071 (65 %) | 189 | 117 | 148 |
| F | 63,182 (75 %) | 53,240 (63 %) | 171 | 133 | 148 |

nextpnr's estimate after placement, in MHz. These are the placer's figures,
not routed timing. The shell's clocks are the same in all four runs, because
its placement is locked.

| Clock (target) | S seed 1 | S seed 2 | F seed 1 | F seed 2 |
|---|---|---|---|---|
| clk_mem (100) | 65.05 | 65.05 | 65.05 | 65.05 |
| clk_eng (90) | 67.45 | 71.40 | 56.81 | 60.93 |
| clk_eth (125) | 99.08 | 99.08 | 99.08 | 99.08 |
| clk_cap (200) | 240.73 | 240.73 | 240.73 | 240.73 |
| clk_ctl (50) | 54.98 | 54.98 | 54.98 | 54.98 |
| rgmii_rxc (125) | 277.78 | 277.78 | 277.78 | 277.78 |
| cam_pclk 0 to 3 (74.25) | 176.7 or more | 176.7 or more | 176.7 or more | 176.7 or more |

Routing progress at the time of this record (router1 iteration line: arcs
routed, arcs left, time in seconds):

    S seed 1  Info:     116000 |    25757      90242 |  225   775 |    248340|       9.51     498.69|
    S seed 2  Info:     121000 |    27330      93669 |  174   826 |    246242|       2.45     537.09|
    F seed 1  Info:     124000 |    24489      99510 |  148   852 |    225357|       2.69     593.58|
    F seed 2  Info:     123000 |    24063      98936 |  399   601 |    226313|      36.77     539.69|

About an hour later the arcs left had fallen only to 192,000 to 220,000:

    S seed 1  Info:     214000 |    55892     158107 |  328   672 |    217855|      37.45    3491.30|
    S seed 2  Info:     206000 |    53892     152107 |  390   610 |    220053|      50.06    3529.71|
    F seed 1  Info:     222000 |    53573     168411 |  334   666 |    191876|      36.18    3602.98|
    F seed 2  Info:     217000 |    51593     165393 |  299   701 |    192303|      32.88    3516.16|

The runs were still routing when this record was written, and they end with
the session, so no routed figure, worst path, crossing check or placement
picture comes from them. The netlists lack commit 667f0a0 (two AND gates on
each controller's read and response valid, the fix of miss B).

## What this decides and what is open

The wider boxes and the pipelined shell paths did not move the placer's
`clk_mem` estimate (65.05 MHz here, 62.5 MHz in w1) towards 100 MHz, while the
same shell routed alone at 92.0 MHz. The estimate of `clk_eth` fell below its
target for the first time, which no routed run has shown before. The worst
paths behind these estimates are printed only at the end of a run, so their
cause was not read. Routing a full device with the locked shell takes longer
than the two hours that a session leaves after its other work, so the next
round must start at the beginning of a session.
