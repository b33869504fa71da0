# Grant receiver, out of context

RTL at commit 21e71e0, with the common `async_fifo` as committed, because the
working copy held an unfinished edit at the time of the run.

```
yosys -p "read_verilog -Irtl/common rtl/link/grant_rx.v rtl/link/grant_lane.v \
  rtl/link/tx_fifo.v rtl/common/sync_bit.v rtl/common/reset_sync.v \
  rtl/common/async_fifo.v; synth_ecp5 -nowidelut -top grant_rx \
  -json build/link/ooc/grant_rx.json"
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --placer static \
  --json build/link/ooc/grant_rx.json --freq 187 --seed N
```

## Results

| Clock | Seed 1 | Seed 2 | Seed 3 |
| --- | --- | --- | --- |
| grant_clk | 234.2 MHz | 217.4 MHz | 233.1 MHz |
| core_clk | 228.9 MHz | 217.8 MHz | 272.5 MHz |

| LUT4 | CCU2C | FF | LUT RAM (DPR16X4) | Block RAM |
| --- | --- | --- | --- | --- |
| 428 | 22 | 544 | 11 | 0 |

Both clocks pass 187 MHz on every seed, which leaves grant_clk 55 to 67 % above
its 140 MHz.

## Cause and fix

The first run reached 166.2 MHz on seed 1. The path ran from a synchronized
read pointer of the common asynchronous FIFO, through its Gray decode, level
subtraction and full compare, into the write pointer enables. The grant and
resume FIFOs were moved to the transmit FIFO block, whose level is registered,
and the grant CRC was registered before its compare. That gave 176.5 to
186.8 MHz, now limited by the training match of a lane (a 24-bit compare at
four bit offsets) feeding the lock and offset enables:

```
Info:   clk-to-q  0.46  0.46 Source lane1.history_TRELLIS_FF_Q_10.Q
Info:      setup  0.00  5.67 Source lane0.strobe_..._TRELLIS_FF_DI.CE
Info: 1.50 ns logic, 4.17 ns routing
```

The four match flags were then registered, so a lane locks one cycle later.

| Run | grant_clk, three seeds |
| --- | --- |
| common FIFO, CRC compared at once | 166.2 MHz (seed 1 only) |
| registered FIFO level and CRC | 176.5 to 186.8 MHz |
| registered training match | 217.4 to 234.2 MHz |

The path that limits it now runs from the synchronized clock-loss level into
the lock enables, four LUTs:

```
Info:   clk-to-q  0.46  0.46 Source lost_to_grant.meta_TRELLIS_FF_DI_Q_TRELLIS_FF_Q.Q
Info: 1.29 ns logic, 3.00 ns routing
```

## 64-entry grant FIFO

The grant FIFO was deepened from 16 to 64 entries (commit 2ecc52d), and the
core side of the event toggles waits for its synchronizer to refill after a
core reset (commit f45a516). The unit was placed and routed again at f45a516
with the command above, without `async_fifo.v`, which it no longer uses.

| Clock | Seed 1 | Seed 2 |
| --- | --- | --- |
| grant_clk | 227.2 MHz | 231.9 MHz |
| core_clk | 244.9 MHz | 220.6 MHz |

| TRELLIS_COMB | FF | LUT RAM (TRELLIS_RAMW) | Block RAM |
| --- | --- | --- | --- |
| 557 | 541 | 5 | 1 DP16KD |

Yosys maps the 64 x 28 FIFO to one block RAM, within the two that the plan
gives the grant receiver. Both clocks still pass 187 MHz. A first run with
only the deeper FIFO (2ecc52d) gave 219.7 MHz on grant_clk and 251.6 MHz on
core_clk for seed 1. Hold was not examined out of context.

The long spacing test sends 96 grants back to back without pacing, and 14 of
them found the 64-entry FIFO full. Since the FIFO is one block RAM at any
depth up to 512, it was made 128 entries deep. Seed 1 then gives 229.1 MHz on
grant_clk and 219.3 MHz on core_clk, with 562 TRELLIS_COMB, 552 FF and still
one DP16KD.

## Link faults on any failed word, the down word and the grant reset count

At commit 1d3559e every failed word, a down word and a grant FIFO overrun
are link faults, and the event toggles moved to a block reset only with the
core, with a count of held words for the grant reset. The same commands were
run on three seeds.

The first version put the overrun straight into the fault condition. The
grant FIFO's full flag is an arithmetic compare of its pointers, and it then
fed every state register, which cost about 50 MHz:

```
ERROR: Max frequency for clock 'grant_clk': 157.73 MHz (FAIL at 187.00 MHz)
Info:   clk-to-q  0.46  0.46 Source overflow_LUT4_Z_D_CCU2C_..._TRELLIS_FF_Q.Q
```

The overrun now takes the link down one cycle later, from a register. No
word result can arrive in that cycle, so the outcome is the same.

| Run | Seed 1 | Seed 2 | Seed 3 |
| --- | --- | --- | --- |
| grant_clk, overrun in the fault condition | 157.7 MHz | 174.2 MHz | not run |
| grant_clk, overrun registered | 223.9 MHz | 221.1 MHz | 199.8 MHz |
| core_clk, overrun registered | 231.6 MHz | 219.3 MHz | 194.2 MHz |

| LUT4 | CCU2C | FF | LUT RAM (DPR16X4) | Block RAM |
| --- | --- | --- | --- | --- |
| 448 | 27 | 556 | 5 | 1 |

Every clock passes 187 MHz on each seed, so grant_clk keeps 43 % or more
above its 140 MHz.
The synthesis read `rtl/common/reset_pair.v` in place of `async_fifo.v`,
which the grant FIFOs no longer use. Seed 3 is limited by the CRC result
register feeding the confirmation logic, four LUTs:

```
Info:   clk-to-q  0.46  0.46 Source type_ok_..._TRELLIS_FF_Q.Q
Info: 1.50 ns logic, 3.51 ns routing
```

## Words checked after a grant clock loss, b6e6015

`UNITS=grant_rx SEEDS="1 2" scripts/ooc_all.sh` with the drain after a grant
clock loss and its discard count: grant_clk 220.3 MHz on both seeds against
187, core_clk 285.0 and 262.7 MHz against 100. Seed 3 was not run.

## Clock tick for the link fault count, 3ecfe49

`UNITS="grant_rx link_ctrl" SEEDS="1 2" scripts/ooc_all.sh` with the new
`clock_tick` output (the core-domain activity change that the fault events
read): grant_clk 218.8 and 217.3 MHz against 187, core_clk 290.1 and
247.4 MHz against 100. Seed 3 was not run. The fault events themselves sit
in `core` and are timed only in the full runs.
