# Flip-flops locked apart from their LUT

## Cause

Router2 stopped in its first pass on both variants of commit 83518f6 with
the shell locked from `make shell-place`:

    ERROR: Failed to route arc 3.0 of net 'engine_cross[2].port.command_fifo.rd_side_up_TRELLIS_FF_Q_const1_Z', from X115/Y36/F0_SLICE to X117/Y32/DI0_SLICE.
    ERROR: Failed to route arc 3.0 of net 'engine_cross[2].port.command_fifo.wr_side_up_TRELLIS_FF_Q_const1_Z', from X115/Y37/F0_SLICE to X116/Y35/DI4_SLICE.

In nextpnr-ecp5 a flip-flop's `DI` wire has one driver, the `F` output of
the LUT in the same slice half (read from the device's pips with a Python
script run inside nextpnr). nextpnr's packer pairs a LUT with the first
flip-flop of its fanout that it meets in the netlist's cell order, feeds that
one through `DI` and moves the others to `M`. The constant drivers of the
local constant pass feed four flip-flops each (the `rd_side_up` and
`wr_side_up` flags of one engine crossing's FIFOs), and the shell netlist
and the variants' netlists list these cells in different orders. So the shell
placement paired the LUT with one flip-flop, the variant's packer with
another, and the lock bound that second flip-flop, now fed through `DI`, in
another slice. No router can reach it: router1 would have stopped with the
same error when it took the arc from its queue. Two flip-flops in each
variant were affected.

The release runs of commit 83518f6 were stopped after about 20 minutes of
routing because of this; no figure from them is used.

## Fix

`flow/shell_lock.py` now swaps each flip-flop that the variant's packer
feeds through `DI` with the flip-flop that the shell placement put beside
the LUT, when that one takes its data through `M` and has the same clock,
enable, set/reset and modes, and fails the lock when any such flip-flop is
left apart from its LUT (commit e5a5833).

| Lock | S | F |
|---|---|---|
| before, flip-flops apart from the LUT on their `DI` | 2 | 2 |
| after, swapped | 2 | 2 |
| after, apart | 0 | 0 |

With the swap left out, the lock of F fails:

    shell_lock: engine_cross[2].port.write_fifo.wr_side_up_TRELLIS_FF_Q is locked apart from the LUT on its DI
    shell_lock: engine_cross[2].port.write_fifo.rd_side_up_TRELLIS_FF_Q is locked apart from the LUT on its DI
    shell_lock: 2 flip-flops locked apart from the LUT on their DI

`tests/flow/test_shell_lock.py` (in CI) passes a swap and an unchanged
pairing and fails a partner of another control set and a partner fed
through `DI` itself.

## Router2 on the mended lock

F seed 5 of commit e5a5833 (three threads, `PNR_ROUTER=router2`) got past
the first pass. Its overused wires fell and then rose again, and the run was
stopped after iteration 13, as in the earlier trials on fuller placements:

| Iteration | 1 | 2 | 4 | 6 | 8 | 10 | 11 | 12 | 13 |
|---|---|---|---|---|---|---|---|---|---|
| Overused wires | 91,606 | 55,165 | 26,573 | 18,031 | 14,567 | 13,670 | 13,460 | 13,708 | 13,917 |

Router2 was not tried on S.

## Not checked

Whether the earlier full-device runs since the shell lock came in (commit
d13d6b8) carried the same apart flip-flops was not checked; none of them
finished routing, so none reached the arc or showed the error.
