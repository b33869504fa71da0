# Line rate runs

These runs drive the whole device under Verilator at line rate on all eight
ports, with a fabric model that chooses every grant from what it receives at
the pins. Every packet is still compared with the reference model word for
word, and every check of the top-level testbench stays on. You run the set
with:

```
tests/tb/rate_runs.sh --cores 10
```

The script builds the testbench once into `build/tb`, runs the 48 runs side
by side, writes `build/rate/record.md` and ends with `N passed, N failed`.
`--short` runs three short runs to check the runner itself, `--build DIR`
moves the build folder, `--plant NAME` passes a planted fault to every run,
and run names select a subset (for example `one_64 spread_mix_fast`).

## Runs

Each pattern is run at 64, 65, 73, 457, 1,518, 1,521 and 1,522 bytes and
with a mix of lengths drawn evenly from 64 to 1,522 bytes:

| Pattern | Mapping, written over SPI |
| --- | --- |
| `one` | VLAN entry 1 of every port to destination 9, so all untagged frames go to VOQ 36 |
| `own` | VLAN entry 1 of port `p` to destination `p + 1`, so each port has its own VOQ |
| `spread` | VLAN entries 100 to 131 of port `p` to destinations `16p` to `16p + 31` (modulo 128), PORT_CFG mapping PCP 0 to 3 to classes 0 to 3; tagged frames step through the 32 VLANs and then the four PCPs, which covers all 512 VOQs, each from two ports |

Every run is made twice. With drifting clocks the receive clocks start at
-90 to +85 ppm and drift at 0.5 ppm/µs within ±95 ppm, and the grant clock
and board reference drift as in every top-level test. The `_fast` runs hold
every receive clock at +100 ppm and the board reference, which clocks the
core and the link, at -100 ppm.

A run settles for 1.5 ms after traffic starts, which is past the settling
time of the backlog over eight VOQs (0.5 to 1.2 ms), and is then measured
over 2 ms. The 64-byte runs with drifting clocks then stop the grant clock
for 2 µs and let the link retrain under traffic. Every run ends with the
usual end checks (backlog reports, delivery of every frame exactly once,
DROPS, FREE_CELLS, VOQ_COUNT of every VOQ used and PORT_STATS of all eight
ports, all read over SPI).

## Fabric policy

The policy (`tests/tb/fabric_pins.cpp`) is the one under which the pacing
simulation keeps line rate: backlog grants, the allowance taken from the
reported cells, and one unsettled grant a VOQ. It grants the next VOQ in
turn whose last grant is settled and which has a backlog report made after
that grant settled, and it gives it 64 bytes for each reported cell, up to
65,535. A grant is settled by a header that leaves less than 64 bytes of
room or by its report word, as the pacing bound already tracks. Events are
numbered in link order, so a report taken after the settling header or
report word was made after every packet of that grant was released. A VOQ
that the bound holds back keeps its turn. The policy reads no probe and
nothing of the reference model. The reference model still feeds every
check, and the measurements below use it only to sample the backlog.

## Checks

| Figure | Check |
| --- | --- |
| offered rate per port | frames started by each PHY in the window, at least 1 Gb/s less 100 ppm and one frame, preamble and gap included |
| received rate per port | frames admitted per port in the window, within 4 frames of those offered |
| link payload | header and payload words at the fabric pins, at least 99 % of the specification's figure for the frames offered less 100 ppm (Line rate: 6.86 Gb/s at 64 bytes, 7.94 Gb/s at 1,518 bytes) |
| buffer | frame bytes admitted and sent, at least 99 % of 16 Gb/s of line rate for the frames offered, less 100 ppm |
| backlog | sampled every microsecond; the largest after the middle of the window exceeds the largest before it by at most 16 packets, and stays within 1,280 cells (the growth rule of the pacing simulation) |
| latency | every grant from its last bit to its first word at the pins, at most 800 ns |
| stop | from the last grant clock edge to training at the pins, at most 500 ns (the device's figure, within the specification's 1 µs) |
| drops | no drop of any cause in the model, and DROPS read over SPI equal to the model |

The 1 % allowance on the link and buffer rates covers the backlog held at
the window edges, which can reach about 400 cells (25 KB) against 2 ms of
traffic (2 MB).

## Results

Commit 6df7e8f. 48 runs, 10 at a time, in 26 min 51 s of wall time. Each run settles for 1500 µs and is measured over the next 2000 µs.

40 of 48 runs pass. Every run over one VOQ and over eight VOQs keeps line
rate with no drop, at every size and with every port at +100 ppm. The
largest backlog was 192 cells over one VOQ and 560 cells over eight (65
bytes), within the pacing simulation's 352 and 792 cells, and the worst
latency was 687 ns. The eight misses are all spread over 512 VOQs and are
described under Findings: 65, 73 and 457 bytes fall short of line rate, a
report waits too long after the grant clock loss at 64 bytes, and the end
check finds stale reports at 64 bytes with +100 ppm.

