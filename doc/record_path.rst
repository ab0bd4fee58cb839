Record path
===========

Every band writes its samples into a pretrigger buffer on clk_trig. A trigger
stops the buffers of the recorded bands, so that they hold the history before
the trigger, and the record packer streams the samples after the trigger
through the record FIFO to the DMA, which writes them into an SDRAM region on
clk_mem. The buffers stay frozen, and the region stays held, until the host
has read the record and releases it. One record is in progress at a time. A
trigger that cannot start a record is still signalled, time-stamped and
counted.

Record words
------------

A record is made of 32-bit words. A sample word holds the band's complex
sample as two 16-bit two's complement values.

=====  ======  =====================================
Bits   Field   Meaning
=====  ======  =====================================
31:16  I       in-phase part
15:0   Q       quadrature part
=====  ======  =====================================

A wide record holds one band. A narrow record holds the four bands of the
aligned group, one word per band for every sample time, lowest band first.

Record header
~~~~~~~~~~~~~

The DMA writes an eight-word header at the start of the region when the record
closes.

====  =====  ====================  =========================================================
Word  Bits   Field                 Meaning
====  =====  ====================  =========================================================
0     31:24  ``version``           1
0     23:2                         reserved, 0
0     1      ``error``             the record was cut by a reset of the record group
0     0      ``truncated``         fewer post-trigger words than programmed
1     31:0   ``record``            record number, as in the trigger event
2     31:0   ``timestamp_hi``      trigger timestamp, bits 63:32
3     31:0   ``timestamp_lo``      trigger timestamp, bits 31:0
4     31:16  ``band_mask``         bit ``b`` set for every recorded band ``b``
4     15:0                         reserved, 0
5     31:0   ``pretrigger``        valid pretrigger length in samples per band
6     31:0   ``length``            post-trigger words written to SDRAM
7     31:16  ``epoch``             configuration epoch of the trigger sample
7     15:0                         reserved, 0
====  =====  ====================  =========================================================

Readout sends the header, then ``pretrigger`` sample times of history from
the frozen buffers (oldest first), then ``length`` words from SDRAM. The
error flag is only set together with the truncated flag, and ``length``
counts only the words that reached SDRAM.

Pretrigger buffer
-----------------

Each band has a circular buffer of 4,096 (wide) or 1,024 (narrow) sample
words, which is 131 µs of band samples. The writer on clk_trig writes one
word per band sample and advances its write pointer. The second port is read
by the readout engine on clk_mem.

History RAM
~~~~~~~~~~~

The band-sample stream of an input carries one sample per clk_trig cycle,
round-robin over the input's bands, so the buffers of all bands of one input
share a single 8,192 × 32 RAM (``ram_sdp``, 16 EBR). The word of local band
``l`` at buffer position ``p`` is at address l·D + p, where D is the depth.

=======  ===============  =====  ====================  =====================
Variant  Bands per input  Depth  RAM address           EBR, both inputs
=======  ===============  =====  ====================  =====================
wide     2                4,096  ``{l[0], p[11:0]}``   32
narrow   8                1,024  ``{l[2:0], p[9:0]}``  32
=======  ===============  =====  ====================  =====================

The RAM of the band's input reads the word at ``hist_rd_band`` and
``hist_rd_ptr`` at the first clk_mem edge, its output register takes the word
at the second, and a third register selects the word of the addressed input.
``hist_rd_data`` therefore follows ``hist_rd_en`` by exactly three clk_mem
cycles. Only the RAM of the addressed input is enabled. The output register
is the one in the EBR (``ram_sdp`` with ``OUTPUT_REG``), because the
clock-to-output time of the read alone (4.26 ns) left too little of the
7.50 ns clk_mem period for the route to the fabric in the placed design.

Recording groups
~~~~~~~~~~~~~~~~

The bands of a record form a group, one band (wide) or the aligned group of
four bands on one input (narrow). The writer decides at the first band of a
group in every sample time whether the group runs, and applies that decision
to every band of the group in the same sample time. A group runs when none of
its bands is held by a record or frozen as seen through its synchronizer, so a
release of only some bands of a narrow group leaves the group stopped. The
bands of a group are therefore always written in the same sample times, and
the write position and the fill count are kept once per group. They equal the
position and the count of every band of the group.

Trigger sample
~~~~~~~~~~~~~~

