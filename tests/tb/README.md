# Top-level testbench

The testbench drives the pins of `oxted_tm` under Verilator and checks the
device against the reference model. Eight RGMII PHY models send frames, each
on its own 125 MHz clock, offset and drifting within 100 ppm. A fabric model
sends grants on the grant lanes at 560 Mb/s with a forwarded 280 MHz clock,
deserializes the 16 fabric lanes with the forwarded clock and checks every
word. An SPI host model (mode 0, 12.5 MHz) configures the device and reads
its counters.

The reference model is fed at the probes of module `core`, in the order given
in the design guide: status taken, admission, free, link, grant start, grant
discard, fault and resume. Every header, payload word and grant report word
on the link is compared with the model's output word for word, and each
report word's packets and bytes must also match the headers since the
previous report word. Frames that fail a MAC check never reach admission, so
they are checked through the DROPS counters at the end of each test.

## Running

You run the short set, as CI does, with:

```
tests/tb/run.sh
```

The script builds the reference model and the testbench into `build/tb`, runs
up to three tests at a time, prints one line per test and ends with
`N passed, N failed`. It exits non-zero on any failure, including a failed
build. Each test's log is `build/tb/<test>.log`.

| Option | Effect |
| --- | --- |
| `--long` | longer traffic in every test, for release runs |
| `--coverage` | build with line coverage and write `build/tb/coverage.txt` |
| `--plant` | run a test once per planted fault, each must be caught by its check |
| test names | run only these tests |

The planted-fault runner of CI calls `tests/tb/run.sh smoke`, which builds the
testbench and runs the smoke test alone in about a minute. The whole short set
takes about two minutes on three cores.

To run one test by hand, you call the binary with `+test=NAME`, and optionally
`+seed=N`, `+long` and `+timeout_us=N`. Setting `TB_VERBOSE=1` in the
environment logs every grant sent, every grant start and every report word.
When a test gives up waiting, it prints how far each port's frames got and
what the model still holds.

## Tests

| Test | What it checks |
| --- | --- |
| `smoke` | bring-up, a few frames per port (tagged and untagged), paced grants, all words |
| `stress` | 64- to 128-byte frames while grants are withheld, bad frames of each kind, VLAN misses, then large frames with grants held until some are refused as `buffer_full` |
| `resets` | each domain reset alone in mid-traffic, then `rst_n`, with cell conservation and the VLAN tables checked after each |
| `spacing` | one grant sequence back to back and again spaced 3 µs apart gives identical words |
| `one_voq_64` | 8 ports of 64-byte frames to one VOQ, one 64-byte grant per packet, no drop |
| `backlog` | 8 ports of 65-byte frames to one VOQ, grants only for reported backlog, no drop |
| `empty_grant` | a 1,500-byte grant to an empty VOQ, then twenty frames and a 64-byte grant release one |
| `ecc_short` | a double-bit error in the last row of a 64-byte packet is marked bad and counted |
| `voq_limit` | two lanes admit 1,521-byte frames to a VOQ at 40 of 64 cells, never above the limit |
| `short_frames` | runs of 65- and 73-byte frames on all 8 ports |
| `link_fault` | grant clock stop and CRC burst in mid-traffic, stop within 1 µs, packets taken back and sent again, each fault moved with the seed |

Every test ends with the same checks. The last backlog report of every VOQ
must equal the model's backlog, every admitted frame must have been accepted
by the fabric exactly once (a packet marked bad excepted), and the counters
read over SPI must match: ID, STATUS, ECC_DOUBLE, LINK_FAULTS,
GRANTS_DISCARDED, FREE_CELLS, DROPS, frames and bytes admitted per port, and
frames admitted per VOQ.

## Fabric model

The fabric sends training words until it has seen two training frames from
the device. While it still receives training, it then sends a resume word
every 16 words and training words in between, so that a grant receiver that
leaves reset late can still align. The resume names the last packet whose
status it received, good or bad, and carries the epoch of the last training
control word. Once data arrives it sends idle words and grants. It accepts a
packet when the control word of the frame in which the packet ends has a good
CRC and marks it good. The link fault test requires that at least one resume
names a packet before the last one sent, so that packets are put back and
sent again.

Every training control word must have a good CRC, `start` 31, `ends` 0, no
report and the epoch in bit 41. The epoch must stay the same while the link is
down and must change each time the link has been up, and the device must act
only on a resume that carries its current epoch. When training starts inside
a frame, the control word of that frame is checked in the same way, with its
CRC over the data words that were sent. A training control word at word 31
after 31 payload words looks like a data control word, so the fabric waits for
the next word. Training words confirm it as training, and any other word
makes it a data control word, whose bit 41 must then be zero. Seeds 0 to 15
of the link fault test start training at words 3 to 31 of a frame, and seeds
2 and 10 start it at word 31.

Grants are paced by the rule of the interface specification, section
Grant-to-data latency, and the latency of every paced grant is measured at
the pins from its last bit to the first bit of its first word. The limit is
800 ns. A VOQ's reported deficit is counted once, in the bound of its oldest
grant still waiting for a report word, and every grant must stay within its
own bound. The spacing test sends its first grant sequence without pacing, so
no latency is checked there. At the end of each test the fabric reports how
many idle words the device sent between a report word and the first word of
a grant that was already due, that is, whose last bit came at least 600 ns
before. The bound allows one such word per grant.

After a resume, the fabric's bound on a VOQ's deficit starts from the
deficit reported before the first grant to that VOQ whose packets were not
all accepted, as the specification requires, since rewound packets are
credited back to the deficit.

## Resets

A frame that is on the wire when a receive domain reset is set, and a frame
that starts 200 ns before the last SCK edge of the write that clears it, must
each be cut and counted once as `port_reset`. The first frame has at least
800 bytes left when the reset is written, and the second is 1,000 bytes long,
so both outlast any delay of the reset inside the device.

The VLAN entries that the test wrote are read back after every soft reset and
must be unchanged. After `rst_n` the test reads STATUS and writes a VLAN entry
at once, and both must be ignored. Once initialization is done, the entries
must read zero, and the test writes the tables again.

While the test holds `rst_n` low, the lanes may carry no frame. A lost
control word is then taken as the start of training, not as a failure. A
link domain reset must keep the control words in place.

## Planted faults

| Fault | Test | Caught by |
| --- | --- | --- |
| `word` | `smoke` | a link word compared with the model |
| `crc` | `smoke` | the control word CRC |
| `admit` | `smoke` | the admission decision |
| `latency` | `smoke` | the grant latency limit |
| `free` | `smoke` | FREE_CELLS |
| `drops` | `smoke` | the DROPS counters |
| `delivery` | `smoke` | delivery exactly once |
| `stop` | `link_fault` | the stop time after a fault |
| `spacing` | `spacing` | the comparison of the two grant sequences |
| `bound` | `spacing` | the word bound of each grant, with the carried deficit left out |
| `epoch` | `link_fault` | the epoch toggle after the link was up |
| `resume_epoch` | `smoke` | the epoch of the resume that the device acts on |
| `reset_cut` | `resets` | the status of the frame cut as the reset ends |
| `vlan` | `resets` | the VLAN read-back after a soft reset |
| `report` | `smoke` | the packets and bytes of a report word against the headers before it |

## Known limits

The frames lost around a core reset are counted as `fifo_full`, or under
their own MAC cause when they were bad, and these counts are checked as a
range, since the pins do not show the exact cycle at which a core reset takes
effect.