### All ports to one VOQ

| Run | Clocks | Link Gb/s | Figure | Buffer Gb/s | Figure | Backlog cells (first half, second) | Latency ns | Stop ns | Drops | Wall s per ms | Result |
| --- | --- | --- | --- | --- | --- | --- | --- | --- | --- | --- | --- |
| one_64 | drifting | 6.854 | 6.857 | 12.19 | 12.19 | 56, 56 | 537 | 189 | 0 | 41.0 | pass |
| one_65 | drifting | 7.529 | 7.529 | 12.23 | 12.24 | 132, 130 | 534 | - | 0 | 39.5 | pass |
| one_73 | drifting | 7.569 | 7.570 | 12.56 | 12.56 | 122, 120 | 537 | - | 0 | 41.7 | pass |
| one_457 | drifting | 7.916 | 7.916 | 15.34 | 15.33 | 168, 160 | 531 | - | 0 | 42.1 | pass |
| one_1518 | drifting | 7.946 | 7.948 | 15.81 | 15.79 | 192, 192 | 529 | - | 0 | 42.4 | pass |
| one_1521 | drifting | 7.975 | 7.974 | 15.78 | 15.79 | 192, 192 | 652 | - | 0 | 45.2 | pass |
| one_1522 | drifting | 7.969 | 7.969 | 15.79 | 15.79 | 192, 192 | 531 | - | 0 | 42.4 | pass |
| one_mix | drifting | 7.918 | 7.916 | 15.62 | 15.61 | 191, 182 | 643 | - | 0 | 43.3 | pass |
| one_64_fast | +100 ppm | 6.858 | 6.857 | 12.19 | 12.19 | 56, 56 | 538 | - | 0 | 29.2 | pass |
| one_65_fast | +100 ppm | 7.527 | 7.529 | 12.23 | 12.24 | 132, 134 | 538 | - | 0 | 28.9 | pass |
| one_73_fast | +100 ppm | 7.572 | 7.570 | 12.56 | 12.56 | 120, 122 | 536 | - | 0 | 35.7 | pass |
| one_457_fast | +100 ppm | 7.915 | 7.916 | 15.34 | 15.33 | 176, 168 | 535 | - | 0 | 35.2 | pass |
| one_1518_fast | +100 ppm | 7.946 | 7.948 | 15.81 | 15.79 | 192, 144 | 520 | - | 0 | 32.8 | pass |
| one_1521_fast | +100 ppm | 7.969 | 7.974 | 15.78 | 15.79 | 192, 192 | 647 | - | 0 | 33.1 | pass |
| one_1522_fast | +100 ppm | 7.969 | 7.969 | 15.79 | 15.79 | 192, 192 | 656 | - | 0 | 32.5 | pass |
| one_mix_fast | +100 ppm | 7.918 | 7.917 | 15.62 | 15.61 | 188, 181 | 524 | - | 0 | 31.9 | pass |

Offered and received frames per port, in thousands per second:

