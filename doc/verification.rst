Verification
============

Every result of the design is checked against the bit-exact model in
``model/``. The model writes each test case into a folder under
``tests/cases/``, the testbench plays the case through the top level, and the
testbench's checker compares every datagram with the model's bytes.

Test case format
----------------

A case folder holds plain text files, so that the testbench can read them with
``$fscanf`` and ``$readmemh``.

=================  ===========================================================
File               Contents
=================  ===========================================================
``case.json``      variant, network shapes, camera sizes, register values and
                   seeds, for the Python side and for people
``host.txt``       the host's set-up, one operation per line (below)
``cam<k>.txt``     first line: input width, input height, number of images;
                   then every image of camera k in raster order, one 16-bit
                   pixel word in hex per line (Y in [15:8], chroma in [7:0])
``expected.txt``   the expected tensors (below)
=================  ===========================================================

``host.txt`` has two kinds of line, with every number in hex:

* ``reg ADDR DATA`` writes a register over SPI.
* ``win DEV ADDR LEN B0 B1 …`` writes LEN bytes (at most 128) through the
  memory window: command 0x0A, then ``WIN_ADDR`` and ``WIN_CTRL``, and the
  host polls ``WIN_STATUS`` until busy clears.

Descriptors are loaded with ``reg`` lines to ``DESC_ADDR`` and ``DESC_DATA``.
The file ends with the write of ``CONTROL`` that sets run.

``expected.txt`` holds one record per tensor. A record is a line
``T CAM IMAGE TENSOR NBYTES`` (decimal, TENSOR 0 for the tap and 1 for the
final map) followed by NBYTES bytes in hex, 32 to a line. IMAGE is the index
of the input image in ``cam<k>.txt``. The camera model sends the images in
order and then repeats them, so the checker maps each frame sequence number to
the image it carried.

Checks
------

The testbench ``tb/top/tb_top.sv`` runs a case through ``hcnn_top`` with
models of the four cameras, the four HyperRAMs, the PHY and the host. The
checker in ``tb/models/rgmii_checker.sv`` samples TXD and TX_CTL on both edges
of TXC, reassembles every Ethernet frame and fails the run on any of these:

* a bad preamble, start delimiter or FCS, or TX_ER in a frame;
* TXD or TX_CTL changing within 1.2 ns of a TXC edge, or fewer than 12 idle
  bytes between frames;
* an Ethernet, IPv4, UDP or payload header field other than the interface
  document gives (section Datagrams), including the IPv4 identification,
  which must count up by one per datagram from 0 after the pin reset and
  after each ``clk_eth`` reset;
* a bad IPv4 header checksum or UDP checksum;
* a tensor byte that differs from the model;
* a payload that is missing, repeated, out of order, outside its tensor or of
  the wrong length, a wrong last flag, or another camera's tensor interleaved
  inside a tensor;
* a frame sent twice, a frame that was not selected, or a frame whose last
  datagram ends 100 ms or more after its last pixel;
* a selected frame that is neither sent nor counted as dropped or aborted by
  the end of the run.

A datagram is matched to the frame the camera model sent by its timestamp.
The testbench reads ``TIME`` over SPI at the end of the set-up and after every
``clk_mem`` reset, and converts the timestamp to simulation time with it. The timestamp must fall between the last pixel of the crop window and
4 µs after the last active pixel of exactly one frame. The sequence number
must then name the same frame, counting every frame that the camera completed
on its pins since the pin reset. A reset of ``clk_mem``, ``clk_cap`` or one
camera port abandons frames that the camera completed, so the checker learns
the sequence numbers again from the next frame after such a reset. The
expected bytes are those of the image that the matched frame carried.
Timestamps must increase from one frame of a camera to the next, except across
a ``clk_mem`` reset, and the tap and final map of a frame carry the same
number and timestamp.

Latency is measured from the rising PCLK edge that carries the frame's last
active pixel to the last byte of the final map's last datagram.

Frames are selected alternately, so two frames of a camera that are sent one
after the other must differ by an even number of frames, unless a link drop,
a rejoin or a reset of the camera's path lies between them. At the end of the
run the cameras stop after their current frame and the testbench waits until
no datagram has come for one and a half times the longest latency seen (at
least 100 µs, or the time that ``+drain_quiet_us`` gives). Every frame of the alternation that was not sent by then must
be counted in ``DROPPED`` or ``ABORTED``. A reset of ``clk_mem`` or ``clk_cap``
may lose up to two frames of each camera without a count, and a reset of
``clk_eth`` one, because the specification (section Resets) lets those resets
lose results in progress. Datagrams that stop short inside a reset window
(100 µs before the reset to 50 µs after its release) are tolerated and
reported.

The HyperRAM model in ``tb/models/hyperram_model.sv`` fails the run on any
of these:

=========================================  ==================================
Check                                      Limit
=========================================  ==================================
CS# low                                    at most 1 µs
CS# high between transfers                 at least 40 ns (assumed)
first command after ``hr_reset_n`` rises   150 µs (assumed)
CK half period while CS# is low            4.5 to 5.5 ns
CK at CS# falling and rising               low
CK# against CK                             complement, 0.2 ns after each edge
DQ and RWDS setup and hold at CK,          1.0 ns each (assumed)
command and write data
command                                    memory space, linear burst,
                                           reserved bits zero, address below
                                           8 MB, or a register write below
burst                                      inside one 128-byte block
register write                             CR0 or CR1 only, no latency (data
                                           on CK edges 7 and 8), exactly one
                                           word, RWDS not driven by the host
                                           (under Verilator only a host that
                                           drives it high is seen);
                                           CR0 with bit 15 set, bits 11:8 all
                                           set and an initial latency of 3 to
                                           7 clocks
register read                              never
CS# rising                                 after at least one data word, and
                                           after whole words only, never
                                           during the command, the latency or
                                           a word
=========================================  ==================================

The CS# rule has no exception, also not for the testbench's own ``RESET``
writes, so a soft reset that cut a transfer fails the run. Only a low
``hr_reset_n`` ends a transfer without a check, as it resets the device.

The model takes its latency from its own CR0, which starts at 0x8F1F (fixed
latency, 6 clocks) after power-up and after every low ``hr_reset_n``, or at
0x8F17 (variable latency) where a scenario asks for variable latency. With
fixed latency every transfer has two latency counts. With variable latency a
transfer has two only when it meets a refresh, which the model draws at random
for 30 % of the transfers. A register write replaces CR0 from the next
transfer on. The model counts register writes in ``hram_config_writes`` and
keeps its CR0 in ``hram_cr0`` (``tb/models/tb_pkg.sv``), per device.

The model drives read data tCKD after each CK edge (3.0 ns unless a scenario
sets it), with RWDS toggling at tCKD and DQ uncertain for 0.45 ns on either
side of its transition, so a read sees the 4.1 ns eye that the interface
timing document assumes.

A scenario can fail a device at run time through the model's ``stuck_rwds``
and ``stuck_dq``. While one is 0 or above, RWDS or DQ holds that level
whenever the device drives the pin. Commands and writes still reach the
array, so a device that fails this way keeps its contents, as one whose read
capture alone has failed.

The PHY model also answers MDIO as a clause 22 PHY at address 1 while
``phy_reset_n`` is high. It changes each bit of read data 300 ns after the
MDC edge that ends the previous bit, the PHY output delay that the
specification assumes, and drives random values before that. It fails the run
on any of these:

=========================================  ==================================
Check                                      Limit
=========================================  ==================================
MDC period inside a frame                  400 ns ± 4 ns (2.5 MHz)
MDC high and low                           at least 160 ns each
MDC between frames                         low
preamble                                   at least 32 ones
start and opcode                           01, then 01 or 10
host's MDIO setup and hold at MDC rising   10 ns each
turnaround                                 1 then 0 in a write; released in
                                           the first bit of a read
read data                                  never driven by both sides
=========================================  ==================================

At the end of every run the testbench reads the counters. It checks that
``RX_FRAMES`` counts every frame driven into the receiver, good or bad, and
that ``RX_ERRORS`` counts the frames with a bad FCS. In runs without a
disturbance it also checks that ``DROPPED``, ``ABORTED``, ``SKIPPED`` and
``STALE`` are zero, that ``CAPTURED`` equals the frames the camera sent and
that ``TX_FRAMES`` equals the frames the checker saw. ``LOST`` must hold what
the run's ``clk_mem`` resets added, which is zero in a run without one.
During the set-up it checks ``ID``, ``ENGINE``, the first registers and the
first descriptor written (all of them with ``+full_readback``).

Every ``RESET`` write of a scenario reads ``LOST`` before and after the
reset. A reset of another domain must leave it unchanged. A ``clk_mem`` reset
must add at least the copies that the engine monitor saw running from before
the write until the reset aborted them, and at most the copies present (four
in S, two in F). Copies that hold results for the output reader count too,
but the monitor cannot see them, so they only widen the range. Without the
engine monitor (the netlist run) the lower bound is zero.

In a four-state simulator (Icarus) ``tb/top/unknown_outputs.svh`` checks every
output of ``hcnn_top`` from the end of the pin reset on. The driven outputs
(``hr_cs_n``, ``hr_ck``, ``hr_ck_n``, ``hr_reset_n``, the RGMII transmit pins,
``mdc`` and ``phy_reset_n``) must never be X or Z. The tristates (``hr_dq``,
``hr_rwds``, ``mdio``, ``host_irq_n`` and ``spi_miso``) may be Z but never X,
which also catches two drivers on one pin. ``spi_miso`` must be driven at every
SCLK edge while CS# is low and released 200 ns after CS# rises. Each pin is
checked at the end of the pin reset and 1 ps after every change, so that a
step of zero width between two drivers is not reported. Verilator has no X or
Z, so its runs skip this check and say so in the log.

Each run ends with a line ``summary: N passed, M failed``, which counts
checks. The run fails, and the simulator exits with a non-zero status, when
any check failed or the time limit was reached. The time limit is 2 ms and
40 frame periods, each with 70 µs more for the training that its
``frame_done`` starts, because the training does not shrink with the CI
frames. With ``TB_FAIL_FAST=1``
(``+fail_fast``) a run stops at its first failed check, and also fails when
no datagram has arrived for 16 frame periods, so that a stalled design ends
there rather than at the time limit. The planted faults run this way, and
without it every check of the run is reported.

