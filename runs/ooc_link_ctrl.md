# Link control, out-of-context timing

The link control unit (`link_ctrl`, with the in-flight list) was placed and
routed alone at commit f4e40a0 with a 100 MHz target, a third above the
75 MHz core clock. The unit was run bare with the static placer, and again
inside a wrapper that passes every input and every output through one
flip-flop, so that the paths from `free_ready`, `rewind_ready` and the
other boundary signals are timed. The wrapper was run with the heap placer.
It is kept in the build folder only, because it contains nothing but those
registers and the instance.

```
yosys -p "read_verilog -Irtl/common rtl/core/link_ctrl.v; synth_ecp5 -nowidelut -top link_ctrl -json build/link_ctrl/link_ctrl.json"
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --placer static \
    --json build/link_ctrl/link_ctrl.json --freq 100 --seed N
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --placer heap \
    --json build/link_ctrl/link_ctrl_ooc.json --freq 100 --seed N
```

## Result

| Run | Seed 1 | Seed 2 | Seed 3 | Limiting path |
| --- | --- | --- | --- | --- |
| bare, static | 125.2 | 132.9 | 133.0 | list RAM through the 2:1 select to `entry` (seed 1), mark age through the mark queue write (seeds 2 and 3) |
| registered boundaries, heap | 120.3 | 121.8 | 124.2 | list RAM through the 2:1 select to `entry` |

Fmax is in MHz.

```
Info: Max frequency for clock 'clk': 125.16 MHz (PASS at 100.00 MHz)
Info: Max frequency for clock 'clk': 120.34 MHz (PASS at 100.00 MHz)
Info: 5.46 ns logic, 2.85 ns routing
```

Yosys maps the unit to 768 LUT4, 86 CCU2C, 589 flip-flops and 5 DP16KD,
which nextpnr packs into 998 TRELLIS_COMB. In the runs with registered
boundaries the limiting path starts with the 5.05 ns clock to output of a
list RAM and crosses two LUTs to the `entry` register, 8.1 to 8.3 ns in all.
The mark age compare that limits the bare runs on seeds 2 and 3 takes
7.5 ns.

## Cause and fix

The first whole-device place and route reached 62.95 MHz on core_clk. Its
worst path left the list RAM output without a register, passed the free
and rewind decisions, went through the dequeue's ready and idle logic and
came back to the fetch enable, the `write_slot - 1` carry chain and the
write pointer, 15.9 ns with 14 logic levels. Out of context the same source
reached 92.6 MHz with the heap placer, limited by the RAM output through
`free_bad` and `free_newest` to the `free_valid` enable (10.8 ns). The
static placer did not converge on it within several thousand iterations,
because the RAM overlap stayed at 20 %, and that run was stopped.

The unit was changed in two steps. The first step registered every input
that steers a decision (fault, resume, done, sent entries, dequeue idle,
flush acknowledge and the link levels), copied the RAM word to flip-flops
before any decision or output uses it, and registered `free_cells` and
`free_seq`. The newest slot, the empty flag and the newest sequence became
registers, so the fetch address is a 2:1 select of two registers. Marks now
leave their queue as soon as they have aged and set a ripe sequence, and the
free decision uses a registered flag saying that this sequence covers the
oldest entry. The settle uses a similar flag for `accepted`. Both flags lag
one cycle, which is safe because an entry is decided at least two cycles
after `base_seq` or `accepted` last changed.

That version was limited by the 5:1 depth multiplexer behind the five
512 x 36 RAMs. The second step holds slots 0 to 2047 in four RAMs of
2048 x 9 and slots 2048 to 2559 in one RAM of 512 x 36, so every RAM word
passes a single 2:1 select. The block RAM count stays at five.

| Version | Placer | Seed 1 | Seed 2 | Seed 3 | LUT4 | FF | DP16KD |
| --- | --- | --- | --- | --- | --- | --- | --- |
| RAM output unregistered (ba7772f), bare | heap | 92.6 | | | 613 | 414 | 5 |
| inputs and RAM word registered (14be8cd), registered boundaries | heap | 106.1 | 106.0 | 107.4 | 799 | 590 | 5 |
| list split by width (f4e40a0), registered boundaries | heap | 120.3 | 121.8 | 124.2 | 768 | 589 | 5 |

## Hold and latency

The registers add cycles between the unit's ports and its decisions. The
first two figures were measured with the unit testbench on both versions,
and the testbench now checks the new ones.

| Figure | Before | After |
| --- | --- | --- |
| `done_valid` to the earliest free (cycles) | 82 (1.09 µs) | 84 (1.12 µs) |
| latest fault after `done_valid` that still stops the free (cycles) | 80 | 81 |
| `fault`, `resume_valid` and `sent_valid` to their effect | next cycle | one cycle later |
| list entries offered per free or rewind (cycles) | 4 | 4 |

The hold of the interface specification is a minimum of 80 cycles, so both
figures meet it. The framer takes its stop from the grant receiver's fault
directly, so the stop time at the pins does not change.

## Not checked

Hold time was not examined out of context. The whole device was not placed
and routed again with this unit, so the 75 MHz figure in the device is
unconfirmed. The boundary registers of the wrapper are ideal, whereas in the
device `rewind_ready` comes through the dequeue's bank select and
`free_ready` through the cell manager's issue logic.

## Unchanged unit at 3ecfe49

Timed again beside the grant receiver, with no change of its own: 126.8 and
126.6 MHz on seeds 1 and 2 against 100.
