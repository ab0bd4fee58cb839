Host protocol
=============

The host reaches the zoom trigger over UDP on the gigabit port. One host at a
time controls the device through a session. Inside a session the host issues
register requests with sequence numbers, alone or in trains of up to eight,
and the device executes every number at most once and in order, answering a
repeat of the last one from its stored response. Readout requests name a record and are answered by numbered
data packets, and the host asks again for the packets it lost. Events travel
the other way with their own numbers and are repeated until the host
acknowledges them. The protocol engine runs on clk_ctrl, so the session,
the request numbering and the event queue are lost in a control-domain reset,
and nothing else is.

Transport
---------

Every packet is one UDP datagram to or from device port 0x5254. The device
answers to the source address and port of the packet it answers, and sends
events and data packets to the address and port of the packet that opened the
session (events) or requested the readout (data). All fields are unsigned and
sent most significant byte first. A payload is at most 1,472 bytes, so no
packet is fragmented on a 1,500-byte link.

Every payload starts with the same 16-byte header.

======  =====  ============  ===========================================================
Offset  Bytes  Field         Meaning
======  =====  ============  ===========================================================
0       2      ``magic``     0x5A54
2       1      ``version``   1
3       1      ``kind``      packet kind, below
4       4      ``nonce``     host nonce of the session
8       4      ``count``     device session count of the session
12      4      ``seq``       number, whose meaning depends on the kind
======  =====  ============  ===========================================================

A packet with another magic or version, an unknown kind or a length that does
not match its kind is dropped without an answer.

Packet kinds
~~~~~~~~~~~~

=======  ===========  =========  =======  ===========================================
Kind     Name         Direction  Bytes    ``seq`` holds
=======  ===========  =========  =======  ===========================================
0x01     OPEN         to device  16       0
0x02     REQUEST      to device  28       request number
0x03     READOUT      to device  28       readout tag
0x04     EVACK        to device  16       number of the acknowledged event
0x05     KEEPALIVE    to device  16       0
0x81     OPENED       to host    20       number of the oldest unacknowledged event
0x82     RESPONSE     to host    24       number of the answered packet
0x84     DATA         to host    28–1472  readout tag
0x85     EVENT        to host    32       event number
0x86     ALIVE        to host    16       0
=======  ===========  =========  =======  ===========================================

In OPEN, ``count`` is 0. Every other packet to the device carries the
session's nonce and count. A RESPONSE echoes ``nonce``, ``count`` and ``seq``
of the packet it answers.

Packet bodies
~~~~~~~~~~~~~

Bodies follow the header at offset 16.

=========  ======  =====  ===============  ===============================================
Kind       Offset  Bytes  Field            Meaning
=========  ======  =====  ===============  ===============================================
OPENED     16      4      ``epoch``        device reset count
REQUEST    16      1      ``op``           0 read, 1 write
REQUEST    17      3                       reserved, 0
REQUEST    20      4      ``address``      register byte address, bits 23:0
REQUEST    24      4      ``data``         write data, 0 for a read
RESPONSE   16      1      ``status``       status, below
RESPONSE   17      1      ``rejected``     kind of the rejected packet for SESSION, else 0
RESPONSE   18      2                       reserved, 0
RESPONSE   20      4      ``data``         read data, 0 for a write or an error
READOUT    16      4      ``record``       record number
READOUT    20      4      ``first``        first packet index
READOUT    24      4      ``packets``      number of packets, 0 for all to the end
DATA       16      4      ``record``       record number
DATA       20      4      ``index``        packet index
DATA       24      1      ``status``       OK or NO_RECORD
DATA       25      1                       reserved, 0
DATA       26      2      ``words``        record words that follow, 0 to 361
DATA       28      4·n                     record words
EVENT      16      1      ``code``         1 trigger, 2 ADC clock lost, 3 ADC clock returned,
                                           4 overflow, 5 record closed
EVENT      17      1      ``band``         global band of a trigger, first band of a closed
                                           record, 0xFF otherwise
EVENT      18      2      ``channel``      ADC channel of a clock event (0 A, 1 B), bit 0
                                           truncated and bit 1 error of a closed record,
                                           source of a trigger (0 band, 1 ``trig_in``)
EVENT      20      4      ``record``       record number of a trigger or closed record,
                                           0xFFFFFFFF when the trigger could not start a record
