#!/usr/bin/env python3
"""Small SDF with the I/O structure of the routed device."""

import argparse
import re


def escape(name):
    return re.sub(r"([\[\]$])", r"\\\1", name)


def triple(ps):
    return "(%d:%d:%d)" % (ps, ps, ps)


class Writer:
    def __init__(self):
        self.wires = []
        self.cells = []

    def wire(self, source, target, ps):
        self.wires.append("(INTERCONNECT %s %s %s %s)" %
                          (escape(source), escape(target), triple(ps), triple(ps)))

    def cell(self, cell_type, instance, arcs=(), checks=()):
        lines = ['(CELL', '(CELLTYPE "%s")' % cell_type, "(INSTANCE %s)" % escape(instance)]
        if arcs:
            lines += ["(DELAY", "(ABSOLUTE"]
            lines += ["(IOPATH %s %s %s %s)" % (a, b, triple(ps), triple(ps)) for a, b, ps in arcs]
            lines += [")", ")"]
        if checks:
            lines += ["(TIMINGCHECK"]
            lines += ["(SETUPHOLD (posedge %s) (posedge %s) %s %s)" % (d, c, triple(s), triple(h))
                      for d, c, s, h in checks]
            lines += [")"]
        lines.append(")")
        self.cells.append("\n".join(lines))

    def text(self):
        return "\n".join(['(DELAYFILE', '(SDFVERSION "3.0")', '(TIMESCALE 1ps)',
                          '(CELL', '(CELLTYPE "top")', "(INSTANCE )", "(DELAY", "(ABSOLUTE"] +
                         self.wires + [")", ")", ")"] + self.cells + [")"]) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lpf")
    parser.add_argument("output")
    parser.add_argument("--rxc-route", type=int, default=250,
                        help="route of rgmii_rxc[4] to its clock buffer, in ps")
    parser.add_argument("--drop", default="", help="leave this pin out")
    args = parser.parse_args()

    pins = re.findall(r'LOCATE COMP "([^"]+)"', open(args.lpf).read())
    sdf = Writer()

    def io(pin):
        return "mdio_pad" if pin == "mdio" else pin + "$tr_io"

    def input_cell(pin, clock_pin):
        cell = io(pin) + "$IOL"
        sdf.wire(io(pin) + "/O", cell + "/PADDI", 50)
        sdf.wire(cell + "/INDD", cell + "/DI", 100)
        sdf.wire(clock_pin, cell + ("/ECLK" if "grant" in pin else "/CLK"), 0)
        sdf.cell("SIOLOGIC", cell, [("CLK", "RXDATA0", 500)], [("DI", "CLK", 100, 0)])

    def output_cell(pin, clock_pin, port="CLK"):
        cell = io(pin) + "$IOL"
        sdf.wire(clock_pin, cell + "/" + port, 0)
        sdf.wire(cell + "/IOLDO", io(pin) + "/IOLDO", 100)
        sdf.cell("SIOLOGIC", cell, checks=[("TXDATA0", "CLK", 100, 0)])

    def register(name, source, ps):
        sdf.wire(source, name + "/M", ps)
        sdf.cell("TRELLIS_FF", name, [("CLK", "Q", 420)], [("M", "CLK", 0, 250)])

    for pin in pins:
        if pin == args.drop:
            continue
        sdf.cell("TRELLIS_IO", io(pin))
        if pin.startswith("rgmii_rxc"):
            buffer = "$gbuf$%s$TRELLIS_IO_IN" % pin
            route = args.rxc_route if pin == "rgmii_rxc[4]" else 250
            sdf.wire(io(pin) + "/O", buffer + "/CLKI", route)
            sdf.cell("DCCA", buffer, [("CLKI", "CLKO", 0)])
        elif pin.startswith(("rgmii_rxd", "rgmii_rx_ctl")):
            index = int(pin.split("[")[1].rstrip("]"))
            port = index // 4 if pin.startswith("rgmii_rxd") else index
            input_cell(pin, "$gbuf$rgmii_rxc[%d]$TRELLIS_IO_IN/CLKO" % port)
        elif pin.startswith("rgmii_t"):
            output_cell(pin, "$gbuf$tx_clk/CLKO")
        elif pin.startswith("fab_"):
            output_cell(pin, "u_link_tx_io.link_eclk$eclk6_1$buffer/ECLKO", "ECLK")
        elif pin.startswith("grant_lane"):
            input_cell(pin, "u_grant_rx_io.grant_eclk$eclk2_0$buffer/ECLKO")
        elif pin == "grant_clk":
            sdf.wire(io(pin) + "/O", "u_grant_rx_io.eclk_sync/ECLKI", 250)
            sdf.wire("u_grant_rx_io.eclk_sync/ECLKO", "u_grant_rx_io.grant_eclk$eclk2_0$buffer/ECLKI", 100)
            sdf.cell("ECLKSYNCB", "u_grant_rx_io.eclk_sync")
            sdf.cell("TRELLIS_ECLKBUF", "u_grant_rx_io.grant_eclk$eclk2_0$buffer")
        elif pin in ("spi_sck", "spi_cs_n", "spi_mosi"):
            register("sync_" + pin, io(pin) + "/O", 1200)
        elif pin in ("spi_miso", "irq_n"):
            sdf.wire("out_" + pin + "/Q", io(pin) + "/I", 1800)
            sdf.cell("TRELLIS_FF", "out_" + pin, [("CLK", "Q", 420)])
        elif pin in ("mdc", "mdio"):
            output_cell(pin, "$gbuf$core_clk/CLKO")
            if pin == "mdio":
                sdf.wire(io(pin) + "/O", io(pin) + "$IOL/PADDI", 50)
    with open(args.output, "w") as handle:
        handle.write(sdf.text())


if __name__ == "__main__":
    main()
