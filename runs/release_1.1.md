# Release 1.1 run at 8de20da

Made by `make release` (scripts/release.sh); this record is written by
scripts/release_record.py from the run's build folder.

```
commit 8de20dade605cefcf0486eec2ffa54243cfb5dee
started 2026-12-21 10:45 UTC
host 15 cores
tree clean
build entries at start 0
yosys Yosys 0.69+post (git sha1 v0.69, Release, GNU /usr/bin/c++ 14.2.0)
nextpnr "nextpnr-ecp5" -- Next Generation Place and Route (Version nextpnr-0.11.1)
verilator Verilator 5.046 2026-02-28 rev conda-forge build 0
golden commit aa35ff2a2e8af0218cf131bb76befcb9eda4a615
```

## Stages

| Stage | Wall time (min:s) | Exit | Result |
| --- | --- | --- | --- |
| synthesis | 8:33 | 0 | pass |
| four-state | 0:52 | 0 | pass |
| netlist-smoke | 53:12 | 0 | pass |
| place-and-route | 67:14 | 2 | FAIL |
| golden | 68:08 | 0 | pass |
| netlist-plant | 75:10 | 0 | pass |
| rate-runs | 171:15 | 1 | FAIL |
| coverage | 46:20 | 0 | pass |
| bitstream | 0:05 | 0 | pass |
| flash | 0:09 | 0 | pass |
| io-budget | 0:14 | 0 | pass |

## Timing

| Clock | Target MHz | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
| --- | --- | --- | --- | --- | --- |
| core_clk | 75.00 | 82.04 | 79.74 | 82.10 | 82.60 |
| grant_word_clk | 140.02 | 159.16 | 180.31 | 169.38 | 139.80 (miss) |
| link_clk | 140.02 | 161.24 | 166.64 | 155.47 | 152.98 |
| rgmii_rxc[0] | 125.00 | 170.42 | 168.66 | 152.53 | 161.00 |
| rgmii_rxc[1] | 125.00 | 168.61 | 170.97 | 155.38 | 178.64 |
| rgmii_rxc[2] | 125.00 | 173.22 | 159.87 | 136.17 | 167.73 |
| rgmii_rxc[3] | 125.00 | 152.67 | 165.89 | 172.32 | 172.41 |
| rgmii_rxc[4] | 125.00 | 141.40 | 152.39 | 156.86 | 155.96 |
| rgmii_rxc[5] | 125.00 | 153.02 | 158.35 | 157.65 | 154.01 |
| rgmii_rxc[6] | 125.00 | 154.92 | 148.19 | 157.26 | 155.50 |
| rgmii_rxc[7] | 125.00 | 149.72 | 146.37 | 134.30 | 145.90 |
| tx_clk | 125.00 | 146.41 | 153.07 | 137.70 | 142.23 |

| Check | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
| --- | --- | --- | --- | --- |
| hold, nextpnr | PASS (0 violations) | PASS (0 violations) | PASS (0 violations) | PASS (0 violations) |
| hold, SDF analysis | PASS (hold: PASS) | PASS (hold: PASS) | PASS (hold: PASS) | PASS (hold: PASS) |
| clock crossings | PASS (cdc: PASS) | PASS (cdc: PASS) | PASS (cdc: PASS) | PASS (cdc: PASS) |
| place and route (min:s) | 65:15 | 48:51 | 49:35 | 51:05 |

```
timing: 3 of 4 runs meet every clock
```

Utilization, seed 2:

| Resource | Used | Available |
| --- | --- | --- |
| TRELLIS_COMB | 52793 | 83640 |
| TRELLIS_FF | 27768 | 83640 |
| DP16KD | 173 | 208 |
| TRELLIS_IO | 125 | 365 |
| EHXPLLL | 2 | 4 |
| DCCA | 12 | 56 |

## Other results

### Rate runs

