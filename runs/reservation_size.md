# Size of the buffer reservations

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
