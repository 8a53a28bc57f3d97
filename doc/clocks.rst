Clock and reset plan
====================

Every internal clock comes from the 25 MHz reference through three PLLs. The
four cameras and the PHY bring their own clocks, which the design treats as
asynchronous to everything else. Each clock domain has a reset request of its
own, driven by one reset controller on ``clk_ctl``, and the pin reset resets
every domain at once.

Clocks
------

``clk_ref`` enters on A6, a PLL input pin of bank 0 (see the pin and bank
plan). ``rtl/ctl/clocks.sv`` sets the three ``EHXPLLL`` instances as follows.
Every PLL runs its phase detector at 25 MHz and feeds back from CLKOP.

=====  ========  =========  ==========  ======  =======
PLL    CLKI_DIV  CLKFB_DIV  Feedback    fPFD    VCO
=====  ========  =========  ==========  ======  =======
A      1         4          CLKOP / 6   25 MHz  600 MHz
B      1         1          CLKOP / 18  25 MHz  450 MHz
C      1         5          CLKOP / 5   25 MHz  625 MHz
=====  ========  =========  ==========  ======  =======

The VCO runs at fPFD · CLKFB_DIV · the CLKOP divider. PLL B's CLKOP exists
only as its 25 MHz feedback, because 90 MHz is not a whole multiple of any
legal phase-detector frequency from 25 MHz.

=====  ======  =======  ======  ======  =========  =====  ============
PLL    Output  Divider  CPHASE  FPHASE  Frequency  Phase  Net
=====  ======  =======  ======  ======  =========  =====  ============
A      CLKOP   6        5       0       100 MHz    0°     ``clk_mem``
A      CLKOS   3        2       0       200 MHz    0°     ``clk_cap``
A      CLKOS2  12       11      0       50 MHz     0°     ``clk_ctl``
B      CLKOP   18       17      0       25 MHz     0°     feedback only
B      CLKOS   5        4       0       90 MHz     0°     ``clk_eng``
C      CLKOP   5        4       0       125 MHz    0°     ``clk_eth``
C      CLKOS   5        5       2       125 MHz    90°    ``clk_eth90``
=====  ======  =======  ======  ======  =========  =====  ============

An output is at 0° when its CPHASE is its divider minus one and its FPHASE is
0. CPHASE adds whole VCO periods and FPHASE eighths of one, so ``clk_eth90``
is 1.25 periods of the 625 MHz VCO (2 ns) after ``clk_eth``. The three
outputs of PLL A rise together, which the phase indicator between ``clk_mem``
and ``clk_cap`` relies on. Every PLL has the loop filter settings that ecppll
gives (``ICP_CURRENT`` 12, ``LPF_RESISTOR`` 8, ``MFG_ENABLE_FILTEROPAMP`` 1,
``MFG_GMCREF_SEL`` 2), its lock is not sticky, and its standby, reset and
dynamic phase inputs are tied low. ``flow/check_plls.py`` reads the
synthesized PLLs in CI and fails when a phase detector or VCO leaves its
range, a loop filter setting differs or a clock of the table is missing.

Six clocks come from pins. The LPF gives each of them its frequency, so
nextpnr times the logic behind them.

===============  =========  ================  ==========================================
Clock            Frequency  Balls             Source
===============  =========  ================  ==========================================
``clk_ref``      25 MHz     A6                board oscillator, reference of the PLLs
``cam_pclk[k]``  74.25 MHz  G3, G2, J19, L20  deserializer k, drifting, below ``clk_mem``
``rgmii_rxc``    125 MHz    D11               PHY receive clock
===============  =========  ================  ==========================================

Clock network
~~~~~~~~~~~~~

In the eight runs of the release of commit e58f079, nextpnr put eleven nets on
the global network: the six PLL outputs in use, ``rgmii_rxc`` and the four
pixel clocks. It placed PLL C in the upper-left corner beside the reference
pin, PLL A in the upper-right corner and PLL B in the lower-left corner, and
it did not put ``clk_ref`` on a global net, so the reference reaches PLL A and
PLL B through general routing. The buffers of ``clk_eng`` and the pixel
clocks sit at the left and right edges (``LDCC``, ``RDCC``), and those of the
other PLL outputs and ``rgmii_rxc`` at the top edge (``TDCC``). Each pixel
clock reaches its buffer over its pin's dedicated clock input. nextpnr's
graph has no such path for the ``rgmii_rxc`` pad except through a
``DLLDELD``, which the design does not use, so that clock reaches its buffer
through general wiring. In the release the router chose that route anew in
every run, and it took 0.550 to 0.574 ns in seven of them and 0.784 to
0.946 ns in S seed 4. ``flow/rxc_route.py`` now binds the net before routing
to the fastest route in the graph, nine pips into ``TDCC1`` at 0.550 to
0.574 ns, and a run fails when the routed net leaves those pips. So far only
two routes of the shell alone have used the lock. nextpnr gives every global
buffer and global net no delay, so the interface timing document assumes the
network's delay.

