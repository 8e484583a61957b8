# Out-of-context timing of the core units

We timed the packer, the register bus and the time-of-day counter on their own with `flow/ooc.sh` on the LFE5U-85F, grade 8, CABGA554. The packer and the register bus's core clock were held to 104 MHz, a third above the 78.125 MHz core clock. The time-of-day counter and the register bus's reference, link and receive clocks were held to 167 MHz, a third above 125 MHz. Seeds 1, 2 and 3 ran side by side.

```
flow/ooc.sh packer 104 build/core/ooc_packer_s1 1 rtl/common/hn_pkg.sv rtl/core/packer.sv
flow/ooc.sh tod 167 build/core/ooc_tod_s1 1 rtl/top/tod.sv
flow/ooc.sh regbus 104 build/core/ooc_regbus_s1 1 rtl/common/hn_pkg.sv rtl/common/sync_bit.sv \
    rtl/common/cdc_bundle.sv rtl/common/reg_cdc.sv rtl/core/reg_select.sv rtl/core/mdio.sv \
    rtl/core/regbus.sv -- --pre-pack build/core/regbus_clocks.py
```

`flow/ooc.sh` takes one frequency, and the register bus has eleven clocks. nextpnr stops on an LPF that leaves any port without a site, and we do not use the override, so the per-clock targets come from a pre-pack script instead:

```
ctx.addClock("clk", 104)
for name in ["ref_clk", "link_clk"] + ["rx_clk[%d]" % i for i in range(8)]:
    ctx.addClock(name, 167)
```

## Packer

The first run met timing but not the budget:

```
Info:         TRELLIS_COMB:    4783/  83640     5%
Info: Max frequency for clock 'clk': 104.88 MHz (PASS at 104.00 MHz)
```

We took the LUTs apart by removing one block at a time from a copy and synthesizing it. The changes that followed:

- The byte rotator was written as a left shift ORed with a right shift, and synthesis built two barrel shifters (932 LUTs). Four conditional rotations by 1, 2, 4 and 8 bytes take 507.
- The header peek checked the parity of all twelve header bytes in each of the eight ports (380 LUTs). The peek now takes only the length, one port per cycle, through one shared length check. The header's parity is checked when the header word streams, in a check stage behind the source mux. A bad header stops its record there, before any of its bytes reach the packing stage, its cost goes back to the credit count and the buffer is flushed. The shortest record is five words, so every read issued before the stop lies inside the record.
- The eight next-record pointer adders became one adder on the picked pointer.
- The `RX_PARITY` counters clear through the flip-flops' synchronous reset (245 LUTs less).
- The source mux became an AND-OR on a one-hot select carried with each read.

With the parity check still in the mux stage, seed 1 failed:

```
ERROR: Max frequency for clock 'clk': 103.84 MHz (FAIL at 104.00 MHz)
```

The path ran from the mux register through the byte parity tree into the stop and the read enables. The check stage registers the parity errors first, and the credit check in front of the source pick is registered too. Returning a stopped record's cost in the same cycle as a start then put three adders in a row (start, spent count, available credit), at 108.11 MHz on seed 1. The available credit is now formed from the registered spent count. With the credit, its check and the pick all registered, no record starts in the three cycles after another. That costs nothing for frame records (at least five cycles each) and spreads register responses to one every four cycles.

The smoke test (`tb/unit/packer/run.sh sweep`, with the real `frame_buffer`) measured the cycles per record with all eight buffers backlogged and the FIFO always ready. Every length from 64 to 130 was run on its own (200 records per port), and 1522 and 2000 with 40 records per port. The packer issues one read every cycle, so a record takes exactly its cost in cycles. The budget is (L + 20) / 12.8 cycles, the time one record takes at full line rate on eight ports.

| L (bytes) | Reads | Cycles per record | Budget at the lowest L |
|---|---|---|---|
| 64 to 68 | 5 | 5.000 | 6.562 |
| 69 to 84 | 6 | 6.000 | 6.953 |
| 85 to 100 | 7 | 7.000 | 8.203 |
| 101 to 116 | 8 | 8.000 | 9.453 |
| 117 to 130 | 9 | 9.000 | 10.703 |
| 1522 | 96 | 96.000 | 120.469 |
| 2000 | 126 | 126.000 | 157.812 |

