# Out-of-context timing of host_regs

The host registers, with the two port counter blocks of the 64-bit
PORT_STATS and DROPS, were placed and routed alone at 100 MHz, a third above
core_clk, from commit 1859f4a. Seeds 1 to 3 ran two at a time.

```
yosys -p "read_verilog -Irtl/common rtl/common/sync_bit.v rtl/host/host_spi.v \
    rtl/host/port_counters.v rtl/host/host_regs.v; \
    synth_ecp5 -nowidelut -top host_regs -json build/host/ooc/host_regs.json"
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --placer static \
    --json build/host/ooc/host_regs.json --freq 100 --seed N
```

| Seed | Fmax after routing (MHz) | Result at 100 MHz | Limiting path |
| --- | --- | --- | --- |
| 1 | 109.18 | pass | `read_addr` through the read multiplexer to `bus_rdata` (9.16 ns) |
| 2 | 112.37 | pass | scan index through the 136-way pending sum select to `b_amount` (8.90 ns) |
| 3 | 111.52 | pass | `read_addr` to `bus_rdata` (8.97 ns) |

```
Info: Max frequency for clock 'clk': 109.18 MHz (PASS at 100.00 MHz)
Info: Max frequency for clock 'clk': 112.37 MHz (PASS at 100.00 MHz)
Info: Max frequency for clock 'clk': 111.52 MHz (PASS at 100.00 MHz)
```

| Resource | 32-bit counters (df8e512) | 64-bit counters (1859f4a) |
| --- | --- | --- |
| TRELLIS_COMB | 5,784 | 10,447 |
| TRELLIS_FF | 1,967 | 5,880 |
| TRELLIS_RAMW (LUT RAM) | 128 | 0 |
| DP16KD | 0 | 4 |
| Fmax, seeds 1 to 3 (MHz) | 100.02, 101.40, 104.36 | 109.18, 112.37, 111.52 |

The counters moved from LUT RAM into four block RAMs, and the read-modify-
write add, which limited the old unit, is now split at bit 32 behind a
registered RAM word. The growth is the 272 pending sums (8 bits for a frame
count, 19 for a byte sum) with their adders, which a lane that takes a bad
status every cycle makes necessary, and the PAUSE registers added since
df8e512. The read multiplexer path is a true single-cycle path as written,
although `read_addr` is stable for three cycles before it is sampled. If the
full device needs margin here, registering `counter_word` a cycle earlier
would remove it.

## Not checked

The unit was timed alone. The status fields reach `port_counters` through
two registers, so the status FIFO outputs of `port_rx` see only a flip-flop
load, but the route from each port to the host block is measured only in the
whole-device run, which was not repeated for this change.

## Trial of the clock constraints

The whole top level was synthesized with the units then in the checkout and
stubs for ingress_lane, dequeue, reader, link_ctrl and backlog_scan, and
placed with `constr/oxted_tm.lpf`. The first run dropped one constraint:

```
Warning: net 'grant_eclk' does not exist in design, ignoring clock constraint
```

The grant edge clock exists only inside grant_rx_io, so the LPF now names
`u_grant_rx_io.grant_eclk`. After that all 16 FREQUENCY entries were
reported as "constraining clock net" with no warning. The same run placed
the system PLL on the lower-left site, which holds the reference pin's
dedicated input, and the link PLL on the upper-left site. A BEL attribute
now locks the link PLL to the lower-left site, and a second placement
confirmed it. The routed trial (seed 1, mostly stubbed core) met core_clk,
tx_clk and the receive clocks, and missed link_clk (118 MHz) and
grant_word_clk (127 MHz) against 140 MHz in the framer and grant receiver.
The edge clock bridging of banks 6 and 7 and the routed delays of the clock
crossings were not checked.

## MDIO master

