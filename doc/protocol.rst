Dequeue bank and link recovery protocol
=======================================

The dequeue banks hold every VOQ's packet list and deficit, the link control
unit holds the in-flight list, and the fabric accepts a packet only when a
control word marks it good. This document gives the rules that the two
Rumur models in ``model/`` check and the bank pipeline as the bank RTL
builds it. You run the models with ``make -C model``, which has the targets
``message``, ``pipeline`` and ``pipeline_deep``. It prints the state count,
run time and cover counts of each run and fails if a run finds an error,
misses a cover, runs past 300 s or cannot be built.

Protocol rules
--------------

These rules are checked by the message model (``model/message.m``).

======================  =======================================================
Rule                    What is checked
======================  =======================================================
Ownership               Every cell is free, in exactly one VOQ, or in exactly
                        one in-flight packet.
Order                   The fabric never accepts a packet while an older
                        packet of the same VOQ is still queued or in flight
                        and not marked bad.
No duplicate            The fabric accepts a packet at most once, and no
                        packet that it accepted is put back.
No loss                 A packet is freed as sent only if the fabric accepted
                        it, and as an ``ecc`` drop only if it was marked bad.
                        From every state all packets can still be settled.
Deficit                 A packet is released only when its length is at most
                        the deficit, and only by a grant that started while
                        it was queued. A grant that has released every
                        packet queued at its start leaves a deficit of zero,
                        even with later links queued. The deficit is zero
                        whenever the VOQ is empty between grants, and it
                        stays within the bound of the interface
                        specification (scaled).
Link sequence           Status words reach the fabric in sequence order, and
                        a resume never names a sequence outside the in-flight
                        window.
Lost status             A status word that fails at the fabric stops all
                        acceptance until the next resume, and the device takes
                        the fabric's down word before it frees any packet.
======================  =======================================================

A grant in the message model follows the snapshot rule of the interface
specification. It takes the count of packets queued on its VOQ when it
starts and releases only those, and the deficit is cleared when that count
reaches zero. A link to the same VOQ while the grant runs is marked late.
The marks are used only by the checks, so the rule is checked independently
of the count. The grant must never release a late packet, must end on a
head that it owns only if that head does not fit, and must leave a deficit
of zero when it owns no packet at its end. Two covers fail the run unless a
grant ends with a late link queued, once with its deficit cleared and once
with its deficit kept.

The in-flight list is in release order. A packet is given its link
sequence when the reader writes its header. Its cells are freed in list
order, after its status word has left and the hold has passed. On a resume
the device walks the list from the oldest packet. A bad packet is freed as
an ``ecc`` drop, a packet up to ``accepted`` is freed as sent, and every
other packet is put back at the head of its VOQ, newest first, with its
length added to the deficit.

Resume epoch
~~~~~~~~~~~~

The device sends training continuously while the link is down, and the
fabric must repeat its resume while it receives training, because a resume
can be lost in a second fault. Training sent before the device acted on one
resume can then reach the fabric after the device has come up, sent packets
and failed again. A resume sent in answer to that stale training names a
sequence older than packets still on the wire, and the device would put back
packets that the fabric later accepts.

To avoid this, the device keeps a one-bit epoch that toggles whenever the
link leaves the up state. Training control words carry the epoch, and the
fabric copies the epoch of the last training word it received into its
resume. The device acts only on a resume whose epoch matches its own, and
discards any resume that arrives while the link is up. One bit is enough,
because the device comes up only after the fabric has received the training
of the current epoch, which follows all older training on the wire.

The fabric names the sequence of the last packet whose status it received,
good or bad. Naming only the last good packet lets the named sequence fall
behind the in-flight window after a run of bad packets, and a 16-bit
sequence then aliases after 32,768 of them.

Lost status and the down word
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A control word can fail at the fabric while the frames behind it arrive
intact. If the fabric went on accepting, a later control word would accept
packets behind the lost ones, and the device would free the lost ones as
sent after the hold. The fabric therefore accepts nothing after a failed
control word, names in its resume the last status it received before it,
and sends down words, which the device takes as a link fault. The model has
a rule that loses the first status word on the wire, after which the fabric
ignores every status until training arrives, and a pending down word that
the device takes after any grant words sent before it. No packet is freed
while the down word is pending, which is the hold rule of the interface
specification: the hold outlasts the fabric's reaction and the device's
detection together. The fabric's resume follows its down word on the grant
lanes, so it cannot be sent while the down word is pending.

A grant word that fails at the device needs no rule of its own. Any failed
grant-lane word is a link fault, and the model's device can fault at any
step.

In-flight list size
~~~~~~~~~~~~~~~~~~~

A grant that has started completes even after a link fault, so its releases
must always find room in the in-flight list. The resume in turn waits for
that grant to end. With room for only two packets the message model
deadlocks: the grant waits for room, nothing is freed while the link is
down, and the resume waits for the grant. The in-flight list must therefore
be able to hold every packet in the buffer (2,560 entries, or a list linked
through a table indexed by first cell).

