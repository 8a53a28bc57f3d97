# Fill accounting

The full device has not routed since the shell was locked in its boxes, and
the cause given for it is the fill. This run counts where the logic cells go,
after packing and in nextpnr's own terms, so that the units and structures
that exceed their figures can be named.

## What was run

`flow/area_account.py` on the synthesized netlists of commit 1aa00cf (RTL of
commit fa0b2ac), S synthesized whole and F composed from it, with the boxes
of `flow/floorplan.py` at that commit:

    make area-account VARIANT=S
    python3 flow/area_account.py --variant F --netlist build/synth/F/hcnn.json --out build/area/F

Each run packs the netlist in nextpnr-ecp5 0.11.1, lists every packed cell
from a `--pre-place` script and takes about 50 s. Both runs passed their own
checks. Every cell had a unit, and the carry and RAM counts after packing
equal nextpnr's counts before it:

    before packing (nextpnr): logic 41725, carry 16638, RAM 3520, RAMW 1760, FF 55113
    after packing (counted):  logic 41728, carry 16638, RAM 3520, RAMW 1760, FF 55073, and nextpnr's own 5436 carry feed cells and 2 constant drivers

The 40 flip-flops fewer after packing are the DQ and RWDS registers, which go
into the I/O cells. The logic LUTs are not compared, because the packer
removes and adds a few (3 more in S, 3 in F).

`tests/flow/test_area_account.py` runs the script on a small cell list. It
failed once as it should, with the script changed to take any cell mode as
logic: `test_an_unknown_cell_mode_fails` reported the miss.

## Results

Per region, S (the shell is the same in F):

    unit           logic  local const  carry  feed-in  feed-out  dead feed  RAM  RAMW  LUT sites  FF    sets
    control        1629   1            310    82       6         76         80   40    2224       2181  119
    hub            1200   0            304    46       24        22         0    0     1596       3299  108
    network        2255   0            656    122      12        110        80   40    3275       3327  104
    camera0        3042   12           1110   234      18        216        428  214   5274       3418  162
    engine0 (S)    6055   28           2732   382      56        328        412  206   10199      8127  228
    engine0 (F)    11486  57           4014   526      64        464        748  374   17733      15357 295

Against the fill limits:

    camera0   LUT   5274 of   6512 (81.0%), 65 over 80%
    engines   LUT  40798 of  44016 outside the boxes (92.7%), 7786 over 75%     (S)
    engines   LUT  35429 of  44016 outside the boxes (80.5%), 2417 over 75%     (F)

| Figure | S | F |
|---|---|---|
| shell LUT sites (Units table 17,000) | 28,228 | 28,228 |
| engine LUT sites (Units table 34,000) | 40,798 | 35,429 |
| carry feed cells added by nextpnr, whole device | 5,436 | 4,480 |
| of which feed-outs with no load | 2,384 | 2,000 |
| EBR per engine copy (specification 42 / 75, requirements 24 / 46) | 42 | 75 |

The sub-block split and the ranked savings are below. The largest finding is that nextpnr adds a feed-out `CCU2C`
after every chain whose last `COUT` has a net, even a net with no load. 1,192
of the 1,361 feed-outs of S drive nothing. They cost 2 LUT sites each, so
2,384 sites in S and 2,000 in F. The next is the pointwise result FIFO, which
keeps four 320-bit (S) or 640-bit (F) results in 16-deep LUT RAM, so 692 and
2,019 LUT sites per copy.

## What was not done

No saving was built or measured, so each estimate in the floorplan section
is a count of the cells that a change would remove, not a result. The
source of the 1,059 logic LUTs under the name of F's result FIFO was not
traced. The rates with a smaller weight buffer were not computed. The boxes
used are the ones of commit 1aa00cf, and the box fills change with the
boxes being redrawn. The F netlist was copied from the build of that commit,
not synthesized here, so `make area-account VARIANT=F` itself was not run.

## Sub-blocks and ranked savings

These were kept in the floorplan document until the release of commit
e58f079 and moved here, because the boxes, the shell and the engines have
changed since. Sites per engine copy 0, commit 1aa00cf:

| Sub-block | S sites | F sites | S EBR | F EBR |
|---|---|---|---|---|
| `pointwise` | 3,262 | 5,536 | 28 | 44 |
| `pointwise.result_fifo` | 692 | 2,019 | 0 | 0 |
| `depthwise` | 1,462 | 4,469 | 13 | 23 |
| `reader` with its FIFOs | 2,083 | 2,922 | 0 | 4 |
| `writer` with its FIFOs | 1,372 | 1,380 | 1 | 4 |
| copy sequencer and ports | 1,328 | 1,407 | 0 | 0 |

The shell's 28,228 sites lay mostly in logic that the Units table does not
list: the 36 burst slices (5,868), the four engine crossings (4,204 on
`clk_mem` and 168 in the hub) and nextpnr's carry cells (2,372). The camera
ports took about 2,225 sites each against 1,500, the scheduler 1,409 against
800, and each HyperRAM unit with its burst merger about 866 against 1,500.

The savings were ranked as follows, each a count of the cells that a change
would remove: the dead feed-outs (328 sites per S copy, 464 per F copy and
1,072 in the shell), the pointwise result FIFO read and written by lane pair
(about 290 sites per S copy and 380 per F copy), the engine crossing's write
FIFO in one `DP16KD` (about 240 sites per camera box), the middle register
of `cfg_copy` (about 620 flip-flops in the hub and 195 in the network) and
the carry feed-ins (382 per S copy, 526 per F copy, 1,186 in the shell, with
no single structure dominating). The dead-carry pass, the EBR write FIFO and
the single-register configuration copy were built later (run records
"Full device with hard-block boxes" and "Shell area" of 2026-12-23).
