# Dequeue unit, out-of-context timing

The dequeue unit (`dequeue`, four banks with the dispatcher and the output
merger) was placed and routed alone at commit cb98147 with a 100 MHz
target, a third above the 75 MHz core clock. You rerun it with
`tests/unit/dequeue/ooc.sh`, which runs these commands with seeds 1 to 3
side by side:

```
yosys -p "read_verilog -Irtl/common rtl/core/dequeue.v rtl/core/dequeue_bank.v rtl/core/dequeue_slot.v; synth_ecp5 -nowidelut -top dequeue -json build/dequeue/ooc/dequeue.json"
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --placer static \
    --json build/dequeue/ooc/dequeue.json --freq 100 --seed N
```

## Result

| Seed | Fmax (MHz) | Limiting path |
| --- | --- | --- |
| 1 | 105.8 | record table output, through the head select to the VOQ table write |
| 2 | 104.9 | the same path in bank 0 |
| 3 | 104.8 | the same path in bank 0 |

```
Info: Max frequency for clock 'clk': 105.81 MHz (PASS at 100.00 MHz)
Info: Max frequency for clock 'clk': 104.91 MHz (PASS at 100.00 MHz)
Info: Max frequency for clock 'clk': 104.83 MHz (PASS at 100.00 MHz)
```

Every seed is now limited by the 5.05 ns clock to output of a record table
DP16KD, followed by the head select and the write data setup of the VOQ
table's distributed RAM (5.67 ns of logic, 3.8 ns of routing). The decision
paths in stage 2 follow within about 0.5 ns. Yosys maps the unit to 5,800
LUT4, 466 CCU2C, 733 TRELLIS_DPR16X4, 3,329 flip-flops and 28 DP16KD,
which nextpnr packs into 11,444 TRELLIS_COMB. Each bank has
seven DP16KD for its 2,560-entry record table and keeps its VOQ table
(128 entries of 80 bits) and its output FIFO in distributed RAM.

## Cause and fix

The first version took the forwarding compares, the release decision and
the issue choice in one cycle and let the decision drive the enables of the
request queues and of every stage 1 operand. That path was 20 ns. The
record table was also mapped as four DP16KD in depth, so the 5 ns block RAM
output went through a depth multiplexer before the VOQ table write.

Four rounds of changes brought the unit above 100 MHz:

1. the VOQ compares for forwarding moved to stage 1, as the protocol
   document places them, and the grant's remaining count got registered
   flags for zero and for more than one;
2. the record table was split into slices of 4 and 2 bits, one DP16KD
   each, so no block RAM output goes through a depth multiplexer, and
   `fits` now comes from the borrow of one 19-bit subtract;
3. the forwarding selects are registered together with the write enables
   they depend on, the early terms of the issue logic are gathered ahead of
   the decision, the stage 1 operands load without an enable, the report's
   byte and packet counts are summed in stage 3 from registers, and the
   head's cell count is taken from each source before the multiplexer;
4. the backlog subtract takes a head's whole 64-byte blocks with the
   partial block as its carry-in, in one carry chain, and each request
   queue reads its head through a select, so the decision drives three
   flip-flops of a queue instead of 35.

| Version | Seed 1 | Seed 2 | Seed 3 |
| --- | --- | --- | --- |
| decision into every enable | 48.7 | 49.9 | not kept |
| round 1 | 84.8 | 85.4 | 84.4 |
| round 2 | 92.3 | 96.4 | 96.1 |
| round 3 (9fa05b3) | 103.5 | 100.1 | 102.6 |
| round 4 (d3baf10) | 101.7 | 104.9 | 105.2 |
| late-link count added (cb98147) | 105.8 | 104.9 | 104.8 |

The last row adds the count of links that reach a bank while a grant waits
in its slot, which moved placement enough to lift seed 1.

Round 1 also let a waiting link request go ahead of the next release. That
departs from the issue order of the protocol document, and round 2 showed it
was not needed, so it was taken out again.

## Not checked

The worst seed passes with 4.8 MHz to spare. The limiting path starts at a
block RAM output, so a floorplan that keeps each bank's record RAMs next to
its logic matters more than further logic changes. Hold was not examined out of context, and only three seeds were
run. The unit uses 28 block RAMs against the 12 of the original estimate,
because the record table is split by width.
