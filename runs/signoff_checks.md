# Sign-off checks on two units and the first whole-device runs

The figures below were taken with the sign-off scripts (`flow/hold_check.py`,
`flow/cdc_report.py`) on two units out of context, then on the first
whole-device run and three later runs of its seed 3. The first full run
itself is recorded in `runs/pnr_run4.md`.

## Results on the units

The whole device did not yet synthesize, so the checks were run
on `port_rx` and `grant_rx` out of context, with the clocks a third
faster than in the device (rx_clk 167 MHz, grant_clk 187 MHz, core_clk
100 MHz).

| Unit | Seed | Worst hold | Crossings | Largest delay / bound |
| --- | --- | --- | --- | --- |
| port_rx | 1 | 0.294 ns | 7, all pass | 1.29 / 5.99 ns (Gray) |
| port_rx | 2 | 0.294 ns | 7, all pass | 1.45 / 5.99 ns (Gray) |
| grant_rx | 1 | 0.294 ns | 8, all pass | 1.45 / 5.35 ns (Gray) |

The Gray figures are the longest arrival plus the skew. The status FIFO of
`port_rx` reads its LUT RAM 7.25 ns after the read clock edge against
10 ns.

## Crossings of the whole device

The first full run (dce79e1, seed 3) found 134 crossings, 32 of them
failing. They have four causes:

- `gear_rst` of both gearing units reached the LSR of every ODDRX2F and
  IDDRX2F (17 on the link, 2 on the grant link) without a synchronizer. The
  start-up sequence now stops the edge clock before the reset changes in
  either direction, and the 19 crossings are waived on `gearing_check`.
- The reset request of the grant, link and eight receive domains was an OR
  gate of `rst_n`, the system lock and a request register, which fed the
  asynchronous input of `reset_hold`. Each request is now one register
  (see the clock and reset plan, Resets).
- `u_framer.epoch_to_link` took three source bits through a gate. The
  epoch has been a register in `core` since 13e1b90 and now passes as a
  two-flop level.
- The framer and the transmit FIFO combined core_rst and link_rst in a gate
  (`either_rst`) before the reset synchronizers of their pointer pairs.
  These two failures are cleared at 0406f4a.

Lines of the seed 3 report at dce79e1:

```
| core_clk | link_clk | u_link_tx_io.start.gear_rst | unsynchronized | 1 | - | - | - | FAIL: reaches LSR of a IOLOGIC |
| core_clk | grant_word_clk | u_resets.grant_hold.rst_in_LUT4_Z_C | reset | 9 | - | - | - | FAIL: logic on an asynchronous reset |
| core_clk | link_clk | u_framer.epoch_to_link.d_LUT4_Z_C | unsynchronized | 1 | - | - | - | FAIL: 3 source bits combined before the first flip-flop |
```

and at bf1b557:

```
| core_clk | link_clk | u_link_tx_io.start.gear_rst | unsynchronized | 1 | - | - | - | waived (reaches LSR of a IOLOGIC): ...
| core_clk | grant_word_clk | u_resets.grant_request | reset | 9 | - | - | - | pass |
| core_clk | link_clk | u_core.link_epoch | two-flop level | 1 | 1.59 | - | 7.14 | pass |
| core_clk | link_clk | u_resets.core_hold.rst_out | reset | 4 | - | - | - | FAIL: logic on an asynchronous reset |
```

The two later runs used `--placer static --seed 3 --timing-allow-fail`.

| Failing group | dce79e1 | 2e7cda8 | bf1b557 | 0406f4a |
| --- | --- | --- | --- | --- |
| `gear_rst` to IOLOGIC | 19 | 0 | 0 | 0 |
| reset request gates | 10 | 0 | 0 | 0 |
| `epoch_to_link` | 1 | 0 | 0 | 0 |
| `either_rst` pairs | 2 | 2 | 2 | 0 |
| status FIFO of ports 0-3 | 0 | 0 | 0 | 4 |
| failing of 134 crossings | 32 | 2 | 2 | 4 |
| waived | 0 | 19 | 19 | 19 |

At 0406f4a the framer and transmit FIFO synchronize each side's reset on its
own and combine the two in a gate behind the synchronizers (d58428d), which
clears the reset pairs. core_clk then fails at 63.2 MHz on seed 3, because
its critical path starts at core_rst, is routed 5.45 ns to that gate in the
framer and goes on through the report FIFO's ready (15.8 ns in all). The
status FIFO reads of ports 0 to 3 arrive 13.97 ns after the core_clk edge
against 13.33 ns on the same placement, where they arrived in 12.15 ns
before. Note that this bound is the core_clk period, so these four failures
clear with core_clk timing.

The 2e7cda8 run carries the reset and gearing files of f45d63a. At bf1b557
the hold check passes with a worst slack of 0.128 ns, and core_clk
(80.9 MHz), link_clk (159.8 MHz) and grant_word_clk (198.9 MHz) meet their
constraints on this seed. At 0406f4a the hold check also passes (0.128 ns).
Other seeds were not run for this check.