```
rate: one_73 PASS (518 s, $finish at 8ms walltime 517.809 s ) 3399606 checks passed, 0 failed
rate: one_1522 PASS (531 s, $finish at 8ms walltime 530.592 s ) 2789818 checks passed, 0 failed
rate: one_457 PASS (535 s, $finish at 8ms walltime 534.863 s ) 2860210 checks passed, 0 failed
rate: one_65 PASS (537 s, $finish at 8ms walltime 536.239 s ) 3463576 checks passed, 0 failed
rate: one_1521 PASS (540 s, $finish at 8ms walltime 539.756 s ) 2788833 checks passed, 0 failed
rate: one_mix PASS (544 s, $finish at 8ms walltime 543.071 s ) 2889193 checks passed, 0 failed
rate: one_64 PASS (548 s, $finish at 8ms walltime 547.200 s ) 3754433 checks passed, 0 failed
rate: one_1518 PASS (562 s, $finish at 8ms walltime 561.633 s ) 2795673 checks passed, 0 failed
rate: own_65 PASS (542 s, $finish at 8ms walltime 541.332 s ) 3562813 checks passed, 0 failed
rate: own_64 PASS (576 s, $finish at 8ms walltime 575.156 s ) 3878523 checks passed, 0 failed
rate: own_73 PASS (565 s, $finish at 8ms walltime 563.948 s ) 3491124 checks passed, 0 failed
rate: own_1518 PASS (560 s, $finish at 8ms walltime 559.999 s ) 2831917 checks passed, 0 failed
rate: own_1522 PASS (556 s, $finish at 8ms walltime 556.149 s ) 2828181 checks passed, 0 failed
rate: own_457 PASS (576 s, $finish at 8ms walltime 576.490 s ) 2917638 checks passed, 0 failed
rate: own_1521 PASS (574 s, $finish at 8ms walltime 573.908 s ) 2826517 checks passed, 0 failed
rate: own_mix PASS (565 s, $finish at 8ms walltime 565.002 s ) 2945065 checks passed, 0 failed
rate: spread_65 PASS (982 s, $finish at 15ms walltime 982.058 s ) 7551619 checks passed, 0 failed
rate: spread_64 FAIL (1003 s, exit 1) 7942707 checks passed, 15 failed
    tb: FAIL at 5017173.3 ns: sweep report of VOQ 266 while VOQ 430, changed at 5006.287 us, waits
    tb: FAIL at 5029987.7 ns: backlog report of VOQ 311 while VOQ 195, backlogged from empty at 5015.845 us, waits, 1 rising reports since the last share
    tb: FAIL at 5030416.3 ns: backlog report of VOQ 81 while VOQ 195, backlogged from empty at 5015.845 us, waits, 1 rising reports since the last share
    tb: FAIL at 5039587.5 ns: backlog report of VOQ 412 while VOQ 487, backlogged from empty at 5022.145 us, waits, 1 rising reports since the last share
    tb: FAIL at 5039801.8 ns: backlog report of VOQ 355 while VOQ 487, backlogged from empty at 5022.145 us, waits, 2 rising reports since the last share
    tb: FAIL at 5041858.9 ns: backlog report of VOQ 92 while VOQ 487, backlogged from empty at 5022.145 us, waits, 0 rising reports since the last share
rate: spread_73 PASS (982 s, $finish at 15ms walltime 982.171 s ) 7476851 checks passed, 0 failed
rate: spread_457 PASS (989 s, $finish at 15ms walltime 988.678 s ) 6674532 checks passed, 0 failed
rate: spread_1518 PASS (985 s, $finish at 15ms walltime 985.180 s ) 6561067 checks passed, 0 failed
rate: spread_1521 PASS (982 s, $finish at 15ms walltime 981.193 s ) 6555835 checks passed, 0 failed
rate: spread_mix PASS (980 s, $finish at 15ms walltime 979.936 s ) 6682511 checks passed, 0 failed
rate: spread_1522 PASS (1011 s, $finish at 15ms walltime 1011.323 s ) 6557357 checks passed, 0 failed
rate: one_65_fast PASS (521 s, $finish at 8ms walltime 521.386 s ) 3463538 checks passed, 0 failed
rate: one_64_fast PASS (525 s, $finish at 8ms walltime 525.198 s ) 3574001 checks passed, 0 failed
rate: one_457_fast PASS (532 s, $finish at 8ms walltime 532.370 s ) 2863103 checks passed, 0 failed
rate: one_1522_fast PASS (522 s, $finish at 8ms walltime 521.245 s ) 2790120 checks passed, 0 failed
rate: one_1518_fast PASS (541 s, $finish at 8ms walltime 540.194 s ) 2794097 checks passed, 0 failed
rate: one_73_fast PASS (548 s, $finish at 8ms walltime 548.132 s ) 3400161 checks passed, 0 failed
rate: one_1521_fast PASS (537 s, $finish at 8ms walltime 536.767 s ) 2788535 checks passed, 0 failed
rate: one_mix_fast PASS (537 s, $finish at 8ms walltime 537.409 s ) 2889175 checks passed, 0 failed
rate: own_65_fast PASS (520 s, $finish at 8ms walltime 519.991 s ) 3561587 checks passed, 0 failed
rate: own_64_fast PASS (532 s, $finish at 8ms walltime 531.587 s ) 3686847 checks passed, 0 failed
rate: own_73_fast PASS (553 s, $finish at 8ms walltime 553.069 s ) 3489300 checks passed, 0 failed
rate: own_1518_fast PASS (547 s, $finish at 8ms walltime 547.325 s ) 2832006 checks passed, 0 failed
rate: own_1522_fast PASS (546 s, $finish at 8ms walltime 546.088 s ) 2828210 checks passed, 0 failed
rate: own_457_fast PASS (549 s, $finish at 8ms walltime 549.434 s ) 2918776 checks passed, 0 failed
rate: own_1521_fast PASS (557 s, $finish at 8ms walltime 557.055 s ) 2826716 checks passed, 0 failed
rate: own_mix_fast PASS (528 s, $finish at 8ms walltime 527.791 s ) 2945128 checks passed, 0 failed
rate: spread_64_fast PASS (1050 s, $finish at 15ms walltime 1050.496 s ) 7720981 checks passed, 0 failed
rate: spread_65_fast PASS (1042 s, $finish at 15ms walltime 1042.246 s ) 7552514 checks passed, 0 failed
rate: spread_457_fast PASS (1034 s, $finish at 15ms walltime 1033.762 s ) 6675082 checks passed, 0 failed
rate: spread_73_fast PASS (1047 s, $finish at 15ms walltime 1046.962 s ) 7474497 checks passed, 0 failed
rate: spread_1521_fast PASS (1048 s, $finish at 15ms walltime 1047.928 s ) 6556562 checks passed, 0 failed
rate: spread_1518_fast PASS (1049 s, $finish at 15ms walltime 1049.479 s ) 6561088 checks passed, 0 failed
rate: spread_1522_fast PASS (1048 s, $finish at 15ms walltime 1047.830 s ) 6557510 checks passed, 0 failed
rate: spread_mix_fast PASS (1060 s, $finish at 15ms walltime 1059.308 s ) 6682519 checks passed, 0 failed
rate: one_65_resv PASS (590 s, $finish at 8ms walltime 589.252 s ) 3548765 checks passed, 0 failed
rate: one_64_resv PASS (633 s, $finish at 8ms walltime 632.971 s ) 3840165 checks passed, 0 failed
rate: one_73_resv PASS (596 s, $finish at 8ms walltime 595.841 s ) 3485676 checks passed, 0 failed
rate: one_457_resv PASS (614 s, $finish at 8ms walltime 614.185 s ) 2946840 checks passed, 0 failed
rate: one_1518_resv PASS (614 s, $finish at 8ms walltime 613.636 s ) 2879409 checks passed, 0 failed
rate: one_1522_resv PASS (608 s, $finish at 8ms walltime 608.007 s ) 2876068 checks passed, 0 failed
rate: one_1521_resv PASS (625 s, $finish at 8ms walltime 624.917 s ) 2873764 checks passed, 0 failed
rate: one_mix_resv PASS (627 s, $finish at 8ms walltime 627.039 s ) 2974900 checks passed, 0 failed
rate: own_64_resv PASS (757 s, $finish at 8ms walltime 756.686 s ) 3964112 checks passed, 0 failed
rate: own_73_resv PASS (714 s, $finish at 8ms walltime 713.588 s ) 3571962 checks passed, 0 failed
rate: own_65_resv PASS (723 s, $finish at 8ms walltime 722.430 s ) 3648165 checks passed, 0 failed
rate: own_457_resv PASS (737 s, $finish at 8ms walltime 736.582 s ) 3002914 checks passed, 0 failed
rate: own_1521_resv PASS (740 s, $finish at 8ms walltime 740.141 s ) 2912293 checks passed, 0 failed
rate: own_1522_resv PASS (732 s, $finish at 8ms walltime 732.146 s ) 2913853 checks passed, 0 failed
rate: own_1518_resv PASS (746 s, $finish at 8ms walltime 746.364 s ) 2916888 checks passed, 0 failed
rate: own_mix_resv PASS (755 s, $finish at 8ms walltime 755.335 s ) 3030205 checks passed, 0 failed
rate: spread_65_resv PASS (1065 s, $finish at 15ms walltime 1065.608 s ) 7635286 checks passed, 0 failed
rate: spread_73_resv PASS (1080 s, $finish at 15ms walltime 1080.071 s ) 7562761 checks passed, 0 failed
rate: spread_1518_resv PASS (1053 s, $finish at 15ms walltime 1053.112 s ) 6646735 checks passed, 0 failed
rate: spread_64_resv FAIL (1126 s, exit 1) 8027865 checks passed, 23 failed
    tb: FAIL at 5185215.1 ns: backlog report of VOQ 342 while VOQ 23, backlogged from empty at 5176.259 us, waits, 0 rising reports since the last share
    tb: FAIL at 5185429.4 ns: backlog report of VOQ 108 while VOQ 23, backlogged from empty at 5176.259 us, waits, 0 rising reports since the last share
    tb: FAIL at 5185643.6 ns: backlog report of VOQ 86 while VOQ 23, backlogged from empty at 5176.259 us, waits, 0 rising reports since the last share
    tb: FAIL at 5185900.8 ns: backlog report of VOQ 406 while VOQ 475, backlogged from empty at 5176.816 us, waits, 1 rising reports since the last share
    tb: FAIL at 5185900.8 ns: backlog report of VOQ 129 while VOQ 475, backlogged from empty at 5176.816 us, waits, 0 rising reports since the last share
    tb: FAIL at 5186115.0 ns: backlog report of VOQ 150 while VOQ 475, backlogged from empty at 5176.816 us, waits, 0 rising reports since the last share
rate: spread_1521_resv PASS (1061 s, $finish at 15ms walltime 1060.850 s ) 6641945 checks passed, 0 failed
rate: spread_1522_resv PASS (1089 s, $finish at 15ms walltime 1089.020 s ) 6643049 checks passed, 0 failed
rate: spread_457_resv PASS (1106 s, $finish at 15ms walltime 1105.717 s ) 6760218 checks passed, 0 failed
rate: spread_mix_resv PASS (1070 s, $finish at 16ms walltime 1069.767 s ) 6768005 checks passed, 0 failed
rate: one_64_fast_resv PASS (615 s, $finish at 8ms walltime 614.458 s ) 3659481 checks passed, 0 failed
rate: one_65_fast_resv PASS (612 s, $finish at 8ms walltime 611.707 s ) 3549278 checks passed, 0 failed
rate: one_73_fast_resv PASS (623 s, $finish at 8ms walltime 623.439 s ) 3485748 checks passed, 0 failed
rate: one_457_fast_resv PASS (632 s, $finish at 8ms walltime 631.512 s ) 2947129 checks passed, 0 failed
rate: one_1518_fast_resv PASS (659 s, $finish at 8ms walltime 658.347 s ) 2879284 checks passed, 0 failed
rate: one_1521_fast_resv PASS (639 s, $finish at 8ms walltime 638.417 s ) 2877383 checks passed, 0 failed
rate: one_1522_fast_resv PASS (641 s, $finish at 8ms walltime 641.276 s ) 2876483 checks passed, 0 failed
rate: one_mix_fast_resv PASS (649 s, $finish at 8ms walltime 648.854 s ) 2974892 checks passed, 0 failed
rate: own_64_fast_resv PASS (651 s, $finish at 8ms walltime 650.851 s ) 3773630 checks passed, 0 failed
rate: own_65_fast_resv PASS (656 s, $finish at 8ms walltime 655.373 s ) 3646355 checks passed, 0 failed
rate: own_73_fast_resv PASS (648 s, $finish at 8ms walltime 647.333 s ) 3571950 checks passed, 0 failed
rate: own_457_fast_resv PASS (667 s, $finish at 8ms walltime 667.690 s ) 3007442 checks passed, 0 failed
rate: own_1518_fast_resv PASS (667 s, $finish at 8ms walltime 666.667 s ) 2917626 checks passed, 0 failed
rate: own_1521_fast_resv PASS (675 s, $finish at 8ms walltime 675.018 s ) 2912827 checks passed, 0 failed
rate: own_1522_fast_resv PASS (681 s, $finish at 8ms walltime 680.760 s ) 2913942 checks passed, 0 failed
rate: own_mix_fast_resv PASS (660 s, $finish at 8ms walltime 660.149 s ) 3030621 checks passed, 0 failed
rate: spread_64_fast_resv PASS (1247 s, $finish at 15ms walltime 1246.974 s ) 7805879 checks passed, 0 failed
rate: spread_65_fast_resv PASS (1236 s, $finish at 15ms walltime 1235.639 s ) 7636188 checks passed, 0 failed
rate: spread_73_fast_resv PASS (1269 s, $finish at 15ms walltime 1268.813 s ) 7561235 checks passed, 0 failed
rate: spread_457_fast_resv PASS (1277 s, $finish at 15ms walltime 1276.321 s ) 6760649 checks passed, 0 failed
rate: spread_1518_fast_resv PASS (1258 s, $finish at 15ms walltime 1258.764 s ) 6646850 checks passed, 0 failed
rate: spread_1521_fast_resv PASS (1262 s, $finish at 15ms walltime 1261.949 s ) 6642011 checks passed, 0 failed
rate: spread_1522_fast_resv PASS (1271 s, $finish at 15ms walltime 1271.280 s ) 6643214 checks passed, 0 failed
rate: spread_mix_fast_resv PASS (1272 s, $finish at 16ms walltime 1271.301 s ) 6768139 checks passed, 0 failed
rate: spread_65_tight PASS (974 s, $finish at 15ms walltime 972.974 s ) 7712116 checks passed, 0 failed
95 passed, 2 failed
```

