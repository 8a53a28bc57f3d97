hamble-cnn specification
========================

The vision FPGA takes up to four cameras, resamples their frames into HyperRAM,
runs a 2:4-sparse depthwise-pointwise network on every second frame of each
running camera and sends the stride-16 tap and the final feature map of each
processed frame as UDP datagrams over RGMII. One SystemVerilog source builds
two images for the LFE5U-85F-8BG381. They differ only in the engine region.

=========  =======  ==============  ==========================  ===============
Variant    Cameras  Network input   Engine copies               Devices a copy
                                                                uses
=========  =======  ==============  ==========================  ===============
S          0 to 3   224 × 224       4, one pixel per cycle      HyperRAM k
F          0 and 2  448 × 256       2, two pixels per cycle     HyperRAM 2k and
                                                                2k + 1, striped
=========  =======  ==============  ==========================  ===============

Everything outside the engine region is the shell. The shell's source,
register map, pins, I/O standards and region boxes are the same in both
builds, and no variant parameter reaches a shell module. Where the shell must
behave differently (crop window, step, output size, striping, which cameras
run) the host sets registers. The engine region reports its shape in the
``ENGINE`` register and tells the scheduler which of its four engine
interfaces has a copy behind it.

The register map, SPI protocol, memory formats and datagram format are in the
interface document. This document gives how the design works, its clocks and
resets, its budgets and the interfaces between its units.

Units
-----

=====================================  =====  ======  =====  =====  ==========
Unit                                   Count  LUTs    EBR    DSP    Clock
=====================================  =====  ======  =====  =====  ==========
Camera port                            4      1,500   3      5      cam_pclk,
                                                                    clk_mem
HyperRAM controller and arbiter        4      1,500   1      0      clk_mem,
                                                                    clk_cap
Output reader, MAC and UDP framer      1      3,000   4      0      clk_mem,
                                                                    clk_eth
SPI register bus, descriptor store     1      1,200   2      0      clk_ctl,
and memory window                                                   clk_eng
Frame scheduler and link monitor       1      800     1      0      clk_mem
Engine copy, variant S                 4      8,500   42     24     clk_eng
Engine copy, variant F                 2      17,000  75     56     clk_eng
=====================================  =====  ======  =====  =====  ==========

The LUT figures are the customer's estimates. The EBR and DSP figures of the
engine copies are derived below under Resources, which also gives the figures
that synthesis reports for every unit.

Network
-------

The network is a stride-2 3×3 convolution to 16 channels followed by 13
depthwise-pointwise pairs, after MobileNet v1 at half width. Every layer pads
by one pixel of zero on each side. The shapes come from the descriptors, so the
host can run other shapes within the engine's limits.

===========  ======  ============  ==========  ===========
Layer        Stride  Channels      S output    F output
===========  ======  ============  ==========  ===========
conv1        2       3 → 16        112 × 112   224 × 128
pair 1       1       16 → 32       112 × 112   224 × 128
pair 2       2       32 → 64       56 × 56     112 × 64
pair 3       1       64 → 64       56 × 56     112 × 64
pair 4       2       64 → 128      28 × 28     56 × 32
pair 5       1       128 → 128     28 × 28     56 × 32
pair 6       2       128 → 256     14 × 14     28 × 16
pairs 7–11   1       256 → 256     14 × 14     28 × 16
pair 12      2       256 → 512     7 × 7       14 × 8
pair 13      1       512 → 512     7 × 7       14 × 8
===========  ======  ============  ==========  ===========

Output sizes are W × H. The tap is the output of pair 11 and the final map the
output of pair 13. The S tap is 14 × 14 × 256 (50,176 bytes) and its final map
7 × 7 × 512 (25,088 bytes). The F tap is 28 × 16 × 256 (114,688 bytes) and its
final map 14 × 8 × 512 (57,344 bytes).

A pair's depthwise stage applies a 3×3 kernel per channel with the pair's
stride, adds the channel's bias, requantizes to int8 with the depthwise shift
and ReLU flag, and passes the result to the pointwise stage. The pointwise
stage is a 1×1 convolution with 2:4-sparse weights, followed by its own bias,
shift and ReLU. The host folds batch norm into the weights and biases. The
rounding is round-half-up (add 2^(shift−1), then shift right arithmetically),
and every sum wraps at 32 bits, as given in the interface document.

The first convolution runs on the pointwise array. For each output pixel the
depthwise stage builds a 56-byte patch, two of the 27 taps in positions 0 and
1 of each of 14 groups of four, so that the layer is a 2:4 layer with fixed
indices 0 and 1 over 56 input channels. Camera bytes enter as the unsigned
value minus 128.

Bit-exact model
~~~~~~~~~~~~~~~

The Python model in ``model/`` is the reference for every result. It computes
the camera resampler, the network for any descriptor set, the images the host
writes (weights, biases and descriptors) and the datagrams, and it generates
random 2:4 networks and test images into ``tests/cases/``. The RTL must match
it byte for byte.

Data flow
---------

Camera k writes each frame into one of three slots on HyperRAM k, or striped
over HyperRAM k and k xor 1 when ``CONTROL.stripe`` is set. The scheduler
selects every second complete frame of each enabled camera and starts the
engine copy behind that camera's engine interface. The engine copy runs the
descriptors in order. Each layer reads its input rows from HyperRAM, runs the
depthwise and pointwise stages and writes its output rows back. Pair 11 writes
its output at ``TAP_BASE`` and pair 13 at ``FINAL_BASE``, as the host's
descriptors say. When the last layer is written the copy reports done, and the
scheduler queues the frame's results for the output reader, which reads the
tap and then the final map and hands them to the MAC as datagrams.

Frame ring
~~~~~~~~~~

Each camera has three slots. At each frame start the camera port takes the next
slot in ring order that is not locked, and writes the frame there. When no slot
is free, the frame is skipped and counted in ``SKIPPED``. When a frame is
complete the port reports its slot, its sequence number and the timestamp of
its last pixel.

The scheduler owns the locks. It selects complete frames alternately, starting
with the first complete frame after the camera is enabled or its link
rejoins, and locks the selected frame's slot two cycles after the report,
because it registers the report on entry. The lock reaches the port's slot
choice two cycles later.
A camera counts as enabled while ``CONTROL.run`` and its enable bit are both
set. While either is clear, or while the camera's link is down, no frame of
that camera is selected and the alternation starts again. The scheduler
releases a lock in exactly three cases:

* the engine copy reports that conv1 has received all of its input reads;
* the frame is dropped because it did not start within ``WAIT_LIMIT`` (30 ms)
  of its completion; this is counted in ``DROPPED`` and flagged;
* the frame is aborted, and the engine copy has no read outstanding on the
  slot.

The wait is counted in ticks of the 1 MHz time base from the cycle in which
the frame is selected, so a frame is dropped between ``WAIT_LIMIT`` − 1 and
``WAIT_LIMIT`` µs after its report. A ``WAIT_LIMIT`` of 0 drops every selected
frame. Only one selected frame of a camera waits at a time. A selected frame
that completes while an older one of its camera still waits is dropped at once,
counted in ``DROPPED`` and flagged, and takes no lock, so the older frame keeps
its turn.

A camera therefore holds at most two locks: the frame conv1 is reading and one
selected frame that waits. The exception is the lock kept after a ``clk_eng``
reset (see below), during which a third slot can be locked and the camera
skips frames. Because the scheduler owns the locks, a reset of a camera port
or of the engine never leaves a slot locked for good. When ``clk_mem`` is
reset the scheduler itself restarts with every lock released, because no
engine read can be outstanding across a ``clk_mem`` reset.

