# Cell manager, out-of-context timing

The cell manager (`cell_manager`) was placed and routed alone at commit
2af798c with a 100 MHz target, a third above the 75 MHz core clock, on
seeds 1 to 3 with each placer.

```
UNITS=cells SEEDS="1 2 3" scripts/ooc_all.sh
PLACER=heap UNITS=cells SEEDS="1 2 3" scripts/ooc_all.sh
```

The script runs `synth_ecp5 -nowidelut -top cell_manager` and then
`nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --freq 100`
for each seed.

## Result

| Version | Placer | Seed 1 (MHz) | Seed 2 (MHz) | Seed 3 (MHz) |
| --- | --- | --- | --- | --- |
| before, e7845bd | static | 106.9 | 107.1 | 100.6 |
| before, e7845bd | heap | 109.5 | 101.4 | 101.1 |
| after, 2af798c | static | 122.9 | 128.2 | 122.7 |
| after, 2af798c | heap | 118.3 | 118.6 | 120.8 |

| Version | LUT4 | CCU2C | FF | DP16KD |
| --- | --- | --- | --- | --- |
| e7845bd | 697 | 116 | 624 | 9 |
| 2af798c | 687 | 134 | 643 | 9 |

```
ooc: cells seed 1: clk 122.9 MHz against 100.0 (met)
ooc: cells seed 2: clk 128.2 MHz against 100.0 (met)
ooc: cells seed 3: clk 122.7 MHz against 100.0 (met)
```

Two paths now limit the unit. One runs from the stage 2 cell count through
the VOQ sum and limit check to the accept term and the registered cause
(8.4 ns on heap seed 2). The other runs from the VOQ count RAM (5.05 ns
clock to output) through the forwarding multiplexer into the stage 2
count (8.3 to 8.5 ns on heap seeds 1 and 3).

## Cause and fix

In the sixth full run (`runs/pnr_run10.md`) the core_clk limit was the
reader's chain read (`next_rd`). It was decoded from the reader's row issue
state, crossed the core (3.18 ns of one route on seed 3) and chose between
the reader and the walker for the next-cell table's read port, and so
reached the free FIFO's count (12.18 ns on seed 2, 0.03 ns of slack on
seed 3). Without the floorplan the limit was the stage 2 decision, whose
accept term drove the adders of the free cell count and the lanes' owed
counts (15.03 ns on seed 2).

The reader now drives `next_rd` from a register, asking for a cell's
successor in the cycle after it loads the cell, and the cell manager
registers the request on arrival, so the route across the core runs from
register to register. The answer comes three cycles after the request and
the reader takes it straight into its read cell when it arrives with the
cell's last row. The free cell count is changed a cycle after each
decision. Decisions are at least two cycles apart, so the next one still
sees the new count and the admission rule is unchanged. The lanes' owed
counts form both sums ahead of the accept term, which only selects.

The cell manager testbench checks every decision against its own counts
and now also that no two decisions come in consecutive cycles. With the
issue spacing removed in a copy of the unit, both checks fail.

The out-of-context run cannot show the route across the core, since the
reader is not placed with the unit. Hold was not examined.

## Buffer reservations (release 1.1)

The cell manager with buffer reservations was placed and routed alone at
commit 52f4f6e on seeds 1 to 3 with the static placer, at 100 MHz.

```
yosys -p "read_verilog -lib +/ecp5/cells_bb.v; read_verilog -Irtl/common rtl/core/cell_manager.v;
          synth_ecp5 -nowidelut -top cell_manager -json cell_manager.json"
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --placer static \
    --json cell_manager.json --freq 100 --seed N
```

| Version | Seed 1 (MHz) | Seed 2 (MHz) | Seed 3 (MHz) |
| --- | --- | --- | --- |
| a5b2351, two adders in stage 1 | 98.4 | | |
| 52f4f6e | 117.0 | 123.3 | 111.4 |

| Version | LUT4 | CCU2C | FF | LUT RAM | DP16KD |
| --- | --- | --- | --- | --- | --- |
| aa35ff2 (release 1.0) | 687 | 134 | 643 | 0 | 9 |
| 52f4f6e | 1,294 | 235 | 977 | 28 | 9 |

```
Info: Max frequency for clock 'clk': 98.43 MHz (FAIL at 100.00 MHz)     a5b2351, seed 1
Info: Max frequency for clock 'clk': 117.01 MHz (PASS at 100.00 MHz)    52f4f6e, seed 1
Info: Max frequency for clock 'clk': 123.33 MHz (PASS at 100.00 MHz)    52f4f6e, seed 2
Info: Max frequency for clock 'clk': 111.37 MHz (PASS at 100.00 MHz)    52f4f6e, seed 3
```

The first version formed the group's count after the operation and then
subtracted the reservation in stage 1, two adders after the forwarding
multiplexer (10.2 ns on seed 1). The excess `o(g) - R(g)` is now kept in
its own LUT RAM table, so stage 1 needs one adder for the frame's shared
cells. That version, not committed, reached 109.7 MHz on seed 1 and was
then limited by the issue path, where the ready terms chose the group that
addressed the LUT RAM (9.1 ns). The group is now picked from the requests
alone, since the ready terms only decide whether anything issues.

With both changes the limits are those of release 1.0: the stage 2 VOQ
and port sums into the accept term and the registered write-backs on
seeds 1 and 3 (8.5 to 9.0 ns), and the VOQ count RAM through its
forwarding multiplexer on seed 2. The threshold shift and the pool checks
are formed from registers and are not on the worst path of any seed. Hold
was not examined, and the heap placer was not run.