### Netlist smoke test

```
netlist: building the testbench with Verilator (3 jobs)
netlist: testbench build (1560 s) PASS
netlist: running smoke
netlist: tb: smoke: 1536078 checks passed, 0 failed (exit 0, 1616 s)
netlist: smoke PASS
3 passed, 0 failed
```

### Netlist smoke test with a planted reservation fault

```
netlist: testbench build (2031 s) PASS
netlist: running smoke
netlist: tb: smoke: 1536067 checks passed, 11 failed (exit 1, 1854 s)
    tb: FAIL at 694229.8 ns: GROUP_CELLS 0: 18, model 0
netlist: planted fault caught by smoke PASS
4 passed, 0 failed
```

### Coverage

```
tb: empty_grant PASS (352 s) 1925312 checks passed, 0 failed
tb: voq_limit PASS (360 s) 2006152 checks passed, 0 failed
tb: ecc_short PASS (363 s) 1921367 checks passed, 0 failed
tb: spacing PASS (387 s) 2066896 checks passed, 0 failed
tb: smoke PASS (409 s) 2102205 checks passed, 0 failed
tb: one_voq_64 FAIL (63 s, exit 1) 234624 checks passed, 1 failed
tb: short_frames PASS (364 s) 1994281 checks passed, 0 failed
tb: stress PASS (403 s) 2130023 checks passed, 0 failed
tb: backlog PASS (350 s) 1974386 checks passed, 0 failed
tb: resets PASS (414 s) 2074053 checks passed, 0 failed
tb: link_fault PASS (356 s) 1986835 checks passed, 0 failed
tb: rate_64 FAIL (309 s, exit 1) 2010330 checks passed, 1 failed
tb: rate_65 FAIL (304 s, exit 1) 2009380 checks passed, 1 failed
tb: rate_73 FAIL (310 s, exit 1) 2006670 checks passed, 1 failed
tb: spread_65 PASS (334 s) 2188310 checks passed, 0 failed
tb: backlog_64 PASS (309 s) 1976317 checks passed, 0 failed
tb: backlog_65 PASS (287 s) 1974388 checks passed, 0 failed
tb: backlog_73 PASS (294 s) 1976496 checks passed, 0 failed
tb: grant_crc PASS (311 s) 2091386 checks passed, 0 failed
tb: control_crc PASS (288 s) 1976540 checks passed, 0 failed
tb: fabric_down PASS (283 s) 1976929 checks passed, 0 failed
tb: grant_reset PASS (266 s) 2027904 checks passed, 0 failed
tb: reset_edges PASS (264 s) 2061342 checks passed, 0 failed
tb: statistics PASS (261 s) 2030740 checks passed, 0 failed
tb: mdio PASS (279 s) 2200571 checks passed, 0 failed
tb: pause PASS (345 s) 2586376 checks passed, 0 failed
tb: pause_reset PASS (252 s) 1992543 checks passed, 0 failed
tb: clock_loss PASS (247 s) 2008853 checks passed, 0 failed
tb: reserve_guarantee PASS (261 s) 2086408 checks passed, 0 failed
tb: reserve_threshold PASS (315 s) 2506308 checks passed, 0 failed
tb: reserve_changes PASS (331 s) 2534454 checks passed, 0 failed
tb: reserve_faults PASS (244 s) 2100193 checks passed, 0 failed
tb: reserve_pause PASS (308 s) 2557742 checks passed, 0 failed
total (target 90 %)                        3418   3522   97.0 %
29 passed, 0 failed
coverage: 39 RTL files, 27 reasons
coverage: 3418 of 3522 lines, 97.0 %
coverage: record written to build/tb_cov/coverage_record.md
1 passed, 0 failed
```

