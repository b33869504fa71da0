# Backlog scanner, out-of-context timing

The backlog scanner (`backlog_scan`) was placed and routed alone at 110 MHz
with the static placer, one seed per core:

```
yosys -p "read_verilog -Irtl/common rtl/core/backlog_scan.v; synth_ecp5 -nowidelut -top backlog_scan -json build/ooc/backlog/backlog_scan.json"
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --placer static \
    --json build/ooc/backlog/backlog_scan.json --freq 110 --seed N
```

The target is 110 MHz, about a third above the 75 MHz core clock plus what
the whole device took from this unit on its last run. It is not met.

## Result

| Version | Seed 1 | Seed 2 | Seed 3 |
| --- | --- | --- | --- |
| before, 0288792 | 107.1 | 99.0 | 92.8 |
| read stage and list heads in registers, 021d45f | 106.0 | 98.2 | 99.1 |
| open banks found a cycle ahead, 57090c2 | 98.9 | 94.2 | 106.0 |

Fmax is in MHz. The last version uses 3,841 TRELLIS_COMB, 456 flip-flops
and 288 TRELLIS_RAMW (its row, flag and list tables in LUT RAM), and no
block RAM. An earlier trial that copied the pick registers into every bank
(with `keep`, against the fanout of `pick_index`) gave 98.3, 101.8 and 94.7
MHz and was dropped.

## Cause and fix

Before the change the worst path on seed 1 ran from a list register
through the bank turn, the list head read and the kind choice into
`pick_index`, nine LUTs deep:

```
Info:   clk-to-q  0.46  0.46 Source bank[2].take_rising..._TRELLIS_FF_DI.Q
Info:      setup  0.00  9.34 Source pick_index_TRELLIS_FF_Q_2.DI
Info: 2.12 ns logic, 7.21 ns routing
```

Three changes take the pick path down to about five LUTs. Each list head is
held in a register, read from the list one cycle after its pointer
settles, which costs nothing because a bank is never picked in two cycles
running. The banks open to a list pick are found a cycle ahead, from the
next value of `pick_list_bank` and of the waiting clear. The report
decision reads the picked row's flags from a register in the read stage,
where the old design had only the cells. None of the three moves a report
later, and the pick path no longer shows in the worst paths. Fmax did not
rise with it, because the row write below was only a little shorter and now
limits every seed, so the spread between seeds is as large as the gain.

## What limits it now

Every seed is now limited by the row write of a bank, which is one path
with two starts. From `pick_index` it reads the row table, clears the pick's
flag and writes the row back (`cleared_row`). From the pick's clear and the
event it merges the flags (`hit_clear`, `push_changed`) into the written row
and the list write enables:

```
Info:   clk-to-q  0.46  0.46 Source take_pick_TRELLIS_FF_DI.Q
Info:      setup  0.00 10.61 Source bank[0].flag_table.0.4$DPRAM_COMB1.WD
Info: 2.54 ns logic, 8.07 ns routing
```

About three quarters of each path is routing. A trial that kept the cells
in their own table, written only by events, and left a clear to write the
two queued flags gave 105.9, 101.7 and 98.5 MHz with the same unit testbench
result. Its worst paths then ran from `spare_valid` through the pick's clear
into the write address of the row table. It was not committed, because the
top-level tests could not be run on it again in the time left. The next step is to keep the
two queued flags in their own one-bit tables, which a clear writes without
reading, since events only set them and clears only clear them. That would
take the row read out of the clear. It was not built, and hold was not
examined out of context.

## Stale changed heads dropped, 95ccfdc

The scanner now drops a changed list head whose VOQ rose since it was
queued, inside its bank and before the picker sees it, and keeps each VOQ's
cells in their own table written only by events. The change adds a third
copy of the rise and rising flags, read at the changed head, and a drop
that goes through the waiting clear register, so the row write gains no
source. Both versions were run here with the same tools and the command
above, as a pair on three seeds:

| Version | Seed 1 | Seed 2 | Seed 3 | TRELLIS_COMB | TRELLIS_FF | TRELLIS_RAMW |
| --- | --- | --- | --- | --- | --- | --- |
| before, 57090c2 | 95.79 | 102.91 | 100.36 | 3,772 | 456 | 288 |
| after, 95ccfdc | 96.41 | 102.32 | 102.19 | 4,109 | 416 | 320 |

Fmax is in MHz, and neither version uses a block RAM. The slowest seed rose
by 0.6 MHz and the mean by 0.6 MHz, so the change is not slower, and 110
MHz is still not met. The figures before differ from the table above (98.9,
94.2 and 106.0 MHz) because they come from a later nextpnr build.

Seed 1 is now limited by a bank's event path, from the output's spare
register through the pick's clear and the event's flags to the changed
list write enable, ten LUTs and three quarters routing:

```
Info:   clk-to-q  0.46  0.46 Source spare_valid_TRELLIS_FF_Q.Q
Info:      setup  0.33 10.37 Source bank[3].changed_list.0.14$DPRAM_COMB3.WRE
Info: 2.87 ns logic, 7.50 ns routing
```

Seeds 2 and 3 end on the changed list pointers and on the state table's
write data. The drop's own check (head register, flag copy, event compare)
does not appear in the worst paths. Hold was not examined out of context.
