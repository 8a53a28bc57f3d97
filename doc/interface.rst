Interface
=========

This document gives what you see at the pins, over SPI, in the registers, in
HyperRAM and on the wire. It is written so that a testbench can be built from it
alone. Multi-byte fields in HyperRAM and in the descriptor store are
little-endian. Fields on the wire (Ethernet, IPv4, UDP and the payload header)
are big-endian, as usual for network protocols.

Pins
----

The board fixes the bank voltages, and every pin is LVCMOS at its bank's
voltage. Balls, banks, I/O settings and what the board must provide are in the
pin and bank plan. Per-camera and per-device signals are flat vectors: camera k
owns ``cam_data[16k+15:16k]`` and HyperRAM k owns ``hr_dq[8k+7:8k]``.

====================  =====  ============  =====================================
Signal                Dir    Standard      Notes
====================  =====  ============  =====================================
``cam_pclk[k]``       in     LVCMOS18      74.25 MHz pixel clock of camera k
``cam_hsync[k]``      in     LVCMOS18      line valid, high during active pixels
``cam_vsync[k]``      in     LVCMOS18      high for at least one line between
                                           frames, frame starts on falling edge
``cam_data[k]``       in     LVCMOS18      16 bits, [15:8] Y, [7:0] Cb on even
                                           and Cr on odd active pixels
``hr_cs_n[k]``        out    LVCMOS18      HyperRAM chip select
``hr_ck[k]``          out    LVCMOS18      HyperRAM clock
``hr_ck_n[k]``        out    LVCMOS18      complement of ``hr_ck``
``hr_rwds[k]``        inout  LVCMOS18      read strobe, write mask
``hr_dq[k]``          inout  LVCMOS18      8 bits, command, address and data
``hr_reset_n``        out    LVCMOS18      shared by all four devices
``rgmii_txc``         out    LVCMOS25      125 MHz, 90 degrees after data
``rgmii_txd[3:0]``    out    LVCMOS25      DDR
``rgmii_tx_ctl``      out    LVCMOS25      DDR, TX_EN and TX_ER xor TX_EN
``rgmii_rxc``         in     LVCMOS25      125 MHz from the PHY
``rgmii_rxd[3:0]``    in     LVCMOS25      DDR
``rgmii_rx_ctl``      in     LVCMOS25      DDR
``mdc``               out    LVCMOS25      2.5 MHz
``mdio``              inout  LVCMOS25
``phy_reset_n``       out    LVCMOS25
``phy_int_n``         in     LVCMOS25      not read by the design
``spi_sclk``          in     LVCMOS33      mode 0
``spi_cs_n``          in     LVCMOS33
``spi_mosi``          in     LVCMOS33
``spi_miso``          out    LVCMOS33      high impedance while ``spi_cs_n`` is
                                           high
``host_irq_n``        out    LVCMOS33      open-drain behaviour, low while an
                                           enabled flag is set
``clk_ref``           in     LVCMOS33      25 MHz
``rst_n``             in     LVCMOS33      pin reset, asynchronous, low active
====================  =====  ============  =====================================

SPI
---

The host is an SPI master in mode 0 (SCLK idle low, data sampled on the rising
edge, MSB first). The FPGA oversamples SCLK, CS# and MOSI in ``clk_ctl`` at
50 MHz, so SCLK must stay at or below 10 MHz (assumed host limit, five samples
per bit). CS# must be high for at least 200 ns between transactions. Every
transaction begins with a command byte.

=======  ==============  =======================================================
Command  Name            Bytes after the command
=======  ==============  =======================================================
0x02     write register  address[15:8], address[7:0], data[31:24] … data[7:0]
0x03     read register   address[15:8], address[7:0], one turnaround byte, then
                         data[31:24] … data[7:0] on MISO
0x0A     write window    offset[6:0] (one byte), then data bytes; the offset
                         increments and wraps at 128
0x0B     read window     offset[6:0], one turnaround byte, then data bytes on
                         MISO; the offset increments and wraps at 128
0xC5     control reset   0x3A; resets the ``clk_ctl`` domain alone (see the
                         specification, Resets)
=======  ==============  =======================================================

A register write takes effect when its last data bit has been received. Each
register read returns the value sampled at the end of the turnaround byte. An
unknown command byte is ignored up to the end of the transaction, and MISO
stays low.

Register map
------------

All registers are 32 bits wide at byte addresses that are multiples of four.
Unused bits read as zero, and writes to read-only registers or unused addresses
are ignored. "Held" means the field keeps its value through every soft reset
and is cleared only by the pin reset. Every register is owned by ``clk_ctl``.
Each other domain keeps its own copy of the fields it uses, loaded as described
in the specification under Resets.

Control and status
~~~~~~~~~~~~~~~~~~

=======  ===============  =====  ===========  ====================================
Address  Name             Type   Reset        Fields
=======  ===============  =====  ===========  ====================================
0x000    ``ID``           RO     0x48434E4E   "HCNN"
0x004    ``ENGINE``       RO     from engine  [3:0] copies, [7:4] pixels per
                                              cycle, [15:8] lanes per pixel,
                                              [16] striped memory ports
0x008    ``CONTROL``      RW     0            [0] run, [1] stripe, [7:4] camera
                                              enable, held
0x00C    ``STATUS``       RO     –            [0] running, [7:4] engine idle,
                                              [11:8] link up, [12] window busy,
                                              [13] PLLs locked, [23:16] crossing
                                              open per domain (see Resets). Bit
                                              4 + k is engine interface k (copy
                                              k in S, copies 0 and 1 at
                                              interfaces 0 and 2 in F) and
                                              reads 0 where no copy is present
                                              (interfaces 1 and 3 in F)
0x010    ``RESET``        RW     0            [0] ``clk_mem``, [1] ``clk_cap``,
                                              [2] ``clk_eng``, [3] ``clk_eth``,
                                              [4] ``rgmii_rxc``, [11:8]
                                              ``cam_pclk[3:0]``; a set bit holds
                                              its domain in reset. Bits 0 and 1
                                              take effect once every HyperRAM
                                              transfer has ended, at most
                                              1.34 µs after the write