Scenarios
---------

You run one scenario of one variant with

    tb/run_top.sh -v S -n normal

which builds the testbench with Verilator (``-s icarus`` for Icarus) into
``build/tb/``, plays ``tests/cases/ci_s`` (``ci_f`` for variant F) and writes
the log to ``build/tb/runs/``, with any plusargs in its name. Verilator runs
with random initial values, seeded by ``-r``. Plusargs after the options are
passed on, for example ``+frames=3`` or ``+full_readback``.

The host set-up goes over SPI at 10 MHz, registers and descriptors included.
Two window writes go over SPI too, and the testbench compares the device's
array with each of them. The other window lines are loaded through the
HyperRAM models' backdoor, because all of them would take about 20 ms of SPI
time, and one block loaded that way is read back through the window and
compared. ``+spi_windows=-1`` sends every window line over SPI.

The CI cases have 64 × 48 frames. The camera frame period is stretched to
250 µs by vertical blanking, so that an engine copy finishes a frame within
two camera frames as it does at full size (58.8 ms against 66.7 ms).
``WAIT_LIMIT`` and ``LINK_LIMIT`` are set to 0.9 and 1.5 frame periods, the
same fractions as 30 ms and 50 ms of a 33.3 ms frame. The pin reset is low
from 10 ns to 5 µs, past the lock of the PLLs, and the cameras start 10 µs
after the write of ``CONTROL`` that sets run. Each scenario runs until every
running camera has had at least two frames checked, then drains. A CI run
simulates 3 to 5.5 ms in 1 to 3 minutes with Verilator (about 40 µs of
simulated time per second in S and 60 µs in F), after a build of about one
minute per variant. CI (``make sim-top``) runs ``normal`` of both variants,
``reset_mem``, ``writes``, ``linkdrop``, ``errors`` and ``marker`` of S,
``reset_cap`` of S with its reset placed in a write burst, ``skipped``,
``saturate`` and ``window_busy`` of S, ``memdown`` (rejoin by a ``clk_cap``
reset), ``c3`` and ``irq`` of F, and ``switch`` and ``overrun`` of both
variants, each run as a make job of its own. It also runs ``bounds`` and
``first_line`` of both variants on the small cases (see Small cases).
``make sim-top-all`` runs every scenario of both variants.

===========  ================================  ================================
Scenario     What happens                      What is checked besides the
                                               above
===========  ================================  ================================
normal       set-up, cameras, three good and   counters of an undisturbed run
             two bad received frames
stalls       devices with tCKD 1.0, 5.5, 3.3   four window reads between
             and 5.5 ns and DQ skew 0, +0.3,   engine bursts read back the
             −0.3 and 0 ns                     device arrays
drift        camera clocks 3000, −2500, 500    as normal
             and −4000 ppm off, swinging by
             up to 3000 ppm over 250 to
             700 µs; RXC 100 ppm fast
linkdrop     camera 2 stops clock and syncs    see Link monitor cases
             half way through a frame for
             four frame times, and later half
             way through the vertical
             blanking
nosync       camera 1 (camera 0 in F) keeps    see Link monitor cases
             its clock but stops HSYNC and
             VSYNC half way through a frame
             for four frame times
shortframe   the last camera ends one frame    the link stays up in ``STATUS``,
             with VSYNC after half its lines   ``FLAGS`` and ``host_irq_n`` for
                                               two frame times, the short frame
                                               is neither sent nor counted in
                                               ``CAPTURED``, the camera's next
                                               frames are sent, the other
                                               cameras keep their rate
errors       six unknown SPI commands, a       see Errors and status
             refused descriptor write and a
             refused window write, run
             cleared in mid-frame, writes
             while stopped, MDIO writes and
             reads, received frames with
             RX_ER and without a delimiter
irq          ``WAIT_LIMIT`` at 0, ``clk_eng``  see Errors and status
             and ``clk_mem`` reset in
             mid-frame, every camera held
             until its link is lost, and
             after the drain a window read
             with ``clk_cap`` held in reset
marker       the device model holds RWDS high  ``CAPTURE_FAULTS`` 1,
             on byte 1 of the first camera's   ``ABORTED`` at least 1,
             next engine read, a third of the  ``FLAGS`` [7] and [10] set,
             way through a selected frame      later frames bit-exact
desc_limits  band height 255 in every          results bit-exact
             descriptor, beyond the bank
             rule of the interface document
row_limit    run cleared, pair 1's input row   frames with the wide row finish
             widened to 260 pixels (520 in     without an abort or a flag and
             F) of 16 channels with band       are sent at full length, with
             height 1, run set; then the       their bytes counted but not
             descriptor written back           judged, frames after the
                                               write-back bit-exact
window_busy  a window read started in the      see Errors and status
             first microseconds of a training
             in service of the first
             camera's device
skipped      ``clk_eng`` reset twice in        see Errors and status
             conv1 of the first camera's
             selected frames, then held until
             the camera skips a frame
saturate     counters preset near 0xFFFF       see Errors and status
             (``+counter_preset``)
reset_mem,   one ``RESET`` bit held for 5 µs   no CS# falls while ``clk_mem``
reset_cap,   while the first camera's next     or ``clk_cap`` is held, no
reset_eng,   selected frame is a third of the  transmit while ``clk_eth`` is,
reset_eth,   way through its engine (for       a window read right after the
reset_rxc    ``clk_eth`` while a tensor is on  release, ``STATUS`` shows the
             the wire, for ``rgmii_rxc``       crossings open again, frames
             while frames are received back    after the reset bit-exact,
             to back)                          ``ABORTED`` counts the engine
                                               frame, received frames
                                               outside the reset counted
reset_cam    each camera port reset alone for  the camera resumes bit-exact
             5 µs half way through a frame     after each reset
reset_ctl    command 0xC5 0x3A in mid-traffic  ``ID`` read 1 µs after the
                                               command, registers kept
writes       descriptor and window writes      refused, ``FLAGS`` [1:0] and
             while running                     ``host_irq_n`` set, ``REFUSED``
                                               counts 2, descriptor store and
                                               device unchanged, window read
                                               allowed, results unchanged
c1           camera 2 stops its clock, then    cameras 0, 1 and 3 resume
             ``clk_mem`` is reset              bit-exact, camera 2 rejoins
                                               when its clock returns
c3           variant F with stripe set,        results bit-exact after the
             ``clk_mem`` reset, then the host  reset
             writes ``CONTROL`` only
c6           ``clk_eng`` held in reset for     at least three frames of each
             eight frame times                 camera dropped, frames resume
r7           a phase jump of the last camera   the waiting frame bit-exact
             while its copy is busy, then      within the latency limit, a
             the same with ``WAIT_LIMIT`` at   dropped frame counted and
             1 µs                              flagged
varlat       every device starts with          as normal, and every device has
             variable latency and signals      its CR0 written once with fixed
             double latency at random (30 %)   latency before its first burst,
             until its CR0 is written          so that no transfer has single
                                               latency
memdown      HyperRAM 1 in S (3 in F) fails    see Device down cases
             from a final map read of its
             camera and rejoins
bounds       as normal, on a small case        no byte written outside the
                                               frame slots, the training
                                               pattern and the output maps,
                                               every copy idle with its
                                               frames done (see Small cases)
first_line   the first HSYNC rise of each      at least three frames with the
             frame 1, 1 and 8 pixel clocks     shortest gap and one with a
             after the VSYNC fall in turn      longer one checked, out of six
                                               per camera (see Small cases)
===========  ================================  ================================

Small cases
~~~~~~~~~~~

``model/gen_cases.py`` writes six small cases for single data-path rules.
Each runs a first convolution to 20 channels, which is the tap, and one pair,
which writes the final map, on camera frames of at most 32 × 16 pixels.
Their targets run them with a camera frame period of 100 µs
(``+frame_us=100``) and without the set-up's window transfers
(``+spi_windows=0 +window_reads=0``), which every other run checks.

======================  ==========================  ==========  =====================
Case                    Final map                   Scenario    Targets
======================  ==========================  ==========  =====================
``odd3_s``, ``odd3_f``  2 × 2 × 13, last block of   bounds      ``top-S-odd3``,
                        3 channels                              ``top-F-odd3``
``odd9_s``, ``odd9_f``  5 × 3 × 19, last block of   bounds      ``top-S-odd9``,
                        9 channels, every second                ``top-F-odd9``
                        row at an odd byte offset
``row0_s``, ``row0_f``  6 × 4 × 24, from a crop at  first_line  ``top-S-first_line``,
                        row 0 of a 32 × 16 frame                ``top-F-first_line``
======================  ==========================  ==========  =====================

Only a last layer can have a block of an odd channel count, because a pair
takes a multiple of four input channels. In F both final maps are written
one word a cycle, because the writer takes four lanes a cycle only for an
even channel count.

``bounds`` reads the descriptors from the host script and lets each device
take writes only in the three frame slots, the read-capture training pattern
at 0x7FFF80 and each layer's output map, on a striped pair only the device's
own bursts of it. The device model fails the run at the first byte written
anywhere else and counts the rest. After the drain no device may have such a
byte, and every engine copy must be idle with at least two frames done and
none aborted.

``first_line`` sends every frame of every camera with its first HSYNC rise
1, 1 and 8 pixel clocks after the VSYNC fall in turn (``+first_gaps=2,2,8``
sets others). One clock is the shortest gap in which the line still begins
inside the frame. Because only every second frame is processed, the scenario
waits for six processed frames per camera and requires at least three with
the shortest gap and one with a longer gap among them. A first line that is
not counted moves the crop down by one row, and the frame's tensors then
differ from the model.

Link monitor cases
~~~~~~~~~~~~~~~~~~

The CI frame period T is 250.8 µs (194 lines of 96 pixel clocks). Every
figure of the link tests is the full-size figure scaled by T / 33.3 ms, except
the monitor's own tick of 1 µs and the testbench's allowance of 1 µs for a flag
to reach ``FLAGS`` and ``host_irq_n``, which the specification does not give.

