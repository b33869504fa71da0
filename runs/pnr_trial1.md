# Whole device, first trial place and route

The first place and route of the whole device was run from the working tree
at commit f83cd6c, with the dequeue unit still uncommitted and the old framer
and backlog scanner. It used `--placer static`, seed 1 and
`--timing-allow-fail`, so it is a trial and not a result of `make pnr`.

```
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --json build/synth_trial/oxted_tm.json \
    --lpf constr/oxted_tm.lpf --placer static --seed 1 --timing-allow-fail ...
```

## Result

Synthesis gave 27,786 LUT4, 17,018 flip-flops, 80 PDPW16KD and 78 DP16KD.
Placement and routing took about 35 minutes on one core.

| Clock | Target MHz | Routed MHz | Met |
| --- | --- | --- | --- |
| core_clk | 75 | 62.95 | no |
| link_clk | 140 | 121.05 | no |
| grant_word_clk | 140 | 194.33 | yes |
| tx_clk | 125 | 134.14 | yes |
| rx_clk[0..7] | 125 | 101.71 to 139.55 | no (ports 3 and 7) |

```
Warning: Max frequency for clock '$glbnet$core_clk': 62.95 MHz (FAIL at 75.00 MHz)
Warning: Max frequency for clock '$glbnet$link_clk': 121.05 MHz (FAIL at 140.02 MHz)
Warning: Max frequency for clock '$glbnet$rgmii_rxc[7]$TRELLIS_IO_IN': 101.71 MHz (FAIL at 125.00 MHz)
```

## Causes and fixes

core_clk was limited by a 15.9 ns path from the in-flight list RAM of
`link_ctrl`, which has no output register, through the dequeue's report logic
and back into `link_ctrl`'s fetch and slot counters (14 logic levels). The
unit had not been timed out of context. `link_ctrl` is being registered at
its RAM output and at every input from other units.

link_clk was limited by the framer's word decision, which has since been
moved a cycle ahead of the data (168 to 176 MHz out of context).

rx_clk[7] was limited by the first route from the receive registers to the
MAC, 5.2 ns, because port 7's clock pin is on the right side and its data
pins at the bottom. The receive data is now registered once more before the
MAC.

Hold and the clock crossings were not checked in this trial.
