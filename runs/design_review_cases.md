# Design review cases C7, R4 and R10

# Design review cases

Two rows of the design review stayed open because no top-level run showed
them: one-step corrections while `TOD_RATE` is nonzero (C7), and thousands
of bad blocks on the downstream link (R4). Two cases now cover them,
`ptp_rate_adjust` and `bad_blocks_down`, both with seed 1.

## One-step corrections under rate adjust (C7)

The specification defines the egress time as the time that the port's
egress leaf shows with the SFD byte in the output mux, plus 32 ns. The leaf
lags the counter by two cycles and the SFD reaches the pins two cycles after
the mux, so with `TOD_RATE` at zero this equals the counter's time with the
SFD on the pins. The testbench took its expectation from the counter at the
pins. No case sent one-step frames with a rate set, so the difference
never showed, but at 100 ppm it is four cycles of rate, about 210 units of
2^-16 ns.

Since commit eb3830f the testbench records each port's egress leaf
(`u_tod_egress`) on every `clk_ref` edge beside the counter. For each
one-step frame it takes the leaf two cycles before the SFD's pin cycle, adds
32 ns with the carry into the seconds, and hands that time and the leaf's
fraction to the model. It also checks that the leaf holds the counter's
value of two cycles earlier. The gate-level build has no leaf names and
takes the counter of two cycles earlier instead. The step check of the
time-of-day helper now adds the rate in the step's cycle, because the
counter keeps counting its fraction while a step is applied.

`ptp_rate_adjust` (commit de0825d) keeps all eight ports busy with Sync and
Delay_Req frames over Layer 2, UDP/IPv4 and UDP/IPv6, with zero to two VLAN
tags, most at their shortest length. It sets `TOD_RATE` to +3,435,974
(+100 ppm of 8 ns in 2^-32 ns) and then to -3,435,974, and under each rate
steps the time of day by 1,000,003, -2,500,001 and 123,456,789 ns and loads
it three times. Every frame leaves bit-exact with the model (correction
field, UDP checksum and FCS). Between commands every counter cycle must
advance by exactly 8 ns plus the rate. The case takes about 200 us of
simulated time and joins the short run's first group.

```
make -C tb short BUILD=/var/cache/halden-nic/wt-dr2/tb2 SHORT_JOBS=1 SHORT_GROUPS="registers,single_frame_idle,reg_then_frame_lanes,checksum_deadline,checksum_zero,ingress_rollover,ptp_rate_adjust bad_blocks_down tod_rate_minus,ptp_forms,ptp_untouched tod_rate_ppb,ptp_saturation,ptp_rollover tod_rate_plus,tod_set_step,tod_pps mixed_traffic statistics,link_counters mdio_high,regbus_map"
PASS ptp_rate_adjust, 200.4 us, 1278 frames (Layer 2 429, IPv4 413, IPv6 436) at +-3435974 units of TOD_RATE, 12 commands, 3 frames between a command's edge and its leaf, 103 saturated
simulated 0.746 ms in 201.2 s of wall time, 3.7 us per second
```

The run is that of commit 13c1d28 with seed 1, one group at a time beside
place-and-route runs. It holds every short-run group that sends one-step
frames or uses the time-of-day helpers, and all passed (`23 passed, 0
failed` with the power-up lock of each group).

The three frames counted between a command's edge and its leaf had the SFD
in the mux before a step or load reached the leaf and on the pins after it
reached the counter. The saturated frames come from reference times that
the testbench picks more than a second away.

Planted faults, the first in a scratch copy of commit 85e826f, the second
in one of commit 13c1d28 (the case is the same in both):

| Fault | Result |
|---|---|
| expectation taken from the counter with the SFD on the pins, as before commit eb3830f | `FAIL ptp_rate_adjust ... (1126 errors)`, first `error at 215234000 ps: port 3 tag 5: byte 28 is fd, expected fe (one-step)` |
| the testbench's rate one LSB above `TOD_RATE` | `FAIL ptp_rate_adjust ... (26 errors)`, first `error at 217848000 ps: 250 cycles did not advance by 8 ns plus TOD_RATE 3435975, the first at 215844000` |

The first fault shows that the design follows the specification and not the
former expectation. The second reaches only the time-of-day checks, because
the correction check uses the leaf as recorded.

## Downstream bad blocks (R4)

A record that touches a bad block is discarded, and its words come back only
when the locator adopts the host's sent count for the port at a later good
block. `bad_blocks_down` (commit 85e826f) drives random frames down on all
eight ports with the host queue held full, and asks the host for a bad block
every 0.7 to 1.3 us. The host flips one payload bit of the next block it
sends, so two bad blocks always have a good one between them and the link
never retrains. After the frames have drained, the case checks:

- every port's credit at the host back to 1,024 words,
- `LINK_BAD_BLOCKS` up by exactly the bad blocks sent,
- `LINK_LOST_WORDS` up by exactly the link words of the frames lost,
- `LINK_DISCARDS` at most the frames lost, and with `LINK_FRAMING` at least
  the frames lost, because a flipped bit in a header can end its record as
  a framing error instead of a discard,
- `LINK_RETRAINS` and `LINK_CREDIT_ERR` unchanged.

Then 2000-byte and 64-byte frames go down on all ports. Every frame must
arrive, every port must reach 0.99 of line rate from its first SFD to its
last, and the port counters must agree with the model. The short form sends
400 bad blocks and then 16 and 200 frames per port, the long form 3,000 and
then 100 and 1,000.

```
make -C tb short (same run as above)
PASS bad_blocks_down, 913.2 us, 400 downstream bad blocks, 460 frames lost in them (LINK_DISCARDS +459, LINK_FRAMING +1), LINK_LOST_WORDS +23100, then 16 and 200 frames per port at 1.0000 and 0.9993 of line rate
simulated 1.121 ms in 371.5 s of wall time, 3.0 us per second

make -C tb long BUILD=/var/cache/halden-nic/wt-dr2/tb LONG_JOBS=1 LONG_GROUPS=bad_blocks_down
PASS bad_blocks_down, 5414.1 us, 3000 downstream bad blocks, 3522 frames lost in them (LINK_DISCARDS +3520, LINK_FRAMING +2), LINK_LOST_WORDS +172668, then 100 and 1000 frames per port at 1.0000 and 0.9999 of line rate
simulated 5.622 ms in 1757.7 s of wall time, 3.2 us per second
long run wall time 1758 s
```

