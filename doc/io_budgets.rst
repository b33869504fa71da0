I/O timing budgets
==================

Every external interface has a budget that sets the device's own delays,
taken from the routed SDF, against the figures of the interface's standard,
the parts at the other end and the board. The device figures below come
from the sixth full run, at commit 004b4ae with seed 2. The summary gives
the margins of the eighteenth full run, at commit 1d6f0ca with seed 2, whose
full tables are in ``runs/pnr_run18/io_budget.md`` (release 1.1:
``runs/release_1.1/io_budget.md``, release 1.0:
``runs/release_1.0/io_budget.md``). Its receive clock routes are the same,
and only the host SPI routes differ. The design of each budget is explained in the
RGMII timing budget and in Fabric and grant link timing. This document gives
the routed figures and the margins that follow from them.

You produce the budgets of a routed run with::

    flow/io_budget.py build/pnr/seed2

The script reads ``routed.sdf`` of the run, the LPF and the delay settings in
the RTL. It writes ``io_budget.md`` with one table per interface into the run
folder and prints one line per interface. It fails when the SDF, a pin or a
clock constraint is missing, or when a margin is negative. Every figure that
the SDF does not give is marked *assumed* with its source. When you have the
board's or a data sheet's figure, pass it with ``--set NAME=VALUE`` (in ns),
and ``--list`` shows the names and present values.

What the SDF gives
------------------

nextpnr-ecp5 models the I/O cells with a few fixed figures, so most
device-side numbers in the SDF are those figures rather than characterized
delays:

* 50 ps from the pad to the input of its I/O logic and 100 ps through the
  input delay path, whatever the DELAYG setting;
* 100 ps from the output of the I/O logic to the pad, with no clock-to-output
  arc in the I/O logic and no buffer delay in the pad;
* a setup of 100 ps and a hold of 0 ps at every I/O register;
* no delay on the primary and edge clock networks, so a clock that enters
  its buffer straight from its pin reaches every register 250 to 350 ps
  after its pad.

A clock that reaches its buffer through general routing, as the receive
clocks of ports 2, 4 and 5 do, adds that route's delay, which is real.

The routes from fabric registers to pads (MISO, ``irq_n``) and from pads to
fabric synchronizers (SCK, ``spi_cs_n``, MOSI) are real routed delays as
well. The margins of the source-synchronous interfaces rest mostly on the
assumed figures, and the SDF shows which pins are routed out of line with
the others of their interface.

Summary
-------

=====================  ==========================================  ==========
Interface              Worst case                                  Margin, ns
=====================  ==========================================  ==========
RGMII receive          setup at the IDDRX1F, port 4                0.504
RGMII transmit         setup and hold at the PHY                   0.400
Fabric transmit lanes  bit sampling at the fabric receiver         0.136
Fabric transmit lanes  lane to lane skew against word deskew       13.786
Grant receive lanes    setup at the IDDRX2F                        0.218
Host SPI               MISO released after ``spi_cs_n`` rises      2.387
MDIO                   MDC period against the clause 22 minimum    26.667
=====================  ==========================================  ==========

RGMII receive
-------------

RXD and RX_CTL pass 20 DELAYG taps into IDDRX1F registers clocked straight
from RXC. The sampling point is ``S = Tclock - Tdata - Tdelay`` after the
PHY launches a half-byte, and it must fall inside the data valid window less
the register's setup and hold. The SDF gives no delay on the primary clock
network, so the assumed insertion of the RGMII timing budget stands for the
shortest route from an RXC pad to its clock buffer. The SDF does give that
route, and on three ports it is longer, which moves their sampling point
later by the difference.

==============================================  ===============  ==========================
Item                                            Value, ns        Source
==============================================  ===============  ==========================
Unit interval at 125 MHz, both edges            4.000            LPF
Data pad to IDDRX1F, 40 pins                    0.150            SDF
PHY output skew, data to RXC                    ±0.50            assumed: RGMII 2.0
Board skew, data to RXC                         ±0.10            assumed: board rule of
                                                                 thumb
Clock insertion less data path                  2.50 ±0.40       assumed: RGMII timing
                                                                 budget
DELAYG step and spread                          0.025, ±15 %     assumed: ECP5 sysIO guide
Duty-cycle error of the clock line              ±0.10            assumed
IDDRX1F setup, hold                             0.100, 0.000     SDF
Data valid at the pins                          0.600 to 3.400   derived
Variation of the sampling point                 ±0.575           derived
==============================================  ===============  ==========================

