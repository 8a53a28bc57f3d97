# Release run of commit e5a5833

`make release` ran from a clean clone of commit e5a5833 (the shell lock that
keeps each flip-flop fed through `DI` beside its LUT, `runs/2026-12-23-lock-pairing`)
from 21:56 to 01:06, with `RELEASE_PNR_LIMIT` at 10,800 s. Synthesis, the
shell placement and the eight place-and-route runs ran to their end. The
four full-size simulations were stopped after 1 h 53 min at about 133 ms of
their roughly 500 ms of simulated time, because on the loaded machine they
would have reached their 16,200 s limit first, so `make release` stopped
with their error and `flow/release_summary.py` was then run by hand on the
clone's build folder. It fails both variants.

A first release of commit 83518f6 was stopped after about 20 minutes of
routing, when the lock fault was found; it gave no figure.

## Place and route

Every run used the static placer with one thread and router1. The placer's
last legalisation lengthened the wire by 13 to 14 % in F and 19 to 20 % in S.
No run finished routing within the limit:

| Run | Arcs at start | After 50,000 iterations | Left at 10,800 s | `clk_eng` estimate |
|---|---|---|---|---|
| S seed 1 | 280,167 | 258,276 | 78,979 | 69.85 MHz |
| S seed 2 | 280,203 | 259,081 | 96,537 | 69.85 MHz |
| S seed 3 | 280,279 | 257,823 | 78,864 | 68.66 MHz |
| S seed 4 | 280,166 | 259,139 | 105,919 | 70.46 MHz |
| F seed 1 | 265,219 | 238,711 | 46,741 | 65.38 MHz |
| F seed 2 | 265,213 | 238,557 | 41,903 | 65.09 MHz |
| F seed 3 | 265,258 | 238,074 | 43,072 | 63.83 MHz |
| F seed 4 | 265,292 | 238,387 | 36,255 | 62.83 MHz |

The last router lines of F seed 4 and S seed 1:

    Info:     563000 |   168078     388742 |  325   675 |     36255|      11.07   10153.95|
    Info:     501000 |   152258     344312 |  454   546 |     78979|      13.32    9792.17|

Against the release of commit e337b04 (S 213,217 to 217,225 and F 146,853 to
162,296 arcs left at the same limit, `runs/2026-12-23-release`) F routed 82
to 86 % of its arcs instead of 44 to 49 %, and S 62 to 72 % instead of 29 to
30 %. F's rate fell from about 45 arcs a second after one hour to about 12 a
second after 2.5 hours, so the remaining 36,000 to 47,000 arcs would have
taken longer than the hour left to the limit at that rate. The placer's
estimates were `clk_mem` 72.86 MHz and `clk_eth` 109.13 MHz in every run, as
for the shell alone before it routed at 101.51 and 149.23 MHz, and
`clk_eng` 62.83 to 70.46 MHz against 90 MHz.

## Not done

No run routed, so no routed clock, hold figure, crossing verdict, box count,
interface budget or bitstream comes from this release, and the summary lists
each as missing. The full-size simulations did not end. The release runs
wrote no placement file, so there is no picture of them; the F seed 5
placement-only run of the same netlist after the abort change is drawn in
`runs/2026-12-23-engine-abort-path`. The summary prints "None" in its
crossing row for a run that has no crossing verdict; it fails the run all the
same.
