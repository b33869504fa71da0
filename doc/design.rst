Ingress traffic manager design guide
====================================

This guide describes how the device is built: its units, the signals between
them, its clocks and resets, and its floorplan. What is seen at the pins and
registers is specified in the interface specification, and this guide uses
its terms.

Units
-----

=========================  =========  ===================  ===================
Unit (top module)          Count      Clock                Files
=========================  =========  ===================  ===================
RGMII receive and MAC      8          rx_clk[n], core_clk  ``rtl/port``
(``port_rx``)
PAUSE transmit             8          tx_clk               ``rtl/port``
(``pause_tx``)
PAUSE decisions            1          core_clk             ``rtl/core``
(``pause_ctrl``)
Classifier                 8          core_clk             ``rtl/port``
(``classifier``)
Ingress lane               2          core_clk             ``rtl/core``
(``ingress_lane``)
Cell manager               1          core_clk             ``rtl/core``
(``cell_manager``)
Shared buffer              1          core_clk             ``rtl/core``
(``shared_buffer``)
Dequeue banks and merger   1 (4       core_clk             ``rtl/core``
(``dequeue``)              banks)
Reader, in-flight list,    1          core_clk             ``rtl/core``
link control (``reader``,
``link_ctrl``)
Backlog scanner            1          core_clk             ``rtl/core``
(``backlog_scan``)
Framer (``framer``)        1          link_clk             ``rtl/link``
Grant receiver             1          grant_clk, core_clk  ``rtl/link``
(``grant_rx``)
VOQ counters               1          core_clk             ``rtl/host``
(``voq_counters``)
Host bus and registers     1          core_clk             ``rtl/host``
(``host_regs``,
``host_pins``)
MDIO master                1          core_clk             ``rtl/host``
(``mdio_master``)
Clocks and I/O             1          all                  ``rtl/top``
(``oxted_tm``)
=========================  =========  ===================  ===================

Shared building blocks are in ``rtl/common``: ``sync_bit`` (two-flop level
synchronizer), ``reset_sync`` (asynchronous assert, synchronous release),
``async_fifo`` (Gray-coded pointers, registered full and empty flags), ``secded72``
(encoder and decoder of the (72,64) Hsiao code) and ``crc_lib`` (CRC-8 and
CRC-16 functions). Simulation models of the ECP5 primitives are in
``rtl/sim`` and are never synthesized.

Unit interfaces
---------------

Every stream below is a valid/ready pair: a transfer happens in a cycle where
both are 1, and valid and the data must not change while ready is 0. Signal
names in the tables omit the stream's prefix where it is obvious.

Port FIFO to ingress lane (``port_rx`` core side)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A status entry is presented for every frame received, good or bad, and only
after all of its data words are in the port FIFO. Only good frames have data
words, ``ceil(length / 8)`` of them, and bytes are packed as on the link
(byte ``i`` in bits ``[8(i mod 8)+7 : 8(i mod 8)]``).

==================  ====  =====================================================
Signal              Bits  Meaning
==================  ====  =====================================================
stat_valid/ready    1     status stream
stat_good           1     frame passed every MAC check
stat_cause          4     drop cause code (0 to 4, 10, 12) when not good
stat_length         11    length in bytes, FCS included (saturates at 2,047)
stat_tagged         1     frame carries an 802.1Q tag
stat_vid            12    VLAN ID, 0 when untagged
stat_pcp            3     PCP, 0 when untagged
data_valid/ready    1     data stream, read only after its status is taken
data                64    frame bytes
data_last           1     last word of the frame
==================  ====  =====================================================

Classifier lookup
~~~~~~~~~~~~~~~~~

A lookup presented in cycle ``t`` returns its result in cycle ``t + 2``. The
classifier takes one lookup per cycle.

==================  ====  =====================================================
Signal              Bits  Meaning
==================  ====  =====================================================
lookup_valid        1     lookup request
lookup_tagged       1     use ``lookup_vid`` and ``lookup_pcp``, else PVID, 0
lookup_vid          12    VLAN ID
lookup_pcp          3     PCP
result_valid        1     two cycles after ``lookup_valid``
result_ok           1     entry valid and parity good
result_cause        4     5 (vlan_miss) or 6 (vlan_parity) when not ok
result_voq          9     ``destination * 4 + class``
host_wr/rd          1     host write or read of entry ``host_addr``
host_addr           12    VLAN ID
host_wdata          8     [6:0] destination, [7] valid
host_rdata          8     read data, valid two cycles after ``host_rd``
pcp_map             16    PORT_CFG[15:0]
pvid                12    PORT_CFG[27:16]
==================  ====  =====================================================

