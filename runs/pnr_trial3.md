# Whole device, third trial: two seeds

The third trial was synthesized from commit a7ed6a0, with the registered
`link_ctrl`, the VOQ counters, the first-frame CRC fix and the pipelined
framer, and placed and routed with the static placer on seeds 1 and 2 side by
side, with `--timing-allow-fail`.

Synthesis gave 25,044 LUT4, 17,883 flip-flops, 80 PDPW16KD and 84 DP16KD.

## Result

| Clock | Target MHz | Seed 1 | Seed 2 |
| --- | --- | --- | --- |
| core_clk | 75 | 71.62 | 60.99 |
| link_clk | 140 | 122.59 | 131.30 |
| grant_word_clk | 140 | 206.65 | 203.62 |
| tx_clk | 125 | 127.88 | 134.61 |
| rx_clk[0..7], lowest | 125 | 102.77 (port 6) | 108.80 (port 7) |

```
Warning: Max frequency for clock '$glbnet$core_clk': 71.62 MHz (FAIL at 75.00 MHz)
Warning: Max frequency for clock '$glbnet$core_clk': 60.99 MHz (FAIL at 75.00 MHz)
```

## Causes

The `link_ctrl` path of the earlier trials is gone. On both seeds core_clk is
now limited by the port FIFO's block RAM output (5.05 ns clock-to-out, no
output register) feeding the lane's row logic through `data_last` and
`row_push` to a clock enable: 13.96 ns on seed 1 and 16.40 ns on seed 2, of
which 6.1 ns is logic. The port FIFO's core side must read through a
register before any logic, as the transmit FIFO now does.

link_clk is limited inside the framer: ten LUT levels from `take_one`
through `packet_ends`, `take_all` and `held_next` to `fill` (8.16 ns).

The receive clocks still miss on one port per seed. These runs predate the
registered receive decode in `rgmii_rx_io`.

Hold and clock crossings were not checked in this trial.
