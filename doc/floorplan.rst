Floorplan
=========

The shell sits in seven region boxes along the top and side edges of the die,
next to its pins, and the engine copies take the middle. The boxes are the
same in both variants, and so is the shell's placement inside them, because
both variants' runs lock one shell placement. This document gives the boxes,
how their sizes follow from what they hold, and how you rebuild the
placement.

Boxes
-----

Coordinates are tiles, inclusive, as nextpnr-ecp5 numbers them for the
LFE5U-85F (126 by 95 tiles, the clock spine between columns 64 and 69). The
multipliers lie in rows 10, 34 and 58 and the block RAMs in rows 22, 46, 70
and 82, 52 sites to a row, and these rows hold no logic. ``flow/floorplan.py``
holds the table that every script reads.

A box is drawn as logic rectangles that stop short of every hard-block row,
and one-row rectangles over exactly the multipliers and block RAMs that its
unit binds. The engines therefore keep every other hard block of the die, in
the area of the copy that uses them.

========  =================================  ===========================  ==========================================
Region    Logic (x0, y0, x1, y1)             Hard blocks                  Contents
========  =================================  ===========================  ==========================================
control   (1, 1, 37, 9), (26, 11, 37, 21)    DSP (35, 10),                register bank, SPI slave, host window,
                                             EBR (31..35, 22)             descriptor store, reset control, HyperRAM
                                                                          reset, the ``clk_ctl`` synchronizers, the
                                                                          read-capture settings on ``clk_ctl``
hub       (38, 1, 69, 9), (38, 11, 69, 16)                                scheduler, the ``clk_mem`` and
                                                                          ``clk_eng`` configuration copies, the
                                                                          read-capture pacer
network   (70, 1, 125, 9),                   EBR (91..93, 22)             network unit and its ``clk_eth``
          (70, 11, 125, 11),                                              configuration copy
          (90, 12, 99, 16)
camera0   (1, 11, 25, 21),                   DSP (1..13, 10),             camera port 0, HyperRAM unit 0 with its
          (1, 23, 26, 33), (1, 35, 25, 45)   EBR (1..13, 22)              slices and burst merger, engine crossing
                                                                          0, frame events of camera 0, read-capture
                                                                          crossings of HyperRAM 0
camera1   (1, 47, 20, 57),                   DSP (1..13, 34),             the same for camera 1 and HyperRAM 1
          (1, 59, 19, 93) less rows          EBR (1..13, 70)
          70 and 82
camera2   (102, 12, 125, 21),                DSP (110..119, 10),          the same for camera 2 and HyperRAM 2
          (99, 23, 125, 33),                 EBR (111..120, 22)
          (99, 35, 125, 45)
camera3   (106, 47, 125, 57),                DSP (110..119, 34),          the same for camera 3 and HyperRAM 3
          (107, 59, 125, 93) less rows       EBR (111..120, 70)
          70 and 82
========  =================================  ===========================  ==========================================

Each camera shares a side bank with its HyperRAM (see the pin plan), so the
camera, its memory and the memory's side of the engine crossing share one
band along that edge. The hub sits at the top middle because the scheduler
talks to every camera, every engine crossing and the network, and the
``clk_mem`` configuration copy feeds all four cameras. The read-capture pacer
is there for the same reason, because it takes every camera's
``frame_done`` and asks every HyperRAM unit for its trainings. It keeps its
own hierarchy in synthesis, so that all its cells carry its name and none
takes the name of a camera event. The control unit takes
the top left corner beside the SPI pins, and the network the top right beside
the RGMII pins.

Cameras 1 and 3 take their multipliers from row 34, 13 rows above their
bands, because S's two lower copies need 24 multipliers each and row 58
holds only 28 on the left of the spine and 24 on the right. The logic tiles
beside those multipliers belong to camera 0's and camera 2's boxes, so no
flip-flop of camera 1 or 3 can be placed next to them. The resampler's multipliers
therefore use the ``MULT18X18D``'s own operand and output registers on
``clk_mem``. The route to a multiplier and the route back each take a cycle
from a logic flip-flop to a register of the block or back, and the multiply
runs between the block's registers. The product is registered once more in
the logic beside its users, which keeps the resampler's latency.

