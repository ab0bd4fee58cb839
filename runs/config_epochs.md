# Configuration epochs in two banks, and the release runs after them

Two faults were mended in the RTL of a placed and routed design. The band
settings were held in one active copy, which every apply rewrote at once,
while a stage that had just left reset still took its settings from that copy
at its first frame. An APPLY soon after a restart from a held path, or a
trigger reset soon after an APPLY, therefore applied the new band settings to
frames of the previous epoch. The band settings are now held in two banks by
epoch parity, every selector and trigger engine takes the bank of its frame's
epoch, and apply-busy ends only when no stage can take an earlier epoch again
("Specification", Configuration epochs). The clock events took their channel
from `present[0]`, which still holds for up to 32 cycles after the datapath
PLL has lost lock, so a loss of channel A was reported as channel B. The
reset controller now records the channel at the loss ("Clocks and resets",
Start and clock loss). The shell changed with it, so the shell lock was made
again and both variants were placed and routed again. Every run used Yosys
0.69 and nextpnr-ecp5 0.11.1 on the shared 15-core machine beside other work.

## Tests

The top-level cases were written from the specification of the two faults by someone
other than the writer of the RTL, and run on 5a57a63 before the mend and on
the mended RTL after it (`flow/sim.sh`, N = 512, both variants):

| Case | 5a57a63 | Mended |
|---|---|---|
| apply_restart | failed: an event in a frame of the disabled epoch, TRIG_COUNT 2, and band 0 samples of that epoch taken at the next epoch's start bin (49 wide and 25 narrow model differences) | passed |
| apply_trigger_reset | failed: an event in a frame of the disabled epoch, TRIG_COUNT 2, one model difference | passed |
| clock_channel | failed for channel A: clock-lost and clock-returned events with channel 1 | passed, channel 0 for A and 1 for B |

    restart: band 0 event at ts ...1a2 in a frame of epoch 2, whose bands are disabled
    channel A stopped: event code 2 with channel 1

At N = 8,192 (`JOBS=4 flow/sim_full.sh apply_restart apply_trigger_reset`
on 2898f0b, 11 passed, 0 failed in 9 min) every band sample and event matched
the model. In the wide apply_restart run the applied epoch starts at frame
start 0x4004 and its one event is at ts 0x4824, its fifth sample; in the wide
apply_trigger_reset run 2,304 band 0 samples of the old epoch reached the
engines after the trigger reset was released and did not fire.

The whole short-frame set passed on 8deb467 (194 passed, 0 failed, `JOBS=8
flow/sim.sh`) and with the new cases on 47119cd (206 passed, 0 failed).

## Units out of context

`flow/ooc.sh` on 8deb467, default placer. The trigger engine's settings now
pass a two-way multiplexer by epoch parity, and the selector's start bins the
same. Out of context the parity comes from an input port, so the new path from
the band sample's tag is timed only in the complete design.

| Unit | Clock target | Fmax (two reports) | LUT4 | FF |
|---|---|---|---|---|
| trigger_engine wide | 83 MHz | 225.53 / 218.15 | 379 | 485 |
| trigger_engine narrow | 83 MHz | 155.11 / 176.58 | 1,333 | 947 |
| band_select wide, N = 8,192 | 167 MHz | 220.22 / 214.59 | 441 | 551 |
| band_select narrow, N = 8,192 | 167 MHz | 226.40 / 218.25 | 591 | 657 |

The narrow engine grew from 896 to 1,333 LUT4 against the run of
`runs/ooc_trigger_engine.md`, and its worst path is still the band's setting
selection into the threshold compare.

## Shell lock

`make shell-lock` on 8deb467 placed the wide variant freely on seed 1 in
2,628 s. It met every clock but clk_dp, which missed at 122.82 MHz, so the
target stopped before writing the lock. The failing path is the core's
datapath reset, not a shell path:

    Source u_shell.rst_dp_n.Q
    routing  2.24  2.63 Net rst_dp_n (86,43) -> (61,59)
    logic    0.18  2.81 Source u_core.rst_dp_n_LUT4_D.F
    routing  5.04  7.86 Net u_core.rst_dp_n_LUT4_D_Z (61,59) -> (3,5)
    setup    0.29  8.14 ... u_band_ifft.u_lane.g_stage[5].g_twiddle.u_twiddle.position ... .LSR

