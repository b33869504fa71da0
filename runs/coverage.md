# Line coverage of the RTL by the top-level testbench

This record is written by `scripts/coverage_record.py` at commit 95315b6 from the merged
coverage of `tests/tb/run.sh --coverage` and the reasons in
`tests/tb/coverage_reasons.txt`. It counts Verilator's line coverage of
every file under `rtl/`, the primitive models in `rtl/sim` excluded. You
make it again with:

```
tests/tb/run.sh --coverage
scripts/coverage_record.py --commit $(git rev-parse --short HEAD)
```

Line coverage is 97.4 % (3472 of 3565 lines) against the target of 90 %.

| Unit (file) | Hit | Lines | Cover |
| --- | ---: | ---: | ---: |
| `rtl/common/async_fifo.v` | 35 | 35 | 100.0 % |
| `rtl/common/crc_lib.vh` | 10 | 40 | 25.0 % |
| `rtl/common/reset_pair.v` | 4 | 4 | 100.0 % |
| `rtl/common/reset_sync.v` | 4 | 4 | 100.0 % |
| `rtl/common/sync_bit.v` | 7 | 7 | 100.0 % |
| `rtl/core/backlog_scan.v` | 199 | 199 | 100.0 % |
| `rtl/core/cell_manager.v` | 349 | 349 | 100.0 % |
| `rtl/core/core.v` | 56 | 56 | 100.0 % |
| `rtl/core/dequeue.v` | 51 | 51 | 100.0 % |
| `rtl/core/dequeue_bank.v` | 247 | 248 | 99.6 % |
| `rtl/core/dequeue_slot.v` | 20 | 20 | 100.0 % |
| `rtl/core/fault_events.v` | 33 | 33 | 100.0 % |
| `rtl/core/ingress_lane.v` | 176 | 176 | 100.0 % |
| `rtl/core/link_ctrl.v` | 197 | 203 | 97.0 % |
| `rtl/core/pause_ctrl.v` | 37 | 37 | 100.0 % |
| `rtl/core/reader.v` | 189 | 189 | 100.0 % |
| `rtl/core/shared_buffer.v` | 75 | 75 | 100.0 % |
| `rtl/host/host_pins.v` | 2 | 2 | 100.0 % |
| `rtl/host/host_regs.v` | 261 | 261 | 100.0 % |
| `rtl/host/host_spi.v` | 57 | 58 | 98.3 % |
| `rtl/host/mdio_master.v` | 54 | 54 | 100.0 % |
| `rtl/host/port_counters.v` | 137 | 137 | 100.0 % |
| `rtl/host/voq_counters.v` | 97 | 98 | 99.0 % |
| `rtl/link/framer.v` | 269 | 289 | 93.1 % |
| `rtl/link/gearing_start.v` | 47 | 56 | 83.9 % |
| `rtl/link/grant_lane.v` | 35 | 35 | 100.0 % |
| `rtl/link/grant_rx.v` | 172 | 185 | 93.0 % |
| `rtl/link/grant_rx_io.v` | 2 | 2 | 100.0 % |
| `rtl/link/link_tx_io.v` | 2 | 2 | 100.0 % |
| `rtl/link/tx_fifo.v` | 84 | 84 | 100.0 % |
| `rtl/port/classifier.v` | 63 | 63 | 100.0 % |
| `rtl/port/pause_tx.v` | 124 | 124 | 100.0 % |
| `rtl/port/port_rx.v` | 296 | 308 | 96.1 % |
| `rtl/port/rgmii_rx_io.v` | 11 | 11 | 100.0 % |
| `rtl/port/rgmii_tx_io.v` | 15 | 15 | 100.0 % |
| `rtl/top/clock_monitor.v` | 22 | 22 | 100.0 % |
| `rtl/top/oxted_tm.v` | 2 | 2 | 100.0 % |
| `rtl/top/reset_hold.v` | 11 | 11 | 100.0 % |
| `rtl/top/resets.v` | 20 | 20 | 100.0 % |
| total | 3472 | 3565 | 97.4 % |