In the shell routed alone (router1, seed 1), the worst routed operand and
product nets of cameras 1 and 3 took 2.52 and 2.79 ns. With the flip-flop's
clock-to-output, the block's clock-to-output (0.58 ns) and its setup, the
longest path to or from a camera 1 or 3 multiplier is 3.37 ns, against 2.47
ns for cameras 0 and 2 and a 10 ns ``clk_mem`` period. The run record
"Camera multiplier registers" of 2026-12-23 has the figures.

Sizes
-----

A box holds its unit's multipliers and block RAMs with at most one to spare,
and its LUTs and flip-flops fill no more than 80 % of its sites. The hub and
the network hold mostly flip-flops, whose slices must share a clock, reset
and enable, and at 78 and 76 % of their flip-flops the packer once left 44
and 41 of them without a site, so both are drawn at about 61 and 72 %. The
control unit's register bits are spread over many enables, and its box was
drawn at 65 %, where the bisection seats every one of them. It still does at
the 69 % of its flip-flops that the read-capture registers bring. The boxes were
drawn again after the shell lost 1,275 LUT sites and 1,285 flip-flops
(specification, Resources) and the carry pass removed its unread carry
cells, and each camera gained a block RAM for its write FIFO. The trained
read capture then added about 320 LUT sites to each camera region, which put
the camera boxes at 79.9 to 82.5 % of their LUTs, so each camera box was
widened by one or two columns on its engine side, 88 to 264 LUT sites. The
figures are what the region check printed for the netlists of commit
95c05c9. The F and shell netlists are S's with another engine region, so
their shell figures are the same. ``make shell-place`` packed every shell
cell of that netlist into these boxes.

========  ===========  ===========  ==============  ==============
Region    DSP          EBR          LUT             FF
          need / have  need / have  need / have     need / have
========  ===========  ===========  ==============  ==============
control   1 / 1        3 / 3        2,351 / 3,360   2,321 / 3,360
hub       0 / 0        0 / 0        1,784 / 3,584   2,282 / 3,584
network   0 / 0        2 / 2        3,165 / 4,360   3,135 / 4,360
camera0   5 / 5        5 / 5        5,080 / 6,424   3,426 / 6,424
camera1   5 / 5        5 / 5        5,065 / 6,424   3,456 / 6,424
camera2   5 / 5        5 / 5        5,064 / 6,416   3,424 / 6,416
camera3   5 / 5        5 / 5        5,072 / 6,424   3,456 / 6,424
========  ===========  ===========  ==============  ==============

The boxes hold 36,992 LUT sites, which leaves 46,648 outside them. The
engines are not boxed. Each copy has an area, a quadrant in S and a half in
F, whose multipliers and block RAMs outside the boxes are its own. S's
quadrants meet at row 57 rather than at the middle of the die, because the
shell's boxes take most of the top rows, and between columns 63 and 64, so
that the upper right quadrant keeps the 42 block RAMs of a copy. The four
quadrants hold 11,352 to 12,256 logic sites outside the boxes each. Before
placement every engine multiplier and block RAM is bound to the free site of
its area nearest the middle of the area's logic, and never to a site in a
box.

========  ==========  ======================  ======================
Variant   Copy        DSP need / outside      EBR need / outside
========  ==========  ======================  ======================
S         engine0     24 / 45                 42 / 46
S         engine1     24 / 28                 42 / 49
S         engine2     24 / 38                 42 / 43
S         engine3     24 / 24                 42 / 45
F         engine0     56 / 73                 75 / 95
F         engine1     56 / 62                 75 / 88
========  ==========  ======================  ======================

The engines' logic has a target of at most 75 % of the LUT sites outside
the boxes, which the region check reports. On the netlists of commit 95c05c9
F's engines need 31,619 LUTs (67.8 %), within it, and S's 36,091 (77.4 %),
about 1,100 LUTs over it. Before the camera boxes were widened for the
trained read capture, S's engines needed 35,856 of 47,264 (75.9 %) on the
netlists of commit 11eddde. The engines' logic is kept out of the boxes
(``ENGINE_KEEP_OUT`` in ``flow/floorplan.py``), because the placer otherwise
scatters thousands of engine cells into the slices that the shell leaves
free, 36 to 39 tiles from the rest of their copy, and the full-device run
fills those slices (see Fillers below). S's engines took the free sites of
the boxes too until the fillers came in. The region check fails where a copy needs more hard blocks
than its area has outside the boxes, where a box holds more than one hard
block to spare, and, after binding, where any engine hard block lies in a
box. Before this table the boxes covered whole stretches of the hard-block
rows and held 91 multipliers and 60 block RAMs for a shell that needs 21 of
each. That table is kept as a test case, and ``make region-check`` must fail
on it.

