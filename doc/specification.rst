Specification
=============

The zoom trigger watches both channels of a dual 250 MS/s, 14-bit ADC. Each
channel is cut into frames of 8,192 real samples that overlap by 2,048
samples, and every frame is transformed once. Each input then extracts its own
zoom bands from that spectrum by overlap-save, and every band sample drives
threshold, hysteresis and duration logic. A trigger drives the trigger output,
freezes the on-chip pretrigger history of the recorded bands and streams the
rest of the record into SDRAM. The host reads records and reaches the register
bus over gigabit Ethernet.

Both variants are built from one SystemVerilog source, selected by the
top-level parameter ``VARIANT``. The shell (ADC capture, memory, Ethernet,
register bus, clocks and resets) is identical in both, and only the core
differs.

Variants
--------

The bands of input A have the lower numbers. ``fs`` is the ADC sample rate and
``N`` the frame length.

=================================  ================  ================
Quantity                           Wide              Narrow
=================================  ================  ================
Bands per input (B)                2                 8
Bands in total                     4                 16
Bands of input A                   0 and 1           0 to 7
Bands of input B                   2 and 3           8 to 15
Decimation (D)                     8                 32
Inverse transform length (M)       1,024             256
Band span (M·fs/N)                 31.25 MHz         7.8125 MHz
Usable band width                  up to 25 MHz      up to 6 MHz
Band sample rate                   31.25 MS/s        7.8125 MS/s
Band-sample period                 32 ns             128 ns
Discarded per block (M/4)          256               64
Kept per block (3M/4)              768               192
Bands per record                   1                 4
Pretrigger depth per band          4,096             1,024
=================================  ================  ================

The 2,048-sample overlap is M/4 band samples after decimation, which is why
the first quarter of every inverse transform block is discarded. The kept
part of a block spans 3M/4·D = 6,144 ADC samples, exactly one hop, so the band
samples of consecutive frames join without a gap. The other sizes are listed
in "Datapath arithmetic and unit interfaces", Sizes.

Rates
-----

A hop is 8,192 − 2,048 = 6,144 samples. At 250 MS/s the frame period is
therefore 24.576 µs, which is 3,072 clk_dp cycles or 1,536 clk_trig cycles.
Every unit is sized against this period. The duties below are per input.

==================================  =======================  ====================  ======
Stage                               Work per frame           Capacity              Duty
==================================  =======================  ====================  ======
ADC capture                         6,144 samples            2 per clk_dp cycle    100%
Framer to forward transform         8,192 samples            4 per clk_dp cycle    67%
Spectrum read and window            2,048 bins (B·M)         1 per clk_dp cycle    67%
Inverse transform                   2,048 points             1 per clk_dp cycle    67%
Trigger engine                      1,536 band samples       1 per clk_trig cycle  100%
==================================  =======================  ====================  ======

Capture and the trigger engine have no spare cycle. The framer must accept two
samples of each channel in every clk_dp cycle, and the trigger engine must
take one band sample in every clk_trig cycle once running.

A record carries 32-bit I/Q words of one band at 31.25 MS/s (wide) or four
bands at 7.8125 MS/s (narrow), 125 MB/s in either variant. The 64 MB SDRAM at
133.33 MHz and 32 bits gives 533 MB/s, or 373 MB/s at 70% efficiency. Record
capture at 125 MB/s and readout at up to 118 MB/s together need 243 MB/s, 65%
of that figure, and the memory holds 0.54 s of record.

Buffers
-------

The depths below are per input unless stated otherwise. The peak fills are
derived here and reported by the unit tests.

=============================  =========================  ============================  ==================
Buffer                         Depth                      Peak fill                     Reason
=============================  =========================  ============================  ==================
Framer overlap store           2,048 samples (N/4)        2,048                         replayed overlap
Framer queue                   2,048 samples (N/4)        N/8 plus start-up latency     see below
Spectrum RAMs                  2 × 4,096 words, 36 bits   one spectrum each             see below
Window banks                   2 × 2,048 coefficients     one bank each                 window banks
Band-sample buffer             2 × 1,536 samples          two frames                    see below
Pretrigger buffer, per band    4,096 wide, 1,024 narrow   full after 131 µs             see below
=============================  =========================  ============================  ==================