The tightest case is L = 69, with 6 cycles against 6.953.

## Register bus

The first run with all clocks constrained failed on the core clock:

```
ERROR: Max frequency for clock       'clk': 93.28 MHz (FAIL at 104.00 MHz)
```

The path ran from the request register through the address decode, whose port number was a subtraction, into the address of the configuration RAM and on through the result mux. The decode is now registered in the decode state, and the port number is address bits 9, 7 and 6.

The unit is far over its LUT budget (5,183 against 1,500). Almost all of the excess is the selection of one counter from the flat statistics buses, 138 words of 32 bits across eleven domains. With the selection removed from a copy, synthesis gives 1,256 LUTs for the rest of the register bus, the MDIO master and the ten crossings. We have not found a cheaper way to select from flat buses with LUT4s, and the fix lies outside this unit (see Open points).

nextpnr reports the crossings between the core and the other domains but does not hold them to a limit. Their longest routed paths were 4.21, 4.11 and 4.29 ns on seeds 1 to 3 (core to a receive clock), against at least two 8 ns destination cycles that each bundled value is held for.

## Time of day

The first run failed on both seeds:

```
ERROR: Max frequency for clock 'clk': 123.69 MHz (FAIL at 167.00 MHz)
```

The carry out of the 32-bit fraction add chose among the nanosecond sums, and the load mux and the seconds enable hung off that choice. Moving the fraction carry into the next cycle (`carry_pending`, added back in the output pipeline) gave 125.94 and 164.83 MHz. The rest came from two further moves:

- A load clears the counter through the synchronous reset and puts the set time into the offset that the output pipeline adds, so the load mux left the counter.
- The rollover into the seconds is also taken one cycle late (`second_pending`) and added back at the output.

## Results

| Unit | Clock | Before (MHz) | After, seeds 1 / 2 / 3 (MHz) | LUTs | FFs | EBRs | Budget (LUTs, EBRs) |
|---|---|---|---|---|---|---|---|
| `packer` | core | 104.88 (seed 1) | 124.46 / 119.39 / 120.77 | 3,431 (was 4,783) | 1,948 | 4 | 3,500, 4 |
| `regbus` | core | 93.28 / 99.55 | 141.76 / 128.62 / 137.70 | 5,183 | 3,911 | 0 | 1,500, 2 |
| `regbus` | ref | | 244.86 / 235.35 / 262.05 | | | | |
| `regbus` | link receive | | 550.36 / 514.67 / 511.51 | | | | |
| `regbus` | rx0 to rx7, lowest | | 365.90 / 359.84 / 340.14 | | | | |
| `tod` | ref | 123.69 / 126.33 | 177.27 / 174.58 / 196.35 | 1,127 | 610 | 0 | 1,800, 0 |

LUTs are nextpnr's `TRELLIS_COMB`. The register bus also uses 31 distributed RAM cells (request queue and configuration copy).

## Register bus at grade 7

Run 31 seed 4 missed clk_core at grade 8 on the configuration read, from `config_index` through the distributed RAM copy into `result`, spread over 37 columns. Commit 8944402 reads the copy in the decode state through `config_read_index`, which the bus takes with the request, and registers the value in `config_read`, so the execute state only selects a register. The read still answers in the same cycle.

We timed the register bus at grade 7 before (the RTL of commit ea7c00e, release 1.0) and after (commit 8944402), seeds 1, 2 and 3, with the clocks of the pre-pack script above and `rtl/common/reset_local.sv` added to the files:

```
SPEED=7 flow/ooc.sh regbus 104 build/core/ooc_regbus_g7_after_s1 1 rtl/common/hn_pkg.sv rtl/common/sync_bit.sv \
    rtl/common/reset_local.sv rtl/common/cdc_bundle.sv rtl/common/reg_cdc.sv rtl/core/reg_select.sv \
    rtl/core/mdio.sv rtl/core/regbus.sv -- --pre-pack build/core/regbus_clocks.py
```

