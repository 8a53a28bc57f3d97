Design review
=============

The plan was reviewed before design work began, and a second set of cases came
from a later reading of the plan and the requirements. A third set reviews a
read-capture design that was proposed and is not built, a fourth set
reviews the trained read capture that replaced it, which is now built, a
fifth the region boxes redrawn in commit e79c65c, a sixth the dense mode
before it was built, and a seventh the start-up camera writes and the
registered engine abort, an eighth the placement fillers and the
registered read-capture training result, and a ninth the specification of a
HyperRAM device that goes down, before its RTL. Each row gives the
failing case, its severity, the fix and the test or run that covers it. The
last column says whether that test or run exists and what it showed; a row is
closed only when it has passed. The top-level scenarios named below ran on the
sources of commit 77e9d70 (top-level scenario runs).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Case
     - Failing case
     - Severity
     - Fix
     - Test or run, and status
   * - R1
     - Early layers need more HyperRAM bandwidth than a device has (S pair 2
       needs 240 MB/s against about 134 MB/s left by the camera), so a
       compute-only budget is 6 to 8 ms short.
     - high
     - Each layer is budgeted as the longest of depthwise, pointwise and
       memory time plus one band of fill. F stripes every map over two
       devices and keeps 56 multipliers per copy.
     - Budget in the specification (Budgets), whose fill term was corrected
       to 53.9 ms (S) and 59.0 ms (F), and 58.0 ms (F) once F's row fetcher
       and writer moved two words a cycle. Full-size top-level runs of both
       variants print each layer's cycles and memory-stall cycles against
       the budget: S 54.5 ms and F 60.6 ms per frame, both inside 66.7 ms,
       four processed frames per camera bit-exact, largest latency 57.1 ms
       (S) and 63.6 ms (F), with one word a cycle in F (full-size top-level
       runs). With two words a cycle the engine testbench gives F 58.8 ms,
       every layer within 4 % of the budget (F word paths); the top level
       has not been run at full size with it.
   * - R2
     - Read capture on a 2.5 ns grid reads inside the strobe skew or past the
       end of the eye, depending on where the first sample falls.
     - high
     - RWDS passes a fixed 1.25 ns delay before sampling, and the DQ sample
       taken with the first RWDS sample after each toggle is kept.
     - The sweep from 1.0 to 7.0 ns in 0.1 ns steps reads bit-exact at 45,
       50 and 55 % duty. The written budget of the build is negative on both
       sides (−0.05 and −0.60 ns with the fitted part's assumed tDSS and tDSH
       of 0.45 ns and the routed net through the RWDS delay, −0.40 and
       −0.95 ns at 0.80 ns). It is replaced by the trained capture, which is
       built and closes by calculation by 0.041 ns at the slowest assumed
       delay step (interface timing, HyperRAM read capture). The case stays
       open until that step is read from hardware.
   * - R3
     - Capture registers on ``clk_cap`` and output registers on ``clk_mem``
       share the DQ and RWDS cells, which have one clock.
     - medium
     - Every DQ and RWDS register runs on ``clk_cap``; the ``clk_mem`` and
       ``clk_cap`` transfers carry a phase indicator.
     - CI packs both variants with every DQ and RWDS register in its I/O
       cell. The phase-indicator assertion runs in every top-level and
       controller testbench run.
   * - R4
     - A reset of ``clk_mem`` alone flushes an engine's outstanding reads and
       the engine waits for ever, or a later done sends a stale result.
     - high
     - Outstanding transfers end with an abort, the engine aborts its frame,
       and start and done carry a tag that the scheduler checks.
     - Top-level scenario ``reset_mem`` in both variants, and the arbiter
       protocol model (specification, Protocol models).
   * - R5
     - A crossing accepts words in the cycles around a reset, so the first
       pixel after a camera reset is lost or stale entries are read.
     - medium
     - Both sides of a crossing close together when either domain's reset is
       requested, and the crossing reopens only when both sides are up.
     - Top-level scenarios ``reset_mem``, ``reset_cap``, ``reset_eng``,
       ``reset_eth``, ``reset_rxc``, ``reset_cam`` and ``reset_ctl`` in both
       variants, each with an access in the first cycle after the reset.
   * - R6
     - ``clk_ctl`` had no reset of its own, so it could not be tested alone.
     - medium
     - The SPI command 0xC5 0x3A resets ``clk_ctl`` alone.
     - Top-level scenario ``reset_ctl`` in both variants.
   * - R7
     - A selected frame that waits for a busy engine is overwritten by the
       next frame, and a slow engine lets latency grow without bound.
     - medium
     - Three slots per camera, the selected slot locked until conv1 has read
       it, and a 30 ms limit on the wait, after which the frame is dropped.
     - Top-level scenario ``r7`` in both variants, and the arbiter protocol
       model.
   * - R8
     - Weight writes over SPI take longer than a frame, so frames run on a mix
       of old and new weights.
     - medium
     - Descriptor and window writes are refused while running.
     - Top-level scenario ``writes`` in both variants.
   * - R9
     - The floorplan's multiplier counts were wrong (28 and 24 per DSP row
       half, not 26 and 26), so a shell box could take an engine's DSPs.
     - medium
     - Shell boxes may be several rectangles and must not enclose an
       engine's DSP sites; the pre-place script counts every region's sites.
     - ``make region-check`` in CI counts every region's sites in both
       variants and fails on a camera box one DSP column short. The boxes are
       not yet applied as placement constraints, because nextpnr's placers
       stalled or failed with them (first full-device runs).

Second reading
--------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Case
     - Failing case
     - Severity
     - Fix
     - Test or run, and status
   * - C1
     - A soft reset that waits for every peer to acknowledge never asserts
       when a peer's clock has stopped (camera 2 dropped, PHY silent, or a
       domain already in reset), and the crossings it closed stay closed.
     - high
     - No acknowledge is awaited. Both sides of every crossing of the domain
       close at once from the reset request, and a crossing whose peer has no
       clock reopens alone when that clock returns (specification, Resets).
     - Top-level scenario ``c1``: passes in S; in F it fails one check,
       because the ``clk_mem`` reset cut a HyperRAM transfer during its
       latency count, which the device model treats as a protocol error
       (top-level scenario runs). Open.
   * - C2
     - PLL B's 630 MHz VCO needs a 5 MHz phase detector, below the ECP5
       minimum of 10 MHz, and no tool in the flow reports it.
     - high
     - PLL B runs at 450 MHz from a 25 MHz phase detector, with a 25 MHz
       feedback output and ``clk_eng`` from a divide by 5.
     - ``flow/check_plls.py`` on the synthesized netlist checks every PLL's
       phase-detector and VCO frequency and each output against the clock
       table, and is seen to fail on the 630 MHz setting.
   * - C3
     - After a single-domain reset the registers and the configuration in use
       disagree (stripe reloaded as 0 in the camera but 1 in the engine), and
       wrong maps go out without an error.
     - high
     - Configuration registers are held through every soft reset, and a
       domain reloads its copy before its crossings reopen.
     - Top-level scenario ``c3`` in variant F.
   * - C4
     - The read-capture budget ignored the PLL's 45 to 55 % duty, which
       moves the latest sample to 4.0 ns after the strobe edge against an eye
       that closes at 4.05 ns.
     - high
     - CK is generated on ``clk_cap``'s falling edge only, so its half-period
       is one ``clk_cap`` period whatever the duty. The budget carries the
       sample-spacing error.
     - The budget of the build still closes on neither side with the CK fix
       alone (−0.05 and −0.60 ns with tDSS and tDSH of 0.45 ns, −0.40 and
       −0.95 ns at 0.80 ns). The trained capture that replaces it samples on
       one ``clk_cap`` edge, 5 ns apart whatever the duty, and is built. Its
       budget closes at 45, 50 and 55 % duty, by 0.041 ns at 20 ps a step.
       Open until the ``DELAYF`` step is read from hardware (interface
       timing, HyperRAM read capture).
   * - C5
     - The HyperRAM clock enable crossed from ``clk_mem`` into ``clk_mem90``
       as an asynchronous crossing, so a route of 2.7 ns instead of 2.3 ns
       starts CK a whole cycle late.
     - medium
     - ``clk_mem90`` is removed. CK comes from ``clk_cap``, whose crossing
       with ``clk_mem`` is synchronous and timed from the routed delays.
     - ``flow/timing_report.py`` checks the worst ``clk_mem`` and ``clk_cap``
       paths against 5 ns in every full-device run. The first runs gave
       6.94 ns (S) and 5.71 ns (F) from ``clk_cap`` to ``clk_mem``; runs 3
       and 4 gave 3.50 to 3.65 ns, within the bound, without the skew between
       the two PLL outputs, which nextpnr does not report (full-device timing
       runs).
   * - C6
     - Frames dropped at the wait limit or aborted in conv1 keep their slots
       locked, so after a 250 ms engine reset a camera has no slot left.
     - high
     - The scheduler owns the locks and releases them on conv1 read
       complete, on a drop, and on an abort once the engine has no read
       outstanding.
     - Top-level scenario ``c6`` in both variants, and the arbiter protocol
       model.

Tracked read capture, not built
-------------------------------

Every row in this section applies to a proposed design that is not built. The
read capture through a ``DELAYF`` code tracked continuously to RWDS was worked
through case by case, and it was then dropped because its budget closes on
neither side with the HyperBus Specification's tDSS and tDSH of ±0.80 ns
(the run record "Read-capture budget of the trained delay" of 2026-12-23, Earlier capture designs).
Its description has since been taken out of the interface timing document. The signals,
addresses and ``STATUS`` bits that the rows name belong to the proposal and
are not in the build's register map or memory map. The cases that the
proposal listed held by calculation, apart from those in the rows below. Those that hold are the parked range of 2.54 ns, the two crossings
of a 3.81 ns range, the first and last word at tCKD 1.0 and 7.0 ns, a burst of
one word, no move inside a window, drift to the end of the range, a stuck RWDS
at start-up, the planted DQ skew and the write masks. The 17 µs pause holds as
well. An F camera row of 448 pixels fits the 512-pixel frame buffer even when
both devices of the pair train back to back, because the next row starts at
least 125 µs later, and datagrams leave only from full payload buffers. No row
below has its test, and none will have one unless the design is taken up
again.

