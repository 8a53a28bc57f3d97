# Reset tests

Every domain's soft reset was tested alone, in mid-traffic, with an access at
the first moment the domain can take one after its release, and every port's
transfers were checked against the resets of both of its partners. The tests
are described in the verification document, section Reset tests. They ran on
the merged tree of commit 86e7d87, which holds the drained HyperRAM reset and
the CR0 write (commits 6e4ad77 to fce83cf) and the `LOST` counter and the
`clk_mem` pipelining (commits 20cffe6 to 1ad16aa). All runs used Verilator
5.046, seed 1, three runs side by side, as `tb/run_top.sh -v V -n SCENARIO`,
with `+reset_land=read_latency` or `+reset_land=write_burst` for the placed
resets.

## Results

| Case | S, commit 00d1f3c | F, commit 54317a4 | F, commit 8ea4825 |
|---|---|---|---|
| normal | 738 passed | 332 passed | 333 passed |
| stalls | 982 passed | 626 passed |
| drift | 738 passed | 332 passed |
| linkdrop | 1284 passed | 697 passed | not run |
| reset_mem | 964 passed, 4 failed (A) | 470 passed, 4 failed (A) | 474 passed |
| reset_mem, read latency | 965 passed, 1 failed (A) | 452 passed, 20 failed (F) | 475 passed |
| reset_mem, write burst | 965 passed, 4 failed (A) | 471 passed, 2 failed (A) | 475 passed |
| reset_cap | 969 passed | 473 passed | 476 passed |
| reset_cap, read latency | 1579 passed, 4 failed (G) | 193 passed, 5 failed (G) | 477 passed |
| reset_cap, write burst | 970 passed | 474 passed | 477 passed |
| reset_eng | 966 passed, 2 failed (B) | 469 passed |
| reset_eth | 880 passed | 582 passed |
| reset_rxc | 966 passed | 468 passed |
| reset_cam | 1700 passed | 758 passed |
| reset_ctl | 967 passed | 469 passed |
| writes | 987 passed | 487 passed | not run |
| c1 | 1269 passed | 616 passed |
| c1, read latency | 1269 passed, 1 failed (A) | 597 passed, 20 failed (F) | 620 passed |
| c1, write burst | 1270 passed | 617 passed | 620 passed |
| c3 | not run (F only) | 472 passed, 4 failed (A) | 476 passed |
| c6 | 969 passed, 2 failed (B) | 470 passed |
| r7 | 1326 passed | 756 passed |
| varlat | 742 passed | 336 passed |
| edge_mem | 1210 passed, 10 failed (A, C, D) | 765 passed, 5 failed (C, D) | 766 passed, 5 failed (C, D) |
| edge_cap | 975 passed | 479 passed | 480 passed |
| edge_eng | 966 passed, 2 failed (B) | 469 passed |
| edge_eth | 880 passed | 582 passed |
| edge_rxc | 966 passed | 468 passed |
| edge_cam | 1458 passed | 469 passed, 2 failed (E) |
| edge_ctl | 970 passed | 472 passed |
| lost | 1212 passed, 2 failed (A, H) | 598 passed, 30 failed (F) | 629 passed |

Of the 61 runs 42 pass. The columns count checks, as in every scenario's
summary line, and a failed run names its misses below. CI's S `reset_mem`
and F `c3` fail on miss A, which these runs are the first to check.

Every run checks the port rules. A scenario that passes has no violation in
any of them. A listed miss is named by its letter below.

The placed resets took effect where they were meant to, for example

    [  1668.558 us] RESET write took effect at CK edge 16 of a read on HyperRAM 0 (data from edge 29)
    [  1669.458 us] clk_mem request asserted 900 ns after the RESET write
    [  1643.698 us] RESET write took effect at CK edge 58 of a write on HyperRAM 0 (data from edge 29)
    [  1644.278 us] clk_mem request asserted 580 ns after the RESET write

