# Top-level testbench

The testbench drives the pins of `oxted_tm` under Verilator and checks the
device against the reference model. Eight RGMII PHY models send frames, each
on its own 125 MHz clock, offset and drifting within 100 ppm. A fabric model
sends grants on the grant lanes at 560 Mb/s with a forwarded 280 MHz clock,
deserializes the 16 fabric lanes with the forwarded clock and checks every
word. An SPI host model (mode 0, 12.5 MHz) configures the device and reads
its counters. The grant clock and the 25 MHz board reference drift within
100 ppm as well, the grant clock from -70 ppm at 3 ppm/µs and the reference
from +60 ppm at -2 ppm/µs, turning at ±95 ppm, in every test.

The reference model is fed at the probes of module `core`, in the order given
in the design guide: status taken, RESERVE, admission, free, link, grant
start, grant discard, fault and resume. Every header, payload word and grant report word
on the link is compared with the model's output word for word, and each
report word's packets and bytes must also match the headers since the
previous report word. Frames that fail a MAC check never reach admission, so
they are checked through the DROPS counters at the end of each test.

## Running

You run the short set, as CI does, with:

```
tests/tb/run.sh
```

The script builds the reference model and the testbench into `build/tb`, runs
`TB_PARALLEL` tests at a time (five by default), prints one line per test and ends with
`N passed, N failed`. It exits non-zero on any failure, including a failed
build. Each test's log is `build/tb/<test>.log`.

A test listed in `tests/tb/known_misses.txt` is counted as a known miss
instead. Each line of the list gives the test's name, its expected failure
and its reason, separated by tabs. The expected failure is an extended
regular expression that must match the message of the test's only FAIL
line. The log must also show that the test went on to its end-of-test
checks, with one failed check in its summary line and the `$fatal` that
follows those checks (`test NAME failed`, exit status 1). Any other failure
of a listed test fails the run, for example a second FAIL line, a give-up,
the watchdog or a crash, and so does a listed test that passes.

| Option | Effect |
| --- | --- |
| `--long` | longer traffic in every test, for release runs |
| `--coverage` | build with line coverage and write `build/tb/coverage.txt` |
| `--plant` | run a test once per planted fault, each must be caught by its check |
| test names | run only these tests |

The planted-fault runner of CI calls `tests/tb/run.sh smoke`, which builds the
testbench and runs the smoke test alone in about a minute and a half. The
whole short set of 41 tests took 22.6 minutes, four at a time, at 3a66e8c
(the results table below). The port statistics read at the end of every
test take about a third of that.

To run one test by hand, you call the binary with `+test=NAME`, and optionally
`+seed=N`, `+long` and `+timeout_us=N`. Setting `TB_VERBOSE=1` in the
environment logs every grant sent, every grant start and every report word.
When a test gives up waiting, it prints how far each port's frames got and
what the model still holds.

## Tests

