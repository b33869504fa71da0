Timing sign-off checks
======================

nextpnr-ecp5 reports the setup timing of every constrained clock and the
hold violations of every clock, but it does not list the clock crossings of
the design. The scripts in ``flow`` read what nextpnr writes after routing
and never change the design.

==========================  ===================================  ===============================
Script                      Inputs                               Result
==========================  ===================================  ===============================
``timing_summary.py``       run folders of ``flow/pnr.sh``       Fmax, nextpnr's hold count and
                                                                 the checks below, per seed
``hold_check.py``           routed SDF, optionally routed JSON   hold slack per clock
``cdc_report.py``           routed JSON, JSON report             table of clock crossings
``region_check.py``         routed JSON, optionally floorplan    every constrained cell outside
                                                                 its region or off its site
``placement_png.sh``        routed JSON, optionally floorplan    PNG of about 800 pixels
==========================  ===================================  ===============================

Each script prints its progress, ends with ``PASS`` or ``FAIL`` and exits
with 0 on a pass, 1 on a failed check and 2 on an input that it cannot read.
A missing file, a truncated SDF or a report without net timings is never a
pass.

Running the checks
------------------

nextpnr must be run with these options in addition to the usual ones::

    nextpnr-ecp5 ... --sdf routed.sdf --write routed.json \
        --report report.json --detailed-timing-report --log nextpnr.log

Then run::

    flow/hold_check.py routed.sdf --netlist routed.json
    flow/cdc_report.py routed.json report.json
    flow/region_check.py routed.json
    flow/placement_png.sh routed.json placement.png flow/floorplan.py

``flow/pnr.sh`` does all of this for one seed, and ``flow/timing_summary.py``
reads its folders.

The netlist is optional for the hold check. It gives the clocks their net
names, and out of context it is needed to find clocks that come straight
from a port.

Hold figure of record
---------------------

The hold figure of record is nextpnr's own hold check. nextpnr-ecp5 0.11.1
checks hold on every register-to-register path whose launch and capture
clocks it can relate, with the routed delay of each clock net included. Two
clocks are related only when they come from one net through logic, so the
outputs of a PLL or a CLKDIVF count as separate clocks. In this device no two
clocks are related (the log after routing has no ``Clock to clock delay``
line), so nextpnr checks hold on the paths within each clock. It takes the
minimum cell delays of the speed grade (a clock-to-output of 0.38 ns in the
hold report against 0.46 ns in the setup report). A violation is an error
that stops the run unless ``--timing-allow-fail`` is given, which
``flow/pnr.sh`` never gives.

nextpnr prints ``N Hold/min time violations`` in its timing report after
routing only when N is greater than zero, and gives no slack otherwise.
``timing_summary.py`` therefore requires the log to hold the completed
routing and, after it, both the critical path report and the Fmax list. It
then reports the count (zero when the line is absent) as
``hold, nextpnr: PASS (0 violations)``, and fails a seed whose count is above
zero or whose report cannot be read.

On the delayed-clock test case nextpnr reports 4 violations, the worst at
-2.32 ns, where the SDF check below gives -2.49 ns before its margin.

SDF hold check
--------------

The SDF hold check is the second check. It also covers paths between the
outputs of one PLL, which nextpnr does not relate, and it gives a worst
slack for every seed. It reads every cell delay, interconnect delay and
timing check from the SDF. All delays are taken at the fast corner, which
is the minimum of each SDF triple, for the data path and for both clock
paths alike. The hold time is the largest value of its triple, because a
hold requirement does not always shrink with the delays. For each timing check the slack is::

    slack = launch clock arrival + clock-to-Q + data path
            - (capture clock arrival + hold time) - margin

Clock arrival times follow the routed clock network back from each clock
pin through the interconnect delays of the SDF. The trace passes through
DCCA, DCSC, ECLKSYNCB, TRELLIS_ECLKBUF, ECLKBRIDGECS and CLKDIVF cells, through
LUTs and through the clock-to-Q of a register that divides a clock. It stops
at a pin, at a PLL output or, out of context, at a clock port. That end
point is the clock's root. Registers whose clocks share a root are checked
against each other, so link_eclk and link_clk (through CLKDIVF) and tx_clk
and core_clk (outputs of the system PLL) are analysed together. Paths
between different roots are counted as asynchronous and left to the
crossing report.

Related clocks are checked at a zero offset between launch and capture
edges. This is exact for clocks whose edges coincide, such as the outputs of
one PLL without phase shift, and it errs on the safe side for every other
pair, including a falling-edge register fed from a rising-edge one.

