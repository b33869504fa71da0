# Line coverage of the RTL by the top-level testbench

The CI set of the top-level testbench was run with `tests/tb/run.sh --coverage`
at commit 9b350aa. Verilator's line coverage of every file under `rtl/`,
the primitive models in `rtl/sim` excluded, is:

```
File                                        Hit  Lines    Cover
rtl/common/async_fifo.v                      35     35  100.0 %
rtl/common/crc_lib.vh                        10     40   25.0 %
rtl/common/reset_sync.v                       4      4  100.0 %
rtl/common/sync_bit.v                         7      7  100.0 %
rtl/core/backlog_scan.v                     141    141  100.0 %
rtl/core/cell_manager.v                     210    210  100.0 %
rtl/core/core.v                              56     56  100.0 %
rtl/core/dequeue.v                           51     51  100.0 %
rtl/core/dequeue_bank.v                     259    260   99.6 %
rtl/core/dequeue_slot.v                      20     20  100.0 %
rtl/core/fault_events.v                      21     21  100.0 %
rtl/core/ingress_lane.v                     176    176  100.0 %
rtl/core/link_ctrl.v                        196    203   96.6 %
rtl/core/reader.v                           186    186  100.0 %
rtl/core/shared_buffer.v                     70     70  100.0 %
rtl/host/host_regs.v                        143    162   88.3 %
rtl/host/host_spi.v                          57     58   98.3 %
rtl/host/port_counters.v                     31     31  100.0 %
rtl/host/voq_counters.v                      97     98   99.0 %
rtl/link/framer.v                           262    282   92.9 %
rtl/link/gearing_start.v                     47     56   83.9 %
rtl/link/grant_lane.v                        30     35   85.7 %
rtl/link/grant_rx.v                         124    142   87.3 %
rtl/link/grant_rx_io.v                        2      2  100.0 %
rtl/link/link_tx_io.v                         2      2  100.0 %
rtl/link/tx_fifo.v                           66     66  100.0 %
rtl/port/classifier.v                        54     56   96.4 %
rtl/port/port_rx.v                          230    247   93.1 %
rtl/port/rgmii_rx_io.v                       11     11  100.0 %
rtl/port/rgmii_tx_io.v                       15     15  100.0 %
rtl/top/clock_monitor.v                      19     22   86.4 %
rtl/top/reset_hold.v                         11     11  100.0 %
rtl/top/resets.v                             20     20  100.0 %
total (target 90 %)                        2663   2796   95.2 %
```