Fill accounting
---------------

``make area-account VARIANT=S`` counts every logic cell after packing, the
way nextpnr-ecp5 places it. It runs ``nextpnr-ecp5`` with
``flow/area_account.py`` as its ``--pre-place`` script, which lists every
packed cell with its unit (``flow/members.py``) and, for flip-flops, its
clock, LSR and CE nets, and then ends nextpnr. The same script then sums the
list per unit and per sub-block. A sub-block is the kept module that holds a
cell plus the first instance below it, with a FIFO instance split out
(``engine_copy.pointwise.result_fifo``). Cells that nextpnr makes itself
take the sub-block of the carry chain they join. The script fails on a cell
of no unit, a cell mode that it does not know, a carry cell that reaches no
design cell, and on carry or RAM counts that differ from nextpnr's own count
before packing. ``tests/flow/test_area_account.py`` holds it to a small
case.

Every packed LUT cell takes one LUT site. The kinds are:

==============  =============================================================
Kind            Cells
==============  =============================================================
logic           ``LUT4`` of the design, with the local constant LUTs of the
                netlist pass
carry           both halves of every ``CCU2C``
feed-in         a ``CCU2C`` that nextpnr puts before a chain to bring in its
                carry, even a constant one
feed-out        a ``CCU2C`` that nextpnr puts after a chain whose carry out
                is used
dead feed       a feed-out whose output net has no load
RAM, RAMW       four RAM LUTs and two write-port LUTs per ``TRELLIS_DPR16X4``
==============  =============================================================

nextpnr also adds one ground and one supply LUT for the whole device. It
adds no pass-through LUT in these netlists.

The table below is from the netlists of commit 1aa00cf (RTL of commit
fa0b2ac), S synthesized whole and F composed from it, with the boxes of the
region table above. The figure is the Units table's, in LUTs, for the units
that a region holds (a camera region holds a camera port and a HyperRAM
controller). The run record "Fill accounting" of 2026-12-23 has the full
reports.

=======  ======  =====  ========  ====  =====  ======  ======  =======  ======  =====
Region   Logic   Carry  Feed-in,  Dead  RAM,   LUT     FF      Control  Figure  Ratio
                        feed-out  feed  RAMW   sites           sets
=======  ======  =====  ========  ====  =====  ======  ======  =======  ======  =====
control  1,630   310    88        76    120    2,224   2,181   119      1,200   1.85
hub      1,200   304    70        22    0      1,596   3,299   108      800     2.00
network  2,255   656    134       110   120    3,275   3,327   104      3,000   1.09
camera0  3,054   1,110  252       216   642    5,274   3,418   162      3,000   1.76
camera1  3,063   1,110  252       216   642    5,283   3,450   162      3,000   1.76
camera2  3,068   1,110  252       216   642    5,288   3,418   162      3,000   1.76
camera3  3,068   1,110  252       216   642    5,288   3,450   162      3,000   1.76
S copy   6,083   2,732  438       328   618    10,199  8,127   228      8,500   1.20
F copy   11,543  4,014  590       464   1,122  17,733  15,357  295      17,000  1.04
=======  ======  =====  ========  ====  =====  ======  ======  =======  ======  =====

The copy rows are copy 0, and the other copies differ by at most 37 LUT sites.
The engines may fill at most 75 % of the LUT sites outside the boxes, and a
box at most 80 % of its LUTs and of its flip-flops. The engines of S need
40,798 of the 44,016 LUT sites outside the boxes (92.7 %) and those of F
35,429 (80.5 %), so S must lose 7,786 sites and F 2,417. The camera0 box is
at 81.0 % of its LUTs, and every other box is within its limits.

The shell takes 28,228 LUT sites against 17,000 in the Units table. Most of
the difference is logic that the table does not list: the 36 burst slices
(5,868 sites), the four engine crossings (4,204 sites on ``clk_mem`` and 168 in
the hub) and the carry cells that nextpnr adds (2,372). The camera ports take
about 2,225 sites each against 1,500, and the scheduler 1,409 against 800,
while the HyperRAM units with their burst mergers take about 866 each against
1,500.

