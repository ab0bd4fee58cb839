Host program
============

The host program is a Python library (``rtsa_client`` in ``host/``) and a
command line (``host/rtsa_host``, or ``python3 -m rtsa_client`` from
``host/``) that speak the protocol of "Host protocol" to the zoom trigger. It
needs only the standard library and NumPy. A ``Client`` object is one host in
the sense of that chapter. It owns a UDP socket, draws its nonce when it is
created and keeps one session to the device. The library has no thread of its
own. Every call sends, repeats and receives until its work is done, and
serves the session (keepalive, events, reopening) while it waits.

Command line
------------

Every command opens a session of its own and needs the device address
(``--device 192.168.10.10``, with ``:PORT`` when the device is not on port
0x5254). ``--timeout`` sets how long the device may stay silent before the
command gives up (5 s by default). The exit status is 0 on success and 1 on an
error, which is printed with the status name.

==============================  ==================================================================
Command                         Action
==============================  ==================================================================
``read REG``                    reads a register, given by name (``CORE_STATUS``) or byte address
``write REG VALUE``             writes a register
``apply CONFIG.json``           writes the band table and window coefficients of the file, writes
                                APPLY and waits until apply-busy clears
``arm --length N``              writes REC_LENGTH and releases every record that is held
``events``                      prints every event as it arrives, until ``--count`` events or
                                ``--time`` seconds or an interrupt
``record NUMBER OUT.npz``       reads a record into a file and then releases its bands, unless
                                ``--keep`` is given
``release MASK``                writes REC_RELEASE with a band mask
``source SOURCE``               writes TRIG_SOURCE: ``band``, ``external``, ``either`` or ``none``,
                                with ``--band B`` for the band (wide) or a band of the group
                                (narrow) of the external trigger and ``--variant``, and prints the
                                setting read back
``status``                      prints CORE_STATUS, REC_STATUS and TRIG_COUNT as fields
``deskew``                      centres every ADC lane's input delay on the ramp pattern (ADC
                                deskew, below)
==============================  ==================================================================

The register names are those of the core and record registers in "Ports and
registers". Only the ``events`` command acknowledges events. Every other
command ignores them, so a short command never takes an event off the device
queue that nobody prints.

Sessions and requests
---------------------

The client opens its session on first use and follows the host rules of "Host
protocol" (Sessions, Register requests and Events) as they are written. Its
timers are the fields of a ``Timers`` object, whose defaults are the values of
"Host protocol", Timers, and the 3 s power-up time of its restart table. The
tests give them in milliseconds.

A status other than OK raises an exception that carries the status name in
``status``.

====================  ======================  =========================================
Outcome               Exception               Raised by
====================  ======================  =========================================
BUSY                  ``BusyError``           ``read`` and ``write``
BAD_ADDRESS           ``BadAddressError``     ``read`` and ``write``
DOMAIN_IN_RESET       ``DomainInResetError``  ``read`` and ``write``
NO_RECORD             ``NoRecordError``       ``read_record``
no answer             ``DeviceTimeout``       every call, after ``timeout`` seconds
====================  ======================  =========================================

When a SESSION response ends the session, the client opens again with its
nonce before it returns. A read that was outstanding is sent again in the new
session, because reads have no side effect. A write is not sent again, and
``write`` raises ``SessionLost``, because the write ran at most once and its
outcome is unknown. The higher-level calls resolve that case themselves:

* ``write_setting`` repeats the write, for registers that can be written twice
  without harm (shadow configuration, REC_LENGTH),
* ``apply`` reads the applied epoch in CORE_STATUS before APPLY and again
  after the loss, and writes APPLY once more only if the epoch has not moved,
* ``release`` reads REC_STATUS and releases again only the bands that are
  still frozen.

Note that a band that was released and has frozen again for a new record
between the loss and the REC_STATUS read looks unreleased, and that record
is then released too. The protocol leaves no way to tell the two apart.

Request trains
~~~~~~~~~~~~~~

``request_train`` runs a list of ``(op, address, data)`` requests as trains of
up to eight outstanding numbers (``TRAIN`` in ``client.py``) by the host rules
of "Host protocol", Request trains. It returns a ``(status, data)`` pair for
every request, with the status UNKNOWN for a request whose answer was lost
behind a later one. Requests outstanding when the session ends are sent again
in the new session, so only requests that can be repeated may be given to it.
A train that gets no answer for ``timeout`` seconds raises ``DeviceTimeout``.