The margin is 0.1 ns by default and is an assumed figure. It stands for the
skew of the primary clock network, which nextpnr writes into the SDF as zero
delay from the DCCA to every register. You can change it with ``--margin``.

The result lists the worst slack per clock, the ten worst paths and a
table of what was not analysed, with a count for each entry:

- pins (TRELLIS_IO), which belong to the I/O timing budget;
- PLLs, whose outputs are roots;
- the receive outputs of IOLOGIC and SIOLOGIC cells and the ECLK side of the
  DDR gearing, which have no timing in the SDF (the transmit inputs, such
  as TXDATA of an ODDRX2F, are analysed against SCLK);
- the stored data of LUT RAM, because nextpnr gives no delay from WCK to F,
  so a LUT RAM is a capture point but not a launch point;
- clock pins whose clock reaches no root or more than one (a clock gated by
  a signal from another root);
- paths between different roots;
- any cell type that the script does not know, whose SDF arcs are still
  used.

The check fails on any negative slack, and also when it finds no
register-to-register path at all.

Crossing report
---------------

The crossing report reads the routed netlist for the structure and the
report for the clock periods (from the FREQUENCY constraints) and the routed
arrival at every sink pin. A crossing is a register or RAM port on one clock
root that reaches a register or RAM port on another root, directly or
through logic. Clock roots are found in the same way as in the hold check,
except that each output of a PLL is a root of its own, because nextpnr does
not relate two outputs of one PLL. The crossings between core_clk and tx_clk
(PAUSE quanta, source address, enable and congestion, the frame count back
and the transmit reset) are found only that way, and the case
``signoff_cdc_pll`` (a bus taken from one PLL output to the other without a
synchronizer) checks that such a crossing is found.

Each crossing is classed by what it reaches on the destination side:

=======================  =======================================================  ===================================
Kind                     Recognised when                                          Bound
=======================  =======================================================  ===================================
two-flop level           the first destination register takes one source bit      one destination period
                         with no logic except a buffer or inverter, and its only
                         load is a second register on the same clock
Gray pointer             a bus of two-flop synchronizers whose source registers   the smaller of the two periods
                         are named ``gray``
FIFO RAM read            the source is LUT RAM written on the source clock and    one destination period
                         read with an address from the destination clock
reset                    the source drives the asynchronous reset of a register   none
                         chain on the destination clock
block RAM, two clocks    a DP16KD with ports on two roots                         none (listed only)
=======================  =======================================================  ===================================

Anything else is unsynchronized and fails, as does logic that combines
source bits, or source and destination signals, before the first register.
The top bit of a Gray code equals the binary top bit, and synthesis may merge
the two registers, so a Gray pointer may have one source bit that is named
otherwise.

The delay of a crossing is the largest routed arrival at its first
destination register from the source clock edge, as nextpnr reports it, so
it contains the clock-to-Q and the routing. For a Gray pointer the skew is
the spread of these arrivals across the bus, and the longest arrival plus
the skew must stay within the bound. This counts the skew twice and errs on
the safe side. The bounds match those of the clock and reset plan, Clock
crossings.

If the report has no period for a clock, the crossing fails. You can give
one with ``--clock NAME=MHZ``, where the name is the clock net or its short
form (``clk_b``). The same option can also tighten a clock to see how much
margin a crossing has.

Waivers
~~~~~~~

A crossing that is safe by construction, but that the report cannot
recognise, is waived in ``flow/cdc_waivers.txt``. The report reads that
file unless you give another with ``--waivers FILE``. Each line holds five
fields separated by ``|``:

==================  ==========================================================
Field               Content
==================  ==========================================================
design              the top module, taken from the file name of its source,
                    since nextpnr renames it ``top``
signal              the Signal column of the crossing, ``*`` and ``?`` allowed
destination clock   the Destination clock column, ``*`` and ``?`` allowed
assertion           ``NAME in PATH``, the testbench check that proves the
                    waiver, with ``PATH`` relative to the repository
reason              one sentence, ending with a period
==================  ==========================================================

Only failing crossings are waived. A waived crossing stays in the table with
the result ``waived``, its original problem and the reason, and a second
table lists every waiver with the number of crossings that it covers. A
waiver that covers no failing crossing fails the report, so you must remove
it once its crossing is fixed or renamed. Waivers of other designs are
counted and skipped. A line with a missing field, a reason of more than one
sentence, or an assertion that is not found in its file stops the report
with exit code 2.

The committed waivers are:

