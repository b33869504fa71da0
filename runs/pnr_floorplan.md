# Whole device with the floorplan

The floorplan (`flow/floorplan.py`, described in the sign-off checks,
Floorplan) was first tried on the synthesized netlist of the seventh full
run, main at b461f47, so that the placement is the only difference from that
run's seed 1. Each trial ran `flow/pnr.sh` on that netlist with the static
placer and one core:

```
FLOORPLAN=flow/floorplan.py PNR_DIR=build/fp2_run7 flow/pnr.sh 1 <b461f47 netlist>
```

`runs/pnr_floorplan/placement_b461f47_seed1_floorplan.png` shows version 2
with its regions, and `runs/pnr_floorplan/placement_503ec71_seed1.png` the
branch without the floorplan, one colour per unit.

## Trials on the b461f47 netlist, seed 1

| Clock | Target | No floorplan | Version 1 | Version 2 |
| --- | --- | --- | --- | --- |
| core_clk | 75 | 76.02 | 73.41 | 76.86 |
| link_clk | 140 | 145.16 | 142.17 | 155.06 |
| grant_word_clk | 140 | 199.76 | 172.92 | 183.22 |
| tx_clk | 125 | 258.80 | 206.23 | 259.27 |
| rx_clk[0..7], lowest | 125 | 135.91 | 150.42 | 146.58 |
| run time, s | | 1,528 | 2,017 | 2,472 |

Fmax is in MHz. Version 2 meets every clock, and nextpnr's hold check, the
SDF hold check and the crossing report pass:

```
hold, nextpnr: PASS (0 violations)
hold, SDF analysis: PASS (hold: PASS)
clock crossings: PASS (cdc: PASS)
```

The first attempt constrained every logic cell of a unit by its name. The
static placer's strict legaliser then ran for 14 minutes on both seeds
without finishing, and the runs were stopped. LUT and carry cells are named
after the nets they drive, which often belong to another unit, so a carry
chain can be given two regions. Version 1 constrained only flip-flops and
block RAMs. It lifted the lowest receive clock but lost 2.6 MHz of core_clk,
because each port region also took the port FIFO's read side:

```
Info:   clk-to-q  0.46  0.46 Source port[5].u_port_rx.data_last_LUT4_C_Z_LUT4_C_Z_TRELLIS_FF_CE.Q
Info:                          Sink u_core.lane[1].u_lane.row_last[3]_TRELLIS_FF_Q.CE
Info: 1.92 ns logic, 11.71 ns routing
```

Version 2 takes into a port region only the flip-flops on that port's
receive clock, and leaves its block RAMs free. core_clk is then limited by
the cell manager's admission count (13.0 ns, of which 9.3 ns routing), and
link_clk gains 10 MHz because the transmit FIFO's block RAMs sit beside its
read logic.

## Whole device with the logic changes

The same flow on this branch's netlist (503ec71 RTL: 26,424 LUT4, 19,570
flip-flops, 84 PDPW16KD and 80 DP16KD), seed 1, was run with and without
the floorplan (`FLOORPLAN=none flow/pnr.sh 1`).

| Clock | Target | b461f47, no floorplan | 503ec71, no floorplan | 503ec71, version 2 |
| --- | --- | --- | --- | --- |
| core_clk | 75 | 76.02 | 79.40 | not finished |
| link_clk | 140 | 145.16 | 151.42 | not finished |
| grant_word_clk | 140 | 199.76 | 181.00 | not finished |
| tx_clk | 125 | 258.80 | 308.83 | not finished |
| rx_clk[0..7], lowest | 125 | 135.91 | 150.47 | not finished |
| run time, s | | 1,528 | 2,850 | stopped at about 2,900 |

Without the floorplan the branch meets every clock on seed 1, and nextpnr's
hold check, the SDF hold check and the crossing report pass. core_clk is now
limited by the reset of port 2's status FIFO crossing (core_rst routed to
`status_wr_to_core`, 12.6 ns of which 10.5 ns routing), and link_clk by the
transmit FIFO's read address (6.6 ns). The run with the floorplan on seed 2
showed no progress in the annealing placer for 45 minutes and was stopped.
The run on seed 1 was in the same process group and was stopped with it,
during routing after about 2,900 s, so the floorplan's effect on the
branch's netlist is not known.

## Placer stall

With version 2 the annealing refinement that follows nextpnr's static
placer stopped making progress on seed 4 of the sixth full run and, on an
earlier netlist, on seed 2. The run was repeated on the same netlist
(004b4ae) with seed 4 and stalled again at the same point. Legalisation
finished, and the log stopped at the annealer's tenth iteration, as it had
in the sixth run:

```
Info: Running simulated annealing placer for refinement.
Info:   at iteration #1: temp = 0.000000, timing cost = 3728, wirelen = 521081
Info:   at iteration #5: temp = 0.000000, timing cost = 3190, wirelen = 451603
Info:   at iteration #10: temp = 0.000000, timing cost = 2927, wirelen = 437239
```

