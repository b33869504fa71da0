# Thirteenth full run: floorplan check, buffer read enable, cell manager region

Commit 8a9607d, the release 1.0 RTL with the buffer RAMs' read enable
decoded per depth, the floorplan's source file rule and cell manager region,
the region repair before routing and the floorplan check after it. The
later commit 82a3388 changes only a comment and documents. `make pnr-seeds`,
static placer, one core per seed, on a machine that was also running other
place and route jobs.

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
| --- | --- | --- | --- | --- | --- |
| core_clk | 75 | 81.65 | 84.88 | 82.01 | 78.49 |
| link_clk | 140 | 160.67 | 152.35 | 159.59 | 152.93 |
| grant_word_clk | 140 | 170.94 | 169.35 | 188.64 | 158.10 |
| tx_clk | 125 | 131.49 | 140.27 | 122.61 (miss) | 129.27 |
| rx_clk, lowest | 125 | 140.69 (port 4) | 142.39 (port 7) | 138.81 (port 1) | 134.17 (port 3) |
| run time, s | | 1,601 | 1,482 | 1,455 | 1,458 |

| Check | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
| --- | --- | --- | --- | --- |
| hold, nextpnr | 0 violations | 0 violations | 0 violations | 0 violations |
| hold, SDF analysis (worst slack) | 0.128 ns | 0.128 ns | 0.128 ns | 0.128 ns |
| clock crossings | 151, 19 waived | 151, 19 waived | 151, 19 waived | 151, 19 waived |
| floorplan check | PASS | PASS | PASS | PASS |

```
result build/pnr/seed1: PASS, finished in 1601 s, met every clock, hold, crossing and region
result build/pnr/seed2: PASS, finished in 1482 s, met every clock, hold, crossing and region
result build/pnr/seed3: FAIL, finished, missed $glbnet$tx_clk 122.61 MHz
result build/pnr/seed4: PASS, finished in 1458 s, met every clock, hold, crossing and region
timing: 3 of 4 runs meet every clock
```

Seeds 1, 2 (committed) and 4 meet every clock, both hold checks, every
crossing and the floorplan check. Seed 3 misses tx_clk as in the release
run. core_clk is at or above 80 MHz on seeds 1 to 3 and at 78.49 MHz on
seed 4. `runs/pnr_run13/placement_seed2.png` is the committed seed. The
block RAM names did not change, so `flow/ram_sites.txt` was kept, and all
173 block RAMs were placed from it.

## Before and after

| Figure | Release 1.0 (aa35ff2) | This run (8a9607d) |
| --- | --- | --- |
| core_clk, seeds 1 to 4 | 80.75, 76.49, 77.29, 81.60 | 81.65, 84.88, 82.01, 78.49 |
| tx_clk, seeds 1 to 4 | 136.35, 138.75, 124.61, 144.24 | 131.49, 140.27, 122.61, 129.27 |
| link_clk, lowest | 150.60 | 152.35 |
| grant_word_clk, lowest | 150.17 | 158.10 |
| rx_clk, lowest | 142.82 | 134.17 |
| SDF hold, worst slack | 0.006 ns (seeds 1 to 3), 0.128 ns | 0.128 ns on every seed |
| cells outside their regions | 8, 9, 7, 8 | 0 on every seed |
| seeds meeting every clock | 1, 2, 4 | 1, 2, 4 |
| run time, s | 1,100, 1,093, 1,057, 913 | 1,601, 1,482, 1,455, 1,458 |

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
8 to 18 a seed in this run, all of them.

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

Seed 3 misses tx_clk on the same path as in the release run, port 2's PAUSE
transmitter:

```
Info:    routing  3.01  7.80 Net port[2].u_pause_tx.field_TRELLIS_FF_Q_1_LSR (84,4) -> (56,26)
Info:      setup  0.36  8.16 Source port[2].u_pause_tx.field_TRELLIS_FF_Q_1.LSR
Info: 1.86 ns logic, 6.30 ns routing
```

Synthesis merges the `field` register's reset with its idle value into one
LSR driven by logic, so a `field` flip-flop shares its LSR with at most one
other flip-flop and does not share a slice with the LUT that drives it. In
the release run that flip-flop was at X 60 Y 27, and no net pulls it there:
its M, LSR and Q nets all lie within X 83 to 85. Seed 4 of this run placed
port 0's `field` flip-flop 23 columns from its LSR driver as well (met, at
129.27 MHz). The transmitters have no region, and their 247 tx_clk
flip-flops a port spread toward the host block, which supplies the quanta
and source address.

Two attempts to keep the transmitters beside their pins failed:

| Attempt | Commit | Regions | Result |
| --- | --- | --- | --- |
| A | 31b6240 | every tx_clk flip-flop of each port, beside its transmit pins | tx_clk 150.35, 156.05, 144.09 MHz on seeds 1 to 3; core_clk 74.13 and 73.25 MHz on seeds 1 and 3; seed 4 still in the strict legaliser after 29 minutes, stopped |
| B | fdad66f | the transmitter's own flip-flops only, wider, and the cell manager region | seeds 2 and 4 still in the strict legaliser after 6 minutes, where seeds 1 and 3 left it within 2; all four stopped |

The static placer solves without regions, so the transmitters sat near the
host block until its strict legaliser had to move them into their regions,
port 7's by 100 to 170 tiles going by the release placement. In attempt A the PAUSE levels (`pause_ctrl`) followed the
transmitters to the top edge and drew the cell manager's port count adders
to Y 2, 45 rows from its count registers:

```
Info:    routing  3.08  3.54 Net u_core.u_cell_manager.s2_cells[0] (76,47) -> (76,2)
```

That led to the cell manager region, which this run keeps. A recoding of
`field` without the sending term was tried in a scratch synthesis of
`pause_tx`, and Yosys still built logic LSRs for four of its six
flip-flops, so it was not committed.

## Limiting paths

core_clk keeps 0.59 to 1.55 ns. The cell manager's stage 2 path no longer
limits it. The limits are routing from the port FIFOs' core side:

| Seeds | Path | Logic, routing (ns) |
| --- | --- | --- |
| 1, 4 | port 0's status take to the cell manager's stage 1 enable | 2.33, 9.92 and 2.33, 10.41 |
| 2 | ingress lane 0's job read to its row_last enable | 1.71, 10.07 |
| 3 | port 7's status take through lane 1's port pick to port 7's FIFO read | 2.33, 9.86 |

## Not checked or failed

- Seed 3 misses tx_clk by 0.16 ns, so the release condition of every clock
  on the committed seed and one other still holds, but not on all four.
- core_clk misses the 80 MHz aim on seed 4 (78.49 MHz).
- Place and route takes 24 to 27 minutes a seed, against 15 to 18 in the
  release run. The machine was busy with other place and route jobs, and
  the share of each cause was not measured.
- The flash image, bitstream and I/O budgets were not rebuilt from this run.