In an engine copy the sites fall on the sub-blocks as follows.

==================================  ======  ======  ===  ===
Sub-block                           S       F       S    F
                                    sites   sites   EBR  EBR
==================================  ======  ======  ===  ===
``pointwise``                       3,262   5,536   28   44
``pointwise.result_fifo``           692     2,019   0    0
``depthwise``                       1,462   4,469   13   23
``reader`` with its FIFOs           2,083   2,922   0    4
``writer`` with its FIFOs           1,372   1,380   1    4
copy sequencer and ports            1,328   1,407   0    0
==================================  ======  ======  ===  ===

Where the sites go
~~~~~~~~~~~~~~~~~~

The candidates below save LUT sites without removing or narrowing anything.
Each figure is an estimate from the counts above. None has been built.

1. Dead feed-outs. nextpnr gives a chain whose last ``COUT`` drives a net a
   feed-out ``CCU2C`` even when that net has no load, and 1,192 of the 1,361
   feed-outs in S have none. A netlist pass like ``flow/local_constants.py``
   that disconnects such a ``COUT`` would save 328 sites per S copy, 464 per F
   copy and 1,072 in the shell (216 in each camera region, which brings
   camera0 to 77.7 %). ``flow/dead_carry.py`` is that pass (see Netlist
   passes).
2. The pointwise result FIFO (``engine_pointwise``, ``result_fifo``) keeps
   four results of 32 bits per lane and pixel in LUT RAM that is 16 deep, so
   three quarters of its 480 (S) or 960 (F) RAM sites hold nothing. The
   writer reads lane pairs of 64 bits, so a FIFO written and read by lane
   pair would need 32 of the 80 RAM blocks in S (about 290 sites less per
   copy) and about 96 of the 160 in F (about 380 less). It must then take a
   pixel's lane pairs in fewer cycles than the shortest pixel time of the
   array, which has not been checked. F's FIFO also has 1,059 logic LUTs under its name, whose
   source was not traced.
3. The engine crossing's write FIFO (``mem_port_cdc``, ``write_fifo``) holds
   240 RAM and RAMW sites and 108 LUTs in each camera region. In one
   ``DP16KD`` it would free about 240 sites per camera box, if the box keeps
   a free EBR site.
4. Configuration copies. ``cfg_copy`` keeps three registers for every
   configuration bit: the held source word, the transfer's destination word
   and the copy. The hub holds 1,867 of its 3,299 flip-flops in them, the
   network 584. Loading the copy from the held source word would remove the
   middle register (about 620 flip-flops in the hub and 195 in the network).
   This saves no LUT site, but the hub and network boxes are sized by their
   flip-flops, so their boxes could shrink and return the tiles to the
   engines.
5. Carry feed-ins. Every chain with a constant or fabric carry-in costs a
   feed-in, 382 sites per S copy, 526 per F copy and 1,186 in the shell. Only
   fewer chains would reduce it, and no single structure dominates (an S
   copy has 191 chains, most of 3 to 9 ``CCU2C``).

Together the first two come to about 2,500 sites in S's engines and 1,700
in F's, against 7,786 and 2,417 needed. The rest of S's excess is in the pointwise
array, the reader and the copy sequencer, which the sub-block reports of the
run record break down further.

Block RAMs
~~~~~~~~~~

An S copy uses 42 EBRs and an F copy 75, as the specification derives them
(section Resources), against 24 and 46 in the Units table of the
requirements. The activation bank (16 and 32) and the line buffer (10 and 20)
make the difference. A line buffer row holds 4 KB (S) or 8 KB (F), and the
largest input row is 3,584 bytes in S (pairs 3 to 13) and 7,168 bytes in F,
so the depth follows from the network. Halving the bank would nearly double
the weight traffic, in the layers that are already bound by memory, so the
rates do need it. The weight buffer's 12 EBRs let a layer of up to 10,240
nonzero weights load once. The rates with a smaller weight buffer were not
computed.

How the shell is placed
-----------------------

nextpnr's placers stall when the boxes are applied as region constraints: the
static and heap placers in their final legalisation, the annealing placer
already in its first placement once a box is fuller than about 60 %. The
reason is that every flip-flop of a logic tile shares one clock and one LSR
net, so a box drawn this tight leaves the legaliser few tiles for a domain.
The flow therefore places the shell in two steps.