=================================  ==========  ==========  =========
Figure                             In T        Full size   CI
=================================  ==========  ==========  =========
camera frame period                1           33.3 ms     250.8 µs
``LINK_LIMIT``                     1.5         50 ms       376 µs
``WAIT_LIMIT``                     0.9         30 ms       225 µs
flag after the drop, at most       2           66.7 ms     501.7 µs
outage                             4           133 ms      1003 µs
longest gap between two results    2.5         83.3 ms     627 µs
of another camera
=================================  ==========  ==========  =========

For each outage (camera 2 in mid-frame and between frames in ``linkdrop``,
camera 1 in S or camera 0 in F in ``nosync``) the testbench sets ``IRQ_EN`` to
the camera's link-lost bit alone and checks that:

* ``host_irq_n`` falls within 2 T of the drop, and between ``LINK_LIMIT`` and
  ``LINK_LIMIT`` + 1 µs (plus the allowance) after the camera's last frame
  start; both times are printed;
* ``FLAGS`` shows that camera's link-lost bit alone, ``STATUS`` shows its link
  down and every other link up, and a W1C of the bit raises ``host_irq_n``
  again; the flag is not set a second time while the link stays down;
* ``STATUS`` shows the link still down after the clock returns and before the
  next frame start, and up in a read 1 µs after that frame start; the first
  frame sent afterwards is the frame that rejoined, and no ``RESET`` bit is
  written;
* from the drop to the rejoining frame start, every other running camera sends
  at least ⌊(W − T/2) / 2T⌋ results for a window W, and never goes more than
  2.5 T between two of them; the half frame covers the queue at the MAC and the
  change of engine time when one device loses its camera writes.

Device down cases
~~~~~~~~~~~~~~~~~

In ``memdown`` one HyperRAM device fails in the first read of its camera's
final map after the first frames have been checked. The final map is chosen
because only the output reader reads it, whereas the engine reads the tap
back as the next layer's input. The copy holds that result until the reader
gives it up, so its next selected frame then starts on the failed device and
aborts. The fault is held for two frame times plus the 1.1 ms that a failing
device may cost the other cameras after the device shows down, then taken
off. The device rejoins at its next 100 ms try, or with ``+memdown_rejoin=reset``
through a ``clk_cap`` reset.

================  ============  ==========  ===================================
Setting           S             F           Reason
================  ============  ==========  ===================================
device            1             3           in F the odd device of pair 1,
                                            which camera 2 needs only because
                                            ``CONTROL.stripe`` is set, and
                                            which camera 2 paces while
                                            camera 3 is disabled
fault             RWDS stuck    RWDS stuck  low gives reads with words
                  low           high        missing, high a marker error on
                                            byte 1
``WAIT_LIMIT``    0.9 T +       0.9 T +     the 1.1 ms that the failed device
                  1.1 ms        1.1 ms      can hold the reader does not
                                            shrink with T, and a 30 ms limit
                                            covers it at full size
================  ============  ==========  ===================================

``+memdown_device``, ``+memdown_fault`` (``rwds_low``, ``rwds_high`` or
``dq``) and ``+memdown_tries`` (failed tries while down before the fault is
taken off, 0 by default) change the settings. The testbench sees the
training tries on the bus: a try in service starts with the pattern write to
0x7FFF80, and a try of a down device with a pattern read more than 10 µs
after the last one. The scenario checks that:

* ``CAPTURE[d]`` bit 18 is set within 516 µs of the fault (a failed read of
  2 µs, the 513 µs of eight tries and 1 µs for the register), after at most
  nine pattern writes and no CR0 write, and no other device shows down;
* ``FLAGS`` [7] and [10] are set and [5:2] clear, the camera's link stays up
  in ``STATUS``, and ``CAPTURE_FAULTS[d]`` has risen by at least the read at
  the fault and the tries, and at most by every port read on the bus since
  the fault, the tries and one try under way at the fault;
* a window read of the down device ends with ``WIN_STATUS`` [2] and
  ``FLAGS`` [9], while one of its partner in F passes;
* each failed try while down comes 100 ms after the previous training
  (the first between 99 ms after the device showed down and 100 ms after
  the last pattern write of it or its partner), leaves bit 18 set, adds one
  to ``CAPTURE[d]`` bits [31:24] and changes neither ``CAPTURE_FAULTS[d]``
  nor ``FLAGS`` [10];
* the try after the fault is taken off comes in the same way, has no CR0 or
  pattern write, and clears bit 18 within 62 µs of its first read, with bit
  16 set, a run of at least 40 codes and bits [31:24] up by the tries while
  down, and ``CAPTURE_FAULTS[d]`` as when the device went down;
* a window read of the device passes again after the rejoin;
* ``SKIPPED[k]`` of its camera has risen by at least the frame starts from
  the device showing down to the try (or the reset) and at most those from
  the fault to the rejoin, and ``ABORTED[k]`` by 1 (the given-up result) to
  2 more than the camera's frames that ended between the fault and the down;
* every other camera sends at least ⌊(W − T/2 − 1.1 ms) / 2T⌋ results in the
  window W from the fault to the rejoin, never waits more than 2.5 T + 1.1 ms
  between two, sends every frame of its alternation that is due in the
  window within its largest latency before the fault plus 1.1 ms, and has
  ``DROPPED``, ``ABORTED`` and ``SKIPPED`` unchanged;
* the first frame of the camera sent after the rejoin is the first or second
  frame that starts after it, and its frames are bit-exact from then on. A
  frame that started between the last read that showed the device down and
  the first that did not (with the reset, after the release) may be written,
  so it is then the first choice of three;
* after the drain, ``CAPTURED[k]`` falls short of the camera's frames by the
  skipped frames and at most the frames that overlapped the fault and the
  down; ``DROPPED`` of the camera, ``STALE`` and every other device's
  ``CAPTURE_FAULTS`` are zero, ``TX_FRAMES`` equals the frames seen, and at
  most one frame (the given-up result) was cut.

The given-up result may leave a tensor open, and the reader moves on to
another camera's result, so a loss window runs from one frame time before
the fault until the checker holds no open tensor of the camera. The sequence numbers of
the camera are learnt again after the rejoin, because ``seq`` counts only
complete frames and the skipped ones are not.

The rejoin by the 100 ms try needs over 100 ms of simulation, more than an
hour with Verilator, so CI runs F with the ``clk_cap`` reset, which skips the
checks of the tries while down and of ``CAPTURED``. ``make sim-top-all`` runs
S and F with the try, F after one failed try while down. The scenario does
not cover a DQ fault (``+memdown_fault=dq``), in which port reads pass with
wrong data until a training fails, so that results of that time differ from
the model. Nor does it cover a device that fails every second port read or
one that loses its contents while down.

A frame with too few lines is not a link loss, because the monitor counts only
frame starts. ``shortframe`` therefore checks that the link stays up and that
the port abandons the short frame and resumes at its next frame.

Errors and status
~~~~~~~~~~~~~~~~~

Each interrupt check clears ``IRQ_EN``, sees the flag set and ``host_irq_n``
high, sets the flag's ``IRQ_EN`` bit alone and sees ``host_irq_n`` low, then
writes the flag's bit to ``FLAGS`` and sees ``host_irq_n`` high and the flag
clear, each within 1 µs. The table lists every error and status that the
interface document names and the scenarios that reach it.

=================================  ===========================================
Field or case                      Reached in
=================================  ===========================================
``FLAGS`` [0], descriptor write    ``writes``, ``errors`` (alone, with its
refused                            interrupt, and while ``STATUS.running``
                                   stays set after run is cleared)
``FLAGS`` [1], memory write        ``writes``, ``errors`` (alone, with its
refused                            interrupt, ``WIN_STATUS`` [1])
``FLAGS`` [5:2], link lost         ``linkdrop`` (camera 2), ``nosync``
                                   (camera 1 in S, 0 in F), ``irq`` (every
                                   running camera, each interrupt apart, and
                                   never for the cameras F does not run)
``FLAGS`` [6], frame dropped       ``r7``, ``irq``
``FLAGS`` [7], frame aborted       ``irq`` (``clk_eng`` reset), ``memdown``
``FLAGS`` [8], stale done          ``irq`` (``clk_mem`` reset)
``FLAGS`` [9], window error        ``irq`` (window read with ``clk_cap`` in
                                   reset, ``WIN_STATUS`` [2]), ``memdown``
                                   (window read of a down device)
``LOST``                           ``reset_mem``, ``c1``, ``c3``, ``irq``; zero
                                   in every other run
``IRQ_EN`` and ``host_irq_n``      every flag above, in ``errors``, ``irq``,
                                   ``linkdrop`` and ``nosync``
``STATUS`` [0], running            ``errors``
``STATUS`` [7:4], engine idle      ``errors`` (busy in mid-frame, idle after
                                   run is cleared)
``STATUS`` [11:8], link up         ``linkdrop``, ``nosync``, ``shortframe``,
                                   ``irq``
``STATUS`` [12], window busy       ``window_busy``
``STATUS`` [13], PLLs locked       every scenario, during the set-up
``STATUS`` [23:16], crossings      every ``reset_`` scenario, ``c1``, ``irq``
open
``WIN_STATUS`` [0], busy           every window transfer
``WIN_STATUS`` [1], refused        ``writes``, ``errors``
``WIN_STATUS`` [2], aborted        ``irq``
``MDIO_DATA`` and ``MDIO_CMD``     ``errors``: a write, reads of two
                                   registers, a read of an absent PHY (the
                                   pull-up, 0xFFFF), busy after a start, a
                                   start while busy ignored, start cleared
``PHY_CTRL`` and ``phy_reset_n``   ``errors``
``CAPTURED``                       every run without a disturbance,
                                   ``shortframe``
``DROPPED``                        ``r7``, ``c6``, ``irq``
``ABORTED``                        ``reset_eng``, ``irq``
``REFUSED``                        ``writes``, ``errors``
``STALE``                          ``irq``
``TX_FRAMES``                      every run without a disturbance
``RX_FRAMES``, ``RX_ERRORS``       every run; ``errors`` reads them exactly,
                                   sends a frame with RX_ER and a burst
                                   without a start delimiter, and clears both
                                   by a write
``SKIPPED``                        zero in every run without a disturbance,
                                   ``skipped``
