Interface timing
================

Every external interface of the FPGA is timed by calculation here, because
nextpnr does not check the paths through the pins. Each budget starts from
the ideal relation between clock and data that the design sets up, and then
takes off the FPGA's cell and routing delays, the skews, the jitter and the
far device's requirement. All times are in ns.

Sources of the figures
----------------------

The delays of the routed nets at the pins come from the eight full-device
runs of the release of commit e58f079 (S and F, seeds 1 to 4), routed with
the installed nextpnr-ecp5 0.11.1 with the shell locked in its boxes (run
record "Release run of commit e58f079", ``runs/2026-12-24-release-e58f079``).
The pins, I/O cells, clock nets and first registers all belong to the shell,
which every run locks in the same placement, but the router takes its own
routes to the first registers in each run. Where the runs differ (the camera
and SPI nets) the budgets take the widest range over all eight, and for a
difference between two nets the widest range of that difference within one
run. The ``rgmii_rxc`` net differed as well, and its budget takes the route
that the flow now locks (see RGMII receive). ``flow/io_budget.py``
reads the run's delay file and log and prints these delays per interface. It
fails when a pad, net or cell that a budget needs is missing, or when a line
of the delay file cannot be read. Run it on every new routed run, for example

    python3 flow/io_budget.py build/pnr/F/seed1

and redo the arithmetic below with what it prints.

=========================================  ==================  ===============
Delay in the release runs of e58f079       Value               In the budgets
=========================================  ==================  ===============
PLL output to its global buffer            0.150               yes
``cam_pclk`` pad to its global buffer      0.250               yes
``rgmii_rxc`` pad to its global buffer,    0.550 to 0.574      yes
locked route (release runs 0.550 to
0.946)
Global buffer, and buffer to each cell     0                   no
Pad to input cell (``PADDI``)              0.050               yes
Output cell to pad, data (``IOLDO``) and   0.100, 0.050        yes
enable (``IOLTO``)
RWDS from its delay into its input cell    0.100               yes
(``INDD`` to ``DI``)
Camera HSYNC, VSYNC and data, pad to       0.506 to 2.504      yes
register
SPI SCLK and MOSI, pad to first register   0.629 to 1.114,     yes
                                           0.726 to 1.376
SPI MISO, clock to Q and register to pad   0.329 to 0.395,     yes
                                           1.009 to 1.416
SPI CS# pad to the MISO enable             1.920 to 2.827      yes
Fabric register setup and hold at ``M``    0, 0.231            yes
I/O cell setup, hold and clock to output   0.100, 0, 0.500     no
Pad input and output buffers               none                no
=========================================  ==================  ===============

nextpnr gives only part of each path a delay, and three parts of the table
cannot be used as they stand.

* nextpnr gives the global buffer (``DCCA``) and every net from it to a cell
  no delay, so it reports neither the insertion delay nor the skew of a
  global clock. The budgets keep an assumed 1.5 to 2.5 ns from the global
  buffer to the cell, on top of the routed net from the pad or PLL to the
  buffer, and an assumed skew between cells. Adding the routed net to it
  is the cautious reading for the hold side of the input budgets, which is
  their thin side.
* Its ECP5 timing gives every I/O cell a setup of 0.1 ns, a hold of 0 and a
  clock to output of 0.5 ns, whatever the cell's mode, and no delay from the
  cell to its pad. These are not the cells' own figures, so the budgets take
  the ``IDDRX1F``, ``ODDRX1F`` and output register figures from the Project
  Trellis timing database for speed grade 8, which nextpnr does not apply to
  I/O cells.
* It writes no delay for a pad cell (``TRELLIS_IO``), so the input and output
  buffers come from the Trellis database as well.

The routed nets and the fabric registers' setup and hold are the Trellis
database's figures as nextpnr applies them to this placement and routing.

nextpnr does not time the PLL, so the duty, jitter and phase error of its
outputs are assumed, and it gives the ``DELAYF`` cells no delay of their own.
Each figure in the budgets below is marked routed, Trellis or assumed. You
should replace each assumed figure with the data sheet value of the part that
is fitted, then redo the arithmetic.

======================================  =========================  ===========
FPGA figure                             Value                      Source
======================================  =========================  ===========
``IDDRX1F`` input setup, hold           0.305, 0.197               Trellis
``IDDRX1F`` minimum clock pulse width   2.0                        Trellis
``ODDRX1F`` clock to pad driver         0.74                       Trellis
Tristate register clock to driver       0.76                       Trellis
Output register clock to driver         1.02                       Trellis
LVCMOS18 output, input buffer           1.44 to 1.73, 1.15 to      Trellis
                                        1.24
LVCMOS25 output, input buffer           1.74 to 1.77, 0.83 to      Trellis
                                        0.88
LVCMOS33 output, input buffer           1.82 to 2.19, 0.92 to      Trellis
                                        0.97
PLL output duty                         45 to 55 %                 assumed
PLL output jitter                       ±0.10                      assumed
Clock skew between cells of one bank    ±0.05                      assumed
Pin-to-pin mismatch in one bank         ±0.05 in, ±0.10 out        assumed
Global buffer and network, buffer to    1.5 to 2.5                 assumed
cell
======================================  =========================  ===========

The Trellis database gives one buffer figure per I/O standard and none per
slew rate, so the slow outputs of bank 0 (``spi_miso``, ``host_irq_n``) are
taken at the same figure as the fast ones.

HyperRAM write
--------------

DQ and RWDS change on the rising edge of ``clk_cap`` and CK changes on its
falling edge, all from ``ODDRX1F`` cells with the same output path. Each CK
edge therefore follows a data change by the high or low time of ``clk_cap``,
and precedes the next change by the other one. At 45 to 55 % duty each is at
least 2.25 ns.

