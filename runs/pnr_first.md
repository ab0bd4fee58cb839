# First full-size place and route of both variants

Both variants were placed and routed at N = 8,192 on LFE5U-85F-8 CABGA381 with
`flow/pnr.sh NETLIST 1 OUT` (seed 1, `constraints/rtsa.lpf`, no floorplan, no
shell lock, no allow-fail or allow-unconstrained option), from netlists made by
`flow/synth.sh` on a clean export of the named commit. nextpnr-ecp5 0.11.1 ran on
one core while other jobs shared the machine, so the times are only a guide.

## Static placer

The first attempt on commit 8509108 used `--placer static`. In both variants the
placer stopped making progress with the block RAMs overlapping, and was stopped
after about 40 minutes and 2,600 iterations:

    Info: overlap: COMB=2.5%, FF=1.9%, RAM=18.2%, MUL=0.0%

`flow/pnr.sh` now uses HeAP by default (`PLACER` selects another).

## HeAP, before and after the LUT-RAM delay lines

On commit 8509108 the narrow variant did not legalise (62,000 flip-flops, see
"Full-size synthesis of both variants"), and the wide variant placed and routed
with clk_dp at 101.39 MHz. On commit 466565f, with the short delay lines in LUT
RAM, both variants placed and routed.

| Commit | Variant | TRELLIS_COMB | TRELLIS_FF | DP16KD | MULT18X18D | Placement | Routing | clk_dp | clk_trig | clk_ctrl | wclk A / B | clk_mem |
|---|---|---|---|---|---|---|---|---|---|---|---|---|
| 8509108 | wide | 53,317 (64%) | 61,976 (74%) | 110 | 140 | 26 min | 25 min | 101.39 | 130.33 | 106.33 | 175.28 / 189.90 | 594.53 |
| 8509108 | narrow | 50,434 | 61,110 | 104 | 132 | did not legalise | | | | | | |
| 466565f | wide | 50,039 (60%) | 50,482 (60%) | 110 | 140 | 26 min | 11 min | 109.52 | 136.46 | 99.82 | 178.79 / 206.27 | 217.53 |
| 466565f | narrow | 48,381 (58%) | 50,092 (60%) | 104 | 132 | 29 min | 14 min | 112.26 | 128.50 | 109.12 | 174.58 / 180.54 | 583.43 |

Frequencies are the post-route figures in MHz. The targets are 125 MHz for
clk_dp and the word clocks, 62.5 MHz for clk_trig and clk_ctrl and 133.33 MHz
for clk_mem. The RGMII transmit clock, the receive clock and the JTAG clock also
pass, but drive little logic while the MAC is not built. nextpnr printed no
hold or minimum-delay violation in any run. Its ECP5 model gives global clock
nets no delay, so clock skew is not part of that check.

## Where clk_dp fails

Every run has its worst clk_dp path inside the framer of input B, with about
8 ns of the 9 ns in routing between a few LUTs placed tens of tiles apart. In the
wide run of 466565f:

    Source u_core.g_input[1].u_framer.accept_LUT4_Z_C_LUT4_B_Z_TRELLIS_FF_CE.Q
    Net u_core.g_input[1].u_framer.read_start_LUT4_Z_D[1] (104,53) -> (65,52)   1.90 ns
    Net u_core.adc_resync_LUT4_C_1_B_TRELLIS_FF_Q_CE[0] (65,52) -> (118,73)     3.33 ns
    Sink u_core.g_input[1].u_framer.read_count_TRELLIS_FF_Q_8.CE
    1.12 ns logic, 8.02 ns routing

and in the narrow run the same read control feeds Yosys's read-during-write
bypass behind the same-clock overlap store (`u_store.mem.0.0_ADA12...` into
`mem.0.0_DOB4_TRELLIS_FF_Q.DI`, 1.65 ns logic, 7.25 ns routing). The framer
alone reaches 180 MHz out of context, so the cause is its high-fanout control
placed across the device, not its logic depth. The fix taken next is to
register the read control, drop the bypass logic from `ram_sdp`, and then to
place the units in the floorplan's regions.

