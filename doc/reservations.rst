Configuring buffer reservations
===============================

Release 1.1 lets you set aside cells of the 2,560-cell buffer for each port
and class, and limit how much of the rest each of them can take. The rules
are in the interface specification, section Buffer reservations. This guide
says how to choose the settings.

Groups and registers
--------------------

A group is a port of arrival and a class, ``g = 4 * port + class``, where
the class is the one that the port's PCP table gives. Each group has one
RESERVE register at ``0x50 + g``:

=========  =====================================================
Bits       Setting
=========  =====================================================
[11:0]     reservation ``R(g)`` in cells
[19:16]    factor code: 0 unlimited, 1 to 13 for ``2^(code - 7)``
=========  =====================================================

You watch the result in GROUP_CELLS (``0x70 + g``, the group's cells) and
SHARED_FREE (``0x0F``, the shared cells still free). Both read 0 until
STATUS bit 12 is set.

Choosing reservations
---------------------

A reservation guarantees a group room for its own frames, whatever the other
groups do. Give a group at least one frame of the largest size it carries
(24 cells for 1,522 bytes), or it can be shut out by a flood from another
group. Give a group that must never pause or drop while others flood the
buffer 136 cells on every class of its port: a port whose four groups each
have 136 unused reserved cells is exempt from the PAUSE_FREE level, because
the 136 cells that can still arrive after a PAUSE decision fit in its
reservations.

Every reserved cell is taken from the shared pool ``P = 2,560 - sum R(g)``,
and the pool must stay at or above the XON level of PAUSE_FREE, or a paused
port would never see the pool recover. At the reset XON level of 1,344, the
reservations can therefore sum to at most 1,216 cells, for example 38 cells
for each of the 32 groups. Lower the XON level of PAUSE_FREE first if you
need more, keeping in mind that the reset levels are what prevents drops on
eight ports with PAUSE (the interface specification, PAUSE levels).

Choosing factors
----------------

The factor limits a group's shared cells to ``a(g)`` times SHARED_FREE at
each decision. When ``N`` groups with the same factor fill the pool at once,
each stops near ``a * P / (1 + N a)`` shared cells, and ``P / (1 + N a)``
cells stay free for groups that start later. A small factor keeps more of
the pool in hand and a large one lets a single busy group use most of it:

=============  ==============================  ==============================
Factor         One group alone (``P = 2,560``)  Four groups at once, each
=============  ==============================  ==============================
1/4 (code 5)   512                             320
1 (code 7)     1,280                           512
4 (code 9)     2,048                           602
unlimited      2,560                           no limit
=============  ==============================  ==============================

The buffer must still hold the backlog that line rate builds while the
fabric's grants catch up. In the release 1.0 rate runs that backlog reached
724 cells, with 65-byte frames spread over 512 VOQs, and up to 191 cells
over one or eight VOQs. A group whose reservation plus its share of the pool
is below its part of that backlog drops frames as ``shared_limit`` at line
rate.

The configuration used in the rate runs sets every group to 16 reserved
cells and a factor of 2 (RESERVE = ``0x0008_0010``). The reservations sum to
512 cells, the pool is 2,048 cells, and with the whole backlog of 724 cells
in the pool, SHARED_FREE stays at 1,324 or more, so a group can still take
2,648 shared cells and no port reaches the XOFF level of PAUSE_FREE. A factor of
1/64 with no reservation, by contrast, stops every group at about 28 shared
cells and drops frames as ``shared_limit`` at line rate.

Changing settings
-----------------

Write RESERVE only after STATUS bit 12 is set. A write is refused while the
core is in reset or initializing, and also when it would make the
reservations sum to more than 2,560 cells or leave the pool below the XON
level of PAUSE_FREE. While a reservation is set, a PAUSE_FREE write whose XON level is above the pool is
refused as well. A refused write leaves the register unchanged and sets
IRQ_STATUS bit 6, which raises ``irq_n`` when IRQ_ENABLE bit 6 is set. Write
1 to the bit to clear it before the next change, so that a later refusal is
seen.

Because each write is checked against the sum at that moment, lower
reservations before you raise others. A new setting applies to every
decision after the cell manager takes it, within 8 core_clk cycles of the
write:

* A raised reservation that the free cells cannot yet honour makes
  SHARED_FREE read 0, and frames that need shared cells are dropped as
  ``buffer_full`` until sent frames bring the free cells back up to the
  unused reservations.
* A lowered reservation turns the group's excess cells into shared cells at
  once, so the group may drop frames as ``shared_limit`` until its count
  falls under its threshold.
* A core reset clears the group counts and keeps RESERVE. The settings hold
  again from the first admission after initialization. ``rst_n`` returns
  every RESERVE to 0.

Reading the counts
------------------

The group counts sum to 2,560 minus FREE_CELLS, and FREE_CELLS equals
SHARED_FREE plus the unused reservations (as far as the free cells cover
them). A group whose GROUP_CELLS stays well below its reservation is given
more than it needs, and one that sits at its reservation plus its threshold
drops frames as ``shared_limit``, which DROPS cause 13 counts for its port.
