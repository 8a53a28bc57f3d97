Pin and bank plan
=================

The design uses 148 of the 205 user I/O of the LFE5U-85F-8BG381, in the six
banks that the CABGA381 package bonds for user logic. Both variants use the
same pins, the same I/O standards and the same LPF. Every ball is chosen by
``flow/pinplan.py`` from a few placement rules and the package database of the
Trellis tools (the ``iodb.json`` of the LFE5U-85F), and the script writes both
``constraints/hamble_cnn.lpf`` and the pin table at the end of this document.
To move a pin, you change the rules in the script and run it again. CI runs
``flow/pinplan.py --check``, which fails when the committed LPF or table differ
from what the script writes.

Banks
-----

The board fixes the bank voltages. Every pin is LVCMOS at its bank's VCCIO.

======  ============  =====  ========  ======================================  ========
Bank    Side          VCCIO  Standard  Contents                                Pins
======  ============  =====  ========  ======================================  ========
7       left, upper   1.8 V  LVCMOS18  camera 0, HyperRAM 0, ``hr_reset_n``    32 of 32
6       left, lower   1.8 V  LVCMOS18  camera 1, HyperRAM 1                    31 of 33
2       right, upper  1.8 V  LVCMOS18  camera 2, HyperRAM 2                    31 of 34
3       right, lower  1.8 V  LVCMOS18  camera 3, HyperRAM 3                    31 of 33
1       top, right    2.5 V  LVCMOS25  RGMII, MDC, MDIO, PHY reset, PHY        16 of 33
                                       interrupt
0       top, left     3.3 V  LVCMOS33  host SPI, interrupt to the host,        7 of 27
                                       25 MHz reference, pin reset
8       bottom        –      –         configuration pins, not used            0 of 13
======  ============  =====  ========  ======================================  ========

