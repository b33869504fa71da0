# PAUSE units, out-of-context timing

The PAUSE transmitter (`pause_tx`, tx_clk) and the PAUSE decisions
(`pause_ctrl`, core_clk) were placed and routed alone by `make ooc` at
commit 721e2b2 (RTL as at 2af798c), each against a third above its clock:
167 MHz for the 125 MHz tx_clk and 100 MHz for the 75 MHz core_clk.

```
UNITS="pause_tx pause_ctrl" SEEDS="1 2 3" scripts/ooc_all.sh
```

## Result

| Unit | Clock, target | Seed 1 (MHz) | Seed 2 (MHz) | Seed 3 (MHz) | LUT4 | CCU2C | FF |
| --- | --- | --- | --- | --- | --- | --- | --- |
| `pause_tx` | tx_clk, 167 | 189.4 | 187.7 | 192.2 | 220 | 26 | 247 |
| `pause_ctrl` | core_clk, 100 | 267.2 | 268.7 | 272.5 | 43 | 164 | 183 |

```
ooc: pause_tx seed 1: tx_clk 189.4 MHz against 167.0 (met)
ooc: pause_ctrl seed 1: clk 267.2 MHz against 100.0 (met)
```

The figures are those of the port unit record (`runs/ooc_port.md`), which
were made with `tests/unit/port/ooc.sh`, so moving the two units into
`make ooc` changed nothing. Neither unit uses block RAM.

`pause_tx` is limited by the byte index decoding into the field register
(seeds 1 and 3) or the field into the output byte (seed 2), 5.2 to 5.3 ns
against the 6.0 ns period. `pause_ctrl` is limited by the registered room of a port
against its XON or XOFF margin (3.7 ns), through a 13-bit compare.

## What was not checked

The synchronizers that carry the configuration and levels into tx_clk are
timed only within each unit, and the crossings are judged in the whole
device by the clock-crossing check. Hold was not examined out of context.
