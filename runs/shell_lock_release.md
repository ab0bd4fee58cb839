# Release runs with the shell lock

The shell is locked to the placement of a complete wide run, and the release
places both variants around it ("Floorplan", Shell lock). This record covers
the run that made the first lock, release runs r16 and r17, which failed on a
flip-flop packed differently in the narrow variant, the change that packs the
shell alike in both variants, release runs r18 and r19 with the lock made
again, which router1 could not finish after HeAP placement, release run
r20 with the static placer, which meets the release rule, the lock made
again for the registered shell outputs, the external trigger and the read
calibration, release run r22, which missed on seed 1, and release run r23 with
the inverse transforms' block RAMs bound, which meets the release rule and is
the placement run of release 1.0. Every run used
Yosys 0.69 and nextpnr-ecp5 0.11.1 on the shared 15-core machine, with the
full-size runs, release checks and other work beside them, so times are only
a guide.

## The lock

The shell placed alone inside its regions missed clk_dp, wclk_a and clk_mem,
and a wide run with that lock did not route ("Second floorplan run" run
record). The lock was therefore taken from a complete variant. Both variants
of 3a2fffe were placed and routed freely on seed 1 with `SHELL_LOCK=none
flow/pnr.sh` from the netlists of `make synth`, and the wide variant again on
bfbfa9a, whose shell netlist differs by the LUTs described below:

| Run | Placement (HeAP, SA) | Router1 | Total | clk_dp | clk_mem | clk_tx | clk_rx | wclk_a | wclk_b | clk_trig | clk_ctrl | jtck | Hold | Crossings |
|---|---|---|---|---|---|---|---|---|---|---|---|---|---|---|
| wide, free | 262 s, 786 s | 776 s | 1,900 s | 136.33 | 150.31 | 160.36 | 169.66 | 188.43 | 191.09 | 114.36 | 103.54 | 211.86 | 0 | 0 of 2,732 |
| narrow, free | 257 s, 560 s | 1,022 s | 1,916 s | 143.88 | 152.39 | 174.06 | 222.27 | 188.32 | 175.90 | 117.74 | 105.05 | 219.25 | 0 | 0 of 4,064 |
| wide, free, bfbfa9a | 297 s, 615 s | 1,118 s | 2,086 s | 132.19 | 159.97 | 156.03 | 214.41 | 171.26 | 180.44 | 116.88 | 101.38 | 217.25 | 0 | 0 of 2,732 |

`python3 flow/shell_lock.py` on the wide run wrote 25,257 cells, 180 of them
I/O cells, to `constraints/shell_lock.json` (3a2fffe). The two free runs place
their shells differently:

    25077 shell cells and 180 I/O cells compared, 24895 differ

The new phase window of the `trig_phase` toggle, taken on the falling clk_dp
edge since 034d604, passes on the wide run with room on both sides:

    43 clk_trig   clk_dp@fall phase       1    1.10    1.17    7.50 skew 0.50 arrival 4.60..5.67 in 0.50..7.50 ok
    33 domain_clk[0]@fall clk_dp     window      5    0.70    0.92    7.50 skew 1.00 arrival 3.70..5.92 in 0.50..7.50 ok

The boundary check finds 413 nets between shell and core in the wide netlist
and 427 in the narrow one, all from flip-flops except the three waived
combinational outputs (`dp_in_reset`, `trig_in_reset`, `rec_ready`).

## r16: the first locked release

`make release` ran from a clean clone of 3a2fffe. The lock applied to every
run (the pre-place script stops nextpnr on any mismatch, and all eight runs
went on to place). All four narrow runs placed legally and then stopped in
router1 on the same arc of a shell net:

    Warning: Failed to find a route for arc 18 of net u_shell.lost_LUT4_Z_C[1].
    ERROR: Routing design failed.

| Run | HeAP | SA | Router1 iteration at the failure |
|---|---|---|---|
| narrow 1 | 418 s | 512 s | 132,000 |
| narrow 2 | 440 s | 497 s | 127,000 |
| narrow 3 | 554 s | 595 s | 120,000 |
| narrow 4 | 412 s | 401 s | 105,000 |

Arc 18 of that net is the data input of the shell flip-flop
`u_shell.u_host.ev_lost_valid_TRELLIS_FF_Q` at X70/Y44/SLICEB.FF0. A placement
of narrow seed 1 written with `--no-route` and routed again by itself stops on
the same arc, and its tile holds exactly the cells of the wide run. The four
wide runs were still routing without a failure after about 25 minutes of
router1 when they were stopped.

## r17: shell slices kept for the shell

