Design review
=============

The plan was reviewed before any design work against the requirements
alone, by working concrete cases through it. A second set of cases came
from reading the plan and the requirements again.
Further faults were found while the interface specification was written. The
table gives each failing case, its severity, the fix, and the test or run
that covers it. A case whose covering test does not exist yet says so, and
is also listed among the known issues in the README.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - One backlog report per control word visits each of 512 VOQs every
       117 µs, while 8 ports of 65-byte frames to one VOQ fill the buffer in
       109 µs.
     - high
     - Changed VOQs are reported first, a change from empty first of all,
       idle words carry three reports each, and a background sweep
       refreshes every VOQ. The oldest change is about 14 µs old.
     - Testbench ``backlog`` (8 ports of 65-byte frames to one VOQ, fabric
       grants only reported backlog, no drop).
   * - 2
     - At 65 bytes a packet is 5 rows in 6.375 core cycles, so two idle
       cycles per packet give 10.7 Mpps against 11.76 Mpps.
     - high
     - At most one idle cycle per packet in the reader, the transmit FIFO
       writer and each ingress lane. The next packet's first cell is
       fetched during the last row.
     - Lane unit test at 64, 65, 73 and 1,521 bytes; full-length
       testbench runs at release.
   * - 3
     - Two back-to-back grants that each release a 1,522-byte packet give
       the second about 1,750 ns of latency.
     - high
     - The 800 ns limit is kept and the fabric paces grants in time, as
       the interface specification says under Grant-to-data latency.
     - Reference model test of the word bound; testbench latency check
       with the pacing fabric model.
   * - 4
     - A link request, a grant and a release per 64-byte packet on one
       VOQ take 7 cycles or more against 6.3.
     - medium
     - The bank pipeline takes one operation per cycle with bypass.
     - Testbench ``one_voq_64`` (8 ports, one 64-byte grant per packet, no
       drop); bank out-of-context timing at 100 MHz.
   * - 5
     - A 1,500-byte grant to an empty VOQ followed by twenty 64-byte frames
       and a 64-byte grant releases all twenty.
     - medium
     - The deficit is cleared whenever the VOQ is empty at the end of a
       grant.
     - Reference model test, testbench ``empty_grant``, both protocol
       models.
   * - 6
     - A reset of one clock domain alone stalls a lane, strands cells,
       replays old grants or frees cells twice.
     - high
     - Every crossing is reset as a pair. Complete frames are still read
       out, grants not yet started are discarded and counted.
     - Testbench ``resets`` (each domain alone in mid-traffic, an access in
       the first cycle after, cell conservation).
   * - 7
     - A double-bit error in a 64-byte packet cannot be marked by a single
       abort flag in the next control word.
     - high
     - Each control word carries a status for every packet that ended in
       its frame, and a bad packet is dropped, never put back.
     - Testbench ``ecc_short``; reference model test of a bad packet
       followed by a fault.
   * - 8
     - With the golden image at offset 0, ``ecpmulti`` writes no jump page,
       so a failed field image has nothing to fall back to.
     - high
     - Field image at offset 0, golden image above it, and a jump page to
       the golden image. ``ecpmulti`` aborts with a golden image and one
       input, so the images are packed by ecppack and placed by
       ``flow/flash_image.py``.
     - ``scripts/flash_check.py`` in ``make flash``, and the CI check
       ``flash`` with its faulty images. The fallback itself needs a board.
   * - 9
     - After a bit slip, one grant in 256 passes a CRC-8 by chance and is
       applied.
     - medium
     - CRC-16 on every grant-lane word, and a grant is applied only after
       the next word has passed.
     - Grant receiver unit test (bit slip on one lane, no grant applied).
   * - 10
     - Two lanes each admit a 24-cell frame to a VOQ at 40 of 64 cells
       before either link request arrives, ending at 88.
     - medium
     - Admission keeps its own counts, raised at admission, and serves the
       lanes one at a time.
     - Reference model test; cell manager unit test; testbench
       ``voq_limit``.
   * - 11
     - Two CRC failures within 16 grants can be 643 ns apart, and the stop
       waits for the next control word, 991 ns in all.
     - medium
     - Failures are counted per grant-lane word (two in eight), and the
       framer sends training from the next word.
     - Framer and grant receiver unit tests; testbench ``link_fault``
       (stop measured at the pins).

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 12
     - A VOQ holds two 1,500-byte frames and is granted 1,000 bytes. Nothing
       fits, the allowance stays unsent, and a fabric that counts unsent
       granted bytes can never grant again. A cleared deficit or a grant
       lost to a CRC error has the same effect.
     - high
     - Every applied grant is followed on the link by a grant report word
       with the bytes and packets it released and the deficit left. The
       fabric counts unfinished grants by their allowance plus the VOQ's
       last reported deficit, and finishes a grant at its report or at a
       resume.
     - Reference model tests of report words; testbench report checks.
   * - 13
     - Grants that obey a byte-count pacing rule still miss 800 ns: an
       800-byte packet takes 745 ns to send after a 415 ns start, and
       headers and padding add more.
     - high
     - Pacing is specified in time and in link words, counting start-up,
       headers, padding, report words and control words, with a 50 ns
       margin.
     - Testbench latency check with the pacing fabric model.
   * - 14
     - The fabric fails while a control word is in flight. The device has
       freed the packets it marked good, which the fabric never received.
     - high
     - Cells are held for 1.07 µs after the control word leaves, and the
       resume word names the last packet the fabric accepted. Later packets
       are rewound.
     - Reference model test; message model; testbench ``link_fault``.
   * - 15
     - After a rewind credits back every released byte, a second
       65,535-byte grant overflows a 17-bit deficit and 131,072 bytes of
       allowance vanish.
     - high
     - The deficit is 18 bits. The bound is 1,521 + 163,840 + 65,535 =
       230,896 bytes.
     - Reference model test of a large grant after a rewind; pipeline
       model.

