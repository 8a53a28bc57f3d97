# Device-down scenario on the RTL without the feature

Scenario `memdown` fails one HyperRAM device from a read of its camera's final
map and expects the design to take it down, keep the other cameras running and
let it rejoin (verification document, Device down cases). The RTL here is that
of commit a37bcad, which has no device-down handling, so every run is expected
to fail. The runs show which checks fail and that they fail for the missing
feature, not for the testbench. Verilator 5.046 ran every case with seed 1 and
the CI cases (`tests/cases/ci_s`, `ci_f`), with the testbench of commit
9c62690.

## What the RTL does

The device shows down (`CAPTURE[d]` bit 18) 64 µs after the fault in S and
131 µs in F, after one training try. The output reader then reads its aborted
burst again for ever, as design review row H1 describes, so no camera sends a
datagram until a `clk_cap` reset. No result is given up (`FLAGS` [7] stays
clear), the camera port abandons its frames instead of skipping them
(`SKIPPED` stays 0), and the other cameras' selected frames wait and are
dropped.

```
[  2076.566 us] HyperRAM 1: down in CAPTURE 0x06057c3e read 64.070 us after the fault (0.26 frame times), 1 training tries
[  2084.066 us] FAIL FLAGS 0x400 with HyperRAM 1 down, frame aborted and capture fault expected, no link lost
[  3768.622 us] FAIL camera 0: 0 results in 1752.926 us while HyperRAM 1 was failed or down, expected at least 1
[  3775.322 us] FAIL camera 0: DROPPED rose by 2 while HyperRAM 1 was failed or down
[  4193.222 us] FAIL camera 1: SKIPPED rose by 0, expected 7 to 8
[  4193.222 us] FAIL camera 1: ABORTED rose by 0, expected 1 to 3
```

With the rejoin by the 100 ms try, the wait for the try stops when no datagram
has come for eight frame times, because the run has failed by then.

```
[  7772.122 us] FAIL no datagram for 4010.000 us while HyperRAM 1 was down, the wait for its training stops
[ 12076.851 us] FAIL HyperRAM 1: CAPTURE 0x06057c3e, a passed training expected
```

## Results

| Run | Checks passed | Failed | Simulated | Wall |
|---|---|---|---|---|
| F `memdown` with `clk_cap` rejoin (`make top-F-memdown`, CI) | 947 | 8 | 9.99 ms | 338 s |
| S `memdown` with `clk_cap` rejoin | 1680 | 18 | 10.24 ms | 392 s |
| S `memdown` with the try (`sim-top-all`) | 383 | 47 | 12.18 ms | 446 s |
| F `memdown` with the try and one failed try while down (`sim-top-all`) | 321 | 25 | 13.45 ms | 446 s |
| S `normal`, to see the hooks change nothing (testbench of commit f075160) | 749 | 0 | 3.71 ms | 154 s |

Every failed check is one of these, each a consequence of the reader's
endless retry or of the missing skip and give-up:

* `FLAGS` [7] clear once the device is down;
* no result of another camera while the device is down, a result due in that
  time not sent within its earlier latency plus 1.1 ms, a gap of more than
  2.5 frame times plus 1.1 ms, and `DROPPED` of another camera risen;
* `SKIPPED` and `ABORTED` of the failed camera unchanged, and its `DROPPED` at 1;
* with the try, no try while the datagrams stand still, the device still down
  at the end, and selected frames neither sent nor counted.

The checks that do not depend on the feature pass: every datagram before the
fault is bit-exact, the device shows down within the bound, `FLAGS` [10] and
`CAPTURE_FAULTS` rise, no other device shows down, a window read of the down
device ends aborted and flagged, and after the `clk_cap` reset the device is
up, a window read of it passes and the failed camera's frames are bit-exact
from the first one after the release.

## Not run

The in-service rejoin, the tries while down and the checks of the rejoining
frame and of `CAPTURED` after it cannot be reached on this RTL, so that path of
the testbench has not run to its end. A DQ fault (`+memdown_fault=dq`) was not
run.