Domains
-------

===============  ==========  ==========================================================
Domain           Clock       Logic
===============  ==========  ==========================================================
``clk_ctl``      50 MHz      SPI slave, register bank, reset controller, host side of
                             the memory window, host port of the descriptor store, MDIO
``clk_mem``      100 MHz     HyperRAM controllers, arbiters and port slices, camera
                             ports after their FIFOs, link monitors, scheduler and the
                             1 MHz time base, output reader, memory side of the window
                             and of the engine crossings, HyperRAM reset
``clk_cap``      200 MHz     HyperRAM I/O blocks: DQ, RWDS, CS# and CK cells and read
                             capture
``clk_eng``      90 MHz      engine copies and the engine read port of the descriptor
                             store
``clk_eth``      125 MHz     framer, MAC and RGMII transmit data cells
``clk_eth90``    125 MHz     RGMII TXC output cell only
``rgmii_rxc``    125 MHz     RGMII receive cells and receive frame events
``cam_pclk[k]``  74.25 MHz   camera k's input registers and the write side of its
                             pixel FIFO
===============  ==========  ==========================================================

``clk_mem`` and ``clk_cap`` are phase-aligned outputs of one PLL and exchange
data through single-cycle paths with a phase indicator. ``clk_eth90`` drives
one output cell from a constant pattern and exchanges no data. Every other
pair of domains is asynchronous. The specification lists every crossing, its
direction and its synchronizer under Clock crossings.

Resets
------

Sources
~~~~~~~

==========================  ===================================================
Source                      Requests asserted
==========================  ===================================================
``rst_n`` low (C7)          all ten at once, and the held registers, counters,
                            flags, ``hr_reset_n`` and ``PHY_CTRL``
PLL A unlocked              all ten, at once
PLL B unlocked              ``clk_eng``
PLL C unlocked              ``clk_eth``
``RESET`` bit set           that bit's domain, for as long as the bit is set
SPI command 0xC5 0x3A       ``clk_ctl``, for 16 ``clk_ctl`` cycles
==========================  ===================================================

The reset controller (``reset_ctl``) runs on ``clk_ctl`` and drives one
registered request level per domain, in the order of the specification's
Reset wiring table. Because PLL A makes ``clk_ctl``, the pin reset and PLL A's
lock act on the controller through an asynchronous reset, which sets every
request without waiting for a clock edge. The locks of PLL B and PLL C pass a
two-flop synchronizer, so their requests rise two to three ``clk_ctl`` cycles
after the lock falls. ``STATUS[13]`` shows all three locks through the same
synchronizer.

Synchronizers
~~~~~~~~~~~~~

Every reset is asserted asynchronously and released through two flip-flops in
the clock of the logic it resets.

====================================  ==============================================
Logic                                 Reset
====================================  ==============================================
A unit's own logic                    ``rst_sync`` of its domain's request, in its
                                      own clock
Each side of a crossing               ``rst_sync`` of the OR of both domains'
                                      requests, in that side's clock, so both sides
                                      close together
HyperRAM I/O block                    ``rst_sync_high`` of the ``clk_mem`` or
                                      ``clk_cap`` request, active high, then one
                                      register beside the pins
HyperRAM controllers                  the ``clk_mem`` and ``clk_cap`` requests
                                      through one ``clk_ctl`` register per device,
                                      one cycle after the other ``clk_mem`` units
Device reset (``hram_reset``)         ``rst_sync`` in ``clk_mem`` of the pin reset
                                      alone
1 MHz time base and ``TIME``          ``rst_sync`` in ``clk_mem`` of the pin reset
                                      alone (``time_reset_sync``)
Registers, counters, flags            the pin reset through ``rst_sync`` in
                                      ``clk_ctl``
``phy_reset_n``                       none, the pin follows ``PHY_CTRL[0]``
RGMII DDR cells                       none
====================================  ==============================================

``rst_sync`` and ``rst_sync_high`` start in reset after configuration, so no
domain runs before its first clock edges. A crossing side reports itself up
to its peer through a two-flop level, and the crossing opens only when both
sides are up.

Release after the pin reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Counted from the later of ``rst_n`` rising and PLL A locking:

1. The reset controller leaves reset after two ``clk_ctl`` edges, and the
   register bank with it.
2. On the third ``clk_ctl`` edge the requests of ``clk_ctl``, ``clk_mem``,
   ``clk_cap``, ``rgmii_rxc`` and the four cameras fall, because ``RESET`` is
   0. The requests of ``clk_eng`` and ``clk_eth`` fall two edges later, once
   the PLL locks have passed their synchronizer.
3. Each domain leaves reset two edges of its own clock after its request
   falls. The HyperRAM controllers follow one ``clk_ctl`` cycle later.