**Framer queue.** The overlap store replays the last N/4 samples of the
previous frame at four samples per clock, which takes N/16 = 512 cycles.
Meanwhile the ADC delivers N/8 = 1,024 new samples, and the replay start-up
latency adds a few more (1,028 with a two-cycle overlap read). A 1,024-entry
queue therefore overflows in every frame, so the queue holds 2,048 samples.
It drains at two samples per clock after the replay and is empty again 512
cycles later, after which the frame is paced by the ADC.

**Spectrum RAMs.** The two-lane forward transform writes its 4,096 words
spread over the whole 3,072-cycle frame period, because it completes while the
next frame streams in. The real split reads 4,096 words (Z[k] and Z[N/2 − k])
in 2,048 cycles. That is 8,192 accesses per period against 6,144 port cycles
of one dual-port RAM, and four ports during the overlap. Two RAMs are used
instead. The transform owns both ports of the RAM it writes and the split owns
both ports of the other, and they swap when the last word of a spectrum is
written (Design review, R4).

**Band-sample buffer.** The buffer has one slot of 1,536 samples per frame,
and two slots in all. The inverse transform writes a frame's band samples into
one slot in bursts of 3M/4 at clk_dp, in bit-reversed order within a block,
while the trigger clock reads the other slot at one sample per cycle. A frame
enters the inverse transform as B·M = N/4 consecutive bins, and each block
leaves the lane ``LANE_LATENCY`` clk_dp cycles after it entered. The last
write of a frame therefore falls N/4 + ``LANE_LATENCY`` + 1 cycles after its
first bin. The read of the slot is launched on the first cycle with
``trig_phase`` = 1 that lies at least ``READ_START`` + 1 cycles after that
first bin, and the first read follows 7 cycles later, after the clk_trig
synchronizer.

   LANE_LATENCY = M + 3·log2(M) + 13·(log2(M)/2 − 1)

   READ_START = LANE_LATENCY + N/4 + N/16 − 6

The first term of ``LANE_LATENCY`` is the lane's delay lines and the input
register, and the other two are its pipeline, three registers per butterfly
stage and 13 per twiddle stage (``LATENCY`` of ``fft_sdf``).

======================================  ==========  ==========  =========  =========
Term (clk_dp cycles)                    Wide, 8192  Narrow,     Wide, 512  Narrow,
                                                    8192                   512
======================================  ==========  ==========  =========  =========
``LANE_LATENCY``                        1,106       319         108        41
``READ_START``                          3,660       2,873       262        195
Last write to first read                513 or 514  513 or 514  33         34
Last read to the slot's next write      515 or 514  515 or 514  35         34
======================================  ==========  ==========  =========  =========

The read lasts 3N/8 clk_dp cycles, one frame period. The two margins are
N/16 + 1 or N/16 + 2 cycles and N/16 + 3 or N/16 + 2 cycles, depending on the
``trig_phase`` of the launch cycle, so a slot is read only when it is complete
and is never overwritten before it has been read. The N = 512 margins were
measured in the band unit testbench (tone stimulus) with a probe added to a
copy of ``band_ifft``, and the unit's own assertions check both conditions in
every band and top-level test.

**Pretrigger buffers.** Each band keeps its last 4,096 (wide) or 1,024
(narrow) band samples, which is 131.07 µs in either variant. A word holds I
and Q of 16 bits each.

Data formats
------------

The arithmetic and the content of every core stream are defined in "Datapath
arithmetic and unit interfaces". Every core stream is qualified by a valid
signal and has no back-pressure. The signal names below are those of the unit
ports, and the ports themselves are listed in "Ports and registers".

ADC lanes
~~~~~~~~~

Each channel delivers one 14-bit two's complement sample per cycle of its
250 MHz data clock (DCO) on seven DDR LVDS pairs, two bits per pair per DCO
cycle. Pair ``k`` carries sample bit 2k + 1 on the rising DCO edge and bit 2k
on the falling edge. This lane order is that of the assumed ADC. The capture
logic centres every lane with its own delay and delivers two consecutive
samples per wclk cycle. After alignment the two channels are paired word for
word, so ``adc_a[0]`` and ``adc_b[0]`` were sampled on the same ADC clock edge.

Core streams
~~~~~~~~~~~~

====================  ========  ===============================================  =====================================
Stream                Clock     Signals                                          Cadence
====================  ========  ===============================================  =====================================
Capture to framer     clk_dp    ``adc_valid``, ``adc_resync``, ``adc_a[2]``,     every cycle while running
                                ``adc_b[2]``, ``adc_ts``