Starting and finishing a frame
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The scheduler starts a copy when its own copy of ``CONTROL.run`` is set, the
copy is present and idle behind an open engine interface, its result buffer is
free (the output reader has read the copy's previous results), and a selected
frame of its camera is waiting. At most one copy starts in a ``clk_mem`` cycle,
the lowest camera first. The start carries an 8-bit tag and the slot number.
One tag counter serves all copies. It counts up by one for every start and
starts from 0 after a ``clk_mem`` reset.

The start decision is taken from registers, because its path from the engine
interface crossings to the wait registers gets long wires in the full device.
Each crossing gives one startable level made from its synchronized
present and idle levels, the start register and a registered flag that its
settle count has reached zero. The idle level crosses only while the crossing
is open, and the settle count runs down only while the start crossing is
ready, so the startable level equals open, present, idle and start ready
together. The scheduler keeps its own part of the condition (a frame waits
within ``WAIT_LIMIT``, no frame runs on the copy and its result buffer is
free) in a register loaded from the next-state values. Neither register adds a
cycle, and ``make formal`` proves by k-induction that the scheduler and the
four crossings give the same ``clk_mem`` outputs in every cycle as before.

A done report carries the tag and an abort bit. The engine interface crossing
shows a copy idle only after the done of its last start has reached the
scheduler, so a done always arrives before the idle that follows it. The done
decision is taken from registers as well. The crossing registers the done bit
from the word it loads on the next edge, and the scheduler compares that
word's tag one cycle early with the running frame's tag and with the tag it
issues in that cycle. Neither adds a cycle. The scheduler acts on the reports
of a copy as follows.

================================  =============================================
Event                             Outcome
================================  =============================================
``conv1_done`` while a frame      The frame's lock is released.
runs on the copy
``conv1_done`` with no frame      Ignored.
running
``done`` with the issued tag,     The results are queued, and the result
abort clear                       buffer stays busy until ``res_free``. The
                                  lock is released if ``conv1_done`` has not
                                  released it already.
``done`` with the issued tag,     Counted in ``ABORTED`` and flagged. No
abort set                         results are queued and the lock is released.
``done`` with another tag, or     Ignored, counted in ``STALE`` and flagged.
with no frame running
Copy idle while a frame runs on   The frame is aborted as above. This follows
it                                a done that carried another tag.
Engine interface closes while a   The frame is aborted as above, but its lock
frame runs                        is kept for 1 ms after the close and then
                                  released.
================================  =============================================

The scheduler cannot see whether a closed copy's memory port still has a read
queued in the HyperRAM controller, so it keeps the lock of such a frame for
1 ms. That is longer than any read of one port can stay queued, and the
camera can use the other two slots meanwhile.

When ``CONTROL.run`` is cleared, no frame is selected or started, a waiting
frame stays until it is dropped at ``WAIT_LIMIT``, and a running frame
finishes and sends its results. ``STATUS.running`` is set while the
scheduler's copy of ``CONTROL.run`` is set or any copy has a frame running.
Descriptor and window writes are refused while it is set as well, which covers
the time the scheduler's copy of ``CONTROL.run`` takes to follow the register.

Result buffer
~~~~~~~~~~~~~

Every copy has one result buffer (tap and final map on its own device or
pair). The start rule above keeps a copy from writing pair 11 of a new frame
before the previous frame's results have been read, so no second buffer is
needed. Queued results are sent in the order their done reports arrived.

Latency
~~~~~~~

The latency of a frame is the time from its last pixel to the end of its last
datagram on the wire. It is the wait for the engine (at most ``WAIT_LIMIT``),
the engine time, the wait for the MAC and the time on the wire. The worst
case is derived under Budgets and must stay within 100 ms.

Camera port
-----------

The port registers HSYNC, VSYNC and D[15:0] on ``cam_pclk`` and writes one
entry per pixel clock into a 16-entry asynchronous FIFO of 18 bits. An entry
is a pixel, the first pixel of a line, a frame start or a frame end. Everything
after the FIFO runs on ``clk_mem``, which takes an entry in every cycle but
one, so the FIFO only has to cover its pointer synchronizers. The exception is
the cycle after a frame start entry, in which the scaler begins the frame and
would drop any entry beside the begin. An entry is read at most three
``clk_mem`` cycles after it is written, four behind a frame start, and the
write side sees the read pointer two to three pixel clocks later, so the FIFO
never holds more than about seven entries. ``cam_pclk`` must stay below
``clk_mem``.

The FIFO is closed while either side is in reset and opens about 60 ns after
the release, once both sides are up. After a ``clk_mem`` reset the ``clk_mem``
side also reads no entry until its configuration copy has loaded, about
110 ns after the release. A frame start that the FIFO refuses once its write
side is out of reset is offered again on every pixel clock until the FIFO
takes it, and is given up if HSYNC or VSYNC rises first. A start seen during
the reset is dropped with the frame. A frame that starts on the first pixel
clocks after a release is therefore captured whenever its first line begins
after the FIFO has opened.

On ``clk_mem`` the entries pass through the crop and row schedule, the line
buffer and vertical stage, the column pairing, the horizontal stage, the frame
buffer and the burst writer. Nothing on ``clk_mem`` depends on ``cam_pclk``
running.

=============  ===============  =====  ==========================================
Memory         Size             EBR    Holds
=============  ===============  =====  ==========================================
Line buffer    2048 × 16 bits   2      the previous crop line, Y and chroma
Frame buffer   512 × 24 bits    1      resampled pixels waiting for their burst
Pixel FIFO     16 × 18 bits     0      entries crossing from ``cam_pclk``
Column queue   4 × 50 bits      0      paired columns for the horizontal stage
=============  ===============  =====  ==========================================

Sync and crop
~~~~~~~~~~~~~

A frame starts on the falling edge of VSYNC and ends when VSYNC rises. Lines
are counted on each rising edge of HSYNC inside the frame, and pixels while
HSYNC stays high. A line already in progress at the falling edge of VSYNC is
not counted, and HSYNC pulses while VSYNC is high are ignored. A line whose
HSYNC rises in the pixel clock in which VSYNC falls is in progress and is not
counted. The port keeps
input pixels x0 ≤ x < x0 + width and y0 ≤ y < y0 + height of ``CROP_ORIGIN``
and ``CROP_SIZE``. The camera registers are read at the frame start and hold
for the whole frame.

HSYNC must be low for at least one pixel clock between lines. There is no
upper limit on either blanking except that frame starts must come within
``LINK_LIMIT`` of each other.

Chroma
~~~~~~

Even active pixels carry Cb and odd ones Cr. Pixels 2m and 2m + 1 share
Cb(2m) and Cr(2m + 1), counted from the start of the active line. The port
pairs columns from the crop origin, so x0 and the crop width must both be even.
With an odd width the last column uses its own Cb as Cr, which agrees with the
model only when the crop window ends at the right edge of the frame. With an
odd x0, Cb and Cr are swapped.

Resampling
~~~~~~~~~~

The output is ``OUT_SIZE`` (W_o × H_o). The host sets
``STEP_X`` = ⌊65536 · width / W_o⌋ and ``STEP_Y`` = ⌊65536 · height / H_o⌋,
and both must be at least 65536 (the port downscales or copies, and never
upscales). For output column i the source position is p = i · STEP_X, with
integer part x_i = p >> 16 and fraction f_x = (p >> 8) & 255, relative to the
crop origin. Rows use STEP_Y in the same way. The two source columns are x_i
and min(x_i + 1, width − 1), and likewise for rows. For each of Y, Cb and Cr,
with A, B the upper-row samples and C, D the lower-row samples,

    V_top = A·(256 − f_x) + B·f_x
    V_bot = C·(256 − f_x) + D·f_x
    out   = (V_top·(256 − f_y) + V_bot·f_y + 32768) >> 16

which always lies in 0 … 255. The port computes the same integers with the
vertical stage first, because the products distribute exactly:

    V_left  = A·256 + (C − A)·f_y
    V_right = B·256 + (D − B)·f_y
    out     = (V_left·256 + (V_right − V_left)·f_x + 32768) >> 16

This takes five multipliers. The vertical stage has two (9 × 9 bits), for Y
and for the chroma that each input pixel carries, and the horizontal stage has
three (18 × 9 bits), for Y, Cb and Cr. Each multiplier (``cam_multiplier``)
is a ``MULT18X18D`` whose own operand and output registers are clocked by
``clk_mem``, and its product is registered once more in the logic before it
is used. The region boxes can put a camera's multipliers far from its logic,
and the registers inside the block give the route there and the route back a
``clk_mem`` cycle each. Each stage therefore takes two cycles more than it
would with a bare multiplier, and a pixel leaves the horizontal stage
four cycles after its job.

Output row j is made while crop line y_j + 1 arrives, from line y_j in the line
buffer and the incoming line, so the frame write trails the input by one line.
Output column i is made once crop column x_i + 1 has been paired with its
neighbour. A row with y_j = height − 1 has no lower line and is made from the
line buffer after the last crop line. This takes width cycles of ``clk_mem``
and always ends within the line or more for which VSYNC is high.
A column with x_i = width − 1 is made from that column alone. Under the host's
step rule both cases occur only with a step of exactly 65536.

The steps must keep every source position inside the crop window, that is
((W_o − 1) · ``STEP_X``) >> 16 ≤ width − 1 and likewise for rows, as the model
requires. A frame that breaks this is abandoned. At the frame start the port
checks only that both steps are at least 65536 and that no size is zero, and
it ignores frames that fail, as if the camera were disabled.

Frame write
~~~~~~~~~~~

Each output pixel is written as Y, Cb, Cr, 0 in raster order into the frame
slot, in 128-byte bursts of 32 pixels. The last burst of a frame carries the
rest (4 · W_o · H_o mod 128 bytes, when that is not zero). A burst is offered
only when all its pixels are in the frame buffer, so a word is ready in every
cycle that ``wr_ready`` is high. The port has one burst in its data phase at a
time, and an offer stands until it is taken or its port closes. The port never
reads.

The frame buffer holds 512 pixels (16 bursts) and takes up the arbitration
latency. With the full-size camera timing a row of 224 (S) or 448 (F) pixels,
7 or 14 bursts, is made within the active part of one input line (at most
17 µs), and the next row starts 2.8 to 3.2 lines (at least 125 µs) later, so a
whole row fits and has that long to drain. A pixel that finds the buffer full
abandons the frame, so the pixel stream never waits for memory.

The port has two burst ports. Port A goes to the camera's own device k and
port B to device k xor 1. Without ``CONTROL.stripe`` every burst goes to port A
at D + o, with D = s · 0x40000 for slot s. With ``CONTROL.stripe`` burst n of
the frame goes to device 2p + (n mod 2) at D + 128 · (n div 2), as the
interface document gives under Striping. It therefore uses port A when
n mod 2 equals k mod 2 and port B otherwise, so the first burst of cameras 1
and 3 goes to port B. A burst that would pass the end of the slot (256 KB on
each device) is not issued, and the frame is abandoned.

Device k's camera port takes port A of camera k and port B of camera k xor 1
through ``burst_merge``, one burst at a time. The merge chooses between them
from the previous cycle's requests, alternating when both wait, so that
neither camera's ready depends on the other's valid. Each of the camera's two
burst ports also passes a register slice (see Register slices) beside the
camera before it reaches the merger, so that the readies its writer sees are
registers of its own. Port B goes on through a far slice beside the partner
device's merger, linked to the camera's own, because the partner device sits
in the next box along the die edge. The merger returns read words and
responses from registers, and the camera takes them into registers beside it
again, so they reach the writer two cycles late. The top level copies the
port's configuration, ``time_us`` and ``slot_lock`` into registers beside the
port, one ``clk_mem`` cycle late, because their sources sit in the hub.

Frame events
~~~~~~~~~~~~

At a frame start the port begins a frame when ``config_loaded`` and the
camera's enable bit are set and the configuration passes the check above. It
takes the next slot in ring order after the last slot it took that is neither
locked in ``slot_lock`` nor held by a frame still being written. After a
``clk_mem`` reset the first slot is 0. When no slot is free, two frames are
already in flight or a device that the frame writes is down (see Device
down), the frame is skipped and nothing is written.

Two frames can be in flight, one whose last writes are still outstanding and
the next one being resampled. The later frame's bursts wait in the frame buffer
until every write of the earlier frame has been acknowledged.

=====================  ===  =====  ==========================================
Signal                 Dir  Width  Meaning
=====================  ===  =====  ==========================================
``frame_start``        out  1      pulse, a frame was begun in ``start_slot``
``start_slot``         out  2      valid with ``frame_start``
``frame_done``         out  1      pulse, a frame is complete
``done_slot``          out  2      valid with ``frame_done``
``seq``                out  16     valid with ``frame_done``
``timestamp``          out  32     valid with ``frame_done``
``frame_abandon``      out  1      pulse, a begun frame will not complete
``frame_skipped``      out  1      pulse, a frame was skipped
``link_up``            out  1      level, see Link monitor
``link_lost``          out  1      pulse, see Link monitor
``slot_lock``          in   3      slots the scheduler holds
``time_us``            in   32     the 1 MHz counter behind ``TIME``
=====================  ===  =====  ==========================================

The port also takes the raw reset requests of its two domains, the camera's
fields of the ``clk_mem`` configuration copy with ``config_loaded``, and its
two burst ports (``a_*`` and ``b_*``, each with ``port_open``).

``frame_start`` follows the falling edge of VSYNC by less than 100 ns (two
pixel clocks, the FIFO and four ``clk_mem`` cycles), or later for a start that
waited for the FIFO or the configuration after a release. ``frame_start`` and
``frame_done`` or ``frame_abandon`` of an older frame can pulse in the same
cycle, which is why the start has its own slot output.

A frame is complete when its last pixel has been written, every write has been
acknowledged without ``resp_abort``, and the crop line that completes its last
row has ended. ``seq`` counts complete frames from 0 after the port's
``clk_mem`` reset and wraps at 2^16. ``timestamp`` is ``time_us`` two cycles
after the last crop pixel (column x0 + width − 1) of that line leaves the
FIFO. The line is crop line y + 1 for the last row's source line y, or crop
line height − 1, sampled one cycle later, when that row is made from the line
buffer. The sample is taken at most about 100 ns after the pixel was captured,
so it equals ``TIME`` at capture or exceeds it by one.

``frame_abandon`` pulses once for each begun frame that will not complete.
This happens when:

* the next frame start arrives before the last row has been made;
* VSYNC rises, the link is lost or the FIFO closes (a ``cam_pclk`` reset) while
  the frame still needs input;
* a crop line ends before its last crop column, or a row has fewer source
  columns than W_o needs;
* a pixel finds the frame buffer full;
* a write returns ``resp_abort``, a port the frame needs closes, or a burst
  would pass the end of the slot.

An abandoned frame is never reported complete and its slot is not locked.
Bursts that were already taken are finished, and the port resumes at the next
frame start. Note that the pulses of two frames abandoned in the same cycle
come out in consecutive cycles. A write that returns ``resp_abort`` and a port
that closes during a burst abandon the frame from a register one cycle later,
because the abandon reaches the frame records and the scaler. The frame cannot
complete in that cycle, since a burst was in progress or a command
outstanding, and an aborted write stops the next burst at once.

A completed frame's slot is treated as busy for eight ``clk_mem`` cycles after
``frame_done``. A scheduler that selects the frame must therefore show its lock
on ``slot_lock`` within eight cycles, or a frame start in that window could
take the slot. The lock reaches the slot choice four cycles after
``frame_done``: the scheduler registers the report, selects the frame and
registers the lock, and the top level copies it beside the port.

======================  ========================================================
Reset                   Effect on the port
======================  ========================================================
``cam_pclk[k]``         The capture registers and the FIFO are reset. A frame
                        that still needs input is abandoned, and the port
                        resumes at the next frame start. ``seq``, the slot
                        ring and the link state are kept.
``clk_mem``             Everything after the FIFO restarts, and the FIFO is
                        reset with it. No abandon is reported, ``seq`` restarts
                        at 0, the next frame goes to slot 0 and the link is
                        down until the next frame start.
======================  ========================================================

Link monitor
~~~~~~~~~~~~

A camera's link is up after its first frame start. It is lost when no frame
start has been seen for ``LINK_LIMIT`` (50 ms, which is 1.5 frame times), so a
dropped link is flagged at most 50 ms plus one frame time after its last good
frame start, within two frame times of the drop. The monitor counts increments
of ``time_us`` since the last frame start and drops ``link_up`` and pulses
``link_lost`` at the (``LINK_LIMIT`` + 1)-th, so the silence has lasted between
``LINK_LIMIT`` and ``LINK_LIMIT`` + 1 µs. It runs while ``config_loaded`` is set,
whether or not the camera is enabled, and a camera that never sends a frame
start is never flagged.

When the link is lost the port abandons a frame that still needs input. A frame
whose rows are all made finishes its writes normally. The link rejoins at the
next frame start without a reset, and selection restarts with that frame. Every
other camera keeps running, because ports share nothing but the scheduler, and
the scheduler treats cameras independently. A HyperRAM device that goes down
is handled in the same terms (see Device down).

Engine copy
-----------

A copy is a descriptor-driven sequencer over four stages: the row fetcher, the
depthwise unit, the pointwise array and the output writer. The sequencer reads
a layer's eight descriptor words, derives the layer's sizes with a
shift-and-add multiplier and counting loops (so the copy uses no DSP outside
its multipliers), starts every stage and waits until each stage is idle and
every write has been acknowledged. Layers therefore never overlap. The set-up
between two layers takes about 60 cycles, plus one per output-channel block.

================================  ===========  ============
Per copy                          S            F
================================  ===========  ============
Pixels per cycle                  1            2 (adjacent)
Lanes per pixel                   10           10
Pointwise multipliers             20           40
Depthwise multipliers             4            16
Activation bank                   32 KB,       64 KB,
                                  256-bit      512-bit
                                  port         port
Line buffer                       5 rows of    5 rows of
                                  4096 bytes   8192 bytes
Memory ports                      1            2, striped
================================  ===========  ============

Row fetcher
~~~~~~~~~~~

The fetcher reads each input row in bursts that end at every 128-byte boundary
of the row's logical offset. In F those boundaries are also where the stripe
changes device, so every burst goes to one port. Row y lands in slot y mod 5
of the line buffer, and it is fetched once the depthwise unit has moved past
output rows that need the row five below it. Stride-2 layers therefore keep
two rows in flight while one output row is computed.

Bytes are placed in pixel-major order, C bytes per pixel with the channels in
order, so a depthwise read finds consecutive channels of one pixel. A 16-bit
word from memory always holds an even and an odd channel of one pixel, because
blocks of ten hold an even number of channels, and it is written as one half
of a 32-bit line buffer word. In S the line buffer is one memory of 32-bit
words (four channels). In F it is four such memories holding consecutive words
in turn, so that 16 channels starting at any multiple of four are read in one
cycle and rotated into place.

Reads are issued in a fixed order that the read path follows back. At most 14
reads are in flight. In S a read word goes straight to its destination, and
the receive path moves one 16-bit word per cycle (180 MB/s at 90 MHz). In F
each port has a receive FIFO of two 256-word lanes that the words fill in
turn, and a read is issued only while its port has at least 64 of the 512
words unreserved. The fetcher takes two words of a row burst in one cycle
when they fill one 32-bit line buffer word, that is when the first lies in
the lower half and ends neither its pixel's block nor the row, and the line
buffer then writes both halves at once. Weight bursts and the other row words
go one word per cycle. Reads leave at most every second cycle, and the next
burst's address and length are prepared in the cycle between. No read of a
row is issued in the cycle after the row's last burst.

F places each row word in the line buffer as it is taken, so that the next
pair can be decided from flags that move with the placement counters (words
left in the pixel's block, the half of the line word, the row's last words
and the burst's last words). The fetcher decides for each port apart, from a
registered flag of the burst it is receiving. The row count that the
depthwise unit sees is registered once more than in S, so it still follows
the row's last line buffer write.

Weights
~~~~~~~

A layer's weight image is parsed as a byte stream at two bytes per cycle. The
depthwise section is loaded once per layer into a kernel store of 512 records
(nine taps and the bias, 104 bits). A pointwise block takes N_g + 2 slots of
the weight buffer, because its ten biases are stored as two records of five
biases ahead of its N_g weight records. A layer is cached only when its
cached flag is set and its blocks fit one half in this form
(blocks · (N_g + 2) ≤ 512). Otherwise its blocks stream once per band. The results are the same
either way. A dense pair has twice the weight records per block (see Dense
mode). The loader waits two cycles between loads while its counters settle,
and the parser marks the valid bytes of each word one stage before it shifts
them into records.

Depthwise unit
~~~~~~~~~~~~~~

Within an output row the loop order is channel group, then pixel, then tap.
Each multiplier takes one channel and one tap per cycle. S computes four
channels of one pixel per cycle and F sixteen, which is the same 16 products
per cycle as eight channels of two pixels but needs no second line-buffer read
for stride 2. The kernels of the next channel group are loaded from the kernel
store while the current group runs, and switching groups costs one idle cycle
per group and row. A band starts with two idle cycles and an output row with
three, because the band and row checks are registered and must follow the
counters that changed just before them.

The pipeline has six stages (issue, line buffer read, read word, alignment with
padding, multiplier, accumulator). The tap address is registered at the issue
and the line buffer word again after the read, so that only the select between
its memories lies between the line buffer and a register. The first tap of each
pixel loads the accumulator with the bias and the rounding term. The finished
channels are requantized one (S) or two (F) at a time, shift in one cycle and
saturation in the next, and each piece of four (S) or sixteen (F) channels is
written to the bank 11 (S) or 15 (F) cycles after the pixel's last tap is
issued.

For conv1 the unit reads the nine pixels of the window in nine cycles, takes
Y, Cb and Cr of each (camera bytes with bit 7 inverted, zero for padding) and
writes the patch as two bank words. The patch build takes nine cycles per
output pixel in both variants, which is faster than conv1's pointwise work.

Activation bank and row handshake
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The bank has two halves, each holding one band of G output rows. A bank word
is a 32-channel slice of one pixel (two pixels in F). Row r, pixel x and slice
s of a band are at word (r · ⌈W/P⌉ + x div P) · S + s of the half, with
S = ⌈C/32⌉ slices (two for conv1). Each group of four channels of a word (of
each pixel in F) is held in a block RAM memory of its own, so the depthwise
unit writes 32-bit pieces of a word and the pointwise array reads one group of
each pixel at a time. When G · ⌈W/P⌉ · S exceeds
512, which an odd width in F can cause although the descriptor rule holds, the
copy uses the largest band that fits. Each half has a state:

=========  ====================================================  ===========
State      Meaning                                               Left when
=========  ====================================================  ===========
free       may be filled                                         the depthwise
                                                                 unit starts a
                                                                 band in it
filling    the depthwise unit writes rows; ``rows_written``      the band's
           counts complete rows                                  last row is
                                                                 written
full       every row of the band is written                      –
released   the pointwise array has finished its last block       immediately
           on it                                                 (becomes
                                                                 free)
=========  ====================================================  ===========

The pointwise array works on the other half. For output-channel block 0 it
may read row r of band k only while the half holds band k and
``rows_written`` > r, so it follows the depthwise unit row by row; a count left
from the half's previous band is never compared. The last band of a layer has
H − (n − 1) · G rows, where n is the number of bands. Later blocks find the band full. The half is
released only after the last block has read it. The depthwise unit may start
a band only in a free half, and the halves are used alternately. These are
the only stalls. There are no bypasses. This loop between bank state and the
pointwise sequencer sets the rate of the copy; its behaviour is checked by the
bank model (see Protocol models). The check is made once per pixel word, on
its first group, so a pixel's groups always issue on consecutive cycles. It
reads registered copies of ``filling_band`` and ``rows_written``, which only
ever lag, so the first pixel word after a row change waits one extra cycle for
the copies to follow, and a block starts one cycle after its weights are
announced.

Pointwise array and mux network
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each lane owns one output channel and two multipliers. Within a band the loop
order is output-channel block, then pixel, then input group. Every cycle the
sequencer reads one group of four activations from the bank and broadcasts it
to every lane, and each multiplier picks its activation with its weight's
2-bit index. The bank's eight memories of a pixel are read at the same
address, and the output register of every memory but the selected group's is
cleared by the block RAM's own reset, so the group is the OR of the eight read
words and needs no 8:1 selection. A lane accumulates over every input group of its
pixel, so partial sums never leave the lane. The broadcast group is registered
once per cluster of five lanes, and again per lane before the 4:1 selection,
because in F it reaches 40 multipliers across three DSP rows.

From the issue of a group to its accumulation there are seven register stages:
issue (with both read addresses), bank and weight buffer read, bank word,
cluster group, lane group, multiplier inputs and product. F has an eighth,
which holds each product once more, because its multipliers are spread over
more than one DSP row. Every cluster and lane register is a flop of its own in
the netlist, because synthesis would otherwise merge the copies into one
register per pixel, and every multiplier has its own weight register. A block
starts with two cycles that read its bias records, and the biases are taken
into the lanes in the accumulator stage, so a block starts at least six cycles
after the previous one. The first group of a pixel loads the accumulator with
the bias.

A finished pixel word is requantized one lane pair of each pixel per cycle, in
four stages (select the pair, add the rounding term, shift, saturate), and its
bytes go into an eight-entry result queue. The sums wrap at 32 bits, so adding
the rounding term after the bias and the products gives the arithmetic of the
interface document. A pixel word is started only when it will find room in
the queue, and no sooner after the previous word than that word has lane pairs
(n_b / 2, rounded up), so that the requantizer has finished with a word before the lanes
overwrite it. The output writer spends at least as many cycles on each word,
so the spacing does not lower the rate. A dense pair issues every group twice, as given under Dense
mode.

Output writer
~~~~~~~~~~~~~

The writer takes the result queue in order and puts two requantized lanes per
cycle into one 16-bit word, so it writes the results of block b for one output
row (W · n_b bytes, contiguous in memory) at 2 bytes per cycle. In F, when the
layer's output width and channel count are both even, it takes four lanes per
cycle into two words and writes 4 bytes per cycle. Word h of a result of two
pixels then holds lane pair h of pixel 0 for h < n_b / 2 and lane pair
h − n_b / 2 of pixel 1 otherwise, and the lane pairs of each step are selected
from registers prepared a step ahead. With an odd width a row ends on a single
pixel, so the writer keeps one word per cycle.

A block with an odd n_b ends each pixel with one byte, and an odd row length
(W · C) starts every second row at an odd offset. An aligner after the lane
select holds a byte at an even offset until the next byte comes, so every word
goes to an even address, and ``wr_strb`` masks the bytes of the first and last
word that lie outside the segment. A segment that ends with two bytes at an
odd offset needs one more word, which the aligner sends in the idle cycle
after the segment. The writer cuts the words at every 128-byte boundary of the
logical offset and at every segment end. The offsets of the next segment are
prepared while the current one is written, and the writer idles for one cycle
after every segment and at the start of a layer so that they have settled. Each port has a queue of bursts and a FIFO of 512 words, in F as two
256-word lanes that the words fill in turn and that a step of two words fills
together. The port pops the lanes in turn. A write is offered only when all of
its words are in the FIFO. The copy reports a layer complete when every write
has been acknowledged, and done when the last layer is complete.

Memory port behaviour
~~~~~~~~~~~~~~~~~~~~~

The copy expects the burst port behaviour that ``mem_port_cdc`` gives on
``clk_eng``. A testbench that drives the ports must follow it.

===============================  ==============================================
Case                             Behaviour of the copy
===============================  ==============================================
Command offer                    ``cmd_valid`` is held with its fields until
                                 ``cmd_ready``. Reads and writes alternate when
                                 both wait. At most 30 commands are without a
                                 response.
Write words                      The words are offered only after the write
                                 command is accepted, one per cycle in which
                                 ``wr_ready`` is high, in order and for exactly
                                 the command's word count. ``wr_strb`` is
                                 11 except where the first or last word of
                                 a burst holds a byte outside its row
                                 segment, which is masked.
Read words                       Every cycle with ``rd_valid`` high delivers
                                 one word, in command order. There is no
                                 back-pressure.
Order of reads                   Rows in order, each in ascending address
                                 order, interleaved at burst level with weight
                                 reads. In F weight reads use the odd port.
Order of writes                  Block by block within a band, rows in order,
                                 each segment in ascending address order.
Addresses                        Every burst stays in one 128-byte block and
                                 starts at an even address. Descriptor
                                 addresses must be even, and 128-byte aligned
                                 for striped maps.
Port closed                      Every command in flight is taken as aborted,
                                 and the frame aborts.
===============================  ==============================================

Abort
~~~~~

When a port returns an abort, or its ``port_open`` falls, the copy stops its
layer and drops everything it holds. It withdraws any command not yet
accepted, sends the words still owed to accepted writes as zeros, and waits
until every port has no command in flight. It then discards read words for 32
more cycles, in case any trail their response, and in F until its receive
lanes are empty, because they can hold more words than that. It then reports
done with the abort bit and the start's tag, and waits for the next start. A
start while a port is closed ends at once with an aborted done.

Each port registers its abort before the copy's sequencer sees it, because
``port_open`` and the responses are registers of the crossing in the shell's
box, across the die from most of the copy. The sequencer therefore stops the
layer, and the flush reaches the units and ports, one cycle later than the
abort arrives. A closed port still refuses commands and write words in the
cycle in which ``port_open`` falls. The extra cycle changes the copy's
behaviour in the following cases, none of which loses a transfer or reports a
wrong result.

* A layer start issued in that cycle reaches the units, and the flush follows
  it in the next cycle.
* A port that is still open can take one more command in that cycle, after an
  aborted response or, in F, after the other port closes. The abort waits for
  its response like any other.
* ``conv1_done`` can still be reported in that cycle when every input row of
  conv1 has landed.
* A port that closes in the cycle in which the copy finds its last layer
  complete no longer aborts the frame. Every write of the frame has been
  acknowledged by then, so the copy reports done without abort. A port closes
  only for a reset of ``clk_eng`` or ``clk_mem``, and after a ``clk_mem``
  reset the restarted scheduler counts this done as stale, as it would the
  aborted one.

In a frame's first cycle the registered abort still shows the cycle of the
start, so the sequencer ignores it there. Nothing is in flight yet, and a port
that is still closed shows in the next cycle. A start is therefore aborted
when a port is closed in the cycle after it, as before the register was added.
With ``LAYERS`` at 0 the frame has no fetch, and the port is judged in the
cycle of the start.

Measured results
~~~~~~~~~~~~~~~~

Each copy is synthesized alone with ``synth_ecp5 -nowidelut`` and placed out of
context by nextpnr with ``--placer static --freq 120``, S on seeds 1 and 2 and
F on seeds 1 to 3, from the RTL of commit 658a0bb (``flow/unit_timing.sh``).
CCU counts ``CCU2C`` cells of two LUTs each. Cells are the logic cells
(``TRELLIS_COMB``) that ``nextpnr-ecp5 --pack-only`` makes of the copy, which
is what the region check counts: one per ``LUT4``, two per ``CCU2C``, six per
``DPR16X4`` and two for each carry feed cell that the packer adds.

=====  ======  =====  ======  =====  ===  ===  ======  ===========================
Copy   LUT4    CCU    FF      DPR16  EBR  DSP  Cells   Fmax by seed (MHz)
=====  ======  =====  ======  =====  ===  ===  ======  ===========================
S      5,643   1,309  8,136   43     42   24   9,271   148.5, 128.4
F      10,753  1,982  15,529  67     75   56   16,167  124.0, 114.9, 116.1
=====  ======  =====  ======  =====  ===  ===  ======  ===========================

The RTL of commit ed9430c gave S 6,050 LUT4, 1,365 CCU, 8,127 FF and 103
DPR16 (10,166 cells) at 144.2 and 145.5 MHz, and F 11,487 LUT4, 2,001 CCU,
15,343 FF and 187 DPR16 (17,663 cells) at 129.2, 125.9 and 125.6 MHz. Resources
gives what changed. F now reaches 120 MHz on seed 1 only. Its worst paths lie
in logic that the change did not touch, but which the new placement stretches:
the port's command take through the fetcher's tag push into the flush register
(seed 1, 8.07 ns), the fetcher's pair take through its placement counters into
their enables (seed 2, 8.70 ns, seven LUT levels) and a line buffer block RAM
through the column select into ``line_hold`` (seed 3, 8.61 ns). These figures
come from the engine area runs.

Every stall check, loop end and burst size above is decided from registers, and
the flush and layer start reach each unit through a register of its own. Each
of F's receive lanes decides its own pop from registers and the head flag of
its partner lane, and the port's word pop picks between two sums of the owed
count worked out without it. Both had looped through shared logic across the
copy and back, which held F to 115.5 MHz on seed 1 and 109.0 MHz on seed 3. In
S the longest path left on seed 2 is the writer's step into the enables of its
band counters (7.79 ns). The two words a cycle
cost F 1,329 LUT4, 78 CCU2C, 301 flip-flops and 4 EBRs per copy, mostly in the
writer's second lane select and requantizer.

HyperRAM controller and arbiter
-------------------------------

Each device has a controller (``hram_ctrl``) on ``clk_mem`` and an I/O block
(``hram_io``) on ``clk_cap``, which ``hram_unit`` puts together. One
``hram_reset`` drives the shared ``hr_reset_n`` and tells all four controllers
when the devices may be used. The engine's port reaches its controller through
``mem_port_cdc``. The arbiter serves four ports, each a burst port as described
under Unit interfaces. Ports 0, 2 and 3 open and close with ``clk_mem``, which
resets their requesters and the controller together, so the controller takes
them as always open, and each requester has its own register of the open
level beside it. Only the engine's port has a ``port_open`` of its own at the
controller.

=====  =============================================
Port   Requester
=====  =============================================
0      camera port (camera k, or camera k xor 1's
       striped half)
1      engine, through ``mem_port_cdc``
2      output reader
3      host window
=====  =============================================

Arbitration and ordering
~~~~~~~~~~~~~~~~~~~~~~~~

Each port reaches the arbiter through a register slice (``burst_slice``),
described below. The arbiter takes one command at a time from the slices,
round-robin over the ports whose slice holds one, starting after the port it
served last. The bursts of one port complete in the order they were taken. A port whose read is still collecting its words is skipped,
so its responses stay in order. A write is acknowledged after CS# has risen at
the pin at the end of its burst, so a requester that waits for its
acknowledgements knows that any later read, from any port, sees the data. The
camera reports a frame complete, and the engine a layer or frame done, only
after every write of it has been acknowledged. A read returns all its words on
``rd_valid`` and then ``resp_valid`` in a later cycle. ``rd_data`` is shared
by the four ports.

Every write that is taken has all its words taken, also when it is refused
or cut, unless its port closes first. The words of a refused or cut write are
taken one a cycle from slot 15 of the transfer (the first data slot), never
earlier, because a linked slice promises a write's words only from that slot.
The controller refreshes nothing itself,
because the device hides its refresh behind the fixed double latency.

Commands wait while ``device_ready`` is low and, after a reset of
``clk_mem``, until the I/O block has come up and the controller has written
the device's configuration register (see Configuration register). While the
reset controller asks for a drain (see Reset sequencing) and the I/O block is
up, the arbiter takes no command. The other exceptions are these:

=========================================  ======================================
Case                                       Outcome
=========================================  ======================================
The bytes of a command cross its 128-byte  Taken, no transfer, ``resp_abort``
block (``cmd_addr[6:0] + cmd_len`` > 127)
``cmd_valid`` on a port whose              Not taken. The slice stays shut until
``port_open`` is low                       96 cycles after ``port_open`` rises
``port_open`` falls while the controller   Taken, no transfer, ``resp_abort``
plans the command                          to the closed port
The I/O block is in reset when a command   Taken, no transfer, ``resp_abort``
is taken
The I/O block goes into reset during a     CS# rises at once and the transfer is
transfer (pin reset or loss of PLL A's     cut. A write's remaining words are
lock only)                                 taken. ``resp_abort``
A read still misses words 8 cycles after   ``resp_abort``, the missing words are
its transfer ends                          not sent
``port_open`` falls after its command was  No more ``wr_ready``, ``rd_valid`` or
taken                                      ``resp_valid`` for that command. The
                                           transfer runs to its end on the bus,
                                           with every later write byte masked
=========================================  ======================================

The last row drops the answer because a closed port's side is in reset and
would take a late response for one of its new commands. The engine's crossing
ends the command with an abort on its own side (see Engine memory port). A
soft reset of ``clk_mem`` or ``clk_cap`` waits until the transfer on the bus
has ended (see Reset sequencing). It then resets the controller or the I/O
block, and the controller loses every command that it holds but has not put
on the bus.

Register slices
~~~~~~~~~~~~~~~

A slice sits beside its controller and turns the port's handshakes into
registers, so that no combinational path runs between a requester and the
arbiter. The requesters sit in other region boxes (see the floorplan), and the
route from one of them to the slice takes most of a ``clk_mem`` cycle. The
slice therefore puts every input from the requester into a register, or into
its word memory, through at most one LUT, and it computes nothing from a
command (its word count, its readies) until the command is in its own
registers. Every output towards the requester is a register.

=================  =========================================================
Side               Behaviour
=================  =========================================================
Command            ``cmd_ready`` is a register, masked by ``port_open``. It
                   is high in a cycle only if, in the cycle before, it was
                   low, the slice held no command, the words of its last
                   write had all been asked for, and the port had been open
                   for 96 cycles since the last reset or close (the earliest
                   is the 97th cycle in which ``port_open`` is high). A
                   command is held from the cycle after it was taken through
                   the cycle in which the arbiter takes it. On an idle port
                   ``cmd_ready`` is therefore high in every second cycle,
                   and never in two cycles running. A command taken in cycle
                   t is offered to the arbiter from cycle t + 2, unchanged
                   until the arbiter takes it. After the arbiter takes a
                   command in cycle c, the next command can be taken in
                   cycle c + 2 at the earliest.
Write words        ``wr_ready`` is a register, masked by ``port_open``. From
                   cycle t + 2 the slice asks for one word in each cycle it
                   has room, until it has asked for the command's N words,
                   and writes the word into its word memory in the same
                   cycle. It holds up to 16 words, so it can pause, and the
                   requester must keep ``wr_data`` and ``wr_strb`` on the
                   next word until the next ``wr_ready``.
Reads and          ``rd_valid``, ``rd_data``, ``resp_valid`` and
responses          ``resp_abort`` come from the controller's own registers
                   and pass the slice by.
Port closed        While ``port_open`` is low both readies are low, and the
                   slice drops its command and words and asks for none. A
                   command taken in the last open cycle is dropped too. The
                   slice stays shut for 96 cycles after the port opens
                   again, longer than the controller takes to drain and
                   answer a command it took from the closed port (at most 64
                   words and three cycles), so that no word or answer of the
                   old command reaches the new one.
=================  =========================================================

Between the requester and the slice's registers there is exactly one LUT on
``cmd_valid`` (the take, with ``cmd_ready`` and ``port_open``) and none on
``cmd_write``, ``cmd_addr``, ``cmd_len``, ``wr_data`` and ``wr_strb``. A
command or word that the controller takes reaches neither ready within the
cycle.

An empty slice asks for the first 16 words of a write in cycles t + 2 to
t + 17. The controller takes the command in cycle t + 2 at the earliest and
its first word at slot 15, 17 cycles later, so the words are there long
before they are needed. The slice then asks for a word in every cycle after one in
which the controller takes one, so a burst on the bus never waits for the
slice. A second command can wait in the slice while the controller serves the
first, which removes the cycle the arbiter needed to see a new request. An
assertion in the slice (inside ``ifndef SYNTHESIS``) reports with ``$error``
when the controller takes a word that the slice does not hold while the port
is open and the slice is not shut.

The controller decides its pull of a word from each slice (the slice's
``wr_ready`` on the controller side) one cycle ahead, from its own state, into
a register per port. In the cycle of the pull one LUT adds the I/O block's
open level and the port's close, and the slice takes the pull into its count,
word flag and read pointer through one more LUT. The pull comes in exactly the
cycles in which the controller takes a word on the bus or drains one, and an
assertion in ``hram_ctrl`` (inside ``ifndef SYNTHESIS``) checks it against the
pull decided in its own cycle and reports with ``$error``.

A requester in another box has a slice of its own beside it, linked to the
controller's slice, so that the long route runs between registers at both
ends. These are the output reader's four ports, the host window's four ports
and each camera's port B, whose far slice sits beside the partner device's
merger. The requester sees its own slice exactly as above. The link between
the two slices differs from a plain burst port as follows.

=================  =========================================================
Side               Behaviour
=================  =========================================================
Command            The near slice offers the command from registers and
                   drops ``cmd_valid`` in the cycle after the far slice's
                   ``cmd_ready``. The far slice takes it as above.
Write words        The far slice asks with ``wr_ready`` as above. The near
                   slice registers the ask and sends the word from a
                   register two cycles later, and the far slice writes it
                   into its word memory in that cycle. The far slice counts
                   a word against its 16 places from the ask, so it always
                   has room.
Answers            ``rd_valid``, ``rd_data``, ``resp_valid`` and
                   ``resp_abort`` come from the controller's registers (or
                   the merger's) and are registered beside the requester
                   before any logic, one cycle late.
=================  =========================================================

The far slices of the output reader and the host window take their port as
always open, because they open with ``clk_mem`` together with their
requesters. A linked command reaches the arbiter four cycles after the
requester's take at the earliest, and the far slice asks for the first word in
the second cycle after its own take, so the first word is in its memory well
before slot 15.

Transfer on the bus
~~~~~~~~~~~~~~~~~~~

The controller runs the device with fixed latency 6, always doubled, which it
writes into the device's configuration register before its first burst (see
Configuration register). It uses linear bursts only and ignores RWDS during
the command-address. It plans a transfer in slots of one ``clk_mem`` period
(10 ns), each of two halves of one ``clk_cap`` period (5 ns). A slot reaches the pins one
``clk_mem`` period after the controller registers it. Times in the table are
from the start of the slot at the pins. N is the number of words, from the
word that holds ``cmd_addr`` to the word that holds the last byte (1 to 64).

=====================  ========================================================
Slot                   Pins
=====================  ========================================================
0                      CS# falls at 5 ns. DQ is driven from 5 ns with CA[47:40].
1 to 3                 CK rises at 2.5 ns and falls at 7.5 ns, in the middle of
                       each DQ byte. DQ carries CA[47:40], CA[39:32] in slot 1,
                       CA[31:24], CA[23:16] in slot 2 and CA[15:8], CA[7:0] in
                       slot 3.
4 to 14                CK runs on. The 12 latency clocks are slots 3 to 14.
                       Read: DQ and RWDS are released at the start of slot 4.
                       Write: DQ is driven with 0, and RWDS is driven low from
                       slot 13.
15 to 14 + N           One word per slot, the even byte in the first half (CK
                       rising) and the odd byte in the second (CK falling).
                       Write: DQ and RWDS are driven, RWDS high masks the byte.
                       Read: the device drives DQ and RWDS.
15 + N, write          CS# rises at 0 ns, 2.5 ns after the last CK edge. DQ and
                       RWDS are released.
15 + N, read           CS# stays low and CK low.
16 + N, read           CS# rises at 0 ns, 12.5 ns after the last CK edge.
=====================  ========================================================

CK idles low and CK# is its complement. CK and CK# change only in the middle
of a half, so every CK half-period is exactly 5 ns and the first CK edge comes
7.5 ns after CS# falls. CS# is high for at least 45 ns between transfers
(``RECOVERY_SLOTS`` = 4 idle slots before slot 0, plus its first half), which
covers the device's read-write recovery of 40 ns (assumed). CS# is low for
145 + 10·N ns in a write and 155 + 10·N ns in a read, at most 795 ns. 128-byte
writes can follow each other every 83 slots and reads every 84 (154 and
152 MB/s), and the controller bench measured 147 MB/s on a mix of 128-byte
bursts from all four ports.

The command-address is [47] read, [46] 0, [45] 1, [44:35] 0, [34:16] word
address [21:3], [15:3] 0 and [2:0] word address [2:0], where the word address
is ``cmd_addr[22:1]``.

Device reset
~~~~~~~~~~~~

``hram_reset`` holds ``hr_reset_n`` low while its ``pin_reset_request`` is
high and for ``RESET_CYCLES`` (32, that is 320 ns) after it falls. It then
raises ``hr_reset_n`` and, ``POWERUP_CYCLES`` (15,000, that is 150 µs, the
device's power-up time, assumed) later, sets ``device_ready``. A testbench can
shorten both. The request must be the pin reset alone (with PLL A's lock), so
that a soft reset of ``clk_mem`` or ``clk_cap`` keeps the device and its
contents.

Configuration register
~~~~~~~~~~~~~~~~~~~~~~

After every reset of its own logic, each controller writes configuration
register 0 (CR0) of its device before it takes a command. It waits for
``device_ready`` and for its I/O block to be up, so the first write after the
pin reset comes at the end of the power-up wait. A soft reset of ``clk_mem``
resets the controllers, so each of them writes CR0 again after the release.
The device does not need this second write, because ``hr_reset_n`` follows the
pin reset alone and a soft reset leaves CR0 as it was. It is kept because it
costs one 45 ns transfer and leaves a single rule. A soft reset of
``clk_cap`` does not reset the controllers and leads to no write. The value
holds whatever configuration the device has at power-up, so fixed double
latency applies even to a device that starts with variable latency or
another initial latency.

The write is a register-space write without initial latency, as in the
HyperBus Specification (Low Signal Count, High Performance DDR Bus), sections
3.4 Write Transactions without Initial Latency and 5.2 Configuration
Registers. Its command-address is 0x60_0001_0000_00 ([47] 0 write, [46] 1
register space, [45] 1 linear, word address 0x000800), the register-space
address map of the Infineon HyperRAM data sheets (S80KS2562 HYPERRAM
self-refresh DRAM with HYPERBUS interface, section 6 Register space), assumed
to hold for the fitted part, the S27KS0641. The single data word follows the command-address
with no latency, register byte [15:8] on the rising CK edge and [7:0] on the
falling one, because register space is big-endian (HyperBus Specification,
section 3.1, Table 3.3). The controller never drives RWDS in this transfer, and
all 16 bits are written.

=====  ========================  =====  =======================================
Bits   Field                     Value  Meaning
=====  ========================  =====  =======================================
15     Deep power down enable    1      normal operation
14:12  Drive strength            000    the power-up default (34 Ω on the
                                        data sheet named above, assumed)
11:8   Reserved                  1111   as the register must be written
7:4    Initial latency           0001   6 clocks
3      Fixed latency enable      1      fixed, two latency counts always
2      Hybrid burst enable       1      legacy wrapped bursts, not used
1:0    Burst length              11     32 bytes, not used
=====  ========================  =====  =======================================

The word is 0x8F1F, sent as 0x8F and then 0x1F. Six clocks at 100 MHz are
60 ns, longer than the device's initial access time of 40 ns at 100 MHz
(HyperBus Specification, section 9.3.3, Table 9.4). The burst fields do not
matter, because every command sets [45] for a linear burst.

=======  ======================================================================
Slot     Pins
=======  ======================================================================
0        CS# falls at 5 ns. DQ is driven from 5 ns with CA[47:40] = 0x60.
1 to 3   CK runs as in a burst, and DQ carries the command-address.
4        DQ carries 0x8F in the first half (CK rising) and 0x1F in the second
         (CK falling). RWDS is not driven.
5        CS# rises at 0 ns. DQ is released.
=======  ======================================================================

CS# is low for 45 ns. The recovery of ``RECOVERY_SLOTS`` idle slots applies
after the write as after a burst.

Ending a transfer
~~~~~~~~~~~~~~~~~

The HyperBus Specification (sections 3 HyperBus Protocol, 3.2 Read
Transactions and 3.3 Write Transactions with Initial Latency) lets the host
end a transfer by raising CS# while CK is idle, once data transfer has
begun, and it moves data only in whole 16-bit words. The controller therefore
raises CS# only with CK low, after the last word of the burst, and never
during the command-address, during the latency or between the two bytes of a
word. The only exception is the pin reset or a loss of PLL A's lock, which
resets the I/O block at once. The pin reset also pulls ``hr_reset_n`` low,
which ends any transfer in the device. A soft reset waits for the transfer on
the bus to end (see Reset sequencing).

The same specification (section 9.3.3, Table 9.4) limits CS# low to tCSM,
4 µs for the industrial temperature range and 1 µs for industrial plus. A
transfer keeps CS# low for at most 795 ns (a 64-word read), so the controller
meets the 1 µs limit, and a reset never lengthens a transfer.

Read-capture training
~~~~~~~~~~~~~~~~~~~~~

Each controller trains its I/O block's delay after the CR0 write and then on
every request from the pacer, following the steps of the interface timing
document (HyperRAM read capture, Training). The training's transfers go
through the same bus sequence as a port's, marked as the training's own, so
that no port sees their words or responses and a port's write slice is never
pulled. The pattern is made from the word index, not stored. No port is
granted while a training in service runs or waits.

From the release of a reset until the first training has passed or the
device is down, the arbiter grants only the camera port, only for a write,
and only once after each transfer of the training, so that a frame that
starts at the release is not abandoned for a full frame buffer (interface
timing, When training runs). Writes need no read capture, and no frame slot
reaches the training block. A training read that is still collecting its
words does not hold back the camera port. Commands of the other ports wait.

The controller keeps the sweep's longest run as it goes, so it needs no
pass map. Each sweep read's edge and code are taken at its hand-over, and its
result (every word right, all words there, no marker error and no abort) is
registered with them when the read ends. The registered result extends or
closes the run in the next ``clk_mem`` cycle, because the check of the last
word and the run update do not fit in one cycle. A run closes on a failing
point or at code 124, and replaces the best run only when it is strictly
longer, which gives the rising edge and then the lower run on a tie. The best
run's width is kept in a register for that compare.

The choose step, the end of the verify reads and the end of the restore read
each wait for the registered result of the last read, and a failed verify
result holds back the next verify read in that cycle. Each of these three
steps therefore takes one more cycle after its last read. That adds at most
30 ns to a training in service and 20 ns to each start-up try, which has no
restore read. A start-up try then takes at most 118.60 µs and three tries
354.10 µs, exactly the figures of the interface timing document (HyperRAM
read capture, Training), with nothing to spare.

A small pacer in ``clk_mem`` raises each device's request on a
``frame_done`` of its pacing camera and when its 100 ms timer, counted on the
``TIME`` microsecond, runs out. A training start restarts the timer, and with
``CONTROL.stripe`` set a start on either device of a pair restarts both, and
both get every request of the pair. The controller drops a request that
meets a training, and it keeps the requests of a down device, which trains
on each of them (see Device down). The pacer serves all four devices and is placed in the
hub's box. It registers each ``frame_done`` and training start as it
arrives, and each controller registers its request, so that every net
between the pacer and the camera boxes runs from a flip-flop to a
flip-flop. A controller's setting (the ``CAPTURE`` layout) crosses to
``clk_ctl`` whole on a request-acknowledge bus whenever it changes, and each
capture fault crosses as a pulse. A reset of ``clk_mem`` clears the setting,
and the release of a ``clk_cap`` reset clears its bits [18:16].

Device down
~~~~~~~~~~~

A device is down (``CAPTURE[d]`` bit 18) when no read-capture setting passes
on it. The interface document gives what the host sees (HyperRAM device
down), and the interface timing document gives the tries and when they run
(HyperRAM read capture, Failures and resets). A down device is handled as the
link monitor handles a lost camera link. Only the camera that needs the
device loses its results, each loss is counted, every other camera runs on,
and the device rejoins without a reset once a training passes. Camera k needs
device k, and device k xor 1 as well when ``CONTROL.stripe`` is set. In S a
device therefore serves one camera, and in F either device of pair p serves
camera 2p.

The controller refuses every port command while the device is down, in PLAN,
as it refuses a command to a closed port, so each one ends with
``resp_abort`` and puts nothing on the bus. Its trainings still run, and a
command offered during one waits for it. The controller drives
``device_down`` from a register to the camera ports of cameras d and d xor 1
and to the output reader. Both sit in other boxes, so each takes the level
into a register on entry and decides from registers only.

=================  ============================================================
Requester          Behaviour
=================  ============================================================
Camera port        A register beside the port holds ``memory_down``, the level
                   of device k or, with ``CONTROL.stripe``, of device k or
                   k xor 1. A frame start with ``memory_down`` set is skipped
                   like one that finds no free slot, and it pulses
                   ``frame_skipped``. The level reaches the frame start two
                   cycles after the controller's register. A frame being
                   written when the device goes down is abandoned at its next
                   write, which ends with ``resp_abort``.
Engine copy        Unchanged. Every command ends with ``resp_abort``, and the
                   copy aborts its frame (see Abort).
Output reader      A register holds ``result_down``, the level of device k
                   or, for a striped result, of device 2p or 2p + 1. It is
                   formed two cycles after the controller's register. The
                   reader gives the result up when ``result_down`` is set as
                   it plans a burst (state SPAN) or after a burst that ended
                   with ``resp_abort`` (state RETRY). It pulses ``res_free``
                   and ``res_lost`` with the camera, as for a framer reset,
                   and takes the next queue entry. Otherwise an aborted burst
                   is read again as before.
Host window        Unchanged. The transfer ends as aborted.
Scheduler          Unchanged. It receives no down level.
=================  ============================================================

A command that the controller planned before its down register was set runs
on the bus and is answered as usual, and only the commands that it plans
later are refused. When the device goes down at the end of a training no port
command is planned, because the ports wait for the training. When it goes
down at a failed port read, the arbiter may already have planned another
port's command while that read collected its words, and this command runs.
A refused command ends with ``resp_abort``, so the camera abandons its frame
and the copy aborts. The reader keeps one burst outstanding, so it has no
command in the controller when a training or its own failed read puts the
device down. Its next command is planned at least one cycle after the down
register is set, and the answer reaches the reader four cycles after that,
while ``result_down`` is set two cycles after the register. The reader
therefore never offers a burst of a down device twice. When its own read was
the failed read that put the device down, the answer of that read can reach
RETRY before ``result_down`` is set, and the reader gives the result up at
the next SPAN.

While the device is down the controller keeps every request of its pacer
(see Read-capture training) and runs one training try on each. A try of a
down device leaves out the pattern write and the restore read. It sweeps,
chooses, sets and verifies on the pattern that the training block still holds
from the last training before the outage. A device that kept its contents
therefore rejoins once its read capture works again, and one that lost them
(through a loss of supply, or a device that never answered since the pin
reset) cannot pass and stays down, so it never sends results from weights
that are gone. Its pacing camera completes no frame while the device is down,
so the 100 ms limit paces the tries. A try that fails leaves the device down
and is not a capture fault. A try that passes sets the new setting, clears
``capture_down`` and ends the refusals. The camera port begins a frame at the
first frame start after ``memory_down`` has cleared. A device that stays down
comes back only through a reset of ``clk_mem`` or ``clk_cap``, whose start-up
training writes the pattern again, and its weights must then be written
again (interface document, HyperRAM device down).

A port read fails when it ends with a marker error, or with words missing
while the I/O block is up. Only a read that went on the bus counts, so a read
refused in PLAN (to a down device or a closed port) and a read cut by a
``clk_cap`` reset never count. Every failed port read is one capture fault.
The first failed port read asks for a training at once and sets a strike. A
failed port read while the strike is set puts the device down without a
training. Only a reset of ``clk_mem`` or ``clk_cap`` and a rejoin clear the
strike, so a port read or a training that passes leaves it. A failed read
that was planned before the device went down changes nothing once it is
down. The outcome of every port read is registered before the strike and
the request use it, which adds one cycle.

Without the request, a device that stops answering would keep the reader
retrying its burst until the next paced training, up to 33.4 ms, and every
camera's datagrams would wait behind it. Without the strike, a device that
passes its trainings and fails every second port read would ask for a
training at each failure, and the reader would spend about 61 µs on every
second burst. With both, a failing device holds the output reader for at
most two trainings of up to eight tries each, the one that its first failed
read asks for and one paced training, 2 × 512.5 µs, and three reads of about
1 µs. That is at most 1.1 ms, after which the device is down or its next
failed port read puts it down. The budgeted capture never fails a port read
(interface timing, HyperRAM read capture, Budget), so a device that fails two
is taken out and tried again rather than trusted.

The design departs from the link rule in four places.

* Selection is not restarted at the rejoin. The scheduler keeps its
  alternation through the outage, because no frame of the camera completes,
  so the first or the second complete frame after the rejoin is processed.
  This keeps the scheduler, its start logic and its proof unchanged, and it
  costs at most one frame time per outage.
* The frame that is being written when the device goes down is abandoned
  without a count, as every frame whose write aborts is. The frames skipped
  after it are counted.
* A result given up partway has already handed some payloads to the
  framer, and those datagrams are sent. Its last datagram never comes.
* Failed tries of a down device are not counted as capture faults, because
  the device is already reported down, and counting them would set
  ``FLAGS[10]`` every 100 ms. The training count in ``CAPTURE[d]``
  bits [31:24] shows them.
* A device that lost its contents does not rejoin by itself. The FPGA can
  tell only from the training block that they are gone, and a device whose
  weights are gone must not send results. A short loss of supply that leaves
  the pattern whole but changes other cells is not detected.

The other cameras share only the output reader and the scheduler with the
camera that needs a down device. The reader spends at most 1.1 ms on the
failing device, as derived above, and gives a result of a down device up
without a burst. The datagrams of the other cameras are delayed by no more
than that (see Budgets), and they stay bit-exact because their results lie on
their own devices. Nothing in this path depends on the variant. The
camera port takes its two device levels and ``CONTROL.stripe``, and the
reader takes the four levels and its latched copy of ``CONTROL.stripe``.

I/O block
~~~~~~~~~

Every register on a DQ or RWDS pin runs on ``clk_cap``, because an ECP5 I/O
cell has one clock. Each DQ and RWDS cell holds an ``ODDRX1F`` for the output
(the same byte on both inputs), an ``OFS1P3BX`` for the output enable and an
``IDDRX1F`` for the input, and the pad is a ``BB``. CS# comes from an
``OFS1P3BX`` in its cell. CK and CK# come from ``ODDRX1F`` cells whose D0 is
the level before the half and D1 the level after it, so they change only on
the falling edge of ``clk_cap`` and keep a 50 % duty whatever the duty of
``clk_cap``. The output enable registers sit in the cells, which the placed
test confirmed (each DQ and RWDS cell packs as ``IDDRX1_ODDRX1`` with its
tristate register).

Every DQ and RWDS input passes a ``DELAYF`` (``DEL_VALUE`` 0) before its
``IDDRX1F``. The nine cells share one ``LOADN`` and one ``MOVE`` from
registers of the I/O block, and ``DIRECTION`` is tied low, so they always
hold the same code. The controller sends the load and the moves with the bus
slots, so each lasts one slot (two ``clk_cap`` cycles), and it holds
``sample_edge``, which selects the rising (``Q0``) or the falling (``Q1``)
sample of every cell. The nine ``CFLAG`` outputs are combined into one
registered flag that the controller reads.

In every ``clk_cap`` cycle of the window (from slot 9 until 20 ns after CS#
rises) the block looks at the selected DQ byte and RWDS bit. The first sample
with RWDS high is byte 0, and from there one byte is taken each cycle until
the read has twice the word count that the controller gives with the slots.
Even bytes must come with RWDS high and odd bytes with RWDS low. A wrong
level stops the read and adds one to a 4-bit marker count, which the
controller compares at the end of the read. Bytes are paired into words even
byte first, and each word is written into the eight-word buffer that the
controller reads. The interface timing document gives the training that
finds the code and the edge, and the budget (HyperRAM read capture).

While the I/O block is in reset, CS# is held high and DQ and RWDS are
released by the reset inputs of their cells. CK and CK# follow their
registers, which go low and high one ``clk_cap`` cycle later.

Phase indicator
~~~~~~~~~~~~~~~

``clk_mem`` and ``clk_cap`` come from one PLL, phase-aligned, and words cross
between them 1:2 and 2:1. A ``clk_cap`` register ``phase`` is 0 in the
``clk_cap`` cycle that starts on a rising edge of ``clk_mem`` and 1 in the
other. It is built from a ``clk_mem`` toggle sampled in ``clk_cap``, and
``phase`` is loaded with 1 when the last two samples are equal. The I/O block loads the
first half of a slot at the end of a phase-0 cycle and the second half at the
end of a phase-1 cycle. Read words go the other way through a buffer of eight
words. The controller registers its write count and reads the words straight
from the buffer. Both directions are single-cycle paths at 200 MHz, and the
longest routed ones in the placed test were 2.3 ns from ``clk_mem`` to
``clk_cap`` and 3.5 ns back.

An assertion in ``hram_io`` (inside ``ifndef SYNTHESIS``) checks at every
rising edge of ``clk_mem``, once the toggle runs, that ``phase`` is 1 before
the edge and 0 after it, that is 0 in the cycle that starts on the edge. It
reports with ``$error``.

Resets of the unit
~~~~~~~~~~~~~~~~~~

The controller's own logic is reset by ``rst_sync`` of
``mem_reset_request``. The I/O block and the controller's link to it are
reset by ``rst_sync`` of ``mem_reset_request`` or ``cap_reset_request``, each
in its own clock. Both requests assert only after the controller has
reported itself parked (see Reset sequencing), except on the pin reset or a
loss of PLL A's lock. Each unit takes both requests from ``clk_ctl``
registers of its own at the top level, one ``clk_ctl`` cycle after the request, because a
single request net would run from the middle of the die to the ``clk_cap``
synchronizers of all four units. The I/O cells take their reset from a
register of the I/O block that the synchronizer sets and that clears one
``clk_cap`` cycle after it, so the placer can put it beside the pins. The I/O
block's synchronizer (``rst_sync_high``) gives an active-high reset, which the
ECP5 flip-flops take without an inverter between it and its loads. The I/O
block reports itself up through a two-flop level, and the controller treats
the I/O block as closed until then.

Engine memory port
~~~~~~~~~~~~~~~~~~

``mem_port_cdc`` carries the engine's burst port from ``clk_eng`` to the
controller's port 1 on ``clk_mem`` through four ``cdc_fifo`` instances:

===========  ==============  =====  =====  ===================================
FIFO         Direction       Width  Depth  Contents
===========  ==============  =====  =====  ===================================
command      engine to mem   31     8      write, address, length
write words  engine to mem   18     128    data and byte enables
read words   mem to engine   16     128    data
responses    mem to engine   8      8      abort and read words
===========  ==============  =====  =====  ===================================

Each of these FIFOs registers the other side's decoded Gray pointer
(``DECODE_REGISTER``), so that the decode and the compare that gives a ready
or a valid never share a cycle. Words and room therefore show one cycle later
on each side than through a bare ``cdc_fifo``, which is always safe.

The engine side takes at most 8 outstanding commands. It asks for the words of
a write with ``wr_ready`` once the command is taken. Every engine-side output
is a register, because the copy it feeds can sit across the die. ``cmd_ready``
counts the command taken in the same cycle and leaves out room that may come
back, read words and responses leave one cycle after they are taken from
their FIFOs, in order, and ``eng_port_open`` follows the crossing one cycle
late. A command taken in the cycle the crossing closes is ended with an abort
like every other.

The copy's command signals arrive from across the die as well. The engine
side puts ``cmd_write``, ``cmd_addr`` and ``cmd_len`` into registers with no
logic before them, registers ``cmd_valid`` and its own ``cmd_ready`` beside
them, and pushes the command into the command FIFO from these registers in
the cycle after the take. Both readies are decided for the two outcomes of
the take, from registers, and ``cmd_valid`` (with ``cmd_write`` for
``wr_ready``) meets one LUT that picks the outcome before each ready's
register. Both readies therefore rise and fall in the same cycles as when the
command was pushed in the cycle of its take, and the command reaches the
``clk_mem`` side one ``clk_eng`` cycle later. A word is counted as given in
every cycle in which ``wr_ready`` is high, because the ready never rises
without room in the write FIFO. Whether a write's words stay owed is decided
without the sum of the words due, and a simulation assertion checks it
against the sum while the crossing is open.

The ``clk_mem`` side offers a write to the arbiter only when all its words
have crossed, and a read only when the read FIFO has room for all its words
on top of the reads already offered. Because the slice asks for exactly the words of a write whose words
have all crossed, the ``clk_mem`` side pops a word and counts it as delivered
on ``wr_ready`` alone, and an assertion checks that every ``wr_ready`` finds
a word in the FIFO. Every response crosses as soon as the controller gives
it, with the number of read words that came before it. An aborted read can
therefore end short, and the engine side delivers the words that crossed and
then the response, never a word of the next read before it. The engine side
delivers read words only for its oldest command, so they never overtake the
response of an earlier write. The ``clk_mem`` side clears its count of read
words owed whenever it has no command outstanding, because the words that an
aborted read never got would otherwise stay counted against the read FIFO's
room.

A ``clk_mem`` reset is asked for (``RESET`` bit 0) a drain's length before it
asserts (see Reset sequencing). The engine side takes the request's level
(``memory_closing`` from reset control) through a synchronizer and stops
taking commands and write words three ``clk_eng`` cycles later, at least
90 ns before the reset asserts, so that no port takes a transfer while the
logic behind it is in reset. A write whose words stop there ends with an
abort once the crossing closes.

Each side of the crossing is reset by ``rst_sync`` of ``eng_reset_request``
or ``mem_reset_request`` in its own clock. The engine side keeps its count of
outstanding commands on its own ``clk_eng`` reset. While the crossing is
closed and the engine side is up, it ends every outstanding command with
``resp_valid`` and ``resp_abort``, one a cycle, and ``eng_port_open`` stays
low until all are ended and both sides are up again. ``mem_port_open`` goes to
the controller as the port's ``port_open``.

Measured results
~~~~~~~~~~~~~~~~

The figures come from ``synth_ecp5 -nowidelut`` and from nextpnr with
``--placer static``. ``hram_unit`` was placed with a PLL on the pins of
HyperRAM 0 (seeds 1 and 2) before the controller had its slices, and the
others out of context at 133 MHz on seeds 1 to 3, ``mem_port_cdc`` on seeds 1
and 2 (``flow/unit_timing.sh``).
The ``hram_ctrl`` row counts the controller with its four slices. CCU counts
``CCU2C`` cells of two LUTs each.

==================  ====  ===  ===  ===  =====================================
Unit                LUT4  CCU  FF   EBR  Fmax
==================  ====  ===  ===  ===  =====================================
``hram_unit``       563   40   373  0    147 to 149 MHz ``clk_mem``, 220 to
                                         239 MHz ``clk_cap``
``hram_ctrl``       803   134  420  0    150 to 157 MHz ``clk_mem``
``mem_port_cdc``    465   90   432  1    148 to 156 MHz ``clk_mem``, 127 MHz
                                         ``clk_eng``
==================  ====  ===  ===  ===  =====================================

``hram_ctrl`` also uses 20 ``TRELLIS_DPR16X4`` for the slices' word
memories and ``mem_port_cdc`` 54 for its FIFOs. Since the write FIFO moved to
a block RAM, ``mem_port_cdc`` alone synthesizes to 347 ``LUT4``, 93 ``CCU2C``,
14 ``TRELLIS_DPR16X4`` and 2 EBRs, against 465, 90, 54 and 1 before. The ``clk_mem`` side of
``mem_port_cdc`` meets 133 MHz since its FIFOs register the decoded pointers.
Its ``clk_eng`` side meets the 120 MHz asked of the engine domain since the
incoming command is registered and the write ready no longer waits for the
sum of the words still owed. Its longest ``clk_eng`` path on seeds 1 and 2
runs from the write FIFO's pointer to the write enable of its storage, and
its longest ``clk_mem`` paths stay inside the FIFOs and the count of write
words owed.

Output reader and MAC
---------------------

The unit ``eth_unit`` holds the output reader on ``clk_mem``, two payload
buffers, the framer and transmit MAC on ``clk_eth``, the RGMII transmitter and
receiver and the MDIO master on ``clk_ctl``. The reader copies each result
from HyperRAM into the payload buffers 1024 bytes at a time, and the framer
sends each filled buffer as one UDP datagram in the format of the interface
document.

===================  ==========  ==============================================
Module               Clock       Job
===================  ==========  ==============================================
``out_reader``       clk_mem     result queue, burst reads, checksum of the
                                 payload, result buffer release
``payload_buffer``   clk_mem,    two buffers of 1024 bytes in two EBRs, even
                     clk_eth     and odd payload bytes apart
``eth_tx``           clk_eth     headers, checksums, FCS, gap, identification
``rgmii_tx``         clk_eth,    ``ODDRX1F`` cells for TXD, TX_CTL and TXC
                     clk_eth90
``rgmii_rx``         rgmii_rxc   ``IDDRX1F`` cells, frame and FCS-error events
``mdio``             clk_ctl     clause 22 read and write, PHY reset pin
===================  ==========  ==============================================

Reading a result
~~~~~~~~~~~~~~~~

The reader takes a queue entry when it is idle, its crossing to the framer is
open and the ``clk_mem`` configuration copy is loaded. The scheduler sits in
the hub, so ``res_ready`` is a register, raised from these conditions and never
high in two cycles running, and the reader takes the entry into registers and
starts on it one cycle later. The reader also takes the configuration and the
answers of the four controllers into registers on entry, one cycle late, and
each of its burst ports passes a linked slice (see Register slices). It latches
``TAP_BASE``, ``TAP_LEN``, ``FINAL_BASE``, ``FINAL_LEN`` and
``CONTROL.stripe`` at that moment, so a change takes effect with the next
result. The lengths and the bases use bits [22:0]. It reads the
tap and then the final map, each in payloads of 1024 bytes with a shorter last
one, and a tensor of length 0 gives no datagram. Camera k reads device k, or
the pair 2p and 2p + 1 (p = k div 2) as given under Striping in the interface
document.

Each burst ends at the first of three limits: the end of the 128-byte logical
burst, the end of the 128-byte device block and the end of the payload. Any
base address and length therefore work, and an unaligned base costs only
extra bursts. An odd start or end address is handled by dropping the unused
byte of the first or last word. The reader keeps one burst outstanding and
offers it only while the port's ``port_open`` is high. Once offered, a burst
is held until the port takes it. Read words go straight into the payload
buffer, so the reader never stalls a burst. A burst that ends with
``resp_abort`` is read again from its start once the port is open, so a
``clk_cap`` reset delays the datagrams and changes none. The exception is a
result that needs a device which is down. The reader gives it up before its
next burst or after the aborted one (see Device down).

As the words arrive the reader adds them to a 26-bit sum of 16-bit words, the
byte at an even payload offset taken as the high byte. The framer adds the
pseudo-header, the UDP header and the payload header to this sum.

A full payload is handed to the framer through a ``cdc_bus`` crossing with
its buffer number, camera, tensor, last flag, sequence number, timestamp,
offset, length and sum (114 bits). The reader then fills the other buffer as
soon as the framer has returned it. The framer returns a buffer through one
``cdc_pulse`` per buffer after the last FCS byte of its frame. After the
last payload of the final map has been handed over, the reader pulses
``res_free`` with the camera.

One datagram of 1024 bytes takes 1106 byte times (8.85 µs) on the wire, and
its payload takes eight bursts, so the reader keeps the wire busy when its
bursts come back within 1.1 µs each. The Budgets section gives the latency
when the reader only gets one burst in three.

Framer and MAC
~~~~~~~~~~~~~~

The framer sends the buffers in the order the reader filled them, one byte
per ``clk_eth`` cycle, and never asserts TX_ER. While it is idle it loads the
``clk_eth`` copy of ``MAC_*``, ``IP_*`` and ``UDP_PORTS`` and the next
descriptor on every cycle, so each frame uses one consistent set. It starts no
frame before that copy is loaded. The header leaves through a 66-byte shift
register. Both checksums are summed one term a cycle during the first 21
bytes and written into the shift register at byte 22.

=========================  ====================================================
What you see on the wire   Rule
=========================  ====================================================
Order                      queue order, the tap before the final map, payloads
                           in increasing offset; results never interleave
Gap                        at least 12 idle byte times between the last FCS
                           byte and the next preamble, exactly 12 when the next
                           payload is already waiting
Identification             0 for the first frame after the ``clk_eth`` reset,
                           then one more for every frame sent, wrapping at 2^16
Padding                    a payload of one byte is followed by one zero byte
                           before the FCS, so that the frame has 64 bytes; the
                           IPv4 and UDP lengths do not count it
UDP checksum               a computed 0x0000 is sent as 0xFFFF
``TX_FRAMES``              counts at the last FCS byte; a cut frame is not
                           counted
=========================  ====================================================

Transmit data leaves through ``ODDRX1F`` cells on ``clk_eth``, the low nibble
and TX_EN on the rising edge and the high nibble and TX_EN xor TX_ER on the
falling edge. TXC comes from an ``ODDRX1F`` on ``clk_eth90`` with D0 = 1 and
D1 = 0, so it reaches the PHY 2 ns after the data and is centred in each half
bit. You must therefore leave the PHY's own transmit clock delay off.

Receive counters
~~~~~~~~~~~~~~~~

``IDDRX1F`` cells on ``rgmii_rxc`` capture RXD and RX_CTL with no added
delay, so you must configure the PHY to delay RXC itself (its receive clock
delay on). A frame is a period of RX_DV that contains the start delimiter
0xD5. It counts in ``RX_FRAMES`` when RX_DV falls, and also in ``RX_ERRORS``
when the CRC of its bytes after the delimiter does not leave the residue
0xDEBB20E3 or when RX_ER was seen during it. Only the 1000 Mb/s format is
decoded. Both events cross to ``clk_ctl`` through ``cdc_pulse``. The register
bank updates one counter at a time, lowest address first, in three
``clk_ctl`` cycles, and register writes share its store port. Both counters
count every frame while frames end at least 11 byte times (88 ns) apart, no
other counter counts and no register is written. Updates of other counters
and register writes lengthen that spacing.

MDIO
~~~~

A write to ``MDIO_CMD`` with [27] set starts a clause 22 frame: 32 preamble
ones, start 01, opcode 01 (write) or 10 (read), the PHY and register
addresses, the turnaround and 16 data bits. MDC runs at 2.5 MHz (50 MHz
divided by 20) only during a frame and rests low. MDIO changes on the falling
edge of MDC and is released from the turnaround of a read onwards. Read data
passes a two-flop synchronizer and is sampled one ``clk_ctl`` cycle before
MDC rises, which leaves 80 ns after the PHY's 300 ns output delay.
``MDIO_DATA.busy`` is high from the start to the end of the last bit, and a
start while busy is ignored. The unit drives ``mdio_out`` and ``mdio_oe``, and
the top level builds the tristate pin. ``phy_reset_n`` is the inverse of
``PHY_CTRL[0]`` through a register without reset, so a ``clk_ctl`` reset
does not reset the PHY.

Resets of the unit
~~~~~~~~~~~~~~~~~~

The reader's own logic is reset by ``rst_sync`` of ``mem_reset_request``, the
framer's by ``rst_sync`` of ``eth_reset_request`` and the MDIO master's by
``rst_sync`` of ``ctl_reset_request``. The descriptor and buffer crossings
are reset on both sides by ``rst_sync`` of ``mem_reset_request`` or
``eth_reset_request``, the ``TX_FRAMES`` event by ``eth_reset_request`` or
``ctl_reset_request``, and the receive events by ``rxc_reset_request`` or
``ctl_reset_request``. The reader and framer also watch their side of the
descriptor crossing's reset through a synchronizer, to learn that the other
side was reset. After any such reset the framer sends the payloads it still
holds and then returns both buffers, and the reader fills no buffer until they
are back.

=============  ================================================================
Reset          Effect
=============  ================================================================
clk_eth        TX_EN falls within one cycle and the frame on the wire is cut.
               Identification restarts at 0. The reader waits for its
               outstanding burst, pulses ``res_free`` for the result in
               progress and reports it lost. Every earlier result whose last
               datagram had not left is also reported lost. The reader then
               takes the next queue entry.
clk_mem        The reader restarts together with the scheduler. The framer
               finishes the frame on the wire and sends the payloads it
               already holds. The rest of the result that was being read is
               lost and is not reported, because the reader's state is gone.
clk_cap        The port closes and the burst in progress is aborted and read
               again, as above, unless a device that the result needs is down,
               in which case the result is given up (see Device down).
clk_ctl        An MDIO frame in progress is lost, as are counter events in
               the crossing. The PHY reset pin keeps its level.
rgmii_rxc      The receive side restarts at the next frame.
=============  ================================================================

A lost result is reported on ``clk_mem`` as a one-cycle ``res_lost`` with
``res_lost_camera``, at least eight cycles after the previous one, so that a
toggle crossing into ``clk_ctl`` carries each of them. It is meant for
``ABORTED[k]`` and ``FLAGS``.frame aborted. It frees nothing, since every
result buffer is released by ``res_free`` alone.

Measured results
~~~~~~~~~~~~~~~~

The figures come from ``synth_ecp5 -nowidelut`` and from nextpnr with
``--placer static``. ``eth_tx`` with the payload buffer was placed out of
context at 167 MHz (seeds 1 to 5). Because an ``ODDRX1F`` must drive a pin,
``eth_tx`` and ``rgmii_tx`` together were also placed with the RGMII pins at
their sites and the other inputs loaded through scan chains (seeds 1 to 3).
``out_reader`` was placed out of context at 133 MHz (seeds 1 to 3). CCU counts
``CCU2C`` cells of two LUTs each.

============================  =====  ===  =====  ===  ==============================
Unit                          LUT4   CCU  FF     EBR  Fmax
============================  =====  ===  =====  ===  ==============================
``eth_unit``                  1953   240  2155   2    not placed as a whole
``out_reader``                530    146  489    0    141 to 144 MHz
``eth_tx``                    1269   86   1228   0    174 to 187 MHz out of context
``eth_tx`` and ``rgmii_tx``                           182 to 195 MHz at the pins
``rgmii_rx``                  86     0    62     0    not placed
``mdio``                      97     8    99     0    not placed
============================  =====  ===  =====  ===  ==============================

The output reader, payload buffers and framer with their crossings take about
2,300 LUTs and 2 EBRs of the unit's budget of 3,000 LUTs and 4 EBRs. Most of
the framer's FFs are the header shift register (528) and the two descriptor
slots (228).

Clocks
------

All clocks come from the 25 MHz reference through three PLLs. Every phase
detector runs at 25 MHz, inside the ECP5's 10 MHz minimum, and every VCO lies
between 400 and 800 MHz.

=========  =====  =========  =======  ==============  =========================
Clock      PLL    Output     Divider  Frequency       Used by
=========  =====  =========  =======  ==============  =========================
clk_mem    A      CLKOP      6        100 MHz         controllers, arbiters,
                                                      camera ports after their
                                                      FIFO, scheduler, link
                                                      monitor, output reader
clk_cap    A      CLKOS      3        200 MHz         HyperRAM I/O cells
clk_ctl    A      CLKOS2     12       50 MHz          SPI, registers, MDIO
(feedback  B      CLKOP      18       25 MHz          –
of B)
clk_eng    B      CLKOS      5        90 MHz          engine copies
clk_eth    C      CLKOP      5        125 MHz         MAC, framer, RGMII
                                                      transmit
clk_eth90  C      CLKOS      5, 90°   125 MHz         RGMII TXC output only
rgmii_rxc  PHY    –          –        125 MHz         RGMII receive counters
cam_pclk   –      –          –        74.25 MHz       capture and FIFO write
                                                      side
=========  =====  =========  =======  ==============  =========================

=====  ========  =========  ==========  ========  ==========
PLL    CLKI_DIV  Feedback   CLKFB_DIV   fPFD      VCO
=====  ========  =========  ==========  ========  ==========
A      1         CLKOP      4           25 MHz    600 MHz
B      1         CLKOP      1           25 MHz    450 MHz
C      1         CLKOP      5           25 MHz    625 MHz
=====  ========  =========  ==========  ========  ==========

PLL B runs its VCO at 450 MHz with a 25 MHz feedback output, because a
630 MHz VCO would need a 5 MHz phase detector, below the data sheet's minimum,
and 90 MHz is not a multiple of any legal phase-detector frequency from
25 MHz.

An output is at 0° when its ``CPHASE`` is its divider minus one and its
``FPHASE`` is 0. ``CPHASE`` adds whole VCO periods and ``FPHASE`` eighths of
one. The 90° of ``clk_eth90`` are 2 ns, or 1.25 periods of the 625 MHz VCO, so
its ``CPHASE`` is one above the 0° value and its ``FPHASE`` is 2. ecppll gives
the same offset between the two outputs of PLL C. The outputs of PLL A all rise
together, which the phase indicator between ``clk_mem`` and ``clk_cap``
relies on.

=====  =========  =======  ======  ======  =====
PLL    Output     Divider  CPHASE  FPHASE  Phase
=====  =========  =======  ======  ======  =====
A      CLKOP      6        5       0       0°
A      CLKOS      3        2       0       0°
A      CLKOS2     12       11      0       0°
B      CLKOP      18       17      0       0°
B      CLKOS      5        4       0       0°
C      CLKOP      5        4       0       0°
C      CLKOS      5        5       2       90°
=====  =========  =======  ======  ======  =====

The lock outputs are not sticky (``INT_LOCK_STICKY`` disabled), so a lock
loss reaches the reset controller and resets the domains of that PLL (see
Resets).

There is no ``clk_mem90``. CK is generated on ``clk_cap`` (see Read capture),
which removes an enable crossing from ``clk_mem`` into a 90° clock, whose
capture edge at 2.5 ns a 2.7 ns route would miss by a whole cycle, and it
takes the PLL's 45 to 55 % output duty out of the CK half-period.

Clock crossings
~~~~~~~~~~~~~~~

Every crossing is asynchronous, except between ``clk_mem`` and ``clk_cap``,
which is synchronous with the phase indicator and is timed from the routed
delays as a single-cycle path at 200 MHz in each direction. Levels and events
cross through two flip-flops (``cdc_sync``, and ``cdc_pulse``, which turns an
event into a toggle). Words cross through a request and acknowledge that hold
the word in between (``cdc_bus``, which ``cfg_copy`` resends for ever). A
configuration copy loads the held word straight into its own register on the
edge after the request is seen, so its ``cdc_bus`` keeps no register of the
word on the receiving side. The word stays held until two ``clk_ctl`` cycles
or more after the request is seen, which is longer than any receiving period.
Streams cross through Gray-pointer FIFOs (``cdc_fifo``), and buffers through
block RAMs with one port on each clock. Every reset request crosses from
``clk_ctl`` into the asynchronous set or reset of a ``rst_sync`` or
``rst_sync_high`` (see Resets).

The list below holds every crossing of the RTL. It is kept in
``doc/crossings.csv``, which the routed check reads as well, so a crossing is
added or changed there and nowhere else. Each row gives the launch and capture
clocks, the kind, the cells at both ends, the RTL process of the capture
register and the bound. A cell pattern matches the cell's name in the routed
netlist or the name of its output net, and for the capture cell also the name
of its data net when the crossing enters at another pin, because synthesis
names a flip-flop after one of the nets it touches. A ``*`` matches any text,
and the patterns of one field are separated by spaces. The capture register
is the file and line that synthesis records for the flip-flop. Rows marked
``none`` belong to ``hram_io2``, which is not in the build.

.. csv-table:: Crossing list
   :file: crossings.csv
   :header-rows: 1

Bounds
^^^^^^

Each bound is in ns, with T(x) the period of clock x. The check works it out
for the clocks of each path.

A synchronizer input (``sync``) may take one capture period, T(capture). A
change then reaches the second flop within two capture edges of its arrival,
so the latencies given in this document hold.

Consecutive values of a Gray pointer (``gray``) are at least one launch period
apart and differ in one bit. The capture side therefore reads the old or the
new value as long as the bits arrive within that spacing of each other. The
skew of one synchronizer is the latest arrival of any of its bits (longest
path and setup) less the earliest (shortest path). It must stay below one
period of the faster clock, min(T(launch), T(capture)), which is never longer
than the spacing. ``TIME`` changes only once a microsecond and is held to the
same rule.

``cdc_bus`` loads a bus word (``bus``) and toggles its request on the same
launch edge. The request is taken by the first capture flop on a later edge,
passes the second flop on the edge after, and the word is loaded on the third,
at least two capture periods after the launch. The word's path must fit in
2·T(capture), and so must the path of a decode of the word that is loaded on
the same edge (``engine_if.report_decode``). The request's own delay only adds
to that time, and the check leaves it out.

A word of a LUT-RAM FIFO (``storage``) is written on the write edge that also
advances the write pointer. The read side sees the pointer through two flops
and takes the word on the next edge, two read periods after the write at the
earliest, as for a bus word. nextpnr has no arc from a LUT RAM's write clock
to its output, so the check times the path from the RAM's output to the
register that takes the word and leaves one read period for the write itself.
The bound is T(capture), with the write-to-output time of the LUT RAM within
one read period (assumed).

A block RAM with one port on each clock (``ram``) writes and reads its word
inside the block, so no routed path leads through it and the check only
requires its row. The order comes from the design, as each row says. A word
of an engine crossing's read FIFO is read at least two engine cycles after its
write pointer left. The write FIFO reads its head again on every ``clk_mem``
edge, at the read pointer's next value, and a word becomes valid on the read
side two ``clk_mem`` cycles or more after its write, so the word shown with
the valid was read after the write had ended. The window buffer and the payload buffers are written
before their command, response or descriptor crosses. The descriptor store is
written only while every engine is idle.

A reset request (``reset``) asserts its synchronizers at once and is released
through their two flops, and each side of a crossing reopens only when both
sides report themselves up through a two-flop level. If a request reached one
side late, the other side could release, take the stale up level of the late
side and reopen before that side closes. After the release reaches a side,
its synchronizer needs two edges, its up register and the first flop of the
peer's level take the third, the second flop the fourth, and the first
transfer is taken on the fifth edge. The shortest request lasts one
``clk_ctl`` cycle (a loss of PLL lock seen for one cycle), and the fastest
clock is ``clk_cap``, so every request must reach all of its synchronizers
within T(clk_ctl) + 4·T(clk_cap) = 40 ns. The synchronizer's output runs in
its own domain and is covered by that clock's Fmax.

A synchronous path (``synchronous``) is launched on one of ``clk_mem`` and
``clk_cap`` and taken on the next edge of the other, within T(clk_cap) less
0.30 ns (assumed). Of that, 0.20 ns is the phase error and network skew
between two outputs of PLL A, the figure that the interface timing document
takes for PLL C (section RGMII transmit), and 0.10 ns is the PLL output jitter
of the same document. Both clocks rise together, so the shortest path must
also outlast the hold time of the register that takes data on its launch
edge, with the same 0.30 ns to spare, which the row gives after a semicolon.
nextpnr treats the two clocks as unrelated and checks neither limit. It
reports 0.15 ns from each PLL output to its global buffer and no delay from
the buffer to a cell, so the skew between the two clocks that it reports is
0. The check adds the reported difference to each path all the same.

Inputs from pins and the PLL lock (``pin``) are sampled by two flops. They
have no launch register in the design, so the routed check does not time
them. The interface timing document covers the pins.

Four synchronizers take their input through logic of the launch domain:
``engine_status_sync`` (the idle levels of the engine region),
``memory_status_sync`` (``running`` is ``run || (|run_valid)``),
``reset.open_stage`` (the AND of the four engine interfaces' open levels) and
``mem_active_stage`` (``mem_state != MEM_IDLE || pending_valid``). A glitch of
that logic can be taken as a change that lasts one ``clk_ctl`` cycle. The
check times these paths like any synchronizer input and reports their logic
levels, but it does not judge the glitch.

The verification document (section Routed crossing check) describes how the
list is checked against the routed delays.

Resets
------

The pin reset resets everything. Each domain also has a soft reset of its own,
held while its bit in ``RESET`` is set. ``clk_cap`` and ``clk_mem`` each have a
bit. ``clk_ctl`` has the SPI command 0xC5 0x3A instead, because the host
cannot clear a bit in a register bus that is itself in reset.

The reset controller runs on ``clk_ctl`` and drives the ten request levels of
the reset wiring table. Because ``clk_ctl`` comes from PLL A, the pin reset
and a loss of PLL A's lock assert all ten requests at once, without waiting
for a clock edge, and release them on ``clk_ctl``. A loss of lock of PLL B or
PLL C asserts the request of ``clk_eng`` or ``clk_eth``. A bit of ``RESET``
reaches its request one ``clk_ctl`` cycle after the register write, except
bits 0 (``clk_mem``) and 1 (``clk_cap``), which wait for the HyperRAM
controllers as described under Reset sequencing. A cleared bit releases its
request one ``clk_ctl`` cycle after the write in every case.

The control reset takes effect when the last bit of 0x3A has been received.
Its request is held for 16 ``clk_ctl`` cycles, and the ``clk_ctl`` logic
leaves reset about 25 cycles (500 ns) after that bit. The SPI receiver then
ignores SCLK and MOSI until it has seen CS# high, so whatever the host sends
in the rest of the transaction is discarded, even from the middle of a byte.
Keep CS# high for at least 1 µs after the command before you start the next
transaction.

A reset is asserted asynchronously and released through two flops in its own
domain. Asserting it also closes, at once and on both sides, every crossing of
that domain. Closing needs no acknowledge from the peer, so a reset never waits
on a domain whose clock has stopped (a dropped camera, a silent PHY, or a
domain that is already held in reset). A closed crossing accepts no transfer
on either side. The side that keeps running ends its outstanding transfers
with an abort and discards what crosses no more. After the release, each
crossing stays closed until both of its sides are out of reset and have
cleared their pointers, which each side signals through a two-flop level to
the other. A crossing whose peer has no clock stays closed, and it reopens
alone when that clock returns. ``STATUS`` shows which domains have all their
crossings open.

==========  ===========  ==========  ===========
STATUS bit  Domain       STATUS bit  Domain
==========  ===========  ==========  ===========
16          clk_mem      20          cam_pclk[0]
17          clk_cap      21          cam_pclk[1]
18          clk_eng      22          cam_pclk[2]
19          clk_eth      23          cam_pclk[3]
==========  ===========  ==========  ===========

A bit is set when the domain's request is low and every crossing of the
domain reports itself open. ``rgmii_rxc`` has no bit, because its only
crossing is the pulse crossing of its counter events.

Reset sequencing
~~~~~~~~~~~~~~~~

A soft reset of ``clk_mem`` or ``clk_cap`` would raise CS# on every device at
once, in the middle of a command, its latency or a word. Every HyperRAM
controller therefore drains its own transfer before either request asserts.
The sequence runs in the reset controller on ``clk_ctl``, which neither reset
touches, and its registers are cleared only by the pin reset or a loss of
PLL A's lock.

1. Setting bit 0 or 1 of ``RESET`` raises the drain request
   (``memory_drain``) one ``clk_ctl`` cycle after the write. A register of each
   HyperRAM unit copies it one cycle later.
2. Each controller takes the copy through two flops into ``clk_mem``. From
   then on it takes no command while its I/O block is up. The transfer on its
   bus, if any, runs to its normal end, including the read words that are
   still to be collected and the response.
3. The controller then reports itself parked (``memory_parked``, a
   ``clk_mem`` register). Parked means that the drain is seen, that no
   transfer is on the bus or planned and no read collects its words, and that
   CS# has been high for at least three slots, so that the last slot has left
   the pins. A controller held in reset also reports parked.
4. The reset controller takes the four levels through two flops. Two
   ``clk_ctl`` cycles after it sees all four set, it asserts the request of
   the domain whose bit is set, and the units' copies follow one cycle
   later.
5. If the four levels are not all set within 64 ``clk_ctl`` cycles
   (1.28 µs) of the write, the request asserts anyway. This bound is above
   the longest drain, which is seen parked about 0.96 µs after the write, so
   it is reached only when a controller fails to report. An assertion in
   ``reset_ctl`` (inside ``ifndef SYNTHESIS``) reports it with ``$error``.

Each controller drains alone, so a device whose transfer is short is parked
early and the transfers of the other devices run on undisturbed. The
request is a single one per domain, because the output reader, the host
window and the camera ports' striped halves each serve more than one device,
and the controllers take ports 0, 2 and 3 as always open.

=====================================================  ===================
Case                                                   Reset asserts after
                                                       the write
=====================================================  ===================
Every controller idle                                  0.16 µs
A controller has just taken a 64-word read when it     about 1.02 µs
sees the drain (the longest transfer)
A controller never reports parked (bound)              1.34 µs
=====================================================  ===================

The delays are counted from the ``clk_ctl`` edge that sets the bit to the
units' copies of the request, and the other ``clk_mem`` logic gets its
request 20 ns earlier. The first and last rows follow from the register
stages, and the middle row adds the 81 slots of the read, the collection of
its last words and three quiet slots. The worst-case delay from the
``RESET`` write to the reset of ``clk_mem`` or ``clk_cap`` is therefore
1.34 µs, and it is about 1.02 µs whenever every controller reports. A CS#
can still fall up to 0.1 µs after the write, for a command taken just before
the drain was seen, and none falls later until the release.

A command that a requester offers during the drain waits in its slice. After
a ``clk_mem`` reset the commands that waited are lost with their requesters.
After a ``clk_cap`` reset asserts, the controllers take commands again, and
they end with an abort while the I/O block is in reset.

A controller whose start-up training (after the power-up wait or a reset of
``clk_mem`` or ``clk_cap``) has neither passed nor given up is the exception.
When a ``clk_cap`` reset comes before that training passes, the controller
takes no command while its I/O block is in reset, so every command waits
through the hold and the start-up training after it, and none ends with an
abort. A camera frame keeps its pixels in its 16-burst frame buffer
meanwhile, and a hold longer than that buffer abandons the frame by overflow,
without a count. A window transfer keeps ``WIN_STATUS.busy`` set until it
has run after the training, and an engine frame waits at its next burst.

While both bits are set, the second reset to be asserted finds the controllers
parked (held in reset or with their I/O block closed) and follows within about
0.1 µs. The bit that is cleared releases its domain at once. Setting a bit
again within 0.1 µs of clearing one is not supported, because the parked
levels that the reset controller sees may still be those of the controllers in
reset.

Configuration registers are held through every soft reset. When a domain
leaves reset, it reloads its copy of the configuration from the registers
before its crossings reopen, so a domain never runs on defaults while the
registers say otherwise. Every register, counter and flag is cleared only by
the pin reset, except ``MDIO_CMD``, which the control reset clears.
``TIME`` and its 1 MHz time base are also cleared only by the pin reset, so
capture timestamps keep increasing through a ``clk_mem`` reset.

=============  ===============================================================
Domain reset   Effect
=============  ===============================================================
clk_ctl        Resets the SPI receiver, the command decoder, the window
               transfer and MDIO. Registers, counters and flags are kept. The
               other domains keep running. A transaction in progress is lost,
               and an access in the first transaction after the release works.
               A window burst already handed to HyperRAM still completes, its
               outcome is discarded, and ``WIN_STATUS.busy`` stays set until
               it has ended. Counter and flag events that arrive during the
               reset are lost.
clk_mem        Resets the controllers, arbiters, camera ports after their
               FIFOs, the scheduler, the link monitors and the output reader,
               once every burst in progress has ended normally (see Reset
               sequencing). The controllers then write CR0 again.
               Every engine copy sees its ports close, aborts its frame and
               reports done with abort. The done carries no abort when the
               ports closed in the cycle in which the copy's last layer
               completed (see Abort). The report waits in the engine
               interface crossing and reaches the restarted scheduler, which
               counts it as stale. Every lock is released, the result queue is
               emptied and results not yet sent are lost and counted in
               ``LOST`` (see below). Captured frames in progress are
               abandoned. The scheduler restarts with the next complete
               frame.
clk_cap        Closes the four controllers' I/O once every burst in progress
               has ended normally (see Reset sequencing). Commands taken while
               the I/O block is in reset end with an abort on their port,
               which aborts the engine frames and window transfers that issue
               them. Camera frames that lose a write are abandoned. Before a
               start-up training has passed, commands wait instead (see Reset
               sequencing).
clk_eng        Resets every engine copy and the descriptor read side. The
               scheduler sees the copies' interfaces close, counts each running
               frame as aborted, and releases each lock 1 ms after the close,
               by which time the copy's memory port has no read outstanding.
clk_eth        Resets the framer and MAC. A frame on the wire is cut short. The
               output reader's payload buffers are emptied and the results in
               progress are counted lost; the result buffer is freed.
rgmii_rxc      Resets the receive counters' capture side.
cam_pclk[k]    Resets camera k's capture registers and the write side of its
               FIFO. The read side abandons a partial frame. The link rejoins
               at the next frame start.
=============  ===============================================================

Results lost to a clk_mem reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The scheduler's count of lost results is reset with it, so ``clk_ctl`` keeps
the figure. The scheduler drives a registered level per engine interface,
``outstanding[k]``, high while a frame runs on the copy (``run_valid``) or
while its results are held for the output reader (the result buffer busy, from
the done report to ``res_free``). Nothing else can be lost, because a waiting
frame has no results yet and the framer sends every payload it has been
handed. ``clk_ctl`` takes them through a two-flop synchronizer
that only the pin reset and the ``clk_ctl`` reset clear, so it still holds the
state from before the ``clk_mem`` reset. When the ``clk_mem`` request rises
while ``clk_ctl`` runs, the register bank adds the number of levels that were
high in its copy to ``LOST``. The copy is one ``clk_mem`` register and two
``clk_ctl`` cycles behind the scheduler, and the request rises one ``clk_ctl``
cycle after the write of ``RESET``, so the figure is the scheduler's state at
most 100 ns before that write and is taken before the reset has reached
``clk_mem``. The interface document gives what the host sees.

Protocol models
---------------

Two Murphi models in ``model/murphi/`` check the protocols that the frame
ring, the arbiters and the bank handshake rely on. You run them with
``make model``, outside CI. It checks each model with rumur and also checks
broken copies of each model, which must fail with the violation they were
built to show. It fails on any violation, deadlock, time-out (five minutes a
model) or missing tool. The state counts and the counterexamples are in the
run record of the protocol models.

Arbiter model
~~~~~~~~~~~~~

``arbiter.m`` passes messages between one camera port, the scheduler, one
engine copy, the output reader and the host window, which share one HyperRAM
with two frame slots of two bursts each and one result buffer. The copy reads
its slot in conv1, reports ``conv1_done``, writes its result, reads it back
without waiting for the write's acknowledge and reports done. The arbiter may
serve any port that has a command, one burst at a time, so round-robin is one
of the orders covered. A reset of ``clk_mem`` or of ``clk_eng`` can come in
any state, and any burst can end with an abort, which stands for a
``clk_cap`` reset. A message that its receiver does not expect is an error.

==========  ===================================================================
Property    Check
==========  ===================================================================
Ownership   The camera never writes a locked slot. An engine read is taken, and
            ends, only on a slot locked for the frame that runs.
Data        Every read that the copy or the output reader uses returns the
            latest acknowledged write of its own frame.
Order       The responses of a port come in command order. A frame is reported
            complete with no write outstanding. The output reader never reads
            the result buffer while a write to it is queued, and it sends no
            result of an aborted or earlier frame.
Progress    Once resets and aborts stop, a result can always be sent again.
==========  ===================================================================

Frame numbers are renumbered after every step, and memory that no one waits
for is marked stale, so the state count stays small without weakening a
check. The model leaves out the third slot, further cameras, copies and
devices, striping, the second frame a camera port can have in flight, the
payload buffers and ``clk_eth``, camera clock resets and link loss, window
writes and the descriptor store. Tags have two values. ``WAIT_LIMIT``, the
1 ms lock hold and the eight-cycle slot window become events that can happen
in any state.

Bank model
~~~~~~~~~~

``bank.m`` takes one clock cycle per step. The depthwise unit and the
pointwise sequencer decide from the registers of the previous cycle and
update them at the edge, and either may idle in any cycle, which stands for
the varying row times of the two stages. The depthwise unit writes at most one
row a cycle, and the pointwise array reads at most one row of one block. The
model tries every layer of one to three bands with G of one to three rows, one
to three blocks and a last band of one row up to G, and layers follow each
other. It checks that the pointwise array reads only written rows of its own
band, that no row is overwritten before every block has read it, that every
block reads every row of a band exactly once before the half is released, and
that every layer completes. It leaves out the pixels and groups within a row,
the weight buffer, the row fetcher, the output writer and aborts in
mid-layer.

Rules
~~~~~

The arbiter model fails without the eight-cycle slot window (see Frame
events), without the rule that a burst whose port closed after it was taken
gives no answer (see Arbitration and ordering), and without the lock hold of
a closed copy and the done-before-idle order (see Starting and finishing a
frame). The models also need the following rules, which the RTL must follow.

* A read that a port queues behind its own write returns cut data when the
  write ends with an abort, so a requester drops every response after its
  first abort. The copy's abort does this, and the output reader reads an
  aborted burst again.
* The engine interface crossing shows a copy idle only when none of its
  reports waits or is unacknowledged, and the scheduler does not use an idle
  level sampled before its last start. Otherwise, after a ``clk_mem`` reset,
  the restarted scheduler can take the aborted frame's done, whose tag can
  equal the first tag after the restart, as the done of its new start, and
  the camera then overwrites the slot that conv1 reads.
* Block 0 reads row r of band k only while the half holds band k (filling or
  full) and ``rows_written`` > r. A count left from the half's previous band
  is never compared, because the pointwise array can reach a released half
  before the depthwise unit starts its next band there.
* The last band of a layer has H − (n − 1) · G rows, where n is the number of
  bands. The depthwise unit marks it full, and the pointwise sequencer walks
  it, after that many rows. Otherwise a layer whose last band is shorter than
  G never completes.
* Block 0 compares against ``rows_written`` as registered, so it reads a row
  at the earliest one cycle after the row is counted. A compare against the
  count being written reads the row in the cycle it is written.
* A layer starts in half 0 once both halves are free.

With the idle rule in place, the tag never decides a case in the model, and
the scheduler's rows for a done with another tag while a frame runs and for a
copy idle while a frame runs are never reached. A ``conv1_done`` with no frame
running does reach the restarted scheduler after a ``clk_mem`` reset, and it
must be ignored.

Budgets
-------

A copy runs one layer at a time, and a layer takes the longest of three times,
plus one band of the faster compute stage for the ping-pong fill:

* the depthwise unit, ⌈W_o / P⌉ · H_o · P · C · 9 / M_dw cycles, where P is
  the pixels per cycle, M_dw the depthwise multipliers (4 in S, 16 in F) and
  C the input channels (3 for conv1, whose patch build passes its 27 taps
  through the same multipliers);
* the pointwise array, ⌈W_o / P⌉ · H_o · ⌈C_out / 10⌉ · N_g cycles, with
  N_g = C_in / 4 (14 for conv1);
* the memory time, which is the traffic of the busier device at the
  bandwidth that camera writes and result reads leave it, or the time the
  copy's own word paths need for its read or write traffic when that is
  longer.

The word paths move one 16-bit word per ``clk_eng`` cycle in S, 180 MB/s. In
F the output writer emits two words a cycle when the layer's width is even,
4 bytes · 90 MHz = 360 MB/s, and one otherwise. The row fetcher takes two
words of a row in one cycle when they fill one 32-bit line buffer word, so a
ten-channel block of five words takes three cycles. A pixel of 32 channels
therefore takes 10 cycles for its 16 words (3.2 bytes a cycle, 288 MB/s), one
of 512 channels 154 cycles for 256 words (3.3 bytes a cycle), and a conv1
pixel one cycle for its two words. Weight bursts move one word a cycle,
180 MB/s. ``model/budget.py`` counts the fetcher's cycles per pixel exactly.
The two devices of an F copy deliver 263.7 MB/s between them beside camera
writes and result reads, less than either word path, so in F the devices set
the memory time of every layer.

The pointwise array starts on a band only when the depthwise unit has filled
it, and the first band fills no faster than its input rows (2G rows at stride
2, G + 1 at stride 1) and its first weights arrive. They arrive at the
bandwidth left on the device in S. In F they arrive at the bandwidth of both
devices or as fast as the fetcher takes them, whichever is slower, which is
the devices in the reference network. A pointwise-bound layer therefore takes
at least that first-band time plus the pointwise time, which is longer than
the fill above when few bands cover the layer.

The engine runs at 90 MHz. A layer reads its input map once and writes its
output map once. It reads its weight image (depthwise records and pointwise
blocks with their biases) once when its weights are cached and once per band
otherwise. In F every map is striped, so each device carries half of it, and
the weights come from the odd device alone, which is therefore the busier one.
A HyperRAM delivers about 140 MB/s with 128-byte bursts, the fixed double
latency and the 1 µs chip-select limit. Camera writes at 30 frames/s and
result reads at 15 frames/s take 7.15 MB/s of that in S and 8.17 MB/s per
device in F. The bands G and the cached flags are those of the reference
descriptors (the largest band that fits a bank half, cached when the layer has
512 records or fewer).

A frame also waits for the read-capture trainings of its copy's devices.
Those devices are paced by the copy's own camera (interface timing, When
training runs), so the ``frame_done`` that starts a frame starts a training
as well, and the copy's first reads wait until it ends. The next training
comes one camera period (33.3 ms) later. A frame whose layers take T
therefore meets ⌊T / 33.3 ms⌋ + 1 trainings, two in both variants, and the
budget charges each of them the 70 µs for which a training may hold its
device, 0.14 ms a frame. A camera that rejoins just after a training on the
100 ms limit can put a third training into one frame, and the reserve under
Dense budget covers it.

The tables below are printed by ``model/budget.py``. Times are in ms per
frame of one copy, and the bound column names the longest stage in S and F.

=======  =====  ======  ====  ====  =====  =======  ====  ====  =====  =======  =========
Layer    G      Cached  S dw  S pw  S mem  S layer  F dw  F pw  F mem  F layer  Bound
=======  =====  ======  ====  ====  =====  =======  ====  ====  =====  =======  =========
conv1    2 / 2  yes     0.94  3.90  3.03   3.94     0.54  4.46  3.49   4.49     pw / pw
pair 1   4 / 4  yes     5.02  2.23  4.54   5.10     2.87  2.55  5.23   5.31     dw / mem
pair 2   9 / 9  yes     2.51  1.95  4.55   4.83     1.43  2.23  5.24   5.42     mem / mem
pair 3   4 / 4  yes     5.02  3.90  3.05   5.30     2.87  4.46  3.51   4.64     dw / pw
pair 4   9 / 9  yes     1.25  1.81  2.32   2.63     0.72  2.07  2.66   2.84     mem / mem
pair 5   4 / 4  yes     2.51  3.62  1.61   3.98     1.43  4.14  1.84   4.33     pw / pw
pair 6   9 / 9  no      0.63  1.81  1.49   2.32     0.36  2.07  1.67   2.57     pw / pw
pair 7   4 / 4  no      1.25  3.62  2.16   3.94     0.72  4.14  2.29   4.32     pw / pw
pair 8   4 / 4  no      1.25  3.62  2.16   3.94     0.72  4.14  2.29   4.32     pw / pw
pair 9   4 / 4  no      1.25  3.62  2.16   3.94     0.72  4.14  2.29   4.32     pw / pw
pair 10  4 / 4  no      1.25  3.62  2.16   3.94     0.72  4.14  2.29   4.32     pw / pw
pair 11  4 / 4  no      1.25  3.62  2.16   3.94     0.72  4.14  2.29   4.32     pw / pw
pair 12  7 / 8  no      0.31  1.81  1.24   2.23     0.18  2.07  1.33   2.53     pw / pw
pair 13  4 / 4  no      0.63  3.62  3.04   3.94     0.36  4.14  3.12   4.32     pw / pw
=======  =====  ======  ====  ====  =====  =======  ====  ====  =====  =======  =========

S pairs 1 and 3 are bound by the depthwise unit, and the stride-2 pairs 2 and
4 by memory, as are F pairs 1, 2 and 4. Every later layer is bound by the
pointwise array.

=========================================  ==========  ==========
Budget                                     S           F
=========================================  ==========  ==========
Depthwise unit alone                       25.1 ms     14.3 ms
Pointwise array alone                      42.8 ms     48.9 ms
Memory alone (busier device or copy path)  35.7 ms     39.5 ms
Layers as above                            53.95 ms    58.05 ms
Read-capture trainings, 70 µs each         2, 0.14 ms  2, 0.14 ms
Frame                                      54.09 ms    58.19 ms
Share of the 66.7 ms frame period          81 %        87 %
Multipliers, all copies                    96          112
Multipliers busy in aggregate              60 %        59 %
Pointwise array busy                       64 %        73 %
One frame's results on the wire            0.65 ms     1.49 ms
Every copy's results queued                2.60 ms     2.97 ms
Worst latency                              86.7 ms     91.2 ms
Results queued, reads one burst in three   6.45 ms     3.69 ms
Worst latency, reads one burst in three    90.5 ms     91.9 ms
=========================================  ==========  ==========

Both variants fit the 66.7 ms period of a camera at 15 frames/s, with 12.6 ms
left in S and 8.5 ms in F. The 100 ms deadline in S, and in F the wait for
each copy's results to be read, leave less room than that, and Dense mode
below derives what the dense pairs may add. The customer's figure of at most two-thirds busy
holds for the engine multipliers in aggregate only. A fixed split between
depthwise and pointwise multipliers cannot suit every layer, so in each layer
one stage waits for the other, and F's pointwise array alone is busy for more
than two thirds of the period. The depthwise totals include conv1's patch
build (0.9 ms in S, 0.5 ms in F), which never sets a layer's time because
conv1 is bound by the pointwise array.

The full-size engine runs measure one S copy at 55.0 ms per frame and one F
copy at 58.8 ms, every layer bit-exact (engine rate runs, F word paths). No
layer of either variant takes more than 4 % longer than the table above, and
the frames take 1.9 % (S) and 1.3 % (F) longer. The engine testbench's
memory does not train, so these runs compare with the layers' sum.

With the HyperRAM controllers and the cameras, the top level took 54.48 ms
(S) and 58.03 ms (F) a frame before the read-capture training was added
(full-size top-level runs, third set). With it, the release of commit
e58f079 took 54.58 ms and 58.10 ms, 0.9 % over the budget above in S and
0.2 % under it in F (release run of commit e58f079). The difference is the
two trainings (Read-capture trainings in a copy frame). The first
holds conv1 for 5,276 to 5,291 ``clk_eng`` cycles (58.8 µs) in every frame
of both variants. The second, 33.3 ms later, lengthens F's pair 7 by about
2,750 cycles and S's pair 8 by about 2,860 (31 and 32 µs), because the copy
works on the rows and weights it already holds while it waits. The last
frame of a run, after the cameras have stopped, meets only the first.

An earlier form of this budget took the fill of every layer as one band of
the faster compute stage. That holds only where the depthwise unit is slower
than the rows it reads. In the stride-2 layers with streamed weights (pairs 6
and 12) the first band takes half the input map or all of it, and the
pointwise array waits for those rows. F pair 12, for example, reads its whole
114,688-byte input and its first weights before the pointwise array starts,
which takes 0.46 ms at 263.7 MB/s against the 0.18 ms of the old fill, so the
layer takes 2.53 ms, not 2.25 ms.

With one word a cycle in each F word path, F's pairs 1, 2 and 4 took 5.93,
6.09 and 3.26 ms in the engine testbench against 5.31, 5.42 and 2.84 ms. In
these layers one direction carries two thirds of the traffic of both
devices, so the writer (pair 1) or the fetcher (pairs 2 and 4) had to move a
word in 91 to 96 % of the cycles while both devices were busy all the time,
and the two limits did not overlap fully. With two words a cycle they take
5.26, 5.31 and 2.94 ms, and the busier device serves in 99.7, 98.8 and 92.1 %
of their cycles. The frame went from 61.1 to 58.8 ms, which is 7.9 ms inside
the period, against 11.7 ms for S's 55.0 ms.

=============  ================  ================  ================
Per device     S                 F (even device)   F (odd device)
=============  ================  ================  ================
Feature maps   49.3 MB/s         56.3 MB/s         56.3 MB/s
Weights        21.8 MB/s         0.0 MB/s          21.8 MB/s
Camera writes  6.0 MB/s          6.9 MB/s          6.9 MB/s
Result reads   1.1 MB/s          1.3 MB/s          1.3 MB/s
Total          78.2 MB/s (56 %)  64.5 MB/s (46 %)  86.3 MB/s (62 %)
=============  ================  ================  ================

The customer's estimate of 56 and 60 MB/s per device leaves out the weights.
Streamed layers read their weights once per band, so pairs 6 to 13 carry most
of the 21.8 MB/s. Of that, the block biases and depthwise records take about
2 MB/s and the 25-byte records the rest. The full-size top-level runs measure
77.2 MB/s on each S device and 64.5 and 85.2 MB/s on the even and odd F
devices, over two processed periods. The devices that carry weights read
about 1 MB/s less than the table, because a streamed layer reads its
depthwise records once, not once per band.

The worst latency is a frame that waits the whole ``WAIT_LIMIT`` for its
copy, runs for the frame time and then finds the results of every other copy
queued ahead of it at the MAC (three in S, one in F). Each datagram takes
82 bytes on the wire besides its payload (preamble and gap 20, Ethernet header
and FCS 18, IPv4 20, UDP 8, payload header 16). The wire is the limit as long
as the output reader gets its bursts. On a device that the engine and camera
keep busy, round-robin arbitration gives the reader one burst in three, about
47 MB/s per device, and the last two rows of the summary give the latency in
that case. Both stay within the 100 ms deadline, with about 8 ms to spare in
F. A HyperRAM device that fails can hold the output reader once for at most
1.1 ms before it is down (see Device down), which leaves 7.2 ms in F.

A frame can wait for its copy only after its camera rejoins at a new phase.
With the camera phases fixed, a copy is idle again well before the next
selected frame of its camera completes, because the frame time and the
queued results take at most 58.8 + 2.97 = 61.8 ms (F) of the 66.7 ms between
selected frames. The longest wait is then at the MAC. It is longest when every
camera completes its frame at the same time, so that every copy reports done
together, and the frame of the camera whose copy starts last (camera 3 in S,
camera 2 in F, because the scheduler starts the lowest camera first) waits
for the results of all the others. Its latency is the frame time plus every
copy's results on the wire, 55.0 + 2.60 = 57.6 ms in S and 58.8 + 2.97 =
61.8 ms in F. Cameras whose phases differ by more than one frame's results
(0.65 ms in S, 1.49 ms in F) never queue behind one another.

Dense mode
----------

A pair whose pointwise weights the customer does not prune can run dense, with
all four weights of every input group. You select it per pair with the dense
flag of the pair's descriptor (interface document, Descriptor store). Only the
engine copy decodes the flag. The descriptor store hands every descriptor word
to the copies as the host wrote it, so the shell's source, register map, pins
and boxes stay as they are. The first convolution and the depthwise stage never
run dense, and a copy ignores the flag in a first-convolution descriptor.

Two passes per group
~~~~~~~~~~~~~~~~~~~~

A lane has two multipliers, so a dense group takes it two cycles. The
sequencer issues every input group twice on consecutive cycles, first with
record 2g of the block and then with record 2g + 1, and the lane adds the
products of both cycles to the accumulator of its pixel. The record address
steps every cycle as in a sparse layer, and the group select steps every
second cycle. The host writes the first record of a group with indices 0 and 1
and the second with indices 2 and 3 (interface document, Dense pointwise
section). Each multiplier therefore still picks its activation with the index
stored in its record, the way the first convolution runs on fixed indices, and
the mux network does not change.

A pixel word takes 2 N_g cycles per block instead of N_g. Its groups still
issue on consecutive cycles, so the bank check once per pixel word, the block
start with its bias records and the result queue work as in a sparse layer.
The order of the two passes cannot change a result, because every sum wraps
at 32 bits. The pointwise time of a dense layer is
⌈W_o / P⌉ · H_o · ⌈C_out / 10⌉ · 2 N_g cycles. The row fetcher, the depthwise
unit and the output writer do the same work as for the sparse layer.

Dense weights in the weight buffer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A dense block takes 2 N_g + 2 slots of the weight buffer. A dense layer is
cached when its cached flag is set and its blocks fit one half in this form
(blocks · (2 N_g + 2) ≤ 512), and otherwise its blocks stream once per band.
A streamed block must fit one half by itself,
which every block does, because a pair takes at most 512 input channels and a
dense block of 128 groups takes 258 slots. The weight parser, the loader and the 200-bit records do
not change, because a dense record in HyperRAM is the same 25-byte record as a
sparse one.

Pair 5 of the reference network is cached as a sparse layer (13 blocks of 34
slots) and streamed as a dense one (13 blocks of 66 slots), so its weight
reads grow by more than its image. In every streamed dense pair a block loads,
at the bandwidth left on its device, in fewer cycles than the array spends on
it in the layer's shortest band, so the two halves alternate without a stall
once the first block is in. S pair 13 comes closest, with 4,363 cycles to
load against 5,376 to use (last row of the dense budget table below).

Dense budget
~~~~~~~~~~~~

The budget of a dense pair is that of Budgets with the pointwise time above
and the dense weight image. Where the full-size engine testbench measured a
pair's dense form as costing more than this over its sparse form, the budget
takes the measured cost instead. That happens in S pair 2 and in F pairs 1
and 2, whose pointwise and memory times lie within a few percent of each
other. In these pairs the two stages take turns within a band instead of
overlapping. The table gives each pair's pointwise cycles when it is dense, its layer time in ms and the time it adds to the frame. Layers
never overlap, so a set of dense pairs adds the sum of its pairs' added times.
``python3 model/budget.py --dense-tables`` prints this table and the two after
it.

=======  ===========  =======  =======  ===========  =======  =======
Layer    S pw cycles  S layer  S added  F pw cycles  F layer  F added
=======  ===========  =======  =======  ===========  =======  =======
pair 1   401,408      5.18     0.08     458,752      6.21     0.90
pair 2   351,232      5.14     0.31     401,408      5.72     0.31
pair 3   702,464      8.16     2.87     802,816      9.10     4.46
pair 4   326,144      4.20     1.57     372,736      4.68     1.84
pair 5   652,288      7.61     3.62     745,472      8.46     4.13
pair 6   326,144      4.14     1.82     372,736      4.64     2.07
pair 7   652,288      7.56     3.62     745,472      8.46     4.14
pair 8   652,288      7.56     3.62     745,472      8.46     4.14
pair 9   652,288      7.56     3.62     745,472      8.46     4.14
pair 10  652,288      7.56     3.62     745,472      8.46     4.14
pair 11  652,288      7.56     3.62     745,472      8.46     4.14
pair 12  326,144      4.06     1.82     372,736      4.60     2.08
pair 13  652,288      7.56     3.62     745,472      8.48     4.16
=======  ===========  =======  =======  ===========  =======  =======

S pair 1 adds less than 0.1 ms, because its depthwise unit stays slower than
the doubled pointwise array. S pair 2 and F pair 2 add 0.31 ms and F pair 1
adds 0.90 ms, all three measured. The stride-2 pairs 4, 6 and 12 add 1.6 to
2.1 ms. Every other pair (3, 5, 7 to 11 and 13) adds 2.9 to 4.5 ms, and these
are the large pairs below.

The next table gives each pair's weight image in bytes in both forms, whether
the dense form is cached, and the weight reads in MB/s that the dense form
adds to the device that carries its copy's weights (every device in S, the odd
device of the pair in F).

=======  ============  ===========  ============  =============  =============
Layer    Sparse image  Dense image  Dense cached  S reads added  F reads added
=======  ============  ===========  ============  =============  =============
pair 1   816           1,216        yes           0.01           0.01
pair 2   2,192         3,592        yes           0.02           0.02
pair 3   4,104         6,904        yes           0.04           0.04
pair 4   6,744         11,944       yes           0.08           0.08
pair 5   12,968        23,368       no            2.26           2.61
pair 6   23,888        44,688       no            0.62           0.62
pair 7   46,736        88,336       no            2.50           2.50
pair 8   46,736        88,336       no            2.50           2.50
pair 9   46,736        88,336       no            2.50           2.50
pair 10  46,736        88,336       no            2.50           2.50
pair 11  46,736        88,336       no            2.50           2.50
pair 12  89,376        172,576      no            1.25           1.25
pair 13  176,672       343,072      no            4.99           4.99
=======  ============  ===========  ============  =============  =============

A copy starts its next frame only once its result buffer is free, so a frame
and the wait for its results to be read must together fit the 66.7 ms period.
With aligned cameras every copy's results are queued at once, so the period
less 2.60 ms of queued results leaves 64.06 ms of frame in S, and less 2.97 ms
leaves 63.69 ms in F (the same sum as under Budgets). A frame that waited the
whole ``WAIT_LIMIT`` must still reach the wire within 100 ms with every other
copy's results queued ahead of it at one burst in three, which leaves
100 − 30 − 6.45 = 63.55 ms in S and 100 − 30 − 3.69 = 66.31 ms in F. The
deadline therefore limits S, and the period limits F. A set of dense pairs is
allowed when its budgeted frame, raised by a reserve of 2 %, meets both limits
and its weight images fit the weight area. The reserve covers the most by
which the full-size engine runs of the sparse network exceeded the budget
(1.9 % in S and 1.3 % in F, see Budgets). The trainings are part of the
budgeted frame, not of the reserve.

==================================  ==============================  ==============================
Dense budget                        S                               F
==================================  ==============================  ==============================
Frame of the sparse network         54.09 ms                        58.19 ms
Frame limit from the period         62.81 ms                        62.44 ms
Frame limit from the deadline       62.30 ms                        65.01 ms
Time left for dense pairs           8.22 ms                         4.25 ms
Most dense pairs in one set         5                               3
Sets that no pair can join          61                              13
Heaviest device load in such a set  85.8 MB/s (61 %)                91.3 MB/s (65 %)
Largest weight area in such a set   824,832 B                       718,976 B
Streamed block closest to a stall   pair 13, 4,363 of 5,376 cycles  pair 13, 4,397 of 7,168 cycles
==================================  ==============================  ==============================

S takes pairs 1 and 2 with any two of the large pairs, or with one large
pair and two of the stride-2 pairs, and never three large pairs. Its largest
allowed sets have five pairs, for example 1, 2, 3, 4 and 6. F takes pairs 1
and 2 with one of the stride-2 pairs 4, 6 and 12, pair 2 with pair 4 and one
of pairs 6 and 12, pairs 6 and 12 together, or one large pair other than pair
3 alone. No F set with pairs 1 and 2 and a large pair fits. Pair 3 adds
4.46 ms against the 4.25 ms left in F, and it would fit without the reserve.
The trainings of Budgets took fourteen S sets away, those of pair 3 with
another large pair and pair 6 or 12 (3, 5 and 6, for example), which had
fitted by 0.04 to 0.05 ms. No F set and no largest set of either variant
changed.
The earlier budget, which gave pairs 1 and 2 the overlap of Budgets, allowed
sets that no longer fit: in S the six pairs 1, 2, 3, 4, 6 and 12 and the
seven sets of pairs 1 to 4 with a large pair, and in F every one of its ten
sets, each of which held pairs 1 and 2 with a large pair or with two of the
stride-2 pairs. The weight reads that an allowed set adds leave every device
below two thirds of its 140 MB/s, and every allowed set fits the 1 MB weight
area. All thirteen pairs dense would need 1,051,136 bytes, 2,560 more than the
area.

``python3 model/budget.py --dense-sets`` lists every allowed set that no
further pair can join. ``python3 model/budget.py --dense 7,13`` judges one set
in both variants and exits with an error when it is not allowed (this one
fits S and misses F). The device itself does not count dense pairs or
estimate a frame's time, because that time depends on the shapes, bands and
memory traffic as much as on the flags. It runs every descriptor as written,
and the interface document gives what you see when a set does not fit
(Dense layers at run time).

The largest allowed set of each variant was run in the full-size engine
testbench on commit f79dcef, bit-exact. S with pairs 1, 2, 3, 4 and 6 dense
took 5,529,656 cycles (61.44 ms) against a layers' sum of 60.59 ms, and F
with pairs 1, 2 and 4 dense took 5,557,678 cycles (61.75 ms) against
61.09 ms.
Both are within the reserve of 2 %. At the top level at full size with
spread camera phases (``make sim-top-full-dense``) the first two frames of
every camera came out bit-exact, with every S copy frame at 61.06 ms and every
F copy frame at 61.16 ms, but neither run has yet reached its end.

Resources
---------

The EBR figures follow from the memories each unit holds.

==========================  ====  ====  =========================================
Memory (per copy)           S     F     Derivation
==========================  ====  ====  =========================================
Activation bank             16    32    two halves of 512 words, 256 (S) or 512
                                        (F) bits wide, written in 32-bit pieces
Weight buffer               12    12    1024 records of 200 bits, 512 × 36
Line buffer                 10    20    five rows of 1024 (S) or 2048 (F)
                                        32-bit words, in one (S) or four (F)
                                        memories
Kernel store                3     3     512 records of 104 bits
Receive FIFOs               0     4     two lanes of 256 words per port in F
Write FIFOs                 1     4     one of 512 words per port in S, two
                                        lanes of 256 words per port in F
Total                       42    75
==========================  ====  ====  =========================================

These are the counts that synthesis reports for ``engine_copy``. A lane of
256 × 16 bits takes a block of its own, because the two lanes of a FIFO are
written and read at different addresses, so the lanes cost F four EBRs per
copy more than one 512-word FIFO per port. S then needs 4 × 42 + 23 = 191 of
the device's 208 EBRs and F 2 × 75 + 23 = 173. The DSP
count is 4 × 24 + 4 × 5 = 116 for S and 2 × 56 + 4 × 5 = 132 for F, of the
device's 156.

Measured per unit
~~~~~~~~~~~~~~~~~

``make synth VARIANT=S`` and ``make build/synth/region/F.json`` on the sources
of commit fe4baf9 give the cells below. Each row sums the kept modules of its
unit over all its instances, from the Yosys stat reports of the whole S
design and of F's engine region (``flow/unit_resources.py`` prints these
sums). F's netlist is S's with F's engine region in place of S's, so the
shell rows hold for both variants. The last column is the Units table's count
times its figure for each unit, as LUTs, EBRs and DSPs.

=======================  =====  ======  ===  ===  =====  =======  ======  =====================
Unit (kept modules)      Count  LUT4    EBR  DSP  CCU2C  DPR16X4  FF      Units table
=======================  =====  ======  ===  ===  =====  =======  ======  =====================
Camera port              4      5,692   12   20   1,080  72       7,544   6,000 / 12 / 20
(``cam_port``)
HyperRAM controller and  4      2,866   0    0    199    0        1,734   6,000 / 4 / 0
arbiter (``hram_unit``,
``burst_merge``,
``hram_reset``)
Port slices              36     2,388   0    0    756    180      2,520   not in the table
(``burst_slice``)
Output reader, MAC and   1      1,964   2    0    240    0        2,410   3,000 / 4 / 0
UDP framer
(``eth_unit``)
SPI register bus,        1      1,363   3    1    60     0        2,988   1,200 / 2 / 0
descriptor store and
memory window
(``spi_slave``,
``regbank``,
``desc_store``,
``mem_window``,
``reset_ctl``,
``cfg_copy``)
Frame scheduler          1      1,013   0    0    152    0        990     800 / 1 / 0
(``scheduler``)
Engine crossing          4      1,552   8    0    388    56       2,096   not in the table
(``mem_port_cdc``,
``eng_if_cdc``)
Top level                1      61      0    0    0      0        1,016   not in the table
(``hcnn_top``)
Shell                           16,899  25   21   2,875  308      21,298  17,000 / 23 / 20
Engine copy, variant S   4      24,180  168  96   5,464  412      32,508  34,000 / 168 / 96
Engine copy, variant F   2      22,887  150  112  4,014  374      30,686  34,000 / 150 / 112
Variant S                       41,139  193  117  8,339  720      53,828  51,000 / 191 / 116
Variant F                       39,799  175  133  6,889  682      51,999  51,000 / 173 / 132
=======================  =====  ======  ===  ===  =====  =======  ======  =====================

The variant totals also hold the engine region's own logic (60 LUT4 and 22 FF
in S, 13 LUT4 and 15 FF in F). A ``CCU2C`` holds two LUTs beside those counted
as ``LUT4``, and after packing a ``TRELLIS_DPR16X4`` takes six LUT sites (four
that hold the bits and two for the write port). S leaves 15 of the 208 EBRs
and 39 of the 156 DSPs, and F leaves 33 EBRs and 23 DSPs. The port slices sit
in the units that own them: four in each HyperRAM unit, three for each camera
(its own port and both ends of the striped port), four in the output reader
and four in the memory window. The Units table has no row for the port
slices, the engine crossing or the top level.

