Clock and reset plan
====================

The device runs from one 25 MHz board reference, eight PHY receive clocks and
the forwarded grant clock. Two PLLs make the local clocks. The system PLL
takes the reference over the primary network and the link PLL takes it from
its dedicated input pin on the left side (LLC_GPLL0T_IN), so the link PLL
sees no clock-tree jitter. The host SPI clock is sampled by core_clk and is
not a clock of the device.

Clocks
------

==================  ========  =========================================  ==========================
Clock               MHz       Source                                     Network
==================  ========  =========================================  ==========================
rx_clk[0..7]        125       RGMII RXC pins (PCLKT, GR_PCLK)            primary
tx_clk              125       system PLL CLKOP                           primary
core_clk            75        system PLL CLKOS                           primary
link_eclk           280       link PLL CLKOP                             edge clocks, banks 6 and 7
link_clk            140       CLKDIVF of link_eclk                       primary
grant_eclk          280       grant_clk pin, PCLKT2_0                    edge clock, bank 2
grant_word_clk      140       CLKDIVF of grant_eclk                      primary
==================  ========  =========================================  ==========================

The system PLL runs its VCO at 750 MHz with CLKI_DIV 1, CLKFB_DIV 5 and
feedback from CLKOP. CLKOP divides by 6 for tx_clk and CLKOS by 10 for
core_clk. The link PLL divides the reference by 5, so its phase detector
runs at 5 MHz, and CLKFB_DIV 56 with CLKOP_DIV 2 puts its VCO at 560 MHz and
link_eclk at 280 MHz. Both PLLs are in ``rtl/top/clocks.v``. The edge clock
buffers and dividers of the two links belong to ``link_tx_io`` and
``grant_rx_io``.

The 140 MHz grant word clock is called grant_clk in the architecture, but
``grant_clk`` is already the name of the forwarded clock pin. The net is
therefore named ``grant_word_clk`` in the top level and in the LPF.

Every clock has a FREQUENCY constraint in ``constr/oxted_tm.lpf``. nextpnr
drops a constraint on a net that does not exist with only a warning, so you
should check after any change to the units that the nextpnr log reports
"constraining clock net" for all 16 entries (ref_clk_25, the eight RXC
ports, tx_clk, core_clk, link_eclk, link_clk, grant_clk,
``u_grant_rx_io.grant_eclk`` and grant_word_clk) and no "does not exist"
warning. The grant edge clock has no top-level net, so its constraint names
the net inside ``grant_rx_io``.

Resets
------

Each domain has its own reset, made by ``reset_hold`` in that domain. Its
sources are first combined in a request register on core_clk, and the
request is asserted at once and released through a three-flop synchronizer,
followed by 16 cycles of the domain's own clock. A domain is therefore in
reset for at least 19 of its own cycles after its request has cleared.

==========  ==============  ===============================================
Reset       Clock           Sources
==========  ==============  ===============================================
host_rst    core_clk        rst_n pin, system PLL unlocked
core_rst    core_clk        as host_rst, RESET[10]
tx_rst      tx_clk          as host_rst
rx_rst[n]   rx_clk[n]       as host_rst, RESET[n], receive clock n missing
grant_rst   grant_word_clk  as host_rst, RESET[8]
link_rst    link_clk        as host_rst, RESET[9], link PLL unlocked
==========  ==============  ===============================================

Every asynchronous reset input of ``resets`` is driven by a flip-flop, never
by a gate, because a gate that combines several sources can glitch and reset
a domain that no source asked to reset. Both PLL lock signals pass a
two-flop synchronizer on core_clk, and the synchronized system lock is the
request of host_rst. The other requests are registered on core_clk from
host_rst, the RESET bits, the clock-present flags and the synchronized link
lock. The pin ``rst_n`` sets the synchronizers and every request register
through a single inverter, so a device reset needs no clock. When ``rst_n`` rises, host_rst is
still asserted, so no request register changes on that edge.

A PLL that loses lock resets its domains within four core_clk cycles
(53 ns), but only while core_clk runs. If core_clk stops with the system PLL,
the domains are reset when it runs again.

host_rst resets the host registers, the SPI slave, the MDIO master and the
clock monitors. The classifiers take host_rst rather than core_rst, because
their VLAN tables must keep their contents over a core reset. The counters are cleared
by core_rst, since they belong to the data path.