Before, the worst core path of seeds 1 and 3 was that read into the result (7.96 ns on seed 1):

```
Info:   clk-to-q  0.46  0.46 Source config_index_TRELLIS_FF_Q_3.Q
Info:    routing  1.44  1.90 Net config_index[3] (32,15) -> (30,25)
...
Info:      setup  0.00  7.96 Source resp_header_TRELLIS_FF_Q_23.DI
```

After, it ends at `config_read` (6.71 ns on seed 1), and the result mux is off it:

```
Info:   clk-to-q  0.46  0.46 Source config_read_index_TRELLIS_FF_Q_2.Q
...
Info:      setup  0.36  6.71 Source config_read_TRELLIS_FF_Q_24.LSR
```

| Clock (target MHz) | Before, seeds 1 / 2 / 3 (MHz) | After, seeds 1 / 2 / 3 (MHz) |
|---|---|---|
| core (104) | 125.64 / 129.38 / 137.12 | 149.03 / 153.96 / 157.46 |
| ref (167) | 187.23 / 215.56 / 216.12 | 182.78 / 214.50 / 190.55 |
| rx0 to rx7, lowest (167) | 372.44 / 408.16 / 401.93 | 401.45 / 394.63 / 387.30 |

The unit takes 1,757 `TRELLIS_COMB` and 3,783 FFs before and 1,753 and 3,820 after (seed 1), with 31 distributed RAM cells in both. The 37 extra FFs are the read register and its index. The reference clock does not pass through the change, and its spread is that of the placement. Out of context the core clock passed before as well, so these figures show the path moved, not that the full device now closes. At seed 2 before, the worst core path was the configuration write enable into the time-of-day set values (7.73 ns), which the change leaves alone.

## Open points

- The register bus LUT budget is not met. The statistics would cost a few LUTs per counter if each owner kept its counters in distributed RAM and the register bus read them by index.
- Hold is not reported by nextpnr out of context and was not checked.
- These are out-of-context figures. The full device has not been placed with these units.
- The three modules elaborate in Icarus (`iverilog -g2012`), but no four-state run was made.

## Packer at grade 7

At full size on grade 7 (run 46 seed 6) the packer's worst path ran from
the output queue's count through `space_ok`, `take`, `cur_free`, `move` and
`cand_free` into the candidate's load enables, seven LUTs, and its last
route of 2.58 ns went to a flop of the credit arithmetic placed 66 columns
from the count.

Commit 80eb53b registers every term of `move` except the current record's
last word. `space_ok` is registered beside the output queue from the
queue's next count. `move_ready` (candidate with credit and link, a current
record, queue space) and `move_idle` (the same without a current record) are
registered with `free_idle`, each flop choosing between its value after a
move and without one in the LUT at its input. The heads of the current
source are ORed in pairs of ports, kept, because synthesis otherwise built
the OR as a chain shared with the source mux. After synthesis `move` and
`cand_free` are four LUTs from the stream heads (five and six before) and
the candidate's enables five (seven). The packer is proven equal to that of
commit ea7c00e (`scripts/rtl_equiv.sh ea7c00e HEAD packer`, 5,091 cells),
and `make unit-packer` passes with 5.144 cycles per record at 64 and 65
bytes and 6.152 at 69.

Commands, seeds 1 to 3 side by side:

    SPEED=7 flow/ooc.sh packer_slices 104 build/ooc/NAME_s$SEED $SEED rtl/common/hn_pkg.sv \
      rtl/common/reset_local.sv rtl/common/stream_pipe.sv rtl/core/packer.sv \
      tb/unit/packer/packer_slices.sv

| RTL | Seed 1 | Seed 2 | Seed 3 | TRELLIS_COMB |
|---|---|---|---|---|
| ea7c00e | 104.56 | 100.53 | 98.07 | 4,482 |
| 80eb53b | 100.50 | 97.26 | 97.91 | 4,477 |

