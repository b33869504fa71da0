# Framer and transmit FIFO, out of context

The framer was last placed and routed alone at commit c815295. Every clock was
constrained to 187 MHz, a third above link_clk (140 MHz). core_clk only needs
100 MHz.

```
yosys -p "read_verilog -Irtl/common rtl/link/framer.v rtl/common/sync_bit.v \
  rtl/common/reset_sync.v rtl/common/async_fifo.v; \
  synth_ecp5 -nowidelut -top framer -json build/link/ooc_new/framer4.json"
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --placer static \
  --json build/link/ooc_new/framer4.json --freq 187 --seed N
```

## Results

| Framer | Clock | Seed 1 | Seed 2 | Seed 3 |
| --- | --- | --- | --- | --- |
| before, 0b41901 | link_clk | 153.8 MHz | 152.8 MHz | not run |
| before, 0b41901 | core_clk | 179.5 MHz | 193.1 MHz | not run |
| after, c815295 | link_clk | 170.7 MHz | 167.9 MHz | 176.0 MHz |
| after, c815295 | core_clk | 193.9 MHz | 170.0 MHz | 175.0 MHz |

| Framer | LUT4 | CCU2C | FF | DPR16X4 | TRELLIS_COMB |
| --- | --- | --- | --- | --- | --- |
| before | 902 | 15 | 784 | 10 | 1,014 |
| after | 879 | 15 | 1,089 | 10 | 991 |

The transmit FIFO was not changed. Its figures from commit 72e4248 stand
(read side 191.6, 191.5 and 175.9 MHz).

The 187 MHz target is still not met. The framer gained about 15 % and stays in
the known issues with 168 to 176 MHz.

## Cause and fix

Before the change, one word decision drove everything. The head word's tags
chose between payload, header, report and idle word, and that choice set the
enables of the 288 entry buffer flip-flops and the 63 report slot flip-flops.
The fanout gave 4.8 to 5.3 ns of routing on a six-LUT path.

The framer is now split into a decision stage and a data stage. The decision
stage keeps only the ten tag bits of each buffered entry, the report slot
flags and the frame state, and it makes exactly the decisions it made before.
The data stage follows one cycle later on registered decisions. It reads the
head word from two entry registers that are written alternately on the FIFO
handshake, so no entry is copied, and it moves the report slot contents as the
flags moved a cycle earlier. The CRC of each word was then the longest path
(seven LUTs of XOR from `sel_word`), so every CRC bit is now formed from
registered 16-bit parts over two stages.

With that done, the report FIFO's read side and the report slot flags limited
the clock. Each FIFO got its own link-side reset synchronizer, because the
reset also gates the FIFO's ready, and the slot flags are settled with one late
select on the idle word decision. The FIFO was then offered a registered
ready, which made no difference beyond seed noise.

| Step | link_clk, seeds 1 to 3 (MHz) |
| --- | --- |
| decision on the full entry buffer (0b41901) | 153.8, 152.8, not run |
| decision and data stages | 169.2, 167.8, not run |
| CRC in two stages | 170.0, 167.5, not run |
| own FIFO resets, late slot select | 175.5, 170.4, 173.9 |
| registered FIFO ready (c815295) | 170.7, 167.9, 176.0 |

## What limits it now

Two paths of about 5.7 to 6.0 ns remain. One is inside the common
`async_fifo` read side, from the link-side reset through `rd_valid`, the
pointer increment and the Gray compare into the empty flag. The other is the
report slot loop, from the entry tags through the idle word decision into the
held flags, seven LUTs long.

```
Info:      logic  0.40  2.73 Source report_fifo.rd_bin_next_CCU2C_S1$CCU2_COMB0.FCO
Info:      logic  0.21  4.01 Source report_fifo.rd_gray_next_LUT4_Z_2.F
Info:      setup  0.00  5.68 Source held_next_..._TRELLIS_FF_Q.DI
Info:      logic  0.21  2.93 Source take_all_LUT4_Z.F
Info:      setup  0.00  5.86 Source held_next_LUT4_Z_D_LUT4_Z_C_LUT4_Z_B_TRELLIS_FF_Q.DI
```

The FIFO path needs a change to `async_fifo`, which registers `rd_valid` from
the next empty state instead of gating it with the reset. The slot loop can be
cut by taking reports into the slots a cycle after the decision that frees
them. That changes which idle word carries a report, but not the report order.

## Checks

The output words are exactly those of the previous framer, two word clocks
later. A lockstep testbench ran both framers on the traffic of the unit
testbench (36,104 word clocks, 427 control words with ends) and found no
difference in any output word, `fifo_ready`, `report_ready`,
`framer_training` or done sequence, once the first six words after each link
reset were excluded. Those words are training or zero in both and differ only
in which of the two they are. The lockstep testbench was run once and not
committed, because it needs the previous framer. It caught a planted swap of
two report slots. The unit testbench passes (49,340 checks). Packet data
stopped 190.3 ns after the last grant clock edge and 69.0 ns after a
receiver fault, against the specification's 500 ns.

Hold was not examined out of context, and the transmit FIFO was not rerun.
