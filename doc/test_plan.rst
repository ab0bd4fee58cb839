Test plan
=========

The design is verified by unit testbenches for the core units and by one
top-level testbench that drives ``rtsa_top`` at its pins. Every testbench is
self-checking against the reference model of "Datapath arithmetic and unit
interfaces", either through the model's vector files or through a checker that
runs the model on what the core received. All of them run under Verilator
(``--binary --timing``) with N = 512, and the framer and the forward transform
also run at N = 8,192. The top-level testbench is built once per variant,
because ``VARIANT`` is a parameter of the top level.

Running
-------

``flow/sim.sh`` builds and runs every test of this plan for both variants and
ends with one line ``N passed, M failed`` over all tests. It exits non-zero when
any test fails. A missing tool, model script or input file, a build that fails,
a testbench that ends without its closing line and a run that exceeds 900 s all
count as failures. An argument restricts the run to the tests whose names
contain it, and ``SIM_SEED`` moves the seeds of the top-level tests. Builds and
runs share one pool of processors (``JOBS`` of them when set), and a build takes
up to a third of it. Work starts in this order: the top-level builds, those of
the longest runs first, then the top-level runs, listed longest first, then the
other builds, largest first, and the unit tests last. A run waits only for its
own build, and each top-level dump is compared with the model right after its
run. Top-level benches build at ``-O2`` and unit benches at ``-O1``. Logs,
vectors and dumps are written to ``build/tb``, and each build and run log ends
with its wall and processor time.

Each testbench prints ``N passed, M failed`` as its last line and exits with 1
when M is not zero, or when no check ran. A test passes only with exit code 0
and zero failures. A self-test runs a testbench on an input that is wrong on
purpose and passes only when the testbench reports a failure, which shows that
the check can fail.

Test list
~~~~~~~~~

The builds and tests are listed once, in ``flow/tests.sh``, which
``flow/sim.sh``, ``flow/coverage.sh`` and ``flow/sim_full.sh`` source. The
sets are as follows.

==================  ========================================  ==============================================
Set                 Where it is listed                        Run by
==================  ========================================  ==============================================
CI builds           ``builds`` array                          ``flow/sim.sh``, ``flow/coverage.sh``
CI tests, N = 512   ``tests`` entries in ``list_ci_tests``    ``flow/sim.sh``, and every one whose name does
                                                              not start with ``selftest_`` in
                                                              ``flow/coverage.sh``
