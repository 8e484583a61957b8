# Out-of-context timing of the receive side

We timed the receive MAC, the frame buffer, the ingress stamp and the link FIFO on their own with `flow/ooc.sh` on the LFE5U-85F, grade 8, CABGA554. Every clock was constrained to 167 MHz, a third above the 125 MHz that the receive, reference and link word clocks run at, so that the full device can take the margin back. The frame buffer's read side runs on the 78.125 MHz core clock in the design and is held to the same 167 MHz here. Seeds 1, 2 and 3 ran side by side.

```
flow/ooc.sh rx_mac 167 build/rx/ooc/rx_mac_s1 1 rtl/common/hn_pkg.sv rtl/common/sync_bit.sv \
    build/rx/ooc/iddr_fabric.sv build/rx/ooc/rx_mac_ooc.sv
flow/ooc.sh frame_buffer 167 build/rx/ooc/fb_s1 1 rtl/common/sync_bit.sv rtl/common/frame_buffer.sv
flow/ooc.sh frame_buffer 167 build/rx/ooc/fb22_s1 1 -GWR_STAGES=2 -GRD_STAGES=2 \
    rtl/common/sync_bit.sv rtl/common/frame_buffer.sv
flow/ooc.sh ingress_stamp 167 build/rx/ooc/stamp_s1 1 rtl/common/hn_pkg.sv rtl/common/sync_bit.sv \
    rtl/port/ingress_stamp.sv
flow/ooc.sh async_fifo 167 build/rx/ooc/fifo_s1 1 rtl/common/sync_bit.sv rtl/common/async_fifo.sv
```

nextpnr refuses an IDDRX1F out of context:

```
ERROR: IDDRX1F 'u' D input must be connected only to a top level input
```

The copy of `rx_mac` timed here therefore has its five IDDRX1F renamed to a fabric model with the same flops (`tb/unit/rx/iddrx1f_model.sv`). The path from the input register to the GMII register is timed as fabric to fabric, and the real input timing is left to the full-device run. The `-G` options reach `read_slang` through the file list of `flow/ooc.sh`.

## Receive MAC

The first run failed on all three seeds:

```
ERROR: Max frequency for clock 'clk': 133.55 MHz (FAIL at 167.00 MHz)
```

The verdict on a frame was one cone in the cycle after its last byte. It held the CRC residue compare, the length compares and the fit check (frame start plus word index less the released pointer, then a compare), and it fanned out into the header write, the commit and eight counter enables. We split it:

- The verdict is registered in the cycle after the last byte and acted on in the next. The gap between frames is at least twelve idle byte times, so the two cycles are free.
- The statistics events are registered before they reach the counters.
- The room from the frame start (released + 1024 - frame start) is registered every cycle, so the fit check is one compare. It is one cycle old, which is safe because the released pointer only moves forward.
- The word index of a full word is registered instead of being recomputed with a subtract.

The critical path is now the byte count compare that enables the lane registers.

```
Info: Max frequency for clock 'clk': 197.36 MHz (PASS at 167.00 MHz)
```

## Link FIFO

The write clock first reached 158.50 MHz. The path ran from the reset handshake through `push`, the write pointer plus `push`, the subtraction of the decoded read pointer and the compare with 512 into `full`. Registering the decoded read pointer alone gave 154.13 MHz, because the two adders were still in series. The level is now formed from the registered pointers, and `push` enters only at the end (`level = held + push`, `full` when `held` is 512, or 511 with a push). We also moved `rd_data` from the block RAM output into a fabric register behind it, so that the link transmitter on its 125 MHz word clock does not start from the block RAM's clock-to-output.

## Results

| Unit | Before (MHz) | After, seeds 1 / 2 / 3 (MHz) |
|---|---|---|
| `rx_mac`, clk | 133.55 / 136.18 / 135.61 | 204.92 / 218.77 / 197.36 |
| `async_fifo`, wr_clk | 158.50 (seed 1) | 206.48 / 200.56 / 215.84 |
| `async_fifo`, rd_clk | 205.00 (seed 1) | 190.11 / 195.39 / 195.85 |
| `frame_buffer`, stages 0/0, wr_clk | | 223.16 / 225.43 / 229.73 |
| `frame_buffer`, stages 0/0, rd_clk | | 195.69 / 195.69 / 195.69 |
| `frame_buffer`, stages 2/2, wr_clk | | 315.16 / 281.69 / 336.36 |
| `frame_buffer`, stages 2/2, rd_clk | | 190.51 / 190.80 / 190.80 |
| `ingress_stamp`, clk | | 264.20 / 271.89 / 267.95 |

The frame buffer's read clock is set by the block RAM's clock-to-output into the first read register (5.1 ns of the 6 ns).

| Unit | LUT4 | CCU2C | FF | DP16KD |
|---|---|---|---|---|
| `rx_mac` with statistics | 430 | 172 | 811 | 0 |
| `frame_buffer`, stages 0/0 | 33 | 0 | 231 | 8 |
| `frame_buffer`, stages 2/2 | 34 | 0 | 718 | 8 |
| `async_fifo`, W = 144 | 59 | 20 | 259 | 4 |
| `ingress_stamp` | 98 | 86 | 204 | 0 |

The receive MAC packs into 848 logic cells against the 1,900 LUTs that a port has for its MACs and statistics, and the two buffers of a port take about 70 LUTs against 500. yosys infers the 1024 x 144 buffer as eight DP16KD and the 512 x 144 FIFO as four.

In the buffer with two stages each way (seed 1) the worst crossing path from the write clock to the read clock is 0.96 ns (`commit_held` to `rd_commit`), and the worst the other way is 1.02 ns (`commit_acknowledge` to its synchronizer), which also bounds the bits of `release_gray`. nextpnr reports only the worst path per pair of clocks, so these are upper bounds on the skew inside each bus, far inside the bounds of one source period for the Gray pointer and two destination periods less setup for the bundled commit.

## Not checked

- Hold. nextpnr-ecp5 printed no hold figures for these runs.
- The real IDDRX1F input timing and the RGMII input budget, which need the pins.
- Placement in the full device, where a top port's buffer sits up to 46 rows from its pins.
- Grade 7.
