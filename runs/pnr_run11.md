# Eleventh full run: cell manager retimed, block RAM regions

Commit 9549dd5: the cell manager's registered chain read and later free
count, per-port receive data taps, the host pin drivers and the block RAM
regions of the floorplan. `make pnr-seeds`, static placer, one core per
seed, on a machine that was also running about ten simulations.

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
| --- | --- | --- | --- | --- | --- |
| core_clk | 75 | 85.93 | stopped | stopped | 67.64 (miss) |
| link_clk | 140 | 164.04 | | | 157.31 |
| grant_word_clk | 140 | 146.71 | | | 157.06 |
| tx_clk | 125 | 153.56 | | | 145.50 |
| rx_clk, lowest | 125 | 142.69 (port 7) | | | 144.59 (port 1) |
| run time, s | | 1,675 | over 3,600 | over 3,600 | 1,994 |

Seed 1 meets every clock, nextpnr hold (0 violations), the SDF hold check
and every crossing. Its placement is `runs/pnr_run11/placement_seed1.png`.

## Seed 4: backlog scanner

Seed 4 misses core_clk on a path inside the backlog scanner that crosses
58 columns, 2.33 ns of logic and 12.45 ns of routing:

```
Info:   clk-to-q  0.46  0.46 Source u_core.u_backlog_scan.pick_index_TRELLIS_FF_Q_3.Q
Info:    routing  1.61  2.07 Net u_core.u_backlog_scan.pick_index[3] (58,80) -> (41,80)
Info:    routing  1.76  4.03 Net u_core.u_backlog_scan.bank[3].row_table.0.28_DO[1] (41,80) -> (20,80)
Info:    routing  3.24  11.64 Net u_core.u_backlog_scan.take_pick_..._Q[3] (12,76) -> (67,80)
Info:    routing  2.60  14.45 Net u_core.u_backlog_scan.choose_bank_LUT4_Z_B[2] (67,80) -> (17,80)
Info: 2.33 ns logic, 12.45 ns routing
```

The scanner has no region, and on seed 4 its cells span X 2 to 97 around a
median of X 21, against X 19 to 93 around X 79 on seed 1. Nine LUT levels
from the picked row through the pick decision leave no room for such a
spread. The scanner's pick path is being shortened in the RTL.

## Seeds 2 and 3: static placer

Seeds 2 and 3 were stopped after an hour, before the 75-minute limit. Seed 2
was still in the static placer's spreading after 13,344 iterations, with
the block RAM overlap between 19 and 20 % for the last 12,000:

```
Info: overlap: COMB=2.8%, FF=0.1%, RAM=19.1%, MUL=0.0%
```

nextpnr's static placer (`common/place/placer_static.cc`, version 0.11.1)
legalises block RAMs only once their overlap is under 15 %, and ignores
region constraints until it legalises. The design uses 173 of the 208 block
RAM sites, over the 70 % at which the placer adds spacer cells, so nothing
but a slowly rising density penalty pushes the block RAMs apart. Seeds 1
and 4 took 755 and 872 iterations, seed 3 took 5,477 and then spent the
rest of its hour in the strict legaliser. The sixth run, on the earlier
netlist, took 563 to 708.

## Fix

Every block RAM is now placed before placement on the site that seed 1 gave
it (`flow/ram_sites.txt`, written by `flow/ram_sites.py` from seed 1's
routed netlist). Placed cells are fixed in the static placer, so the block
RAM overlap is zero from the first iteration, and the annealer never moves
them, which also removes the block RAM stall of the sixth run. A trial on
seed 2 legalised its 256 fixed and global cells at the first iteration:

```
Info: overlap: COMB=99.2%, FF=94.8%, RAM=0.0%, MUL=0.0%
Info: Strict legalising 256 cells...
```

The twelfth run repeats the four seeds with the fix.