1. ``make shell-place`` places the shell netlist alone, with a stand-in for
   the engine region (``flow/engine_standin.sv``), using the static placer
   and no region constraints, with each box's multipliers and block RAMs
   bound inside it. A second nextpnr run locks that placement and runs
   ``flow/shell_pack.py``, which moves every shell cell into its box. Carry
   chains and distributed RAMs keep their shape, a LUT keeps the flip-flop
   it feeds, and lone LUTs and flip-flops take any free half of a slice.
   The atoms of a unit and the tiles of its box are cut in the same
   proportion, along the longer side, until each group of atoms has one
   tile, so a unit fills its box evenly and keeps the order of its
   placement. Lone flip-flops of one clock, reset and enable go in pairs,
   and those of rare control sets are placed first. Each move is kept only
   where nextpnr finds the tile legal. The packer prints each unit's cells
   outside its box, which must be none. Both runs take about eight minutes
   together.
2. ``make pnr VARIANT=S SEED=1`` packs the variant's netlist, maps the shell
   placement onto it by cell name (``flow/shell_lock.py``; the packer's own
   cells are matched by the nets on their ports), binds every shell cell
   there, binds the engines' hard blocks, and places and routes the engines
   around the shell.

Yosys does not map a unit alike in two designs, even when the unit is kept
as its own hierarchy, so the shell is synthesized once. Variant S is
synthesized whole, and F's netlist and the shell netlist are S's netlist with
F's engine region or the stand-in put in place of S's
(``flow/compose_netlist.py``). Every shell cell therefore has the same name
and the same function in all three, and the lock finds each one. After
routing, ``flow/region_report.py`` counts each unit's cells inside its box,
and ``flow/pnr.sh`` fails the run unless all of them are.

Netlist passes
~~~~~~~~~~~~~~

Two passes rewrite every synthesized netlist before any of this, and neither
changes a register's value in any cycle. ``synth`` prints their totals.

nextpnr-ecp5 ends a carry chain with an extra carry cell that brings the
carry out to the fabric whenever the last cell's ``COUT`` has a net, even one
that nothing reads. ``flow/dead_carry.py`` leaves unconnected every ``COUT``
that no cell of its module reads and no port carries, so nextpnr adds no such
cell. On the sources of commit e58f079 it opens 1,220 carry outputs in S's
netlist and 462 in F's engine region.

nextpnr-ecp5 folds constant LUT and carry inputs into the cells, but it routes
every constant address bit of a distributed RAM, every constant multiplier
control and every constant flip-flop input from one ground LUT and one supply
LUT. ``flow/local_constants.py`` gives each group of four or more such inputs
(one RAM, one flip-flop control set, up to four multipliers) a constant LUT of
its own in the same unit, at most 24 sinks to a LUT. On the same sources it
moves 1,100 inputs onto 113 LUTs in S's netlist and 672 onto 68 in F's engine
region.

The region check counts these LUT sites with each set of passes:

=============================  ================  ===============  ===============
Passes                         camera0 box       S engines        F engines
=============================  ================  ===============  ===============
none                           5,320 (82.8 %)    37,324 (80.0 %)  32,471 (69.6 %)
carry                          5,088 (79.2 %)    36,036 (77.3 %)  31,547 (67.6 %)
carry and constants (shipped)  5,100 (79.4 %)    36,100 (77.4 %)  31,615 (67.8 %)
=============================  ================  ===============  ===============

Without the carry pass every camera box needs more than 80 % of its LUTs and
the region check fails, so the pass is needed for the boxes to hold. The
constant pass costs 12 LUTs per camera box and 64 to 68 sites in the engines.
It stays because placements and routes without it had a lower ``clk_eng``. In
S the placer estimated 2.2 to 6.4 MHz less on each of seeds 1 to 4, and seed 1
routed at 94.75 MHz against 101.66 MHz with it. In F seed 1 routed at 95.13
against 98.82 MHz (without this pass and the driver copies below), while the
estimates of F's seeds went either way. The pass also changes the shell
netlist and therefore the shell placement, and part of the difference may
come from there. With the constants kept in the shell and removed from S's
engines only, the estimate was 3 MHz lower on seed 1 and 4 MHz higher on
seed 2, and seed 1 routed at 97.00 MHz. The run record "Netlist passes on
the current design" of 2026-12-24 has the figures.