| Run | Port 0 | Port 1 | Port 2 | Port 3 | Port 4 | Port 5 | Port 6 | Port 7 |
| --- | --- | --- | --- | --- | --- | --- | --- | --- |
| one_64 | 1488.0 / 1488.0 | 1488.0 / 1488.0 | 1488.0 / 1488.0 | 1488.0 / 1488.5 | 1488.0 / 1488.0 | 1488.0 / 1488.0 | 1488.0 / 1488.0 | 1488.0 / 1488.5 |
| one_65 | 1471.0 / 1470.5 | 1471.0 / 1470.5 | 1471.0 / 1470.5 | 1471.0 / 1470.5 | 1471.0 / 1470.5 | 1471.0 / 1470.5 | 1471.0 / 1470.5 | 1471.0 / 1470.5 |
| one_73 | 1344.0 / 1344.0 | 1344.0 / 1344.0 | 1344.0 / 1344.0 | 1344.0 / 1344.5 | 1344.0 / 1344.0 | 1344.0 / 1344.0 | 1344.0 / 1344.0 | 1344.0 / 1344.5 |
| one_457 | 262.0 / 262.0 | 262.0 / 262.5 | 262.0 / 262.5 | 262.0 / 262.0 | 262.0 / 262.5 | 262.0 / 262.0 | 262.0 / 262.0 | 262.0 / 262.5 |
| one_1518 | 81.5 / 81.5 | 81.5 / 81.5 | 81.5 / 81.5 | 81.5 / 81.5 | 81.5 / 81.5 | 81.5 / 81.5 | 81.5 / 81.5 | 81.5 / 81.5 |
| one_1521 | 81.0 / 81.0 | 81.0 / 81.0 | 81.0 / 81.0 | 81.0 / 81.0 | 81.0 / 81.0 | 81.0 / 81.0 | 81.0 / 81.0 | 81.0 / 81.0 |
| one_1522 | 81.0 / 81.0 | 81.0 / 81.0 | 81.0 / 81.0 | 81.0 / 81.0 | 81.0 / 81.0 | 81.0 / 81.0 | 81.0 / 81.0 | 81.0 / 81.0 |
| one_mix | 148.0 / 148.0 | 148.5 / 148.5 | 158.0 / 158.0 | 154.5 / 154.5 | 149.0 / 149.0 | 148.5 / 148.0 | 155.0 / 155.0 | 156.5 / 157.0 |
| one_64_fast | 1488.0 / 1488.0 | 1488.0 / 1488.0 | 1488.0 / 1488.0 | 1488.0 / 1488.0 | 1488.0 / 1488.0 | 1488.0 / 1488.0 | 1488.0 / 1488.0 | 1488.0 / 1488.0 |
| one_65_fast | 1470.5 / 1470.5 | 1470.5 / 1470.5 | 1470.5 / 1470.0 | 1470.5 / 1470.5 | 1470.5 / 1470.5 | 1470.5 / 1470.0 | 1470.5 / 1470.5 | 1470.5 / 1470.5 |
| one_73_fast | 1344.0 / 1344.0 | 1344.0 / 1344.0 | 1344.0 / 1344.0 | 1344.0 / 1344.0 | 1344.0 / 1344.0 | 1344.0 / 1344.0 | 1344.0 / 1344.0 | 1344.0 / 1344.0 |
| one_457_fast | 262.0 / 262.5 | 262.0 / 262.5 | 262.0 / 262.0 | 262.0 / 262.0 | 262.0 / 262.5 | 262.0 / 262.5 | 262.0 / 262.0 | 262.0 / 262.5 |
| one_1518_fast | 81.5 / 81.5 | 81.5 / 81.5 | 81.5 / 81.5 | 81.5 / 81.5 | 81.5 / 81.5 | 81.5 / 81.5 | 81.5 / 81.5 | 81.5 / 81.5 |
| one_1521_fast | 81.0 / 81.0 | 81.0 / 81.0 | 81.0 / 81.0 | 81.0 / 81.0 | 81.0 / 81.0 | 81.0 / 81.0 | 81.0 / 81.0 | 81.0 / 81.0 |
| one_1522_fast | 81.0 / 81.0 | 81.0 / 81.0 | 81.0 / 81.0 | 81.0 / 81.0 | 81.0 / 81.0 | 81.0 / 81.0 | 81.0 / 81.0 | 81.0 / 81.0 |
| one_mix_fast | 148.0 / 148.0 | 148.5 / 148.5 | 158.0 / 158.0 | 154.5 / 154.5 | 149.0 / 149.0 | 148.0 / 148.0 | 155.0 / 155.0 | 156.5 / 157.0 |

### Each port to its own VOQ

| Run | Clocks | Link Gb/s | Figure | Buffer Gb/s | Figure | Backlog cells (first half, second) | Latency ns | Stop ns | Drops | Wall s per ms | Result |
| --- | --- | --- | --- | --- | --- | --- | --- | --- | --- | --- | --- |
| own_64 | drifting | 6.860 | 6.857 | 12.19 | 12.19 | 42, 45 | 681 | 196 | 0 | 42.1 | pass |
| own_65 | drifting | 7.530 | 7.529 | 12.24 | 12.24 | 560, 560 | 573 | - | 0 | 38.8 | pass |
| own_73 | drifting | 7.571 | 7.570 | 12.56 | 12.56 | 516, 512 | 604 | - | 0 | 45.1 | pass |
| own_457 | drifting | 7.920 | 7.916 | 15.34 | 15.33 | 384, 376 | 546 | - | 0 | 46.8 | pass |
| own_1518 | drifting | 7.952 | 7.948 | 15.82 | 15.79 | 144, 144 | 673 | - | 0 | 45.0 | pass |
| own_1521 | drifting | 7.975 | 7.974 | 15.78 | 15.79 | 144, 120 | 678 | - | 0 | 47.3 | pass |
| own_1522 | drifting | 7.975 | 7.969 | 15.79 | 15.79 | 144, 120 | 662 | - | 0 | 42.7 | pass |
| own_mix | drifting | 7.924 | 7.916 | 15.62 | 15.61 | 135, 125 | 683 | - | 0 | 47.0 | pass |
| own_64_fast | +100 ppm | 6.855 | 6.857 | 12.19 | 12.19 | 43, 43 | 674 | - | 0 | 31.7 | pass |
| own_65_fast | +100 ppm | 7.528 | 7.529 | 12.23 | 12.24 | 558, 558 | 573 | - | 0 | 30.4 | pass |
| own_73_fast | +100 ppm | 7.571 | 7.570 | 12.56 | 12.56 | 512, 514 | 576 | - | 0 | 31.1 | pass |
| own_457_fast | +100 ppm | 7.901 | 7.916 | 15.32 | 15.33 | 264, 320 | 549 | - | 0 | 32.7 | pass |
| own_1518_fast | +100 ppm | 7.946 | 7.948 | 15.81 | 15.79 | 144, 120 | 673 | - | 0 | 32.6 | pass |
| own_1521_fast | +100 ppm | 7.969 | 7.974 | 15.78 | 15.79 | 144, 120 | 678 | - | 0 | 30.7 | pass |
| own_1522_fast | +100 ppm | 7.969 | 7.969 | 15.79 | 15.79 | 120, 120 | 671 | - | 0 | 29.8 | pass |
| own_mix_fast | +100 ppm | 7.923 | 7.917 | 15.62 | 15.61 | 128, 136 | 684 | - | 0 | 30.0 | pass |

