Floorplan
=========

The shell sits in seven region boxes along the top and side edges of the die,
next to its pins, and the engine copies take the middle. The boxes are the
same in both variants, and so is the shell's placement inside them, because
both variants' runs lock one shell placement.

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
          (1, 23, 26, 33), (1, 35, 26, 45)   EBR (1..13, 22)              slices and burst merger, engine crossing
                                                                          0, frame events of camera 0, read-capture
                                                                          crossings of HyperRAM 0
camera1   (1, 47, 20, 57),                   DSP (1..13, 34),             the same for camera 1 and HyperRAM 1
          (1, 59, 20, 69),                   EBR (1..13, 70)
          (1, 71, 19, 93) less row 82
camera2   (102, 12, 125, 21),                DSP (110..119, 10),          the same for camera 2 and HyperRAM 2
          (99, 23, 125, 33),                 EBR (111..120, 22)
          (98, 35, 125, 45)
camera3   (106, 47, 125, 57),                DSP (110..119, 34),          the same for camera 3 and HyperRAM 3
          (106, 59, 125, 69),                EBR (111..120, 70)
          (107, 71, 125, 93) less row 82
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
and enable, so their boxes are drawn at about 64 and 72 % of their
flip-flops, where the packer seats every one of them. The control unit's
register bits are spread over many enables, and the bisection seats every
one of them at the 69 % of its box that they fill. The camera boxes are the
fullest. Each was widened by one column on its engine side (88 LUT sites)
when the handling of a down HyperRAM device and the start-up command hold
took them to 5,152 to 5,158 LUTs, over 80 % of 6,424, and they are now at
78.8 to 79.3 %.

The table gives what the region check printed for the shell netlist of
commit f4645b5. The F and shell netlists are S's with another engine region,
so their shell figures are the same, and ``make shell-place`` packed every
shell cell of that netlist into these boxes.

========  ===========  ===========  ==============  ==============
Region    DSP          EBR          LUT             FF
          need / have  need / have  need / have     need / have
========  ===========  ===========  ==============  ==============
control   1 / 1        3 / 3        2,353 / 3,360   2,328 / 3,360
hub       0 / 0        0 / 0        1,784 / 3,584   2,282 / 3,584
network   0 / 0        2 / 2        3,177 / 4,360   3,140 / 4,360
camera0   5 / 5        5 / 5        5,131 / 6,512   3,454 / 6,512
camera1   5 / 5        5 / 5        5,164 / 6,512   3,484 / 6,512
camera2   5 / 5        5 / 5        5,140 / 6,504   3,452 / 6,504
camera3   5 / 5        5 / 5        5,164 / 6,512   3,484 / 6,512
========  ===========  ===========  ==============  ==============

The boxes hold 37,344 LUT sites, which leaves 46,296 outside them. The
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
the boxes, which the region check reports. On commit f4645b5 F's engines
need 31,864 LUTs (68.8 %), within it, and S's 36,735 (79.3 %), about 2,000
LUTs over it, which stands in the known issues. The engines'
logic is kept out of the boxes (``ENGINE_KEEP_OUT`` in ``flow/floorplan.py``),
because the placer otherwise scatters thousands of engine cells into the
slices that the shell leaves free, far from the rest of their copy, and the
full-device run fills those slices (see Fillers below). The region check
fails where a copy needs more hard blocks than its area has outside the
boxes, where a box holds more than one hard block to spare, and, after
binding, where any engine hard block lies in a box. ``make region-check``
must fail on camera0's box drawn one multiplier column short and on the box
table of ``tests/cases/floorplan/boxes_over_hard_block_rows.json``, whose
boxes cover whole stretches of the hard-block rows.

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