0x014    ``FLAGS``        W1C    0            [0] descriptor write refused,
                                              [1] memory write refused,
                                              [5:2] link lost per camera,
                                              [6] frame dropped, [7] frame
                                              aborted, [8] stale done,
                                              [9] window error,
                                              [10] capture fault
0x018    ``IRQ_EN``       RW     0            same bit positions as ``FLAGS``
0x01C    ``LAYERS``       RW     0            [4:0] number of descriptors in the
                                              network, held
0x020    ``WAIT_LIMIT``   RW     30000        [15:0] limit in µs on the wait of a
                                              selected frame, held
0x024    ``LINK_LIMIT``   RW     50000        [16:0] µs without a frame start
                                              after which a link is lost, held
0x028    ``TIME``         RO     –            1 MHz timestamp counter
                                              (``clk_mem``), wraps at 2^32
0x030    ``TAP_BASE``     RW     0x400000     device address of the tap, held
0x034    ``TAP_LEN``      RW     0            [22:0] tap length in bytes
                                              (logical), held
0x038    ``FINAL_BASE``   RW     0x410000     device address of the final map,
                                              held
0x03C    ``FINAL_LEN``    RW     0            [22:0] final map length in bytes,
                                              held
=======  ===============  =====  ===========  ====================================

Counters
~~~~~~~~

Counters are 16 bits, saturate at 0xFFFF and are cleared by writing any value.
They are kept in ``clk_ctl`` and survive every soft reset.

============  ======================  ========================================
Address       Name                    Counts
============  ======================  ========================================
0x040 + 4k    ``CAPTURED[k]``         frames completed by camera k
0x050 + 4k    ``DROPPED[k]``          selected frames of camera k dropped at
                                      the wait limit
0x060 + 4k    ``ABORTED[k]``          frames of camera k aborted by a reset
                                      or by an aborted engine read, and
                                      results of camera k lost to a
                                      ``clk_eth`` reset or to a down device
0x070         ``REFUSED``             refused descriptor and memory writes
0x074         ``STALE``               done reports with a tag that was not
                                      issued
0x078         ``TX_FRAMES``           Ethernet frames sent
0x07C         ``RX_FRAMES``           Ethernet frames received
0x080         ``RX_ERRORS``           received frames with a bad FCS
0x084 + 4k    ``SKIPPED[k]``          frames of camera k not written because
                                      no slot was free or a device that the
                                      frame writes was down
0x094         ``LOST``                results lost to a ``clk_mem`` reset
0x0B0 + 4d    ``CAPTURE_FAULTS[d]``   failed training tries of HyperRAM d
                                      while it is not down, and its failed
                                      port reads
============  ======================  ========================================

``LOST`` counts the engine copies whose current frame will not be sent
because ``clk_mem`` was reset. A copy counts when it had a frame running, from
its start to its done report or the close of its engine interface, or when
its results were still held for the output reader, from that done report until
the reader had handed the last payload of the final map to the framer. The
result that the reader is working on therefore counts, even though its first
datagrams may already have left. A frame that was selected but not yet
started does not count. A reset adds at most the number of copies, four in S
and two in F.

The count is added when the reset controller raises the ``clk_mem`` reset
request after a write of ``RESET`` has set bit 0 while it was clear. The
request waits until every HyperRAM transfer has ended, at most 1.34 µs after
the write (specification, Reset sequencing). The count comes from a copy of
the scheduler's per-copy state that ``clk_ctl`` keeps, which is at most
100 ns older than the rise of the request, so a frame that starts or ends
within 100 ns of that moment may or may not be counted. Writing ``RESET`` again with bit 0 still set adds
nothing. A ``clk_mem`` reset from the pin reset or from a loss of PLL A's lock
is not counted, because it also resets ``clk_ctl``.

A frame that runs at the reset is counted in ``LOST`` and never in
``ABORTED``. Its engine copy still reports done, and that report reaches the
restarted scheduler and counts in ``STALE``. The done carries the abort bit
unless the copy's port closed in the cycle in which its last layer completed
(specification, Abort).

Read capture
~~~~~~~~~~~~

Device d has a read-only register ``CAPTURE[d]`` at 0x0A0 + 4d, which shows
the setting that its last training chose (see HyperRAM read-capture training).

=======  ==========  ==========================================================
Bits     Reset       Field
=======  ==========  ==========================================================
[6:0]    0           ``delay_code`` in use, 0 to 124
[7]      0           ``sample_edge`` in use, 0 rising and 1 falling edge of
                     ``clk_cap``
[14:8]   0           length in codes of the run that the last passing training
                     chose, 40 to 124
[16]     0           up, a training has passed since the last reset of
                     ``clk_mem`` or ``clk_cap``
[17]     0           the last training failed and the previous setting is in
                     use, cleared when a training passes
[18]     0           down, no setting passed, every command to the device ends
                     with ``resp_abort``, cleared when a training passes (see
                     HyperRAM device down)
[31:24]  0           trainings started, wrapping at 256
=======  ==========  ==========================================================

The fields follow the end of a training within 1 µs. A reset of ``clk_mem``
clears the register, and a reset of ``clk_cap`` clears bits [18:16] at its
release and leaves the others until the next training ends.

Cameras
~~~~~~~

Camera k has its block at 0x100 + 0x20·k. All fields are held and reset to 0.

=======  ===============  ======================================================
Offset   Name             Fields
=======  ===============  ======================================================
0x00     ``CROP_ORIGIN``  [10:0] x0, [26:16] y0, in input pixels; x0 must be
                          even
0x04     ``CROP_SIZE``    [10:0] width, [26:16] height, in input pixels; the
                          width must be even
0x08     ``OUT_SIZE``     [10:0] width, [26:16] height of the written frame
0x0C     ``STEP_X``       [26:0] horizontal step, 11.16 unsigned fixed point
0x10     ``STEP_Y``       [26:0] vertical step, 11.16 unsigned fixed point
=======  ===============  ======================================================

Network and PHY
~~~~~~~~~~~~~~~