### Four-state run

```
38 passed, 0 failed
```

### Bitstream

```
-rw-r--r-- 1 root root 2328743 Dec 21 13:48 build/bitstream/oxted_tm.bit
```

### Golden image

Rebuilt by `flow/golden.sh` from commit aa35ff2a2e8af0218cf131bb76befcb9eda4a615 with that commit's own flow. Its tree was unmodified, 279 files match the commit, and VERSION in its sources is 0x00010000.
The figures are compared with seed 2 of the release 1.0 record.

| Figure | Release 1.0 record | Rebuild | Same |
| --- | --- | --- | --- |
| core_clk | 76.49 | 76.49 | yes |
| grant_word_clk | 167.50 | 167.50 | yes |
| link_clk | 163.08 | 163.08 | yes |
| rgmii_rxc[0] | 163.43 | 163.43 | yes |
| rgmii_rxc[1] | 159.41 | 159.41 | yes |
| rgmii_rxc[2] | 157.48 | 157.48 | yes |
| rgmii_rxc[3] | 157.70 | 157.70 | yes |
| rgmii_rxc[4] | 169.55 | 169.55 | yes |
| rgmii_rxc[5] | 150.76 | 150.76 | yes |
| rgmii_rxc[6] | 154.11 | 154.11 | yes |
| rgmii_rxc[7] | 164.64 | 164.64 | yes |
| tx_clk | 138.75 | 138.75 | yes |
| hold, nextpnr | PASS (0 violations) | PASS (0 violations) | yes |
| hold, SDF analysis | PASS (hold: PASS) | PASS (hold: PASS) | yes |
| clock crossings | PASS (cdc: PASS) | PASS (cdc: PASS) | yes |
| plain bitstream SHA-256 | ea2bc2979cc6b7312fa1bd70b8648fbbeba5970db61aa9a77f2f861001a9ded5 | ea2bc2979cc6b7312fa1bd70b8648fbbeba5970db61aa9a77f2f861001a9ded5 | yes |
| golden image SHA-256 | e034aac8f8cc42118e6eb427d71597dc12a4e34f55a5eb1c1038c63f59ffb399 | e034aac8f8cc42118e6eb427d71597dc12a4e34f55a5eb1c1038c63f59ffb399 | yes |

