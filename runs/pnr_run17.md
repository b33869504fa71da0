# Seventeenth full run: the link fault count mend

This run lays out the device after one mend. The framer's fault flag in the
core's fault events (set when the framer returns to training while the link
runs, as after a link domain reset) lasted until the grant receiver lost
alignment. A receiver that stayed aligned through the training kept the
healthy level low, so its next fault made no falling edge and was not
counted. The flag now also ends after two grant clock ticks seen with the
link down. The grant receiver gives the tick (`clock_tick`, its synchronized
activity bit changing), and a grant clock stop stays one fault because the
framer's own clock-loss path takes the link down at least 100 ns after the
last tick reaches the core. VERSION is `0x00010003`.

`make pnr-seeds` at 0705c36 (the mend is 3ecfe49, VERSION 0705c36), static
placer, one core per seed, four seeds side by side with the golden image
rebuild, two unit timings out of context and a testbench run, from
16:33 UTC.

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Sixteenth run, seeds 1 to 4 |
| --- | --- | --- | --- | --- | --- | --- |
| core_clk | 75 | 80.84 | 80.65 | 80.31 | 82.62 | 78.68, 82.24, 81.77, 78.38 |
| grant_word_clk | 140 | 180.47 | 174.86 | 174.46 | 186.01 | 167.45, 161.26, 180.77, 181.82 |
| link_clk | 140 | 166.89 | 148.28 | 146.16 | 155.38 | 151.54, 154.37, 142.94, 154.63 |
| tx_clk | 125 | 140.90 | 151.35 | 147.15 | 148.13 | 144.72, 152.72, 149.99, 142.15 |
| rx_clk, lowest | 125 | 139.88 | 140.67 | 136.61 | 135.10 | 138.27, 144.24, 135.57, 137.19 |
| run time, s | | 1,345 | 930 | 979 | 936 | 1,946, 1,670, 2,066, 1,696 |

Every seed meets every clock, nextpnr's hold check (0 violations), the SDF
hold check (worst slack 0.128 ns on each), all 185 crossings (166 pass, 19
waived; the tick is taken from a signal already synchronized, so there is no
new crossing) and the floorplan check (9,802 constrained cells, none
outside its region or site):

```
result build/pnr/seed1: PASS, finished in 1345 s, met every clock, hold, crossing and region
result build/pnr/seed2: PASS, finished in 930 s, met every clock, hold, crossing and region
result build/pnr/seed3: PASS, finished in 979 s, met every clock, hold, crossing and region
result build/pnr/seed4: PASS, finished in 936 s, met every clock, hold, crossing and region
cdc: 185 crossings, 0 failing, 19 waived, 0 unused waivers
hold: 93455 endpoints analysed (2063 fed only from pins or constants), 0 negative, worst slack 0.128 ns
```

The aim of 80 MHz for core_clk is met on all four seeds, by 0.31 to
2.62 MHz. The worst core_clk paths are the ones of the sixteenth run, long
routes across the die: a port's status take to the cell manager's RESERVE
issue enable (seeds 1 and 3, 9.83 and 10.12 ns of routing), the backlog
scanner's spare entry to its state table (seed 2) and the host block's read
multiplexer (seed 4). The nearest clock is seed 3's link_clk at 146.16 MHz,
the framer's synchronized run level through the transmit FIFO's read fetch
(six LUTs, 5.13 of 6.84 ns in routing).

Synthesis: 33,323 LUT4, 27,891 flip-flops, 105 DP16KD and 84 PDPW16KD (189
block RAMs); the sixteenth run had 33,446 LUT4 and 27,889 flip-flops. The
two flip-flops are the tick count; the LUT4 count moves with the
optimisation of the whole netlist and was not traced. Each seed finished in
16 to 23 minutes.

`make flash` packed seed 2 with the golden image rebuilt from aa35ff2 (17
of 17 figures as in the release 1.0 record): 21 of 21 checks, field image
SHA-256 `bbb7c88a7b74e23e6c1a501910c2a8c4475a320294111d152d4c792d8f83a995`.
`flow/io_budget.py build/pnr/seed2` passes every interface
(`runs/pnr_run17/io_budget.md`): RGMII receive 0.504 ns, transmit 0.400 ns,
fabric lanes 0.136 ns, grant lanes 0.218 ns, SPI 2.625 ns, MDIO 26.7 ns.

`runs/pnr_run17/placement_seed2.png` is the committed seed.

Six of the 97 full-length rate runs ran at b2bd558 (the RTL of 0705c36),
six side by side in 7.6 minutes (`runs/pnr_run17/rate_runs.md`). `one_64`,
`own_1518`, `spread_65`, `spread_65_resv` and `spread_mix_resv` pass with
the figures of the sixteenth run. `spread_64` misses once on the backlog
report order check, the same sweep report of VOQ 266 while VOQ 430 waits
as before. The synthesized netlist passes `smoke` (1,536,078 checks,
`tests/netlist/run.sh`) and fails it with the planted reservation
fault (`--plant-reserve`).

## What followed

This layout did not ship. A sweep of the fault events unit testbench found
that the flag lasted several core cycles after the framer's training
reached the core (two ticks counted from the link going down), so down
words that took the receiver's alignment soon after it were merged into
the reset's fault at some tick phases. From the link and grant word timing
of the specifications, the earliest such loss of alignment comes 7 core
cycles after the training reaches the core; with a fabric that answers at
once the top-level testbench measured 9. 2501cdc ends the flag at the first
tick after it was set, once the link is down, and the eighteenth run lays
it out (`runs/pnr_run18.md`).

The unit case now sweeps the delay from 7 to 45 cycles at each of the 15
tick phases, 585 points:

| RTL | Points that miss the second fault |
| --- | --- |
| 0705c36 (this run) | 11: delay 7 at phases 0, 1 and 8 to 14, delay 8 at phases 8 and 9 |
| 2501cdc | none; a scratch sweep below the window misses from 4 cycles down |
