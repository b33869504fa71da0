Release notes
=============

Release 1.3
-----------

Release 1.3 is the field image placed and routed by ``make pnr-seeds`` at
commit 1d6f0ca and packed with ``make flash``, seed 2. VERSION reads
``0x00010003``. It keeps the pins, I/O settings and clock constraints of
release 1.0. The figures below come from that run, recorded in
``runs/pnr_run18.md``, and from the testbench at the commit that lands with
it.

What 1.3 mends
~~~~~~~~~~~~~~

* A link fault that follows a link domain reset while the grant receiver
  stays aligned is counted in LINK_FAULTS and sets IRQ_STATUS bit 0. This
  holds for down words that the fabric sends in answer to the reset, which
  are a link fault of their own, and for a later fault after the fabric
  has trained. A grant clock stop is still one link fault.

What 1.3 meets
~~~~~~~~~~~~~~

* Every clock, hold check, clock crossing and floorplan region on all four
  seeds, the committed seed 2 included. core_clk reaches 76.32 to 81.00
  MHz against 75 MHz, and 81.00 MHz on seed 2. The SDF hold analysis
  leaves 0.128 ns on every seed, and all 185 crossings pass or are
  waived.
* The short top-level testbench passes 37 of 41 tests, with the same 4
  known misses as release 1.2, each failing only on its listed check. Two
  of the three new link fault tests fail on the release 1.2 RTL.
* The golden image is again bit for bit the image that release 1.0
  shipped, and the flash image passes its 21 checks.

What was not run for 1.3
~~~~~~~~~~~~~~~~~~~~~~~~

``make release`` was not run from a clean checkout. Six of the 97
full-length rate runs were run with the 1.3 RTL, and five pass with the
release 1.1 figures, nothing dropped. ``spread_64`` misses once on the
backlog report order check, on the same report as in releases 1.1 and 1.2.
The other 91 rate runs are release 1.1 figures. The synthesized netlist
passes the ``smoke`` test, and the RTL has 97.4 % line coverage with every
uncovered line explained. The README says which figure comes from which
run.

What stays open
~~~~~~~~~~~~~~~

* core_clk keeps less than the 80 MHz aimed at on seeds 3 and 4.
* ``spread_64`` misses on the testbench's backlog report order check, a
  fault of the check that a trace found, and one-packet grants do not keep
  line rate to few VOQs at short frames, as in release 1.1.
* A grant domain reset empties the grant receiver's check pipeline, and a
  grant that has arrived whole but is not yet checked is neither applied
  nor counted.
* A down word that takes the grant receiver's alignment fewer than five
  core cycles after a link domain reset's training reaches the core is
  merged into the reset's fault. The link timing allows no answer sooner
  than seven cycles.
* The PAUSE levels leave room for a lane that stops taking frames, which
  no test makes happen, and PAUSE ports pause below 1,152 free cells.
* The golden image fallback, the I/O timing and the PAUSE levels need a
  board and its data sheets.

Release 1.2
-----------

Release 1.2 is the field image placed and routed by ``make pnr-seeds`` at
commit b6e6015 and packed with ``make flash``, seed 2. VERSION reads
``0x00010002``. It keeps the pins, I/O settings and clock constraints of
release 1.0. The figures below come from that run, recorded in
``runs/pnr_run16.md``, and from the testbench at the commit that lands with
it.

What 1.2 mends
~~~~~~~~~~~~~~

* The port FIFO holds 8 KB, and the PAUSE levels are derived again from
  it. With PAUSE enabled on every port at the reset levels, every port now
  takes long frames at line rate with no XOFF, where release 1.1 sent XOFF
  and held its partners back at 1,500 bytes. The reset values are
  PAUSE_FIFO 3,584/2,560 bytes, PAUSE_CELLS 144/192 and PAUSE_FREE
  1,152/1,344, a port is exempt from PAUSE condition 3 with 136 unused
  reserved cells in each group, and the reservations can sum to 1,216
  cells at the reset XON level.
* A frame whose RX_DV starts at its SFD, with no preamble byte, is received
  like any other instead of being dropped as ``fcs``.
* VOQ_COUNT entry 3 counts ``shared_limit`` drops.
* A grant or resume that had arrived whole when the grant clock stopped is
  counted in GRANTS_DISCARDED.