Taking the failure for an interaction with core cells in the flip-flop's
slice, 77957fe constrained every core cell to the sites outside the slices of
locked shell cells (9,216 slices). r17 ran from a clean clone of it. All four
narrow runs stopped on the same arc again, at router1 iterations 226,000,
176,000, 182,000 and 224,000, and nextpnr's clk_dp estimate after placement
fell from 94.47 to 103.90 MHz (r16) to 73.99 to 92.37 MHz (wide) and 74.55 to
88.90 MHz (narrow). The wide runs were stopped after about 22 minutes of
router1, when the cause below was found, and the constraint was taken out
again.

## Cause: the shell packed differently

nextpnr's packer pairs a flip-flop with the LUT that drives its data input,
and where one LUT or carry output drives several flip-flops the first one it
meets is paired and the others take the slice's M input through general
routing. The order in which it meets them differs between the variants. In the
wide run `ev_lost_valid` took M0, in the narrow netlist it was paired with its
LUT, and the lock put the two in different tiles, so the flip-flop's DI had no
route. Packed with `--pack-only` and compared flip-flop by flip-flop, the two
variants of 3a2fffe disagree on 7 of the 11,156 shell flip-flops, and
`ev_lost_valid` is one of them. Sorting the merged netlist's cells and nets by
name left the 7 unchanged, so the order does not come from the netlist file. `flow/pair_shell.py` now gives
every flip-flop that shares its driving LUT or carry output with other
flip-flops a LUT of its own after the shell is synthesized (105 LUT nets and 6
carry outputs, 205 LUT4 added), and both variants of bfbfa9a then pack
every one of the 11,156 shell flip-flops alike.

The lock now records whether each flip-flop takes DI or M. The pre-place
script, given a lock with these fields taken from the wide run and the narrow
netlist of 3a2fffe, stops before placement:

    LockError: 7 flip-flops packed otherwise than in the lock (DI or M), first u_shell.trig_in_reset_LUT4_C_Z_LUT4_C_Z_TRELLIS_FF_CE, u_shell.u_dma.u_rec_fifo.g_sync[0].u_rd_to_wr.d_TRELLIS_FF_Q, ...

## The lock made again

`make shell-lock`'s steps made the lock again on bfbfa9a: the boundary check
passed on both merged netlists with its three waived outputs, the wide
variant was placed and routed freely on seed 1 (third row of the first
table), and `flow/shell_lock.py` wrote 25,462 cells, 180 of them I/O cells, with
DI or M for each of the 11,156 flip-flops (1f942b6). Its windows:

    33 domain_clk[0]@fall clk_dp     window      5    0.85    1.10    7.50 skew 1.00 arrival 3.85..6.10 in 0.50..7.50 ok
    43 clk_trig   clk_dp@fall phase       1    1.07    1.14    7.50 skew 0.50 arrival 4.57..5.64 in 0.50..7.50 ok

## r18: release with the lock made again

`make release` ran from a clean clone of 1f942b6. Every one of the
eight runs passed the lock's pre-place check, so both variants packed all
25,462 locked cells, the DI or M choice of all 11,156 flip-flops included,
exactly as the wide run that made the lock, and every run placed with the shell
bound. The placer's clk_dp estimates were 89.25 to 98.41 MHz wide and 101.50
to 106.18 MHz narrow (r16 94.47 to 103.90 MHz, the free runs 98.41 and
100.69 MHz), and clk_mem 104.13 MHz on every run.

| Run | HeAP | SA | Router1 iteration after 51 minutes | Arcs left |
|---|---|---|---|---|
| wide 1 | 223 s | 326 s | 455,000 | 112,807 |
| wide 2 | 315 s | 473 s | 628,000 | 58,978 |
| wide 3 | 216 s | 428 s | 642,000 | 51,859 |
| wide 4 | 357 s | 546 s | 532,000 | 97,268 |
| narrow 1 | 646 s | 574 s | 157,000 | 203,353 |
| narrow 2 | 494 s | 439 s | 266,000 | 161,811 |
| narrow 3 | 524 s | 384 s | 545,000 | 82,638 |
| narrow 4 | 516 s | 419 s | 478,000 | 90,779 |

None of the runs had failed to find a route, and narrow runs 2 to 4 had
passed the iterations at which every narrow run of r16 and r17 had stopped.
Router1 was slower than in r14 (1,005 to 2,270 s for a whole run), with eight
runs side by side on the loaded machine, and no run had finished routing when
this record was written. They were stopped unfinished, so r18 has no routed
figure, no crossing check, no shell comparison of routed designs and no
release-rule verdict. `make release` on 1f942b6 or a later commit with the same
RTL and flow repeats it.

## r19: the same release again, stopped

`make release` ran again from a clean clone of 0e5baa7, whose RTL, flow and
lock are those of 1f942b6, with no other place-and-route on the machine. The
placements came out as in r18, with the same clk_dp estimates, and router1
went the same way. Its batches of 1,000 iterations grew to 18 to 109 s on the
seed 1 runs, against 1 to 3 s in the free run that made the lock. The runs
were stopped after 80 to 83 minutes of routing:

