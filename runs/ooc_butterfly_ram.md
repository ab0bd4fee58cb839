# Butterfly delay lines through the block RAM output register

In release run r12 (592954a) the clk_dp paths from a butterfly's delay-line block RAM to its
head register took 6.95 ns (wide seed 1, spectrum stage 2) and 7.14 ns (wide seed 2, band
inverse transform stage 0) of the 8.00 ns period, and an estimate from the routed delays of
narrow seed 3 put band inverse transform stage 0 at 8.0 ns. The block RAM was read without
its output register, so 4.26 ns of every such path was the RAM's clock-to-out and the rest
was the route to a fabric register that the placer could not keep beside the RAM.

```
clk-to-q   4.26  u_lane.g_stage[0].u_butterfly.g_ram.u_delay.g_block.mem.0.0.DOB1
routing    2.88  u_lane.g_stage[0].u_butterfly.g_ram.head_q_TRELLIS_FF_Q_6.M
```

`fft_delay_ram` now keeps lines of 64 entries or more in `ram_sdp` with `OUTPUT_REG`, and the
head register is the block RAM's output register (0.70 ns clock-to-out in the speed grade 8
cell timing). Lines shorter than 64 stay in LUT RAM with the second register in the fabric.
The read latency is unchanged, so the lanes are cycle for cycle the same. The band inverse
transform also loads its pending frame tags from a registered enable one cycle after the
frame start (18 endpoints estimated at 8.06 ns on narrow seed 3, three LUTs and a 70-bit
enable), with an assertion that a launch never reads a tag in the cycle it is loaded.

`ram_sdp` places 18-bit wide blocks, where Yosys had mapped lines of up to 512 entries as one
36-bit block, so each such line now takes two blocks: 8 more EBR per forward transform,
2 more per narrow and 4 more per wide band inverse transform, about 24 (wide) and 20 (narrow)
in the complete design, which used 152 and 146 of 208 in r12.

Out of context at 167 MHz, HeAP, N = 8,192, on 9c8a7f3 (`flow/ooc.sh UNIT 167 OUT -G
FRAME_LEN=8192 [-G NARROW=n]`, `SEED` 1 to 3), up to nine nextpnr runs at a time:

| Unit | Seed | EBR | clk | nextpnr time |
|---|---|---|---|---|
| band_ifft narrow | 1 | 10 | 206.19 MHz | 102 s |
| band_ifft narrow | 2 | 10 | 216.03 MHz | 118 s |
| band_ifft narrow | 3 | 10 | 216.45 MHz | 170 s |
| band_ifft wide | 1 | 15 | 181.19 MHz | 227 s |
| band_ifft wide | 2 | 15 | 192.64 MHz | 223 s |
| spectrum | 1 | 40 | 158.48 MHz, fails | 641 s |
| spectrum | 2 | 40 | 175.72 MHz | 489 s |
| spectrum | 3 | 40 | 179.05 MHz | 555 s |

The earlier figures were 175.75 and 184.91 MHz for the band path and 169.7 to 190.8 MHz for
`spectrum` (`runs/ooc_band_path.md`, `runs/ooc_spectrum.md`). No butterfly path is the worst
path of any run above. The worst path of `band_ifft` wide seed 1 is a twiddle table block RAM
read without output register (5.52 ns). `spectrum` seed 1 misses 167 MHz on the read of its
output bank RAM, also without output register, into `held_b` (4.26 ns clock-to-out and
2.05 ns of routing); that path is not changed here and is listed.

`./flow/sim.sh spectrum` (7 passed) and `./flow/sim.sh band` (11 passed) ran on 9c8a7f3; the
top-level benches ran in the CI run of the merged design.

The same change was tried on the spectrum's bank RAMs (`ram_tdp` with hand-placed blocks and
output registers, the fabric hold registers removed) on 0653833, a branch that was not merged.
Out of context `spectrum` then made 163.88, 174.58 and 169.46 MHz on seeds 1 to 3. The worst
path of seed 1 became the route from the block RAM's output register through the bank select
into the negation (0.72 ns clock-to-out, 2.84 ns of routing, 6.10 ns in all), so the gain did
not justify a second hand-mapped block RAM in the design.
