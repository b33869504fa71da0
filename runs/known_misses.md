# Known misses and planted fault 2

The testbench check used to take a test listed in
`tests/tb/known_misses.txt` as a known miss whenever it failed, and it
printed the listed reason without matching it against the log. A fault
that broke another check of `one_voq_64`, `rate_64`, `rate_65` or
`rate_73`, or crashed one of them, still left the check passing. These are
the only short tests with one-packet grants at 64 to 73 bytes.
`one_voq_64` also gave up waiting for its queues to drain, so its drop and
end-of-test checks never ran.

## Cause and fix

The list now gives each test its expected failure as an extended regular
expression, and `tests/tb/run.sh` takes a listed test as a known miss only
when that is the message of its only FAIL line, its summary shows one
failed check, it exits with status 1, and its only error lines are the
`$fatal` that follows the end-of-test checks. A give-up or the watchdog
prints a message of its own, so neither can pass for a known miss.

`one_voq_64` now asserts that its queues drain within 300 µs of the PHYs
being done, the limit at which it gave up before, and then waits up to
2,000 µs for them to drain before its drop and end-of-test checks. It
sends the same frames and grants as before.

The planted fault `one_grant` counts the hundredth packet that the fabric
accepts under one-packet grants twice. The plant runner runs it in
`one_voq_64` and, because that test is listed, also requires that the log
is not taken for its known miss.

Row 2 of the planted-fault table had been taken out on the grounds that
its line had changed when the grant FIFO grew, but the line had only
moved. It is back with its line as it is now (349 of
`rtl/link/grant_rx.v`).

## Runs

Commit a4913e3 for the testbench, seed 1, run on a machine shared with
other jobs.

`TB_PARALLEL=3 tests/tb/run.sh one_voq_64 rate_64 rate_65 rate_73` ended
with `tb: 4 known misses` and `0 passed, 0 failed`, each test failing only
its listed check:

| Test | Checks | Its only FAIL line |
| --- | --- | --- |
| `one_voq_64` | 2,353,003 passed, 1 failed | `64-byte frames to one VOQ: 611 packets still queued 300 us after the PHYs were done` |
| `rate_64` | 2,010,330 passed, 1 failed | `64-byte frames at line rate: the queues grew by 116 packets` |
| `rate_65` | 2,009,380 passed, 1 failed | `65-byte frames at line rate: the queues grew by 126 packets` |
| `rate_73` | 2,006,670 passed, 1 failed | `73-byte frames at line rate: the queues grew by 57 packets` |

The plant is caught in the delivery check, after the expected failure:

```
tb: planted one_grant caught (281 s)
    tb: FAIL at 986516.2 ns: frame 050000000c delivered 2 times
1 passed, 0 failed
```

To see the check fail on a bad input without a plant, `one_voq_64` was run
once with its listed pattern changed from 300 µs to 200 µs, and the list
was then put back:

```
tb: one_voq_64 is not its known miss, which must fail only on "64-byte frames to one VOQ: [0-9]+ packets still queued 200 us after the PHYs were done" and then run its end-of-test checks
0 passed, 1 failed
```

The log of `one_voq_64` from a5b1a8c, which ends in the give-up, is also
refused by the new matching. `empty_grant` still passes and the plant
`delivery` is still caught.

| `one_voq_64`, seed 1 | a5b1a8c | a4913e3 |
| --- | --- | --- |
| end of the test | give-up at 568.4 µs | `$fatal` after the end-of-test checks at 4,720.3 µs |
| checks | 234,624 passed, 1 failed | 2,353,003 passed, 1 failed |
| failure | `timed out: queues to drain` | 611 packets still queued 300 µs after the PHYs were done |
| queues empty | not reached | 724.0 µs after the PHYs were done, 3 µs of settling included |
| drop, delivery and counter checks | not run | pass, 1,200 frames admitted and accepted once, at most 1,056 of 2,560 cells in use |
| run time | 30 s, 38 s | 197 s, 228 s, 246 s, 285 s |

Most of the added run time is the 3.7 ms of simulated time taken by the
counter and port statistics reads that every test ends with. The run times
were taken with two to four simulations or builds side by side, so they
vary by half.

Row 2 through the mutant runner, twice, 123 s and 99 s:

```
mutant 2: running bash tests/unit/link/run.sh
mutant 2: rtl/link/grant_rx.v:349 zero-to-one: caught
mutants: 1 caught, 0 not caught
```

In the copy with the fault, the grant receiver testbench ends with
`FAIL: time-out` and `3 passed, 1 failed`, because no grant leaves a FIFO
held in flush. On the unchanged tree the link unit test passes
(`tb_grant_rx`, 90 checks).

## Not run

The whole short set, the other 30 planted testbench faults, the other rows
of the table and `make test` were not run. The time that the two changes
add to CI is estimated, not measured. `one_voq_64` takes about four minutes
more, which adds about a minute to the testbench check when the other tests
fill the five parallel slots, and up to four minutes when it is the last to
end. Row 2 adds one to two minutes of one of the three mutant workers.