In the routed run every CK, CK#, CS#, DQ and RWDS pin of all four devices lies
0.250 ns from the PLL output as nextpnr times it (0.150 to the global buffer,
0 on the network and 0.100 from the cell to the pad), so the routed nets add
no skew between CK and DQ. The cell and buffer delays, which nextpnr does not
give, are those of one cell type and one standard on every pin, apart from
the assumed mismatch.

======================================  =======  =======
Item                                    Setup    Hold
======================================  =======  =======
High or low time of ``clk_cap``         2.25     2.25
(assumed duty)
CK against DQ, clock to pad (routed)    0        0
Output mismatch, CK to DQ (assumed)     −0.10    −0.10
Clock skew between the cells (assumed)  −0.05    −0.05
Board skew, CK to DQ (assumed)          −0.10    −0.10
Jitter (assumed)                        −0.10    −0.10
Device tIS, tIH (assumed 1.0 each)      −1.00    −1.00
Margin                                  0.90     0.90
======================================  =======  =======

CS# comes from an output register, 0.28 ns later than the ``ODDRX1F`` cells
(Trellis), through the same 0.100 ns net to its pad (routed). It falls 7.5 ns
before the first CK edge, against a tCSS of 3 ns (assumed), which leaves
7.5 − 0.28 − 0.25 − 3.0 = 3.97 ns after the skews above. It rises 2.25 ns or
more after the last CK edge of a write and 12.5 ns after that of a read,
against a tCSH of 0 (assumed), and the later CS# only adds to that. It is high
for 45 ns between transfers, 5 ns more than the read-write recovery of 40 ns
(assumed).

HyperRAM read capture
---------------------

The device sends each byte with an edge on RWDS, and every DQ bit settles
within tDSS after that edge and holds until tDSH before the next one. The read
capture takes DQ and RWDS on ``clk_cap`` through a delay whose setting is found
by training. Every DQ and RWDS input passes a ``DELAYF`` before its
``IDDRX1F``, the nine cells of a device share one code, and the I/O block keeps
the samples of one ``clk_cap`` edge. Training reads a pattern that the
controller has written to a reserved block of the device, and picks the edge
and the code. It runs after every reset of the I/O block and again after each
frame of the camera that writes the device.

The design is built in ``hram_io`` and ``hram_ctrl``. ``rtl/mem/hram_io2.sv``,
an earlier capture that sampled every 1.25 ns on a 400 MHz edge clock, is
written but not in the build.

Fitted part
~~~~~~~~~~~

The board carries four S27KS0641 devices, the 1.8 V part of the family
described in the data sheet "S27KL0641/S27KS0641, S70KL1281/S70KS1281, 3.0
V/1.8 V, 64 Mb (8 MB)/128 Mb (16 MB), HyperRAM Self-Refresh DRAM". Its
Performance Summary gives 166 MHz as the maximum clock at 1.8 V, so the part
runs here at 60 % of its rating. The copy of that data sheet available to the
project ends before its timing and register tables. The read timing and
register figures below therefore come from the HyperBus Specification and from
the register layout that the controller already uses, and each stays assumed
until it is read from the part's own tables (read timing parameters and
Configuration Register 0).

=========================  ===================  ==============================
Figure                     Value                Source
=========================  ===================  ==============================
Organization, I/O          64 Mbit (8 MB) x8,   data sheet, Distinctive
                           1.8 V, CK and CK#    Characteristics
Maximum clock at 1.8 V     166 MHz              data sheet, Performance
                                                Summary
Initial access tACC        36 ns at 166 MHz     data sheet, Performance
                                                Summary
tDSS, tDSH                 0.45 each            assumed, HyperBus
                                                Specification, section 9.3.3,
                                                Table 9.4, 166 MHz
tCKD, CK to DQ and RWDS    1.0 to 7.0           assumed, covers Table 9.4
tCSM                       1 µs                 HyperBus Specification, Table
                                                9.4, industrial plus
CR0 drive strength         000, power-up        assumed, as the controller
                           default              writes it (specification,
                                                Configuration register)
CR0 initial latency        0001, 6 clocks       assumed, as above
CR0 fixed latency          1, always doubled    assumed, as above
=========================  ===================  ==============================

The controller keeps writing CR0 = 0x8F1F. Six clocks at 100 MHz are 60 ns,
more than the 36 ns of tACC.

The budget below closes with tDSS and tDSH of 0.45 ns. With the 0.80 ns that
the HyperBus Specification gives for 100 MHz parts it does not close at the
slowest assumed delay step (−0.132 ns at 20 ps) and closes by 0.005 ns at
25 ps. The pin and bank plan therefore requires parts whose data sheet gives
tDSS and tDSH of at most 0.45 ns at the board's 100 MHz. A 166 MHz grade meets
this when its data sheet states the skews as limits for every clock up to its
rating, which you must confirm in the S27KS0641 tables. A 100 MHz grade does
not meet it.

Cells and capture rule
~~~~~~~~~~~~~~~~~~~~~~

Each DQ and RWDS pin drives its ``BB`` pad from an ``ODDRX1F`` and takes its
enable from an ``OFS1P3BX``, both on ``clk_cap``. On the input side a
``DELAYF`` (``DEL_MODE`` ``USER_DEFINED``, ``DEL_VALUE`` 0) feeds an
``IDDRX1F`` on ``clk_cap``. The nine ``DELAYF`` cells of
a device share one ``LOADN``, ``MOVE`` and ``DIRECTION`` from registers of the
I/O block, so they always hold the same code, ``delay_code`` (0 to 127).
``DIRECTION`` stays low so that every ``MOVE`` lengthens the delay. The cells
are only loaded to 0 and moved up, never past code 124, which keeps clear of
the direction lag and the end flag of Lattice's simulation model (Design
review, row H2).

