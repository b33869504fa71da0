# Out-of-context timing of port_rx

The receive MAC and its FIFOs were placed and routed alone at 167 MHz on
rx_clk and 100 MHz on core_clk, a third above the 125 MHz and 75 MHz that
the device runs. The RTL is that of commit 34c1320 (unchanged in d41d806).

```
tests/unit/port/ooc.sh        # UNIT=port_rx to run this unit only
yosys -p "read_verilog -Irtl/common rtl/common/sync_bit.v rtl/common/reset_sync.v \
    rtl/common/async_fifo.v rtl/port/port_rx.v; synth_ecp5 -nowidelut -top port_rx -json ..."
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --placer static \
    --json port_rx.json --pre-pack port_rx_clocks.py --seed N
```

The pre-pack script sets `ctx.addClock("rx_clk", 167)` and
`ctx.addClock("core_clk", 100)`.

## Result

| Seed | rx_clk (MHz) | core_clk (MHz) |
| --- | --- | --- |
| 1 | 171.7 | 137.9 |
| 2 | 163.3 | 138.8 |
| 3 | 154.9 | 134.3 |

Resources: 642 TRELLIS_COMB (442 LUT4 and 53 CCU2C after synthesis), 422
flip-flops, 8 TRELLIS_RAMW (the status FIFO) and 2 DP16KD (the 512 x 72
port FIFO).

core_clk passes on every seed. rx_clk meets 167 MHz on seed 1 only. The
two failing seeds are limited by the same path, which lies inside the
common `async_fifo` of the status FIFO:

```
clk-to-q  0.46  status_fifo.rd_to_wr stable register
...       CCU2C chain of wr_level = wr_bin - from_gray(rd_gray_at_wr)
setup     0.33  6.45  status_fifo.storage DPRAM WRE
```

The write-side level is decoded from Gray code, subtracted and compared
in one cycle, and it gates the write enable of the distributed RAM. The
fix belongs in `async_fifo` (register the decoded read pointer, as
`port_rx` does for its own data pointers), and the unit was left at this
figure rather than given a private copy of the FIFO.

## Earlier run

The first placement of the same unit ran at 130 to 141 MHz on rx_clk. The
frame was judged in the cycle in which RX_DV fell, so the CRC comparison,
the two length comparisons (carry chains) and the 72-bit write-data enable
were in one path. The end-of-frame decision now takes one more cycle
(state `ENDING`), with the CRC match and the length limits held in
registers, and the RAM write data is loaded every cycle without an enable.

| Version | rx_clk, seeds 1 to 3 (MHz) | Limit |
| --- | --- | --- |
| frame judged as RX_DV falls | 131.9, 132.8, 130.3 | CRC and length compare to RAM write enable |
| frame judged one cycle later | 171.7, 163.3, 154.9 | status FIFO level in `async_fifo` |

Not checked here: the I/O cells (`rgmii_rx_io` is outside this unit) and
the skew of the pointer synchronizers, which only the full placement can
report.