counters at 0xFFFF                 ``saturate`` (``CAPTURED``,
                                   ``RX_FRAMES``, ``RX_ERRORS``,
                                   ``TX_FRAMES`` and ``LOST``)
``SKIPPED``                        zero in every run without a disturbance;
                                   ``memdown`` (frames that start while a
                                   device is down)
``CAPTURE``                        every run: a passed training with a run
                                   of at least 40 codes on each device;
                                   ``memdown``: bit 18 set and cleared, bits
                                   [31:24] over the tries while down
``CAPTURE_FAULTS``                 zero in every run without a
                                   disturbance. Every run clears
                                   ``CAPTURE_FAULTS[0]`` and checks that
                                   ``LAYERS`` is unchanged
``FLAGS`` [10]                     clear in every run without a disturbance
unknown SPI command                ``errors`` (MISO low, ``CONTROL`` kept)
control reset command              ``reset_ctl``
descriptor outside the engine's    ``desc_limits`` (band height),
limits                             ``row_limit`` (row limit of a pair)
done with a stale tag              ``irq``
=================================  ===========================================

A 128-byte window transfer ends within about 2 µs between engine bursts,
sooner than an SPI read can sample ``STATUS``. ``window_busy`` therefore
starts a window read just after the first camera's device begins a training
in service, which holds the read for up to 70 µs. ``STATUS`` [12] must be set
in the first read after the ``WIN_CTRL`` write. A second start while the read
waits must leave ``WIN_STATUS`` at busy and set ``FLAGS`` [9]. ``STATUS``
[12] must clear within 80 µs of the training's start (the hold, the burst and
one SPI read), and then ``WIN_STATUS`` [2:0] must be clear and every byte of
the read must equal the device. This scenario and ``skipped`` time their
steps from the bound probes, so they run in Verilator only.

A camera skips a frame only when each of its three slots is locked or still
being written. ``skipped`` writes a ``clk_eng`` reset when the first
camera's copy starts a selected frame. The write ends 5.7 µs later, inside
conv1, so that the frame's slot stays locked for 1 ms. It does so for two selected frames in a row and holds
the second reset, so that the next selected frame waits in the third slot and
the frame after it finds none free. The first camera must show ``SKIPPED`` 1
while the reset is held, ``ABORTED`` 2 and ``SKIPPED`` 1 at the end, and
every camera ``CAPTURED`` plus ``SKIPPED`` equal to the frames it sent, with
at most one skip. A skipped frame is never complete, so the testbench
restarts the alternation at the release and learns the sequence numbers again
after the first frame sent from before the skip.

