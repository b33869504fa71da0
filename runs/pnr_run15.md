# Fifteenth full run: the grant receiver's held word count retimed

The release 1.1 run (`runs/release_1.1.md`, at 8de20da) met every clock on
seeds 1 to 3, and seed 4 missed grant_word_clk by 0.011 ns (139.80 MHz).
Its path ran from the grant receiver's clock loss synchronizer
(`lost_to_grant`) through the fault decision `lose`, the held-word events
`hold_now`, `discard_now` and `resolve_now` and the two-bit count of held
words `waiting` to the count's register: seven LUTs, 5.03 of 7.15 ns in
routing, inside a unit that reaches 217 MHz or more alone
(`runs/ooc_grant_rx.md`).

6865acb registers the three events and applies them to the count and the
discard toggle a cycle later. A grant reset clears the receiver's state at
once and reaches the count through a two-flop synchronizer, so the events
of the last cycle before the reset are still counted; the link unit
testbench's grant domain reset with a held grant checks that, and it
failed once with the held event left out of the count (`the held grant is
counted once as discarded`).

`make pnr-seeds` at 6865acb, static placer, one core per seed, from 12:09
UTC on a machine also running the last rate runs and coverage of the release
run and three to five testbench runs. Seeds 3 and 4 were stopped at the
75-minute limit in that first attempt (4,500 s each, seed 3 with 102,311
arcs still overused, seed 4 with 33,689) and were run again from 13:37 with
`make pnr-seeds SEEDS="3 4"`, on a lighter load.

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Release run, seeds 1 to 4 |
| --- | --- | --- | --- | --- | --- | --- |
| core_clk | 75 | 84.90 | 83.61 | 83.61 | 82.62 | 82.04, 79.74, 82.10, 82.60 |
| grant_word_clk | 140 | 174.55 | 177.30 | 172.59 | 152.77 | 159.16, 180.31, 169.38, 139.80 |
| link_clk | 140 | 150.42 | 166.11 | 160.80 | 149.39 | 161.24, 166.64, 155.47, 152.98 |
| tx_clk | 125 | 138.06 | 131.15 | 140.75 | 140.49 | 146.41, 153.07, 137.70, 142.23 |
| rx_clk, lowest | 125 | 153.49 | 158.45 | 139.14 | 152.42 | 141.40, 146.37, 134.30, 145.90 |
| run time, s | | 3,937 | 3,766 | 4,350 (second attempt) | 3,638 (second attempt) | 3,915, 2,931, 2,975, 3,065 |

All four seeds meet every clock, nextpnr's hold check, the SDF hold check
(0.128 ns on each), all 169 crossings and the floorplan check, and core_clk
meets the 80 MHz aim on every seed (82.62 MHz or more). Seed 3 finished in
72.5 minutes in its second attempt, two and a half minutes inside the
limit, and its router still had 102,311 overused arcs after 3,180 s in the
first attempt: with the machine loaded, the time limit, not timing, is the
nearest failure of this design.

The grant receiver's worst path now ends at the clock enable of the held
word register, five LUTs from the same synchronizer:

```
Info:   clk-to-q  0.46  0.46 Source u_grant_rx.lost_to_grant.meta_TRELLIS_FF_DI_Q_TRELLIS_FF_Q.Q
Info:      setup  0.00  6.55 Source u_grant_rx.pending_word_TRELLIS_FF_Q_5.CE
Info: 1.71 ns logic, 4.84 ns routing
```

That is seed 4, at 152.77 MHz, where the release run's seed 4 reached
139.80. Each seed is a different placement of a different netlist, so the
gain on seed 4 is not a measure of the change alone; the path that missed
is no longer the worst grant_word_clk path of any seed that finished.

`runs/pnr_run15/placement_seed2.png` is the committed seed. This run is
not a release: the release 1.1 image is that of 8de20da.
