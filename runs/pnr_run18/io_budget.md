# I/O timing budgets

From `build/pnr/seed2/routed.sdf`. Times in ns. A negative margin fails.

## RGMII receive

| Item | ns | Source |
| --- | ---: | --- |
| unit interval at 125 MHz DDR | 4.000 | LPF |
| PHY output skew, data to RXC | 0.500 | assumed: RGMII 2.0, TskewT |
| board skew, data to clock | 0.100 | assumed: board rule of thumb, length-matched traces |
| clock insertion less data path | 2.500 | assumed: RGMII timing budget |
| spread of the insertion | 0.400 | assumed: RGMII timing budget |
| DELAYG step | 0.025 | assumed: ECP5 sysIO guide, nominal step |
| DELAYG step spread, as a fraction | 0.150 | assumed: RGMII timing budget |
| duty-cycle error of the clock line | 0.100 | assumed: RGMII timing budget |
| DELAYG taps, ports 0 to 7 | 20, 20, 35, 20, 52, 43, 20, 20 | oxted_tm RX_DELAY_TAPS |
| data valid at the pins | 0.600 to 3.400 | derived |
| port 0: RXC pad to IDDRX1F clock, data pads, setup and hold | 0.250 to 0.250, 0.150 to 0.150, 0.100, 0.000 | SDF |
| port 0: sampling point, taps that centre it | 2.000 to 2.000 +- 0.575, 20 | derived |
| port 0 setup margin | 0.725 | margin |
| port 0 hold margin | 0.825 | margin |
| port 1: RXC pad to IDDRX1F clock, data pads, setup and hold | 0.250 to 0.250, 0.150 to 0.150, 0.100, 0.000 | SDF |
| port 1: sampling point, taps that centre it | 2.000 to 2.000 +- 0.575, 20 | derived |
| port 1 setup margin | 0.725 | margin |
| port 1 hold margin | 0.825 | margin |
| port 2: RXC pad to IDDRX1F clock, data pads, setup and hold | 0.554 to 0.675, 0.150 to 0.150, 0.100, 0.000 | SDF |
| port 2: sampling point, taps that centre it | 1.929 to 2.050 +- 0.631, 35 | derived |
| port 2 setup margin | 0.598 | margin |
| port 2 hold margin | 0.719 | margin |
| port 3: RXC pad to IDDRX1F clock, data pads, setup and hold | 0.250 to 0.250, 0.150 to 0.150, 0.100, 0.000 | SDF |
| port 3: sampling point, taps that centre it | 2.000 to 2.000 +- 0.575, 20 | derived |
| port 3 setup margin | 0.725 | margin |
| port 3 hold margin | 0.825 | margin |
| port 4: RXC pad to IDDRX1F clock, data pads, setup and hold | 0.949 to 1.171, 0.150 to 0.150, 0.100, 0.000 | SDF |
| port 4: sampling point, taps that centre it | 1.899 to 2.121 +- 0.695, 52 | derived |
| port 4 setup margin | 0.504 | margin |
| port 4 hold margin | 0.584 | margin |
| port 5: RXC pad to IDDRX1F clock, data pads, setup and hold | 0.777 to 0.859, 0.150 to 0.150, 0.100, 0.000 | SDF |
| port 5: sampling point, taps that centre it | 1.952 to 2.034 +- 0.661, 43 | derived |
| port 5 setup margin | 0.591 | margin |
| port 5 hold margin | 0.705 | margin |
| port 6: RXC pad to IDDRX1F clock, data pads, setup and hold | 0.250 to 0.250, 0.150 to 0.150, 0.100, 0.000 | SDF |
| port 6: sampling point, taps that centre it | 2.000 to 2.000 +- 0.575, 20 | derived |
| port 6 setup margin | 0.725 | margin |
| port 6 hold margin | 0.825 | margin |
| port 7: RXC pad to IDDRX1F clock, data pads, setup and hold | 0.250 to 0.250, 0.150 to 0.150, 0.100, 0.000 | SDF |
| port 7: sampling point, taps that centre it | 2.000 to 2.000 +- 0.575, 20 | derived |
| port 7 setup margin | 0.725 | margin |
| port 7 hold margin | 0.825 | margin |

The SDF gives 0 ps on the primary clock network, so the assumed insertion stands for the shortest route from an RXC pad to its clock buffer (0.250 ns). A port whose RXC takes a longer route samples that much later.

## RGMII transmit

| Item | ns | Source |
| --- | ---: | --- |
| unit interval at 125 MHz DDR | 4.000 | LPF |
| ODDRX1F to pad, 48 pins | 0.100 to 0.100 | SDF, no clock-to-output arc in the I/O cell |
| DELAYG step | 0.025 | assumed: ECP5 sysIO guide, nominal step |
| DELAYG step spread, as a fraction | 0.150 | assumed: RGMII timing budget |
| TXC shift, 80 taps | 2.000 +- 0.300 | derived |
| skew between ODDRX1F outputs | 0.200 | assumed: RGMII timing budget |
| board skew, data to clock | 0.100 | assumed: board rule of thumb, length-matched traces |
| PHY setup at its pins | 1.000 | assumed: RGMII 2.0, TsetupR; replace with the PHY data sheet |
| PHY hold at its pins | 1.000 | assumed: RGMII 2.0, TholdR; replace with the PHY data sheet |
| setup margin at the PHY | 0.400 | margin |
| hold margin at the PHY | 0.400 | margin |

## Fabric transmit lanes

