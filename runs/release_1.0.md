# Release 1.0 run at aa35ff2

Made by `make release` (scripts/release.sh); this record is written by
scripts/release_record.py from the run's build folder.

```
commit aa35ff2a2e8af0218cf131bb76befcb9eda4a615
started 2026-12-21 04:30 UTC
host 15 cores
tree clean
build entries at start 0
yosys Yosys 0.69+post (git sha1 v0.69, Release, GNU /usr/bin/c++ 14.2.0)
nextpnr "nextpnr-ecp5" -- Next Generation Place and Route (Version nextpnr-0.11.1)
verilator Verilator 5.046 2026-02-28 rev conda-forge build 0
```

## Stages

| Stage | Wall time (min:s) | Exit | Result |
| --- | --- | --- | --- |
| synthesis | 3:15 | 0 | pass |
| netlist-smoke | 14:38 | 0 | pass |
| place-and-route | 19:06 | 2 | FAIL |
| coverage | 16:29 | 0 | pass |
| rate-runs | 37:33 | 1 | FAIL |
| bitstream | 0:02 | 0 | pass |
| flash | 0:05 | 0 | pass |
| io-budget | 0:04 | 0 | pass |

## Timing

| Clock | Target MHz | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
| --- | --- | --- | --- | --- | --- |
| core_clk | 75.00 | 80.75 | 76.49 | 77.29 | 81.60 |
| grant_word_clk | 140.02 | 160.33 | 167.50 | 150.17 | 152.09 |
| link_clk | 140.02 | 158.58 | 163.08 | 164.58 | 150.60 |
| rgmii_rxc[0] | 125.00 | 158.83 | 163.43 | 167.73 | 164.39 |
| rgmii_rxc[1] | 125.00 | 143.64 | 159.41 | 162.63 | 156.45 |
| rgmii_rxc[2] | 125.00 | 160.64 | 157.48 | 142.82 | 147.89 |
| rgmii_rxc[3] | 125.00 | 159.44 | 157.70 | 159.67 | 152.88 |
| rgmii_rxc[4] | 125.00 | 165.04 | 169.55 | 157.36 | 165.54 |
| rgmii_rxc[5] | 125.00 | 165.67 | 150.76 | 154.37 | 146.58 |
| rgmii_rxc[6] | 125.00 | 163.69 | 154.11 | 169.46 | 166.53 |
| rgmii_rxc[7] | 125.00 | 148.39 | 164.64 | 146.39 | 153.19 |
| tx_clk | 125.00 | 136.35 | 138.75 | 124.61 (miss) | 144.24 |

| Check | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
| --- | --- | --- | --- | --- |
| hold, nextpnr | PASS (0 violations) | PASS (0 violations) | PASS (0 violations) | PASS (0 violations) |
| hold, SDF analysis | PASS (hold: PASS) | PASS (hold: PASS) | PASS (hold: PASS) | PASS (hold: PASS) |
| clock crossings | PASS (cdc: PASS) | PASS (cdc: PASS) | PASS (cdc: PASS) | PASS (cdc: PASS) |
| place and route (min:s) | 18:20 | 18:13 | 17:37 | 15:13 |

```
timing: 3 of 4 runs meet every clock
```

Utilization, seed 2:

| Resource | Used | Available |
| --- | --- | --- |
| TRELLIS_COMB | 50813 | 83640 |
| TRELLIS_FF | 27268 | 83640 |
| DP16KD | 173 | 208 |
| TRELLIS_IO | 125 | 365 |
| EHXPLLL | 2 | 4 |
| DCCA | 12 | 56 |

## Other results

### Rate runs

