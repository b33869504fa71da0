Dequeue bank and link recovery protocol
=======================================

The dequeue banks hold every VOQ's packet list and deficit, the link control
unit holds the in-flight list, and the fabric accepts a packet only when a
control word marks it good. This document gives the rules that the two
Rumur models in ``model/`` check and the bank pipeline that the bank RTL
must follow. You run both models with ``make -C model``. It prints the state
count and run time of each and fails if either finds an error, runs past
300 s or cannot be built.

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
                        the deficit, the deficit is zero whenever the VOQ is
                        empty at the end of a grant, and it stays within the
                        bound of the interface specification (scaled).
Link sequence           Status words reach the fabric in sequence order, and
                        a resume never names a sequence outside the in-flight
                        window.
======================  =======================================================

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

Each bank has two block RAMs with a registered read. The VOQ table holds,
per VOQ, the deficit, packet count and backlog (group C), the head cell,
head length and head port (group H), and the tail cell (group T). Each group
has its own write enable. The packet record table is indexed by a packet's
first cell and holds the next packet's first cell, length and port.

One operation enters stage 1 per cycle. The issue order is: a release from
the grant engine, a rewind, a link request (lane 0 first), then a new grant.

=====  ==================================  ==================================
Stage  Reads                               Computes and writes
=====  ==================================  ==================================
1      VOQ table address = VOQ             forwarding selects (VOQ compares
                                           with stages 2 and 3)
2      VOQ table data, forwarded fields;   one add or subtract per field,
       record table address = head cell    release decision (``fits``,
       (release)                           ``more``)
3      record table data, or the record    VOQ table write (groups with
       forwarded from stage 4              their enables), record table
                                           write
4      none                                holds the stage 3 writes for
                                           forwarding
=====  ==================================  ==================================

The operations compute the following in stage 2. A count of zero means that
group H and the tail carry no meaning.

=========  ====================================================================
Operation  Result
=========  ====================================================================
Link       count + 1, backlog + cells, tail = cell. Count was 0: head = cell.
           Otherwise record[old tail] = (cell, length, port).
Grant      deficit + allowance.
Release    ``fits`` = count > 0 and head length <= deficit. If it fits, the
           head leaves, count - 1, backlog - cells, deficit - length, and the
           new head comes from record[head] in stage 3. ``more`` = fits and
           count > 1. If the VOQ is empty afterwards, or was empty, the
           deficit is written as 0.
Rewind     count + 1, backlog + cells, deficit + length, head = cell.
           Count was 0: tail = cell. Otherwise record[cell] = old head.
=========  ====================================================================

The subtract ``deficit - head length`` gives ``fits`` from its borrow, so a
release needs one 19-bit subtract in stage 2. The cells of a packet are
``length[10:6]`` plus one if ``length[5:0]`` is not zero, and the backlog
subtract takes that as its carry-in.

Bypass paths
~~~~~~~~~~~~

In stage 2 each field group is taken from the newest of these sources:

1. stage 3, if it holds an operation on the same VOQ that writes the group;
2. stage 4, if it holds one (its write collided with this read);
3. the VOQ table data.

Group H of a release in stage 3 is never forwarded, since it is still the
record table output. No operation needs it: only a release or a rewind reads
group H, two releases of one VOQ are never adjacent, and rewinds never
overlap a grant. The model treats such a forward as an error.

A release in stage 3 takes the record forwarded from stage 4 instead of the
record table data when the operation ahead of it wrote the record that it
read in the same cycle. This happens when a link request enters between two
releases of one grant and the queue held one packet.

Grant engine and stalls
~~~~~~~~~~~~~~~~~~~~~~~

A grant enters stage 1 only when the engine is idle, no link request is
waiting, and the link is up with no rewind pending. The engine then issues a
release in the next cycle without waiting for the grant's result. Each
release is decided in stage 2. If ``more`` is set, the engine issues the
next release one cycle later, otherwise the grant has ended and a new grant
may enter. Link requests fill the free cycles.

A link request, a grant and a release for one 64-byte packet on one VOQ
therefore take three cycles (link, grant, release, repeating). A grant that
releases N packets takes 2N cycles, with link requests in the gaps. There is
no other stall. The released packets go to the output merger, and the engine
must hold a release back while the merger has no room for it. The model
leaves that back-pressure out.

After a link fault no new grant enters. The resume waits until the engine is
idle and no release is left in stages 1 to 3, and then the in-flight packets
enter as rewinds, newest first, one per cycle.

Model sizes and what they leave out
-----------------------------------

=========  ===================================================================
Model      Size
=========  ===================================================================
message    2 VOQs, 3 cells, lengths of 1 or 2 cells, allowances of 1 or 2,
           2 packets between transmission and free, link sequence and tags
           modulo 4 and 8, grant queue of 2
pipeline   2 VOQs, 2 packet records, lengths 1 or 2, allowances 1 or 2
=========  ===================================================================

The message model uses 3 cells, not 4, to finish within the time limit. It
treats a packet as leaving whole and sends one status word per packet. It
assumes the hold is longer than fault detection, so a fault that loses a
status word is seen before that packet could be freed. It leaves out the
grant report words, backlog reports, counters, core reset and the ordering
of the four banks in the merger.

The pipeline model with 2 packet records cannot reach the record forward
above, which needs three packets in one VOQ. A run with 1 VOQ and 3 records
did not finish in 240 s, so that path is checked only by the planted fault
recorded with the model runs. The pipeline model also leaves out the head
port, the grant reports, the backlog outputs and output back-pressure.

Interface choices
-----------------

The interface specification left these points open, and the models fix them
as follows:

- a link sequence is given when the header is written, and a resume sets the
  next one to ``accepted + 1``;
- the resume carries an epoch and names the last status received, as above;
- a resume is acted on only when no grant is running and no release is left
  in the bank;
- a bad packet is freed as an ``ecc`` drop even when its sequence is up to
  ``accepted``;
- the in-flight list holds every packet in the buffer.