The region site check (``make region-check``) counts the LUT sites and
flip-flops that each region box must hold after packing.

========  ==============  ==============  ==============  ==============
Region    LUT, commit     LUT, commit     FF, commit      FF, commit
          1aa00cf         fe4baf9             1aa00cf         fe4baf9
========  ==============  ==============  ==============  ==============
control   2,224           2,235           2,181           2,181
hub       1,596           1,596           3,299           2,202
network   3,275           3,267           3,327           3,135
camera0   5,274           4,968           3,418           3,419
camera1   5,283           4,967           3,450           3,451
camera2   5,288           4,959           3,418           3,419
camera3   5,288           4,961           3,450           3,451
Shell     28,228          26,953          22,543          21,258
========  ==============  ==============  ==============  ==============

Against commit 1aa00cf the shell needs 1,275 fewer LUT sites and 1,285 fewer
flip-flops (run record "Shell area" of 2026-12-23). Each configuration copy loads
straight from the held word of its crossing, which removes the crossing's own
register of the word (809 flip-flops). Each camera takes its 120 bits of the
``clk_mem`` configuration from the held word beside its port, so the hub keeps
only the 131 bits below them (480 flip-flops). Each engine crossing keeps its
128-word write FIFO in an EBR instead of 40 LUT RAMs (about 333 LUT sites a
camera region, for one EBR each).