Over all runs the request followed the write by 160 to 1000 ns, within the
specification's figure of about 1.02 µs, the strict device model saw no CS#
rise early in any run, every device got one CR0 write of 0x8F1F after each `clk_mem`
release before its next burst, and no `clk_cap` reset led to a register
write. `varlat` passes in both variants.

## Planted faults

With `res_ready` of the output reader taken without its `link_up` term (a
local edit of `rtl/eth/out_reader.sv`, not committed), S `edge_eth` at
commit d00d2e2 failed on the result-queue rule:

    [  1864.578 us] FAIL port rule, result queue to the output reader: tb_top.g_s.dut.network.rule took a result with clk_mem request 0, clk_eth request 1
    [  1897.178 us] FAIL result taken 24947 ns after the clk_eth release
    summary: 875 passed, 2 failed

The same run without the edit passes. A second edit dropped the `port_open`
mask from both readies of `burst_slice`. S `edge_eng` did not catch it,
because no write word was owed at the moment the engine crossing closed. The
slice rule can only see that fault when a close meets a write in progress.

## Misses

A. The engine memory crossing takes a command or a write word from its engine
on the `clk_eng` edge after a `clk_mem` reset asserts (S and F `reset_mem`,
F `c3`, S `lost` and `edge_mem`, and four of the placed `clk_mem` resets;
whether an engine offers on that edge depends on the timing). `eng_cmd_ready` and
`eng_wr_ready` are registers, as the specification asks, so they stay high
for one edge after the crossing closes. The specification's engine memory
port section lets a command taken in that cycle end with an abort, but the
requirements allow no port to accept a transfer while its partner is in
reset.

    [  1644.263 us] FAIL port rule, engine memory port, engine side: tb_top.g_s.dut.engine_cross[0].port.rule took a write word with engine request 0, clk_mem request 1, clk_mem side reset 1

B. A controller gives the engine port a response after its `port_open` has
fallen on a `clk_eng` reset (S `reset_eng`, `edge_eng`, `c6`). The response is
a register set in the cycle before the close, against the specification's row
"port_open falls after its command was taken: no more resp_valid".

    [  1643.418 us] FAIL port rule, controller port (both partners): HyperRAM 3 engine port gave a response with controller reset 0, requester reset 1

Fixed in commit 667f0a0. Each controller now hides a read word or response
held from the cycle before its port closed behind the port's open level (one
AND gate each), and a write response whose port closes in the reply cycle is
dropped like a read's. On the sources of commit c7a4928 with the fix, Verilator,
seed 1:

| Case | S, commit 00d1f3c | F, commit 54317a4 | F, commit 8ea4825 |
|---|---|---|---|
| reset_eng | 970 passed | 472 passed |
| c6 | 973 passed | 473 passed |
| edge_eng | 968 passed | 470 passed |
| irq | not run | 957 passed | 957 passed |
| reset_mem, read latency | 969 passed | not run | 475 passed |

F `irq` had failed on this rule with F's two-word word paths (956 passed,
1 failed). The rest of CI's scenarios passed with the fix as well.

That fix first gated every port, which put an AND gate after the valids of
the two linked ports that run to other boxes, and `make box-paths` failed on
16 of 321 nets. The gate now covers only the ports that can close. Box-paths
then reported 0 of 321 nets over, and CI's scenarios with S and F
`reset_eng` and S `edge_eng` passed again.

C. `TIME` starts again from zero after a `clk_mem` reset (S and F
`edge_mem`), although the specification clears it only with the pin reset.
The scheduler's time counter takes `mem_rst_n` at the top level.

    [  2033.213 us] FAIL TIME reads 267 after the clk_mem reset, 1698 before it

Fixed in commit 326c986. The time base now has a reset synchronizer of its
own in `clk_mem` (`time_reset_sync`) fed by the pin reset alone. In S
`edge_mem` `TIME` read 923 µs at the set-up and 1884 µs after the reset. The
interface document had said that `TIME` restarts from 0 and the clock and
reset plan had noted the disagreement; both now follow the specification.

