Board and bring-up hand-off
===========================

This guide is for the teams that build the line card and bring the device
up on it. The device is an LFE5U-85F, speed grade 7, in the CABGA554
package. It takes eight RGMII ports from 3.3 V PHYs, sends granted packets
to the fabric on 16 LVDS lanes and a forwarded clock, receives grants on two
LVDS lanes and a forwarded clock, and is controlled by a host over SPI with
an interrupt. What the device does at its pins and registers is specified in
the interface specification. This guide says what the board must provide,
how to load and start the device, and which figures you must replace with
those of your board.

Pins and banks
--------------

Every pin, its bank and its I/O standard is listed in the pin and bank plan,
which is generated with the LPF from the Trellis database and checked
against it. Use that table for the schematic. The banks must be powered as
follows.

====  ======  =====  ======================================================
Bank  Side    VCCIO  Use
====  ======  =====  ======================================================
0     top     3.3 V  ports 0 and 1, first 8 pins of port 2
1     top     3.3 V  last 4 pins of port 2, ports 3 to 5
4     bottom  3.3 V  port 6 except RXC, RX_CTL and RXD[1:0] of port 7
8     bottom  3.3 V  TXC, TX_CTL, TXD and RXD[3:2] of port 7, configuration
                     flash
3     right   3.3 V  RXC of ports 6 and 7, MDC, MDIO, host SPI, ``irq_n``,
                     ``rst_n``
2     right   2.5 V  grant lanes and grant clock, LVDS with 100 Ω input
                     termination in the device
6, 7  left    2.5 V  fabric lanes and fabric clock on true LVDS pairs,
                     25 MHz reference
====  ======  =====  ======================================================

Bank 8 carries both the configuration flash and part of port 7, which is
safe for the reasons given in the pin and bank plan, Configuration pins. It
must be at 3.3 V to match the flash. The fabric lanes have no termination in
the device, so the fabric's receiver must terminate each pair. The
complement pin of every LVDS pair carries nothing else.

The board must fit these pull-ups:

============  ===========================================================
Pin           Board part
============  ===========================================================
``mdio``      pull-up to 3.3 V as the PHYs' data sheets ask; the pad's weak
              pull-up is also on, but it is too weak for the bus
``irq_n``     pull-up to 3.3 V, 4.7 kΩ for example, since the pin is
              open-drain; the pad's weak pull-up is also on
``spi_miso``  none needed in the device, which has no pull on this pin and
              releases it while ``spi_cs_n`` is high; fit one on the host's
              bus if other devices leave it floating
``rst_n``     none in the device; drive it low at power-up, and note that
              the device also holds itself in reset until its PLLs lock
============  ===========================================================

A host that shares MISO with other devices must wait 40 ns after raising
``spi_cs_n`` before it selects another one (the interface specification,
Host interface, SPI protocol).

Clocks and resets
-----------------

The clock and reset plan gives every clock, its source and network, each
domain's reset and every clock crossing. For the board, the device needs:

* the 25 MHz reference at 2.5 V (LVCMOS25) on its dedicated PLL input in
  bank 6, within 100 ppm;
* a receive clock from each PHY at 125 MHz with the data edge-aligned, so
  the PHY must not add its own receive clock delay;
* the fabric's forwarded grant clock at 280 MHz on the PCLKT2_0 pair;
* ``rst_n`` low at power-up and whenever you want the whole device reset.

The device delays the RGMII transmit clock by a quarter period itself, so
each PHY must not add its transmit clock delay either. If your PHY cannot
turn its delays off, see the RGMII timing budget, Changing the delay. The
PHYs should be reset together with the device, because a PHY left inside an
MDIO frame cut by ``rst_n`` can misread the next one.

Floorplan
---------

The units are placed in regions that ``flow/floorplan.py`` gives to nextpnr,
which are listed in the timing sign-off checks, Floorplan. The figure shows
the placement of the committed seed 2 in the release 1.3 run (commit
1d6f0ca), one colour per unit. The shared buffer fills the middle, the ports sit above
and below it near their pins, the framer and transmit FIFO sit to the left
beside the fabric lanes, and the grant receiver sits to the right.

.. figure:: ../runs/pnr_run18/placement_seed2.png
   :width: 100%

   Placement of seed 2 at commit 1d6f0ca with the unit floorplan.

I/O timing budgets
------------------

The I/O timing budgets give each external interface's routed device delays
and its margins. They rest on assumed board and part figures, each marked
with its source, and you must replace these with your own before you rely on
the margins. Pass each figure to the budget script and rerun it on the
release seed::

    flow/io_budget.py build/pnr/seed2 --set rgmii_board_skew=0.08 --set phy_tx_setup=1.2

