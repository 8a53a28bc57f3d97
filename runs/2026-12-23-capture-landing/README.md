# Trained read capture, ready to land

The trained read capture of `runs/2026-12-23-trained-capture` failed two
checks of a clean-clone `make ci`: the F `edge_mem` scenario, which is the
check of planted fault F19 and so also the planted-fault baseline, and the
region check of both variants. Both are mended here, and the region check
then showed that the camera boxes no longer held the capture's logic within
80 %, so those boxes were widened.

## Frame at a clk_mem release

`tb/run_top.sh -v F -n edge_mem` on commit e13e3cf failed four checks:

    [  2430.728 us] FAIL camera 0: frame 3, which started on the first cycle after the release, was not sent
    [  4816.056 us] FAIL camera 0: CAPTURED 10, camera sent 11 frames, none cut
    run_top: FAILED, summary: 773 passed, 4 failed

and the same two for camera 2. A copy of the tree with a print on every
abandon and training showed the cause. After the release the controller
wrote CR0 and began its start-up training 0.1 µs later, and the training
held the device until 59.3 µs after it began. The camera's frame started
with the release, and the CI camera timing makes a 44-pixel row every
2.2 µs, so the 512-pixel frame buffer was full 30.8 µs into the training
and the writer abandoned the frame (`overflow=1` on the abandon). The same
would happen at full size in F when a start-up training needs its three
tries, which meet two output rows of 14 bursts against the buffer's 16.

The controller now takes the camera port's writes between the transfers of
a start-up training, one burst after each, and no other command
(`hram_ctrl.sv`, interface timing, When training runs). Writes need no read
capture and no frame slot reaches the training block, so the sweep is
unchanged. The first version of the change still failed the scenario,
because a training read that was still collecting its words held back the
port it had been handed, and that was the camera port, the last one served.
The arbiter now ignores a collecting training read for this.

| F `edge_mem` | Checks passed | Failed | Start-up training | Camera bursts in it |
|---|---|---|---|---|
| commit e13e3cf | 773 | 4 | 59.3 µs | 0 |
| camera writes, read still held | 773 | 4 | 59.3 µs | 1 |
| commit d86e768 | 923 | 0 | 72.6 and 73.4 µs | 16 and 17 |

With the final sources S `edge_mem` passed 1,715 checks, S `edge_cap` 981,
F `edge_cap` 629 and F `edge_mem` 923.

## Pacer region and box fill

On commit e13e3cf 702 cells had no region: 138 named after the pacer, 436 of
the read-capture crossings to `clk_ctl` and 128 `clk_ctl` holding
registers of the capture settings. The crossings now join their camera's box
and the holding registers the control box. The pacer serves all four devices
and goes to the hub. Flattened, many of its cells took the names of the
camera events they count (`event_cross[0].captured.src_pulse_...`) and fell
into the camera boxes, and `make box-paths` found 7 of 360 nets between
boxes over its limit. Kept as its own hierarchy, with its events registered
where they arrive and its request registered in each controller, it gives 0
of 352.

The region check then printed the camera boxes over 80 % of their LUTs,
because the capture adds about 320 LUT sites to each camera region (the
HyperRAM unit alone grows from 628 to 906 `LUT4` and from 48 to 78 `CCU2C`
when synthesized by itself). Each camera box was widened by one or two
columns on its engine side.

| Box, LUTs | Before | After |
|---|---|---|
| camera0 | 5,080 / 6,160 (82.5 %) | 5,080 / 6,424 (79.1 %) |
| camera1 | 5,065 / 6,336 (79.9 %) | 5,065 / 6,424 (78.8 %) |
| camera2 | 5,064 / 6,240 (81.2 %) | 5,064 / 6,416 (78.9 %) |
| camera3 | 5,072 / 6,336 (80.1 %) | 5,072 / 6,424 (79.0 %) |
| S engines, sites outside the boxes | 36,091 / 47,264 (76.4 %) | 36,091 / 46,648 (77.4 %) |
| F engines, sites outside the boxes | 31,619 / 47,264 (66.9 %) | 31,619 / 46,648 (67.8 %) |

    regions: camera0  cells   8583  DSP   5/  5  EBR   5/  5  LUT   5080/  6424  FF   3426/  6424
    regions: engines fill 77.4% of the 46648 LUT sites outside the boxes, over the 75% target
    regions: every region holds its sites

`make region-check` passes for S and F, including its two cases that must
fail. `make shell-place` packed every shell cell inside its box
(`shell_pack: camera0 8573 cells, 0 outside its box`), the control box at
69 % of its flip-flops.

## Overrun at the top level

`make -j3 sim-top` passed every run but `top-S-overrun`, whose 120 µs camera
frames end in a training of about 60 µs on every device, so the devices
were busy 92 % of a steady window and the run was still reading its
counters when it met the overall time limit of 2 ms and 40 frame periods:

    [  6861.414 us] FAIL time limit of 6861.414 us reached in scenario overrun
    run_top: FAILED, summary: 1185 passed, 1 failed

Commit e13e3cf fails the same way at the same time, so neither fix above
causes it. The limit was written before the capture, when nothing in a
frame took a fixed time, and the testbench now gives each frame 70 µs more
for its training. The run then passed all its checks at 7,017.9 µs
(1,215 passed, 0 failed). No check of the scenario was changed.

## Planted faults

`make mutants JOBS=3` on the sources of commit a07cc19 took 22 min 40 s:

    mutate: 'tb/run_top.sh -v F -n edge_mem' passes on the unchanged tree in 298 s
    mutate: F19 rtl/cam/cam_capture.sv:45 and-to-or: caught by 'tb/run_top.sh -v F -n edge_mem' in 215 s (run_top: FAILED, summary: 19 passed, 1 failed)
    mutate: 24 faults caught, 2 proved equivalent, 3 listed misses (F17, F21, F27)

All nine checks passed on the unchanged tree. F22 to F25 are caught by the
read-capture sweep, F21 survives it as listed, and F07 and F12 were proved
equivalent again.

## CI

`make ci JOBS=3` in the worktree, with an empty build folder, on commit
9e8250a passed in 3,223 s. Both variants synthesized, packed and passed the
region check, every one of the 14 top-level runs passed (`top-S-overrun`
1,215 checks, F `irq` 1,265), the read-capture sweep 198 checks, the
capture pack test 5 of 5, the engine testbench its four cases and the
flipped byte, the model 193 tests with 22 mutants caught, the flow 87 tests
with 2 expected failures, the equivalence tests 8, `make formal` its proof
and both planted delays, and the planted faults gave the same 24 caught, 2
equivalent and 3 listed misses. It ran with 3 jobs, not the 12 of
`.ci/run`, and not from a clean clone.

## Not checked

No full-device place and route was made with the widened boxes, and the S
engines' fill moves further past its 75 % target. The start-up rule for
camera writes has had no design review. The start-up try of up to 117.8 µs
with a camera burst after every transfer is calculated, and the runs above
saw at most 73.4 µs.