Frame stream          clk_dp    ``valid``, ``first``, ``spoil``, ``tag``,         2,048 valid cycles per frame
                                ``x[4]``
Spectrum read port    clk_dp    ``spec_ready``, ``spec_tag``, ``rd_en``,          one bin per cycle, data after
                                ``rd_bin``, ``rd_data``                           ``SPLIT_LATENCY`` cycles
Band stream           clk_dp    ``valid``, ``first``, ``band``, ``tag``, ``y``    B blocks of M bins per frame
Band-sample stream    clk_trig  ``smp_valid``, ``smp_band``, ``smp_iq``,          one sample per cycle, round-robin
                                ``smp_mag``, ``smp_ts``, ``smp_tag``              over the input's bands
Trigger events        clk_trig  ``ev_valid``, ``ev_band``, ``ev_ts``,             at most one per input per cycle
                                ``trig_epoch``
Record stream         clk_trig  ``rec_valid``, ``rec_data[32]``, ``rec_last``     125 MB/s per record
====================  ========  ===============================================  =====================================

``adc_resync`` marks the first word after a capture FIFO has started or
restarted. ``spoil`` marks the zero words with which the framer completes a
frame cut by a capture restart, and the forward transform then clears the
``usable`` bit of that frame's tag. ``adc_ts`` is the timestamp of ``adc_a[0]``. The spectrum read port
accepts any bin from 0 to N − 1, and the reader must finish one spectrum before
the next ``spec_ready``. In the band-sample stream the samples of one time
step follow each other in band order, lowest band first, so the bands of an
input are aligned in time. An event carries the global band number and the
timestamp of the band sample that completed its count.

Record
~~~~~~

A record word holds one band sample, I in bits 31 to 16 and Q in bits 15 to
0. Each record has a header that carries the trigger timestamp, the
triggering band, the recorded bands and, per recorded band, the valid
pretrigger length. The valid pretrigger length is the band's fill count at the
trigger, so an entry written before the last re-arm, reset or reconfiguration
is never delivered as history. The header layout, the order of bands within a
narrow record and the closing of a truncated record are given in "Record
path".

Configuration
-------------

The register bus runs on clk_ctrl with byte addresses and 32-bit registers.
Configuration is held in the control domain, so neither a reset of another
domain nor a lost ADC clock requires it to be written again.

===========================  ===================================================
Address range                Content
===========================  ===================================================
0x00_0000 to 0x00_FFFF       shell registers, listed in "Clocks and resets"
0x01_0000 to 0x01_0FFF       core control and status
0x01_1000 to 0x01_11FF       band table, 0x20 bytes per band
0x02_0000 to 0x02_FFFF       window coefficients of input A
0x03_0000 to 0x03_FFFF       window coefficients of input B
===========================  ===================================================

Every register is listed in "Ports and registers".

Configuration epochs
~~~~~~~~~~~~~~~~~~~~

The host writes the band table and the windows into a shadow copy, which the
datapath never reads. A write of 1 to APPLY makes the shadow copy the active
configuration under a new epoch number (8 bits, incremented by one). The
framer writes the epoch into the tag of the next frame it starts, and the tag
travels with that frame's data through every stage. Each stage switches to the
new settings when the first frame of the new epoch reaches it, so new settings
are never applied to old data. APPLY_FRAME then gives the low 32 bits of
``start_ts`` of that first frame, so a reference model can switch at the same
frame.

The active band settings are held in two banks, one for even and one for odd
epochs, as the windows are. An apply writes the shadow band table into the
bank of its new epoch. A selector takes its start bins, and a trigger engine
its enables, thresholds and durations, from the bank of the epoch that the
frame carries, at the first frame of that epoch and at its first frame after
a reset of its own domain.

Apply-busy is asserted from the write to APPLY until every one of these has
happened:

* both selectors have switched to the new window bank,
* the new active bank has been copied into the new shadow bank,
* both trigger engines report the new epoch.

A stage in reset cannot report. A selector also counts as switched once the
datapath has been held in reset for 16 clk_ctrl cycles after the apply wrote
the bank, and an engine once the datapath and trigger domains have been held
in reset together that long, because every frame after such a reset carries
the new epoch. Busy therefore ends only when no stage can take an earlier
epoch again, and the bank that the next apply writes is never in use.