The shell takes 25 EBRs where the Units table has 23, so S uses 193 of the
device's 208 and F 175. The camera port holds
its line buffer (2048 × 16 bits) in two EBRs and its frame buffer (512 × 24
bits) in one. The output reader's two payload buffers of 1024 bytes take one
EBR each, the descriptor store (1024 × 32 bits) two and the memory window's
buffer one. Each engine crossing keeps its 128-word read FIFO and its
128-word write FIFO in an EBR each, which the Units table does not count. The
HyperRAM units hold their port slices in LUT RAM and the scheduler its few
entries in flip-flops, so neither has an EBR. The shell's 21st DSP is in the
register bank, where synthesis maps the slot number of a camera register
(camera index × 5) to a ``MULT18X18D``.

In an engine copy the activation bank holds depthwise output rows, the line
buffer input rows and the kernel store the depthwise kernels with their
biases, and the receive and write FIFOs hold memory words. None of them
depends on how the pointwise weights are coded. A weight buffer record holds,
for each of the ten lanes, two int8 weights with their 2-bit indices. At half
the pointwise rate a dense group of four weights per lane is two such records
with fixed indices, the way conv1 uses the array, so the dense mode keeps its
weights in the existing weight buffer (12 EBRs a copy) at half the groups per
record (see Dense mode). A second weight buffer of that size would need 48 EBRs
in S, more than the 15 left, and 24 in F.