Bank pipeline
-------------

Each bank keeps the state of its 128 VOQs in two tables. The VOQ table is
held in distributed RAM as three arrays, one per group of fields that is
written together: the deficit, packet count and backlog (group C), the head
cell, head length and head port (group H), and the tail cell (group T). It
is read in stage 1 into a register, which gives the same timing as a block
RAM with a registered read. The packet record table is indexed by a
packet's first cell and holds the next packet's first cell, length and port.
It is split by width into seven block RAMs (six of 4 bits and one of
2 bits), so that no block RAM output passes through a depth multiplexer.

Requests and issue
~~~~~~~~~~~~~~~~~~

Requests wait ahead of stage 1 in their own queues.

================  =======  ===================================================
Queue             Entries  Taken when
================  =======  ===================================================
link queue        2        the queue has room
rewind queue      2        the queue has room and no grant waits in the slot
grant slot        1        no bank holds a grant or a rewind, no rewind is
                           offered and the merger's order FIFO has room
================  =======  ===================================================

Because a grant leaves the slot no earlier than the cycle after it was
taken, the dispatcher takes at most one grant every two cycles. One
operation enters stage 1 per cycle, chosen in this order: a release from the
grant engine, a rewind, a link request, then the grant in the slot.

==============  ==============================================================
Operation       Issues when
==============  ==============================================================
release         the engine has a release pending and the bank's output FIFO
                holds at most 12 entries, or the release in stage 2 sets
                ``more`` with the same room
rewind          the engine is idle
link request    no rewind or release issues
grant           both queues are empty, and the engine is idle or the
                release in stage 2 ends the current grant
==============  ==============================================================

Stages
~~~~~~

=====  ==================================  ==================================
Stage  Reads                               Computes and writes
=====  ==================================  ==================================
1      VOQ table address = VOQ             forwarding selects (VOQ compares
                                           with stages 2 and 3 and their
                                           write enables), late link count
2      VOQ table data or forwarded         one add or subtract per field,
       fields, record table address =      release decision (``fits``,
       head cell (release)                 ``more``, ``empties``), a grant's
                                           remaining count
3      record table data, or the record    VOQ table write (groups with
       forwarded from stage 4              their enables), record table
                                           write, released packet to the
                                           output FIFO
4      none                                holds the stage 3 writes for
                                           forwarding, grant report to the
                                           output FIFO
=====  ==================================  ==================================

The operations compute the following in stage 2. A count of zero means that
group H and the tail carry no meaning.

=========  ====================================================================
Operation  Result
=========  ====================================================================
Link       count + 1, backlog + cells, tail = cell. Count was 0: head = cell.
           Otherwise record[old tail] = (cell, length, port).
Grant      deficit + allowance. The engine's remaining count is set to the
           VOQ's count less the late links counted for this grant.
Release    ``fits`` = remaining > 0 and head length <= deficit. If it fits,
           the head leaves, count - 1, backlog - cells, deficit - length,
           remaining - 1, and the new head comes from record[head] in stage
           3 unless the count was 1. ``more`` = fits and remaining > 1.
           ``empties`` = remaining was 0, or fits and remaining was 1. When
           ``empties`` is set the deficit is written as 0.
Rewind     count + 1, backlog + cells, deficit + length, head = cell.
           Count was 0: tail = cell. Otherwise record[cell] = old head.
=========  ====================================================================

The subtract ``deficit - head length`` gives ``fits`` from its borrow, so a
release needs one 19-bit subtract in stage 2. The cells of a packet are
``length[10:6]`` plus one if ``length[5:0]`` is not zero, and the backlog
subtract takes that as its carry-in.

Grant start and the snapshot rule
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A grant starts in the cycle the dispatcher takes it into its bank's slot
(``probe_grant_start``), and a link starts in the cycle its bank takes it
into the link queue (``probe_link``). When both happen in one cycle, the
link comes first. A grant acts only on the packets of its VOQ that are
queued when it starts. It releases them while the head fits, and when it
has released all of them the deficit is cleared, even if links that arrived
later are queued. This is the rule of the interface specification, and the
reference model applies each grant whole at its start.

The bank counts the packets a grant owns as follows. A link taken while a
grant waits in the slot, other than in the cycle that grant issues, is
marked late. The grant cannot issue while the link queue holds anything, so
every late link reaches stage 1 ahead of it and is in the count that the
grant reads in stage 2. The bank counts the late links to the waiting
grant's VOQ as they pass stage 1, and the grant subtracts that count to get
its remaining count. A link taken in the cycle the grant issues, or later,
enters the pipeline behind the grant and is never in its count.

Bypass paths
~~~~~~~~~~~~

In stage 2 each field group is taken from the newest of these sources:

1. stage 3, if it holds an operation on the same VOQ that writes the group;
2. stage 4, if it holds one (its write collided with this read);
3. the VOQ table data.

