# Smoke test on the synthesized netlist

The top-level `smoke` test was run on the netlist of the whole device, as
the release conditions ask. The synthesis result is the one that `make
synth` writes (`flow/synth.sh`, `synth_ecp5 -nowidelut`), and the netlist is
written from it unchanged with `write_verilog -noattr`. How the test is built,
which model simulates each cell and which probe checks are replaced at the
pins is described in `tests/netlist/README.md`. You rerun it with:

```
make synth
tests/netlist/run.sh
tests/netlist/run.sh --plant
```

## Result

The test passes. The RTL is that of commit e7845bd, and the testbench and
models are those of commit 8e272dc. The later commits add only the
`pins_link` planted fault below. Yosys 0.69 and
Verilator 5.046 were used.

```
netlist: netlist written (7 s, 27178 flip-flops) PASS
netlist: testbench build (581 s) PASS
netlist: tb: smoke: 936164 checks passed, 0 failed (exit 0, 228 s)
netlist: smoke PASS
3 passed, 0 failed
```

| Figure | RTL build | Netlist build |
| --- | --- | --- |
| Frames admitted and accepted by the fabric | 56 | 168 (three rounds) |
| Grants, worst grant latency | 52, 572.4 ns | 30, 510.3 ns |
| Checks passed, failed | 1,254,307, 0 | 936,164, 0 |
| FREE_CELLS at the end | 2560 | 2560 |
| Simulated time | 2.66 ms | 2.81 ms |
| Build, run | 4.9 min, 57 s | 9.7 min, 228 s |

The netlist has 32,361 LUT4, 3,800 CCU2C, 1,322 TRELLIS_DPR16X4, 27,178
TRELLIS_FF, 89 DP16KD and 84 PDPW16KD, as `make synth` reports. In each
round the backlog reports at the pins agreed with the model as soon as the
PHYs were done.

## Planted fault

`tests/netlist/run.sh --plant` copies `rtl` into `build/netlist/plant`,
changes one line of `rtl/link/framer.v` and synthesizes the copy with
`flow/synth.sh`:

```
<                 lane_word <= {crc_final, out_word[47:0]};
>                 lane_word <= {crc_final ^ {15'd0, out_word[13]}, out_word[47:0]};
```

This flips CRC bit 0 of every control word that ends an odd number of
packets, so training and the bring-up pass and the first data frame with
one packet ending fails at the fabric. The run script requires a failing
exit and a `control word CRC` failure. It caught the fault:

```
netlist: synthesis of the planted copy (262 s) PASS
netlist: tb: smoke: 118897 checks passed, 94 failed (exit 1, 42 s)
    tb: FAIL at 245215.0 ns: control word CRC 0x4ce7, computed 0x4ce6
netlist: planted fault caught by smoke PASS
4 passed, 0 failed
```

The backlog check that holds the grants was seen to fail on the RTL. The
testbench was built with the Verilator command of the run script, with the
RTL in place of the netlist and `+define+NETLIST`, and run with
`+plant=pins_link`, which leaves the last frame of port 3 unlinked in the
model:

```
tb: FAIL at 350302.0 ns: timed out: backlog reports at the pins that agree with the model
```

Without the plant the same build passes `smoke` with 936,164 checks, as
many as the netlist.

The later failures of the planted netlist run follow from the fault: the fabric stops and
retrains, and since the netlist build has no fault probe the model keeps
the packets that the device puts back. Without a synthesis result the script
fails (`netlist: no synthesis result at build/nothing.json (run make synth)
FAIL`, `0 passed, 1 failed`).

## Time and CI

| Step | Wall time |
| --- | --- |
| `make synth` | 3 min 48 s |
| netlist written | 7 s |
| Verilator build, 3 jobs (conversion 197 s, C++ 344 s) | 9 min 41 s |
| `smoke`, three rounds | 3 min 48 s |
| `tests/netlist/run.sh` in all | 13 min 36 s |
| `tests/netlist/run.sh --plant` in all | 13 min 58 s |

After synthesis the test takes about 13.5 minutes, more than twice the
6 minutes that CI can add and stay near 20 minutes, so it is not in
`scripts/run_checks.sh`. It is run outside CI with the release runs.

## Cause and fix of the failed builds

The first build stopped in Verilator on the Yosys TRELLIS_IO model
(`Unsupported: tristate in top-level IO: 'T'`), which compares `T` with
`1'bz`. The one TRELLIS_IO of the netlist is the MDIO pad, so the project's
own model (`rtl/sim/TRELLIS_IO.v`) replaces it, and the run script drops the
Yosys module from its copy of `common_sim.vh`. Yosys ships DP16KD only as a
black box, so `rtl/sim/DP16KD.v` was written for the 89 DP16KD of the
netlist (widths 2, 4, 9, 18 and 36).

The second build compiled the Verilator output at -O2, as the RTL build
does. GCC was still on one of the six groups of the evaluation code after
29 minutes and was stopped. The same group took 2.5 minutes at -O1 and 43 s
at -O0, so the netlist build compiles at -O1.

## Not checked

The smoke traffic on the netlist differs from the RTL build. Grants wait
until every frame of a round is linked, so no grant meets a packet linked
after it, and each round grants every VOQ once. The admission decisions are
not compared one by one, and the backlog report order check is left out,
because both need the core's probes. Only `smoke` runs on the netlist. The
netlist was simulated without timing, so it shows the function of the
synthesized logic and not its delays.