Each port's data delay is set in ``RX_DELAY_TAPS`` at the top level, so that
a port whose receive clock takes the longer route is still sampled in the
middle of its window. The routes are those of the run of record; they were
the same on every seed of that run, because the path from a clock pin to its
buffer does not depend on the placement of the logic.

====  ===================  =====  ===============  ======  ======
Port  RXC pad to clock     Taps   Sampling point   Setup   Hold
      buffer and IDDRX1F                           margin  margin
====  ===================  =====  ===============  ======  ======
0     0.250                20     2.000            0.725   0.825
1     0.250                20     2.000            0.725   0.825
2     0.554 to 0.675       35     1.929 to 2.050   0.598   0.719
3     0.250                20     2.000            0.725   0.825
4     0.949 to 1.171       52     1.899 to 2.121   0.504   0.584
5     0.777 to 0.859       43     1.952 to 2.034   0.591   0.705
6     0.250                20     2.000            0.725   0.825
7     0.250                20     2.000            0.725   0.825
====  ===================  =====  ===============  ======  ======

With 20 taps on every port, as first built, port 4 sampled 0.7 to 0.9 ns
late and missed its hold margin by 96 ps. More taps also widen the spread of
the delay (±0.195 ns at 52 taps), which the margins above include.

The RGMII timing budget assumed 0.4 ns for both the setup and the hold of
the IDDRX1F. The SDF's 100 ps and 0 ps are nextpnr's model, so rely on the
larger figures until you have the data sheet's. They take 0.3 ns off every
setup margin and 0.4 ns off every hold margin above, which still leaves
port 4 with 0.204 ns of setup and 0.184 ns of hold margin.

RGMII transmit
--------------

TXD and TX_CTL leave ODDRX1F registers on tx_clk, and TXC is delayed by 80
DELAYG taps so that it reaches the PHY a quarter period after the data.

==============================================  ===============  ==========================
Item                                            Value, ns        Source
==============================================  ===============  ==========================
Unit interval at 125 MHz, both edges            4.000            LPF
ODDRX1F to pad, 48 pins                         0.100 to 0.100   SDF
TXC shift, 80 taps                              2.000 ±0.300     derived, assumed step
Skew between ODDRX1F outputs                    ±0.20            assumed: RGMII timing
                                                                 budget
Board skew, data to TXC                         ±0.10            assumed: board rule of
                                                                 thumb
PHY setup and hold at its pins                  1.00 each        assumed: RGMII 2.0, to be
                                                                 replaced by the PHY's
Setup margin at the PHY                         0.400
Hold margin at the PHY                          0.400
==============================================  ===============  ==========================

Fabric transmit lanes
---------------------

The 16 lanes and the forwarded clock leave ODDRX2F registers on the edge
clock of banks 6 and 7, and the clock lane is delayed by 36 taps to centre
its edges on the bits. Two budgets apply. The lanes must reach the fabric
within its word deskew tolerance, which the interface specification sets to
two word clock cycles (Fabric link, Lanes and words), and each bit must be
valid at the fabric's sampling point.

==============================================  ===============  ==========================
Item                                            Value, ns        Source
==============================================  ===============  ==========================
Edge clock buffer to pad, 17 pins               0.100 to 0.100   SDF
Lane to lane skew in the device                 0.000            SDF
Lane to lane skew in one bank                   ±0.10            assumed: link timing
Extra skew between banks 6 and 7                ±0.10            assumed: link timing
Board and connector skew between pairs          ±0.05            assumed: link timing
Lane to lane skew at the fabric, peak to peak   0.500            derived
Word deskew tolerance of the fabric             14.286           interface specification
Deskew margin                                   13.786
Half of a bit at 560 Mb/s                       0.893            LPF
Clock delay, 36 taps, and its spread            0.900 ±0.270     assumed: link timing
PLL jitter, half of peak to peak                0.03             assumed: link timing
Left for the fabric receiver                    0.336            derived
Fabric receiver setup or hold                   0.200            assumed: link timing
Bit sampling margin                             0.136
==============================================  ===============  ==========================

Grant receive lanes
-------------------

Each grant lane passes a DELAYG in ``ECLK_CENTERED`` mode into an IDDRX2F on
the grant edge clock, which comes from the forwarded clock's PCLK pin
through ECLKSYNCB. The fabric centres its clock on the bits, so the budget
is set on each side of the sampling point.