Found while writing the specification
-------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 16
     - A host write to a VLAN entry in the same cycle as a lookup of that
       entry reads undefined data from the block RAM, whose two ports then
       collide.
     - medium
     - The classifier compares the addresses and forwards the written
       entry to the lookup.
     - Classifier unit test.
   * - 17
     - Each bank's packet records need 2,560 entries of 26 bits, five block
       RAMs, where the plan's estimate allows three.
     - low
     - Five record RAMs and three VOQ table RAMs per bank. The device still
       uses about 164 of 208 block RAMs.
     - Synthesis utilization.
   * - 18
     - An untagged frame has no VLAN ID, and the plan does not say what
       happens to it.
     - low
     - An untagged frame is classified with the port's PVID and PCP 0.
     - Reference model and classifier tests.

Found while building and verifying
----------------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 19
     - A grant processed over several cycles sees a packet linked while it
       runs, so its output depends on when the grant arrives, and a model
       fed at the grant cannot predict it.
     - high
     - A grant acts on the packets queued when it starts, grants start one
       at a time in arrival order, and the VOQ counts as empty when every
       packet queued at the start has left.
     - Pipeline model (snapshot covers); model case ``model_late_link``;
       testbench ``spacing``.
   * - 20
     - Training sent before the device acts on a resume reaches the fabric
       after the link has come up and failed again. The fabric's answer
       names an old sequence, and packets it then accepts are rewound and
       sent twice.
     - high
     - A one-bit link epoch in training control words, echoed in the
       resume. The device acts only on a resume of its current epoch. The
       epoch survives a core reset.
     - Message model; model case ``model_stale_resume``; link control unit
       test; testbench ``link_fault`` and ``resets``.
   * - 21
     - An in-flight list of two or 128 entries deadlocks: a started grant
       waits for room, nothing is freed while the link is down, and the
       resume waits for the grant.
     - high
     - The in-flight list holds every packet in the buffer (2,560
       entries).
     - Message model; link control unit test (list wrap).
   * - 22
     - After a rewind of the whole buffer one grant releases 2,560
       packets, which an 11-bit report field gives as 512.
     - medium
     - The report's packet count is 12 bits.
     - Reference model test ``report_packets_after_full_rewind``.
   * - 23
     - The pacing bound counted each VOQ's carried deficit in every
       unreported grant, pacing 64-byte grants at 3.9 M/s against
       11.9 Mpps. Counting it only in the first grant then ran 250 ns short
       once that grant's report arrived.
     - high
     - The carried deficit belongs to the oldest grant to the VOQ still
       waiting for its report, and passes to the next one when the report
       arrives.
     - Testbench pacing model (``one_voq_64`` and ``backlog`` long runs
       with no drop); planted fault ``bound``.
   * - 24
     - A burst of back-to-back grants overran the 16-entry grant FIFO while
       a bank worked through an earlier grant, and the grants were lost
       without a count.
     - high
     - A 128-entry grant FIFO, overflow counted in GRANTS_DISCARDED.
     - Grant receiver unit test (burst); testbench ``spacing``.
   * - 25
     - The buffer at a read latency of 5 cycles reached 97 MHz out of
       context, because the block RAM's clock-to-out and the route to the
       first multiplexer register fill a 10 ns cycle.
     - medium
     - Read latency 6, which adds 13 ns to the grant latency.
     - Buffer out-of-context timing.
   * - 26
     - Block RAM outputs without an output register (in-flight list,
       transmit FIFO, port FIFO) fed logic in the same cycle and limited
       core_clk to 55 to 72 MHz and link_clk to 102 MHz in the whole
       device.
     - high
     - Each of those RAM outputs reaches a register before any logic.
     - Whole-device place and route records in ``runs/``.
   * - 27
     - The first training frame after a reset carried the CRC of its
       control word alone.
     - medium
     - The framer starts its CRC at word 0 of the first frame after any
       reset.
     - Framer unit test; testbench fabric model.
   * - 28
     - The pin plan put port 7's TXD[3] on the WRITEN pin, whose I/O logic
       tile has no delay setting in the Trellis database, and ecppack
       stopped on the routed configuration.
     - high
     - The pin moves to D3, which the standard-SPI configuration flash
       leaves free, and the pin checker rejects such a pin.
     - Pin checker case ``pinplan_bad_nodelay``; bitstream of the second
       full run.
   * - 29
     - The framer and the transmit FIFO ORed the core and link resets in
       front of a reset synchronizer, so a glitch of the gate could reach
       an asynchronous reset.
     - medium
     - Each reset is synchronized into each domain on its own and combined
       there.
     - Crossing report of the third full run (seed 2: no failure).