D. A frame whose start is on the second PCLK edge after a `clk_mem` release is
not captured (S and F `edge_mem`, every camera), so the scheduler does not
restart with the next complete frame. With the start 8 or 32 PCLK cycles
later (`+release_offset=8` and `32`, S, on commit 8521b61) every camera's
frame is captured and sent.

    [  2434.213 us] FAIL camera 0: frame 3, which started on the first cycle after the release, was not sent
    [  4859.241 us] FAIL camera 0: CAPTURED 10, camera sent 11 frames, none cut

E. A frame whose start is on the second PCLK edge after a `cam_pclk[2]`
release is not captured in F (`edge_cam`), so the link does not rejoin at the
next frame start. The same case passes for every camera in S and for camera 0
in F, and in F with the start one, two, four or eight cycles later
(`+release_offset=1` to `8`, on commit 8521b61).

    [  2302.604 us] FAIL camera 2: sequence number 3 names camera frame 3, the timestamp 1967 names frame 4
    [  3272.941 us] FAIL camera 2: CAPTURED 5, camera sent 6 frames, none cut

D and E had two causes, found with a trace of the camera ports (not
committed). The capture side refused the frame start because the pixel FIFO
had not yet reopened, and it then dropped the whole frame. The FIFO opens
about 60 ns after the request falls, once the `clk_mem` side's up level has
crossed, so whether the start on the second PCLK edge met it depended on the
phase of each camera's clock. In S `edge_mem` cameras 0, 1 and 3 lost their
start this way. Camera 2's start got through, but the `clk_mem` side read it
20 ns before its configuration copy had loaded, and `config_loaded` low
dropped it without a count.

    [1762276733] camera[2].port.capture start entry ready 1
    [1762308333] camera[2].port start at clk_mem config_ok 0 loaded 0
    [1762328333] camera[2].port config loaded

Fixed in commits 7200340 and dc34107. The capture side keeps a refused start
and offers it again on every PCLK edge until the FIFO takes it, and gives it
up when HSYNC or VSYNC rises first. The `clk_mem` side reads no FIFO entry
until `config_loaded` is set. The first version kept the start through the
camera's own reset alone, so a start seen while `clk_mem` was still held
reached the FIFO after the release. In S `lost` that captured a frame whose
VSYNC fell 0.4 µs before the release, and all four cameras' tensors of it
differed from the model (1198 passed, 17 failed). The cause of those wrong
bytes was not found. The start is now kept only while the FIFO's write side is
out of reset, and S `lost` is back to its single failure, H.

F. In F, a `clk_mem` reset whose `RESET` write lands in a read's latency
leaves every later result wrong (F `reset_mem` and `c1` with
`+reset_land=read_latency`, F `c3` with the same placement in an earlier run,
and F `lost`, whose reset was not placed).
Both cameras' tensors differ in most bytes from the first frame after the
reset on. The bytes that the host wrote into HyperRAM are unchanged. The same
placement on the sources before the drained reset (commit 47d38b2) cut the
transfer, which the strict model failed, but gave bit-exact results, and the
same placement in S, and in a write burst in F, gives bit-exact results.

    [  1987.708 us] FAIL camera 0 frame 3 image 0 tensor 0 offset 0: 1023 bytes differ, first at 0 (0x7f, model 0x43)

Fixed in commit 8ea4825. The cause was in F's row fetcher, not in the
memory path. A trace of the engine crossings (`$display` lines in an
uncommitted copy of the sources) showed every read word after the reset
identical to the first frame's, while the first layer's writes were
saturated and the weight records of the reset frame were shifted by whole
words:

    frame 0, record 1  0000000000ffffd682000011f00000458bffffd5860000189e
    frame 3, record 3  458bffffd5860000189e00000b35ffffa01100001e7dffffd5