The writer runs four clk_trig cycles (``WRITE_DELAY``) behind the band-sample
stream, so that the record start is known at the writer before the first
post-trigger sample time of any recorded band arrives there, and not before
the trigger sample time has been decided. With the trigger sample on the
stream in cycle t:

==================================================  ==============
Step                                                Cycle
==================================================  ==============
trigger sample on ``smp_*``                         t
event at the arbiter (``ev_valid``)                 t + 3
``rec_start``, ``trig_event`` and ``trig_record``   t + 4
hold seen by the writer                             t + 5
trigger sample time decided at the writer           t + 4 or earlier
next sample time decided at the writer, wide        t + 6 or later
next sample time decided at the writer, narrow      t + 9 or later
==================================================  ==============

In the narrow variant the first band of a group follows the last band of the
same group in the previous sample time by at least five cycles. A delay of 3
would also work, with no spare cycle in the wide variant, and a delay of 5
would stop the trigger sample time itself. The history of every recorded band
thus ends with the trigger timestamp, and the post-trigger entries start with
the next sample time.

An external trigger ("Ports and registers", External trigger) enters the
arbiter in cycle t + 3 for a sample of its band on the stream in cycle t, so the
steps above hold for it unchanged. Its record is that of a band trigger of the
same band (wide) or of the first band of the group (narrow) on the same sample
time, with the same start entries, history and post-trigger samples. The
record words carry no source, which only the trigger event gives.

Fill count
~~~~~~~~~~

Each buffer keeps a fill count, the number of samples written since the
history last became invalid. EBR keeps its contents through every reset, so
the count, and not the memory, says how much history is real.

====================================================  ====================================
Event                                                 Fill count
====================================================  ====================================
Write, buffer armed                                   +1, saturating at the depth
First write after the writer was stopped (re-arm)      set to 1
Trigger-domain reset, ADC clock loss                  set to 0
New configuration epoch while armed                   set to 0, then +1 for its first
                                                      sample time
Sample time of an unusable frame while armed          set to 0, nothing written
Trigger                                               copied into the record, 0 when no
                                                      sample was written since the stop
====================================================  ====================================

A new epoch clears the count of every armed group of the input, whether or not
the band's own settings changed ("Specification", Configuration epochs). The
first sample time of the new epoch is counted. A sample time of an unusable
frame is not written and does not move the write position. A group that is
stopped when an epoch starts or an unusable frame passes keeps its count,
which restarts at 1 with its first write.

The writer is stopped while the band is held by a trigger or frozen. The
count restarts at the first write after any stop and not when the freeze flag
falls, because the host can release a record before its close has reached the
trigger side, and the flag then falls while the band is still held.

The record keeps the count of the trigger sample. The bands of a record share
one count (see Recording groups), so the header's ``pretrigger`` holds for
every recorded band. The record also keeps the address of the last history
word, because a trigger-domain reset clears the write pointer while the
buffer stays frozen.

Freeze and release
~~~~~~~~~~~~~~~~~~

Freeze state is owned on the readout side, whose clock keeps running, so that
neither a trigger-domain reset nor a lost ADC clock can release a buffer.

1. The trigger sets the band's hold on clk_trig, which stops its writer at
   once. The trigger sample is the last history sample. The packer sends a
   start word with the band, the fill count and the last address.
2. The DMA reads the start word, takes a free region and sets the band's
   frozen flag on clk_mem. Without a free region it drops the record, and the
   band is not frozen.
3. The packer sends the post-trigger words and an end word. The DMA closes the
   record and toggles its close signal.
4. The trigger side sees the close toggle and clears the hold. The writer
   stays stopped while the synchronized frozen flag is set.
5. The host reads the record and writes REC_RELEASE with the band mask. The
   readout side clears the frozen flags and frees the region. The trigger side
   sees the flag fall, and the band's next write restarts its fill count.

The writer runs only when the band is neither held nor frozen as seen through
the synchronizer. The synchronizer of the frozen flag resets to 1 in a
trigger-domain reset, so the writer stays stopped until it has sampled the
real flag. With a reset value of 0 the first cycle after a reset writes into a
frozen buffer. A reset of the record group alone keeps the group that the
packer served stopped for three cycles after the reset, which has the effect
of a frozen synchronizer set to 1 for that group. A freeze that the DMA set
just before the reset then reaches the writer first, and the history of the
other groups is kept.