EVENT      24      8      ``timestamp``    64-bit sample timestamp of a trigger or of the
                                           trigger of a closed record, 0 for other events
=========  ======  =====  ===============  ===============================================

Statuses
~~~~~~~~

======  ===================  ========  ==========================================================
Status  Name                 Numbered  Meaning
======  ===================  ========  ==========================================================
0       OK                   yes       executed
1       BUSY                 yes       shadow write or APPLY while an apply is in progress, not
                                       executed
2       BAD_ADDRESS          yes       unmapped address or write to a read-only register, not
                                       executed
3       DOMAIN_IN_RESET      yes       the register's domain is in reset or has no clock, not
                                       executed
4       SESSION              no        the packet names another session, not executed
5       NO_RECORD            no        in DATA, the named record is not held
======  ===================  ========  ==========================================================

A numbered status consumes the request number and is stored like any other
response, so a repeat of that request gets the same answer even after the
cause has gone. The register bus returns the status with its acknowledge
("Ports and registers", Register bus), and the device sends it unchanged.

Sessions
--------

A session is named by the host nonce and the device session count together.
The host draws a random, non-zero 32-bit nonce when it starts and keeps it for
every open it makes until it restarts. The device session count is a 32-bit
counter in the reset controller that only configuration of the device clears.
It advances at every control-domain reset and at every session the device
opens, so no pair ever names two sessions between power-ups.

On OPEN the device acts on the nonce:

* a nonce other than that of the current session, or any nonce when no session
  is open, opens a new session: the count advances, the request numbering
  restarts (the last executed number becomes 0) and the stored response is
  discarded,
* the nonce of the current session leaves the session as it is, so a
  duplicated or repeated OPEN cannot restart the numbering.

Either way the device answers OPENED with the session's nonce and count, its
reset count and the number of its oldest unacknowledged event (the number the
next event will get when none is queued). The device serves one session, and a
new one ends the previous one, whose packets are then answered with SESSION.

The host repeats OPEN until it takes an OPENED. It takes an OPENED only while
it is opening, only with its own nonce, and never with a reset count below the
highest one it has taken. Its first request in the session has number 1.

Register requests
-----------------

A host that sends one register request at a time repeats it unchanged (same
number, same contents) until it takes the response, and then sends the next
number. A request number is taken modulo 2^32, so the number after
0xFFFFFFFF is 0. A REQUEST that names the current session is handled by its
number, with ``last`` the number of the last executed request:

=========================  =========================================================
Request number             Device reaction
=========================  =========================================================
``last`` + 1               executed, response stored, ``last`` advances
``last`` (not 0)           stored response sent again, nothing executed
any other                  dropped without an answer
=========================  =========================================================

Request trains
~~~~~~~~~~~~~~

A host can also send a train of requests, numbered one after the other,
without waiting for each answer. The device handles every request of a train
by the table above, in the order it arrives, so a train needs no rule of its
own in the device. The host follows these rules:

* The numbers of a train are consecutive and each request is sent in number
  order. At most eight are outstanding at a time.
* The host takes a RESPONSE to any outstanding number of its session. Because
  the device executes numbers only in order, that answer shows that every
  earlier outstanding number has run. The host stops waiting for them and
  counts their status as unknown.
* When its repeat timer expires without an answer, the host sends every
  outstanding request again, unchanged and in order, from the oldest one.
* Only requests that can be repeated go into a train, such as reads and
  writes of the shadow configuration and of REC_LENGTH. A request of unknown
  status is repeated under a new number, unless a later write of the same
  train goes to the same register, because the repeat would undo that write.
* APPLY and REC_RELEASE are sent alone, with nothing else outstanding, and
  nothing is sent while they are outstanding.
* When a SESSION response ends the session, every outstanding request has run
  at most once. The host opens again and sends them in the new session under
  new numbers.

The device keeps only the response of ``last``, and it drops a number below
``last`` without an answer. An answer lost in the network after a later
number of its train has run can therefore never be had again, which is why
the host must take a later answer as proof that the earlier ones ran. A host
that waits for every answer in turn waits for ever. A number above ``last`` + 1
arrives when an earlier request of its train was lost or overtaken, and it is
dropped. The host must keep the requests outstanding few enough for the MAC's
receive buffer ("Ethernet port", Receive buffer), which holds 2,048 bytes. A
REQUEST takes 71 of them (a length byte and the frame without its FCS), so at
most 28 fit with nothing else queued.

