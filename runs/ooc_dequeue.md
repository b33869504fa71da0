# Dequeue unit, out-of-context timing

The dequeue unit (`dequeue`, four banks with the dispatcher and the output
merger) was placed and routed alone at commit 9fa05b3 with a 100 MHz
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
| 1 | 103.5 | stage 4 head length forwarded into a release, through the count compare to the head write enable of stage 3 |
| 2 | 100.1 | stage 4 head length forwarded, through the head's cell count and the backlog subtract to `backlog_cells` |
| 3 | 102.6 | stage 4 head select, through the release decision to the enable of the link queue |

```
Info: Max frequency for clock 'clk': 103.53 MHz (PASS at 100.00 MHz)
Info: Max frequency for clock 'clk': 100.08 MHz (PASS at 100.00 MHz)
Info: Max frequency for clock 'clk': 102.60 MHz (PASS at 100.00 MHz)
```

Every path is about 3 ns of logic and 6.7 ns of routing. Yosys maps the
unit to 5,817 LUT4, 406 CCU2C, 733 TRELLIS_DPR16X4, 3,169 flip-flops and
28 DP16KD, which nextpnr packs into 11,325 TRELLIS_COMB. Each bank has
seven DP16KD for its 2,560-entry record table and keeps its VOQ table
(128 entries of 80 bits) and its output FIFO in distributed RAM.

## Cause and fix

The first version took the forwarding compares, the release decision and
the issue choice in one cycle and let the decision drive the enables of the
request queues and of every stage 1 operand. That path was 20 ns. The
record table was also mapped as four DP16KD in depth, so the 5 ns block RAM
output went through a depth multiplexer before the VOQ table write.

Three rounds of changes brought the unit to 100 MHz:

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
   head's cell count is taken from each source before the multiplexer.

| Version | Seed 1 | Seed 2 | Seed 3 |
| --- | --- | --- | --- |
| decision into every enable | 48.7 | 49.9 | not kept |
| round 1 | 84.8 | 85.4 | 84.4 |
| round 2 | 92.3 | 96.4 | 96.1 |
| round 3 (9fa05b3) | 103.5 | 100.1 | 102.6 |

Round 1 also let a waiting link request go ahead of the next release. That
departs from the issue order of the protocol document, and round 2 showed it
was not needed, so it was taken out again.

## Not checked

Seed 2 passes with 0.1 MHz to spare, so the full device will likely take
the unit below the third of margin that a unit should keep. The next step
would be to store each head's cell count beside its length, which takes
the small add off the backlog path. Hold was not examined out of context,
and only three seeds were run. The unit uses 28 block RAMs against the 12
of the original estimate.