| Item | ns | Source |
| --- | ---: | --- |
| half of a bit at 560 Mb/s | 0.893 | LPF |
| edge clock buffer to pad, 17 pins | 0.100 to 0.100 | SDF, no clock-to-output arc in the I/O cell |
| lane to lane skew in the device | 0.000 | SDF |
| lane to lane output skew in one bank | 0.100 | assumed: Fabric and grant link timing |
| extra skew between banks 6 and 7 | 0.100 | assumed: Fabric and grant link timing |
| board and connector skew between pairs | 0.050 | assumed: Fabric and grant link timing |
| lane to lane skew at the fabric pins, peak to peak | 0.500 | derived |
| fabric word deskew tolerance, 2 word clock cycles | 14.286 | interface specification, Lanes and words |
| deskew margin | 13.786 | margin |
| DELAYG step | 0.025 | assumed: ECP5 sysIO guide, nominal step |
| spread of the clock delay taps | 0.270 | assumed: Fabric and grant link timing |
| PLL jitter, half of peak to peak | 0.030 | assumed: Fabric and grant link timing |
| fabric receiver setup or hold | 0.200 | assumed: Fabric and grant link timing |
| forwarded clock delay, 36 taps | 0.900 | derived |
| left for the fabric receiver on the worse side | 0.336 | derived |
| bit sampling margin at the fabric | 0.136 | margin |

## Grant receive lanes

| Item | ns | Source |
| --- | ---: | --- |
| DELAYG step | 0.025 | assumed: ECP5 sysIO guide, nominal step |
| ECLK_CENTERED delay in taps | 11.000 | assumed: nextpnr-ecp5 bitstream writer |
| grant_lane[0] pad to IDDRX2F, grant_clk pad to its edge clock | 0.150, 0.350 | SDF |
| grant_lane[1] pad to IDDRX2F, grant_clk pad to its edge clock | 0.150, 0.350 | SDF |
| half of a bit at 560 Mb/s | 0.893 | LPF |
| clock less data and delay at the IDDRX2F | -0.075 | derived |
| fabric output skew, data to clock | 0.250 | assumed: Fabric and grant link timing |
| board skew, data to clock | 0.050 | assumed: Fabric and grant link timing |
| error of the factory delay | 0.200 | assumed: Fabric and grant link timing |
| IDDRX2F setup, hold | 0.100, 0.000 | SDF SETUPHOLD |
| setup margin | 0.218 | margin |
| hold margin | 0.468 | margin |

## Host SPI

| Item | ns | Source |
| --- | ---: | --- |
| core_clk period | 13.333 | LPF |
| SCK half period at 12.5 MHz | 40.000 | interface specification |
| spi_sck pad to its synchronizer | 0.409 to 0.498 | SDF |
| spi_cs_n pad to its synchronizer | 0.993 to 1.227 | SDF |
| spi_mosi pad to its synchronizer | 0.555 to 0.672 | SDF |
| synchronizer setup, hold | 0.356, 0.268 | SDF SETUPHOLD |
| LVCMOS33 input buffer | 1.500 | assumed: typical 3.3 V FPGA input buffer |
| LVCMOS33 output buffer or enable | 6.000 | assumed: typical 3.3 V FPGA output, 8 mA into 10 pF |
| board trace, each way | 1.000 | assumed: board rule of thumb, 15 cm |
| MISO register clock to pad | 2.309 | SDF |
| MISO enable register clock to pad | 2.219 | SDF |
| SCK high or low time beyond one core_clk cycle | 24.610 | margin |
| host MOSI change after SCK falls | 10.000 | assumed: typical microcontroller SPI master |
| MOSI settled before the edge that sees SCK rise | 28.381 | margin |
| MOSI held after the last edge that can first see SCK high | 25.043 | margin |
| MISO change after SCK rises at the host | 28.921 to 52.307 | derived |
| host MISO setup | 15.000 | assumed: typical microcontroller SPI master |
| MISO setup at the host | 12.693 | margin |
| host MISO hold | 5.000 | assumed: typical microcontroller SPI master |
| MISO hold at the host | 23.921 | margin |
| MISO released after spi_cs_n rises | 37.613 | derived |
| release within the 40 ns of the specification | 2.387 | margin |

## MDIO

| Item | ns | Source |
| --- | ---: | --- |
| MDC period, core_clk / 32 | 426.667 | LPF |
| MDC period beyond the 400 ns of clause 22 | 26.667 | margin |
| MDC high and low beyond 160 ns | 53.333 | margin |
| MDC and MDIO output cells to pad | 0.100, 0.100 | SDF, no clock-to-output arc in the I/O cell |
| MDIO pad to input cell | 0.050 | SDF |
| LVCMOS33 input buffer | 1.500 | assumed: typical 3.3 V FPGA input buffer |
| LVCMOS33 output buffer or enable | 6.000 | assumed: typical 3.3 V FPGA output, 8 mA into 10 pF |
| board trace, each way | 2.000 | assumed: board rule of thumb, 30 cm of shared bus |
| PHY MDIO setup and hold | 10.000 | assumed: IEEE 802.3 clause 22 |
| MDIO setup and hold at the PHY | 195.333 | margin |
| PHY MDIO output after MDC rises, at most | 300.000 | assumed: IEEE 802.3 clause 22 |
| MDIO input register setup | 0.100 | assumed: no check in the SDF, the setup of its other I/O registers |
| MDC edge to read data at the input cell | 311.750 | derived |
| read sample margin | 114.917 | margin |
