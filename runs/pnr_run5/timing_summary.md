## build/pnr/seed1 (run time 1296 s)

| Clock | Constraint MHz | Achieved MHz | Slack ns | Met |
| --- | --- | --- | --- | --- |
| $glbnet$core_clk | 75.00 | 74.93 | -0.012 | NO |
| $glbnet$grant_word_clk | 140.02 | 191.86 | 1.930 | yes |
| $glbnet$link_clk | 140.02 | 128.77 | -0.624 | NO |
| $glbnet$rgmii_rxc[0]$TRELLIS_IO_IN | 125.00 | 158.96 | 1.709 | yes |
| $glbnet$rgmii_rxc[1]$TRELLIS_IO_IN | 125.00 | 163.75 | 1.893 | yes |
| $glbnet$rgmii_rxc[2]$TRELLIS_IO_IN | 125.00 | 164.45 | 1.919 | yes |
| $glbnet$rgmii_rxc[3]$TRELLIS_IO_IN | 125.00 | 163.91 | 1.899 | yes |
| $glbnet$rgmii_rxc[4]$TRELLIS_IO_IN | 125.00 | 161.03 | 1.790 | yes |
| $glbnet$rgmii_rxc[5]$TRELLIS_IO_IN | 125.00 | 154.58 | 1.531 | yes |
| $glbnet$rgmii_rxc[6]$TRELLIS_IO_IN | 125.00 | 139.86 | 0.850 | yes |
| $glbnet$rgmii_rxc[7]$TRELLIS_IO_IN | 125.00 | 158.96 | 1.709 | yes |
| $glbnet$tx_clk | 125.00 | 238.10 | 3.800 | yes |

| Resource | Used | Available |
| --- | --- | --- |
| TRELLIS_COMB | 40300 | 83640 |
| TRELLIS_FF | 18846 | 83640 |
| DP16KD | 164 | 208 |
| TRELLIS_IO | 125 | 365 |
| DCCA | 12 | 56 |
| EHXPLLL | 2 | 4 |
| ECLKSYNCB | 2 | 10 |
| CLKDIVF | 2 | 4 |
| ECLKBRIDGECS | 1 | 2 |
| DQSBUFM | 0 | 14 |

hold: PASS (hold: PASS)
clock crossings: FAIL (cdc: FAIL)

## build/pnr/seed2 (run time 794 s)

| Clock | Constraint MHz | Achieved MHz | Slack ns | Met |
| --- | --- | --- | --- | --- |
| $glbnet$core_clk | 75.00 | 79.96 | 0.826 | yes |
| $glbnet$grant_word_clk | 140.02 | 173.79 | 1.388 | yes |
| $glbnet$link_clk | 140.02 | 157.28 | 0.784 | yes |
| $glbnet$rgmii_rxc[0]$TRELLIS_IO_IN | 125.00 | 149.37 | 1.305 | yes |
| $glbnet$rgmii_rxc[1]$TRELLIS_IO_IN | 125.00 | 130.99 | 0.366 | yes |
| $glbnet$rgmii_rxc[2]$TRELLIS_IO_IN | 125.00 | 155.98 | 1.589 | yes |
| $glbnet$rgmii_rxc[3]$TRELLIS_IO_IN | 125.00 | 126.42 | 0.090 | yes |
| $glbnet$rgmii_rxc[4]$TRELLIS_IO_IN | 125.00 | 152.72 | 1.452 | yes |
| $glbnet$rgmii_rxc[5]$TRELLIS_IO_IN | 125.00 | 162.58 | 1.849 | yes |
| $glbnet$rgmii_rxc[6]$TRELLIS_IO_IN | 125.00 | 146.11 | 1.156 | yes |
| $glbnet$rgmii_rxc[7]$TRELLIS_IO_IN | 125.00 | 152.49 | 1.442 | yes |
| $glbnet$tx_clk | 125.00 | 206.31 | 3.153 | yes |

| Resource | Used | Available |
| --- | --- | --- |
| TRELLIS_COMB | 40300 | 83640 |
| TRELLIS_FF | 18846 | 83640 |
| DP16KD | 164 | 208 |
| TRELLIS_IO | 125 | 365 |
| DCCA | 12 | 56 |
| EHXPLLL | 2 | 4 |
| ECLKSYNCB | 2 | 10 |
| CLKDIVF | 2 | 4 |
| ECLKBRIDGECS | 1 | 2 |
| DQSBUFM | 0 | 14 |

hold: PASS (hold: PASS)
clock crossings: FAIL (cdc: FAIL)

