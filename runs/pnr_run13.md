# Thirteenth full run: floorplan check, buffer read enable, cell manager region

Commit 77ad9d8, the release 1.0 RTL with the buffer RAMs' read enable
decoded per depth and the PAUSE transmitter's field registers cleared
asynchronously, the floorplan's source file rule and cell manager region,
the region repair before routing and the floorplan check after it.
`make pnr-seeds`, static placer, one core per seed, on a machine that was
also running other place and route jobs.

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
| --- | --- | --- | --- | --- | --- |
| core_clk | 75 | 84.38 | 83.13 | 86.48 | 85.87 |
| link_clk | 140 | 142.11 | 163.51 | 150.35 | 166.28 |
| grant_word_clk | 140 | 153.12 | 153.09 | 171.53 | 184.13 |
| tx_clk | 125 | 137.19 | 137.04 | 132.07 | 134.92 |
| rx_clk, lowest | 125 | 150.40 (port 7) | 140.41 (port 7) | 152.37 (port 7) | 151.47 (port 4) |
| run time, s | | 1,067 | 1,543 | 1,525 | 1,328 |

| Check | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
| --- | --- | --- | --- | --- |
| hold, nextpnr | 0 violations | 0 violations | 0 violations | 0 violations |
| hold, SDF analysis (worst slack) | 0.128 ns | 0.128 ns | 0.128 ns | 0.128 ns |
| clock crossings | 151, 19 waived | 151, 19 waived | 151, 19 waived | 151, 19 waived |
| floorplan check | PASS | PASS | PASS | PASS |
| cells moved back before routing | 11 | 8 | 5 | 10 |

```
result build/pnr/seed1: PASS, finished in 1067 s, met every clock, hold, crossing and region
result build/pnr/seed2: PASS, finished in 1543 s, met every clock, hold, crossing and region
result build/pnr/seed3: PASS, finished in 1525 s, met every clock, hold, crossing and region
result build/pnr/seed4: PASS, finished in 1328 s, met every clock, hold, crossing and region
timing: 4 of 4 runs meet every clock
```

Every seed meets every clock, both hold checks, every crossing and the
floorplan check, and core_clk is above 80 MHz on every seed.
`runs/pnr_run13/placement_seed2.png` is the committed seed. The block RAM
names did not change, so `flow/ram_sites.txt` was kept, and all 173 block
RAMs were placed from it. The order of the repair counts follows the log
and was not matched to seeds.

## Before and after

| Figure | Release 1.0 (aa35ff2) | This run (77ad9d8) |
| --- | --- | --- |
| core_clk, seeds 1 to 4 | 80.75, 76.49, 77.29, 81.60 | 84.38, 83.13, 86.48, 85.87 |
| tx_clk, seeds 1 to 4 | 136.35, 138.75, 124.61, 144.24 | 137.19, 137.04, 132.07, 134.92 |
| link_clk, lowest | 150.60 | 142.11 |
| grant_word_clk, lowest | 150.17 | 153.09 |
| rx_clk, lowest | 142.82 | 140.41 |
| SDF hold, worst slack | 0.006 ns (seeds 1 to 3), 0.128 ns | 0.128 ns on every seed |
| cells outside their regions | 8, 9, 7, 8 | 0 on every seed |
| seeds meeting every clock | 1, 2, 4 | 1, 2, 3, 4 |
| run time, s | 1,100, 1,093, 1,057, 913 | 1,067, 1,543, 1,525, 1,328 |

The release figures for cells outside their regions come from the new check
run on the release run's routed netlists with the release regions, before
the source file rule.

## Cells outside their regions

`flow/region_check.py` runs after routing in `flow/pnr.sh` and fails the
seed on any constrained cell outside its region or any listed block RAM off
its site. On the release netlists it found 7 to 9 flip-flops out on every
seed, for example:

```
| u_core.u_shared_buffer.rd_single_LUT4_D_Z_LUT4_Z_C_LUT4_D_A_LUT4_B_Z_TRELLIS_FF_Q | TRELLIS_FF | buffer (24, 40, 104, 90) | X 80 Y 35, 5 tiles out |
| port[0].u_port_rx.in_rst_TRELLIS_FF_Q | TRELLIS_FF | port0 (0, 0, 32, 28) | X 33 Y 11, 1 tiles out |
```