Engine copy area
~~~~~~~~~~~~~~~~

The engine logic of each variant must fill at most 75 % of the LUT sites
outside the shell's boxes. The copies of commit 658a0bb take fewer logic cells
than those of commit 1aa00cf in five places, with the same function, widths,
descriptor format and arithmetic:

* The result queue holds requantized bytes, not 32-bit sums, so it is a
  quarter as wide in LUT RAM, and the writer selects 16-bit lane pairs.
* The rounding term is added by the two (S) or four (F) requantizer lanes,
  not by an adder on every pointwise lane's bias.
* The weight parser shifts bytes into a 208-bit register through one 2:1
  selection, and bias records stay where the parser leaves them.
* The bank's eight group memories of a pixel are read with every other
  memory's output cleared, and an OR replaces the 8:1 group selection.
* ``bands_released`` is the pointwise sequencer's band counter.

One copy synthesized alone and packed, as under Engine copy, Measured results:

==========  ======  =====  ======  =======  ===  ===  ======
Copy        LUT4    CCU    FF      DPR16X4  EBR  DSP  Cells
==========  ======  =====  ======  =======  ===  ===  ======
S, before   6,050   1,365  8,127   103      42   24   10,166
S, after    5,643   1,309  8,136   43       42   24   9,271
F, before   11,487  2,001  15,343  187      75   56   17,663
F, after    10,753  1,982  15,529  67       75   56   16,167
==========  ======  =====  ======  =======  ===  ===  ======