Sessions and errors
~~~~~~~~~~~~~~~~~~~

A REQUEST, READOUT, EVACK or KEEPALIVE that names another session is answered
with a RESPONSE of status SESSION and is not executed. The host takes a
RESPONSE only with its own nonce, count and an outstanding number. A SESSION
response for its own session ends the session for the host, which then opens
again with the same nonce. The outcome of the request that was outstanding is
then unknown, but it was executed at most once. A host that had a release
outstanding reads the record status before it releases again.

Configuration apply
~~~~~~~~~~~~~~~~~~~

Writing APPLY starts a configuration epoch and sets apply-busy. Busy ends when
both selectors and both trigger engines have switched to the new epoch and the
window bank copy has ended. While the datapath and trigger domains are both in
reset, as after a clock loss, busy ends within 40 clk_ctrl cycles, because
every frame after the reset carries the applied epoch. After a datapath or
trigger reset alone, busy lasts until the first frame of the restarted stream
has reached both engines. While busy, a write to the
shadow configuration (band table and window banks) and a write to APPLY are
answered BUSY and not executed. Reads and other writes, a record release among
them, are executed as usual. The host reads apply-busy in CORE_STATUS or
simply repeats the configuration write under a new number.

Keepalive
~~~~~~~~~

The host sends KEEPALIVE when it has sent nothing for one second. The device
answers ALIVE in the current session and SESSION otherwise. Without it an idle
host never learns that a control reset or another host ended its session, and
the device queues its events for a session that nobody acknowledges.

Readout
-------

A readout request names a record and a range of its packets. Packet ``k``
carries record words 361·k to 361·k + 360, and the last packet of a record
carries the rest. The record words are those of "Record path" in readout
order. The device answers every READOUT in the current session, duplicates
included, and a new READOUT replaces the one being sent. READOUT has no side
effect, so it is not numbered. The host draws a new tag for every record it
reads, takes DATA only with its session and current tag and keeps packets by
index, and sends a READOUT for the first missing packet when packets stop
arriving. A record that is not held is answered with one DATA of status
NO_RECORD and no words.

Events
------

The device queues events (16 entries) and sends the oldest one every 50 ms
until it is acknowledged. An event is numbered when it is queued. The numbers
run on through every session and restart at 1 after a control-domain reset,
which also empties the queue. A full queue drops the new event and sets the
overflow flag in the record status, and the host learns of it from the
register.

The host delivers an event whose number is the next it expects, and
acknowledges it. It acknowledges again, without delivering, an event with a
lower number, because its earlier acknowledgement was lost. A higher number
cannot occur. When the host opens a session and the reset count is the one it
already holds, it keeps its expected number, and the device's oldest event is
then one it has delivered or the next one. When the reset count is higher it
takes the expected number from OPENED. The device removes its oldest event
only on an EVACK in the current session with that event's number. Every event
is therefore delivered once and in order to a host that keeps running, and an
event that was queued but never sent is lost only in a control-domain reset.

Timers
~~~~~~

=================================  =========
Timer                              Value
=================================  =========
Host repeat of OPEN and REQUEST    50 ms
Host repeat of READOUT             200 ms
Host KEEPALIVE when idle           1 s
Device repeat of the oldest event  50 ms
=================================  =========

Restarts and resets
-------------------

=============================  =================================================================
What happens                   Effect
=============================  =================================================================
Host restart                   New nonce. Its OPEN opens a new session with a new count, and the
                               old session's late packets are answered with SESSION. Numbering
                               restarts at 1. Events still queued are delivered to the new host.
Control-domain reset           Session closed, numbering and stored response lost, event queue
                               emptied, reset count and session count advance. The host's next
                               packet is answered with SESSION, and the host opens again with
                               its nonce. Held records stay held.
Late OPEN of a dead host       Opens a session for that nonce and ends the live one. The live
                               host gets SESSION and opens again. This lasts only as long as
                               such packets survive in the network.
Device power-up                Session count and reset count restart at 0. A host that gets only
                               OPENED answers with a reset count below its own for 3 s treats the
                               device as powered up, takes a new nonce and opens as a restarted
                               host.
