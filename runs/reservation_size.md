# Size of the buffer reservations

Release 1.1 adds the group counts, the cell manager's copy of RESERVE, the
running totals, the free shared cells and the PAUSE exemptions to the cell
manager, and the RESERVE registers and their refusal checks to the host
block. Each unit was synthesized alone at release 1.0 (aa35ff2) and with the
change, and the two are compared here.

## Cell manager

```
yosys -p "read_verilog -lib +/ecp5/cells_bb.v; read_verilog -Irtl/common rtl/core/cell_manager.v;
          synth_ecp5 -nowidelut -top cell_manager; stat"
```

Release 1.0 was synthesized from `git show aa35ff2:rtl/core/cell_manager.v`
and release 1.1 from 52f4f6e.

| Cell | Release 1.0 | Release 1.1 | Added |
| --- | --- | --- | --- |
| LUT4 | 687 | 1,294 | 607 |
| CCU2C (two LUT4 each) | 134 | 235 | 101 |
| TRELLIS_FF | 643 | 977 | 334 |
| TRELLIS_DPR16X4 (LUT RAM) | 0 | 28 | 28 |
| DP16KD (block RAM) | 9 | 9 | 0 |

nextpnr packs the release 1.1 unit into 2,094 TRELLIS_COMB, 977 TRELLIS_FF
and 28 TRELLIS_RAMW.

The 28 LUT RAMs hold four tables of 32 entries: the counts `o(g)` (12 bits),
their copy for GROUP_CELLS (12 bits), RESERVE (16 bits) and the excess
`o(g) - R(g)` (14 bits). The excess table is not in the plan. It lets stage
1 form the frame's shared cells with one adder, which the unit needed to
reach 100 MHz (`runs/ooc_cells.md`). The running totals `U` and `S` feed no
output, so synthesis removes them with their adders. They stay in the RTL
because the testbench reads them.

The plan estimates the addition at about 500 LUTs, under a tenth of the
cell manager and classifier estimates (840 LUTs). The 607 LUT4 are about a
fifth above the 500 and within the 840. Counted with the two LUT4 of each
added CCU2C, the addition is 809 LUT4, still within 840. The 28 LUT RAM
cells come on top of both figures, and the estimate does not count them.

## Host block