========================  =========================================  ===========
Name                      Figure                                     Assumed, ns
========================  =========================================  ===========
``rgmii_phy_skew``        PHY receive output skew, data to RXC       0.50
``rgmii_board_skew``      board skew of each RGMII port              0.10
``phy_tx_setup``          PHY transmit setup at its pins             1.00
``phy_tx_hold``           PHY transmit hold at its pins              1.00
``link_board_skew``       board and connector skew, fabric pairs     0.05
``grant_board_skew``      board skew, grant data to grant clock      0.05
``fabric_tx_skew``        fabric's grant output skew                 0.25
``fabric_rx_setup_hold``  fabric receiver setup or hold              0.20
``spi_board``             SPI trace delay, each way                  1.0
``spi_host_setup``        host MISO setup                            15.0
``spi_host_hold``         host MISO hold                             5.0
``mdio_board``            MDC and MDIO trace delay, each way         2.0
========================  =========================================  ===========

The device's own I/O buffer delays and delay taps are assumed too, and are
listed by ``flow/io_budget.py --list``. The receive clocks of ports 2, 4
and 5 take a longer route to their clock buffers, so those ports have more
data delay taps (``RX_DELAY_TAPS`` at the top level). If your board moves a
receive clock to another pin, rerun the budget and set that port's taps
from it.

The PHY and cable delays in the reset values of the PAUSE levels are assumed
as well (the interface specification, PAUSE levels). Recompute those levels
with your PHYs' latencies and the longest cable that the line card supports.

Configuration flash
-------------------

The device loads itself from an SPI flash in master SPI mode. The flash
holds the release 1.3 field image at address 0, the release 1.0 golden image
at ``0x400000`` and a jump command in the last page, and the device falls
back to the golden image when the field image fails to load. The layout, the
images and the checks on them are in the interface specification,
Configuration flash. The flash size of 64 Mbit is an assumed board figure, so
check it against your part and change ``flash_size`` in ``flow/flash.sh`` if
it differs.

==============  ======================  ==============  ==============
Region          Flash addresses         USERCODE        VERSION
==============  ======================  ==============  ==============
field image     0x000000 to 0x3FFFFF    ``0x4F544D46``  ``0x00010003``
golden image    0x400000 to 0x7FFEFF    ``0x4F544D47``  ``0x00010000``
jump command    0x7FFF00 to 0x7FFFFF    --              --
==============  ======================  ==============  ==============

Building the image
~~~~~~~~~~~~~~~~~~

You build the whole flash image with::

    make golden
    make flash

``make golden`` rebuilds release 1.0 from its commit with that commit's own
flow and seed 2, and takes about 25 minutes the first time on an idle
machine (68 minutes in the release 1.1 run, beside the other stages). It runs again
only when the commit or the tools change. Read ``build/golden/record.md``
before you ship. It gives the commit, confirms that the tree was unmodified,
and compares the rebuild's clocks, hold, crossings and checksums with the
release 1.0 run, marking every figure that differs. ``make flash`` packs the
field image from the routed committed seed of your checkout, places both
images and the jump command in ``build/flash/oxted_tm_flash.bin`` (8 MB),
cuts the field region out as ``build/flash/oxted_tm_field.bin`` (4 MB) and
checks the image with ``scripts/flash_check.py``. The check fails if the
golden image was not built from the release 1.0 commit, and it writes the
SHA-256 of both images to ``build/flash/flash_check.txt``.

The release 1.3 image is built from a checkout of commit 1d6f0ca. In its
run the field image had the SHA-256 ``26ae22523c7f73efc902f1b81736f218b85c0c199c2c10bb1fabfa598dc7c971``
and the golden image ``e034aac8f8cc42118e6eb427d71597dc12a4e34f55a5eb1c1038c63f59ffb399``
(``runs/pnr_run18.md``). A later checkout that changes the RTL or the flow
builds a later field image, which is not release 1.3.

Programming
~~~~~~~~~~~

You can write the image with any SPI flash programmer that takes a binary
file, clipped onto the flash while the FPGA is held in reset (PROGRAMN low),
or through the FPGA's JTAG port with an ecpprog- or openFPGALoader-style
tool, which writes the file from flash address 0, for example::

    ecpprog build/flash/oxted_tm_flash.bin
    openFPGALoader -f build/flash/oxted_tm_flash.bin

Write the whole image once, at manufacture. Keep the golden region and the
jump page write protected if the flash allows it.

To update only the field image, write ``build/flash/oxted_tm_field.bin``
from address 0. It covers exactly the field region, 0x000000 to 0x3FFFFF,
which is 64 sectors of 64 KB. Use a programmer mode that erases only the
sectors it writes, so that the golden image at 0x400000 and the jump command
at 0x7FFF00 stay as they are. Never erase the whole chip for an update,
because a field image that then fails to load has no golden image to fall
back to.

Telling the images apart
~~~~~~~~~~~~~~~~~~~~~~~~