In F each port has a receive FIFO of two 256-word lanes. An abort's flush
emptied them by popping one word a cycle, and the flush ends 32 cycles after
the ports are quiet. In this run the crossing closed after 63 of the 64 words
of a weight read of copy 0 had crossed. When the flush fell, that copy's
weight port still held 15 words in each lane, and the next frame took them
as the start of its first weight burst. Why the words had queued that deep
was not traced. S has 16-word
receive FIFOs, which the flush always empties. An F copy now stays in its
last settle cycle, with the flush held, until a registered flag shows every
lane empty. S's flag is a constant, so S's logic is unchanged.

The first fix (commit 54317a4) cleared both lanes and their lane pointers on
every flush cycle. It passed F `reset_mem` and the rest of the runs below,
but it cost the F copy its timing out of context, and a version of the wait
that compared the lanes' fill counts kept the count adders that synthesis
had removed before:

| F copy, `flow/unit_timing.sh engine_copy 120`, `-G PIXELS=2` | LUT4 | CCU | FF | Seed 1 | Seed 2 |
|---|---|---|---|---|---|
| commit 033f7b4, before the fix | 11,477 | 1,994 | 15,340 | 131.79 MHz | 125.63 MHz |
| lanes cleared on every flush cycle (commit 54317a4) | | | | 108.53 MHz | 118.55 MHz |
| wait on the lanes' fill counts (not committed) | 11,550 | 2,034 | 15,377 | 116.81 MHz | 126.47 MHz |
| wait on the lanes' head valids (commit 8ea4825) | 11,490 | 1,994 | 15,341 | 115.47 MHz | 132.12 MHz |

The committed fix adds 13 LUT4 and one flip-flop to the copy, and seed 2
gains, but seed 1 misses the 120 MHz asked of the engine domain. Its worst
path runs from the fetcher's pop register to the clock enable of a lane's
block RAM, 7.1 of 8.7 ns of it routing, through logic that the fix did not
change. This is a listed miss, and no seed other than 1 and 2 was run.

G. A `clk_cap` reset whose `RESET` write lands in a read's latency stops the
engines for good (S and F `reset_cap` with `+reset_land=read_latency`): one
command of each affected crossing is never answered, S then reaches the time
limit and F stops sending. A trace of HyperRAM 0's engine port in F showed
the cause. Two commands of the port were aborted 30 ns apart, the first a
read that the crossing pads with zero words. `mem_port_cdc` takes the second
abort as the padded read's own response, because its head has not moved on,
so the second command's response is lost.

    [  1690.277 us] FAIL port rule, every command taken from an engine answered within 20 us: tb_top.g_s.dut.engine_cross[0].port.rule: the command taken at 1670.276 us has no response
    [ 12033.131 us] FAIL time limit of 12033.131 us reached in scenario reset_cap

Fixed in commit 00d1f3c. The crossing no longer pads an aborted read. Every
response crosses in the cycle the controller gives it, with the number of
read words that came before it (the response FIFO is 8 bits wide), so the
`clk_mem` side's head moves on at once and a second abort is taken as its own
command's. The engine side delivers the words that crossed and then the
response, and never a word of the next read before it. Because the missing
words never enter the read FIFO, the count of read words owed is cleared
whenever no command is outstanding. Until then the words that an aborted
read never got still count against the read FIFO's room, which can only
hold a read offer back. The `clk_mem` side loses its padding counter and the
compare on the head's length, and the engine side gains one 7-bit compare
beside the one it had in `read_pop`.

The engine side ends an aborted read after the words that its response
counts. That holds only if the controller never gives a read word and a
response in the same cycle, which no assertion checks. The engine monitor
counts the words an aborted read never got as still owed, so its stall
figures after an abort run high, and it checks nothing with them. F's flush
end takes a lane as empty one cycle after its last word and, like the
32-cycle flush, assumes that no word trails later.

The two fixes were run together, Verilator, seed 1, S on the sources of
commit 00d1f3c, F on those of the first fix of F (commit 54317a4) and again
on the committed one (commit 8ea4825). Neither fix of F changes S's logic.

