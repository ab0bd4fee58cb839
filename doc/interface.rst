Ports and registers
===================

This chapter lists what can be seen at the pins of ``rtsa_top``, at the
boundary between shell and core, and on the register bus. The behaviour behind
them is given in "Specification", and pin locations and banks in "Pins and
banks".

Top-level ports
---------------

Every LVDS input enters on the true pin of its pair (``_p``) in a 2.5 V bank,
with on-chip 100 Ω termination, and the complement pin is implied. All other
ports use LVCMOS33. Every SDRAM, RGMII and trigger I/O register is placed in
the I/O logic. The inactive level is driven while the unit behind a port is in
reset.

==================  ===  =====  ========  ===========  ========  ==============================================
Port                Dir  Width  Standard  Clock        Inactive  Meaning
==================  ===  =====  ========  ===========  ========  ==============================================
``adc_a_dco_p``     in   1      LVDS      (clock)                data clock of channel A, 250 MHz
``adc_a_data_p``    in   7      LVDS      DCO A, DDR             data pairs of channel A
``adc_b_dco_p``     in   1      LVDS      (clock)                data clock of channel B, 250 MHz
``adc_b_data_p``    in   7      LVDS      DCO B, DDR             data pairs of channel B
``osc_25m``         in   1      LVCMOS33  (clock)                local oscillator, 25 MHz
``rst_in_n``        in   1      LVCMOS33  async                  board reset, active low, pulled up
``sdram_clk``       out  1      LVCMOS33  clk_mem      low       SDRAM clock, 133.33 MHz
``sdram_cs_n``      out  1      LVCMOS33  clk_mem      high      chip select
``sdram_ras_n``     out  1      LVCMOS33  clk_mem      high      row address strobe
``sdram_cas_n``     out  1      LVCMOS33  clk_mem      high      column address strobe
``sdram_we_n``      out  1      LVCMOS33  clk_mem      high      write enable
``sdram_ba``        out  2      LVCMOS33  clk_mem      0         bank address
``sdram_addr``      out  13     LVCMOS33  clk_mem      0         address
``sdram_dqm``       out  4      LVCMOS33  clk_mem      all high  byte masks
``sdram_dq``        io   32     LVCMOS33  clk_mem      hi-Z      data
``rgmii_txc``       out  1      LVCMOS33  clk_tx       low       transmit clock, 125 MHz
``rgmii_tx_ctl``    out  1      LVCMOS33  clk_tx, DDR  low       transmit control
``rgmii_txd``       out  4      LVCMOS33  clk_tx, DDR  0         transmit data
``rgmii_rxc``       in   1      LVCMOS33  (clock)                receive clock from the PHY, 125 MHz
``rgmii_rx_ctl``    in   1      LVCMOS33  clk_rx, DDR            receive control
``rgmii_rxd``       in   4      LVCMOS33  clk_rx, DDR            receive data
``mdc``             out  1      LVCMOS33  clk_ctrl     low       PHY management clock
``mdio``            io   1      LVCMOS33  clk_ctrl     hi-Z      PHY management data
``phy_rst_n``       out  1      LVCMOS33  clk_ctrl     low       PHY reset, active low
``adc_sclk``        out  1      LVCMOS33  clk_ctrl     low       ADC serial port clock
``adc_cs_n``        out  1      LVCMOS33  clk_ctrl     high      ADC serial port select
``adc_sdio``        io   1      LVCMOS33  clk_ctrl     hi-Z      ADC serial port data
``trig_out``        out  1      LVCMOS33  clk_trig     low       trigger output, active high
``trig_in``         in   1      LVCMOS33  async                  external trigger input, rising edge
``led``             out  4      LVCMOS33  clk_ctrl     low       bit 0 heartbeat, bit 1 capture started,
                                                                 bit 2 ADC clock lost, bit 3 trigger output
                                                                 enabled
==================  ===  =====  ========  ===========  ========  ==============================================

The SDRAM clock enable is tied high on the board and has no port. ``trig_in``
is synchronized into clk_ctrl, where its level is shown in the shell STATUS
register and its rising edges are counted in TRIG_IN ("Clocks and resets",
Shell registers), and separately into clk_trig, where it triggers as described
under External trigger. Besides its own clock-domain register, ``trig_out`` is
forced low by a gate from clk_ctrl while an ADC clock is lost, and after every
start, capture fault and capture or datapath reset until the core raises
``trig_ready`` again. A trigger reset alone leaves an open gate open.

``trig_out`` changes only on rising edges of clk_trig, which the datapath PLL
locks to DCO A, so its edges fall on a 16 ns grid at a fixed offset from the ADC
samples. An edge reaches the pin one clock-to-pad delay after its clk_trig edge
(2.5 to 4.5 ns, the assumed figure of the "SDRAM controller" budget), and the
trigger latency measured in simulation leaves that delay out. A pulse lasts at
least one clk_trig period. When the gate closes, the register is cleared
asynchronously and the pin falls one clear-to-pad delay later, even with
clk_trig stopped.

