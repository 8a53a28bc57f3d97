# Placement fillers

The release runs left the engines' last legalisation moving them by 13 to
20 % of the wire length, and the placer's `clk_eng` estimates at 62.8 to
70.5 MHz. The static placer of nextpnr-ecp5 0.11.1 spreads cells over every
free LUT site of the device, the boxes' free sites included, and inserts no
spacer cells once the logic fills more than 70 % of the device. The global
placement therefore packs the engines into full tiles wherever it puts them,
and the kept-out engine cells that it put in a box are all moved out at the
end, onto the tiles along the box edges.

The fix fills every LUT site that the locked shell leaves free in its boxes
with a filler, a LUT4 without nets (`flow/fillers.py`, bound by
`flow/regions.py`). A first version gave each filler an output net; that
renamed the cells that nextpnr's packer makes, so the shell lock, computed on
the netlist without fillers, bound the wrong carry cells and nextpnr stopped
in its annealing refinement with `Assertion failure: index < length`.
Without nets the netlist with fillers packs and locks byte for byte as the
one without (F checked by hand, and `flow/pnr.sh` compares the two locks on
every run). S's engines are now kept out of the boxes as F's are.

All runs below are seed 1 on the netlists of the sources of commit 183bbc7
(RTL equal to that of the merge before it), static placer, router1, one
thread, run side by side on the loaded machine with `PNR_ALLOW_FAIL=1`.
"Without" is the committed flow of commit 183bbc7, "boxes" fills the boxes'
free sites and "rows" also fills whole rows of tiles in each copy's area
until the copy's logic takes 90 % of the LUT sites left.

## Placement

| Run | Fillers | Wire before, after legalisation | Growth | After refinement | `clk_eng` estimate |
|---|---|---|---|---|---|
| F without | 0 | 703,890, 774,373 | 10.0 % | 726,413 | 70.19 MHz |
| F boxes | 9,377 | 726,585, 760,487 | 4.7 % | 718,103 | 84.65 MHz |
| F rows | 20,513 | 711,837, 800,563 | 12.5 % | 737,539 | 77.69 MHz |
| S without | 0 | 661,075, 778,718 | 17.8 % | 725,877 | 74.90 MHz |
| S boxes | 9,378 | 684,183, 735,817 | 7.5 % | 678,955 | 57.81 MHz |
| S rows | 15,162 | 665,581, 762,299 | 14.5 % | 704,719 | 69.85 MHz |

`clk_mem` was estimated at 71.55 MHz in every run, as for the shell alone
before it routed at 101.51 MHz.

A first try of the rows put two fillers on slice D of every tile instead.
The legalisation of F and S at 90 % and 97 % had not finished after 35
minutes: a carry chain runs through all four slices of each tile along a
row, so every chain longer than three `CCU2C` had no legal site left. The
rows are whole since.

## Router

Arcs left and router seconds at the same iteration counts:

| Run | 50,000 | 100,000 | 150,000 |
|---|---|---|---|
| F without | 247,361 in 103 s | 219,639 in 542 s | 191,588 in 1,041 s |
| F boxes | 247,895 in 130 s | 221,722 in 742 s | 192,824 in 1,308 s |
| F rows | 246,864 in 98 s | 221,878 in 575 s | stopped |
| S without | 266,163 in 137 s | 241,331 in 1,096 s | 213,975 in 2,006 s |
| S boxes | 262,221 in 246 s | 228,580 in 702 s | |
| S rows | 262,358 in 201 s | stopped | |

The fillers do not make router1 faster per iteration in F, and the rows
were stopped after their placement figures, because they lengthen the
wiring. The machine's load changed during the runs (four to eight
nextpnr runs and two full-size simulations), so differences of less than
about a third in router seconds say little.

## Not done

No run in this table was a run of the committed flow at its end: every one
allowed timing to fail. The routed results, where a run finished, are in
the run record of the full-device runs of the same day.