Two registers identify the running image:

* the USERCODE, which you read over JTAG with the USERCODE instruction
  (``0xC0``), whatever the design is doing;
* VERSION (address ``0x00000E``), which you read over SPI once the image has
  booted and STATUS bit 12 is set.

After power-up the field image runs, so you read USERCODE ``0x4F544D46`` and
VERSION ``0x00010003``. To check the golden image, send the REFRESH command
(``LSC_REFRESH``, ``0x79``) over JTAG. The field image's next boot address
is the golden image, so the device loads it, and you read USERCODE
``0x4F544D47`` and VERSION ``0x00010000``. A second REFRESH loads the field image again. A USERCODE of
``0x4F544D47`` after power-up means that the field image failed to load.

None of these programming steps has been done on a board, and the fallback
to the golden image has not been seen. The VERSION values come from a check
of each image's sources, not from a device.

Power-up and bring-up
---------------------

Once the device has configured, bring it up over SPI in this order. The
registers are described in the interface specification, Register map.

1. Release ``rst_n`` and the PHYs' resets together. Poll STATUS until bits 0
   and 1 (PLL locks) and bit 12 (initialization done) are set. Transfers
   before bit 12 is set are ignored, so such a read returns zero, and MISO
   stays released for about 0.33 µs after ``rst_n`` rises. ID reads ``0x4F544D31`` and VERSION
   ``0x00010003`` (``0x00010000`` if the golden image is running).
2. Check STATUS bits 9 to 2, which show a receive clock on each port. Set
   up the PHYs through MDIO_CMD and MDIO_DATA (interface specification,
   MDIO), with their RGMII delays off as described above.
3. Write the VLAN table of every port that carries traffic (destination and
   valid bit per VLAN ID), then PORT_CFG (PCP to class map and PVID),
   PORT_LIMIT and any VOQ_LIMIT that you want below the whole buffer. Every
   entry is invalid after ``rst_n``, so a port that you enable before its
   table is written drops every frame as ``vlan_miss``.
4. Write PAUSE_SA_HI and PAUSE_SA_LO of each port, the PAUSE levels if you
   recomputed them, and then PAUSE_CTRL with the quanta and the enable bit.
   Enable PAUSE on every port that carries traffic, because the free-cell
   level protects the buffer only then.
5. If you use buffer reservations, write RESERVE of each group now, lowering
   before raising, as the guide to configuring buffer reservations
   describes. At the reset values (no
   reservation, every factor unlimited) the device admits frames exactly as
   release 1.0 does.
6. Clear IRQ_STATUS by writing ``0x7F`` and set IRQ_ENABLE for the events
   that you want on ``irq_n``, for example link fault, link up, double-bit
   error, receive clock lost and a refused configuration write (``0x57``).
7. Set CTRL bit 8 (link enable). The device sends training until the
   fabric has aligned and sent a resume, and STATUS bits 11 and 10 then go
   from 0 (down) through 1 (aligned) to 2 (up), with the link up interrupt.
   The fabric's part is described in the interface specification, Link
   bring-up and faults.
8. Set CTRL bits 7 to 0 to enable the ports. Frames are admitted from then
   on and sent when the fabric grants them.

Faults
~~~~~~

``irq_n`` goes low when an enabled IRQ_STATUS bit is set. Read IRQ_STATUS,
act on each bit, and clear the bits that you have handled by writing them
back as 1.

========================  ==================================================
Bit                       What to do
========================  ==================================================
0 link fault              nothing at once, since the link retrains by itself
                          and resumes without losing queued packets; read
                          LINK_FAULTS, GRANT_ERRORS and GRANTS_DISCARDED, and
                          report a rate that keeps rising
1 link up                 the link has resumed
2 double-bit error        the packet was dropped and counted in ECC_DOUBLE
                          and its VOQ's dropped frames; a rising count
                          points to a failing device
3 single-bit error        corrected and counted in ECC_CORRECTED
4 receive clock lost      a PHY has stopped its clock, and STATUS shows
                          which; only that port stops, and it restarts when
                          the clock returns
5 frame dropped           read DROPS per port and cause, and PORT_STATS
6 configuration refused   a RESERVE or PAUSE_FREE write was refused and the
                          register kept its old value; see the guide to
                          configuring buffer reservations, then write 1 to
                          the bit
========================  ==================================================

DROPS, PORT_STATS and VOQ_COUNT are 64 bits wide, and you read the low word
first (the interface specification, Register map). FREE_CELLS shows how full the buffer is. A
port or the link can be reset alone through RESET, and the core reset keeps
the configuration and the VLAN tables (the interface specification, Resets).

Known issues
------------

Every missed target, failing check and part not yet built is listed in the
README, Known issues. Those that concern the board are the assumed RGMII,
link and PAUSE figures, the flash size and the untested golden fallback.