Offered and received frames per port, in thousands per second:

| Run | Port 0 | Port 1 | Port 2 | Port 3 | Port 4 | Port 5 | Port 6 | Port 7 |
| --- | --- | --- | --- | --- | --- | --- | --- | --- |
| own_64 | 1488.0 / 1488.0 | 1488.0 / 1488.0 | 1488.0 / 1488.5 | 1488.0 / 1488.0 | 1488.0 / 1488.0 | 1488.0 / 1488.0 | 1488.0 / 1488.0 | 1488.0 / 1488.5 |
| own_65 | 1471.0 / 1470.5 | 1471.0 / 1470.5 | 1471.0 / 1470.5 | 1471.0 / 1470.5 | 1471.0 / 1470.5 | 1471.0 / 1470.5 | 1471.0 / 1470.5 | 1471.0 / 1470.5 |
| own_73 | 1344.0 / 1344.0 | 1344.0 / 1344.0 | 1344.0 / 1344.5 | 1344.0 / 1344.0 | 1344.0 / 1344.0 | 1344.0 / 1344.0 | 1344.0 / 1344.0 | 1344.0 / 1344.5 |
| own_457 | 262.0 / 262.0 | 262.0 / 262.5 | 262.0 / 262.5 | 262.0 / 262.0 | 262.0 / 262.5 | 262.0 / 262.0 | 262.0 / 262.0 | 262.0 / 262.5 |
| own_1518 | 81.5 / 81.5 | 81.5 / 81.5 | 81.5 / 81.5 | 81.5 / 81.5 | 81.5 / 81.5 | 81.5 / 81.5 | 81.5 / 81.5 | 81.5 / 81.5 |
| own_1521 | 81.0 / 81.0 | 81.0 / 81.0 | 81.0 / 81.0 | 81.0 / 81.0 | 81.0 / 81.0 | 81.0 / 81.0 | 81.0 / 81.0 | 81.0 / 81.0 |
| own_1522 | 81.0 / 81.0 | 81.0 / 81.0 | 81.0 / 81.0 | 81.0 / 81.0 | 81.0 / 81.0 | 81.0 / 81.0 | 81.0 / 81.0 | 81.0 / 81.0 |
| own_mix | 148.0 / 148.0 | 148.5 / 148.5 | 158.0 / 158.0 | 154.5 / 154.5 | 149.0 / 149.0 | 148.5 / 148.0 | 155.0 / 155.0 | 156.5 / 157.0 |
| own_64_fast | 1488.0 / 1488.0 | 1488.0 / 1488.0 | 1488.0 / 1488.0 | 1488.0 / 1488.0 | 1488.0 / 1488.0 | 1488.0 / 1488.0 | 1488.0 / 1488.0 | 1488.0 / 1488.0 |
| own_65_fast | 1470.5 / 1470.0 | 1470.5 / 1470.5 | 1470.5 / 1470.5 | 1470.5 / 1470.5 | 1470.5 / 1470.5 | 1470.5 / 1470.5 | 1470.5 / 1470.5 | 1470.5 / 1470.0 |
| own_73_fast | 1344.0 / 1344.0 | 1344.0 / 1344.0 | 1344.0 / 1344.0 | 1344.0 / 1344.0 | 1344.0 / 1344.0 | 1344.0 / 1344.0 | 1344.0 / 1344.0 | 1344.0 / 1344.0 |
| own_457_fast | 262.0 / 262.5 | 262.0 / 262.0 | 262.0 / 262.0 | 262.0 / 262.5 | 262.0 / 262.0 | 262.0 / 262.5 | 262.0 / 262.5 | 262.0 / 262.0 |
| own_1518_fast | 81.5 / 81.5 | 81.5 / 81.5 | 81.5 / 81.5 | 81.5 / 81.5 | 81.5 / 81.5 | 81.5 / 81.5 | 81.5 / 81.5 | 81.5 / 81.5 |
| own_1521_fast | 81.0 / 81.0 | 81.0 / 81.0 | 81.0 / 81.0 | 81.0 / 81.0 | 81.0 / 81.0 | 81.0 / 81.0 | 81.0 / 81.0 | 81.0 / 81.0 |
| own_1522_fast | 81.0 / 81.0 | 81.0 / 81.0 | 81.0 / 81.0 | 81.0 / 81.0 | 81.0 / 81.0 | 81.0 / 81.0 | 81.0 / 81.0 | 81.0 / 81.0 |
| own_mix_fast | 148.0 / 148.0 | 148.5 / 148.5 | 158.0 / 158.0 | 154.5 / 154.5 | 149.0 / 149.0 | 148.0 / 148.0 | 155.0 / 155.0 | 156.5 / 157.0 |