While busy, shadow writes and APPLY are answered with an error and are not
executed. At full size the selectors switch 50 to 74 µs after the apply, and
the copy then takes 98.3 µs (three clk_ctrl cycles per coefficient), so busy
lasts up to about 175 µs. While the datapath and trigger domains are both in
reset, as after a clock loss, busy ends within 40 clk_ctrl cycles and the bank
copy runs behind it. A window access or an APPLY that arrives during that copy
is held and acknowledged after the copy has ended. After a reset of the
datapath or the trigger domain alone, busy lasts until the first frame of the
restarted stream has reached both engines. The band settings reach the clk_dp
and clk_trig stages as quasi-static values.

A new epoch starts every band from a cleared trigger context and a cleared
pretrigger fill count, whether or not its own settings changed.

Window banks
~~~~~~~~~~~~

Each input has two window banks of N/4 coefficients, each a dual-clock RAM
with a clk_ctrl port and a clk_dp read port. The active bank is the one whose
index equals the parity of the epoch, and the selector reads it on clk_dp. The
host writes the other bank, the shadow bank, through the clk_ctrl port. A full
rewrite of one input's windows takes longer than a frame, so a single bank
would process frames with a mix of old and new windows.

After each swap, the newly active bank is copied into the new shadow bank
through the clk_ctrl port. The shadow bank thus always holds the active
windows plus the host's later writes, so a host that updates the window of a
single band keeps the windows of all other bands.

Band table
~~~~~~~~~~

A band is M consecutive bins of its input's spectrum, starting at its start
bin ``k0``. The start bin can take any value from 0 to N − 1 and the band
wraps modulo N, so a band can sit at DC or at 125 MHz. Bins above N/2 are read
as the conjugate of their mirror bins, which for a real input is the negative
frequency. A tone at bin k0 + m appears in the band at m·fs/N. The centre of
the band is

   f_c = (k0 + M/2)·fs/N, taken modulo fs,

where a value above fs/2 stands for the negative frequency f_c − fs. A band
centred on a frequency f is therefore programmed with
k0 = (round(f·N/fs) − M/2) mod N. At N = 8,192 the DC band starts at bin 7,680
(wide) or 8,064 (narrow), and the 125 MHz band at bin 3,584 (wide) or 3,968
(narrow).

Each band has an enable, an on threshold and an off threshold on its
magnitude (unsigned 32 bits), and a duration in band samples. A disabled band
never triggers.

Window constraint
~~~~~~~~~~~~~~~~~

A window must correspond to a complex impulse response of at most 2,048 taps
at 250 MS/s, and its response outside the M selected bins must be negligible.
Overlap-save is exact only for such a response, because the overlap is 2,048
samples and bins outside the band are dropped. The narrowband window is the
longest and sets the overlap.

Trigger
-------

Each band has a state (IDLE, PENDING or FIRED) and a count of consecutive
qualifying samples. Let ``d`` = max(duration, 1). Comparisons are unsigned.

=========  ==========================  ==============================================
State      Condition                   Action
=========  ==========================  ==============================================
IDLE       enabled and mag ≥ thr_on    count = 1, then fire if count ≥ d, else PENDING
PENDING    mag ≥ thr_off               count + 1, fire when count reaches d
PENDING    mag < thr_off               IDLE
FIRED      mag < thr_off               IDLE
=========  ==========================  ==============================================

In every other case the state and count are kept. A band that fires emits an
event with the timestamp of the sample that completed its count and goes to
FIRED. Samples of a frame whose tag has
``usable`` = 0 never start or extend a count and leave every band in IDLE. A
band whose epoch changes starts from IDLE with count 0, and a disabled band
stays IDLE.

Arbitration and records
~~~~~~~~~~~~~~~~~~~~~~~

The arbiter combines the events of both inputs. Events of one time step reach
it in band order, so the lowest band of an input comes first, and two events
in the same clk_trig cycle are ordered by global band, lowest first. Every
event is signalled on the trigger output, time-stamped and counted.

An event starts a record if no record is in progress and the buffers of its
record bands are not frozen. The record bands are the triggering band (wide)
or the aligned group of four bands that holds it (narrow, bands 4g to 4g + 3).
When two events arrive in one cycle, the lower band is the one considered for
the record. Only one record is in progress at a time. An event that cannot
start a record is still signalled, time-stamped and counted, and produces no
record.

