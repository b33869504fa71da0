# Eighteenth full run: the link fault count mend with the shorter flag

This run lays out release 1.3. The framer's fault flag in the core's fault
events, which kept a receiver that stays aligned after a link domain reset
from reporting its next fault, now ends in the first cycle with the link
down and a grant clock tick seen since the flag was set (2501cdc). The
seventeenth run laid out an earlier form of the mend that counted two ticks
from the link going down (`runs/pnr_run17.md`, What followed). VERSION is
`0x00010003`.

`make pnr-seeds` at 1d6f0ca (the RTL of 2501cdc and the tests that go with
it), static placer, one core per seed, four seeds side by side with the
planted testbench faults and a unit testbench run, from 17:53 UTC.

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Seventeenth run, seeds 1 to 4 |
| --- | --- | --- | --- | --- | --- | --- |
| core_clk | 75 | 80.47 | 81.00 | 76.32 | 78.32 | 80.84, 80.65, 80.31, 82.62 |
| grant_word_clk | 140 | 179.15 | 159.06 | 193.91 | 179.76 | 180.47, 174.86, 174.46, 186.01 |
| link_clk | 140 | 150.06 | 152.53 | 149.77 | 144.40 | 166.89, 148.28, 146.16, 155.38 |
| tx_clk | 125 | 146.74 | 135.24 | 146.76 | 139.76 | 140.90, 151.35, 147.15, 148.13 |
| rx_clk, lowest | 125 | 135.89 | 132.15 | 137.17 | 137.67 | 139.88, 140.67, 136.61, 135.10 |
| run time, s | | 1,409 | 1,392 | 897 | 913 | 1,345, 930, 979, 936 |

Every seed meets every clock, nextpnr's hold check (0 violations), the SDF
hold check (worst slack 0.128 ns on each), all 185 crossings (166 pass, 19
waived) and the floorplan check (9,801 constrained cells, none outside its
region or site):

```
result build/pnr/seed1: PASS, finished in 1409 s, met every clock, hold, crossing and region
result build/pnr/seed2: PASS, finished in 1392 s, met every clock, hold, crossing and region
result build/pnr/seed3: PASS, finished in 897 s, met every clock, hold, crossing and region
result build/pnr/seed4: PASS, finished in 913 s, met every clock, hold, crossing and region
cdc: 185 crossings, 0 failing, 19 waived, 0 unused waivers
hold: 93452 endpoints analysed (2063 fed only from pins or constants), 0 negative, worst slack 0.128 ns
```

The aim of 80 MHz for core_clk is met on seeds 1 and 2, the committed seed
among them, and missed on seeds 3 (76.32 MHz) and 4 (78.32 MHz). Seed 3's
worst path is a port 5 status take to the cell manager's stage 1 enable,
seed 4's a classifier's host read data to the host block's read
multiplexer, 10.56 and 10.23 ns of routing in 13.10 and 12.77 ns. They are
the long routes across the die of the sixteenth and seventeenth runs, which
move with the placement. The nearest clock to its target on seed 2 is
tx_clk at 135.24 MHz, port 7's transmit register to its output pin (6.83
of 7.39 ns in routing).

Synthesis: 33,440 LUT4, 27,890 flip-flops, 105 DP16KD and 84 PDPW16KD (189
block RAMs). Each seed finished in 15 to 24 minutes.

`make flash` packed seed 2 with the golden image rebuilt from aa35ff2 (17
of 17 figures as in the release 1.0 record): 21 of 21 checks, field image
SHA-256 `26ae22523c7f73efc902f1b81736f218b85c0c199c2c10bb1fabfa598dc7c971`.
`flow/io_budget.py build/pnr/seed2` passes every interface
(`runs/pnr_run18/io_budget.md`): RGMII receive 0.504 ns, transmit 0.400 ns,
fabric lanes 0.136 ns, grant lanes 0.218 ns, SPI 2.387 ns, MDIO 26.7 ns.

The synthesized netlist passes `smoke` (1,536,078 checks,
`tests/netlist/run.sh`). `TB_PARALLEL=4 tests/tb/run.sh --plant` at 1d6f0ca: 32 of 32 planted faults
caught.

Six of the 97 full-length rate runs ran at 0c0bea0 (the RTL of 2501cdc;
the local changes the record notes were documents and this run's folder),
six side by side in 6.9 minutes (`runs/pnr_run18/rate_runs.md`). `one_64`,
`own_1518`, `spread_65`, `spread_65_resv` and `spread_mix_resv` pass with
the figures of the sixteenth and seventeenth runs. `spread_64` misses once
on the backlog report order check, the same sweep report of VOQ 266 while
VOQ 430 waits.

`runs/pnr_run18/placement_seed2.png` is the committed seed.
