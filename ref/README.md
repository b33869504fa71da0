# Reference model

The reference model is a C++ library that predicts every link data word the device sends for a given order of admissions, grants, frees, faults and resumes. It has no notion of time. You feed it the decisions that the core commits, in the order the core commits them, and you take the words it produces from `Model::output()`. `LinkFramer` then wraps those words in link frames with idle, control and training words for whatever slot schedule you give it. The interface is in `oxted_ref.h`.

## Building and checking

You build the library and the case runner with `make -C ref`, which writes `build/ref/libref.a` and `build/ref/oxted_ref`. Set `BUILD_DIR` to put them elsewhere. The build uses g++ with `-O2 -std=c++17 -Wall -Wextra -Werror` and no other library.

`make -C ref check` runs three checks in turn:

| Check | Passes when |
| --- | --- |
| CRC vectors | the CRC functions of `rtl/common/crc_lib.vh`, run under Icarus, give the same values as the model for header, grant, data and training control words |
| Smoke case | every expectation of `tests/cases/ref_smoke.case` holds |
| Broken copies | a copy of the smoke case with one wrong deficit, and a copy with an unknown command, both make `oxted_ref` fail |

To run a case file, give it to the runner (`build/ref/oxted_ref tests/cases/ref_smoke.case`). It prints one line per expectation, prints each failure with its line number, and ends with `N passed, N failed`. A line that does not parse stops the run and counts as a failure, and so does a case that contains no expectation. The exit status is non-zero on any failure.

`tests/ref/run.sh` builds the model, runs the unit tests in `tests/ref` and then every `tests/cases/ref_*.case` and `tests/cases/model_*.case`, each as one test. The reservation cases (`ref_reserve_*.case`) are worked examples whose expected values are derived in their comments.

## Behaviour

A frame offered to the model is classified, checked and queued in one step. If your caller sees the admission before the link request, as the RTL does while the frame is still being written to the buffer, use `admit()` at the admission and `link(port)` at the link request instead. A grant given between the two steps does not see the frame.

Admission refuses a frame for the first of these causes that applies: `disabled`, `vlan_miss`, `buffer_full`, `shared_limit`, `voq_limit`, `port_limit`. The VLAN parity check is not modelled. A frame shorter than 64 bytes or longer than 1,522 bytes is counted as `runt` or `oversize`, because the MAC would have dropped it. `Admission::voq` is filled in whenever the VLAN entry is valid, even for a refused frame.

A grant releases packets and appends their header and payload words, then the grant report word. The deficit is kept to 18 bits, and the packet count of the report word to 11 bits, as on the link. A released packet stays in flight until `free_sent()` or `free_all_sent()` frees it, which the model allows only after all of its words have been taken from the output. A packet marked bad with `mark_bad()` is counted as an `ecc` drop when it is freed, and the bad flag is also set on its last word if that word is still waiting in the output.

## Buffer reservations

The model applies the rules of the interface specification's Buffer reservations section. `Config::reserve` holds each group's RESERVE value as `probe_reserve_value` carries it, the reservation in bits [11:0] and the factor code in bits [15:12], so you must move the code down from bits [19:16] of the register. The model takes a RESERVE write only through `Model::reserve()`, which you call at `probe_reserve`, because the write moves `U` and `S`. Writing `config().reserve` directly leaves the totals stale, and the next admission or free stops the model.

The host block's refusals are the free functions `reserve_allowed()` and `pause_free_allowed()`. They judge a write on the host's registers before it, and the caller applies only what they allow. A RESERVE write is refused while the core is not ready, when the reservations would sum to more than 2,560 cells, or when the pool `2,560 - sum R(g)` would fall below the XON level of PAUSE_FREE. A PAUSE_FREE write is refused when its XON level is above the pool.

The group counts, `U`, `S` and `Fs` are kept as running totals, as the cell manager keeps them. After every admission, free and RESERVE write the model recomputes them from the counts and checks that the group counts sum to 2,560 minus the free cells, that `free = Fs + min(U, free)`, and that the VOQ and port counts agree. On a mismatch it prints the totals to standard error and aborts, since no later result could be trusted. A core reset clears the counts and `S` and sets `U` to the sum of the kept reservations.

| Observer | Value |
| --- | --- |
| `group_cells(g)` | `o(g)`, as GROUP_CELLS reads it |
| `reserved_unused()` | `U` |
| `shared_used()` | `S` |
| `shared_free()` | `Fs`, as SHARED_FREE reads it |
| `port_exempt(p)` | every group of port `p` has at least 136 unused reserved cells |

## Faults and resume

`fault()` discards every word that is still waiting in the output. Until `resume()`, a grant given to the model is counted as discarded and produces no word, and `free_sent()` throws because the device frees nothing in that state. `resume(accepted)` frees each bad packet as an `ecc` drop and each packet up to `accepted` as sent, comparing link sequences modulo 65,536. Every other in-flight packet goes back to the head of its VOQ in its original order, and its length is added to the deficit. The next link sequence is then `accepted + 1`. A resume while the link is up (after an earlier resume and with no fault since) is ignored, as the device discards it. The first resume of a new model acts as if a fault had happened. The link epoch is checked by the device, not by the model; `control_word`, `LinkFramer::training` and `grant_resume_word` take it as an argument.

After construction and after `core_reset()`, the model applies grants at once and numbers packets from link sequence 0. The device only sends packets after a resume, so the first `resume()` sets the sequence that the testbench will see.

## Pacing

`pacing::Tracker` in `pacing.h` keeps the fabric's bound `F` of the pacing rule (interface specification, Grant-to-data latency). You give it each grant as the fabric sends it, and each header and report word in link order once the control word of its frame has passed. `may_send()` then says whether a grant to a VOQ may go out. The pacing tests in `tests/ref/test_pacing.cpp` run it against a slot-by-slot model of the link.

## Conventions not fixed by the interface specification

The interface specification leaves a few values open. The model uses these:

| Item | Value in the model |
| --- | --- |
| VOQ field of a slot with no report (cells 4,095) | zero, in idle and control words |
| Reports of a framer slot | entries 0 to 2 go in an idle word, entry 3 in the control word after slot 30 |
| Partial frame when training starts | dropped, and the training frame starts at word 0 |
| EtherType of generated frames | 0x88B5 |
| Addresses of case file frames | destination 02:00:00:00:00:01, source 02:00:00:00:00:1p for port p |
| Payload seed of a case file frame without SEED | 0 |

Payload byte k of a generated frame is bits [31:24] of x(k+1), where x(0) is the seed and x(n+1) = 1664525 x(n) + 1013904223 modulo 2^32.

The VOQ and port counters of the register map (VOQ_COUNT, PORT_COUNT) are not modelled. Only the drop counters, the `ecc` drops and the discarded grants are.