In ``make region-check`` the engine region of commit 658a0bb needs 37,172 LUT
sites in S (40,798 before) and 32,419 in F (35,429 before). With the boxes
of the floorplan document, which leave 44,016 sites outside them, that is 84 %
in S and 74 % in F. If the boxes are drawn at 80 % of the shell's 28,179 LUTs,
48,416 sites are left outside and S fills 77 %, so S still misses the target
by about 860 LUTs (about 215 per copy), and F meets it. The block RAM and
multiplier counts are unchanged. The full-flow synthesis (``make synth``)
gives S's four copies 22,556 LUT4, 5,240 ``CCU2C``, 172 ``DPR16X4`` and 32,544
flip-flops, and F's two 21,475, 3,966, 134 and 31,058. All these figures come
from the engine area runs.

Unit interfaces
---------------

Burst port
~~~~~~~~~~

Every requester of a HyperRAM controller uses this port on ``clk_mem``.
Directions are from the requester.

==============  ===  =====  =====================================================
Signal          Dir  Width  Meaning
==============  ===  =====  =====================================================
``cmd_valid``   out  1      a command is offered
``cmd_ready``   in   1      the command is taken in this cycle
``cmd_write``   out  1      1 write, 0 read
``cmd_addr``    out  23     device byte address
``cmd_len``     out  7      bytes minus one; ``cmd_addr[6:0] + cmd_len`` ≤ 127
``wr_data``     out  16     [7:0] even byte, [15:8] odd byte
``wr_strb``     out  2      byte enables
``wr_ready``    in   1      the controller takes ``wr_data`` in this cycle
``rd_valid``    in   1      ``rd_data`` holds the next read word
``rd_data``     in   16     [7:0] even byte, [15:8] odd byte
``resp_valid``  in   1      a command has ended, one per command, in order
``resp_abort``  in   1      with ``resp_valid``, the command was aborted
==============  ===  =====  =====================================================