A third pass, ``flow/split_fanout.py``, copied the driver of every engine net
of 600 or more sinks. It made no copy in S, where no such net is left once the
reset stays whole, and in F its 54 copies changed the placer's ``clk_eng``
estimate by -2.9 to +2.2 MHz over seeds 1 to 3 and lengthened the refined
wiring on each of them, so it was removed. F seed 1 without it routed with
``clk_eng`` at 99.23 MHz, against 98.82 MHz with it. The run records "Local
constants and driver copies on the full device" of 2026-12-23 and "Netlist
passes on the current design" of 2026-12-24 keep its history.

``make equiv-release`` proves each shipped pass equal to its input on every
design module of both variants' release netlists: the top, the shell's kept
modules and each engine region and engine copy of S and F. A module that
both variants hold alike before and after the pass is a shell module and is
proved once. F's netlist before a pass is composed from S's and F's engine
region at the same stage, as F's release netlist is. For each module
``flow/equiv_passes.py`` reads both sides with the Yosys ECP5 cell models,
cuts block RAMs, multipliers, I/O cells and kept submodules at their ports,
puts every flip-flop and distributed RAM on one global clock with
``clk2fflogic`` so that every order of clock edges is covered, and joins the
two sides in a miter. ABC's ``dprove`` then proves that the miter's output
never rises from the initial state, in which undefined flip-flops and RAM
contents are zero on both sides. A cut submodule is taken as equal on both
sides, which its own proof shows. The target writes one line per module and
pass to ``build/equiv/release/summary.tsv``:

==========  ==========================================================
Column      Contents
==========  ==========================================================
pass        ``carry`` or ``constants``; the single line ``none`` when
            no pass is shipped
variant     ``S``, ``F``, or ``shell`` for a module proved once for both
module      the module's name in the netlist
verdict     ``proved``, ``failed``, ``timeout`` or ``error``
seconds     wall time of the module's proof
==========  ==========================================================

Before the proofs the target opens a read carry output in one port slice and
fails unless that proof fails. It fails when any line is not ``proved``, and a
proof that runs past ``EQUIV_LIMIT`` (1,800 s) counts as a timeout. Once the
netlists are built the target takes about 24 minutes on two cores
(``EQUIV_JOBS=2``), and its largest proof (an F engine copy) about 4 minutes
and 3 GB. ``make release`` runs it beside the place-and-route runs, and the release summary fails
unless every line is proved. ``make test-equiv`` runs the same check in CI on
the small netlist case, where an open read carry output, a constant of the
wrong value, another LUT function, another set/reset value and a lost
multiplier must fail. Yosys refuses a cell output tied to a constant, so the
check gives every unconnected output a net that nothing reads before it
compares.

How the engines are placed
--------------------------

The engines are placed around the locked shell by nextpnr's static placer in
three steps. A global placement spreads the free cells with an electrostatic
density model until no more than 10 % of the logic area overlaps. One strict
legalisation then gives every free cell or cluster a site, the largest
clusters first, each at a legal site that a random search finds near its
global position. Last, an annealing refinement at zero temperature keeps
only moves that shorten the wiring, within one to three tiles. The
legalisation handles every free cell or cluster (41,681 in F and 43,296 in
S), so its count in the log says nothing about how far the cells move. The
figure to watch is the wire length that the placer prints before and after
it.

Two causes in this flow lengthen the wiring at the legalisation, and neither
depends on the box table:

* Every flip-flop of a logic tile shares one LSR net, and the global
  placement does not know it. When the driver-copy pass, since removed,
  split each copy's reset into eleven nets of about 200 flip-flops, the
  legaliser had to give each net tiles of its own. With the reset left whole the growth fell from
  47.3 % to 26.8 % in S and from 36.9 % to 25.4 % in F (seeds 1 and 2), and
  the placer's estimate of ``clk_eng`` rose from 56.2 to 70.5 MHz in S.
* The global placement ignores region constraints, so F's engine cells that
  it puts in the free slices of the boxes are all moved out at the end.
  Keeping F's engines out of the boxes adds about 11 points of growth (26.3 %
  without the rule, 36.9 % with it, F seed 2 with the reset copies).

The shell's locked cells count as occupied in the placer's density, and the
lock is not a cause: without it the strict legalisation of all 73,692 free
cells had not finished after 17 minutes. The placer's density target (70 %)
lies below the fill, so it adds no filler cells, and neither the target nor
the 10 % overlap limit is a setting of nextpnr-ecp5 0.11.1.

