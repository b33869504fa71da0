RGMII timing budget
===================

Receive capture
---------------

Each port brings RXC to a PCLK or GR_PCLK pin, and the clock drives a
primary clock line straight from that pin, with no PLL. RXD[3:0] and RX_CTL
each pass through a DELAYG in ``USER_DEFINED`` mode and are captured by an
IDDRX1F on rx_clk. The rising-edge sample carries data bits [3:0] and RX_DV,
and the falling-edge sample carries bits [7:4] and RX_DV xor RX_ER. A fabric
register after the IDDRX1F presents ``rx_dv``, ``rx_er`` and ``rx_data`` to
``port_rx``.

The PHYs are assumed not to delay their receive clock, so data and clock
leave the PHY edge-aligned. The quarter-period shift that centres the clock
in the data is made inside the FPGA. The clock arrives at the IDDRX1F later
than the data by the primary clock insertion delay, and the DELAYG takes
back the part of that delay that exceeds 2 ns.

Sampling point
~~~~~~~~~~~~~~

Let the PHY launch a half-byte at time 0. The IDDRX1F samples the data that
was at the pin at time ``S``, where

``S = Tclock - Tdata - Tdelay``

and ``Tclock`` is the delay from the RXC pin to the IDDRX1F clock,
``Tdata`` the delay from the data pin to the DELAYG input, and ``Tdelay``
the DELAYG setting. The target is ``S = 2.0 ns``, the middle of the 4 ns
unit interval. With the assumed clock insertion below, the DELAYG must add
0.5 ns, which is 20 taps (``DELAY_TAPS = 20`` in ``rgmii_rx_io``).

Figures
~~~~~~~

Assumed figures are marked. They come from no measurement and must be
replaced by the routed values and the data sheet before the board is
released.

==============================================  ================  =========
Item                                            Value             Source
==============================================  ================  =========
Unit interval at 125 MHz                        4.000 ns
PHY output skew, data to RXC                    +-0.50 ns         RGMII 2.0
Board skew, data to RXC                         +-0.10 ns         assumed
Insertion ``Tclock - Tdata``                    2.50 ns +-0.40    assumed
DELAYG step                                     25 ps +-15 %      assumed
IDDRX1F setup time                              0.40 ns           assumed
IDDRX1F hold time                               0.40 ns           assumed
Duty-cycle error of the clock line              +-0.10 ns         assumed
==============================================  ================  =========

Margins
~~~~~~~

The data for one half-byte is valid at the pin from 0.60 ns to 3.40 ns after
its launch, once the PHY and board skews are taken off both ends. A sample
needs the setup time before the end of that window and the hold time after
its start, so it must fall between 1.00 ns and 3.00 ns. The sampling point
moves by the insertion variation (0.40 ns), the tap variation (20 taps of
25 ps at 15 %, 0.075 ns) and, for the falling edge, the duty-cycle error
(0.10 ns), which is 0.575 ns either way from 2.0 ns.

==========  ============  ====================  ========
Side        Limit         Worst sampling point  Margin
==========  ============  ====================  ========
Setup       3.000 ns      2.575 ns              0.425 ns
Hold        1.000 ns      1.425 ns              0.425 ns
==========  ============  ====================  ========

Changing the delay
~~~~~~~~~~~~~~~~~~

When you have the routed insertion delay, set
``DELAY_TAPS = round((Tclock - Tdata - 2.0 ns) / 25 ps)``. If the insertion
is less than 2 ns, no positive delay reaches the same edge. Delay the data
by ``Tclock - Tdata + 2.0 ns`` instead (at most 127 taps, 3.175 ns) and set
``FALLING_FIRST = 1``. The rising capture then holds the half-byte that the
PHY sent on the falling edge before it, and ``rgmii_rx_io`` pairs it with
the falling capture of the previous cycle.

You can read ``Tclock`` from the nextpnr timing report of the placed
design, which gives the delay of the rx_clk net from its pin to each
IOLOGIC tile. ``Tdata`` is the pad-to-IOLOGIC delay of the data pins in the
same report.

Simulation
~~~~~~~~~~

The primitive models have no clock insertion, so the receive testbench adds
the assumed 2.5 ns to RXC and moves every data change by a random 0 to
1 ns after the PHY clock edge. That covers the whole PHY skew range around
the budget's sampling point. The DELAYG model uses the nominal 25 ps step.

Transmit clock
--------------

TXD[3:0] and TX_CTL leave from ODDRX1F registers on tx_clk. TXC is made by
an ODDRX1F driven with 1 on D0 and 0 on D1, followed by the output delay
cell at 80 taps (``CLOCK_DELAY_TAPS``). TXC therefore reaches the pin about
2.0 ns, a quarter period, after the data, which centres it in the data as
a PHY without its own transmit delay expects. If a PHY is strapped to add
its transmit delay, set ``CLOCK_DELAY_TAPS`` to 0.

==============================================  ================  =========
Item                                            Value             Source
==============================================  ================  =========
PHY setup and hold at its pins                  1.0 ns each       RGMII 2.0
Clock shift, 80 taps                            2.00 ns +-0.30    assumed
Skew between ODDRX1F outputs at the pins        +-0.20 ns         assumed
Board skew, data to TXC                         +-0.10 ns         assumed
==============================================  ================  =========

The setup margin is 2.0 - 0.3 - 0.2 - 0.1 - 1.0 = 0.4 ns, and the hold
margin is 4.0 - 2.0 - 0.3 - 0.2 - 0.1 - 1.0 = 0.4 ns.

The transmit pins carry only the PAUSE frames of the port's PAUSE
transmitter (``pause_tx``), which drives ``tx_en`` and ``tx_data`` of
``rgmii_tx_io``. ``tx_er`` is tied to zero. Between frames TX_CTL is low
and TXD is zero while TXC runs.