```
rate: one_1521 PASS (190 s, $finish at 7ms walltime 189.107 s ) 2534429 checks passed, 0 failed
rate: one_65 PASS (190 s, $finish at 7ms walltime 189.639 s ) 3120384 checks passed, 0 failed
rate: one_457 PASS (195 s, $finish at 7ms walltime 194.754 s ) 2593002 checks passed, 0 failed
rate: one_1522 PASS (198 s, $finish at 7ms walltime 197.061 s ) 2534356 checks passed, 0 failed
rate: one_1518 PASS (198 s, $finish at 7ms walltime 197.974 s ) 2538794 checks passed, 0 failed
rate: one_73 PASS (202 s, $finish at 7ms walltime 201.711 s ) 3064896 checks passed, 0 failed
rate: one_64 PASS (207 s, $finish at 8ms walltime 206.386 s ) 3399338 checks passed, 0 failed
rate: own_457 PASS (189 s, $finish at 7ms walltime 188.175 s ) 2642183 checks passed, 0 failed
rate: own_65 PASS (195 s, $finish at 7ms walltime 194.970 s ) 3190697 checks passed, 0 failed
rate: one_mix PASS (200 s, $finish at 8ms walltime 200.688 s ) 2628007 checks passed, 0 failed
rate: own_73 PASS (194 s, $finish at 7ms walltime 194.733 s ) 3136437 checks passed, 0 failed
rate: own_64 PASS (212 s, $finish at 8ms walltime 211.923 s ) 3492648 checks passed, 0 failed
rate: own_1518 PASS (201 s, $finish at 7ms walltime 201.279 s ) 2570327 checks passed, 0 failed
rate: own_1521 PASS (213 s, $finish at 7ms walltime 213.387 s ) 2565266 checks passed, 0 failed
rate: own_1522 PASS (178 s, $finish at 7ms walltime 178.266 s ) 2566779 checks passed, 0 failed
rate: own_mix PASS (184 s, $finish at 8ms walltime 183.614 s ) 2676470 checks passed, 0 failed
rate: spread_65 FAIL (345 s, exit 1) 7136618 checks passed, 451 failed
    tb: FAIL at 1618444.9 ns: backlog report of VOQ 52 while VOQ 120, backlogged from empty at 1607.431 us, waits, 2 rising reports since the last share
    tb: FAIL at 1628515.8 ns: backlog report of VOQ 445 while VOQ 253, backlogged from empty at 1619.388 us, waits, 2 rising reports since the last share
    tb: FAIL at 1628730.1 ns: backlog report of VOQ 448 while VOQ 253, backlogged from empty at 1619.388 us, waits, 0 rising reports since the last share
    tb: FAIL at 1646814.3 ns: backlog report of VOQ 230 while VOQ 486, backlogged from empty at 1637.087 us, waits, 1 rising reports since the last share
    tb: FAIL at 1646814.3 ns: backlog report of VOQ 260 while VOQ 42, backlogged from empty at 1637.344 us, waits, 1 rising reports since the last share
    tb: FAIL at 1646814.3 ns: backlog report of VOQ 215 while VOQ 302, backlogged from empty at 1638.029 us, waits, 2 rising reports since the last share
rate: spread_73 FAIL (356 s, exit 1) 7073544 checks passed, 460 failed
    tb: FAIL at 1638800.7 ns: backlog report of VOQ 377 while VOQ 185, backlogged from empty at 1629.759 us, waits, 1 rising reports since the last share
    tb: FAIL at 1678142.1 ns: backlog report of VOQ 400 while VOQ 446, backlogged from empty at 1666.099 us, waits, 2 rising reports since the last share
    tb: FAIL at 1682470.8 ns: backlog report of VOQ 419 while VOQ 227, backlogged from empty at 1673.042 us, waits, 2 rising reports since the last share
    tb: FAIL at 1682685.1 ns: backlog report of VOQ 50 while VOQ 227, backlogged from empty at 1673.042 us, waits, 0 rising reports since the last share
    tb: FAIL at 1699614.8 ns: backlog report of VOQ 145 while VOQ 371, backlogged from empty at 1687.528 us, waits, 2 rising reports since the last share
    tb: FAIL at 1704200.9 ns: backlog report of VOQ 243 while VOQ 443, backlogged from empty at 1689.157 us, waits, 0 rising reports since the last share
rate: spread_457 PASS (358 s, $finish at 15ms walltime 358.583 s ) 6384745 checks passed, 0 failed
rate: spread_64 FAIL (380 s, exit 1) 7492149 checks passed, 166 failed
    tb: FAIL at 1979902.1 ns: backlog report of VOQ 274 while VOQ 309, backlogged from empty at 1971.116 us, waits, 0 rising reports since the last share
    tb: FAIL at 2002059.0 ns: backlog report of VOQ 275 while VOQ 182, backlogged from empty at 1992.845 us, waits, 2 rising reports since the last share
    tb: FAIL at 2002273.3 ns: backlog report of VOQ 369 while VOQ 182, backlogged from empty at 1992.845 us, waits, 0 rising reports since the last share
    tb: FAIL at 2045042.1 ns: backlog report of VOQ 77 while VOQ 48, backlogged from empty at 2035.185 us, waits, 0 rising reports since the last share
    tb: FAIL at 2171899.2 ns: backlog report of VOQ 331 while VOQ 46, backlogged from empty at 2163.285 us, waits, 0 rising reports since the last share
    tb: FAIL at 2219001.5 ns: backlog report of VOQ 341 while VOQ 440, backlogged from empty at 2208.586 us, waits, 2 rising reports since the last share
rate: spread_1518 PASS (360 s, $finish at 15ms walltime 359.916 s ) 6299414 checks passed, 0 failed
rate: spread_1521 PASS (366 s, $finish at 15ms walltime 365.964 s ) 6294188 checks passed, 0 failed
rate: one_64_fast PASS (178 s, $finish at 7ms walltime 178.772 s ) 3230403 checks passed, 0 failed
rate: spread_1522 PASS (365 s, $finish at 15ms walltime 364.923 s ) 6295825 checks passed, 0 failed
rate: one_65_fast PASS (181 s, $finish at 7ms walltime 181.342 s ) 3120932 checks passed, 0 failed
rate: one_73_fast PASS (181 s, $finish at 7ms walltime 181.210 s ) 3064821 checks passed, 0 failed
rate: one_457_fast PASS (186 s, $finish at 7ms walltime 185.623 s ) 2595384 checks passed, 0 failed
rate: spread_mix PASS (340 s, $finish at 15ms walltime 339.893 s ) 6409541 checks passed, 0 failed
rate: one_1518_fast PASS (169 s, $finish at 7ms walltime 169.005 s ) 2539203 checks passed, 0 failed
rate: one_1521_fast PASS (171 s, $finish at 7ms walltime 170.591 s ) 2533655 checks passed, 0 failed
rate: one_1522_fast PASS (171 s, $finish at 7ms walltime 171.247 s ) 2534836 checks passed, 0 failed
rate: own_64_fast PASS (162 s, $finish at 7ms walltime 161.499 s ) 3313293 checks passed, 0 failed
rate: one_mix_fast PASS (172 s, $finish at 8ms walltime 171.631 s ) 2628041 checks passed, 0 failed
rate: own_65_fast PASS (161 s, $finish at 7ms walltime 160.824 s ) 3192889 checks passed, 0 failed
rate: own_73_fast PASS (162 s, $finish at 7ms walltime 161.874 s ) 3135705 checks passed, 0 failed
rate: own_457_fast PASS (172 s, $finish at 7ms walltime 172.039 s ) 2643333 checks passed, 0 failed
rate: own_1518_fast PASS (170 s, $finish at 7ms walltime 170.187 s ) 2570388 checks passed, 0 failed
rate: own_1521_fast PASS (171 s, $finish at 7ms walltime 170.573 s ) 2565276 checks passed, 0 failed
rate: own_1522_fast PASS (175 s, $finish at 7ms walltime 175.453 s ) 2566875 checks passed, 0 failed
rate: own_mix_fast PASS (175 s, $finish at 8ms walltime 174.964 s ) 2676733 checks passed, 0 failed
rate: spread_64_fast FAIL (319 s, exit 1) 7287107 checks passed, 110 failed
    tb: FAIL at 1894400.5 ns: backlog report of VOQ 469 while VOQ 373, backlogged from empty at 1885.273 us, waits, 0 rising reports since the last share
    tb: FAIL at 1938285.2 ns: backlog report of VOQ 276 while VOQ 511, backlogged from empty at 1929.456 us, waits, 0 rising reports since the last share
    tb: FAIL at 1938756.7 ns: backlog report of VOQ 212 while VOQ 191, backlogged from empty at 1929.499 us, waits, 1 rising reports since the last share
    tb: FAIL at 1938971.0 ns: backlog report of VOQ 250 while VOQ 191, backlogged from empty at 1929.499 us, waits, 0 rising reports since the last share
    tb: FAIL at 2001844.7 ns: backlog report of VOQ 207 while VOQ 498, backlogged from empty at 1991.902 us, waits, 0 rising reports since the last share
    tb: FAIL at 2044142.1 ns: backlog report of VOQ 92 while VOQ 48, backlogged from empty at 2035.014 us, waits, 0 rising reports since the last share
rate: spread_65_fast FAIL (312 s, exit 1) 7136596 checks passed, 621 failed
    tb: FAIL at 1626930.2 ns: backlog report of VOQ 117 while VOQ 501, backlogged from empty at 1617.802 us, waits, 2 rising reports since the last share
    tb: FAIL at 1627144.4 ns: backlog report of VOQ 415 while VOQ 501, backlogged from empty at 1617.802 us, waits, 0 rising reports since the last share
    tb: FAIL at 1627144.4 ns: backlog report of VOQ 162 while VOQ 185, backlogged from empty at 1618.573 us, waits, 1 rising reports since the last share
    tb: FAIL at 1660742.2 ns: backlog report of VOQ 460 while VOQ 494, backlogged from empty at 1648.957 us, waits, 2 rising reports since the last share
    tb: FAIL at 1668070.6 ns: backlog report of VOQ 272 while VOQ 295, backlogged from empty at 1658.728 us, waits, 0 rising reports since the last share
    tb: FAIL at 1668070.6 ns: backlog report of VOQ 167 while VOQ 295, backlogged from empty at 1658.728 us, waits, 0 rising reports since the last share
rate: spread_73_fast FAIL (309 s, exit 1) 7074733 checks passed, 388 failed
    tb: FAIL at 1700772.0 ns: backlog report of VOQ 273 while VOQ 235, backlogged from empty at 1686.328 us, waits, 2 rising reports since the last share
    tb: FAIL at 1716758.9 ns: backlog report of VOQ 473 while VOQ 404, backlogged from empty at 1706.601 us, waits, 0 rising reports since the last share
    tb: FAIL at 1726830.7 ns: backlog report of VOQ 476 while VOQ 244, backlogged from empty at 1712.387 us, waits, 0 rising reports since the last share
    tb: FAIL at 1764972.2 ns: backlog report of VOQ 270 while VOQ 398, backlogged from empty at 1752.716 us, waits, 1 rising reports since the last share
    tb: FAIL at 1765229.3 ns: backlog report of VOQ 274 while VOQ 402, backlogged from empty at 1753.444 us, waits, 1 rising reports since the last share
    tb: FAIL at 1765229.3 ns: backlog report of VOQ 489 while VOQ 402, backlogged from empty at 1753.444 us, waits, 1 rising reports since the last share
rate: spread_457_fast PASS (314 s, $finish at 15ms walltime 314.071 s ) 6385018 checks passed, 0 failed
rate: spread_1518_fast PASS (321 s, $finish at 15ms walltime 321.268 s ) 6299605 checks passed, 0 failed
rate: spread_1521_fast PASS (316 s, $finish at 15ms walltime 315.881 s ) 6294288 checks passed, 0 failed
rate: spread_1522_fast PASS (317 s, $finish at 15ms walltime 316.822 s ) 6295982 checks passed, 0 failed
rate: spread_mix_fast PASS (298 s, $finish at 15ms walltime 297.762 s ) 6409651 checks passed, 0 failed
42 passed, 6 failed
```

