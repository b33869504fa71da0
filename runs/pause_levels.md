# PAUSE at line rate: the port FIFO and its levels

With PAUSE_CTRL = `0xFFFF0001` on all eight ports and the reset levels of
release 1.1, eight ports of back-to-back 1,518-byte frames made six ports
send XOFF within 70 µs, with no buffer pressure. The new top-level test
`pause_line_rate` showed it at a5b1a8c (seed 1):

```
tb: FAIL at 257514.0 ns: in phase: port 1 sends no PAUSE frame while no frame would be dropped (10 sent)
tb: FAIL at 257514.0 ns: in phase: port 2 partner is never held (held 9.84 us)
tb: FAIL at 257514.0 ns: in phase: port 3 takes its 6 frames at line rate (6 frames at 0.7687)
```

The cause is the FIFO count of condition 1, which includes the committed
frames that wait for the ingress lane. A lane writes its four ports' frames
in turn, 16 bytes every two core_clk cycles, so a finished 1,522-byte frame
can wait 7.68 µs behind three others while the next one arrives. A 4 KB
FIFO cannot hold that content and the 2,197 bytes that the PAUSE budget
needs above the XOFF level, so no level served.

## Occupancy at line rate

Highest port FIFO content seen at line rate, with the 8 KB FIFO and no
partner held. The first three rows are `pause_line_rate` at ecde62f (six
frames a port in each burst). The last four come from full rate runs
(`rate_run`, pattern `own`, 100 µs settle and 150 µs measured) in a copy of
the testbench with a probe of the FIFO pointers, at 6674a0b; the probe is
not in the repository.

| Traffic | Highest content, bytes | In committed frames, bytes |
| --- | --- | --- |
| 1,518 bytes, ports in phase | 2,464 | 1,520 |
| 1,522 bytes, random phases | 2,088 | 1,528 |
| 64 to 1,522 bytes | 1,600 | 1,552 |
| 1,518 bytes, rate run | 2,464 | not probed |
| 1,522 bytes, rate run | 2,472 | not probed |
| mixed sizes, rate run | 1,824 | not probed |
| 65 bytes, rate run | 112 | not probed |

The derivation gives about 2,500 bytes (1,528 of the waiting frame and 960
of the next), and no run went above 2,472.

## Levels

The port FIFO holds 1,024 words (8 KB), four block RAMs. The XOFF level of
3,584 bytes is 1,112 bytes above the highest content seen and leaves 2,411
bytes above it for the budget. Below it the FIFO holds up to 49 frames of
65 bytes, so a port can gain 136 cells after its decision, and PAUSE_CELLS
(144/192), PAUSE_FREE (1,152/1,344) and the exemption (136 cells a group)
follow. The interface specification, PAUSE levels, gives the arithmetic.

After the mend `pause_line_rate` passes: every port takes its frames at
1.0000 of line rate, sends no PAUSE frame and is never held, in phase, at
random phases and with mixed sizes. The other 33 tests of the short set
pass as before, with the same four known misses (the full short set at
ecde62f, eight tests at a time, 34 passed and 4 known misses).

Not run: a full-length rate run with PAUSE enabled, and any case where a
lane stalls, which is what condition 1 guards against; the budget above
the XOFF level rests on the derivation.
