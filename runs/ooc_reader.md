# Reader, link control and backlog scanner, out-of-context timing

The three core-side link units were placed and routed alone at commit
018346f with a 100 MHz target, a third above the 75 MHz core clock.

```
yosys -p "read_verilog -Irtl/common rtl/core/UNIT.v; synth_ecp5 -nowidelut -top UNIT -json build/reader/UNIT.json"
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --placer static \
    --json build/reader/UNIT.json --freq 100 --seed N
```

## Result

| Unit | Seed | Fmax (MHz) | LUT4 | FF | RAM | Limiting path |
| --- | --- | --- | --- | --- | --- | --- |
| `reader` | 1 | 104.1 | 1,085 | 534 | 78 RAM16 cells, no DP16KD | queue head through the header CRC-8 into the started-item RAM |
| `reader` | 2 | 107.9 | | | | |
| `backlog_scan` | 1 | 85.3 | 10,385 | 1,670 | 96 RAM16 cells | last pick through the candidate mask and the 32-bit first-bit search |
| `link_ctrl` | 1 | not finished | 809 | 413 | 5 DP16KD | |

```
Info: Max frequency for clock 'clk': 104.12 MHz (PASS at 100.00 MHz)
Info: Max frequency for clock 'clk': 107.85 MHz (PASS at 100.00 MHz)
ERROR: Max frequency for clock 'clk': 85.30 MHz (FAIL at 100.00 MHz)
```

## Cause and fix

The first backlog scanner cleared the picked VOQ in the same cycle as the
pick, so the first-bit search fed a 512-way clear decoder and the 512-way
`written` multiplexer. It reached 46.4 MHz. The pick is now registered,
the clear and the table read happen one cycle later, and the search masks
the two latest picks instead of one.

| Version | Seed 1 Fmax (MHz) |
| --- | --- |
| clear in the pick cycle (62e1ed5) | 46.4 |
| registered pick (018346f) | 85.3 |

That scanner still missed 100 MHz and was far too large. Most of its 10,385
LUTs were the three 512-bit bitmaps with four event decoders each and the
16-way group multiplexers. It was rebuilt, as recorded below.

The link control run had not finished when this record was written, so
its Fmax is unchecked. Only one or two seeds were run, and hold was not
examined out of context.

## Backlog scanner rebuilt

The scanner was rebuilt at commit 4be2bad and placed and routed with the
command above and three seeds.

Each bank keeps its own state in distributed RAM, because the four banks can
each change a VOQ in the same cycle. A bank holds a row per VOQ (backlog, kind
of the last event and a queued flag per list), a copy of the queued flags read
at the event's VOQ, and two lists of VOQ numbers, one for changes from empty and
one for other changes. An event writes its row and appends the VOQ to the list
of its kind unless it is already queued there. A VOQ is therefore queued at
most once per list, and a list of 128 entries cannot overflow at any event
rate, so the banks need no back-pressure. Reports are picked from the lists
with the banks taken in turn, changes from empty first, and the row is read
when the report is made. An entry whose VOQ has since changed kind is dropped
without a report, because the VOQ is also in the other list.

| Scanner | Seed 1 | Seed 2 | Seed 3 | LUT4 | CCU2C | FF | DPR16X4 | TRELLIS_COMB |
| --- | --- | --- | --- | --- | --- | --- | --- | --- |
| bitmaps, 018346f | 85.3 | 85.8 | 78.9 | 9,703 | 36 | 1,670 | 96 | 10,385 |
| per-bank lists, 4be2bad | 98.7 | 102.0 | 101.3 | 1,632 | 137 | 356 | 288 | 3,772 |

Fmax is in MHz. Seeds 2 and 3 of the bitmap scanner were run afterwards on
the same source.

```
ERROR: Max frequency for clock 'clk': 98.74 MHz (FAIL at 100.00 MHz)
Info: Max frequency for clock 'clk': 101.97 MHz (PASS at 100.00 MHz)
Info: Max frequency for clock 'clk': 101.30 MHz (PASS at 100.00 MHz)
```

The first version picked the bank with a rotating search on binary bank
numbers and counted list entries with an adder behind the append decision. It
reached 75.3 MHz. One-hot bank turns, a busy mask taken from registers, and a
count whose next value is chosen from precomputed steps raised it to the
figures above.

The limiting path on seed 1 reads the picked row (8 RAM16 cells through an
8-way multiplexer), decides that a sweep report must be skipped, and steps the
sweep counter back, 10.1 ns in all with 8.0 ns of routing.

The scanner is still larger than the 1,500 LUTs aimed at. TRELLIS_COMB counts
1,152 RAM LUTs and 274 carry LUTs among its 3,772. Most of the remaining LUT4s
are the 8-way read multiplexers of the 128-entry tables and lists. Moving each
bank's lists into one block RAM would remove about 128 DPR16X4 and 400 LUT4 at
the cost of four block RAMs, which the unit's budget of four does not cover.
Hold was not examined out of context.

## Grant reports in the tail entry

The reader now writes a grant report into the free half of the tail entry of
the packet before it, so a 64-byte packet and its report take five slots
instead of six (commits 3bfe298 and da2c984). It was placed and routed alone
with the command above and the static placer, against the reader before the
change (f7c481c).

| Reader | Seed 1 | Seed 2 | Seed 3 | TRELLIS_COMB | FF | TRELLIS_RAMW |
| --- | --- | --- | --- | --- | --- | --- |
| before, f7c481c | 108.6 | not run | 109.4 | 1,076 | 534 | 78 |
| report in the started-item RAM, 3bfe298 | 99.6 | 101.4 | 102.7 | 1,261 | 541 | 94 |
| report in its own RAM, da2c984 | 111.6 | 111.3 | 111.1 | 1,251 | 541 | 94 |

Fmax is in MHz at a 100 MHz target. The first version read the report from
the entry after the packet's own, which gave the started-item RAM a second
read port. The header check then drove two copies of that RAM, and the
reader fell below 100 MHz on seed 1. The report now goes to an 8 x 64 RAM
indexed like the packet's entry, and the header check drives one copy again.

Every run is limited by the same path, from the input queue's head pointer
through the queue RAM and the header CRC-8 into the started-item RAM:

```
Info:   clk-to-q  0.46  0.46 Source queue_head_TRELLIS_FF_Q.Q
Info:      setup  0.00  8.96 Source info.0.15$DPRAM_COMB0.WD
Info: 2.12 ns logic, 6.83 ns routing
Info: Max frequency for clock 'clk': 111.63 MHz (PASS at 100.00 MHz)
```

Hold was not examined out of context.