Admission and cells (``cell_manager``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each ingress lane ``l`` (0 or 1) has its own admission request, allocation,
next-cell write and buffer write ports.

=====================  ====  ===================================================
Signal                 Bits  Meaning
=====================  ====  ===================================================
adm_valid/ready[l]     1     admission request
adm_voq[l]             9     VOQ
adm_port[l]            3     port
adm_cells[l]           5     cells needed, 1 to 24
adm_done[l]            1     one-cycle response, any cycle after the transfer
adm_accept[l]          1     with ``adm_done``: frame admitted
adm_cause[l]           4     with ``adm_done``: 7, 8, 9 or 13 when refused
alloc_valid[l]         1     a free cell is offered to lane ``l``
alloc_cell[l]          12    the offered cell
alloc_take[l]          1     the lane takes the offered cell (only after an
                             accepted admission, never more than admitted)
chain_wr[l]            1     write next-cell entry ``chain_from`` =
                             ``chain_to``
chain_from/to[l]       12    cells
free_valid/ready       1     free a packet's cells (from ``link_ctrl``)
free_head              12    first cell
free_cells             5     number of cells
free_voq, free_port    9, 3  owners whose counts drop
next_rd                1     reader: read next-cell entry ``next_rd_cell``
next_rd_cell           12    cell
next_rd_data           12    next cell, three cycles after ``next_rd``
free_count             12    free cells, for FREE_CELLS
voq_limit_wr           1     host write of VOQ_LIMIT
voq_limit_addr         9     VOQ
voq_limit_wdata        12    limit
voq_limit_rdata        12    limit at ``voq_limit_addr``, two cycles later
port_limit             96    PORT_LIMIT of the eight ports
reserve_valid          1     ``host_regs``: an accepted RESERVE write waits,
                             held until ``reserve_take``
reserve_group          5     its group
reserve_value          16    [11:0] reservation, [15:12] factor code
reserve_take           1     one cycle: the write is taken as an operation
group_read_group       5     host read of GROUP_CELLS
group_read_cells       12    ``o(g)`` of ``group_read_group``, two cycles
                             later
shared_free            12    ``Fs``, for SHARED_FREE and PAUSE
port_exempt            8     every group of port ``n`` has at least 136 unused
                             reserved cells
=====================  ====  ===================================================

The lane writes the buffer only in its own write slot: lane 0 when
``wr_slot`` is 0 and lane 1 when it is 1. ``wr_slot`` toggles every cycle.
A buffer row address is ``cell * 4 + row``.

The cell manager takes one operation (an admission request or a free) at
most every other cycle, and decides it two cycles later, so no decision has
to be forwarded into the next one. The free cell count is changed in the
cycle after each decision, which keeps the accept term off its adder, and
the next decision still sees the new count. ``free_count`` therefore
follows a decision by two cycles.

A RESERVE write is an operation like an admission or a free, taken ahead of
both when they request in the same cycle. It reads the group's count and
old reservation in stage 1 and updates ``U``, ``S`` and the free shared
cells in the cycle after its decision, as an admission does. The group
counts, reservations and factor codes (32 x 28 bits) are held in LUT RAM,
with a copy of the counts for the host's reads and a table of each group's
excess ``o(g) - R(g)`` (14 bits), which lets stage 1 form the frame's
shared cells with one adder. The cell manager keeps its own copy of every
RESERVE, filled with the reset values after ``rst_n`` (``cfg_rst``) and
kept through a core reset, and sums the reservations into ``U`` in the
first 33 cycles of its initialization, a cycle behind the clearing of the
counts. ``host_regs`` refuses every RESERVE write until ``core_ready`` and
STATUS bit 12 are both set, which is one cycle after ``core_ready`` rises,
so the two copies always
agree. Host writes are at least 5 µs apart (64 SCK periods at 12.5 MHz),
so one waiting write is enough. ``port_exempt`` is registered, one flag per
group updated when its count or reservation changes.

The reader and the cell manager are placed on opposite sides of the
buffer. The reader drives ``next_rd`` and ``next_rd_cell`` from registers,
asking for a cell's successor in the cycle after it loads the cell, and the
cell manager registers them on arrival, before they reach the walker that
returns freed cells. The answer arrives in time for the cell's last row.

Shared buffer (``shared_buffer``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

==================  ====  =====================================================
Signal              Bits  Meaning
==================  ====  =====================================================
wr_en               1     write a row
wr_row              14    row address, 0 to 10,239
wr_data             128   row data, byte ``i`` of the row in bits
                          ``[8i+7:8i]``
rd_en               1     read a row
rd_row              14    row address
rd_valid            1     ``READ_LATENCY`` cycles after ``rd_en``
rd_data             128   corrected data
rd_single           2     single-bit error corrected, per 64-bit half
rd_double           1     double-bit error in either half
inject              2     test only: flip one (01) or two (11) bits of the
                          next written row, tied to 0 in the device
==================  ====  =====================================================

``READ_LATENCY`` is a parameter of the module and is 6 in the device,
because the block RAM's clock-to-data time and the route to the first
multiplexer register take a whole 10 ns cycle. A row can be read from the
second cycle after the cycle in which it is written.

Dequeue (``dequeue``)
~~~~~~~~~~~~~~~~~~~~~

=====================  =====  ===================================================
Signal                 Bits   Meaning
=====================  =====  ===================================================
link_valid/ready[l]    1      link request from lane ``l``, after the frame's
                              last row has been written
link_voq, cell[l]      9, 12  VOQ and first cell
link_length, port[l]   11, 3  length and port
grant_valid/ready      1      grant stream
grant_voq              9      VOQ
grant_allowance        16     allowance
grant_gseq             3      grant sequence field
rewind_valid/ready     1      put a packet back at the head of its VOQ,
                              newest packet first
rewind_voq, cell       9, 12
rewind_length, port    11, 3
out_valid/ready        1      released packets and grant reports, in grant
                              order
out_report             1      0 packet, 1 grant report
out_voq                9
out_gseq               3
out_cell               12     packet: first cell
out_length             11     packet: length
out_port               3      packet: port
out_emptied            1      report
out_released           18     report: bytes
out_packets            12     report: packets
out_deficit            18     report: deficit after the grant
backlog_valid[b]       1      VOQ backlog of bank ``b`` changed
backlog_voq[b]         9
backlog_cells[b]       12     new backlog in cells
backlog_was_empty[b]   1      backlog was zero before the change
idle                   1      no grant or rewind in progress and nothing
                              held in the output merger
=====================  =====  ===================================================

The backlog scanner clears its tables in the 128 cycles after reset and
ignores ``backlog_valid`` during that time. The banks raise none then, because
their own tables take as long to clear.

Reader to transmit FIFO
~~~~~~~~~~~~~~~~~~~~~~~

The transmit FIFO is 144 bits wide and carries two link data words per entry,
word 0 in bits [71:0]. Each word has 8 tag bits above its 64 data bits.

=========  ============================================================
Tag bit    Meaning
=========  ============================================================
[64]       word present
[65]       first word of a packet (the header)
[66]       last word of a packet
[67]       packet bad (double-bit error), valid with ``[66]``
[68]       grant report word
[71:69]    zero
=========  ============================================================

A packet's words are written without a gap once its header is written, so
the framer never waits in the middle of a packet. When a packet's last word
is alone in its entry and the grant report follows, the report is written in
the other half of that entry. A 64-byte packet and its report then take five
entries, which the reader writes in five cycles, faster than the link sends
their ten words.

A 65-byte packet fills five entries exactly, so its report takes a sixth
entry alone. The framer sends a lone word in one slot and starts a packet
once two more entries are waiting behind its header entry, or once that
entry has been held for four cycles. When the FIFO holds the next header
entry and two more behind it, that header follows the lone report in the
next slot, and a grant of one 65-byte packet takes 11 slots with no idle
word, or 11.35 slots (81.1 ns) with its share of the control words.

The core empties the FIFO by raising ``flush`` and holding it until
``flush_ack`` is 1, then lowering it. No entry is accepted while either is
1. A reset of either side resets both sides.

Framer to core
~~~~~~~~~~~~~~

==================  ====  =====================================================
Signal              Bits  Meaning
==================  ====  =====================================================
done_valid          1     a control word with ``ends`` > 0 has left; async
                          FIFO from link_clk to core_clk
done_seq            16    link sequence of the last packet that it marked
link_run            1     core to framer: send packets (synchronized level)
framer_training     1     framer to core: training is being sent
report_valid/ready  1     backlog reports from ``backlog_scan``, async FIFO
report_voq          9
report_cells        12
==================  ====  =====================================================

Grant receiver to core
~~~~~~~~~~~~~~~~~~~~~~

==================  ====  =====================================================
Signal              Bits  Meaning
==================  ====  =====================================================
grant_valid/ready   1     confirmed grants, async FIFO of 128 entries from
                          grant_clk
grant_voq           9
grant_allowance     16
grant_gseq          3
resume_valid        1     confirmed resume word (one-cycle pulse, core_clk)
resume_accepted     16    its ``accepted`` field
aligned             1     receiver aligned (synchronized level)
clock_tick          1     one-cycle pulse in core_clk each time the grant
                          clock's activity bit is seen to change
fault               1     one-cycle pulse in core_clk on each link fault
crc_error           1     one-cycle pulse per failed word
discarded           1     one-cycle pulse per grant or resume not confirmed
                          (also one held at a grant reset), and per grant
                          that finds the grant FIFO full
==================  ====  =====================================================

Under the fabric's pacing a grant leaves the grant FIFO within 800 ns of its
arrival, so at most 19 grants wait at one per 42.9 ns. The FIFO takes one
block RAM at any depth up to 512, and its 128 entries also take an unpaced
burst of 96 grants, as in the long spacing test. The dequeue takes a grant every three
cycles (40 ns) when all go to one bank, and every two cycles otherwise.

VOQ counters (``voq_counters``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The VOQ counters are placed in ``core`` beside the units that feed them, and
``host_regs`` reads them for VOQ_COUNT. Each kind ``k`` has its own two
block RAMs, which hold 512 counters of 64 bits, a four-entry event queue
and a read-modify-write pipeline that forwards the three most recent
writes. The ten block RAMs replace the five of the 32-bit counters.

==================  ===========================================================
Kind                Event
==================  ===========================================================
0 admitted frames   ``probe_adm_done`` with ``probe_adm_accept``
1 sent frames       a free taken by the cell manager that is not bad
2 sent bytes        the same free, adding the packet length
3 dropped frames    ``probe_adm_done`` refused with cause 7, 8, 9 or 13, and
                    a bad free
4 rewound frames    a rewind taken by the dequeue
==================  ===========================================================

The length of a freed packet is taken from ``rewind_length``, because link
control presents the same in-flight entry on its free and rewind outputs.

==================  ====  =====================================================
Signal              Bits  Meaning
==================  ====  =====================================================
voq_count_rd        1     ``host_regs`` to ``core``: read one counter
voq_count_addr      12    VOQ in [11:3], ``k`` in [2:0]
voq_count_rdata     64    the counter, three cycles after ``voq_count_rd``, or
                          zero for ``k`` above 4
==================  ====  =====================================================

A host read takes the RAM read port of its kind in the cycle it arrives, so
you always get the answer three cycles later. It returns all 64 bits from
one RAM read, which ``host_regs`` splits into the low word and the holding
register. It includes every event taken from the queue before it and none
after. An event that meets a host read waits one cycle in its queue.

Only the dropped frames can receive two events in one cycle, an admission
refusal and an ``ecc`` drop. The cell manager issues an admission or a free
at most every other cycle, and the admission probe follows its issue by
three cycles, so no kind receives more than two events in any two cycles.
Link control needs at least four cycles for each free or rewind. With a
host read in the way, a queue therefore holds at most three events.

After a core reset the counters write zero to every entry, one entry per
cycle, which takes 512 cycles. Reads during the sweep return zero, and
events wait in their queues until it ends. In the device no event arrives
during the sweep, because the cell manager admits nothing during its own
2,560-cycle initialization and nothing is in flight to free or rewind. The
reset empties the queues and the pipeline, so an event from before it is
cleared with the counters and never counted after it.

Port counters (``port_counters``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``host_regs`` holds two ``port_counters``, one for ports 0 to 3 and one for
ports 4 to 7. Each keeps the
35 counters of its four ports (PORT_STATS 0 to 20 and DROPS 0 to 13) in two
block RAMs as 64-bit words, at address ``64 * (p % 4) + e``, where ``e`` is
``k`` for PORT_STATS and ``21 + c`` for DROPS.

A lane can take a status entry every cycle while it drops bad frames, so a
counter can receive an event every cycle, faster than one RAM pipeline
visits 136 counters. Every counter therefore has a pending sum in
flip-flops, which its events raise. A scan visits one counter per cycle and
folds its pending sum into the RAM word through a four-stage pipeline
(read, RAM word, low half, high half and write), so the 64-bit add is split
at bit 32. The scan returns to a counter within 136 cycles, plus one cycle
for each host read, and host reads come at most one per SPI transfer (432
cycles). A pending frame count therefore stays below 140 and fits 8 bits,
and a pending byte sum stays below 140 x 2,047 and fits 19 bits. The status
fields and events are registered twice on the way in, away from the status
FIFOs that drive them.

======================  ======  ==============================================
Path                    Cycles  Note
======================  ======  ==============================================
event to pending sum    3       two input registers, then the sum
pending sum to RAM      140     one scan with a host read, then the fold
host read to data       2       the scan skips the cycle of the read
======================  ======  ==============================================

A host read takes the RAM read port in its cycle and returns the stored
word, so it sees every fold written before it. A fold write that lands on
the same edge as the read is forwarded, because the block RAM's
read-during-write result is undefined. A counter whose pending sum is zero
is not written.

After a core reset the scan runs one pass in which it writes each pending
sum over the stored word instead of adding it, which takes 136 cycles.
Reads of counters not yet written in that pass return zero, and events
during the pass are kept in the pending sums. The pass needs no idle input,
so an event in the first cycle after the reset is counted.

The port counters use four block RAMs and about 4,000 flip-flops, of which
2,352 are the 272 pending sums.

PAUSE, statistics and MDIO interfaces
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``port_rx``'s status entry carries three more fields, which the core
passes to ``host_regs`` for the port statistics when the entry is taken:

==================  ====  =====================================================
Signal              Bits  Meaning
==================  ====  =====================================================
stat_dest           2     destination address: 0 individual, 1 multicast,
                          2 broadcast; 0 for a frame of fewer than 6 bytes
stat_fcs_bad        1     the FCS check failed, whatever ``stat_cause`` says;
                          0 for a cut frame and a burst without SFD
stat_control        2     0 not a MAC control frame, 1 PAUSE (EtherType
                          ``0x8808``, opcode ``0x0001``), 2 other MAC control;
                          only an untagged frame is a MAC control frame
==================  ====  =====================================================

A MAC control frame with a good FCS is presented with ``stat_good`` 0 and
cause 12 (``mac_control``); it has no data words.

``host_regs`` drives the PAUSE configuration to the pause logic as flat
buses, port ``p`` in the slice ``p``:

==================  ====  =====================================================
Signal              Bits  Meaning
==================  ====  =====================================================
pause_enable        8     PAUSE_CTRL[0]
pause_quanta        128   PAUSE_CTRL[31:16]
pause_sa            384   PAUSE_SA_HI[15:0] and PAUSE_SA_LO, 48 bits each
pause_fifo_xoff     104   PAUSE_FIFO[12:0]
pause_fifo_xon      104   PAUSE_FIFO[28:16]
pause_cell_xoff     96    PAUSE_CELLS[11:0]
pause_cell_xon      96    PAUSE_CELLS[27:16]
pause_free_xoff     12    PAUSE_FREE[11:0]
pause_free_xon      12    PAUSE_FREE[27:16]
pause_sent          8     to ``host_regs``, core_clk: one cycle per PAUSE
                          frame sent by port ``p`` (entry 20 of PORT_STATS)
==================  ====  =====================================================

The configuration buses are quasi-static: the host changes them while the
port's PAUSE is disabled. The units that use them in another clock domain
take every bit through a two-flop synchronizer, so the crossing report sees
no unsynchronized path and needs no waiver. The bits of one value can arrive
in different cycles, which is why they must not change while PAUSE is on.

PAUSE transmit (``pause_tx`` and ``pause_ctrl``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each port's ``pause_tx`` runs on tx_clk and feeds the port's
``rgmii_tx_io``, one byte per cycle. It ORs two congestion levels, sends
XOFF, renewals and XON as the interface specification describes under Flow
control, and toggles ``sent_toggle`` once per frame. Its registers take a
copy of ``tx_rst`` delayed by two registers of the port and use it
synchronously, as ``rgmii_tx_io`` does, so the reset net stays short.

``port_rx`` compares its FIFO count on rx_clk with PAUSE_FIFO and drives
``fifo_congested``. The count is the write pointer, uncommitted words
included, minus the synchronized read pointer, so it is high by up to two
words that the core side holds in its output registers. ``pause_ctrl`` runs
on core_clk with ``host_rst``, not ``core_rst``, so that a core reset holds
every port congested instead of releasing it. It compares each port's room
under PORT_LIMIT (``port_cells`` from ``cell_manager``, brought out of
``core``) with PAUSE_CELLS, and ``shared_free`` with PAUSE_FREE, masked for ports
in ``port_exempt``, and treats the free cells as short on every port while
``core_ready`` is 0. Every comparison is
registered and its hysteresis kept in a register, so each level changes
only on a clock edge.

==================  ====  =========  ===========================================
Signal              Bits  Clock      Meaning
==================  ====  =========  ===========================================
fifo_congested      8     rx_clk[n]  ``port_rx`` to ``pause_tx``: FIFO level
                                     condition of port ``n``
cell_congested      8     core_clk   ``pause_ctrl`` to ``pause_tx``: room or
                                     free cell condition of port ``n``
port_cells          96    core_clk   ``cell_manager`` to ``pause_ctrl``: cells
                                     of port ``n`` in bits [12n+11:12n]
shared_free         12    core_clk   ``cell_manager`` to ``pause_ctrl``:
                                     SHARED_FREE
port_exempt         8     core_clk   ``cell_manager`` to ``pause_ctrl``: port
                                     ``n`` is exempt from condition 3
core_ready          1     core_clk   ``core`` to ``pause_ctrl``: tables and
                                     cells initialized
sent_toggle         8     tx_clk     ``pause_tx`` to ``pause_ctrl``: toggles
                                     once per frame sent
tx_en, tx_data      1, 8  tx_clk     ``pause_tx`` to ``rgmii_tx_io``
==================  ====  =========  ===========================================

``pause_ctrl`` turns each toggle into the one-cycle ``pause_sent`` pulse
for ``host_regs``. Frames are at least 85 tx_clk cycles apart, far longer
than the three core_clk cycles that a toggle needs, so no toggle is missed.
Every crossing of these units is listed in the clock and reset plan.

The MDIO master ``mdio_master`` runs on core_clk and is reset by
``host_rst``, so a core reset leaves a running access alone. The top level
joins its pin signals at a ``BB`` cell on the ``mdio`` pin.

==================  ====  =====================================================
Signal              Bits  Meaning
==================  ====  =====================================================
mdio_start          1     from ``host_regs``: one cycle, the cycle after a
                          write of MDIO_CMD
mdio_command        32    from ``host_regs``: MDIO_CMD
mdio_status         32    to ``host_regs``: MDIO_DATA
mdc                 1     the ``mdc`` pin
mdio_o              1     to the ``BB`` cell's I
mdio_oe_n           1     to the ``BB`` cell's T, 1 releases MDIO
mdio_i              1     from the ``BB`` cell's O
==================  ====  =====================================================

The master's registers for ``mdc``, ``mdio_o``, ``mdio_oe_n`` and
``mdio_i`` carry ``syn_useioff``, so nextpnr places them in the I/O cells.
Each must connect straight to its pin or ``BB`` port with no logic between,
or nextpnr stops with an error. This is why the enable is active low.
``mdio_o`` and ``mdio_oe_n`` share one I/O cell and so one clock enable, and
the master always loads them together. A unit placed out of context must
have the attribute removed (``setattr -unset syn_useioff``).

Top level
---------

The top module is ``oxted_tm``. A differential pair is one port, named for
its true pin, and the LPF sets its I/O standard.

==================  =====  =========  ==========================================
Port                Dir    Bits       Use
==================  =====  =========  ==========================================
ref_clk_25          in     1          25 MHz board reference
rst_n               in     1          device reset, active low
rgmii_rxc           in     8          receive clock of port n in bit n
rgmii_rxd           in     32         port n in bits [4n+3:4n]
rgmii_rx_ctl        in     8
rgmii_txc           out    8
rgmii_txd           out    32
rgmii_tx_ctl        out    8
mdc                 out    1
mdio                inout  1
fab_lane            out    16         LVDS, 560 Mb/s
fab_clk             out    1          LVDS, forwarded 280 MHz clock
grant_lane          in     2          LVDS, 560 Mb/s
grant_clk           in     1          LVDS, forwarded 280 MHz clock
spi_sck             in     1
spi_cs_n            in     1
spi_mosi            in     1
spi_miso            out    1          tristate, driven only while selected
irq_n               out    1          open-drain, pulled low or released
==================  =====  =========  ==========================================

Host pins
~~~~~~~~~

``spi_miso`` and ``irq_n`` are driven by ``host_pins``, which the top level
places between ``host_regs`` and the two ports, with no pad primitive. It
drives ``spi_miso`` from ``miso_value`` while ``miso_enable`` is 1 and
leaves it at ``z`` otherwise, and it drives ``irq_n`` to 0 while
``irq_active`` is 1 and to ``z`` otherwise. Keeping the tristates out of
``host_regs`` lets that unit be placed out of context, where nextpnr cannot
take a tristate buffer on a port.

==================  ====  =====================================================
Signal              Bits  Meaning
==================  ====  =====================================================
miso_value          1     from ``host_spi``: the MISO register
miso_enable         1     from ``host_spi``: the synchronized select, 1 while
                          ``spi_cs_n`` is low and the host bus is out of reset
irq_active          1     from ``host_regs``: an enabled IRQ_STATUS bit is set
==================  ====  =====================================================

All three come straight from registers, so neither pin can glitch. Yosys
keeps each tristate as a ``$_TBUF_`` on its top-level port, and nextpnr
packs it into the pin's ``TRELLIS_IO`` with the inverted enable on ``T``.
The host unit testbench checks both pins in simulation, and
``tests/unit/host/pin_drivers.py`` checks a synthesized or packed netlist:
one tristate buffer on each pin, its enable from a register (through at most
one inverter) and the data of ``irq_n`` tied to 0.

Because the select passes the same synchronizer as SCK, MISO is driven one
to two core_clk cycles (13.3 to 26.7 ns) after ``spi_cs_n`` falls and
released as long after it rises, plus the pad and route delays, and it stays
released during ``host_rst``. The figures are in the interface specification, Host
interface, SPI protocol.

Testbench probes
~~~~~~~~~~~~~~~~

The testbench feeds the reference model at the points where the core commits
a decision. Module ``core`` carries these wires for that purpose. They drive
no logic, except that the admission probes also feed the VOQ counters.

=========================  ====  ==============================================
Wire                       Bits  Meaning
=========================  ====  ==============================================
probe_stat_take            8     port n's status entry is taken by its lane
probe_adm_done             1     an admission decision is made (at most one
                                 per cycle)
probe_adm_accept           1     admitted
probe_adm_cause            4     cause when refused
probe_adm_port             3
probe_adm_voq              9
probe_reserve              1     a RESERVE operation is applied (never in a
                                 cycle with an admission decision or free)
probe_reserve_group        5
probe_reserve_value        16    [11:0] reservation, [15:12] factor code
probe_link                 4     bank b appends a packet to a VOQ (bit b)
probe_link_port            12    its port, bank b in bits [3b+2:3b]
probe_grant_start          1     a grant starts in its bank and takes its
                                 view of the VOQ
probe_grant_voq            9
probe_grant_allowance      16
probe_grant_gseq           3
probe_grant_discard        1     a grant is discarded
probe_free                 1     an in-flight packet's cells are released
probe_free_seq             16    its link sequence
probe_free_bad             1     released as an ``ecc`` drop
probe_fault                1     the core sees a link fault
probe_resume               1     the core acts on a resume
probe_resume_accepted      16
=========================  ====  ==============================================

An admission decision in cycle ``t`` sees every free and every admission
probed before cycle ``t``. A free is therefore probed where the cell manager
commits it, three cycles after link control hands it over. Within one cycle
the testbench takes the probes in this order: admission decision, free, link
(banks 0 to 3), grant start. A grant sees every packet linked before it in
that order and none after, and grants start one at a time in arrival order,
so the reference model can apply each grant whole at its start.

The core counts each link fault of the interface specification once, for
LINK_FAULTS, the interrupt and ``probe_fault``. A grant clock stop, which
the framer and the grant receiver both report in either order, is one link
fault. A link domain reset is seen only through the framer. ``probe_grant_discard``
pulses for every grant or resume that GRANTS_DISCARDED counts, from link
control or from the grant receiver.

The counters are stored in plain arrays of 64-bit words, so a testbench can
deposit a value, for example just below 2^32, and then count across the
boundary. The names are relative to ``oxted_tm``:

========================  ==================================================
Counter                   Storage
========================  ==================================================
PORT_STATS ``k``, port    ``u_host_regs.port_group[p / 4].counters``
``p``                     ``.counts[64 * (p % 4) + k]``
DROPS ``c``, port ``p``   ``u_host_regs.port_group[p / 4].counters``
                          ``.counts[64 * (p % 4) + 21 + c]``
VOQ_COUNT ``k``, VOQ      ``u_core.u_voq_counters.kind[k].counts[v]``
``v``
========================  ==================================================

Deposit a value only while its counter receives no events, and not during
the sweep after a core reset. A port counter must also have had no event
for 2 µs, so that its pending sum is empty and no fold of it is in flight.

The testbench checks the reservation totals after every admission
decision. It reads these names in ``u_core.u_cell_manager``, which are
settled two cycles after a decision, as ``free_count`` is:

=====================  ====  ==================================================
Name                   Bits  Content
=====================  ====  ==================================================
group_count[g]         12    ``o(g)``, a memory of 32 entries
group_reserve[g]       16    the cell manager's copy of RESERVE ``g``: [11:0]
                             reservation, [15:12] factor code
reserved_unused        13    ``U``
shared_used            13    ``S``
shared_free            12    ``Fs``
=====================  ====  ==================================================

The testbench also times accesses from the domain resets of ``oxted_tm``
(``rx_rst``, ``grant_rst``, ``link_rst`` and ``core_rst``) and from the
``count`` of the ``grant_hold`` and ``core_hold`` instances in ``u_resets``,
and it reads ``slot``, ``send_training`` and ``lane_word`` of ``u_framer``
in the first cycle after a link reset. Keep these names when you change
those units.

Reference model
---------------

The reference model (``ref/``) is a C++ library with the interface in
``ref/oxted_ref.h`` and a standalone program, ``oxted_ref``, that runs case
files. The testbench links the library. The model has no notion of time. It
is fed in the order in which the core commits admissions, grants, frees,
faults and resumes, and it produces the link data words (headers, payload and
grant reports) in order. ``LinkFramer`` wraps them in link frames with idle,
training and control words for a given slot schedule.

Case files
~~~~~~~~~~

A case file (``tests/cases/*.case``) holds one command per line. ``#`` starts
a comment. Numbers are decimal unless they start with ``0x``.

=============================================  ===============================
Command                                        Effect
=============================================  ===============================
``vlan PORT VID DEST VALID``                   write a VLAN entry
``pcp PORT MAP``                               write PORT_CFG[15:0]
``pvid PORT VID``                              write PORT_CFG[27:16]
``voq_limit VOQ CELLS``                        write VOQ_LIMIT
``port_limit PORT CELLS``                      write PORT_LIMIT
``reserve GROUP CELLS CODE``                   apply a RESERVE write, as the
                                               cell manager does; the line
                                               fails if the host block
                                               would refuse it
``expect reserve GROUP CELLS CODE 0|1``        a RESERVE write would be
                                               accepted (1) or refused (0)
                                               by the host block; nothing
                                               changes
``pause_free XOFF XON``                        write PAUSE_FREE, for the
                                               refusal checks; the line
                                               fails if the write would be
                                               refused
``expect pause_free XOFF XON 0|1``             a PAUSE_FREE write would be
                                               accepted (1) or refused (0);
                                               nothing changes
``expect group_cells GROUP CELLS``             check ``o(g)``
``expect shared_free CELLS``                   check ``Fs``
``expect totals U S``                          check ``U`` and ``S``
``expect exempt PORT 0|1``                     check whether the port is
                                               exempt (1) from PAUSE
                                               condition 3
``enable MASK``                                write CTRL[7:0]
``frame PORT VID PCP LENGTH [SEED]``           offer a good frame; ``VID`` is
                                               ``untagged`` for an untagged
                                               frame
``frames COUNT PORT VID PCP LENGTH``           offer ``COUNT`` such frames
                                               with seeds 0 to ``COUNT - 1``;
                                               ``expect admitted`` checks
                                               the last
``mac_drop PORT CAUSE``                        count a MAC drop
``grant VOQ ALLOWANCE GSEQ``                   apply a grant
``discard``                                    count a discarded grant
``send N``                                     the link takes ``N`` output
                                               words (``all`` for every word)
``bad SEQ``                                    mark packet ``SEQ`` bad
``free SEQ``                                   free packet ``SEQ``
``free_sent``                                  free every packet whose words
                                               have all been sent, in order
``fault``                                      link fault
``resume ACCEPTED``                            resume
``core_reset``                                 core reset
``expect admitted 0|1 [CAUSE]``                check the last offer
``expect deficit VOQ BYTES``                   check a deficit
``expect backlog VOQ CELLS``                   check a backlog
``expect queued VOQ PACKETS``                  check a queue length
``expect free CELLS``                          check the free cells
``expect voq_cells VOQ CELLS``                 check a VOQ's cell count
``expect port_cells PORT CELLS``               check a port's cell count
``expect drops PORT CAUSE COUNT``              check a drop counter
``expect ecc_drops COUNT``                     check the ``ecc`` drops
``expect inflight PACKETS``                    check in-flight packets
``expect packet VOQ LENGTH``                   the next packet sent has this
                                               VOQ and length
``expect report VOQ GSEQ PACKETS RELEASED``    the next report word sent
``DEFICIT EMPTIED``
``expect idle``                                no word is waiting to be sent
=============================================  ===============================

``expect packet`` and ``expect report`` take the next packet or report from
the words sent so far, in order. The program prints each failed check with
its line number and ends with ``N passed, N failed``.