Fillers
~~~~~~~

The global placement counts the free LUT sites of the boxes as room, so a
full-device run fills each of them before placement with a filler, a LUT4
without nets that ``flow/fillers.py`` adds to the netlist and
``flow/regions.py`` binds (``HCNN_FILLERS``). A filler needs no routing and
changes no logic. Because it has no net, no other cell or net of the
netlist is renamed, and the netlist packs and locks exactly as it does
without the fillers, which ``flow/pnr.sh`` checks by comparing the two
locks. The fillers count in nextpnr's utilisation, and the bitstream holds
them as LUTs of constant output that drive nothing. The plan run before
placement counts the free sites (``HCNN_FILLER_PLAN``), and the netlist gets
32 fillers fewer than that count, so that a lock that seats a few more LUTs
in the boxes still leaves every filler a site.

On the netlists of the sources of commit 183bbc7, seed 1, the fillers cut
the growth of the wiring at the legalisation as follows (run record
"Placement fillers" of 2026-12-24):

=======  ========  ===================  ===================  ====================
Variant  Fillers   Growth without       Growth with          ``clk_eng`` estimate
                                                             without, with (MHz)
=======  ========  ===================  ===================  ====================
F        9,377     10.0 %               4.7 %                70.19, 84.65
S        9,378     17.8 %               7.5 %                74.90, 57.81
=======  ========  ===================  ===================  ====================

Fillers can also take whole rows of tiles in each copy's area, evenly
spaced, until the copy's logic fills ``HCNN_ENGINE_PACK`` of the LUT sites
left (off by default). With 0.9 they raised the growth to 12.5 % in F and
14.5 % in S, so they are not used. The rows are whole, because a carry chain
runs through all four slices of each tile along a row. Fillers on slice D of
every tile broke every longer chain, and the legalisation had not finished
after 35 minutes.