Frequencies are in MHz. Out of context the move path was not the limit
before or after. Every run ends in the round-robin pick, from the current
or candidate select through the priority search and the cost mux behind
the chosen index into `pick_cost`, ten or eleven cells:

    Info: 2.54 ns logic, 7.66 ns routing      (ea7c00e, seed 3)
    Info: 2.54 ns logic, 7.74 ns routing      (80eb53b, seed 2)

The packer therefore still misses 104 MHz out of context at grade 7 on all
three seeds, and the spread between seeds is larger than the change. A cost
read that does not wait for the chosen index (a priority tree carrying the
cost, or the cost read through the registered pick) would shorten that path
and has not been tried.

## Source mux in two levels

Router2 diverged on seeds 2 and 4 of run 46 (grade 7), and the congestion
maps of a second run of seed 2 put the overuse in X60 to X90 by Y50 to
Y80. There the eight receive stream pipes, 141 bits each, met the source
mux, a nine-way AND-OR of the heads under the one-hot `cur_select`,
registered into `merge_word` and `merge_tag`. Run 20 had shown that
crowding the packer into a region makes this worse.

Commits 86af87c and 4ad9027 split the mux into two registered levels. Each
group of three sources has a register of its own that takes the head word
and tag fields of the group's current source: ports 0 to 2 and ports 3 to
5 on the top edge, and ports 6 and 7 with the response holding register on
the bottom. The groups take their select bits from a copy of `cur_select`,
so the mux no longer loads the pick's register. The second level ORs the
three groups, inverts the FCS bytes and loads `merge_word` and `merge_tag`
as before. Synthesis merged the copy back into `cur_select` at first (427
flops added instead of 436), so commit 4ad9027 keeps both processes.

Everything after the mux is one cycle later, and the output queue limit
falls from 10 to 9 entries. Five entries can still arrive once taking
stops: the word of that cycle, those in the group, merge and entry
registers, and a partial word flushed behind the last of them. Before the
change there were four such entries, not the three that the old comment
gave, so the queue could hold 14 then too. A new
check in the packer fails when the queue holds more than the limit plus
five. The stall cases of `make unit-packer` reach 14, the bound. A copy with
one more register in front of the queue reaches 15 in the case with
`+reset_port=7 +stall=50`, where this check fails and every other check passes.

Out of context at grade 7, with the command of the section above:

| RTL | Seed 1 | Seed 2 | Seed 3 | TRELLIS_COMB | TRELLIS_FF |
|---|---|---|---|---|---|
| cab9d4f | 100.50 | 97.26 | 97.91 | 4,477 | 4,553 |
| 4ad9027 | 104.14 | 102.53 | 100.51 | 4,399 | 4,989 |
| 0d4cc53 | 107.86 | 100.58 | 103.97 | 4,403 | 4,989 |

Frequencies are in MHz. Commit 0d4cc53 writes the group registers
element by element for Icarus and is proven equal to 4ad9027
(`scripts/rtl_equiv.sh`, 5,553 cells), yet synthesis builds four more LUTs
and the seeds move by up to 3.7 MHz, about as far as the change itself.
Every run gains on cab9d4f, and seed 1 meets 104 MHz on both commits. The
worst path is still the round-robin pick into `pick_cost`, ten LUTs, with
less routing:

    Info: 2.54 ns logic, 7.74 ns routing      (cab9d4f, seed 2)
    Info: 2.54 ns logic, 7.21 ns routing      (4ad9027, seed 2)
    Info: 2.54 ns logic, 7.40 ns routing      (0d4cc53, seed 2)

Synthesis of the whole design (`make synth`):

| Cells | cab9d4f | 4ad9027 | 0d4cc53 |
|---|---|---|---|
| LUT4 | 33,176 | 33,148 | 33,108 |
| TRELLIS_FF | 59,256 | 59,692 | 59,692 |
| CCU2C | 6,966 | 6,966 | 6,964 |
| TRELLIS_DPR16X4 | 706 | 706 | 706 |