The register ``sample_edge`` selects which sample of every ``IDDRX1F`` is used,
0 for the rising edge of ``clk_cap`` (``Q0``) and 1 for the falling edge
(``Q1``). Samples of one edge are exactly one ``clk_cap`` period (5 ns) apart,
and so are the CK edges that launch the bytes, so the kept sample sits at the
same place in every byte. The duty of ``clk_cap`` only moves the rising
samples against the falling ones, and training takes that up together with
tCKD and the pad and board delays.

The window for bytes runs from slot 9 until 20 ns after CS# rises. The controller gives the I/O block the word count N of each read. In
every ``clk_cap`` cycle of the window the block takes the DQ byte and the RWDS
bit of the selected edge:

1. The first sample in the window with RWDS high is byte 0.
2. From byte 0 on, the block takes one byte in every cycle, exactly 2N bytes,
   and pairs them into words with the even byte in bits [7:0].
3. RWDS must be high with every even byte and low with every odd one. A byte
   with the wrong RWDS level is a marker error. The read then ends with
   ``resp_abort``, and in a port's read the error counts as a capture fault.
4. A read whose window closes before 2N bytes ends with ``resp_abort`` at
   ``READ_TIMEOUT``.

``LOADN`` and ``MOVE`` change only while a training runs and no window is
open, so the code never changes under a port's read.

Training
~~~~~~~~

The training block is the last 128 bytes of every device, 0x7FFF80 to
0x7FFFFF. Word k of the block holds pattern byte 2k in bits [7:0] and byte
2k + 1 in bits [15:8], and byte i (0 to 127) is as follows.

=========  ============================  ====================================
Bytes i    Value                         What it exercises
=========  ============================  ====================================
0 to 31    0xFF for even i, 0x00 for     every bit changes at every byte
           odd i
32 to 63   0xAA for even i, 0x55 for     neighbouring bits change in
           odd i                         opposite directions
64 to 95   1 << (i mod 8)                one bit rises and one falls at each
                                         byte
96 to 127  i (0x60 to 0x7F)              every byte differs, so a slip by
                                         any number of bytes fails
=========  ============================  ====================================

A pattern read is a 64-word linear read of the block. It passes when the
window gives exactly 128 bytes, every RWDS level is right and every word
equals the pattern. A training runs these steps:

1. Wait for the transfer on the bus to end. From here to the end of the
   training the controller takes no command, and the ports wait. A
   start-up training is the exception given under When training runs.
2. Write the pattern with one 64-word write, no byte masked.
3. Sweep. For the rising edge and then the falling edge, load code 0 and read
   the pattern at codes 0, 4, 8 and so on up to 124, moving the code up by
   four between reads. That is 32 reads for each edge, each giving one pass
   bit.
4. Choose. Over both edges, find the longest run of consecutive passing sweep
   points, measured in codes from its first point to its last. A tie goes to
   the rising edge and then to the lower run. The new setting is that run's
   edge and the midpoint of the run, a multiple of 2. When the longest run
   spans fewer than 40 codes, the training fails.
5. Set. Load code 0, move up to the chosen code and select the chosen edge.
6. Verify. Four pattern reads must pass, and the training fails at the first
   that does not.
7. Commit. The edge, the code and the run length go to ``CAPTURE[d]`` and the
   controller takes commands again.

A ``CFLAG`` from any of the nine cells fails the training, because the code
never reaches the end of the range when the cells move as assumed. The
function ``choose_setting`` of ``flow/capture_budget.py`` holds the rule of
step 4, and a testbench can take its choice as the reference.

A ``MOVE`` pulse is high for one slot (two ``clk_cap`` cycles) and low for at
least one, so a step takes 20 ns, and ``LOADN`` is low for one slot. The
controller sends the pulses with the bus slots, so they reach the cells in
step with CS#. The moves between two sweep points are made in slots 0 to 7 of
the next pattern read, with ``MOVE`` high in slots 0, 2, 4 and 6, and the load
at the start of each edge's sweep in slot 0. The last pulse ends 20 ns before
the window opens in slot 9, and the window of the read before closed during
the recovery, so no sample is kept while the code changes. A 64-word pattern
read takes 84 slots (840 ns) with the recovery before the next transfer, and
so does a sweep point.

==============================================  ==========
Part of a training                              µs, at most
==============================================  ==========
Transfer already on the bus                     0.84
Pattern write                                   0.83
Sweep, 64 points                                53.8
Set the chosen code, 124 steps                  2.5
Verify, 4 reads                                 3.4
After a failed in-service training, restore     3.4
the previous setting and read once
Total                                           64.8
==============================================  ==========

A training therefore holds its device for less than the 70 µs that the
interface document gives as its limit. When a training in service fails and
the previous setting fails its check read as well, the training is tried
again from the pattern write, eight tries in all. A later try has no
transfer to wait for and takes at most 63.96 µs, so the eight take at most
0.84 + 8 × 63.96 = 512.5 µs (513 µs in the interface document). A try of a
down device has no pattern write and no restore read, so it takes at most
0.84 + 53.8 + 2.5 + 3.4 + 0.02 = 60.56 µs (61 µs).

When training runs
~~~~~~~~~~~~~~~~~~

==========================================  =================================
Event                                       Training
==========================================  =================================
End of the power-up wait, or release of a   Before the controller takes its
reset of ``clk_mem`` or ``clk_cap``         first command, after the CR0
                                            write where there is one. Up to
                                            three tries.
``frame_done`` of the device's pacing       One training, at once
camera
No training started for 100 ms (100,000     One training, at once
``TIME`` ticks)
First failed port read since a reset of     One training, at once
``clk_mem`` or ``clk_cap``, or since a
rejoin
Any of the above while the device is down   One try on the stored pattern,
                                            without the pattern write
==========================================  =================================