``write_settings`` writes a list of ``(address, data)`` pairs in trains. A
write answered BUSY waits until apply-busy clears, and a write answered BUSY or
of unknown status is sent again under a new number, except when a later write
of the list goes to the same address. Any other status raises its exception.
``configure`` calls it and then ``apply``, which sends APPLY alone. Releases go
alone through ``release``.

Every client draws a new nonce. Two clients in one process are therefore two
hosts, and each one's open ends the other's session. A client that reused
another's nonce would restart the request numbering at 1 in a session whose
last number is already 1 or more, and would take a stored response as its own.

Configuration file
------------------

``apply`` and ``Client.configure`` take a JSON object with these keys.

===========  ========  ================================================================
Key          Required  Content
===========  ========  ================================================================
variant      yes       ``wide`` (4 bands, M = 1,024) or ``narrow`` (16 bands, M = 256)
bands        no        list of band objects, below
windows      no        list of objects with ``band``, ``re`` and ``im``, each part a list
                       of M integers from −131,072 to 131,071
===========  ========  ================================================================

A band object has ``band`` and ``start_bin`` and may have ``enable`` (true by
default), ``thr_on`` and ``thr_off`` (0xFFFFFFFF by default) and ``duration``
(1 by default), with the ranges of the band table. All five registers of every
band of the variant are written, and a band that the file does not list is
written disabled. Window coefficients are written only for the bands listed
under ``windows``, because the window RAM keeps its contents through every
reset and a full rewrite of one input is 4,096 requests. An unknown key, a
repeated band or a value out of range is refused before anything is sent.

Writes go in file order, band table first, as request trains through
``write_settings``. After the last write the client writes APPLY and reads
CORE_STATUS until bit 0 is clear.

Records
-------

``read_record`` draws a new tag and asks for every packet of the record. It
takes the number of packets from the header in packet 0 (eight header words,
``pretrigger`` sample times of every recorded band, then ``length`` words).
When no new packet has arrived for the readout repeat time, it asks again from
the first missing packet up to the last missing one, or to the end while
packet 0 is missing. A session lost during a readout is opened again and the
packets already taken are kept, because a record number names one record.

``record`` writes an uncompressed NumPy ``.npz`` file.

==================  ================  ==================================================
Array               Type              Content
==================  ================  ==================================================
``words``           uint32            every record word in readout order, header included
``i``, ``q``        int16, B × T      sample parts, one row per recorded band
``bands``           int64, B          global band of every row, lowest first
``trigger_index``   scalar            column of the trigger sample (``pretrigger`` − 1)
``record``          scalar            record number
``timestamp``       scalar            64-bit trigger timestamp
``band_mask``       scalar            header band mask
``pretrigger``      scalar            history sample times per band
``length``          scalar            post-trigger words
``epoch``           scalar            configuration epoch of the trigger sample
``version``         scalar            header version
``truncated``       scalar            header flag
``error``           scalar            header flag
==================  ================  ==================================================

T is the number of whole sample times. A truncated narrow record can end
inside a sample time, and its last words are then only in ``words``. A record
without history has ``trigger_index`` −1.

Events
------

Events go into the client's queue in order and are acknowledged at once, in
whatever call the client is in at the time. ``next_event`` takes them one by
one and ``poll`` serves the session for a while and returns the queue. An
event number above the expected one cannot occur in the protocol, and such an
event is logged and neither delivered nor acknowledged.

The keepalive is sent only while the client is inside a call. An application
that leaves the client idle for longer than the keepalive time must call
``poll`` now and then, or a control reset stays unnoticed and its events wait
in the device.

ADC deskew
----------

``deskew`` carries out the procedure of "Clocks and resets", Lane deskew, through the
shell registers. It needs the signal path running and PATTERN_ON and PATTERN_OFF set to
two different frames, and refuses to start otherwise. It leaves the ADC on data in every
case in which the device still answers.

The command does not realign channel B. After a deskew that ends with status 0, the
host makes the capture soft reset that "Clocks and resets", Lane deskew, requires, for
example with ``write 0x0010 0x101`` and then ``write 0x0010 0x100`` when no other
CONTROL bit is in use.

The sweep runs in RUN, where the ramp and the noise of a lane outside its eye would
cross band thresholds. The command therefore reads TRIG_SOURCE before it sends the
PATTERN_ON frame, keeps the value (the external band in bits 7:4 included) and writes 0,
so that neither band triggers nor the external trigger make events during the sweep
("Design review", R19). ``trig_out`` stays low from the acknowledge of that write until
the saved value is written back, except that an edge or band event within 1 µs after the
acknowledge of either write can be judged by either setting ("Ports and registers",
Concurrent requests). Events that occurred before the write of 0 still reach the host,
and a record that started before it stays held until the host releases it.