``saturate`` runs with ``+counter_preset``, which turns on a hook in
``regbank`` that synthesis does not see, because it lies under
```ifndef SYNTHESIS``. With it a counter write stores its value instead of clearing the
counter. The scenario presets ``CAPTURED`` of the first camera to 0xFFFE and
reads it after one frame and after two more, presets ``RX_FRAMES`` to 0xFFFC
and ``RX_ERRORS`` to 0xFFFE and sends two good and three bad frames, presets
``TX_FRAMES`` to 0xFFFD and waits for six Ethernet frames, and presets
``LOST`` to 0xFFFD before a ``clk_mem`` reset in mid-frame, whose copies are
added in one update. Each must then read 0xFFFF, and a write of zero must
clear a saturated counter. Without the plusarg the first preset reads back 0
and the run fails.

``row_limit`` stops the run, widens pair 1's input row past the row limit
(260 pixels of 16 channels, 4160 bytes, in S and 520 pixels, 8320 bytes, in
F, with a band height of 1 so that the bank rule still holds) and runs again.
The interface document gives the outcome. Every copy must finish a frame
without an abort, ``ABORTED`` and ``FLAGS`` [1:0] and [10:7] must stay clear,
and every datagram must come at its length and in its order. The checker
counts the payloads whose bytes differ from the model instead of failing on
them. After the descriptor is written back the frames must be bit-exact.

The first convolution's width limit is not reached, because a wider conv1
would read past the CI frame slots, and only the five counters above are
driven to 0xFFFF, although every counter goes through the same update. In
the CI shapes every layer also fits the bank in one band, so ``desc_limits``
shows that a band height beyond the rule gives bit-exact results, but cannot
tell the largest band that fits from the whole layer.

Full-size runs
~~~~~~~~~~~~~~

``make sim-top-full`` (outside CI) writes the cases ``full_s`` and ``full_f``
into ``build/tb/cases/`` and runs scenario ``normal`` of each variant twice,
all four runs in parallel. The cameras send 1280 × 720 frames at 74.25 MHz
in a 3300 × 750 frame (33.3 ms), and the engine runs the reference network
with random 2:4 weights. Each run stops its cameras after their seventh
frame (``+stop_frames=7``), so that the selected frames 0, 2, 4 and 6 are
the last, checks four processed frames per camera (``+frames=4``) and ends
5 ms after the last datagram (``+drain_quiet_us=5000``). A run simulates
about 300 ms, which takes 2 to 3 hours, and its time limit is 4.5 hours
(``FULL_LIMIT``).

=================  =======  ==============================================
Target             Variant  First frame of each camera delayed by
                            (``+cam_start_us``)
=================  =======  ==============================================
full-S-spread      S        0, 8.3, 16.7 and 25 ms
full-S-aligned     S        0 for every camera
full-F-spread      F        0 (camera 0) and 16.7 ms (camera 2)
full-F-aligned     F        0 for both cameras
=================  =======  ==============================================

``make sim-top-full-dense`` runs the largest allowed dense set of each
variant in the same way, with spread phases only (``full-S-dense`` with S
pairs 1, 2, 3, 4 and 6, ``full-F-dense`` with F pairs 1, 2 and 4). It writes
the cases with ``model/gen_cases.py --case full_s --dense 1,2,3,4,6`` (and
``full_f``), which exits with an error when the set does not fit the dense
budget and otherwise puts the set's frame limit with the reserve into
``case.json`` (62.302 ms in S, 62.444 ms in F). ``tb/case_plusargs.py`` passes
it on as ``+frame_limit_us``, and every copy's longest frame must stay within
it. No allowed set needs a ``WAIT_LIMIT`` below the reset value of 30 ms,
because the deadline limit of the budget already counts the whole wait, so
these cases leave it alone. When a host script does write a lower
``WAIT_LIMIT``, the testbench keeps it instead of its own scaled value.

Aligned phases make every copy report done together, so the results of the
last camera wait for those of every other copy at the MAC. This is the
longest wait that fixed phases give (specification, section Budgets). Spread
phases keep every frame's results alone on the wire.

``tb/run_top.sh`` builds the testbench with ``TB_ENGINE_MONITOR`` defined,
which puts a monitor on each engine copy's sequencer and burst ports. The
netlist smoke test leaves it out, because the netlist has no such signals. A
layer runs from the end of the layer before it (from the start for conv1) to
the cycle in which the sequencer moves on. A stall cycle is a ``clk_eng``
cycle in which a port of the copy offers a command that is not taken, or is
owed read or write words, and no word moves on any port of the copy. Busy is
the share of time that CS# of the copy's busier device is low, and training
counts the ``clk_eng`` cycles in which a device of the copy trains its read
capture. The run prints these lines.

=============================  ==============================================
Line                           Contents
=============================  ==============================================
``engine copy k: frame done``  each frame's clk_eng cycles, then one line per
                               layer with cycles, stall cycles, busy and
                               training cycles
``HyperRAM d: training``       start and length of each read-capture
                               training, with ``+engine_report`` only
``hyperram d steady window``   bytes read and written from the end of the
                               device's camera frame 2 to the end of its
                               frame 6 (133.3 ms), in MB/s and against
                               140 MB/s
``report: camera``             frames sent and processed, ``DROPPED``,
                               ``ABORTED``, ``SKIPPED``, largest latency
``report: copy``               frames, mean and longest frame time against the
                               budget and the 66.7 ms period, then per layer
                               the mean cycles against the layer's budget,
                               the stall cycles and busy
``report: hyperram``           each device's load over the whole run and over
                               the steady window
=============================  ==============================================

The budget comes from ``model/budget.py`` through ``budget.txt``, which
``model/gen_cases.py`` writes into every case folder it makes. It holds the
layers only, so the frame budget that the report prints is their sum and
leaves out the 0.14 ms of trainings that the specification's frame budget
adds (Budgets). With
``+engine_report`` the run fails when the case has no budget, a copy
finished no frame or fewer layers than the budget lists, a copy's longest
frame exceeds 66.7 ms (or ``+frame_limit_us``), or a camera has fewer processed frames than
``+frames`` asks for. The CI case ``ci_s`` has no ``budget.txt``, and a run of
it with ``+engine_report`` fails with five failed checks.

``+no_service_training`` forces the pacer's training requests low, so that
only the start-up trainings run. It exists to measure what the trainings in
service cost a frame, and no target uses it.

``TB_THREADS=2 tb/run_top.sh`` builds the testbench with two Verilator
threads into a folder of its own. On the CI case of S it gave the same 713
checks but ran at 17 µs of simulated time per second against 51 µs with one
thread, so the full-size runs use one thread.

Two smaller benches run without the top level. ``tb/mem/run_mem.sh`` drives
the HyperRAM controller and its I/O block (``make top-mem``, part of
``sim-top``) with the device model and the ``DELAYF`` model. It waits for the
start-up training and writes four bursts with random byte enables. Then, at
every tCKD from 1.0 to 7.0 ns in 0.1 ns steps and a ``clk_cap`` duty of 45, 50
and 55 %, with the DQ-to-RWDS skew of the model taking 0, +0.3 and −0.3 ns in
turn, it asks for a training and reads four bursts, every byte compared with
the device array. The device model leaves DQ uncertain for ±0.45 ns around
each of its changes, the fitted part's assumed tDSS and tDSH. At each point
the bench checks the following:

* The training passed (``CAPTURE`` bits 16 to 18).
* Its edge, code and run equal the training rule applied by the bench to the
  64 pass bits that it saw, so a chosen code off the midpoint fails.
* Every byte read after it is exact.
* Every sample that became a byte was taken at least the ``IDDRX1F`` setup
  (0.305 ns) after the last change of the nine delayed inputs and at least its
  hold (0.197 ns) before the next, which puts the code inside the window at
  the cells.

Over the whole sweep no training may last more than 70 µs and no capture
fault may be reported. After one more training at tCKD 3.0 ns, a step of
the round trip by +0.5 ns must leave four reads exact, and a step that puts
the kept sample 0.25 ns past the end of the DQ window, before RWDS changes,
must give wrong bytes with no read cut short and no capture fault. The bench
then plants a DQ skew of 3.7 ns, which leaves
no run of 40 codes. A training in service must fail, its restore must fail,
the device must go down with one capture fault and a read must abort. After a
``clk_cap`` reset the start-up training must try three times (three pattern
writes) and leave the device down with three more faults. Without the skew
the next start-up training must pass and a read must be exact. The bench then
resets ``clk_cap`` during the start-up training that follows a release, after
a drain, and offers camera writes on port 0 without a gap from the hold on. A
byte of the training block is spoiled in the device as each try issues its
fourth verify read, so all three tries fail at their longest. The writes must
wait through the hold. The first try must take 70 camera bursts, one of them
before its pattern write, and each later try 69, every try must end within
118.6 µs of the release or of the try before, and the three within 354.1 µs.
A controller that waited one slot more before every transfer failed both
time checks. The next start-up training must pass again. The bench
also checks that the controller wrote CR0 (0x8F1F) exactly once, before its
first burst, and that no port got a read word in the cycle of its response,
and stops at its first failed check with ``TB_FAIL_FAST=1``.
The ``DELAYF`` step is 25 ps unless ``+delayf_step_ps`` gives another, and
``+tckd_step`` sets the sweep's step in ps. Before the sweep the script runs
``tb/mem/tb_delayf.sv`` on the ``DELAYF`` model alone in Verilator and in
Icarus. It checks the delay after a load and after 10 and 127 moves, the flag
raised by a move past code 127 and by a move down at code 0, and the clear by
a load. With the sense of ``DIRECTION`` turned round in the model it failed
three of its six checks in Verilator.
time checks. The next start-up training must pass again.

The bench then offers a read in each 10 ns step from 30 ns before to 120 ns
after a ``clk_cap`` release that follows a passing training. Each read must
either be taken while the I/O block is closed and end aborted, or be taken
after the start-up training has passed and read exactly, and no port read may
reach the bus before a training has passed. Two in-service trainings with the
cells' ``CFLAG`` held high must each fail, count a capture fault, restore the
previous edge and code and set ``CAPTURE`` bit 17, and a read at that setting
must be exact. The next training without the flag must pass and clear the
bit. The fault stays through every try, so the case holds however many tries
a training makes. The round trip is then moved until the kept sample lies
490 ps before the next change at the cells, where reads must be exact, and
stepped by 0.5 ns toward it, which must give wrong bytes with no read cut
short and no capture fault. Last, with the camera writing on port 0, a
``clk_mem`` reset and a ``clk_cap`` reset are asked for, through a drain, in
each step of a start-up training (pattern write, sweep, choose, set, verify)
and of an in-service training (the same and the restore of a failed one).
After each release the start-up training must pass within 118.6 µs with at
least 60 camera bursts between its transfers, a read offered at the release
must wait for it and read exactly, and the device model may report no
protocol error. The bench also checks that the controller wrote CR0
(0x8F1F) once after the power-up wait and once after every ``clk_mem`` reset,
before its first burst, and stops at its first failed check with
``TB_FAIL_FAST=1``.

The script runs the sweep with the ``DELAYF`` figures of
``flow/capture_budget.py``: a 20 ps step, a tolerance of 10 % on each step and
a mismatch of 5 % between cells. ``+delayf_step_ps``,
``+delayf_tolerance_percent`` and ``+delayf_mismatch_percent`` given on its
command line take their place, and ``+tckd_step`` sets the sweep's step in
ps. Before the sweep it runs ``tb/mem/tb_delayf.sv`` on the ``DELAYF`` model
alone in Verilator and in Icarus, once without tolerance and mismatch and once
with the model's defaults. Nine cells share their controls, as in an I/O
block. The bench checks every cell's delay after a load and after 10 and 127
moves against its own table and against the bounds of the step, tolerance and
mismatch, that the cells differ and their steps are uneven when a spread is
given, the flag raised by a move past code 127 and by a move down at code 0,
and the clear by a load. The script then runs it on a copy of the model whose
cells all take the nominal step and requires it to fail. It also runs
``tb/mem/tb_pacer.sv`` on the capture pacer at its full limit of 100,000
``TIME`` ticks, with the ticks four cycles apart: each device asks exactly at
the limit after its last start and until it starts again, a striped pair's one
timer restarts when either device starts and both ask in the same cycle, and
each enabled camera's ``frame_done`` asks for its own device or for both of
its pair. The whole of ``make top-mem`` takes about 60 s.

``tb/ctl/run_regbank.sh`` (``make regbank``, in CI, about 12 s) drives the
register bank and the descriptor store on their bus. It checks the reset value
of every held register of the interface document, writes each with ones and
with a pattern of its own, and reads the whole map back after each round, so
that two registers that share a slot show. It counts a distinct number of
events into each of the 26 counters, clears each by a write and reads the map
back again, and checks ``ID``, ``ENGINE``, ``CAPTURE[d]``, ``FLAGS`` bit 10
with its interrupt and four descriptor words. The runner then builds a bank
whose flags stop at bit 9 and requires the bench to fail on it.
``tb/selftest/run_selftest.sh`` replays datagrams built by the Python model
into the checker, once clean and once with each of 14 planted faults, and
passes only when the clean stream passes and each fault is caught by the
check meant for it.

Reset tests
-----------

Every domain has a soft reset of its own. The testbench resets each domain
alone while traffic runs, and then makes an access at the first moment the
domain can take one after its release. Port rules check every transfer in
every scenario, and the reset scenarios below place the resets and the
accesses.

Port rules
~~~~~~~~~~

No port may accept a transfer while the logic on either side of it is in
reset. ``tb/top/port_rules.sv`` binds a checker to every port of the design
and looks at every clock edge on which a transfer moves. A transfer that meets
a partner in reset fails the run. The log prints the first eight violations of
each rule and, at the end, the transfers checked and the violations of every
rule.

==========================  ==========================  ============================
Port                        Transfer                    Must be out of reset
==========================  ==========================  ============================
``cdc_fifo`` write and      a word written or read      both sides of the FIFO
read side
``cdc_bus``                 a word taken from a         both sides of the crossing
                            requester (the crossings
                            of ``eng_if_cdc``,
                            ``mem_window`` and
                            ``eth_unit``), and every
                            word delivered
``burst_slice``             a command or write word     the slice, with
                            taken from the requester    ``port_open`` high
controller port, every      a command or write word     the controller and the
device and port             taken, a read word or       requester (the ``clk_mem``
                            response given              logic for ports 0, 2 and 3,
                                                        the engine crossing's
                                                        ``clk_mem`` side for port 1)
``mem_port_cdc``, engine    a command or write word     both sides of the crossing,
side                        taken, a read word or       with no ``clk_mem`` or
                            response given              ``clk_eng`` request, and the
                                                        engine for what it is given
``eng_if_cdc``              a start taken and           both sides, and the engine
                            delivered, a report         or scheduler that gets it
                            delivered
``cam_port``                an entry written into or    the capture side and the
                            read from the pixel FIFO    ``clk_mem`` side
``spi_slave``               a register write, window    the receiver, in a
                            byte or control reset       transaction that no reset
                            decoded                     met and that did not start
                                                        during one
``eth_unit``                a result taken from the     the output reader and the
                            result queue                framer
I/O block                   a command taken while       ends with ``resp_abort``, or
                            the I/O block is in reset   without one unless the
                                                        device is down when no
                                                        training had passed since
                                                        the last release
==========================  ==========================  ============================

Two more rules follow every command to its end. Each command that a
controller port takes must get its response within 20 µs, unless the
controller is reset or the port closes first, and each command that the
engine crossing takes from an engine must get its response within 20 µs,
unless the engine is reset. The longest wait behind the other three ports is
about 3 µs, so a command still unanswered after 20 µs is lost and its engine
would wait for ever. Both rules leave out the time in which a controller
trains its read capture, or has its I/O block closed before a training has
passed (its own for a controller port, that of any controller for an
engine), because both hold the ports by design. At the end of a run each controller, engine crossing and
the scheduler print their state, which shows where a run that stalled
stopped.

Two rules watch the engine crossing's own handshakes. Its ``clk_mem`` side
ends an aborted read after the words that the response counts, so it relies
on the controller never giving a read word in the cycle of a response, and a
rule fails the run when one does. The second measures the command rate. The
crossing's ``cmd_ready`` counts the command taken in its own cycle, so an
offer in the cycle after a take must be taken while at most six commands are
outstanding after that take, the port is open and no ``clk_mem`` reset is
asked for. The rule counts outstanding commands from the takes and the
responses that the engine sees, a cycle after the crossing does, so it never
passes a refusal that the crossing should not make. At the end each crossing
prints its takes, the offers that followed a take and how many commands were
outstanding at each. The engine makes such an offer almost only when the crossing
is full (F ``c3`` gives 858 of them, each with eight outstanding), so the rule
judges none in the CI scenarios and two in S ``row_limit``, and the
crossing's own bench below measures the rate.

The rules start when the pin reset is released, because the pin reset resets
every partner at once and the design holds random values until its first
clock edge. A configuration copy's ``cdc_bus`` offers its word in every cycle,
also in reset, so only its deliveries are checked. The pulse crossings of the
counter events have no handshake, and the specification lets an event that
meets a reset be lost, so they have no rule. Icarus has no ``bind``, so the
rules run in Verilator builds only, and an Icarus log says that they did not
run.

Every scenario also checks each ``RESET`` write of bit 0 or 1 against the
specification's reset sequencing. The domain's request must follow the write
within 1.04 µs (about 1.02 µs, plus one ``clk_ctl`` cycle), and no CS# may
fall from 0.1 µs after the write until the bit is cleared. After every
``clk_mem`` release each device must get exactly one CR0 write of 0x8F1F
before its next burst, and a ``clk_cap`` reset must lead to none. At the end
of every run the testbench compares every byte that the host wrote into
HyperRAM with the device arrays, because only the host writes weights,
biases and descriptors.

Placing a reset in a transfer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``+reset_land=read_latency`` or ``+reset_land=write_burst`` places every
``RESET`` write of bit 0 or 1 inside a transfer of the HyperRAM given by
``+reset_land_device`` (0 unless set). The SPI host holds SCLK low before the
last bit of the write until the device model starts a read (its first CK
edge) or is 8 words into a write of at least 32 words, and the write takes
effect about 70 ns later. The testbench fails the run unless the write took
effect inside the read's latency or inside the write's data. You use it with
``reset_mem``, ``reset_cap`` and ``c1``, for example

    tb/run_top.sh -v F -n reset_mem +reset_land=read_latency

Reset scenarios
~~~~~~~~~~~~~~~

A held camera is stopped in vertical blanking cycle by cycle. At the release
its next frame starts so that the first rising PCLK edge out of reset still
samples blanking and the second samples the frame start.
``+release_offset=N`` delays that frame start by N more PCLK cycles.

===========  ===============================  ===============================
Scenario     Reset and access                 What is checked besides the
                                              port rules
===========  ===============================  ===============================
edge_mem     ``clk_mem`` held 30 µs with the  a window read during the reset
             cameras in blanking; every       ends aborted with ``FLAGS`` [9],
             camera's frame starts on the     each frame started at the
             first PCLK edge after the        release is captured and sent
             release, and a window read is    bit-exact, ``CAPTURED`` equals
             the next SPI transaction         the frames sent, ``TIME`` keeps
                                              counting through the reset
edge_cap     ``clk_cap`` held 30 µs a third   a window read during the reset
             of the way through an engine     ends aborted, the first command
             frame; window read after the     each controller takes once its
             release                          I/O block is up ends without an
                                              abort
edge_eng     ``clk_eng`` held from mid-frame  the start is taken within 1 µs
             until a selected frame waits;    of the interface opening, the
             the scheduler starts it when     frame is bit-exact,
             the engine interface opens       ``ABORTED`` counts the aborted
                                              frame
edge_eth     ``clk_eth`` held from a tensor   the result is taken after the
             on the wire until a result       release and within 1 µs of it,
             waits in the queue; the output   the datagrams are bit-exact
             reader takes it at the release
edge_rxc     ``rgmii_rxc`` held while frames  across the release
             stream in; a good and a bad      ``RX_FRAMES`` counts exactly
             frame start on the first RXC     two and ``RX_ERRORS`` one
             edge after the release
edge_cam     each camera in turn held in      each frame started at the
             blanking and its port held in    release is captured, and
             reset for 5 µs; its frame        ``CAPTURED`` equals the frames
             starts on the first PCLK edge    sent
             after the release
edge_ctl     control reset in mid-traffic,    the write is discarded, ``ID``
             followed in its transaction by   reads back in the next
             a write of ``CONTROL``; a        transaction and 1 µs after the
             second control reset followed    second command, the registers
             by a read 1 µs after it          are kept
startup_cap  ``clk_mem`` reset with the       the ``clk_cap`` reset asserts
             cameras in blanking, then        before any training has passed,
             ``clk_cap`` held 50 µs during    the read is busy through the
             the start-up trainings; a        hold, is taken only after
             window read is offered during    device 1 passes its training
             the hold                         and ends exact without an
                                              abort, and every camera's frame
                                              buffer overflows in the hold
release_cap  ``clk_cap`` reset six times at   no port read reaches the bus
             shifted phases while the output  before a training has passed,
             reader reads results, so that    no command is taken in the
             its repeated reads wait at the   cycle an I/O block opens, and
             releases                         a read waited in each of the
                                              first four cycles of some
                                              opening
pair_train   F only: camera 0's link down,    device 0 passes one try later
             ``clk_cap`` reset with device    than device 1, both devices
             0's first start-up try failed,   start their next training
             camera 0 rejoins with rows       within 1 µs of each other and
             125 µs apart, and the pair's     2 µs of the timer, and the
             timer runs out at a row start    frame is written with no
                                              overflow
lost         ``clk_mem`` reset a third of     ``LOST`` adds the copies that
             the way through the engine,      had a frame running or results
             ``RESET`` written twice; then a  held in the 100 ns before the
             reset with nothing outstanding;  write (at most four in S, two
             then a write to ``LOST``         in F), the second write adds
                                              nothing, ``STALE`` counts the
                                              frames running at the reset and
                                              ``ABORTED`` none, a reset with
                                              nothing outstanding adds
                                              nothing, a write clears
                                              ``LOST``
===========  ===============================  ===============================

``make sim-top-all`` runs these scenarios in both variants, and
``reset_mem``, ``reset_cap`` and ``c1`` once more with each placement. The
host's accesses go over SPI, so the first one after a ``RESET`` bit is
cleared is the next transaction, about 6 µs later. ``LOST`` is not driven to
its saturation at 0xFFFF, which would take more than 16,000 resets.

================  ==================================  ==============================
Domain            Reset alone in mid-traffic          Access at the release
================  ==================================  ==============================
``clk_mem``       reset_mem (also with the write      edge_mem (camera frame start,
                  placed in a read's latency and in   window read), lost
                  a write burst), c1, c3, edge_mem,
                  lost
``clk_cap``       reset_cap (also placed), edge_cap,  edge_cap (first command after
                  startup_cap                         the I/O block is up, window
                                                      read), startup_cap (window
                                                      read held by the reset)
``clk_eng``       reset_eng, c6, edge_eng             edge_eng (start of a waiting
                                                      frame)
``clk_eth``       reset_eth, edge_eth                 edge_eth (queued result)
``rgmii_rxc``     reset_rxc, edge_rxc                 edge_rxc (received frame)
``cam_pclk[k]``   reset_cam, edge_cam                 edge_cam (frame start)
``clk_ctl``       reset_ctl, edge_ctl                 edge_ctl (register read)
================  ==================================  ==============================

Engine testbench
----------------

``tb/engine`` runs the engine region alone against four device memories with
the burst-port rules, built from the model by ``tb/engine/prepare.py``. It
checks every layer's output map of every copy byte for byte, that no write
falls outside the layer's output and no read outside its input and weights,
the done tag, and that ``conv1_done`` comes after the last read of the frame
slot. Each small run has seven rounds: fast memory with random stalls, an
injected abort and a closed port, HyperRAM-like memory, two rounds of
interface 0 alone with its last port closed at the end of the last layer, a
``clk_eng`` reset in mid-frame, and a restart in the first cycle after it. The
HyperRAM-like round starts only once the port closed in the round before is
open again, as the scheduler would start the copy. The port of the two
closing rounds closes from the copy's own state, in the ``COPY_NEXT`` cycle of
the last layer, where the done must carry no abort and every output byte is
checked, and in the ``COPY_RUN`` cycle before it, where the done must carry
the abort. Each round also checks that the close fell in the cycle meant. The ``corrupt`` and ``wide-corrupt`` cases
flip one expected byte of pair 2, which the bench must report. The ``rate`` cases run
the reference network at full size and print each layer's cycles against the
budget, and a probe of copy 0 that gives, per layer, the share of cycles in
which the row fetcher takes a word, waits for one, or cannot issue a read
(row window shut, read not taken, receive FIFO full, 14 reads out), in which
the writer emits a word or waits for FIFO room, in which the depthwise unit
waits for rows or for a bank half, and in which each device serves a burst,
idles with nothing queued or idles with a command queued. ``+ck_ticks`` and
``+engine_ticks`` set the memory model's CK and ``clk_eng`` periods in ticks
of 1/9 ns (90 and 100 for 100 and 90 MHz), for runs against a faster or
slower device or engine.

===========================  ==================================================
Target                       Runs
===========================  ==================================================
``make sim-engine``          small, dense and wide cases of S and F, the
                             corrupt case of S and the wide-corrupt case of F
                             (CI)
``make engine-rates``        full-size rates, one copy and every copy (outside
                             CI)
===========================  ==================================================

Port slice and netlist
----------------------

``tb/mem/run_slice.sh`` (part of ``make sim-top``, in CI) checks
``burst_slice`` against the rules under Register slices in the specification.
It builds two benches, each with a random requester and a controller model
that takes commands after random delays and pulls a write's words, those of a
refused write too, from slot 15 at the earliest. The bench checks that the
model keeps to this.

================  ============================================================
Bench             Slices
================  ============================================================
plain             one slice with its default parameters
linked            a near slice (``LINKED_OUTPUT``) joined to a far slice
                  (``LINKED_INPUT``, ``ALWAYS_OPEN``), as the output reader,
                  the host window and camera port B use them. The link shows
                  each word only in the cycle in which it is due and noise in
                  every other cycle, and the far slice's ``port_open`` changes
                  at random.
================  ============================================================

A monitor beside each slice checks in every cycle that ``cmd_ready`` is never
high in two cycles running nor after a cycle in which the slice held a
command, and is high in every second cycle on an idle open slice. It checks
that a command is offered and its words asked for from t + 2, that the slice
counts at most 16 words and asks in every cycle in which it has room, that
every command and word leaves unchanged and in order (on a link, from a
register two cycles after each ask), that a command taken in the last open
cycle is dropped, and the 96 open cycles after a reset or a close. The bench
flips the inputs of each side in mid-cycle to show that no output follows
them, checks every command and write word end to end, and checks that a
linked command reaches the controller no earlier than four cycles after the
requester's take. Directed tests show the exact handshake cycles, a port
closed in the cycle after a take, and a refused write that the controller
takes at its first offer and drains from exactly slot 15, in which every word
must be found in the slice.

The runner also synthesizes the slice in each of its three uses, and
``tb/mem/slice_levels.py`` counts the LUT levels at its ports: exactly one on
``cmd_valid``, none on the command fields and the words, at most one (with
``port_open``) before each ready and none before a far slice's, and none
before a near slice's outputs to the link. Four negative runs must raise the
slice's own ``$error``:

- a controller that pulls a write's first word at its take, against the
  plain slice,
- the same against the far slice,
- a refused write drained from the controller's take + 2, before slot 15,
  against the far slice (``+early_drain``),
- an ask over the link for a word that the near slice does not hold.

The plain slice already holds the words at the take + 2, so the early drain
has no negative run on the plain bench.

``tb/mem/run_port.sh`` (``make top-port``, part of ``make sim-top``) runs
``mem_port_cdc`` alone with ``clk_eng`` at 90 MHz and ``clk_mem`` at
100 MHz. A requester offers one-word reads and offers the next in the cycle of
each take, as the copy's port does, and a controller model takes every
command at once and answers each after a delay, its word a cycle before its
response. The bench applies the command-rate rule of the port rules above to
every offer. From an idle crossing at least five of the first eight commands
must be taken in the cycle after the one before. It runs 400 commands at
controller delays of 4 and 40 ``clk_mem`` cycles and prints the rate, and
then asks for a ``clk_mem`` reset's drain while offering, after which no
command may be taken from the fourth ``clk_eng`` cycle on. The planted fault
F17, which keeps the ready low after every take, fails the bench, although
the long runs take as many cycles with it as without it.

``make sim-netlist VARIANT=S`` (outside CI) runs scenario ``normal`` on the
``synth_ecp5`` netlist of the variant, written out as Verilog, with Yosys's
ECP5 cell models, the model of ``DP16KD`` in ``tb/netlist`` and the primitive
models that the RTL runs use (``sim/ecp5``). The ``MULT18X18D`` model there
covers the operand and output registers, and it stops the run on a pipeline or
C register, on the bypass and on the high-speed clock. Every cell type must
have exactly one model. Synthesis keeps each unit as a module of its own, so
the script counts the cells of every unit module and writes them all. It
passes on the same checks as the RTL run.

Paths between boxes
-------------------

``make box-paths`` (outside CI) synthesizes the shell and runs
``flow/box_paths.py`` on it. The script flattens the netlist, gives every cell
the region that its name gives it in ``flow/floorplan.py``, and takes every
net whose driver and a load sit in two different shell boxes. For each it
counts the LUT, carry and distributed-RAM read levels back from the net to the
last flip-flop (the source) and on from the load to the next flip-flop (the
sink). A net with any level at the source or more than one at the sink fails
the target. Its tests in ``tests/flow`` pass a register feeding one LUT and
fail an adder at the sink and a gate at the source. A synthesized design that
the check passes can still have a long path inside a box, and nextpnr's report
remains the judge of timing.

Routed crossing check
---------------------

``make pnr`` has nextpnr write the routed netlist and its delays (``--sdf``)
and then runs ``flow/crossings.py``, which fails the target when a crossing
fails. The check reads the crossing list of the specification (section Clock
crossings). It traces every path that starts at a register or block RAM output
on one clock, or at a LUT RAM written on that clock, and ends at a data, clock
enable or set/reset input on another clock, directly or through LUTs, carry
chains and multipliers. Each path must match exactly one row, and its delay
(clock to out, routed net delays, cell delays and setup) must stay within the
row's bound. A Gray row is judged by the skew of each synchronizer, and a
synchronous row also by the hold margin of its shortest path. The check fails
on any of these:

* a path that no row takes or that two rows take, or a block RAM on two
  clocks without its row;
* a path over its bound, a Gray synchronizer over its skew bound, or a
  synchronous path short of its hold margin;
* a row of the variant that takes no path;
* a clock pair whose worst path differs by more than 2 ps from the one in
  nextpnr's own report;
* a line of the list or the delay file that it cannot read, a missing file, a
  cell that is not placed or not in the delay file, a net without routing, a
  clock without a frequency, or a combinational loop.

It writes ``crossings.txt``, one line a row with the number of paths, the
worst delay (for a Gray row the worst skew), the bound, the slack and the
logic levels, and
``crossings.json``, every path, into the run folder. Rows of pins are listed
but not timed, and so are block RAMs on two clocks, whose words cross inside
the block.

A run routed before the delays were written is checked with

    make crossings VARIANT=F RUN=build/pnr/F/seed2 CROSSING_OUT=build/crossings/F_seed2

which loads the routed netlist again with ``--no-pack --no-place --no-route``
and writes its delays (about a minute and 3 GB for the full device). The
reload gives the same delay file as the routing run, which a test confirms.

``make test-flow`` (in CI, about 10 s) runs ``tests/flow/test_crossings.py``.
A hand-written routed case in ``tests/cases/crossings`` has one path of each
kind with every delay worked out by hand, and broken copies of it must fail:
a row removed, a bound tightened, a slow pointer bit, a short synchronous
path, a synchronizer input and a reset request both at 25 ns (only the first
fails), a row that matches nothing, a path in two rows, a block RAM without
its row, unread lines of the list and of the delay file, a missing delay file,
an unrouted net, a delay that disagrees with nextpnr's report and a loop. A
small design with a Gray FIFO, a pulse, a word crossing and reset
synchronizers on three clocks is synthesized and routed in the test, and the
check must pass on it.

Line coverage
-------------

``make coverage`` (outside CI) builds the top-level testbench with
Verilator's line coverage (``TB_COVERAGE=1 tb/run_top.sh``, into a folder of
its own) and runs S ``normal``, ``reset_mem``, ``linkdrop`` and ``writes`` and
F ``normal``, ``reset_mem``, ``linkdrop``, ``writes`` and ``c3``. It takes
about 17 minutes. ``tb/coverage.py`` merges the coverage files with
``verilator_coverage``, counts the hit lines of every file under ``rtl/`` and
fails when the total is below 90 %, or when it finds no coverage file or no
RTL line. Verilator counts the statements of procedural blocks, so
continuous assignments are not in the figure. The merged data is written to
``build/tb/coverage.info``.

Read-capture pack test
----------------------

``tests/cases/capture_pack/run.sh`` (``make capture-pack``, part of CI)
synthesizes the built ``hram_unit`` from the project's sources, with its ports
driven from a counter and its outputs folded into one pin, and three small
designs, one with the cells of the trained delay and two with those of the
DQS block (the RWDS mask leaving on ``DQSW`` and on ``DQSW270``). It places
and routes each on the HyperRAM 0 pins of the project's constraints and packs
it with ecppack. Each must route and pack with no nextpnr warning or error. A
fifth design puts ``IDDRX2F`` and ``ODDRX2F`` on one pin, as ``hram_io2``
does, and nextpnr must warn that the combination is unofficial and
unsupported, which shows that the script sees such a warning. The test shows
that the built unit's ``DELAYF`` and ``IDDRX1F`` cells pack into the I/O cells
of these pins without that warning, and nothing about timing or function. It
takes about 35 s on one core and writes into ``build/capture_pack``.

Planted faults
--------------

``tests/mutation/faults.tsv`` lists faults drawn by ``flow/mutate.py --draw``
from a fixed list of operators, each with the check that must catch it. Rows
are only ever added. ``make mutants`` (part of CI) runs every named check on
an unchanged copy of the tree and each fault in its own copy, and fails
unless every check passes on the unchanged copy and every fault is caught.
The runs go side by side in make's job slots, or ``JOBS`` at a time outside
``make -j``, and a check that fails on the unchanged copy stops the faults
not yet started. A fault whose line has moved is found by its text. Every
check runs with ``TB_FAIL_FAST=1``, the baseline included.

A draw takes a pool, which names the files and the check. Every candidate
line of the pool is equally likely. A pool that names commits draws only from
the lines that those commits last changed, as ``git blame`` gives them, so
that new code gets its own faults. Lines inside ```ifndef SYNTHESIS`` are
never drawn, because they are checks and not design.