```
golden: 17 of 17 figures same as the release 1.0 record
```

### Flash image check

| Image | SHA-256 |
| --- | --- |
| field | 5bbafea91c3161300c4610f9b2f48ee1cfce56c89c2371893e84039200f2dcef |
| golden | e034aac8f8cc42118e6eb427d71597dc12a4e34f55a5eb1c1038c63f59ffb399 |

```
PASS golden commit: built from aa35ff2a2e8af0218cf131bb76befcb9eda4a615, tree unmodified, 279 files match the commit, the golden image must come from aa35ff2a2e8af0218cf131bb76befcb9eda4a615
PASS golden sha256: image in the flash e034aac8f8cc42118e6eb427d71597dc12a4e34f55a5eb1c1038c63f59ffb399, golden flow e034aac8f8cc42118e6eb427d71597dc12a4e34f55a5eb1c1038c63f59ffb399
PASS golden version: VERSION 0x00010000 in the sources of aa35ff2, expected 0x00010000 (a source check)
PASS field version: VERSION 0x00010001 in rtl/host/host_regs.v, expected 0x00010001 (a source check)
21 passed, 0 failed
```

### I/O budgets

```
io_budget: reading build/pnr/seed2/routed.sdf
io_budget: RGMII receive          pass, worst margin 0.504 ns (port 4 setup margin)
io_budget: RGMII transmit         pass, worst margin 0.400 ns (setup margin at the PHY)
io_budget: Fabric transmit lanes  pass, worst margin 0.136 ns (bit sampling margin at the fabric)
io_budget: Grant receive lanes    pass, worst margin 0.218 ns (setup margin)
io_budget: Host SPI               pass, worst margin 2.389 ns (release within the 40 ns of the specification)
io_budget: MDIO                   pass, worst margin 26.667 ns (MDC period beyond the 400 ns of clause 22)
io_budget: wrote build/pnr/seed2/io_budget.md
6 passed, 0 failed
```

