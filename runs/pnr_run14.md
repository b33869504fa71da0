# Fourteenth full run: buffer reservations, release 1.0 floorplan

The RTL, LPF and flow of 6b80c66 (the cell manager and host block with
buffer reservations, before the cell manager's second forwarding stage),
with the release 1.0 floorplan and block RAM sites. `make pnr-seeds`,
static placer, one core per seed, on a machine loaded to about 18 jobs on
15 cores, which is why each seed took about 28 minutes instead of 15 to 18.
Synthesis gave 33,202 LUT4, 27,762 flip-flops and 173 block RAMs (release
1.0: 32,241, 27,272 and 173).

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Release 1.0, seeds 1 to 4 |
| --- | --- | --- | --- | --- | --- | --- |
| core_clk | 75 | 81.93 | 84.67 | 82.41 | 81.59 | 80.75, 76.49, 77.29, 81.60 |
| link_clk | 140 | 155.69 | 157.31 | 177.12 | 158.70 | |
| grant_word_clk | 140 | 158.91 | 146.97 | 173.25 | 172.77 | |
| tx_clk | 125 | 132.93 | 135.37 | 138.01 | 128.97 | seed 3 missed at 124.61 |
| rx_clk, lowest | 125 | 139.45 | 150.67 | 141.16 | 146.50 | |
| run time, s | | 1,739 | 1,648 | 1,774 | 1,706 | |

Every seed meets every clock, and core_clk meets the 80 MHz aim on all four
seeds for the first time. nextpnr reports no hold violation, the crossing
report passes on every seed, and the SDF hold check leaves 0.128 ns on every
seed, at the data input of port 2's FIFO block RAM, where release 1.0 left
0.006 ns at a buffer block RAM's chip select.

```
hold: 92321 endpoints analysed (1999 fed only from pins or constants), 0 negative, worst slack 0.128 ns
| $glbnet$rgmii_rxc[2]$TRELLIS_IO_IN | TRELLIS_IO rgmii_rxc[2]$tr_io | 0.128 | port[2].u_port_rx.words.0.1/DIB3 |
```

## Limiting path

On every seed core_clk is limited inside the cell manager, from stage 2's
frame cells through the new count and the limit checks to `accept` and a
lane's owed count. The unit's logic has grown, but its placement is tighter
than in release 1.0, where the stage 2 count reached the issue stage across
30 rows.

```
Info:    routing  2.11  2.57 Net u_core.u_cell_manager.s2_cells[4] (73,43) -> (64,29)
Info:    routing  1.84       Net u_core.u_cell_manager.s2_limited_LUT4_B_Z[0] (66,28) -> (68,44)
Info:    routing  1.78       Net u_core.u_cell_manager.accept (68,44) -> (83,57)
```

The core_clk gain over release 1.0 was not planned and has no single
cause that this run shows. It is a different placement of a different
netlist, so it is not counted as margin until the release run repeats it.
`runs/pnr_run14/placement_seed2.png` is the committed seed. The floorplan
check after routing, which reports cells outside their regions, was not
yet in the flow.