=================  ==================================  ========================
Pool               Lines drawn from                    Check
=================  ==================================  ========================
engine             the engine copy's five units        ``make sim-engine``
clocks             ``clocks.sv``                       ``make synth-clocks``
pins               ``flow/pinplan.py``                 ``make test-flow``
memory-drain       ``hram_ctrl.sv`` and                ``tb/run_top.sh -v F -n
                   ``reset_ctl.sv``, commit 6e4ad77    c3``
memory-config      ``hram_ctrl.sv``, commit 0ab81e5    ``tb/mem/run_mem.sh``
lost-counter       ``scheduler.sv`` and                ``tb/run_top.sh -v F -n
                   ``regbank.sv``, commit 47d38b2      c3``
camera-multiplier  ``cam_multiplier.sv`` and           ``tb/run_top.sh -v F -n
                   ``cam_scaler.sv``, commit 883cd72   c3``
camera-abandon     ``cam_writer.sv``, commit 63a509c   ``tb/run_top.sh -v F -n
                                                       reset_cap``
engine-crossing    ``cdc_fifo.sv`` and                 ``tb/run_top.sh -v F -n
                   ``mem_port_cdc.sv``, commit         c3``
                   4bcd02f
crossing-check     ``flow/crossings.py``, commits      ``make test-flow``
                   ab4ab1d, 2f156d2 and 01ab802
