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

The cell manager's second forwarding stage, added after these figures
(`runs/ooc_cells.md`), brings the unit at df0a77c to 1,338 LUT4, 235 CCU2C,
1,021 flip-flops, 28 LUT RAM cells and 9 block RAMs, 651 LUT4 above release
1.0, or 853 counting two LUT4 for each added CCU2C. The first figure is
within the 840 LUTs of the estimate and the second is 13 above it.

The classifiers (`rtl/port/classifier.v`) have not changed since release
1.0, since the group follows from the port and the VOQ that they already
give, so their statistics are those of release 1.0.

## Host block

The host block and the PAUSE decisions were synthesized alone with
`synth_ecp5 -nowidelut` at release 1.0 (aa35ff2, sources taken with
`git show`), with the reservation registers (3d44a10), and with the DROPS
entry for cause 13 (`shared_limit`) added to the port counters (f032a72).
The host block is `host_regs` with its SPI slave and the two port counter
blocks.

```
yosys -p "read_verilog -Irtl/common rtl/host/host_regs.v rtl/host/host_spi.v \
    rtl/host/port_counters.v rtl/common/sync_bit.v; \
    synth_ecp5 -nowidelut -top host_regs; stat"
yosys -p "read_verilog -Irtl/common rtl/core/pause_ctrl.v rtl/common/sync_bit.v; \
    synth_ecp5 -nowidelut -top pause_ctrl; stat"
```

| Unit | Cell | aa35ff2 | 3d44a10 | f032a72 | Change |
| --- | --- | --- | --- | --- | --- |
| `host_regs` | LUT4 | 6,137 | 6,272 | 6,352 | +215 |
| | CCU2C | 1,510 | 1,568 | 1,588 | +78 |
| | TRELLIS_FF | 5,880 | 5,956 | 6,028 | +148 |
| | TRELLIS_DPR16X4 | 0 | 8 | 8 | +8 |
| | DP16KD | 4 | 4 | 4 | 0 |
| `pause_ctrl` | LUT4 | 43 | 51 | 51 | +8 |
| | CCU2C | 164 | 164 | 164 | 0 |
| | TRELLIS_FF | 183 | 191 | 191 | +8 |

The 32 RESERVE registers (16 bits each) are held in eight 16 x 4 LUT RAMs
and read back through the existing read multiplexer, so the store costs no
32-way multiplexer of flip-flops. The LUT RAM has no reset, so it is
cleared during the power-up fill of the VLAN tables, before the host bus is
enabled. The flip-flops are the sum of reservations and its next value (13
bits each), the group, value and check stages of a write, and the posted
write held for the cell manager (22 bits). The carry chains are the sum
update and the two pool comparisons. `pause_ctrl` gains only the registered
exemption mask.

The DROPS entry for cause 13 adds a pending count for each of the eight
ports and one more input to each scan select, 80 LUT4 and 72 flip-flops.