| Case | S, commit 00d1f3c | F, commit 54317a4 | F, commit 8ea4825 |
|---|---|---|---|
| reset_mem, read latency | 969 passed | 475 passed | 475 passed |
| reset_mem, write burst | 969 passed | 475 passed | 475 passed |
| c1, read latency | 1273 passed | 620 passed | 620 passed |
| c1, write burst | 1273 passed | 620 passed | 620 passed |
| reset_cap, read latency | 973 passed | 477 passed | 477 passed |
| reset_cap, write burst | 973 passed | 477 passed | 477 passed |
| reset_mem | 968 passed | 474 passed | 474 passed |
| reset_cap | 972 passed | 476 passed | 476 passed |
| lost | 1214 passed, 1 failed (H) | 629 passed | 629 passed |
| edge_mem | 1211 passed, 10 failed (C, D, `LOST`) | 766 passed, 5 failed (C, D) | 766 passed, 5 failed (C, D) |
| edge_cap | 976 passed | 480 passed | 480 passed |
| normal | 739 passed | 333 passed | 333 passed |
| linkdrop | 2783 passed | not run | not run |
| errors | 1506 passed | not run | not run |
| writes | 988 passed | not run | not run |
| irq | not run | 957 passed | 957 passed |
| c3 | not run | 476 passed | 476 passed |

Before the fixes F `reset_mem` and `c1` with the reset in a read's latency
failed 20 checks each, F `lost` 30, and `reset_cap` in a read's latency 4
in S and 5 in F. S `edge_mem` also fails the final `LOST` check, because
its reset adds four copies to `LOST` and the scenario's reset does not add
them to the expected figure. The run on the unchanged sources of commit
033f7b4 fails the same 10 checks, so the check came with the `LOST` checks
after this record's runs, and the testbench, not the RTL, is wrong there.
On commit 54317a4 `tb/selftest/run_selftest.sh` (15 passed),
`tb/mem/run_slice.sh` (plain 10,090 and linked 14,049 passed),
`tb/mem/run_mem.sh` (189 passed) and `make sim-engine` (small S 201, small F
94 passed, the corrupt S case caught) pass. On commit 8ea4825 `make lint`
gives no warning, `make sim-engine` passes with the same counts, and
`make box-paths` reports 0 of 321 nets
between boxes over, as on commit 54317a4.

Planted fault F18, drawn from the lines of commit 00d1f3c, drops the
negation of the new term in the engine side's `read_pop`. F `reset_cap`
with the reset in a read's latency catches it (`flow/mutate.py --run F18`),
but already in the first frame, before the reset, because the fault stops
every read:

    [   968.208 us] FAIL port rule, every command taken from an engine answered within 20 us: tb_top.g_f.dut.engine_cross[0].port.rule: the command taken at 948.207 us has no response

`mem_port_cdc` alone (`flow/unit_timing.sh mem_port_cdc`, 133 MHz, seeds 1
and 2) before and after the fix of G:

| Sources | LUT4 | CCU | FF | `clk_mem` | `clk_eng` |
|---|---|---|---|---|---|
| commit 033f7b4 | 493 | 101 | 440 | 157.0 and 156.6 MHz | 131.5 and 141.6 MHz |
| commit 54317a4 | 465 | 90 | 432 | 148.0 and 155.8 MHz | 127.0 and 127.2 MHz |

Before the fix the longest `clk_mem` path of seed 1 started at the response
abort that loaded the padding count. After it the longest paths of both
clocks lie in the FIFOs (the write FIFO's pointer to its storage's write
enable on `clk_eng`, 5.4 of 7.9 ns routing), not in the changed logic. The
`clk_eng` side stays above the 120 MHz asked of the engine domain, and the
script's FAIL for it is against 133 MHz.

Not run on these sources: the other scenarios of `make sim-top-all`, seeds
other than 1, the full-size runs, the netlist smoke test, the F copy's
timing on seed 3 and hold. The planted fault F18 was run on the tree of
commit 54317a4.