Coverage extras     ``coverage_builds``, ``coverage_tests``   ``flow/coverage.sh`` only (the JTAG bench)
Top-level cases     ``tests/cases/tb/top/*.json``             ``flow/sim.sh``, ``flow/coverage.sh``
Full-size cases     ``tests/cases/tb/full/*.json``            ``flow/sim_full.sh`` (``make sim-full``)
==================  ========================================  ==============================================

A build entry reads ``name top-module source parameters``, with the source
under ``tb/``. A test entry reads ``name build plusargs``. To add a unit test,
append its build to ``builds`` if it needs a new one, and append one line
``tests+=("name build +plusarg=value ...")`` inside ``list_ci_tests``. The
entries keep the format of the arrays that ``flow/sim.sh`` used to carry, so
such lines can be moved over unchanged. A test whose name starts with
``selftest_`` must see its bench report the failure that ``selftest_expect`` in
the same file gives for it, a regular expression matched in the run log, so a
missing input or a crash does not count. Coverage leaves selftests out.
A top-level case is added by placing its JSON file in ``tests/cases/tb/top``
(N = 512, CI and coverage) or ``tests/cases/tb/full`` (N = 8,192), and needs no
line in the list.

``flow/sim_full.sh`` takes any number of name filters and runs the cases that
match one of them. ``JOBS`` (6 unless set) is the number of runs at a time, and
the builds that the selected cases need share it. A full-size case builds the
plain variant unless it names a build of ``full_builds`` in ``flow/tests.sh``
with its ``build`` key. After the runs every dump is compared
with the model, and the latency table (``tb/check/latency_table.py``) is made
for every case that restarts the design (the ``latency``, ``resets``,
``clock_loss`` and ``first_frame`` scenarios). The table requires one latency
per band position over all phases of the run and a measured latency after
every restart that the dump records.

Reference vectors
-----------------

``model/gen_vectors.py`` writes the vector files of "Datapath arithmetic and
unit interfaces", Reference vectors, for the cases ``tests/cases/tb/unit_wide.json``
and ``tests/cases/tb/unit_narrow.json``. Each case has two or three
configuration epochs with bands at DC, across N/2 and wrapping past N − 1, and
four stimuli (``tone``, ``chirp``, ``pulse`` and ``noise``), eight frames each.
``tb/check/unit_config.py`` flattens the case's ``config.json`` into frame tags,
band settings and window coefficients that the testbenches read.

The trigger cases in ``tests/cases/tb/trigger`` describe band magnitudes as
runs of levels, frame by frame, with the usable flag and epoch of every frame.
``tb/check/trigger_case.py`` expands them into a band-sample stream and takes
the expected events from the model's trigger function. Four cases also list
events worked out by hand from the trigger table in "Specification", Trigger,
and the generator fails when the model disagrees with them.

Unit testbenches
----------------

.. list-table::
   :header-rows: 1
   :widths: 18 22 48 12

   * - Test
     - Unit
     - Checks
     - Covers
   * - framer_start
     - ``framer``, both inputs
     - Frames against the input samples and ``frames_<i>``, one leading word on a cycle without
       ``trig_phase`` skipped, tag (usable, epoch at the first new sample, seq, start_ts), N/4 words per
       frame, overflow flag low, peak queue fill above N/8 and within N/4
     - R5, R14
   * - framer_gaps
     - ``framer``
     - The same with random gaps in ``adc_valid``
     - 
   * - framer_resync
     - ``framer``
     - Capture restart (``adc_resync``) on a frame boundary: new unusable frame, seq restarting from 0 at
       the framing start
     - Resets, R12
   * - framer_resync_cut
     - ``framer``
     - Capture restart in the middle of a frame: the frame is completed with zero words marked by
       ``spoil``, then an unusable frame starts with seq 0
     - Resets, R12
   * - framer_full
     - ``framer`` at N = 8,192
     - As framer_start, peak fill reported
     - R5
   * - spectrum_<v>_tone, spectrum_<v>_noise
     - ``spectrum``, both inputs
     - Framer-format input with random stalls, slow frames and frames at the framer's pace. Every bin
       from 0 to N − 1 read through the port in natural and random order (a quarter of the bins where
       the next spectrum leaves no time), data exactly ``SPLIT_LATENCY`` cycles after ``rd_en``,
       ``zspec`` read from the finished RAM, ``spec_tag``
     - R4
   * - spectrum_full
     - ``spectrum`` at N = 8,192
     - As above, four consecutive frames
     - R4
   * - band_<v>_<stimulus>
     - ``band_select``, ``band_ifft``
     - Behavioural spectrum source from ``spectrum_<i>``, one spectrum per frame period. Windows
       written through the control-clock port into the epoch's bank and read back, band settings
       moved a frame early. Band stream against ``ifft_in_<i>``, band samples against ``band_<i>``
       with ts and tag, one sample per clk_trig cycle, one latency from ``spec_ready`` to the first
       band sample
     - R6, R11
   * - trigger_hysteresis
     - ``trigger_engine``, ``trigger_arbiter``
     - On and off thresholds at and around their values, re-arming, a disabled band
     - R6
   * - trigger_duration
     - as above, narrow
     - Duration 0, 2, 5, 20 and 65,535, counts across frames
     - 
   * - trigger_epoch
     - as above
     - Contexts cleared by a new epoch in PENDING and FIRED, settings changed 30 cycles before the first
       sample of the new epoch, unusable frames
     - R6, R12
   * - trigger_ties
     - as above
     - Events of both inputs in one cycle and in consecutive cycles, pulse restart, TRIG_COUNT + 2 for
       two events in one cycle
     - 
   * - trigger_straddle_*
     - as above, both variants
     - Random runs of levels around both thresholds over several epochs and unusable frames
     - 
   * - external_wide, external_narrow
     - ``external_trigger``, ``trigger_arbiter``
     - 40,000 clk_trig cycles of band-sample streams with gaps and unusable runs, ``trig_in`` levels of
       1 to 24 cycles, band and source changes and trigger resets. Every cycle is replayed through the
       model by ``tb/check/compare_external.py``, which must give the same events, bands, timestamps
       and sources
     - 
   * - record_wide, record_narrow
     - ``pretrigger``, ``record_packer``, arbiter, with a DMA and host stand-in on clk_mem
     - Sample words that name their band and time. First record after a reset, a trigger during it and
       one while frozen, re-arm after the release, full history, a trigger reset while a record is held
       frozen, two events in one cycle and a new epoch. Every record entry and the history against a
       reference history that keeps the restart of each group as a window of a few cycles
     - R3, R7, Record path
   * - rec_dma_wide, rec_dma_narrow
     - ``rec_dma`` with a memory port model (in-order bursts, fixed read latency) and a packer model
     - A complete record, readouts, a record that fills its region, a release, a record-group reset and
       a memory reset in mid-record, each followed by a clean record. Every packet drained from the
       readout FIFO must be whole, and every readout word must equal the expected header, history and
       SDRAM words. The readout rate is reported ("Record path", Readout engine)
     - R3, Record path
   * - sdram_random
     - ``sdram_ctrl`` with the SDRAM model
     - 400 write and read bursts of 1 to 256 words at random rows, banks and columns, a quarter of them
       ending at the last column of the row, with idle stretches that need refresh. Every word read is
       compared with a shadow memory, then every written burst is read back once more
     - 
   * - sdram_streams
     - as above
     - Record writes at 125 MB/s and readout at 118 MB/s for 200 µs in 256-word bursts. Fails when the
       record queue exceeds its 2,048 words or the readout queue runs empty after its first packet
       (368 words). Then 50 µs of alternating 256-word bursts with no gaps, which must reach 70% data cycles
     - 
   * - sdram_reset
     - as above
     - Memory-domain reset in mid-write and in mid-read, with a read command held at the port from the
       reset on. No command, read word or write pop during the reset and none before ``mem_ready``, the
       held command taken within 16 cycles of ``mem_ready``, and the words written before the reset read
       back unchanged, followed by 20 random bursts
     - Resets
   * - sdram_model_rules
     - SDRAM model alone
     - Commands driven directly at a second model instance, one sequence per rule of the SDRAM model
       below, each of which must raise its own violation, and a clean initialisation, byte-mask write,
       read-mask latency and recovery that must raise none. The instance has a refresh period of 1 ms,
       so one round of 8,192 refreshes at tRFC fits in it and a refresh 1,010 µs after the first of
       the round does not
     - 
   * - sdram_calibration
     - ``sdram_ctrl`` with read windows on every pin of the SDRAM model
     - Random windows per pin with ties, three-run pins, pins without a clean tap and pins clean at all
       128 taps. Three rounds of a memory reset between sweeps and one inside a sweep at a random word.
       Results, run lengths and the tap of every DELAYF against the widest run of each pin, ``mem_ready``
       only after a write and 128 read words since the reset, then random bursts against the shadow
       memory with all pins clean ("SDRAM read calibration" and "Tests of the SDRAM read calibration"
       run records)
     - Resets
   * - sdram_reset_refresh
     - as above, over one refresh period
     - A reset in the first half of the power-up wait, after which no command may come for
       ``POWER_UP_CYCLES``. A memory reset in mid-write with a read held at the port, and a second one
       two cycles after the fourth refresh of the initialisation that follows. After each of these
       and a 5 ms reset the first command must come within 16 cycles of the release, and the
       commands up to ``mem_ready`` must repeat those after power-up in order and cycle for cycle from
       the first, which is PRECHARGE ALL, followed by eight AUTO REFRESH and the mode word 0x037. Every
       gap between two AUTO REFRESH commands on an idle bus must be 960 cycles, and every refresh after
       the mode register must lie within 300 cycles of the 960-cycle grid of its first. The 5 ms reset
       and the bursts around the refresh that returns to the last row refreshed before it are
       described below
     - R21, Resets
   * - adc_spi
     - ``adc_spi`` with an ADC model
     - 400 runs of sequencer and host frames, described under ADC serial port below
     - Resets

The trigger testbench also checks one engine latency for every event, one
delay from an event to its output edge, a pulse of at least TRIG_WIDTH cycles,
the record band (the triggering band, or the aligned group of four in the
narrow variant) and the last-trigger registers.

SDRAM model
~~~~~~~~~~~

``tb/sdram_model.sv`` stands for the assumed 64 MB part, a 32-bit SDR SDRAM of 4 banks, 8,192 rows and
512 columns with CKE tied high. It samples its pins on the rising edge of its clock pin, which the
testbench connects to ``sdram_clk``, and keeps every written word in an associative array. It decodes
LOAD MODE REGISTER (burst length 1, 2, 4, 8 or full page, sequential, CAS latency 2 or 3, single-word
write bursts), ACTIVE, READ and WRITE with and without auto precharge, PRECHARGE of one bank or all
banks, AUTO REFRESH, BURST TERMINATE, NOP and DESELECT. Write bytes are masked by ``dqm`` in the same
cycle, and read bytes by ``dqm`` of two cycles earlier. A new READ or WRITE, a BURST TERMINATE or a
PRECHARGE of the bank ends the burst in progress. Read data is driven CAS latency cycles after READ,
``OUT_DELAY_NS`` after the preceding clock edge, and held until the next word replaces it. The model
releases ``dq`` ``OUT_DELAY_NS`` after the edge that follows the last word, and in every other cycle
leaves it undriven.

Every rule below is reported with ``$error`` and counted in ``violations``. Every test of
``sdram_ctrl`` requires the count to be 0 at its end, and the runs pass
``+verilator+error+limit`` so that the first violation does not stop the simulation. A limit given in
nanoseconds is rounded up to whole clocks of ``CLOCK_NS`` (7.5 ns).

==================================  ===================  ===========================================================
Rule                                Limit                Between
==================================  ===================  ===========================================================
Power-up wait                       200 µs               first clock edge and the first command other than NOP or
                                                         DESELECT (``POWER_UP_NS``, 2 µs in the testbench)
Initialisation                                           PRECHARGE ALL, then at least two AUTO REFRESH and a LOAD
                                                         MODE REGISTER, all before the first ACTIVE, READ or WRITE
tRCD                                15 ns (2 clocks)     ACTIVE and READ or WRITE of the bank
tRP                                 15 ns (2 clocks)     PRECHARGE, or the start of an auto precharge, and ACTIVE,
                                                         AUTO REFRESH or LOAD MODE REGISTER
tRAS                                42 ns (6 clocks)     ACTIVE and PRECHARGE of the bank
tRAS maximum                        120 µs               ACTIVE and the bank's PRECHARGE
tRC                                 60 ns (8 clocks)     two ACTIVE commands to one bank
tRRD                                15 ns (2 clocks)     ACTIVE commands to two banks
tWR                                 2 clocks             last unmasked write word and PRECHARGE of the bank
tRFC                                66 ns (9 clocks)     AUTO REFRESH and the next ACTIVE, AUTO REFRESH or LOAD MODE
                                                         REGISTER
tMRD                                2 clocks             LOAD MODE REGISTER and the next command other than NOP
Refresh interval                    9 intervals owed     at every edge, whole 7.8125 µs intervals since the power-up
                                                         wait, without the time in which the clock stood, less the
                                                         AUTO REFRESH commands issued
Refresh period                      64 ms                an AUTO REFRESH and the previous refresh of its row, and at
                                                         the end of a run the row refreshed longest ago
                                                         (``REFRESH_PERIOD_NS``)
Bank state                                               READ or WRITE to an idle bank or one in auto precharge,
                                                         ACTIVE to an open bank, AUTO REFRESH or LOAD MODE REGISTER
                                                         with a bank open, PRECHARGE during an auto precharge
Bus turnaround                                           ``dq`` differs from a byte the model drives at a sampling
                                                         edge, write data sampled while the model drives read
                                                         data, an unknown bit in an unmasked write byte
==================================  ===================  ===========================================================

The refresh interval rule follows from 8,192 refreshes in 64 ms, one per 7.8125 µs, with up to nine
of them postponed. The controller stops the clock only in its reset, and the time in which the clock
stands is left out of that rule, because the refresh period rule covers it. For the period, every
AUTO REFRESH refreshes the next of the 8,192 rows of the part's own counter, which a memory reset
does not clear, and a row that has not been refreshed yet counts from the first AUTO REFRESH. An
ACTIVE is not taken as a refresh of its row. Limits in clocks count edges of ``sdram_clk``, so a
command before a memory reset and one after it must be as many edges apart as without the reset. The
testbench calls ``check_refresh_period`` at the end of every test. An unknown chip select, an
unknown command with chip select low, an interleaved burst, a reserved burst length, CAS latency or
mode bit, auto precharge with a full-page burst and BURST TERMINATE of an auto-precharge burst are
reported in the same way, because they are not modelled.

The part figures above are assumptions, the same as those of "SDRAM controller", Assumed part, and
the output delay of 5.4 ns is its access time and turn-off time at CAS latency 3 from the I/O timing
budget of that chapter. The output hold time (2.7 ns) and the turn-on time (1.0 ns) are not modelled.
The testbench has no pad or trace delays, which that budget counts at 3.4 to 5.9 ns on the way to the
part and back, so a word is held until the next one replaces it. With the hold time modelled, the
capture edge that the budget places would fall after the end of the word in a simulation without
those delays. The model therefore does not check the capture window, and it turns its output on
later than a real part, which hides contention at the start of a read. A violation is only reported,
and the stored data is not disturbed.

Note that 15 ns is exactly two clocks at 133.33 MHz, whereas the defaults of ``sdram_ctrl`` use three
clocks for tRCD and tRP. The self-test therefore sets ``T_RCD`` to one clock, the model's minimum less
one, and not to the controller's default less one, which the model would accept. tRC cannot be broken
alone with these figures, because tRAS plus tRP is also eight clocks, so sdram_model_rules breaks it
together with tRP.

Verilator simulates two states, and a net with two drivers reads as the OR of both. Contention is
therefore seen only on bits that the controller drives high against a low bit of the model, and an
unknown write bit only in a four-state simulator. Random data makes the first case visible in about
half the bits of every word.

``tb/unit/tb_sdram.sv`` drives the memory port as the DMA does. A write command is presented only
after all its words are in the write queue, whose head is ``mem_wr_data``, and every read word is
taken. The testbench builds the controller with ``POWER_UP_CYCLES`` shortened to the model's 2 µs
plus 20 cycles and every other parameter at its default, except ``T_RCD`` in the self-test.

sdram_reset_refresh runs for about 64.2 ms of simulated time and 50 s on one processor, because the
refresh that returns to a row refreshed before the reset comes only after the part's counter has
gone round all 8,192 rows, 58.9 ms after the release. Its time-out is 100 ms instead of 50 ms. That
refresh comes 8,184 intervals of 960 cycles after the initialisation, and the row has also waited
from its last refresh to the reset and waits for the burst that delays the returning refresh. The
first of these is largest when the reset comes just before the next refresh is due, one interval
after the last, so the reset is asserted 952 cycles after an AUTO REFRESH on an idle bus and not
just after one. Alternating 256-word bursts then run from three refreshes before the returning one
until it has been issued. The reset lasts 5 ms (``+reset_us``), about the longest memory reset that
keeps the refresh period ("SDRAM controller", Reset). The model reports the longest gap between two
refreshes of one row, and the test requires it to exceed the reset.

The run of ``flow/sim.sh sdram`` on commit 0cacc57 passed every SDRAM test with no model violation
and measured the figures below.

=====================  =====================================================================================
Test                   Result
=====================  =====================================================================================
sdram_random           26,270 words written and 32,132 read and compared, 83 refreshes, 32,136 checks passed
sdram_streams          SDRAM writes at 122.9 MB/s over the 200 µs window with 106 words still queued at its
                       end (125.0 MB/s offered), readout at 118.0 MB/s, record queue peak 311 of 2,048
                       words, readout queue never below its start level of 368 words
sdram_streams          97.2% data cycles with alternating 256-word bursts and refresh over 7,612 cycles,
                       against the 70% of the memory budget
sdram_reset            held command taken in the first cycle of ``mem_ready`` after both resets, 5,176
                       cycles after the release (365 before the read calibration), and the words written before each reset read back unchanged
sdram_model_rules      22 violations raised on purpose, each by its own sequence, none in the clean ones
selftest_sdram_trcd    33 violations, the first "tRCD before WRITE 1 clocks, 2 needed", and every data
                       word still correct
=====================  =====================================================================================

The SDRAM write rate lags the offered rate only by the words still queued when the window closes.

ADC serial port
~~~~~~~~~~~~~~~

``tb/unit/tb_adc_spi.sv`` drives ``adc_spi`` through its ports as the reset
controller's sequencer and the ADC_SPI register do, and models the ADC on SCLK,
CS_N and SDIO. The sequencer starts a frame only after the ``seq_done`` of its
last one, and never earlier than a registered sequencer would. The host starts a
frame only while ``reg_busy`` is low. The ADC model decodes every frame from the
pins and keeps the list of decoded frames. It answers a read with a random byte
after the instruction, changes SDIO after each falling SCLK edge and drives an
undefined bit for a random 0 to 4 cycles before each data bit. While it does not
drive, SDIO carries random bits.

A run is one of the following, drawn at random:

* a host start, then a sequencer start in the same cycle, around the end of the
  host frame, or in each of its 24 bits in turn at a random cycle of the bit,
* a sequencer start, then a host start placed in the same way,
* both starts in one cycle,
* 4,000 cycles of random traffic from both sides.

A quarter of the collision runs and half of the traffic runs are cut by a
control reset of 1 to 6 cycles at a random point, in mid-frame, with a frame
waiting, or idle. Three releases in four are followed by a start from one side
or both in the first cycle out of reset, and the next run starts no earlier than
250 cycles after the release. A run that has not settled 1,600 cycles after its
last start is reported and ended by a reset.

Every frame must reach the pins exactly once, whole, and in the order of its
start, with the sequencer's frame first when both start in one cycle. A frame
that passes over an earlier one is reported for each frame it passed. The
figures below are those of the port before per-side status was added, in
``clk_ctrl`` cycles.

=======================================  ==========  ==================================================
Rule                                     Limit       Between
=======================================  ==========  ==================================================
First rising SCLK                        5           CS_N falling and the first rising SCLK
SCLK period                              8           rising SCLK edges of one frame
SCLK high                                3           rising and falling SCLK
SDIO setup and hold                      4           a change of SDIO or of its drive and a rising SCLK
CS_N rising                              0           the 24th falling SCLK and CS_N rising
Frame due                                2 at most   the start, or the end of the frame ahead, and
                                                     CS_N falling
``seq_done``                             2 at most   CS_N rising after a sequencer frame and the one
                                                     ``seq_done`` pulse of that frame
``reg_busy`` set                         0           the host start and ``reg_busy`` set
``reg_busy`` clear                       1 at most   CS_N rising after the host frame and
                                                     ``reg_busy`` low
=======================================  ==========  ==================================================

SDIO must be driven at every bit of the instruction and of a write, and released
on the falling SCLK edge that ends the instruction of a read until CS_N rises.
Between frames SCLK is low and SDIO is not driven. ``seq_done`` is never set
after a host frame or for a second cycle. Outside a host read frame and the
cycle in which it ends, ``read_data`` equals the byte that the ADC returned for
the last host read, whatever the sequencer reads. During a reset CS_N is high,
SCLK low, SDIO released and ``seq_done``, ``reg_busy`` and ``read_data`` are 0,
and after it no frame reaches the pins unless it was started after the release.
The run fails unless a sequencer start met every SCLK bit of a host frame and
its last three cycles, and unless frames waited on both sides, both sides
started in one cycle and resets came in mid-frame and with a frame waiting.

The bench does not check the cycle in which ``adc_spi`` samples SDIO within the
bit, only that it samples after the ADC's output delay and before the next
falling SCLK edge. The timing window of "Clocks and resets", Serial port, at the
pads is not checked, and a frame started by a caller outside its rules (a
second sequencer frame before ``seq_done``, a host write while ``reg_busy`` is
set) is never driven.

Record stream model
~~~~~~~~~~~~~~~~~~~

``model/rtsa/record.py`` derives the records from a model run. ``steps_of`` takes the band samples of
both inputs as one step per sample time, and ``run_records`` takes the steps, the merged trigger events
and the REC_RELEASE writes (a sample time and a band mask) and returns every record, the outcome of
every event (record number, or all ones for none), the frozen intervals of every band and the final
fill counts. ``Record.stream`` gives the core's record stream (S0 to S4, D and E entries),
``Record.readout`` the words that readout sends (header, history and SDRAM words), and
``compare_words`` the mismatches between two word sequences. ``model/tests/test_record.py`` runs in
``make model-test`` with small buffer depths.

The following had to be decided to write the model, in the spirit of "Record path":

* a sample time is processed in this order: releases, post-trigger words of the open record, buffer
  writes, then events in arrival order, so the trigger sample is the last history sample and the
  post-trigger part starts with the next sample time,
* a release takes effect before the samples of its sample time, and a band released while its record
  is still in progress stays stopped until that record ends,
* the samples of an unusable frame are written and move the buffer position, but leave the fill count
  at 0,
* the first sample of a new epoch clears the fill count and then counts, so it is the first sample of
  the new history,
* a record is in progress up to and including its last post-trigger sample time, and an event in that
  sample time starts no record. The close and hold handshake of the hardware can take a few more
  clk_mem and clk_trig cycles, so a comparison must avoid events in the sample times just after a
  record ends,
* S2 carries the buffer position of the first recorded band. The bands of a narrow group can reach
  different positions when the host releases them separately, so the history is taken from each
  band's own last sample,
* the model has no back-pressure, so it never truncates a record, and a record still open at the end
  of the run has no end entry.

Top-level testbench
-------------------

``tb/tb_top.sv`` instantiates ``rtsa_top`` and a behavioural dual ADC
(``tb/adc_source.sv``). The ADC drives one sample per 4 ns on seven DDR lanes
per channel in the lane format of "Pins and banks", ADC lane format, with
the DCO centred in each bit. Every lane has its own skew of 0 to 0.3 ns, and
DCO B with its lanes lags DCO A by 0 to 3.9 ns. The ADC answers the serial
frames 0x000D0F (ramp on) and 0x000D00 (ramp off), which the testbench writes
to PATTERN_ON and PATTERN_OFF before it enables automatic alignment. The
25 MHz oscillator starts up to 100 ppm off and wanders within 100 ppm of its
nominal period against the ADC clock. The seed sets the skews, the oscillator, the start phases of the
behavioural CLKDIVF and PLL models and the reset times. The PLL model measures its reference period
afresh from the first two reference edges after its reset. It once carried the last edge before the
reset over, as happens when a board reset holds the datapath PLL while ``wclk_a`` still runs, and
then took the whole reset for one reference period. Its outputs gained one clk_dp cycle over a span
as long as the reset, after the capture had started, and the trigger latency after a board reset
came out 8 ns short.

The SDRAM model (``tb/sdram_model.sv``) sits on the SDRAM pins, and the PHY
model (``tb/phy_model.sv``) with the host model (``tb/host_model.sv``) on the
RGMII and management pins. The PHY's receive clock is 80 ppm off clk_tx and
drifts by 30 ppm more over 400 µs. Every register access of the testbench is a
REQUEST over UDP in a session that the host model opens, and an access
answered with a status other than OK counts as an error. A control reset ends
the session, and the testbench then repeats the access once the host has
opened again. The testbench shortens these parameters of ``rtsa_top``.

======================  ============  ============================================
Parameter               Testbench     Reason
======================  ============  ============================================
``POWER_UP_CYCLES``     286           the SDRAM model's power-up wait of 2 µs
                                      (``POWER_UP_NS``) plus 20 cycles
``PHY_RESET_CYCLES``    200           PHY reset of 3.2 µs
``EVENT_REPEAT``        256           one event every 4.1 µs, except in the
                                      full-size record_overlap case, which keeps
                                      the design's 50 ms so that its readout is
                                      paced as in the device
``REGION_LOG2``         22, or 10 in  regions of 1,024 words for the case that fills
                        the region    one
                        builds
======================  ============  ============================================

The host model repeats a REQUEST after 30 µs and a READOUT after 150 µs. After
the board reset the testbench sets the stable time to 8, writes the
configuration of the case from the model's ``config.json`` and applies it,
all while the ADC clock is still stopped, and then starts the ADC. The
configuration writes go as one request train with up to eight requests
outstanding (``request_train`` of the host model), and each of them must be
answered OK. The host port then takes about 1.3 µs per write, so the 532
writes of a wide configuration take 677 µs, against 2,086 µs one at a time.
Each configuration after the first sends only the registers that differ from
the previous one, since the shadow copy keeps the rest. With
``+config_loss=P`` the host model loses, duplicates and delays (by up to 30 µs)
P percent of the packets in each direction until the first configuration has
been applied. No CI case sets it, because every lost request costs a repeat
period. With 2% the configuration of top_wide_traffic_tone took 2,212 µs, and
the run and its comparison with the model passed. ``tb/check/top_case.py``
renders the case's stimulus into ADC samples and the configuration into
register writes.

A register access over the network takes about 3.6 µs, so timing limits are
measured on the register bus behind the arbiter. The testbench logs every
transaction there with its address, status, data and the clk_ctrl cycles from
request to acknowledge, and fails any request taken with a status other than
DOMAIN_IN_RESET while the control-domain view of its domain is in reset. A reset
alone is sent as a train of requests without waiting for the answers: the soft
reset, a read of a register of the domain, then after the hold the release and a
second read. The device executes them in order, and the second read reaches the
bus as soon as the port has answered the release, which is the earliest that
the host port allows. Note that a transmit reset discards every answer until
the release, and a receive reset drops every frame that arrives, the release
among them. The receive reset is therefore sent through the JTAG master
(``jtag_regbus``), and the host port cannot end a receive reset of its own
once it has started one.

The SDRAM model's ``violations`` count must be 0 at the end of every top-level
run, and the runs pass ``+verilator+error+limit`` so that a violation does not
stop the simulation. The host model's violations and the PHY model's transmit
FCS, preamble, gap and length errors must be 0 as well, except for one frame
that the transmit reset of the resets case or the board reset of the latency
case may cut ("Specification", Resets). The board reset holds the transmit
domain as well, and with the configuration sent as request trains it cut a
frame in top_narrow_latency on commit 28a6d2f. Frames that the PHY model saw
with TX_ER are dropped as a receiver drops them and counted apart. There may be
at most one for each memory reset that the testbench sends while a readout
streams, and none otherwise.

The testbench checks every word that reaches the core on both channels against
the samples driven at the pins, after locating channel A's first words in the
ADC stream after every capture restart. It writes a dump of what the core saw:
captured words with their timestamps, frame tags, band samples, engine and
arbiter events, ``trig_out`` edges with their times, applied configurations
with APPLY_FRAME, and resets. ``tb/check/compare_top.py`` then runs the model on
the captured words of every run between two capture restarts, using the epochs
that the frame tags carry, and compares every band sample and every event with
it. The following are left out of the comparison, because the model cannot
know them:

* frames marked unusable, whose replayed head is stale by design, and frames of
  epoch 0, whose windows were never written,
* events of a frame that did not reach the trigger engines whole, because a
  reset cut it.

The kept samples of an unusable frame must never raise an event, which the
checker tests in every run. At the end of every case the testbench silences
the ADC until the pipeline is empty and checks STATUS (channel B aligned, no
capture fault), FRAMER_STATUS (no overflow, peak fill above N/8 and within
N/4), TRIG_COUNT against the events seen since the last trigger reset, and
TRIG_TS and TRIG_BAND against the last event.

Trigger latency is measured from the time at which the rising DCO A edge of
the event's sample reached the pins (the timestamp mapped to a sample index)
to the rising edge of ``trig_out`` that the event caused. It is measured only
when the captured words place the timestamp in the ADC stream without doubt,
which excludes periodic stimuli.

Top-level tests
~~~~~~~~~~~~~~~

Every case runs in both variants (``top_wide_<case>``, ``top_narrow_<case>``),
and each run is followed by its comparison (``..._compare``).

.. list-table::
   :header-rows: 1
   :widths: 14 70 16

   * - Case
     - Checks
     - Covers
   * - traffic_pulse, traffic_chirp, traffic_tone
     - Pulses, chirps and tones straddling the thresholds, every band sample and event against the
       model
     - R4, R6
   * - latency
     - After power-up, then after capture, datapath, trigger and memory resets alone, a board
       reset, ADC clock loss and return and a second capture reset, at random times. Every band
       keeps one latency to the picosecond, and the bands of one input differ by 16 ns per
       round-robin position
     - R2, R13, R14
   * - resets
     - Each of the six domain resets alone in mid-traffic, in random order, as a request train. A
       read of a datapath, trigger, memory, transmit or receive register while the domain is held is
       answered DOMAIN_IN_RESET within 16 cycles, and the read that follows the release is answered
       OK within 200 cycles. Triggers resume. The transmit reset cuts at most one frame at the
       PHY, and every other frame of the run is good. The check used to allow no bad frame, and
       it failed whenever an EVENT or RESPONSE frame was leaving at the reset (SIM_SEED=2 on
       commit f47d435)
     - Resets
   * - clock_loss
     - Clock stopped during a long pulse. ``trig_out`` low within 5 µs and held low, STATUS shows
       the lost clock and the closed gate, EVENTS the loss, and a trigger-domain read is answered
       with an error. After the return the band table and TRIG_WIDTH read back unchanged without a
       write, EVENTS shows the return and triggers resume
     - Clock loss
   * - reconfig
     - A second configuration applied in mid-traffic. APPLY is followed at once by a train of
       status reads, a band table read, shadow writes and APPLY requests. A shadow write or APPLY
       between two status reads that both show busy must be answered BUSY, and the band table read
       is answered with the shadow value. An APPLY that arrives after busy has ended starts one
       more epoch with the same settings, which the dump records. Then the window of band 0 alone is rewritten and applied, and
       the other bands' windows read back unchanged. Every band sample and event against the model,
       with the epochs from APPLY_FRAME
     - R6, R10, R11
   * - first_frame
     - A strong signal in duration-1 bands, silenced exactly at a capture reset, a datapath reset
       and a clock loss. No trigger edge in the 20 µs after the restart
     - R12
   * - apply_restart
     - Every band disabled in the first configuration, and band 0 firing on every sample (thresholds
       0, duration 5) at another start bin in the second. Both ADC clocks stopped, the first
       configuration applied in HOLD, where busy must read clear at once, and the second written to
       the shadow copy. Its APPLY is sent half a frame hop after frame 0 of the restarted stream leaves
       the framer, and must reach the bus after frame 1 has taken the held epoch and before the first
       spectrum reaches the selectors. No engine event in a frame of the disabled epoch, one at the
       fifth band 0 sample of the first frame of the new epoch, TRIG_COUNT 1, and every band sample
       against the model with the start bin of its frame's epoch
     - R6, R10, Clock loss
   * - apply_trigger_reset
     - The same configurations in mid-traffic. The second is written, then APPLY, a trigger reset and
       its release go as one request train, so the trigger domain leaves reset about 2.5 µs after the
       APPLY, and at least five band 0 samples of the previous epoch must reach the engines after it.
       The same event and TRIG_COUNT checks
     - R6, R10, Resets
   * - clock_channel
     - Every band disabled, so the event queue holds only clock events. Channel A's clock and data
       stopped alone until HOLD and restarted until RUN, then the same for channel B. The host
       receives exactly one clock-lost and one clock-returned event for each stop, both naming the
       stopped channel
     - Clock loss
   * - record_tone, record_chirp
     - REC_LENGTH 300, two records read back with a release between them, every word against the
       record model
     - Record path
   * - record_rearm
     - Pulses, five records, each followed by a release of every frozen band. Before the third,
       fourth and fifth record a trigger, datapath and capture reset alone. The header's pretrigger
       length and every history word must match the model after the re-arm, after each reset and
       after the unusable first frame that follows it
     - R7, R12
   * - record_cut_trigger
     - REC_LENGTH 1,000. A trigger reset 13 to 15 µs into a record, then a clean record. A cut
       record carries the truncated and error flags and a length no larger than the words
       streamed before the cut, its SDRAM words are the model's first words, and its bands are
       still frozen after the readout
     - R3
   * - record_cut_group
     - REC_LENGTH 1,000. A record-group reset alone 13 to 15 µs into a record, a clean record,
       and then a capture reset alone in the same way, with the same checks
     - R3
   * - record_memory
     - REC_LENGTH 1,000. A memory reset 13 to 15 µs into a record, with REC_STATUS read while held
       and right after the release as in resets. The next record is read while a memory reset cuts
       the DATA stream, and the host asks again for the missing packets. A third record is clean
     - Resets, R3
   * - record_region
     - Built with ``REGION_LOG2`` = 10, REC_LENGTH 1,500, so a record fills its 1,016 words. It is
       closed as truncated without the error flag, with a length of exactly 1,016
     - Record path
   * - record_clock_loss
     - REC_LENGTH 4,000. The input is silenced at the record start, so that the event queue
       drains, and the ADC clock stops 70 µs later. The host receives the clock-lost,
       clock-returned and record-closed events, the last with the truncated and error flags. The
       next record is clean
     - Clock loss, R3
   * - deskew
     - Lanes given windows of their own at the pins (one lane of channel B without a clean tap in the
       narrow variant). The host program's deskew procedure sweeps taps 0 to 15 through the RGMII
       pins, with a control reset in the middle of one sweep. After it the ADC must be back on data,
       PATTERN_OFF must read 0 and every DELAY_TAP 0, or the tap in progress on the lanes of the sweep.
       A second sweep must centre every lane on its window, then 30 µs of traffic against the model
     - Lane deskew
   * - external_record
     - External source only, edges every 2.5 to 7.5 µs, records and releases with a trigger reset
       between them. Records against the record model, an edge on an open or frozen record signalled
       without a record, and the host's trigger events marked external
     - External trigger
   * - external_source
     - Eight random edges each under band triggers only, external only and both, four under none, and
       edges on the cycle of a band event. External events per edge, band events taken per source
       setting, and at least one cycle with both
     - External trigger
   * - external_latency
     - Edges 8 ns before the last clk_trig edge that still takes a sample time and at other places,
       after power-up, capture, datapath, trigger, memory and board resets, clock recovery and a second
       capture reset. The sample time taken, one pin-to-timestamp and one pin-to-output latency per
       placement, and no event from an edge during the clock loss or in the first clk_trig cycle after
       the trigger reset
     - External trigger, R2
   * - memcal_windows
     - 32 different read windows on the SDRAM pins (runs at tap 0 and tap 127, one-tap runs, two unequal
       runs), then a record of 300 sample times read back and compared with the model. Every MEM_CAL
       register and STATUS bit 11 against the widest run of each pin
     - Read calibration
   * - memcal_dead
     - The same windows with pin 13 never clean, then 40 µs of traffic. MEM_CAL of pin 13 reads tap 0,
       width 0 and bit 17, STATUS bit 11 is set, ``mem_ready`` is high and trigger edges follow
     - Read calibration
   * - memcal_ties
     - Runs of equal width, even widths, adjacent one-tap runs and a pin clean at all 128 taps, the
       calibration alone without configuration or ADC clock
     - Read calibration
   * - memcal_resets
     - Calibration at power-up, a memory reset with new windows, a memory reset whose calibration is cut
       by a third after the sweep has read some words, and new windows again. MEM_CAL reads not done
       during every reset, and every calibration is checked as above
     - Read calibration, Resets

Every record case also requires that a trigger event without a record (record
number all ones) reaches the host, and that every trigger event the host
receives carries the band, timestamp and record number that the arbiter
signalled.

A record case whose plan starts with a whole record (record_tone,
record_chirp, record_rearm, record_region) writes its REC_LENGTH after the
board reset, before the configuration, so that every record of the case takes
that length. REC_LENGTH is held on clk_ctrl and reaches the trigger domain once
that runs. The first record of these cases used to take the reset value of
4,096 sample times, because the write came after the first trigger, which made
it 16,384 words long in the narrow variant and the longest part of those runs.
In the wide variant record_tone and record_chirp now read records of about
300 words, one DATA packet each, and records of several packets are read in
the other record cases. A case that starts by cutting a record still writes
REC_LENGTH only when its plan starts, so the record that it cuts has the reset
length. The cut is timed from the step, whereas the record starts as soon as
the output gate opens, and a wide record of 1,000 sample times (32 µs) would
end about when the trigger reset of record_cut_trigger arrives, which it did
in one run.

Record comparison
~~~~~~~~~~~~~~~~~

The dump of a record case adds the arbiter's record number for every event,
the band-stream timestamp at each clk_mem edge on which frozen flags fall, the
edges of the trigger, record-group, datapath and memory resets, the REC_LENGTH
writes and every record as read back. At the end of the run the testbench calls
``tb/check/compare_record.py``, whose result counts as one check of the run. It
rebuilds the pretrigger buffers from the band samples of the dump, with the fill
count rules of "Record path", Fill count, and follows the record starts that the
arbiter signalled. Its band samples include those of a band-sample read that a
datapath reset overtook, which the trigger engines drop but the pretrigger
buffers and an open record take ("Specification", Resets). The dump lists them
apart, and ``compare_top.py`` leaves them out. When they were missing, a record
open across a datapath reset (narrow record_rearm, record 10) differed from the
model from the first of them on. The band samples themselves are compared with the model by
``compare_top.py`` in the ``..._compare`` run of the same dump, so the records
are compared with the model's band I/Q through them. For each record read back
it requires the header, every history word and every SDRAM word. These points
were decided for the comparison:

* a sample time of an unusable frame leaves the fill count at 0 and is not
  written, as "Record path" states. ``model/rtsa/record.py`` writes it and moves
  the buffer position, which changes nothing that readout sends,
* the writer restarts some cycles after the frozen flag falls on clk_mem, so each
  release takes the delay, from 4 sample times before that edge to 4 after it,
  that makes the records agree. A record whose history starts outside that
  window fails,
* an event within 10 µs after a record ends or after a release may or may not
  start a record, because the close and release handshakes take that long. Every
  other event must start a record exactly when no record is open and none of its
  bands is frozen,
* a record cut by a trigger, record-group or memory reset must carry the
  truncated and error flags, and its length may be anything up to the words
  streamed before the cut. A record that fills its region carries the truncated
  flag alone and exactly the region's words.
* a record that starts within 10 µs after such a reset may end early with the
  truncated flag alone, because the record FIFO shows no room until the DMA has
  closed the record that the reset cut ("Record path", Reset group). It does not
  block the start of the next record, which closes it in the model, and its length
  may be anything up to the words streamed before that start.

Self-tests
~~~~~~~~~~

===========================  ==========================================================================
Test                         Wrong input
===========================  ==========================================================================
selftest_framer_overflow     The framer's overflow output forced high
selftest_band_corrupt        One expected band sample changed
selftest_trigger_corrupt     The band of one expected event changed
selftest_compare_corrupt     One dumped band sample changed before the comparison
selftest_top_lane            Lane 3 of channel B inverted at the pins once the capture runs
selftest_net_models_corrupt  One IP header byte of a looped frame changed before its check
selftest_mac_counter         Three runts expected where two were sent
selftest_host_replay         The number of the third expected packet of delayed_duplicate changed
selftest_sdram_trcd          ``sdram_ctrl`` built with ``T_RCD`` of one clock, one below the SDRAM model's
                             minimum, so the model must count violations
selftest_top_sdram_timing    ``rtsa_top`` built with ``SDRAM_T_RCD`` of one clock, so the SDRAM model on
                             the pins must count violations in a top-level run
selftest_top_record_corrupt  One expected history word changed in the record comparison of a
                             short record case
selftest_external_corrupt    One expected event of the external trigger bench moved by a cycle
selftest_record_corrupt      Bit 0 of every expected sample word of the record bench inverted
selftest_rec_dma_corrupt     A wrong record number in the expected header of the record DMA bench
selftest_host_train_replay   The sequence number of the fourth expected packet of
                             train_answer_lost_behind_later changed
selftest_adc_spi_corrupt     Bit 0 of the sixth frame decoded by the ADC model of adc_spi flipped
===========================  ==========================================================================

Ethernet and host port testbenches
----------------------------------

The MAC (``rgmii_mac``) and the host port (``host_port``) are tested at the
RGMII pins by a PHY model and a host model, which the top-level testbench can
reuse. The host port is tested together with the MAC, so every packet crosses
the pins, the MAC and both clock domains of the port.

PHY model
~~~~~~~~~

``tb/phy_model.sv`` drives ``rgmii_rxc`` from its own 125 MHz clock and
receives on the device's transmit pins. The receive clock is placed a quarter
period after every data change, as a PHY with internal delay places it, and
its frequency is offset against clk_tx and drifts in a triangle around that
offset. Frames are sent with seven preamble bytes, the SFD and the FCS, and
with the gap that each frame asks for. On transmit the model samples
TX_CTL and TXD ``TX_DELAY_NS`` after each TXC edge and checks the preamble,
the SFD, the FCS, a length of at least 64 bytes and a gap of at least 12
bytes. Every good frame is passed to the host model without preamble and FCS.
While ``phy_rst_n`` is low the clock runs but no frame is sent. A small
clause 22 management slave answers on MDIO with 32 registers (register 2 reads
0x0052 and register 3 reads 0x5453) and counts reads, writes and malformed
frames.

=====================  ========  ============================================
Parameter              Default   Meaning
=====================  ========  ============================================
``PPM``                80        receive clock offset, also set at run time
                                 through the variable ``ppm``
``DRIFT_PPM``          30        amplitude of the drift around the offset
``DRIFT_PERIOD_NS``    400 µs    period of the drift
``TX_DELAY_NS``        2.0       sampling delay after each TXC edge
``PHY_ADDRESS``        1         management address
``HOLD_IN_RESET``      1         no frames while ``phy_rst_n`` is low
=====================  ========  ============================================

Each frame handed to the model can carry a bad FCS (``bad_fcs``), be cut to
a length before its FCS is computed (``cut_to``, for runts), raise RX_ER at
one byte (``error_at``) and ask for its own gap (``gap_bytes``).

Host model
~~~~~~~~~~

``tb/host_model.sv`` holds the package ``host_net_pkg`` and the module
``host_model``. The package encodes and decodes every packet of "Host
protocol", builds Ethernet, IPv4 and UDP headers with their checksums, checks
the headers of received frames, builds ARP frames and holds the two frame
queues between the PHY model and the host model. Because the queues are in
the package, a simulation contains one PHY model and one network host model.

The module keeps the host rules of "Host protocol": a random non-zero nonce
kept until ``start_host``, an OPENED taken only while opening, with its own
nonce and never with a lower reset count, one request outstanding and repeated
unchanged on its timer (or a train of them, below), a RESPONSE taken only with
its nonce, count and outstanding number, a new session after a SESSION answer,
a new tag for every readout with DATA kept by index, and events delivered in order and
acknowledged, with a lower number acknowledged again. A fault in a frame from
the device (a header, a checksum, a length or an event number ahead of the
expected one) is counted in ``violations``.

Its tasks form the interface that the top-level testbench uses. Status
``ST_TIMEOUT`` (0xFF) is never sent and means that no answer came within
``REPEAT_LIMIT`` repeats.

=====================================================  ============================================
Task                                                   Result
=====================================================  ============================================
``open_session(ok)``                                   session opened, repeating OPEN on its timer
``reg_write(address, data, status)``                   status of the response, or ``ST_SESSION``
                                                       when the session was lost and opened again
``reg_read(address, data, status)``                    read data and status
``register_access(write, address, wdata, rdata, st)``  either of the above, ``st`` being the status
``apply(status)``                                      writes APPLY, repeated under new numbers
                                                       while BUSY
``request_train(writes, addresses, values, st, rd)``   status and read data of every request of
                                                       a train
``readout(record, words, status, expected_words)``     record words, re-requesting from the first
                                                       missing packet when packets stop arriving
``wait_event(packet, limit_ns)``                       oldest delivered event, or null
``arp(mac, ok)``                                       MAC address of the ARP reply
``set_impairments(loss, duplicate, delayed, max_ns)``  loss, duplication and delay of packets in
                                                       both directions, in percent and ns
``start_host(nonce)``                                  host restart with a new nonce
=====================================================  ============================================

``request_train`` numbers its requests one after the other and keeps up to
``OUTSTANDING`` of them unanswered. When the timer expires without an answer to
the oldest one, it sends the train again from there, because the device drops
every number behind a lost request. A request whose answer was lost behind a
later answer has run with an unknown status, and it is sent once more under a
new number after the rest of the train, so a train may hold only requests that
can be repeated and reordered. ``train_repeats`` counts those. Eight outstanding
REQUEST frames fill 568 of the 2,048 bytes of the MAC's receive buffer, and
four already keep the host port busy. In top_wide_traffic_tone the
configuration took 1,044 µs with ``OUTSTANDING`` set to 2, and 677 µs with 4,
8, 16 or 24.

The length of a record is given by ``expected_words`` when that is not 0,
otherwise by its header ("Record path", Record header) when word 0 carries
version 1, and otherwise by the first packet of fewer than 361 words. The
variable ``data_loss_percent`` drops DATA packets only, ``keepalive_on``
enables the keepalive, and ``raw_mode`` hands every received packet to the
queue ``captured`` without acting on it.

=============================  =================  ==============================
Parameter                      Default            Meaning
=============================  =================  ==============================
``HOST_MAC``                   02:00:5E:10:00:01
``HOST_IP``                    192.168.10.1
``HOST_PORT``                  40,000
``DEVICE_MAC``                 02:52:54:53:41:00
``DEVICE_IP``                  192.168.10.10
``REPEAT_NS``                  50 ms              repeat of OPEN and REQUEST
``READOUT_REPEAT_NS``          200 ms             repeat of READOUT
``KEEPALIVE_NS``               1 s                keepalive when idle
``REPEAT_LIMIT``               40                 repeats before ``ST_TIMEOUT``
``OUTSTANDING``                8                  requests of a train without an
                                                  answer
=============================  =================  ==============================

``tb_host`` shortens these timers to 20 µs, 100 µs and 400 µs.

Benches
~~~~~~~

``tb/unit/tb_net_models.sv`` checks the models alone. The PHY is looped from
its receive pins to its transmit pins, frames of 0 to 1,472 payload bytes
must come back unchanged and back-to-back frames exactly 12 bytes apart, and
a bad FCS, a runt and a short gap must each be counted once. The host model
then runs against a behavioural device over a lossy network.

``tb/unit/tb_mac.sv`` drives ``rgmii_mac`` with the PHY model, a register
master, a random stall on ``rxf_ready`` and a frame source on ``txf``.

``tb/unit/tb_host.sv`` connects the PHY model, ``rgmii_mac`` and
``host_port``. Behind the register bus master it places the shell's decode,
which passes 0x00_1000 to 0x00_10FF to the port's own registers and
0x00_1100 to 0x00_11FF to the MAC, and a model of the other registers with a
random latency of up to six cycles. The model holds CORE_STATUS, APPLY with
apply-busy, REC_RELEASE and REC_STATUS with the held bands, the shadow band
table and window banks, and the trigger registers, and answers OK, BUSY,
BAD_ADDRESS and DOMAIN_IN_RESET as "Ports and registers" gives them. It logs
every executed access. A readout stand-in takes ``rdo_req``, holds
``rdo_busy`` for eight clk_ctrl cycles, checks the addresses and ports of the
context and writes whole packets with the descriptor layout of "Ports and
registers", Readout stream, into a 2,048-entry FIFO on a free-running
133.33 MHz clock. The FIFO is read on clk_tx and emptied by a transmit
reset or by a memory reset, which drops ``rdo_live`` for 20 clk_tx cycles. Its ``rdo_count`` lags the writes by two clk_tx cycles and never
exceeds the true fill. Events are one-cycle pulses on the ``ev_*`` inputs. A
control reset asserts the control, transmit and receive resets together for
16 clk_ctrl cycles and releases them in that order. ``EVENT_REPEAT`` is
1,250 cycles (20 µs).

Every bench drives its inputs 1 ns after a rising clock edge and samples
outputs at the falling edge. A process that resumes on a clock edge under
Verilator's timing mode can see values that the design updates on the same
edge, which first showed as false register and underrun failures.

Case replay
~~~~~~~~~~~

``tb/check/host_case.py`` flattens a case of ``tests/cases/protocol/host``
into a step file that ``tb_host`` reads with ``$fscanf``. Fields that a case
leaves out are not checked. Each case runs in its own simulation, because the
session and reset counts restart only at configuration. A packet to the device
is sent unimpaired, and the bench then collects what the device sends until
the expected number of packets has arrived (at most 200 µs) and 5 µs more, or
for 20 µs when nothing is expected. It compares every packet other than EVENT,
in order, with the step. DATA words are compared with the record that the case froze.
Steps map to the bench as follows.

=======================  ===============================================================
Step                     Bench action
=======================  ===============================================================
``freeze``               record stored in the readout stand-in, band marked held
``datapath_switched``    apply-busy cleared in the register model
``set_datapath_reset``   flag of the register model for a path held in reset, so APPLY ends at once
``set_trigger_reset``    trigger registers answer DOMAIN_IN_RESET
``control_reset``        control reset as above
``raise_event``          pulse on the source of the code, OVERFLOW on ``ev_dropped``
``event_timer``          EVENT copies collected over one ``EVENT_REPEAT`` period and
                         5 µs. Every copy must match, and none may come when the step
                         expects none
``check held``           held bands of the register model
host calls               run against a second ``host_model`` that is not on the network
=======================  ===============================================================

Every step of the thirteen cases maps, and the converter fails on a step it
cannot map. The host calls (``accept_opened``, ``accept_response``,
``accept_data``, ``accept_event``, ``request`` and ``readout``) check the host
model against the case, not the RTL. The device's event timer runs freely, so
EVENT copies that arrive during other steps are not compared.

Tests
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 62 16

   * - Test
     - Checks
     - Covers
   * - net_models
     - PHY loop, packet round trip, impairment counters, management slave, host model over a lossy
       network with 40 writes executed once and in order, a readout with lost DATA, three events
       and a control reset
     -
   * - mac, mac_slow_phy
     - PHY reset time and PHY_CONTROL, BAD_ADDRESS for a counter write, an unmapped and a misaligned
       offset. 39 frames of 64 to 256 bytes on the wire intact on ``rxf``, two bad-FCS frames (FCS
       and RX_ER), two runts and two oversize frames counted and dropped, a frame for another address
       passed. Frames of 1 to 1,514 bytes sent, padded and counted, 20 back-to-back frames at exactly
       12 bytes and 123.0 MB/s. A receive reset and a transmit reset in mid-frame, a counter read during
       each reset and in the first cycle after the receive reset, and a frame right after each. 60 back-to-back
       minimum frames with ``rxf`` held: delivered plus RX_OVERFLOWS equals sent, delivered frames
       whole and in order. MDIO read and write of the PHY model, BUSY while a frame runs, MDC half
       period. The PHY runs at +80 ppm (mac) and −100 ppm (mac_slow_phy), with drift
     - Resets
   * - host_case_<case>
     - The case replayed as above, for each of the thirteen cases
     - R8, R9
   * - host_traffic
     - ARP reply and ARP_REPLIES, a request inside a frame for another MAC address, with a bad IP
       header checksum, to another UDP port, for another IP address and with a bad magic never
       executed, OTHER_FRAMES 1 and BAD_PACKETS 2. 60 writes with 15% loss, 15% duplication and
       30% of packets delayed by up to two repeat periods, executed once each and in order at the
       bus. Five events (trigger, record closed, clock lost and returned, overflow) with 20%
       loss, delivered once and in order with their fields, HOST_STATUS queue empty and its
       overflow flag cleared. An unacknowledged event sent once per ``EVENT_REPEAT`` period (4 or 5
       copies in 4.5 periods, at least 0.99 of a period apart) and never after its EVACK. 60 window
       entries written and read back as request trains with 15% loss, 15% duplication and 30% delay:
       every status OK, the first execution of each write in train order, a second one only for
       each request sent again, and every entry read back as written. A record of 3,008 words read with 25% of DATA lost, a record that
       is not held. A control reset in mid-session, the host opening again, RESET_COUNT, and a
       restarted host numbering from 1
     - R8, R9
   * - host_rate
     - A record of 40 full packets read without loss, DATA payload rate and mean gap between
       DATA frames
     -
   * - host_resets
     - A transmit reset of 20 cycles in the fifth DATA frame of a 4,508-word readout: the readout
       FIFO emptied, exactly one bad frame at the PHY and the record completed by re-requests. A
       memory reset 400 bytes into a DATA frame after the third of a 3,308-word readout: exactly one
       frame cut with TX_ER and the record complete and equal to the one written. A receive reset of 40 cycles cutting the sixth request frame of 20 writes, which all execute
       once and in order
     - Resets
   * - selftest_net_models_corrupt, selftest_mac_counter, selftest_host_replay
     - See Self-tests
     -

Results
~~~~~~~

These figures come from ``flow/sim.sh net_models`` and ``flow/sim.sh mac`` on
commit 7c21fc4 and from ``flow/sim.sh host`` on commit 8fbabc8, whose bench
files differ from 7c21fc4 only in the event repeat check of host_traffic.

==============================  ====================  ===============================================
Test                            Checks                Figure
==============================  ====================  ===============================================
net_models                      169 passed, 0 failed
selftest_net_models_corrupt     168 passed, 1 failed  the planted failure
mac                             388 passed, 0 failed  20 frames of 1,514 bytes at 123.05 MB/s of
                                                      frame bytes, 12-byte gaps. 33 of 60
                                                      back-to-back minimum frames kept with ``rxf``
                                                      held
mac_slow_phy                    388 passed, 0 failed  as mac
selftest_mac_counter            387 passed, 1 failed  the planted failure
host_case_<case> (13)           6 to 27 passed each,
                                0 failed
host_traffic                    120 passed, 0 failed  after the lossy run the host had sent 114
                                                      packets and the bus had carried 68 requests,
                                                      61 of them for the 61 requests of that run
host_rate                       7 passed, 0 failed    119.64 MB/s of DATA payload, mean gap 12.0
                                                      bytes (commit 19d5f3b)
host_resets                     48 passed, 0 failed   one bad frame at the PHY, two READOUT requests
                                                      for the record
selftest_host_replay            13 passed, 1 failed   the planted failure
==============================  ====================  ===============================================

The host_rate figure comes from the CI run of ``make test`` on commit 19d5f3b,
after the DATA builder began to fetch the next descriptor while the last word of
a frame is sent. The DATA frames then leave at the 12-byte minimum gap, and the
payload rate of 119.64 MB/s meets both the 118 MB/s of the requirements and the
119.6 MB/s of "Host protocol", Device implementation. On commit 8fbabc8 the gap
was 16 bytes and the rate 119.33 MB/s.

Not checked
~~~~~~~~~~~

* The PHY model samples at fixed points, so the I/O timing budget of
  "Ethernet port" is not checked, and neither is the MDIO data timing around
  the MDC edge.
* The port's response to several hosts at once, the keepalive timer of the
  host model and the DATA frames of a readout replaced by a newer READOUT are
  not checked.
* EVENT copies outside ``event_timer`` steps of a case are not compared.

Host program tests
------------------

The host program is tested in ``host/tests`` by ``make model-test``, against
the loopback server that "Host program", Tests, describes. The deskew tests
below check the trigger source over the sweep ("Design review", R19). The
server logs every access that is made while the ADC sends its ramp, before or
after the access, with TRIG_SOURCE other than 0. A control reset returns
TRIG_SOURCE, TRIG_WIDTH and REC_LENGTH to their reset values, as for every
control-domain register. TRIG_SOURCE holds 0x31 (band triggers and the external
trigger on band 3) before each command, so a value written back without bits
7:4 is seen.

In every way the command ends while the device still answers, the source is
kept when TRIG_SOURCE is read and then written with 0 before the PATTERN_ON
frame, no access is logged with the ramp on and a source open, and the read
value is written back exactly once, after the first PATTERN_OFF frame that
follows the ramp.

.. list-table::
   :header-rows: 1
   :widths: 30 54 16

   * - Test
     - Checks
     - Covers
   * - test_source_closed_over_a_full_deskew
     - Exit status 0 and the source kept. A record held and an event queued before the command are
       neither released nor acknowledged
     - R19
   * - test_source_over_a_lossy_network
     - Taps 0 to 9 with 15% loss and 15% duplication, 0xC3 (narrow group 3, both sources) kept
     - R19
   * - test_source_after_a_lane_without_clean_tap
     - Lane A3 without a clean tap, exit status 1 and the source kept
     - R19
   * - test_source_after_a_capture_reset_in_sweep, test_source_after_a_device_error_in_sweep,
       test_source_after_a_signal_path_restart
     - EYE_COUNT answered DOMAIN_IN_RESET from the 200th read of the command, BAD_ADDRESS from the
       250th read, or LOSS_COUNT changed at the 300th read. The command stops with an error and the
       source is kept
     - R19, Resets
   * - test_source_left_at_reset_value_after_a_control_reset
     - Control reset at the 300th EYE_COUNT read and at a DELAY_TAP write. The write of 0 before the
       PATTERN_ON frame is the only TRIG_SOURCE write, no access with a source open and the ramp on
       comes before the reset, TRIG_SOURCE ends at 1, and the output says that it was left at its
       reset value
     - R19, Resets
   * - test_refused_start_leaves_source_alone
     - Sequencer in state 7, equal frames, both frames at their reset value 0 and a dwell below one
       ramp period. No TRIG_SOURCE access, read or write, and no frame
     - R19

On commit 68d12dd, which has the tests and the command as it was before the
change, ``python3 -m pytest -q host/tests`` closed with ``8 failed, 67
passed``. Every new test except the refusals failed on its first check,
because that command never writes TRIG_SOURCE (``TRIG_SOURCE writes []`` and
``assert [] == [0, 49]``, or ``assert [] == [0]`` after the control reset). The
other 66 tests passed. In the full deskew of the first test, 8,991 of the
9,012 logged accesses were made with the ramp on and TRIG_SOURCE at 0x31. The
refusal test passes on that command, which never touches TRIG_SOURCE.

The tests were also run by hand against a draft of the change on a copy, where
all 75 host tests passed, five times in a row for the deskew files. Each of
these edits of the draft made at least one of the new tests fail: the value
written back before the PATTERN_OFF frame, the write of 0 after the PATTERN_ON
frame, bits 7:4 dropped, the value written twice, the value written back after
a control reset, the reset message without TRIG_SOURCE, no write back after a
capture reset, and TRIG_SOURCE read before the refusal checks. A server that kept TRIG_SOURCE through a control reset made
the control reset test fail. The draft and the edits are not part of the
repository.

Not checked
~~~~~~~~~~~

* The server raises no trigger events during the sweep. It only logs the
  accesses made with the ramp on and a source open.
* A start refused after TRIG_SOURCE was written, such as an ADC serial port
  that stays busy at the PATTERN_ON frame, is not tested.
* A control reset between the write of 0 and the PATTERN_ON frame, or between
  the PATTERN_OFF frame and the write back, is not tested.
* The 1 µs in which a TRIG_SOURCE write and an event can meet ("Ports and
  registers", Concurrent requests) is not modelled.

Status
------

The top-level tests were last run with ``JOBS=4 ./flow/sim.sh top`` on commit
f7c99d4, which closed with ``72 passed, 0 failed`` in 33 min 43 s wall time
(113 min of processor time) on a shared machine. The same run on commit
aa2e1dc had closed with ``67 passed, 5 failed``. Before f7c99d4, the same
command on commit 28a6d2f closed with ``71 passed, 1 failed``, the failure being
the frame that the board reset cut in top_narrow_latency.

==========================  ========================  ========================  ================================
Test                        aa2e1dc                   f7c99d4                   Cause and fix
==========================  ========================  ========================  ================================
top_wide_latency            1,308 passed, 24 failed   1,337 passed, 0 failed    PLL model kept the last
                                                                                reference edge through its reset
top_narrow_latency          1,419 passed, 25 failed   1,441 passed, 0 failed    as above, then the frame that
                                                                                the board reset cut
top_narrow_record_memory    1,414 passed, 1 failed    1,416 passed, 0 failed    DATA frame sent with the words
                                                                                of an emptied readout FIFO
top_narrow_record_rearm     1,474 passed, 1 failed    1,391 passed, 0 failed    dump left out the samples
                                                                                recorded after a datapath reset
top_narrow_record_region    1,431 passed, 1 failed    1,425 passed, 0 failed    first record before REC_LENGTH,
                                                                                fixed by the request-train bench
==========================  ========================  ========================  ================================

After the board reset the wide bands kept 6,312.150 ns (0 and 2) and
6,328.150 ns (1 and 3), and the narrow bands 5,784.150 ns (0), 5,864.150 ns (5)
and 5,848.150 ns (12), as after every other restart. In top_narrow_record_memory
the memory reset cut one DATA frame with TX_ER and the record read back whole.
Since REC_LENGTH is now written first, top_narrow_record_rearm no longer has a
record open across its datapath reset. The dump change was therefore seen to
work only in a run of the same case with the bench of bd1f49b, before the merge
of the request-train bench, where record 10 (1,224 words, open across the
datapath reset, 158 dropped samples listed) equalled the model and the run
closed with ``1476 passed, 0 failed``.

The status below is that of one run of ``flow/sim.sh`` on commit 466565f,
which closed with ``71 passed, 0 failed`` for both variants in 3 min 25 s
wall time. Every test passed. No check failed except those planted in the self-tests, which pass because
each testbench reports its planted failure.

.. list-table::
   :header-rows: 1
   :widths: 60 10 30

   * - Tests
     - Count
     - Checks passed
   * - ``build_*`` (framer and spectrum at N = 512 and 8,192, band, trigger and top in both variants)
     - 10
     - build only
   * - framer_start, framer_gaps, framer_resync, framer_resync_cut, framer_full
     - 5
     - 2,141, 2,139, 1,869, 2,167 and 16,437
   * - spectrum_<v>_tone, spectrum_<v>_noise, spectrum_full
     - 5
     - 66 each, 34 at full size
   * - band_<v>_<stimulus>
     - 8
     - 140 each (wide), 102 each (narrow)
   * - trigger_hysteresis, trigger_duration, trigger_epoch, trigger_ties, trigger_straddle_wide, trigger_straddle_narrow
     - 6
     - 57, 62, 48, 52, 434 and 512
   * - top_wide_<case>
     - 8
     - 551 to 1,531
   * - top_narrow_<case>
     - 8
     - 611 to 1,587
   * - top_wide_<case>_compare
     - 8
     - 4,310 to 34,208
   * - top_narrow_<case>_compare
     - 8
     - 6,254 to 34,596
   * - selftest_framer_overflow, selftest_band_corrupt, selftest_trigger_corrupt, selftest_compare_corrupt, selftest_top_lane
     - 5
     - every check passed except the planted failures (1, 1, 1, 1 and 6)

The same run measured the figures below. Every band kept one trigger latency
over all resets of the latency test (power-up, capture, datapath, trigger and
memory resets alone, a board reset, ADC clock loss and return, and a second
capture reset) with random divider phases.

==========================================  =============================  ======================
Figure                                      Wide                           Narrow
==========================================  =============================  ======================
Framer peak queue fill, N = 8,192           1,026 of 2,048 samples
Trigger latency at N = 512                  6,312.150 ns (bands 0, 2),     5,784.150 ns (band 0),
                                            6,328.150 ns (bands 1, 3)      5,864.150 ns (band 5),
                                                                           5,848.150 ns (band 12)
Trigger latency at N = 8,192                to be measured at full size    to be measured at full
                                                                           size
``trig_out`` low after the ADC clock stops  0.057 µs                       0.067 µs
Requests refused while apply-busy           5                              5
==========================================  =============================  ======================

The narrow bands differ from band 0 by 16 ns per round-robin position (band 5
at position 5, band 12 at position 4 of input B), as "Specification", Trigger
latency, expects.

Earlier runs on the parents of that commit failed in four places. The window RAM port collision (a control-clock
write meeting the idle clk_dp read at address 0) was removed by enabling the
selector's read only while a band is read. The frame sequence number now
counts from the framing start, and a frame cut by a capture restart is
completed with zeros and marked unusable. The trigger engines now raise
``trig_ready`` 16 band samples into the unusable first frame, so the output
gate is open before the first usable sample, where it had opened one
clk_trig cycle too late for an event on that sample.

Planted faults
--------------

``tests/faults.tsv`` lists the faults that ``flow/faults.py run`` plants, one
at a time, in a copy of the tree. Each row names its file, the operator, the
line it changes and the check that must fail on it, and CI fails if any row
marked ``caught`` passes its check. A row whose change cannot alter any output
is marked equivalent, with its reason, and is not run. A row whose line is
rewritten follows it with the same operator, as F014 follows the refresh
enable of ``sdram_ctrl`` from ``running`` to ``scheduling`` since the read
calibration. F042, an equivalent row, was drawn on a line of the calibration
that has been rewritten since, and is left as drawn.

F018 sets ``end_early`` to 1 instead of 0 where ``CAP_TAKE`` opens a region in
``rec_dma``. It is equivalent against the capture states of the record DMA of
29ab99b, the last commit that changed ``rec_dma`` and the one in this tree,
because that value is never read. The two changes since b26c06b, on which the
row was first argued, are the registered ``rec_ready`` (092a928) and the
assertions that end the simulation (29ab99b), and neither touches
``end_early``, ``flag_truncated`` or the capture states. ``end_early`` reaches the outputs only through
``flag_truncated``, which is written into the region table and the header when
the header is taken in ``CAP_HEADER``. Every way from ``CAP_OPEN`` to
``CAP_HEADER`` passes a statement that either sets ``end_early`` from the end
entry (``end_seen``, which is cleared at the same open and set only together
with ``end_early``, a popped end entry in ``CAP_OPEN``, or an end entry in
``CAP_DISCARD``) or sets ``closing_cut`` or ``discarded``, either of which
marks the record truncated whatever ``end_early`` holds. A burst pop of an end
entry in the cycle of ``CAP_TAKE`` itself is overridden by the open's own
assignments, which come later in the same block.

Not covered
-----------

The design review's findings are each covered by the tests or runs that
"Design review" names. R1 is a floorplan matter, covered by the placement of
both variants, and R13 on the device by the crossing check after every routed
run ("Floorplan", Post-route crossing bounds), not by a simulation.

The latency test measures only the bands that the pulse stimulus fires (0 to
3 wide, 0, 5 and 12 narrow), and it runs at N = 512, so its figures are not
those of the product. The first-frame test cannot show that it would fail,
because no input marks a restart frame usable without a change to the RTL.
The spectrum unit test ties ``in_spoil`` low, so the clearing of the usable
bit of a frame cut by a capture restart is reached only in the top-level
tests and is not checked on its own. Forward transform, band and top-level tests at N = 8,192 beyond the two
full-size unit tests are not part of CI.
