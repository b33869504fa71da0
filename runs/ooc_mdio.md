# MDIO master, out-of-context timing

The MDIO master (`mdio_master`) was placed and routed alone by `make ooc`
at commit 721e2b2 (RTL as at 2af798c) against 100 MHz, a third above the
75 MHz core_clk.

```
UNITS=mdio SEEDS="1 2 3" scripts/ooc_all.sh
```

Its pin registers carry `syn_useioff`, which nextpnr cannot honour without
the pins, so `scripts/ooc_all.sh` removes the attribute from every unit
before synthesis. The placement of those registers in the I/O cells is
checked with the pins by the unit testbench, not here.

## Result

| Seed | Fmax (MHz) | Result at 100 MHz |
| --- | --- | --- |
| 1 | 172.1 | met |
| 2 | 185.0 | met |
| 3 | 195.5 | met |

The unit uses 75 LUT4, 13 CCU2C and 79 flip-flops, and no block RAM.

```
ooc: mdio seed 1: clk 172.1 MHz against 100.0 (met)
ooc: mdio seed 2: clk 185.0 MHz against 100.0 (met)
ooc: mdio seed 3: clk 195.5 MHz against 100.0 (met)
```

The limiting path runs from the bit counter through its compare and carry
chain into the `mdio_o` register (5.1 to 5.8 ns), as in the earlier record
(`runs/ooc_host.md`), whose seeds 1 and 2 gave the same figures. Hold was
not examined.