Review of the as-built link protocol
------------------------------------

The link protocol as built (grant report words, pacing in time, the resume
with its epoch and the held cells) was read again against the requirements
and the documents. Each case below was then run in the test named with it.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix and outcome
     - Covered by
   * - 30
     - With one grant per 65-byte packet, the pacing rule advanced the
       fabric's bound by 11 x 7.373 + 7.143 = 88.25 ns per grant against a
       packet every 85.0 ns from eight ports, so the buffer filled in a few
       milliseconds.
     - high
     - Fixed. The control word is charged once where the link may have gone
       idle, not once per grant. A reported 65-byte grant now costs
       81.1 ns, and 64 and 73 bytes cost 73.7 and 88.5 ns against 84.0 and
       93.0 ns.
     - Reference model test ``pacing_per_grant_control_word_falls_behind``
       (with one-packet grants over 32 VOQs the earlier charge is short of
       line rate at 65 to 74 bytes, and the present one at no size in
       ``pacing_one_packet_grants_keep_line_rate``). At the top level,
       ``spread_65`` keeps line rate with one-packet grants over 32 VOQs and
       fails with the control word charged per grant, and ``backlog_64``,
       ``backlog_65`` and ``backlog_73`` keep it with backlog grants into
       one VOQ. ``rate_64``, ``rate_65``, ``rate_73`` and ``one_voq_64``,
       with one-packet grants to one VOQ a port, are known misses of the
       testbench, because the sound rule of case 37 allows one unsettled
       grant a VOQ.
   * - 31
     - A grant whose next word failed was discarded and counted with no
       report word, so the fabric kept its allowance and carried deficit
       on it, and the next grant to that VOQ waited about 1,855 ns. A grant
       word that failed itself was lost the same way.
     - high
     - Fixed. Every grant-lane word that fails while the receiver is
       aligned is a link fault, as is a grant that finds the grant FIFO
       full, so a grant that is not applied is always followed by training
       and finished at the resume.
     - Grant receiver unit test (confirmation, lone failed word, overrun).
       The receiver before the fix fails 6 of its checks.
   * - 32
     - The fabric dropped frame k's packets on a failed control word and
       accepted frame k+1's, and the device later freed frame k's packets
       as sent, breaking VOQ order.
     - high
     - Fixed in the fabric's rules. After a failed control word the fabric
       accepts nothing, sends down words, and names in its resume the last
       status received before that word.
     - Message model rule ``status lost at the fabric``. A fabric that keeps
       accepting fails ``packet accepted ahead of an older one`` after
       28,390 states. Case ``model_lost_status``.
   * - 33
     - The fabric had no way to take the link down, since training passes
       while the device is aligned, and the hold counted only the device's
       own detection.
     - high
     - Fixed. A down word is a link fault, the fabric must send one within
       500 ns, and the hold is derived from the whole path (730 of
       1,067 ns).
     - Grant receiver unit test (down word to fault in 85 ns). A fabric
       without the down word fails ``packet freed as sent but the fabric
       does not hold it`` after 2,603 states. Top-level test
       ``fabric_down`` (the device stops within 500 ns of the first down
       word, one link fault, nothing lost).
   * - 34
     - A grant reset cleared the error, discard and overflow toggles that
       the core still held, and lost the grant waiting for its next word
       without a count.
     - low
     - Fixed. The toggles are reset only with the core, and the receiver
       counts the words held and not yet written or discarded, counting
       each one left at a grant reset.
     - Grant receiver unit test (grant reset with a held grant and the
       error toggle at 1). Without the count at reset 1 check fails, and
       with the toggles on the grant reset 3 fail.
   * - 35
     - One-packet grants of frames of 1,206 bytes and longer reach only 94
       to 95 % of line rate, because the word bound charges a lone long
       packet about a fifth more words than it takes and the next grant
       then waits for the report. At the 600 ns start limit, some sizes
       near 500 bytes fall 2 % short the same way.
     - medium
     - Fixed in the fabric's pacing rule, with no RTL change. The fabric
       settles a grant from its headers once less than 64 bytes of room
       are left, hands that room to the VOQ's next grant, and grants a VOQ
       its whole backlog each time its previous grant is settled. Every
       size from 64 to 1,522 bytes then keeps line rate into one VOQ and
       into eight, with the load at most 91.9 % (1,521 bytes) and the
       backlog at most 792 cells. One-packet grants keep line rate into
       one VOQ from 887 bytes.
     - Reference model tests ``pacing_backlog_grants_keep_line_rate``
       (every size, none short in three runs),
       ``pacing_one_packet_grants_keep_line_rate`` and
       ``pacing_report_words_alone_fall_behind`` (the earlier rule is short
       at all 17 sizes tried from 1,202 to 1,522 bytes). The testbench's
       fabric model paces by the same rule, and top-level tests
       ``backlog_64``, ``backlog_65`` and ``backlog_73`` keep line rate
       into one VOQ with backlog grants.
   * - 36
     - Link control can discard a whole 128-entry grant FIFO while the
       receiver discards, and the 5-bit count of owed discards then wraps.
     - low
     - Fixed. The count is 7 bits.
     - Fault events unit test (128 discards met by 64, the 5-bit count
       fails it).
   * - 37
     - With several grants to one VOQ waiting for their report words, a
       later grant spent the allowance that an earlier one left unused.
       Where ``F`` had restarted at the later grant's ``t + L0``, no charge
       covered those bytes, and random grants in the pacing simulation
       reached 1,071 ns of latency.
     - high
     - Fixed in the fabric's pacing rule. A VOQ has at most one unsettled
       grant, so its carried deficit is known when a grant is sent and is
       charged to that grant alone.
     - Reference model tests ``pacing_bound_holds_for_random_grants`` (no
       word after ``F`` and at most 729 ns, with the device's decisions
       from the reference model) and
       ``pacing_several_unsettled_grants_miss_bound`` (the earlier rule
       reaches 1,071 ns). ``pacing_room_kept_until_report_misses_bound``
       shows that a settled grant's room must pass on at once.