### Netlist smoke test

```
netlist: building the testbench with Verilator (3 jobs)
netlist: testbench build (521 s) PASS
netlist: running smoke
netlist: tb: smoke: 1359957 checks passed, 0 failed (exit 0, 350 s)
netlist: smoke PASS
3 passed, 0 failed
```

### Coverage

```
tb: empty_grant PASS (72 s) 1676225 checks passed, 0 failed
tb: ecc_short PASS (76 s) 1672174 checks passed, 0 failed
tb: voq_limit PASS (77 s) 1756950 checks passed, 0 failed
tb: smoke PASS (85 s) 1853036 checks passed, 0 failed
tb: spacing PASS (86 s) 1817657 checks passed, 0 failed
tb: one_voq_64 FAIL (13 s, exit 1) 233457 checks passed, 1 failed
tb: short_frames PASS (74 s) 1743428 checks passed, 0 failed
tb: resets PASS (79 s) 1824295 checks passed, 0 failed
tb: stress PASS (84 s) 1880326 checks passed, 0 failed
tb: backlog PASS (72 s) 1722861 checks passed, 0 failed
tb: link_fault PASS (71 s) 1737023 checks passed, 0 failed
tb: rate_64 FAIL (70 s, exit 1) 1759131 checks passed, 1 failed
tb: rate_73 FAIL (70 s, exit 1) 1755109 checks passed, 1 failed
tb: rate_65 FAIL (71 s, exit 1) 1757866 checks passed, 1 failed
tb: spread_65 PASS (81 s) 1936721 checks passed, 0 failed
tb: backlog_64 PASS (71 s) 1724816 checks passed, 0 failed
tb: backlog_65 PASS (71 s) 1722863 checks passed, 0 failed
tb: backlog_73 PASS (70 s) 1724984 checks passed, 0 failed
tb: grant_crc PASS (81 s) 1842081 checks passed, 0 failed
tb: fabric_down PASS (71 s) 1727257 checks passed, 0 failed
tb: control_crc PASS (72 s) 1726862 checks passed, 0 failed
tb: grant_reset PASS (72 s) 1778560 checks passed, 0 failed
tb: reset_edges PASS (78 s) 1811902 checks passed, 0 failed
tb: statistics PASS (75 s) 1781390 checks passed, 0 failed
tb: mdio PASS (81 s) 1951440 checks passed, 0 failed
tb: pause PASS (111 s) 2336778 checks passed, 0 failed
tb: pause_reset PASS (93 s) 1743231 checks passed, 0 failed
tb: clock_loss PASS (86 s) 1759537 checks passed, 0 failed
total (target 90 %)                        3222   3326   96.9 %
24 passed, 0 failed
coverage: 39 RTL files, 27 reasons
coverage: 3222 of 3326 lines, 96.9 %
coverage: record written to build/tb_cov/coverage_record.md
1 passed, 0 failed
```