The pacing camera of device d is camera d when its enable bit is set, and
otherwise camera d xor 1 when ``CONTROL.stripe`` is set and that camera is
enabled. Without one, the 100 ms limit alone starts trainings. In S every
device follows its own camera and its own timer. When ``CONTROL.stripe`` is
set, devices 2p and 2p + 1 share one 100 ms timer, which restarts whenever
either of them starts a training, and both start on it and on the pacing
``frame_done``. A pair whose start-up trainings ended at different times
(one device needed a second try, for example) therefore trains together
from its first event on, and holds the bus for 70 µs per event, not twice
that. An event that comes while a training waits or runs is dropped,
because that training serves it. At 30 frames/s a device trains every
33.4 ms, so the slow drift that the budget carries is that of at most 100 ms.

Training after ``frame_done`` keeps it clear of the camera's writes in normal
operation, but nothing relies on that. A camera makes at most one output row
of 7 (S) or 14 (F) bursts in any 70 µs, because rows start at least 125 µs
apart (specification, Frame write). The row waits in the 16-burst frame
buffer, and after the training it drains in 14 × 3.4 = 47.6 µs even when the
three other ports each take a burst between two of its bursts. It is gone
70 + 47.6 = 117.6 µs after the row began, before the next row starts.
A training in service that needs a second try holds the device longer than
the frame buffer covers, so the camera's frame in progress can be abandoned,
without a count, even when a later try passes.

A start-up training takes the camera port's writes between its transfers,
one burst after each, and no other command, because a frame that starts at
the release of a reset must be written whole. Without them an F camera
would lose its frame in two cases. A training that needs all three tries,
3 × 60.5 = 181.5 µs, meets two output rows, 28 bursts against the 16 of the
frame buffer, and with the CI camera timing a 44-pixel row comes every
2.2 µs and fills the buffer in about 25 µs.

A start-up try has 69 transfers (pattern write, 64 sweep reads and 4 verify
reads) and the set, 60.5 µs in all, and it takes a 0.83 µs camera burst after
each transfer. The camera can also have a turn at the release, because a reset
of ``clk_mem`` gives it the first turn and a reset of ``clk_cap`` keeps the
turn as it was, which a training transfer may have just given. A burst that
waits at the release then goes ahead of the pattern write, so the first try
takes up to 70 bursts and each later try 69. A try lasts at most
60.5 + 70 × 0.83 = 118.6 µs, and the three tries of a device that fails take
at most 3 × 60.5 + 208 × 0.83 = 354.1 µs from the release. The other ports
wait for every try. Writes need no read capture, so they change nothing in the
sweep, and the code moves only in the training's own reads or while the set
runs.

The engine copies and the output reader wait for at most 70 µs a training in
service, or 513 µs for one that needs all its tries. A copy's frame of up to
58 ms meets two trainings of its device or pair, or three when a camera
rejoins just after a training on the 100 ms limit. That adds at most 0.21 ms
to the frame time and to the latency of its results. The specification's
budget (Budgets) charges the two trainings of every frame, and its reserve
covers the third.

Failures and resets
~~~~~~~~~~~~~~~~~~~

========================================  ===================================
Case                                      Outcome
========================================  ===================================
Start-up training fails                   It is tried again from the pattern
                                          write, three tries in all. After
                                          the third failure the device is
                                          down.
In-service training fails                 The previous edge and code are set
                                          again and one pattern read checks
                                          them. If it passes, the device runs
                                          on with them and the next event
                                          trains again. If it fails, the
                                          training is tried again from the
                                          pattern write, with the same check
                                          after a failure, eight tries in
                                          all. After the eighth failure the
                                          device is down. ``CAPTURE[d]``
                                          keeps the previous setting
                                          meanwhile.
Failed port read (a marker error, or      The read ends with ``resp_abort``.
words missing while the I/O block is      The first since a reset of
up)                                       ``clk_mem`` or ``clk_cap`` or a
                                          rejoin starts a training at once.
                                          A later one puts the device down
                                          without a training. In an engine
                                          read the engine copy aborts its
                                          frame, which counts in
                                          ``ABORTED[k]`` and sets
                                          ``FLAGS[7]``. The output reader
                                          reads the burst again unless the
                                          device is down, and a window read
                                          ends as aborted.
Device down                               Every command planned after it
                                          ends with ``resp_abort`` without a
                                          transfer. It is trained on every
                                          request of its pacer, one try
                                          each, on the pattern that the
                                          block already holds, with no
                                          pattern write and no restore
                                          read. A passing try brings it
                                          back, and so does a reset of
                                          ``clk_mem`` or ``clk_cap``.
Reset of ``clk_mem`` or ``clk_cap``       The reset waits until the
asked for during a training               transfer on the bus has ended
                                          (specification, Reset
                                          sequencing), then asserts, and
                                          the training is dropped with the
                                          moves of its set. After the
                                          release a start-up training runs.
Reset of ``clk_cap`` asked for before     No command is taken while the I/O
the first passing training after the      block is in reset, so none is
power-up wait or a reset                  aborted. Commands wait through the
                                          hold and the start-up training
                                          after it. A camera frame keeps its
                                          pixels in its 16-burst frame
                                          buffer meanwhile, and a pixel that
                                          finds the buffer full abandons the
                                          frame without a count. A window
                                          transfer keeps ``WIN_STATUS.busy``
                                          set until it has run.
Commands between the release of a reset   Camera writes are taken between
and the first passing training            the training's transfers. Other
                                          commands wait, and are not
                                          aborted. No command is taken in
                                          the cycle in which the I/O block
                                          opens, and one taken in the cycle
                                          before is ended with
                                          ``resp_abort``, as in the next
                                          row.
Commands while the I/O block is in        Taken and ended with
reset                                     ``resp_abort`` when a training has
                                          passed since the last release or
                                          the device is down. Otherwise they
                                          wait, as in the rows above.
========================================  ===================================