=======  ================  ======================================================
Address  Name              Fields (all held and reset to 0 unless stated)
=======  ================  ======================================================
0x200    ``MAC_DST_HI``    [15:0] bytes 0 and 1 of the destination MAC address
0x204    ``MAC_DST_LO``    [31:0] bytes 2 to 5
0x208    ``MAC_SRC_HI``    [15:0] bytes 0 and 1 of the source MAC address
0x20C    ``MAC_SRC_LO``    [31:0] bytes 2 to 5
0x210    ``IP_SRC``        source IPv4 address
0x214    ``IP_DST``        destination IPv4 address
0x218    ``UDP_PORTS``     [31:16] source port, [15:0] destination port
0x21C    ``MDIO_CMD``      [25:21] PHY address, [20:16] register, [15:0] write
                           data, [26] read, [27] start (self-clearing); not held.
                           A read gives [26:0] as last written and [27] as 0.
0x220    ``MDIO_DATA``     RO, [15:0] read data, [16] busy
0x224    ``PHY_CTRL``      [0] PHY reset asserted (pin low); reset value 1
=======  ================  ======================================================

Memory window and descriptor store
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=======  ===============  ======================================================
Address  Name             Fields
=======  ===============  ======================================================
0x300    ``WIN_ADDR``     [22:0] device byte address, [25:24] device; the
                          address must be 128-byte aligned
0x304    ``WIN_CTRL``     [6:0] length minus one in bytes, [8] write, [9] read
                          (both self-clearing); a write to 0x304 with [8] or
                          [9] set starts the transfer. A read gives [6:0] as
                          the last length taken, which a refused write or one
                          made while busy does not change, and [9:8] as 0.
0x308    ``WIN_STATUS``   RO, [0] busy, [1] last transfer refused, [2] last
                          transfer aborted
0x310    ``DESC_ADDR``    [9:0] byte offset into the descriptor store, a
                          multiple of four
0x314    ``DESC_DATA``    write: stores 32 bits at ``DESC_ADDR`` and adds four
                          to it, wrapping from 0x3FC to 0; read: the word at
                          ``DESC_ADDR``
=======  ===============  ======================================================

A memory write moves the window buffer's first ``length`` bytes to the device.
A memory read fills them from the device. The host polls ``WIN_STATUS`` until
busy clears, then reads the buffer with command 0x0B.

When writes are refused
~~~~~~~~~~~~~~~~~~~~~~~

A descriptor write (``DESC_DATA``) and a window write (``WIN_CTRL`` with [8])
are refused while ``CONTROL.run`` or ``STATUS.running`` is set or any engine
is not idle. A refused
write changes nothing, sets the flag and counts in ``REFUSED``. Window reads
are always allowed. A window transfer whose device is in reset, or whose
``clk_mem`` or ``clk_cap`` is reset during the transfer, ends with the aborted
bit and the window error flag. A ``clk_cap`` reset before the device's
start-up training has passed holds the transfer instead (see Resets and
transfers in flight).

HyperRAM memory map
-------------------

Every device is laid out the same way. The host writes weights, biases and
descriptors; the rest is written by the FPGA.

=====================  =========  ============================================
Device address         Size       Contents
=====================  =========  ============================================
0x000000 + s·0x40000   256 KB     frame slot s (0 to 2)
0x0C0000               256 KB     free
0x100000               1 MB       weights and biases
0x200000               1 MB       feature map A
0x300000               1 MB       feature map B
0x400000               64 KB      tap (``TAP_BASE``)
0x410000               64 KB      final map (``FINAL_BASE``)
0x420000               3.9 MB     free, up to 0x7FFF7F
0x7FFF80               128 B      read-capture training pattern, written and
                                  read by the controller (trained read
                                  capture only)
=====================  =========  ============================================

Frame slot layout
~~~~~~~~~~~~~~~~~

A frame is written row by row. Each pixel takes four bytes (Y, Cb, Cr, 0), so
pixel (x, y) of an image of width W is at logical offset 4·(y·W + x).

Feature map layout
~~~~~~~~~~~~~~~~~~

A map of width W, height H and C channels is stored row by row. A row takes
W·C bytes. Inside a row the channels are grouped in blocks of ten, block b
holding channels 10b to 10b + n_b − 1 with n_b = min(10, C − 10b). Block b
starts at row offset 10·b·W, and in it pixel x holds its n_b channel bytes at
x·n_b. The byte of channel c at pixel (x, y) is therefore at logical offset

    y·W·C + 10·W·(c div 10) + x·n_b + (c mod 10)

where b = c div 10.

Striping
~~~~~~~~

A striped buffer spans a pair of devices, 2p and 2p + 1, at the same device
address D. Logical offset o lies in 128-byte burst k = o div 128, on device
2p + (k mod 2), at device address D + 128·(k div 2) + (o mod 128). When
``CONTROL.stripe`` is set, camera k writes its frames striped over devices
k and k xor 1 (pair p = k div 2). A striped engine copy stripes its input,
scratch and result maps over its pair, and reads weights from device 2p + 1
only. An unstriped buffer on device d maps offset o to address D + o.

Descriptor store
----------------

The store holds 32 descriptors of 32 bytes. Descriptor i is at byte offset
32·i. The engine runs descriptors 0 to ``LAYERS`` − 1 in order for each frame.
Descriptor 0 must be the first convolution.

======  =====  ===============================================================
Offset  Size   Field
======  =====  ===============================================================
0       1      kind: 0 first convolution, 1 depthwise-pointwise pair
1       1      flags: [0] depthwise ReLU, [1] pointwise ReLU, [2] weights
               cached, [3] last layer, [4] dense pointwise (pairs only)
2       1      stride, 1 or 2
3       1      depthwise shift, 0 to 31 (ignored for the first convolution)
4       1      pointwise shift, 0 to 31
5       1      band height G in output rows, at least 1
6       2      input width
8       2      input height
10      2      input channels (3 for the first convolution)
12      2      output channels
14      2      reserved, zero
16      4      input map device address (for the first convolution, slot 0;
               the engine adds 0x40000 times the slot number)
20      4      output map device address
24      4      weight device address
28      4      reserved, zero
======  =====  ===============================================================