The 436 flops are the three group registers of 142 bits, `group_valid` and
the nine flops of the select copy. DP16KD stays at 141.

The unit testbenches counted records at the take through `select_first`
and `select_last`, which are gone. They now read the current source's
heads at the take, the same cycle, so their counts do not change.
`make unit-packer` passes with 5.144 cycles per record at 64 and 65 bytes
and 6.152 at 69, as before. The short top-level run (`make -C tb short`,
seed 1, at commit 86af87c, which `scripts/rtl_equiv.sh 86af87c 4ad9027
packer` proves equal to 4ad9027 with 5,979 cells) prints `57 passed, 0
failed`, with the listed miss `reset_time_of_day_calibrated` (13 errors).
The four-state build of `make lint` failed on 4ad9027 and passes on
0d4cc53, where `make unit-packer` gives the same figures.
`make unit-packer-r10` at commit 4ad9027 passes all 134 runs with no frame
lost, at most two records waiting at a port and the upstream link FIFO at
most 14 entries, as at commit 87431a8. At 85 bytes with the ports spread
the FIFO level stays at 13 and the fill is 6.46 bytes a frame, the figures
of that commit.

Not checked: the packer has not yet been placed at full size with the two
levels, so whether the congestion of run 46 moves is open.

## Receive pipes in block RAM

In the routed run of commit abbe82b the forward data and read pointers of
the eight receive stream pipes were about 15 % of the wires in the
congested block at X60 to X80, Y50 to Y70. Each pipe's far FIFO held all
141 bits of `rx_word_t` in 36 TRELLIS_DPR16X4 beside the packer, and its
read pointer fanned out to all of them.

Commit 50f563b adds `BLOCK_BITS` to `stream_pipe`, and commit 75963d9 sets
it to 128 for the receive pipes. The data bits then sit in four DP16KD per
pipe (512 x 36, read port without an output register, `move` as the read
enable) and the 13 control bits stay in four TRELLIS_DPR16X4. The EBR's
output latch replaces the output register of the data bits, so the pipe's
timing does not change. Synthesis first added a bypass for a read of the
entry being written, a flop and a LUT per data bit behind the EBR output.
The array is marked `no_rw_check`, because `move` never reads an entry in
the cycle of its write. The floorplan puts the EBRs of ports 0 to 5 in
row 70 at X46 to X100 and those of ports 7 and 6 in row 82 at X69 to X84,
each pipe's four side by side (`make floorplan`, commit 75963d9).

Synthesis of the whole design (`make synth`, scripts/unit_utilization.py):

| Cells | 95166b0 | 75963d9 |
|---|---|---|
| LUT4 | 33,407 | 33,404 |
| TRELLIS_FF | 58,737 | 57,713 |
| CCU2C | 7,020 | 7,022 |
| TRELLIS_DPR16X4 | 706 | 450 |
| DP16KD | 141 | 173 |
| Packer unit, LUTs / FFs / EBRs | 6,633 / 7,750 / 4 | 5,844 / 6,653 / 36 |

Out of context at grade 7, with the command of the section on the packer
at grade 7 (`packer_slices` builds its pipes with `PIPE_EBR_BITS`, 128
from commit e7c0e4a):

| RTL | Seed 1 | Seed 2 | Seed 3 | TRELLIS_COMB | TRELLIS_RAMW | DP16KD |
|---|---|---|---|---|---|---|
| 95166b0 | 100.50 | 97.26 | 97.91 | 4,477 | 288 | 4 |
| e7c0e4a | 100.84 | 96.93 | 97.92 | 2,950 | 32 | 36 |

Frequencies are in MHz. On seeds 2 and 3 the worst path is still the
round-robin pick into `pick_select` or `pick_cost`. On seed 1 it is now a
block RAM output through three LUTs of the source mux into `merge_word`,
with an EBR that the placer put 25 rows from the packer:

    Info:   clk-to-q  5.05  5.05 Source port[0].u_rx_pipe.block.block_entries.0.2.DOB16
    Info:    routing  2.45  7.50 Net stream_word[106] (40,46) -> (37,21)
    Info: 5.67 ns logic, 4.25 ns routing      (e7c0e4a, seed 1)