The trigger output is asserted for TRIG_WIDTH clk_trig cycles from the event
(a width of 0 gives one cycle). An event during a pulse restarts the pulse,
so the output stays asserted until TRIG_WIDTH cycles after the last event and
shows no new edge.

Trigger latency
~~~~~~~~~~~~~~~

Trigger latency is measured from the timestamp of the band sample that
completed the count to the rising edge of ``trig_out``. The programmed
duration is not part of it, because the latency is counted from the last
sample that the count needed.

The latency is a sum of unit latencies. The band-sample buffer is read at
one fixed latency for every sample of a band, so the latency is set by the
longest wait, which falls on the first kept sample of a frame.

===========================================================  ===========  ===========
Term                                                         Wide         Narrow
===========================================================  ===========  ===========
Rest of the frame after its first kept sample                24.572 µs    24.572 µs
(6,143 sample periods)
Forward transform completing while the next frame streams    24.576 µs    24.576 µs
in (one frame period)
Read start of the band-sample buffer after the first band    29.280 µs    22.984 µs
sample of the frame (``READ_START``, 3,660 or 2,873 clk_dp
cycles)
Sum                                                          78.428 µs    72.132 µs
===========================================================  ===========  ===========

The forward transform advances only on valid data, so a spectrum is complete
only when the next frame has pushed it out of the pipeline. The read start
covers the inverse transforms of all bands of the frame. Each block completes
while the next one streams in, and the last block of a frame is pushed out by
zeros. The sum excludes the pipeline registers of capture, framer, forward
transform, split and bin select, the clk_dp to clk_trig crossing, the
magnitude, the trigger engine, the arbiter and the output register, which are
expected to add a few microseconds at most. Within one time step the bands of
an input are read in consecutive clk_trig cycles, so the latency grows by 16 ns
per position of the band in its input's round-robin. The latency is
therefore expected near 80 µs (wide) and 74 µs (narrow), well below the
specification's limit of 200 µs.

The latency test measured one value per band after every kind of reset in the
run of ``flow/sim.sh`` on commit 466565f, at N = 512 only, and the same values
in the run of ``JOBS=4 ./flow/sim.sh top`` on commit f7c99d4. At that length the
sum of the table gives 5.164 µs (wide) and 4.628 µs (narrow), so the
excluded pipeline adds about 1.15 µs.

==============================  ============================
Bands                           Latency
==============================  ============================
Wide, bands 0 and 2             6,312.150 ns
Wide, bands 1 and 3             6,328.150 ns
Narrow, band 0                  5,784.150 ns
Narrow, band 5                  5,864.150 ns
Narrow, band 12                 5,848.150 ns
Both variants at N = 8,192      to be measured at full size
==============================  ============================

The latency is identical after every reset for these reasons:

* clk_dp comes from a PLL on wclk_a whose feedback is taken from the clk_dp
  network, so clk_dp has a fixed phase to the ADC samples of channel A,
* channel B is brought to the word phase of channel A with ALIGNWD after each
  capture reset,
* each capture FIFO starts reading from a word count carried with the data,
  never from a synchronizer outcome,
* the framer starts its first frame only on a clk_dp cycle with
  ``trig_phase`` = 1, skipping an input word when needed, so clk_trig has a
  fixed phase to every frame,
* the band-sample buffer starts reading at a fixed latency from the frame,
  launched on a cycle with ``trig_phase`` = 1.

What does change from one reset to the next is the position of the frame grid
in time. An analog event is seen at the next band sample, so it waits up to
one band-sample period (32 ns wide, 128 ns narrow) in addition to the
latency, and this wait depends on the frame phase after the reset.

Resets
------

Every clock domain has its own active-low reset, asserted asynchronously and
released synchronously in its own domain by the reset controller on clk_ctrl.
No port accepts a transfer while the logic behind it is in reset. A register
access to a domain in reset is answered with an error at once, and a
dual-clock FIFO is reset as a whole, so neither side moves data until both
sides are out of reset. Every port accepts a transfer from the first cycle
after its reset ends. For the register bus that is the first cycle in which
the control-domain view shows the domain out of reset, and that view ends only
after the domain itself has left reset.

The first frame after any capture or datapath reset is marked unusable. Its
overlap part holds stale samples, which would otherwise fire a short-duration
band and count as pretrigger history. The trigger engines and the pretrigger
fill counts ignore that frame, and the pretrigger fill counts of the input
restart from zero with the second frame. The trigger output can therefore
fire from the second frame on. Framing starts again with that first frame, so
its sequence number ``seq`` is 0, and the rotation of "Datapath arithmetic and
unit interfaces" counts frames from it.

