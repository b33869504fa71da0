# Backlog reports over 512 VOQs

Release 1.0 missed six rate runs over 512 VOQs at 64, 65 and 73 bytes on
the report order check alone (`runs/release_1.0/rate_runs.md`). This run
fixes the check's two faults and the scanner's stale changed picks, and
checks the report age against the figures that the interface
specification now derives (Backlog reports, Report age).

## Cause and fix

The check took a VOQ as risen when the model logged a release and an
admission at the same instant, while the device, which releases a grant's
packets only as the link takes them, never saw the VOQ empty. A rise
logged within 2.5 µs of the model emptying the VOQ is now taken as either
kind: it holds back no other report, and its own report may pass others.
A link fault cuts and rewinds the device's releases, so after one the
model's changes of a VOQ are not waited for until the device has reported
the VOQ once with the link up. This rule was added after the first
`spread_64` run below, which failed on rises and a change logged during
the fault's recovery.

A report made just before a rise can reach the pins after it. The check
used to clear the VOQ's entry on any report, so the device's real rising
report was then taken for a changed one. A report now answers only the
changes up to the model's last holding of the value that it carries, and a
later rise still waits for its own report.

The scanner's picks are paced by the report slots. A VOQ that rose while
it waited as changed kept its changed entry, whose pick reported nothing
and still used the changed list's turn. Each bank now checks the VOQ at the
head of its changed list before offering it to the picker, and drops the
entry in three cycles if the VOQ rose since it changed
(`rtl/core/backlog_scan.v`). The unit test's new case puts 96 stale
entries ahead of a changed VOQ with rising VOQs arriving and the report
FIFO taking one report in six cycles:

| Scanner | Reports until the changed VOQ | Changed picks that reported nothing |
| --- | --- | --- |
| before, 7ab9967 | 390 | 96 |
| after, 95ccfdc | 53 (bound 157) | 0 |

Over the whole unit test the empty changed picks fell from 4,293 to 11. The
11 are picks whose VOQ rose between the bank's check and the read of its
row, and each of those VOQs is reported by its rising pick.

## Spread runs

Commit 6b116f7 for five of the six runs and the controls. `spread_64` was
run three times, at 6b116f7 and with the two link fault rules, and its last
run, with the rule that is committed, is in the table. The rule acts only
after a link fault, which no other run has.

```
tests/tb/rate_runs.sh --cores 6 spread_64 spread_65 spread_73 spread_64_fast spread_65_fast spread_73_fast
tests/tb/rate_runs.sh --cores 6 spread_457 spread_mix
tests/tb/rate_runs.sh --cores 6 spread_64
```

Each run settles for 1,500 µs and is measured over the next 2,000 µs. The
report age is the worst over the whole run, checked against the
specification's figures plus 2.5 µs, because the model logs a release when
the grant starts.

| Run | Clocks | Link Gb/s | Figure | Buffer Gb/s | Figure | Drops | Report age µs (any, from empty) | Limit µs (any, from empty) | Result |
| --- | --- | --- | --- | --- | --- | --- | --- | --- | --- |
| spread_64 | drifting | 6.862 | 6.857 | 12.19 | 12.19 | 0 | 101.8, 22.4 | 129.1, 42.5 | miss: sweep report of VOQ 266 while VOQ 430, changed at 5006.287 us, waits (at 5017.2 µs, after the grant clock loss) |
| spread_65 | drifting | 7.528 | 7.529 | 12.23 | 12.24 | 0 | 194.5, 27.3 | 312.0, 74.4 | pass |
| spread_73 | drifting | 7.569 | 7.570 | 12.56 | 12.56 | 0 | 188.1, 27.6 | 301.6, 72.2 | pass |
| spread_64_fast | +100 ppm | 6.858 | 6.857 | 12.19 | 12.19 | 0 | 80.5, 15.8 | 129.1, 42.5 | pass |
| spread_65_fast | +100 ppm | 7.528 | 7.529 | 12.23 | 12.24 | 0 | 188.1, 27.8 | 312.0, 74.4 | pass |
| spread_73_fast | +100 ppm | 7.565 | 7.570 | 12.55 | 12.56 | 0 | 193.8, 30.6 | 301.6, 72.2 | pass |
| spread_457 | drifting | 7.916 | 7.916 | 15.34 | 15.33 | 0 | 6.1, 5.7 | 103.3, 57.9 | pass |
| spread_mix | drifting | 7.928 | 7.916 | 15.63 | 15.61 | 0 | 5.9, 5.5 | 312.0, 74.4 | pass |

`spread_64` is the only run with a grant clock loss, at 4,999 µs, after its
measured window. Every figure of the window is met, and every failure is
between 5,006 and 5,060 µs, during the recovery. The first run failed on a
VOQ that rose while the link was down (104 failures), the second with the
2.5 µs rule extended past the link's return (82), and the third with the
rule that waits for a VOQ's first report after the fault (15). Its
failures are rises and a change logged after that report. Whether the
model's account of the rewind, which it logs 10 µs after the resume, or the
scanner after a rewind is at fault was not found in the time.

Before and after, on the report order check:

| Run | Release 1.0 (aa35ff2) | Now |
| --- | --- | --- |
| spread_64, spread_64_fast | miss, report order | miss after the link fault, pass |
| spread_65, spread_65_fast | miss, report order | pass, pass |
| spread_73, spread_73_fast | miss, report order | pass, pass |
| spread_457, spread_mix | pass | pass, pass |