A release names bands, but it acts on whole records. Every closed record
that holds at least one of the named bands is released, with all of its
bands and its region. A band of the open record is not released, because
only a closed record can be released. Its frozen flag stays set, and
REC_STATUS bit 18 shows that the last release met the open record. The host
writes the release again after the record has closed.

Record start and packer
-----------------------

The arbiter starts a record on the event it considers ("Specification",
Arbitration and records) when the packer is idle and out of reset and no band
of the record group is frozen as seen on clk_trig. A held band implies a
busy packer. The start is registered with ``trig_event``, and ``trig_record``
carries the record number, or all ones when no record starts. The number is a
32-bit counter in the arbiter with a power-up value of 1 and no reset, which
rises by one for every start. A record can start from the fourth clk_trig
cycle after a record-group reset ends.

The packer takes REC_LENGTH (0 gives 1), the record number, the first band and
the trigger timestamp at the start. The start entries are sent when the first
post-trigger sample time of the group reaches the writer, because S1 carries
the epoch of the trigger sample time and S2 the position and the count after
its write. Until then, and while the start entries are sent, post-trigger
words wait in a queue of 16 words. The record uses half of the clk_trig
cycles and the packer writes one entry per cycle while ``rec_ready`` is high,
so the queue drains once the start entries are out. An overflow stops the
simulation with an error.

A sample time is taken or refused at its first word. When ``rec_ready`` is low
there, the record ends early and E is sent with bit 0 set once ``rec_ready``
is high again. A narrow record therefore always holds whole sample times. E
counts the sample entries sent modulo 2^24. Post-trigger sample times of an
unusable frame are recorded like any other.

After E the packer waits for the close toggle and then clears the hold. It
copies the synchronized toggle into its own reference until it has written
S0, so a truncated close from a group reset that is still in the synchronizer
when the packer leaves reset is never taken for the close of the next record.

Record FIFO
-----------

The record FIFO is a dual-clock FIFO of 2,048 entries of 34 bits from
clk_trig to clk_mem, held in four EBR, with Gray-coded pointers synchronized
to the other side. An entry holds a 32-bit word and its 2-bit kind (sample,
start, end). The DMA reads only entries that the write pointer, as
synchronized, shows as written. The read side reads ahead into the EBR
output register and two fabric registers, so the DMA and the SDRAM
controller see the head entry without a read cycle and can take one entry in
every cycle. The EBR read enable comes from a register that compares the
read-ahead position with the synchronized write pointer of the cycle before,
so an entry is fetched a cycle after the pointer shows it, and the enable is
one LUT from registers. The same FIFO design (``cdc_fifo_ebr``) serves the
readout FIFO.

At 125 MB/s a record fills the FIFO at 31.25 million entries per second, so
2,048 entries cover 65 µs without an SDRAM write. The DMA gives its write
bursts priority over readout once 1,024 entries are waiting.

Reset group
~~~~~~~~~~~

The packers, the record FIFO and the DMA capture channel form one reset
group. A trigger-domain reset (and the reset held during an ADC clock loss)
resets the group, and the group can be reset alone from the reset controller.

* Reset is asserted on both sides of the FIFO at once. Both pointers and both
  synchronized pointers clear, the packer goes idle, the hold of the band it
  served clears, and that band stays stopped until its frozen flag has been
  sampled (see Freeze and release).
* A DMA with an open record closes it while the group is held. It writes the
  header with the truncated and error flags and the length so far, marks the
  region closed and toggles its close signal.
* Each side leaves reset on its own clock. The read side leaves only after the
  truncated close. Neither side writes or reads until it has seen the other
  side out of reset.
* The packer takes the current close toggle when its side starts running, so
  a truncated close is never taken for the close of the next record.
* A start word lost in the reset leaves its band unfrozen, and the trigger is
  counted without a record.

The next record therefore starts clean, with both pointers at 0 and nothing
of the cut record left in the FIFO.

SDRAM layout
------------

The 64 MB SDRAM is split into four regions of 16 MB (4,194,304 words). Region
``r`` starts at word address 0x40_0000·r. Its first eight words hold the header,
written when the record closes, and the post-trigger words follow from word 8.
A record that reaches the end of its region is closed as truncated, so a record
holds at most 4,194,296 post-trigger words, 134 ms of one band (wide) or of four
bands (narrow), since both variants record 125 MB/s. Four regions are always
enough, because a band cannot start a second record before its first is
released, and a record holds one band (wide) or one of four groups (narrow).