| Run | Wire after SA | Router1 time | Arcs left |
|---|---|---|---|
| wide 1 | 597,159 | 5,006 s | 89,714 |
| wide 2 | 582,329 | 4,764 s | 27,240 |
| wide 3 | 576,705 | 4,881 s | 18,212 |
| wide 4 | 588,482 | 4,628 s | 66,210 |
| narrow 1 | 600,927 | 4,404 s | 193,045 |
| narrow 2 | 580,574 | 4,615 s | 138,955 |
| narrow 3 | 575,111 | 4,649 s | 53,355 |
| narrow 4 | 559,299 | 4,619 s | 60,578 |

The free run that made the lock ended SA at 529,938 and routed in 1,118 s.
Around the locked shell HeAP's legalisation cost more: its last legal
wirelength was 1.55 times the spread one on wide seed 1, against 1.42 in the
free run. HeAP's spreader (read in `common/place/placer_heap.cc`) counts every
free site of a tile, but a tile's flip-flops share one clock and set/reset, so
the sites that locked shell flip-flops leave in a tile are of no use to core
logic of another clock. The spread placement overfills such tiles, and strict
legalisation moves the surplus far away. This reading was not probed further.

Two probes of the same netlists, seed 1, with the lock and the static placer
(`PLACER=static flow/pnr.sh`), ran beside r19:

| Run | Placer | Wire after SA | Router1 time | Result |
|---|---|---|---|---|
| wide 1 | HeAP (r19) | 597,159 | over 5,006 s | stopped, 89,714 arcs left |
| wide 1 | static | 546,844 | 1,200 s | every clock met, clk_dp 134.55 MHz, 1,986 s in all |
| narrow 1 | HeAP (r19) | 600,927 | over 4,404 s | stopped, 193,045 arcs left |
| narrow 1 | static | 532,278 | 2,059 s | every clock met, clk_dp 130.82 MHz, 2,935 s in all |

The two probes compare equal (`flow/compare_shell.py`: 25,282 shell cells and
180 I/O cells, 0 differ). `flow/pnr.sh` therefore places a locked run with the
static placer from 9d3a67b on. The free run that makes a lock keeps HeAP,
which made the committed lock. The static placer's assertion that stopped it
with the region lock of the second floorplan run did not occur.

## r20: release with the static placer

`make release` from a clean clone of 9d3a67b, 62 minutes for the whole
target (`flow/summarize_pnr.py build/pnr`). Every run bound the 25,462 locked
cells and met every clock with no hold violation, every crossing check passed,
and every bitstream was packed. The RTL is that of 3a2fffe.

| Run | Time | clk_dp | clk_mem | wclk_a | wclk_b | clk_tx | rgmii_rxc | clk_trig | clk_ctrl |
|---|---|---|---|---|---|---|---|---|---|
| target | | 125 | 133.33 | 125 | 125 | 125 | 125 | 62.5 | 62.5 |
| wide 1 | 1,863 s | 134.55 | 165.81 | 171.70 | 176.40 | 155.74 | 220.85 | 102.25 | 93.98 |
| wide 2 | 2,154 s | 133.58 | 162.89 | 171.64 | 180.64 | 152.23 | 213.68 | 105.06 | 95.76 |
| wide 3 | 3,494 s | 135.61 | 152.86 | 171.70 | 183.69 | 152.37 | 223.66 | 105.60 | 95.14 |
| wide 4 | 2,235 s | 133.35 | 161.76 | 172.41 | 181.98 | 152.42 | 218.87 | 99.54 | 94.66 |
| narrow 1 | 2,938 s | 130.82 | 152.46 | 171.88 | 180.05 | 155.33 | 214.41 | 97.28 | 94.56 |
| narrow 2 | 2,488 s | 128.80 | 162.10 | 171.70 | 179.79 | 156.25 | 220.99 | 99.88 | 105.33 |
| narrow 3 | 2,290 s | 128.01 | 158.43 | 171.26 | 176.40 | 155.23 | 214.41 | 104.89 | 99.64 |
| narrow 4 | 2,973 s | 129.18 | 161.92 | 171.88 | 180.25 | 157.16 | 214.41 | 103.40 | 100.98 |

Frequencies are in MHz, and JTAG met 211 to 224 MHz against 25 MHz. The
smallest margin is clk_dp at 2.4% (narrow 3). Wide 3 spent 1,365 s of its
2,527 s of routing on its last 144 arcs.

```
wide: seeds meeting every clock: 1, 2, 3, 4; all seeds reported; shells identical; release rule met (committed seed 1)
narrow: seeds meeting every clock: 1, 2, 3, 4; all seeds reported; shells identical; release rule met (committed seed 1)
```

