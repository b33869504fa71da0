# Receive port, out of context

The receive MAC and its FIFOs (`port_rx`) were placed and routed alone at
167 MHz on rx_clk and 100 MHz on core_clk, a third above the 125 MHz and
75 MHz that the device runs.

```
yosys -p "read_verilog -lib +/ecp5/cells_bb.v; read_verilog -Irtl/common rtl/port/port_rx.v \
    rtl/common/sync_bit.v rtl/common/reset_sync.v; \
    synth_ecp5 -nowidelut -top port_rx -json port_rx.json"
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --placer static \
    --json port_rx.json --pre-pack clocks.py --seed N
```

The pre-pack script sets `ctx.addClock("rx_clk", 167)` and
`ctx.addClock("core_clk", 100)`. The transmit pins (`rgmii_tx_io`) contain
only I/O cells and a few registers, so they are judged in the whole device.
The PAUSE transmitter (`pause_tx`) is placed alone at 167 MHz on tx_clk and
the PAUSE decisions (`pause_ctrl`) at 100 MHz on core_clk.
`tests/unit/port/ooc.sh` runs all four units on seeds 1 to 3.

## Results

| Version | rx_clk, seeds 1 to 3 (MHz) | core_clk, seeds 1 to 3 (MHz) |
| --- | --- | --- |
| before, 7f35795 | 160.1, 168.2, 180.9 | 143.5, 144.9, 141.6 |
| receive registers, f7c481c | 163.3, 164.7, 169.6 | 137.9, 147.5, 143.6 |
| own status FIFO | 182.9, 181.4, 192.1 | 136.6, 138.1, 144.5 |
| 30d456b, rerun with the current tools | 207.4, 183.6, 201.8 | 160.4, 160.6, 163.2 |
| registered status, PAUSE level, 10e0669 | 189.6, 200.4, 201.3 | 165.6, 161.7, 160.6 |

| Version | LUT4 | CCU2C | FF | DPR16X4 | DP16KD |
| --- | --- | --- | --- | --- | --- |
| before | 453 | 50 | 424 | 8 | 2 |
| after | 447 | 58 | 464 | 8 | 2 |
| 30d456b | 457 | 58 | 530 | 8 | 2 |
| 10e0669 | 531 | 75 | 689 | 10 | 2 |

| Unit (`pause_tx` at 28e8980, `pause_ctrl` at 369c6f6) | Clock | Seeds 1 to 3 (MHz) | LUT4 | CCU2C | FF |
| --- | --- | --- | --- | --- | --- |
| `pause_tx` | tx_clk, 167 | 189.4, 187.7, 192.2 | 220 | 26 | 247 |
| `pause_ctrl` | core_clk, 100 | 267.2, 268.7, 272.5 | 43 | 164 | 183 |

The whole device (`flow/synth.sh`) grows from 26,155 LUT4 and 19,790
flip-flops at 30d456b to 28,288 LUT4 and 23,053 flip-flops at 369c6f6 with PAUSE, the
status fields and the status registers, about 270 LUT4 and 410 flip-flops
per port. Half of the new flip-flops are synchronizers of the PAUSE
configuration (64 bits into tx_clk and 26 into rx_clk per port, two flops
each).

Whole device, static placer, seed 1 (`--timing-allow-fail`):

| Clock | Target | Second trial | f7c481c | 0b81941 |
| --- | --- | --- | --- | --- |
| rx_clk[7] | 125 MHz | 99.8 MHz | 154.7 MHz | 158.1 MHz |
| rx_clk[0] | 125 MHz | 122.4 MHz | 124.3 MHz | 155.3 MHz |
| rx_clk[1] to [6] | 125 MHz | 123.3 to 141.2 MHz | 145.2 to 155.4 MHz | 136.4 to 158.5 MHz |
| tx_clk | 125 MHz | 126.8 MHz | 157.0 MHz | 259.7 MHz |

The last column is 0b81941 with the status FIFO of 4a2ed50. Its worst
receive path is in the MAC of port 6 (7.33 ns, 5.83 ns of it routing,
between the port FIFO RAM and the MAC), and tx_clk is limited by its own
reset synchronizer in `resets`.

## Cause and fix

In the second whole-device trial rx_clk[7] reached 99.8 MHz. Port 7 brings
RXC to bank 3 on the right side and its data to banks 4 and 8 at the bottom,
so the placer put the last receive register near the pins and the MAC near
the port FIFO, 4.6 ns of routing apart. Seven LUT levels of the MAC
(RX_ER, the preamble and SFD compares, the frame state) followed that route.