Review of the release candidate
-------------------------------

The release candidate was read again against the requirements, with the
full-length runs, the routed SDF and the placer's source at hand. Each case
below was then run in the test or run named with it.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix and outcome
     - Covered by
   * - 38
     - The line-rate tests chose every grant from the reference model's
       backlog, which a fabric never sees, so they showed nothing about a
       fabric that grants from the pins.
     - high
     - A fabric policy that takes only backlog reports, headers and report
       words, under the pacing rule. Over one VOQ and over eight VOQs it
       keeps line rate at every size with no drop.
     - Full-length rate runs (``tests/tb/rate_runs.sh``), three patterns at
       eight sizes, drifting and fast clocks.
   * - 39
     - The last report word of a paced grant was logged, not checked,
       against the fabric's bound ``F``, and left after it by up to 665 ns
       in five tests.
     - medium
     - The device was at fault: the framer waited two idle slots before a
       header behind a lone report word, which the framer's start fix
       removed. With it reverted, ``short_frames`` ends a word 498 ns after
       ``F``. Every test now fails on a word of a paced grant after ``F``.
     - Every top-level test; planted testbench fault ``late_word``.
   * - 40
     - The 800 ns latency rests on ``L0 = 600 ns``, of which only the grant
       receiver's share was measured, and no test checked that a grant with
       nothing ahead starts within ``L0``.
     - medium
     - ``F`` starts each grant at ``t + L0``, so the check of case 39 fails
       any grant that starts later. The worst latency at the pins is
       656 ns in the short tests and 692 ns in the rate runs of the release.
     - Every top-level test; full-length rate runs.
   * - 41
     - core_clk kept 0.03 ns on seed 3 (the reader's chain read into the
       cell manager's free count), and a field image will add to the
       admission decision.
     - medium
     - The chain read is registered at both ends and the free count moves
       a cycle after its decision. The cell manager alone reaches 118 to
       128 MHz out of context, and every seed meets core_clk.
     - ``runs/ooc_cells.md``; the release run.
   * - 42
     - The placer stalled on some seeds with the floorplan, so a release
       run could not finish.
     - high
     - Two causes, both in nextpnr 0.11.1. The annealer's site draw had no
       exit for a block RAM pushed past a region edge without a block RAM
       site, and the static placer spreads 173 block RAMs on 208 sites so
       slowly that two seeds had not legalised them after an hour. Block
       RAMs are now placed from a routed run, and a seed is stopped at a
       time limit and fails.
     - ``runs/pnr_floorplan.md``, ``runs/pnr_run11.md``,
       ``runs/pnr_run12.md``; the release run.
   * - 43
     - ``spi_miso`` was driven low while ``spi_cs_n`` was high, so no other
       device could share the host's bus, and ``irq_n`` was push-pull.
     - medium
     - MISO is released while the device is not selected and ``irq_n`` is
       open-drain.
     - Host unit testbench; top-level ``smoke`` checks both pins with
       four-state values; planted testbench fault ``miso``.
   * - 44
     - Port 4's receive clock reaches its clock buffer through 0.9 ns of
       general routing, so with the same data delay as the other ports it
       missed its hold margin by 96 ps.
     - medium
     - Each port has its own data delay, 52 taps for port 4 and 35 and 43
       for ports 2 and 5.
     - ``flow/io_budget.py`` on the routed SDF; I/O budget unit test.
   * - 45
     - A VOQ that rose from empty and then had a frame admitted before its
       rising pick was dropped by that pick, because the pick checked only
       the last event. It then waited in the changed list, which was served
       only while no rising VOQ waited, for 88.8 µs against about 14 µs.
     - high
     - A VOQ keeps its rising kind until it is reported, and the changed
       list gets one pick after every three rising picks. Over 512 VOQs at
       65 bytes a changed VOQ then waited over 116 µs, because stale changed
       entries took picks that reported nothing. Each bank now drops a
       changed entry whose VOQ rose since it changed before offering it, and
       the interface specification derives the report age for every frame
       size from the real pick rate (Backlog reports, Report age).
     - Backlog scanner unit testbench (flood of 384 changed VOQs while 128
       keep rising, and 96 stale entries ahead of one changed VOQ); the
       report order check of every top-level test, which allows the changed
       list its share; the report age check of the rate runs over 512 VOQs.
   * - 46
     - Over 32 or 512 VOQs, grants of 64 bytes a backlog cell leave up to
       63 bytes of room a packet, which the pacing rule charges until the
       report word, and the link fell to 67 % of line rate at 65 bytes.
     - high
     - The specification's line-rate rule now asks the fabric to grant
       backlog cells at the highest bytes per cell among the recent
       headers, which the fabric sees at the pins. The pacing simulation
       keeps line rate with it over 1 to 512 VOQs at every size tested.
     - Reference model pacing tests over 32 and 512 VOQs; rate runs over
       512 VOQs; planted fabric fault ``pins_cells``.

Review of the buffer reservations
---------------------------------

The plan for buffer reservations was read with the requirements and the rest
of the plan, with the release 1.0 interface specification and rate-run
record for facts. Only arithmetic was run. The fixes are in the interface
specification, section Buffer reservations.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 47
     - With the link down and 10 cells free, the host raises ``R(0)`` to
       100. A 1,522-byte frame of group 0 needs 24 cells, all reserved, so
       it passes with ``s = 0``. The lane then waits for cells that never
       come and the 12-bit free count wraps.
     - high
     - ``n <= free`` stays the first buffer check (``buffer_full``), and the
       identity is ``free = Fs + min(U, free)``.
     - Reference model case ``ref_reserve_raised``; top-level
       ``reserve_changes`` (the frame dropped as ``buffer_full``, FREE_CELLS
       stays 10); the testbench's totals assertion after every decision.
   * - 48
     - PAUSE on the shared pool: with ``R(g) = 64`` for every group the pool
       is 512 cells, below the XOFF level of 768, so every PAUSE port stays
       paused. With ``R = 51`` the pool of 928 never reaches the XON level
       of 960 after a core reset. With ``R = 32``, a port without PAUSE
       that floods the pool pauses seven ports that hold none of their
       reserved cells.
     - high
     - RESERVE and PAUSE_FREE writes that leave the pool below the XON level
       are refused (the reservations sum to at most 1,216 cells at the
       reset levels of release 1.2), and a port whose groups each have 136
       unused reserved cells is exempt from condition 3.
     - Host unit testbench (refusals from both registers); top-level
       ``reserve_pause`` (the largest accepted set through a core reset, and
       a flood from a port without PAUSE).
   * - 49
     - A sticky refusal bit in the read-only STATUS cannot be cleared, so a
       second refused write is invisible until ``rst_n``.
     - low
     - IRQ_STATUS bit 6, write one to clear, with its own enable.
     - Host unit testbench; top-level ``reserve_changes`` (refuse, clear,
       refuse again).
   * - 50
     - VERSION ``0x00010100`` reads as release 1.256, since the register
       holds the major number in [31:16] and the minor in [15:0].
     - low
     - VERSION holds the minor release in [15:0] (``0x00010003`` for
       release 1.3); the VERSION checks change with each release.
     - Host unit testbench; top-level ``smoke``.
   * - 51
     - The size estimate is half what the rules need: the arithmetic, the
       shifted threshold, the totals, the reservation sum check and a 32 x
       28-bit store come to about 480 LUTs in LUT RAM, and in flip-flops the
       store's read multiplexer alone is about 870 LUTs.
     - low
     - The store is in LUT RAM, the estimate is about 500 LUTs, and the host
       block's growth is counted apart.
     - Synthesis statistics of the cell manager and the host block at
       release 1.0 and 1.1 (``runs/reservation_size.md``).

Found while building release 1.1
--------------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 52
     - Two operations on one group three cycles apart: the second reads the
       group tables on the clock edge that writes the first one's result,
       and stage 1 forwarded only the operation then in stage 2, so the
       count came out one frame high. Ten top-level tests failed on it at
       the reset values.
     - high
     - The last group write is held a cycle longer and forwarded as well.
     - Reservation unit testbench against the reference model; the
       testbench's totals assertion after every decision; every top-level
       test.
   * - 53
     - DROPS had no entry for cause 13, so ``shared_limit`` drops were
       never counted.
     - medium
     - The port counters keep a 35th entry per port.
     - Host unit testbench; DROPS cause 13 read at the end of every
       top-level test; rate run ``spread_65_tight``.
   * - 54
     - Clearing CTRL bit 8 while the link is up took the link down without
       counting a link fault, although the interface specification calls it
       one, so LINK_FAULTS and the interrupt missed it.
     - medium
     - The fault events count a cleared link enable while the link runs.
     - Fault events unit testbench; top-level ``reserve_changes``.
   * - 55
     - The crossing report took every output of one PLL as one clock, so
       the 18 crossings between core_clk and tx_clk (PAUSE configuration,
       congestion, frame count and transmit reset) were neither listed nor
       timed.
     - medium
     - Each PLL output is a clock root of its own.
     - Sign-off unit test ``signoff_cdc_pll``; the crossing report of every
       seed.
   * - 56
     - With no reservation set, the pool refusal made PAUSE_FREE refuse the
       XON level of 4,095 that ``pause_reset`` uses to hold a port in XOFF,
       so a release 1.0 test failed at the reset values.
     - low
     - PAUSE_FREE and RESERVE writes are refused on the pool only while a
       reservation is set.
     - Host unit testbench (XON 4,095 with no reservation); ``pause_reset``
       unchanged; reference model case ``ref_reserve_refusals``.
   * - 57
     - After a link fault the first grant releases up to 9.5 KB over about
       14 µs, while the reference model applies it at once, so the report
       order check took the device's reports during the release for old
       values and failed ``one_64``.
     - low
     - A reported value that the model left more than 8.5 µs earlier is
       taken as held by the device during a release.
     - Short rate runs ``one_64`` and ``own_64``; planted check faults
       ``priority``, ``sweep`` and ``early_lost``.

Found in the release 1.1 run
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 58
     - Seed 4 missed grant_word_clk by 0.011 ns on a seven-LUT path in the
       grant receiver: the clock loss synchronizer, the fault decision, the
       held-word events and the two-bit count of held words in one cycle.
     - low
     - The count takes the held, resolved and discarded events a cycle
       late. The state is cleared at once by a grant reset and the reset
       reaches the count through a two-flop synchronizer, so the events of
       the last cycle before the reset are still counted.
     - Link unit testbench, grant domain reset with a held grant (seen to
       fail with the held event left out); ``runs/pnr_run15.md``.
   * - 59
     - The report order check cleared each VOQ's history at a link fault.
       A report of the value from before the fault then answered a rise
       logged after it, and the device's rising report that followed was
       taken for a changed VOQ's share, so ``spread_64`` and
       ``spread_64_resv`` failed after their grant clock loss.
     - low
     - The check keeps each VOQ's history across the fault, waiting for no
       report, takes a rise in it as one that may be reported either way,
       counts a VOQ with an unanswered change as changed, and takes the
       outage off the age of a report sent as the link returns. Full
       length, ``spread_64`` still misses once, on a report that reaches the
       check before it sees the link come up (README, Known issues).
     - Short and full-length ``spread_64`` and ``spread_64_resv`` runs;
       planted check faults ``rising_lost`` and ``early_lost``
       (``runs/backlog_reports.md``).
   * - 60
     - With PAUSE on every port at the reset levels, eight ports of
       1,518-byte frames sent XOFF and held their partners 14 to 15 % of
       the time. The FIFO count includes frames waiting for the ingress
       lane, about 2,500 bytes at line rate, above the XOFF level of 1,792,
       and a 4 KB FIFO cannot hold that and the 2,197 bytes that arrive
       after an XOFF.
     - high
     - The port FIFO holds 8 KB, the XOFF level is 3,584 bytes, and the
       cell and free levels and the exemption follow from it (the
       interface specification, PAUSE levels).
     - Top-level ``pause_line_rate``; port unit testbench (levels and
       ``fifo_full`` at the new depth).
   * - 61
     - A frame whose RX_DV starts at its SFD, which IEEE 802.3 clause 35
       allows, was dropped as ``fcs``.
     - medium
     - The receive MAC starts a frame at an SFD with 0 to 7 preamble bytes
       before it.
     - Top-level ``preamble_sfd``; port unit testbench.
   * - 62
     - A ``shared_limit`` drop was missing from its VOQ's dropped frames.
     - low
     - VOQ_COUNT entry 3 counts causes 7, 8, 9 and 13.
     - Top-level ``shared_limit_count``; VOQ counter unit testbench.
   * - 63
     - A grant that had arrived whole when the grant clock stopped was
       frozen inside the receiver and emptied at the clock loss, neither
       applied nor counted.
     - medium
     - After a grant clock loss the receiver checks the words already
       inside it before hunting again and counts a grant or resume among
       them as discarded.
     - Top-level ``grant_stop_discard`` (stops 1 to 23 bits after a grant).
   * - 64
     - A fault after a link-enable fault was not counted while the grant
       receiver stayed aligned through the training, because the
       link-enable flag kept the healthy level low.
     - medium
     - The flag ends when the link goes down.
     - Top-level ``enable_fault_count``.
   * - 65
     - A fault after a link domain reset was not counted while the grant
       receiver stayed aligned through the training, because the framer's
       fault flag kept the healthy level low until the receiver lost its
       alignment. Down words that the fabric sends in answer to the reset
       were merged into the reset's fault.
     - medium
     - The flag ends once the link is down and a grant clock tick has been
       seen since it was set. A grant clock loss reaches the core through
       the framer at least 80 ns after its last tick, so a clock stop stays
       one fault.
     - Top-level ``link_reset_then_down``, ``link_reset_down`` and
       ``clock_stop_sweep`` (128 stops, both orders); fault events unit
       testbench.