=============================  =================================================================

Device implementation
---------------------

The host port (``host_port``) sits between the MAC and the register bus. Its
receive parser, protocol engine, event queue and registers run on clk_ctrl.
Control frames (OPENED, RESPONSE, EVENT, ALIVE and ARP replies) are built on
clk_ctrl into a dual-clock frame buffer of one block RAM (512 bytes), which
hands only whole frames to clk_tx. DATA frames are built on clk_tx straight
from the readout FIFO. A transmit multiplexer on clk_tx sends whole frames
and takes a waiting control frame before a waiting DATA frame.

Receive
~~~~~~~

The MAC delivers frames with a good FCS and any destination address. The port
takes one byte per clk_ctrl cycle and holds ``rxf_ready`` low from the end of a
frame until the engine has taken the packet, so the MAC's receive buffer
absorbs the wait. Ethernet II frames are decoded. A frame is handled as
follows, in this order.

========================================================  ==============================
Frame                                                     Outcome
========================================================  ==============================
destination neither the device MAC address nor            dropped, OTHER_FRAMES counts
broadcast
ARP request (hardware type 1, protocol 0x0800, sizes      ARP reply, ARP_REPLIES counts
6 and 4) for the device IP address
other ARP, other EtherType, IPv4 for another address      dropped, not counted
IPv4 for the device address with a fault below            dropped, BAD_PACKETS counts
IPv4 packet as required below                             protocol payload
========================================================  ==============================

An ARP reply goes to the sender hardware address of the request, with the
device addresses as sender and the requester's addresses as target.

An IPv4 packet reaches the protocol engine only when its version is 4 and IHL
is 5, the header checksum is good, MF is clear and the fragment offset is 0, the
protocol is UDP, the UDP destination port is 0x5254, the UDP length equals the
total length less 20 and the total length fits the frame. DF is ignored. A
packet with options (IHL above 5) or a fragment is therefore dropped and
counted. The UDP checksum is not checked on receive, because the Ethernet FCS
already covers the frame. The payload is then checked against the header
rules of Transport (magic, version, kind and its length), and a packet that
fails them is dropped without a count.

Protocol engine
~~~~~~~~~~~~~~~

The engine handles one packet at a time, exactly as the rules of Sessions,
Register requests, Readout and Events describe. A REQUEST numbered ``last`` + 1
is executed on the register bus and the engine waits for the acknowledge before
it takes the next packet. A REQUEST whose ``op`` is not 0 or 1, or whose
address has a bit set above bit 23, is not put on the bus and is answered, and
stored, with BAD_ADDRESS. The stored response keeps the status and the data
only, since the nonce, count and number of a repeat equal those of the
original.

The port's own registers answer on a slave port that does not pass through the
engine. A REQUEST for one of them leaves the port on the bus master, comes back
through the shell's decoder and is answered while the engine waits, so the two
cannot deadlock.

A READOUT in the current session is passed to the DMA with ``rdo_req``. When
the bridge is busy, the newest READOUT is kept and sent as soon as
``rdo_busy`` falls, and older ones are discarded. Every DATA frame goes to the
MAC address, IP address and UDP port of the READOUT it answers.

Packet context
~~~~~~~~~~~~~~

The nine context words of a readout request ("Ports and registers", Readout
request) carry everything that a DATA frame needs, so the clk_tx side reads
nothing from clk_ctrl.

====  ================================================================
Word  Content
====  ================================================================
0     host MAC address, bits 47:16
1     host MAC address bits 15:0 in bits 31:16, host UDP port in 15:0
2     host IP address
3     device MAC address, bits 47:16
4     device MAC address bits 15:0 in bits 31:16, 0x5254 in 15:0
5     device IP address
6     ``nonce`` of the session
7     ``count`` of the session
8     readout tag (``seq`` of the READOUT)
====  ================================================================

Transmit
~~~~~~~~

Every UDP frame the device sends carries an IPv4 header with IHL 5, DF set,
identification 0, TTL 64 and a computed header checksum, and a UDP header
with source port 0x5254 and checksum 0. The MAC pads short frames. The
frame buffer takes a control frame only while it has room for 80 bytes, and
the engine waits for that room. The buffer passes each frame's length beside
it, so that clk_tx counts a frame out without reading its bytes back. While the transmit domain is in reset the
engine builds its frames as usual and the buffer discards them.

