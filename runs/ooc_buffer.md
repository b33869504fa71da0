# Shared buffer, out-of-context timing

The shared buffer (`shared_buffer`) was placed and routed alone at
commit f9cb5ea with a 100 MHz target, in both read latencies that the
module supports. READ_LATENCY 6 sets REGMODE OUTREG on the 80 RAMs.

```
yosys -p "read_verilog -Irtl/common rtl/common/secded72.v rtl/core/shared_buffer.v; \
    chparam -set READ_LATENCY 6 shared_buffer; \
    synth_ecp5 -nowidelut -top shared_buffer -json build/buffer/shared_buffer6.json"
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --placer heap \
    --json build/buffer/shared_buffer6.json --freq 100 --seed N
```

The `chparam` step is left out for READ_LATENCY 5.

## Result

| READ_LATENCY | Seed | Fmax (MHz) | Limiting path |
| --- | --- | --- | --- |
| 5 | 1 | 97.3 | RAM read data (5.05 ns clock to output, 4.15 ns route) to the first mux stage |
| 5 | 2 | 96.1 | the same path, 4.29 ns route |
| 6 | 1 | 122.2 | group syndrome and second mux stage |
| 6 | 2 | 124.5 | the same path |

```
ERROR: Max frequency for clock 'clk': 97.30 MHz (FAIL at 100.00 MHz)
ERROR: Max frequency for clock 'clk': 96.06 MHz (FAIL at 100.00 MHz)
Info: Max frequency for clock 'clk': 122.16 MHz (PASS at 100.00 MHz)
Info: Max frequency for clock 'clk': 124.49 MHz (PASS at 100.00 MHz)
```

The unit uses about 4,210 LUT4 (4,244 at READ_LATENCY 6), 2,006 flip-flops
and 80 DP16KD. That is above the 3,500 LUT estimate, mainly because each
of the five groups computes its own syndromes.

## Cause and fix

The first routed version decoded SECDED in the output cycle. The
syndrome tree, the column match and the error flags took eleven LUT
levels after the second mux register and gave 90.7 MHz. The syndromes
are now computed per group from the first mux stage, in the cycle of the
second mux stage, and the output cycle only matches and corrects. That
path is no longer critical.

At READ_LATENCY 5 the limit is now the RAM itself. A PDPW16KD without
its output register takes 5.05 ns from clock to data, and the placer
spreads a group's 16 RAMs far enough from the group's first mux
register that the route adds about 4.2 ns. READ_LATENCY 6 uses the RAM
output register and leaves about a fifth of margin at 100 MHz. Set
READ_LATENCY 6 in the device unless a floorplan that keeps each group's
first mux stage beside its RAMs is shown to close at 5. The extra cycle
adds 13 ns to the grant-to-data latency.

| Version | READ_LATENCY | Seed 1 Fmax (MHz) |
| --- | --- | --- |
| decode in the output cycle (67092ba) | 5 | 90.7 |
| syndromes beside the second mux stage (f9cb5ea) | 5 | 97.3 |
| syndromes beside the second mux stage (f9cb5ea) | 6 | 122.2 |

## Not done

The static placer (`--placer static`) did not converge on this unit.
Two runs at READ_LATENCY 5 were stopped after about ten minutes with the
RAM overlap still at 15 %, and a third after seven minutes at 57 %, so
the figures above are from the heap placer. Hold was not examined, and
no run placed the buffer with a floorplan.
