Fabric and grant link timing
============================

Both links are source synchronous at 560 Mb/s per lane, with a forwarded
280 MHz clock whose edges are centred on the data bits. Each lane moves four
bits per 140 MHz word clock cycle through X2 gearing (ODDRX2F out, IDDRX2F
in). This guide gives the clocking of the two links, their pin timing budgets
and the latencies of the link units. Figures marked *assumed* are not taken
from a datasheet or a measurement, and you must replace them before you rely
on the margins.

Clocking
--------

The fabric lanes and the forwarded clock are placed on the A pins of 17
true-LVDS pairs in banks 6 and 7. The link PLL output drives one ECLKBRIDGECS
(``SEL`` 0) and one ECLKSYNCB, whose edge clock reaches ECLK1 of both banks.
CLKDIVF (``DIV`` "2.0") on the same edge clock gives link_clk at 140 MHz. A
test design of 17 ODDRX2F on these pins, with the bridge, placed and routed in
nextpnr-ecp5 0.11 on dedicated edge clock routing. With the bridge's second
input tied to a constant, nextpnr cannot route it, so that input is tied to
the PLL output as well.

The grant clock enters on the PCLKT2_0 pair of bank 2 and drives an
ECLKSYNCB and a CLKDIVF, which give grant_eclk and grant_clk. Each grant lane
passes a DELAYG in ``ECLK_CENTERED`` mode before its IDDRX2F. nextpnr writes
this mode as a fixed delay of 11 taps.

Both gearing blocks start with the same sequence on ``sync_clk``: the
divider and the DDR registers are held in reset, the edge clock is stopped,
the reset is released while it is stopped, and the clock is started again, so
every divider and DDR register begins on the same edge clock cycle.

Fabric link output budget
-------------------------

The forwarded clock lane sends ``0101`` in every word time from its own
ODDRX2F, so it leaves edge aligned with the data. An output DELAYG of 36 taps
moves its edges to the middle of the bits. The budget below applies to each
side of the sampling point at the fabric receiver.

==========================================  ===========  ==========
Item                                        Value        Source
==========================================  ===========  ==========
Half of a bit at 560 Mb/s                   893 ps
Clock delay, 36 taps of 25 ps               900 ps       tap assumed
Tap delay spread over process and voltage   ±270 ps      assumed
Lane to lane output skew in one bank        ±100 ps      assumed
Extra skew between banks 6 and 7            ±100 ps      assumed
Board and connector skew between pairs      ±50 ps       assumed
PLL jitter, half of peak to peak            30 ps        assumed
Left for the receiver on the worse side     336 ps
Receiver setup or hold                      200 ps       assumed
Margin                                      136 ps
==========================================  ===========  ==========

The tap spread is the largest term. If it proves too large, the forwarded
clock can instead come from a second PLL output shifted by 90°, through its
own ECLKSYNCB in one bank, which needs no delay taps.

Grant link input budget
-----------------------

The fabric centres its clock on the grant data. The factory delay of
``ECLK_CENTERED`` balances the insertion delay of the edge clock tree, so the
budget is again set on each side of the sampling point.

==========================================  ===========  ==========
Item                                        Value        Source
==========================================  ===========  ==========
Half of a bit at 560 Mb/s                   893 ps
Fabric output skew, data to clock           ±250 ps      assumed
Board skew, data to clock                   ±50 ps       assumed
Error of the factory delay                  ±200 ps      assumed
Left for the IDDRX2F on the worse side      393 ps
IDDRX2F setup or hold                       150 ps       assumed
Margin                                      243 ps
==========================================  ===========  ==========

Bit and word alignment are found on the training word by the grant
receiver, so no fixed relation between the forwarded clock and the word
boundary is needed, and lane skew of up to two word clock cycles is removed.

Word clock timing
-----------------

Out of context on the LFE5U-85F at speed grade 7, with every clock
constrained to 187 MHz, the units reach these frequencies over three seeds.

===============  ==========  ===================  ===========================
Unit             Clock       Fmax                 Limit
===============  ==========  ===================  ===========================
framer           link_clk    150.1 to 153.9 MHz   word decision into the
                                                  report slots and entry
                                                  buffer
transmit FIFO    link_clk    175.9 to 191.6 MHz   fetch enable into the RAM
transmit FIFO    core_clk    184.3 to 194.4 MHz   write level compare
grant receiver   grant_clk   217.4 to 234.2 MHz   clock loss level into the
                                                  lock enables
===============  ==========  ===================  ===========================

The framer meets 140 MHz with 7 to 10 % to spare. That is short of the third
that you should leave for the full device, and the framer is the first place
to look if link_clk fails there.

Latency
-------

The framer starts a packet when two more FIFO entries wait behind the
header's entry, or when the header's entry has been held for four cycles.
Because the FIFO pointers cross with up to a cycle of jitter, a packet that
started sooner could run dry. On an idle link this costs at most four cycles
(29 ns). When packets follow each other, the entries are already waiting
and nothing is lost. From the framer's choice of a word to the first bit at
the pins there are five word clock cycles, three in the framer, one in the
output register of the gearing block and one in the ODDRX2F.

The grant receiver was timed in its testbench from a grant's last bit at the
pins to ``grant_valid`` at the core.

====================================  ============  ===========================
Step                                  Measured      Interface estimate
====================================  ============  ===========================
deserialization, alignment, CRC,      155 ns        126 ns
wait for the next word, grant FIFO
====================================  ============  ===========================

The extra 29 ns come from the registered CRC compare and the output register
of the grant FIFO. They fit in the 143 ns between the interface estimate of
457 ns and the 600 ns that the fabric's pacing rule allows.

Fault response
--------------

The framer sends training from the next word after a fault reaches link_clk.
Its testbench measured the time from the fault to the last packet data bit
at the pins.

==================================  ============  =============================
Fault                               Measured      Path
==================================  ============  =============================
grant clock stops                   140 ns        16 cycles without a toggle
                                                  (114 ns), synchronizer,
                                                  framer and gearing
grant receiver drops alignment      54 ns         synchronizer, framer and
                                                  gearing
==================================  ============  =============================

A CRC burst is declared when the second failed word has been checked. That
word ends at most 343 ns after the first failed word started, and its check
ends about 9 grant clock cycles (61 ns) after its last bit, when alignment
drops. With the 54 ns above, packet data stops within about 458 ns, inside
the 500 ns that the interface specification gives. This case was not timed
end to end in one testbench.