At 65 and 73 bytes a changed VOQ is reported up to 194.5 µs after its
change, against the derived 312.0 and 301.6 µs. The rising VOQs take about
11.8 M report slots a second there, so the changed list gets its one pick
in four and stays nearly full. A VOQ that rises from empty is reported
within 30.6 µs, against 74.4 µs, and before the 109 µs in which the buffer
fills.

## Planted faults

Each fault was run on `spread_65` at 6b116f7 (`+plant=NAME` on the rate run
test, or `tests/tb/rate_runs.sh --plant NAME spread_65`), and the RTL fault
in a scratch copy of the tree:

| Fault | Caught by | First failure |
| --- | --- | --- |
| `rising_lost`: every 16th report of a rise left out | order | backlog report of VOQ 496 while VOQ 420, backlogged from empty at 1506.373 us, waits, 0 rising reports since the last share |
| `early_lost`: the report of a rise left out when an earlier report of the VOQ did not answer it | order | backlog report of VOQ 336 while VOQ 248, backlogged from empty at 1520.643 us, waits, 2 rising reports since the last share |
| `age_tenth`: age limits divided by ten | age | backlog report of VOQ 480 34.3 us after its change at 1519.914 us, limit 31.2 us |
| RTL: `RISING_TURNS` of 1 in the scanner | order | backlog report of VOQ 329 while VOQ 225, backlogged from empty at 1538.342 us, waits, 1 rising reports since the last share |

`early_lost` is the case that the old check missed, since the early report
cleared the rise. The `priority` and `sweep` faults of `tests/tb/run.sh
--plant`, caught by the old check at 1632cf0, were caught on `smoke` with
the new check (2 of 2). The RTL fault was not caught by `backlog_65`, whose
grants come from the model, and the old check cannot be judged on
`spread_65`, which it fails without a fault.

The short tests that use reports pass with the final check: `backlog_64`,
`backlog_65`, `backlog_73`, `backlog`, `smoke`, `link_fault` and
`fabric_down`, 7 of 7.

## Not checked

The age figures are bounds and were not reached. The sweep skip, in which a
sweep pick whose VOQ is queued reports nothing and steps back, was left as
it was. The scanner still never drains a waiting clear in a bank that has an
event every cycle. The rates ran on one seed.

## After a link fault, release 1.1

The release 1.1 run (`runs/release_1.1.md`, at 8de20da) passed every
spread run except `spread_64` and `spread_64_resv`, the two with a grant
clock loss and drifting clocks, which missed on the order check with 15
and 23 failures in the 45 µs after the fault. Each is deterministic: the
same commit gives the same failures.

`spread_64` was traced with the check's state printed for every change and
report in a window (a scratch copy, not committed), short (200 µs settling
and 200 µs measured) and full length. Three faults of the check were found,
each a report of a VOQ's value from before the fault that was matched
against too little of the model's history:

- The check cleared each VOQ's history at the fault. A report of the value
  from before the fault, made before it and sent when the link came back,
  then answered every later change, a rise among them, and the device's
  rising report that followed was taken for a changed VOQ's share of the
  report slots (VOQ 87 in the short run: reported with 0 cells at
  1,916.8 µs after rising at 1,912.2 µs).
- A rise just before the fault, whose report the fault may have lost, was
  neither waited for nor allowed to pass others afterwards (VOQ 342 in
  `spread_64_resv`).
- A report held in the device while the link was down reached the pins
  more than 8.5 µs after the model left its value, so the rule for a long
  first grant after a fault took it as held by the device and let it answer
  the later rise (VOQ 266 in `spread_64`).

The check now keeps each VOQ's history across the fault, waiting for no
report of it, takes a rise in it as one that may be reported either way,
counts a VOQ with a change that no report has answered as changed, and
takes the time the link was down off a report's age when the report
arrives within 6 µs of the link's return. 6bb1d21 kept only the last value
and let a later report keep a possible rise; c70b9ed keeps the whole
history and adds the rest. The runs below were made with the
testbench binary of each version in a scratch copy, started by hand with
the arguments that `tests/tb/rate_runs.sh` gives:

| Run | Release run, 8de20da | 6bb1d21 | c70b9ed |
| --- | --- | --- | --- |
| `spread_64`, short | 10 failures | pass | pass |
| `spread_64` | 15 failures | 1 failure | 1 failure |
| `spread_64_resv` | 23 failures | 19 failures | 1 failure, the report age |
| `spread_65` | pass | not run | pass, the release run's figures |

The one failure left in `spread_64` is a sweep report of VOQ 266 at
5,017.2 µs while VOQ 430, changed at 5,006.3 µs, waits. A trace of c70b9ed shows why
the fourth part did not apply: VOQ 266's report of 0 cells from before the
fault reached the check in an idle word at 5,005.987 µs, before the control
word of 5,005.941 µs that tells the check the link is up, so the check
still held the link up time of the first bring-up and took the report as
made within 8.5 µs. It then answered the rise at 4,995.8 µs, and VOQ 266's
next report was taken as unchanged. A report that arrives after a fault and
before the check has seen the link come up must be dated from the fault;
that change was not made or run in the time. The one left in `spread_64_resv` is the report age of a
changed VOQ, 132.3 µs against the specification's 129.1 µs and the
check's 2.5 µs allowance, at 5,411.9 µs, 245 µs after the fault. The
release run has it too. Whether the specification's derivation covers the
recovery from a link fault was not examined.

The planted faults were still caught on the short `spread_64`:
`rising_lost` with 6bb1d21 (first failure at 1,519.0 µs) and `early_lost`
with c70b9ed (at 1,538.2 µs), 40 failures each.
