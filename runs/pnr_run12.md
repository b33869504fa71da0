# Twelfth full run: block RAMs placed from the eleventh run

Commit 146145d, the RTL of the eleventh run with every block RAM placed on
the site that its seed 1 gave it (`flow/ram_sites.txt`). `make pnr-seeds`,
static placer, one core per seed.

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
| --- | --- | --- | --- | --- | --- |
| core_clk | 75 | 78.79 | 77.19 | 80.95 | 78.37 |
| link_clk | 140 | 159.64 | 141.24 | 165.45 | 160.23 |
| grant_word_clk | 140 | 150.90 | 174.31 | 141.26 | 164.91 |
| tx_clk | 125 | 144.28 | 145.65 | 131.39 | 139.90 |
| rx_clk, lowest | 125 | 150.85 | 150.81 | 147.12 | 146.41 |
| run time, s | | 818 | 850 | 940 | 974 |

Every seed meets every clock. nextpnr reports no hold violation, the SDF
hold check leaves 0.128 ns on every seed, and the crossing report passes
on every seed. The static placer legalised the block RAMs at its first
iteration and finished its spreading in about 550 iterations on every
seed, and each seed took half the time of the earlier runs.
`runs/pnr_run12/placement_seed2.png` is the committed seed.

## Limiting paths

core_clk keeps 0.15 to 1.0 ns. Both limits are routing across the core:

| Seeds | Path | Logic, routing (ns) |
| --- | --- | --- |
| 1, 2 | cell manager, stage 2 cell count through the port limit check and `accept` to the issue stage | 2.67, 10.29 |
| 3, 4 | ingress lane 0's row read to port 0's FIFO read enable, across 50 columns | 2.21, 10.55 |

```
Info:    routing  2.71  3.17 Net u_core.u_cell_manager.s2_cells[2] (66,47) -> (66,15)
Info:    routing  3.07  12.62 Net u_core.u_cell_manager.accept (69,29) -> (85,60)
Info:    routing  3.12  6.60 Net u_core.lane[0].u_lane.row_push_LUT4_Z_B_LUT4_D_Z[3] (70,59) -> (43,32)
Info:    routing  1.67  12.46 Net port[0].u_port_rx.ram_read (24,31) -> (19,46)
```

The aim of 80 MHz on every seed is met on seed 3 only. The backlog
scanner, which limited seed 4 of the eleventh run, is no longer among the
limiting paths.