All 16 wide and narrow pairs give `25282 shell cells and 180 I/O cells
compared, 0 differ`. `flow/crossings.py` finds 0 failures among 2,732
endpoints on every wide run and 4,064 on every narrow run. The R13 window of
the channel A write pointer gives an arrival of 3.85 to 6.10 or 6.11 ns and
the `trig_phase` toggle 4.57 to 5.64 ns, both in their 0.50 to 7.50 ns windows
with the assumed skews of 1.00 and 0.50 ns, on every run.

Used: 61,998 LUT4 and carry cells and 59,292 flip-flops of 83,640 each, 176 of 208 EBR
and 140 of 156 multipliers wide; 60,325, 59,137, 166 and 132 narrow.

With one shell flip-flop of narrow 3 moved by `flow/tests/move_shell_cell.py`
(`u_shell.adc_cs_n_TRELLIS_FF_Q` from X79/Y40/SLICEC.FF1 to X80/Y40/SLICEC.FF1)
in a copy of the run directory, the same summary fails:

```
error: shell wide seed 1 against narrow seed 3: 1 cells differ
...
wide: seeds meeting every clock: 1, 2, 3, 4; all seeds reported; shells not shown identical; release rule not met (committed seed 1)
narrow: seeds meeting every clock: 1, 2, 3, 4; all seeds reported; shells not shown identical; release rule not met (committed seed 1)
```

with four such error lines and exit 1.

## The lock made for the registered shell outputs

The shell changed after r20. `trig_in` gained its clk_trig copy for the
external trigger, `dp_in_reset`, `trig_in_reset` and `rec_ready` became
flip-flops at the boundary, and the read calibration added a delay line to
every SDRAM data input. The lock of 1f942b6 no longer matched, so it was made
again with `make shell-lock`.

| Commit | Free wide run, seed 1 | clk_dp | clk_mem | Cells (I/O) | Crossings |
|---|---|---|---|---|---|
| 7ed32c3 | 1,484 s | 137.78 | 140.61 | 27,489 (180) | 1 of 2,738 failed |
| 963b2a0 | 1,825 s | 134.59 | 148.10 | 27,557 (180) | 0 of 2,738 |

Every other clock met its target on both runs. The boundary check passed on
both merged netlists without a waived net.

The one crossing failure on 7ed32c3 was the source bit of the trigger event
handshake (`u_shell.u_host.ev_trig_source_*`), which the host port samples
from clk_trig with the rest of the event word but which is named after the
host port's input, so no row of `constraints/crossings.tsv` matched it. A
static clk_trig to clk_ctrl row for it was added (aa39956), and the same
routed design then gave 0 failures.

r21, the first locked narrow run with the lock of aa39956, stopped in the
pre-place script:

    LockError: 2 flip-flops packed otherwise than in the lock (DI or M), first u_shell.u_dma.u_rec_fifo.u_wr_reset.u_sync.stages..., u_shell.u_trig_gate.u_sync.stages...

Both are first stages of reset synchronizers, whose data input is a constant.
nextpnr drives every constant input from one shared driver and packs it with
the first flip-flop it meets, which in the wide variant was these two and in
the narrow variant others, so they took `DI` in one and `M` in the other.
`flow/pair_shell.py` now gives each such flip-flop a constant LUT of its own
(68 LUT4, 273 pairing LUTs in all, 963b2a0). A pack of both variants then gave
all 12,144 shell flip-flops the same choice, and the lock was made again on
963b2a0 (015b26f). Its windows on the free run were an arrival of 3.71 to
6.12 ns for the channel A write pointer and 5.15 to 6.22 ns for the
`trig_phase` toggle, both in their 0.50 to 7.50 ns windows.

## r22: release of the new shell, missed on seed 1

`make release` ran from a clean clone of 015b26f, beside the full-size runs,
the CI run and the release checks of the same commit (load average 17 to 30
on 15 cores). Every run passed the lock's pre-place check, so both variants
packed the 27,557 locked cells alike. The two narrow runs on seeds 2 and 3
were stopped after 80 minutes of routing, when seed 1 had failed in both
variants and the cause was known.

| Run | Time | clk_dp | clk_mem | wclk_a | wclk_b | clk_tx | rgmii_rxc | clk_trig | clk_ctrl | Crossings |
|---|---|---|---|---|---|---|---|---|---|---|
| wide 1 | 4,860 s | **118.69** | 146.28 | 197.78 | 184.06 | 160.38 | 195.81 | 110.73 | 104.54 | 0 of 2,738 |
| wide 2 | 6,198 s | 129.23 | 150.20 | 196.31 | 179.82 | 160.00 | 196.08 | 103.48 | 105.11 | 0 of 2,738 |
| wide 3 | 4,784 s | 138.77 | 148.72 | 196.27 | 175.62 | 160.69 | 190.08 | 117.76 | 105.83 | 0 of 2,738 |
| wide 4 | 5,179 s | 132.07 | 145.86 | 200.32 | 178.67 | 160.85 | 191.64 | 111.48 | 100.72 | 0 of 2,738 |
| narrow 1 | 5,717 s | **121.23** | 142.51 | 200.28 | 180.25 | 160.21 | 190.95 | 108.06 | 101.38 | 0 of 4,070 |
| narrow 4 | 6,117 s | 130.51 | 142.05 | 202.02 | 179.12 | 160.28 | 189.54 | 99.85 | 100.83 | 0 of 4,070 |