```
Info:   clk-to-q  0.46  0.46 Source port[7].u_rx_io.rx_data_TRELLIS_FF_Q_7.Q
Info:    routing  4.63  5.09 Net port[7].rx_data[3] (42,85) -> (107,60)
Info: 1.92 ns logic, 8.11 ns routing
```

`port_rx` now registers RX_DV, RX_ER, the byte and the receive reset with
no logic in front, so a long route ends in a register. A second stage holds
the same signals with the preamble, SFD, TPID and zero byte compares
decoded, and the MAC works only from that stage. The reset moves with the
data, so a cut frame is judged as before, two cycles later.

The MAC itself was also shortened. The FIFO full flag, the runt and
oversize limits and a tag window for bytes 12 to 15 are registered from the
byte count every cycle instead of being compared where they are used. Each
lags by one cycle, which is safe because words are written at most every
eighth cycle, the commit comes two cycles after the last of them, and the
count does not move in the cycle before a frame is judged. The status write
request now comes from a register.

That left ports 0 and 1 limited by the status FIFO write path in the common
`async_fifo`, where the write take, the pointer increment, its Gray code and
the full compare form one path (8.04 ns on port 0 at f7c481c, 6.1 ns out of
context).

```
Info:   clk-to-q  0.46  0.46 Source port[0].u_port_rx.status_fifo.wr_take_LUT4_Z_B_TRELLIS_FF_Q.Q
Info:      logic  0.40  3.38 Source port[0].u_port_rx.status_fifo.wr_bin_next_CCU2C_S1_1$CCU2_COMB0.FCO
Info: 2.49 ns logic, 5.55 ns routing
```

The status FIFO is now part of `port_rx`, with the same 16 entries, the same
Gray-coded crossing and the same three-cycle delay to the core. Its full
flag is registered from the pointers, and no write is taken in the cycle
after a write, so the increment is out of the flag's path. Status writes
are at least four cycles apart, so the rule costs nothing.

tx_clk was limited by `tx_rst`, which reached the output cell reset of all
eight ports on one net (7.3 ns of routing). Each port now pipelines the
reset through two registers of its own and resets its registers
synchronously, and TXC is held low through its output register instead of
the cell reset. At f7c481c synthesis had merged the eight ports' identical
registers, so one register drove all eight TXC cells (5.8 ns). The always
blocks now carry `keep`. TXC now starts and stops three tx_clk cycles
later after the reset changes than before (33 ns after the release instead
of 9 ns in the pin testbench).

## Registered status entry and PAUSE

Two routed paths of `port_rx` set the whole device's limits at d58428d.
The status outputs came straight from the status FIFO's LUT RAM, so the LUT
RAM read, the route to the ingress lane and the lane's logic shared one
core_clk period (12.2 to 14.0 ns routed against 13.33 ns), and the same
path set the bound of the status crossing. Port 4's status write path ran
from `mac_dv` through the frame decision into the waiting entry (8.94 ns at
125 MHz, 7.2 ns of it routing).

The status entry is now read from the LUT RAM into a register on the core
side (`stat_entry`, `stat_valid`), which is loaded when it is empty or taken,
so the lane sees only register outputs and the RAM read ends at that
register. Each frame event and its entry are registered once
(`event_valid`, `event_held`) before they reach the waiting entry, so the
route from the receive registers to the status FIFO starts at a register.
The status now reaches the core one rx_clk cycle and one core_clk cycle
later, still after its data words. One more status fits before frames are
lost to a full status FIFO (16 entries, the output register and the entry
waiting on the receive side).

Out of context neither path showed, because the status outputs were
module ports and carried no constraint, which is why the rerun of 30d456b
has the same core_clk figures as now. The core_clk limit is the port FIFO
RAM's clock-to-out into the core side's first data register, and the
rx_clk limit is the full flag into the write pointer, both as before.

```
Info: Max frequency for clock 'core_clk': 161.66 MHz (PASS at 100.00 MHz)
Info: Max frequency for clock   'rx_clk': 200.40 MHz (PASS at 167.00 MHz)
Info:   clk-to-q  5.05  5.05 Source words.0.0.DOB6
Info: 1.29 ns logic, 3.70 ns routing
```

`pause_tx` is limited by its frame index into the field register (5.28 ns,
3.05 ns of it routing), and `pause_ctrl` by the room subtraction into the
margin compares.

## Whole device with PAUSE

`make synth` and `flow/pnr.sh` (the flow of `make pnr-seeds`) were run at
369c6f6 on seed 2, and at 28e8980 on seeds 2 and 3. The starting point,
30d456b, was run again on seed 2 with the same tools for comparison. The first run showed
tx_clk limited to 129.28 MHz by nine LUT levels from `pause_tx`'s frame
index to its byte register on port 2 (7.74 ns, 5.40 ns of it routing), so
28e8980 decodes the index into a field code one cycle before the byte is
chosen.