A DATA frame is started only after its twelve descriptor words have been read
and ``rdo_count`` covers all of its record words, so its bytes follow without a
gap. The descriptor of the next packet is read while the MAC sends the FCS and
the inter-frame gap, so DATA frames leave back to back. With 361 words
(1,472-byte payloads, 1,514-byte frames and 24 bytes of preamble, FCS and gap)
the port carries 1,472 / 1,538 × 125 MB/s = 119.6 MB/s of payload.

Events
~~~~~~

Events enter the queue from one holding slot per source, one event per
clk_ctrl cycle. Events that arrive in one cycle are queued in the order record
closed, trigger, clock lost, clock returned. The queue holds 16 events in
distributed RAM. An event is numbered by its place in the queue, counted from
the number of the oldest event, which starts at 1 after a control reset.

A full queue drops the new event and sets the overflow flag in HOST_STATUS.
An event that finds its source's holding slot still occupied, and an
``ev_dropped`` pulse from an event bridge, do the same. After any such loss the
device queues one overflow event (code 4, band 0xFF, channel, record and
timestamp 0) in the first free entry, ahead of any later event, so the
overflow event marks the place of the gap in the numbering. Several losses
before that entry is free give one overflow event. The flag stays set until
the host writes 1 to HOST_STATUS bit 16.

The oldest event is sent only when the event timer expires, with the session
open. The timer runs freely, so the first copy of a new event leaves within
one period and the device sends at most one event per period. EVACK and the
queueing of an event send nothing.

=================================  =============================  ===================
Timer                              Parameter                      Value
=================================  =============================  ===================
Device repeat of the oldest event  ``EVENT_REPEAT``               3,125,000 clk_ctrl
                                                                  cycles (50 ms)
=================================  =============================  ===================

The host timers of Timers are not in the device.

Registers
~~~~~~~~~

The host port registers occupy 0x00_1000 to 0x00_10FF. The address and count
registers are in the control domain and are reset by a control reset, except
SESSION_COUNT and RESET_COUNT, which have no reset and are cleared only by
configuration of the device. An unmapped or misaligned offset and a write to a
read-only register are answered BAD_ADDRESS.

==========  ==============  ======  =====================================================
Address     Name            Access  Content
==========  ==============  ======  =====================================================
0x00_1000   MAC_HIGH        RW      bits 15:0, device MAC address bits 47:32 (reset from
                                    ``MAC_ADDRESS``, 02:52:54:53:41:00)
0x00_1004   MAC_LOW         RW      device MAC address bits 31:0
0x00_1008   IP_ADDRESS      RW      device IP address (reset from ``IP_ADDRESS``,
                                    192.168.10.10)
0x00_100C   SESSION_COUNT   R       device session count
0x00_1010   RESET_COUNT     R       control-domain resets since configuration
0x00_1014   HOST_STATUS     R/W1C   bit 0 session open, bits 12:8 events queued (0 to
                                    16), bit 16 event overflow (write 1 to clear)
0x00_1018   OTHER_FRAMES    R       frames for another MAC address
0x00_101C   BAD_PACKETS     R       IPv4 packets for the device address dropped by the
                                    IPv4 or UDP checks
0x00_1020   ARP_REPLIES     R       ARP replies sent
==========  ==============  ======  =====================================================

The counters wrap at 2^32. A new MAC or IP address applies to the next frame
received and to every frame built afterwards. A DATA frame carries the
addresses of the READOUT time.

Resets
~~~~~~

The first control reset after configuration counts as power-up, and RESET_COUNT
and SESSION_COUNT stay 0. Every later control reset advances both by one in the
second clk_ctrl cycle after its release, and every new session advances
SESSION_COUNT. A control reset also closes the session, clears the numbering,
the stored response, the event queue and the overflow flag, and discards a held
READOUT. The frame buffer is reset as a whole by either the control or the
transmit reset, so a control frame waiting in it can be lost, which the
protocol recovers from. A transmit reset cuts the frame in progress and
restarts the DATA builder at the next descriptor. A record word found where a
descriptor word is expected is read and discarded.

