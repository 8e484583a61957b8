# Known misses that accept only their own errors

Until commit 0373e5f the merge of the short run's groups took any failure
of a case in `tests/known_misses.txt` as its known miss, comparing names
only. The two listed cases of design review G1, `reset_time_of_day_calibrated`
and `reset_reference_calibrated`, are the only ones that carry a nonzero
`INGRESS_CAL` across a reset, so a fault in the calibration after a reset
would have failed them and still left the run green.

## Errors of the two misses

Both cases on seed 1, at commit e94fa12 (RTL of 8ab6024):

```
error at 452240000 ps: port 6 tag 8: ingress time 0.000000068, time of day at the SFD 0.000000000, cal -100
error at 702364000 ps: port 0: pin-to-stamp delay 8 to 8 ns before the reference reset, 8 to 32 ns after
FAIL reset_reference_calibrated, 553.1 us, ... pin-to-stamp 8 to 32 ns, 35 first transfers checked (8 errors)
error at 378496000 ps: port 5: SFD event in cycle 9 after the restart stamped 0.000000100, not zero
error at 472888000 ps: port 1: pin-to-stamp delay 8 to 8 ns before the time-of-day reset, 8 to 32 ns after
  further errors of this case are not shown
FAIL reset_time_of_day_calibrated, 323.6 us, ... pin-to-stamp 8 to 32 ns, 16 first transfers checked (13 errors)
```

Every error is an SFD held at zero and stamped 68, 76, 84, 92 or 100 ns,
or the pin-to-stamp figure that such a stamp gives (100 ns less the stamp,
so 0 to 32 ns after the reset). The listing now gives these lines as
patterns, and any other error line of the case, or an assertion of the
design printed inside it, fails the case. The testbench shows 12 errors
of a case, so the 13th of `reset_time_of_day_calibrated` is not printed.
It is accepted only while the case counts exactly the 13 errors that the
listing gives.

## Planted fault

The calibration added with the wrong sign in the ingress stamp's offset,
by hand in a copy (`scripts/plant_faults.py run` on a table of this one
row, id F900, with the two groups as its check):

```
-      work_ns        <= 34'(FIXED_LATENCY) + {{2{ingress_cal[31]}}, ingress_cal};
+      work_ns        <= 34'(FIXED_LATENCY) - {{2{ingress_cal[31]}}, ingress_cal};
```

Every stamp of a port at -100 ns is 200 ns early, and the SFDs held at
zero are stamped zero:

```
error at 218928000 ps: port 4 tag 0: ingress time 0.000214588, time of day at the SFD 0.000214696, cal -100
FAIL reset_reference_calibrated, 553.1 us, ... pin-to-stamp 100 to 208 ns, 35 first transfers checked (179 errors)
FAIL reset_time_of_day_calibrated, 323.6 us, ... pin-to-stamp 100 to 208 ns, 16 first transfers checked (270 errors)
```

| Merge | Clean copy | Copy with F900 |
|---|---|---|
| former (names only) | `1 passed, 0 failed`, both misses as listed | `1 passed, 0 failed`, both misses as listed |
| commit 0373e5f | `1 passed, 0 failed`, both misses as listed | `FAIL reset_reference_calibrated: fails otherwise than its known miss, error not accepted: port 4 tag 0: ingress time 0.000214588, ...`, and the same for `reset_time_of_day_calibrated`; `1 passed, 2 failed` |

This fault is not confined to the listed cases: `ingress_rollover`, which
runs ports 6 and 7 at -100 and +100 ns with no reset, fails on it in the
same copy (`port 6 tag 5: ingress time 305419896.999974908, time of day
at the SFD 305419896.999975016, cal -100`). We found no single-operator
fault that loses the calibration only after a reset, because the settings
crossing hands the calibration over again on every round trip.

The run took 15 min 46 s beside other jobs: 525 s for the clean copy
(the testbench build and the two groups, which take 194 s and 325 s of
simulation on their own) and 407 s for the planted copy. A row of this
kind in CI would add both to the planted-fault stage, which waits for the
testbench build and synthesis, so it is not in
`tests/cases/planted_faults.tsv`. CI instead runs
`tests/cases/known_misses/run.sh` in `make checks-test` (4 s), which merges
the seed 1 logs of both cases as they are and with a stamp 100 ns off after
the reference reset, a pin-to-stamp figure of 108 ns, an assertion of the
design, a fourteenth error, a listed case that passes or does not run, and
a listing in the former format, and requires the merge to fail for the
planted reason in each.