## build/pnr/seed3 (run time 1210 s)

| Clock | Constraint MHz | Achieved MHz | Slack ns | Met |
| --- | --- | --- | --- | --- |
| $glbnet$core_clk | 75.00 | 80.94 | 0.978 | yes |
| $glbnet$grant_word_clk | 140.02 | 198.93 | 2.115 | yes |
| $glbnet$link_clk | 140.02 | 159.80 | 0.884 | yes |
| $glbnet$rgmii_rxc[0]$TRELLIS_IO_IN | 125.00 | 149.88 | 1.328 | yes |
| $glbnet$rgmii_rxc[1]$TRELLIS_IO_IN | 125.00 | 140.11 | 0.863 | yes |
| $glbnet$rgmii_rxc[2]$TRELLIS_IO_IN | 125.00 | 158.60 | 1.695 | yes |
| $glbnet$rgmii_rxc[3]$TRELLIS_IO_IN | 125.00 | 155.38 | 1.564 | yes |
| $glbnet$rgmii_rxc[4]$TRELLIS_IO_IN | 125.00 | 164.91 | 1.936 | yes |
| $glbnet$rgmii_rxc[5]$TRELLIS_IO_IN | 125.00 | 160.44 | 1.767 | yes |
| $glbnet$rgmii_rxc[6]$TRELLIS_IO_IN | 125.00 | 148.74 | 1.277 | yes |
| $glbnet$rgmii_rxc[7]$TRELLIS_IO_IN | 125.00 | 155.64 | 1.575 | yes |
| $glbnet$tx_clk | 125.00 | 271.67 | 4.319 | yes |

| Resource | Used | Available |
| --- | --- | --- |
| TRELLIS_COMB | 40300 | 83640 |
| TRELLIS_FF | 18846 | 83640 |
| DP16KD | 164 | 208 |
| TRELLIS_IO | 125 | 365 |
| DCCA | 12 | 56 |
| EHXPLLL | 2 | 4 |
| ECLKSYNCB | 2 | 10 |
| CLKDIVF | 2 | 4 |
| ECLKBRIDGECS | 1 | 2 |
| DQSBUFM | 0 | 14 |

hold: PASS (hold: PASS)
clock crossings: FAIL (cdc: FAIL)

## build/pnr/seed4 (run time 1534 s)

| Clock | Constraint MHz | Achieved MHz | Slack ns | Met |
| --- | --- | --- | --- | --- |
| $glbnet$core_clk | 75.00 | 71.97 | -0.561 | NO |
| $glbnet$grant_word_clk | 140.02 | 193.16 | 1.965 | yes |
| $glbnet$link_clk | 140.02 | 138.45 | -0.081 | NO |
| $glbnet$rgmii_rxc[0]$TRELLIS_IO_IN | 125.00 | 165.70 | 1.965 | yes |
| $glbnet$rgmii_rxc[1]$TRELLIS_IO_IN | 125.00 | 150.76 | 1.367 | yes |
| $glbnet$rgmii_rxc[2]$TRELLIS_IO_IN | 125.00 | 158.55 | 1.693 | yes |
| $glbnet$rgmii_rxc[3]$TRELLIS_IO_IN | 125.00 | 162.68 | 1.853 | yes |
| $glbnet$rgmii_rxc[4]$TRELLIS_IO_IN | 125.00 | 141.56 | 0.936 | yes |
| $glbnet$rgmii_rxc[5]$TRELLIS_IO_IN | 125.00 | 153.28 | 1.476 | yes |
| $glbnet$rgmii_rxc[6]$TRELLIS_IO_IN | 125.00 | 151.45 | 1.397 | yes |
| $glbnet$rgmii_rxc[7]$TRELLIS_IO_IN | 125.00 | 162.23 | 1.836 | yes |
| $glbnet$tx_clk | 125.00 | 204.79 | 3.117 | yes |

| Resource | Used | Available |
| --- | --- | --- |
| TRELLIS_COMB | 40300 | 83640 |
| TRELLIS_FF | 18846 | 83640 |
| DP16KD | 164 | 208 |
| TRELLIS_IO | 125 | 365 |
| DCCA | 12 | 56 |
| EHXPLLL | 2 | 4 |
| ECLKSYNCB | 2 | 10 |
| CLKDIVF | 2 | 4 |
| ECLKBRIDGECS | 1 | 2 |
| DQSBUFM | 0 | 14 |

hold: PASS (hold: PASS)
clock crossings: FAIL (cdc: FAIL)

timing: 0 of 4 runs meet every clock