### Spread over 512 VOQs

| Run | Clocks | Link Gb/s | Figure | Buffer Gb/s | Figure | Backlog cells (first half, second) | Latency ns | Stop ns | Drops | Wall s per ms | Result |
| --- | --- | --- | --- | --- | --- | --- | --- | --- | --- | --- | --- |
| spread_64 | drifting | 6.858 | 6.857 | 12.19 | 12.19 | 56, 54 | 650 | 189 | 0 | 44.6 | miss: backlog report of VOQ 227 while VOQ 318, backlogged from empty at 5013.930 us, waits |
| spread_65 | drifting | 5.009 | 7.529 | 8.14 | 12.24 | 2532, 2532 | 572 | - | 14086 | 41.4 | miss: 14086 frames dropped for lack of room |
| spread_73 | drifting | 5.531 | 7.570 | 9.18 | 12.56 | 2532, 2532 | 617 | - | 10129 | 39.8 | miss: 10129 frames dropped for lack of room |
| spread_457 | drifting | 7.629 | 7.916 | 15.01 | 15.33 | 2088, 2488 | 544 | - | 59 | 44.0 | miss: 59 frames dropped for lack of room |
| spread_1518 | drifting | 7.958 | 7.948 | 15.82 | 15.79 | 144, 144 | 680 | - | 0 | 29.8 | pass |
| spread_1521 | drifting | 7.975 | 7.974 | 15.78 | 15.79 | 144, 120 | 670 | - | 0 | 31.0 | pass |
| spread_1522 | drifting | 7.975 | 7.969 | 15.79 | 15.79 | 144, 144 | 671 | - | 0 | 30.0 | pass |
| spread_mix | drifting | 7.926 | 7.916 | 15.63 | 15.61 | 130, 127 | 686 | - | 0 | 33.8 | pass |
| spread_64_fast | +100 ppm | 6.856 | 6.857 | 12.19 | 12.19 | 54, 55 | 651 | - | 0 | 27.1 | miss: VOQ 0 last reported backlog 1, model 0 |
| spread_65_fast | +100 ppm | 4.975 | 7.529 | 8.08 | 12.24 | 2538, 2536 | 578 | - | 14311 | 25.5 | miss: 14311 frames dropped for lack of room |
| spread_73_fast | +100 ppm | 5.507 | 7.570 | 9.14 | 12.56 | 2536, 2534 | 618 | - | 10236 | 27.0 | miss: 10236 frames dropped for lack of room |
| spread_457_fast | +100 ppm | 7.631 | 7.916 | 15.02 | 15.33 | 2072, 2480 | 561 | - | 58 | 25.9 | miss: 58 frames dropped for lack of room |
| spread_1518_fast | +100 ppm | 7.946 | 7.948 | 15.81 | 15.79 | 144, 144 | 671 | - | 0 | 26.9 | pass |
| spread_1521_fast | +100 ppm | 7.975 | 7.974 | 15.78 | 15.79 | 144, 120 | 667 | - | 0 | 26.5 | pass |
| spread_1522_fast | +100 ppm | 7.969 | 7.969 | 15.79 | 15.79 | 144, 144 | 651 | - | 0 | 24.8 | pass |
| spread_mix_fast | +100 ppm | 7.923 | 7.917 | 15.62 | 15.61 | 128, 122 | 687 | - | 0 | 25.0 | pass |

Offered and received frames per port, in thousands per second:

| Run | Port 0 | Port 1 | Port 2 | Port 3 | Port 4 | Port 5 | Port 6 | Port 7 |
| --- | --- | --- | --- | --- | --- | --- | --- | --- |
| spread_64 | 1488.0 / 1488.0 | 1488.0 / 1488.0 | 1488.0 / 1488.5 | 1488.0 / 1488.0 | 1488.0 / 1488.5 | 1488.0 / 1488.0 | 1488.0 / 1488.0 | 1488.0 / 1488.0 |
| spread_65 | 1471.0 / 1202.0 | 1471.0 / 1083.0 | 1471.0 / 1390.5 | 1471.0 / 1262.0 | 1471.0 / 1149.5 | 1471.0 / 816.5 | 1471.0 / 586.0 | 1471.0 / 336.5 |
| spread_73 | 1344.0 / 1156.5 | 1344.0 / 980.5 | 1344.0 / 1318.5 | 1344.0 / 1242.5 | 1344.0 / 1183.5 | 1344.0 / 960.0 | 1344.0 / 657.5 | 1344.0 / 358.0 |
| spread_457 | 262.0 / 262.5 | 262.0 / 262.0 | 262.0 / 262.0 | 262.0 / 262.0 | 262.0 / 262.5 | 262.0 / 262.5 | 262.0 / 262.0 | 262.0 / 249.5 |
| spread_1518 | 81.5 / 81.5 | 81.5 / 81.5 | 81.5 / 81.5 | 81.5 / 81.5 | 81.5 / 81.5 | 81.5 / 81.5 | 81.5 / 81.5 | 81.5 / 81.5 |
| spread_1521 | 81.0 / 81.0 | 81.0 / 81.0 | 81.0 / 81.0 | 81.0 / 81.0 | 81.0 / 81.0 | 81.0 / 81.0 | 81.0 / 81.0 | 81.0 / 81.0 |
| spread_1522 | 81.0 / 81.0 | 81.0 / 81.0 | 81.0 / 81.0 | 81.0 / 81.0 | 81.0 / 81.0 | 81.0 / 81.0 | 81.0 / 81.0 | 81.0 / 81.0 |
| spread_mix | 148.0 / 148.0 | 148.5 / 148.5 | 158.0 / 158.0 | 154.5 / 154.5 | 149.0 / 149.0 | 148.5 / 148.0 | 155.0 / 155.0 | 156.5 / 157.0 |
| spread_64_fast | 1488.0 / 1488.0 | 1488.0 / 1488.0 | 1488.0 / 1488.0 | 1488.0 / 1488.0 | 1488.0 / 1488.0 | 1488.0 / 1488.0 | 1488.0 / 1488.0 | 1488.0 / 1488.0 |
| spread_65_fast | 1470.5 / 1459.5 | 1470.5 / 1399.0 | 1470.5 / 1256.0 | 1470.5 / 1117.0 | 1470.5 / 223.0 | 1470.5 / 7.0 | 1470.5 / 1372.5 | 1470.5 / 937.0 |
| spread_73_fast | 1344.0 / 1344.0 | 1344.0 / 1338.5 | 1344.0 / 1265.0 | 1344.0 / 1099.0 | 1344.0 / 377.0 | 1344.0 / 14.0 | 1344.0 / 1333.5 | 1344.0 / 1052.5 |
| spread_457_fast | 262.0 / 262.5 | 262.0 / 262.5 | 262.0 / 262.0 | 262.0 / 262.0 | 262.0 / 262.0 | 262.0 / 250.0 | 262.0 / 262.5 | 262.0 / 262.5 |
| spread_1518_fast | 81.5 / 81.5 | 81.5 / 81.5 | 81.5 / 81.5 | 81.5 / 81.5 | 81.5 / 81.5 | 81.5 / 81.5 | 81.5 / 81.5 | 81.5 / 81.5 |
| spread_1521_fast | 81.0 / 81.0 | 81.0 / 81.0 | 81.0 / 81.0 | 81.0 / 81.0 | 81.0 / 81.0 | 81.0 / 81.0 | 81.0 / 81.0 | 81.0 / 81.0 |
| spread_1522_fast | 81.0 / 81.0 | 81.0 / 81.0 | 81.0 / 81.0 | 81.0 / 81.0 | 81.0 / 81.0 | 81.0 / 81.0 | 81.0 / 81.0 | 81.0 / 81.0 |
| spread_mix_fast | 148.0 / 148.0 | 148.5 / 148.5 | 158.0 / 158.0 | 154.5 / 154.5 | 149.0 / 149.0 | 148.0 / 148.0 | 155.0 / 155.0 | 156.5 / 157.0 |

## Findings

**Spread over 512 VOQs, 65, 73 and 457 bytes: line rate is not kept.** The
buffer fills and frames are dropped for lack of room:

```
spread_65   rate: link payload 5.009 Gb/s, figure 7.529 Gb/s; buffer 8.139 Gb/s, figure 12.235 Gb/s
spread_65   pacing: 447 grants settled by a header, 6552 by their report word
spread_73   rate: link payload 5.531 Gb/s, figure 7.570 Gb/s; buffer 9.177 Gb/s, figure 12.559 Gb/s
spread_457  rate: link payload 7.629 Gb/s, figure 7.916 Gb/s; buffer 15.010 Gb/s, figure 15.329 Gb/s
spread_457  rate: backlog peak 2088 cells in the first half, 2488 in the second, limit +128
```