Capture channel
---------------

The DMA keeps a table of the four regions on clk_mem. Each entry holds the
region state (free, being written, closed), the fields of the record header
and the number of post-trigger words written so far. The capture channel
reads the five start entries, takes the lowest free region, sets the frozen
flags of the record's band mask and enters the region in the table as being
written.

The free region is picked from a register that follows the table a cycle
late, to keep the table out of the open decision. A release therefore reaches
the pick a cycle after it frees the region, as if it had been written a cycle
later. The region just opened can still look free in the cycle after the
open, but no second open can come before a close and five more start
entries, and the simulation stops with an error if a region is opened that
the table does not show as free.

A write to REC_RELEASE is matched against the closed regions in the cycle of
its strobe and applied in the next, because the match would otherwise reach
every frozen flag and region state. The frozen flags, the region states and
REC_STATUS bit 18 change together at the second clk_mem edge after the strobe,
so a band is never unfrozen while its region is still held, and the free pick
follows at the third. The register bridge takes many cycles for each
access, so no register read falls between the strobe and the change.

The sample entries go to SDRAM from word 8 of the region in write bursts.
The record FIFO itself is the write queue, and the SDRAM controller pops its
head entry for every word of a write burst. A burst never crosses a 512-word
row or the end of the region and holds at most 256 words. A write command is
issued when the FIFO holds every word of the burst beyond the words of
earlier bursts. For the tail of a record, a shorter burst of all waiting
entries is issued after the waiting count has not changed for 63 clk_mem
cycles. Such a burst can end with the end entry, whose word is then written
after the last sample word and is not counted in ``length``. Next-record
entries cannot follow the end entry in the FIFO, because the packer waits
for the close toggle first.

The end entry closes the record. Once every burst of the record has been
written, and no write burst is still offered to the command arbiter, the DMA
writes the header as an eight-word burst at the start of the region, marks
the region closed, toggles ``rec_close`` and pulses ``closed_valid`` with the
record number, the first band, the flags and the timestamp.

The word of the next pop is held in a register (``write_word``) that drives
``mem_wr_data`` alone, because the data output registers of the SDRAM pins sit
at the die edge. Between headers it loads every entry that the record FIFO
loads into its head, and 0 when the FIFO's read side enters reset. The head
does not move during a header, since the end entry is the last in the FIFO
until the close. Each header word is fetched a pop ahead into a second
register, from a copy of the open region's table entry that is registered a
cycle behind the table. The copy is also read for ``closed_valid`` and its
fields. Word 0 takes its flags from the registers that write them into the
table, because the table has them only two cycles after the header command is
taken, and the copy a cycle later still.

===========================================  =================================================
Case                                         Close
===========================================  =================================================
End entry, bit 0 clear                       flags 0
End entry, bit 0 set (packer ended early)    truncated
Region full, further sample entries          truncated, ``length`` = region size − 8, the
                                             entries up to the end entry are discarded
Record group reset while the record is open  truncated and error, ``length`` so far
Memory-domain reset while the record is      truncated and error, ``length`` so far, after
open                                         the reset
Start before ``mem_ready``, more words than  truncated, the words that fitted into the record
the record FIFO holds                        FIFO, after ``mem_ready``
Start before the close of a record that a    truncated, ``length`` 0, after that close
memory-domain reset cut
===========================================  =================================================

Without a free region the record is dropped. No band is frozen, REC_STATUS
bits 31:24 count it, and the entries are discarded up to the end entry. The
close toggle still toggles at that end entry, because the packer waits for
it, but ``closed_valid`` does not pulse and no record is held. Entries that
arrive while no record is open and that are not start entries are discarded.

DMA and readout ownership
-------------------------

SDRAM holds record regions, each free, being written or closed. The DMA
capture channel writes only the region it took as free for its open record.
The readout engine reads only closed regions and frozen buffers. A release
frees the region and the buffers together. Capture and readout can therefore
share the memory without a lock, and readout never reads a region that is
being written.

A release that frees a region while the readout engine is serving its
record ends the readout after the packet in progress. Words of that packet
that are read after the release can come from a new record, so the host
releases a record only after it holds every packet.

Memory-domain reset
~~~~~~~~~~~~~~~~~~~