The output width is (input width − 1) div stride + 1, and likewise the height.
Every layer pads by one pixel of value zero on each side. The weights-cached
flag may be set only when the layer's pointwise records (see below) number
512 or fewer. A pair takes at most 512 input channels, whether it is dense
or not, because the copy's depthwise kernel store holds 512 channels and
channels above them overwrite the kernels of the first ones. A block of a pair
of 512 channels takes 130 slots of the weight buffer, or 258 when it is dense,
so it always fits one half (512 slots). Bits [7:5] of the flags are reserved
and must be zero. The band height must satisfy G · output width · ⌈C_dw / 32⌉ · 32
≤ half the activation bank (16 KB per pixel lane group in S, 32 KB in F), where
C_dw is the depthwise channel count, or 56 for the first convolution. The
engine's row limit is input width × input channels ≤ 4096 bytes per pixel lane
group (8192 in F), and the first convolution's input width ≤ 1024 (2048 in F).
The copy checks none of these limits, so you must keep to them. A pair whose
input row is longer than the row limit is not refused. Its row wraps inside
the copy's line buffer, and the results of that frame are not those of the
model, but the frame runs to its end, its results are sent at the lengths in
``TAP_LEN`` and ``FINAL_LEN``, and no flag or counter shows it. Frames that
start after you write descriptors within the limits are exact.

Weight and bias format
----------------------

Depthwise section
~~~~~~~~~~~~~~~~~

A pair's weights begin with one 16-byte record per channel c, at weight address
+ 16·c. Bytes 0 to 8 are the 3×3 kernel as int8, in raster order
(k = 3·ky + kx). Bytes 9 to 11 are zero. Bytes 12 to 15 are the int32 bias.
The first convolution has no depthwise section.

Pointwise section
~~~~~~~~~~~~~~~~~

The pointwise section follows the depthwise section (at weight address +
16·C_in for a pair, at the weight address itself for the first convolution).
It holds one block per group of ten output channels, block b at section
offset b·(40 + 25·N_g), where N_g = C_in / 4 is the number of input groups
(14 for the first convolution, whose patch has 56 channels).

* Bytes 0 to 39 of a block are the ten int32 biases of lanes 0 to 9.
* Record g (0 to N_g − 1) follows at block offset 40 + 25·g. Bytes 2l and
  2l + 1 are the two int8 weights w0 and w1 of lane l. Byte 20 + (l div 2)
  holds lane l's indices in its low nibble for even l and its high nibble for
  odd l, with i0 in bits [1:0] and i1 in bits [3:2] of the nibble.

Lane l of block b computes output channel 10b + l. Lanes at and above n_b
carry zero weights and biases, and their results are not written. In group g
the lane adds w0·a[4g + i0] + w1·a[4g + i1] to its accumulator. There are
⌈C_out/10⌉·N_g records in a layer. For the first convolution the indices are
always i0 = 0 and i1 = 1.

Dense pointwise section
~~~~~~~~~~~~~~~~~~~~~~~

When flag [4] of a pair's descriptor is set, every block holds two records
per input group, and block b starts at section offset b·(40 + 50·N_g). The
ten biases come first as above, and record r (0 to 2·N_g − 1) follows at block
offset 40 + 25·r in the record format above. For input group g and lane l,
with the lane's dense weights w[c] over input channels c:

=========  =====================  =========  ==========================
Record     Weights w0, w1         Indices    Index byte (every lane pair)
=========  =====================  =========  ==========================
2g         w[4g], w[4g + 1]       0, 1       0x44
2g + 1     w[4g + 2], w[4g + 3]   2, 3       0xEE
=========  =====================  =========  ==========================

Record r of block b adds w0·a[4·(r div 2) + i0] + w1·a[4·(r div 2) + i1] to
lane l, with the indices as stored. There are ⌈C_out/10⌉·2·N_g records in a
dense layer, and its image is 25·⌈C_out/10⌉·N_g bytes longer than the sparse
one. The weights-cached rule above counts these records. The depthwise section
does not change.

Every layer's image must lie in the weight area of the memory map. A copy
reads its weights from its own device in S and from the odd device of its
pair in F, so you write each image on every device whose copy runs the layer.
A dense image takes a different size from the sparse image of the same pair,
so changing the set of dense pairs can move the weight address of later
layers. Write the images and descriptors of the new set while the scheduler is
stopped and every engine is idle, as for any weight write.

Dense layers at run time
~~~~~~~~~~~~~~~~~~~~~~~~

A copy takes the dense flag from each layer's own descriptor when it sets up
the layer, so dense and sparse pairs can follow each other in any order within
one frame, and a frame's results are bit-exact in either case. Whether a set
of dense pairs fits the frame period and the deadline is the host's to check
with the specification's dense budget (Dense mode). The device does not count
dense pairs and refuses none of them.

While a set of dense pairs runs, you must set ``WAIT_LIMIT`` to at most
100 ms less the set's budgeted frame with its reserve, less the queued
results of every copy (6.45 ms in S, 3.69 ms in F) and less 1.1 ms for a
HyperRAM device that goes down (see HyperRAM device down). A frame that
would otherwise reach the wire after the deadline is then dropped and counted
instead. ``python3 model/budget.py --dense`` prints this limit for a set
without the 1.1 ms. For example, F with pairs 3, 5 and 7 dense needs a
``WAIT_LIMIT`` of about 23 ms.

=====================================  =======================================
Case                                   Outcome
=====================================  =======================================
Flag [4] on a pair                     The pair's pointwise stage runs at half
                                       rate over the dense section.
Flag [4] on the first convolution      Ignored. The layer runs as usual.
Dense pair after a sparse one, or a    No cost beyond the usual set-up
sparse pair after a dense one          between layers. Nothing of one layer's
                                       mode carries into the next.
Dense records with other indices       Computed with the indices as stored,
                                       following the rule above. Not flagged.
Flag [4] with a sparse image at the    The copy reads 2·N_g records a block
weight address                         from the weight address on, beyond the
                                       image's end, and computes with them.
                                       Not flagged.
