# Sixteenth full run: the 8 KB port FIFOs and the receive, count and link fault mends

This run lays out the device after five mends, made together:

- the port FIFO holds 1,024 words (8 KB) instead of 512, and the PAUSE
  levels are derived again from it (the interface specification, PAUSE
  levels), because with eight ports at line rate a FIFO holds about 2,500
  bytes of frames waiting for its lane, above the old XOFF level of 1,792;
- the receive MAC starts a frame at an SFD with no preamble byte before it;
- VOQ_COUNT entry 3 counts `shared_limit` drops;
- the grant receiver finishes checking the words inside it after a grant
  clock loss and counts a grant or resume among them as discarded;
- the link-enable fault flag ends when the link goes down, so the next
  fault while the receiver stays aligned is counted.

Each port FIFO now takes four block RAMs, 189 of the 208 in all, and the
upper block RAM row had no free site beside the port FIFOs. The generated
table `flow/ram_sites.txt` is kept, and `flow/ram_moves.txt` moves the
eight VOQ counter RAMs of that row to free sites at the lower right, the
VLAN tables of ports 0, 2 and 6 out of the port FIFOs' way, and gives each
port FIFO's two new RAMs sites beside its old two. The floorplan stops on a
site given twice.

`make pnr-seeds` at b6e6015, static
placer, one core per seed, four seeds side by side with the golden image
rebuild and three to six testbench runs, from 05:31 UTC.

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Fifteenth run, seeds 1 to 4 |
| --- | --- | --- | --- | --- | --- | --- |
| core_clk | 75 | 78.68 | 82.24 | 81.77 | 78.38 | 84.90, 83.61, 83.61, 82.62 |
| grant_word_clk | 140 | 167.45 | 161.26 | 180.77 | 181.82 | 174.55, 177.30, 172.59, 152.77 |
| link_clk | 140 | 151.54 | 154.37 | 142.94 | 154.63 | 150.42, 166.11, 160.80, 149.39 |
| tx_clk | 125 | 144.72 | 152.72 | 149.99 | 142.15 | 138.06, 131.15, 140.75, 140.49 |
| rx_clk, lowest | 125 | 138.27 | 144.24 | 135.57 | 137.19 | 153.49, 158.45, 139.14, 152.42 |
| run time, s | | 1,946 | 1,670 | 2,066 | 1,696 | 3,937, 3,766, 4,350, 3,638 |

Every seed meets every clock, nextpnr's hold check (0 violations), the SDF
hold check (worst slack 0.128 ns on each), all 185 crossings (166 pass, 19
waived; the port FIFO pointers are a bit wider, so there are 16 more) and
the floorplan check (9,803 constrained cells, none outside its region or
site):

```
result build/pnr/seed1: PASS, finished in 1946 s, met every clock, hold, crossing and region
result build/pnr/seed2: PASS, finished in 1670 s, met every clock, hold, crossing and region
result build/pnr/seed3: PASS, finished in 2066 s, met every clock, hold, crossing and region
result build/pnr/seed4: PASS, finished in 1696 s, met every clock, hold, crossing and region
cdc: 185 crossings, 0 failing, 19 waived, 0 unused waivers
hold: 93449 endpoints analysed (2063 fed only from pins or constants), 0 negative, worst slack 0.128 ns
```

The aim of 80 MHz for core_clk is met on the committed seed 2 and on seed
3 and missed on seeds 1 and 4. Seed 1's worst core_clk path is the host
block's read multiplexer (`spi.bus_rd` to `bus_rdata`, 10.17 of 12.71 ns
in routing), seed 4's a port 5 status take to the cell manager's
RESERVE issue enable (10.43 of 12.76 ns in routing). Both are long routes
across the die, so they change with the placement of the moved block RAMs.

Synthesis: 33,446 LUT4, 27,889 flip-flops, 105 DP16KD and 84 PDPW16KD
(189 block RAMs). Each seed finished in 28 to 35 minutes, half the time of
the fifteenth run, on a lighter machine.

`runs/pnr_run16/placement_seed2.png` is the committed seed.