Every failed try of a device that is not down and every failed port read is a
capture fault. It adds one
to ``CAPTURE_FAULTS[d]`` and sets ``FLAGS[10]``. A failed try of a down device
is not one, because the device is already reported down. The
pattern reads of a training count only toward its own pass or fail, because
the sweep places some samples on the RWDS transition in nearly every
training, and those reads see a wrong level. A failed training in service
sets ``CAPTURE[d]`` bit 17 until the next training passes. The ``DELAYF`` cells
have no reset and keep their code through a reset of the fabric, which does
not matter because every training starts by loading code 0. The interface
document gives the registers.

Budget
~~~~~~

Times are taken from the eye of one byte at the ``IDDRX1F`` data inputs. The
early side is the sample coming too soon after the byte begins and the late
side the sample coming too close to its end. The first table gives the window
in which all nine inputs of a device are right at one setting. Every row is
static, so training measures the window with all of them already in it.

======================================  =======  =======
Item                                    Early    Late
======================================  =======  =======
Half the byte time                      2.500    2.500
tDSS early, tDSH late (assumed)         −0.450   −0.450
``IDDRX1F`` setup early, hold late      −0.305   −0.197
(Trellis)
RWDS half-period error at the device,   −0.050   −0.050
±0.10 shared between the bytes
(assumed)
Board skew between the nine traces      −0.100   −0.100
(assumed)
Input mismatch between the pins         −0.050   −0.050
(assumed)
``DELAYF`` mismatch between cells at    −0.191   −0.191
one code, 5 % of 127 × 30 ps (assumed)
Side of the window                      1.354    1.462
======================================  =======  =======

The window is 2.817 ns wide. Training places the sample inside it, and the
distance from the sample to the nearer edge depends on where the window falls
against the ``clk_cap`` edges, on the duty and on the delay step.
``flow/capture_budget.py`` applies the training rule at every position of the
window in 1 ps steps and reports the worst distance to each edge. The tables
below take the slowest assumed step, 20 ps, which gives the shortest range
(124 × 20 ps = 2.48 ns) and the worst figures. The remaining rows change
between trainings or from one byte to the next, so training does not see
them.

The fast change of the round trip (±0.15 ns, assumed) acts twice. The sweep
can read the end of a run while the round trip is long, which puts the
midpoint up to 0.15 ns off, and in service the round trip can be as much
short, so the sample can move by 0.30 ns against the window. The script
therefore sweeps with the window moved by up to 0.15 ns either way and
measures the chosen sample against the window where it really is. Without
that shift the worst distances would be 0.640, 0.680 and 0.640 ns.

Early and late side, which are equal to within 1 ps, 20 ps a step:

======================================  =======  =======  =======
Item                                    45 %     50 %     55 %
======================================  =======  =======  =======
Worst distance from the trained sample  0.490    0.530    0.490
to the nearer edge, round trip off by
±0.15 during the sweep (assumed)
``DELAYF`` tolerance, 10 % of that      −0.049   −0.053   −0.049
distance (assumed)
Slow drift within 100 ms (assumed)      −0.050   −0.050   −0.050
Fast change of the round trip from the  −0.150   −0.150   −0.150
CK cell to the sampling cell, in
service (assumed)
Jitter of the ``clk_cap`` edges that    −0.200   −0.200   −0.200
launch CK and take the sample
(assumed)
Margin                                  0.041    0.077    0.041
======================================  =======  =======  =======

Both sides are positive at every duty, by 0.041 ns at the slowest assumed
step. That leaves almost nothing for an error in an assumed figure, so the
``DELAYF`` step must be read from hardware or a data sheet before a release
relies on this budget. Below 20 ps a step the design does not close. The
worst distance is well below half the window (1.41 ns) because the range of the delay is shorter than
the 2.75 ns between a falling and the next rising edge at 45 % duty. For some
positions the window then runs past the end of the range on the edge that
sees most of it, and the rule can only centre the sample on the 60 codes that
it saw. The shortest chosen run over all positions is 60 codes, so a good
device never fails the 40-code limit of step 4.

The jitter row counts both edges, because the sample is taken one to four
``clk_cap`` periods after the edge that launched the CK edge behind its byte,
and the tolerance row covers steps of unequal size between the edge of the
run and its midpoint. The fast change stands for supply noise on a round trip
of about 10 ns through the output cell, the board, the device, the input
buffer and the delay. The clock network to both cells is common and cancels.

======================================  =======  =======
Changed figure                          Early    Late
======================================  =======  =======
Delay step 25 ps, worst duty            0.185    0.185
Delay step 30 ps, worst duty            0.329    0.329
tDSS and tDSH 0.80, 20 ps, worst duty   −0.103   −0.132
tDSS and tDSH 0.80, 25 ps, worst duty   0.005    0.050
======================================  =======  =======

These figures come from ``python3 flow/capture_budget.py``
(``runs/2026-12-23-trained-capture``), which fails when a margin is negative
or some window position gives no run of 40 codes. Give it ``--tdss`` and
``--tdsh`` to try another part and ``--training-shift`` to try another
change of the round trip during the sweep.

Figures and behaviours assumed
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

No ECP5 document available to the project gives the ``DELAYF`` step, its
tolerance or its mismatch, and the Trellis timing database has no ``DELAYF``
entry, so all three are assumed. The database gives the ``IDDRX1F`` a minimum
clock pulse width of 2.0 ns, which ``clk_cap`` keeps at 45 % duty (2.25 ns).

======================================  ============  ====================
Figure                                  Value         Source
======================================  ============  ====================
``DELAYF`` step                         0.020 to      assumed
                                        0.030
``DELAYF`` delay between two codes      ±10 %         assumed
against its nominal
``DELAYF`` mismatch between cells at    ±5 % of the   assumed
one code                                delay
``DIRECTION`` low lengthens the delay   behaviour     assumed, a wrong
                                                      sense fails every
                                                      training on ``CFLAG``