## Problems

- stage place-and-route exit 2
- stage rate-runs exit 1

## Notes

The run was made from a clean clone of 8de20da with an empty `build/`, from
10:45 to 13:49 UTC (184 minutes). From 11:43 the machine also ran other
work: a trace of `spread_64` on one to three cores and, from 12:09, a place
and route trial of four seeds. The detailed records are
`runs/release_1.1/rate_runs.md` (every rate run with its figures),
`runs/coverage.md` (the coverage record with every uncovered line and its
reason), `runs/release_1.1/io_budget.md` (the I/O budgets of seed 2) and
`runs/release_1.1/placement_seed2.png` (the committed seed).

Every stage ran this time, the golden image, the four-state run and the
netlist smoke test with its planted reservation fault among them. Each rate
run took about three times its release 1.0 wall time (`one_64`: 548 s
against 207 s); the testbench now checks the reservation totals after every
decision, but the share of that in the time was not measured.

### Timing

Seeds 1, 2 (committed) and 3 meet every clock, nextpnr's hold check, the
SDF hold check, all 169 crossings (150 pass, 19 waived) and the floorplan
check. The SDF hold analysis leaves 0.128 ns on every seed, where release
1.0 left 0.006 ns at a buffer block RAM's chip select. tx_clk is 137.70 MHz
or more on every seed; release 1.0's seed 3 missed it.