The latest arrival at any `merge_word` flop (from `--detailed-timing-report`)
rose from 9.45, 9.45 and 9.73 ns to 9.92, 9.96 and 9.86 ns on seeds 1 to 3,
against 9.62 ns at 104 MHz and 12.8 ns at the core clock. The read enable
(`move` to CEB) arrives by 6.86 ns. The EBR's clock to output alone is
5.05 ns at grade 7 (4.26 ns at grade 8), so this path keeps less than
5 ns for routing and the mux, and the floorplan must hold the EBRs near the
packer's mux.

Checks:

- `make unit-stream-pipe` runs the synthesized pipe (4 DP16KD, 4
  TRELLIS_DPR16X4, with the ECP5 cell and DP16KD models) in step with the
  RTL pipe at 0 and 128 bits, 20,000 cycles with the output readiness
  changing every 500 cycles, in three cases, two of them with a reset in
  mid-traffic. All three pass. A copy whose block RAM bits come a cycle
  late fails all three.
- `make unit-packer` passes 18 cases at 128 bits and with
  `PIPE_EBR_BITS=0`, with the same records lost at each port reset and
  5.144, 5.144 and 6.157 cycles per record at 64, 65 and 69 bytes.
- `make lint` passes.
- The short top-level run (`make sim`, seed 1, RTL of commit 75963d9) prints
  `57 passed, 0 failed`, with the listed misses
  `reset_time_of_day_calibrated` and `reset_reference_calibrated`.
- `scripts/rtl_equiv.sh 95166b0 e7c0e4a stream_pipe` proves the pipe
  equal at its default of 0 bits (2,712 cells). At 128 bits the same proof
  leaves all 141 output bits unproven, because the two FIFOs'
  memories are not paired by name, and a 24-cycle bounded check of the two
  pipes did not finish in 10 minutes. The netlist test above stands in.

Not checked: the design has not been placed at full size with the pipes
in block RAM, so the effect on the congestion and on router2 is open. The
unit estimate of the packer is 4 EBRs and it now has 36. The design's EBR
total of 173 is 83 % of the 208 sites against 148 (71 %) in the
requirements, and the packer unit grows by far more than a tenth in block
RAM while its LUTs fall by 789.

## Pick cost through the held pick

The pick's cost was registered behind the round-robin index: the priority
search, then a nine-way mux of the heads' costs, then the 2:1 choice by
`cand_free`, ten or eleven cells. It limited the packer out of context at
grade 7 on every seed and set clk_core on run 66 seed 1 (77.19 MHz at
grade 8).

The cost is now read from the stream heads through the registered one-hot
`pick_select`, an AND-OR of flops that feeds the credit compares and the
candidate's cost. A held pick's head does not move, because it is neither
the current record nor the candidate, so the value is the one that was
registered before. A simulation check compares the two every cycle with a
pick held. `make unit-packer` passes all 21 cases with the same figures as
before (5.144, 5.144 and 6.157 cycles per record at 64, 65 and 69 bytes),
and a copy that reads the cost of the next source fails all 21, 18 of them
on that check. The packer's flops fall by 7 (the registered cost).

Out of context at grade 7, with the command of the section on the packer
at grade 7:

| RTL | Seed 1 | Seed 2 | Seed 3 | TRELLIS_COMB |
|---|---|---|---|---|
| 80eb53b | 100.50 | 97.26 | 97.91 | 4,477 |
| pick cost through the held pick | 111.88 | 107.67 | 106.22 | 4,406 |

Frequencies are in MHz, target 104. The worst paths are now the output
queue's EBR output into `fifo_data`'s sum (seed 1, 5.05 ns clock to output
of the EBR), `cur_free` into the source mux's `merge_word` with a 1.85 ns
route across the packer (seed 2), and the test harness's `link_up` (seed 3).