``MOVE`` high and low for two           behaviour     assumed
``clk_cap`` cycles each is one step
The device drives RWDS low from the     behaviour     assumed
end of the command-address to its
first data byte
PLL output duty                         45 to 55 %    assumed
Jitter of each ``clk_cap`` edge         ±0.10         assumed
RWDS half-period error at the device    ±0.10         assumed
Board skew between DQ and RWDS traces   ±0.10         assumed
Input mismatch between the pins         ±0.05         assumed
Slow drift of the round trip in 100 ms  ±0.05         assumed
Fast change of the round trip           ±0.15         assumed
======================================  ============  ====================

The ``DELAYF`` simulation model takes the same assumed figures. Each cell
draws its own step within ±5 % of the nominal one, and each of its 127 steps
within ±10 % of that, once at the start of a run. The controller testbench
runs its sweep with the budget's slowest step (20 ps), tolerance and mismatch,
which ``tb/mem/run_mem.sh`` reads from ``flow/capture_budget.py``, and a flow
test fails when the model's defaults leave the budget's figures. At 45, 50 and
55 % duty and tCKD from 1.0 to 7.0 ns all 183 trainings passed, every read was
exact, the shortest chosen run was 92 codes and every kept sample lay at least
0.967 ns after and 0.882 ns before a change at the cells. These figures are as
assumed as the model's, and the draws are random within the bounds, so the
sweep does not meet the budget's worst combination of step, tolerance and
mismatch. The model's ``IDDRX1F`` has no setup or hold.

Cases to work through
~~~~~~~~~~~~~~~~~~~~~

These cases are for the review of this design and for the testbench of its
RTL.

=============================  ==============================================
Case                           What must hold
=============================  ==============================================
Duty 45, 50 and 55 %, tCKD     Training passes, the chosen run is at least 60
1.0 to 7.0 ns                  codes and every read of the sweep in CI is
                               exact.
Window cut by the end of the   The longest run wins, and its midpoint reads
range on both edges            exactly with the budget's distance.
Best run at code 0 or at code  The midpoint stays inside the run, and the
124                            cells never pass code 124 or raise ``CFLAG``.
Two runs of equal length       The rising edge wins, then the lower run.
Run of fewer than 40 codes     The training fails. At start-up it is tried
(planted DQ skew)              three times and the device goes down.
``DIRECTION`` of the wrong     ``CFLAG`` rises during the sweep and the
sense                          training fails.
RWDS stuck low or high         No pattern read passes, the training fails.
                               In service the old setting fails its read
                               after each of eight tries and the device goes
                               down within 513 µs of the first failed port
                               read. The output reader gives up the result
                               that needs it, and the other cameras'
                               datagrams keep coming.
Device down, then good again   The next 100 ms request trains it, the try
                               passes and the camera writes from its next
                               frame start.
Device passes its trainings    The second failed port read puts it down.
and fails its port reads
Marker error in service        The read ends with ``resp_abort``, the fault
                               counts and a training follows at once. In an
                               engine read the copy's frame aborts and
                               counts in ``ABORTED[k]``.
Training at 45, 50 and 55 %    ``CAPTURE_FAULTS[d]`` stays at 0, although
duty                           some sweep reads see a wrong RWDS level.
F pair, one device's first     Both devices of the pair start their next
start-up try failed            training in the same cycle, and a camera row
                               made during it completes.
Reset of ``clk_mem`` or        The transfer on the bus ends, the training is
``clk_cap`` in every step of   dropped, and the start-up training after the
a training                     release passes before the first command other
                               than a camera write is taken. Such a command
                               offered at the release waits and is not
                               aborted.
``frame_done`` while a         The event is dropped, and the next training
training runs                  follows the next ``frame_done``.
Camera row made during a       The row waits in the frame buffer and the
training, F at full size       frame completes.
Engine burst in flight when    The burst ends, the training follows, and the
a training is asked for        engine's next command waits at most 70 µs.
Window write into the          Not refused. The next training writes the
training block                 pattern again and passes.
Drift of 0.05 ns between two   Reads stay exact at the trained setting.
trainings, tCKD ramp
Step of the round trip beyond  RWDS is valid for the whole byte and DQ only
the budget between two         from tDSS after its edge to tDSH before the
trainings (planted 0.5 ns)     next, so the marker check catches a shift
                               only about tDSS beyond the DQ margin. A step
                               toward the nearer window edge from a sample
                               0.49 ns inside it (the worst position at
                               20 ps) gives wrong DQ bytes with every RWDS
                               level right, so the reads return wrong data
                               with no marker error and no capture fault.
                               From a sample centred in the window it gives
                               exact reads.
Host window transfer during a  Waits, then runs as usual.
training
Camera disabled or link lost   Trainings follow the 100 ms limit.
Four devices, different tCKD   Each device trains to its own edge and code.
=============================  ==============================================

Pack test
~~~~~~~~~

``tests/cases/capture_pack/run.sh`` places and routes the built ``hram_unit``
on the HyperRAM 0 pins with nextpnr 0.11.1 and packs it with ecppack, together
with the cells of the trained design alone (its case ``track``), two cases of
the DQS block and a case that combines ``IDDRX2F`` and ``ODDRX2F`` on one pin,
on which the script requires nextpnr's warning. In the run recorded with this
design (``runs/2026-12-23-trained-capture``) all five passed in 35 s. The
built unit's nine ``DELAYF`` and ``IDDRX1F`` cells were placed in the I/O
cells of their pins and routed and packed without a warning. The test shows
nothing about timing or function.

RGMII transmit
--------------

TXD and TX_CTL leave through ``ODDRX1F`` cells on ``clk_eth``, and TXC
through an ``ODDRX1F`` cell on ``clk_eth90``, a quarter period (2 ns) later.
The PHY takes TXC as it comes, with its own transmit clock delay off
(assumed, a board strap). Each TXC edge follows the data change by 2 ns. The
next change comes one half-period of ``clk_eth`` after the previous one, 3.6
to 4.4 ns at 45 to 55 % duty, so the hold before skew is 1.6 ns at worst.

