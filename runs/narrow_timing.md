# Narrow release timing after the configuration epochs

Release run r28 (371ff4f) met the release rule in the wide variant and not in
the narrow one, whose clk_dp missed on seeds 1, 2 and 4 ("Configuration
epochs in two banks" run record). This record gives the cause found in r28,
the mends, the release runs r29 and r30 after them, release run r31, which
ran the release of 8007f75 to its end, and the release checks on the RTL that
r30 and r31 laid out. Every run used Yosys 0.69 and nextpnr-ecp5 0.11.1
on the shared 15-core machine beside other work, around the committed shell
lock, which did not change: the shell netlist is synthesized as before.

## Cause in r28

nextpnr reports one path per clock. The three narrow misses were:

| Seed | clk_dp | Path |
|---|---|---|
| 1 | 115.21 MHz | framer tag at X46/Y35, five LUTs of the epoch compare, 2.13 ns to the enable of `apply_frame` in `core_config` at X67/Y27 (7.39 ns of routing) |
| 2 | 114.71 MHz | selector product `scaled_im` through the clamp's carry chain and two LUTs into the synchronous set of `round_im` bit 1, routed 3.80 ns from X68/Y20 to X107/Y64 |
| 4 | 121.48 MHz | the same flip-flop, 3.55 ns to X112/Y55 |

In the routed design of seed 2 the `round_im` bit sat at X107/Y64, while the
other 17 bits and every cell that it drives or that drives it lay within
columns 67 to 76 and rows 19 to 28. Its synchronous set was a net of its
own: Yosys maps the clamp's constant onto the flip-flop's set or reset, and
the eight flip-flops of a logic tile share one ("Floorplan", Slice rules), so
the legaliser had to find an empty tile and found one far away. The narrow core
held 206 synchronous set/reset nets of fewer than eight flip-flops, 140 of
them of one flip-flop (`python3 flow/sync_resets.py check` on the r28
netlist, which fails on it).

An approximate arrival survey of all clk_dp endpoints of the four narrow
runs (`python3 flow/layout_survey.py paths ROUTED NET_DELAYS '$glbnet$clk_dp'`,
which adds the routed net delays to the cell delays of nextpnr's path reports,
flip-flop launches only) put the same paths first and, below them, the inverse transform's frame start at 7.3 to 7.8 ns: the
selector's band number, valid copy and first flag routed to the inverse
transform and decoded there into the enables of its read timers.

## Mends for r29 (878b170)

* The core synthesis stops `synth_ecp5` before its flip-flop mapping, and
  `flow/sync_resets.py` selects every flip-flop whose synchronous set or reset
  net, with its polarity, serves fewer than eight of them; `dffunmap
  -srst-only` makes that set or reset logic in front of the data input. 310
  of 3,093 synchronous-reset flip-flops narrow and 332 of 3,617 wide are
  changed, and the merged netlist then has 118 (narrow) and 134 (wide) such
  nets, none of fewer than eight. The check after the merge fails otherwise.
* `core_config` registers the framer's first flag, epoch and start time before
  the compare that enables APPLY_FRAME.

`JOBS=8 flow/sim.sh` on 878b170: 206 passed, 0 failed (31 min 42 s beside r29).

## r29 (878b170)

| Run | clk_dp | Result |
|---|---|---|
| wide seed 1 | 138.10 MHz | every clock met, 2,016 s |
| wide seed 2 | (91.55 MHz estimate after placement) | stopped in routing after 4,477 s of router time with 155 arcs left |
| wide seed 3 | 125.03 MHz | every clock met, 2,226 s |
| wide seed 4 | (95.90 MHz estimate) | stopped in routing after 4,630 s with 198 arcs left |
| narrow seed 1 | 115.37 MHz | missed |
| narrow seed 2 | 126.66 MHz | every clock met |
| narrow seed 3 | 122.84 MHz | missed |
| narrow seed 4 | 123.35 MHz | missed |

The two wide runs were stopped by hand to free their processors for r30, so
r29's summary reports them missing and fails both variants. The crossing
check passed on the six finished runs and the shell comparison on the twelve
pairs that it could read (0 of 27,557 shell cells and 180 I/O cells differ).

Narrow seeds 1, 3 and 4 missed on one new path:

    framer valid        X25/Y77 -> X58/Y63  2.22 ns
    LUT (tag queue write logic) -> X74/Y30  2.75 ns
    LUT                 X74/Y30 -> X57/Y63  2.88 ns   LUT RAM write address
    0.75 ns logic, 7.91 ns routing (seed 1)

The spectrum writes its frame tag queue, a LUT RAM, from the framer's flags,
and the write address logic had been placed 30 rows from both. Wide seed 3's
path was the read of a forward-lane delay RAM at X98/Y22 into its butterfly
at X5/Y47, 5.40 ns of routing. The forward lanes' block RAMs were not bound,
and `python3 flow/layout_survey.py rams ROUTED` measured every one against the
median position of its butterfly's output flip-flops: in the six finished runs of r29 the farthest
sat 49 to 119 tiles away, odd-lane stages 2 and 3 most often.

## Mends for r30 (39b6741)

* The spectrum writes the tag queue a cycle after the framer's flags, from
  registers of its own beside the queue (0db9e7b). The lane reads a tag
  thousands of cycles after it is written, and a simulation check fails if it
  reads the entry in the cycle of its delayed write.
* The selector registers its input's frame start, the first sample of band
  0, and the inverse transform takes it from that flip-flop (a5c0faa). A
  simulation check in the inverse transform fails if it differs from the
  decode it replaces.
* `flow/block_sites.py` binds the forward lanes' delay and twiddle RAMs to the
  row beside their multipliers, row 70 for the even lane and row 46 for the
  odd lane, at the free site nearest the block that the stage feeds
  (39b6741). Offline on the netlists of 878b170 and the committed lock every
  RAM lands within 11 columns of its anchor (74 RAMs bound wide, 64 narrow,
  the inverse lanes' among them).

A run started on 0db9e7b, before the binding, was stopped in placement after
about 20 minutes and is not counted.

`JOBS=5 flow/sim.sh` on 0db9e7b: 206 passed, 0 failed (38 min 2 s beside
r30). The RTL of 39b6741 is that of 0db9e7b.

## r30 (39b6741)

| Run | clk_dp | clk_mem | clk_trig | clk_ctrl | Result | Time |
|---|---|---|---|---|---|---|
| wide seed 1 | 132.03 MHz | 143.45 | 103.65 | 97.42 | every clock met | 2,390 s |
| wide seed 2 | 135.28 MHz | 140.25 | 108.67 | 93.61 | every clock met | 1,723 s |
| wide seed 3 | 136.44 MHz | 137.95 | 108.53 | 93.31 | every clock met | 3,088 s |
| wide seed 4 | 136.39 MHz | 135.08 | 109.69 | 97.90 | every clock met | 1,754 s |
| narrow seed 1 | 132.66 MHz | 139.61 | 87.59 | 81.77 | every clock met | 2,921 s |
| narrow seed 2 | 134.41 MHz | 145.96 | 87.57 | 85.02 | every clock met | 2,222 s |
| narrow seed 3 | 122.61 MHz | 140.02 | 88.50 | 84.99 | clk_dp missed | 4,906 s |
| narrow seed 4 | (87.57 MHz estimate after placement) | | | | stopped in routing after 10,781 s of router time, 67 to 180 arcs left for the last hour | 12,304 s |

Targets: clk_dp and the word clocks 125 MHz, clk_mem 133.33 MHz, clk_trig and
clk_ctrl 62.5 MHz. Narrow seed 3 missed on the spectrum's enable of its 75-bit
finished tag, decoded from the lane's first flag at X92/Y62 and routed 4.67 ns
to a tag flip-flop at X39/Y8. On the two narrow runs that met every clock,
`flow/layout_survey.py paths` finds no clk_dp endpoint above 8 ns; the
framer's issue queue (7.63 and 7.83 ns) and capture FIFO B's enables (7.5 ns)
come first. `flow/layout_survey.py rams` puts every butterfly block RAM within
18 tiles of its butterfly on narrow seeds 1 and 2 and within 21 on wide seed 1.

Narrow seed 4 was stopped at the end of the session, so it wrote no routed
design. `flow/summarize_pnr.py` (`make release`, 209 min 17 s) therefore
reports that seed missing, cannot compare the four pairs with it, and fails the
release rule of both variants:

    wide: seeds meeting every clock: 1, 2, 3, 4; all seeds reported; shells not shown identical; release rule not met (committed seed 1)
    narrow: seeds meeting every clock: 1, 2; not all seeds reported; shells not shown identical; release rule not met (committed seed 1)

The other twelve pairs compared 27,557 shell cells and 180 I/O cells with 0
differences. The crossing check passed on the seven routed runs (2,674
endpoints wide, 3,814 narrow), the R13 pointer arrived at 3.93 to 6.33 ns and
the `trig_phase` toggle at 4.57 to 5.64 ns, and no routed run had a hold
violation. The committed seed and one other meet every clock in both
variants, but the rule also asks for all four seeds reported, and that is not
met.

## r31 (8007f75)

r31 ran the commands of `make release` from a clean clone of 8007f75 and left
every run to finish: `flow/synth_shell.sh`, `flow/synth.sh` for both variants
at N = 8,192, `flow/pnr.sh` on seeds 1 to 4 of both variants side by side and
`flow/summarize_pnr.py`. 8007f75 has the RTL, constraints and synthesis flow of
39b6741; it adds `flow/layout_survey.py`, moves the net delay loop of
`flow/crossings.py` into a function of its own and changes a comment of
`flow/block_sites.py`. The shell netlist and both variants' netlists were
equal byte for byte to those of r30, and the seven runs that r30 finished
gave the same cell sites and routes and the same figures.

| Run | clk_dp | clk_mem | clk_trig | clk_ctrl | Result | Router1 | Time |
|---|---|---|---|---|---|---|---|
| wide seed 1 | 132.03 MHz | 143.45 | 103.65 | 97.42 | every clock met | 1,396 s | 2,031 s |
| wide seed 2 | 135.28 MHz | 140.25 | 108.67 | 93.61 | every clock met | 719 s | 1,516 s |
| wide seed 3 | 136.44 MHz | 137.95 | 108.53 | 93.31 | every clock met | 1,778 s | 2,743 s |
| wide seed 4 | 136.39 MHz | 135.08 | 109.69 | 97.90 | every clock met | 683 s | 1,530 s |
| narrow seed 1 | 132.66 MHz | 139.61 | 87.59 | 81.77 | every clock met | 1,719 s | 2,416 s |
| narrow seed 2 | 134.41 MHz | 145.96 | 87.57 | 85.02 | every clock met | 1,095 s | 1,855 s |
| narrow seed 3 | 122.61 MHz | 140.02 | 88.50 | 84.99 | clk_dp missed | 3,280 s | 3,937 s |
| narrow seed 4 | 129.99 MHz | 137.74 | 87.47 | 88.45 | every clock met | 13,164 s | 13,906 s |

Times are wall-clock, all eight runs side by side on the 15-core machine, and
for the first 31 minutes of place and route beside a CI run at the lowest
priority, started about 11 minutes into the release, after synthesis; narrow
seed 4 ran alone for its last 2 h 46 min. Router1 of narrow seed 4 had 394
arcs left after 5,773 s and then stayed between 67 and 394 for 7,391 s before
it finished (nextpnr.log):

    Info:    IterCnt |  w/ripup   wo/ripup |  w/r  wo/r |      arcs| batch(sec) total(sec)|
    Info:     591000 |   164183     412700 |  445   555 |       394|     103.81    5772.95|
    Info:     603000 |   170018     418865 |  448   552 |        87|     882.85   11662.85|
    Info:     604381 |   170614     419646 |  159   218 |         0|     563.28   13164.36|
    Info: Router1 time 13164.36s

`make release` took 3 h 55 min 38 s. The summary reads:

    wide: seeds meeting every clock: 1, 2, 3, 4; all seeds reported; shells identical; release rule met (committed seed 1)
    narrow: seeds meeting every clock: 1, 2, 4; all seeds reported; shells identical; release rule met (committed seed 1)

The crossing check passed on all eight runs (2,674 endpoints wide, 3,814
narrow), the R13 pointer arrived at 3.93 to 6.33 ns and the `trig_phase`
toggle at 4.57 to 5.64 ns, and no run had a hold violation. On all 16 pairs,
0 of 27,557 shell cells and 0 of 180 I/O cells differ.

Narrow seed 4's clk_dp path is the one on which narrow seed 3 misses, the
spectrum's enable of its finished tag decoded from the lane's first flag
(`block_last`): 7.69 ns on seed 4 (0.75 ns of logic) against 8.16 ns on seed 3.

    Source u_core.g_input[0].u_spectrum.u_lane_even.g_stage[10].u_butterfly.b_first_TRELLIS_FF_DI_Q_TRELLIS_FF_Q.Q
    routing  1.51  1.91 Net u_core.g_input[0].u_spectrum.lane_valid_LUT4_Z_B[1] (51,72) -> (60,59)
    routing  0.80  2.89 Net u_core.g_input[0].u_spectrum.lane_first (60,59) -> (59,65)
    routing  4.62  7.69 Net u_core.g_input[0].u_spectrum.block_last (59,65) -> (111,18)
    Sink u_core.g_input[0].u_spectrum.finished_tag_TRELLIS_FF_Q_29.CE
    0.75 ns logic, 6.94 ns routing

It gives the smallest clk_dp margin of a passing run, 4.0%. The smallest
margin of any clock of a passing run is clk_mem on wide seed 4, 135.08 MHz
against 133.33 MHz (1.3%), on the enable of the SDRAM controller's
calibration-failed flag (`cal_failed`), 7.40 ns with 1.29 ns of logic.
`flow/layout_survey.py paths` on narrow seeds 1 and 2 gives no clk_dp endpoint
above 8 ns, with the framer's issue queue (7.83 and 7.63 ns) and capture FIFO
B's enables (7.44 to 7.55 ns) first.

`runs/place_wide.png` and `runs/place_narrow.png` are the seed 1 runs of r31
(`python3 flow/place_png.py ROUTED PNG --shell white`), equal byte for byte to
those drawn from r30. `flow/unit_usage.py` on the netlists of r31: 56,476 LUT4
and 61,243 flip-flops wide, 56,418 LUT4 and 62,230 flip-flops narrow.

CI from a clean clone of 8007f75 with an empty HOME, at the lowest priority
beside r31: 206 passed, 0 failed, 36 faults caught, 7 stages, 30 min 50 s.

## Release checks on the RTL of r30 and r31

All on 0db9e7b, whose RTL is that of 39b6741 and 8007f75, at N = 512:

| Check | Result |
|---|---|
| `flow/four_state.sh wide` | 5 passed, 0 failed (7 min 24 s) |
| `flow/four_state.sh narrow` | 5 passed, 0 failed (7 min 34 s) |
| `JOBS=3 flow/netlist_smoke.sh wide` | 7 passed, 0 failed; 74 and 74 events, 19 and 19 edges, 2,122 and 2,122 SDRAM lines; 291 of 2,665 synchronous-reset flip-flops of the whole design changed by the new step (14 min 31 s) |
| `JOBS=3 flow/netlist_smoke.sh narrow` | 7 passed, 0 failed; 27 and 27 events, 24 and 24 edges, 2,158 and 2,158 SDRAM lines; 255 of 2,127 changed (13 min 31 s) |
| `JOBS=4 flow/coverage.sh` | 97.2% (4,099 of 4,217 lines) against 90%, 116 passed, 0 failed (56 min 49 s beside r30 and CI) |

The netlist smoke test synthesizes the design in one piece and takes the
synchronous-reset step across the shell as well, so its shell differs from
the locked one in those flip-flops.

## Not run

`make ooc` was not run; `flow/ooc.sh` synthesizes a unit without the
synchronous-reset step. `make sim-full` and `make model` were not run. No
bitstream was loaded into a device.