A memory-domain reset holds the DMA and resets the record FIFO and the
readout FIFO as a whole. The region table, the frozen flags, the length
counter and the close toggle have no reset. They take their power-up values
at configuration and are changed only by records and releases, so every held
record keeps its entry through the reset. Its SDRAM words survive a reset of
up to 5.06 ms, which keeps every row within the assumed part's refresh period.
A longer reset, such as a loss of clk_mem, can corrupt them ("SDRAM
controller", Refresh across a reset). The logic that writes the table is
cleared asynchronously, so a reset that falls within the setup time before a
clk_mem edge that writes the table, the frozen flags or the length counter can
leave a mix of old and new bits there ("Design review", R22).

A record that was open stays in the table as being written. After the
reset the capture channel waits for ``mem_ready``, writes its header with the
truncated and error flags and the length kept in the table, and closes it as
above. The read side of the record FIFO leaves reset only after that close.
The length counts every word that the controller popped before the reset,
including a word whose write the reset stopped before the part took it
("Ports and registers", Concurrent requests).

The packer is not in the memory domain. A start entry lost in the FIFO reset
would leave it waiting for a close that never comes, so the record group is
reset whenever the memory domain is. It leaves reset together with the memory
domain and does not wait for ``mem_ready``.

Read calibration
^^^^^^^^^^^^^^^^

After every memory reset, and after power-up, the SDRAM controller runs its
read calibration before it raises ``mem_ready`` ("SDRAM controller", Read
calibration). The calibration writes its eight pattern words (0x3C5A_96E1 and
its complement in turn) to word addresses 0x00_0000 to 0x00_0007, which is the
SDRAM header of region 0, and it writes nothing else. The post-trigger words of
every region start at word 8, so no record word is overwritten.

Readout takes the header from the region table, never from SDRAM, so a record
held in region 0 reads back unchanged after the calibration. Its SDRAM header
holds the pattern until region 0 is written again. A record that was open in
region 0 at the reset gets its header at the truncated close, which the DMA
issues only after ``mem_ready`` and thus after the pattern.

Records before ``mem_ready``
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

With the default parameters ``mem_ready`` rises 4,907 clk_mem cycles
(36.8 µs) after the memory reset ends, because the power-up wait runs only
after configuration ("SDRAM controller", Initialisation). The trigger domain
and the record group run in that time, so a trigger can start a record, and
the DMA takes no command until ``mem_ready``.

* With no record open at the reset, the record FIFO runs at once. The DMA reads
  the start entries, takes a free region and freezes the bands, and the record
  shows as open in REC_STATUS. Its post-trigger words wait in the record FIFO.
  A record whose words all fit (2,048 entries less the five start entries and
  the 16 that ``rec_ready`` keeps free, about 65 µs of record) is written after
  ``mem_ready`` and closes normally. A longer record meets ``rec_ready`` low,
  ends early and is closed after ``mem_ready`` as truncated, without the error
  flag, with the words that fitted.
* With a record open at the reset, the record FIFO stays in reset until that
  record's truncated close after ``mem_ready``. A record whose first
  post-trigger sample time comes before that close finds ``rec_ready`` low
  there, so it holds no post-trigger word. Its start and end entries pass once the FIFO
  runs, and it is closed as truncated, without the error flag, with a length
  of 0 and its history.

A READOUT request in that time is served as usual, but a packet that holds
SDRAM words is complete, and sent, only after ``mem_ready``.

The capture channel's other state, REC_STATUS bits 31:24 and 18, and
REC_LAST_CLOSED are reset. A readout in progress is dropped, and a request
that arrives during the reset is ignored. A DATA frame that is being sent when
the readout FIFO empties is cut with TX_ER ("Host protocol", Device
implementation), so the host never keeps a packet that the reset broke. The
host asks again.

Readout engine
--------------

The readout engine serves one request at a time from ``rdo_start``. It looks
up the closed region that holds the requested record number. The record's
readout words are, in order, the eight header words, ``pretrigger`` sample
times of history and ``length`` words from SDRAM. A record of ``H``
pretrigger sample times and ``L`` post-trigger words therefore has
``8 + H + L`` words (wide) or ``8 + 4H + L`` words (narrow).

* The header words are taken from the region table. They equal the words in
  SDRAM, except for a record held in region 0 across a memory reset, whose
  SDRAM header holds the calibration pattern (see Memory-domain reset).
* History is read oldest first through the history port. The oldest sample
  time is at buffer position ``p − H + 1``, where ``p`` is the position in
  start entry S2, modulo the depth (4,096 wide, 1,024 narrow). A narrow
  record gives the four bands of every sample time in band order, from the
  first band of the record.
* The SDRAM words are read from word 8 of the region in read bursts of at
  most 256 words inside one row. A read command is issued only when its
  words fit into the room that was reserved for the packet.

Packet ``k`` carries record words 361·k to 361·k + 360, and the last packet
carries the rest. A request produces packets from ``first`` on, for
``packets`` packets or, when ``packets`` is 0, to the end of the record. A
``first`` beyond the last packet produces no packet. A packet is twelve
descriptor words and its record words. It is started only when the readout
FIFO, as its write side sees it, has room for the whole packet, so every
packet enters the FIFO whole. The descriptor of the next packet is written
after the last word of the previous one has arrived.

A record that is not held, including the open record, is answered with one
packet of status NO_RECORD (5), packet index ``first`` and no words.

A new ``rdo_start`` is kept until the packet in progress has entered the FIFO
whole, and then replaces the request being served. Only the latest of several
requests that arrive during one packet is served. The engine copies the
request fields and the context when it takes the request.

A transmit-domain reset resets the readout FIFO as a whole. The engine sees
the write side leave its running state, drops the packet in progress with the
rest of its request and discards the SDRAM words still owed to it, so the
FIFO holds no part of a packet when it restarts.

The host port drains 1,472 bytes per 1,538 byte times at 125 MB/s, which is
119.6 MB/s or 30.9 million readout FIFO entries per second (373 per packet).
The engine writes one entry per clk_mem cycle within a packet. Between packets
it stops for the packet set-up, so the first descriptor word of the next
packet is written thirteen cycles after the last word of the previous one,
and again for the SDRAM read latency before the first record word. Capture
takes 31.25 million SDRAM words per second besides.

===========================================  ========================================
Run (``tb_rec_dma_smoke``)                   Readout of three packets
===========================================  ========================================
Wide, record of 1,013 words                  1,049 entries in 1,125 clk_mem cycles
Narrow, record of 1,028 words                1,064 entries in 1,134 clk_mem cycles
===========================================  ========================================

These figures come from ``JOBS=1 flow/sim.sh rec_dma`` at commit 9ab9196, and
the thirteen cycles from the write enable of the readout FIFO in the same
bench. The runs use the testbench's memory model (read latency of four
cycles, three commands in four taken, no refresh) without capture traffic, so
they show the engine's own rate of about 480 MB/s of record words and not the
rate with the SDRAM controller.