4. Each domain loads its copy of the configuration through its ``cfg_copy``
   crossing, and the units that use it wait until it is loaded. Each crossing
   opens once both of its sides are up.
5. ``hr_reset_n`` rises 32 ``clk_mem`` cycles (320 ns) after the pin reset is
   released in ``clk_mem``, and the power-up wait ends 15,000 cycles
   (150 µs) later. Each controller then writes configuration register 0 and
   trains its read capture before it takes a port command, apart from the
   camera writes that it takes between the training's transfers (interface
   timing document, When training runs).
6. ``phy_reset_n`` stays low until the host clears ``PHY_CTRL[0]``.

Soft resets
~~~~~~~~~~~

A ``RESET`` bit asserts its domain's request one ``clk_ctl`` cycle after the
register write, and the request falls one cycle after the write that clears
the bit. Bits 0 and 1 (``clk_mem`` and ``clk_cap``) are the exception. Their
write first asks every HyperRAM controller to end its transfer
(``memory_drain``), and the request asserts once all four report themselves
parked, or after 64 ``clk_ctl`` cycles if one does not, at most 1.34 µs after
the write. This keeps CS# from being cut in the middle of a transfer
(specification, Reset sequencing).

The control reset takes effect when the last bit of 0x3A has been
received, holds the request for 16 cycles, and the ``clk_ctl`` logic leaves
reset about 25 cycles (500 ns) after that bit. Keep CS# high for at least
1 µs after the command before you start the next transaction. After a soft
reset the domain leaves reset in the order of steps 3 and 4 above.

``STATUS[23:16]`` shows when a domain has come back. Each bit is the level
below, passed through two flip-flops into ``clk_ctl`` and cleared while the
domain's request is high.

==========  ===============  ==============================================
STATUS bit  Domain           Set when
==========  ===============  ==============================================
16          ``clk_mem``      the ``clk_mem`` configuration copy is loaded
17          ``clk_cap``      the HyperRAM power-up wait has ended
18          ``clk_eng``      all four engine interface crossings are open
19          ``clk_eth``      the ``clk_eth`` configuration copy is loaded
20 to 23    ``cam_pclk[k]``  camera k's link is up
==========  ===============  ==============================================

Note that bit 17 does not follow the I/O blocks, which come up about 40 ns
after the ``clk_cap`` request falls, and that a camera bit stays clear until
the camera's next frame start, since the link is down until then.

What each reset keeps
~~~~~~~~~~~~~~~~~~~~~

Configuration registers, counters, flags, ``IRQ_EN``, ``host_irq_n`` and the
``PHY_CTRL`` level are cleared only by the pin reset. The descriptor store and
the window buffer are block RAMs that no reset clears, so they keep their
contents through the pin reset too, and only configuration sets them to zero.
Every domain reloads its configuration copy when it leaves reset, so no domain
runs on defaults while the registers say otherwise.

=================  ======================================  ======================================
Reset              Cleared                                 Kept
=================  ======================================  ======================================
``clk_ctl``        SPI receiver and decoder, the host      every register, counter and flag,
                   side of a window transfer, the MDIO     the window buffer, the descriptor
                   master and ``MDIO_CMD``, counter and    store, the other domains' copies of
                   flag events in their crossings          the configuration, ``phy_reset_n``
``clk_mem``        controllers, camera ports after their   HyperRAM contents and device state,
                   FIFOs (frame sequence from 0, next      ``device_ready``, registers,
                   frame to slot 0, links down), the       counters, an engine's pending done
                   scheduler (waiting and running frames,  report, the engine crossing's count
                   locks, tag counter from 0, result       of outstanding commands, the 1 MHz
                   queue), output reader, window memory    time base and ``TIME``
                   side
``clk_cap``        I/O blocks and the controllers' links   controller state, HyperRAM contents
                   to them, ``CAPTURE[d]`` bits [18:16]
                   (the capture is trained again after
                   the release)
``clk_eng``        engine copies, descriptor read port,    descriptor store, weights in HyperRAM
                   reports waiting in the engine
                   interface crossing
``clk_eth``        framer and MAC, IPv4 identification     the scheduler's result queue
                   from 0, payload buffer handshake
``rgmii_rxc``      receive capture and its events          ``RX_FRAMES`` and ``RX_ERRORS``
``cam_pclk[k]``    camera k's input registers and FIFO     frame sequence, slot ring, link
                                                           state
PLL A unlocked     every domain, as the pin reset          registers, counters, flags,
                                                           HyperRAM devices, ``phy_reset_n``
=================  ======================================  ======================================

``TIME`` and the capture timestamps keep counting through a ``clk_mem``
reset, because the time base takes the pin reset alone. What a reset does to
transfers in flight is given in the interface document under Where requests
meet, and the effect on each unit in the specification under Resets.
