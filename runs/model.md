# Protocol model runs

Rumur v2025.02.02-1, verifiers built with `cc -O2 -mcx16` and run on 3
threads. Models at commit 94975fb, run with `make -C model`.

| Model | Size | States | Rules fired | Time | Result |
| --- | --- | --- | --- | --- | --- |
| message | 2 VOQs, 3 cells, window 2 | 4,486,214 | 23,421,884 | 113 s | no error |
| pipeline | 2 VOQs, 2 records | 3,108,798 | 9,867,600 | 49 s | no error |

## Counterexamples during development

The first message model followed the interface specification: the fabric
answered every training frame with a resume and the device acted on any
resume. It failed three times.

- `resume while the link is up`: a fault while the link was already down
  made the fabric send a second resume, which reached a device that had
  already come up. Fixed by discarding a resume while the link is up.
- `packet data while the fabric is down`: training sent before the device
  acted on the resume reached the fabric after the device came up. The
  fabric now treats frames after training as the start of the link.
- `fabric accepted a packet the device does not hold`: a resume answering
  such stale training named a sequence older than packets still on the
  wire, and the device put back a packet that the fabric then accepted.
  Fixed by the one-bit resume epoch (doc/protocol.rst, Resume epoch). A
  two-bit epoch that also changed on faults while down aliased after four
  faults and overflowed the wire, so the epoch now changes only when the
  link leaves the up state.

An in-flight list of two packets deadlocks (liveness "every packet can be
settled" violated, 3,350,510 states, 82 s): a started grant waits for room
while nothing is freed, and the resume waits for the grant.

A first full-size attempt at 4 cells with link sequences modulo 8 passed
67 million states in 22 minutes without finishing and was stopped. Cutting
to 3 cells, dropping separate data words and rotating sequences so that the
next one is zero brought it to the figure above. The pipeline model at
3 records stopped at 44 million states after 280 s, and at 1 VOQ with
3 records it did not finish in 240 s, so both runs use the smaller sizes.

Each counterexample has a case in tests/cases (model_stale_resume,
model_started_grant_fault). The others cover the planted faults below and
the deficit rules (model_rewind_order, model_back_to_back, model_ecc_fault).
They have not been run, because the reference model was not available.

## Planted faults

Each fault was put into a copy of the model in build/model, never in the
committed file.

| Model | Fault | Caught by | States |
| --- | --- | --- | --- |
| message | rewind oldest first | packet accepted ahead of a queued older one | 195,292 |
| message | in-flight list of 2 | liveness violated | 3,350,510 |
| pipeline | no stage 4 forward | deficit differs from the reference | 4,423 |
| pipeline | no record forward | not caught at 2 records (3,108,798 states, no error) | |
| pipeline, 1 VOQ, 3 records | no record forward | read of undefined record (stale read) | 28,662 |

`make -C model` was also run on a copy with the wrong rewind order and
printed `model message: FAILED (exit 1)`.

## Not checked

The record forward path is checked only by the planted run, because the
complete run at 3 records does not finish. Output back-pressure, grant
reports, backlog outputs, the head port and core reset are not modelled.
