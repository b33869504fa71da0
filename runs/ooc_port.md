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

## Results

| Version | rx_clk, seeds 1 to 3 (MHz) | core_clk, seeds 1 to 3 (MHz) |
| --- | --- | --- |
| before, 7f35795 | 160.1, 168.2, 180.9 | 143.5, 144.9, 141.6 |
| receive registers, f7c481c | 163.3, 164.7, 169.6 | 137.9, 147.5, 143.6 |
| own status FIFO | 182.9, 181.4, 192.1 | 136.6, 138.1, 144.5 |

| Version | LUT4 | CCU2C | FF | DPR16X4 | DP16KD |
| --- | --- | --- | --- | --- | --- |
| before | 453 | 50 | 424 | 8 | 2 |
| after | 447 | 58 | 464 | 8 | 2 |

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

## What limits it now

Out of context the worst rx_clk paths are in the MAC, the commit decision
into the write pointer enable and the frame event into the status entry,
at 5.2 to 5.5 ns.

## Checks

The port testbench passes (187 checks), as do the classifier testbench and
a new transmit pin testbench (`tb_rgmii_tx_io`), which decodes the pins as
a PHY does and checks every symbol, TXC, and quiet pins in reset.
`tests/unit/port/mutate.sh` catches all 37 planted faults. Seven are new
for this change: tag window shut, full flag never set, status written
early, status FIFO one entry short, and in the transmit pins swapped
halves, lost reset and stopped TXC. A fault in the guard after a status
write is not caught, because status writes are never closer than four
cycles. The 11 tests of the top-level testbench pass at 4a2ed50.
Hold was not examined.
