# Whole device, second full run: every clock met on seeds 2 and 3

The second full run was made with `make pnr-seeds` at commit ab43e5f, with
the framer's report slots moved off its word decision, the asynchronous
FIFO's flags without an increment, the VOQ counter reads registered, the
reset requests registered and the gearing crossings waived in
`flow/cdc_waivers.txt`. No allow-fail option was used.
`runs/pnr_run5/placement_seed2.png` is the placement of seed 2.

Synthesis gave 25,152 LUT4, 18,846 flip-flops, 84 PDPW16KD and 80 DP16KD.
Placed, the device uses 40,300 of 83,640 logic cells, 18,846 flip-flops, 164
of 208 block RAMs, 125 I/O ports on 145 pins, 12 of 56 global clock buffers
and both PLLs.

## Result

Routed Fmax in MHz:

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
| --- | --- | --- | --- | --- | --- |
| core_clk | 75 | 74.93 | 79.96 | 80.94 | 71.97 |
| link_clk | 140 | 128.77 | 157.28 | 159.80 | 138.45 |
| grant_word_clk | 140 | 191.86 | 173.79 | 198.93 | 193.16 |
| tx_clk | 125 | 238.10 | 206.31 | 271.67 | 204.79 |
| rx_clk[0..7], lowest | 125 | 139.86 | 126.42 | 140.11 | 141.56 |
| run time, s | | 1,296 | 794 | 1,210 | 1,534 |

| Check | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
| --- | --- | --- | --- | --- |
| every clock | no | yes | yes | no |
| hold, worst slack | 0.128 ns | 0.176 ns | 0.128 ns | 0.128 ns |
| clock crossings | 6 fail, 19 waived | 2 fail, 19 waived | 2 fail, 19 waived | 6 fail, 19 waived |

```
Info: Max frequency for clock '$glbnet$core_clk': 79.96 MHz (PASS at 75.00 MHz)
Info: Max frequency for clock '$glbnet$link_clk': 157.28 MHz (PASS at 140.02 MHz)
hold: 76659 endpoints analysed (2569 fed only from pins or constants), 0 negative, worst slack 0.176 ns
cdc: 134 crossings, 2 failing, 19 waived, 0 unused waivers
```

Seed 2 became the committed seed of `make pnr`. `flow/bitstream.sh 2` packs
its configuration into a 2.3 MB bitstream.

## What it shows

Setup and hold are met on the committed seed and on seed 3. Seed 1 misses
core_clk by 0.07 MHz and link_clk by 8 %, and seed 4 misses both, so the
design closes on two seeds of four with little margin on core_clk.

Two crossings fail on every seed: the framer and the transmit FIFO ORed the
core and link resets in front of a reset synchronizer's input. Seeds 1 and 4
also fail four status FIFO reads, whose routed delay (13.89 ns) is longer
than a core_clk period, which is the same path that misses core_clk there.
The 19 waived crossings are the gearing resets, released only while the
edge clocks are stopped, which the gearing testbench asserts.

## Next

Each reset is now synchronized into each domain on its own in the framer
and the transmit FIFO (commit after this run); the third run checks it.