The core raises ``trig_ready`` when both trigger engines have seen 16 band
samples of the unusable first frame, or a sample of a usable frame, since the
last trigger or datapath reset. An engine drops its flag on the first sample
of an unusable frame. The shell opens the gate on ``trig_out`` from
``trig_ready``, so the gate is already open when the first usable sample
reaches the engines, and an event on that sample reaches the pin with the
same latency as any other.

=====================  ===================================================================
Domain                 Reset of this domain alone
=====================  ===================================================================
Capture A and B        Both channels share one reset, so that they stay paired. It stops
(wclk_a, wclk_b)       the capture and resets both capture FIFOs as a whole. Channel B is
                       aligned to channel A again, and the stream resumes with
                       ``adc_resync``. The framer completes the frame in progress with
                       zeros, so that every transform block stays whole, and marks it
                       unusable. It then starts a new, unusable frame with ``seq`` 0.
                       Delay taps are kept.
Datapath (clk_dp)      Resets the read side of the capture FIFOs, the framer, both
                       forward transforms, the selectors, the inverse transforms, the
                       write side of the band-sample buffers and the timestamp, which
                       restarts from zero. The capture FIFOs are reset as a whole. A
                       band-sample read already launched completes into the pretrigger
                       buffers, but the trigger engines drop its samples, so they
                       neither fire nor raise ``trig_ready``. The engines take samples
                       again from the first frame after the reset, which is unusable.
Trigger (clk_trig)     Resets the read side of the band-sample buffers, the trigger
                       engines, the arbiter and the pretrigger write side. ``trig_out``
                       goes inactive, TRIG_COUNT and the last-trigger registers clear,
                       and every band returns to IDLE with a zero fill count. The read
                       schedule restarts at the next frame boundary. An open record is
                       closed as truncated and frozen buffers stay frozen, as described
                       in "Record path".
Control (clk_ctrl)     Comes only from the board reset (``rst_in_n``) and the lock of the
                       local PLL. It resets the register bus, the host protocol state,
                       the clock monitor, the reset controller and the active
                       configuration (every band disabled, epoch 0). The reset controller
                       then holds every other domain in reset and releases them in
                       order, so a control reset acts as a reset of the whole design.
                       The shadow band table and the window RAMs keep their contents.
                       The host must open a new session, as described in "Host
                       protocol".
Memory (clk_mem)       Resets the SDRAM controller and the capture and readout DMA. The
                       record FIFO and the readout FIFO are reset as a whole. The effect
                       on stored records, frozen buffers and the open record is given in
                       "Record path".
Ethernet transmit      Stops the MAC transmitter. A frame in progress is cut and is lost
(clk_tx)               at the host. Lost responses and data packets are recovered by the
                       host protocol, and events stay queued until acknowledged.
Ethernet receive       Stops the RGMII and MAC receiver. A frame in progress and frames
(clk_rx)               that arrive during the reset are dropped.
=====================  ===================================================================

A capture or datapath reset closes the gate on ``trig_out`` at once, which
cuts a pulse in progress, and the gate opens again when the core raises
``trig_ready`` for the restarted stream. A trigger reset alone leaves an open
gate open. The arbiter's output register is reset, so a pulse in progress is
cut there, and the first event after the reset reaches the pin with the same
latency as any other.

Every domain other than control can also be reset alone through a shell
register, listed in "Clocks and resets".

Clock loss
----------

The clock monitor measures both DCOs and the lock of the ADC-side PLL against
clk_ctrl, which never stops. When an ADC clock stops, a gate controlled from
clk_ctrl holds ``trig_out`` inactive, because clk_trig may have stopped with
the output register set. A lost-clock event goes to the host, and the capture,
datapath and trigger domains are held in reset. An open record is closed as
truncated, and frozen buffers stay frozen.

When the clock has returned and stayed stable for the programmed time (a
shell register, see "Clocks and resets"), the PLL is released, and after it
locks the domains leave reset in order. The configuration is kept, so no
register is written again. The first frame is unusable, the gate on
``trig_out`` is released, and the output can fire from the second frame. A
clock-returned event goes to the host. The trigger latency after recovery is
the same as after power-up.