The heap placer (``PNR_PLACER=heap``) legalises in every iteration and knows
the flip-flops' control sets. On F seed 2 its last legalisation lengthened
the wiring by 13.2 % with the reset copies and 10.5 % without, and its
refined placement was shorter than the static placer's. Its placement of F
seed 2 did not route faster, though (206,026 arcs left after 30 minutes of
router1, against 189,164 for the static placer's with the reset whole), and
on S it failed with "Unable to find legal placement for cell" after its
first iteration, so the flow keeps the static placer. The figures are in the
run record "Legalisation of the engines" of 2026-12-23.

F seed 1 stopped at the first iteration of its annealing refinement in every
release run. The stalled process loops in the refinement's search for a site
of a region-constrained cell, which never ends when no site of the cell's
region lies within its few tiles, so a kept-out engine cell had come to lie
inside a box. The refinement swaps two cells without testing the second
cell's region, and the engine's 28 shared cells outside the copies (the
descriptor arbitration and the reset gate) were free and unconstrained, so
one of them in a box could trade sites with a kept-out cell. F seed 2 left 5
of them in the hub's box. ``flow/regions.py`` now keeps every free logic
cell out of the boxes when the engines are kept out, and F seed 1 places.

To judge a placement without routing it, run::

    PNR_PLACE_ONLY=1 flow/pnr.sh F 2

It locks the shell as ``make pnr`` does, stops nextpnr after placement and
writes ``placement.txt`` beside the log with these lines
(``flow/placement_report.py``):

====================================  =========================================
Line                                  Meaning
====================================  =========================================
static placer legalised N cells       free cells and clusters in the legalisation
wire length A before legalisation,    the placer's wire length around its last
B after (+G %)                        legalisation
refined to W in I iterations, T s     after the annealing refinement
CLOCK  F MHz estimate against R MHz   the placer's estimate, not a routed figure
====================================  =========================================

The report fails when the log lacks any of these, for example when the
refinement did not end.

Placement trials
----------------

The packer has settings that the trials below compared. They are off by
default. ``HCNN_PACK_AREAS=1`` gives each kept module its own part of the
box, cut in proportion to its LUTs or flip-flops. ``HCNN_PACK_MAP=rank`` or
``linear`` maps each coordinate by its rank or linearly instead of by
bisection, and ``HCNN_PACK_RANK_UNITS`` names units that keep the rank map.
``HCNN_PACK_CAP=N`` fills a tile with at most N LUTs and N flip-flops while
the box has room.

The first five trials placed and routed the shell alone from the same
unconstrained placement of the shell netlist of commit d658a7a or bdb3ed0
(router1, seed 1), in the boxes of the run records "Shell packing trials" and
"Shell packing by bisection" of 2026-12-22: about 80 % full, or the wider
boxes that followed at 60 to 68 %. The next three used the netlist of commit
4f57453 and the camera boxes of commit 3ce46a2, which covered whole stretches
of the hard-block rows, first with the control and hub boxes 3 columns
narrower, and the last the netlist of commit 3ce46a2 in the boxes of that
commit (run record "Engine room on the full device" of 2026-12-22). None of
these trials used the boxes of the table above.

==========================  ============  ==================  =========  =========
Trial                       Boxes         Router time         clk_mem    clk_eng
==========================  ============  ==================  =========  =========
no packing (outside)        none          178 s               101.7 MHz  110.1 MHz
rank map                    80 % fill     2,689 s             71.6 MHz   74.2 MHz
rank map                    60 to 68 %    2,078 s             92.0 MHz   97.8 MHz
rank map, commit bdb3ed0    60 to 68 %    2,967 s             77.7 MHz   110.0 MHz
bisection, commit bdb3ed0   60 to 68 %    966 s               100.8 MHz  116.7 MHz
bisection, control by rank  control 76 %  stopped at 2,357 s
bisection, 10 cells out     control 76 %  1,491 s             99.0 MHz   112.3 MHz
bisection                   of 3ce46a2    752 s               101.6 MHz  112.7 MHz
bisection, commit 3ce46a2   of 3ce46a2    744 s               103.8 MHz  111.8 MHz
==========================  ============  ==================  =========  =========

The shell as the placer leaves it meets 100 MHz, but it lies across the whole
die. Packed into the boxes of the first table above it routed 15 times
slower and lost 30 MHz. The rank map fills the tiles that it uses: 68 % of
the used tiles held eight LUTs against 26 % in the unconstrained placement,
so the router met full tiles everywhere in the boxes. Boxes filled to 60 to
68 % brought ``clk_mem`` back to 92 MHz. Its worst path is then inside
HyperRAM unit 0, from the controller's word count through the slices' ready
and pop logic (nine LUT and carry levels), a logic depth that the next RTL
change must cut. ``clk_eng`` here is only the shell's side, because the
stand-in replaces the engines. Module areas, the linear map and a tile cap
routed more slowly or estimated lower in their first 15 minutes; none of
them finished routing.

On the netlist of commit bdb3ed0 the rank map fell to 77.7 MHz, its worst
path bouncing between the two rectangles of the network's box, because the
map sends each coordinate to the box's bounding rectangle and then to the
nearest tile inside. The bisection keeps every target inside the box and
spreads each unit evenly. It routed in a third of the time and met every
clock of the shell, ``clk_mem`` at 100.8 MHz with the scheduler's own logic
as its worst path. In the control box of that time (76 %) it left a few
register bits without a site, so the control unit kept the rank map for a
while, and the shell then reached only 86.85 MHz, its worst path spread over
the control box's two rectangles. With the control box three columns wider
every unit is bisected, every cell is inside its box, and the shell alone
meets every clock with no hold violation, ``clk_mem`` at 101.6 MHz. Its worst
``clk_mem`` path runs from an engine crossing's done flag into the
scheduler.

The picture shows the committed packer's shell placement of commit 3ce46a2,
drawn by ``flow/placement_png.py`` from the placement that
``make shell-place`` writes. The control unit is grey, the hub pink, the
network cyan, cameras 0 to 3 orange, olive, light orange and light olive,
the engine stand-in brown, and the boxes are outlined in black.

.. image:: shell_placement.png

With the engines around it, the full device did not route with the shell
locked from commit d13d6b8 until the fillers (section Fillers). With these
boxes and F's engines kept out, the router still had about 160,000 of 288,000
arcs left after an hour; its congestion lay in the engines, on a few nets
that reach across a whole copy (the copy's reset with 2,335 sinks, the
depthwise shift enable with 1,666) and on the constant nets, and not at the
boxes (run record "Engine room on the full device" of 2026-12-22). With the
fillers both variants route, and in the release of commit e58f079 all eight
runs (S and F, seeds 1 to 4) meet every clock with every shell cell on its
locked site (run record "Release run of commit e58f079").