### Bitstream

```
-rw-r--r-- 1 root root 2328743 Dec 21 05:10 build/bitstream/oxted_tm.bit
```

### Flash image check

```
info golden: ctrl0 0x40100000, multiboot on, SPI mode 0x49
PASS no overlap: field ends 0x2389A7, golden ends 0x6389A7, erased up to the next region
PASS inside the flash: last image byte 0x6389A6, jump page 0x7FFF00, flash end 0x7FFFFF
17 passed, 0 failed
```

### I/O budgets

```
io_budget: reading build/pnr/seed2/routed.sdf
io_budget: RGMII receive          pass, worst margin 0.504 ns (port 4 setup margin)
io_budget: RGMII transmit         pass, worst margin 0.400 ns (setup margin at the PHY)
io_budget: Fabric transmit lanes  pass, worst margin 0.136 ns (bit sampling margin at the fabric)
io_budget: Grant receive lanes    pass, worst margin 0.218 ns (setup margin)
io_budget: Host SPI               pass, worst margin 2.035 ns (release within the 40 ns of the specification)
io_budget: MDIO                   pass, worst margin 26.667 ns (MDC period beyond the 400 ns of clause 22)
io_budget: wrote build/pnr/seed2/io_budget.md
6 passed, 0 failed
```

## Problems

