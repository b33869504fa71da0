# Golden image rebuilt from release 1.0

The release 1.1 flash keeps release 1.0 as its golden image, so `make golden`
rebuilds that image from commit aa35ff2 instead of taking it from a working
tree. The rebuild ran with `flow/golden.sh` as committed in 5aa7254, from a
`build/` folder that held no golden stage, on one core while other work
shared the machine.

```
make golden
golden: 279 files match the commit
golden: flow finished in 1471 s
result build/pnr/seed2: PASS, finished in 1179 s, met every clock, hold and crossing
golden: VERSION 0x00010000 in the commit's rtl/host/host_regs.v
golden: 17 of 17 figures same as the release 1.0 record
```

The tools were Yosys 0.69+post, nextpnr-0.11.1 and ecppack 1.4-12-ge821bcb,
as in the release 1.0 run. Synthesis gave 32,241 LUT4, 27,272 flip-flops,
89 DP16KD and 84 PDPW16KD, and its netlist has the same SHA-256 as the
release 1.0 run's. Seed 2 then routed to the same figures.

| Figure | Release 1.0 record | Rebuild |
| --- | --- | --- |
| core_clk | 76.49 MHz | 76.49 MHz |
| link_clk | 163.08 MHz | 163.08 MHz |
| grant_word_clk | 167.50 MHz | 167.50 MHz |
| tx_clk | 138.75 MHz | 138.75 MHz |
| rgmii_rxc, worst port | 150.76 MHz (port 5) | 150.76 MHz (port 5) |
| hold, nextpnr | 0 violations | 0 violations |
| hold, SDF analysis | pass | pass, worst slack 0.006 ns |
| clock crossings | pass | pass, 151 crossings, 19 waived |
| plain bitstream SHA-256 | ea2bc297...a9ded5 | ea2bc297...a9ded5 |
| golden image SHA-256 | e034aac8...ffb399 | e034aac8...ffb399 |

The plain bitstream is packed as `flow/bitstream.sh` does and the golden
image with USERCODE `0x4F544D47` and next boot address 0, as the release 1.0
flash flow did. Both checksums equal those of the release 1.0 run, so the
golden image in the release 1.1 flash is bit for bit the image that release
1.0 shipped. A second `make golden` reported `stage golden: up to date`.

`flow/flash.sh 2` was then run with the checkout's seed 2 taken from this
rebuild, because the checkout's RTL, LPF and flow settings are still those
of aa35ff2. The image passed 20 of 21 checks. It failed the field VERSION
check, because `rtl/host/host_regs.v` in the checkout still gives
`0x00010000`, so no release 1.1 flash image can be built until the
VERSION change lands. The check reads the sources, not a device.