| Test | What it checks |
| --- | --- |
| `smoke` | bring-up, the host pins and VERSION (below), a few frames per port (tagged and untagged), paced grants, all words |
| `stress` | 64- to 128-byte frames while grants are withheld, bad frames of each kind, VLAN misses, then large frames with grants held until some are refused as `buffer_full` |
| `resets` | each domain reset alone in mid-traffic, then `rst_n`, with cell conservation and the VLAN tables checked after each |
| `spacing` | one grant sequence back to back and again spaced 3 µs apart gives identical words |
| `one_voq_64` | 8 ports of 64-byte frames to one VOQ, one 64-byte grant per packet: the queues must drain within 300 µs of the PHYs being done, and the test then waits up to 2,000 µs for them to drain before its drop and end-of-test checks |
| `backlog` | 8 ports of 65-byte frames to one VOQ, grants only for reported backlog, no drop |
| `empty_grant` | a 1,500-byte grant to an empty VOQ, then twenty frames and a 64-byte grant release one |
| `ecc_short` | a double-bit error in the last row of a 64-byte packet is marked bad and counted |
| `voq_limit` | two lanes admit 1,521-byte frames to a VOQ at 40 of 64 cells, never above the limit |
| `short_frames` | runs of 65- and 73-byte frames on all 8 ports |
| `link_fault` | grant clock stop and CRC burst in mid-traffic, stop within 500 ns, packets taken back and sent again, each fault moved with the seed |
| `rate_64`, `rate_65`, `rate_73` | 8 ports at line rate, each to its own VOQ, with one grant per packet: the queues may grow by at most 12 packets between 15 % and 95 % of the run, no drop |
| `spread_65` | 8 ports of tagged 65-byte frames, each spread over four VOQs by PCP (32 VOQs), with one grant per packet: the queues may grow by at most 12 packets between 15 % and 95 % of the run, no drop |
| `backlog_64`, `backlog_65`, `backlog_73` | 8 ports at line rate to one VOQ, granted its whole reported backlog once the previous grant's report word and a later backlog report have been taken: the largest backlog after the first half of the run may exceed that of the first half by at most 16 packets, and must stay within half the buffer (1,280 cells), no drop |
| `grant_crc` | 1,400- to 1,522-byte frames to one VOQ with 1,000-byte grants; a grant word fails its CRC, later a word after a grant fails; each is one link fault and one error, the second also one discard, and every later grant keeps 800 ns |
| `control_crc` | the fabric's deserializer corrupts a control word that carries a status and the fabric reacts 450 ns later; one link fault, no error or discard, and packets from that frame on are sent again |
| `fabric_down` | the fabric sends down words in mid-traffic; the device stops within 500 ns, one link fault, nothing lost |
| `grant_reset` | a grant domain reset with both crossing toggles left set, then one inside a run of back-to-back grants |
| `reset_edges` | an access in the first cycle after each domain reset and after `rst_n` (below) |
| `pause` | XOFF and XON on a low FIFO level, then grants held while four ports fill the buffer with PAUSE at its reset levels: no frame dropped for `fifo_full` or `buffer_full`, 128-quanta XOFF renewed, one XON when PAUSE is disabled, XON on every port after grants resume; then the same traffic with PAUSE off drops frames as `buffer_full` and `port_limit`, and a core reset keeps two ports in XOFF until initialization ends |
| `statistics` | every PORT_STATS class on every port, received PAUSE and other MAC control frames dropped as `mac_control` and never forwarded, and port 1's bytes received carried across 2^32 |
| `mdio` | MDIO writes and read-backs of several PHY registers, and a command written while an access runs |
| `clock_loss` | port 6's receive clock stops for 60 µs: STATUS and IRQ_STATUS show it lost, the other ports send and drain meanwhile, and port 6 receives again once its clock has run for 1,024 cycles |
| `pause_reset` | `rst_n` 300 ns into a PAUSE frame of port 5: the PHY sees the frame cut, and after the port is set up again it sends and renews XOFF and sends one XON when PAUSE is disabled |
| `reserve_guarantee` | with grants held, group 0 takes the whole shared pool of 110 cells and is refused beyond it, and group 4 then admits every frame inside its 200 reserved cells and is refused as `buffer_full` for the rest |
| `reserve_threshold` | one, two and four groups with no reservation fill a pool of 320 cells at once at factors 1/2 and 2 with grants held, and each stops within one frame (24 cells) of `a * P / (1 + N a)` |
| `reserve_changes` | every mode change of the specification's table: review case 22 (`R(0)` raised to 100 with 10 cells free and the link down), a reservation lowered below its count, a factor changed, a core reset in mid-traffic with a RESERVE write as it ends (refused) and one right after STATUS bit 12 (accepted), refusals of RESERVE and PAUSE_FREE with the interrupt bit cleared and set again, and RESERVE writes aimed at an admission and at a free of their group |
| `reserve_pause` | PAUSE on every port with `R = 39` in 31 groups and 7 in the last (1,216 cells), the two writes above that refused, through a core reset: XOFF in the reset, XON once initialized; then port 0 without PAUSE floods the pool while ports 1 to 3, 168 cells in each group, stay exempt and send no XOFF, and ports 4 to 7 do |
| `reserve_faults` | a double-bit error in a packet of a group with a reservation and a threshold, then a link fault that rewinds packets of two such groups: GROUP_CELLS, SHARED_FREE and FREE_CELLS against the model with the queues held |
| `pause_line_rate` | PAUSE on every port with 65,535 quanta and the PAUSE levels left at their reset values, grants held while every port receives tagged frames back to back for 70 µs, first 1,518 bytes with the ports in phase, then 1,522 bytes and then 64 to 1,522 bytes with each port started at a random point of a frame. No port may send a PAUSE frame or hold back its partner, each must take its frames at line rate, and every frame must be admitted once grants resume. The highest occupancy of each port FIFO is logged but not checked |
| `preamble_sfd` | a 100-byte tagged frame on port 0 whose RX_DV starts at the SFD, then the same frame behind 1 to 7 preamble bytes, must each be admitted and forwarded with no `fcs` drop. Two bursts that start with `0x00` (before the SFD, and before a whole preamble) must each be dropped as `fcs` and not admitted. PORT_STATS entry 0 rises by exactly one for every frame and burst |
| `shared_limit_count` | port 0 to VOQ 0 with group 0 at factor 1/64 and grants held: a 1,522-byte frame, a second one dropped as `shared_limit`, a 64-byte frame, then 64-byte frames dropped as `voq_limit` and `port_limit` with VOQ_LIMIT and PORT_LIMIT at 25 cells; VOQ 0's dropped frames (VOQ_COUNT entry 3) rise by one at each drop and stay at each admission |
| `grant_stop_discard` | five 200-byte packets on VOQ 0 and a 65,535-byte grant to it, then 1 to 23 bits of the next word before the grant clock stops for 2 µs: at each stop point the grant never starts, no packet or report word is sent, and GRANTS_DISCARDED and LINK_FAULTS rise by one each; then the same grant with its next word failing its CRC, which also counts one error |
| `enable_fault_count` | CTRL bit 8 cleared with the link up is one link fault, and down words from the fabric while the receiver is still aligned on the training that follows are one more, which sets IRQ_STATUS bit 0 again after it was cleared |
| `link_reset_then_down` | a link domain reset on an idle link is one link fault and sets IRQ_STATUS bit 0; the fabric trains but sends resumes of the wrong epoch, so the receiver stays aligned (STATUS link state 1) and the link stays down; 20 µs later IRQ_STATUS is cleared and the fabric sends down words, which must drop the link state to 0, raise LINK_FAULTS by one more and set bit 0 again |
| `link_reset_down` | a link domain reset in mid-traffic, answered by a fabric that keeps its frame count and so misses the control word and sends down words, first at once and then 450 ns after the missing word; the grant domain is not reset, so each reset and its first down word are two link faults |
| `clock_stop_sweep` | the grant clock stops for 2 µs at each of the 128 bit times of the link frame, as the fabric lanes show it, on an idle link; every stop raises LINK_FAULTS by exactly one and neither GRANT_ERRORS nor GRANTS_DISCARDED, at every word of the frame, and the core must see both orders, the framer's clock monitor first and the grant receiver's first |