A receive clock is watched from core_clk by ``clock_monitor``. The receive
domain divides its clock by 16 in a counter that has no reset, so it keeps
running while the domain is held in reset, and core_clk samples the top bit
through a two-flop synchronizer. The clock is lost when the bit has not
toggled for 256 core cycles (3.4 µs) and present again after 128 toggles,
which are 1,024 receive cycles. While it is lost, ``rx_rst[n]`` is held and
STATUS shows the clock missing.

After rst_n rises, host_regs writes zero to all 4,096 entries of every VLAN
table, one entry per cycle in all eight tables at once. SPI transfers are
ignored until that fill has ended and the core reports ready. After that the
host bus stays open, also during a core reset, so that you can clear
RESET[10] again.

Gearing start-up
----------------

The DDR gearing of each link is started by ``gearing_start`` on core_clk.
Its reset (``gear_rst``) reaches the CLKDIVF divider and every ODDRX2F or
IDDRX2F of the link, whose registers run on the edge clock and on the word
clock divided from it. ``gear_rst`` has no synchronizer in those domains.
It is safe because it changes only while ECLKSYNCB holds the edge clock
stopped, and the word clock is then stopped too, so no register can capture
it while it changes. The start-up also makes every divider and DDR register
begin on the same edge clock cycle.

The link gearing is held while the link PLL is unlocked and the grant gearing
while host_rst is asserted. Each step lasts at least four core_clk cycles
(53 ns, about 15 edge clock cycles), which covers the time ECLKSYNCB takes
to stop or start the clock.

==========  =====  =========  ===================================================
Step        stop   gear_rst   Leaves when
==========  =====  =========  ===================================================
stopping    1      0 to 1     four cycles have passed, then sets gear_rst
resetting   1      1          four cycles have passed, then starts the clock
held        0      1          eight cycles after hold falls, then stops the clock
releasing   1      1 to 0     four cycles have passed, then clears gear_rst
starting    1      0          four cycles have passed, then starts the clock
settling    0      0          four cycles have passed, then sets ready (or hold rises)
running     0      0          hold rises, then stops the clock
==========  =====  =========  ===================================================

The clock runs for at least four cycles with the reset held, so the divider
and DDR registers are reset on their clocks as well. The sequence has no
reset of its own and begins with stopping after configuration. The edge
clock restarts 20 core_clk cycles after hold falls.

``gearing_check`` in the link unit tests watches both gearing units. It fails
if ``gear_rst`` changes less than 10 ns after stop rose, less than 10 ns
before stop falls, or within 3.5 ns of an edge clock edge. These crossings
are waived in the crossing report on that assertion.

Clock crossings
---------------

Every crossing between two clocks is listed below. A Gray-coded pointer must
reach its first synchronizer flop, with its bits skewed by no more than one
source period, so the bound is the smaller of the two periods. A level or
toggle must reach its synchronizer within one destination period, so that
the two-cycle synchronizer delay used in the latency budgets holds.