- stage place-and-route exit 2
- stage rate-runs exit 1

## Notes

The run was made from a clean clone of aa35ff2 with an empty `build/`, on
a machine that was also running other work for part of the time. The
detailed records are `runs/release_1.0/rate_runs.md` (every rate run with
its figures), `runs/coverage.md` (the coverage record with every uncovered
line and its reason), `runs/release_1.0/io_budget.md` (the I/O budgets of
seed 2) and `runs/release_1.0/placement_seed2.png` (the committed seed).

Seeds 1, 2 (committed) and 4 meet every clock, nextpnr's hold check, the
SDF hold check and all 153 crossings (134 pass, 19 waived). Seed 3 misses
tx_clk by 0.025 ns (124.61 MHz): one flip-flop of port 2's PAUSE
transmitter (`field`, reset through its LSR input) was placed 24 columns
from the rest of its unit, 2.95 ns of routing, while the unit alone reaches
187 MHz (`runs/ooc_pause.md`). The SDF hold analysis leaves 0.006 ns on
seeds 1 to 3, at a shared buffer block RAM's chip select.

core_clk is 80.75, 76.49, 77.29 and 81.60 MHz against 75 MHz, so the aim of
80 MHz on every seed is met on seeds 1 and 4 only (`runs/pnr_run12.md`
gives the limiting paths, routing across the core from the cell manager and
from ingress lane 0 to port 0's FIFO).

Six rate runs miss, all over 512 VOQs at 64, 65 and 73 bytes, with both
clock settings, and all on the backlog report order check alone: the link
and buffer rates, the received rates, the backlog, the latency and the stop
time meet their figures and no frame is dropped. The check failed a changed
VOQ's report that passed a VOQ risen from empty with fewer than three rising
reports since the previous pass, and in `spread_65` it held VOQ 362 as
risen and unreported for 116 µs.

`spread_65` was then traced at aa35ff2 in a scratch copy with `$display`
lines in the scanner and the check (not committed), from 1,600 to 1,945 µs.
The failures are the check's:

- VOQ 362 had a release (2 to 0 cells) and an admission (0 to 2 cells)
  logged at the same instant, 1,822,314.4 ns, in that order. The scanner
  saw the admission first (1,822,339.5 ns, 4 cells, not rising) and the
  release after it, so the VOQ never went empty in the device and rightly
  waited as a changed VOQ. The check took it as risen.
- In the other failures a changed VOQ's pick reported 0 cells just before
  the VOQ rose (VOQ 20: picked at 1,851,274.2 ns, risen at 1,851,802.1 ns,
  report at the pins at 1,854,351.5 ns). That report cleared the check's
  rising entry, so the device's rising report at 1,858,959.3 ns was taken
  for a changed one, and the next changed report failed too.
- All 3,451 rising pushes in the window were answered by a rising report
  within 14.6 µs, and no rising pick reported nothing.

The trace also found a weakness. Picks are paced by the report output,
about 12.7 M/s, and a VOQ that rises keeps its stale changed entry, whose
pick reports nothing (662 of 1,097 changed picks in the window). VOQ 362
therefore waited over 116 µs as a changed VOQ. The specification's figure
of about 14 µs is worked for 1,521-byte frames only, and its bound of
6 x 511 picks assumes a pick every cycle. The check and the scanner were
not changed for this release.

The netlist smoke test ran without a planted fault here. Its planted fault
was shown failing at an earlier commit (`runs/netlist_smoke.md`).