Cached flag on a dense layer whose     The layer streams its blocks once per
blocks overfill a weight buffer half   band with the same results.
More dense pairs than the budget       Every layer runs as written, and every
allows, and a frame with the reading   frame that runs is sent bit-exact.
of its results takes longer than       Each selected frame of the camera waits
66.7 ms                                longer for its copy than the one
                                       before, until one has waited
                                       ``WAIT_LIMIT``. That frame is dropped,
                                       counted in ``DROPPED[k]`` and flagged
                                       in ``FLAGS[6]`` (an interrupt when
                                       ``IRQ_EN[6]`` is set), and its results
                                       never come. This repeats for as long
                                       as the set stays. With ``WAIT_LIMIT``
                                       set as above, every result that is
                                       sent reaches the wire within 100 ms of
                                       its last pixel. With a larger
                                       ``WAIT_LIMIT`` a result can be later
                                       than 100 ms without a flag.
More dense pairs than the budget       Nothing is dropped while the camera
allows, and a frame with the reading   phases stay fixed. After a camera
of its results fits 66.7 ms            rejoins at a new phase, a frame that
                                       waits for its copy longer than
                                       ``WAIT_LIMIT`` is dropped and counted.
                                       With ``WAIT_LIMIT`` set as above, none
                                       is later than 100 ms.
=====================================  =======================================

You can see a late result only from the capture timestamp in its payload
header against ``TIME``, because no register counts late results.

Arithmetic
~~~~~~~~~~

For every output value the engine forms, in 32-bit two's complement with
wrap-around,

    s = Σ products + bias + (shift > 0 ? 2^(shift−1) : 0)

then y = s >> shift (arithmetic), then y = max(y, 0) if ReLU is set, then
saturates y to −128 … 127. The depthwise stage uses the depthwise shift and
ReLU flag, the pointwise stage the pointwise ones.

First convolution patch
~~~~~~~~~~~~~~~~~~~~~~~

A camera byte v enters as v − 128. For each output pixel the 27 taps are
numbered t = 3·(3·ky + kx) + ch, with ch 0, 1, 2 for Y, Cb, Cr, and tap 27 is
zero. Patch group g (0 to 13) holds taps 2g and 2g + 1 in positions 0 and 1 and
zero in positions 2 and 3. Padding taps are zero.

Datagrams
---------

Each processed frame gives two tensors, the tap and then the final map. Each is
cut into payloads of 1024 bytes, the last one shorter, and each payload goes
in its own UDP datagram in order of offset. Results never interleave. They
are sent in queue order, and every datagram of a result's tap and final map
leaves before the first datagram of the next result.

Frame layout
~~~~~~~~~~~~

==========  =====  ==========================================================
Offset      Size   Field
==========  =====  ==========================================================
0           7      preamble, 0x55 in every byte
7           1      start delimiter 0xD5
8           6      destination MAC (``MAC_DST``)
14          6      source MAC (``MAC_SRC``)
20          2      EtherType 0x0800
22          20     IPv4 header
42          8      UDP header
50          16     payload header
66          n      tensor bytes, n ≤ 1024
66 + n      4      FCS, CRC-32 of bytes 8 to 65 + n, least significant byte
                   first
==========  =====  ==========================================================

A frame is at least 64 bytes from destination MAC to FCS. A payload of one
byte gives 63, so such a frame is padded with one zero byte after the payload
and before the FCS, as usual for Ethernet; the IPv4 and UDP lengths do not
count the padding. At least 12 idle bytes separate frames.