Seed 1 is the committed seed, so the release rule was not met in either
variant. The worst clk_dp path of wide 1 starts at a delay RAM of the third
stage of input A's inverse lane and needs 5.05 ns to reach its butterfly:

```
clk-to-q  0.72  0.72 Source u_core.g_input[0].u_band_ifft.u_lane.g_stage[3].u_butterfly.g_ram.u_delay...g_block[1].u_block...
 routing  5.05  5.77 Net u_core.g_input[0].u_band_ifft.u_lane.g_stage[3].u_butterfly.head[19] (64,46) -> (3,2)
```

Nothing bound the block RAMs of the inverse transforms, and the static placer
scattered the fifteen of input A's lane and band buffer over columns 8 to 71
and rows 22 to 70, where seed 3 kept them between columns 4 and 49 next to
the lane's multipliers in row 10. `flow/block_sites.py` now binds them in
row 22, each at the free site nearest in column to the multiplier block of
its stage, and runs after the shell lock so that the shell's block RAM sites
stay free (51a0acf). In the pack of the wide variant it bound 140 multipliers
and 30 block RAMs.

The worst path of narrow 1 has another cause. A flip-flop of input B's window
multiply (`u_band_select.round_im`, set and cleared by the saturation through
its LSR input) was placed at X100/Y77, 60 rows from its driver and its loads:

```
routing  3.18  7.96 Net u_core.g_input[1].u_band_select.round_im_TRELLIS_FF_Q_LSR (102,16) -> (100,77)
```

## r23: release with the inverse transform block RAMs bound

`make release` from a clean clone of 51a0acf, 75 minutes 26 seconds for the
whole target, beside CI, the coverage run and the netlist smoke test of
015b26f and the lock run of another change (load average 16 to 19). Every run
bound the 27,557 locked cells and the 30 (wide) or 20 (narrow) block RAMs of
the inverse transforms, and every bitstream of a run that met its clocks was
packed.

| Run | Time | clk_dp | clk_mem | wclk_a | wclk_b | clk_tx | rgmii_rxc | clk_trig | clk_ctrl | Crossings |
|---|---|---|---|---|---|---|---|---|---|---|
| target | | 125 | 133.33 | 125 | 125 | 125 | 125 | 62.5 | 62.5 | |
| wide 1 | 3,057 s | 136.50 | 151.77 | 200.28 | 175.65 | 155.57 | 189.00 | 117.19 | 105.79 | 0 of 2,738 |
| wide 2 | 2,909 s | 136.43 | 142.09 | 200.72 | 175.59 | 160.88 | 191.64 | 120.51 | 103.63 | 0 of 2,738 |
| wide 3 | 2,916 s | 135.12 | 141.16 | 193.12 | 175.59 | 160.41 | 190.11 | 105.06 | 101.00 | 0 of 2,738 |
| wide 4 | 3,009 s | 136.52 | 146.56 | 191.86 | 175.62 | 160.69 | 196.43 | 114.80 | 101.92 | 0 of 2,738 |
| narrow 1 | 3,471 s | 133.17 | 144.89 | 194.02 | 179.82 | 160.41 | 191.39 | 105.36 | 99.61 | 0 of 4,070 |
| narrow 2 | 4,058 s | **124.44** | 145.41 | 200.32 | 175.59 | 153.19 | 187.76 | 107.07 | 100.01 | 0 of 4,070 |
| narrow 3 | 3,788 s | 126.47 | 144.86 | 192.72 | 175.96 | 159.87 | 190.51 | 104.38 | 100.77 | 0 of 4,070 |
| narrow 4 | 3,587 s | **119.79** | 144.47 | 200.32 | 175.84 | 159.82 | 189.93 | 114.69 | 96.52 | 0 of 4,070 |

Frequencies are in MHz, JTAG met 226 to 230 MHz against 25 MHz, and no run has
a hold violation. The wide variant met every clock on all four seeds, with
clk_dp between 135.12 and 136.52 MHz against 118.69 to 138.77 in r22. The
narrow variant met them on seeds 1 and 3, and its smallest margin is clk_dp at
1.2% (seed 3).

```
wide: seeds meeting every clock: 1, 2, 3, 4; all seeds reported; shells identical; release rule met (committed seed 1)
narrow: seeds meeting every clock: 1, 3; all seeds reported; shells identical; release rule met (committed seed 1)
```

