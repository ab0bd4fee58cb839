Design review
=============

Before design work started, the plan was given to reviewers who had no part
in it and who received only the requirements and the plan. They worked
concrete cases through it step by step (rates, buffer depths, clock crossings,
resources and pins), recomputed its budgets and reported only the faults that
they could show, each with a failing case. That review gave R1 to R8. A later
reading of the corrected plan found six more cases, R9 to R14. The plan was
fixed for each of these rows. Later work that changes the architecture is
reviewed in the same way, and its findings are added here.

The external trigger, the ADC lane deskew support and the SDRAM read
calibration were built before they were reviewed. They were then reviewed in
the same way from the requirements, the architecture and this manual, which
gave R15 to R24. Each finding was read against the RTL, the host program and
the testbenches, and a finding that the RTL shows not to happen has no row.
Release 1.0 left the RTL unchanged for these rows. Since then R18, R19 and
R21 have been fixed, and a fix marked as proposed is not yet in the RTL or the
host program. The other rows give the fix as built or the correction made to
the documentation.

A finding is rated high when it breaks a requirement in normal operation or
after any reset, medium when it breaks one only after a configuration change
or under a specific load, and low when a document contradicts itself or the
design. The last column names the tests of "Test plan" and the run records
that now cover each row. A row marked open has no covering test or run yet,
and the reason is given. The frame timing, decimation counts, pretrigger
depths, memory and Ethernet bandwidth, pin counts, PLL frequency plans,
latency bound and spur estimate were recomputed in the first review and found
sound. The later review found the step table of the external trigger, the ADC
eye budget, the calibration timing and the tap-0 figures of the SDRAM read
capture sound.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Multipliers exist only in rows 10, 34 and 58, 52 in each. With both
       forward transforms in the lower corners, 52 multipliers lie below the
       centre line where 96 are needed. As built, the wide core needs 140
       (48 per forward transform, 18 per inverse transform with magnitude
       and 4 per selector, twice) and the narrow core 132, while rows 34 and
       58 hold 104.
     - high
     - Core regions are drawn from the resource rows. Each forward transform
       spans its side from about row 30 down, and the multipliers of row 10
       are reserved to the core. At least 36 of the wide core's multipliers
       come from row 10, so the core regions need 140 of the 156 sites.
     - "Floorplan", Regions: the core owns all 156
       multiplier sites, 48 per forward transform with eight from row 10,
       against 140 (wide) and 132 (narrow) in the synthesized complete design
       (run r6, "Full-size synthesis of both variants" in ``runs/``).
       "Floorplan", Block sites in use: every multiplier is bound
       before placement, the forward lanes along rows 58 and 34 on their own
       side and the band units along row 10, and with that binding both
       complete variants route ("Complete design, both variants, placed and
       routed" in ``runs/``, r10 to r14). Release run r23 (51a0acf) places
       both variants around one shell lock on four seeds, with only the core
       differing and the inverse transforms' block RAMs bound in row 22, and
       meets every clock on all four wide runs and on narrow seeds 1 and 3
       ("Release runs with the shell lock" in ``runs/``). The logic regions are drawn but not used,
       because the shell alone inside them missed three clocks.
   * - R2
     - At each reset, CLKDIVF and the ADC-side PLL dividers can start on a
       different edge. A capture FIFO started through a synchronizer then
       gains a cycle on some resets, and the board skew of DCO B can sit on
       that boundary. The trigger latency moves by 4 to 16 ns from one reset
       to the next.
     - high
     - Latency is defined from the timestamp of the completing band sample.
       The PLL runs on wclk_a with feedback from the clk_dp network, ALIGNWD
       aligns channel B, the capture FIFO starts reading from a word count,
       and the clk_trig boundary uses ``trig_phase``. The behavioural models
       start their dividers at a random phase.
     - top_wide_latency and top_narrow_latency at N = 512: one latency per
       band after power-up, each domain reset alone, a full reset and clock
       recovery, with random divider phases. At N = 8,192 the latency
       cases of ``flow/sim_full.sh`` passed in both variants on e941b69
       ("Full-size record and readout" in ``runs/``), after the first
       full-size run on b6634e0 had found an output edge 16 ns late after a
       trigger reset ("Full-size top-level runs" in ``runs/``).
   * - R3
     - The trigger domain is reset while a wide record streams into the record
       FIFO. Its Gray write pointer drops to 0 while clk_mem runs, so the DMA
       sees 2,616 words to read and drains stale RAM. The record never closes,
       and the freeze flag of band 0 clears while the host is reading it.
     - high
     - Every dual-clock FIFO is reset on both sides through a handshake. The
       packers, the record FIFO and the DMA capture channel form one reset
       group, and an open record is closed as truncated with its length and
       an error flag. Freeze state is owned by the readout side.
     - Record pipeline model ("Record path", Model check, faults 1 and 6
       and the case truncated_record), and in RTL top_<v>_record_cut_trigger
       and top_<v>_record_cut_group (a trigger, record-group and capture reset
       alone, each in mid-record, with the truncated and error flags, a length
       no larger than the words streamed, the model's first words in SDRAM,
       the bands still frozen after readout and a clean next record),
       top_<v>_record_memory and top_<v>_record_clock_loss.
   * - R4
     - A single dual-port spectrum RAM takes 4,096 writes spread over the
       3,072-cycle frame and 4,096 split reads within 2,048 cycles. That is
       8,192 accesses against 6,144 port cycles, and four ports while they
       overlap.
     - medium
     - Two spectrum RAMs. The transform owns both ports of the one it writes
       and the split both ports of the other, and they swap when a spectrum is
       complete.
     - spectrum_full (four consecutive frames at N = 8,192),
       spectrum_<v>_tone and spectrum_<v>_noise, and every top-level
       comparison.
   * - R5
     - Replaying the 2,048 overlap samples at four per clock takes 512 cycles,
       during which 1,024 new samples arrive. With a two-cycle overlap read the
       queue needs 1,028 entries, so a 1,024-entry queue overflows in every
       frame.
     - medium
     - Framer queue of 2,048 samples.
     - framer_full (peak fill 1,026 of 2,048 samples at N = 8,192, no
       overflow) and framer_start. selftest_framer_overflow shows that the
       overflow check can fail.
   * - R6
     - A narrow band is moved from a carrier at 0.5 of full scale to a quiet
       range, and its on threshold lowered from 0.8 to 0.01 of full scale, at
       one frame boundary. The new threshold meets about 60 µs of samples of
       the old band still in flight and fires. A window rewrite takes 32.8 µs,
       longer than a frame, so some frames use a mix of windows.
     - medium
     - Configuration epochs travel with the frame data, and each stage
       switches when the first frame of the new epoch reaches it. Windows have
       an active and a shadow bank. A new epoch starts with cleared trigger
       contexts and pretrigger fill counts.
     - top_wide_reconfig and top_narrow_reconfig, with every band sample and
       event compared against the model under the same epochs, and
       trigger_epoch.
   * - R7
     - Band 0 is released at t = 0 and triggers at 50 µs. Only 1,562 of its
       4,096 pretrigger entries are new, yet the other 2,534, written long
       before, are delivered as history. EBR keeps its contents, so the same
       happens after a reset or a clock recovery.
     - medium
     - Each pretrigger buffer keeps a fill count, cleared on re-arm, reset and
       reconfiguration and saturating at the depth. It is frozen with the
       buffer and reported in the record header.
     - Record pipeline model (fault 3 and the cases
       release_before_close_seen and trigger_on_rearm_edge), and in RTL
       top_<v>_record_rearm (five records with a release of every frozen band
       before each, and a trigger, datapath and capture reset alone before
       the last three, with the header's pretrigger length and every history
       word against the model).
   * - R8
     - The host sends register request 41 twice. The first copy is executed
       and answered, then 42 is executed, and then the delayed second copy of
       41 arrives. A device that remembers only its last response executes 41
       again and releases a buffer twice.
     - medium
     - Only the request numbered one above the last executed one is executed,
       a repeat of the last one is answered from the stored response, and
       every other number is dropped. Sequence numbers are 32 bits.
     - Host protocol model with loss, duplication and reordering ("Host
       protocol") and ``model/tests/test_host_protocol.py`` (delayed_duplicate
       and the check that a device keeping only its last response fails it).
       In RTL, host_case_delayed_duplicate replays the case at the RGMII pins
       of the MAC and host port, and host_traffic executes every request of a
       lossy, duplicating and reordering run exactly once and in order at the
       register bus.
   * - R9
     - Either end restarts and the host can no longer reach the register bus.
       A restarted host sends 1 to a device that expects 5,001, or a control
       reset clears the device's number while the host sends 5,001. The device
       drops every one of these requests.
     - high
     - A session-open exchange forms a new session identifier from a host
       value and a device value. Every request carries it, and a request with
       another identifier is answered with an error and never executed.
     - Host protocol model and ``model/tests/test_host_protocol.py`` with the
       cases host_restart, control_reset_mid_session and the stale cases, and
       in RTL host_case_host_restart, host_case_control_reset_mid_session and
       the host_case_stale_* replays at the RGMII pins of the MAC and host
       port.
   * - R10
     - The host writes the shadow configuration soon after an apply. The
       selector still reads the old bank for 50 to 74 µs after the apply, so
       the write lands in a bank that is in use, and a second apply in that
       time has no third bank to go to.
     - high
     - Apply-busy lasts until no stage can take an earlier epoch again,
       because each has switched or its domains were held in reset after the
       apply. Shadow writes and APPLY while busy are answered with an error
       and not executed. The band settings are held in two banks by epoch
       parity, so an apply never writes the bank of a frame in flight.
     - top_wide_reconfig and top_narrow_reconfig (five requests refused with
       an error across the busy time in each variant, bands against the
       model), and top_*_apply_restart and top_*_apply_trigger_reset, an
       apply right after a restart from a held path and a trigger reset
       right after an apply, with every frame's band samples and events
       against the settings of its own epoch.
   * - R11
     - The host changes the window of one band and applies. The other bands
       get back windows from two epochs earlier, because the shadow bank still
       holds what it held before the last swap.
     - medium
     - After every swap the newly active bank is copied into the new shadow
       bank through the clk_ctrl port, and apply-busy lasts until the copy
       has ended.
     - top_wide_reconfig and top_narrow_reconfig (the window of band 0 alone
       rewritten and applied, the others read back unchanged and compared
       with the model), and band_<v>_<stimulus>.
   * - R12
     - After a capture or datapath reset the first frame replays overlap
       samples from before the reset. A band with a short duration fires on
       them, and they count as pretrigger history.
     - medium
     - The first frame after any capture or datapath reset is marked
       unusable. The trigger engines and the pretrigger fill counts ignore it,
       and the trigger output can fire from the second frame.
     - top_wide_first_frame and top_narrow_first_frame, trigger_epoch,
       framer_resync and framer_resync_cut, and for the fill count
       top_<v>_record_rearm, whose records after a datapath and a capture
       reset start their history after the unusable first frame.
   * - R13
     - The capture FIFO reader samples a wclk word marker close to a clk_dp
       edge, so on some resets the read starts one cycle later and the trigger
       latency changes.
     - high
     - A read start rule and a PLL phase keep the sampling edge clear of the
       marker's arrival for both channels. The window is checked against the
       minimum and maximum routed delay, the clock skew and the DCO skew.
     - The latency tests of R2 in simulation. On the device, the crossing
       check after every routed run, whose window and phase rows hold the
       channel A write pointer and the ``trig_phase`` toggle between two
       clk_dp edges on their earliest and latest routed arrival with an
       assumed clock skew ("Floorplan", Post-route crossing bounds). It
       passed on every run of release run r23 (51a0acf), the pointer
       arriving at 3.71 to 6.12 ns and the toggle at 5.20 to 6.27 ns in 0.50
       to 7.50 ns ("Release runs with the shell lock" in ``runs/``).
       Channel B has no window, because its synchronizer decides nothing.
   * - R14
     - After a PLL lock clk_trig can rise on either of two clk_dp edges. Frame
       starts ignore that phase, so the trigger latency differs by 8 ns from
       one lock to the next.
     - high
     - The framer starts the first frame only on a clk_dp cycle with
       ``trig_phase`` = 1, skipping an input word when needed.
     - The latency tests of R2, whose random divider phases give both
       clk_trig phases, and framer_start (a leading word without
       ``trig_phase`` skipped).
   * - R15
     - After a trigger reset the trigger domain loads TRIG_SOURCE at the 8th
       to 10th clk_trig edge after ``rst_trig_n`` rises, because the release
       passes one synchronizer into clk_ctrl and the setting one back. A
       ``trig_in`` edge that the core sees from the 3rd edge, when its
       synchronizer has first gone low, up to that load is lost, but the case
       table named only an edge in the first cycle. A band event is not lost in this way, because
       the first band sample after the reset reaches the arbiter at the 11th
       edge at the earliest.
     - low
     - "Ports and registers", External trigger, gives the load as a bound and
       the lost edges as a case of its table.
     - Open. top_<v>_external_latency checks only that an edge in the first
       clk_trig cycle after the trigger reset gives no event, and the load was
       measured at the 8th edge alone (``JOBS=4 flow/sim.sh`` on 092a928).
   * - R16
     - TRIG_SOURCE is 0x32 in the wide variant (external trigger on band 3)
       with BAND_ENABLE of band 3 at 0, or names group 1 in the narrow
       variant with band 4 disabled. The documents did not say whether a
       disabled band has a sample time or a history. In the RTL the enable
       reaches only the trigger engine, and every band keeps its place on the
       band-sample stream and its history.
     - medium
     - "Ports and registers", External trigger, gives the outcome of the
       RTL. The edge takes the sample time of the disabled band and starts a
       record of it, or of its group, as for an enabled band.
     - Open. No top-level case points the external trigger at a disabled
       band. The narrow configuration disables bands 6 and 15, which are not
       the first band of a group.
   * - R17
     - A deskew is repeated with CONTROL bit 8 set, and lane A2 is clean over
       taps 30 to 60. At tap 40 another master sets and clears CONTROL bit 0.
       The realignment (PATTERN_ON frame, alignment, PATTERN_OFF frame and 64
       cycles, about 7 µs) falls inside the 1 ms dwell, so no EYE_COUNT read
       is refused. The ADC is on data for every later tap, A2 is set to tap
       34 of the run 30 to 39 instead of 45 and reported ok, and the lanes
       above it are reported without a clean tap or not measured. LOSS_COUNT
       is unchanged and the sequencer is in RUN at the end, so the command
       does not stop.
     - medium
     - Proposed: a sticky bit in EYE_COUNT that a capture reset sets and a
       write clears. The command checks it at every read and stops as it
       does on DOMAIN_IN_RESET.
     - Open. The host test "capture reset in a sweep" holds capture in reset
       from one read of the sweep on, so an EYE_COUNT read is refused.
   * - R18
     - The deskew command gets DOMAIN_IN_RESET during a capture soft reset
       with CONTROL bit 8 set and at once writes its PATTERN_OFF frame to
       ADC_SPI. If the reset ends within the 3.07 µs of that frame, the
       sequencer enters state 7 while the port is busy. Its PATTERN_ON frame
       is not sent, and it takes the end of the host frame for its own.
       Alignment runs on live data and fails after 65,536 cycles, or with two
       quiet inputs ends after eight chance agreements at a wrong word phase,
       so channel B's latency then differs from channel A's. A host cannot
       keep out of states 7 to 9 across a network round trip.
     - high
     - The serial port keeps a waiting frame and its own done or busy flag
       for each side. A frame that either side starts is sent once, the
       sequencer's first when both start in one cycle, and the sequencer is
       told only of the end of its own frame.
     - adc_spi and selftest_adc_spi_corrupt, written from the port's
       specification: 400 runs with sequencer starts at every bit of a host
       frame, host starts in sequencer frames, starts in one cycle and
       control resets with a frame waiting. Against the previous port the
       bench failed 1,997 checks, among them sequencer and host frames never
       sent and ``seq_done`` after a host frame.
   * - R19
     - Band 0 has a low threshold while the deskew command sweeps in RUN with
       the trigger output open. A lane outside its eye puts random bits into
       the samples, and the clean ramp has harmonics in every band, so events
       occur. ``trig_out`` pulses, and records start and hold bands and
       regions that the host must release. The documents did not say so.
     - medium
     - The command reads TRIG_SOURCE and writes 0 to it before the
       PATTERN_ON frame, and writes the saved value back once after the
       PATTERN_OFF frame in every ending in which the device answers. After
       a control reset it leaves the reset value and says so. A refusal
       before the first write leaves TRIG_SOURCE untouched. "Host program",
       ADC deskew, states what the host sees.
     - The host tests of ``host/tests/test_deskew_source.py`` against the
       loopback server, for every ending of the command ("Test plan", Host
       program tests). Open at the top level, because the testbench's own
       copy of the deskew steps does not write TRIG_SOURCE and no case checks
       ``trig_out`` during a sweep.
   * - R20
     - A device calibrates at *P* = 23.85 ns in the tracked spread of 22.15
       to 24.35 ns, finds taps 0 to 30 clean and is set to tap 15 (0.375 ns).
       After +0.5 ns of drift its setup margin is −0.125 ns, where tap 0
       would keep +0.25 ns. Centring a run that is cut off at tap 0 spends
       setup margin, and the delay line's own delay, 0 ns in the budget and
       0.1 ns in the simulation model, does not drop out of such a run but
       comes off the setup side.
     - high
     - Proposed: a run that starts at tap 0 sets its pin to the run's end
       less 56 taps (half the assumed 2.8 ns run), or to tap 0. Over the
       untracked spread the capture then closes for *P* up to 24.06 ns instead
       of 23.52 ns. The latest corner keeps the −0.25 ns of tap 0 that "SDRAM
       controller", I/O timing budget, gives.
     - Open. The budget is a calculation. The memcal cases give the pins
       windows of their own but no drift, and no run measures a setup
       margin.
   * - R21
     - 8,192 refreshes at 1,040 cycles take 63.8976 ms, 102.4 µs less than
       64 ms. A memory reset of length G restarts the 200 µs power-up wait
       and the refresh counter, and the eight initialisation refreshes make up
       62.4 µs, so the refresh schedule moves by G + 138 µs. A row refreshed
       just before the reset waits 64.04 ms + G, which exceeds the assumed
       part's period for every reset length.
     - high
     - The power-up wait runs once after configuration. A flip-flop without
       reset records its end, and after every later memory or board reset
       the controller deselects the part for 9 cycles (tRFC) and then issues
       PRECHARGE ALL, the eight refreshes, LOAD MODE REGISTER and the
       calibration. ``mem_ready`` follows 4,907 cycles after the release.
       ``REFRESH_CYCLES`` is 960, so 8,192 refreshes take 58.98 ms, and every
       row keeps 64 ms for a memory reset of up to 5.06 ms ("SDRAM
       controller", Refresh across a reset). A longer reset, such as a loss
       of clk_mem, can still lose SDRAM contents.
     - sdram_reset_refresh, written from the specification of the change:
       the wait after configuration and after a reset inside it, resets in
       mid-write and in the initialisation without the wait, idle refresh gaps
       of 960 cycles, and a 5 ms reset placed just before a refresh with the
       SDRAM model's 64 ms check of every row (longest gap 63.93 ms). It failed
       on the former controller with 649 rows past 64 ms. The top-level memory
       reset cases (top_<v>_record_memory, top_<v>_memcal_resets) run the
       restart without the wait.
   * - R22
     - ``rst_mem_n`` is asserted at any phase of clk_mem, and the registers
       that drive the writes of the region table, the frozen flags and the
       length counter clear at once, while the table, the flags and the
       counter have no reset. A reset 0.1 ns before the edge at which the
       length goes from 0x0003FF to 0x000400 can leave a mix of both values
       (0x0007FF or 0x000000), which the truncated close writes into the
       header and readout takes as the record's length. The same edge can
       split an open or a release between the frozen flags and the region
       state, or leave region state code 3.
     - high
     - Proposed: while clk_mem runs, the reset request is synchronized into
       clk_mem first and stops every write of the table, the frozen flags and
       the length counter two cycles before the asynchronous reset reaches
       the logic that feeds them.
     - Open. A zero-delay simulation cannot show the setup violation, and the
       crossing table lists the memory reset request into its synchronizer,
       not the cleared logic behind it.
   * - R23
     - A record word popped in cycle c is counted from edge c + 1, at which it
       is loaded into the DQ output register. A memory reset in the half
       period after that edge clears the register and stops the forwarded
       clock before it rises, so the part never takes the word. The length
       written into the table at edge c + 2 still counts it, and readout
       serves one stale SDRAM word as the last word of the truncated record.
     - high
     - Proposed: a word is counted two cycles after its pop. "Record path",
       Memory-domain reset, and "Ports and registers", Concurrent requests,
       state the count as built.
     - Open. top_<v>_record_memory compares every counted word with the
       model, but its reset is not placed in that half period.
   * - R24
     - Five statements of the manual did not match the design. The pin time
       of an external trigger's timestamp was given to within 16 ns and one
       band sample period, but t − m spans only P − 1 cycles, so the spread is
       32 ns (wide) or 128 ns (narrow). The samples at the ``trig_in`` edge are
       post-trigger samples only if REC_LENGTH reaches them, about 2,500
       sample times (wide) or 575 (narrow) at N = 8,192. The ADC lanes are
       not centred at taps 10 to 90. A lane that needs less than 0.58 ns of
       delay has its run cut off at tap 0, and a need of 0.25 ns gives taps 0
       to 33 and tap 16, not 10, with 0.305 ns on the worse side instead of
       0.455 ns. MEM_CAL follows the done flag through a two-flip-flop
       synchronizer and so changes at the second or third clk_ctrl edge
       after it, not two cycles after. The deskew command's section did not
       say that the command leaves the capture soft reset to the host.
     - low
     - Corrected in "Ports and registers", External trigger and Concurrent
       requests, in "Clocks and resets", I/O timing budget, and in "Host
       program", ADC deskew.
     - Open. No test measures the spread, the record length needed, the tap of
       a lane cut off at tap 0 or the delay of MEM_CAL.

Resource figures
----------------

The multiplier counts of R1 come from the built units, not from the unit
table of the requirements, which gives 36 multipliers to each forward
transform. The forward transform takes 48 (one complex multiply of four
MULT18X18D at each of the five twiddle stages of both lanes, at the
combination and at the split). nextpnr reported these figures for the complete
design of commit 658d5d2:

================  =======  ========  ========
Cell              Device   Wide      Narrow
================  =======  ========  ========
TRELLIS_COMB      83,640   61,663    59,948
TRELLIS_FF        83,640   60,313    59,936
DP16KD            208      152       146
MULT18X18D        156      140       132
================  =======  ========  ========

The wide core therefore uses 90% of the multipliers, against 69% in the
budget of the architecture.
