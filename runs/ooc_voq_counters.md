# VOQ counters, out-of-context timing

The VOQ counters (`voq_counters`) with 64-bit counts were placed and routed
alone at commit 1859f4a with a 100 MHz target, a third above the 75 MHz core
clock. Seeds 1 to 3 ran two at a time with these commands:

```
yosys -p "read_verilog -Irtl/common rtl/host/voq_counters.v; synth_ecp5 -nowidelut -top voq_counters -json build/voq_counters/ooc/voq_counters.json"
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --placer static \
    --json build/voq_counters/ooc/voq_counters.json --freq 100 --seed N
```

## Result

| Seed | Fmax (MHz) | Limiting path |
| --- | --- | --- |
| 1 | 145.77 | forwarding select `s2_from_h1` of kind 3 through the 64-bit add to `s3_value` (6.86 ns) |
| 2 | 137.44 | forwarding select `s2_from_h2` of kind 1 through the newest-value multiplexer and the OR of the five kinds to `host_rdata` (7.28 ns) |
| 3 | 138.85 | the same kind of path as seed 2, kind 4 (7.20 ns) |

```
Info: Max frequency for clock 'clk': 145.77 MHz (PASS at 100.00 MHz)
Info: Max frequency for clock 'clk': 137.44 MHz (PASS at 100.00 MHz)
Info: Max frequency for clock 'clk': 138.85 MHz (PASS at 100.00 MHz)
```

| Resource | 32-bit counts (f1600dc) | 64-bit counts (1859f4a) |
| --- | --- | --- |
| LUT4 | 1,515 | 2,334 |
| CCU2C | 85 | 165 |
| Flip-flops | 1,614 | 2,606 |
| DP16KD | 5 | 10 |
| TRELLIS_COMB after packing | 1,711 | 2,690 |
| Fmax, seeds 1 to 3 (MHz) | 148.5, 153.3, 154.0 | 145.77, 137.44, 138.85 |

Each kind now keeps its 512 counters of 64 bits in two DP16KD. The wider
add and forwarding cost about 10 % of Fmax, and every seed still clears the
100 MHz target by more than a third, so the add was left in one stage. The
extra flip-flops are the 64-bit write history that each kind holds for
forwarding and the 64-bit answer to the host.

## Not checked

The unit was timed alone. Its host inputs come from the address register in
`host_regs`, and its 64-bit answer returns there through the core, a path
that only the whole-device run measures.

## shared_limit counted, b6e6015

`UNITS=voq_counters SEEDS="1 2" scripts/ooc_all.sh` with cause 13 among the
dropped frames: 146.3 and 145.6 MHz against 100 on seeds 1 and 2. Seed 3
was not run.
