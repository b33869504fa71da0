# Ingress lane, out-of-context timing

One ingress lane (`ingress_lane`, LANE 0) was placed and routed alone at
commit 8c49c30 with a 100 MHz target.

```
yosys -p "read_verilog -Irtl/common rtl/core/ingress_lane.v; synth_ecp5 -nowidelut -top ingress_lane -json build/lane/ingress_lane.json"
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --placer static \
    --json build/lane/ingress_lane.json --freq 100 --seed N
```

## Result

| Seed | Fmax (MHz) | Limiting path |
| --- | --- | --- |
| 1 | 131.6 | job queue read pointer through the `data_last` select to the row FIFO write enable |
| 2 | 129.6 | the same path |

The lane uses 958 LUT4, 410 flip-flops and no block RAM. The row FIFO
(four rows of 128 bits) is placed in distributed RAM.

```
Info: Max frequency for clock 'clk': 131.61 MHz (PASS at 100.00 MHz)
Info: Max frequency for clock 'clk': 129.58 MHz (PASS at 100.00 MHz)
```

Every output to the buffer, the next-cell table and the cell manager
comes from a register, and the write outputs are cleared outside the
lane's slot, so the OR that merges the two lanes in front of the buffer
is the only logic between a lane and the buffer input register. That
path crosses from the lane to the buffer and is only timed in the full
device. The stream inputs from the port FIFOs and the ready outputs are
combinational in the round-robin pick and are not constrained out of
context. Hold was not examined.