The cause is not yet confirmed by a simulation, but the figures follow the
pacing rule's charge for the allowance that the fabric cannot spend. Over
512 VOQs the buffer holds only a few packets per VOQ, so each grant takes
two or three packets. An allowance of 64 bytes a cell leaves `64 c - length`
bytes of room per packet (63 at 65 bytes, 55 at 73 and 457 bytes), so the
grant is settled only by its report word, and until then it is charged
`ceil(R * 79 / 512)` words for that room. Per packet that is 9.7 words on
top of 10 sent at 65 bytes, 8.5 on top of 10 at 73 bytes, 8.5 on top of 59
at 457 bytes and nothing at 64 bytes. The fabric may keep at most 750 ns of
charged words ahead of a grant, while a grant needs `L0 = 600 ns` to start,
so the link can be busy for about 750 ns divided by the ratio of charged to
sent words, against the 600 ns that it needs: 62 % at 65 bytes, 69 % at 73
bytes, 100 % at 457 bytes and 100 % at 64 bytes, against the 67 %, 73 %,
96 % and 100 % measured. Over one and eight VOQs a grant is long enough to
keep the link busy by itself. The specification's Line rate section
promises line rate for backlog grants at every size, but its pacing
simulation covers one and eight VOQs only, and the fabric knows a queue only
in cells. Neither the device nor the policy was changed. The pacing
simulation should be run over 512 VOQs with allowances in cells to confirm
the figure, and the rule or the promise then corrected.

**Backlog report order after a link fault, spread over 512 VOQs at 64
bytes.** After the grant clock loss, the report of a VOQ that rose from
empty waits for over 60 µs while other VOQs are reported:

```
tb: FAIL at 5075242.2 ns: backlog report of VOQ 227 while VOQ 318, backlogged from empty at 5013.930 us, waits
```

The same run with a 1 ms window, traced inside `backlog_scan`, shows the
cause on VOQ 76 (bank 0, row 19). The rewind puts a packet back at
4,005.21 µs (`backlog_was_empty` set, the row queued in the rising list),
and a frame arrives at 4,007.41 µs (2 cells, not rising). The rising pick
at 4,010.00 µs then finds the row's last event not rising
(`report_ok = row_rising` for `KIND_RISING`) and drops it unreported. The
VOQ is left in the changed list, which holds 109 to 122 of the bank's 128
VOQs and is served only when no bank has a rising entry (`choose_kind`), so
it is reported at 4,094.05 µs, 88.8 µs after it rose. The interface
specification (Backlog reports) ranks a VOQ that has changed from empty to
backlogged since its last report first, and gives about 14 µs for the
oldest change. The unit at fault is `backlog_scan`: a rising pick must
report a VOQ that rose since its last report even if a later event was not
rising, and the changed list needs a share of the picks while rising
entries keep arriving. Neither is a one-line change, so the RTL was not
changed.

**Stale backlog reports at the end, spread over 512 VOQs at 64 bytes with
+100 ppm.** The end check compares every VOQ's last report with the model
3 µs after the queues drain, and 107 VOQs still showed 1 cell:

```
tb: FAIL at 5396944.9 ns: VOQ 0 last reported backlog 1, model 0
tb: FAIL at 5396944.9 ns: 107 VOQs with a stale backlog report
```

The last grants release a packet from each of many VOQs at once, and each
change then waits in the changed lists above. The specification allows
about 14 µs for the oldest change, so the end check was early for this
pattern. The rate test now waits 20 µs before its end checks (commit aad9292).
`spread_64_fast` run alone at aad9292 then passes every check
(7,238,669 checks, link payload 6.856 Gb/s, backlog 54 and 55 cells); the
rest of the set was not repeated.

## Learned bytes per cell

The pacing simulation was extended to 32, 128 and 512 VOQs and confirms the
cause above. With 64 bytes a cell over 512 VOQs, 95 % of the grants at 65
and 73 bytes and 92 % at 457 bytes are settled by their report words, and
the backlog grows past the buffer. Over 32 VOQs the same three sizes fall
short. The figures are in the interface specification, Pacing simulation.

The pins-only policy now grants each reported cell at the highest bytes per
cell (`length / ceil(length / 64)`) among the last two blocks of 256 headers
it has taken, rounded up, and 64 bytes a cell before the first header. A
queue of equal packets then gets exactly their bytes, and its grant is
settled by its last header. A first version used the mean bytes per cell of
every header. It was equal at one size, but `spread_mix` fell to 5.210 Gb/s
with 1,142 drops, since a grant below the head packet releases nothing.
`--plant pins_cells` restores 64 bytes a cell, and `spread_65` under it at
d2085fd gives the earlier figures again (5.009 Gb/s, 14,086 drops, 447
grants settled by a header and 6,552 by their report word).

```
spread_65   pacing: 38979 grants settled by a header, 2 by their report word
spread_65   rate: link payload 7.518 Gb/s, figure 7.529 Gb/s; buffer 12.226 Gb/s, figure 12.235 Gb/s
spread_65   rate: backlog peak 1288 cells in the first half, 1368 in the second, limit +32
spread_457  pacing: 8208 grants settled by a header, 74 by their report word
```