## Placement pictures

`runs/place_wide.png` and `runs/place_narrow.png` (now the second-round runs below) are drawn by
`flow/place_png.py` from the routed netlists, one square per tile, coloured by
the unit with the most cells in it: shell red, forward transforms cyan, inverse
transforms green, selectors yellow, framers orange, configuration blue, trigger
engines lime, arbiter magenta, other cells purple. Without regions the two
forward transforms spread over most of the device, and the shell sits in the
centre instead of beside its banks.

## Not run

The shell placement lock, the comparison of the two variants' shell cells, the
post-route crossing bounds and the other three seeds were not run on these
designs. `flow/pnr.sh` packs a bitstream only after a run without errors, so none
was made. `ecppack --compress` of the wide configuration of 466565f, run by hand
to see that it packs, took 2.8 s and gave 1,405,561 bytes; the file was not kept.

## Second round, after the framer and ram_sdp changes

Commit 97f445d drops the read-during-write bypass from `ram_sdp` and drives the
framer's read control from registers ("Framer read control"). Both variants were
synthesized again from a clean export of that commit and placed and routed with
HeAP, the wide variant on seeds 1 to 4 and the narrow variant on seed 1.

| Variant, seed | TRELLIS_COMB | TRELLIS_FF | Placement | Routing | clk_dp | clk_trig | clk_ctrl | wclk A / B | clk_mem | Result |
|---|---|---|---|---|---|---|---|---|---|---|
| narrow, 1 | 48,159 | 49,828 | 26 min | 19 min | 126.21 | 121.51 | 105.81 | 193.27 / 195.05 | 664.01 | every clock met, bitstream packed |
| wide, 2 | 49,803 | 50,218 | 22 min | 22 min | 124.78 | 129.48 | 102.65 | 195.50 / 208.59 | 559.91 | clk_dp short by 0.22 MHz |
| wide, 1 | 49,803 | 50,218 | 24 min | 25 min | 121.83 | 124.16 | 114.22 | 202.14 / 200.08 | 738.01 | clk_dp short by 3.17 MHz |
| wide, 3 | 49,803 | 50,218 | 25 min | 17 min | 126.28 | 135.65 | 111.99 | 191.02 / 185.32 | 628.54 | every clock met, bitstream packed |

The narrow run on seed 1 and the wide run on seed 3 met every clock without an
allow-fail option, printed no hold violation, and `flow/pnr.sh` packed their
bitstreams (1,376,173 and 1,409,671 bytes, not kept). Seed 4 of the wide variant
was still routing when this record was written (103.46 MHz estimated before
routing) and has no result.
The wide run on seed 2 missed clk_dp by 0.01 ns. Its worst path is now on the
framer's input side, from the queue write decode through the `queue_count`
adder, 2.17 ns of logic and 5.85 ns of routing:

    Source u_core.g_input[1].u_framer.issue_queue_LUT4_D_Z_CCU2C_B1_S1_LUT4_D_Z_LUT4_Z_1_D_CCU2C_S1$CCU2_COMB1.F
    Sink u_core.g_input[1].u_framer.queue_count_TRELLIS_FF_Q_2.DI
    2.17 ns logic, 5.85 ns routing

The narrow run's worst clk_dp path, and the wide run's on seed 1 (8.21 ns), is
the band-sample read launch of input A, whose clock-enable net fans out about
3.4 ns across the device to the launch tag registers. The wide variant therefore meets timing on one seed of
four, so the release rule (the committed seed and one other) is not yet met.
Building `queue_count` from registered write and read flags, and duplicating the
launch enable, are the next changes. The pictures `runs/place_wide.png` and
`runs/place_narrow.png` showed the wide run on seed 3 and the narrow run on
seed 1 until they were replaced by the placements of the complete design
("Complete design, both variants, placed and routed").