H. S `lost` counts four done reports in `STALE` for two frames running at
the `clk_mem` reset. The other two copies had their results held for the
output reader, and all four reported a done at the restarted scheduler in
the first cycles after the release (a trace of the engine interface
crossings, not committed). The interface document counts the report of a
frame that runs at the reset in `STALE`. A second reset with every copy idle added
none. `LOST` itself counted exactly the four copies with a frame running or
results held, and a second write with the bit set, a reset with nothing
outstanding and the clear behaved as the interface document says.

    [  1991.178 us] LOST 0 to 4, the scheduler had 4 to 4 copies outstanding at the write
    [  1991.178 us] FAIL STALE counted 4 for 2 frames running at the clk_mem reset

H is a fault of the testbench, not of the RTL. A trace of the scheduler
showed all four copies running and none holding results when `mem_rst_n`
fell (`run_valid` 1111, `result_busy` 0000), and all four engines aborted
frames with the tags 4 to 7. By the interface document each of the four
reports counts in `STALE`, so 4 is right. The scenario reads
`port_rules_pkg::running_at_reset` in the same time step as the fall of
`mem_rst_n`, before the process that sets it has run, and takes the value of
the variable's random initial state.

    [1684178333] running_at_reset read 1001
    [1684178334] running_at_reset one ps later 1111

The check was left as it is, so S `lost` still fails on it.

## Runs after the fixes of C, D and E

The scenarios below were run again on commit dc34107, Verilator 5.046, seed
1, three runs side by side at most. The first columns are the runs above, on
commit 86e7d87, whose testbench counted fewer checks in some scenarios.

| Case | S before | S after | F before | F after |
|---|---|---|---|---|
| edge_mem | 1210 passed, 10 failed | 1460 passed, 1 failed (testbench) | 765 passed, 5 failed | 623 passed |
| edge_cam | 1458 passed | 1459 passed | 469 passed, 2 failed | 472 passed |
| edge_cap | 975 passed | 976 passed | 479 passed | 480 passed |
| lost | 1212 passed, 2 failed | 1214 passed, 1 failed (H) | 598 passed, 30 failed | 599 passed, 30 failed (F) |
| reset_mem | 964 passed, 4 failed | 968 passed | 470 passed, 4 failed | 474 passed |
| reset_cap | 969 passed | 972 passed | 473 passed | 476 passed |
| reset_cam | 1700 passed | 1709 passed | 758 passed | 763 passed |
| linkdrop | 1284 passed | 2783 passed | 697 passed | 1324 passed |

The rest of CI's scenarios passed as well: S `normal` 739, S `errors`
1506, S `writes` 988, S `reset_cap` with
`+reset_land=write_burst` 973, F `irq` 957, F `c3` 476 and F `normal` 333
checks. The two `linkdrop` runs used commit 7200340, which differs from
dc34107 only in the reset of the held start and has no reset in that
scenario.

S `edge_mem` fails on the `LOST` check at the end of the run, which expects
the figure that the scenario's resets added. Its reset goes through
`reset_domain_held`, which does not add to `lost_expected`, while the four
copies that ran at the reset rightly added 4:

    [  1720.658 us] engine copy 0: frame aborted after 19177 cycles
    [  5117.641 us] FAIL LOST 4, the clk_mem resets added 0

F `edge_mem` passes because no copy was outstanding at its reset. Neither this
check nor that of H was changed.

Two planted faults were drawn from the new capture lines and both were caught
(`flow/mutate.py --run F18 F19 --jobs 1`, after both checks passed on the
unchanged tree in 119 and 202 s). They were drawn as F18 and F19 beside
the fix of miss G, whose row took F18, and are F19 and F20 in the table:

| Fault | Line | Check | Result |
|---|---|---|---|
| F19 | `cam_capture.sv` 45, `&&` to `\|\|` in `line_edge` | F `edge_mem` | caught, no datagram for 16 frame periods |
| F20 | `cam_capture.sv` 50, `&&` to `\|\|` in the start condition | F `edge_cam` | caught, no datagram for 16 frame periods |

Both break every frame, so they show that the checks see the new lines, not
that they see a subtle fault there. The fix of C has no row, because its
lines (one synchronizer and a port connection) hold none of the operators.