================================  ==============  =================
Signal                            Clock           Assertion
================================  ==============  =================
``u_link_tx_io.start.gear_rst``   link_clk        ``gearing_check``
``u_grant_rx_io.start.gear_rst``  grant_word_clk  ``gearing_check``
================================  ==============  =================

Both are the gearing reset, which changes only while the edge clock is
stopped (see the clock and reset plan, Gearing start-up). The report lists
one crossing per IOLOGIC cell, 17 on the link and 2 on the grant link.

Placement picture
-----------------

``placement_png.sh`` draws the placement from the routed netlist. Each tile
of the device takes the colour of the unit with most cells in it, a legend
gives every unit's colour and cell count, and the floorplan regions are drawn
as dashed outlines when the pre-place script is given. Tile Y 0 is the top
edge, where ports 0 to 5 have their pins, and the white rows are the block
RAM rows. The script converts the drawing with ``rsvg-convert`` from the
Debian package ``librsvg2-bin`` and fails with a clear message if that is not
installed. The picture is 800 pixels wide (``PNG_WIDTH`` changes it), and the
script fails if the file is over 200 KB or the input has no placed cell.

Floorplan
---------

``flow/floorplan.py`` is a pre-place script that ``flow/pnr.sh`` passes to
nextpnr unless you set ``FLOORPLAN=none``. It makes one rectangular region
per unit and constrains the unit's flip-flops to it. The unit's block RAMs
go to a second region, cut down to the block RAM sites inside the
rectangle, so that its edges lie on block RAM columns and rows. The LUTs are
left free, because after synthesis their names come from the nets that they
drive, which often belong to another unit, and with LUTs constrained by name
the legaliser had not finished after 14 minutes.

On one netlist (004b4ae) the floorplan met every clock on seeds 1 and 2
with core_clk at 83.49 and 82.12 MHz, where the same seeds without it
reached 77.03 and 66.55 MHz (``runs/pnr_run10.md``).

The annealing refinement after the static placer can push a constrained
cell out of its region when another cell takes its site, and it then draws
the cell's new sites around the nearest point of the region's box. If no
site of the cell's type lies there, the annealer loops without end. Before
it makes any region, the script takes every site of each constrained type on
the device and checks that the nearest point of the region's box is a site
of that type in the region. It also checks that each region has enough
sites, and it stops nextpnr with ``floorplan: FAIL`` if either check fails.
The stall and its fix are recorded in ``runs/pnr_floorplan.md``.

Regions are given in tiles, X 0 to 126 from the left edge and Y 0 to 95 from
the top edge. The block RAM rows are at Y 22, 46, 70 and 82.

===============  ===============  =================================================
Region           Tiles (X, Y)     Cells
===============  ===============  =================================================
buffer           24-104, 40-90    shared buffer flip-flops
buffer_ram       24-102, 46-82    the buffer's 80 block RAMs
port0 to port5   Y 0-28, X by     flip-flops of each top port on its own receive
                 port             clock, above its pins
port67           88-126, 64-95    the same for ports 6 and 7, whose receive clocks
                                  enter on the right
cells            58-88, 28-56     cell manager and PAUSE levels
link             0-40, 16-84      framer, transmit FIFO and reader, beside the
                                  fabric lanes
grant            92-126, 20-72    grant receiver, beside its lanes
link_ram         4-40, 22-82      block RAMs of the link region
grant_ram        93-120, 22-70    block RAMs of the grant region
===============  ===============  =================================================

The port regions take only the flip-flops on the port's receive clock. With
the port FIFO's read side and block RAMs in the region as well, core_clk
failed at 73.41 MHz on seed 1 of the b461f47 netlist, on a path from port
5's FIFO read to ingress lane 1 with 11.7 ns of routing. The runs that
decided the floorplan are recorded in ``runs/pnr_floorplan.md``.

The cell manager and the PAUSE levels (``pause_ctrl``) have a region
between the lanes, the buffer and the reader. Unconstrained, the cell
manager's stage 2 port count adders were placed 32 to 45 rows from its count
registers, and that path limited core_clk (``runs/pnr_run12.md``, ``runs/pnr_run13.md``).

The PAUSE transmitters have no region. Regions beside each port's transmit
pins were tried, and they kept tx_clk above 144 MHz, but the static placer
solves without regions and put the transmitters near the host block, which
supplies their quanta and source address. Its strict legaliser then had not
finished after 29 minutes on one seed of four, and again on two seeds with
only the transmitters' own flip-flops constrained (``runs/pnr_run13.md``).

Source files
~~~~~~~~~~~~

