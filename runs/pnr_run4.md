# Whole device, first full run (`make pnr-seeds`)

The first full run was made with `make pnr-seeds` at commit dce79e1: one
synthesis, then seeds 1 to 4 with the static placer side by side, each
followed by the hold check and the clock-crossing report. The flow used no
allow-fail option, so nextpnr ended each seed with an error on the clocks it
missed. `runs/pnr_run4/placement_seed3.png` is the placement of seed 3.

Synthesis gave 25,130 LUT4, 18,796 flip-flops, 84 PDPW16KD and 80 DP16KD.
Placed, the device uses 40,310 of 83,640 logic cells (LUTs, carry and LUT
RAM), 18,796 flip-flops, 164 of 208 block RAMs, 125 I/O ports on 145 pins,
12 of 56 global clock buffers and both PLLs.

## Result

Routed Fmax in MHz:

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
| --- | --- | --- | --- | --- | --- |
| core_clk | 75 | 78.28 | 79.68 | 76.79 | 70.64 |
| link_clk | 140 | 126.42 | 135.19 | 134.07 | 129.42 |
| grant_word_clk | 140 | 182.08 | 182.38 | 196.46 | 169.81 |
| tx_clk | 125 | 172.65 | 194.17 | 210.08 | 198.77 |
| rx_clk[0..7], lowest | 125 | 148.52 | 142.21 | 150.63 | 142.51 |
| run time, s | | 1,647 | 1,368 | 957 | 2,170 |

| Check | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
| --- | --- | --- | --- | --- |
| hold, worst slack | not run | 0.128 ns, pass | 0.128 ns, pass | 0.128 ns, pass |
| clock crossings | not run | 32 of 134 fail | 32 of 134 fail | 17 of 134 fail, 19 waived (later script) |

Seed 1 ran the flow script before it was changed to check hold and crossings
after a setup failure, so its checks were not run. Seed 4 finished after the
crossing report had learned its committed waivers (flow/cdc_waivers.txt),
so its crossing figure comes from that later script on this run's design.

```
Info: Max frequency for clock '$glbnet$core_clk': 76.79 MHz (PASS at 75.00 MHz)
ERROR: Max frequency for clock '$glbnet$link_clk': 134.07 MHz (FAIL at 140.02 MHz)
hold: 76497 endpoints analysed (2573 fed only from pins or constants), 0 negative, worst slack 0.128 ns
cdc: 134 crossings, 32 failing
```

## What it shows

core_clk is met for the first time, on seeds 1 to 3 (seed 4 reached 70.64 MHz), after the in-flight
list, the port FIFO and the transmit FIFO were made to read through
registers. The worst core paths left are the lane's status pick into the
cell manager (seed 1, 12.8 ns) and the host read of the VOQ counters
(seed 2, 12.6 ns); the second has since been registered.

link_clk misses on every seed, by 4 % at best. Its path is the framer's word
decision loop (`take_all`, `held_next`, `fill`, ten LUT levels, 7.5 ns).
That loop has since been cut (the report slot flags now sit at the data
stage), and the asynchronous FIFO's flags lost their increment.

Every receive clock and tx_clk now meet with 14 % or more to spare.

The crossing report fails on three kinds of crossing: the gearing reset
released into the ECLK gearing from core_clk (safe only while the edge clock
is stopped, which needs a written waiver and an assertion), resets combined
in LUTs before a synchronizer's asynchronous input, and the link epoch's XOR
into the framer's synchronizer (registered since).

`flow/bitstream.sh` could not pack seed 2's configuration:

```
terminate called after throwing an instance of 'std::runtime_error'
  what():  no word named 'IOLOGICA.DELAY.DEL_VALUE'
```

The pin plan had put port 7's TXD[3] on the WRITEN pin, whose I/O logic tile
(SPICB0) has no delay setting in the Trellis database, and nextpnr writes that
setting for every DDR register. The pin now sits on D3, and the pin checker
rejects such a pin.

## Next

Run the seeds again with the framer and FIFO changes and the crossing fixes,
and record it beside this one.