The accounting was last run on the netlists of commit 1aa00cf, before the
dead-carry pass, the smaller shell and the present boxes, and its figures are
in the run record "Fill accounting" of 2026-12-23. It was not run on the
release's netlists, so the fill of each region is given here only by the
region check (section Sizes).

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
legalisation handles every free cell or cluster (40,750 in F and 42,505 in
S in the release of commit e58f079), so its count in the log says nothing
about how far the cells move. The figure to watch is the wire length that
the placer prints before and after it.

Two causes in this flow lengthen the wiring at the legalisation, and neither
depends on the box table:

* Every flip-flop of a logic tile shares one LSR net, and the global
  placement does not know it. A reset split into many nets would need tiles
  of its own for each, so each copy's reset is kept as one net.
* The global placement ignores region constraints, so the engine cells that
  it puts in the free slices of the boxes are all moved out at the end. The
  fillers below take those slices first.

The shell's locked cells count as occupied in the placer's density. The
placer's density target (70 %) lies below the fill, so it adds no filler
cells of its own, and neither the target nor the 10 % overlap limit is a
setting of nextpnr-ecp5 0.11.1. The run record "Legalisation of the engines"
of 2026-12-23 has the measurements behind both causes.

The refinement swaps two cells without testing the second cell's region,
and its search for a site of a region-constrained cell never ends when no
site of the cell's region lies within its few tiles. A free cell left in a
box could therefore trade sites with a kept-out engine cell and stall the
placer. ``flow/regions.py`` keeps every free logic cell out of the boxes
when the engines are kept out, which covers the engine's shared cells
outside the copies (the descriptor arbitration and the reset gate). In the
release this kept 79 such cells out in S and 28 in F.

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

In the release of commit e58f079 the fillers and the growth of the wiring at
the legalisation were as follows.

=======  ========  =====================  ===================
Variant  Fillers   Cells legalised        Growth, seeds 1 to 4
=======  ========  =====================  ===================
S        9,199     42,505                 9.3 to 9.9 %
F        9,198     40,750                 4.4 to 4.6 %
=======  ========  =====================  ===================

``HCNN_ENGINE_PACK`` (off by default) lets fillers also take whole rows of
tiles in each copy's area, evenly spaced, until the copy's logic fills that
share of the LUT sites left. The rows are whole, because a carry chain runs
through all four slices of each tile along a row. It raised the growth in
both variants, so it is not used (run record "Placement fillers" of
2026-12-24). The heap placer (``PNR_PLACER=heap``) can be chosen instead of
the static one, but its placement of F did not route faster and on S it
failed to find a legal placement, so the flow keeps the static placer.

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

Packer settings
---------------

The shell packer has settings that are off by default and that the shell's
placement does not use. ``HCNN_PACK_AREAS=1`` gives each kept module its own
part of the box, cut in proportion to its LUTs or flip-flops.
``HCNN_PACK_MAP=rank`` or ``linear`` maps each coordinate by its rank or
linearly instead of by bisection, and ``HCNN_PACK_RANK_UNITS`` names units
that keep the rank map. ``HCNN_PACK_CAP=N`` fills a tile with at most N LUTs
and N flip-flops while the box has room. Each of them placed or routed the
shell worse than the bisection in the trials of the run records "Shell
packing trials" and "Shell packing by bisection" of 2026-12-22. The rank map
fills every tile that it uses and can send a cell across the gap between
two rectangles of one box, while the bisection keeps every target inside its
box and spreads each unit evenly.

The picture shows the shell placement of the release of commit e58f079,
drawn by ``flow/placement_png.py`` from the placement that
``make shell-place`` writes (``build/pnr/shell/placed.json``). The control
unit is grey, the hub pink, the network cyan, cameras 0 to 3 orange, olive,
light orange and light olive, the engine stand-in brown, and the boxes are
outlined in black.

.. image:: shell_placement.png

With the fillers and these boxes, all eight runs of the release of commit
e58f079 (S and F, seeds 1 to 4) route and meet every clock with every shell
cell on its locked site (run record "Release run of commit e58f079").