==========================  ============================================  ================================  =====================  ========
Crossing                    Signals                                       Synchronizer                      Reset pair             Bound ns
==========================  ============================================  ================================  =====================  ========
rx_clk[n] to core_clk       port FIFO write pointer                       async FIFO, Gray                  core_rst (both sides)  8.0
core_clk to rx_clk[n]       port FIFO read pointer                        async FIFO, Gray                  core_rst (both sides)  8.0
rx_clk[n] to core_clk       status write pointer (``status_wr_to_core``)  async FIFO, Gray                  core_rst (both sides)  8.0
core_clk to rx_clk[n]       status read pointer (``status_rd_to_rx``)     async FIFO, Gray                  core_rst (both sides)  8.0
rx_clk[n] to core_clk       monitor divider bit                           two-flop level                    none, host_rst         13.3
core_clk to rx_clk[n]       PAUSE_FIFO levels                             two-flop level                    none                   8.0
rx_clk[n] to tx_clk         ``fifo_congested``                            two-flop level                    core_rst, none         8.0
core_clk to tx_clk          ``cell_congested``, enable                    two-flop level                    host_rst, none         8.0
core_clk to tx_clk          PAUSE quanta and source                       two-flop level                    none                   8.0
tx_clk to core_clk          ``sent_toggle``                               toggle                            tx_rst, host_rst       13.3
core_clk to link_clk        transmit FIFO write side                      async FIFO, Gray                  core_rst, link_rst     7.1
link_clk to core_clk        transmit FIFO read side                       async FIFO, Gray                  core_rst, link_rst     7.1
core_clk to link_clk        transmit FIFO flush                           toggle handshake                  core_rst, link_rst     7.1
core_clk to link_clk        backlog reports                               async FIFO, Gray                  core_rst, link_rst     7.1
link_clk to core_clk        done_valid, done_seq                          async FIFO, Gray                  core_rst, link_rst     7.1
core_clk to link_clk        link_run                                      two-flop level                    core_rst, link_rst     7.1
core_clk to link_clk        link epoch (``epoch_to_link``)                two-flop level                    host_rst, link_rst     7.1
link_clk to core_clk        framer_training                               two-flop level                    core_rst, link_rst     13.3
grant_word_clk to core_clk  grants, resume                                async FIFO, Gray                  core_rst (both sides)  7.1
grant_word_clk to core_clk  aligned                                       two-flop level                    grant_rst, core_rst    13.3
grant_word_clk to core_clk  clock activity (``activity_to_core``)         two-flop level                    grant_rst, core_rst    13.3
grant_word_clk to core_clk  grant_rst as a level (``reset_to_core``)      two-flop level, reset 1           none, core_rst         13.3
grant_word_clk to core_clk  fault, crc_error, discard                     toggle handshake                  core_rst (both sides)  7.1
core_clk to grant_word_clk  clock loss flag (``lost_to_grant``)           two-flop level                    core_rst, grant_rst    7.1
grant_word_clk to link_clk  grant_alive, aligned                          two-flop level                    grant_rst, link_rst    7.1
pins to core_clk            SCK, CS, MOSI                                 two-flop level                    host_rst               13.3
PLL lock to core_clk        sys_lock, link_lock                           two-flop level                    rst_n                  13.3
core_clk to every domain    reset requests                                reset_sync release                own domain             none
between two domains         core_rst and link_rst of a crossing pair      reset_sync or reset_pair release  destination domain     none
core_clk to link_clk        ``gear_rst`` (link)                           edge clock stopped                none                   none
core_clk to grant_word_clk  ``gear_rst`` (grant)                          edge clock stopped                none                   none
==========================  ============================================  ================================  =====================  ========

The monitor divider has no reset of its own. It is sampled as a level, so any
value is safe. The PAUSE configuration (PAUSE_FIFO levels, quanta, source
address and enable) is synchronized bit by bit and changed only while the
port's PAUSE is off. Its synchronizers and the two congestion levels have no
reset in tx_clk, because ``pause_tx`` resets the registers that use them
through its own delayed copy of ``tx_rst``, which lasts far longer than the
two synchronizer cycles. The ``fifo_congested`` register in ``port_rx`` is
reset with the port FIFO pointers, by core_rst as seen on rx_clk[n]. Both ends of ``sent_toggle`` are reset by the device reset, so a reset
never shows as a frame.

tx_clk and core_clk are outputs of the system PLL without phase shift, so
their nearest edges are 2.67 ns apart (a 5 to 3 period ratio). Their
crossings still have two-flop synchronizers, so they stay safe if either
clock moves to another source. The reset requests are asynchronous
assertions and need no bound because their release is synchronized in the
destination domain.
The ``mdio`` pin is not a crossing. It is sampled by one register in its I/O
cell, because the PHY changes it only in response to MDC, which core_clk
drives (the interface specification, MDIO).

The crossing report (``flow/cdc_report.py``) checks these crossings on the
routed design of every seed that ``flow/pnr.sh`` places. It takes each PLL
output as a clock root of its own, so the core_clk and tx_clk crossings are
found like any other, and it compares the routed delay of each with the
bound of its kind above. A seed fails on a crossing that is not
synchronized, misses its bound or is not covered by a waiver. The report
lists one row for each synchronizer and each gearing cell, so it
has more rows than this table (the timing sign-off checks, Crossing
report).

SPI sampling
------------

SCK, ``spi_cs_n`` and MOSI pass through the same two-flop synchronizer, so
they keep their order within one core_clk cycle. A rising SCK edge is seen
two to three core cycles (27 to 40 ns) after it reaches the pin. At 12.5 MHz
the falling edge comes 40 ns after the rising edge, and MISO changed on the
detected falling edge would leave no setup time before the next rising edge.
MISO is therefore changed just after each detected rising edge. It holds
each bit from 27 ns after the rising edge on which the host sampled the
previous bit until at least 27 ns after the next one, which leaves the host
about 30 ns of setup time less the output and board delays.

The host must keep ``spi_cs_n`` low for at least one SCK half period (40 ns)
before the first rising edge and high for at least two core cycles (27 ns)
between transfers.