word-fetch         ``engine_reader.sv``, commit        ``make sim-engine``
                   c4317c7
word-writer        ``engine_writer.sv``, commit        ``make sim-engine``
                   2201591
memory-pull        ``hram_ctrl.sv``, commit c80b440    ``tb/run_top.sh -v F -n
                                                       c3``
crossing-command   ``mem_port_cdc.sv``, commit         ``tb/run_top.sh -v F -n
                   6eb1774                             c3``
crossing-response  ``mem_port_cdc.sv``, commit         ``tb/run_top.sh -v F -n
                   00d1f3c                             reset_cap
                                                       +reset_land=read_latency``
camera-release     ``cam_capture.sv`` and              ``tb/run_top.sh -v F -n
                   ``cam_port.sv``, commit 7200340     edge_mem``
camera-restart     ``cam_capture.sv``, commit 7200340  ``tb/run_top.sh -v F -n
                                                       edge_cam``
read-capture       ``hram_io.sv`` and                  ``tb/mem/run_mem.sh``
                   ``hram_ctrl.sv``, commit 4ed2cb0
capture-hold       ``hram_ctrl.sv``, commit 00c7b6b    ``tb/mem/run_mem.sh``
capture-pacer      ``capture_pacer.sv``, commits       ``tb/mem/run_mem.sh``
                   95c05c9 and e13e3cf
=================  ==================================  ========================