==============================================  ===============  ==========================
Item                                            Value, ns        Source
==============================================  ===============  ==========================
Half of a bit at 560 Mb/s                       0.893            LPF
Lane pad to IDDRX2F, both lanes                 0.150            SDF
Clock pad to the IDDRX2F edge clock             0.350            SDF
``ECLK_CENTERED`` delay, 11 taps                0.275            assumed: nextpnr's
                                                                 setting, nominal step
Clock less data and delay at the IDDRX2F        -0.075           derived
Fabric output skew, data to clock               ±0.25            assumed: link timing
Board skew, data to clock                       ±0.05            assumed: link timing
Error of the factory delay                      ±0.20            assumed: link timing
IDDRX2F setup, hold                             0.100, 0.000     SDF
Setup margin                                    0.218
Hold margin                                     0.468
==============================================  ===============  ==========================

Host SPI
--------

SCK, MOSI and ``spi_cs_n`` are sampled by core_clk through a two-flop
synchronizer, so their budget is the sampling rule. Each SCK level must last
longer than one core_clk cycle plus the skew of the routes, and MOSI must be
settled at every edge that can see SCK rise first. MISO changes two to three
core_clk cycles after SCK rises and must reach the host before its next
rising edge, 80 ns later.

==============================================  ===============  ==========================
Item                                            Value, ns        Source
==============================================  ===============  ==========================
core_clk period                                 13.333           LPF
SCK half period at 12.5 MHz                     40.000           interface specification
SCK, ``spi_cs_n`` and MOSI pads to their        1.833, 1.347,    SDF
synchronizers, at most                          0.920
Synchronizer setup, hold                        0.356, 0.268     SDF
MISO register clock to pad                      2.420            SDF
LVCMOS33 input buffer                           1.5              assumed: typical 3.3 V
                                                                 FPGA buffer
LVCMOS33 output buffer or enable                6.0              assumed: typical 3.3 V
                                                                 FPGA buffer
Board trace, each way                           1.0              assumed: 15 cm
Host MOSI change after SCK falls                10.0             assumed: typical SPI
                                                                 master
Host MISO setup, hold                           15.0, 5.0        assumed: typical SPI
                                                                 master
SCK level beyond one core_clk cycle             23.584           margin
MOSI settled before SCK is seen                 28.644           margin
MOSI held after SCK is seen                     23.960           margin
MISO change after SCK rises, at the host        30.099 to        derived
                                                53.753
MISO setup at the host                          11.247           margin
MISO hold at the host                           25.099           margin
MISO released after ``spi_cs_n`` rises          37.934           derived
Release within the specification's 40 ns        2.066            margin
==============================================  ===============  ==========================

The routed run was made before MISO had an enable, so its SDF has no route to
the T input of ``spi_miso``. The script then takes the enable to be as slow
as the data, and a run with the present RTL gives the real route.

MDIO
----

MDC is core_clk divided by 32. MDC, MDIO and the MDIO input register are in
the I/O cells of their pins, and MDIO changes with MDC falling, so the
setup and hold at the PHY are half an MDC period less the skew.

==============================================  ===============  ==========================
Item                                            Value, ns        Source
==============================================  ===============  ==========================
MDC period, core_clk / 32                       426.667          LPF
MDC and MDIO output cells to pads               0.100, 0.100     SDF
MDIO pad to its input cell                      0.050            SDF
LVCMOS33 buffers, input and output              1.5, 6.0         assumed: typical 3.3 V
                                                                 FPGA buffer
Board trace, each way                           2.0              assumed: 30 cm bus
PHY setup and hold                              10.0             assumed: IEEE 802.3
                                                                 clause 22
PHY output after MDC rises, at most             300.0            assumed: IEEE 802.3
                                                                 clause 22
MDIO input register setup                       0.1              assumed: the SDF has no
                                                                 check on it
MDC period beyond 400 ns                        26.667           margin
MDC high and low beyond 160 ns                  53.333           margin
MDIO setup and hold at the PHY                  195.333          margin
Read sample margin                              114.917          margin
==============================================  ===============  ==========================

What is not covered
-------------------

The SDF gives no process, voltage or temperature corner of its own for the
I/O cells, and nextpnr relates no two clocks, so the budgets take the
corners from the assumed spreads. The 25 MHz reference and ``rst_n`` have no
budget, since nothing samples them against another signal. ``irq_n`` is a
level with no timing of its own beyond the two core_clk cycles given in the
interface specification.