## Uncovered lines

Each row is one entry of the reasons file, with the uncovered lines in
its range.

### `rtl/common/crc_lib.vh`

| Lines | Uncovered | Reason |
| --- | ---: | --- |
| 20-63 | 30 | CRC-16 functions evaluated only at elaboration, for the framer's and grant receiver's constant XOR masks, so they never run in simulation |

### `rtl/core/dequeue_bank.v`

| Lines | Uncovered | Reason |
| --- | ---: | --- |
| 342 | 1 | a rewind into a VOQ that holds no queued packet; every rewind in the fault tests finds later packets still queued in its VOQ |

### `rtl/core/link_ctrl.v`

| Lines | Uncovered | Reason |
| --- | ---: | --- |
| 194 | 1 | in-flight entries above 2,048, which need more than 2,048 packets released and not yet freed; the tests keep at most a few hundred in flight |
| 475-477 | 3 | a fault or loss of alignment in the single cycle between the end of a rewind and the start of the link; no test times a fault into that cycle |
| 485 | 1 | recovery from an unused state encoding, which the state register never holds |
| 489 | 1 | a fault while a resume is being settled (freeing or rewinding); no test faults the link again during the few microseconds of a rewind |

### `rtl/host/host_spi.v`

| Lines | Uncovered | Reason |
| --- | ---: | --- |
| 95 | 1 | a command byte other than read or write; the host model sends only the two commands of the register protocol |

### `rtl/host/voq_counters.v`

| Lines | Uncovered | Reason |
| --- | ---: | --- |
| 117 | 1 | an admission refusal and an ecc drop counted as dropped frames in one cycle; the one test with an ecc drop (ecc_short) refuses no frame |

### `rtl/link/framer.v`

| Lines | Uncovered | Reason |
| --- | ---: | --- |
| 33-58 | 20 | CRC mask functions evaluated only at elaboration, for the constant XOR masks of the link CRC |

### `rtl/link/gearing_start.v`

| Lines | Uncovered | Reason |
| --- | ---: | --- |
| 91-94 | 4 | hold arriving in the few cycles while the gearing settles after a start (rst_n for the grant lanes, a loss of link PLL lock for the link); no test asserts rst_n in those cycles, and the PLL model never loses lock |
| 109-113 | 5 | recovery from an unused state encoding, which the state register never holds |

### `rtl/link/grant_rx.v`

| Lines | Uncovered | Reason |
| --- | ---: | --- |
| 35-41 | 7 | CRC mask function evaluated only at elaboration, for the constant XOR masks of the grant CRC |
| 250-252 | 3 | lanes more than two cycles apart while hunting; the testbench's grant lanes have no skew |
| 346 | 1 | a confirmed grant that finds the 128-entry grant FIFO full; the paced fabric keeps at most 19 grants waiting and the longest burst is 100 grants |
| 356-357 | 2 | a grant counted after a grant clock loss still owed when a grant domain reset begins; no test resets the grant domain within the few cycles after a clock stop |

### `rtl/port/port_rx.v`

| Lines | Uncovered | Reason |
| --- | ---: | --- |
| 330 | 1 | a preamble that ends without an SFD; the PHY model ends every burst that starts with 0x55 with an SFD |
| 336 | 1 | a preamble with a wrong byte or more than seven bytes, as above |
| 348-349 | 2 | recovery from an unused state encoding, which the state register never holds |
| 377 | 1 | a full port FIFO inside a frame; the ingress lanes drain every port FIFO faster than RGMII fills it, so no test reaches fifo_full |
| 458-459 | 2 | a status entry that meets a full status FIFO and is counted as lost, as for a full port FIFO |
| 461-465 | 5 | a lost status entry later reported as fifo_full, as above |