All but the last are counters of the host block (`src` in
`rtl/host/host_regs.v`) that synthesis named after the buffer's
`rd_single`, so the floorplan held them in the buffer region while their
logic pulled them out. The same naming put 100 transmit FIFO flip-flops in
the grant region. The floorplan now constrains a cell only when its source
file belongs to the region's units. The rest are real strays: nextpnr's
annealer checks the region of the cell that it moves but not of the cell
that it displaces. `flow/region_repair.py` moves those back before routing,
5 to 11 a seed in this run, all of them.

## Buffer chip select hold

The SDF hold analysis left 0.006 ns on seeds 1 to 3 at a buffer RAM's read
chip select:

```
| 0.006 | u_core.u_shared_buffer.group_rd_depth[1]_TRELLIS_FF_Q_1/Q | u_core.u_shared_buffer.bank[1].level[1].column[2].ram/CSB1 | posedge $glbnet$core_clk | 0.606 | 0.500 |
```

The group's read depth register drove CSR of its 16 RAMs through the RAM's
chip select decode. The SDF gives CSB a hold time of 0.350 ns, against
0.065 ns for CEB and 0.228 ns for DIB, and with the shortest route the data
arrives 0.106 ns after that, of which the analysis takes its assumed 0.1 ns
of clock skew. Each depth now has its own registered read enable on CER,
and CSR is tied to its decode value. The worst CEB path on seed 2 keeps
0.751 ns, and core_clk rose on three seeds, so the change cost no setup
margin. The worst hold slack is now 0.128 ns at the DIB inputs, as in the
twelfth run.

## tx_clk on seed 3

In the release run seed 3 missed tx_clk on port 2's PAUSE transmitter, and
attempt C below missed it on the same path:

```
Info:    routing  3.01  7.80 Net port[2].u_pause_tx.field_TRELLIS_FF_Q_1_LSR (84,4) -> (56,26)
Info:      setup  0.36  8.16 Source port[2].u_pause_tx.field_TRELLIS_FF_Q_1.LSR
Info: 1.86 ns logic, 6.30 ns routing
```

Synthesis merged the `field` register's synchronous reset with its idle
value into an LSR driven by logic, which only one or two flip-flops shared,
so such a flip-flop shared a slice neither with others nor with the LUT
that drives it. In the release run it was at X 60 Y 27, and no net pulled
it there: its M, LSR and Q nets all lay within X 83 to 85. The transmitter
had no region. `field` and `field_kind` are now cleared asynchronously from
a copy of the transmitter's local reset, so their next value goes through
DI from a LUT in their own slice. tx_clk is now 132.07 MHz or more on every
seed.

## Attempts

| Attempt | Commit | Change | Result |
| --- | --- | --- | --- |
| A | 31b6240 | every tx_clk flip-flop of each port in a region beside its transmit pins | tx_clk 150.35, 156.05, 144.09 MHz and core_clk 74.13, 78.25, 73.25 MHz on seeds 1 to 3; seed 4 still in the strict legaliser after 29 minutes, stopped |
| B | fdad66f | only the transmitter's own flip-flops in wider regions, and the cell manager region | seeds 2 and 4 still in the strict legaliser after 6 minutes, where seeds 1 and 3 left it within 2; all four stopped |
| C | 8a9607d | no transmitter regions, the cell manager region | core_clk 81.65, 84.88, 82.01, 78.49 MHz; seed 3 misses tx_clk at 122.61 MHz on the path above |

The static placer solves without regions, so the transmitters sat near the
host block, which supplies their quanta and source address, until its
strict legaliser had to move them into their regions. In attempt A the
PAUSE levels (`pause_ctrl`) followed the transmitters to the top edge and
drew the cell manager's port count adders to Y 2, 45 rows from its count
registers, which is why the cell manager and PAUSE levels have a region:

```
Info:    routing  3.08  3.54 Net u_core.u_cell_manager.s2_cells[0] (76,47) -> (76,2)
```

## Limiting paths

core_clk keeps 1.30 to 1.77 ns, and the cell manager no longer limits it.
The limits are routing from the port FIFOs' core side into ingress lane 0,
and between ports 6 and 7 on seed 1, 9.44 to 10.11 ns of routing against
1.92 to 2.12 ns of logic.

## Not checked or failed

- Place and route takes 18 to 26 minutes a seed, against 15 to 18 in the
  release run. The machine was busy with other place and route jobs, and
  the share of each cause was not measured.
- The top-level tests `smoke`, `ecc_short` and `stress` passed on the
  buffer change (same check counts as the release run), but not on the
  PAUSE transmitter change, which passed its unit testbench only. The
  flash image, bitstream, I/O budgets and rate runs were not rebuilt from
  this run.
