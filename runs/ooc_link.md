# Link lanes out of context

We timed the link lanes with `flow/ooc.sh` at 167 MHz. That leaves a third of margin over the 125 MHz word clocks.
nextpnr packs DELAYF, IDDRX2F and ODDRX2F only when they sit on a top-level pin, and an out-of-context run has no pins:

    ERROR: DELAYF 'dl' must be connected directly to top level input or output

Because of this, the fabric logic of each direction is a module of its own (`link_tx_framer`, `link_rx_core`) and was timed alone.
The gearing, the delay lines and `link_clocks` were synthesized with yosys but not placed.

    C="rtl/common/hn_pkg.sv rtl/common/sync_bit.sv rtl/common/cdc_bundle.sv rtl/link/link_crc.sv"
    flow/ooc.sh link_tx_framer 167 build/link/ooc/tx_s1 1 $C rtl/link/link_tx_framer.sv
    flow/ooc.sh link_rx_core   167 build/link/ooc/rx_s1 1 $C rtl/link/link_rx_core.sv

## Results

Post-route figures, grade 8, seeds 1 to 4:

| Unit | Seed | LUTs (TRELLIS_COMB) | FFs | EBRs | sclk Fmax | core_clk Fmax |
|---|---|---|---|---|---|---|
| link_tx_framer | 1 | 1,029 | 641 | 0 | 199.6 MHz | 407.2 MHz |
| link_tx_framer | 2 | 1,029 | 641 | 0 | 209.4 MHz | 388.8 MHz |
| link_tx_framer | 3 | 1,029 | 641 | 0 | 198.3 MHz | 398.6 MHz |
| link_tx_framer | 4 | 1,029 | 641 | 0 | 201.5 MHz | 395.4 MHz |
| link_rx_core | 1 | 2,437 | 2,469 | 0 | 185.4 MHz | |
| link_rx_core | 2 | 2,437 | 2,469 | 0 | 181.5 MHz | |
| link_rx_core | 3 | 2,437 | 2,469 | 0 | 179.5 MHz | |
| link_rx_core | 4 | 2,437 | 2,469 | 0 | 182.7 MHz | |

Every seed meets 167 MHz. Together the two units take 3,466 LUTs against the specification's 3,500.
The 18 DELAYF, 18 IDDRX2F and 19 ODDRX2F sit in the I/O cells and take no LUTs. `link_clocks` adds 57 LUTs (43 LUT4 and 7 CCU2C) and 33 FFs.

## What failed on the way

The first runs failed badly:

    ERROR: Max frequency for clock 'sclk': 68.96 MHz (FAIL at 167.00 MHz)

The CRC was a bit-serial loop, and ABC kept much of the 72-step chain.
We now build each CRC bit as one XOR over a mask that a constant function works out at elaboration.
We also register the word half of the CRC a word ahead, so the feedback path only holds the 32 CRC inputs.

The receiver was still 1,000 LUTs over budget, and then failed on the run tracking of the eye search.
Each lane had its own tracker with two 8-bit compares.
The run records now pass through one shared tracker on a ring of registers after each tap. The compares are made a word early.
Two more paths in the receiver had a multiplexer in front of a compare. These were the deskew lane select and the check of the training sequence.
Both are now registered before the compare.

| Unit, seed 1 | LUTs before | LUTs after | sclk before | sclk after |
|---|---|---|---|---|
| link_tx_framer | 1,075 | 1,029 | 70.9 MHz | 199.6 MHz |
| link_rx_core | 3,786 | 2,437 | 69.0 MHz | 185.4 MHz |

## Retrain time

One word is 8 ns. The figures come from the design.
The loopback test (`tb/unit/link/run.sh`) cuts the training hold to 1,000 words. It measured lock 88.5 us after power-up, 85.4 us after four bad blocks, 87.4 us after the far-lock time-out and 88.3 us after a 3 us clock loss.

| Step | Length | Time |
|---|---|---|
| Clock loss seen (no activity edge) | 80 core cycles | 1.0 us |
| Clock return seen (four activity edges) | | 0.3 us |
| Start-up sequence, three steps | 48 core cycles | 0.6 us |
| Eye search, 128 taps of 8 + 64 + 1 words | 9,344 words | 74.8 us |
| Centre taps (reload, ring drain, 128 moves) | 280 words | 2.2 us |
| Deskew, two passes and settling | 58 words | 0.5 us |
| Check of the training sequence | up to 64 words | 0.5 us |
| Far end still searching | | up to 78.0 us |
| Training hold after alignment | 12,500 words | 100.0 us |
| Block lock (sync, three blocks, check at word 12) | up to 141 words | 1.1 us |
| Far lock flag in a good block | up to 64 words | 0.5 us |
| Total, worst case | | about 260 us |

The total is well inside the 1 ms budget.
The training hold is needed because an end that has aligned and sends blocks leaves the other end, still searching, with no training.
If the far end never leaves training, the receiver returns to searching after 400 us aligned. A retrain with one such restart still ends near 660 us.

## Not checked

- The I/O gearing, DELAYF and the edge clocks were not placed. The ECLKBRIDGECS route from bank 2 to bank 3 is untested.
- nextpnr's hold report was not looked at.
- The margins are for the fabric alone. The full device will take some of them back.