IPv4 header: version 4 and IHL 5 (0x45), DSCP and ECN 0, total length
20 + 8 + 16 + n, identification counting up by one per datagram from 0 after
the ``clk_eth`` reset, flags and fragment offset 0x4000 (don't fragment), TTL
64, protocol 17, header checksum, ``IP_SRC``, ``IP_DST``.

UDP header: source and destination port from ``UDP_PORTS``, length 8 + 16 + n,
checksum over the pseudo-header, UDP header and payload as in RFC 768, with 0
sent as 0xFFFF.

Payload header
~~~~~~~~~~~~~~

======  =====  ==============================================================
Offset  Size   Field
======  =====  ==============================================================
0       1      version, 1
1       1      camera, 0 to 3
2       1      tensor: 0 tap, 1 final map
3       1      flags: [0] last payload of the tensor
4       2      frame sequence number of the camera, wrapping at 2^16
6       2      reserved, zero
8       4      capture timestamp in µs, ``TIME`` when the last input pixel
               that the frame's resampling reads was captured: column x0 +
               width − 1 of crop row min(((H_o − 1) · STEP_Y >> 16) + 1,
               height − 1)
12      4      byte offset of this payload in the tensor
======  =====  ==============================================================

The tensor bytes are the tensor's logical bytes from that offset, in the
feature map layout above.

HyperRAM as used
----------------

The controller writes the device's configuration register 0 with 0x8F1F after
the power-up wait and after every ``clk_mem`` reset, before any burst: normal
operation (no deep power down), drive strength 000, initial latency 6 clocks,
fixed latency (always double), legacy wrap and 32-byte wrap length, which no
command uses because every command asks for a linear burst. The write is a
register-space write without latency: command-address 0x60_0001_0000_00, then
one word, 0x8F on the rising CK edge and 0x1F on the falling one, RWDS not
driven, CS# low for 45 ns. CK runs at 100 MHz. A burst is:

1. CS# falls, and three CK cycles carry the 48-bit command-address, most
   significant byte first: [47] read, [46] 0 (memory space), [45] 1 (linear
   burst), [44:16] word address [31:3], [15:3] zero, [2:0] word address [2:0].
   The word address is the byte address divided by two.
2. The controller waits 2 × 6 clocks of latency from the fourth CK edge of
   the command.
3. Data moves as 16-bit words, one per CK cycle, the even byte first. Writes
   drive RWDS as a mask (high masks the byte). Reads sample DQ against RWDS
   as in the interface timing document.
4. CS# rises with CK low, after the last whole word. It is low for at most
   795 ns in every transfer, inside the 1 µs tCSM of the industrial plus
   range.

Every burst stays inside one 128-byte aligned block. The arbiter issues one
burst at a time. CS# never rises during the command-address, the latency or
between the two bytes of a word, also not on a soft reset of ``clk_mem`` or
``clk_cap``. Only the pin reset, which also pulls ``hr_reset_n`` low, or a loss
of PLL A's lock can cut a transfer.

The fitted part is the S27KS0641 (1.8 V, 64 Mbit), run at 100 MHz, and the pin
and bank plan gives what the board must meet.

HyperRAM read-capture training
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each controller trains its device after the power-up wait and after every
reset of ``clk_mem`` or ``clk_cap``, before it takes a command, then once
after each ``frame_done`` of the camera that paces the device, and at the
latest 100 ms after the previous training began. Camera d paces device d when
it is enabled, otherwise camera d xor 1 does when ``CONTROL.stripe`` is set and
it is enabled. A training is seen on the bus as one 64-word write of the
pattern to 0x7FFF80 followed by 64-word reads of it: 64 in the sweep, up to
four to verify, and one more when a failed try restores the previous
setting. A try of a down device has no pattern write. When
``CONTROL.stripe`` is set, the two devices of a pair share one 100 ms timer
and start every training together. The pattern's byte i is
0xFF or 0x00 for i < 32, 0xAA or 0x55 for i < 64 (the first value at even
i), 1 << (i mod 8) for i < 96 and i for the rest. A training in service
holds its device for at most 70 µs, or 513 µs when it needs all eight of
its tries (see HyperRAM device down).

Until the first training after the power-up wait or a reset has passed, the
controller takes the camera port's writes between the training's transfers,
one burst after each, and no other command. A frame that starts at the
release of a reset is therefore written whole. A start-up try then lasts at
most 119 µs.

A port read fails when it went on the bus and ends with a marker error (an
RWDS level wrong on one of its bytes) or with words missing while the I/O
block is up. It then ends with ``resp_abort``. The first failed port read
after a reset of ``clk_mem`` or ``clk_cap``, or after a rejoin, asks for a
training at once.

From the host you see the result in ``CAPTURE[d]``, and a capture fault as
``FLAGS[10]`` and one more in ``CAPTURE_FAULTS[d]``. A capture fault is a
training try that fails while the device is not down, or a failed port
read.
The reads of a training never count as faults of their own. An aborted engine
read aborts that copy's frame, which counts in ``ABORTED[k]`` and sets
``FLAGS[7]``, and an aborted output-reader read is read again while the
device is not down. A training that fails in service leaves the previous
setting in use when one pattern read still passes with it, and ``CAPTURE[d]``
bit 17 shows it.

HyperRAM device down
~~~~~~~~~~~~~~~~~~~~

A device is down while no read-capture setting passes on it, and
``CAPTURE[d]`` bit 18 shows it. It goes down when one of these happens:

* the three tries of its start-up training fail;
* a training in service fails eight tries in a row, and the previous
  setting fails its check read after each of them;
* a port read fails after an earlier failed port read, with no reset of
  ``clk_mem`` or ``clk_cap`` and no rejoin between them.

A down device costs only the camera that needs it, as a lost camera link
does. Camera k needs device k, and device k xor 1 as well when
``CONTROL.stripe`` is set. In S a device serves one camera, and in F either
device of pair p serves camera 2p. Every other camera's datagrams keep
coming, bit-exact and delayed by at most 1.1 ms when the device goes down.

=============  ========================================  ======================
Requester      A command to a down device                Counted in
=============  ========================================  ======================
Camera port    Every frame that starts while a device    ``SKIPPED[k]`` for
               it needs is down is skipped, and nothing  each skipped frame.
               is written. A frame being written when    The abandoned frame
               the device goes down is abandoned at its  is not counted.
               next write.
Engine copy    Ends with an abort, and the copy aborts   ``ABORTED[k]`` and
               its frame.                                ``FLAGS[7]``
Output reader  The camera's result is given up before    ``ABORTED[k]`` and
               its next burst, or after a burst that     ``FLAGS[7]``
               ended with an abort. Payloads already
               handed to the MAC are sent, and the
               result's last datagram never comes. The
               reader goes on with the next result.
Host window    Ends with ``WIN_STATUS[2]`` and the       ``FLAGS[9]``
               window error flag.
=============  ========================================  ======================

A command that the controller took before the device went down runs as usual.
A command offered while a down device trains waits for the training, at most
61 µs, and runs as usual when the training passes.

You see bit 18 within 34 ms after the device fails, when a camera that needs
it is enabled, which is within two frame times. The first training after the
failure comes with the first failed port read, the pacing camera's next
``frame_done`` (at most 33.4 ms) or the 100 ms limit, its tries take at most
513 µs, and ``CAPTURE[d]`` follows within 1 µs. Each failed try and each
failed port read before the device is down also sets ``FLAGS[10]``.

While the device is down it is trained again on every request of its pacer,
one try each, on the pattern that the training block held before the outage,
without writing it. Its pacing camera completes no frame meanwhile, so a try
comes every 100 ms. A failed try leaves the device down and counts only in
``CAPTURE[d]`` bits [31:24]. When a try passes, bit 18 clears, bits [14:0]
show the new setting and the device takes commands again. Its camera writes
from its next frame start. The scheduler keeps the alternation of its
selection through the outage, so the first or the second complete frame after
that start is processed. No reset is needed, and a reset of ``clk_mem`` or
``clk_cap`` brings the device back through a start-up training as well.

A device that went down for its read capture alone keeps its contents and
rejoins. A device that lost its contents has lost the pattern too, so it
stays down, its camera stays out and the other cameras run on. A short loss
of supply that keeps the pattern and changes other cells is not detected. A
window write into the training block while the device is down keeps it down
as well. To bring a device back that stays down, choose a time at which the
other cameras may stop, clear ``CONTROL.run``, wait until ``STATUS.running``
clears, reset ``clk_cap`` (``RESET`` bit 1), whose start-up training writes
the pattern again, write the device's weights through the window and set
``CONTROL.run`` again. The reset aborts the frames that run on the other
devices, which count in ``ABORTED``.

Where requests meet
-------------------

This section gives the outcome wherever two requests can meet on one address
or resource, and says so where the order is free.

=====================================  =======================================
Case                                   Outcome
=====================================  =======================================
Host window and engine on one device   A window write is refused as given
                                       under When writes are refused, on every
                                       device. A window read is never refused.
                                       It is one burst, served between the
                                       engine's bursts in round-robin order, so
                                       it sees each engine burst wholly or not
                                       at all.
Camera and engine on one slot          The scheduler locks a selected slot
                                       until conv1 has read it, or until it
                                       is dropped or its frame aborted. The
                                       camera never writes a locked slot. It
                                       takes the next slot in ring order that
                                       is neither locked nor still being
                                       written, or skips the frame and counts
                                       it in ``SKIPPED``.
Copies reading the descriptor store    Reads are served one at a time in
                                       round-robin order. Each copy sees the
                                       stored contents, which cannot change
                                       while any copy runs.
Bursts of one port                     Complete in the order issued. A read
                                       after a write of the same port sees the
                                       written data, unless the write ended
                                       with an abort; a requester drops every
                                       response after its first abort.
Bursts of different ports              Round-robin, in free order.
Register write to a domain in reset    Lands in the register. The domain loads
                                       its copy when it leaves reset.
``RESET`` bit 0 or 1 set during a      Each device's transfer runs to its end,
HyperRAM transfer                      and no new burst starts. The reset
                                       asserts once every controller is
                                       parked, at most 1.34 µs after the
                                       write. Commands offered meanwhile wait
                                       and are lost with a ``clk_mem`` reset,
                                       or end with an abort while ``clk_cap``
                                       is held, unless the start-up training
                                       has not yet passed (see Resets and
                                       transfers in flight).
Done with a stale tag                  Ignored and counted in ``STALE``.
Descriptor or window write at run      Refused, flagged and counted, as given
                                       under When writes are refused.
Two results ready at once              Sent in the order their done reports
                                       reached the scheduler, lowest camera
                                       first when in the same cycle.
Two done reports in one cycle          Each is taken in that cycle. Results
                                       are queued lowest camera first, a done
                                       with another tag counts in ``STALE``
                                       once per copy, and a ``conv1_done`` and
                                       ``done`` of one copy in one report
                                       release its lock once.
Two copies ready to start at once      The lowest camera starts. The other
                                       starts in a later cycle if it is still
                                       ready then.
Selected frame while one still waits   The new frame is dropped at once,
                                       counted in ``DROPPED`` and flagged, and
                                       takes no lock, so the older frame keeps
                                       its turn.
Wait limit and start in one cycle      The frame is dropped and not started.
Cameras k and k xor 1 at device k      With ``CONTROL.stripe`` set both write
                                       through device k's camera port. The
                                       merger alternates when both wait.
HyperRAM refresh and a burst           The device refreshes itself. Every
                                       burst waits the double latency whether
                                       a refresh collides with it or not, so a
                                       refresh never shows at a port. CS# is
                                       low for at most 795 ns, which leaves
                                       the device time to refresh between
                                       bursts.
Window write and camera writes         Not refused. The bursts land in
                                       arbitration order, each one whole.
Window write to an unsent result       Not refused once ``STATUS.running`` is
                                       clear. The output reader sends what it
                                       finds when it reads each burst.
Run set during a window write          Not held back. A copy can start, and
                                       read the weights, before the write
                                       lands, so wait until
                                       ``WIN_STATUS.busy`` clears before you
                                       set ``CONTROL.run``.
Window start while a transfer runs     Not started, and the window error flag
                                       is set. ``WIN_STATUS`` keeps describing
                                       the running transfer.
SPI window write while busy            The bytes are dropped and the window
                                       error flag is set, so a transfer always
                                       moves the buffer as it was when it
                                       started.
SPI window read during a read          Returns the buffer as it is, partly
                                       filled, with no flag. Read it after
                                       ``WIN_STATUS.busy`` clears.
Port command during a training         Waits and is not aborted. A training
(trained capture)                      in service holds it for at most
                                       70 µs, or 513 µs when all its tries
                                       fail. A start-up training holds it
                                       through every try, at most 355 µs
                                       from the release, and a ``clk_cap``
                                       reset asked for before that training
                                       passes adds its hold. A training
                                       starts once the transfer on the bus
                                       has ended, and the ports resume in
                                       round-robin order after it. In a
                                       start-up training a camera write is
                                       taken after each of the training's
                                       transfers.
Port command to a down device          Ends with an abort and no transfer,
                                       after a training that runs when it is
                                       offered. See HyperRAM device down.
Window write to the training block     Not refused. The next training writes
(trained capture)                      the pattern again before it reads. A
                                       window read of the block returns the
                                       pattern or what was written since.
Reset of ``clk_mem`` or ``clk_cap``    The transfer on the bus ends, the
during a training (trained capture)    training is dropped, and the device
                                       trains again after the release.
                                       Camera writes offered after the
                                       release are taken between that
                                       training's transfers. Other commands
                                       wait for it and are not aborted.
Descriptor write while a copy reads    Refused. A copy reads descriptors only
                                       between its start and its done, and
                                       ``STATUS.running`` is set over that
                                       time. ``DESC_DATA`` reads use the
                                       store's other port and are always
                                       allowed.
=====================================  =======================================

Resets and transfers in flight
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A soft reset of one domain ends the transfers that cross into it as below.
Bursts of any port that the table does not name run on. The clock and reset
plan gives what each reset keeps and clears.

===============  ================  ===========================================
Reset            In flight         Outcome
===============  ================  ===========================================
``clk_ctl``      SPI transaction   The transaction that carries the control
                                   reset is cut. The receiver waits for CS#
                                   high, and the next transaction works.
``clk_ctl``      Window transfer   A transfer already started can still run on
                                   the device, and ``WIN_STATUS.busy`` stays
                                   set until it has ended. Its outcome is not
                                   reported. ``WIN_STATUS[2:1]`` keep their
                                   values and no flag is set, so repeat the
                                   transfer.
``clk_ctl``      MDIO frame        Lost. ``PHY_CTRL`` and the PHY reset pin
                                   keep their level.
``clk_ctl``      Anything else     Runs on. Counter and flag events that cross
                                   during the reset are lost.
``clk_mem``      Window transfer   Ends at once with ``WIN_STATUS[2]`` and the
                                   window error flag. The burst on the bus is
                                   cut, so a write may have written part of
                                   its data.
``clk_mem``      Engine burst      Ends with an abort, and the copy aborts its
                                   frame. Its done with abort reaches the
                                   restarted scheduler and counts in
                                   ``STALE``, not in ``ABORTED``.
``clk_mem``      Camera write      The burst on the bus is cut and the frame
                                   is abandoned without a count. The port
                                   restarts with sequence 0 and slot 0, and
                                   its link is down until the next frame
                                   start.
``clk_mem``      Datagram          The frame on the wire and the payloads
                                   already in the framer are sent. The rest of
                                   that result and every queued result are
                                   lost without a count.
``clk_mem``      SPI transaction   Works. ``STATUS`` bits 0, 11:8, 16, 18
                                   and 23:20 read 0 until ``clk_mem`` is
                                   back. ``TIME`` keeps counting.
``clk_cap``      Window transfer   The burst is cut and the transfer ends with
                                   ``WIN_STATUS[2]`` and the window error
                                   flag. One started while the I/O blocks are
                                   in reset ends the same way without a burst.
``clk_cap``      Engine burst      Ends with an abort. The copy aborts its
                                   frame, which counts in ``ABORTED`` and is
                                   flagged. A frame started while ``clk_cap``
                                   is held aborts at its first burst.
``clk_cap``      Camera write      The frame loses a write and is abandoned
                                   without a count.
``clk_cap``      Datagram          The reader reads the aborted burst again
                                   until it succeeds, so the datagrams come
                                   later and unchanged. A result that needs a
                                   device that is down is given up instead
                                   (see HyperRAM device down).
``clk_cap``      SPI transaction   Works.
``clk_eng``      Engine burst      The copy's port closes. A burst that the
                                   controller has taken runs to its end on the
                                   bus, with every later write byte masked,
                                   and is not answered. The running frame
                                   counts in ``ABORTED`` and is flagged, and a
                                   slot that conv1 was still reading stays
                                   locked for 1 ms.
``clk_eng``      Anything else     Runs on. ``ENGINE``, ``STATUS[7:4]`` and
                                   ``STATUS[18]`` read 0 until ``clk_eng`` is
                                   back, and meanwhile only ``CONTROL.run``
                                   and ``STATUS.running`` refuse descriptor
                                   and window writes.
``clk_eth``      Datagram          TX_EN falls within one cycle and the frame
                                   on the wire is cut. The result being sent,
                                   and every earlier result whose last
                                   datagram had not left, count in ``ABORTED``
                                   and are flagged. Identification restarts at
                                   0.
``clk_eth``      Anything else     Runs on. A ``TX_FRAMES`` event crossing at
                                   the reset is lost.
``rgmii_rxc``    Received frame    Not counted. Counting resumes with the next
                                   frame.
``cam_pclk[k]``  Camera write      Bursts already taken finish, and the frame
                                   is abandoned. The next frame start begins a
                                   frame as usual. Other cameras run on.
Pin reset        Everything        Every transfer is cut, ``hr_reset_n`` and
                                   ``phy_reset_n`` go low, and every register,
                                   counter and flag returns to its reset
                                   value.
===============  ================  ===========================================

A ``clk_cap`` reset that is asked for before a device's start-up training
has passed (after the power-up wait or a reset of ``clk_mem`` or ``clk_cap``)
changes the ``clk_cap`` rows for that device. Its controller takes no command
while the I/O block is in reset, so no transfer ends with an abort. Engine,
output-reader and window commands wait through the hold and the start-up
training after it, and ``WIN_STATUS.busy`` stays set meanwhile. Camera writes
wait as well, and a frame whose pixels fill the camera's 16-burst frame
buffer during the hold is abandoned without a count.

After a reset ends, an access behaves as in normal operation once the crossing
it uses has reopened. An SPI transaction that starts at least 1 µs after the
control reset command works. A window transfer started once ``STATUS[16]`` is
set again after a ``clk_mem`` reset runs normally, because the window crossing
opens before that bit is set, and one started earlier ends with
``WIN_STATUS[2]`` and the window error flag. After a ``clk_cap`` reset
``STATUS[17]`` can be set up to about 40 ns before the I/O blocks are up, and
a burst that the controller takes in that time ends with an abort. No window
transfer can start that early over SPI. After a ``clk_eng`` reset the
scheduler starts the next selected frame once the copy's interface has
reopened and the copy shows idle, and after a camera's reset its next frame
start begins a frame.

Register writes while a domain runs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A domain's copy of the registers follows a write within two handshakes of its
crossing, about 200 ns. Each handshake carries every field of the domain from
one ``clk_ctl`` cycle, so the fields of one register always arrive together.
The copy is used as follows.

===================================  =========================================
Register                             Takes effect
===================================  =========================================
``CONTROL.run``                      In the scheduler. Clearing it stops
                                     selection and starts, and a running frame
                                     finishes and sends its results.
Camera enable bits                   In the scheduler and at the camera's next
                                     frame start. A frame in progress
                                     completes.
``CONTROL.stripe``                   At each camera's next frame start and at
                                     the output reader's next result.
Camera blocks                        At the camera's next frame start.
                                     Registers written in separate
                                     transactions can straddle a frame start,
                                     so clear the camera's enable bit while
                                     you change its block.
``WAIT_LIMIT``                       At once. A waiting frame that has waited
                                     as long as the new limit is dropped.
``LINK_LIMIT``                       At once, against the time since the
                                     camera's last frame start.
``TAP_*``, ``FINAL_*``               When the output reader takes its next
                                     result from the queue, also for results
                                     queued before the write.
``LAYERS``                           Not refused while running. A copy
                                     compares its layer count with its copy of
                                     ``LAYERS`` at the end of every layer, so
                                     a write during a frame changes how many
                                     layers that frame runs. Write it only
                                     while ``STATUS.running`` is clear.
``MAC_*``, ``IP_*``, ``UDP_PORTS``   Between datagrams. Each datagram uses one
                                     consistent set, but registers written in
                                     separate transactions can straddle a
                                     datagram, so change them while no result
                                     is being sent.
``RESET``, ``IRQ_EN``, ``PHY_CTRL``  In ``clk_ctl``, one cycle after the
                                     write. A set bit 0 or 1 of ``RESET``
                                     waits until every HyperRAM transfer has
                                     ended, at most 1.34 µs after the write.
``WIN_ADDR``                         With the next window transfer. A running
                                     transfer keeps the address it started
                                     with.
===================================  =========================================