Data moves in 16-bit words from the word holding ``cmd_addr`` to the word
holding the last byte. A requester offers a write only when it can give every
word of the burst in the cycles ``wr_ready`` is high, and a read only when it
can take every word without stalling, because a HyperRAM burst cannot pause.
Read words of an aborted command may be missing. The engine's ports have the
same signals on ``clk_eng``, and ``mem_port_cdc`` carries them to ``clk_mem``
through Gray FIFOs, forwarding a write only when all its words have crossed and
a read only when its read FIFO has room. At the controller, ``cmd_ready`` and
``wr_ready`` are registers of the port's slice (see Register slices).

Engine interface
~~~~~~~~~~~~~~~~

The engine region has four engine interfaces, one per camera, on
``clk_eng``. Directions are from the engine region.

===================  ===  =====  ==============================================
Signal               Dir  Width  Meaning
===================  ===  =====  ==============================================
``present``          out  1      a copy serves this camera
``idle``             out  1      the copy can take a start
``start``            in   1      pulse, with ``start_tag`` and ``start_slot``
``start_tag``        in   8
``start_slot``       in   2
``conv1_done``       out  1      pulse, conv1 has received all its input reads
``done``             out  1      pulse, with ``done_tag`` and ``done_abort``
``done_tag``         out  8
``done_abort``       out  1
===================  ===  =====  ==============================================