The selects are found in stage 1 from the VOQ compares and the write
enables of the operations ahead, and registered, to keep them off the
release decision path.

Group H of a release in stage 3 is never forwarded, since it is still the
record table output. No operation needs it. Only a release or a rewind reads
group H, two releases are at least two cycles apart, and a rewind issues only
after the last release of a grant has left stage 2. The model treats such a
forward as an error.

A release in stage 3 takes the record forwarded from stage 4 instead of the
record table data when the operation ahead of it wrote the record that it
read in the same cycle. This happens when a link request enters just ahead
of a release and appends to the packet that the release takes.

Grant engine and stalls
~~~~~~~~~~~~~~~~~~~~~~~

The engine issues the grant's first release in the cycle after the grant,
without waiting for the grant's result. Each release is decided in stage 2.
If ``more`` is set, the engine issues the next release in the same cycle,
otherwise the grant has ended and the next grant may issue in that cycle.
Link requests fill the free cycles.

A link request, a grant and a release for one 64-byte packet on one VOQ
therefore take three cycles (link, grant, release, repeating). A grant makes
one release decision for each packet it releases, plus one more when it
finds a head that does not fit or owns no packet. With N decisions it takes
2N + 1 cycles from its own issue to the next grant's issue, with link
requests in the gaps.

The bank holds a release back while its output FIFO holds more than 12 of
its 16 entries. The engine then keeps the release pending and link requests
may issue in the meantime, so a link can enter the pipeline between a grant
and its first release. These are the only stalls.

Link fault and rewind
~~~~~~~~~~~~~~~~~~~~~

After a link fault no new grant is offered, but a grant already in the slot
issues and completes. The link control unit acts on a resume only after the
dequeue unit has gone idle, and then the in-flight packets arrive as rewinds,
newest first. The bank itself also keeps rewinds safe when they arrive
earlier. It takes no rewind while a grant waits in the slot, and it issues
a rewind once the engine is idle, which can be while the last release of a
grant is still in stage 3. The rewind then reaches stage 2 after that
release has written the VOQ table. The dispatcher takes no grant while a
rewind is offered or held in any bank, so grants resume only after every
rewind has issued.

Model sizes and what they leave out
-----------------------------------

=========  ===================================================================
Model      Size
=========  ===================================================================
message    2 VOQs, 3 cells, lengths of 1 or 2 cells, allowances of 1 or 2,
           2 packets between transmission and free, link sequence and tags
           modulo 4 and 8, grant queue of 2, one down word in flight
pipeline   2 VOQs (symmetric), 2 cells, lengths of 1 or 2 cells, allowances
           of 1 or 2, link and rewind queues of 2, output room chosen freely
           in every cycle
pipeline   as above with 1 VOQ and 3 cells, without the drain check
(deep)
=========  ===================================================================

The message model uses 3 cells, not 4, to finish within the time limit. It
treats a packet as leaving whole and sends one status word per packet. It
assumes the hold is longer than fault detection, so a fault that loses a
status word is seen before that packet could be freed. A grant starts and a
link is queued each in one step, and every order of the two is explored.
The pipeline model checks where in the bank a grant starts, including a
link taken in the cycle the grant issues. The message model also leaves out
the grant report words, backlog reports, counters, core reset and the
ordering of the four banks in the merger.

The pipeline model follows the bank clock by clock. A link or a grant can
be taken at any clock edge that the bank allows, a rewind can be offered in
any cycle after the resume, and the resume itself is not made to wait for
the grant engine. Each operation is checked against a sequential bank that
applies the same operations in issue order, and each release and grant end
against an interface reference that applies links, rewinds and whole grants
where the bank takes them. Cover statements fail the run if a bypass path,
the record forward, a late link, a stall or a full queue is never reached.

At 2 cells the record forward is reached only because the output
back-pressure lets a freed cell be linked again between two releases. The
deep run reaches it with three packets in one VOQ. Its drain check is left
out because the proof takes about 200 s at that size, and the run at 2 VOQs
and 3 cells does not finish within 300 s. The pipeline model leaves out the
head port, the grant report counters, the backlog outputs, the
initialization sweep, the merger and its order FIFO, the output FIFO depth,
allowances of zero and the link control unit's spacing of rewinds.

Interface choices
-----------------

The models settle these points of the interface specification:

- a link sequence is given when the header is written, and a resume sets the
  next one to ``accepted + 1``;
- the resume carries an epoch and names the last status received, as above;
- a resume is acted on only when the dequeue unit is idle;
- a grant starts where the dispatcher takes it into its bank's slot, and a
  link where its bank takes it into the link queue;
- a bad packet is freed as an ``ecc`` drop even when its sequence is up to
  ``accepted``;
- the in-flight list holds every packet in the buffer;
- every failed grant-lane word is a link fault, because the device cannot
  tell a failed grant from a failed idle word;
- after a failed control word the fabric accepts nothing until its resume
  and takes the link down with down words.