| Run | Link Gb/s before | after | Backlog cells before | after | Drops before | after | Result after |
| --- | --- | --- | --- | --- | --- | --- | --- |
| spread_65 | 5.009 | 7.518 | 2532, 2532 | 1288, 1368 | 14086 | 0 | miss: backlog over half the buffer, report order |
| spread_73 | 5.531 | 7.534 | 2532, 2532 | 1044, 1056 | 10129 | 0 | miss: report order only |
| spread_457 | 7.629 | 7.916 | 2088, 2488 | 120, 120 | 59 | 0 | pass |
| spread_mix | 7.926 | 7.918 | 130, 127 | 179, 134 | 0 | 0 | pass |
| one_65 | 7.529 | 7.530 | 132, 130 | 158, 156 | 0 | 0 | pass |
| own_65 | 7.530 | 7.528 | 560, 560 | 114, 104 | 0 | 0 | pass |

The runs were made with `--cores 3` or `--cores 2` at d2085fd (`spread_mix`,
`spread_65`, `spread_73`) and at 259e37d, whose mean equals the highest
figure at one size (`spread_457`, `one_65`, `own_65`). The 65- and 73-byte
runs over 512 VOQs now hold the link rate without drops, but the backlog
stays near half the buffer (over it at 65 bytes, where it also grew by 80
cells) and the report order check fails as under Backlog report order
above. The pacing simulation learns of arrivals at
once and keeps the backlog at 22 cells, so the remaining backlog is taken to
come from the delay of the backlog reports, which was not traced. The other
42 runs of the set were not repeated.

## Sizing

A 64-byte run on eight ports takes about 21 s of wall time per simulated
millisecond alone on the machine (47.5 µs/s over the whole of the long
`backlog_64` test) and 25 to 45 s per millisecond of traffic with ten runs
side by side, as the last column of the tables shows. The end checks take
more simulated time than the traffic: PORT_STATS of all eight ports take
1.3 ms, and in the spread runs VOQ_COUNT of all 512 VOQs takes 6 ms and the
VLAN tables 1.4 ms. A run therefore simulates 7 to 8 ms, or 15 ms over 512
VOQs, and takes 3 to 9 minutes. The set fits in about half of the 60 minutes on 10 cores, so the
window is 2 ms rather than the 1 ms needed.

More Verilator threads make the runs slower, so the runner builds with one.
The testbench spends much of its time in the DPI calls of the PHY, fabric
and probe models, which run on one thread. The same 64-byte run (0.3 ms
settling and 0.3 ms measured, 4 ms simulated in all) gave the same log,
check count and rate record with each build:

| Build | Wall time | CPU time |
| --- | --- | --- |
| `--threads 1` (the default) | 94.6 s | 94.6 s |
| `--threads 2` | 136.1 s | 272.0 s |
| `--threads 4` | 150.8 s | 602.5 s |

## Checks seen to fail

Two planted faults were run with `--short` (0.2 ms settling, 0.2 ms
measured), `rate_figure` at commit 47c5dfb and `pins_slow` at ead1bb9:

| Fault | Runs | Caught by |
| --- | --- | --- |
| `rate_figure`, the link figure raised by a fifth | `one_64`, `own_1518` | `rate: link payload 6.872 Gb/s against the figure 8.229 Gb/s`, and 7.946 against 9.538 |
| `pins_slow`, every grant capped at 8 cells | `one_457` | 371 frames dropped, every port received 11 to 42 frames of 52 offered, link payload 1.945 Gb/s against 7.916, buffer 4.808 Gb/s, backlog 2,560 cells |

Under `pins_slow` the buffer figure was taken from the frames admitted, not
offered, which hid part of the shortfall. It is taken from the frames
offered since commit 6df7e8f.

The first full attempt, at commit ead1bb9 with 9 runs side by side, passed
the 14 one-VOQ and own-VOQ runs at fixed sizes and failed `one_mix` and
`own_mix` with `port 7 offered 0.9816 Gb/s, below line rate`. Port 7 starts
at +85 ppm and ran out of queued frames 37 µs before the end of the window,
because random lengths had a mean above the one that the frame count
assumed. Each port now queues a tenth more frames, and that attempt was
stopped and the set run again.

## Not checked

- The policy waits for a backlog report made after a VOQ's last grant
  settled. When traffic stops, a report that overtook the last header
  leaves the VOQ waiting for the background sweep, about 7 µs a grant, so
  draining after a run is slow. This costs nothing at line rate, where every
  arrival is reported.
- The link and buffer rates are allowed 1 % for the backlog held at the
  window edges. The received rate per port is taken at admission, and the
  grant clock loss runs only in the 64-byte runs with drifting clocks.
- One seed was run. The `_fast` runs hold the receive clocks at +100 ppm and
  the board reference at -100 ppm, but the grant clock still drifts.
