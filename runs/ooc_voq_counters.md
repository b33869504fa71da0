# VOQ counters, out-of-context timing

The VOQ counters (`voq_counters`) were placed and routed alone at commit
f1600dc with a 100 MHz target, a third above the 75 MHz core clock. Seeds
1 to 3 ran side by side with these commands:

```
yosys -p "read_verilog -Irtl/common rtl/host/voq_counters.v; synth_ecp5 -nowidelut -top voq_counters -json build/voq_counters/ooc/voq_counters.json"
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --placer static \
    --json build/voq_counters/ooc/voq_counters.json --freq 100 --seed N
```

## Result

| Seed | Fmax (MHz) | Limiting path |
| --- | --- | --- |
| 1 | 148.5 | forwarding select of one kind, through its newest-value multiplexer and the OR of the five kinds, to `host_rdata` |
| 2 | 153.3 | the same kind of path |
| 3 | 154.0 | the same kind of path |

```
Info: Max frequency for clock 'clk': 148.54 MHz (PASS at 100.00 MHz)
Info: Max frequency for clock 'clk': 153.28 MHz (PASS at 100.00 MHz)
Info: Max frequency for clock 'clk': 154.01 MHz (PASS at 100.00 MHz)
```

The worst path of seed 1 is 6.73 ns, of which 5.02 ns is routing, because
the five kinds are placed apart and their answers meet in one OR. The
add and write-back path of each kind follows close behind. Every seed
clears the 133 MHz that the full device needs with room to spare, so no
change was made.

| Resource | Count |
| --- | --- |
| LUT4 | 1,515 |
| CCU2C | 85 |
| Flip-flops | 1,614 |
| DP16KD | 5 |
| TRELLIS_COMB after packing | 1,711 |

Each kind keeps its 512 counters of 32 bits in one DP16KD in 36-bit mode.
Most of the flip-flops are the four-entry event queues and the three
values of write history that each kind holds for forwarding.

## Not checked

The unit was timed alone. Its host inputs come straight from the SPI
slave's address register through the address decode in `host_regs`, a path
that only the whole-device run measures.