A repeat with `--verbose` printed `dia = 3, Ra = 0.06` for iteration 9 and
nothing after iteration 10 began. A `perf` profile of the stalled process
put 89 % of its samples in one loop of about 400 bytes that draws two
random numbers per turn (nextpnr's xorshift generator, inlined twice),
which is the site draw of the annealer (`random_bel_for_cell` in
`common/place/placer1.cc`).

That draw has no exit other than a found site. For a cell with a region it
starts from the nearest point of the region's box, and a swap that moves
another cell onto a constrained cell's site puts the constrained cell on
the other's old site without checking its region. The push is seen in
the routed results, where each seed leaves a few constrained cells outside
their regions, for example three buffer block RAMs at X 17 to 22 on seed 3
of the sixth run, left of the buffer's edge at X 24. On the left edge the nearest point, X 24,
is a block RAM site. The right edge was at X 104, where there is no block
RAM column (the columns there are X 102 and 105), so a buffer block RAM
pushed to X 105 or beyond had no site at its nearest point, and the draw
never ended. The grant region's edge at X 92 had the same fault for its one
block RAM.

Region capacity was not the cause. The buffer region has 105 block RAM
sites for its 80 block RAMs, link 68 for 4, grant 39 for 1, and every
flip-flop region has at least seven times its flip-flops in sites. A
cluster such as a carry chain cannot leave its region, because the
annealer checks every cell of a moved cluster against its region.

## Fix

`flow/floorplan.py` now puts each unit's block RAMs in a region of their
own, cut down to the block RAM sites inside the unit's rectangle, so that
every edge lies on a block RAM column and row. The set of block RAM sites
that each unit may use is unchanged. The flip-flop regions are unchanged.

| Region | Flip-flops (X, Y) | Block RAMs before | Block RAMs after |
| --- | --- | --- | --- |
| buffer | 24-104, 40-90 | 24-104, 40-90 | 24-102, 46-82 |
| link | 0-40, 16-84 | 0-40, 16-84 | 4-40, 22-82 |
| grant | 92-126, 20-72 | 92-126, 20-72 | 93-120, 22-70 |

Before it makes any region the script checks, for every site of each
constrained type on the device, that the nearest point of the region's box
is a site of that type in the region, and that each region has enough
sites. It stops nextpnr otherwise. On the old regions it fails:

```
floorplan: FAIL buffer has no DP16KD site at the edge nearest to X 105 Y 46, where the annealer can push a cell (76 such sites)
floorplan: FAIL grant has no DP16KD site at the edge nearest to X 91 Y 22, where the annealer can push a cell (169 such sites)
```

With the fix, seeds 1, 2 and 3 each left a buffer block RAM at X 105, the
position that stalled seed 4 before, and the annealer went on from X 102.

## Four seeds with the block RAM regions

`make pnr-seeds` at 78c2a46 (RTL of main at e7845bd, whose netlist is
identical to that of 004b4ae) finished all four seeds. Fmax in MHz after
routing:

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
| --- | --- | --- | --- | --- | --- |
| core_clk | 75 | 82.06 | 78.53 | 76.12 | 79.39 |
| link_clk | 140 | 150.58 | 154.20 | 158.78 | 158.33 |
| grant_word_clk | 140 | 158.45 | 177.27 | 161.03 | 160.62 |
| tx_clk | 125 | 150.63 | 147.97 | 141.68 | 143.20 |
| rx_clk[0..7], lowest | 125 | 152.79 (port 4) | 147.80 (port 2) | 148.24 (port 5) | 142.86 (port 2) |
| rx_clk[3] | 125 | 163.21 | 178.03 | 176.62 | 154.89 |
| run time, s | | 1,518 | 1,909 | 1,455 | 1,776 |

On every seed nextpnr reports 0 hold violations, the SDF hold analysis gives
a worst slack of 0.128 ns, and the crossing report gives 151 crossings, 0
failing and 19 waived. The summary ends:

```
result build/pnr/seed1: PASS, finished in 1518 s, met every clock, hold and crossing
result build/pnr/seed2: PASS, finished in 1909 s, met every clock, hold and crossing
result build/pnr/seed3: PASS, finished in 1455 s, met every clock, hold and crossing
result build/pnr/seed4: PASS, finished in 1776 s, met every clock, hold and crossing
timing: 4 of 4 runs meet every clock
```

core_clk is limited on seed 3 by the cell manager's free count (13.14 ns,
of which 9.69 ns routing) and on seed 1 by the backlog scanner's rising
take (12.19 ns). `runs/pnr_floorplan/placement_seed4_ram_regions.png` shows
seed 4 with the regions.

core_clk in MHz on the 004b4ae netlist:

| Placement | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
| --- | --- | --- | --- | --- |
| no floorplan | 77.03 | 66.55 | 76.05 | 76.68, rx_clk[3] missed at 118.64 |
| version 2 | 83.49 | 82.12 | 75.18 | stalled, stopped after 3,115 s |
| version 2 with block RAM regions | 82.06 | 78.53 | 76.12 | 79.39 |

## Time limit

`flow/pnr.sh` runs nextpnr under `timeout` with `PNR_TIME_LIMIT` (75m by
default, against 20 to 43 minutes for the finished seeds of the sixth run
and this one). A seed that passes it is stopped, its report and routed
files are removed, and the summary lists it as failed. With a limit of 30 s:

```
pnr: seed 5 FAILED, stopped at the time limit of 30s after 30 s
stage pnr-seed5: failed with exit code 1
result build/pnr/seed5: FAIL, stopped at the time limit of 30s after 30 s
timing: 0 of 1 runs meet every clock
make: *** [Makefile:54: pnr-seeds] Error 1
```

## Not checked

The installed nextpnr has no symbols, so the stalled loop is named from
its instructions and the source, and the width of the draw at the stall was
not read. The check takes the strictest case, a draw of one site. The
annealer still leaves a few constrained cells just outside their regions on
every seed (one to four buffer block RAMs, three to six buffer
flip-flops, and at most one port or link flip-flop), and no check reports
them. The seed-to-seed spread of core_clk, 6 MHz here and 8 MHz in the
sixth run, is larger than the difference between the two floorplan
versions, and seed 2 lost 3.6 MHz against the sixth run.