* A link fault that follows a link-enable fault while the grant receiver
  stays aligned is counted in LINK_FAULTS and sets IRQ_STATUS bit 0.

What 1.2 meets
~~~~~~~~~~~~~~

* Every clock, hold check, clock crossing and floorplan region on all four
  seeds, the committed seed 2 included. core_clk reaches 78.38 to 82.24
  MHz against 75 MHz, and 82.24 MHz on seed 2. The SDF hold analysis
  leaves 0.128 ns on every seed, and all 185 crossings pass or are waived.
* The short top-level testbench passes 34 of 38 tests, with the same 4
  known misses as release 1.1, each failing only on its listed check.
* The golden image is again bit for bit the image that release 1.0
  shipped, and the flash image passes its 21 checks.

What was not run for 1.2
~~~~~~~~~~~~~~~~~~~~~~~~

``make release`` was not run from a clean checkout. Six of the 97
full-length rate runs were run at fc481bb, and five pass with the release
1.1 figures, nothing dropped. ``spread_64`` misses once on the backlog
report order check, on the same report as in release 1.1. The other 91
rate runs are release 1.1 figures. The synthesized netlist passes the
``smoke`` test and fails it with the planted reservation fault, and the
RTL has 97.4 % line coverage with every uncovered line explained. The
README says which figure comes from which run.

What stays open
~~~~~~~~~~~~~~~

* core_clk keeps less than the 80 MHz aimed at on seeds 1 and 4.
* ``spread_64`` misses on the testbench's backlog report order check, a
  fault of the check that a trace found, and one-packet grants do not keep
  line rate to few VOQs at short frames, as in release 1.1.
* The PAUSE levels leave room for a lane that stops taking frames, which
  no test makes happen, and at the new levels PAUSE ports pause below
  1,152 free cells.
* The golden image fallback, the I/O timing and the PAUSE levels need a
  board and its data sheets.

Release 1.1
-----------

Release 1.1 is the field image built by ``make release`` from a clean
checkout of commit 8de20da. VERSION reads ``0x00010001``. It has the pins,
I/O settings and clock constraints of release 1.0, which the ``same-io``
check compares with the release 1.0 commit. The figures below come from
that run, recorded in ``runs/release_1.1.md``.

What 1.1 adds
~~~~~~~~~~~~~

* Buffer reservations for each port of arrival and class (32 groups):
  a reservation of cells that no other group can take, and a factor that
  limits the group's share of the free shared cells (dynamic threshold),
  with the drop cause ``shared_limit`` (13) counted in DROPS. The registers
  are RESERVE (``0x50`` to ``0x6F``), GROUP_CELLS (``0x70`` to ``0x8F``)
  and SHARED_FREE (``0x0F``). A write that would reserve more than 2,560
  cells, or leave the shared pool below the XON level of PAUSE_FREE while a
  reservation is set, is refused and sets interrupt status bit 6. At the
  reset values admission is that of release 1.0. The interface
  specification, Buffer reservations, gives the rules, and
  ``doc/reservations.rst`` says how to choose the settings.
* PAUSE condition 3 is taken on SHARED_FREE, and a port whose four groups
  each have 88 unused reserved cells is exempt from it.
* The backlog scanner drops a changed entry whose VOQ rose since it changed,
  so a pick of the changed list always reports something. The interface
  specification, Backlog reports, Report age, derives the worst report age
  for every frame size, and the rate runs check it.
* Clearing the link enable (CTRL bit 8) while the link is up counts as a
  link fault, as the interface specification says.
* The flash image holds release 1.1 at address 0 and the release 1.0 image,
  rebuilt from its own commit and bit for bit the image that release 1.0
  shipped, as the golden image.

What 1.1 meets
~~~~~~~~~~~~~~

* Every clock, hold check, clock crossing and floorplan region on the
  committed seed 2 and on seeds 1 and 3. core_clk is met on all four
  seeds (79.74 to 82.60 MHz against 75 MHz), and the SDF hold analysis
  leaves 0.128 ns on every seed.
