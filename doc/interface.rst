Ingress traffic manager interface specification
===============================================

The device takes Ethernet frames from eight gigabit RGMII ports, classifies
each frame to one of 512 virtual output queues (VOQs), stores it in a shared
on-chip buffer of 2,560 cells of 64 bytes, and sends it to the switch fabric
over 16 LVDS lanes only when the fabric has granted enough bytes to its VOQ.
Grants arrive on two LVDS lanes. A host configures and monitors the device
over SPI. The device is an LFE5U-85F, speed grade 7, in the CABGA554 package.

This document says what you see at the pins and registers. It is the
reference for the testbench, the reference model and the fabric end of the
link. The unit structure, clocks and floorplan are in the design guide.

Sizes
-----

============================  ==========================================
Item                          Value
============================  ==========================================
Ports                         8, RGMII, 1000 Mb/s full duplex
Frame length                  64 to 1,522 bytes, FCS included
VLAN table                    4,096 entries per port
Fabric destinations           128
Classes                       4
VOQs                          512, numbered ``destination * 4 + class``
Buffer                        2,560 cells of 64 bytes (160 KB)
Cells per frame               ``ceil(length / 64)``, 1 to 24
Deficit                       18 bits, 0 to 262,143 bytes
Grant allowance               16 bits, 0 to 65,535 bytes
Link sequence                 16 bits, modulo 65,536
============================  ==========================================

Pins
----

The device uses 145 of the package's 259 I/O pins. The pin and bank plan
lists every port with its package pin, bank, side and I/O standard. It is
generated with the LPF by ``scripts/pinplan.py`` from the Trellis database
for the LFE5U-85F in the CABGA554 package, which also checks the plan, and it
is included here.

.. include:: pinout.rst
   :start-after: Do not edit it.

Normal operation
----------------