Narrow 4 misses on the valid flag of input A's band samples, which leaves the
inverse transform at X29/Y6 and reaches its scheduling logic, placed 53 to 87
rows away, after 7.41 ns of routing:

```
clk-to-q  0.40  0.40 Source u_core.g_input[0].u_band_ifft.in_valid_TRELLIS_FF_Q.Q
 routing  3.54  3.93 Net u_core.band_valid[1] (29,6) -> (49,59)
 routing  1.83  6.99 Net u_core.g_input[0].u_band_ifft.due_..._S1[1] (49,68) -> (42,91)
```

All 16 wide and narrow pairs give `27377 shell cells and 180 I/O cells
compared, 0 differ`. The R13 window of the channel A write pointer gives an
arrival of 3.71 to 6.12 ns and the `trig_phase` toggle 5.20 to 6.27 ns on every
run, in their 0.50 to 7.50 ns windows with the assumed skews of 1.00 and
0.50 ns. With one shell flip-flop of narrow 3 moved by
`flow/tests/move_shell_cell.py` (`u_shell.adc_cs_n_TRELLIS_FF_Q` from
X81/Y40/SLICED.FF1 to X82/Y40/SLICED.FF1) in a copy of the run directory, the
same summary printed four error lines, `shells not shown identical; release
rule not met` for both variants, and exited with 1.

Used: 63,199 LUT4 and carry cells and 60,509 flip-flops of 83,640 each, 176 of
208 EBR and 140 of 156 multipliers wide; 61,579, 60,356, 166 and 132 narrow.

## The lock made for the serial port and memory reset changes

The ADC serial port that keeps a waiting frame for each side (design review
R18) and the memory controller that skips the power-up wait after a later reset
(R21) change the shell, so `make shell-lock` was run again twice.