Yosys maps only active-high resets onto the flip-flops' LSR, so every
active-low reset of the core passes one inverter LUT, and that LUT's net
spans the die. The lock only holds shell cells, so it was taken from this run
by hand (`python3 flow/shell_lock.py build/shell_lock/routed.json
constraints/shell_lock.json`): 27,737 cells, 180 of them I/O (8dbe939).

## Release runs

The release rule is met for a variant when its committed seed 1 and at least
one other seed meet every clock and the shells of all 16 wide and narrow pairs
are identical.

| Run | Commit | Wide seeds 1 to 4, clk_dp MHz | Narrow seeds 1 to 4, clk_dp MHz | Rule |
|---|---|---|---|---|
| r26 | 8dbe939 | 134.35, 122.03, 122.01, 121.07 | 125.05, 129.70, 123.27, 123.99 | wide not met, narrow met |
| r27 | 47119cd | 128.65, 119.59, stopped, 121.95 | 110.71, 117.19, 111.91, 117.14 | not met |
| r28 | 371ff4f | 138.29, 136.04, 142.13, 143.08 | 115.21, 114.71, 127.78, 121.48 | wide met, narrow not met |

Every other clock passed in every run, with clk_mem 134.07 to 146.50 MHz
against 133.33, no hold violation, and 0 crossing failures among 2,674
endpoints wide and 3,814 narrow. In r26 and r28 the shell comparison found 0
of 27,557 shell cells and 180 I/O cells differing on all 16 pairs. r26 took
35 min 23 s and r28 41 min 15 s.

**r26.** Five of the eight runs and the free lock run missed clk_dp, and four
of those five on the same reset net, from the inverter to flip-flops of the
inverse transforms in the corners of the die (wide 2 and 3, narrow 3 and 4,
7.25 to 7.33 ns of routing). Wide seed 4 missed on the spectrum's read bank
(8.26 ns) and narrow seed 1 passed with its reset path at 8.00 ns.

**r27.** The inverse transform took a registered copy of the reset, so that
its flip-flops' reset leaves a flip-flop near them and no LUT (47119cd). The
inverse transforms left the critical paths, and wide seeds 2 and 4 then missed
on the same inverter's net to the selectors' flip-flops in rows 2 to 4
(7.50 and 7.34 ns of routing). Every narrow run missed further, between
110.71 and 117.19 MHz, on data paths between the framer and the spectrum
(for example the framer's valid flag routed 3.23 ns to the spectrum's tag
queue). The flip-flop count rose by one instead of two, because Yosys merged
the two identical copies of the two inverse transforms. Wide seed 3 was still
routing after 38 minutes and was stopped to start the next run.

**r28.** The spectrum and the selector take a copy of the reset as well,
through one `reset_stage` per unit whose flip-flop carries `keep` (371ff4f).
The flip-flop count rose by 10 against r26. No reset path is among the
critical paths any more, and the wide variant met every clock on all four
seeds, clk_dp 136.04 to 143.08 MHz. The narrow variant met every clock only
on seed 3 (127.78 MHz), so the release rule is not met there:

| Narrow seed | clk_dp | Worst path |
|---|---|---|
| 1 | 115.21 MHz | framer tag compare into the enable of `apply_frame` in `core_config`, five LUTs, 8.68 ns (1.29 logic) |
| 2 | 114.71 MHz | selector rounding `scaled_im` to `round_im`, carry chain then LSR, 8.72 ns (2.12 logic) |
| 4 | 121.48 MHz | the same selector path, 8.23 ns |

    Source u_core.g_input[0].u_framer.tag.Q
    routing  2.06  2.45 Net u_core.frame_tag[141] (46,35) -> (56,57)
    ...
    routing  2.13  8.68 Net u_core.g_input[0].u_framer.pipe_valid (71,50) -> (67,27)
    setup    0.00  8.68 Source u_core.u_core_config.apply_frame.CE

Neither path changed in this work, and both routed across 20 to 30 rows.
With three attempts made, the narrow release rule stays open as a known issue.

The crossing check was run again on all eight r28 runs with the table of
0555dba, in which the selector's start bins have their own row: 0 failures,
52 start-bin paths wide and 208 narrow on that row, the channel A pointer
arriving at 3.93 to 6.17 ns and the `trig_phase` toggle at 4.57 to 5.64 ns in
their 0.50 to 7.50 ns windows.

`runs/place_wide.png` and `runs/place_narrow.png` are the seed 1 runs of r28
(`python3 flow/place_png.py ROUTED PNG --shell white`).

Not run after the mend: `make sim-full` beyond the two new full-size cases,
`make model`, line coverage, the four-state runs and the netlist smoke tests.