The saved value is written back once, after the PATTERN_OFF frame, whenever the device
still answers. This covers a deskew that ends with status 0, a lane without a clean tap
and every stop of the sweep except a control reset. A capture reset, a clock loss or any
other device error stops the sweep, and the command then writes the PATTERN_OFF frame,
puts back the taps that it found, writes TRIG_SOURCE and exits with an error whose
message ends with the value written back. A refusal before the first write
(sequencer not in RUN, equal pattern frames, a dwell below one ramp period) leaves
TRIG_SOURCE untouched.

=====================  =======  =================================================================
Option                 Default  Meaning
=====================  =======  =================================================================
``--first``            0        lowest tap of the sweep
``--last``             127      highest tap of the sweep
``--dwell SECONDS``    0.001    time between clearing and reading the eye counts at every tap,
                                at least one ramp period (65.5 µs)
=====================  =======  =================================================================

A sweep of the full range is 7 × 128 steps of at least eight requests each and one dwell.
The command prints one line per lane, for example (from the test server)::

    lane  tap  clean taps  width  state
    A0     45  30..60         31  ok
    B3     33  33..34          2  ok
    B4                         0  no clean tap
    B5                         0  not measured
    rtsa_host: not deskewed: B4 (no clean tap), B5 (not measured), B6 (not measured)

Lanes are named by channel and lane within the channel (B4 is DELAY_TAP lane 11). The width
is that of the widest clean run in taps, and the tap is its centre. The exit status is 0
only when every lane is ``ok``. A lane with no clean tap is reported as ``no clean tap``
and the lanes above it in its channel as ``not measured``. All of these keep the taps they
had, the other lanes are centred, and the command exits with status 1 and names them.

When the session comes back with a new reset count, a control reset has happened, and the
command stops as "Clocks and resets", Resets during deskew, describes, with status 1. The
reset has already put TRIG_SOURCE back to its reset value (band triggers only), which the
command leaves in place, and its error message gives the saved value that it did not
write back. When the device stops answering, the command sends nothing more and its
message gives the saved value, because the ADC may still send its ramp and TRIG_SOURCE
may still hold 0. A write that ran at most once because another host opened a session is
sent again, which is safe for every write of the procedure. The library call is
``deskew.deskew(client, first, last, dwell)``, which returns one ``LaneResult`` per lane
with its counts, run, tap and state, and raises ``DeskewFailed`` (a ``DeviceError``) when
it stops, or ``DeviceTimeout`` when the device stops answering.

Tests
-----

``host/tests`` runs in ``make model-test``. The protocol tests use real UDP
sockets on 127.0.0.1. The device is the reference ``Device`` of
``model/host_protocol.py`` behind a small server that keeps plain registers in
a dictionary, holds records, logs every execution, clears apply-busy after a
set time and repeats the oldest event. Between host and device the server
drops, duplicates and delays every packet at random with a fixed seed, so
packets are also reordered. An option adds, to every response, data packet and
event, copies from another nonce, count or tag with inverted contents.

=========================================  ==================================================
Test                                       Check
=========================================  ==================================================
requests over a lossy network              120 requests with 20 % loss and 20 % duplication,
                                           each executed once and in order, values read back
device that runs repeats                   the same check fails against a device that executes
                                           a repeat of its last request again
statuses                                   BAD_ADDRESS and DOMAIN_IN_RESET raised by name
control reset in mid-session               one session loss, at most one write of unknown
                                           outcome, every other write executed once
another host opens                         the session is opened again and the read answered
power-up                                   reset counts back at 0, the client takes a new
                                           nonce after the power-up time
other sessions' packets                    responses, data and events of another nonce, count
                                           or tag are ignored
readout                                    a 28-packet record with 15 % loss is re-requested
                                           from a missing packet and matches word for word
release lost in a reset                    the release ran once and is not sent again
events across a control reset              16 events delivered once and in order, numbering
                                           restarts at 1 after the reset
events across another host's open          the expected number is kept at the same reset count
apply with BUSY answers                    writes answered BUSY are repeated after busy clears,
                                           two epochs applied, every write in place
