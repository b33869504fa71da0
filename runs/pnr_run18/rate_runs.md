# Line rate runs

Commit 0c0bea0, with local changes. 6 runs, 6 at a time, in 6 min 53 s of wall time. Each run settles for 1500 µs and is measured over the next 2000 µs.

5 of 6 runs pass.

## All ports to one VOQ, reset values

| Run | Clocks | Link Gb/s | Figure | Buffer Gb/s | Figure | Backlog cells (first half, second) | Latency ns | Stop ns | Drops | Report age µs (any, from empty) | Wall s per ms | Result |
| --- | --- | --- | --- | --- | --- | --- | --- | --- | --- | --- | --- | --- |
| one_64 | drifting | 6.859 | 6.857 | 12.19 | 12.19 | 57, 57 | 537 | 189 | 0 | 6.9, 0.3 | 29.0 | pass |

Offered and received frames per port, in thousands per second:

| Run | Port 0 | Port 1 | Port 2 | Port 3 | Port 4 | Port 5 | Port 6 | Port 7 |
| --- | --- | --- | --- | --- | --- | --- | --- | --- |
| one_64 | 1488.0 / 1488.0 | 1488.0 / 1488.0 | 1488.0 / 1488.0 | 1488.0 / 1488.5 | 1488.0 / 1488.0 | 1488.0 / 1488.0 | 1488.0 / 1488.0 | 1488.0 / 1488.5 |

## Each port to its own VOQ, reset values

| Run | Clocks | Link Gb/s | Figure | Buffer Gb/s | Figure | Backlog cells (first half, second) | Latency ns | Stop ns | Drops | Report age µs (any, from empty) | Wall s per ms | Result |
| --- | --- | --- | --- | --- | --- | --- | --- | --- | --- | --- | --- | --- |
| own_1518 | drifting | 7.952 | 7.948 | 15.82 | 15.79 | 144, 120 | 679 | - | 0 | 6.0, 5.7 | 30.9 | pass |

Offered and received frames per port, in thousands per second:

| Run | Port 0 | Port 1 | Port 2 | Port 3 | Port 4 | Port 5 | Port 6 | Port 7 |
| --- | --- | --- | --- | --- | --- | --- | --- | --- |
| own_1518 | 81.5 / 81.5 | 81.5 / 81.5 | 81.5 / 81.5 | 81.5 / 81.5 | 81.5 / 81.5 | 81.5 / 81.5 | 81.5 / 81.5 | 81.5 / 81.5 |

## Spread over 512 VOQs, reset values

| Run | Clocks | Link Gb/s | Figure | Buffer Gb/s | Figure | Backlog cells (first half, second) | Latency ns | Stop ns | Drops | Report age µs (any, from empty) | Wall s per ms | Result |
| --- | --- | --- | --- | --- | --- | --- | --- | --- | --- | --- | --- | --- |
| spread_65 | drifting | 7.528 | 7.529 | 12.23 | 12.24 | 676, 662 | 675 | - | 0 | 194.5, 27.3 | 30.9 | pass |
| spread_64 | drifting | 6.862 | 6.857 | 12.19 | 12.19 | 153, 150 | 661 | 189 | 0 | 101.8, 22.4 | 29.8 | miss: sweep report of VOQ 266 while VOQ 430, changed at 5006.287 us, waits |

Offered and received frames per port, in thousands per second:

| Run | Port 0 | Port 1 | Port 2 | Port 3 | Port 4 | Port 5 | Port 6 | Port 7 |
| --- | --- | --- | --- | --- | --- | --- | --- | --- |
| spread_65 | 1471.0 / 1470.5 | 1471.0 / 1470.5 | 1471.0 / 1470.5 | 1471.0 / 1470.5 | 1471.0 / 1470.5 | 1471.0 / 1470.5 | 1471.0 / 1470.5 | 1471.0 / 1470.5 |
| spread_64 | 1488.0 / 1488.0 | 1488.0 / 1488.0 | 1488.0 / 1488.5 | 1488.0 / 1488.0 | 1488.0 / 1488.5 | 1488.0 / 1488.0 | 1488.0 / 1488.0 | 1488.0 / 1488.0 |

## Spread over 512 VOQs, 16 reserved cells and factor 2 for every group

| Run | Clocks | Link Gb/s | Figure | Buffer Gb/s | Figure | Backlog cells (first half, second) | Latency ns | Stop ns | Drops | Report age µs (any, from empty) | Wall s per ms | Result |
| --- | --- | --- | --- | --- | --- | --- | --- | --- | --- | --- | --- | --- |
| spread_65_resv | drifting | 7.529 | 7.529 | 12.23 | 12.24 | 666, 668 | 689 | - | 0 | 196.8, 29.1 | 30.4 | pass |
| spread_mix_resv | drifting | 7.926 | 7.916 | 15.63 | 15.61 | 154, 131 | 688 | - | 0 | 5.9, 5.6 | 32.1 | pass |

Offered and received frames per port, in thousands per second:

| Run | Port 0 | Port 1 | Port 2 | Port 3 | Port 4 | Port 5 | Port 6 | Port 7 |
| --- | --- | --- | --- | --- | --- | --- | --- | --- |
| spread_65_resv | 1471.0 / 1470.5 | 1471.0 / 1470.5 | 1471.0 / 1470.5 | 1471.0 / 1470.5 | 1471.0 / 1470.5 | 1471.0 / 1470.5 | 1471.0 / 1470.5 | 1471.0 / 1470.5 |
| spread_mix_resv | 148.0 / 148.0 | 148.5 / 148.5 | 158.0 / 158.0 | 154.5 / 154.5 | 149.0 / 149.0 | 148.5 / 148.0 | 155.0 / 155.0 | 156.5 / 157.0 |