The capture through a ``DELAYF`` setting trained at fixed times, which
replaces it (interface timing, HyperRAM read capture), takes up the fixes of
rows H1 (a failed training in service keeps the previous setting), H2 (the
cells are only loaded to 0 and moved up to at most code 124), H5 (commands
wait after a release until the training passes), H6 (every training writes
the pattern again) and H9 (a tie rule, a minimum run and a status register).
Row H7 is met in part, because a wrong RWDS level on a byte counts as a
capture fault, and row H8's model changes are still needed. That design is
reviewed in the next section.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Case
     - Failing case
     - Severity
     - Fix
     - Test or run, and status
   * - H1
     - A parked device trains every 5.2 ms, about 190 times a second. One
       wrong word in one verify read of any of them is a capture fault, and
       ``io_up`` then stays low until a reset of ``clk_mem`` or ``clk_cap``.
       Every command to the device ends with ``resp_abort``. When a result
       of that camera is queued or being read, the output reader reads the
       aborted burst again for ever, because its port stays open, so the
       datagrams of every camera stop. The reset that cures it aborts all
       four engines.
     - high
     - Retry a failed training up to eight times before it counts as a
       capture fault, and keep the last good code and ``edge_parity`` in use
       meanwhile when the training was in service. For a device with a
       capture fault, end the reader's commands so that it reports the
       result lost, pulses ``res_free`` and takes the next queue entry.
     - Controller bench with one wrong word planted in a verify read of an
       in-service training, which must retrain and stay locked. Top-level
       scenario with device 1's RWDS stuck from mid-frame, in which the other
       cameras' datagrams keep coming, camera 1's result is reported lost and
       ``CAPTURE[1]`` shows the device down. Built for the trained capture as the
       specification gives it (Device down, rows M1 to M5): an in-service
       training is tried up to eight times, each time with the previous
       setting checked, before the device is down; the second failed port
       read since a reset or a rejoin also puts it down; a down device is
       tried once on each pacer request on the stored pattern and rejoins
       when a try passes; its camera skips frames (``SKIPPED``) and the
       output reader gives up the camera's result (``ABORTED``) instead of
       reading it again. The controller bench (``make top-mem``, 212 checks)
       covers the eight tries (454.5 µs), an uncounted try while down, the
       rejoin and a device whose pattern is gone, and S ``normal``,
       ``reset_mem``, ``errors`` and ``marker`` and F ``normal`` and ``c3``
       pass on the change. The top-level scenario ``memdown`` passes in F
       with the rejoin through a ``clk_cap`` reset (1,078 checks, in CI),
       and fails in S: camera 3's selected frame is dropped at the wait
       limit while device 1 takes its eight tries (one check, and three with
       the in-service rejoin, where the passing try also takes 65.0 µs
       against 62 µs). The F form with the in-service rejoin and the bench
       with a wrong word in one verify read were not run. Open.
   * - H2
     - The DELAYF model of Lattice's ECP5 simulation library differs from
       the design in two ways. It applies ``DIRECTION`` at the move after the
       one that presents it, so moves up, up and down leave the cell two
       steps above ``delay_code``. A move up to 127 raises ``CFLAG``, and the
       cell then ignores ``MOVE`` until ``LOADN``. Training parks the code at
       127 with up moves, so when drift brings a sampling edge into range the
       block counts down while the cell stays at 127. It retrains only after
       its count reaches 0 and eight more reads, which with idle traffic is
       135 tracking reads, 89 ms and 0.18 ns of drift at the assumed
       0.002 ns/ms, none of it in the budget.
     - medium
     - Keep the code between 2 and 125, park it at 125 and never move into
       an end, and allow two steps between ``delay_code`` and the cell. Model
       ``DELAYF`` in the ECP5 simulation models with the library's lagged
       direction and ``CFLAG`` lock, selectable against an immediate
       direction, and find out on hardware which one the silicon has.
     - Read-capture bench with each ``DELAYF`` behaviour and a drift ramp
       across both ends of the range, every read exact and the ``delay_code``
       and ``CFLAG`` assertion silent. Not written, because the design is not
       built.
   * - H3
     - The budget counted the jitter of one ``clk_cap`` half period. The data
       sample is taken one to four ``clk_cap`` periods (6.6 to 17.3 ns and
       the board's flight time) after the edge that launched the CK edge
       behind its byte, and the loop removes only the mean of that interval,
       so both edges count, 2 × 0.10 = 0.20 ns. The loop also centres the
       mean of the rising and falling RWDS edges, so the RWDS half-period
       error of ±0.10 ns costs 0.05 ns on each side, not 0.10 ns on the hold
       side. The margins become 0.328 ns on each side, and with the
       HyperBus Specification's common tDSS and tDSH of ±0.80 ns at 100 MHz
       (Read AC Parameters) both are −0.022 ns.
     - medium
     - The budget in the interface timing document is corrected. Read the
       fitted part's tDSS and tDSH from its data sheet and the PLL's jitter
       over four periods from the ECP5 data sheet. If tDSS is ±0.80 ns, the
       parked row's 0.23 ns, which covers a loop dither of about 0.06 ns,
       must be cut to the dither that the bench measures (+0.148 ns).
     - The written budget with data-sheet figures, and a read-capture bench run
       with the launch of CK jittered by ±0.2 ns, every read exact. Not run,
       because the design is not built.
   * - H4
     - ``vote_balance`` spans −64 to 63 and no saturation is given. A
       64-word read gives 128 votes. With 100 early and 28 late from a
       balance of 0 the sum is +72, which a wrapping 7-bit counter holds as
       −56, so the delay is shortened while the edge is early. With 128 early
       votes it wraps to 0 and nothing moves.
     - medium
     - Saturate ``vote_balance`` at both ends, or decide on each read's own
       sum and move when it exceeds an eighth of its votes.
     - Read-capture bench with the RWDS edge planted 0.3 ns early and 64-word
       reads, in which the code lengthens after every read until it locks. Not
       written, because the design is not built.
   * - H5
     - After a reset of ``clk_cap`` alone the controller keeps ``io_seen``.
       When its link reset ends, ``io_open`` is low and ``train_request`` has
       not yet crossed, so a command taken in those two or three cycles ends
       with ``resp_abort`` and a camera frame is abandoned. The interface
       timing document's case says that the first access after the reset
       waits for lock.
     - medium
     - Abort commands only while ``cap_reset_request`` is high. From its fall
       until ``io_up`` rises, hold commands as while ``train_request`` is
       high.
     - Top-level scenario ``reset_cap`` with an access in the first cycle after
       the reset, which waits for the training and completes without an abort.
       Not run, because the design is not built.
   * - H6
     - Nothing refuses a port write to the training block. With the
       scheduler stopped, the host window writes 0x7FFF80, which ends the
       map's free area. The controller writes the pattern again only after
       its own reset, so the next in-service training fails its verify and
       the device goes down as in H1.
     - medium
     - Write the 16 pattern words at the start of every training, which
       costs about 0.35 µs of the 17 µs pause, or refuse port writes into the
       block with the window error flag.
     - Top-level scenario that writes the block through the window and then
       forces a training, after which the device stays locked. Not written,
       because the design is not built.
   * - H7
     - In service a stuck RWDS, or a device that stops answering, is never
       flagged. Every read misses its words and ends with ``resp_abort`` at
       ``READ_TIMEOUT``, no vote is cast, so nothing moves and no training
       starts, and ``STATUS[27:24]`` still shows the device locked. The
       output reader retries as in H1.
     - medium
     - Count reads that miss words, and tracking reads whose words differ
       from the pattern. After eight in a row, train, and treat a failed
       training as in H1.
     - Read-capture bench with RWDS stuck after lock, in which the lock bit
       falls within eight reads and one training. Not written, because the
       design is not built.
   * - H8
     - The simulation models cannot run the design. The ECP5 models have no
       ``DELAYF``, so the block does not elaborate. ``IDDRX1F`` is ideal, so
       a delayed edge on a clock edge is decided by event order and the
       phase detector is never tested. The HyperRAM model drives each read
       edge from one process per edge parity and loses bytes once tCKD plus
       tDSS passes 10 ns. The read-capture sweep with the present hram_io
       fails every point from 9.6 ns, and with one process per edge modulo
       four (a scratch change, not committed) it reads exact to 19.5 ns. The
       planted skew of 2.5 ns at tCKD 7.0 ns comes to 9.95 ns, and pad and
       board delays pass 10 ns. The model has no per-bit skew, drift, stuck
       RWDS or RWDS half-period error, and the sweep jumps tCKD from 7.0 to
       1.0 ns between duty passes, a phase step of 1 ns that a tracked loop
       meets only after a fault.
     - medium
     - Add ``DELAYF`` as in H2, with a step per instance of 20 to 30 ps and
       a 5 % spread, delaying every transition even when two are closer than
       the delay. Give ``IDDRX1F`` a random result inside its setup and hold
       window. Give the HyperRAM model enough read processes for 20 ns,
       pad and board delays, per-bit skew, a tCKD ramp and step, a stuck
       RWDS and a half-period error. Let the sweep ramp tCKD.
     - Each model change seen to fail once on a planted fault, then the read-
       capture sweep and the top-level scenarios on the new block. Not run,
       because the design is not built.
   * - H9
     - Four training details are open. The coarse sweep never visits codes
       121 to 127, so a crossing at 125 is found only after parking, when the
       loop pulls the edge back from 0.04 ns late, which holds. A tie between
       two crossings equally far from code 64 has no rule. "32 RWDS
       transitions" should read at least 32 within the first 2N bytes,
       because the release of RWDS may add one. The balance is not cleared
       after a training, and the host cannot see a parked device or count
       trainings.
     - low
     - State the tie rule and the count, clear the balance at lock, and add
       a parked bit and a training counter per device to the register map.
     - Read-capture bench cases with a crossing at code 125 and with two
       crossings equally far from 64. Not written, because the design is not
       built.

Trained read capture
--------------------

The capture through one ``DELAYF`` code and one ``clk_cap`` edge per device,
found by training on a controller-written pattern, was worked through on the
sources of commit 4944b4e (interface timing, HyperRAM read capture, and the
interface document's HyperRAM read-capture training). The design has no RTL,
so every case was worked by hand against the build's controller, I/O block,
register bank and camera port, and the budget was recomputed with the
functions of ``flow/capture_budget.py``.

These cases hold. Duty of 45, 50 and 55 % with tCKD from 1.0 to 7.0 ns gives
a shortest chosen run of 60 codes and the stated margins, before row T1. A
window cut by the end of the range is centred on the part that the sweep
saw, which is where the worst distance of 0.640 ns at 20 ps comes from. A
best run at code 0 or 124 has its midpoint inside the run and at most 124, so
the cells never reach 127 or raise ``CFLAG``. Ties go to the rising edge and
then the lower run, as ``choose_setting`` does. A run shorter than 40 codes
from a planted DQ skew fails three start-up tries and the device goes down,
after which the output reader stalls as in row H1. A ``DIRECTION`` of the
wrong sense fails on ``CFLAG`` only because the cell is assumed to raise it
when it is moved down at code 0, which is stated. RWDS stuck high gives a
marker error on byte 1, and RWDS stuck low gives reads that end at
``READ_TIMEOUT`` without a capture fault until the next training fails, at
most 33.4 ms later with a pacing camera. A reset of ``clk_mem`` or ``clk_cap``
in any step ends the transfer on the bus, because a training has no transfer
longer than 0.84 µs, and a command offered at the release waits for the
start-up training. A ``frame_done`` during a training is dropped and the next
comes 33.4 ms later. An engine burst in flight ends before the pattern write.
A window write into the training block is overwritten by the next training,
and a window transfer has no timeout that a 70 µs wait can trip. Drift and a
tCKD ramp of 0.05 ns between trainings are inside the budget. Four devices
with different tCKD train independently.

The other questions were worked as follows. The 70 µs hold costs 0.21 % of a
device's time at one training per 33.4 ms, so 140 MB/s becomes 139.7 MB/s
against the heaviest load of 86.3 MB/s that ``model/budget.py`` gives (F, odd
device). Two or three trainings add at most 0.21 ms to a frame, so S goes from
53.9 to 54.1 ms and F from 58.0 to 58.2 ms of the 66.7 ms period, and F's worst
latency from 91.7 to 92.0 ms against the 100 ms deadline. The training block
does not collide with any buffer of the memory map, because the largest
per-device buffers are 573,440 B for an F map (224 × 128 × 40 over two
devices) in its 1 MB area, 58,240 B for the F tap and 50,960 B for the S tap
in their 64 KB areas, and 229,376 B for an F frame in its 256 KB slot. The
host places the maps through the descriptors and ``TAP_BASE`` and
``FINAL_BASE``, and nothing refuses one over the block. The sweep is 32
points per edge and 64 reads of 64 words, as written, but its time is longer
than stated (row T3). The ``DELAYF`` use is accepted by nextpnr-ecp5 0.11.1:
``tests/cases/capture_pack/run.sh`` passed 4 of 4 in 20 s on this commit, and
each of the nine input cells of the ``track`` case was placed with
``DEL_VALUE`` 0 and its own routed ``LOADN``, ``MOVE`` and ``DIRECTION``. The
project's simulation models have no ``DELAYF`` (row H8), so no testbench can
yet elaborate the design. The build's read-capture sweep (``tb/mem/run_mem.sh``)
passed 189 checks with 0 failed, 183 sweep points at 45, 50 and 55 % duty, but
it runs the build's fixed delay and says nothing about the trained design.

Not worked: silicon behaviour of ``DELAYF`` (step, tolerance, ``CFLAG`` at
code 0), the part's own tDSS, tDSH and RWDS behaviour during the latency,
and the window end beyond 3.72 ns of added delay, which was checked only
against the 19.5 ns that row H8 reports for a changed model.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Case
     - Failing case
     - Severity
     - Fix
     - Test or run, and status
   * - T1
     - The budget counts the fast change of the round trip (±0.15 ns) only
       in service. Training meets it too. At 20 ps a step and 45 % duty, with
       the window cut by the end of the range, the sweep of one edge reads
       the run's visible end while the round trip is 0.15 ns long, so the
       midpoint lands 0.15 ns off. In service the round trip is 0.15 ns
       short, and the sample moves 0.30 ns against the 0.15 ns budgeted. The
       worst distance falls from 0.640 to 0.490 ns and the margin from 0.176
       to 0.041 ns (0.077 at 50 %, 0.185 at 25 ps, 0.329 at 30 ps). With
       tDSS and tDSH of 0.80 ns it is −0.132 ns.
     - medium
     - Carry the fast change at training as well as in service, in the
       budget table and in ``flow/capture_budget.py``, which must then fail
       below 0.041 ns. With 0.041 ns left at 20 ps, the design closes only
       if the ``DELAYF`` step is known to be above 20 ps, so that figure must
       be read from hardware or a data sheet before the design is taken up.
     - Fixed in the documents and the script. ``flow/capture_budget.py``
       now sweeps with the round trip off by ±0.15 ns and gives 0.041 ns at
       20 ps and 45 or 55 % duty, 0.077 ns at 50 %, 0.185 and 0.329 ns at 25
       and 30 ps, and −0.132 ns (fails) with tDSS and tDSH of 0.80 ns. Its
       unit test checks 0.041 ns and a failure at a 0.25 ns shift. The step
       must still be read from hardware (interface timing, Budget).
   * - T2
     - In F, devices 2p and 2p + 1 each run their own 100 ms timer, so
       "train together" holds only while ``frame_done`` arrives. At start-up
       device 0 fails its first try at the fourth verify read and starts its
       second about 65 µs after device 1's only try. Camera 0 is disabled or
       its link is down, so both devices train on their timers, 65 µs apart.
       Camera 0 then rejoins, and a timer training falls on an output row
       before its first ``frame_done``. Burst 1 of the row waits for device 1
       until 70 µs and burst 2 for device 0 until about 135 µs. The next row
       starts 125 µs after the first, finds 12 bursts still waiting, and
       fills the 16-burst frame buffer about 5 µs later, so the frame is
       abandoned. The interface timing document's case says the frame
       completes.
     - medium
     - When ``CONTROL.stripe`` is set, give the pair one 100 ms timer,
       restarted whenever either device starts a training, and start both
       devices on it and on the pacing ``frame_done``. The interface timing
       document must then count 70 µs of hold per pacing event for the pair.
     - Fixed in the documents (interface timing, When training runs) and
       built in the pacer. Test: top-level scenario in F with one device's
       first start-up try failed, camera 0 rejoining and a timer training
       planted on a row, in which the frame completes. Written as the
       top-level scenario ``pair_train`` (F, ``make sim-top-all``): camera
       0's link drops, a ``clk_cap`` reset follows with a pattern byte of
       device 0 spoiled at the fourth verify read of its first try, so that
       device 0 passes 59.3 µs after device 1 with one capture fault. Camera
       0 rejoins, its rows are spaced 125 µs apart from row 40 of its next
       frame, and the pair's timer is made to run out at the start of a row.
       Both devices started their training 981 ns later, in the same cycle,
       the frame buffer did not overflow and ``CAPTURED[0]`` rose by one
       (849 checks passed). With a pacer that gives each device of a pair
       its own timer the scenario failed, device 1 starting its training
       245.7 µs after device 0. The pacer bench (``make top-mem``) counts the full 100,000 ticks of
       the timer, alone and for a striped pair, and fails on planted fault
       F34, a pair restarted only when both devices start. Closed.
   * - T3
     - A sweep point takes longer than the 0.90 µs stated. The cells may
       move only after the window closes, at the end of slot 81 of the
       64-word read (815 ns after CS# falls), and four moves plus the 20 ns
       wait take 90 ns, so a point takes at least 905 ns. When the moves
       wait for the I/O block's window, which closes four ``clk_cap`` cycles
       later, it is 925 ns, the sweep 59.2 µs and the worst training
       70.2 µs, past the 70 µs that the interface document gives as a limit.
     - low
     - Move the cells in slots 0 to 7 of the next read, while its window is
       still closed and 20 ns before slot 9, which makes a point 0.84 µs and
       the sweep 53.8 µs. Otherwise state 0.93 µs a point and 71 µs a
       training, and redo the row drain (71 + 47.6 = 118.6 µs against
       125 µs).
     - Fixed in the documents by the first choice. The moves go in slots 0
       to 7 of the next pattern read, a point takes 0.84 µs, the sweep
       53.8 µs and a training at most 64.8 µs (interface timing, Training).
       Closed: the read-capture sweep times every training against the
       70 µs limit, and the longest of its 184 passing trainings took
       59.7 µs (trained capture run).
   * - T4
     - Every marker error is a capture fault, and the sweep's reads are not
       excluded. At 20 ps the two edges' sweeps cover 4.96 ns of the 5 ns
       byte, so in nearly every training some reads sample RWDS at its
       transition and see a wrong level. If they count, ``FLAGS[10]`` is set
       and ``CAPTURE_FAULTS[d]`` rises at every training, so neither shows a
       fault.
     - low
     - State in both documents that only port reads count marker errors, and
       that a training's pattern reads count only as its own pass or fail.
     - Fixed in the documents (interface timing, Failures and resets, and
       the interface document's training section). Closed: the read-capture
       sweep trained 184 times at 45, 50 and 55 % duty with no capture fault
       reported, and every top-level run without a disturbance reads
       ``CAPTURE_FAULTS`` as 0 and ``FLAGS[10]`` clear.
   * - T5
     - A marker error in an engine read ends with ``resp_abort``, and the
       engine copy then aborts its frame (``engine_port`` raises ``aborted``
       on any ``resp_abort``). The case table lists only the fault count and
       the next training, and ``ABORTED[k]`` is described as counting frames
       aborted by a reset, so a testbench has no stated outcome for the
       frame.
     - low
     - Say in the failure table and in the interface document that a marker
       error in an engine read aborts that copy's frame, counted in
       ``ABORTED[k]`` and ``FLAGS[7]``, and that the output reader reads the
       burst again. Widen the description of ``ABORTED[k]`` to match.
     - Fixed in the documents (failure table, case table, ``ABORTED[k]``).
       Closed: the top-level scenario ``marker`` (S, in CI) holds RWDS high
       on byte 1 of an engine read in mid-frame. The copy aborted its frame,
       ``ABORTED[0]`` read 1, ``CAPTURE_FAULTS[0]`` 1, ``FLAGS`` [7] and
       [10] were set and the later frames were bit-exact (1151 checks
       passed).
   * - T6
     - The planted 0.5 ns step has no defined outcome. RWDS is valid for the
       whole byte, and DQ only from tDSS after its edge to tDSH before the
       next, so at the worst trained position (0.640 ns from the DQ window at
       20 ps) a step between about 0.18 and 0.63 ns corrupts DQ bytes with
       every RWDS level right. A 0.5 ns step there gives wrong data and no
       marker error, and at a centred position it gives nothing.
     - low
     - State that the marker check catches only shifts about tDSS beyond
       the DQ margin, and give the planted step's outcome at the worst and at
       a centred position.
     - Fixed in the documents (interface timing, Cases to work through).
       The read-capture sweep steps the round trip after a training by
       +0.5 ns (exact reads). It then moves the round trip until the kept
       sample lies 490 ps before the next change at the cells, where four
       reads are exact, and steps it by 0.5 ns toward that change: 219 of
       512 bytes were wrong, no read was cut short and no capture fault was
       counted (``make top-mem``). The model's ``IDDRX1F`` takes its sample
       without setup or hold, so the 0.49 ns is measured to the change
       itself and not to the budget's window edge, which lies the cell's
       hold (0.197 ns) earlier. Closed.
   * - T7
     - The register bank cannot take the new registers as it stands. It uses
       61 of the 64 slots of its 6-bit slot index, and the counter block's
       formula puts ``CAPTURE_FAULTS[0]`` at 0x0B0 on counter 28 and slot 67,
       which wraps to slot 3 (``LAYERS``). ``FLAGS`` and ``IRQ_EN`` are 10 bits
       wide (``FLAG_COUNT``), so bit 10 does not exist.
     - low
     - Widen the slot index to 7 bits, give the four counters slots 61 to
       64 with their own decode, and raise ``FLAG_COUNT`` to 11.
     - Fixed in the documents and built as given. Every top-level run
       reads ``CAPTURE[d]`` and ``CAPTURE_FAULTS[d]``, clears
       ``CAPTURE_FAULTS[0]`` and finds ``LAYERS`` unchanged. The register
       bank bench (``make regbank``, in CI) checks the reset value of every
       held register, writes each with ones and with a pattern of its own,
       reads the whole map back after each round, counts a distinct number
       of events into each of the 26 counters, ``CAPTURE_FAULTS[0]`` to
       ``[3]`` at 0x0B0 to 0x0BC included, clears each by a write, and
       checks ``CAPTURE[d]``, ``FLAGS`` bit 10 and its interrupt (20
       checks). A bank whose flags stop at bit 9 fails it, and the runner
       requires that failure in every run. Closed.
   * - T8
     - A ``clk_cap`` reset that asserts as the choose step hands over to
       the set drops the training but leaves the set's moves counting, up
       to 2.5 µs of them. The I/O block ignores them while it is in reset,
       and the rest reach the cells after the release, past the load of the
       first sweep read. The rising-edge sweep of the start-up training
       then runs offset, its verify fails and the training needs a second
       try.
     - low
     - Stop the moves when the training is dropped.
     - Found by the controller testbench case that resets ``clk_mem`` and
       ``clk_cap`` in every step of a start-up and of an in-service training
       with the camera writing (``make top-mem``): with the reset in the
       choose step the start-up training passed only after 225.9 µs, on its
       second try. The drop now clears the moves, and all 22 cases pass,
       each start-up training in 115.8 to 117.4 µs on its first try, with
       69 to 71 camera bursts and a read offered at the release taken after
       the training and exact. Fixed.

Redrawn region boxes
--------------------

The boxes of commit e79c65c were worked through on the S, F and shell netlists
of that commit, with site counts taken from nextpnr-ecp5's own bel list, the
shell placement that ``make shell-place`` wrote, and one route of the locked
shell alone (router1, seed 1). The binding was run, without placement, on the
S and F netlists of the next main commit, 4944b4e, with the same boxes.

These cases hold. Every figure of the Boxes and Sizes sections of the floorplan
document was recomputed and matches. The hard-block rows hold no logic, every
box holds exactly its unit's multipliers and block RAMs, and no box passes
80 % (camera 3 has the highest LUT fill at 79.1 %, the network the highest
flip-flop fill at 69.9 %). Outside the boxes the S copies have 45, 28, 38 and
24 multipliers and 49, 52, 42 and 44 block RAMs against 24 and 42, and the F
copies 73 and 62 and 101 and 86 against 56 and 75. Box sites are removed from
every copy's list before binding, and a copy that borrows takes only from the
other copies' lists, so no engine block can be bound in a box. With these
boxes no copy borrows, and the bind runs put every engine block outside the
boxes. Every multiplier is combinational (all ``REG_`` settings are ``NONE``),
so the camera and control multipliers that share a DSP slice with an engine
multiplier cannot conflict on clock, enable or reset. The write-port LUTs of
the distributed RAMs are counted as logic cells, so the fill figures include
them. The shell packer and the lock put every shell cell inside its box, and
the routed shell alone met every clock with no hold violation (``clk_mem`` at
104.13 MHz, worst path inside the control box). F's copies fill 80.6 and
81.0 % of the LUT sites of their halves outside the boxes.

S's copies fill their quadrants outside the boxes as follows. No split row
gives copy 0 more room, because row 58 must belong to the lower copies, so it
relies on the free sites inside the boxes of its quadrant.

========  ======  =========================  =======
Copy      LUTs    LUT sites outside boxes    Fill
========  ======  =========================  =======
engine0   10,199  10,384                     98.2 %
engine1   10,201  11,616                     87.8 %
engine2   10,201  11,016                     92.6 %
engine3   10,197  10,824                     94.2 %
========  ======  =========================  =======

Not worked: a full-device place and route of either variant with these boxes,
so the post-route engine counts, F's keep-out under routing and the far
multiplier paths with the engines around them were not seen.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Case
     - Failing case
     - Severity
     - Fix
     - Test or run, and status
   * - B1
     - ``flow/pnr.sh`` counts the unit lines of the box report with the
       pattern " cells inside ", which also matches the new line "engine
       cells inside the boxes: 0 (kept out)". That line counts as an eighth
       unit, and its second and fourth fields ("cells" and "the") differ, so
       every run fails with "shell cells outside their boxes or engine cells
       inside them" even when every cell is where it belongs.
     - medium
     - Anchor the pattern to the unit lines, for example
       ``/^[a-z0-9]+ [0-9]+ of [0-9]+ cells inside /``, and test the
       judgement on a clean and a failing report.
     - The judgement was run alone on the report of the routed shell (every
       unit 100.00 %, no engine cell in a box) and exited 1. Fixed in the
       documents' next commit by anchoring the pattern to the unit lines;
       the check was run again on a clean and a bad report (see the commit).
   * - B2
     - ``cam_multiplier`` registers the operands and product beside the
       multiplier so that each route has a cycle of its own, and the
       floorplan document says so. Cameras 1 and 3 have their multipliers in
       row 34, where every neighbouring logic tile lies in camera 0's or
       camera 2's box, so their registers stay in rows 47 to 59, 14 to 37
       tiles (operands) and 13 to 33 tiles (products) away. The route there,
       the multiply and the route back are one ``clk_mem`` path. In the
       routed shell the product nets of cameras 1 and 3 show 7.2 to 8.0 ns
       against 5.9 to 6.5 ns in cameras 0 and 2.
     - medium
     - Use the multiplier's own input and output registers on ``clk_mem``,
       or give cameras 1 and 3 a logic rectangle beside their multipliers.
       Correct the document either way.
     - ``cam_multiplier`` now uses the ``MULT18X18D``'s A, B and output
       registers on ``clk_mem`` (``CLK0``, ``CE0`` high, ``RST0`` low) and
       keeps one logic register on the product, so p still follows a and b
       by three cycles. Every camera multiplier of the S netlist carries
       the three settings, and the pack finished without a warning.
       ``make lint``, ``make sim-top`` (every CI scenario passed),
       ``make region-check`` and the planted fault F08 of ``cam_scaler``
       were run, and ``make sim-netlist`` passed on the S netlist with the
       registered multiplier model (719 checks). The locked shell alone
       routed at 102.30 MHz on ``clk_mem`` with no hold violation, and the
       longest path to or from a camera 1 or 3 multiplier is 3.37 ns
       (2.79 ns of route), against 2.47 ns for cameras 0 and 2. nextpnr
       gives every multiplier site its own clock, enable and reset wires,
       so a clocked camera multiplier cannot conflict with an engine
       multiplier beside it. A full-device route has not been run. Fixed
       for the shell alone.
   * - B3
     - The short-box case of ``make region-check`` greps "regions: FAIL:
       camera0 needs". Drawing camera 0 one DSP column short leaves it 2,904
       LUT sites, so the fill failures match the same pattern. With the
       shell's DSP comparison removed from a copy of ``flow/regions.py``, the
       S check printed only the two fill failures and the grep still matched.
     - low
     - Grep for "camera0 needs 5 DSP sites and has 4", or shrink only the
       multiplier rectangle.
     - The planted copy was run on the S netlist and was not caught. The
       grep now asks for the multiplier failure itself; not yet run against
       the planted copy again.
   * - B4
     - The last two rows of the floorplan document's trial table are labelled
       with the current table, and the README gives the shell alone at
       101.51 MHz in its boxes, but those routes used the boxes before commit
       e79c65c.
     - low
     - Label the rows with their boxes' commit and record a route of the new
       boxes.
     - One route of the locked shell alone in the new boxes met every clock
       in 1,333 s on a shared machine. It is not in a run record. Open.
   * - B5
     - ``flow/floorplan.py`` says that a region's first rectangle is its
       largest logic rectangle. The hub's first rectangle has 256 logic
       tiles against 352 in its second. The only user adds every bel of the
       box after the first rectangle, so placement is unaffected.
     - low
     - Put the hub's larger rectangle first, or drop the sentence.
     - Read only. Comment corrected.

Dense mode
----------

The dense mode of the specification (Dense mode) and the interface document
(Dense pointwise section, Dense layers at run time) was reviewed before any
of it was built. The cases worked were a dense pair 1 and pair 13, the
stride-2 pairs 6 and 12, the streamed pairs 5 and 7, a dense pair after a
sparse one, the flag on the first convolution, the largest allowed sets, the
weight area, the device loads and a set that does not fit in each variant.
``model/budget.py --dense-tables`` and ``--dense-sets`` give the figures of
the specification, and S pairs 7 and 13 agree by hand.

Several cases were checked against a scratch copy of the engine that was
changed only in the ways that Dense mode describes, and that copy is not
committed. Its pointwise sequencer counts records, selects group r div 2 and
ends a pixel after 2 N_g records, and its set-up uses 40 + 50 N_g bytes and
2 N_g + 2 slots per block. Its lanes and mux network are unchanged. Pairs 1
to 4 of the small engine case ran dense in both variants, with each sparse
record rewritten as the two dense records that give the same sums. Every
output byte matched the model. The only failures were port rule checks,
because the testbench still takes each layer's weight range from its sparse
size. At full size every pair was set dense over the sparse images (so the
data is wrong but the timing is right) to measure each dense layer's cycles.

The following claims hold:

* The mux network and the lane's accumulator control do not change. The
  first record of a pixel loads the bias, and the last one finishes the
  pixel.
* The record and half addressing restart at every layer start, and layers
  never overlap.
* The descriptor store and register bank pass every descriptor word through
  unchanged.
* Streamed dense blocks load without a stall. Pairs 5, 7 to 13 and 6 ran
  within 1.6 % of their dense budget in both variants.
* Every allowed S set fits. The worst, on the measured layers, is 63.25 ms
  against 63.55 ms.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Case
     - Failing case
     - Severity
     - Fix
     - Test or run, and status
   * - D1
     - In F, a dense pair 1 or 2 costs far more than the budget's 0.01 ms
       each. The prototype measured F pair 1 at 6.158 ms against a budget of
       5.32 ms, adding 0.90 ms to the sparse 5.255 ms, and pair 2 at
       5.622 ms, adding 0.31 ms. The pointwise array alone (5.10 ms) and
       memory (5.23 ms) are nearly equal, and with a band of four rows they
       take turns instead of overlapping. The devices serve 85.7 % of the
       cycles against 99.5 % when sparse, and the depthwise unit waits for
       a bank half in 49 % of them. Every one of F's ten allowed sets
       contains pairs 1 and 2. Added to the measured sparse frame of
       58.80 ms, they give 63.80 to 64.14 ms, and with the 2.97 ms of
       queued results every set misses the 66.7 ms period by 0.10 to
       0.44 ms. In S, pair 2 adds 0.31 ms against a budget of 0.09 ms, and
       every S set still fits.
     - high
     - The dense budget must take the layer time of a pair whose pointwise
       and memory times lie within a few percent of each other from an
       engine run, or it must model the lost overlap. F's allowed sets and
       its time for dense pairs must then be derived again. On these
       figures, F pairs 1 and 2 cannot join a large pair.
     - Fixed in the dense budget (specification, Dense budget), which takes
       the cost of every dense pair from the full-size engine runs where it
       exceeds the budget's. Those runs measured F pair 1 at 0.90 ms and
       pairs 2 of both variants at 0.31 ms. F's largest allowed set is now
       pairs 1, 2 and 4 (61.75 ms in the engine testbench) and S's pairs 1,
       2, 3, 4 and 6 (61.44 ms).
   * - D2
     - The interface document allows 2,040 input channels for a pair, or
       1,020 when it is dense. The depthwise kernel store holds 512 records,
       and the reader writes ``emit_slot[8:0]``, so channels 512 and above
       overwrite the kernels of channels 0 upward. The layer's ``slices``
       field also wraps to 0 for more than 992 channels. On the engine
       testbench, a pair with 520 input channels gave 28 failed checks. With
       508 channels its outputs were exact, and with 520 channels and a
       kernel store of 1,024 records all 187 checks passed. The same limit
       applies to a dense pair, so dense mode does not halve what a pair can
       take.
     - medium
     - The interface document must give 512 input channels as the limit for
       every pair, and the sentence in Dense mode about halving the channels
       must be removed. A dense block of 128 groups takes 258 slots and
       fits a half.
     - Fixed in the interface document (Descriptor store), and
       ``check_layer`` refuses a pair of more than 512 channels
       (``tests/model``). A testbench case with a pair of 512 input
       channels, exact, is not yet written. The 520-channel run is a
       scratch run.
   * - D3
     - With a set that does not fit, the interface document accepts results
       that reach the wire later than 100 ms with no flag. Take F with pairs
       3, 5 and 7 dense and a budgeted frame of 70.78 ms. The selected frames
       of camera 2 wait 0, 7.1, 14.2, 21.2 and 28.3 ms. The fifth reaches the
       wire 28.3 + 70.78 + 2.97 = 102.1 ms after its last pixel without a
       flag, and the sixth is dropped. The shell already has the means to
       avoid this. If ``WAIT_LIMIT`` is set to 100 ms less the frame and the
       queued results (about 26 ms here), the late frame is dropped and
       counted instead.
     - medium
     - The interface document must tell you to set ``WAIT_LIMIT`` to at most
       100 ms less the budgeted frame with its reserve and the queued
       results, and the outcome row must give what follows. The dense budget
       should treat ``WAIT_LIMIT`` as a setting, because S is limited by the
       deadline only while it stays at 30 ms.
     - The interface document (Dense layers at run time) gives the rule and
       ``model/budget.py --dense`` prints the limit for a set. The
       top-level scenario ``overrun`` runs the CI dense cases with camera
       frames shorter than a copy's frame, and sees ``DROPPED`` count and
       ``FLAGS[6]`` set with every sent frame bit-exact. It does not scale
       the 100 ms deadline, so a full-size run with the lower
       ``WAIT_LIMIT`` is still needed.

Not worked: the LUT cost of the dense sequencer against S's engine fill and
its timing at 90 MHz, the SPI time to write a dense set, a rejoin at a new
phase with a dense set, and the top level with HyperRAM controllers and
cameras. The full-size timings come from the engine testbench's memory
model, with fixed latency and regular background bursts.

Start-up camera writes and registered abort
-------------------------------------------

Two changes were worked through by hand on the sources of commit 94c0a18:
the camera writes that a start-up training lets through
(``rtl/mem/hram_ctrl.sv``, ``rtl/mem/capture_pacer.sv``,
``rtl/cam/cam_writer.sv``, ``rtl/mem/burst_slice.sv``, and the rule in the
specification, the interface document and the interface timing document),
and the registered port abort of the engine copy (``rtl/engine/engine_port.sv``,
``rtl/engine/engine_copy.sv``, the scheduler's done decision and the
specification's Abort section). The widened time limit of ``tb/top/tb_top.sv``
was read as well. No simulation was run for this review. The tests in the
last column of the rows below were written afterwards and ran on the RTL of
commit 183bbc7.

These cases of the capture rule hold. With the full-size camera timing a line
takes 44.4 µs, an F row of 14 bursts is made within 17 µs and the next row
comes 124 µs later (142 µs in S). The writer has one burst in flight at a
time and alternates devices in F. In a start-up training a burst waits at most
for the training transfer on the bus (0.84 µs) and then takes 0.83 µs, so a
burst drains every 1.7 µs. An F row therefore leaves at most 14 − 17 / 1.7 = 4
bursts in the frame buffer when it ends, the set (2.5 µs) and the wait for the
last sweep result add at most 2, and the row is gone 24 µs after it began. S
leaves at most 3. The 16-burst buffer does not overflow at either size, with
one try or three, because every row drains before the next. A camera burst on
the bus when a training transfer is due delays it by at most 0.83 µs, and a
training transfer on the bus delays the camera by at most 0.84 µs.
``camera_turn`` and ``camera_first`` make them alternate when both wait, so
neither starves, and a drain or a closed I/O block stops both. A read of the
training that is still collecting does not hold back the camera port, and a
write between two training reads never hands over a read, so the collector's
assertion cannot fire. Camera addresses stay below 0x100000 (slot 2 ends at
0xBFFFF), so a camera write cannot reach the training block at 0x7FFF80, and
a write puts no word into the capture buffer. The delay cells sit on the
input paths only, so a move during a camera write in the set changes nothing
on the pins. A ``clk_mem`` reset also resets the camera port, so the frame in
flight is lost and the one that starts at the release is written. A
``clk_cap`` reset cuts a camera write on the bus, which ends with
``resp_abort`` and abandons the frame, as the reset table says. After three
failed tries the device is down, its camera writes end with ``resp_abort``
and every frame of that camera (in F, of the pair's camera) is abandoned. The
engine and window ports see every command aborted, and results queued before
a ``clk_cap`` reset stall the output reader as in row H1. In service
``admit_camera`` is low, so camera writes wait for the whole training. A row
then waits in the buffer and drains in 117.6 µs as the interface timing
document derives. Two trainings cannot both fall within one row's 125 µs,
because the timer restarts with every training and a ``frame_done`` comes
only after a frame's last row. The burst slices drop a waiting command when
their port closes, so no command outlives its requester.

The testbench's time limit of 2 ms and 40 frame periods, each 70 µs longer,
cannot hide a hang. A run that stops sending is still failed by the 8 frame
period and 2 ms watchdog of every frame wait, by the 16 frame period guard
with ``+fail_fast``, and at the latest by the limit, only 2.8 ms later than
before. What the limit can hide is a slower run, up to 2.8 ms over 40 frames.
No top-level check times a training, and ``RESPONSE_OWED`` leaves training
time out, so a training that ran past 70 µs would be caught only by the
read-capture sweep (``tb/mem/run_mem.sh``), which has no camera writes.

These cases of the registered abort hold. A port that closes while the copy
is in ``COPY_START`` gives a layer start in the next cycle and the flush one
cycle after it. The port takes no command in between, because it refuses on
its own ``port_open``. A close in ``COPY_FETCH`` or in ``COPY_NEXT`` before
the last layer lets ``desc_request`` stand for one more cycle, so one more
descriptor read can be granted. Its word arrives while the copy drains and is
not stored. During ``COPY_DRAIN`` and ``COPY_SETTLE`` the flush masks the
abort. In F, when one port returns an aborted response, the other port can
take commands in that cycle and the next, because ``flush_port`` reaches it
two cycles later. That is one more take than before. The command loaded in
the second cycle can be accepted in the third, and a write taken then sends
zeros for the words the flushed writer no longer holds, into the aborted
frame's own map. Every such command is counted in ``outstanding``, its
response (aborted or not) arrives in ``COPY_DRAIN`` and is masked by the
flush, and ``COPY_SETTLE`` restarts while any port is not quiet, so the done
follows the last response. A closed port can reopen only after its crossing
realigns, many cycles later, so a close and reopen within two cycles cannot
occur. A port that is closed only in the start cycle has nothing in flight
and its frame runs, and a port still closed in the cycle after the start
aborts the frame a cycle later. A ``clk_eng`` reset asserts the copy's reset
and closes its ports from the same request, so the copy never sees that
close. Only a ``clk_mem`` reset gives the last-layer case. There the done,
with or without abort, waits in the engine interface crossing. The restarted
scheduler has no frame running, so ``done_match`` is false and the done
counts in ``STALE``, and the frame counts in ``LOST`` from ``clk_ctl``'s copy
of the scheduler state. The counts are the same as before the change.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Case
     - Failing case
     - Severity
     - Fix
     - Test or run, and status
   * - C1
     - A ``clk_cap`` reset asked for before the first training after a
       reset has passed does not abort commands. A ``clk_mem`` reset is
       released, CR0 is written and the start-up training runs with
       ``capture_up`` and ``capture_down`` low. The host then sets the
       ``clk_cap`` bit. ``io_open`` falls, the training is dropped and
       ``train_pending`` stays low until the release. ``admit`` needs
       ``capture_up`` or ``capture_down`` and ``admit_camera`` needs
       ``io_open``, so no command is taken for as long as the bit is held.
       A window read offered then keeps ``WIN_STATUS.busy`` set through the
       whole hold and the start-up training after it. A camera frame loses no
       write, but a hold longer than 16 bursts of pixels fills its buffer and
       the frame is abandoned by overflow. The specification (Reset sequencing) says that commands end
       with an abort while the I/O block is in reset, and the interface
       timing document's failure table says the same.
     - low
     - Either take commands while ``io_open`` is low and
       ``capture_up`` and ``capture_down`` are both low, so that ``PLAN``
       refuses them with ``resp_abort``, or state in both documents that
       commands wait during a ``clk_cap`` reset that comes before the first
       passing training. The RTL is kept, and the specification (Reset
       sequencing, domain-reset table) and the interface timing document's
       failure table now say that commands wait, with the outcome for a
       camera frame and for ``WIN_STATUS.busy``. The interface document
       (Resets and transfers in flight) says the same.
     - Top-level scenario ``startup_cap`` (``make sim-top-all``): a
       ``clk_mem`` reset, then a ``clk_cap`` reset that asserts 12.9 µs after
       the release while every device trains and none has passed, held for
       50 µs with a window read of device 1 offered during the hold. The read
       was busy in all four polls of the hold, was taken 60.2 µs after the
       ``clk_cap`` release and 0.01 µs after device 1 passed its training,
       and ended without abort and exact, and every camera's frame buffer
       overflowed during the hold. It passed in S (984 checks) and F (632).
       The port rules now expect a command taken while the I/O block is in
       reset before a passing training to wait, and leave that time out of
       the 20 µs answer limit. On a copy of the controller that takes such
       commands and refuses them, the scenario failed on the aborted read,
       the port rule and the missing overflows. Fixed.
   * - C2
     - The documents bound a start-up try at 60.5 + 69 × 0.83 = 117.8 µs
       (118 µs in the interface document), counting one camera burst after
       each of the try's 69 transfers. ``camera_turn`` is reset to 1, and the
       last transfer of a failed try sets it, so when a camera burst waits
       at the first ``train_issue`` of a try, ``camera_first`` holds the
       pattern write back and the burst goes first. After a ``clk_cap``
       reset the camera has bursts waiting, so its first try can take 70
       bursts, 60.5 + 70 × 0.83 = 118.6 µs. Three tries take at most
       3 × 60.5 + 208 × 0.83 = 354.1 µs, a figure given nowhere.
     - low
     - Give 118.6 µs a try and 354 µs for three tries in the interface
       timing document (When training runs) and round to 119 µs in the
       interface document. Done, with 354.1 µs for three tries. Counted in
       slots of ``rtl/mem/hram_ctrl.sv`` (a 64-word write 83, a 64-word read
       84, the set at most 250 at code 124) and with the testbench's three
       slots from the release to the first burst and one between tries, a
       first try with 70 bursts takes 11,858 slots (118.58 µs) and three
       tries 35,404 (354.04 µs), so both figures hold. A passing run spans at
       least 40 codes, so the set takes at most 210 slots and no try comes
       that close.
     - Controller testbench (``make top-mem``): a ``clk_cap`` reset during
       the start-up training that follows a ``clk_cap`` release, a port 0
       write waiting through the hold, and every try failed at its fourth
       verify read by a byte spoiled in the device. The tries took 117.34,
       116.49 and 116.49 µs with 70, 69 and 69 camera bursts (one before the
       first pattern write, none before the others), 350.32 µs and 208
       bursts in all, and the case passed. The burst that waits at the
       release is taken in the cycle after it, before the training begins,
       rather than through ``camera_first``, which gives the same count. A
       copy of the controller that
       waits one slot more before every transfer gave 118.70 and 354.40 µs,
       and both time checks failed. Fixed.
   * - C3
     - The interface document's table of meeting requests says that a port
       command during a training waits for at most 70 µs. At start-up the
       engine, output-reader and window ports wait through every try, up to
       354.1 µs after a ``clk_cap`` reset (row C2), and a testbench that
       takes 70 µs from that row as its bound fails.
     - low
     - State the start-up bound in that row and keep 70 µs for trainings in
       service.
     - Fixed in the interface document (Where requests meet): 70 µs for a
       training in service, and for a start-up training every try, at most
       355 µs from the release, with the hold of a ``clk_cap`` reset asked
       for before it passes on top. The controller testbench case of row C2
       measures the three tries at 350.32 µs. The top-level port rules leave
       trainings and start-up holds out of their 20 µs answer limit, and the
       scenario ``startup_cap`` passes with them. Fixed.
   * - A1
     - The specification's domain-reset table (``clk_mem`` row) says that
       every engine copy aborts its frame and reports done with abort, and
       the interface document's ``LOST`` paragraph says that the copy still
       reports done with abort. With the registered abort, a ``clk_mem``
       reset whose port close falls in the ``COPY_NEXT`` cycle of the last
       layer gives ``done`` with ``done_abort`` clear, as the specification's
       Abort section says. The counts do not change (``STALE`` and ``LOST``),
       but a testbench that checks the abort bit of the stale done from those
       two places fails in that one cycle.
     - low
     - Say in both places that the done carries the abort bit unless the
       port closed in the cycle in which the last layer completed. Done.
     - Engine testbench (``make sim-engine``, every case but the rate
       runs): interface 0 alone, its last port closed in the ``COPY_NEXT``
       cycle of the last layer, gives ``done`` without abort with every
       output byte checked, and closed one cycle earlier, in the
       ``COPY_RUN`` cycle that leads to it, gives ``done`` with abort. Every
       case of ``make sim-engine`` passed with both rounds (the small cases
       with 227 checks in S and 120 in F). Run with the earlier close and no
       abort expected, the check failed. Fixed.
   * - C4
     - The interface timing document's case of a ``clk_mem`` or ``clk_cap``
       reset in every step of a training says that a command arriving then
       waits for the training. In the controller testbench, reads offered 10
       to 20 ns after a ``clk_cap`` reset request fell were taken at 45 ns,
       before the start-up training began at 895 ns. They ended exact without
       abort, because the device model's delay had not changed, and reads
       offered 30 ns or later waited for the training.
     - low
     - Either hold commands from the release of the I/O block until the
       start-up training has passed, or state in the interface timing
       document that a command taken in that window is served with the
       capture delay of the last passing training.
     - Fixed by the first choice. The controller takes no command in the
       cycle in which its I/O block opens and refuses one taken in the
       cycle before, as a command taken in the reset, so that commands wait
       from the opening until the start-up training has passed. Controller
       testbench (``make top-mem``): after a passing training, a read
       offered in each 10 ns step from 30 ns before to 120 ns after a
       ``clk_cap`` release. The five offered up to 10 ns after the release
       were taken while the I/O block was closed and ended aborted, and the
       eleven later ones were taken 59.4 µs after the release, once the
       start-up training had passed, and read exactly. On the controller
       before the change the reads offered 10 and 20 ns after the release
       were taken at 45 ns, reached the bus before a training had passed,
       and the case failed 5 checks. Planted fault F32 in the new lines is
       caught. Top level: scenario ``release_cap`` (``make sim-top-all``)
       resets ``clk_cap`` six times while the output reader reads results
       and fails any read sent to the bus before a training has passed and
       any command taken in an opening cycle. It passed in S (3331 checks),
       with a read of the output reader waiting in cycles 0 to 3 of 2, 2, 3
       and 3 of the 24 openings. On the controller before the change it
       failed at the first reset (1983.1 µs), where HyperRAM 0 took a
       command in the cycle its I/O block opened and sent that read to the
       bus before a training had passed. In F it passed with 2556 checks,
       a read waiting in cycles 0 to 3 of 1, 1, 2 and 3 of the 24 openings.
       Closed.

Not worked: the case of the registered abort and the capture rule together
(an engine frame running into a start-up training after a ``clk_cap`` reset),
the exact cycle counts of the slices and the merger between the writer and
the controller, which were taken as a few cycles a burst, and the CI camera
timing, which makes a burst every 1.6 µs and drains only because the CI frames
are short. Neither change's cases were simulated for the review. The tests of
rows C1, C2, C3 and A1 cover only the cases those rows name, and the
scenario ``startup_cap`` runs in ``make sim-top-all``, not in CI.

Placement fillers and registered training result
------------------------------------------------

Two changes were worked through on the sources of commit ae105f8: the
placement fillers of the full-device flow (``flow/fillers.py``, the filler
plan and binding in ``flow/regions.py``, the lock comparison in
``flow/pnr.sh``, the new branches of ``flow/shell_lock.py`` and the check of
shell cells off their locked site), and the registered training result of
``rtl/mem/hram_ctrl.sv`` with the byte count of ``rtl/mem/hram_io.sv``.

These cases of the fillers hold. The plan run and the run with fillers bind
the same lock, because ``flow/pnr.sh`` stops when the two locks differ, and
both runs bind the lock and its near pairs before the fillers are counted,
so a near pair never takes a filler site and the netlist's fillers always
find a site. The 32 spare sites are therefore never used by a filler and stay
free in the last box tiles of the plan. With its engines kept out, S's
engines need 36,112 of the 47,264 LUT sites outside the boxes (76.4 %, run
record "Dense engine"), inside the 85 % limit of the region check, and the
box verdict now fails S on any engine cell in a box. The area account reads
the synthesized netlist, which has no fillers, and the full-device record
gives the utilisation with and without them (59,237 and 68,614 LUT cells in
F), so no figure counts a filler as logic. nextpnr 0.11.1's static placer
(``legalise_placement_strict``) rips up a bound cell outside a cluster
without testing its strength, so a filler or a locked shell cell can be
moved. Only a cell whose region admits the site can do it, and with the
engines and the engine's shared cells kept out of the boxes and no shell
cell unmatched, no cell can reach a box site. The new check would report a
moved locked cell. It would not report a moved near pair or filler, which
the lock file does not list.

These cases of the training hold. Two training results in consecutive
cycles occur only when ``io_open`` falls, and the second one is then
ignored because the training is dropped. The last sweep read's result is
registered while the sequencer is in ``TRAIN_CHOOSE``, which still takes
sweep outcomes, and the choose step waits one cycle for the registered
outcome and then reads ``best_width``. A read handed over in the cycle of a
result does not change the registered edge and code, because
``check_edge`` and ``check_code`` change only after that edge. A failed
verify result stops the next verify read from the cycle after the result,
as before the change, and a read issued in the cycle of the result is
waited for before the verify step ends. A ``clk_cap`` reset between a result
and its registered outcome drops the training in that cycle, and a
``clk_mem`` reset clears both. ``best_width`` is written with ``best_low``
and ``best_high``, is read only while ``best_valid`` is set, and is compared
with the 40-code minimum as the difference was before. In
``rtl/mem/hram_io.sv`` a read of 0 words takes no byte, a read of 1 word
takes two bytes and a read of 64 words takes 128 bytes with
``last_index`` at 127, exactly as the compare with 2N did, and a window that
starts after ``window_delay[2]`` has been low for a cycle reloads
``more_bytes``. A window that followed the last byte with no low cycle would
take no byte, as before.

``python3 -m pytest -q`` of ``tests/flow/test_fillers.py``,
``test_shell_lock.py``, ``test_box_verdict.py`` and ``test_documents.py``
passed (18 tests), and ``make top-mem`` passed (209 checks, start-up tries
of 117.34, 116.49 and 116.49 µs, 350.32 µs for three tries). Not worked: any
place and route (no full-device run was started), whether a filler may sit
in slice C of a tile whose slices A and B hold distributed RAM, the carry
case below inside nextpnr (only ``flow/shell_lock.py`` was run on it), and
the training cases in simulation beyond ``make top-mem``.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Case
     - Failing case
     - Severity
     - Fix
     - Test or run, and status
   * - L1
     - A shell flip-flop fed through DI by a carry cell is unmatched while
       the carry cell is matched. ``flow/shell_lock.py`` then takes the carry
       cell out of the lock and writes it as the LUT of a near pair, with
       exit status 0, although its other branch stops on exactly this carry
       case. ``flow/regions.py`` binds the pair on the nearest free slice
       half that is valid, so when the flip-flop's control set does not fit
       the carry's own slice, the carry cell is bound apart from its chain.
     - low
     - Stop in ``flow/shell_lock.py`` when the LUT of a near pair is a
       ``CCU2`` cell, as the swapping branch does.
     - Scratch run of ``flow/shell_lock.py`` on a placed carry cell
       (``MODE`` ``CCU2``) at ``X10/Y10/SLICEA.K0``, its DI flip-flop
       absent from the shell placement and 120 other LUTs: exit 0, near
       entry with the carry cell as LUT, carry cell not locked. The lock now
       stops there, and ``tests/flow/test_shell_lock.py`` holds this case and
       the carry case of the swapping branch, both failing the lock as they
       must. Fixed.
   * - L2
     - The specification (Read-capture training) says that the registered
       result adds at most 30 ns to a training. The choose step and the end
       of the verify reads each wait one more cycle in every try, so a
       start-up training of three tries takes up to 6 cycles (60 ns) more.
       The worst-case counts of row C2 become 11,860 slots (118.60 µs) for a
       try and 35,410 slots (354.10 µs) for three, equal to the figures in
       the interface timing document, with no margin left.
     - low
     - State 30 ns for a training in service and 20 ns a try for the
       start-up training, and note that the figures of row C2 are met
       exactly.
     - ``make top-mem``: the start-up tries measure 117.34, 116.49 and
       116.49 µs as before the change, so the extra cycles fall inside
       camera bursts there. No run reaches the worst case. The specification
       now gives 30 ns a training in service and 20 ns a start-up try, and
       says that 118.60 and 354.10 µs are met with nothing to spare. Fixed in
       the document; the worst case is still not simulated.

HyperRAM device down
--------------------

The specification of a device that goes down and rejoins was worked through
on the sources of commit 3b01da7, before its RTL: the specification (Device
down, Frame events, Reading a result, Result queue), the interface document
(HyperRAM device down, Counters, Read capture) and the interface timing
document (HyperRAM read capture, Training, When training runs, Failures and
resets). Every case was worked by hand against that text and against the
build's ``hram_ctrl``, ``out_reader``, ``scheduler``, ``cam_writer``,
``mem_port_cdc`` and ``mem_window``. Nothing was simulated, and no budget
script was run.

These cases hold. A camera write that is refused after the device goes down
abandons the frame from a register one cycle later, and every later frame
start sees ``memory_down`` and counts in ``SKIPPED[k]``. An abandoned or
skipped frame never completes, so the alternation selects the next complete
frame and no selected frame is lost without a count. In S no other camera
writes device k, and in F camera 0's half on device 1 is its own. An engine
read in conv1 or in a later layer is refused in PLAN and never reaches the
bus, so the copy aborts with the issued tag, the frame counts once in
``ABORTED[k]`` and its lock is released with no read outstanding. In F a
refusal on either device of the pair aborts the copy, including a weight
read from the odd device. The reader gives a result up at SPAN or at RETRY.
A refused answer reaches RETRY at least four cycles after the down register
is set and ``result_down`` is formed two cycles after it, so the burst is
never offered twice. Payloads already handed to the framer are sent, and a
part-filled buffer that was never handed is reused by the next result. Two
give-ups through the reader's ABANDON state are at least nine cycles apart
(ABANDON, IDLE, ready, take, then five states to the next SPAN), so the
single abandon entry of the lost report and its spacing of eight cycles lose
no report, also with a
``clk_eth`` reset pending. A given-up result has no buffer that holds its
last payload, so a ``clk_eth`` reset at the same time does not count it a
second time. A window read or write to a down device ends with
``WIN_STATUS[2]`` and ``FLAGS[9]``, and one offered during a try waits at
most 62 µs, which no window timeout can trip. In F both ``memory_down`` and
``result_down`` take both devices of the pair, and because the pacer gives
both devices every request, the down device is tried every 100 ms while
camera 0 skips its frames. A device that fails again at its rejoin starts
with a cleared count and goes down again through eight tries or eight
reads, which costs only its own camera's frames. A ``clk_mem``
reset while down restarts the controller, the camera's register and the
count, runs the start-up training with the camera's writes between its
transfers, and a device that is still bad goes down again within 354 µs and
abandons only that frame. During a ``clk_cap`` reset the device stays down,
so its commands end with an abort and the reader gives its result up, and
the release clears bit 18 and brings the start-up training. A frame that was
selected before the device went down is started and aborted at its first
read, counted in ``ABORTED[k]``, or dropped at ``WAIT_LIMIT``, counted in
``DROPPED[k]``, or run as usual when the device has rejoined by its start,
and never counted twice. The start rule keeps a running frame and a
held result of one camera apart, so a done with abort and a ``res_lost`` of
one camera never fall in one cycle, where the one-bit ``aborted[k]`` would
count them once. Nothing in the text lets a variant parameter into the
shell. The camera port takes two device levels and ``CONTROL.stripe``, and
the reader four levels and its latched copy of ``CONTROL.stripe``.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Case
     - Failing case
     - Severity
     - Fix
     - Test or run, and status
   * - M1
     - The reader's time on one result is bounded only by eight failed
       reads in a row. In S device 1 begins to fail every second port read
       with a marker error just after camera 1's result is queued, and its
       trainings pass. Camera 1's copy is idle and its camera only writes,
       so every read is the reader's. Each failed burst asks for a training
       of about 61.4 µs (the interface timing document's parts without the
       restore) and is read again, no eight failures come in a row, and the
       device never goes down. The 588 bursts of the result take at least
       588 × 61.4 µs = 36 ms, and the results of cameras 0, 2 and 3 queued
       behind it reach the wire up to 36 ms late, against a worst latency
       of 90.4 ms without it. Even when the device goes down, seven
       trainings that each pass only on their eighth try hold the reader
       7 × 512.5 µs = 3.6 ms before the eighth failed read, not the 0.6 ms
       that the interface document gives. Neither delay is in the latency
       budget, and with a dense set at the ``WAIT_LIMIT`` that the interface
       document prescribes the worst latency is already 100 ms.
     - medium
     - Bound the reader's time on one result, for example by giving the
       result up, counted in ``ABORTED[k]``, after its second aborted burst
       while the device's I/O block is up, so that a ``clk_cap`` reset still
       only delays the datagrams. State the bound and carry it in Budgets
       and in the dense ``WAIT_LIMIT``. Taken instead in the controller,
       which needs no I/O-block level at the reader: the count of eight in a
       row is replaced by a strike. The first failed port read since a reset
       or a rejoin asks for a training, and any later one puts the device
       down without a training. The reader then waits for at most two
       trainings of eight tries and three reads, 1.1 ms, which the
       specification derives (Device down) and carries in Budgets, and the
       interface document takes it off the dense ``WAIT_LIMIT``.
     - Top-level scenario in which device 1's model fails every second port
       read from the reader's first burst of camera 1, checking that the
       other cameras' datagrams stay within the latency bound, and the
       bound in Budgets. Fixed in the documents. The scenario is not
       written.
   * - M2
     - A device that lost its supply rejoins with its contents gone. In S
       device 2 loses its supply for 50 ms. The next 100 ms try writes CR0,
       writes the pattern and passes, bit 18 clears, camera 2 writes its
       next frame and copy 2 runs it on whatever the weight area now holds.
       Its results go out as valid datagrams, not bit-exact, with no count
       or flag, and the host cannot tell this outage from one of the read
       capture alone. The recovery that the interface document gives
       clears ``CONTROL.run``, because a window write is refused on every
       device while anything runs, so all four cameras stop for the whole
       rewrite. At the 10 MHz SPI limit every 128 bytes take at least
       104 µs, so pair 13's image alone (176,672 bytes in the weight format)
       takes at least 144 ms, and cameras 0, 1 and 3 lose frames.
     - medium
     - Do not let a camera use a rejoined device until the host has
       released it (for example a rejoin that waits for the camera's enable
       bit to be written again), and refuse a window write per device, only
       while a copy that uses the device is not idle or a camera that needs
       it is enabled. The host can then rewrite one device while the other
       cameras run. Taken in part: a try of a down device no longer writes
       the pattern or CR0, and it sweeps the pattern that the block held
       before the outage, so a device that lost its contents stays down and
       sends nothing, while one that lost only its read capture still
       rejoins by itself. A short loss of supply that keeps the pattern and
       changes other cells is not detected, which the documents state. The
       per-device window refusal is not taken, because a waiting selected
       frame of a disabled camera can still start, so it would need the
       scheduler's start rule and the window's proof to change. Restoring a
       device that stays down needs ``CONTROL.run`` clear and a ``clk_cap``
       reset at a time the host chooses, and the other cameras run until
       then.
     - Top-level scenario in which device 2's model loses its contents
       during an outage, checking that no datagram of camera 2 leaves before
       the host's rewrite and release, and that cameras 0, 1 and 3 run on
       bit-exact through the rewrite. Fixed in the documents as far as
       taken. The scenario is not written.
   * - M3
     - The rules for the count of failed port reads leave three cases open.
       A refused read puts nothing on the bus and ends with every word
       missing while the I/O block is up, so it reads as a failed port read.
       Taken that way, every refused engine, reader or window read of a
       down device asks for a try, so the tries follow the refused reads
       instead of the 100 ms limit, and a read refused in PLAN because the
       engine's port closed (a ``clk_eng`` reset) counts toward the eight.
       The eighth failed read with a marker error is both a marker error
       and the eighth failed read, and the text does not say whether it adds
       one capture fault or two. Which resets clear the count is not stated,
       and a passing training of a device that is up leaves it, so after a
       ``clk_cap`` reset whose start-up training passes, a count of seven
       puts the device down at its first failed read.
     - low
     - State that only a read that went on the bus counts, that the eighth
       failed read adds one capture fault, and which resets and trainings
       clear the count. Done with the strike of row M1: only a read that
       went on the bus counts, every failed port read is one capture fault
       and no more, and only a reset of ``clk_mem`` or ``clk_cap`` or a
       rejoin clears the strike.
     - Controller bench in ``tb/mem`` with refused reads to a down device
       (no try until the pacer's request), an eighth failed read with a
       marker error (one fault) and a ``clk_cap`` reset at a count of seven.
       Fixed in the documents. The bench cases are not written.
   * - M4
     - The specification says that the controller takes no port command in
       the cycle in which its down register is set, because the device goes
       down at the end of a training or of a port read. On the port-read
       path this does not hold. A read with words missing ends 8 cycles
       after its transfer, and the arbiter takes and plans another port's
       command while the read still collects its words (Arbitration and
       ordering). When that read is the eighth failure, a camera write or
       an engine read planned before the down register is set runs on the
       bus after it and is answered normally. A read that passes there
       clears the count of a device that is already down. The reader is not
       affected, because it has one burst outstanding.
     - low
     - State that a command planned before the down register is set runs
       on the bus, and only later commands are refused, and say what a read
       that passes after the down does to the count. Done in the
       specification (Device down). The reader's claim is kept, with the
       reason that it has one burst outstanding, and no passing read
       clears the strike.
     - Controller bench assertion that no port transfer starts on the bus
       more than the stated number of cycles after the down register is
       set. Fixed in the document. The assertion is not written.
   * - M5
     - Three passages still describe the earlier behaviour. The interface
       timing document's row for a marker error in a port's read, and its
       case for a marker error in service, say that the next event trains,
       where the new text trains at once. The interface document's
       ``clk_cap`` datagram row says that the reader reads the aborted burst
       again until it succeeds, and so does the reader's reset table in the
       specification, although a device that is down during the hold makes
       the reader give the result up.
     - low
     - Bring these rows in line with Device down. Done in the three
       documents.
     - Reading of the three documents. Fixed.
   * - M6
     - While a device is down, its pacing camera completes no frame, so the
       100 ms timer is the only request that tries it again, and no register
       shortens it. A device that recovers waits up to 100 ms plus a try to
       rejoin, and at CI frame sizes the in-service rejoin needs over 100 ms
       of simulated time, more than an hour of wall time, so CI sees the
       rejoin only through a ``clk_cap`` reset. Found while the top-level
       scenario was written from the text.
     - low
     - Try a down device on each frame start of its pacing camera, which
       keeps coming while its frames are skipped, so that it rejoins within
       a frame time and the in-service rejoin fits a CI run. Not built.
     - ``memdown`` in ``make sim-top-all`` takes the in-service rejoin
       (S up to 130 ms, F up to 240 ms simulated), and F ``memdown`` in CI
       the rejoin through a ``clk_cap`` reset. Open.
   * - M7
     - A DQ pin that sticks while RWDS stays right passes the marker check,
       so wrong words reach the engines and the datagrams, uncounted, until
       the next training fails, up to one frame time or 100 ms later. A
       HyperBus read carries no check of its data.
     - medium
     - None in the design. The next training fails and the device goes down
       as for a stuck RWDS. The host sees ``FLAGS[10]`` at that training.
     - The scenario's DQ form (``+memdown_fault=dq``) exists but was not
       run. Open.
   * - M8
     - The strike of the second failed port read is cleared only by a reset
       or a rejoin, so two marker errors hours apart take a marginal device
       down and cost its camera up to 100 ms of frames plus a try.
     - low
     - Clear the strike when a paced training passes, so that only two
       failed reads between two paced trainings take the device down. Row
       M1's bound still holds, because a training that a failed read asks
       for does not clear it. Not built.
     - No test. Open.
   * - M9
     - The text leaves five points open that a test must decide: whether a
       failed read planned before the down counts as a capture fault,
       whether ``CAPTURE`` bits [31:24] count an in-service training of
       eight tries once or eight times, what bits 16 and 17 show while the
       device is down, which ``SKIPPED`` counter counts the frames of F's
       port 3 (the odd device of pair 1, which writes camera 2's stripe),
       and that skipped frames are not in ``CAPTURED``.
     - low
     - State each in the interface document (HyperRAM device down,
       Counters).
     - ``memdown`` accepts either answer on the first two and checks
       ``SKIPPED[2]`` only in F. Open.
   * - M10
     - The 1.1 ms that the other cameras' results may wait for a failing
       device is carried in the full-size budget only. At CI timing the
       scaled ``WAIT_LIMIT`` of 225 µs drops the other cameras' frames while
       the device fails, and the 513 µs of eight tries exceed two CI frame
       times (501.7 µs).
     - low
     - The CI scenario raises ``WAIT_LIMIT`` by 1.1 ms and checks the
       specification's own detection bound of 516 µs. At full size both
       bounds hold with room (34 ms against two frame times of 66.7 ms).
     - ``memdown`` of both variants. Met at full size by calculation, the
       CI timing adapted in the test.