Bank 4 is not bonded in this package. A camera takes 19 pins (PCLK, HSYNC,
VSYNC and D[15:0]) and a HyperRAM 12 (CS#, CK, CK#, RWDS and DQ[7:0]), so a
camera with its memory needs 31 pins at 1.8 V. Only the four side banks hold
that many pins, and only they have DQS groups, one of which each HyperRAM
takes. Camera k therefore shares a side bank with HyperRAM k, which also puts
the camera port and the controller of one device at one edge of the die. The
shared HyperRAM reset takes the last pin of bank 7. The 2.5 V PHY interface
and the 3.3 V host interface each fit a top bank, and bank 0 holds the PLL
input pin that takes the reference.

Interfaces
----------

Cameras
~~~~~~~

Each camera's 19 inputs lie in its side bank. PCLK is on the true input of a
dedicated primary clock pin (PCLKT) in the camera's DQS group, and HSYNC,
VSYNC and the data bits fill that group and then the rest of the bank, so
three data bits of camera 0 (``cam_data[13]`` to ``cam_data[15]``) sit in the
group of HyperRAM 0. The inputs are registered on ``cam_pclk`` by fabric
flip-flops next to the pins. The LPF gives each PCLK a frequency of 74.25 MHz.

HyperRAM
~~~~~~~~

Each device's 12 pins lie in one DQS group of its bank, with RWDS on the
group's DQS pin. Every DQ and RWDS pin has its output and output enable
registers in its I/O cell on ``clk_cap``, and its input passes a delay cell
(``DELAYF``) into an input DDR cell on ``clk_cap``. CK and CK# come from
output DDR cells on ``clk_cap``, as the specification describes under I/O
block. ``hr_reset_n`` (F5) is
one pin for all four devices.

======  ======  =========  ========  ==============================
Device  Bank    DQS group  RWDS      Data pins
======  ======  =========  ========  ==============================
0       7       LDQ17      E4        ``hr_dq[7:0]``
1       6       LDQ89      N2        ``hr_dq[15:8]``
2       2       RDQ17      F17       ``hr_dq[23:16]``
3       3       RDQ89      T19       ``hr_dq[31:24]``
======  ======  =========  ========  ==============================

PHY
~~~

RGMII receive uses input DDR cells clocked by ``rgmii_rxc``, which enters on
the dedicated clock pin D11 (PCLKT1_1) at 125 MHz. RGMII transmit uses output
DDR cells on ``clk_eth``, and TXC an output DDR cell on ``clk_eth90``. MDC,
MDIO, ``phy_reset_n`` and ``phy_int_n`` complete bank 1. Bank 1 has no DQS
groups, and RGMII needs none.

Host side
~~~~~~~~~

The 25 MHz reference ``clk_ref`` enters on A6, a PLL input pin
(ULC_GPLL1T_IN) of bank 0. The four SPI pins, ``host_irq_n`` and ``rst_n``
take ordinary pins of the same bank.

Clock-capable and DQS pins
--------------------------

Six pins carry clocks into the device. The LPF gives each its frequency.

===============  ====  ====  =============  =========  ==================================
Signal           Ball  Bank  Function       Frequency  Use
===============  ====  ====  =============  =========  ==================================
``clk_ref``      A6    0     ULC_GPLL1T_IN  25 MHz     reference of the three PLLs
``cam_pclk[0]``  G3    7     PCLKT7_1       74.25 MHz  pixel clock, global clock network
``cam_pclk[1]``  G2    6     PCLKT6_1       74.25 MHz  pixel clock, global clock network
``cam_pclk[2]``  J19   2     PCLKT2_1       74.25 MHz  pixel clock, global clock network
``cam_pclk[3]``  L20   3     PCLKT3_1       74.25 MHz  pixel clock, global clock network
``rgmii_rxc``    D11   1     PCLKT1_1       125 MHz    receive clock, global clock network
===============  ====  ====  =============  =========  ==================================

The read capture samples RWDS like a DQ bit, through the same delay and input
cells on ``clk_cap``, and does not use the DQS block behind the pin. RWDS sits
on the DQS pin all the same, which keeps that block within reach of a later
capture design without a change of pins.

Several data pins sit on balls with a clock, PLL or reference function that the
design does not use. These are ``hr_dq[1:0]`` and ``hr_dq[17:16]`` on the GPLL0
input pairs of the upper corners, camera sync and data bits on PCLKC, PCLKT and
GR_PCLK balls and on DQS and DQSN balls, and one data bit of each camera on its
bank's VREF1 ball. They work as ordinary LVCMOS inputs and outputs, because no
bank uses a referenced or differential standard. The Function column of the pin
table lists every such ball.

I/O settings
------------

The LPF sets two attributes. ``IO_TYPE`` is the bank's LVCMOS standard on
every pin, and ``SLEWRATE=FAST`` is set on every output and bidirectional pin
of banks 1, 2, 3, 6 and 7. The two outputs of bank 0 (``spi_miso`` and
``host_irq_n``) keep the default slow slew.

In the bitstreams of the release of commit e58f079, nextpnr 0.11.1 turned
input hysteresis on for every input and bidirectional pin (125 pins) and
wrote each bank's VCCIO. On the 36 HyperRAM DQ and RWDS pins it also set the
pull mode to none. It wrote no drive strength, termination or open-drain
setting and no other pull mode, because the LPF sets none, so every other pin
keeps the device default, which for the pull mode is pull-down in the
Trellis database. A small test bitstream packed the same way decoded as 8 mA
drive on a 3.3 V output. The drive of the 1.8 V and 2.5 V outputs was not
decoded. No pin has on-die termination, so any series or parallel
termination is on the board.

``host_irq_n`` and ``spi_miso`` are tristate outputs built in the fabric.
``host_irq_n`` is driven low while an enabled flag is set and released
otherwise, and ``spi_miso`` is driven while ``spi_cs_n`` is low. ``mdio`` is
released except while the MDIO master drives it.

What the board must provide
---------------------------

* VCCIO of 3.3 V on bank 0, 2.5 V on bank 1 and 1.8 V on banks 2, 3, 6 and 7.
  Bank 8 is set by the configuration scheme, which this plan does not cover.
* A 25 MHz LVCMOS33 reference on A6.
* A driven or pulled-up ``rst_n``. A floating pin reads low through the pad's
  default pull-down and holds the whole design in reset.
* A pull-up on ``spi_cs_n``, so that the FPGA does not see a selected bus
  while the host leaves CS# floating, and a pull-up to 3.3 V on
  ``host_irq_n``, which the FPGA only pulls low. Both must overcome the pad's
  pull-down.
* A pull-up to 2.5 V on ``mdio`` that overcomes the pad's pull-down.
* Four S27KS0641 HyperRAMs (1.8 V, 64 Mbit), or parts whose data sheet gives
  at a 100 MHz clock a tDSS and tDSH of at most 0.45 ns, an initial access
  time of at most 60 ns, a tCSM of at least 0.8 µs and the configuration
  register 0 layout that the controller writes (specification, Configuration
  register). The S27KS0641 is rated for 166 MHz at 1.8 V. A 100 MHz grade,
  whose skews the HyperBus Specification gives as 0.80 ns, does not close
  the read-capture budget of the interface timing document at the slowest
  assumed delay step.
* ``hr_reset_n`` routed to all four HyperRAMs.
* PHY straps for RGMII at 1000 Mb/s with the PHY's receive clock delay off and
  its transmit clock delay off. The FPGA centres TXC itself (2 ns after the
  data), and the receive budget holds only with the RXC delay off.

The design writes nothing over MDIO at start-up. It holds ``phy_reset_n`` low
from configuration until the host clears ``PHY_CTRL[0]``, so the PHY latches
its straps when the host releases it and runs with the clock delays that they
set. The receive budget of the interface timing document (section RGMII
receive) needs the RXC delay strapped off, because the ``IDDRX1F`` cells
already sample RXD and RX_CTL 2.0 to 3.0 ns after each RXC edge at the pins,
through the global network. With the delay on, the data is valid only to
1.2 ns after the edge, and hold fails by more than 2 ns. A board that leaves
the RXC delay on, or a host that turns it on over MDIO, is outside the
budget. Even with the delay off the hold side is thin (0.13 ns) and rests on
the assumed upper end of the network delay. In nextpnr's routing graph the
RXC pad reaches a global buffer only through general wiring, and the flow
locks that net on its
fastest route before routing. Left to the router, the release's S seed 4
took a route about 0.37 ns longer, which took the hold margin below zero.
The lock has so far been routed only with the shell alone.
The PHY's MDIO address is the board's, and the host gives it in every
``MDIO_CMD``. The design does not read ``phy_int_n``, and no register shows
it.

``hr_reset_n`` is low during the pin reset and for 320 ns after it, and the
controllers wait a further 150 µs before the first command. The camera
deserializers and the PHY must meet the input budgets of the interface timing
document, and each PCLK must stay below the 100 MHz of ``clk_mem``. The state
of the pins while the FPGA is being configured was not determined. If the PHY
and the HyperRAMs must stay in reset until configuration ends, the board needs
pull-downs on ``phy_reset_n`` and ``hr_reset_n``.

Pin table
---------

The table is generated by ``flow/pinplan.py``. The DQS group column gives the
ball's group, with DQS and DQSN marking the strobe pins. Function is the
ball's clock, PLL, reference or configuration function in the package
database, and Note is the placement rule that chose the ball.

.. include:: pin_table.inc