In the routed run TXC and every data pin lie 0.250 ns from their PLL output as
nextpnr times it (0.150 to the global buffer, 0 on the network and 0.100 from
the cell to the pad). nextpnr does not time the PLL and gives the network no
delay, so the phase error and skew between ``clk_eth`` and ``clk_eth90`` stay
assumed.

======================================  =======  =======
Item                                    Setup    Hold
======================================  =======  =======
TXC edge after, and before, a change    2.00     1.60
(assumed duty)
TXC against data, clock to pad          0        0
(routed)
Output mismatch, TXC to data (assumed)  −0.10    −0.10
Phase error and network skew between    −0.20    −0.20
``clk_eth`` and ``clk_eth90``
(assumed)
Board skew (assumed)                    −0.10    −0.10
Jitter (assumed)                        −0.10    −0.10
PHY setup and hold (assumed 1.0 each)   −1.00    −1.00
Margin                                  0.50     0.10
======================================  =======  =======

Both sides are positive. The hold side is thin and depends mostly on the duty
of ``clk_eth``, which comes from an odd divider (625 MHz / 5), so check that
duty first.

RGMII receive
-------------

RXD and RX_CTL are captured by ``IDDRX1F`` cells on ``rgmii_rxc``, which
enters on a PCLK pin (D11, PCLKT1_1) and reaches the cells through a global
buffer. The input buffers of clock and data are of one standard and cancel,
apart from the assumed pin mismatch.

nextpnr's ECP5 routing graph has no wire from a PCLK pad of the top edge into
a global buffer except through a ``DLLDELD``, which the design does not use.
The clock therefore runs over general wiring in row 1 into the top-left
quadrant's fabric entry (``G_JTLQPCLKCIB0``) and the buffer ``TDCC1``, and
left to itself the router picks that route anew in every run. In the release
of commit e58f079 it took 0.550 to 0.574 ns in seven runs and 0.784 to
0.946 ns in S seed 4. ``flow/rxc_route.py`` now searches the graph before
routing for the fastest route from the pad to a free global buffer, moves the
buffer there if the packer put it elsewhere, and binds the route's nine pips
with locked strength. After routing it checks that the net uses exactly those
pips, and ``flow/pnr.sh`` fails a run in which it does not. The locked route
takes 0.550 to 0.574 ns, the least that the graph offers, and each data pad
takes 0.050 ns to its cell. With the assumed 1.5 to 2.5 ns from the buffer to
the cells, the cells sample 0.550 + 1.5 − 0.050 = 2.00 to
0.574 + 2.5 − 0.050 = 3.02 ns after the RXC edge at the pins.

The design writes nothing over MDIO at start-up, so the PHY runs with the
receive clock delay that its straps set. With the PHY's RXC delay off, the
data changes within 0.5 ns of each RXC edge (assumed) and is valid from 0.5 to
3.5 ns after it, and the network delay itself centres the sample. Each edge
still captures the nibble that the PHY sent with it.

======================================  =======  =======
Item, PHY delay off                     Setup    Hold
======================================  =======  =======
Sample against data valid from 0.5 to   1.50     0.48
3.5 (2.00 − 0.5 and 3.5 − 3.02, routed
and assumed)
Board skew (assumed)                    −0.10    −0.10
Input mismatch between the pins         −0.05    −0.05
(assumed)
``IDDRX1F`` setup, hold (Trellis)       −0.31    −0.20
Margin                                  1.04     0.13
======================================  =======  =======

Both sides are positive, so the receive path closes with the RXC delay off.
The hold side is thin and rests on the upper end of the assumed network delay.
Every 0.1 ns that the network or the locked route takes beyond its figure
comes off it. The S seed 4 route of the release sampled 2.23 to 3.40 ns after
the edge, which gave margins of 1.28 ns for setup and −0.24 ns for hold, and
under the rule of the widest range over the runs that figure would have
stood for the whole release. ``flow/io_budget.py`` works out both margins of
every routed run from that run's own pad-to-buffer and data nets with the
figures of this table, and fails the run when either is negative.

With the PHY's RXC delay on (assumed), the data at the pins is valid only from
1.2 ns before to 1.2 ns after each RXC edge, and hold fails.

======================================  =======  =======
Item, PHY delay on                      Setup    Hold
======================================  =======  =======
Sample against data valid from −1.2 to  3.20     −1.82
1.2 (2.00 + 1.2 and 1.2 − 3.02)
Board skew (assumed)                    −0.10    −0.10
Input mismatch between the pins         −0.05    −0.05
(assumed)
``IDDRX1F`` setup, hold (Trellis)       −0.31    −0.20
Margin                                  2.74     −2.17
======================================  =======  =======

The board must therefore strap the PHY's RXC delay off. The pin and bank plan
lists it among the board's requirements.

Camera input
------------

HSYNC, VSYNC and D[15:0] are registered on the rising edge of ``cam_pclk``
(74.25 MHz, 13.47 ns) by fabric registers next to the pins. PCLK enters on a
PCLK pin and uses a global buffer. The deserializer holds its outputs valid
from 3.0 ns before to 3.0 ns after each rising PCLK edge at its pins
(assumed). The input buffers cancel to within 0.09 ns (Trellis, the range of
the LVCMOS18 input buffer). In the routed runs the PCLK pads take 0.250 ns to
their global buffers, and the HSYNC, VSYNC and data pads of the four cameras
take 0.506 to 2.504 ns to their registers over the eight release runs
(camera 0 0.506 to 1.845, camera 1 0.511 to 2.504, camera 2 0.528 to 1.606,
camera 3 0.604 to 2.062; F seed 1, the committed seed, 0.506 to 2.308). The
clock therefore reaches a register later than its data by
0.250 + 1.5 − 2.504 − 0.09 = −0.84 to 0.250 + 2.5 − 0.506 + 0.09 = 2.33 ns.