`make box-paths` on commit dc34107 gave 0 of 321 nets over, and `make lint`
passed for both variants. The camera port alone reached 142.21 MHz on
`clk_mem` and 233.05 MHz on `cam_pclk` at 133 MHz, seed 1 only
(`UNIT_SEEDS=1 flow/unit_timing.sh cam_port`, commit 7200340), against 136.8
to 147.8 MHz on seeds 1 and 2 before. `tb/selftest/run_selftest.sh` passed
15 of 15.

## The two testbench defects, mended

Both remaining failures were in the testbench, and both were mended after the
fixes above had been merged (commit 920af51). Neither check was eased.

- H: `scenario_lost` waited for `mem_rst_n` to fall and read
  `running_at_reset` in the same time step, before the port rules' own
  `negedge` process had set it, so it read the value of the reset before.
  The scenario now reads it 1 ps later. The STALE check still compares the
  count with the copies running at the reset, and S `lost` passes it with
  four.
- S `edge_mem`: `reset_domain_held` did not add to `lost_expected`, so the
  end-of-run check expected LOST to stay at zero through a reset that four
  running copies crossed. The task now reads LOST before the reset and after
  the release and holds the rise between the copies that the engine monitor
  saw running through the reset and the variant's copy count, as
  `reset_domain` does, and sets `lost_expected` from it. `scenario_lost`
  sets `lost_expected` to zero after its clearing write.

| Run (commit 920af51's testbench on the RTL of 9b6fc47) | Result |
|---|---|
| S `edge_mem` | 1,462 passed, 0 failed |
| S `lost` | 1,216 passed, 0 failed |
| F `edge_mem` | 624 passed, 0 failed |
| F `lost` | 630 passed, 0 failed |
| S `edge_mem` with the register bank's LOST increment tied to zero | 1,461 passed, 1 failed |

The run with the LOST increment removed shows the new check failing:

    [  1919.313 us] FAIL LOST rose by 0 at the held clk_mem reset, expected 4 to 4

No scenario named in this record failed on its last run, but the last runs of
`reset_eng`, `c6`, `edge_eng`, `edge_cap`, `reset_cam` and the placed resets
were made on the branches of the fixes, before the merge. The whole of
`make sim-top-all` was not run on the merged sources. What ran on them is the
table above and CI's scenarios (a clean-clone `.ci/run` of commit 920af51
passed in 12 min 50 s).

## Every scenario on the merged sources

`make sim-top-all`'s list (29 scenarios a variant, the three placed resets in
both places, and F `c3`, 71 runs) was run on the testbench of commit 920af51
and the RTL of 9b6fc47, Verilator, seed 1, first four at a time and then one
at a time beside the full-size runs. Four runs cut by the change from four to
one were run again.

| | S | F |
|---|---|---|
| runs passed | 35 of 35 | 36 of 36 |
| runs failed | 0 | 0 |

Every run passed, the reset misses' scenarios among them (`edge_mem`,
`edge_cam`, `lost`, the placed `reset_mem`, `reset_cap` and `c1`, `reset_eng`,
`c6`, `edge_eng`). The four runs that the change of parallelism cut (S
`edge_cam`, `edge_rxc`, `edge_ctl` and `lost`) ended without a summary line
and passed when run again.
## Not checked

`LOST` was not driven to its saturation at 0xFFFF. The interface document
says its figure is the scheduler's state at most 100 ns before the `RESET`
write, while the register bank adds it when the `clk_mem` request rises,
which the drained reset now puts up to 1.02 µs after the write. The test
compares with the state before the write, and no frame started or ended in
that time in these runs, so the difference went unseen. The port rules run in
Verilator only. The Icarus build of the testbench stops at the device
model's `cr0()[7:4]`, a select of a function's result, which came with the CR0
write; with that line rewritten locally the testbench and these files build
and start in Icarus, and no Icarus run was made to its end. Seeds other than
1 were not run.