A memory reset empties the readout FIFO from its write side while clk_tx runs
on. The DATA builder sees the FIFO's read side leave its running state
(``rdo_live`` low) and drops a descriptor that it has read. A frame already on
the wire that still owes record words is cut: after at least one byte has gone
out, one cycle with ``txf_valid`` low makes the MAC send a byte with TX_ER, and
the next byte ends the frame. The receiver drops the frame, TX_UNDERRUNS counts
it, and the host asks again for the packet. Without the cut the frame went out
with a good FCS and the words of the emptied FIFO, and the host kept them.


Model check
-----------

The protocol was checked with Murphi (Rumur) before its RTL was written, in
``model/murphi/host_protocol.m``. ``make -C model/murphi host`` runs it and
``make -C model/murphi host-mutants`` runs its bad variants. The train runs
were added after the RTL had been written. The model has a
host, a device and two network channels of two packets each, one each way,
that lose, duplicate and reorder packets. The host restarts once with a new
nonce, and the device takes one control-domain reset, at any time. The host
keeps up to ``TRAIN`` register requests outstanding by the rules of Request
trains, one in host_registers and two in the train runs, which is the
smallest train whose requests collide. Its trains hold writes and APPLY, and a
release goes alone. A message that a state does not expect stops the check.

It checks:

* every register request is executed at most once in its session and in
  order, against a record of every request's outcome kept beside the model,
* the host takes only the response that the device gave to that request in
  its session,
* when the host takes the answer to a later number of a train, every earlier
  number of it has been executed,
* the device never receives a number above ``last`` + ``TRAIN``,
* a completed readout holds one record, the one the device still holds,
* events reach the host application in order, without loss or duplication,
  and the device removes an event only after its delivery,
* once the network stops losing and duplicating, the host finishes its work
  (open session, no request or readout outstanding, event queue empty) within
  12 timer firings, with host and device timers firing in turn.

The three parts of the protocol run separately, each with the whole session
layer, restarts and resets. With both the host restart and the control reset,
trains of two passed 26 million states in five minutes on four threads
without ending, so the train runs split them: host_trains has one host nonce,
the control reset and three request numbers, and host_trains_restart has the
host restart, no control reset and two numbers. The times below are those of
``make -C model/murphi host`` on the model of commit 67a166a, on four threads
beside other work, with a limit of five minutes for each run. Cover statements
show that a busy answer, a repeat of the last request, a session loss, a
complete readout and a repeated event are all reached, and in the train runs
also an earlier request repeated after a later one ran, a later request
arriving ahead of the next number, and a later answer in flight while an
earlier request is outstanding.

===================  ==================================  ===========  ==========
Run                  Contents                            States       Time
===================  ==================================  ===========  ==========
host_registers       requests one at a time, busy, at    11,063,280   108 s
                     most one duplicated packet
host_trains          trains of two, busy, three          3,794,164    46 s
                     numbers, control reset, no host
                     restart, at most one duplicated
                     packet
host_trains_restart  trains of two, busy, two numbers,   6,386,782    66 s
                     host restart, no control reset, at
                     most one duplicated packet
host_readout         readout and release, at most one    18,060,180   169 s
                     duplicated packet
host_events          events, at most two duplicated      1,766,006    17 s
                     packets
===================  ==================================  ===========  ==========

Findings
~~~~~~~~

These came out of the model and are now in the protocol:

* With the count advanced only at a reset, a late OPEN of a dead host made
  the device reopen a session id that had already been used, and its late
  requests ran again. The count now advances at every new session.
* A late OPEN of a dead host ends the live session, and with unbounded
  duplication the two hosts' opens can alternate without end. The model
  bounds duplication, and the protocol accepts the loss of a session to a
  late OPEN.
* An idle host never noticed that its session had ended, so queued events
  waited for ever. The keepalive closes this.
* An OPENED from before a control reset, arriving after the host had taken a
  newer one, reset the host's event numbering and an event was delivered
  twice. The host now ignores an OPENED with a lower reset count.
* Event numbers that restarted with every session delivered an event twice to
  a host that opened again. Numbers now run through the sessions of one reset
  epoch.

These had to be decided to write the model: a numbered error consumes its
number and is stored, SESSION does not; a repeated OPEN keeps the session;
READOUT is not numbered; a control-domain reset loses the queued events; one
host controls the device.