A fault that is shown equivalent stays in the table, is listed with its
module and reason in ``tests/mutation/equivalent.tsv``, and another is drawn
from its pool. For such a fault the run proves again that the faulted module
equals the unchanged one. Yosys reads both, flattens them, turns asynchronous
resets into synchronous ones, and must prove every matched signal equal with
``equiv_simple`` and ``equiv_induct``. A fault that no longer proves
equivalent fails the run like one that is not caught.

A fault that its check does not catch stays in the table as a listed miss in
``tests/mutation/missed.tsv``, with the reason. It is run like every other
fault and must still survive, so that a run in which it is caught fails until
the list is corrected. Faults F17, F21 and F27 are the listed misses. F17
keeps the engine crossing's ready low in the cycle after a take, which
matters only when the copy offers a command in that cycle with two places
free, and the copy does not do so in F ``c3`` (see Port rules). ``make
top-port`` and S ``row_limit`` fail on it, but its row names F ``c3``, which
it survives. F21
widens a count whose top bit is never set, so it cannot be caught, but the
proof cannot take ``hram_ctrl``, whose port slices hold memories, so it is
listed as a miss and F25 was drawn in its place. F27 writes one bit past the
end of a vector, which changes no logic, but the proof cannot take
``engine_pointwise`` either, whose buffers are memories.

The top-level testbench also takes ``+plant=NAME[,NAME]``, which turns on
faults in the testbench itself, to show that the checks of the link, error and
interrupt scenarios fail on a bad input. They are run by hand, outside CI.

=================  ===========  ==============================================
Fault              Scenario     Caught by
=================  ===========  ==============================================
link_limit_long    linkdrop     flag within two frame times, flag after the
                                last frame start (``LINK_LIMIT`` written as
                                2.5 T)
hold_other         linkdrop     results of the other cameras during the
                                outage (one other camera held)
link_limit_short   shortframe   link up through a short frame (``LINK_LIMIT``
                                written as 0.6 T)
known_command      errors       ``CONTROL`` kept through an unknown command
                                (a register write sent instead)
write_when_idle    errors       refusal while ``STATUS.running`` is set (the
                                write waits until it clears)
no_rx_er           errors       ``RX_ERRORS`` after a frame with RX_ER (RX_ER
                                not driven)
mdio_late          errors       MDIO read data (PHY output delay 390 ns)
irq_mask           irq          ``host_irq_n`` low with the flag enabled
                                (``IRQ_EN`` set for the next flag)
window_no_reset    irq          ``WIN_STATUS`` aborted (``clk_cap`` not reset)
row_kept           row_limit    frames after the write-back bit-exact (the
                                widened descriptor written again instead)
=================  ===========  ==============================================

Dense mode
----------

The bit-exact model computes dense pairs, and both engine copies run them.
In the model you make a layer
dense with ``Layer.dense``, which ``pack_descriptor`` writes as flag [4] and
``unpack_descriptor`` reads back. A dense pair's ``pw_weights`` has the shape
(output channels, groups, 4), where element [o, g, j] weights input channel
4g + j, and its ``pw_indices`` is None. The model adds all four products of
every group and requantizes the sum as for a sparse pair, with the same wrap
at 32 bits. ``pack_weights`` writes the dense layout of the interface
document, and ``unpack_weights`` raises ``ValueError`` on an index byte other
than 0x44 or 0xEE, because the engine computes with the stored indices. A
first convolution keeps the flag in its descriptor and is sized, packed and
computed as without it.

``check_layer`` refuses a pair of more than 512 input channels, dense or
not, and a cached flag on a layer of more than 512 records, dense records
counted.
``random_network`` and ``plan_network`` take the layers to make dense as
``dense``, pair k being layer k. You can write a case with dense pairs with
``python3 model/gen_cases.py --case ci_s --dense 1,3``, which goes to
``tests/cases/ci_s_dense_1_3`` unless ``--out`` is given. Naming layer 0 sets
the flag in the first convolution's descriptor only.

``python3 model/gen_cases.py --case ci_s_wide --dense 2`` (and ``ci_f_wide``)
writes the case of a dense pair with 512 input channels into
``tests/cases/ci_s_wide_dense_2``. Pair 1 widens 16 channels to 512 at
stride 2, so pair 2 takes a map 8 pixels wide in S, the most that the row
limit allows at 512 channels, and 11 pixels wide in F. Pair 2 has 20 output
channels in two dense blocks of 128 groups. Its 512 records allow the cached
flag, which is set, but the blocks need 2 × 258 = 516 slots, more than one
half of the weight buffer, so the copy streams them once per band. The band
of 4 rows is the most that an S bank half holds at 512 channels, and the
second band has the last 2 rows. The sparse cases
``ci_s``, ``ci_f``, ``full_s`` and ``full_f`` were regenerated after the
change and are byte for byte the same as before.

``make test-model`` runs the model's tests in CI.
``tests/model/test_dense_records.py`` checks a dense pair against a loop over
the records of its packed image, with the indices as stored and a sum that
wraps, the record layout and index bytes, the round trip and the refusal of a
bad index byte in a second record, the flag on a first convolution, the
channel limit in both modes, and the dense image sizes and cached flags of the
reference network against the dense budget. ``tests/model/test_budget.py``
checks that a dense pair doubles the pointwise cycles and nothing else of the
compute, the dense image sizes, the cache rule, that a set's frame is the
sparse frame plus its pairs' added times, each of the two frame limits on a
set that misses only that one, the ``WAIT_LIMIT`` a set needs, the largest
sets of both variants, the device loads, the weight area, the refusal of bad
sets and the command line. The
model's mutation check (``tests/model/mutants.py``) runs both against the
planted faults below, and each is caught.

====================================  =========================================
Planted fault                         What it breaks
====================================  =========================================
``dense-full-rate``                   a dense group takes one cycle
``dense-deadline-ignored``            the deadline limit leaves out the queued
                                      results
``dense-results-ignored``             the period limit leaves out the queued
                                      results
``dense-cached-as-flagged``           a dense layer is cached whenever its
                                      flag says so
``dense-weights-channel-major``       the four weights of a group go to the
                                      wrong input channels
``dense-odd-record-indices-swapped``  record 2g + 1 stores indices 3 and 2
``dense-odd-index-bytes-unchecked``   ``unpack_weights`` checks only the index
                                      bytes of record 2g
``dense-flag-on-first-convolution``   a first convolution with the flag is
                                      sized and packed as dense
``dense-channel-limit-halved``        a dense pair is held to 256 input
                                      channels
====================================  =========================================

Dense runs
~~~~~~~~~~

The engine testbench runs a case of ``tests/cases`` with
``tb/engine/run.sh dense S`` (or ``F``). ``tb/engine/prepare.py --case``
takes the network from the case's host script and the frames from its camera
files, and its rerun must match the case's own expected tensors. At full size
``DENSE=1,2,4 tb/engine/run.sh rate F`` sets the flag on those layers of the
reference network. The top-level scenario ``switch`` stops the run once every
camera has sent a processed frame, waits until every engine is idle and the
last results are checked, writes the descriptors and weights of the case that
``+switch_case`` names, and runs on against that case's expected tensors. The
scenario ``overrun`` shortens the camera frames with ``+frame_us`` until a
copy takes longer for a frame than two camera frames, and expects
``FLAGS[6]`` and at least one ``DROPPED`` frame of every camera, with every
sent frame bit-exact. F runs it at 135 µs, where its copy takes about 280 µs
for a dense frame and 250 µs for the sparse one, so the sparse CI case drops
no frame and fails the scenario. S runs it at 120 µs.

=====================================  ======================  ================================
Case                                   Run                     Expected
=====================================  ======================  ================================
Flag on layers 0, 1 and 2 of the CI    ``make sim-engine``     Bit-exact. The first convolution
network (``ci_s_dense_0_1_2``,         (``dense S``,           ignores the flag, pair 1 is
``ci_f_dense_0_1_2``)                  ``dense F``)            cached, pair 2 is streamed with
                                                               stride 2, and pair 3 runs sparse
                                                               after a dense pair.
The same cases at the top level,       ``make sim-top``        Bit-exact before and after the
switched to ``ci_s_dense_0_1`` or      (``top-S-switch``,      switch. Only the frames that
``ci_f_dense_0_1`` (pair 2 sparse)     ``top-F-switch``)       completed while the run was
between frames                                                 clear are lost.
The dense CI cases with camera         ``make sim-top``        ``FLAGS[6]``, ``DROPPED`` of
frames of 120 µs (S) or 135 µs (F),    (``top-S-overrun``,     every camera at least 1, every
shorter than the copy's frame          ``top-F-overrun``)      sent frame bit-exact.
A dense pair of 512 input channels     ``make sim-engine``     Bit-exact, and the pair's weight
(``ci_s_wide_dense_2``,                (``wide S``,            reads 1.61 times its image (the
``ci_f_wide_dense_2``)                 ``wide F``)             depthwise section once, both
                                                               blocks once per band).
The largest allowed set of each        engine-rates-dense      Bit-exact, the frame within the
variant at full size                   (make target)           budget and its reserve.
The same sets at the top level at      sim-top-full-dense      Four processed frames per camera
full size, spread phases               (make target)           bit-exact, none dropped, every
                                                               copy's longest frame within the
                                                               set's frame limit, every result
                                                               within 100 ms.
Every pair dense at full size, the     ``run.sh rate`` with    Bit-exact. The frame exceeds the
odd and the even pairs in two runs     ``DENSE`` set to the    period, which the bench reports
                                       odd pairs, then to      as its only failure. The layer
                                       the even pairs          cycles are the measured costs in
                                                               ``model/budget.py``.
=====================================  ======================  ================================

The cases below are not yet run in either variant.

==================================  ==========================================
Case                                Expected
==================================  ==========================================
Pairs 1 and 13 dense at the top     Bit-exact. Pair 13 writes the final map
level at full size                  from a streamed dense layer.
Dense records with other indices    Bit-exact to the rule in the interface
                                    document.
More dense pairs than fit at full    ``DROPPED`` and ``FLAGS[6]`` as the
size, with ``WAIT_LIMIT`` set for   interface document gives, every sent
the set                             frame bit-exact and within 100 ms.
==================================  ==========================================