The long form ran from the build of commit 85e826f. Commit 13c1d28 only
ends the case early when its counter checks fail, so that a port without
credit does not hold the line-rate phase until the case's limit.

Planted fault, in a scratch copy of the host model at commit 13c1d28: the
host leaves out of its sent count every record that ends in a block it
corrupts, so the locator has nothing to adopt for those words.

```
error at 1314328000 ps: port 0 credit stays at 279 words
error at 1314328000 ps: port 1 credit stays at 43 words
...
error at 1320504000 ps: LINK_LOST_WORDS rose by 17415, the 467 lost frames held 23558 words
error at 1320504000 ps: 467 frames lost, LINK_DISCARDS rose by 455 and LINK_FRAMING by 1
FAIL bad_blocks_down, 1132.3 us, 400 downstream bad blocks, 467 frames lost in them (10 errors)
```

With the credit gone the ports stalled, and the frames left in the host's
queue count as lost without a discard, which the last line shows.

## Short-run time

CI runs every group of the short run at once, so its wall time is that of
the longest group. Both cases stay below it. The times below come from the
run of commit 13c1d28 above, one group at a time beside place-and-route
runs:

| Group | Simulated | Wall time |
|---|---|---|
| first group without `ptp_rate_adjust` | 0.546 ms | 147 s, estimated at the group's 3.7 us per second |
| first group with `ptp_rate_adjust` | 0.746 ms | 201 s |
| `bad_blocks_down` (new group) | 1.121 ms | 372 s |
| `mdio_high,regbus_map` | 1.759 ms | 545 s |
| `mdio_reads` (same commit, another run) | 1.491 ms | 515 s |

The short run gains one group and about 0.9 ms of simulated time, some
seven minutes of CPU.

The other 18 groups of the short run also passed at commit 13c1d28, in three
more runs of one group at a time (at most two simulations at once), so every
group of the short run has passed at that commit:

| Run | Groups | Result |
|---|---|---|
| above | 8 | `23 passed, 0 failed` |
| `mdio_reads` to `rate_1522,rate_2000` | 9 | `17 passed, 0 failed` |
| `reset_core` to `port_reset,cable_pull` | 5 | `8 passed, 0 failed` |
| `cable_pull_each_port` to `mdio_low` | 4 | `5 passed, 0 failed` |

Each count holds the power-up lock once, so the 26 groups ran 49 cases.

## Not run

- Seed 1 only.
- The gate-level build's path for the egress time (the counter of two
  cycles before the mux) was neither built nor run.
- `ptp_rate_adjust` sends no up frames, so no ingress stamp is checked
  under a rate.
- The few cycles around each `TOD_RATE` write are not in the rate check,
  because a cycle there may advance by either rate.
- Frames whose SFD straddles a command are not placed. Three occurred in
  the run above, and a seed could give none.
- `LINK_DISCARDS` is only bounded, because a bit that the host flips in a
  header can turn a discard into a framing error.

# Ingress stamps under a rate, data parity and four interface decisions

Six cases close three gaps: no up frame had been sent with `TOD_RATE` set,
no case corrupted a data word of a receive buffer, and the interface note
left four behaviours open. They run in two new groups of the short run
(commit 53f401c).

## Ingress stamps under rate adjust

The specification defines the ingress time as the ingress leaf's time in
the capture cycle less 32 ns and `INGRESS_CAL`. The leaf lags the counter
by two cycles, so under a rate the stamp holds four cycles of rate adjust
more than the counter at the pin, 3.2 ps at 100 ppm. Its nanoseconds are
then one above the counter's (one below for a negative rate) wherever the
fraction carries in those four cycles, and a load or step that reaches the
counter in the four cycles after the pin cycle is already in the stamp.
With the rate at zero and no command, both readings agree, and the
testbench took its expectation from the counter at the pins.

Since commit ed967cf the testbench records each port's ingress leaf
(`u_tod_ingress`) beside the counter. While a case sets
`ingress_leaf_note`, each stamp is checked against the leaf in capture
cycles 5 and 6 after the pin cycle (4 or 7 within 100 ps of a reference
edge), and the leaf must hold the counter of two cycles before. The
gate-level build takes the counter instead.

`ingress_rate_adjust` sends frames of 64 to 100 bytes at line rate up from
all eight ports, sets `TOD_RATE` to +3,435,974 and then -3,435,974, and
under each rate steps the time by 1,000,003 and -2,500,001 ns and loads it
twice. Ports 6 and 7 run with `INGRESS_CAL` of -100 and +100 ns. Every
delivered frame must be checked against its leaf, at least 500 under each
rate, and every counter cycle between commands must advance by 8 ns plus
the rate. The random lengths matter. With 64-byte frames the eight ports
kept their SFDs in step, and on seed 1 no stamp fell where the two readings
differ.

```
seed 1: PASS ingress_rate_adjust, 218.4 us, 1764 stamps at +-3435974 units of TOD_RATE (860 and 873 while each rate was set), 4 of them 1 ns off the counter at the pins, 3 SFDs on the pins in the four cycles before a command's edge, 3 stamps off the counter at the pins by a command
seed 2: PASS ingress_rate_adjust, 220.4 us, 1768 stamps at +-3435974 units of TOD_RATE (861 and 877 while each rate was set), 4 of them 1 ns off the counter at the pins, 1 SFDs on the pins in the four cycles before a command's edge, 1 stamps off the counter at the pins by a command
```

## Data parity in a receive buffer