* Line rate at the pins with a fabric that grants from the pins alone, at
  the reset values and again with every group at 24 reserved cells and
  factor 2, over one, eight and 512 VOQs at 64 to 1,522 bytes and mixed
  sizes, with every receive clock drifting or held 100 ppm fast: 95 of the
  97 full-length rate runs pass, nothing is dropped, the worst grant
  latency is 698 ns and the link stops within 196 ns of a grant clock
  loss. At factor 1/64 the 65-byte spread run drops only as
  ``shared_limit``, 3,075 frames, each counted by cause.
* The synthesized netlist passes the ``smoke`` test and fails it with a
  planted reservation fault, the RTL has 97.0 % line coverage with every
  uncovered line explained, and the four-state run finds no unknown
  output after reset.
* The golden image is rebuilt from release 1.0's own commit, bit for bit
  the image that release 1.0 shipped, and the flash image passes its 21
  checks.

What stays open
~~~~~~~~~~~~~~~

* Seed 4 misses grant_word_clk by 0.011 ns, and core_clk keeps less than
  the 80 MHz aimed at on the committed seed (79.74 MHz). The grant
  receiver was retimed after the release run and is not in this image.
* ``spread_64`` and ``spread_64_resv`` miss on the testbench's backlog
  report order check after their grant clock loss; their rates, latency
  and stop time are met. The check was at fault and was changed after
  the release run; with the change ``spread_64`` still misses once, on
  a further fault of the check that a trace found. ``spread_64_resv`` also reports one changed VOQ 132.3 µs
  after its change, after the fault, against the interface
  specification's 129.1 µs. Elsewhere a changed VOQ waits up to 199.8 µs
  for its report at 65 and 73 bytes over 512 VOQs, within the
  specification's 312 µs.
* One-packet grants do not keep line rate to few VOQs at short frames, as
  in release 1.0.
* The golden image fallback, the I/O timing and the PAUSE levels need a
  board and its data sheets.

The README, Known issues, lists every open item with its reason and
figures.

Release 1.0
-----------

Release 1.0 is the image built by ``make release`` from a clean checkout of
commit aa35ff2. VERSION reads ``0x00010000``. The figures below come from
that run, recorded in ``runs/release_1.0.md``.

What 1.0 meets
~~~~~~~~~~~~~~

* Eight RGMII ports at line rate into 512 VOQs in the 160 KB shared buffer
  with SECDED, deficit dequeue driven by fabric grants, and 16 LVDS lanes
  out, as the interface specification describes.
* Every clock, hold and clock crossing on the committed seed 2 and on
  seeds 1 and 4. core_clk is met on all four seeds (76.49 to 81.60 MHz
  against 75 MHz), and every seed places and routes in 15 to 18 minutes.
* Line rate at the pins with a fabric that grants from the pins alone:
  over one VOQ and over eight VOQs at 64, 65, 73, 457, 1,518, 1,521 and
  1,522 bytes and mixed sizes, and over 512 VOQs at 457 bytes and more and
  with mixed sizes, with every receive clock drifting or held 100 ppm fast.
  The link carries 6.857 Gb/s of packets at 64 bytes and 7.948 Gb/s at
  1,518 bytes, nothing is dropped, the worst grant latency is 692 ns and
  the link stops within 196 ns of a grant clock loss.
* The synthesized netlist passes the ``smoke`` test, and the RTL has 96.9 %
  line coverage with every uncovered line explained.
* The host SPI bus can be shared (MISO is released while the device is not
  selected) and ``irq_n`` is open-drain.
* A dual-boot flash image with golden and field images passes its 17
  checks.

What stays open
~~~~~~~~~~~~~~~

* Seed 3 misses tx_clk by 0.025 ns, and core_clk keeps less than the
  80 MHz aimed at on seeds 2 and 3.
* Over 512 VOQs at 64 to 73 bytes the testbench's backlog report order
  check fails, which a trace shows to be the check's fault, and a changed
  VOQ can wait over 116 µs for its report, longer than the interface
  specification's figure (Backlog reports), although every rate is kept
  and nothing is dropped.
* One-packet grants do not keep line rate to few VOQs at short frames. A
  fabric must grant whole backlogs as the interface specification, Line
  rate, describes.
* The golden image fallback, the I/O timing and the PAUSE levels need a
  board and its data sheets.

The README, Known issues, lists every open item with its reason and
figures.
