# Framer and transmit FIFO, out of context

RTL at commit 72e4248. The common `async_fifo` was taken as committed, because
the working copy held an unfinished edit at the time of the run.

```
yosys -p "read_verilog -Irtl/common rtl/link/framer.v rtl/common/sync_bit.v \
  rtl/common/reset_sync.v rtl/common/async_fifo.v; \
  synth_ecp5 -nowidelut -top framer -json build/link/ooc/framer.json"
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --placer static \
  --json build/link/ooc/framer.json --freq 187 --seed N
```

The transmit FIFO was run the same way with `-top tx_fifo`. Every clock was
constrained to 187 MHz, which is a third above link_clk (140 MHz) and well
above what core_clk (75 MHz) needs.

## Results

| Unit | Clock | Seed 1 | Seed 2 | Seed 3 |
| --- | --- | --- | --- | --- |
| framer | link_clk | 150.1 MHz | 151.8 MHz | 153.9 MHz |
| framer | core_clk | 162.1 MHz | 154.5 MHz | 170.7 MHz |
| tx_fifo | rd_clk (link) | 191.6 MHz | 191.5 MHz | 175.9 MHz |
| tx_fifo | wr_clk (core) | 194.4 MHz | 184.3 MHz | 189.4 MHz |

| Unit | LUT4 | CCU2C | FF | LUT RAM (DPR16X4) | Block RAM |
| --- | --- | --- | --- | --- | --- |
| framer | 912 | 21 | 780 | 10 | 0 |
| tx_fifo | 78 | 41 | 122 | 0 | 4 DP16KD |

The framer meets link_clk with 7 to 10 % to spare, not the third that the full
device needs. The transmit FIFO reaches 187 MHz on its read side on two seeds
of three.

## Cause and fix

The first run gave 104.9 to 109.4 MHz. Its critical path was nine LUTs long:

```
Info: Critical path report for clock 'link_clk' (posedge -> posedge):
Info:   clk-to-q  0.46  0.46 Source sel_word_TRELLIS_FF_Q_4.Q
...
Info: 2.33 ns logic, 7.03 ns routing
```

The CRC functions of `crc_lib` are loops, and synthesis kept them as XOR
chains. Writing each CRC bit as one XOR mask gives a tree of three LUTs. The
control slot, the stop test and the start test were then taken from registers,
and the backlog report slots were made to hold the no-report value when empty,
so idle and control words come straight from registers.

| Run | link_clk, three seeds |
| --- | --- |
| CRC as loops | 104.9 to 109.4 MHz |
| CRC as masks, registered decisions | 150.1 to 153.9 MHz |

What limits it now is the word decision. The head word's tags and the start
test decide between payload, header, report and idle word, and that decision
drives the report slots and the 144-bit entry buffer enables, six LUTs with
4.8 to 5.3 ns of routing:

```
Info:      logic  0.21  5.22 Source report_fifo.storage.0.0_DO_LUT4_Z.F
Info:      logic  0.21  6.38 Source slot_next2_LUT4_Z_2.F
Info: 1.71 ns logic, 4.79 ns routing
```

The remaining fix is to compute the head tags of the next cycle ahead for
both outcomes of the decision, and to take reports on the registered decision
with the slots masked for one cycle. Neither was done, so the 187 MHz target
is not met and stays in the known issues.
