# Netlist smoke test

`tests/netlist/run.sh` runs the top-level `smoke` test on the netlist that
`make synth` writes, so you can see that synthesis kept the behaviour of the
RTL. It writes the netlist from `build/synth/oxted_tm.json` with Yosys
(`write_verilog -noattr`), builds the testbench of `tests/tb` with
Verilator and the define `NETLIST`, runs `smoke` and ends with a line
`N passed, N failed`. Its files go to `build/netlist`.

| Option | Effect |
| --- | --- |
| `--synth-json PATH` | take the synthesis result from `PATH` |
| `--plant` | synthesize a copy of the RTL with a planted framer fault (a control word CRC bit flipped) through `flow/synth.sh`, and pass only if `smoke` fails on it with the expected message |
| `--plant-reserve` | the same with a planted reservation fault (a free lowers its group's count by one cell less), which the end read of GROUP_CELLS must catch |

The test fails when the synthesis result is missing, so run `make synth`
first. `NETLIST_JOBS` sets the Verilator build jobs (3 by default).

## Cell models

The netlist is simulated with the Yosys ECP5 models where they build in
Verilator, read at run time from `yosys-config --datdir`, and with the
project's own models in `rtl/sim` for the rest.

| Cell | Model |
| --- | --- |
| LUT4, TRELLIS_FF, TRELLIS_DPR16X4 | Yosys, `ecp5/common_sim.vh` |
| CCU2C | Yosys, `ecp5/ccu2c_sim.vh` |
| $_TBUF_ (the host pins' tristate buffers, packed into their pads only by nextpnr) | Yosys, `simcells.v` |
| TRELLIS_IO | `rtl/sim/TRELLIS_IO.v`, because the Yosys model compares `T` with high impedance, which Verilator does not build |
| DP16KD | `rtl/sim/DP16KD.v`, because Yosys ships it only as a black box |
| PDPW16KD, EHXPLLL, CLKDIVF, ECLKSYNCB, ECLKBRIDGECS, DELAYG, IDDRX1F, IDDRX2F, ODDRX1F, ODDRX2F | `rtl/sim`, the models that the RTL testbench uses |

The run script copies `common_sim.vh` into the build folder without its
TRELLIS_IO module, and defines `NO_INCLUDES` so that the Diamond I/O
wrappers, whose `BB` would clash with `rtl/sim/BB.v`, are left out. The
netlist instantiates none of them.

`DP16KD.v` covers what `synth_ecp5` writes: both ports of one width up to 18
bits, each reading the old word before it writes, or 36 bits with port A
writing and port B reading, no output register and zero INITVAL. It stops
the simulation on any other configuration.

## Checks without probes

A flattened netlist has none of the probes of module `core`, so the
`NETLIST` build feeds the reference model from the pins and changes the
smoke traffic to make that exact.

| RTL build | Netlist build |
| --- | --- |
| status taken, admission and link probes feed the model as the core decides | the frames are sent in three rounds, with grants held while they arrive; after the PHYs are done every frame is taken, admitted and linked in the model at once, and grants start when every VOQ's last backlog report at the pins equals the model's backlog |
| the admission decision is compared with the model | left out; a refusal shows in DROPS, the port and VOQ counters and the delivery check, which are read at the end |
| grant start probe | the model applies each grant as the fabric sends it, which is exact because every frame is linked before the first grant |
| free probe | the model frees a packet when its status leaves in a control word |
| resume probe | the model acts on the resume when data follows training at the pins |
| fault probe | none in `smoke`; LINK_FAULTS must read 0 |
| backlog report order against the probed changes | left out; the last report of every VOQ is still compared with the model at the end |

If a frame is missing from the model, the grants never start and the test
gives up after 100 µs. The planted fault `pins_link` (`+plant=pins_link`)
leaves the last frame of port 3 unlinked in the model to show this.

Each port sends to VOQs of its own (destination port + 1, and VLAN 100 at
PCP 5 and 2 from ports 0 and 4), so the order of admissions between ports
cannot change any queue. Every word at the fabric pins, the latency of every
grant, the control words, report words, counters and delivery are checked
as in the RTL build. Only `smoke` runs on the netlist; the other tests need
probes or internal signals.