``trig_in`` has no timing relation to any clock of the design. Its clk_ctrl
synchronizer is not locked to the ADC, so its level reaches STATUS 16 to 32 ns
after the pin and a rising edge is counted 32 to 48 ns after it, plus the input
pad delay. A high or low level is seen for certain only if it lasts at least
32 ns (two periods of clk_ctrl or clk_trig), and shorter pulses can be missed
by either synchronizer. TRIG_IN therefore counts edges that the trigger did not
take, and the host compares it with the external events to find them.

The PHY is held in reset for 10 ms after every control reset and then released
("Ethernet port"). The SDRAM pins are inactive until the controller's
initialisation starts ("SDRAM controller").

External trigger
----------------

An external trigger is a rising edge of ``trig_in`` taken by the core as a
trigger event of its own. It is sampled on clk_trig by a two-flip-flop
synchronizer in the shell (``u_trig_in_trig``), and the core detects the edge
and places it on the band-sample stream (``external_trigger``). clk_trig is
used because it is the clock on which the band events meet in the arbiter, and
because the datapath PLL locks it to the ADC, so the sampling edges keep the
same relation to the ADC samples after every reset and every lock. The clk_ctrl
synchronizer of STATUS and TRIG_IN is not locked to the ADC and is not used for
triggering.