======================================  =======  =======
Item                                    Setup    Hold
======================================  =======  =======
Data valid before, after the PCLK edge  3.00     3.00
(assumed)
Board skew (assumed)                    −0.10    −0.10
Clock later than data, −0.84 to 2.33    −0.84    −2.33
(routed and assumed)
Register setup, hold (routed)           0        −0.23
Margin                                  2.06     0.34
======================================  =======  =======

Both sides are positive. The nets come from the placer and router of each
run, so a new run can move both margins, and the hold side also rests on the
upper end of the assumed network delay.

SPI
---

``clk_ctl`` (50 MHz, 20 ns) samples SCLK, CS# and MOSI through two-flop
synchronizers, and SCLK must stay at or below 10 MHz (assumed host limit), so
every SCLK level lasts at least 45 ns at a host duty of 45 to 55 % (assumed)
and is seen at least twice. The host changes MOSI on the falling edges
(mode 0), with a skew of 5 ns (assumed). In the routed runs SCLK takes 0.629 to
1.114 ns from its pad to the first flop and MOSI 0.726 to 1.376 ns. Within
one run SCLK reaches its flop later than MOSI by −0.64 ns at the least
(F seed 4: 0.629 − 1.212 − 0.05) and 0.33 ns at the most (F seed 3:
0.999 − 0.726 + 0.05), with the assumed 0.05 ns of pin mismatch. The first flop takes the new SCLK level on an edge
from its hold time (0.231 ns, routed) before the level arrives to 20 ns after
it, and MOSI is taken on that same edge.

MISO changes on the second ``clk_ctl`` edge after that edge. It then takes
0.329 to 0.395 ns from clock to Q and 1.009 to 1.416 ns to its pad (routed),
and 1.82 to 2.19 ns through the LVCMOS33 output buffer (Trellis). Counted from
the rising SCLK edge at its pin, through the input buffer (0.92 to 0.97 ns,
Trellis), the net to the first flop, that flop and an assumed 0.05 ns of clock
skew between the two registers, MISO changes 44.54 to 66.02 ns after that
edge. The SCLK net and the MISO net together take 1.752 ns at the least
(F seed 4) and 2.415 ns at the most (F seed 1) within one run. The host samples it
on the next rising edge, 100 ns after the last.

======================================  =======  =======
Item                                    Setup    Hold
======================================  =======  =======
MOSI stable before and after the SCLK   40.00    40.00
rise, 45 − 5 (assumed)
First sample of the new SCLK level, 0   0        −20.00
to 20 ns after it reaches the flop
SCLK later than MOSI at the flops,      −0.64    −0.33
−0.64 to 0.33 (routed and assumed)
Flop hold, early sample and MOSI hold   −0.23    −0.23
(routed)
MOSI margin                             39.13    19.44
MISO at the host, 100 − 66.02 and       33.98    44.54
44.54 (routed, Trellis and assumed)
Host input setup, hold (assumed 10, 5)  −10.00   −5.00
MISO margin                             23.98    39.54
======================================  =======  =======

MISO is driven while CS# is low, straight from the pin through two LUTs, so
that it floats as soon as CS# rises. That path takes 1.92 to 2.83 ns from the
CS# pad to the MISO enable (routed), 4.95 to 6.34 ns from pin to pin with the
LVCMOS33 input buffer and the tristate driver of 2.11 to 2.54 ns (Trellis).

What was not checked
--------------------

The routed figures come from the eight routed full-device runs of the
release of commit e58f079, in the shell placement that both variants lock.
The camera data nets and the SPI nets are chosen by the router, so they
change from run to run. Their figures differed between the eight runs, and a
new run can fall outside their range.

The routes of ``rgmii_rxc`` in S seeds 1 and 4 of the release were read in
their ``ROUTING`` attributes, and they account for the slower net of S seed 4
(see RGMII receive). The lock of ``flow/rxc_route.py`` has been routed only
in two runs of the shell alone, both over exactly the locked pips. No
full-device run with the lock has finished, so its effect on the other nets
of row 1, the move of a misplaced buffer and the branch of ``flow/pnr.sh``
that fails a run without the check's PASS have not been seen in a full
design. The route through a ``DLLDELD`` was not tried, because nextpnr does
not time its delay and no document available to the project gives it.

nextpnr gives the global buffers and the global network no delay and does
not time the I/O cells, the pad buffers or the PLLs, so the network delay
and skew, the I/O cell figures and the PLL's duty, jitter and phase error
rest on the Trellis database or on assumptions. The deserializer's and the
PHY's output timing must be taken from their data sheets. Of the S27KS0641
data sheet only the first pages were read, so tDSS, tDSH, tCKD and the CR0
codes are the HyperBus Specification's or the layout the controller writes,
not the part's own. The ECP5 documents available to the project give no
``DELAYF`` step, tolerance or mismatch. The trained capture closes by
calculation only, on those assumed figures. It is built and simulated in the
read-capture sweep with a ``DELAYF`` model that draws each cell's step,
tolerance and mismatch within the assumed bounds and an ``IDDRX1F`` model
without setup or hold, so the sweep does not meet the budget's worst
combination. Its training pattern covers no long runs of one level on a bit,
so data-dependent delay beyond the pattern's is not in its budget. Its
review found seven faults, which these budgets and cases now carry (Design
review, Trained read capture).

The RGMII receive budget closes only with the PHY's RXC delay strapped off,
because the design writes nothing over MDIO at start-up, and its hold margin
of 0.13 ns on the locked route rests on the assumed upper end of the network
delay. MDC, MDIO, the PHY reset and interrupt, the host interrupt, the
HyperRAM reset, the reference clock and the pin reset have no budget.
