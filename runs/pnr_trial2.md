# Whole device, second trial: static against heap placement

The second trial was synthesized from the working tree at commit 789d7aa
(the reworked framer and backlog scanner, the dequeue unit and the extra
receive register, but the old `link_ctrl`). Both placers ran with
seed 1 and `--timing-allow-fail`, side by side.

Synthesis gave 23,360 LUT4, 16,143 flip-flops, 80 PDPW16KD and 78 DP16KD.

## Result

| Clock | Target MHz | Static, routed | Heap, placed estimate |
| --- | --- | --- | --- |
| core_clk | 75 | 69.63 | 57.60 |
| link_clk | 140 | 102.23 | 110.04 |
| grant_word_clk | 140 | 206.48 | 215.80 |
| tx_clk | 125 | 126.82 | 102.15 |
| rx_clk[0..7] | 125 | 99.78 to 141.24 | 97.10 to 169.29 |

The static placer took 160 s and the router 758 s. The heap placer's run was
still routing with 107,000 overused wires after 45 minutes and was stopped,
so its column gives the placement estimates only. Full runs use the static
placer.

```
Warning: Max frequency for clock '$glbnet$core_clk': 69.63 MHz (FAIL at 75.00 MHz)
Warning: Max frequency for clock '$glbnet$link_clk': 102.23 MHz (FAIL at 140.02 MHz)
Warning: Max frequency for clock '$glbnet$rgmii_rxc[7]$TRELLIS_IO_IN': 99.78 MHz (FAIL at 125.00 MHz)
```

## Causes

core_clk: the in-flight list RAM of the old `link_ctrl`, with no output
register, fed the cell manager's free count and issue logic in the same
cycle (14.4 ns). `link_ctrl` now registers the RAM output and its inputs.

link_clk: the transmit FIFO's block RAM output (5.05 ns clock-to-out) fed the
framer's header decision through 3.95 ns of routing (9.8 ns). The RAM output
must reach a register before any logic.

rx_clk[7]: the extra receive register did not help, since the placer put the
last receive register far from the MAC (4.8 ns route) and seven LUT levels
followed it. The MAC's first stage must work from registered signals only.

Hold and the clock crossings were not checked in this trial.