writes in trains                           80 shadow writes in trains with 20 % loss and 20 %
                                           duplication, each number executed once, first
                                           executions in list order, a second one only for an
                                           answer lost behind a later one, requests seen ahead
                                           of the next number
device that runs ahead                     the same order check fails against a device that
                                           executes numbers above ``last``
answer lost behind a later one             the write is counted unknown and written once more
write of the same address later            a lost answer is not repeated over the later write
train across a control reset               outstanding writes sent again in the new session,
                                           every write in place and in order
train length                               a device that ignores the first twelve requests
                                           sees numbers 1 to 8 only, until it answers
command line                               every command, the file contents and the script
trigger source                             TRIG_SOURCE written and read back for each source
                                           over a lossy network, a narrow group named by any
                                           of its bands, an out-of-range band refused before
                                           sending, and an external trigger event printed as
                                           such
=========================================  ==================================================

The host tests took 13.9 s on commit 63d7860 (``python3 -m pytest -q
host/tests``, 56 passed) beside other work, and 16.3 s together with the model
tests (``python3 -m pytest -q host/tests model/tests``, 202 passed). The train
tests and the apply test passed eight times in a row. An earlier version of
the lossy train test asked for more than five of each network fault among 40
writes. It failed twice in about a dozen runs, once on the count of
duplicated responses and once for a cause that was not kept. It now writes 80
and asks for at least three of each. The trigger source tests were written
without the train and deskew tests, and on 7d883c0 the host tests took 9.0 s
(51 passed) and ``make model-test`` 16.7 s (231 passed, 12 deselected).
With both on fa22f30 the host tests took 22.6 s (66 passed) and ``make
model-test`` 28.4 s (259 passed, 12 deselected), beside other work.

Besides the failing device, the client was checked against nine edits of its
own rules, each run by hand on a copy: delivering a lower event number, taking
a response on its number alone, taking an OPENED with a lower reset count,
taking the expected number from every OPENED, taking data of another tag,
re-requesting from packet 0, repeating a write after a session loss, sending
no keepalive and taking an OPENED outside an open. Each made at least one test
fail. These edits are not part of CI.

The deskew tests use a server that adds the shell registers to the device. Each lane
has a list of good tap ranges, and an EYE_COUNT read gives 0 only when the ADC is on its
ramp, the lane is in a range, every lower lane of its channel is in one, and the counter
was not cleared while the tap moved. A changed tap reads as moving once.

=========================================  ==================================================
Test                                       Check
=========================================  ==================================================
widest run                                 ties, single taps, gaps and no clean tap
windows that differ                        14 lanes at the centres of their own windows, one
                                           of two runs taken by width, ramp on and off, the
                                           printed table
lossy network                              15 % loss and duplication, taps 0 to 12
lane without a clean tap                   exit status 1, the lane and the three above it
                                           named and left at their taps, others centred
lower lane errors                          lane 1 is centred on its own window although it
                                           counts errors while lane 0 is outside its window
control reset in a sweep                   at an eye count read and at a tap write: exit
                                           status 1, no write after the reset but the
                                           PATTERN_OFF frame, ADC back on data
refusals                                   sequencer not in RUN, equal pattern frames, a dwell
                                           below one ramp period
capture reset in a sweep                   DOMAIN_IN_RESET stops the command, taps restored
=========================================  ==================================================

The host tests, these included, took 18.7 s (``python3 -m pytest -q host/tests``, 59
passed, commit 4c2b35a). With the centre rounded up instead of down, three of the deskew
tests failed, which shows that they check the chosen taps.

The top-level testbench runs the same procedure through the RGMII pins (``top_*_deskew``)
with its own SystemVerilog copy of the steps, because the Python program cannot drive the
simulation. Its eye counts are passed to this program's ``widest_run`` by
``tb/check/deskew_check.py``, which must give the taps that the testbench chose.

Not tested
~~~~~~~~~~

* The device side is the reference model, not the host port RTL, and nothing
  has been run against a board.
* The reference takes a READOUT without a packet count as the rest of the
  record, while the packet carries 0 for that. The test server translates it.
* Event overflow, the clock events and a readout larger than a few dozen
  packets are not exercised over the network.
* The train rules are tested against the reference device only. The replays
  of "Host protocol", Model check, run the same collisions against the host
  port RTL, but not with this program.
* The deskew command has run only against the emulating server, not against the RTL or a
  board, and its dwell time has not been related to a bit error rate.
* No host test yet checks the TRIG_SOURCE reads and writes of the deskew command, and the
  top-level deskew cases sweep without them.