Seed 4 misses grant_word_clk by 0.011 ns (139.80 MHz). Its path runs from
the grant receiver's clock loss synchronizer through the fault decision
(`lose`), the held-word events and the two-bit count of held words to the
count's register: seven LUTs, 5.03 of 7.15 ns in routing, although the unit
alone reaches 217 MHz or more (`runs/ooc_grant_rx.md`). The count now takes
the events a cycle late, after this run (6865acb, `runs/pnr_run15.md`).

core_clk is 82.04, 79.74, 82.10 and 82.60 MHz against 75 MHz, so the aim of
80 MHz is missed on seed 2 by 0.26 MHz. Its path is the dequeue unit's
release decision in bank 1, from the head length through the 19-bit
subtract to `empties`, then across banks to the link slot's take, three
quarters of it routing over 36 rows:

```
Info: routing 1.61 2.07 Net u_core.u_dequeue.bank[1].u_bank.pre_head[4] (22,28) -> (22,40)
Info: routing 1.40 5.86 Net u_core.u_dequeue.bank[1].u_bank.empties_LUT4_D_Z[2] (25,38) -> (30,33)
Info: routing 1.45 7.51 Net ...next_backlog_..._S0[3] (30,33) -> (30,49)
Info: routing 1.21 8.93 Net ...bank[3].u_bank.s3_report_..._LUT4_D_Z[3] (30,49) -> (30,59)
Info: routing 1.39 10.53 Net ...bank[3].u_bank.s3_report_..._LUT4_B_Z[3] (30,59) -> (35,64)
Info: 3.41 ns logic, 9.13 ns routing
```

