# Out-of-context timing of the classifier

The classifier was placed and routed alone at 100 MHz on its clock, a third
above the 75 MHz core clock. The RTL is that of the commit that adds this
record.

```
UNIT=classifier tests/unit/port/ooc.sh
yosys -p "read_verilog rtl/port/classifier.v; synth_ecp5 -nowidelut -top classifier -json ..."
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --placer heap \
    --json classifier.json --pre-pack classifier_clocks.py --seed N
```

The static placer was tried first. On all three seeds it never cleared the
overlap of the two DP16KD (`overlap: ... RAM=50.0%` for over 18 minutes
of placer time), so the runs were stopped and the heap placer is used for
this unit.

## Result

| Version | Seed 1 (MHz) | Seed 2 (MHz) | Seed 3 (MHz) |
| --- | --- | --- | --- |
| one 4,096-entry array, Yosys picks the banks | 92.8 | 92.1 | 93.0 |
| two banks, parity checked per bank | 97.5 | 97.3 | 99.8 |
| result fields without reset | 95.8 | 106.8 | 103.8 |

Resources: 129 TRELLIS_COMB, 50 flip-flops and 2 DP16KD.

Every version is limited by the path from the block RAM output to the
result registers. The DP16KD read has a clock-to-output delay of 5.05 ns
without its output register, and the result must be registered in the
next cycle to arrive two cycles after the lookup:

```
clk-to-q  5.05  5.05  table_high.0.0.DOB1
...       bank select, parity of 9 bits, bypass select, valid
setup     0.00 10.44  result_ok DI
```

Writing the two banks out in the RTL lets each bank's parity be computed
before the bank is selected, and dropping the reset of `result_ok`,
`result_cause` and `result_voq` (they are qualified by `result_valid`)
takes the reset term off the path. Seed 1 still misses 100 MHz by 0.4 ns.
The output register of the DP16KD would remove most of the 5 ns but adds
a cycle, which the two-cycle lookup of the design guide does not allow.