The MDIO master was placed and routed alone at 100 MHz from commit b1918a3.
Its four pin registers carry `syn_useioff`, which nextpnr cannot honour out
of context (it stops with "Failed to pack flipflop 'mdio_oe_n_TRELLIS_FF_Q'
with 'syn_useioff' set into IOLOGIC"), so the attribute is removed before
synthesis for this run only.

```
yosys -p "read_verilog -Irtl/common rtl/host/mdio_master.v; \
    setattr -unset syn_useioff w:* c:*; \
    synth_ecp5 -nowidelut -top mdio_master -json build/mdio/ooc/mdio_master.json"
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --placer static \
    --json build/mdio/ooc/mdio_master.json --freq 100 --seed N
```

| Seed | Fmax after routing (MHz) | Result at 100 MHz |
| --- | --- | --- |
| 1 | 172.09 | pass |
| 2 | 184.98 | pass |

| Resource | Used |
| --- | --- |
| TRELLIS_COMB | 119 |
| TRELLIS_FF | 79 |
| TRELLIS_RAMW (LUT RAM) | 0 |
| DP16KD | 0 |

The limiting path is the bit counter's compare with 46 and 48, which feeds
the output enable and the read shift through the carry chain. It has more
than 40 % to spare, and the pins themselves have a half MDC period (213 ns)
on either side of each MDC rising edge.

The placement with the pins was checked by the unit testbench's I/O cell
check, which places the master with the `mdc` and `mdio` sites of the LPF
at 75 MHz and confirms that the MDC, data, enable and input registers are
all in the I/O cells and that the pad pull-up is set. The whole device was
not placed with the master.

## Buffer reservation registers

The host block was placed and routed again with the RESERVE store, the
refusal checks and the cell manager's mailbox (3d44a10), and once more after
the port counters gained the DROPS entry for cause 13 (f032a72), with the
same commands as above and seeds 1 to 3, two at a time.

| Seed | 3d44a10 (MHz) | f032a72 (MHz) | Limiting path at f032a72 |
| --- | --- | --- | --- |
| 1 | 110.55 | 110.64 | `bus_rd` through the read multiplexer to `bus_rdata` (9.04 ns) |
| 2 | 107.84 | 107.81 | `bus_addr` through the write decode to the PAUSE_FIFO enables (9.28 ns) |
| 3 | 109.10 | 113.43 | `bus_rd` to `bus_rdata` (8.82 ns) |

```
Info: Max frequency for clock 'clk': 110.64 MHz (PASS at 100.00 MHz)
Info: Max frequency for clock 'clk': 107.81 MHz (PASS at 100.00 MHz)
Info: Max frequency for clock 'clk': 113.43 MHz (PASS at 100.00 MHz)
```

| Resource | Before (1859f4a) | 3d44a10 | f032a72 |
| --- | --- | --- | --- |
| TRELLIS_COMB | 10,447 | 10,794 | 10,942 |
| TRELLIS_FF | 5,880 | 5,956 | 6,028 |
| TRELLIS_RAMW (LUT RAM) | 0 | 8 | 8 |
| DP16KD | 4 | 4 | 4 |
| Fmax, seeds 1 to 3 (MHz) | 109.18, 112.37, 111.52 | 110.55, 107.84, 109.10 | 110.64, 107.81, 113.43 |

None of the new logic limits the unit. The refusal check is split over
three cycles (group read, new sum, comparison with the XON level), and the
RESERVE store is read through the existing multiplexer. The paths that
limit are the bus decode and the read multiplexer, as before, and seed 2 is
about 4 MHz below its earlier figure from the wider decode. The unit keeps
7.8 % above 100 MHz on its worst seed, which is 44 % above core_clk. At
3d44a10 seed 1 was limited by the write decode to the PORT_CFG enables
(9.05 ns) and seed 3 by the scan index through the pending sum select
(9.17 ns). The whole device was not placed and routed for this change.

## New reset levels and VERSION, b6e6015

`UNITS=host SEEDS="1 2" scripts/ooc_all.sh` with the PAUSE reset levels of
release 1.2 and VERSION `0x00010002`: 107.9 and 105.9 MHz against 100 on
seeds 1 and 2, below the 109.18 and 112.37 MHz of the record above. Seed 3
was not run, and the limiting path was not read.