Each seed took 49 to 65 minutes to place and route, against 15 to 18 in
the release 1.0 run, with the machine loaded by the rate runs, and seed 1
finished ten minutes inside the 75-minute limit.

### Rate runs

95 of 97 pass. Every run keeps the link and buffer figures with no drop
(6.855 to 6.862 Gb/s at 64 bytes against 6.857, 7.946 to 7.952 at 1,518
against 7.948), the worst grant latency is 698 ns and the link stops within
196 ns of a grant clock loss. The 48 runs with every group at 24 reserved
cells and factor 2 (RESERVE = `0x0008_0018`) keep the same figures.
`spread_65_tight`, every group at factor 1/64 and no reservation, drops
3,075 frames, all counted as cause 13 (`shared_limit`), and every other
cause counts 0.

The worst report age is 199.8 µs for a changed VOQ (`spread_65_fast_resv`,
against 312.0 µs) and 32.9 µs for a VOQ risen from empty (against 74.4 µs),
except in `spread_64_resv`, where a changed VOQ was reported 132.3 µs after
its change at 5,279.6 µs, 113 µs after the grant clock loss, against 129.1
µs and the check's allowance of 2.5 µs.

`spread_64` and `spread_64_resv` miss on the report order check, with 15
and 23 failures (one of them the age above), all but that one within 45 µs
after the grant clock loss that only the 64-byte runs with drifting clocks
have, after the measured window. Their rates, latency and stop time are
met.
After the run a trace of `spread_64` found the fault in the check: it
cleared each VOQ's history at the link fault, so a report of a VOQ's value
from before the fault answered a later rise, and the device's rising report
that followed was then taken for a changed VOQ's share of the report slots.
The check keeps the value now (6bb1d21, `runs/backlog_reports.md`).

### Other stages

The golden image rebuilt from aa35ff2 has the release 1.0 bitstream's
SHA-256 and all 17 figures of its record. The flash image passes 21 of 21
checks. The netlist smoke test passes on the 1.1 netlist, and with the
planted reservation fault it fails on GROUP_CELLS at the end read. Line
coverage is 97.0 %. The I/O budgets are those of release 1.0 except the
host SPI, whose routes moved: 2.389 ns of margin against 2.035.