Record registers
----------------

The record registers are served by the DMA on clk_mem. The shell answers an
access while the memory domain is in reset. An unmapped direction (a read of
REC_RELEASE, a write of any other register) and a misaligned address are
answered with BAD_ADDRESS.

=========  ===============  ======  ======  ============================================================
Address    Name             Access  Reset   Meaning
=========  ===============  ======  ======  ============================================================
0x01_0040  REC_RELEASE      W       0       bits 15:0, release every closed record that holds one of
                                            these bands
0x01_0044  REC_STATUS       R       0       bits 15:0 frozen bands, bit 16 record open, bit 17 event
                                            queue overflow, bit 18 the last release named a band of
                                            the open record, bits 31:24 records dropped, saturating
0x01_0048  REC_LAST_CLOSED  R       0       number of the last record closed
0x01_004C  REC_OPEN         R       none    number of the open record, 0 while none is open
0x01_0050  REGION_RECORD    R       none    record number of region ``r`` at 0x01_0050 + 4·r
0x01_0060  REGION_STATE     R       none    region ``r`` at 0x01_0060 + 4·r, bits 1:0 state (0 free,
                                            1 being written, 2 closed), bit 2 truncated, bit 3 error,
                                            bits 7:4 first band, bits 31:16 band mask
0x01_0070  REGION_LENGTH    R       none    region ``r`` at 0x01_0070 + 4·r, post-trigger words
                                            written
=========  ===============  ======  ======  ============================================================

Registers without a reset, and REC_STATUS bits 16:0, follow the region table.
They keep their contents through a memory-domain reset and are 0 after
configuration. REC_STATUS bit 17 belongs to the host port
and is read as 0 from the DMA, and the shell sets it on the way back.