The first free wide run, with the serial port change alone, met every clock
(clk_dp 132.05 MHz, clk_mem 138.97 MHz in 1,620 s) but its crossing check
failed with 256 unlisted crossings from clk_ctrl into the eye monitor cells of
channel B. Their source was the held eye command of `cdc_handshake`
(`rtl/lib/cdc.sv` line 199 in the cell's `src` attribute), which Yosys had now
named after the release synchronizer,
`u_shell.g_released[0].u_sync.stages_TRELLIS_FF_DI_Q_..._TRELLIS_FF_Q`,
instead of a name under `u_shell.u_regs`. The crossing table matched that row
on its source, so it now matches the eye command on its destination cells
(`u_shell.u_regs.g_eye[*].*`) in one row, which gives 0 failures among 2,738
endpoints on both free runs. A second row matched on the source alone had
failed the second run with `table line 51 ... matches no crossing`, because
there the flip-flops had their own names again.

The second free wide run, with both changes, met every clock in 1,635 s:
clk_dp 133.67 MHz, clk_mem 137.72 MHz, clk_trig 127.32 MHz, clk_ctrl
97.93 MHz. The lock holds 27,781 cells, 180 of them I/O.

## r24: release of the new lock, narrow seed 1 missed

`make release` from a clean clone of 4229111, 64 minutes 13 seconds, beside CI,
the netlist smoke tests and a coverage run.

| Run | Time | clk_dp | clk_mem | wclk_a | wclk_b | clk_tx | rgmii_rxc | clk_trig | clk_ctrl | Crossings |
|---|---|---|---|---|---|---|---|---|---|---|
| target | | 125 | 133.33 | 125 | 125 | 125 | 125 | 62.5 | 62.5 | |
| wide 1 | 1,985 s | 138.05 | 137.72 | 192.31 | 204.46 | 174.64 | 199.96 | 111.27 | 96.94 | 0 of 2,738 |
| wide 2 | 1,725 s | 136.11 | 137.72 | 193.69 | 185.60 | 162.10 | 204.96 | 113.35 | 98.10 | 0 of 2,738 |
| wide 3 | 1,446 s | 142.57 | 137.31 | 190.26 | 199.04 | 162.55 | 210.48 | 125.34 | 94.46 | 0 of 2,738 |
| wide 4 | 1,530 s | 135.45 | 140.92 | 190.66 | 200.88 | 162.76 | 203.96 | 130.23 | 98.30 | 0 of 2,738 |
| narrow 1 | 1,801 s | **124.46** | 140.00 | 194.17 | 193.31 | 171.79 | 207.77 | 104.12 | 89.91 | 0 of 4,070 |
| narrow 2 | 1,873 s | 136.44 | 138.52 | 190.66 | 187.62 | 164.77 | 204.96 | 98.97 | 87.71 | 0 of 4,070 |
| narrow 3 | 3,609 s | 135.41 | 137.29 | 192.31 | 198.73 | 167.56 | 204.96 | 98.11 | 89.65 | 0 of 4,070 |
| narrow 4 | 1,829 s | **123.92** | 138.99 | 194.59 | 189.75 | 172.18 | 204.96 | 104.84 | 88.28 | 0 of 4,070 |

```
wide: seeds meeting every clock: 1, 2, 3, 4; all seeds reported; shells identical; release rule met (committed seed 1)
narrow: seeds meeting every clock: 2, 3; all seeds reported; shells identical; release rule not met (committed seed 1)
```

All 16 pairs gave `27601 shell cells and 180 I/O cells compared, 0 differ`,
and the R13 pointer window (3.71 to 5.95 ns) and the `trig_phase` toggle (4.56
to 5.63 ns) passed on every run. Narrow seeds 1 and 4 missed on the path of
narrow seed 4 in r23: the band selector's output valid flag, placed with the
inverse transform's input registers, reaches the lane's start and position
counters and their block scheduling three LUTs later.

```
clk-to-q  0.40  0.40 Source u_core.g_input[0].u_band_ifft.in_valid_TRELLIS_FF_Q.Q
 routing  4.33  4.73 Net u_core.band_valid[1] (31,3) -> (52,75)
 routing  1.04  8.03 Net ..._TRELLIS_FF_Q_CE (56,88) -> (...)
```

0d73762 gives the band selector a second flip-flop of that flag (kept apart by
a `keep` attribute) for the counters alone, so each copy can be placed by its
loads. The value is the same in every cycle, and a simulation check in
`band_ifft` stops a run where the two differ. The check was seen to fail
(`band_ifft: the two copies of the input valid flag differ`) with the copy
taken one stage early in a scratch copy of the tree. The band selector was not
timed alone after this change.

## r25: release with the valid flag copy, met

`make release` from a clean clone of 0d73762, 50 minutes 10 seconds, beside
CI, the four-state runs and a coverage run. Every run bound the 27,781 locked
cells, and every run that met its clocks packed its bitstream (7 of 8).

| Run | Time | clk_dp | clk_mem | wclk_a | wclk_b | clk_tx | rgmii_rxc | clk_trig | clk_ctrl | Crossings |
|---|---|---|---|---|---|---|---|---|---|---|
| target | | 125 | 133.33 | 125 | 125 | 125 | 125 | 62.5 | 62.5 | |
| wide 1 | 2,767 s | 134.63 | 144.40 | 192.38 | 195.01 | 163.35 | 207.86 | 101.42 | 97.91 | 0 of 2,738 |
| wide 2 | 1,754 s | 136.52 | 137.31 | 190.77 | 192.53 | 158.63 | 207.08 | 111.41 | 98.43 | 0 of 2,738 |
| wide 3 | 1,794 s | 145.29 | 137.72 | 190.77 | 195.69 | 166.97 | 205.93 | 107.10 | 98.01 | 0 of 2,738 |
| wide 4 | 1,906 s | 137.16 | 144.15 | 192.31 | 187.27 | 166.94 | 202.63 | 110.84 | 97.94 | 0 of 2,738 |
| narrow 1 | 1,983 s | 138.20 | 143.02 | 190.69 | 195.58 | 169.61 | 211.24 | 101.63 | 88.72 | 0 of 4,070 |
| narrow 2 | 1,995 s | **121.29** | 141.70 | 184.81 | 193.09 | 169.58 | 207.99 | 101.84 | 90.44 | 0 of 4,070 |
| narrow 3 | 2,323 s | 127.34 | 140.92 | 190.77 | 186.22 | 165.15 | 209.42 | 100.07 | 93.00 | 0 of 4,070 |
| narrow 4 | 2,569 s | 133.35 | 146.74 | 190.59 | 198.77 | 171.12 | 203.79 | 105.61 | 86.05 | 0 of 4,070 |

```
wide: seeds meeting every clock: 1, 2, 3, 4; all seeds reported; shells identical; release rule met (committed seed 1)
narrow: seeds meeting every clock: 1, 3, 4; all seeds reported; shells identical; release rule met (committed seed 1)
```

JTAG met 213.08 to 214.64 MHz against 25 MHz, and no run has a hold
violation. All 16 pairs gave `27601 shell cells and 180 I/O cells compared, 0
differ`. The R13 pointer window gave 3.71 to 5.95 ns and the `trig_phase`
toggle 4.56 to 5.64 ns. The smallest margins of passing runs are clk_dp at
1.9% (narrow 3) and clk_mem at 3.0% (wide 2). clk_mem sits at 137.31 to
146.74 MHz on every run, where r23 reached 141.16 to 151.77 MHz.

Narrow 2 missed on the same valid flag, now named after the copy:

```
clk-to-q  0.40  0.40 Source u_core.g_input[0].u_band_select.valid_copy_TRELLIS_FF_Q.Q
 routing  3.53  3.93 Net u_core.band_valid[1] (30,4) -> (43,64)
 routing  1.93  7.19 Net u_core.g_input[0].u_band_ifft.due_LUT4_D_Z[0] (52,64) -> (55,89)
```

The routed netlist has only that one flip-flop on `band_valid[1]`. Yosys
merged the band selector's two copies, because only the new one carries
`keep`, so the copy did not reach the netlist, and the narrow seed 1 pass
comes from a different placement of the same logic. Both flip-flops need
`keep` before the copy can act, and that has not been run.

## Utilization by unit

`flow/unit_usage.py` on the netlists of 0d73762, which r25 places. Each of the
shell's pairing LUTs is named after the flip-flop it feeds and counted with
that flip-flop's unit. The table columns are the unit table's estimates times
the unit count. Against the netlists of 015b26f the MAC, host port and
register bus grew from 5,617 to 6,161 LUT4 (wide) and the timestamp, trigger
I/O, clock monitor and resets fell from 2,837 to 2,446. The serial port grew
from 74 to 105 LUT4 with its waiting frames, and the cause of the larger move
between the two units was not traced.

Wide:

| Unit | Count | LUT4 | LUT RAM (DPR16X4) | FF | EBR | MULT | Table LUT4 | Table EBR | Table MULT |
|---|---|---|---|---|---|---|---|---|---|
| ADC input, deskew, overlap framer | 2 | 766 | 14 | 1,604 | 8 | 0 | 2,800 | 8 | 0 |
| 8,192-point real forward FFT | 2 | 24,276 | 148 | 29,534 | 80 | 96 | 24,000 | 60 | 72 |
| Bin select, window multiply | 2 | 1,442 | 0 | 1,108 | 16 | 8 | 3,000 | 12 | 8 |
| Inverse FFT with magnitude | 2 | 12,880 | 62 | 13,126 | 30 | 36 | 8,000 | 20 | 28 |
| Trigger engine with band contexts | 2 | 889 | 0 | 1,160 | 0 | 0 | 1,400 | 0 | 0 |
| Pretrigger buffer, record packer | 4 | 793 | 8 | 781 | 32 | 0 | 1,600 | 32 | 0 |
| SDRAM controller, capture and readout DMA | 1 | 6,319 | 0 | 5,309 | 8 | 0 | 3,900 | 8 | 0 |
| Gigabit MAC, UDP host port, register bus | 1 | 6,161 | 80 | 6,669 | 2 | 0 | 4,500 | 10 | 0 |
| Timestamp, trigger I/O, clock monitor, resets | 1 | 2,446 | 0 | 1,390 | 0 | 0 | 1,200 | 0 | 0 |
| Total | | 55,972 | 312 | 60,681 | 176 | 140 | 50,400 | 150 | 108 |

Narrow:

| Unit | Count | LUT4 | LUT RAM (DPR16X4) | FF | EBR | MULT | Table LUT4 | Table EBR | Table MULT |
|---|---|---|---|---|---|---|---|---|---|
| ADC input, deskew, overlap framer | 2 | 735 | 14 | 1,593 | 8 | 0 | 2,800 | 8 | 0 |
| 8,192-point real forward FFT | 2 | 24,278 | 148 | 29,534 | 80 | 96 | 24,000 | 60 | 72 |
| Bin select, window multiply | 2 | 1,570 | 0 | 1,296 | 16 | 8 | 3,000 | 12 | 8 |
| Inverse FFT with magnitude | 2 | 10,189 | 62 | 10,704 | 20 | 28 | 6,000 | 12 | 22 |
| Trigger engine with band contexts | 2 | 1,991 | 10 | 2,277 | 0 | 0 | 3,000 | 0 | 0 |
| Pretrigger buffer, record packer | 16 | 753 | 8 | 796 | 32 | 0 | 4,000 | 32 | 0 |
| SDRAM controller, capture and readout DMA | 1 | 6,319 | 0 | 5,309 | 8 | 0 | 3,900 | 8 | 0 |
| Gigabit MAC, UDP host port, register bus | 1 | 6,252 | 80 | 7,618 | 2 | 0 | 4,500 | 10 | 0 |
| Timestamp, trigger I/O, clock monitor, resets | 1 | 2,472 | 0 | 1,401 | 0 | 0 | 1,200 | 0 | 0 |
| Total | | 54,559 | 322 | 60,528 | 166 | 132 | 52,400 | 142 | 102 |

## Placement pictures

`runs/place_wide.png` and `runs/place_narrow.png` are the seed 1 runs of r25
(`python3 flow/place_png.py ROUTED PNG --shell white`), with the shell drawn in
white, so the white area is the same in both.

## Not run

No routed design was simulated, and no bitstream was loaded into a device.
The skews between the global clock networks are assumptions.
