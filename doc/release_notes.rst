Release notes
=============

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