Model check
-----------

The pipeline was checked cycle by cycle with Murphi (Rumur) in
``model/murphi/record_pipeline.m`` at the smallest size at which requests
collide: two bands, buffers of four entries, a record FIFO of two entries,
records of two post-trigger words and two SDRAM regions. clk_trig and clk_mem
edges interleave freely, so every clock ratio and drift occurs, and a
synchronizer takes the source value at the receiving edge. Triggers,
releases, reconfigurations, record group resets and trigger-domain resets
(which stand for an ADC clock loss as well, since the trigger clock also
stops) occur at any edge. ``make -C model/murphi record`` runs it and
``make -C model/murphi record-mutants`` runs its bad variants.

It checks:

* no write into a buffer whose history belongs to a trigger, and no write into
  a frozen buffer,
* every history entry served by a readout was written after the last
  release, reset or reconfiguration before its trigger,
* a region that is not free always has its band frozen, so only a release
  unfreezes a band,
* the FIFO never shows more words than it holds, and the DMA reads only
  entries that were written and never overwritten,
* the DMA writes only the region it owns, and readout reads only closed
  regions,
* a complete record has its full length,
* once triggers and resets stop and the clocks run in turn, the path settles
  (packer and DMA idle, FIFO empty, no band held) within 24 edges, so every
  record closes.

==================  ============================  ===========  ======
Run                 Size                          States       Time
==================  ============================  ===========  ======
record_pipeline     two SDRAM regions             54,050,598   105 s
record_one_region   one region, so a trigger can  13,767,048   37 s
                    find the memory full
==================  ============================  ===========  ======

The times are on 15 threads of an otherwise idle machine. With a load average
of about 30 from other work, record_pipeline took 167 s, still inside the
five-minute limit of each run.

Findings
~~~~~~~~

* Re-arming on the falling freeze flag missed a release that came before the
  record's close reached the trigger side. The writer resumed with the old
  count and the next record served stale history. The count now restarts at
  the first write after any stop.
* A trigger on the clk_trig edge that first saw a release, before any write,
  copied the old count. The record now takes 0 in that case.
* With as many regions as bands the memory never runs out, since a band
  cannot trigger again before its release, so the one-region run is needed to
  reach a dropped record.

These had to be decided to write the model: the trigger sample is the last
history sample, the freeze is set by the DMA on the start word, the hold
clears on the close toggle, the group reset sets the frozen synchronizer and
clears the hold, the read side leaves reset only after the truncated close,
and the start word carries the fill count and the last history address.

=====  ================================================  ========================================  ================================
Fault  Variant                                           Counterexample                            Case
=====  ================================================  ========================================  ================================
1      trigger-domain reset clears the write pointer     FIFO shows more words than it holds       write_side_reset_only
       only (design review R3)
2      freeze flag on the trigger side, cleared by its   history written after its trigger         freeze_on_trigger_side
       reset
3      fill count not cleared on re-arm (review R7)      stale entry served as history             fill_not_cleared_on_rearm
4      frozen synchronizer resets to 0                   history written after its trigger         frozen_synchronizer_reset_value
5      DMA takes the next region without a free check    record written over a held region         region_not_free
6      packer keeps its close toggle copy across reset   record path did not settle                close_toggle_after_reset
=====  ================================================  ========================================  ================================

The findings are the cases release_before_close_seen and
trigger_on_rearm_edge, and the truncated close is the case
truncated_record, all in ``tests/cases/protocol/record``. These cases are
sequences for the top-level testbench, and until that exists the unit tests
only check that they are well formed.

What the model leaves out
~~~~~~~~~~~~~~~~~~~~~~~~~

* Sizes: two bands (one per record), four-entry buffers, a two-entry FIFO,
  two post-trigger words and two regions. Sample values are not carried, only
  whether an entry is history of the current arm.
* A synchronizer is one sampling stage that takes the current value, so
  metastability and skew between separately synchronized bits are not
  modelled. The close toggle follows the frozen flag by the whole record, and
  the pointers are Gray-coded.
* The memory-domain reset and the capture-domain reset, narrow records of
  four bands, SDRAM refresh and bandwidth, and the readout engine's own
  timing (a readout is checked at the moment it starts) are not modelled.
* Settling is shown with the clocks running in turn, not under every ratio.