Every test ends with the same checks. The last backlog report of every VOQ
must equal the model's backlog, every admitted frame must have been accepted
by the fabric exactly once (a packet marked bad excepted), and the counters
read over SPI must match: ID, STATUS, ECC_DOUBLE, LINK_FAULTS,
GRANTS_DISCARDED, FREE_CELLS, SHARED_FREE, GROUP_CELLS and RESERVE of all 32
groups, PAUSE_FREE, the refusal bit of IRQ_STATUS, DROPS, frames admitted
per VOQ, and the port statistics below.

## Port statistics

The testbench counts every frame that each PHY model sends by the classes of
PORT_STATS, as the interface specification defines them, and reads each
entry and DROPS cause 12 as a 64-bit pair, low word first. Entries 2 and 3
come from the admissions that the model made, and entry 20 from the PAUSE
frames seen at the transmit pins. A frame cut by a reset, and every frame
whose status was not yet taken when a core reset ended, widens the allowed
range instead of being counted. Every test reads all eight ports, 160
counters in 320 reads of about 6 µs each. That adds 1.9 ms of simulated
time to every test, about 20 s of run time on an idle machine, of which
the four ports that the older tests used to skip take half.

The `statistics` test writes port 1's bytes received to `0xFFFF_F000`
straight into the counter RAM (`port_group[0].counters.counts` in
`host_regs`) before any frame arrives, so no test logic is needed in the
RTL. The read after the traffic must show the carry into the high word, and
a high-word read after a low-word read of another counter must return that
other counter's high word.

## Buffer reservations

The model takes each RESERVE write at `probe_reserve`, ahead of an
admission or free probed in the same cycle, which the device must never
show. The host side is kept apart from it. Every RESERVE and PAUSE_FREE
write is judged by the model's refusal rules with the core's state, as the
host last read STATUS bit 12 and as the test last wrote RESET bit 10. A
RESERVE write is judged as its transfer starts, because the device can apply
it before the transfer ends. An accepted write must reach `probe_reserve`
within 220 ns of its last rising SCK edge, and nothing else may. A refused write keeps the register
and sets the expected refusal bit, which a write of 1 to IRQ_STATUS bit 6
clears. RESERVE, PAUSE_FREE and the bit are read back in the tests and at
the end of every test.

One core_clk cycle after every admission, free and RESERVE probe, when the
cell manager's state has settled as `free_count` has, the testbench reads
`group_count`, `group_reserve`, `reserved_unused`, `shared_used`,
`shared_free` and `free_count` in `u_core.u_cell_manager`. The group counts
must sum to 2,560 minus the free count, `Fs` must be `max(0, free - U)` and
`free = Fs + min(U, free)`, and `U` and `S` must equal their sums over the
32 groups. While no free waits for a resume and no resume's frees are still
being probed, the free count, `U`, `S` and `Fs` must also equal the model's
after that probe.

The tests use untagged frames, so port `p` sends to group `4p` and VOQ
`4(p + 1)`. A large reservation of group 31, which sends nothing, keeps the
shared pool small in `reserve_guarantee` and `reserve_threshold`, so that
one port fills it in a few frames. The XON level of PAUSE_FREE is lowered
first, or that write would be refused. A VOQ can be held out of the
automatic grants while the others are granted.

`reserve_changes` aims RESERVE writes at its group's requests to the cell
manager. It measures the time from a transfer's start to `reserve_valid`
and the period of port 5's admission requests, starts each write so that
both requests come in one cycle, and moves the aim by a core_clk cycle on
each try. For the frees it holds port 5's VOQ, releases it so that the
burst of frees is under way when the write arrives, and aims the next try
into the burst that it measured. A meeting is counted in a cycle where
`reserve_valid` and `adm_valid` or `free_valid` of the same group are
both 1.

## PAUSE and the PHY transmit side