The train runs found no error with the rules of Request trains and the device
unchanged. The rules that the model had to decide follow the RTL, whose
engine answers from the stored response only a repeat of ``last`` and drops
every other number. They are that a number below ``last`` gets no answer, so
the host has to take a later answer as proof that the earlier numbers ran,
that the timer repeats the whole rest of the train, and that a release goes
alone because its answer could be lost behind a later one.

Each bad variant below gives a counterexample, and each counterexample is a
case in ``tests/cases/protocol/host``, replayed by
``model/tests/test_host_protocol.py`` against the reference in
``model/host_protocol.py``.

=====  =====================================================  ===========================================  ==============================
Fault  Variant                                                Counterexample                               Case
=====  =====================================================  ===========================================  ==============================
1      device keeps only its last response (review R8)        register request executed twice              delayed_duplicate
2      session count not advanced                             register request executed twice              control_reset_mid_session
3      host matches responses on the number only              host accepted a response not its own         stale_response_other_session
4      BUSY not stored, so a repeat runs later                register request executed twice              busy_repeat, apply_busy
5      no session, numbering carries on across a restart      register request executed twice              host_restart,
                                                                                                           control_reset_mid_session
6      data matched on packet index only                      readout mixes two records                    readout_tags
7      event numbering restarts with every session            event delivered out of order or twice        event_numbering_across_sessions
8      device executes any number above ``last``              register request executed out of order       train_gap_ahead
9      device answers any number below ``last`` from the      host accepted a response not its own         train_repeat_below_last
       stored response
10     host waits for the answer to every number of a train   no progress after the network calmed         train_answer_lost_behind_later
11     host keeps one more request outstanding than           request from beyond the train                train_beyond_length
       ``TRAIN``
12     device answers a number above ``last`` + 1 from the    later answer taken before an earlier         train_answer_ahead
       stored response                                        request ran
=====  =====================================================  ===========================================  ==============================

Fault 5 is the original numbering without a session. Its counterexample is a
control reset that clears the last executed number while the host repeats its
request 1, which then runs twice. The opposite order, a host restarting at 1
against a device at a higher number, locks the host out. The findings above
are the cases stale_open_from_dead_host, duplicate_open,
keepalive_dead_session and stale_opened_older_epoch. Replayed against a device
that keeps only its last response, delayed_duplicate and apply_busy fail.

The train cases send their trains back to back, so that the later requests
wait in the MAC's receive buffer while the first is on the register bus.
Replayed against the reference, train_gap_ahead and train_beyond_length fail
with a device that executes numbers above ``last``, train_repeat_below_last
and train_answer_lost_behind_later with a device that answers a number below
``last`` from the stored response, and train_answer_ahead with one that
answers a number above ``last`` + 1 from it. The faults of variants 8 and 9
were planted by hand in copies of the host engine, and train_gap_ahead,
train_repeat_below_last, train_answer_lost_behind_later and delayed_duplicate
were replayed against each at the RGMII pins. Variant 8 failed
train_gap_ahead alone. Variant 9 failed the other three. These runs are not
part of CI.

What the model leaves out
~~~~~~~~~~~~~~~~~~~~~~~~~

* Numbers are small: two requests per session (three in host_trains), two
  readouts per host, two records of two packets, two events, two host nonces
  and one control reset.
  The 32-bit request and event numbers never wrap in the model. They are only
  compared for equality and for the next number, a host keeps at most eight
  requests outstanding, and a copy would have to survive 2^32 requests to
  alias, far beyond any packet lifetime.
* Trains hold two requests, not eight, and no train run has both the host
  restart and the control reset. A train of eight is not checked. Its later
  numbers meet the same three rows of the device table as the second of two,
  which is the argument for the smaller model. The readout and events runs
  send no train, because a release goes alone.
* Packets arrive one at a time. The back-to-back arrival of a train and the
  MAC's receive buffer are left to the replays and to host_traffic.
* Session counts are compared only for equality, so the model keeps just the
  counts still referenced and renames them, which stands for an unbounded
  counter.
* The three parts never share the network in one run, so contention between
  data packets, events and responses in a full channel is not checked.
* Register statuses other than OK and BUSY, the keepalive answer, event codes,
  the queue overflow, several hosts at once and a device power-up are not
  modelled. The reference and its cases cover the statuses.
* Progress is shown with the network calm and timers firing in turn, not
  under every timing.