`parity_receive_data` (commit afde9d9) holds the packer with the host's
pause while eight frames are committed to port 3's receive buffer, then
flips seven bits in the buffer memory, all behind the first 2000-byte frame.
The read stage and stream pipe stop 34 words in (the case checks the
buffer's read address), so no flipped word has been read. The flips cover
a data bit in a middle word, a parity bit in a last word of two bytes, a
data bit in the word before such a last word, a parity bit past the
record's end, two words of one record, and the parity bit of frame byte 1,
which shares the header's word. The host must receive each frame with its
stamp, its flipped data and the FCS bytes inverted from the flagged word
on: all four, only the two in the last word, none past the end.
`RX_PARITY` must rise by 6, one per flagged word, and the buffer's read
side must not restart.

The read stage and both MACs check only the 12 header bytes for the flush,
so frame bytes 0 to 3 in the header's word count as data. The
specification said "header word", and now says "header" with the reason.
The case writes the buffer memory and reads the buffer's commit pointer and
read address by name, so it cannot run at gate level. It reads nothing
inside the read stage.

```
seed 1: PASS parity_receive_data, 114.9 us, 7 bits flipped in 6 frames behind 126 words, RX_PARITY +6, read stage at word 34
seed 2: PASS parity_receive_data, 116.2 us, 7 bits flipped in 6 frames behind 126 words, RX_PARITY +6, read stage at word 34
```

## Four interface-note decisions

We read `tod`, `regbus` and `tx_mac_core`, found each behaviour reasonable
for a host driver, and wrote it into the interface note (Where requests
meet, and a table of the time of day's observers). Commit 003b5fe adds one
case for each:

| Behaviour | Decision | Case |
|---|---|---|
| load and step in one `TOD_CMD` write | two edges, the load first and the step four reference cycles later on the loaded time | `tod_load_step`, at rate 0 and +100 ppm, with both leaves two cycles behind each edge |
| flagged frames with one-step off | leave unchanged, count in neither `TX_ONE_STEP` nor `TX_NOT_EVENT` (the MAC drops the flag at the preamble) | `ptp_one_step_off` on port 2, then four flagged frames of no event form with one-step on count +4; `ptp_untouched` now checks port 6 instead of taking its count over |
| `pps` against the time of day | rises on the edge that ends the counter's first cycle of a second, so it marks the second value, 8 ns plus the rate after the first | `tod_pps_edge`, at 0 and +-100 ppm and at a step into a new second, edges exact to the picosecond |
| read of write-only `TOD_CMD` | zero, no error flag, no command, answered by the core | `tod_cmd_read`, before and after a step, with set time and step waiting |

The specification said that `pps` is not delayed. It is registered from
the counter, one cycle behind it, and the specification now says so.

```
PASS tod_load_step, 24.0 us, load then step, 4 cycles apart at rate 0 and 4 cycles apart at rate 3435974
PASS ptp_one_step_off, 65.1 us, port 2: 12 flagged frames with one-step off, TX_ONE_STEP +0, TX_NOT_EVENT +0; 4 of no event form with it on, TX_NOT_EVENT +4
PASS tod_pps_edge, 83.5 us, PPS rose 8000, 8000, 8000 ps after the counter's first cycle of the second began and fell 8000, 8000, 8000 ps after its first at 100 ms, rising at 8193.000000008 (first 0 ns), 8203.000000011 (first 3 ns), 8213.000000013 (first 5 ns)
PASS tod_cmd_read, 21.8 us, TOD_CMD read before and after a step: 00000000 flag 0 with 0 jumps, 00000000 flag 0 with 0 jumps, REG_TIMEOUTS +0
```

Seed 2 prints the same lines, apart from `ptp_one_step_off` at 63.3 us.

## Planted faults

One scratch copy of the design and testbench as at commit 53f401c carried
six faults at once, each aimed at one new case, and both groups ran on
seed 1:

| Fault | Result |
|---|---|
| ingress expectation from the counter at the pins (testbench) | `FAIL ingress_rate_adjust ... (10 errors)`, 1755 of 1764 stamps matched, first `port 2 tag 39: ingress time 0.001238142, ingress leaf less 32 ns 0.001238149 six cycles after the pin cycle and 0.001238141 five, cal 0` |
| read stage inverts the FCS in the last word only | `FAIL parity_receive_data ... (1 errors)`, `port 3 tag 223: host byte 258 is 2a, expected d5 (sent 2a)` |
| a step with a load adds to the old offset | `FAIL tod_load_step ... (2 errors)`, `load and step at rate 0: second edge shows 1.000000039 fraction 00000000 after 1073741825.000000014, expected 1073741826.000000029` |
| transmit MAC ignores `PORT_CTRL[0]` | `FAIL ptp_one_step_off ... (13 errors)`, frames rewritten, `TX_ONE_STEP +6, TX_NOT_EVENT +6` |
| `pps` from the stage before the counter's output | `FAIL tod_pps_edge ... (7 errors)`, `rate 0: PPS rose 0 ps after the counter's first cycle of the second began, expected 8000` |
| `TOD_CMD` read decoded as no register | `FAIL tod_cmd_read ... (2 errors)`, `read of TOD_CMD answered with the error flag` |

The first fault shows that the design follows the leaf definition and that
the case reaches stamps where the two readings differ. The existing
`tod_pps` would pass the `pps` fault, because it accepts any constant
offset up to 17 ns.

## Group times and the whole short run

At commit c433339, `make -C tb short SHORT_JOBS=3 JOBS=6` with seed 1 ran
all 28 groups, three at a time, beside place-and-route runs and other
simulations (load average 13 to 56). It ended `56 passed, 0 failed`, the
55 cases and the power-up lock of each group, with `tests/known_misses.txt`
empty, in 63 min 57 s including a rebuild of the testbench, and 151 min of
CPU. Seed 2 of the two new groups ran on its own at the same commit, three
simulations at once. No idle-machine time was taken.

| Group | Seed | Simulated | Wall time |
|---|---|---|---|
| `ingress_rate_adjust,parity_receive_data` | 1 | 0.541 ms | 185 s |
| `ingress_rate_adjust,parity_receive_data` | 2 | 0.545 ms | 187 s |
| `tod_load_step,ptp_one_step_off,tod_pps_edge,tod_cmd_read` | 1 | 0.402 ms | 128 s |
| `tod_load_step,ptp_one_step_off,tod_pps_edge,tod_cmd_read` | 2 | 0.401 ms | 146 s |
| `mdio_high,regbus_map` | 1 | 1.759 ms | 506 s |
| `mdio_reads`, the longest in this run | 1 | 1.491 ms | 702 s |
| `reset_link_receive,reset_link_transmit` | 1 | 1.298 ms | 696 s |

The two new groups stay well below the longest group, so the short run's
wall time in CI does not grow from them. They add about 0.94 ms of
simulated time, some five and a half minutes of CPU, to a CI run that
starts every group at once. CI itself was not run.

## Not run

- The gate-level build was neither built nor run with the new cases.
  `parity_receive_data` cannot run there. The other five can, and take the
  counter in place of the leaves there.
- `tod_load_step` checks the combined command at rates of 0 and +100 ppm,
  not at a negative rate.
- The number of stamps where the leaf and the counter at the pins differ is
  reported, not required, because it depends on where the SFDs fall (7 on
  seed 1, 5 on seed 2).
- `make -C tb order` and the coverage build were not run with the new cases.

## Line rate at every size from 64 to 130 bytes (R10)

Row R10 asks for 10,000 frames per port at every size from 64 to 130 bytes
on all eight ports, with no frame lost and a packer backlog that does not
grow. That is 627 ms of line time. The top-level testbench simulates 2.5 to
3 us a second, so one pass would take about 70 hours, or 35 in two parts
side by side. We run the test in the packer's unit testbench instead. It
holds the part of the ports-to-host path that sets the rate: the eight
receive buffers with the top level's write stages, the read stages, the
stream pipes and the packer. It simulates about 1.1 ms a second, so a size
takes 6 to 13 s.

`packer_rate_tb` runs with `make unit-packer-r10` or
`tb/unit/packer/run.sh r10 [LENGTH...]`, outside CI:

- Each port's frames end on the wire every L + 20 byte times, port 0 at
  +100 ppm and each further port 7 ppm slower, down to +51 ppm. Words are
  written as the receive MAC writes them, a data word once its last byte is
  in, the partial last word in the cycle after the last byte and the header
  with the commit one cycle later. A word without room drops the frame.
- The upstream link takes an entry of two words every 16 ns at -100 ppm
  while its FIFO holds one, and banks no slot while it is empty.
- A parser checks every byte of every record, the order per port, the
  header fields, each entry's cost and the spent count.
- Every size runs twice, with the ports' first frames in step (their worst
  burst) and spread evenly over one frame time. Over 10,000 frames the
  ports drift apart by up to half a frame time, so the runs in step end
  half spread and the spread runs end spread over 0.4 of a frame time.

A run passes when no frame is lost and:

- no port ever has more than two records waiting between its buffer and
  the packer, because a record waits for the read latency and at most one
  round of the eight ports, which the packer's budget keeps within a frame
  time;
- the upstream link FIFO never holds more than 16 entries, because eight
  records back to back write (L + 12) / 2 entries in 8c cycles (c words a
  record) while the link drains 0.8 a cycle, at most 13.4 entries more than
  it drains (130 bytes), and two more allow for the registered level and
  the phase of the link's slots;
- in step, the highest words waiting at one port, records waiting at one
  port and words waiting at all ports over the last tenth of the run are
  no higher than over the first tenth.

The full run of commit 3734f89 took 585 s with two simulations at a time
beside other jobs, 10 min 18 s with the build (1,009 s of CPU, 1.255 s of
line time). Commit 54356ef, which differs only in a name, printed the same
lines in 593 s:

| Ports | Runs | Frames | Lost | Words waiting, one port | Records waiting, one port | Words waiting, all ports | Upstream FIFO | Fill a frame | Result |
|---|---|---|---|---|---|---|---|---|---|
| in step | 67 | 5,360,000 | 0 | 16 | 2 | 79 | 14 | 0 to 1.04 bytes | 67 passed |
| spread | 67 | 5,360,000 | 0 | 9 | 1 | 40 | 504 | 0 to 6.56 bytes | 57 passed, 10 failed |

In step, the highest words waiting at one port are 8 to 16 over the first
tenth and 5 to 9 over the last, records waiting 1 to 2 against 1, and words
waiting at all ports 45 to 79 against 37 to 56. Spread, the upstream FIFO
passes 16 entries at 85 to 91 and 117 to 119 bytes. It reaches 504 at 85 to
90, 117 and 118, 372 at 91 and 404 at 119:

```
FAIL length 85 spread 100
             6918400 ERROR link FIFO level 17
TENTHS length 85 spread 100 fill_per_frame 9.0 8.0 7.8 7.5 7.1 6.5 5.9 5.9 4.5 3.3
TENTHS length 85 spread 100 link_level 504 504 504 439 219 5 5 5 5 5
MEASURE length 85 spread 100 frames 80000 lost 0 words_waiting 7 records_waiting 1 total_words 36 link_level 504 fill_per_frame 6.56 simulated_us 8403
r10: 124 passed, 10 failed, 10000 frames per port per run, wall time 585 s
```

### Fill of lone records

The 12-byte header replaces 20 bytes of preamble and gap, so the link has
8 bytes a frame to spare (7.98 with the clock offsets), and packing back to
back uses none of them. The packer sends a record's partial last word with
fill at once when no record follows in the next cycle (row R11). With the
ports spread evenly at 85 bytes, a record of 97 bytes (7 words) arrives
every 8.2 core cycles, and the next header reaches the packer too late to
follow the last word. Records then leave alone with up to 15 bytes of fill.
Over the first tenth the fill averaged 9.0 bytes a frame, and the FIFO rose
to the packer's stop level of 504 entries, about 8 us of line time. There
the packer waits, records meet at its inputs and leave back to back, so no
frame is lost and each port keeps at most one record waiting. As the ports
drift closer the fill falls and the FIFO empties (fifth tenth). The ten
sizes that fail are exactly those whose fill over the first tenth passed
7.98 bytes a frame. At 69 to 75 and 101 to 107 bytes fill can pass 8 bytes
too, but only some records left alone (5.1 and 4.3 bytes a frame overall
at 69 and 101).

Other spreads at commit 2b4e532 (201 runs, 897 s): over 50 % and 75 % of a
frame time the same sizes fail, with 91 also reaching 504. Over 25 % every
size passes.

The top level shows the same at 85 bytes. `+up_spread=100` (commit
68e1d4c) lengthens the gap after each port's first up frame to spread the
ports evenly. The long sweep's part at 85 bytes then fails its up-rate
check at every port, and passes without the option:

```
make -C tb build BUILD=build/tb
cd build/tb
obj/Vtb_top +long +seed=1 +cases=size_sweep +part_from=85 +part_to=85 +sweep_us=400 +up_spread=100
  size_sweep 85: 85 bytes, 477 frames per port each way, link FIFO high-water down 5, up 504 of 512
  size_sweep 85 port 0: up 477 of 477 lost 0 rate 0.9805, down 477 of 477 lost 0 rate 1.0000, rx buffer 7, tx buffer 389 of 1024 words, host credit low 612
  error at 618384000 ps: port 0 up rate 0.9805 of line rate at 85 bytes
FAIL size_sweep, 460.8 us, 1 sizes, 3816 frames each way, downstream FIFO at most 5 (8 errors)
simulated 0.669 ms in 228.1 s of wall time, 2.9 us per second

obj/Vtb_top +long +seed=1 +cases=size_sweep +part_from=85 +part_to=85 +sweep_us=400
  size_sweep 85: 85 bytes, 477 frames per port each way, link FIFO high-water down 5, up 7 of 512
PASS size_sweep, 434.4 us, 1 sizes, 3816 frames each way, downstream FIFO at most 5
```

The up rate is taken from each port's first to last arrival at the host,
so 504 entries of delay (8 us) over 400 us show as 2 % short. With the
same option at 117 bytes the FIFO reached 171 entries and the up rates
0.9931 to 0.9939, which pass the case, and at 101 bytes 9 entries. The
top level's PHYs run from -100 to +100 ppm, so its ports leave the even
spread sooner than those of the unit test.

The RTL is unchanged here. The fix follows.

### Holding a lone partial word

Commit 87431a8 keeps a lone partial word in the packer while the
registered link FIFO level is 12 or more, and sends it with fill as soon as
the level is below 12. A record that arrives meanwhile packs behind it. The
12 entries ahead leave the link before the word could reach it, so the hold
takes no link slot and the word leaves no later than before (the
specification, Budgets, Partial words, derives the threshold). With the
ports spread the level now settles at 12 or 13 wherever lone fill would
pass the margin, and the fill over the first tenth falls to 8.0 bytes a
frame at the ten sizes that failed, which is what the link can carry. The
test is unchanged.

`make unit-packer-r10` on commit 87431a8 passed every run in 718 s, two
simulations at a time beside other jobs:

| Ports | Runs | Frames | Lost | Words waiting, one port | Records waiting, one port | Words waiting, all ports | Upstream FIFO | Fill a frame | Result |
|---|---|---|---|---|---|---|---|---|---|
| in step | 67 | 5,360,000 | 0 | 16 | 2 | 79 | 14 | 0 to 1.04 bytes | 67 passed |
| spread | 67 | 5,360,000 | 0 | 9 | 1 | 40 | 13 | 0 to 6.46 bytes | 67 passed |

The runs in step give the same highest figures as before. Their records
leave back to back, and the hold only delays the last word of a burst,
which never raises the level. Spread, at the sizes that failed:

| Length | FIFO before | FIFO after | Fill a frame after | Fill over the first tenth after |
|---|---|---|---|---|
| 85 | 504 | 13 | 6.46 | 8.0 |
| 86 to 90 | 504 | 13 | 5.08 to 5.76 | 8.0 |
| 91 | 372 | 13 | 5.18 | 8.0 |
| 117, 118 | 504 | 13 | 6.04, 5.27 | 8.0 |
| 119 | 404 | 13 | 5.74 | 8.0 |

```
TENTHS length 85 spread 100 fill_per_frame 8.0 8.0 7.8 7.5 7.1 6.5 5.9 5.9 4.5 3.3
TENTHS length 85 spread 100 link_level 13 13 13 6 5 5 5 5 5 5
MEASURE length 85 spread 100 frames 80000 lost 0 words_waiting 7 records_waiting 1 total_words 36 link_level 13 fill_per_frame 6.46 simulated_us 8403
r10: 134 passed, 0 failed, 10000 frames per port per run, wall time 718 s
```

The packer before this commit is the bad input that the test is seen to
fail on (above).

At the top level the long sweep's part at 85 bytes with `+up_spread=100`,
the command above, now passes on the testbench built from commit 87431a8.
The up rates are 0.9994 to 1.0001 of line rate against 0.9805 before, and
the upstream FIFO's high-water mark is 13 entries against 504:

```
  size_sweep 85: 85 bytes, 477 frames per port each way, link FIFO high-water down 5, up 13 of 512
  size_sweep 85 port 4: up 477 of 477 lost 0 rate 0.9994, down 477 of 477 lost 0 rate 1.0000, rx buffer 7, tx buffer 391 of 1024 words, host credit low 612
PASS size_sweep, 434.2 us, 1 sizes, 3816 frames each way, downstream FIFO at most 5
simulated 0.642 ms in 379.5 s of wall time, 1.7 us per second
```

The same part at 117 bytes, where the FIFO reached 171 entries and the up
rates 0.9931 to 0.9939 before, now gives 13 entries and 0.9996 to 1.0001,
and at 91 bytes 13 entries and 0.9995 to 1.0000 (155 to 159 s each).

The short run's groups that carry up traffic, run from the same build,
three at a time with seed 1 (`obj/Vtb_top +seed=1 +cases=GROUP`), all pass:

| Group | Cases passed | Simulated | Wall time |
|---|---|---|---|
| `registers,single_frame_idle,reg_then_frame_lanes,checksum_deadline,checksum_zero,ingress_rollover,ptp_rate_adjust` | 7 of 7 | 0.746 ms | 195 s |
| `mixed_traffic` | 1 of 1 | 0.934 ms | 284 s |
| `rate_64,rate_65,rate_69` | 3 of 3 | 0.715 ms | 229 s |
| `rate_1522,rate_2000` | 2 of 2 | 0.982 ms | 333 s |
| `size_sweep,credit_overflow` | 2 of 2 | 1.609 ms | 481 s |

`single_frame_idle` delivers its up frame 0.647 us after the last byte, as
in the gate-level record, because an idle link leaves the level below the
threshold. The other short groups and the long run were not run.

The packer's unit test (`make unit-packer`) never held a word in its 17
cases, because its link model drains whenever it takes a write, so the
level stays near zero (counted with a scratch copy of the packer). Commit
54b5bec adds an 18th case whose link drains in 85 % of cycles. It holds a
lone word in 747 cycles and packs 24 records behind a held word. A scratch
packer that clears the held cost in every cycle without a word passes the
17 cases and fails the new one:

```
+records=40 +drain=85 +stall=10 +responses=30 +seed=13 =>  34182400 ERROR entry cost 0, records ended 34
```

On commit 54b5bec `make unit-packer` passes 18 of 18 and `make
unit-read-stage` 5 of 5. `make lint`, with its Icarus build, is clean on
commit 87431a8, and the RTL has not changed since.

Beyond the test's sizes, a run at 1,525 bytes (`L mod 16` of 5, 15 bytes of
lone fill) with 2,000 frames per port and the ports spread shows the same
fault and fix. The test's FIFO bound of 16 entries holds only up to 130
bytes, because a record of 97 words alone lifts the level by 19, so both
runs fail that bound and are read from their tenths:

| RTL | Fill a frame, first tenth | Link level by tenths | Lost |
|---|---|---|---|
| f6d6d0d | 12.8 | 504 throughout | 0 |
| 87431a8 | 7.8 | 32, 37, 40, ... 71 as the ports drift closer | 0 |

Words waiting at all ports rise to 187 by the last tenth in both runs
(from 117 before and 102 after) as the ports' phases drift, and no port
has more than one record waiting. In step both runs reach a level of 148
with 1.0 byte of fill a frame.

The packer was timed out of context behind its eight stream pipes, as the
top level wires them, against 104 MHz on seed 1, before and after the hold:

```
SPEED=$GRADE flow/ooc.sh packer_slices 104 build/ooc/$NAME 1 rtl/common/hn_pkg.sv \
  rtl/common/reset_local.sv rtl/common/stream_pipe.sv rtl/core/packer.sv \
  tb/unit/packer/packer_slices.sv
```

| RTL | Grade | Fmax (MHz) | TRELLIS_COMB | TRELLIS_FF |
|---|---|---|---|---|
| f6d6d0d | 8 | 119.35 | 4,445 | 4,550 |
| 87431a8 | 8 | 118.15 | 4,457 | 4,551 |
| f6d6d0d | 7 | 99.93, fails | 4,445 | 4,550 |
| 87431a8 | 7 | 98.88, fails | 4,457 | 4,551 |

At grade 7 seeds 2 and 3 ran as well, before and after:

| RTL | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|
| f6d6d0d | 99.93 | 103.27 | 101.54 |
| 87431a8 | 98.88 | 103.39 | 99.27 |

Every run ends its worst path in the round-robin pick (`pick_cost` or
`pick_select`, 2.19 ns of logic at grade 8, 2.33 to 2.54 ns at grade 7),
and the hold adds no logic to it. At grade 7 the packer misses 104 MHz out
of context on every seed, before the change as well, and the seeds spread
more than the change moves them. That miss stays open for the grade-7
release.

`make synth` and `scripts/unit_utilization.py` on the whole design give the
packer unit (read stages, stream pipes and packer) 6,404 LUTs and 7,698
FFs against 6,395 and 7,690 before, and the packer alone 2,107 LUTs and
841 FFs against 2,095 and 840. The hold costs one flop and a compare of
the level, and the rest of the difference moves between runs of synthesis.

### With the source merge in groups

`make unit-packer-r10` on commit e702129 (the source merge in three
groups, one more core cycle from take to the link FIFO, taking stopped
above 9 queued entries, and the word valid's copies per quarter) passed
every run in 336 s, three simulations at a time. The figures equal those
of commit 87431a8 above:

| Ports | Runs | Frames | Lost | Words waiting, one port | Records waiting, one port | Words waiting, all ports | Upstream FIFO | Fill a frame | Result |
|---|---|---|---|---|---|---|---|---|---|
| in step | 67 | 5,360,000 | 0 | 16 | 2 | 79 | 14 | 0 to 1.04 bytes | 67 passed |
| spread | 67 | 5,360,000 | 0 | 9 | 1 | 40 | 13 | 0 to 6.46 bytes | 67 passed |

### Seen to fail

The first full run (commit 91e8828) also compared the link level by tenths
and failed at 85 and 87 bytes in step, where the level was 4 and 5 over the
first tenth and 5 and 6 over the last, while the backlog at the inputs fell.
The link's highest level moves by an entry with the ports' phases, so
commit ad83db5 bounds it every cycle instead.

Two bad inputs, on the tests of commit 54356ef:

| Input | Sizes | Result |
|---|---|---|
| upstream link at 7,200 Mb/s, below the 7.24 Gb/s needed at 64 bytes (`R10_ARGS=+link_mbps=7200`) | 64, in step | fails: FIFO over 16 entries, 3 records waiting at port 7, words waiting at one port 10 over the first tenth and 623 over the last, no frame lost |
| packer with one idle cycle before each record (`space_ok` held low in the cycle after `move`, in a scratch copy) | 64 to 130, in step | fails at 32 sizes (69 to 76, 85 to 92, 101 to 108, 117 to 124), 4,389 frames lost at 69 bytes, passes at the other 35 |

The slow packer leaves every record alone, so every last word carries its
full fill (15 bytes at 69), and it fails wherever that fill passes the
7.98 bytes of margin. At 69 bytes it also misses the packer's own budget (7
cycles a record against 6.95).

### Not covered

- The receive MACs, RGMII inputs and ingress stamps ahead of the buffers.
  The writer follows the MAC's order of writes and its room check.
- The link transmitter, gearing, lanes and host. The link is a rate model,
  and its level reaches the packer one cycle late instead of through the
  FIFO's pointer crossing.
- Register responses, a limited host grant, port resets, flushes and
  parity errors. No response is sent and the grant stays open.
- The eight receive clocks are one clock in the unit testbench, and each
  port's rate error is in its frame schedule, to the nearest 8 ns.
- Phases: in step and spread evenly over 25 to 100 % of a frame time, each
  with one fixed drift. Random phases and other drifts were not run. The
  top level ran the spread arrangement at 85, 101 and 117 bytes only, for
  400 us each, with seed 1, and after the hold at 85, 91 and 117 bytes.
- Sizes above 130 bytes, apart from the two runs at 1,525 bytes above. Lone
  fill passes the margin at every size whose `L mod 16` is 5 to 11.

## Resync while aligned

The link model's lock-rule run showed that the link receiver kept its
expected counter across a lost sync while aligned. The block that holds the
new sync goes unchecked, so every later block failed its counter check and
lock waited for the 400 us aligned time-out. Commit 19cf3af clears
`have_counter` when the sync is found again while aligned.

The top-level case `resync_while_aligned` (commit bbe98e8) drops the
downstream link for 20 us. Once the host sends blocks after its training, it
lets blocks 0 and 1 through, so that our receiver finds the sync and takes
the counter of block 1, and corrupts every later block until the host's
far-lock time-out sends 16 us of training. The blocks after the training are
good. The case checks through names inside the design that our receiver is
aligned when the host's blocks begin, that it holds a counter when the
training begins and that it loses its sync during the training. It then
requires lock within eight blocks (2.048 us) of the training's end, the link
up within 1 ms of the drop, `LINK_RETRAINS` up by one and ten clean frames
per port each way. Because of the probes it is left out at gate level.

The RTL before the fix was built from a copy of the RTL of commit 19cf3af
with `rtl/link/link_rx_core.sv` of commit 078cef4, with the testbench of
commit bbe98e8. Seed 1:

```
  error at 886634000 ps: adapter locked 362.630 us after the host's training ended, limit 2.048 us
FAIL resync_while_aligned, 807.7 us, 390 blocks corrupted, locked 362.630 us after the host's training and 677.4 us after the drop (1 errors)
```

At commit bbe98e8, with the receiver of commit 19cf3af:

```
PASS resync_while_aligned, 430.6 us, 390 blocks corrupted, locked 0.920 us after the host's training and 315.7 us after the drop
```

| Receiver | Seed | Lock after the training | Lock after the drop | Result |
|---|---|---|---|---|
| commit 078cef4 | 1 | 362.630 us | 677.4 us | FAIL |
| commit 078cef4 | 2 | 362.741 us | 677.6 us | FAIL |
| commit 19cf3af | 1 | 0.920 us | 315.7 us | PASS |
| commit 19cf3af | 2 | 0.920 us | 315.7 us | PASS |

Without the fix lock came after the aligned time-out and a new search. In
this sequence the link was still up within 1 ms of the drop, so only the
bound of eight blocks after the training catches the fault.
Seeds 1 and 2 give the same link timing here (power-up lock at 181.6 us in
both), so the second seed adds little for this case.

The case is a short-run group of its own. The first group and this one ran
at commit bbe98e8 at seeds 1 and 2, at most three simulations at once on a
machine with a load average of 24 to 50:

| Group | Seed | Result | Simulated | Wall time |
|---|---|---|---|---|
| first group (`registers` to `ptp_rate_adjust`) | 1 | `8 passed, 0 failed` | 0.746 ms | 364 s |
| first group | 2 | `8 passed, 0 failed` | 0.751 ms | 364 s |
| `resync_while_aligned` | 1 | `2 passed, 0 failed` | 0.639 ms | 330 s |
| `resync_while_aligned` | 2 | `2 passed, 0 failed` | 0.640 ms | 390 s |

The new group simulates less than the first group, which took 201 s at
commit 13c1d28 beside place-and-route runs, so it should stay well below
400 s on an idle machine. It adds some five minutes of CPU to CI.

## Resync while aligned, not run

- The unit link testbench has no case for this sequence.
- A damaged sync word was not driven. The host model damages only the
  payload, so the sync is lost here through training alone.
- The whole short run, CI, the gate-level build and `make -C tb order` were
  not run at commit bbe98e8.

## Grade-7 latency and reset changes (G1 to G9)

We worked the five grade-7 changes through their RTL as built (commit
f4edf78) at the first cycles after each release they touch, and ran the
groups and unit tests below. None of them moves a latency or an order. The
one fault is in a test (G3). G1 and G2 predate the changes and keep their
figures.

### Reference reset relays

Cycles of `clk_ref` from the first with `rst_ref` low, read from `hn_top`,
`reset_local`, `reset_sync`, `tod` and `ingress_stamp`:

| Cycle | Low from this cycle | Release 1.0 |
|---|---|---|
| 1 | the five relays, the register bus's reference side | 0 |
| 2 | each port's `ref_relay`, `link_ref_relay` | 1 |
| 3 | `config_rst[p]`, `rst_ref_link` | 2 |
| 4 | `rst_tod` | 3 |
| 5 | `tod.reset_held`, `rst_tod_port` | 4 |
| 6 | `rst_port_ref`; the settings crossing's `dst_data` loads | 5 |
| 7 | the stamp's, MAC's and read side's own copies (stamp cycle 0) | 6 |

The base shows 8 ns in cycle 6, the output pipeline and the two copies put
it on the ingress leaf in cycle 11, the stamp's cycle 4. An SFD event in
the stamp's cycle 3 therefore reads a leaf of zero, as before. With
`INGRESS_CAL` at -100 ns the offset is normalized by the stamp's cycle 2
(999,999,932 ns and -1 s), and the event gives 68 ns.

A command left open across the reset reaches `ref_read` in cycle 4 and
`tod_load` in cycle 5, one cycle after `rst_tod` falls, as in release 1.0.
`RESET[p]`, `RESET[8]` and `RESET[9]` enter behind the relays and are
unchanged.

`reset_reference_calibrated` (new, seed 1) on this RTL and on that of
commit ea7c00e:

```
error at 452240000 ps: port 6 tag 8: ingress time 0.000000068, time of day at the SFD 0.000000000, cal -100
error at 702364000 ps: port 0: pin-to-stamp delay 8 to 8 ns before the reference reset, 8 to 32 ns after
FAIL reset_reference_calibrated, 552.3 us, relocked 180.7 us after the release, 31 frames lost, 7 cut on the wire, 0 bad FCS at the host, 0 without a time stamp, pin-to-stamp 8 to 32 ns, 35 first transfers checked (8 errors)
```

| Probe | Ready, ea7c00e | Ready, 4441ca3 | First transfer |
|---|---|---|---|
| ref register | 269,260 ns | 269,284 ns | cycle 3 |
| configuration, each port | +16 ns | +16 ns | cycle 3 |
| time of day leaf, each port | +32 ns | +32 ns | cycle 6 |
| SFD event, ports 0, 1, 2 and 6 | +48 ns | +48 ns | cycle 3 |

Both runs stamp the four SFDs of the stamp's cycle 3 at 68 ns, so G1's
figure after a reference reset is that of release 1.0. The 24 ns between
the two runs' absolute times is the relay's cycle and the later end of the
testbench's force. We did not separate the two.

In synthesis (commit f4edf78) the five relays stay five flops. The time
relay's flop is named after the LUT that ORs it with the `RESET[9]` pulse,
`tod_reset_sync.rst_in_LUT4_Z_D_TRELLIS_FF_Q`.

### Registered configuration read

For a request popped in cycle I:

| Cycle | State | Configuration read |
|---|---|---|
| I | idle, pop | `config_read_index` takes the slot from the queue's head |
| I+1 | decode | the copy is read, `config_read` loads at the end |
| I+2 | execute | `result <= config_read`; a write sets `config_written` at the end |
| I+3 | respond | `resp_valid`; since commit f9090f5 the write lands in the copy at the end |

A read right after a write to the same register decodes in I+5 at the
earliest, one cycle after the write landed (two before commit f9090f5). The first accepted cycle after
a core reset is the fourth after `rst` falls. `config_read` has no reset
but loads every cycle, and `config_written`, cleared by the reset, gives
the reset values.

`make unit-regbus` now offers configuration requests from the cycle the
core reset falls, back to back with the answers taken at once: after
power-up, every configuration register written and read, all of them read
again, and after a core reset with the copy still full. It passes on this
RTL and on the register bus of commit ea7c00e, every answer three cycles
after its pop. With the copy read through `config_index`, the decode index
of the request before, it fails:

```
ERROR each register read, step 21: read 0240 gave 00000001 error 0, expected 00000000
FAIL 32 errors
```

`regbus_order` and `regbus_map` pass in the short run.

### Transmit MAC's issue flags

With `restart` low in cycle t-1, the flags of cycle t are
`word_waiting = read_pointer(t) != commit_local(t-1)`,
`commit_moved = commit_local(t) != commit_local(t-1)` and
`room = !flushing(t) && queue_count(t) + in_flight(t) < 2`. A commit copy
that moved always leaves a word, because the read pointer never passes the
older copy and the commit is at most 1024 words ahead of the release, so
`issue` equals the old compare in every cycle. A restart clears the flags
with the pointers and `commit_local`, and the first cycle after it has
`read_pointer` and `commit_local` at zero in both forms.

- First read after ready. The read side may raise `rd_ready` and load
  `rd_commit` on the same edge. The MAC is still in restart for one cycle,
  so `commit_local` stays zero, `commit_moved` rises the cycle after and
  `rd_en` follows. Every first `tx read` of the short run is taken two
  cycles after it is due (17 records on seed 1).
- Flush after a header parity error. `flush_next` clears `room` for the
  cycle in which the framer enters `F_FLUSH`, the cycle the old `flushing`
  did. `parity_transmit` passes.
- A core-side reset of the buffer clears `rd_commit` in the cycle before
  `restart`, so `commit_moved` is set in the restart cycle, where `rd_en`
  is masked.

`make unit-tx-mac` prints the same 36 lines at 0 and 2 read stages with
the MAC core of commit ea7c00e. With `commit_moved` left out of `issue`,
the assertion fires at 204 ns at both stage counts.

### EBR output register

A read enabled in cycle t loads the block's latch at the end of t and its
output register at the end of t+1 (`OCEB` is `memory_q_valid`), as the
array loads `memory_q` and `read_first`. `RSTB` is tied low, and neither
form resets these registers, so both show the last word after a reset. The
MAC's restart clears `read_pipe` and `in_flight`, so it never takes it.

The frame buffer's test read each word only after waiting out the read, so
it passed a model with `shown_b = out_b`, the register bypassed (G3). With
a copy of the buffer on the array beside the blocks and a compare of
`rd_data` on every falling edge, both runs of `make unit-rx` with the
blocks match in every cycle, and the bypassed model fails:

```
ERROR 784000: the blocks read f0519e3779b50000001d0015000400000001, the array e1419e3779b4000000160015000300000001
frame_buffer: 442 records read, 1160 written, 40 resets, 10855 errors
```

`make synth` at commit f4edf78 (5 min 19 s) places 64 `DP16KD` with
`OUTREG` among 141, 33,265 LUT4 and 58,254 FFs. `make -C tb gate
GATE_JOBS=1 GATE_RUNS=1` on that netlist (build step 1,118 s) prints the 9
lines of the RTL build, `9 passed, 0 failed`.

### Runs

| Check | Commit | Result |
|---|---|---|
| `make -C tb short SHORT_JOBS=3` (48 min 44 s beside other jobs) | f4edf78 | `57 passed, 0 failed`, `reset_time_of_day_calibrated` failing as listed (13 errors) |
| `reset_reference_calibrated` | 4441ca3, and ea7c00e's RTL | fails as listed, 8 errors, 68 ns |
| `make unit-regbus` | 0235552 | `PASS` |
| `make unit-tx-mac` | f4edf78 | `PASS`, lines equal to ea7c00e's MAC |
| `make unit-rx` | ecd7510 | passes |
| `make unit-stamp-first-event` | f4edf78 | 4 errors, all in cycle 3 (G2) |
| `make synth`, `make -C tb gate` | f4edf78 | `9 passed, 0 failed` |
| `scripts/rtl_equiv.sh ea7c00e f4edf78 cdc_bundle` | | equal, 81 cells proven |

Not run: the short run on seeds other than 1 and after commit 4441ca3 as a
whole, `make -C tb order`, xcheck, coverage, the long run, and place and
route of either grade. The model's `OUTREG` behaviour is still assumed and
not checked against a vendor library.

### Faults

G1. The stamp gives zero only when the difference after the calibration is
before zero, and a negative `INGRESS_CAL` keeps the difference of an SFD
taken while the counter was held at zero above it.
`reset_time_of_day_calibrated` repeats `reset_time_of_day` at -100 ns on
every port (seed 1, commit f4edf78):

```
error at 378496000 ps: port 0: SFD event in cycle 2 after the restart stamped 0.000000068, not zero
error at 378496000 ps: port 5: SFD event in cycle 9 after the restart stamped 0.000000100, not zero
error at 472888000 ps: port 0: pin-to-stamp delay 8 to 8 ns before the time-of-day reset, 8 to 32 ns after
FAIL reset_time_of_day_calibrated, 322.1 us, ... pin-to-stamp 8 to 32 ns, 16 first transfers checked (13 errors)
```

The SFDs of cycles 2 and 5 to 9 come out at 68, 68, 76, 84, 92 and 100 ns.
The clock and reset plan asks for zero, and the pin-to-stamp rule for 92 or
100 ns. After a reference reset the form above gives 68 ns.

G2. The stamp's offset is normalized in steps of a second from its reset,
and an offset that needs two steps is published on the edge that ends
cycle 3, so the first SFD event, in cycle 3, is captured against the bare
32 ns. `make unit-stamp-first-event` at commit f4edf78:

```
calibration -1000000032 ns, event in cycle 3: stamp 101.500000000
ERROR: calibration -1000000033 ns, event in cycle 3: stamp 100.499999968, expected 101.500000001
ERROR: calibration 1999999968 ns, event in cycle 3: stamp 100.499999968, expected 98.500000000
ERROR: calibration -1700000009 ns, event in cycle 3: stamp 100.499999968, expected 102.199999977
ERROR: calibration 2147483647 ns, event in cycle 3: stamp 100.499999968, expected 98.352516321
FAIL, 4 errors
```

No frame at the top level carries such a stamp. After a port reset the
receive buffer drops it, and after a reference reset the restarted counter
makes it zero.

G3. The test gap of the EBR output register, closed by commit ecd7510.