A flip-flop is named after synthesis from a net, and that net can belong to
another unit. In the release 1.0 netlist, 18 counters of the host block were
named after the buffer's ``rd_single`` and 100 registers of the transmit
FIFO after the grant receiver. The script therefore constrains a cell only
when the first RTL file in its ``src`` attribute is one of its region's
files, listed in ``SOURCES``. A cell whose ``src`` names no RTL file keeps
the region of its name.

Cells outside their regions
~~~~~~~~~~~~~~~~~~~~~~~~~~~

nextpnr's annealer checks the region of the cell that it moves, but not of
the cell that the move displaces onto the mover's old site, so a constrained
cell can end outside its region. ``flow/region_repair.py`` runs before
routing (``--pre-route``) and moves every such cell to the nearest free site
of its region where its slice stays legal. A flip-flop whose D input comes
through DI from its slice's LUT is left where it is.

After routing, ``flow/region_check.py`` reads the placement from the routed
JSON and the regions from the same tables, and lists every constrained cell
outside its region, and every block RAM of ``flow/ram_sites.txt`` and
``flow/ram_moves.txt`` off its site, with its region or site and its location. It fails on any, and
``flow/pnr.sh`` and ``timing_summary.py`` fail the seed. A run with
``FLOORPLAN=none`` has nothing to check and fails as well.

Limits
------

The checks cannot see:

- skew within the primary and edge clock networks, which nextpnr gives as
  zero, beyond the hold margin;
- the write-to-read path of LUT RAM and the internal timing of the DDR
  gearing and IOLOGIC capture;
- pins and external interfaces, which belong to the interface timing
  budgets;
- a second corner, since only the fast corner is analysed for hold;
- whether a pointer is really Gray coded, which is taken from its name;
- whether several two-flop levels that cross together are independent, since
  each is bounded on its own;
- whether registers reset by a crossing reset, other than the synchronizer
  chain, hold their reset value when the reset is released;
- the write-to-read timing inside a block RAM with two clocks;
- whether a waived crossing is still safe, which rests on the assertion
  named in its waiver.

For a FIFO RAM read, the reported delay is nextpnr's arrival at the reading
register, which is dominated by the read address path. The write side of the
RAM has no delay in nextpnr's model.

Tests
-----

``tests/unit/signoff/run.sh`` lints, places and routes four small cases with
seed 1 and checks each script on them, then on edited copies of the results.
It takes about a minute.

===============================  =============================================  ========
Input                            Content                                        Expected
===============================  =============================================  ========
``signoff_hold_good``            one clock, falling-edge register, LUT RAM,     PASS
                                 block RAM, ODDRX1F
``signoff_hold_bad``             capture clock delayed through four LUTs        FAIL
good SDF, clock delayed by 3 ns  clock arcs of the ``stage[1]`` registers       FAIL
                                 raised to 3 ns
truncated or missing SDF                                                        exit 2
summary of the good case         nextpnr log without a hold line                ``0 violations``
summary of the bad case          nextpnr log with 4 violations                  FAIL
summary of a cut log             log ending before the path report              FAIL
``signoff_cdc_good``             async FIFO, two-flop level, reset              PASS
                                 synchronizer, 36-bit block RAM on two clocks
``signoff_cdc_bad``              bus through logic, one-register synchronizer   FAIL
``signoff_cdc_pll``              bus from one PLL output to another without a   FAIL
                                 synchronizer
good report, clk_b at 1 GHz      bounds of 1 ns                                 FAIL
good report, one bit + 12 ns     Gray bus over its bound                        FAIL
report without net timings                                                      exit 2
committed waivers, good case     waivers of ``oxted_tm`` counted and skipped    PASS
bad case, both waived            both listed as waived with their reasons       PASS
bad case, one on another clock   the other crossing fails, one waiver unused    FAIL
bad case, one extra waiver       waiver that matches no crossing                FAIL
good case, a passing crossing    waiver that matches no failing crossing        FAIL
broken waiver files              no reason, two sentences, unknown assertion,   exit 2
                                 missing file
routed netlist with floorplan    picture under 200 KB                           PASS
``signoff_regions_good``         tables around the crossing case's placement    PASS
``signoff_regions``              tables with regions far from the placement     FAIL
good case, two cells moved       a flip-flop 108 tiles out, the RAM off its     FAIL
                                 listed site
tables that constrain nothing                                                   FAIL
missing netlist or tables                                                       exit 2
far tables with the repair       cells fed through M and the RAM moved in, the  FAIL
                                 19 fed through DI listed
no ``rsvg-convert`` on PATH                                                     exit 2
report or unplaced netlist       not a routed netlist                           exit 2
===============================  =============================================  ========
