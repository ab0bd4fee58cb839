# Full-size synthesis of both variants

Both variants were synthesized at N = 8,192 with `flow/synth_shell.sh` and
`flow/synth.sh VARIANT 8192 OUT SHELL_JSON` from a clean export of the named
commit. The shell netlist is made once and merged with each core netlist without
re-optimisation. The figures are nextpnr's packed cell counts from the start of
the place-and-route log, which count carry cells and LUT RAM as TRELLIS_COMB.

## Spectrum RAMs in flip-flops

The first core synthesis (commit 0bc976f) ran for over 35 minutes in ABC and was
stopped. The log showed `Mapping memory \g_bank[0].u_ram.mem` in the
MEMORY_MAP pass, so the two 4,096 x 36 spectrum RAMs of each input had become
flip-flops (a test of the same pattern alone gave 147,626 TRELLIS_FF and no
DP16KD). Yosys added collision logic because both ports of `ram_tdp` write in
the same cycle, and could then not map the array. No caller reads an address on
one port while the other port writes it, so `ram_tdp` now carries
`no_rw_check` and a simulation check of that rule (commit 8a808ad). The same
test then gave 8 DP16KD and 100 TRELLIS_FF.

## Delay lines in flip-flops

With the RAMs mapped (commit 8509108) the wide design packed to 61,976
TRELLIS_FF, 74% of the device, and the narrow variant did not legalise in the
HeAP placer:

    ERROR: Unable to find legal placement for cell 'u_core.g_input[0].u_band_ifft.u_lane.g_stage[2].u_butterfly.g_shift.line_TRELLIS_FF_Q_979' of type 'TRELLIS_FF' after 10001 attempts

A count by hierarchy showed about 8,000 flip-flops in each lane, of which the
16- and 32-entry delay lines (`g_shift`, 1,152 and 576 bits in each lane) were
the largest block. Those lines moved to LUT RAM (`fft_delay_ram` with
`ram_style = "distributed"`, commit 466565f). A 1,024-point lane alone went from
7,392 to 5,909 TRELLIS_FF, with 27 TRELLIS_DPR16X4 added.

| Commit | Variant | TRELLIS_COMB | TRELLIS_FF | TRELLIS_RAMW | DP16KD | MULT18X18D | Synthesis wall time |
|---|---|---|---|---|---|---|---|
| 8509108 | wide | 53,317 | 61,976 | 124 | 110 | 140 | 4 min 9 s, both variants and shell |
| 8509108 | narrow | 50,434 | 61,110 | 134 | 104 | 132 | |
| 466565f | wide | 50,039 | 50,482 | 288 | 110 | 140 | about 4 min, both variants and shell |
| 466565f | narrow | 48,381 | 50,092 | 298 | 104 | 132 | |

The SDRAM controller, the MAC and host port, and the pretrigger buffers are not
built, so these figures leave out the unit table's 10,000 (wide) or 12,400
(narrow) LUTs and 50 block RAMs for those units. The multiplier count is above the unit table's 108 and 102,
because every twiddle point uses a four-multiplier complex product (48 per
forward transform against 36 in the table). The device has 156.

## Complete design (run r6)

Commit b8ef211 has every unit: the SDRAM controller and record DMA, the MAC and
UDP host port, and the pretrigger buffers with the record packer. It was
synthesized from a clean export with `make synth pack` (run r6); shell, wide
and narrow took 1 min, 3 min 26 s and 2 min 49 s in turn, about 7 min in all.

| Commit | Variant | TRELLIS_COMB | TRELLIS_FF | TRELLIS_RAMW | DP16KD | MULT18X18D |
|---|---|---|---|---|---|---|
| b8ef211 | wide | 61,494 (73%) | 59,722 | 312 | 152 | 140 |
| b8ef211 | narrow | 59,840 (71%) | 59,345 | 322 | 146 | 132 |

Against 466565f the wide variant grew by 11,455 TRELLIS_COMB and 42 EBR. The
shell's new units account for about 8,900 LUT4 by a count of the netlist by
hierarchy (host port 3,429, DMA 2,748, MAC 1,004, SDRAM controller 532, the
register decoder and bridges the rest, a CCU2C counting as two), and the
pretrigger buffers and packer for about 950 LUT4 and 32 EBR. The unit table's
figures for these units are 3,900 (SDRAM and DMA), 4,500 (MAC, host port and
register bus) and 1,600 or 4,000 (pretrigger and packers, wide or narrow), so the
shell is near its estimate and the narrow pretrigger well below it, because one
RAM per input serves all its bands. The narrow variant is the smaller of the two,
unlike the unit table, whose narrow trigger engines and packers are larger than
the wide inverse transforms' extra logic.