A frame is checked while it is received (preamble, FCS, length, RX_ER) and
written to its port FIFO. A bad frame never reaches the buffer and is
counted as a drop of its cause. A good frame is classified: its VLAN ID (or
the port's PVID for an untagged frame) indexes the port's VLAN table, which
gives the destination, and its PCP (0 for an untagged frame) indexes the
port's PCP table, which gives the class. Admission then takes the whole
frame or drops it. It needs ``ceil(length / 64)`` free cells, it must fit
the shared pool and its group's threshold (see Buffer reservations), and the
VOQ's and the port's cell counts after admission must not exceed their
limits. A frame is dropped for the first of these causes that applies, in
this order: ``disabled``, ``vlan_miss``, ``vlan_parity``, ``buffer_full``,
``shared_limit``, ``voq_limit``, ``port_limit``.

An admitted frame is stored and appended to its VOQ. Each VOQ has a deficit
in bytes. When a grant for the VOQ is applied, the allowance is added to the
deficit, and packets are released from the head of the VOQ while the head
packet's length is at most the deficit, each release subtracting the length.
If the VOQ is empty when the grant ends, the deficit is cleared to zero. This
also holds for a grant that finds the VOQ empty. Grants start one at a time,
in arrival order. A grant acts on the packets that are queued when it starts.
A packet appended while the grant runs waits for the next grant, and the VOQ
counts as empty at the end of the grant when every packet queued at its start
has been released. A packet therefore leaves
only with a grant, and unused allowance carries over to the next grant while
the VOQ holds packets.

Released packets are sent on the fabric link in the order of the grants that
released them, and within one grant in queue order. After the packets of a
grant, one grant report word tells the fabric what the grant released. The
order and content of the link data words depend only on the queue contents
and the grant sequence, never on the spacing of the grants.

Flow control
~~~~~~~~~~~~

A port with PAUSE_CTRL bit 0 set sends IEEE 802.3 PAUSE frames (Annex 31B)
on its RGMII transmit pins before its frames would be dropped for
``fifo_full``, ``port_limit`` or ``buffer_full``. The port is congested while
any of these holds:

1. its port FIFO holds at least the XOFF level of PAUSE_FIFO in bytes;
2. its PORT_LIMIT minus its cells is below the XOFF margin of PAUSE_CELLS;
3. SHARED_FREE is below the XOFF level of PAUSE_FREE and the port is not
   exempt, or the core is in reset or has not finished its initialization.
   A port is exempt while each of its four groups has at least 136 unused
   reserved cells (``R(g) - o(g) >= 136``, see Buffer reservations).

Each condition ends only at its own XON level: the FIFO at or below the XON
level, the room at or above the XON margin, SHARED_FREE at or above the XON
level. The exemption is not part of the level's state, so an exempt port
that stops being exempt is congested at once if the level is in XOFF. Between the two levels a condition keeps its last state. The FIFO
count includes the words of the frame being received.

When the port becomes congested it sends an XOFF frame carrying the quanta
``Q`` of PAUSE_CTRL[31:16]. While it stays congested it sends the XOFF again
when ``floor(Q/2) + 1`` quanta have passed since the last XOFF began, so the
partner's pause is renewed before it expires. A quantum is 512 bit times
(64 byte times). When the port is no longer congested, or PAUSE is disabled
while an XOFF is in force, it sends one XON frame, which is a PAUSE frame
with quanta 0. Set the quanta to at least 4, or the renewal can arrive after
the pause has expired. Write PAUSE_SA, PAUSE_FIFO and the quanta only while
the port's PAUSE_CTRL bit 0 is 0; a PAUSE_CTRL write may set bit 0 and the
quanta together. Every frame sent is counted in entry 20 of PORT_STATS. The
transmit pins carry nothing else, and TX_ER is never asserted.

=====  ===========  ===========================================================
Bytes  Field        Content
=====  ===========  ===========================================================
7      preamble     ``0x55``
1      SFD          ``0xD5``
6      destination  ``01-80-C2-00-00-01``
6      source       PAUSE_SA_HI[15:8], PAUSE_SA_HI[7:0], then PAUSE_SA_LO from
                    bits [31:24] to bits [7:0]
2      type         ``88-08``
2      opcode       ``00-01``
2      quanta       most significant byte first, 0 in an XON
42     pad          zero
4      FCS          CRC-32 of the 60 bytes from the destination, least
                    significant byte first
=====  ===========  ===========================================================

At least 12 idle bytes follow every frame. A change of congestion starts its
frame within 24 byte times, or after the frame being sent and its gap.

A received frame whose type field, directly after the source address, is
``0x8808`` is a MAC control frame. It is never forwarded. With a good FCS
and no other fault it is dropped with cause ``mac_control``, whether or not
its port is enabled, and a fault such as a bad FCS is counted with its own
cause. A tagged frame is never a MAC control frame, because its type field
is ``0x8100``. The device does not act on a PAUSE frame that it receives,
since it sends only PAUSE frames.

PAUSE levels
~~~~~~~~~~~~

The reset values of PAUSE_FIFO, PAUSE_CELLS and PAUSE_FREE prevent drops for
``fifo_full``, ``port_limit`` and ``buffer_full`` on a partner that obeys
PAUSE at 1000 Mb/s over 100 m of cable. They come from the longest time from
a port's decision to the last byte that the partner can still send. Times
are in byte times of 8 ns. The PHY and cable figures are assumed and must be
replaced by those of the board's PHY and cabling.

=================================================================  ==========
Step                                                               Byte times
=================================================================  ==========
decision, synchronizers and output registers                       24
a PAUSE frame already being sent, with its gap                     85
the XOFF frame, preamble to FCS                                    72
own PHY 0.4 µs, 100 m of cable 0.55 µs, partner's PHY 0.4 µs       169
(assumed)
partner's reaction, 1,024 bit times at 1000 Mb/s                   128
partner's PHY, cable and own PHY back (assumed)                    169
partner's last frame: 1,522 bytes, preamble and gap                1,542
total                                                              2,189
=================================================================  ==========

The port FIFO holds 8,192 bytes (1,024 words of 8 bytes). In normal
operation it also holds the frames that wait for the ingress lane, and the
XOFF level must be above them, or PAUSE holds back a device that would drop
nothing. Each lane writes the frames of its four ports in turn, 16 bytes
every two core_clk cycles, so a maximum frame takes 2.56 µs. A finished
frame of 1,522 bytes (1,528 bytes in the FIFO) can wait while the lane
writes a maximum frame of each of the three other ports, 7.68 µs or 960
byte times, and meanwhile the next frame arrives. With the lane's own
latency a FIFO therefore holds at most about 2,500 bytes at line rate,
whatever the frame sizes.

The FIFO count can lag by one partial word, so the FIFO must hold the XOFF
level plus 2,197 bytes, and the XOFF level must be at most 5,995 bytes. The
reset value of 3,584 bytes is about 1,000 bytes above the normal content
and leaves 2,411 bytes spare at the top. The XON level affects only
throughput and the number of PAUSE frames, never loss. Its reset value of
2,560 bytes leaves a band of 1,024 bytes between the two levels.

Cells are counted only when a frame is admitted, so the cell margin must
cover every frame still in the port FIFO at the decision and every frame
that arrives after it. Frames of 65 bytes give the most cells per byte, 2
cells for 9 FIFO words and 85 byte times on the wire. Below the FIFO's XOFF
level the FIFO holds at most 449 words, which is 49 such frames or 98
cells. The frame being received at the decision adds 2 cells. The partner's
last frame starts at most 2,189 - 1,542 = 647 byte times after the decision,
so six more 65-byte frames (12 cells) and one frame of 1,522 bytes (24
cells) can still arrive. A port can therefore gain 136 cells after its
decision. The reset XOFF margin of PAUSE_CELLS is 144, and the XON margin is
192. SHARED_FREE must cover all eight ports at once, 8 x 136 = 1,088 cells,
so the reset XOFF level of PAUSE_FREE is 1,152 and its XON level 1,344. A
port without PAUSE enabled is not held back by PAUSE_FREE, so these figures
hold only when every port that carries traffic has PAUSE enabled.

Buffer reservations
~~~~~~~~~~~~~~~~~~~

The buffer can be divided into cells reserved for groups and a shared pool.
A group is a port of arrival and a class, numbered ``g = 4 * port + class``,
so there are 32 groups, and a frame's class is the class bits of its VOQ.
Each group has a reservation ``R(g)`` in cells, which only its own frames
use, and a threshold factor ``a(g)``, which limits how much of the shared
pool it can hold. Both are set in RESERVE. The device counts the cells of
each group, ``o(g)``, which rises at admission and falls when the cells are
freed, as sent or as an ``ecc`` drop. A group's cells up to ``R(g)`` are
reserved and those above it are shared. The device keeps two totals:

* ``U``, the reserved cells not yet used, the sum of ``max(0, R(g) - o(g))``;
* ``S``, the shared cells used, the sum of ``max(0, o(g) - R(g))``.

The free shared cells are ``Fs = max(0, free - U)``, where ``free`` is
FREE_CELLS, and SHARED_FREE reads ``Fs``. Every cell is free or in exactly
one group, so the counts ``o(g)`` sum to 2,560 minus FREE_CELLS, and
``free = Fs + min(U, free)``. ``free - U`` is negative only after a
reservation has been raised above what the free cells can honour.

A frame of ``n`` cells in group ``g`` takes ``r = min(n, max(0, R(g) -
o(g)))`` reserved cells and ``s = n - r`` shared cells. It passes the buffer
checks when ``n <= free`` and either ``s = 0``, or ``s <= Fs`` and
``max(0, o(g) - R(g)) + s <= a(g) * Fs``, with ``free``, ``Fs`` and
``o(g)`` taken before the frame. A frame that fails ``n <= free`` or ``s <=
Fs`` is dropped as ``buffer_full``. A frame that fails only the threshold
is dropped as ``shared_limit``. VOQ_LIMIT and PORT_LIMIT are checked after
these. The comparison with ``a(g) * Fs`` is exact, so with a factor below
1 it is ``(max(0, o(g) - R(g)) + s) * 2^k <= Fs`` for ``a(g) = 2^-k``.

The factor is a power of two set by a 4-bit code:

=========  ====================================================
Code       Factor ``a(g)``
=========  ====================================================
0          unlimited, the threshold is never checked (reset)
1 to 13    ``2^(code - 7)``, from 1/64 (code 1) to 64 (code 13)
14, 15     unlimited, as code 0
=========  ====================================================

At the reset values (every ``R(g) = 0`` and every factor unlimited), ``U``
is 0, SHARED_FREE equals FREE_CELLS, and admission is exactly that of the
device without reservations.

A frame that fits in its group's unused reservation (``n <= R(g) - o(g)``)
is never dropped for ``buffer_full`` or ``shared_limit`` while ``free >=
U``. A frame that needs some shared cells competes for the pool with all
its cells, because admission takes whole frames.

Dynamic threshold
^^^^^^^^^^^^^^^^^

The threshold follows the shared pool. Let ``P = 2,560 - sum R(g)`` be the
pool. When ``N`` groups with the same factor ``a`` fill at once and nothing
is sent, each group's shared cells ``x`` stop where ``x = a * (P - N x)``,
which is

    ``x = a * P / (1 + N a)``

and ``P / (1 + N a)`` cells stay free for groups that start later. Whole
frames make each group stop near this figure rather than on it. A group can
stop up to one frame (24 cells) short of it, and it can also end above it,
because each frame is checked against the free shared cells before that
frame. One group alone ends at most ``a * 24 / (1 + a)`` cells above, which
is 16 cells at ``a = 2``. With no reservations and ``a = 1``, one group
alone takes 1,280 cells, two take 853 each, and four take 512 each.

Reservation limits and refusals
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The pool can never rise above ``P``, so a pool below the XON level of
PAUSE_FREE would hold every PAUSE port in XOFF for good. The device
therefore refuses a configuration write that would give:

* a sum of reservations above 2,560 cells;
* a pool ``P`` below the XON level of PAUSE_FREE while at least one
  reservation is set, by a RESERVE write or by a PAUSE_FREE write.

With no reservation set, PAUSE_FREE takes any value, so an XON level above
2,560 can still hold every PAUSE port in XOFF on purpose (a test of the
PAUSE transmitters, for example).

With the reset XON level of 1,344, the reservations can sum to at most 1,216
cells. A RESERVE write is also refused while the core is in reset or has not
finished its initialization (STATUS bit 12 low), because the cell manager
that applies it is not running. A refused write leaves the register as it
was and sets IRQ_STATUS bit 6. The bit stays set until the host writes 1 to
it, so every later refusal can be seen again after clearing it.

An accepted RESERVE write reads back at once. The cell manager applies it
as an operation of its own, ahead of any admission or free that requests in
the same cycle, within 8 core_clk cycles of the write. Decisions before
that point use the old values, and decisions after it the new ones.

================================  ===========================================
Change                            Effect
================================  ===========================================
``R(g)`` raised above what the    ``free - U`` goes negative, SHARED_FREE
free cells can honour             reads 0, every frame that needs shared
                                  cells is dropped as ``buffer_full``, and
                                  a frame inside a reservation still needs
                                  ``n <= free``; the reservation is honoured
                                  once frees bring ``free`` up to ``U``
``R(g)`` lowered below ``o(g)``   the excess becomes shared at once, ``S``
                                  rises, and the group's shared admissions
                                  fail until it is back under its threshold
``a(g)`` changed                  applies from the next decision
core reset                        every ``o(g)`` and ``S`` clear, RESERVE
                                  keeps its values, and ``U`` becomes the
                                  sum of the reservations before the first
                                  admission; GROUP_CELLS and SHARED_FREE
                                  read 0 until STATUS bit 12 is set
``rst_n``                         RESERVE returns to 0 (no reservation,
                                  factor unlimited)
``ecc`` drop or link fault        an ``ecc`` drop frees the packet's cells
rewind                            from its group like a sent packet; a
                                  rewind returns packets to their VOQs and
                                  changes no count
================================  ===========================================

For example, with the link down, 10 cells free and no reservations, a
write of ``R(0) = 100`` is accepted, ``U`` becomes 100, SHARED_FREE reads
0, and a 1,522-byte frame of group 0 is dropped as ``buffer_full`` because
24 cells exceed the 10 free. FREE_CELLS stays 10.

PAUSE with reservations
^^^^^^^^^^^^^^^^^^^^^^^

PAUSE condition 3 compares SHARED_FREE with PAUSE_FREE, since a port above
its reservation can only use the shared pool. A port can gain 136 cells
after its PAUSE decision (see PAUSE levels). A port whose four groups each
have at least 136 unused reserved cells can take those 136 cells inside its
reservations whatever their class, so it is exempt from the level of
condition 3. A port without PAUSE that floods the pool therefore stops no
port that stays inside its reservations. The exemption never applies while
the core is in reset or initializing. PAUSE acts on a whole port and the
threshold on one group, so PAUSE does not prevent a ``shared_limit`` drop.

A configuration for line rate
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

At line rate the buffer holds up to 724 cells (65-byte frames spread over
512 VOQs, the release 1.0 rate runs). Set every group to ``R(g) = 16`` and
``a(g) = 2`` (code 8). The reservations sum to 512 cells, so ``P = 2,048``.
A group's shared cells never exceed ``S``, and ``S`` is at most 724, so the
threshold check ``x + s <= 2 * (P - S)`` holds with ``x + s <= 748`` against
``2 * (2,048 - 724) = 2,648``, and the pool check ``s <= Fs`` with
``Fs >= 1,324``. SHARED_FREE stays above the reset XOFF level of 1,152, so
no port is paused. A factor of 1/64 (code 1) with
no reservation stops a group at about ``Fs / 64``, near 28 cells, below a
group's share of that backlog, and drops frames as ``shared_limit`` at line
rate.

Fabric link
-----------

Lanes and words
~~~~~~~~~~~~~~~

The link carries one 64-bit word per 140 MHz word clock cycle on 16 lanes,
4 bits per lane per word at 560 Mb/s. Lane ``l`` sends bits ``4l``,
``4l+1``, ``4l+2`` and ``4l+3`` of each word, in that order. The forwarded
clock lane sends ``0101`` in every word time, which is a 280 MHz clock whose
edges are centred on the data bits.

The fabric samples every lane on the forwarded clock and finds the word
boundary of each lane by itself from the training frames. It must accept
lanes that arrive up to two word clock cycles (14.3 ns) apart, as the
device's grant receiver does. Within a bit, the skew of each lane against
the forwarded clock at the device pins is given in the I/O timing budgets.

Link frames
~~~~~~~~~~~

Words are grouped in link frames of 32 words. Words 0 to 30 are data words
and word 31 is the control word. Data words hold, in sequence, packet header
words, payload words, grant report words and idle words. Payload words follow
their header. Every other data word begins with a 1- or 2-bit type field, so
the fabric parses a frame's data words in order once it knows where the
first non-payload word is, which the control word gives.

Header word (type ``01`` in bits [1:0]):

=========  ======  =========================================================
Bits       Field   Meaning
=========  ======  =========================================================
[1:0]      type    ``01``
[10:2]     voq     VOQ of the packet
[21:11]    length  frame length in bytes, FCS included (64 to 1,522)
[37:22]    seq     link sequence, one more than the previous packet's
[40:38]    gseq    sequence field of the grant that released the packet
[55:41]    --      zero
[63:56]    check   CRC-8 over bits [55:0]
=========  ======  =========================================================

The header is followed by ``ceil(length / 8)`` payload words holding the
whole frame from the destination address to the FCS. Byte ``i`` of the frame
is in bits ``[8(i mod 8)+7 : 8(i mod 8)]`` of payload word ``i / 8``, and the
pad bytes of the last word are zero.

Grant report word (type ``11`` in bits [1:0]), one for every grant that the
device applies, after the grant's last packet:

=========  ========  =======================================================
Bits       Field     Meaning
=========  ========  =======================================================
[1:0]      type      ``11``
[4:2]      gseq      sequence field of the grant
[5]        emptied   the VOQ was empty at the end of the grant
[14:6]     voq       VOQ of the grant
[32:15]    released  bytes released by the grant
[44:33]    packets   packets released by the grant
[62:45]    deficit   deficit after the grant (zero when ``emptied``)
[63]       --        zero
=========  ========  =======================================================

Idle word (bit [0] is ``0``), sent when no packet word is ready. It carries
three backlog reports, report ``r`` in bits ``[21r+21 : 21r+1]``:

==========  =======  ======================================================
Bits        Field    Meaning
==========  =======  ======================================================
[0]         type     ``0``
[9:1]       voq      VOQ of report 0
[21:10]     cells    backlog of report 0, or 4,095 for no report (the
                     VOQ field is then zero)
[42:22]     --       report 1, same layout
[63:43]     --       report 2, same layout
==========  =======  ======================================================

Control word (word 31 of every frame):

=========  ==========  =====================================================
Bits       Field       Meaning
=========  ==========  =====================================================
[7:0]      sync        ``0x5C``
[12:8]     start       index of the first non-payload data word of the
                       frame, or 31 if all 31 data words are payload
[15:13]    ends        number of packets whose last word is in this frame
                       (0 to 4)
[19:16]    status      bit ``i`` is 1 if the ``i``-th of those packets is
                       good, 0 if it is bad
[28:20]    voq         VOQ of the backlog report
[40:29]    cells       backlog in cells, or 4,095 for no report
[47:41]    --          zero
[63:48]    crc         CRC-16 of data words 0 to 30 and bits [47:0] of
                       this word
=========  ==========  =====================================================

The fabric accepts a packet only when the control word of the frame in which
the packet ends has a good CRC and marks the packet good. A packet is marked
bad when a double-bit error was found in its buffer rows. Training can
start at any word of a frame. The rest of that frame is then training words
and its control word is a training control word, so no packet that ends in
that frame, and no packet cut by training, receives its status, and the
fabric discards them. When training starts at word 31, the training control
word looks like the control word of a frame of 31 payload words. The fabric
tells them apart by the training words that follow.

Checks
~~~~~~

Both CRCs are computed on bit streams in which bit 0 of each word comes
first, with the register shifted left, no reflection and no final inversion.

==========  =================  ==========  ================================
Check       Polynomial         Initial     Data
==========  =================  ==========  ================================
check       ``x^8+x^2+x+1``    ``0x00``    header bits [55:0]
crc         ``0x1021``         ``0xFFFF``  31 data words, then bits [47:0]
grant crc   ``0x1021``         ``0xFFFF``  grant word bits [31:0]
==========  =================  ==========  ================================

Backlog reports
~~~~~~~~~~~~~~~

A backlog report gives the number of cells that a VOQ holds in packets that
are queued and not yet released. The device reports VOQs in this order:

1. a VOQ that has changed from empty to backlogged since its last report;
2. any other VOQ whose backlog has changed since its last report;
3. the next VOQ of a background sweep over all 512 VOQs.

The sweep advances by one VOQ for every report of kind 3 and wraps from 511
to 0. Each report carries the backlog at the time it is made, and a VOQ is
marked unchanged when it is reported. A VOQ keeps kind 1 until it is
reported, also when it changes again before its report. While VOQs of kind 1
keep arriving, a VOQ of kind 2 still gets one pick after every three picks
of kind 1. When its bank is still ending a previous pick or a clear that
waits for the write port, picks of kind 1 go on meanwhile. That takes at
most two more picks while the bank has an event in at most every other
cycle.

A VOQ that rises from empty while it waits as kind 2 is reported once, by
its pick of kind 1. Its wait as kind 2 is then dropped without a pick,
unless it changes again after that report, in which case it stays and
reports the change. Each bank checks the VOQ at the head of its kind 2
queue before offering it to the picker, and drops a VOQ that has risen
since it changed in three core_clk cycles, or one report slot more while a
pick of the same bank waits for the report FIFO. Every pick therefore
reports a VOQ. The only exception is a pick of kind 2 whose VOQ rises
between the check and the read of its backlog, a few cycles, and its pick
of kind 1 then reports it.

Report age
^^^^^^^^^^

The report age is the time from a VOQ's change to its report leaving on the
pins. Picks are paced by the report slots: one in each control word, 4.375 M
a second, and at least one in each idle word while reports wait. Take 8
ports at line rate with frames of ``L`` bytes and a grant report word after
every packet, which leaves the fewest idle words. Then ``f = 10^9 / (L +
20)`` frames a second each take ``2 + ceil(L / 8)`` of the 135.6 M data
words a second, and the slot rate is ``S = 4.375 M + 135.6 M - f (2 +
ceil(L / 8))``.

A VOQ of kind 1 waits for at most 512 picks of kind 1, because the four
banks take turns and each holds at most 128 waiting VOQs, and for the 171
picks of kind 2 that can share in between, 683 picks in all. A VOQ of kind
2 waits for at most 512 picks of kind 2, each after at most five of kind 1,
3,072 picks in all. When ``S`` exceeds ``f`` a second bound holds. Every
pick in a wait ``W`` reports one of the waits present at its start, at most
one of each kind for each VOQ, or one of the ``f W`` rises during it, so
``W <= 1,024 / (S - f)``. To these add the
drops ahead of the VOQ in its bank (at most 127, each three cycles and, for
kind 2, one slot) and the 21 reports that can be ahead of it between the
scanner and the pins, each within a link frame (229 ns):

=====  ========  =============  ===========  ==============  ==============
``L``  ``f``     Words a frame  ``S``        Kind 1          Kind 2
=====  ========  =============  ===========  ==============  ==============
64     11.90 M   10             20.95 M      42.5 µs         129.1 µs
65     11.76 M   11             10.59 M      74.4 µs         312.0 µs
73     10.75 M   12             10.97 M      72.2 µs         301.6 µs
457    2.10 M    60             14.21 M      57.9 µs         103.3 µs
1,518  0.65 M    192            15.16 M      54.9 µs         88.8 µs
1,521  0.65 M    193            14.76 M      56.2 µs         91.1 µs
1,522  0.65 M    193            14.84 M      55.9 µs         90.6 µs
=====  ========  =============  ===========  ==============  ==============

The kind 2 figure is the share bound at 65 and 73 bytes, where ``S`` is
close to ``f``, and the rate bound at the other sizes. A mix of sizes is
taken at the largest figures of the table. At 65 bytes the buffer fills in
2,560 / 23.5 M cells a second = 109 µs, so the fabric learns of a new
backlog within 74.4 µs, before the buffer can overflow. A VOQ of kind 2 was
already reported backlogged or has just emptied, so its longer age delays
only the grant of its newer cells.

The table holds while the link carries no more than the traffic of line
rate. A link that sends a backlog faster, as after an outage, can leave no
idle word, and the control words alone give 4.375 M slots a second. A VOQ of
kind 1 then waits 683 / 4.375 M = 156.1 µs for its picks, 5.1 µs for the
drops and 4.8 µs for the 21 reports ahead, 166.0 µs in all. A VOQ of kind 2
waits 3,072 / 4.375 M = 702.2 µs, 34.1 µs for the drops (three cycles and a
slot each) and 4.8 µs, 741.1 µs in all. These bounds hold at every frame
size and load.

While the link is down the scanner goes on picking until 21 reports wait
between it and the pins, and then stops. A report made while the link is
down is sent when the link comes up, with the backlog of when it was made.
Through an outage and its recovery, the age of a report is at most the time
during its wait in which the link was not up, plus 166.0 µs for kind 1 or
741.1 µs for kind 2. This bound rests on three points:

* a VOQ's wait is counted in picks (683 and 3,072), whatever time they take;
* while the link is up, every control word carries a report slot;
* the scanner stops with 21 reports waiting, so no more reports than those
  are ahead of a VOQ when the link comes up.

Training
~~~~~~~~

While the link is down the device sends training frames: 31 training words
``0x4B4B_4B4B_4B4B_4B4B`` followed by a control word with ``start`` 31,
``ends`` 0, no backlog report, the link epoch in bit [41] and a valid CRC.
The epoch toggles each time the link leaves the up state, also when a core
reset takes it down, and only ``rst_n`` clears it. In training every lane
carries a fixed nibble, whose four rotations are distinct, and the control
word marks the frame boundary on every lane.

Grant link
----------

The fabric sends 48-bit words on two lanes at 560 Mb/s, with a forwarded
280 MHz clock whose edges are centred on the data bits. Each word takes six 140 MHz cycles. Lane 0 carries word bits
[23:0] and lane 1 bits [47:24], least significant bit first, so in cycle
``c`` of a word lane 0 carries bits ``[4c+3:4c]`` and lane 1 bits
``[24+4c+3:24+4c]``.

==========  ==========  ====================================================
Bits        Field       Meaning
==========  ==========  ====================================================
[3:0]       type        ``0001`` idle, ``0010`` grant, ``0100`` training,
                        ``1000`` resume, ``0011`` down
[12:4]      voq         grant: VOQ
[28:13]     allowance   grant: allowance in bytes
[31:29]     gseq        grant: sequence field, returned in reports
[19:4]      accepted    resume: link sequence of the last packet whose
                        status the fabric received
[20]        epoch       resume: epoch of the last training frame received
[31:4]      --          idle and down: zero. Training: ``0xA3C_5E96``
[47:32]     crc         grant CRC of bits [31:0]
==========  ==========  ====================================================

A word passes if its CRC is good and its type is one of the five codes. A
grant or resume word is acted on only after the next word has also passed.

While the grant receiver is aligned, each of these is a link fault:

- a word that does not pass;
- a down word;
- a confirmed grant that finds the grant FIFO full;
- the grant clock stopping for 16 word-clock cycles (114 ns).

On a link fault the receiver drops its alignment, and a grant or resume
waiting for its next word is discarded and counted. When the grant clock
stops, the words that had arrived whole before the stop are checked once it
runs again, and a grant or resume among them is discarded and counted too. A grant is therefore
either applied, with a report word, or lost in a link fault, which the
fabric learns of from the training that follows. The device cannot tell
which word a failed word was, so a single failure is treated like a burst.
Alignment is regained on four consecutive training words that pass on both
lanes with the lanes no more than two cycles apart.

Link bring-up and faults
------------------------

The link has three states.

==========  ==================================================================
State       What the device does
==========  ==================================================================
down        sends training frames, discards grants, frees and rewinds nothing
aligned     grant receiver aligned, still sends training, waits for a resume
up          sends packets, idle words and reports, applies grants
==========  ==================================================================

After reset the link is down. The first resume after a reset names
``accepted`` 65,535, so the first packet has link sequence 0. When the grant
receiver is aligned and a resume word is confirmed, the device settles its
in-flight packets (below), sets its next link sequence to ``accepted + 1``
and starts sending link frames from word 0. The device acts on a resume
only while CTRL bit 8 (link enable) is 1, and clearing that bit while the
link is up is a link fault. A link fault in any state returns it to down. The framer sends training from the next word after the
fault reaches it, so the device stops sending packet data within 500 ns of
the fault's first failed word, its down word or the last grant clock edge.
The specification's limit is 1 µs.

Fabric end
~~~~~~~~~~

The fabric end of the link has four states, named here by what it sends on
the grant lanes.

==========  ==================================================================
State       What the fabric sends
==========  ==================================================================
stopping    down words
training    training words
resuming    a resume word after every 15 training words
up          grants and idle words
==========  ==================================================================

The fabric starts in stopping after its own reset, and it moves between the
states as follows.

=========================================  ======================  ==========
Event                                      From                    To
=========================================  ======================  ==========
a training control word is received        stopping                training
64 training words sent and two training    training                resuming
frames received
a data frame's control word passes         resuming                up
a training word is received                up                      training
a data frame's control word fails its      resuming, up            stopping
CRC, or an expected control word is not
found
the fabric decides to take the link down   any                     stopping
=========================================  ======================  ==========

A frame is a data frame when it is not training, which its words show. In
stopping and training every received status and report word is ignored.

The fabric must follow these rules:

1. It accepts a packet only when the control word of the frame in which
   the packet ends passes its CRC and marks the packet good, and no control
   word has failed since the last resume was sent. A packet cut by training,
   or whose status never arrives, is discarded.
2. After a control word fails, or a control word is not found 32 words after
   the previous one, the fabric accepts no packet and ignores every report
   word until its next resume. Its first down word must start at its grant
   pins within 500 ns of the last bit of that control word (or of the word
   where it was expected) at its link pins.
3. A resume names the link sequence of the last packet whose status the
   fabric received in a passing control word before rule 2 stopped it, good
   or bad, and the epoch of the last training control word received. Before
   it has received any status it names 65,535.
4. Grants are sent only in the up state and only as the pacing rule under
   Grant-to-data latency allows, which takes the header and report words of
   every frame whose control word passes and lets a VOQ have one unsettled
   grant. Each applied grant is answered by one report word, after the
   grant's packets and in grant order. A grant that has no report word when
   the fabric leaves the up state will never get one, and the fabric counts
   it as finished when it sends its resume.
5. After a resume, the fabric assumes that each VOQ's deficit is at most the
   deficit reported before the first grant to that VOQ whose packets were
   not all accepted, plus every allowance it granted to the VOQ since. The
   rewind credits back the lengths of those grants' unaccepted packets, so a
   later report alone is not a bound.
6. A fabric that cannot keep the sequence of rule 3 over its own reset must
   have the device's core reset before its first resume.
7. It sends a word in every word time, an idle word when it has nothing
   else to send, so every grant and resume is followed by the word that
   confirms it.

Note that a grant whose word fails at the device, or whose next word fails,
is lost in a link fault, never dropped quietly. Under rule 4 the fabric
therefore never waits for a report that will not come.

In-flight packets
~~~~~~~~~~~~~~~~~

A released packet is in flight until its cells are freed. Its cells are
freed when the control word that marks it has left the pins and 1.07 µs (80
core cycles) have then passed without a link fault. The hold must outlast
the longest path by which a lost status can reach the device as a link
fault, which is a control word that fails at the fabric. Measured from the
last bit of that control word at the device pins, the path is:

====================================================  ========
Step                                                  ns
====================================================  ========
board, device to fabric (assumed)                     10
fabric reaction, rule 2 of the fabric end              500
board, fabric to device (assumed)                     10
down word on the grant lanes                          43
grant receiver to the core fault (measured)           85
link control stops freeing                            27
hold started ahead of the pins (framer and gearing)   55
total                                                 730
====================================================  ========

The grant receiver's share was measured in its unit testbench, from the
down word's last bit at the lanes to the fault pulse in core_clk. The hold
of 1,067 ns leaves 337 ns. The device's own detection is shorter,
since a failed grant word is a fault by itself. A failed down word is also a
fault, so a down word hit by an error costs no extra word.

On a link fault, freeing stops, grants that have not started are discarded
and counted, and a grant that has started completes. When the resume word
arrives, every in-flight packet with a link sequence up to ``accepted`` is
freed as sent, every in-flight packet marked bad is freed and counted as an
``ecc`` drop, and every other in-flight packet is put back at the head of
its VOQ in its original order with its length added back to the deficit. The
queues then hold exactly what they held before those packets were released.
Nothing leaves after the resume until a new grant arrives.

The device acts only on a resume whose epoch matches its own, while no
grant is running, and discards any other resume. A bad packet is always
freed as an ``ecc`` drop. The in-flight list holds every packet in the
buffer, because a started grant must complete while nothing is freed.
Packets released by one grant can number 2,560 after a rewind of the whole
buffer, so the report's packets field has 12 bits.

Deficit width
~~~~~~~~~~~~~

Between grants the deficit is below the head packet's length, at most 1,521.
A rewind can add back every in-flight byte, at most the whole buffer of
163,840 bytes, and a grant adds at most 65,535. The deficit therefore never
exceeds 1,521 + 163,840 + 65,535 = 230,896 bytes, which fits 18 bits.

Grant-to-data latency
---------------------

The latency of a grant is the time from its last bit at the grant pins to
the first bit of its first word (the header of its first packet, or its
report word if it releases nothing) at the fabric pins. The specification's
limit is 800 ns. It cannot hold for every grant pattern, since a grant of
65,535 bytes takes 63 µs to send, and grants must leave in order. The limit
is met under the fabric pacing rule below.

With nothing ahead of it, the device starts a grant's first word within
``L0 = 600 ns`` of its last bit. The design estimate is 520 ns, of which
the grant receiver's share was measured in its unit testbench:

====================================  ========
Step                                  ns
====================================  ========
grant receiver to core (measured)     155
bank, grant to first release          80
merger and reader start               40
buffer read and correction            80
transmit FIFO crossing                55
framer                                43
output gearing and pad                26
control word in the way               41
total                                 520
====================================  ========

Pacing rule
~~~~~~~~~~~

The fabric keeps a bound ``F`` on the time at which the device will have sent
every word of the grants it has sent so far. It sends a grant with its last
bit at time ``t`` only if ``F <= t + 800 ns - 50 ns``, and only to a VOQ whose
earlier grants are all settled (below). It then sets
``F = max(F, t + L0 + 7.143 ns) + W * 7.143 ns * 32 / 31``, where ``W`` is
the grant's charge in words. The control words take 1 slot in 32, and a run
of ``N`` data words meets at most ``N / 31 + 1`` of them, so one extra word is
charged where the link may have gone idle (the ``max`` takes ``t + L0``) and
none while it stays busy. This relies on the device sending the words of a
grant that has waited ``L0`` directly behind those of the grant before it.
When a charge falls, the fabric recomputes ``F`` over its grants in the order
it sent them.

A grant to VOQ ``v`` with allowance ``A`` starts with the carried deficit
``D`` of ``v``. Its room ``R`` is ``D + A`` less the lengths of the packets
it has released so far. While the grant may still release a packet it is
unsettled, and it is charged

``W = 1 + H + ceil(R * 79 / 512)``

where ``H`` counts the words of its packets taken so far, a header word and
``ceil(length / 8)`` payload words for each. The grant is settled when ``R``
falls below 64, because every packet is at least 64 bytes, and at the latest
when its report word is taken. A settled grant is charged ``1 + H``, which is
exactly the words it put on the link.

``D`` is the room of the previous grant to ``v`` at the moment it was
settled, or the deficit in its report word if the report word settled it.
It is zero after the fabric's reset, and after a resume it is the bound of
rule 5 under Fabric end. Since ``v`` has no unsettled grant when a grant to
it is sent, ``D`` is known at that time and does not change later.

The fabric takes header and report words from a link frame only after the
frame's control word has passed its CRC, and in the order of the link. Each
of them belongs to the oldest grant that has no report word yet, because the
device sends the words of its grants in grant order and a grant's report
word after its last packet. Its ``voq`` and ``gseq`` fields match that
grant, which you can check. At a resume the fabric drops the grants that
have no report word (rule 4 under Fabric end) and sets ``F`` to the last bit
of the resume word.

The charge follows from the packet sizes. A grant that releases ``n``
packets of ``B`` bytes in all puts ``1 + n + sum(ceil(length / 8))`` words on
the link, which is at most ``1 + B / 8 + 15 n / 8``. Every packet is at
least 64 bytes, so ``n <= B / 64`` and the words are at most
``1 + B * 79 / 512``. Ten 65-byte packets, for example, take 101 words
against a charge of 102. The packets that a grant has still to release hold
at most ``R`` bytes, so the same sum bounds their words.

A VOQ must not have two unsettled grants, because the second can spend the
allowance that the first leaves unused. Where the link may have gone idle
before the second grant, ``F`` restarts at its ``t + L0`` and no longer holds
the words charged to the first grant for those bytes. For example, with
packets of 1,000 and 301 bytes queued, a grant of 1,300 bytes releases the
first and leaves 300 bytes. A grant of 1 byte, sent once ``F`` has restarted
and before the first is settled, then releases the second packet, which takes
40 words against a charge of 2.

Line rate
~~~~~~~~~

Eight ports at line rate offer 8 Gb/s, preamble and gap included. A frame
of ``length`` bytes takes ``length + 20`` byte times on its port and
``8 (1 + ceil(length / 8))`` bytes of header and payload words on the link,
so the link must carry 6.86 Gb/s of them at 64 bytes and 7.94 Gb/s at 1,518
bytes. The buffer writes and reads every frame once, which is 16 Gb/s of
line rate.

The fabric keeps line rate at every frame size, over one VOQ or all 512, if
it grants a VOQ its whole backlog each time the VOQ's previous grant is
settled, with an allowance that leaves less than 64 bytes of room once that
backlog has left. The allowance is the bytes of the queued packets, or the
backlog cells times the highest bytes per cell among the last 256 to 512
headers that the fabric has taken, rounded up, up to 65,535. A packet of
``length`` bytes has ``length / ceil(length / 64)`` bytes per cell. A queue
of equal packets then receives exactly their bytes, so its grant is settled
by its last header. With mixed sizes the highest figure is close to 64, and
the grants are close to those of 64 bytes a cell. The mean bytes per cell
must not be used, because it often gives less than the head packet, and a
grant that releases nothing still costs a grant cycle. These figures come
from the pacing simulation below.

A fabric learns of frames only from the backlog reports and the headers,
some time after they are queued. The rule keeps line rate when the fabric
learns of every frame up to 48 µs after it is queued, at every size and VOQ
count of the learned runs, and the limit is set at 65 bytes over one VOQ.
At every size the limit is half the buffer, not the pacing. A delay adds the
frames that arrive during it to the backlog (23.5 cells a microsecond at 65
bytes), and the grants keep pace. Note that the report age bounds (see
Backlog reports) exceed 48 µs, so line rate within half the buffer is not
shown for a fabric that learns of frames from the reports alone.

An allowance of 64 bytes for each backlog cell keeps line rate to one VOQ and
to eight VOQs, but not over 32 or 512 VOQs. It leaves up to 63 bytes of room
for each packet (63 at 65 bytes, 55 at 73 and 457 bytes), so the grant is
settled only by its report word and is charged ``ceil(R * 79 / 512)`` words
for that room until then. At 65 bytes that charge is 9.7 words a packet on
top of the 10 it sends. Over many VOQs the grants are short and overlap,
their charges hold ``F`` ahead of the link, and at 65, 73 and 457 bytes the
backlog grows past the buffer. At 64 and 128 bytes no room is left, and at
1,518 and 1,522 bytes the room is small against the packet, so line rate is
kept.

With all eight ports sending to one VOQ, the link can be idle between two
grants for at most ``G = 964 ns``. This is 221 ns until the control word
after the word that settles the grant (its report word at the latest), 100 ns
for the fabric to take that word and decide (assumed), 43 ns until the next
grant word ends, and ``L0``. A packet of ``length`` bytes takes
``p = (1 + ceil(length / 8)) * 7.373 ns`` on the link, and eight ports offer
one every ``a = length + 20 ns``. A grant of ``n`` packets keeps the link
busy for ``n p + 7.373 ns``, and the next grant takes the packets that arrive
meanwhile and during the gap. The grant size therefore settles where a grant
cycle takes as long as its packets take to arrive,
``G + n p + 7.373 ns = n a``, so ``n = (G + 7.373 ns) / (a - p)``. This holds
for every size, since ``p < a`` everywhere, and ``n`` is also the backlog
just before each grant.

======  ========  ========  =====  =========  ==========  ==========  =========
Bytes   p (ns)    a (ns)    Load   Packets a  Link time   Arrival of  Backlog
                                   grant n    a grant     n packets   (cells)
                                              (ns)        (ns)
======  ========  ========  =====  =========  ==========  ==========  =========
64      66.4      84        79 %   55         3,661       4,625       55
65      73.7      85        87 %   86         6,363       7,327       172
73      81.1      93        87 %   82         6,630       7,594       163
500     471.9     520       91 %   20         9,534       10,497      161
1,206   1,120.7   1,226     91 %   9.2        10,348      11,312      175
1,521   1,415.7   1,541     92 %   7.7        10,978      11,942      186
1,522   1,415.7   1,542     92 %   7.7        10,891      11,855      185
======  ========  ========  =====  =========  ==========  ==========  =========

The load is highest at 1,521 bytes, 91.9 %, and the grant largest at 65
bytes, 86 packets. The backlog peaks at 192 cells (1,473 bytes), under 8 %
of the buffer. Spread over several VOQs, the grants of different VOQs
overlap, and ``F`` paces them together. Over eight VOQs with 64 bytes a cell
the backlog then grows to 318 packets (636 cells) at 65 bytes, and to 792
cells at 457 and 458 bytes, as the simulation below shows.

Several VOQs must be granted in turn, and a VOQ that ``F`` holds back keeps
its turn. A fabric that moves the turn on at every grant word while ``F``
holds back every grant gives the next grant to whichever VOQ the turn has
reached when ``F`` allows one. Short grants then go to some VOQs while others
wait for many grant cycles, and at 65 bytes over eight VOQs the backlog keeps
growing.

One-packet grants keep line rate to one VOQ only for frames of 887 bytes and
longer, where a packet's link time covers the time to settle its grant and
start the next. Shorter frames need the backlog grants above, or many VOQs.
Over 32 VOQs one-packet grants keep line rate at every size. An allowance
of exactly the head packet's length makes no exception, because the fabric
knows a queue only as its backlog in cells and cannot tell which packets a
grant will release.

Pacing simulation
~~~~~~~~~~~~~~~~~

The reference model's pacing tests simulate the link slot by slot, with a
control word in every 32nd slot, every grant starting its first word ``L0``
after its last bit unless earlier grants are still being sent, and the
fabric taking each word 100 ns after the control word of its frame. The
fabric learns of each frame as it is queued, except in the learning delay
test. Each frame size is run for 4,000 packets, or 64 a VOQ where that is
more, and a backlog still growing in the second half is run 4 and 16 times
as long. A size keeps line rate when its backlog stops growing and stays
within half the buffer (1,280 cells). It has stopped growing when the
largest backlog after the first half of the run exceeds the largest of the
first half by at most 16 packets. The largest allowance was 22,528 bytes.

The learning delay test (``pacing_learning_delay``) runs the learned grants
at the 7 sizes below over 1, 8, 32, 128 and 512 VOQs with the fabric
learning of each frame a fixed delay after it is queued. For each run it
finds by bisection the longest delay in whole microseconds at which the
size keeps line rate, prints it, and checks that the shortest of them is
the 48 µs given under Line rate. ``tests/ref/run.sh`` builds and runs it
with the other reference model tests, and ``build/ref_tests/ref_tests
pacing_learning_delay`` then runs it alone in about 17 s.

==================================  ============  ===============  ==========
Run                                 Sizes short   Largest backlog  Largest
                                    of line rate                   latency
==================================  ============  ===============  ==========
backlog in bytes, 1 VOQ             0 of 1,459    124 cells        686 ns
backlog in cells, 1 VOQ             0 of 1,459    352 cells        600 ns
backlog in cells, 8 VOQs            0 of 1,459    792 cells        743 ns
backlog in cells, 32 VOQs           3 of 7        2,864 cells      743 ns
backlog in cells, 512 VOQs          3 of 7        43,504 cells     743 ns
learned bytes per cell, 1 VOQ       0 of 1,459    192 cells        600 ns
learned bytes per cell, 8 VOQs      0 of 1,459    192 cells        743 ns
learned bytes per cell, 32 VOQs     0 of 487      192 cells        743 ns
learned bytes per cell, 128 VOQs    0 of 7        192 cells        743 ns
learned bytes per cell, 512 VOQs    0 of 163      192 cells        743 ns
one packet, 1 VOQ, 900 to 1,522     0 of 623      24 cells         600 ns
one packet, 32 VOQs                 0 of 1,459    24 cells         643 ns
==================================  ============  ===============  ==========

The runs of 7 sizes use 64, 65, 73, 128, 457, 1,518 and 1,522 bytes, and the
runs of 487 and 163 sizes take every third and every ninth size from 64
bytes. Over 32 and 512 VOQs with 64 bytes a cell, the sizes short of line
rate are 65, 73 and 457 bytes. Their backlog exceeds half the buffer in the
longest run, and over 512 VOQs it reaches 32,792 to 43,504 cells. The grants
then take few packets and are settled by their report words, while the
learned figure settles them by their last headers:

=====  ==================  ==================  ==================
Bytes  64 bytes a cell,    64 bytes a cell,    Learned, 512 VOQs,
       512 VOQs, backlog   settled by report   backlog (cells)
       (cells)             word
=====  ==================  ==================  ==================
64     8                   0 %                 8
65     35,882              95 %                22
73     32,792              95 %                20
457    43,504              92 %                64
1,518  192                 25 %                192
=====  ==================  ==================  ==================

A further test offers random lengths of 64 to 1,522 bytes at line rate over
1, 8, 32 and 512 VOQs. The highest bytes per cell keeps line rate at each
count, with the same backlog as 64 bytes a cell (237 cells over 512 VOQs).
The mean bytes per cell falls short over 512 VOQs, where its backlog reaches
20,614 cells. Short frames of one size that share the link with longer ones
were not simulated. Their grants then leave room as under 64 bytes a cell.

Ports in phase (eight frames at once) are used for the runs in cells and the
learned runs. A further test gives random allowances to one and three VOQs,
many of them a few packets plus up to 63 bytes, and takes the device's
decisions from the reference model. In eight runs of 20,000 packets no
grant's words ended after ``F`` and no latency exceeded 729 ns. When grants
are settled by their report words alone and a VOQ may have several unsettled
grants, a run of that test over one VOQ ends words after ``F`` and reaches
1,071 ns.

The simulation grants VOQs in turn. With the turn moved on at every grant
word instead, 65-byte frames over eight VOQs do not keep line rate:

==========  ================  =======================
Packets     Largest backlog,  Largest backlog, turn
            in turn           moved at every word
==========  ================  =======================
4,000       305               509
16,000      318               726
64,000      318               927
==========  ================  =======================

The backlog is given in packets of two cells.

Host interface
--------------

SPI protocol
~~~~~~~~~~~~

The host bus is SPI mode 0 (SCK idle low, data sampled on the rising edge
and changed on the falling edge), most significant bit first, with SCK at
most 12.5 MHz. A transfer starts when ``spi_cs_n`` falls.

=========  ================================================================
Byte       Content
=========  ================================================================
0          command: ``0x02`` write, ``0x0B`` read
1 to 3     word address, 24 bits (bits [23:20] zero)
write 4-7  data, 32 bits
read 4     dummy byte, MISO is zero
read 5-8   data, 32 bits
=========  ================================================================

A write takes effect after its 32nd data bit. If ``spi_cs_n`` rises earlier,
the transfer is dropped. Another command byte is ignored up to the rise of
``spi_cs_n``. While ``spi_cs_n`` is high, MISO is high impedance with no pull,
so other devices can share the host's bus. While it is low, MISO is driven,
and low when no data is being shifted out. The
device samples SCK with its core clock, so it changes MISO 27 to 40 ns after
a rising SCK edge instead of on the falling edge. A host that samples on the
rising edge sees no difference.

``spi_cs_n`` is sampled by the core clock as well, through a two-flop
synchronizer whose output enables the MISO driver. MISO is therefore driven
13.3 to 26.7 ns (one to two core_clk cycles) after ``spi_cs_n`` falls and
released 13.3 to 26.7 ns after it rises, plus the delay of the input and
output pads and their routes, which is taken as at most 13 ns. After raising
``spi_cs_n``, a host must wait 40 ns before it selects another device that
drives the same MISO line. MISO is also high impedance, whatever
``spi_cs_n`` is, while ``rst_n`` is low or the system PLL is unlocked and for
about 25 core_clk cycles (0.33 µs) after both have ended. Transfers in that
time are ignored, like every transfer before initialization ends.

``irq_n`` is open-drain. It is pulled low while any bit of ``IRQ_STATUS``
that is set in ``IRQ_ENABLE`` is 1 and is high impedance otherwise, also in
reset, so the board must pull it up (4.7 kΩ to the bank's 3.3 V, for
example) and can wire it together with other interrupt sources. The pad's
weak pull-up is enabled as well (PULLMODE=UP in the LPF), so that the pin
rests high on a board without the resistor, but it is too weak to be the
only pull-up. It goes low two core_clk cycles after the event that sets the
status bit and is released two cycles after the clearing write takes effect.

Register map
~~~~~~~~~~~~

Addresses are word addresses. Bits not listed read zero and must be written
zero. Every frame and byte counter (DROPS, PORT_STATS, VOQ_COUNT) is 64 bits
wide and takes two addresses, the low word at an even address ``2i`` and the
high word at ``2i + 1``. A read of a low word returns bits [31:0] and copies
bits [63:32], as they were at that same instant, into one holding register
shared by every counter; a read of any high word returns the holding
register. A host that reads the low word and then the high word, with no
other low-word read between, gets one consistent 64-bit value. The holding
register is cleared by ``rst_n``. A read of an unused entry in these blocks
returns zero and leaves the holding register as it was. The event counters
(ECC_CORRECTED to GRANT_ERRORS) stay 32 bits. Counters wrap at 2^64 or 2^32
and are cleared only by reset.

DROPS and PORT_STATS are updated in the background. A read includes every
event that reached the host block at least 2 µs (150 core cycles) before
it, and may include later ones.

.. list-table::
   :header-rows: 1
   :widths: 24 16 8 52

   * - Address
     - Name
     - Access
     - Content
   * - ``0x000000``
     - ID
     - RO
     - ``0x4F544D31``
   * - ``0x000001``
     - CTRL
     - RW
     - [7:0] port enable, reset 0; [8] link enable, reset 0
   * - ``0x000002``
     - RESET
     - RW
     - soft reset while 1: [7:0] receive domain of port n, [8] grant domain, [9] link domain, [10] core
   * - ``0x000003``
     - STATUS
     - RO
     - [0] system PLL lock, [1] link PLL lock, [9:2] receive clock present, [11:10] link state (0 down, 1 aligned, 2 up), [12] initialization done
   * - ``0x000004``
     - IRQ_STATUS
     - W1C
     - [0] link fault, [1] link up, [2] double-bit error, [3] single-bit error, [4] receive clock lost, [5] frame dropped, [6] configuration write refused (see Buffer reservations)
   * - ``0x000005``
     - IRQ_ENABLE
     - RW
     - as IRQ_STATUS, reset 0
   * - ``0x000006``
     - ECC_CORRECTED
     - RO
     - single-bit errors corrected
   * - ``0x000007``
     - ECC_DOUBLE
     - RO
     - rows with double-bit errors
   * - ``0x000008``
     - LINK_FAULTS
     - RO
     - link faults
   * - ``0x000009``
     - GRANTS_DISCARDED
     - RO
     - grants not applied
   * - ``0x00000A``
     - GRANT_ERRORS
     - RO
     - words that do not pass while the grant receiver is aligned
   * - ``0x00000B``
     - FREE_CELLS
     - RO
     - free cells
   * - ``0x00000C``
     - MDIO_CMD
     - RW
     - MDIO access (see below)
   * - ``0x00000D``
     - MDIO_DATA
     - RO
     - MDIO status and read data (see below)
   * - ``0x00000E``
     - VERSION
     - RO
     - release number: [31:16] major, [15:0] minor (``0x00010003`` for release 1.3, ``0x00010000`` in the release 1.0 golden image)
   * - ``0x00000F``
     - SHARED_FREE
     - RO
     - [11:0] free shared cells ``Fs``; 0 until STATUS bit 12 is set
   * - ``0x000010 + p``
     - PORT_CFG
     - RW
     - [15:0] PCP table (class of PCP i in bits [2i+1:2i]), reset 0; [27:16] PVID, reset 1
   * - ``0x000018 + p``
     - PORT_LIMIT
     - RW
     - [11:0] cells, reset 2,560
   * - ``0x000020 + p``
     - PAUSE_CTRL
     - RW
     - [0] PAUSE transmit enable, reset 0; [31:16] quanta sent in an XOFF frame, reset ``0xFFFF``
   * - ``0x000028 + p``
     - PAUSE_SA_LO
     - RW
     - [31:0] source address bits [31:0] (the last four octets on the wire), reset ``p``
   * - ``0x000030 + p``
     - PAUSE_SA_HI
     - RW
     - [15:0] source address bits [47:32] (the first two octets on the wire), reset ``0x0200``
   * - ``0x000038 + p``
     - PAUSE_FIFO
     - RW
     - [12:0] XOFF level: port FIFO bytes at or above which XOFF is sent, reset 3,584; [28:16] XON level: bytes at or below which XON is sent, reset 2,560
   * - ``0x000040 + p``
     - PAUSE_CELLS
     - RW
     - [11:0] XOFF margin: XOFF when PORT_LIMIT minus the port's cells is below it, reset 144; [27:16] XON margin: XON when it is at or above it, reset 192
   * - ``0x000048``
     - PAUSE_FREE
     - RW
     - [11:0] XOFF level: XOFF on every enabled port that is not exempt when SHARED_FREE is below it, reset 1,152; [27:16] XON level: XON when SHARED_FREE is at or above it, reset 1,344; while a reservation is set, a write whose XON level exceeds the shared pool is refused
   * - ``0x000050 + g``
     - RESERVE
     - RW
     - group ``g = 4p + c``: [11:0] reservation ``R(g)`` in cells, reset 0; [19:16] factor code, reset 0 (unlimited); a write is refused as Buffer reservations describes
   * - ``0x000070 + g``
     - GROUP_CELLS
     - RO
     - [11:0] cells of group ``g``, ``o(g)``; 0 until STATUS bit 12 is set
   * - ``0x000100 + 32p + 2c + h``
     - DROPS
     - RO
     - frames of port p dropped for cause c, 64 bits
   * - ``0x000200 + 64p + 2k + h``
     - PORT_STATS
     - RO
     - statistic k of port p (see below), 64 bits
   * - ``0x001000 + v``
     - VOQ_LIMIT
     - RW
     - [11:0] cells, reset 2,560
   * - ``0x004000 + 16v + 2k + h``
     - VOQ_COUNT
     - RO
     - 64 bits; k = 0 admitted frames, 1 sent frames, 2 sent bytes, 3 frames dropped as ``buffer_full``, ``shared_limit``, ``voq_limit`` or ``port_limit``, and frames freed as ``ecc`` drops, 4 rewound frames; a frame is counted as sent when its cells are freed as sent
   * - ``0x010000 + 4096p + vid``
     - VLAN
     - RW
     - [6:0] destination, [7] valid

Drop causes, as ``c`` in DROPS:

===  =============  ==========================================================
c    Cause          Frame
===  =============  ==========================================================
0    fcs            bad FCS or preamble. A frame is received with 0 to 7
                    preamble bytes before its SFD; any other start counts
                    as ``fcs``.
1    runt           shorter than 64 bytes
2    oversize       longer than 1,522 bytes
3    rx_error       RX_ER asserted during the frame
4    fifo_full      no room in the port FIFO
5    vlan_miss      VLAN entry not valid
6    vlan_parity    VLAN entry failed its parity check
7    buffer_full    too few free cells
8    voq_limit      VOQ limit exceeded
9    port_limit     port limit exceeded
10   port_reset     cut by a receive domain reset or a lost receive clock
11   disabled       port not enabled in CTRL
12   mac_control    a MAC control frame (EtherType ``0x8808``), never forwarded
13   shared_limit   group's shared cells would pass its threshold
===  =============  ==========================================================

A frame that fails several MAC checks is dropped for the first of these
causes that applies: ``rx_error``, ``oversize``, ``runt``, ``fcs``. A
preamble that ends without an SFD counts as ``fcs``.

Port statistics, as ``k`` in PORT_STATS. Entries 4 to 17 follow the
Ethernet statistics group of RFC 2819 (RMON), with the device's limit of
1,522 bytes in place of 1,518 for oversize frames and jabbers; entries 21 to
31 read zero. A frame's length runs from the destination address to the
FCS.

===  ==================================================================
k    Frames or bytes counted
===  ==================================================================
0    every frame received, good or bad, whatever its drop cause
1    bytes of every frame in entry 0; a frame longer than 2,047 bytes
     adds 2,047
2    frames admitted to the buffer
3    bytes of the frames in entry 2
4    broadcast frames of 64 to 1,522 bytes with a good FCS
5    multicast frames of 64 to 1,522 bytes with a good FCS
6    CRC errors: 64 to 1,522 bytes, bad FCS
7    undersize: shorter than 64 bytes, good FCS
8    oversize: longer than 1,522 bytes, good FCS
9    fragments: shorter than 64 bytes, bad FCS
10   jabbers: longer than 1,522 bytes, bad FCS
11   64 bytes, FCS good or bad
12   65 to 127 bytes, FCS good or bad
13   128 to 255 bytes, FCS good or bad
14   256 to 511 bytes, FCS good or bad
15   512 to 1,023 bytes, FCS good or bad
16   1,024 to 1,518 bytes, FCS good or bad
17   1,519 to 1,522 bytes, FCS good or bad
18   PAUSE frames received (EtherType ``0x8808``, opcode ``0x0001``),
     64 to 1,522 bytes with a good FCS
19   other MAC control frames received, 64 to 1,522 bytes with a good FCS
20   PAUSE frames sent
===  ==================================================================

Entries 4 to 19 count a frame as it arrived, whatever happens to it later,
so a frame dropped for ``fifo_full``, ``mac_control``, a VLAN miss or a
limit is counted there too. A PAUSE frame to the reserved multicast
address also counts in entry 5. A frame during which RX_ER was asserted, or
which a receive domain reset cut (causes ``rx_error`` and ``port_reset``),
counts only in entries 0 and 1 and its DROPS cause, with the bytes received
up to its end or the cut. So does an event with no bytes after the
start delimiter, such as a preamble that ends without one, and a frame
whose status was lost and counted as ``fifo_full``. RGMII delivers whole
bytes, so entry 6 never sees an alignment error.

A frame with a double-bit error is counted in ECC_DOUBLE and in its VOQ's
dropped frames, since its port is not known at that point.

A VLAN entry is stored with an even parity bit over bits [7:0], written by
the device. An entry read by the host returns bits [7:0] only. The tables are
not cleared by a soft reset of any domain. After power-up and after every
``rst_n`` reset the device fills every entry with zero (not valid) before
STATUS bit 12 is set, and SPI transfers before that are ignored.

MDIO
~~~~

The device manages the PHYs over one MDIO bus with the clause 22 frames of
IEEE 802.3. You start an access by writing MDIO_CMD and follow it in
MDIO_DATA.

=========  =======  ===========================================================
Register   Bits     Meaning
=========  =======  ===========================================================
MDIO_CMD   [4:0]    register address
MDIO_CMD   [9:5]    PHY address
MDIO_CMD   [10]     1 for a read, 0 for a write
MDIO_CMD   [31:16]  write data
MDIO_DATA  [31]     busy: an access is running
MDIO_DATA  [30]     lost: MDIO_CMD was written while busy
MDIO_DATA  [15:0]   data of the last read that completed, 0 after reset
=========  =======  ===========================================================

An access is one frame of 64 bits: 32 preamble bits of 1, the start bits
01, the opcode (10 for a read, 01 for a write), the PHY address and the
register address, most significant bit first, two turnaround bits and 16
data bits. In a write the device drives the turnaround as 10 and then the
data. In a read it releases MDIO from the first turnaround bit to the end of
the frame and shifts in the PHY's data. MDC runs only during an access and
is low otherwise. After the 64th bit the device keeps MDC low and MDIO
released for one more bit time, because a PHY may drive the last read bit
until 300 ns after the last rising edge. Bit 31 of MDIO_DATA is 1 from the
second core cycle after the write until that bit time ends.

A write to MDIO_CMD while bit 31 is 1 is ignored and sets bit 30. The
running access keeps its own command, and the next accepted command clears
bit 30. Note that MDIO_CMD reads back the last value written, including an
ignored one, so it need not show the running access.

The timing at the device's pins follows. MDC is core_clk divided by 32,
which keeps below the clause 22 maximum of 2.5 MHz with room for the
reference clock's tolerance.

========================  ===========================  ========================
Item                      Device                       Clause 22 limit
========================  ===========================  ========================
MDC period                426.7 ns (2.34 MHz)          at least 400 ns
MDC high and low times    213.3 ns each                at least 160 ns
MDIO output change        with MDC falling, 213.3 ns   setup and hold of 10 ns
                          from each rising edge
Read sample point         as MDC rises, 426.7 ns       PHY output valid 0 to
                          after the previous rising    300 ns after MDC rises
                          edge
Access time               65 MDC periods, 27.7 µs
========================  ===========================  ========================

The MDC, data, enable and input registers are in the I/O cells of their
pins, so the pads add only a few nanoseconds to these figures. A PHY at the
300 ns limit leaves about 126 ns for the board and pad delays of MDC and
MDIO together. The input register samples MDIO on the core_clk edge that
sets MDC high, so it takes each bit before that rising edge reaches the PHY.

MDIO needs a pull-up, since neither end drives it between frames or in the
first turnaround bit. The board must pull MDIO up to 3.3 V with the resistor
that the PHYs' data sheets ask for. The pad's weak pull-up is also enabled
(PULLMODE=UP in the LPF) so that the pin rests high without a PHY, but it is
too weak to raise the line within a bit time. With the board pull-up fitted,
a read from a PHY address that nobody answers returns ``0xFFFF``.

A core reset leaves a running access to finish. ``rst_n`` and a loss of the
system PLL's lock stop it at once: MDC goes low, MDIO is released and
MDIO_DATA reads zero. A PHY that is not reset with the device can then be
left inside the cut frame and misread the next one, so the PHYs should be
reset together with the device.

Resets
------

The pin ``rst_n`` resets every domain. Each domain can also be reset alone
through RESET. A domain is held in reset while its bit is 1, and for at least
16 of its own clock cycles.

=============  ===============================================================
Domain         Effect of a reset of this domain alone
=============  ===============================================================
receive n      the frame being received is cut and counted as ``port_reset``,
               and so is a frame that starts while the reset ends;
               complete frames already in the port FIFO are still admitted
               and sent; no frame is received until the reset ends; a lost
               receive clock holds the domain in reset until the clock has
               run for 1,024 cycles; the PAUSE state of the port is kept,
               and the FIFO count that it uses stops while the receive
               clock is stopped
grant          the grant receiver loses alignment, which is a link fault;
               a grant or resume waiting for its next word is lost and
               counted in GRANTS_DISCARDED; grants already confirmed still
               reach the core; the GRANT_ERRORS and GRANTS_DISCARDED counts
               are otherwise unchanged by the reset
link           the framer restarts in training, which is a link fault seen
               by the core; a down word that the fabric sends in answer
               while the grant receiver is still aligned is a link fault of
               its own; words in the transmit FIFO are discarded and the
               packets are rewound when the link resumes
core           every queue, deficit, count, in-flight packet and counter of
               the data path is cleared and every cell is free; frames in the
               port FIFOs are discarded; configuration registers, RESERVE
               and VLAN tables keep their contents, the group counts clear
               and ``U`` is recomputed from RESERVE; the link goes down; the host
               interface is not reset, and a running MDIO access
               continues; every port with PAUSE enabled sends
               XOFF and renews it until the core has initialized and the
               PAUSE levels allow an XON; a frame that arrives while the
               core is in reset, or is still arriving when the reset ends,
               is not received and is counted nowhere, because the receive
               MAC of every port is held with the core; a frame that
               arrives while the core initializes (2,560 core cycles) is
               received and counted as usual, and a good one waits in its
               port FIFO until initialization has ended
=============  ===============================================================

A reset by ``rst_n`` clears PAUSE_CTRL, so no PAUSE frame is sent after it.
It cuts a PAUSE frame being sent and sends no XON, so the partner's pause
runs out by itself. After ``rst_n`` each receive domain also stays in reset
until its clock monitor has seen the receive clock run for 1,024 cycles
(8.2 µs), so a frame that starts in that time is cut and counted as
``port_reset``. After a core reset alone the link can come up before
initialization ends, and grants that arrive then wait for it.

No port accepts a transfer while the logic behind it is in reset. The
receive side of a port FIFO is held in reset with the core, so it takes no
frame while the core is in reset, and the FIFO is empty to a core whose
receive domain has not committed a frame. The grant FIFO is empty to the
core while the grant domain is in reset. The core takes no grant and frees
nothing until its own reset and initialization have ended, and the host sees
STATUS bit 12 low until then.

Simultaneous requests
---------------------

===========================================  =================================
Requests that meet                           Outcome
===========================================  =================================
link request and release on one VOQ          the bank serves one per cycle in
                                             arrival order; a packet linked
                                             after a grant has started is
                                             left for the next grant
two grants back to back on one VOQ           the second grant's allowance is
                                             added after the first grant has
                                             ended, and it sees the first
                                             grant's deficit
grant and a link request arriving together   the link request is served first
host VLAN write and lookup of that entry     the lookup returns the new entry
counter update and host read                 the read returns the value before
                                             or after the update, never a
                                             mixture; order free
cell freed and allocated in one cycle        the allocation takes a cell from
                                             the free list as it was before
                                             the free; the freed cell is
                                             available from the next cycle
grant and rewind                             no grant is applied between the
                                             fault and the end of the rewind
grant word and a failure of its next word    the grant is discarded and
                                             counted, and the link goes down
grant confirmed into a full grant FIFO       the grant is discarded and
                                             counted, and the link goes down
grant domain reset and a grant waiting for   the grant is discarded and
its next word                                counted once
grant domain reset and a grant being         the grant either reaches the
confirmed                                    grant FIFO or is counted as
                                             discarded, never both
down word while the link is down             the grant receiver drops its
                                             alignment, and the link stays
                                             down
MDIO_CMD written while an access runs        the write is ignored and
                                             MDIO_DATA bit [30] is set; the
                                             access keeps its command, and
                                             MDIO_CMD reads back the
                                             ignored value
congestion changes while a PAUSE frame is    the next frame starts after the
sent                                         current one and its gap
read of a 64-bit counter's low word and an   the low word and the held high
update of that counter                       word are one value, before or
                                             after the update
two lanes at admission                       lane 0 is served first when both
                                             request in one cycle; each sees
                                             the counts left by the other
RESERVE write and an admission or free of    the write is applied ahead of
the same group                               requests in the same cycle; each
                                             decision sees the reservation
                                             and counts as the operations
                                             before it left them
RESERVE write in the first cycle after a     refused and IRQ_STATUS bit 6 set,
core reset ends                              as every RESERVE write until
                                             STATUS bit 12 is set
===========================================  =================================

Configuration flash
-------------------

The device configures itself at power-up from an SPI flash in master SPI
mode, over the configuration pins listed in the pin plan. The flash holds two
images of the design and a jump command. The device loads the field image
from address 0. If that load fails, for example on a CRC error, a wrong
IDCODE or an erased flash, the configuration logic reads the jump command in
the last 256-byte page and loads the golden image from the address that the
command names (Lattice TN1216, Dual Boot and Multiple Boot Feature).

The flash size is an assumed board figure. Check it against the board's
flash before you program one.

=================  ==============  =============================================
Region             Address         Contents
=================  ==============  =============================================
field image        ``0x000000``    field bitstream, at most ``0x400000`` bytes
golden image       ``0x400000``    golden bitstream, ending below ``0x7FFF00``
jump command       ``0x7FFF00``    ``JUMP`` to ``0x400000``, read opcode ``0x03``
flash              8 MB            64 Mbit (assumed), 24-bit addresses
=================  ==============  =============================================

Each bitstream begins one page (256 bytes of ``0xFF``) into its region, as
ecpmulti and the vendor tools place it. Every byte outside the two
bitstreams and the jump command is ``0xFF``. The jump command is the
58-byte sequence that ecpmulti writes: 16 bytes of ``0xFF``, the preamble
``0xFFFFBDB3``, four bytes of ``0xFF``, a zero ``LSC_PROG_CNTRL0``
command, the ``JUMP`` command ``0x7E 00 00 00`` with the read opcode ``0x03``
and the 24-bit golden address, and 18 bytes of ``0xFF``.

Images
~~~~~~

Both images are bitstreams of this design for the LFE5U-85F (IDCODE
``0x41113043``), packed by ecppack without compression. The field image is
the current release, and the golden image stays release 1.0.

========================  ==============  ==============
Setting                   Field image     Golden image
========================  ==============  ==============
release                   1.3             1.0
built from                the checkout    commit aa35ff2
seed                      committed seed  2
USERCODE                  ``0x4F544D46``  ``0x4F544D47``
VERSION register          ``0x00010003``  ``0x00010000``
next boot address         ``0x400000``    ``0x000000``
SPI read mode             fast read       fast read
========================  ==============  ==============

``make golden`` rebuilds the golden image. ``flow/golden.sh`` names the
release 1.0 commit, extracts that commit from the repository's history into
``build/golden/source``, confirms that every file matches the commit, and
runs the commit's own synthesis and place and route of seed 2 there. It packs
the golden image as the release 1.0 flow did and writes
``build/golden/provenance.txt`` with the commit, the tree's state, the VERSION
in the commit's sources and the SHA-256 of the plain bitstream and of the
golden image. ``build/golden/record.md`` compares the rebuild's timing and
checksums with seed 2 of the release 1.0 run. A shallow clone lacks the
commit, so the rebuild then stops.

``make flash`` packs the field image from the routed committed seed of the
checkout and places the golden image from ``build/golden`` beside it. You can
read the USERCODE over JTAG to tell which image is running. The golden image
is written once, at manufacture, and the field image is the one that an
update replaces, so an update erases and writes only the field region.

Both images have the multiboot bit set, with the next boot addresses above,
as ecpmulti would set them. A REFRESH command from the field image therefore
loads the golden image, and one from the golden image loads the field image
again. The design never requests a REFRESH.

An uncompressed bitstream of the LFE5U-85F is 1,927,729 bytes, plus 2,318
bytes for every block RAM with initial contents, so no image can exceed
2,409,873 bytes (all 208 block RAMs). Each region leaves at least 1.7 MB
spare, which covers the later field image with buffer reservations.

Assembly
~~~~~~~~

Trellis' multiboot tool ecpmulti (version 1.4-12-ge821bcb) aborts with
``std::out_of_range`` (``map::at``) when it is given ``--golden`` and one
``--input``. It reads its ``--address`` list without checking that the
option was given, and giving one does not help, because it then counts the
golden address twice and stops. It also writes every image again without the
bitstream's SPI mode command. ``flow/flash.sh`` therefore packs each image
with ecppack (``--spimode fast-read``, ``--usercode``, ``--bootaddr``) and
places the images and the jump command with ``flow/flash_image.py``. Its
jump command is byte for byte what ecpmulti writes for the same address, and
its field image differs from what ecpmulti makes of the same configuration
only in the SPI mode command and the USERCODE.

Check
~~~~~

``scripts/flash_check.py`` reads the flash image as the configuration logic
would and fails on any of these:

* an image file whose size is not the flash size;
* a jump command that is missing or names another address than the golden
  image's;
* a region whose first page is not erased, or whose bitstream has no
  preamble ``0xFFFFBDB3`` in its first 4 KB;
* an IDCODE other than the LFE5U-85F's;
* any CRC-16 block (polynomial ``0x8005``, initial value zero) that does not
  match, over every configuration frame, the USERCODE and every block RAM;
* a bitstream without a DONE command before the next region or the jump
  page, or any written byte between a bitstream's end and the next region;
* a USERCODE other than the table's;
* a golden image whose provenance file names another commit or a modified
  tree, or gives another SHA-256 than that of the golden image in the flash;
* a VERSION other than the table's in the sources of either image, read from
  ``rtl/host/host_regs.v`` of the checkout and from the golden provenance.

The check does not decode compressed bitstreams, so the flow packs without
compression. It writes the SHA-256 of both images to
``build/flash/flash_check.txt``.

What is not checked
~~~~~~~~~~~~~~~~~~~

The fallback itself cannot be shown without a board. The check confirms the
layout, the jump command and that each image is intact as the device will
read it. The VERSION check reads the RTL sources that each image was built
from, not the register of a running device. The check does not show that the
configuration logic follows the jump after a failed load, that the golden
image then starts, how long configuration takes, or that the flash's sector
protection keeps the golden region intact during an update.