Each PHY model decodes its port's RGMII transmit pins on both TXC edges and
checks every frame: preamble and SFD, destination `01-80-C2-00-00-01`, the
source address of PAUSE_SA, EtherType `0x8808`, opcode `0x0001`, quanta
(PAUSE_CTRL's for XOFF, 0 for XON), zero padding to 60 bytes, the FCS and a
gap of at least 12 bytes. TX_ER must stay low, and nothing but PAUSE frames
may appear. An XON needs an XOFF in force, only that XON may follow the
disabling of PAUSE, and an XOFF in force must be renewed after more than
half its quanta and before its quanta run out.

The PHY obeys as the partner assumed by the specification's PAUSE levels
does. A frame reaches the partner 1,352 ns (169 byte times of PHY and cable)
after it leaves the device, the partner may still start frames for 1,024 bit
times, and its frames take another 1,352 ns to arrive. It then starts no
frame until the quanta (512 bit times each, on its own drifting clock) have
run out or an XON has arrived, and a frame already started is completed. A
renewal that arrives during a pause only moves its end.

A frame on the transmit pins when `rst_n` falls must end cut, that is
shorter than a PAUSE frame or with a bad FCS, and the PHY model takes
nothing from it: it is not checked as a PAUSE frame, counted or obeyed. The
partner's pause then runs out by itself, so an XOFF in force is no longer
expected to be renewed. No frame may start while `rst_n` is low.
`pause_reset` sets the XOFF level of PAUSE_FREE to 4,095, above any free
count, so that port 5 sends XOFF at once and renews it about every 2 µs with
8 quanta.

## Frame starts and line load

The PHY model sends seven preamble bytes and the SFD before every frame,
unless a test gives the frame a start of its own: any number of preamble
bytes, and optionally a first byte that is neither preamble nor SFD. Such a
burst never passes a start delimiter, so it is expected in PORT_STATS
entries 0 and 1 with no bytes and in DROPS cause 0.

Each PHY counts its receive clock cycles. From a test's mark it adds up the
cycles of every frame that it sends, start and 12-byte gap included, and
the cycles from its first frame's start to the end of its last frame's gap.
Their ratio is 1 at line rate. It also counts the cycles in which it had a
frame to send and PAUSE held it back. In `pause_line_rate` the testbench
reads the write, commit and read pointers of every port FIFO through
hierarchical references in each core_clk cycle, and logs the most bytes
held (`wr_ptr - rd_ptr`, uncommitted words included) and the most bytes of
committed frames (`commit_ptr - rd_ptr`).

## Host pins

The smoke test reads VERSION and checks the SPI and interrupt pins of the
interface specification, section Host interface, with four-state values.
MISO must be 0 or 1 at every rising SCK edge while `spi_cs_n` is low, and
high impedance (`z`) 35 ns after `spi_cs_n` rises, for every transfer of
the test. The specification releases it within two core_clk cycles and the
pad delays, which are zero here, and a host may select another device 40 ns
after the rise. `irq_n` has a weak pull-up in `tb_top`, as the board's resistor.
To see what the device drives, the test removes the pull-up for 1 ns: the
pin must then read `z` while no enabled interrupt is set and 0 while one
is. It does so with IRQ_ENABLE zero after the link has come up, with link up
enabled, and after link up is cleared, and again every microsecond for the
rest of the test, where the pin must never read 1.

## MDIO model

`tb_mdio_phy.sv` answers on MDC and MDIO as a set of 32 PHYs of 32 registers.
It checks the MDC period of 426.7 ns and the high and low times, 32 preamble
bits, the start and opcode bits, the write turnaround `10`, and a setup and
hold of 10 ns for every bit that the device drives. In the first turnaround
bit of a read it pulls MDIO up and then down for a nanosecond each, and the
line must follow both, so the device must have released it. It drives the
second turnaround bit and the data 20 ns or 290 ns after MDC rises, on
alternate reads, and releases the line after the last bit. The board
pull-up sits in `tb_top`, because Verilator resolves a weak driver against
the device's pad only at the top level.

## Fabric model

The fabric model decides everything from its own pins and the rules of the
interface specification, section Fabric end. It never reads a probe of the
device to choose what it sends, what it accepts or how it paces. The probes
feed the reference model and the checks only. Which VOQ a grant goes to, and
its allowance, is stimulus and is still taken from the model's backlog in
most tests (`backlog` grants reported backlog only).

The fabric has the four states of the specification. It starts in stopping
and sends down words until it receives a training control word. In training
it sends training words until it has sent 64 and received two training
frames. In resuming it sends a resume word after every 15 training words, so
that a grant receiver that leaves reset late can still align. Once data
arrives it sends idle words until the first data control word passes, and is
then up. A training word received while up takes it back to training. A data
control word that fails its CRC, or one that is not found, takes it to
stopping.

It accepts a packet only when the control word of the frame in which the
packet ends passes and marks it good, and no control word has failed since
its last resume. The frame's words are taken only after its control word has
passed, so reports and report words of a frame that fails, or of any frame
while stopping or training, are ignored. The resume names the last packet
whose status it took, good or bad, and the epoch of the last training
control word. When it sends its first resume it counts every grant without a
report word as finished and sets each VOQ's deficit bound by rule 5 of the
Fabric end section. The link fault test requires that at least one resume
names a packet before the last one sent, so that packets are put back and
sent again.

Grants leave in order and each ends with its report word, so the first
header or report word after a report word belongs to the oldest grant
without a report word. The fabric measures that grant's latency there. A
report word for another grant is a failure, after which the fabric skips to
the grant that the report word names.

Every training control word must have a good CRC, `start` 31, `ends` 0, no
report and the epoch in bit 41. The epoch must stay the same while the link is
down and must change each time the link has been up, and the device must act
only on a resume that carries its current epoch. When training starts inside
a frame, the control word of that frame is checked in the same way, with its
CRC over the data words that were sent. A training control word at word 31
after 31 payload words looks like a data control word, so the fabric waits for
the next word. Training words confirm it as training, and any other word
makes it a data control word, whose bit 41 must then be zero. Seeds 0 to 15
of the link fault test start training at words 3 to 31 of a frame, and seeds
2 and 10 start it at word 31.

A test can change the fabric in three ways. A fabric that keeps its frame
count still expects the control word of a frame that training cut, 32 words
after the previous one. A link domain reset starts training on a new frame
boundary, so that control word is missing, and the fabric goes to stopping
by rule 2 and sends down words after the reaction time that the test gives.
A training word in the control slot is then taken as the start of training,
not as a lost sync. The fabric can also send its resumes with the wrong
epoch, which the device must discard, and it can stop the grant clock at a
chosen point of the link frame as its lanes show it, cutting the grant word
there. It logs the word of the frame at which each such stop came.

## Grant pacing

Grants are paced by the rule of the interface specification, section
Grant-to-data latency, in `fabric_pacing.cpp`. The fabric keeps every grant
that has no report word yet, with its room `R` and the words `H` of its
packets taken so far. The room starts as the VOQ's carried deficit `D` plus
the allowance and falls by each packet's length. Header and report words are
taken only from frames whose control word passes. A grant is charged
`1 + H + ceil(R * 79 / 512)` words until it is settled and `1 + H` after. It
is settled when `R` falls below 64 bytes, or else by its report word. `D` is
the room of the VOQ's previous grant when that grant was settled, or its
reported deficit if the report word settled it.

A paced grant is sent only when `F` allows it and its VOQ has no unsettled
grant. The grant choice therefore skips a VOQ with an unsettled grant, also
with one grant per packet, where the earlier choice kept one grant
outstanding for every queued packet. The specification makes no exception
for an allowance that equals the head packet's length, so the rate tests
still send one-packet grants and are held to one unsettled grant per VOQ.

The fabric checks that every header fits the room of its grant, that every
reported deficit is within the room, and that every grant takes at most the
words it was charged when its `D` became known. The latency of every paced
grant is measured at the pins from its last bit to the first bit of its
first word. The limit is 800 ns. Every word of a paced grant must also have
left the pins by `F`. The report word is the grant's last word, so its last
bit is compared with `F` as the fabric recomputes it once the report word
is taken, with the exact words of the grant. The log ends with how many
grants were settled by a header and by their report word, and with the
latest end of a report word against `F`. The spacing test sends its first grant sequence without
pacing, so no latency is checked there, and its grants take `D` only once
the VOQ's earlier grant is settled. At the end of each test the fabric
reports how many idle words the device sent between a report word and the
first word of a grant that was already due, that is, whose last bit came at
least 600 ns before. The bound allows one such word per grant.

At a resume the fabric drops the grants that have no report word and
restarts `F` at the resume word. Each VOQ's `D` then starts from the deficit
reported before the first grant to that VOQ whose packets were not all
accepted, plus every allowance granted to it since, as rule 5 under Fabric
end requires, because rewound packets are credited back to the deficit.

## Backlog report order

Every report in an idle word or a control word is checked against the order
of the specification, section Backlog reports. The change of a VOQ's backlog
is taken from the model after each link, grant start and resume probe. Two
figures bound the timing: a report reaches the pins at most 6 µs after the
scanner makes it while the link stays up (16 reports in the report FIFO,
three held in the framer, each waiting at worst for a control word), and a
probed change reaches the scanner within 2.5 µs, which also covers the
releases of one grant. Rewinds are dated 10 µs after the resume, because the
device puts packets back one at a time.

A report of a VOQ with no change since its previous report could have been
made, and with no change that a report has not yet answered, is a sweep
report, and it must name the VOQ after the previous sweep
report. A report that could be either keeps both positions of the sweep
open. No report may be made while a change from empty of another VOQ has
waited longer than both figures, and no sweep report while any change has.
The order is not judged within 6 µs after the link comes up, and the link
going down forgets the waiting changes, because their reports may have been
lost with their frames. It keeps each VOQ's history, so that a report of a
value from before the fault answers only the changes up to that value, and
a rise in it may be reported as a rise or not. A report sent within 6 µs of
the link's return may be older by the time the link was down. The last report of every VOQ must still equal the
model's backlog at the end of each test.

## Resets

A frame that is on the wire when a receive domain reset is set, and a frame
that starts 200 ns before the last SCK edge of the write that clears it, must
each be cut and counted once as `port_reset`. The first frame has at least
800 bytes left when the reset is written, and the second is 1,000 bytes long,
so both outlast any delay of the reset inside the device.

The VLAN entries that the test wrote are read back after every soft reset and
must be unchanged. After `rst_n` the test reads STATUS and writes a VLAN entry
at once, and both must be ignored. Once initialization is done, the entries
must read zero, and the test writes the tables again.

While the test holds `rst_n` low, the lanes may carry no frame. A lost
control word is then taken as the start of training, not as a failure. A
link domain reset starts training on a new frame boundary. The fabric
normally takes its first training word as the start of training and fails a
training word that comes in place of a control word, unless the test has the
fabric keep its frame count (see Fabric model).

The `reset_edges` test times each access from the reset probes so that it
arrives in the first cycle after the reset ends. An arrival is taken at the
pins, in the clock of the domain that was reset.

| Reset | Access | Outcome asserted |
| --- | --- | --- |
| receive 2 | the preamble's first nibble at the first RXC edge after `rx_rst[2]` falls | the frame is received and sent |
| grant | a grant word on the lanes as `grant_rst` falls, sent in place of a training word | never applied, no error or discard, one link fault, the link comes back |
| link | the framer's first word after `link_rst` falls | the framer is at word 0 in training and sends a training word, one link fault, packets sent once |
| core | an SPI write of VOQ_LIMIT whose select falls at most 30 ns before `core_rst` falls | STATUS bit 12 reads 0, the write takes effect |
| `rst_n` | a frame in the first RXC cycles after `core_rst` falls, then one at the first RXC edge after `rx_rst[5]` falls | the first is cut and counted once as `port_reset`, because the receive domain waits for 1,024 cycles of its clock, the second is dropped once as `disabled` |

## Planted faults

| Fault | Test | Caught by |
| --- | --- | --- |
| `word` | `smoke` | a link word compared with the model |
| `crc` | `smoke` | the control word CRC |
| `admit` | `smoke` | the admission decision |
| `latency` | `smoke` | the grant latency limit |
| `free` | `smoke` | FREE_CELLS |
| `drops` | `smoke` | the DROPS counters |
| `delivery` | `smoke` | delivery exactly once |
| `stop` | `link_fault` | the stop time after a fault |
| `spacing` | `spacing` | the comparison of the two grant sequences |
| `bound` | `spacing` | the words charged to each grant, with `D` taken as zero |
| `epoch` | `link_fault` | the epoch toggle after the link was up |
| `resume_epoch` | `smoke` | the epoch of the resume that the device acts on |
| `reset_cut` | `resets` | the status of the frame cut as the reset ends |
| `vlan` | `resets` | the VLAN read-back after a soft reset |
| `report` | `smoke` | the packets and bytes of a report word against the headers before it |
| `pacing` | `spread_65` | the queue growth at line rate with one-packet grants over 32 VOQs, with the control word charged for every grant (the queues grew by 35 packets) |
| `grant_count` | `grant_crc` | the GRANTS_DISCARDED count after a failed grant word |
| `hold` | `control_crc` | a packet freed whose status the fabric never took, with the fabric reacting after 1,500 ns |
| `down` | `fabric_down` | the device still sending data 2 µs after the first down word, with training sent in place of down words |
| `reset_error` | `grant_reset` | the GRANT_ERRORS count over an idle grant domain reset, with one word failed before it |
| `sweep` | `smoke` | the sweep order, with every 1,000th idle word report left out |
| `priority` | `smoke` | the priority of changed VOQs, with every report of VOQ 4 left out |
| `edge` | `reset_edges` | the preamble at the first RXC edge after a receive reset, started a cycle late |
| `pause_field` | `pause` | the EtherType of a PAUSE frame |
| `obey` | `pause` | a PHY that ignores PAUSE: frames held back and no drops for lack of room |
| `mdio_turnaround` | `mdio` | MDIO released in the read turnaround |
| `statistic` | `statistics` | PORT_STATS entry 12 of port 1 |
| `late_word` | `short_frames` | the end of each paced grant's report word against `F`, with `F` charging no control words |
| `miso` | `smoke` | MISO high impedance 35 ns after `spi_cs_n` rises, with the pin taken as driven low |
| `pause_cut` | `pause_reset` | the PAUSE frame on the pins as `rst_n` falls, with the PHY model told of the reset 1 µs before the device |
| `totals` | `smoke` | the reservation totals, with `S` read one high in the fifth check |
| `one_grant` | `one_voq_64` | delivery exactly once, with the hundredth packet that the fabric accepts under one-packet grants counted twice; the log must not pass for the test's known miss |

## Results

| Run | Result | Commit |
| --- | --- | --- |
| `tests/tb/run.sh --coverage` | 24 passed, 0 failed, 4 known misses (`one_voq_64`, `rate_64`, `rate_65`, `rate_73`), line coverage 96.8 % | 1632cf0 |
| `tests/tb/run.sh --plant` | 30 of 30 planted faults caught | 1632cf0 |
| `TB_PARALLEL=3 tests/tb/run.sh` | 18 passed, 15 failed, every failure listed in `known_misses.txt`: `reserve_changes` and ten release 1.0 tests on the cell manager's group counts (below), the four earlier misses | 11b759a |
| `tests/tb/run.sh --plant totals` | caught | 11b759a |
| `TB_PARALLEL=3 tests/tb/run.sh one_voq_64 rate_64 rate_65 rate_73` | 4 known misses, each failing only its listed check after its end-of-test checks: 611 packets still queued, the queues grew by 116, 126 and 57 packets | a4913e3 |
| `tests/tb/run.sh --plant one_grant` | caught by the delivery check, and not taken for the known miss of `one_voq_64` | a4913e3 |
| `TB_PARALLEL=8 tests/tb/run.sh` | 34 passed, 0 failed, 4 known misses, the five new tests among the passes | ecde62f |
| `TB_PARALLEL=5 tests/tb/run.sh --plant` | 32 of 32 planted faults caught | fc481bb |
| `TB_PARALLEL=4 tests/tb/run.sh` | 37 passed, 0 failed, 4 known misses, the three link fault tests among the passes (the RTL of 0705c36) | 3a66e8c |
| `TB_PARALLEL=4 tests/tb/run.sh --plant` | 32 of 32 planted faults caught | 1d6f0ca |
| `tests/tb/run.sh link_reset_then_down link_reset_down clock_stop_sweep enable_fault_count grant_stop_discard reset_edges` | 6 passed, 0 failed | a4acc33 |
| `TB_PARALLEL=5 tests/tb/run.sh --coverage` | 37 passed, 0 failed, 4 known misses, line coverage 97.4 % | 95315b6 |
| `tests/tb/run.sh` in CI, clean clone | 37 passed, 0 failed, 4 known misses, in 20.0 minutes | 1069ae8 |

The known misses send one-packet grants to one VOQ a port, and fail under
the pacing rule, as the interface specification says they must (section
Line rate). A VOQ gets its next grant only once its previous one-packet
grant has settled. In `one_voq_64` that takes about 755 ns per grant,
against a 64-byte packet every 84 ns from eight ports, so 611 packets are
still queued 300 µs after the PHYs are done. The queues are empty about
720 µs after the PHYs are done, and the drop and end-of-test checks pass.
The rate tests send each port to its own VOQ and their queues grew by 116,
126 and 57 packets. The tests still send one-packet grants and assert what
they asserted before. `spread_65` sends the same one-packet grants over 32
VOQs and keeps line rate.

Before the framer's start fix, the device also fell behind at 65 bytes with
one grant per packet, because the framer waited two slots before each
header that followed a lone report word (12.6 word slots per grant against
11.35). The fix is recorded in the framer's out-of-context record.

Every paced grant keeps its latency within 800 ns (worst 656.4 ns,
`spread_65`). Every word of every paced grant has also left the pins by `F`
in every test, the known misses included. The closest is `backlog_64`, whose
latest report word ends 29.0 ns before `F`, and the others keep 33 ns or
more (seed 1).

Before the framer's start fix the report words of five tests ended after
`F`, by up to 665.4 ns in `short_frames`. That was the device, not the
bound. The bound relies on a grant that has waited `L0` following the grant
before it directly, but the framer then waited two idle slots before every
header behind a lone report word, also when that header's grant was long
due. Each such grant put the link 14.3 ns further behind `F`, which over a
busy period of some fifty one-packet grants of `short_frames` comes to the
figure measured. With the fix in, no test ends a word after `F`, so the
specification's derivation stands unchanged. With the fix reverted in a
scratch copy of the RTL at e7845bd, run with the testbench of 1632cf0,
`short_frames` fails the new check 17 times, its report words ending up to
498.2 ns after `F`.

The device still sends an idle word now and then before a grant that is
already due. `rate_65` saw up to four such words before one grant (0.04 a
grant on average) and `rate_73` up to two, both absorbed by the time that
the device gains on `L0` at the start of each busy period (its latency on
an idle link is about 520 ns). The check will fail if they ever add up to
more than that.

### Line rate with backlog grants

The backlog tests first sent each port to its own VOQ, like the rate
tests, and failed the 12-packet rule of those: the queues grew from 33 to
172 packets at 65 bytes and from 24 to 165 at 73 bytes. The pacing
simulation of the reference model, given the same eight VOQs and 1,200
packets, grows from 64 to 213 packets at 65 bytes. Eight VOQs take about
500 µs to reach their steady backlog of about one grant each, so a run of
100 µs cannot show it, and no growth rule from 15 % of the run can hold.

The `--long` runs grew from 256 to 422 packets for another reason. The
fabric model moved its round robin past every VOQ it chose, also when `F`
then held the grant back, so the next grant went to whichever VOQ the
pointer had reached. VOQ 12 waited from 612.6 µs to 742.1 µs with 390 cells
queued, while VOQ 8 was granted three times in 7 µs. The turn now stays on a
VOQ until its grant is sent, as the interface specification requires
(section Line rate).

| `--long`, eight VOQs | 65 bytes, before | 65 bytes, after | 73 bytes, before | 73 bytes, after |
| --- | --- | --- | --- | --- |
| backlog at 600 to 700 µs (cells) | 763 | 551 | 732 | 514 |
| backlog at 1,000 to 1,100 µs (cells) | 845 | 551 | 743 | 527 |
| packets per grant, 15 % to 95 % | 48.6 | 59.9 | 45.2 | 56.8 |
| link idle, 15 % to 95 % | 14.1 % | 13.2 % | 13.5 % | 12.8 % |

The tests now send all eight ports to one VOQ, which is the case that the
Line rate section derives, and they use the growth rule of the pacing
simulation (interface specification, section Pacing simulation). The same
short run on eight VOQs fails that rule, its backlog growing from 270 to
362 cells after the first half. With these changes the short set gave 21
passes and the four known misses, and the `--long` runs of the three tests
pass with largest backlogs of 56, 132 and 120 cells, at most one cell above
the largest of the first half. The figures below are from the window
between 15 % and 95 % of the short runs.

| Figure | 64 bytes | 65 bytes | 73 bytes | Specification |
| --- | --- | --- | --- | --- |
| packets per grant | 38.5 | 54.2 | 51.1 | n = 55, 86, 82 |
| link slots per packet | 9.43 | 10.38 | 11.43 | 9.29, 10.32, 11.35 |
| idle words between grants | 96.5 | 90.9 | 94.3 | G = 964 ns, 135 slots |
| report word to its frame taken | 138 ns | 141 ns | 128 ns | 221 ns + 100 ns |
| report at the grant made at least | 588 ns | 850 ns | 1,152 ns | not covered |
| cells granted of cells queued | 40.1 of 47.7 | 85.6 of 106.9 | 73.3 of 99.6 | all |
| largest backlog, first half and all | 49, 50 cells | 110, 120 cells | 104, 112 cells | 55, 172, 163 cells |

The device sends each packet within 0.15 slots of the specification's
figure, and the gap between grants is about 700 ns against `G`, so the
backlog settles below the specification's figure.
At 65 and 73 bytes an allowance in cells leaves at least 64 bytes of room,
so 23 of 26 grants at 65 bytes settle only at their report word, which `G`
already assumes. The reports that the fabric grants from were made 0.6 to 1.2
µs before the grant on average. At 65 and 73 bytes this costs nothing, because a reported
cell pair releases almost two packets. At 64 bytes the packets that arrive
after the report wait for the next grant. The fabric model also waits for a
backlog report after the report word, which the specification does not ask
for, and this cost 0 to 9 ns per grant.

### Buffer reservations

The reservation tests and the release 1.0 set were run at 11b759a, with the
cell manager, host block and reference model of release 1.1 merged, three
tests at a time. The new tests take 93 to 147 s each. The group count fault
below depends on the timing of the traffic, so `reserve_pause`, which
passes here, failed on it before the last cell manager change.

| Test | Result |
| --- | --- |
| `reserve_guarantee` | passes: group 0 holds the pool of 110 cells, group 4 admits 16 frames (200 cells) inside its reservation and 2 are refused |
| `reserve_threshold` | passes: every group within one frame of `a * P / (1 + N a)` (table below) |
| `reserve_changes` | fails, known miss: LINK_FAULTS and `probe_fault` miss the fault of CTRL bit 8, and the totals break while port 5's frames and frees of group 20 meet the RESERVE writes |
| `reserve_pause` | passes: 31 groups at 51 cells and one at 19, the writes of 51 and 20 refused, XOFF in the core reset and XON after it on all eight ports, no XOFF on the exempt ports 1 to 3 while port 0 floods |
| `reserve_faults` | passes: one `ecc` drop, a resume that put packets of groups 0 and 4 back, GROUP_CELLS, SHARED_FREE and FREE_CELLS exact after each |

SHARED_FREE at the end of each `reserve_threshold` fill, against the
figure `P / (1 + N a)` that stays free with a pool of 320 cells:

| Groups | Factor 1/2 | Factor 2 |
| --- | --- | --- |
| 1 | 218 against 213.3 | 97 against 106.7 |
| 2 | 150 against 160.0 | 49 against 64.0 |
| 4 | 104 against 106.7 | 35 against 35.6 |

At factor 2 the groups end above `a * P / (1 + N a)`, one group alone by
9.7 cells, because each frame is checked against the free shared cells
before it. The interface specification said that a group stops short of
the figure, and it now gives the overshoot too (Dynamic threshold).

The totals check fails at the reset values in tests that keep the cell
manager busy, starting with the first line-rate and reset tests. The group
counts drift from the running totals, by one frame's cells at a time, while
`U`, `S`, `Fs` and the free count stay right. Every failing case seen has
operations of one group close together. An operation that issues three
cycles after the previous one of its group reads the group tables on the
clock edge that writes them, and stage 1 forwards only the operation that
was in stage 2 at issue, so it is the likely cause. These tests are listed
in `known_misses.txt`. The planted fault `totals` reads `S` one high in the
fifth check of `smoke` and is caught.

## Known limits

The planted fault `pacing` runs `spread_65`, because one control word more
per grant of about fifty packets adds only 7 ns to a backlog grant cycle of
4.9 µs and so cannot show in `backlog_73`. With one-packet grants over 32
VOQs it does: the queues grew from 9 to 44 packets.

The fabric's grant choice (which VOQ, how many bytes) still reads the
model's backlog in most tests. It is stimulus, and the fabric's own rules
never depend on it.

In `grant_reset` the grants that a reset meets are counted against the last
bit of each grant at the pins: every grant sent 100 ns before the reset must
be started or counted as discarded, and none sent after it. A grant started
before the fault can lose its report word to the training, so starts are
taken from the probe.

Training received while the device is up is not a link fault in the
specification, so the fabric takes the link down with down words, never
with training.

The FIFO
level of PAUSE_FIFO is reached only with a lowered level, because the
ingress lanes drain the port FIFOs faster than a port fills them.

The frames lost around a core reset are counted as `fifo_full`, or under
their own MAC cause when they were bad, and these counts are checked as a
range, since the pins do not show the exact cycle at which a core reset takes
effect.