| Clock | Target | 30d456b seed 2 | 369c6f6 seed 2 | 28e8980 seed 2 | 28e8980 seed 3 |
| --- | --- | --- | --- | --- | --- |
| rx_clk[0..7], lowest | 125 | 131.03 (port 7) | 141.92 (port 0) | 141.46 (port 0) | 134.17 (port 6) |
| rx_clk[4] | 125 | 144.72 | 159.67 | 152.60 | 160.95 |
| tx_clk | 125 | 211.60 | 129.28 | 138.52 | 139.31 |
| core_clk | 75 | 72.62 | 77.85 | 76.83 | 74.40 |
| link_clk | 140 | 132.82 | 136.39 | 123.37 | 145.50 |
| grant_word_clk | 140 | 178.44 | 150.81 | 164.83 | 183.15 |
| status FIFO reads, worst (bound 13.33 ns) | | 13.38 ns, 4 fail | 3.08 ns | 2.87 ns | 2.83 ns |

```
cdc: 151 crossings, 0 failing, 19 waived, 0 unused waivers
| rgmii_rxc[4] | core_clk | port[4].u_port_rx.statuses | FIFO RAM read | 32 | 2.56 | - | 13.33 | pass |
hold: 85286 endpoints analysed (2509 fed only from pins or constants), 0 negative, worst slack 0.128 ns
Info:      setup  0.00  7.22 Source port[7].u_pause_tx.crc_TRELLIS_FF_Q_19.DI
```

Every receive clock meets 125 MHz on both seeds, and the status FIFO reads
take at most 3.08 ns against their 13.33 ns bound, where 30d456b failed four
of them at 13.38 ns. At 30d456b port 4 met 125 MHz on seed 2 (144.72 MHz),
so the receive figures show the registered status write keeping that path
short rather than a fix measured on the same placement. Hold and every crossing pass on both seeds. tx_clk keeps about
10 % in hand; its limit at 28e8980 is `pause_tx`'s byte into its FCS
register on port 7 (7.22 ns, 5.51 ns of it routing), where the port's logic
is spread between its pins on two sides of the die. Neither run meets every
clock: link_clk misses on seed 2 (123.37 MHz, the transmit FIFO read
pointer into the RAM enable) and core_clk on seed 3 (74.40 MHz, the cell
manager's admission sum). Those paths are outside the port units, and
30d456b misses both on seed 2 as well, but the added logic can move them.

## What limits it now

Out of context the worst rx_clk path is the FIFO full flag into the write
pointer (4.99 ns, 3.70 ns of it routing), and the worst core_clk path is the
port FIFO RAM's clock-to-out (5.05 ns) into the first data register.

## Checks

The port testbench passes (215 checks). It now also checks the three new
status fields on every frame, MAC control frames (PAUSE, other opcodes, bad
FCS, runt, tagged), broadcast and multicast destinations, the FIFO level
against both PAUSE levels at their exact boundaries, and that a status
waiting for ready does not change. The PAUSE transmit testbench
(`tb_pause_tx`, 40 checks) decodes the RGMII pins as a PHY does and checks
every frame byte by byte with its preamble, FCS and gap, the FCS of one
XOFF and one XON against values worked out with zlib, renewal before expiry
and not before half the quanta, XON after congestion and after disable, an
XON right behind an XOFF, a reset in mid-frame, and one core-side count per
frame. The PAUSE decision testbench (`tb_pause_ctrl`, 23 checks) checks each
margin and level at its boundary, hysteresis, a limit below the port's
cells, the hold while the core is not ready, and one `pause_sent` pulse per
toggle. `tests/unit/port/mutate.sh` catches all 73 planted faults; 36 are
new for this change, one for each new check. The whole-device lint, the
four-state run (38 checks) and the top-level smoke test pass at 10e0669 and again at 28e8980.
Hold was not examined out of context.

## 8 KB FIFO and SFD start, b6e6015

`UNITS=port SEEDS="1 2" scripts/ooc_all.sh` with the 1,024-word FIFO (four
DP16KD), the wider pointers and the frame start at an SFD: rx_clk 202.5 and
206.6 MHz against 167, core_clk 157.8 and 159.2 MHz against 100, seeds 1
and 2. The unit has 534 LUT4, 80 CCU2C, 702 flip-flops, 10 DPR16X4 and 4
DP16KD. Seed 3 was not run.