In S interface k is copy k. In F interfaces 0 and 2 are copies 0 and 1, and
interfaces 1 and 3 are not present. The engine region also has the four
engine burst ports (one per device) on ``clk_mem``, the descriptor read port
(``desc_addr`` [7:0] in 32-bit words, ``desc_data`` [31:0] two cycles later)
and the ``LAYERS`` value from its configuration copy.

Camera port interface
~~~~~~~~~~~~~~~~~~~~~

On ``clk_mem``, from camera port k to the scheduler and the counters:
``frame_start`` with ``start_slot`` [1:0]; ``frame_done`` with ``done_slot``
[1:0], ``seq`` [15:0] and ``timestamp`` [31:0]; ``frame_abandon``;
``frame_skipped``; ``link_up``; ``link_lost``. From the scheduler:
``slot_lock`` [2:0]. From the controllers of devices k and k xor 1:
``device_down`` (see Device down). A start and a done can fall in the same
cycle, which is why each carries its own slot. Every one of these signals leaves its sender
from a register, and the scheduler registers the port's signals on entry and
acts on them one cycle late.

Result queue
~~~~~~~~~~~~

On ``clk_mem``, from the scheduler to the output reader: ``res_valid``,
``res_ready``, ``res_camera`` [1:0], ``res_seq`` [15:0], ``res_time`` [31:0].
From the output reader: ``res_free`` with ``res_free_camera`` [1:0], a pulse
when both tensors of that camera have been read, and ``res_lost`` with
``res_lost_camera`` [1:0], a pulse for a result lost to a ``clk_eth`` reset
or given up because a device it needs is down, which the scheduler counts as
an aborted frame.

Every one of these signals is a register of its sender, because the scheduler
and the output reader sit in different boxes. An entry is taken in a cycle
with ``res_valid`` and ``res_ready`` high. ``res_ready`` is never high in two
cycles running, and the scheduler registers the take and removes the entry
one cycle later, so the entry it still shows in that cycle is not taken again.
An assertion in the scheduler (inside ``ifndef SYNTHESIS``) reports a ready in
the cycle after a take. The scheduler registers ``res_free`` and ``res_lost``
on entry and acts on them one cycle late.

Reset wiring
~~~~~~~~~~~~

The reset controller on ``clk_ctl`` drives one registered request level per
domain, high while the domain must be in reset: the pin reset, the domain's
``RESET`` bit, the lock of the domain's PLL, and for ``clk_ctl`` the SPI
command stretched to 16 cycles.

=====  ============  =====  ============
Index  Domain        Index  Domain
=====  ============  =====  ============
0      clk_ctl       5      rgmii_rxc
1      clk_mem       6      cam_pclk[0]
2      clk_cap       7      cam_pclk[1]
3      clk_eng       8      cam_pclk[2]
4      clk_eth       9      cam_pclk[3]
=====  ============  =====  ============

A unit's own logic is reset by ``rst_sync`` of its domain's request. Each side
of a crossing is reset by ``rst_sync``, in its own clock, of the OR of both
domains' requests, so both sides close together and the crossing library
(``cdc_fifo``, ``cdc_bus``, ``cdc_pulse``) reopens only when both sides are up.
A unit that contains a crossing therefore takes the raw request levels of both
domains (``<domain>_reset_request``) and synchronizes them itself.