An edge is not time-stamped with the cycle in which it arrives. It waits for the
next usable sample time of its band on the band-sample stream and enters the
arbiter three cycles after that sample, in the cycle in which an engine event of
the same sample would enter it. The event carries the sample's timestamp, so
the record that it starts freezes the same history, holds the same samples and
has the same header as the record of a band trigger on that sample time ("Record
path", Trigger sample). The band is set in TRIG_SOURCE. A wide record holds that
band, and a narrow record holds its aligned group of four, for which the event
names the first band of the group and waits for that band's sample time.

A band of one input has a sample on the stream every P clk_trig cycles, where P
is the input's band count (2 wide, 8 narrow). With ``trig_in`` first sampled
high at clk_trig edge m, and cycle k the period that starts at edge k:

==========================================================  =========================
Step                                                        Cycle
==========================================================  =========================
edge seen by the core                                       m + 1
sample time taken (sample of the band on ``smp_*``)         t, first usable one from
                                                            m + 1 to m + P
event at the arbiter                                        t + 3
``trig_event``, ``trig_record``, TRIG_COUNT                 t + 4
``trig_out`` at the pin                                     after edge t + 5
==========================================================  =========================

The output edge therefore follows edge m by 6 to P + 5 clk_trig cycles, which
is 96 to 112 ns wide and 96 to 208 ns narrow, plus the input pad delay and the
clock-to-pad delay of ``trig_out``. The timestamp names a sample that passed the
ADC pins one trigger latency of the band before that output edge, the latency
that the band's own triggers have after every reset kind ("Design review", R2).
The distance from the ``trig_in`` edge to the pin time of its timestamp
depends on the place of the pin edge before edge m (up to 16 ns) and on the
place of edge m among the sample times of the band, where t − m spans P − 1
cycles. It is therefore fixed to within one sample period of the band, 32 ns
(wide) or 128 ns (narrow):

   pin time of the timestamp = edge m + (t + 5 − m) · 16 ns − trigger latency of the band

The sample of the timestamp thus lies about one trigger latency before the
``trig_in`` edge. The samples at the edge are in the post-trigger part of the
record only if REC_LENGTH reaches them. At N = 512 that takes 195 sample times
(wide) and 45 (narrow), from the figures below. At N = 8,192 it takes about
2,500 and 575, from the band latencies of 79.9 µs (wide) and 73.6 to 73.7 µs
(narrow) measured on c5df427 (``./flow/sim_full.sh latency``, "Full-size
top-level runs" in ``runs/``), which the reset value of 4,096 covers. The
top-level testbench measures these figures at N = 512 with edges 8 ns before
edge m = t − 1, the latest edge that still takes sample time t:

=======  ====  ==================================  ================================
Variant  Band  Pin time of the timestamp, from     Output edge, from the ``trig_in``
               the ``trig_in`` edge                edge
=======  ====  ==================================  ================================
wide     3     −6,224.150 ns                       104 ns
narrow   8     −5,680.150 ns                       104 ns
=======  ====  ==================================  ================================

At N = 8,192 the band latencies of the full-size runs apply instead, and the
external trigger was not simulated at that size.

TRIG_SOURCE selects the sources (bits 1:0) and the external band (bits 7:4). Its
reset value is 1, band triggers only, so that a device behaves after reset as
one without an external trigger. It is held on clk_ctrl and sent to the trigger
domain with TRIG_WIDTH and REC_LENGTH after every write and every trigger
reset. An event less than 1 µs after the acknowledge of a write can be judged by
either setting, and every later event by the new one. After a trigger reset the
trigger domain accepts no event from either source until the setting has
arrived again, because the domain must never act on a source that the host has
not selected. The setting is loaded at the 8th to 10th clk_trig edge after
``rst_trig_n`` rises, because the release passes one synchronizer into clk_ctrl
and the setting one back, and each can take an edge more. In the four trigger
resets of each latency case (power-up, the trigger reset, the board reset and
the clock recovery) it arrived at the 8th (``JOBS=4 flow/sim.sh`` on 092a928).
The read start of the band-sample buffer passes a synchronizer that leaves
reset with the domain, so the first band sample after the reset is on
``smp_*`` after the 8th edge at the earliest and its event reaches the arbiter
after the 11th. A band event is therefore never refused for want of the
setting, but an edge before the load is lost.

Every band keeps its place on the band-sample stream and its pretrigger
history whatever its BAND_ENABLE holds, because the enable reaches only the
trigger engine. An external trigger on a disabled band, or on a narrow group
whose first band is disabled, therefore behaves as on an enabled one.

=========================================================  ==================================================
Case                                                       Outcome
=========================================================  ==================================================
Edge while TRIG_SOURCE bit 1 is 0                          no event and no count, TRIG_IN counts the edge
Band event while TRIG_SOURCE bit 0 is 0                    no event and no count
External event and band events in one clk_trig cycle       all counted, the external event is signalled and
                                                           considered for the record, the band events only
                                                           counted
Second edge before the first has taken its sample time     merged into the first
No usable sample time of the band within P cycles (a       edge dropped, no event and no count
datapath reset, the unusable first frame after a restart)
Edge while a record is open or the band is frozen          event signalled, time-stamped and counted, no
                                                           record (``trig_record`` all ones)
Edge during a clock loss                                   lost, because the trigger domain is held in reset
Level held high through any trigger reset                  no event, because the synchronizer comes out of
                                                           reset high and an edge counts only after a low
Edge after a trigger reset, before the source setting is   no event and no count, TRIG_IN counts the edge.
loaded (up to the 10th clk_trig edge after ``rst_trig_n``  In the first two cycles the synchronizer still
rises)                                                     holds its reset value of 1
Edge while the external band is disabled in BAND_ENABLE    event signalled, time-stamped and counted on the
(wide) or the first band of the group is (narrow)          sample time of that band, and a record of the band
                                                           (wide) or group (narrow) started with its history,
                                                           as for an enabled band
=========================================================  ==================================================

In one clk_trig cycle the external event is signalled rather than a band event,
because the engines keep their own state and the band events are counted,
whereas an external edge leaves no other trace in the core.

Core boundary
-------------

The core (``rtsa_core``) has the same ports in both variants.

==================  ====  =====  ========  ======================================================
Port                Dir   Width  Clock     Meaning
==================  ====  =====  ========  ======================================================
``clk_dp``          in    1      (clock)   datapath clock, 125 MHz
``rst_dp_n``        in    1      clk_dp    datapath reset, active low
``trig_phase``      in    2×1    clk_dp    1 in every clk_dp cycle that starts on a rising edge
                                           of clk_trig
``adc_valid``       in    2×1    clk_dp    a word of both channels is present
``adc_resync``      in    2×1    clk_dp    first word after the capture FIFOs started
``adc_a``           in    2×14   clk_dp    samples 2m and 2m + 1 of channel A
``adc_b``           in    2×14   clk_dp    samples 2m and 2m + 1 of channel B
``adc_ts``          in    64     clk_dp    timestamp of ``adc_a[0]``
``clk_trig``        in    1      (clock)   trigger clock, 62.5 MHz
``rst_trig_n``      in    1      clk_trig  trigger reset, active low
``trig_ext``        in    1      clk_trig  ``trig_in`` after the clk_trig synchronizer, high from a
                                           trigger reset
``clk_ctrl``        in    1      (clock)   control clock, 62.5 MHz
``rst_ctrl_n``      in    1      clk_ctrl  control reset, active low
``dp_in_reset``     in    1      clk_ctrl  control-domain view of the datapath reset
``trig_in_reset``   in    1      clk_ctrl  control-domain view of the trigger reset
``rb_*``            both         clk_ctrl  register bus, see below
``trig_out``        out   1      clk_trig  trigger output level before the I/O register
``trig_ready``      out   1      clk_trig  both trigger engines have processed 16 band samples
                                           of an unusable frame, or one of a usable frame, since
                                           the trigger or datapath reset
``trig_event``      out   1      clk_trig  one-cycle pulse per event
``trig_band``       out   4      clk_trig  global band of the event
``trig_source``     out   1      clk_trig  1 when the event came from ``trig_in``, valid with
                                           ``trig_event``
``trig_ts``         out   64     clk_trig  timestamp of the event
``trig_record``     out   32     clk_trig  record number started by the event, all ones when the
                                           event started no record, valid with ``trig_event``
``rst_rec_n``       in    1      clk_trig  record-group reset, trigger side, active low, also low
                                           whenever ``rst_trig_n`` is low
``rec_valid``       out   1      clk_trig  record stream entry present
``rec_kind``        out   2      clk_trig  0 sample, 1 start, 2 end
``rec_data``        out   32     clk_trig  record stream word
``rec_ready``       in    1      clk_trig  the record FIFO can take 16 more entries, from a
                                           flip-flop
``clk_mem``         in    1      (clock)   memory clock, 133.33 MHz
``rec_frozen``      in    16     clk_mem   frozen flag of every band, owned by the DMA
``rec_close``       in    1      clk_mem   toggles once for every record the DMA closes
``hist_rd_en``      in    1      clk_mem   history read
``hist_rd_band``    in    4      clk_mem   global band, with ``hist_rd_en``
``hist_rd_ptr``     in    12     clk_mem   buffer position, with ``hist_rd_en``; bits 11:10 are
                                           ignored in the narrow variant
``hist_rd_data``    out   32     clk_mem   sample word, three cycles after ``hist_rd_en``
==================  ====  =====  ========  ======================================================

``trig_phase``, ``dp_in_reset`` and ``trig_in_reset`` come from the shell.
``trig_phase``, ``adc_valid`` and ``adc_resync`` have one element per input,
each from a flip-flop of its own in the shell. Element 0 feeds input A
(``g_input[0]``) and element 1 input B, and no other part of the core reads
them. The two elements are equal on every cycle.
A ``dp_in_reset`` or ``trig_in_reset`` view goes low only after the domain
has left reset. Each view is a clk_ctrl flip-flop behind the reset
controller's own flag. It rises at the edge at which the request asserts the
domain's reset, and falls one cycle after the controller has seen the domain's
release.

The record stream has no back-pressure on single words. The packer writes an
entry only while ``rec_ready`` is high, and ends a record early, as truncated,
when ``rec_ready`` is low at a post-trigger sample. A record is five start
entries, the post-trigger sample entries and one end entry, in that order.

=====  ======  =====  =================================================================
Entry  Kind    Bits   Content
=====  ======  =====  =================================================================
S0     start   31:0   record number
S1     start   31:24  configuration epoch of the trigger sample
S1     start   19:16  first recorded band (the triggering band wide, 4g narrow)
S1     start   15:0   band mask of the record
S2     start   27:16  buffer position of the last history sample (the trigger sample)
S2     start   12:0   valid pretrigger length in sample times, at most the buffer depth
S3     start   31:0   trigger timestamp, bits 63:32
S4     start   31:0   trigger timestamp, bits 31:0
D      sample  31:0   band sample, I in bits 31:16 and Q in bits 15:0
E      end     0      1 when the packer ended the record early because ``rec_ready`` was low
E      end     31:8   sample entries sent
=====  ======  =====  =================================================================

Undefined bits are 0. A narrow record sends the four bands of every sample time
in band order. The history of every recorded band holds its samples with
timestamps up to and including the trigger timestamp, and the post-trigger
part starts with the next sample time, for every band of the record.

Record numbers start at 1 after configuration of the device, rise by one for
every record the packer starts and are never reset, so a number held in SDRAM
is never given to a second record. The history buffer position of band ``b``
counts its writes modulo the depth (4,096 wide, 1,024 narrow). The history
read port has no reset and can be read in any state of the trigger domain.

Register bus
------------

The register bus is a single-master bus on clk_ctrl. Registers are 32 bits
wide at byte addresses that are multiples of four.

===============  ===  =====  =============================================================
Signal           Dir  Width  Meaning
===============  ===  =====  =============================================================
``rb_req``       in   1      one-cycle request pulse
``rb_we``        in   1      1 for a write, valid with ``rb_req``
``rb_addr``      in   24     byte address, valid with ``rb_req``
``rb_wdata``     in   32     write data, valid with ``rb_req``
``rb_ack``       out  1      one-cycle pulse, exactly one per request, in any later cycle
``rb_rdata``     out  32     read data, valid with ``rb_ack``
``rb_status``    out  2      outcome, valid with ``rb_ack``: 0 OK, 1 BUSY, 2 BAD_ADDRESS,
                             3 DOMAIN_IN_RESET
===============  ===  =====  =============================================================

The master issues a new request only after the acknowledge of the previous
one. A request answered with a status other than OK has had no effect. The
status codes are those of the host protocol ("Host protocol", Statuses). The shell decodes
0x00_0000 to 0x00_FFFF and 0x01_0040 to 0x01_007F itself and passes every
other address to the core.
The bus has two masters, the host port, which executes the register requests
of the host protocol, and the JTAG master described below. An arbiter
(``rb_arbiter``) passes one request at a time to the bus. A request that
arrives while the other master's request is outstanding waits, and when both
masters wait, the grant alternates. Each master sees only its own acknowledge.

These rules hold for every register:

* an access to an unmapped address, a write to a read-only register and a
  read of a write-only register other than APPLY, which reads as 0, are
  answered with an error,
* undefined bits read as 0 and are ignored on a write,
* a read of a register in the datapath or trigger domain while that domain is
  in reset is answered with an error at once, without waiting for the domain,
* a request that the target domain does not answer, because its clock has
  stopped, is answered with an error after 64 clk_ctrl cycles for a core
  register and after 255 cycles for a shell register (TS_SNAP, EYE_COUNT).

The shell answers a misaligned address in its own range with an error. It
passes a core address on unchanged, and the core decodes the band table and
the window coefficients without address bits 1:0, so a misaligned access in
those two ranges reaches the register at the aligned address below it. A
misaligned address in the core control block is unmapped.

Statuses
~~~~~~~~

===================  =================================================================
Status               Returned for
===================  =================================================================
BUSY                 a shadow write, window write or APPLY while apply-busy, and an
                     ADC serial frame while the host's previous frame is waiting or
                     being sent
BAD_ADDRESS          an unmapped or misaligned address, a write to a read-only register
                     and a read of a write-only register other than APPLY, which
                     reads as 0
DOMAIN_IN_RESET      an access to a register of a domain that is in reset, or that does
                     not answer within its time-out because its clock has stopped
===================  =================================================================

JTAG access
~~~~~~~~~~~

The register bus can be reached through the device's JTAG port. The shell's
``jtag_regbus`` uses the JTAGG primitive with the two user instructions of the
ECP5 and ECP5-5G sysCONFIG usage guide. A request is shifted in with ER1 and
executed on the bus after Update-DR. Its answer is read with ER2, or with the
next ER1 scan, which shifts out the last answer while it shifts in the next
request. Every data register is shifted least significant bit first.

===========  =======  ===========  ===================================
Instruction  IR code  Scan length  Update-DR
===========  =======  ===========  ===================================
ER1          0x32     57 bits      request executed, unless refused
ER2          0x38     35 bits      no effect
===========  =======  ===========  ===================================

======  =====================  ======================================================
Bits    Request (ER1 in)       Answer (ER1 and ER2 out)
======  =====================  ======================================================
31:0    write data             read data of the last request
32      address bit 0          error, the last request had a status other than OK
33      address bit 1          done, the last accepted request has been answered
34      address bit 2          refused, the last ER1 update was not executed
36:35   address bits 4:3       status of the last request (ER1 only, since ER2 is
                               35 bits long)
55:37   address bits 23:5      0
56      1 for a write          0
======  =====================  ======================================================

An ER1 update is refused when the scan did not shift exactly 57 bits or when
done was 0, and a refused update leaves the last answer in place. A probe
therefore reads ER2 until done is 1 before the next ER1 update. Done passes
through two falling ``jtck`` edges, so the first ER2 scan after a request can
show 0 even for an answer that has arrived. A control-domain reset discards a
request in flight, after which the answer reads done with error set and data 0.
Test-Logic-Reset clears only the scan.

The scan side samples the TAP outputs on the falling edge of JTCK. It assumes,
as the simulation model does, that JTDI changes with the rising edge of TCK and
that the TAP takes JTDO on the falling edge. This has not been tried on a
board.

Shell registers
~~~~~~~~~~~~~~~

The shell registers occupy 0x00_0000 to 0x00_FFFF and are listed in the shell
register table of "Clocks and resets". They cover the per-lane delay taps
and eye monitors, the ADC serial port, the clock monitor with its stable time,
and the domain resets.

Core registers
~~~~~~~~~~~~~~

Reset values apply after the reset of the register's domain.

=================  ==============  ======  ======  ========  ==========================================================
Address            Name            Access  Reset   Domain    Meaning
=================  ==============  ======  ======  ========  ==========================================================
0x01_0000          CORE_STATUS     R       0       clk_ctrl  bit 0 apply busy, bits 15:8 applied epoch, bits 23:16
                                                             epoch in use by the trigger engine of input A
0x01_0004          APPLY           W       0       clk_ctrl  writing 1 to bit 0 applies the shadow configuration as a
                                                             new epoch, reads as 0
0x01_0008          TRIG_WIDTH      RW      16      clk_ctrl  bits 15:0, trigger pulse width in clk_trig cycles, 0 gives 1
0x01_000C          TRIG_COUNT      R       0       clk_trig  events since the trigger reset, modulo 2^32, each counted
                                                             even when another event of its cycle is the one signalled
0x01_0010          TRIG_TS_LO      R       0       clk_trig  timestamp of the last event, bits 31:0
0x01_0014          TRIG_TS_HI      R       0       clk_trig  timestamp of the last event, bits 63:32
0x01_0018          TRIG_BAND       R       0       clk_trig  bits 3:0, global band of the last event, bit 8 its
                                                             source (1 external)
0x01_001C          APPLY_FRAME     R       0       clk_dp    bits 31:0 of ``start_ts`` of the first frame that carried
                                                             the epoch in use
0x01_0020          FRAMER_STATUS   R       0       clk_dp    bit 0 overflow of input A, bit 1 overflow of input B,
                                                             bits 31:16 peak queue fill, larger of A and B
0x01_0024          REC_LENGTH      RW      4,096   clk_ctrl  bits 23:0, post-trigger sample times per record, 0 gives 1.
                                                             Sent to the trigger domain after every write and trigger
                                                             reset, and taken by a record when it starts
0x01_0028          TRIG_SOURCE     RW      1       clk_ctrl  bit 0 band triggers, bit 1 external trigger, bits 7:4
                                                             band of the external trigger (wide bits 5:4 used, narrow
                                                             bits 7:6 name the group). Sent to the trigger domain
                                                             after every write and trigger reset
0x01_0040          REC_RELEASE     W       0       clk_mem   bits 15:0, release the records of the bands whose bits are
                                                             set (shell, memory domain)
0x01_0044          REC_STATUS      R       0       clk_mem   bits 15:0 frozen bands, bit 16 record open, bit 17 event
                                                             queue overflow (the host port's flag), bit 18 the last
                                                             release named a band of the open record, bits 31:24
                                                             records dropped, saturating (shell, memory domain)
=================  ==============  ======  ======  ========  ==========================================================

The band table holds one group of registers per band ``b`` (0 to 15) at
0x01_1000 + 0x20·b. These are the shadow registers on clk_ctrl. They have no
reset and keep their contents through a control reset, while the active
configuration is cleared (every band disabled, epoch 0). In the wide variant
writes to bands 4 to 15 are acknowledged without effect and reads return 0.

=============  ==============  ======  =====================================================
Offset         Name            Access  Meaning
=============  ==============  ======  =====================================================
+0x00          BAND_START      RW      bits 12:0, start bin ``k0``, read back as written and
                                       taken modulo N by the selector
+0x04          BAND_ENABLE     RW      bit 0, band enabled
+0x08          BAND_THR_ON     RW      on threshold on the magnitude
+0x0C          BAND_THR_OFF    RW      off threshold on the magnitude
+0x10          BAND_DURATION   RW      bits 15:0, duration in band samples, 0 gives 1
=============  ==============  ======  =====================================================

The window coefficients of input ``i`` (0 for A, 1 for B) lie in the shadow
bank at 0x02_0000 + 0x1_0000·i + 8·(lb·M + m), for local band ``lb`` and bin
``m``. WIN_RE is at that address and WIN_IM at the next word. Each holds an
18-bit coefficient in bits 17:0, read back sign-extended to 32 bits. The index
lb·M + m runs from 0 to N/4 − 1 in both variants, and a higher index is an
unmapped address. Window RAM contents are not cleared by any reset.

REC_RELEASE, REC_STATUS and the other record registers from 0x01_0040 to
0x01_007F are decoded by the shell and served by the DMA on clk_mem, as listed
in "Record path". Every other address from 0x01_0000 up goes to the core.
Once apply-busy has cleared, the trigger engine of input B uses the same
epoch as that of input A, which CORE_STATUS shows. APPLY_FRAME is valid when busy is clear. After a
datapath reset it gives the first frame after the reset, which carries the
epoch then applied. The trigger pulse width is held on clk_ctrl and is sent to
the trigger domain again after every trigger reset.

Shell interfaces
----------------

The shell's units meet at the interfaces below. Every one is on a single clock,
and each clock crossing between them is an instance listed in the crossing table
of "Clocks and resets".

Memory port
~~~~~~~~~~~

The DMA (``rec_dma``) is the only master of the SDRAM controller (``sdram_ctrl``),
on clk_mem. A command moves a burst of 1 to 256 words inside one 512-word row.
Commands are executed in order.

=================  ===  =====  ================================================================
Signal             Dir  Width  Meaning
=================  ===  =====  ================================================================
``mem_cmd_valid``  in   1      command present
``mem_cmd_ready``  out  1      command taken in this cycle when both are high
``mem_cmd_write``  in   1      1 for a write burst
``mem_cmd_addr``   in   24     first word address
``mem_cmd_len``    in   9      words in the burst, 1 to 256
``mem_wr_pop``     out  1      ``mem_wr_data`` is taken in this cycle
``mem_wr_data``    in   32     next write word, the head of the DMA's write queue
``mem_rd_valid``   out  1      read word present, taken unconditionally
``mem_rd_data``    out  32     read word
``mem_ready``      out  1      initialisation and read calibration done, commands are taken from now on
=================  ===  =====  ================================================================

The DMA issues a write command only when every word of the burst is already in its
write queue, and a read command only when its readout queue has room for every word
of the burst, so the controller never waits on either. Word address bits 23:11 are
the row, bits 10:9 the bank and bits 8:0 the column, so consecutive 512-word blocks
fall in consecutive banks. The word at address ``a`` is bytes 4a to 4a + 3 of the
64 MB device.

Record FIFO
~~~~~~~~~~~

The record stream of "Core boundary" enters a dual-clock FIFO of 2,048 entries of
34 bits (kind and word) in the shell, written on clk_trig and read by the DMA on
clk_mem. ``rec_ready`` is high while at least 16 entries are free as the write side
sees them. The FIFO belongs to the record group and is reset as a whole.

Readout request
~~~~~~~~~~~~~~~

The host port (``host_port``) asks the DMA for the packets of a record through a
request and acknowledge bridge from clk_ctrl to clk_mem. A new request replaces the
one being served once the packet in progress has been queued whole.

===============  =====  ===================================================================
Field            Width  Meaning
===============  =====  ===================================================================
``record``       32     record number
``first``        32     first packet index
``packets``      32     number of packets, 0 for every packet to the end of the record
``context``      9×32   packet context, copied unchanged into every packet's descriptor
===============  =====  ===================================================================

The context holds what the host port needs to build the frame (addresses, ports,
session and tag) in a layout of its own, which the DMA never reads.

Readout stream
~~~~~~~~~~~~~~

The DMA writes packets into the readout FIFO, 2,048 entries of 33 bits (a descriptor
flag and a word) from clk_mem to clk_tx, and the host port reads it. A packet is
twelve descriptor words followed by its record words.

====  ===================================================================
Word  Descriptor content
====  ===================================================================
0–8   context of the request
9     record number
10    packet index
11    bits 23:16 status (0 OK, 5 NO_RECORD), bits 15:0 record words that follow
====  ===================================================================

A packet always enters the FIFO whole before the DMA writes the next one. The host
port starts a frame only when the FIFO holds the whole packet, so the frame is sent
without a gap. The readout FIFO is reset as a whole by either the memory or the
transmit domain reset. Its read side, on clk_tx, shows the head entry.

===============  ===  =====  ================================================================
Signal           Dir  Width  Meaning
===============  ===  =====  ================================================================
``rdo_valid``    out  1      the head entry is present
``rdo_desc``     out  1      the head entry is a descriptor word
``rdo_data``     out  32     the head entry's word
``rdo_count``    out  12     entries present as the read side sees them
``rdo_live``     out  1      the read side is out of reset, low from a reset of either side
``rdo_pop``      in   1      the head entry is taken in this cycle, only while ``rdo_valid``
===============  ===  =====  ================================================================

Ethernet streams
~~~~~~~~~~~~~~~~

The MAC (``rgmii_mac``) hands received frames to the host port on clk_ctrl and takes
frames to send on clk_tx, one byte per cycle. A frame runs from the destination
address to the end of the payload, without preamble and FCS.

===============  =========  ====  ========================================
Signal           Clock      Dir   Meaning
===============  =========  ====  ========================================
``rxf_valid``    clk_ctrl   out   byte present
``rxf_data``     clk_ctrl   out   8 bits, frame byte
``rxf_last``     clk_ctrl   out   last byte of the frame
``rxf_ready``    clk_ctrl   in    byte taken when both are high
``txf_valid``    clk_tx     in    byte present
``txf_data``     clk_tx     in    8 bits, frame byte
``txf_last``     clk_tx     in    last byte of the frame
``txf_ready``    clk_tx     out   byte taken when both are high
===============  =========  ====  ========================================

Only frames with a good FCS and of 64 to 256 bytes on the wire, FCS included, reach
``rxf``, whole and in order of arrival, with any destination address. The host port
filters addresses. After the first byte of a frame is taken, the sender must have a
byte ready in every cycle in which ``txf_ready`` is high, up to ``txf_last``. The MAC
adds preamble, padding to 60 bytes and the FCS, and keeps the 12-byte gap.

Events
~~~~~~

Events reach the host port on clk_ctrl as one-cycle pulses with their fields. The
shell carries the trigger and record events across their clocks through request and
acknowledge bridges. An event that arrives while its bridge is busy is dropped and sets
the event overflow flag, and the trigger itself is still counted in TRIG_COUNT.

================  ===========  ========================================================
Event             Source       Fields
================  ===========  ========================================================
trigger           core         band, timestamp, record number (all ones for none), source
record closed     DMA          record number, first band, truncated and error flags
clock lost        monitor      channel
clock returned    monitor      channel
================  ===========  ========================================================

Concurrent requests
-------------------

Where two requests can meet on one address or resource, the outcome is given
here, or the order is stated to be free.

=================================================  ================================================================
Requests that meet                                 Outcome
=================================================  ================================================================
DELAY_TAP write while the tap of its lane is       answered OK at once. The step in progress ends (eight clk_ctrl
still stepping                                     cycles per step), and the tap then moves one step at a time from
                                                   where it stands to the new target. Bit 31 reads 1 until the tap
                                                   equals the target
DELAY_TAP write to one lane while another lane     answered OK at once with the new target. The lanes are served in
steps                                              turn, each until its tap equals its target, so the tap of the
                                                   written lane starts to move only when its turn comes, and bit 31
                                                   reads 1 meanwhile
EYE_COUNT read while the counter runs              order free. The answer is the count at the word clock edge that
                                                   takes the request, and a mismatch in a later word is counted for
                                                   the next read
EYE_COUNT write and a mismatch of that lane in     the lane is cleared and that mismatch is not counted
one word clock cycle
EYE_COUNT access while the tap of its lane steps   executed. The words captured while the delay moves are counted
                                                   like any other, so the host clears the count only once DELAY_TAP
                                                   bit 31 reads 0
EYE_COUNT access while the ADC clock is lost       DOMAIN_IN_RESET, at once when the sequencer has already seen the
                                                   loss, because the capture domain is then held in reset, and
                                                   otherwise when it sees it, within the 255-cycle time-out. The
                                                   reset clears the counters, which count from 0 after the return
Capture reset during a deskew sweep                taps and targets are kept and the eye counters are cleared.
                                                   EYE_COUNT is answered DOMAIN_IN_RESET while the domain is held
Control reset during a deskew sweep                every target is cleared and every tap loaded with 0, and the
                                                   request in flight is discarded. The ADC is not reset and stays
                                                   on its ramp until the host sends the PATTERN_OFF frame ("Clocks
                                                   and resets", Resets during deskew)
MEM_CAL or STATUS bit 11 read during the read      answered OK from the shell, without the memory domain. Both read
calibration or a memory-domain reset               0 from the second or third clk_ctrl edge after the memory reset
                                                   is asserted until the second or third after the calibration has
                                                   ended, because the done flag reaches clk_ctrl through a
                                                   two-flip-flop synchronizer. Before that the previous results
                                                   are read, which do not change until the initialisation has ended
Register access during the read calibration        answered normally. The memory domain is out of reset, so the
                                                   record registers are served by the DMA and a REC_RELEASE takes
                                                   effect
Memory-domain reset while a record word is being   the word counts in the ``length`` of the truncated close, because
written                                            the count follows the controller's pop. A reset in the half
                                                   period after the clk_mem edge that loads the word into the DQ
                                                   output register stops the forwarded clock before the part takes
                                                   it, and readout then serves a stale SDRAM word as the last word
                                                   ("Design review", R23)
Trigger after a memory reset, before               the record starts, takes its region and freezes its bands, and
``mem_ready``, with no record open at the reset    its words wait in the record FIFO. A record longer than the FIFO
                                                   holds ends early and is closed as truncated without the error
                                                   flag after ``mem_ready`` ("Record path", Memory-domain reset)
Trigger after a memory reset, before the record    the record starts without a post-trigger word, because the
that the reset cut has been closed                 record FIFO is held in reset until that close, and it is closed
                                                   as truncated with a length of 0 after it ("Record path",
                                                   Memory-domain reset)
READOUT before ``mem_ready`` after a memory reset  served. The descriptor, header and history words of a packet are
                                                   queued at once and its SDRAM words from ``mem_ready`` on. The
                                                   host port sends only whole packets, so a packet that holds SDRAM
                                                   words leaves after ``mem_ready``
Shadow write (band table or window) while          error, not executed, shadow unchanged
apply-busy
APPLY while apply-busy                             error, not executed, epoch unchanged
Window read while apply-busy                       held while the bank copy runs, then answered, with the window
                                                   of the previous epoch before the copy and of the applied epoch
                                                   after it
Band table read while apply-busy                   answered with the shadow value
Register read of a domain in reset                 error at once, no access made
Register access in the first cycle after the       answered normally
control-domain view of a reset ends
Write to a read-only register, or read of a        BAD_ADDRESS for a core register, DOMAIN_IN_RESET for a record
write-only one, while its domain is in reset       register
Host port and JTAG requests in one cycle           both executed, one after the other, order free
ADC_SPI write while the sequencer starts or        answered OK, the host frame is sent right after the sequencer
sends PATTERN_ON or PATTERN_OFF                    frame, and ADC_SPI bit 31 stays set until the host frame has
                                                   ended
Sequencer frame started while a host frame is      the sequencer frame waits and is sent right after the host
being sent                                         frame, and the sequencer is told only of its own frame's end
Sequencer read frame                               ADC_SPI bits 7:0 unchanged
JTAG update while its previous request is          refused, not executed, refused bit set
unanswered
APPLY while the datapath or the trigger domain     executed, busy lasts until the first frame of the restarted stream
alone is in reset                                  has reached both engines
APPLY while the datapath and trigger domains are   executed, busy ends within 40 clk_ctrl cycles and the bank copy runs
both in reset                                      behind it
Window access or APPLY during that copy            held and acknowledged after the copy has ended
TRIG_WIDTH write during a pulse                    a pulse that starts or restarts within 1 µs after the
                                                   acknowledge has either width, every later pulse has the new one,
                                                   and a pulse in progress keeps the width it started with
REC_LENGTH write while a record is in progress     the record keeps the length it took at its start, and a record
                                                   that starts within 1 µs after the acknowledge takes either length
Event while the record bands are frozen or a       event signalled, time-stamped and counted, no record (see
record is in progress                              "Record path")
Readout against a capture in progress              see "Record path"
Two bands of one input with one timestamp          events in consecutive clk_trig cycles, lowest band first
Events of both inputs in one clk_trig cycle        both counted (TRIG_COUNT + 2). One event is signalled, that of
                                                   the lowest global band, which goes to TRIG_BAND and is
                                                   considered for the record
Event during a pulse on ``trig_out``               the pulse restarts, with no new edge
External event and band events in one clk_trig     all counted, the external event is signalled and considered
cycle                                              for the record (see External trigger)
TRIG_SOURCE write against an edge or band event    an event within 1 µs after the acknowledge is judged by
                                                   either setting, every later one by the new setting
Host window write against the selector's read      no conflict, the host writes the shadow bank and the selector
                                                   reads the active bank
Bank copy against host window access               writes refused with an error while busy, reads held until the
                                                   copy has ended
Event during a read of TRIG_TS_LO, TRIG_TS_HI      order free, each register is read as it stands, so the host
and TRIG_BAND                                      reads TRIG_COUNT before and after and repeats on a change
=================================================  ================================================================

The host protocol keeps at most one register request in flight and answers a
repeated request from its stored response, as described in "Host protocol".
