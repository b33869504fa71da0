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

The scanner still misses 100 MHz, and it is far too large. Most of the
10,385 LUTs are the three 512-bit bitmaps with four event decoders each and
the 16-way group multiplexers. The next step is to keep the changed and
rising flags in distributed RAM per bank, as the backlog tables are, and
to summarize groups from the write side.

The link control run had not finished when this record was written, so
its Fmax is unchecked. Only one or two seeds were run, and hold was not
examined out of context.
