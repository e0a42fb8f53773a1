Mojarra-DCE interface
=====================

Mojarra-DCE takes one overhead record per ODU frame and context from the
overhead extractor, keeps the defect state of up to 256 ODU contexts, and
returns one defect and action record per overhead record to the overhead
inserter. Defect changes go to management as events. This page gives
everything that can be seen at the ports, so that you can verify the block
from it. The internal organisation is in the Mojarra-DCE specification.

``CONTEXTS`` is the number of monitored contexts (192 to 256, default 256).
Bit fields are written ``[msb:lsb]``; a field not listed is 0 on an output
and ignored on an input.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 18 6 12 10 54

   * - port
     - dir
     - clock
     - edge
     - meaning
   * - ``core_clk``
     - in
     -
     - south
     - core clock, 943 ps
   * - ``core_rst_n``
     - in
     - async
     - west
     - core-domain reset, active low
   * - ``rec_valid``
     - in
     - core_clk
     - west
     - a packet is presented in this cycle
   * - ``rec_kind[1:0]``
     - in
     - core_clk
     - west
     - packet kind, see `Packets`_
   * - ``rec_data[127:0]``
     - in
     - core_clk
     - west
     - packet contents
   * - ``rec_second``
     - in
     - core_clk
     - west
     - one-cycle pulse at each one-second boundary
   * - ``rec_ready``
     - out
     - core_clk
     - west
     - high while the core domain is out of reset
   * - ``act_valid``
     - out
     - core_clk
     - east
     - an output is presented in this cycle (one cycle per output)
   * - ``act_kind[1:0]``
     - out
     - core_clk
     - east
     - 0 defect and action record, 1 read response
   * - ``act_data[95:0]``
     - out
     - core_clk
     - east
     - output contents
   * - ``mgmt_clk``
     - in
     -
     - north
     - management clock, 3.2 ns, asynchronous to core_clk
   * - ``mgmt_rst_n``
     - in
     - async
     - north
     - management-domain reset, active low
   * - ``evt_valid``
     - out
     - mgmt_clk
     - north
     - an event is offered
   * - ``evt_ready``
     - in
     - mgmt_clk
     - north
     - management takes the event; a transfer happens on a mgmt_clk edge
       with ``evt_valid`` and ``evt_ready`` both high
   * - ``evt_data[63:0]``
     - out
     - mgmt_clk
     - north
     - event contents, stable while ``evt_valid`` is high and not taken
   * - ``scan_en``
     - in
     -
     - south
     - scan shift enable; 0 in functional operation
   * - ``scan_in[7:0]``
     - in
     -
     - south
     - scan chain inputs
   * - ``scan_out[7:0]``
     - out
     -
     - south
     - scan chain outputs

There is no back-pressure on either core-side interface. The record input
must follow the spacing rule below, and the output side must take every
output in the cycle in which it is presented.

Packets
-------

A packet is presented by holding ``rec_valid`` high for one cycle.
Read requests and profile writes leave the context's state word unchanged.
``rec_kind`` selects its kind.

.. list-table::
   :header-rows: 1
   :widths: 12 30 58

   * - rec_kind
     - packet
     - output
   * - 0
     - overhead record
     - one defect and action record
   * - 1
     - configuration write
     - none
   * - 2
     - read request
     - one read response
   * - 3
     - not defined
     - discarded, engine-error event

Every packet carries its context in ``rec_data[7:0]``. A packet is accepted
when ``rec_ready`` is high, it meets the spacing rule, its kind is defined,
its context is below ``CONTEXTS``, and its fields are legal for its kind.
Any other packet seen while ``rec_ready`` is high is discarded with no state
change and reported by an engine-error event. A packet presented while
``rec_ready`` is low is dropped without any report, because the logic that
could report it is in reset. So is a packet presented in the cycle in which
``core_rst_n`` falls or in the two cycles after it (see `Resets`_).

Spacing
~~~~~~~

A packet presented in the cycle right after another packet is discarded
(error code 1). Only packets presented while ``rec_ready`` was high count
as the packet before, so a packet in the first cycle in which ``rec_ready``
is high is never a spacing error. A packet discarded for spacing still
counts as the packet before the next one, so in a run of packets on
consecutive cycles only the first is accepted. Packets two or more cycles
apart are always accepted, in any order of contexts, repeats included.

Overhead record
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - bits
     - field
   * - ``[7:0]``
     - context
   * - ``[15:8]``
     - MFAS of the frame
   * - ``[16L+31:16L+16]``
     - level ``L`` (0 is PM, 1 to 6 are TCM1 to TCM6), laid out below

Each level field is 16 bits:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - bits of the level field
     - field
   * - ``[2:0]``
     - STAT
   * - ``[3]``
     - BDI
   * - ``[7:4]``
     - BIP-8 violation count of the frame
   * - ``[15:8]``
     - TTI byte at position ``MFAS[5:0]`` of the trail trace multiframe

Configuration write
~~~~~~~~~~~~~~~~~~~

``rec_data[11:8]`` is the target. Every configuration write is checked
against ``CONTEXTS`` on its context field, the profile write too.

.. list-table::
   :header-rows: 1
   :widths: 10 22 68

   * - target
     - writes
     - fields
   * - 0
     - level provisioning
     - ``[14:12]`` level (0 to 6; 7 is refused with code 5),
       ``[47:16]`` expected trail trace signature,
       ``[49:48]`` mode, ``[51:50]`` monitor profile,
       ``[54:52]`` nesting rank (TCM levels only, ignored for PM),
       ``[55]`` clear: return the level's running state to its reset value
   * - 1
     - parent
     - ``[23:16]`` parent context, ``[24]`` parent valid. A parent context
       of ``CONTEXTS`` or more is refused with code 4, whatever the valid bit.
   * - 2
     - monitor profile
     - ``[17:16]`` profile, ``[39:20]`` DEGTHR, ``[43:40]`` DEGM,
       ``[44]`` trail trace mismatch detection enable
   * - 3
     - context reset
     - the context's whole state word returns to its reset value, and its
       server-fail flag and parent are cleared
   * - 4 to 15
     -
     - refused with code 5

The level modes are:

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - mode
     - meaning
   * - 0
     - off: the level reports no defects and takes no action
   * - 1
     - monitor: defects are detected and reported, no consequent action
   * - 2
     - operational: defects are detected, reported and acted on
   * - 3
     - operational, but a trail trace mismatch takes no consequent action
       except aBDI

A level provisioning write replaces the expected signature, mode, profile
and rank of that level and keeps its running state unless ``clear`` is set.
The running state is the level's CRC register, STAT and BDI persistence,
mismatch state and dDEG count, run and state; the trail trace position is
shared by the levels and is kept.
Every accepted configuration write to a context other than a profile write
sets that context's pending flag, so that its next overhead record sends
its defect state (see `Events`_). A profile write changes the profile table
only; a record sees it from the next second close or multiframe check on.

Read request
~~~~~~~~~~~~

``rec_data[11:8]`` selects what is read.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - select
     - data returned
   * - 0 to 11
     - 64-bit slice ``select`` of the context's state word (bits
       ``64*select+63`` down to ``64*select``), laid out in the
       specification's state word section
   * - 12
     - context entry: ``[0]`` written since the last reset or context
       reset, ``[1]`` server-fail flag,
       ``[9:2]`` parent, ``[10]`` parent valid, ``[11]`` pending flag
   * - 13
     - monitor profile ``rec_data[17:16]``: ``[19:0]`` DEGTHR,
       ``[23:20]`` DEGM, ``[24]`` mismatch detection enable
   * - 14, 15
     - refused with code 6

A context never written since reset reads as its reset value, which is all
zeros.

Outputs
-------

Outputs leave in the order of their packets. An output is presented 5 or 6
cycles after the cycle in which its packet was presented (5 when the packet
arrives in the engine's even slot phase, 6 otherwise), so that a packet
presented in cycle ``n`` gives ``act_valid`` high in cycle ``n+5`` or
``n+6``. No other ``act_valid`` cycles occur.

Defect and action record (``act_kind`` 0)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - bits
     - field
   * - ``[7:0]``
     - context
   * - ``[15:8]``
     - MFAS, copied from the record
   * - ``[7L+22:7L+16]``
     - correlated defects of level ``L``: bit 0 cAIS, 1 cOCI, 2 cLCK,
       3 cLTC, 4 cTIM, 5 cBDI, 6 cDEG
   * - ``[65+L]``
     - aTSF of level ``L``
   * - ``[72+L]``
     - aBDI of level ``L``
   * - ``[79+L]``
     - aTSD of level ``L``
   * - ``[86]``
     - aSSF of the context
   * - ``[87]``
     - aAIS of the context
   * - ``[87+i]``
     - ``iae`` build only: cIAE of TCM level ``i`` (1 to 6), see
       `Incoming alignment error (iae build)`_; 0 in the base build

Read response (``act_kind`` 1)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``[7:0]`` context, ``[11:8]`` select, ``[79:16]`` data. The data reflects
every packet accepted before the read request, and no later one.

While ``act_valid`` is low, ``act_kind`` is 0 and ``act_data`` keeps the last
output (0 after reset).

Defect rules
------------

Each accepted overhead record is one frame of its context. The record
updates the context's state word and produces its output from the updated
word. All seven levels follow the same rules; LTC exists for TCM levels only.

Persistence
~~~~~~~~~~~

STAT is accepted when the same new value arrives in 3 consecutive records
of the context. A record whose STAT equals the accepted value cancels a
candidate. The raw defects follow the accepted STAT: dAIS for 111, dOCI for
110, dLCK for 101, and for TCM levels dLTC for 000. The reset value of the
accepted STAT is 000.

BDI is accepted when the same new value arrives in 5 consecutive records.
dBDI is the accepted BDI.

Trail trace
~~~~~~~~~~~

The TTI byte of a record sits at position ``p = MFAS[5:0]``. Positions 0 to
15 are SAPI and 16 to 31 are DAPI. A record at position 0 starts a new
signature for every level. Each record at the next expected position (1 to
31) continues it. A record at any other position, or at position 1 to 31
with no signature in progress, breaks the run, so that no check is made in
that multiframe. Positions 32 to 63 are ignored, except that they break a
run that has not reached position 31. A broken run leaves the CRC registers
unchanged and waits for the next position 0.

The signature of a level is the CRC-32 of its 32 SAPI and DAPI bytes in
position order, as used by IEEE 802.3 (reflected polynomial 0xEDB88320,
initial value all ones, final complement). For example, 32 zero bytes give
0x190A55AD. At position 31 of an unbroken run each level compares its signature with
its expected signature. The level's mismatch state (dTIM) then becomes 1 if
they differ and detection is enabled in the level's profile, and 0
otherwise. It keeps that value until the next check.

Degraded signal
~~~~~~~~~~~~~~~

A record with a BIP-8 violation count other than 0 is an errored block.
Each context counts errored blocks per level in a 20-bit count that
saturates at 1,048,575. The count width covers the ODU4, the fastest ODU on
a 200G port, at 856,388 frames a second.

A second boundary is marked by ``rec_second`` (seen while ``rec_ready`` is
high). It takes effect ahead of the first packet accepted in the same cycle
or later, and several boundaries with no accepted packet between them count
as one. Only the port cycles count, never the engine's internal slot phase:
a record presented in the cycle before ``rec_second`` belongs to the old
second even if it waits a cycle for its read slot. At the first overhead record of a context after a boundary, each
level closes the context's previous second: the second is bad if its count
is at least the profile's DEGTHR. A DEGTHR of 0 turns the detection off: no
second is bad. Seconds in which a context has no record
are not counted, neither as good nor as bad. The count then restarts with
the new record's errored block.

While dDEG is 0, a bad second adds 1 to the run and a good second clears
it; when a bad second brings the run to DEGM or above, dDEG becomes 1 and
the run clears. While dDEG is 1, a good second adds 1 to the run and a bad
second clears it; when a good second brings the run to DEGM or above, dDEG
becomes 0 and the run clears. A DEGM of 0 or 1 changes dDEG at the first second that
qualifies. The run is 4 bits wide, so DEGM can be 0 to 15.

Modes
~~~~~

Every level runs its persistence, signature and dDEG rules in every mode.
In mode 0 the level's raw defects dAIS, dOCI, dLCK, dLTC, dTIM, dBDI and
dDEG read as 0.

Correlation and consequent actions
----------------------------------

A context may name a parent, the context of the server ODU that carries it,
and the parent may name its own parent (the grandparent). The server-fail
flag of a context is 1 when, at its last overhead record, any of its
operational levels (mode 2 or 3) had a trail signal fail of its own
(``own_fail`` below). Server-fail flags of the parent and grandparent are
those left by their latest overhead records accepted before this record.

For level ``L`` of a record, with the raw defects of the updated word:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - term
     - definition
   * - ``own_fail``
     - dAIS or dOCI or dLCK or dLTC, or dTIM when the mode is not 3
   * - ``ssf``
     - (parent valid and the parent's server-fail flag) or (parent valid
       and the parent's parent valid and the grandparent's server-fail flag)
   * - ``enclosing``
     - for PM: any operational TCM level has ``own_fail``; for TCM level
       ``i``: any other operational TCM level ``j`` with rank ``j`` below
       rank ``i`` has ``own_fail``
   * - ``tsf_in``
     - ``ssf`` or ``enclosing``
   * - cAIS, cOCI, cLCK, cLTC
     - the raw defect and not ``tsf_in``
   * - cTIM
     - dTIM and not ``tsf_in`` and none of dAIS, dOCI, dLCK, dLTC
   * - cBDI, cDEG
     - the raw defect and not ``tsf_in`` and not ``own_fail``
   * - aTSF
     - operational and (``tsf_in`` or ``own_fail``)
   * - aBDI
     - operational and (``tsf_in`` or dAIS or dOCI or dLCK or dLTC or dTIM)
   * - aTSD
     - operational and dDEG
   * - aSSF (context)
     - ``ssf``
   * - aAIS (context)
     - ``ssf`` or aTSF of any level

The rank orders the TCM levels of one context from the outermost (lowest
rank) inwards. Two TCM levels with the same rank do not enclose each other.
The PM level is inside every TCM level. A context may name itself or a
context that names it as parent; its flags then act as written above, one
record late.

Incoming alignment error (iae build)
------------------------------------

This section holds for the ``iae`` build only, which is release 1.1's
routed block with a functional ECO. The base build has none of it. For
TCM level ``i`` (1 to 6) of an overhead record, everything below reads the
level's fields of the state word as that record updates them, the same
word from which the other raw defects are taken.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - term
     - definition
   * - dIAE
     - the level's accepted STAT is 010 and its mode is not 0
   * - cIAE
     - dIAE and not ``tsf_in``, in ``act_data[87+i]``

dIAE is seen at no port: the outcomes below are given as cIAE, which
equals dIAE while ``tsf_in`` of the level is 0. The six cIAE bits leave
from six output flip-flops of their own, which are scan flip-flops in the
chains like every other output flip-flop, and the build's chain list names
them.

While the level's accepted STAT is 010, in any mode, the record's errored
block is not counted for that level. At a record that is not the first of
its context after a second boundary, the count keeps its value. At the
first record after a boundary, the previous second is closed from the
count as it stands, by the rules of `Degraded signal`_, and the new count
starts at 0 instead of at the record's errored block. A second in which
every record of the context was in IAE therefore closes with a count of 0,
which is a good second. The PM level has no dIAE, and STAT 010 on PM is an
ordinary value for PM: its errored blocks are counted.

dIAE adds no term to ``own_fail``, the server-fail flag, aTSF, aBDI,
aSSF or aAIS, so IAE alone never masks another level; a level in IAE still
masks through dTIM when its mode is not 3, as `Correlation and consequent
actions`_ states. IAE reaches dDEG, cDEG and aTSD only through the count:
a second spent wholly in IAE closes with a count of 0, which is a good
second, so with dDEG at 1 such seconds can end dDEG, and cDEG, aTSD and
the type 0 event of that change follow by their own rules. The state word and
its layout are unchanged, so a state read shows IAE only as the accepted
STAT of the level. Events are unchanged: they carry the seven raw defects
of each level, and a record whose only change is dIAE makes no type 0
event. Read responses keep ``act_data[95:80]`` at 0. Latency and cadence
are those of the base build.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - case
     - outcome
   * - the record whose STAT 010 is accepted (its third in a row), with
       ``tsf_in`` 0
     - cIAE is 1 in its own output, and its own errored block is not
       counted
   * - the record that ends IAE (the third record in a row with the same
       STAT other than 010)
     - cIAE is 0 in its own output, and its own errored block is counted
   * - a record with a STAT other than 010 while 010 is accepted, before
       the new value is accepted
     - still IAE: cIAE is 1 (with ``tsf_in`` 0) and the errored block is
       not counted
   * - a second boundary during IAE, with the first record after it
       still in IAE
     - that record closes the second from the count of that second's
       records that were not in IAE, and the new count starts at 0
   * - a second boundary during IAE, with the first record after it
       ending IAE
     - that record closes the second the same way, and the new count
       starts at its own errored block
   * - mode 0 during IAE
     - dIAE and cIAE read 0, and the errored blocks are still not counted
   * - level provisioning write with ``clear``, or a context reset
     - the accepted STAT returns to 000, which ends IAE; STAT 010 is
       accepted again at the third record in a row that carries it
   * - level provisioning write without ``clear``
     - the accepted STAT is kept, so IAE goes on with the new mode
   * - TCM level ``j`` with a lower rank is operational and has
       ``own_fail``
     - cIAE of level ``i`` is 0 while dIAE stays 1
   * - dDEG at 1 and whole seconds in IAE
     - each such second is good, so dDEG returns to 0 after DEGM of
       them, and cDEG and aTSD with it
   * - a context that names itself or its child as parent
     - ``tsf_in`` follows the flags as written in `Correlation and
       consequent actions`_, one record late; IAE alone never sets a
       server-fail flag, so it never masks itself
   * - read request
     - unchanged, and its output has ``act_data[93:88]`` at 0

The ``iae`` build also corrects the context entry read (select 12) of
releases 1.0 and 1.1. There, bit ``[0]`` (written since the last reset or
context reset) could come from the context of the packet that follows the
read request within two cycles, instead of from the context read. In the
``iae`` build bit ``[0]`` is that of the context read, as `Read request`_
states, whatever packet follows. A record, a level provisioning write or a
parent write to the context sets the flag, and a reset or a context reset
clears it. Reads, profile writes and refused or discarded packets leave it
as it is. The model of the ``iae`` build takes the flag exactly, where the
base build's model accepts either value after a context reset.

Events
------

Events are 64 bits.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - bits
     - field
   * - ``[63:62]``
     - type: 0 defect change, 1 defect state sent for a pending flag,
       2 engine error
   * - ``[61]``
     - lost: one or more events were lost since the last event written
   * - ``[56:8]``
     - types 0 and 1: raw defects of the context after the record, level
       ``L`` at ``[7L+14:7L+8]`` in the order of the output record
       (dAIS, dOCI, dLCK, dLTC, dTIM, dBDI, dDEG)
   * - ``[7:0]``
     - context (for type 2, ``rec_data[7:0]`` as received)
   * - ``[9:8]``
     - type 2: ``rec_kind`` as received
   * - ``[13:10]``
     - type 2: error code

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - code
     - engine error
   * - 1
     - packet in the cycle after another packet
   * - 2
     - ``rec_kind`` 3
   * - 3
     - context of ``CONTEXTS`` or more
   * - 4
     - parent context of ``CONTEXTS`` or more in a parent write
   * - 5
     - configuration target 4 to 15, or level 7 in a level provisioning write
   * - 6
     - read select 14 or 15

The checks are made in the order of the codes, and only the first failing
one is reported.

An overhead record produces an event when its raw defects differ from those
of the word it read (type 0), or when its context's pending flag is set
(type 1 if nothing changed). If the FIFO has room, the event is written and
the pending flag clears; otherwise the event is lost, the pending flag is
set and the lost flag is set. So after an event storm the next record of
every context whose event was lost sends its state, and management never
keeps a stale alarm. A core reset and every FIFO reset set the pending flag
of every context, because the events that the FIFO held are lost with it.

An engine error is offered to the FIFO in the cycle after the packet's
check. A record event takes the push register first, and an error that
finds it taken waits in a three-entry buffer. Engine errors are written in
the order in which their packets arrived. Records are accepted at most one
every two cycles, and of packets on consecutive cycles only the first is
accepted, so at most three record events (of the run's first packet and the
two records before it) fall inside a run of errors on consecutive cycles.
Errors on consecutive cycles are therefore all written while the FIFO has
room. An error that the FIFO refuses stays in the push register and is
offered again, and a record event that meets it is lost, with pending and
lost flags as for any lost event. While the FIFO is full, one error waits in
the push register and three more in the buffer, and an error that finds the
buffer full is lost and sets the lost flag. An engine error that is still
waiting when the FIFO's write side stops taking events after ``mgmt_rst_n``
falls (see Resets) is kept and written once the FIFO takes events again. One
that reaches the FIFO before then is lost with its contents, and the lost
flag covers it. A core reset discards every waiting error. The order of an
engine-error event against the events of neighbouring records is free.

The lost flag is carried by the next event written and then clears. It is
set by a core-domain reset, by a FIFO reset from either reset pin, and by
any lost event.

The FIFO holds 66 events: 64 in the memory and two in the read-side output
and skid registers. Management drains at most one event per mgmt_clk cycle, which is fewer than the engine can produce (one per two core cycles
at most), so sustained defect changes on every record will lose events.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - case
     - outcome
   * - two packets on one context two cycles apart, or any spacing above
     - the second sees every effect of the first, exactly as if they were
       far apart
   * - configuration write, then overhead record on the context
     - the record uses the new provisioning; its output and event follow
       from it, and it sends a type 1 or 0 event because the write set the
       pending flag
   * - write, then read request on the context or profile
     - the read returns the written value
   * - read request, then write
     - the read returns the value before the write
   * - parent write while records of the child are in flight
     - child records accepted before the write use the old parent; those
       accepted after it use the new one
   * - record of a parent, then record of its child
     - the child sees the parent's server-fail flag left by that record
   * - profile write, then records that use the profile
     - records accepted after the write close seconds and check multiframes
       with the new profile
   * - ``rec_second`` in the same cycle as a packet
     - the boundary comes before the packet
   * - events while the FIFO is full
     - lost, with pending and lost flags as above; nothing already in the
       FIFO is overwritten
   * - engine error and a record event in one cycle
     - both are written; their order in the FIFO is free
   * - a packet that breaks the spacing rule
     - discarded; the packet before it is processed normally

Resets
------

Each reset pin is asserted asynchronously and released through a
synchronizer in its own domain. Either pin alone can be used. At power-up
both pins must be asserted while both clocks run.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - reset
     - effect
   * - ``core_rst_n``
     - The core domain enters reset at the third core_clk edge after the
       pin falls. ``rec_ready`` falls at that edge. Packets presented in the
       cycle in which the pin falls and in the two cycles after it are
       dropped without output, like every packet in flight, and the engine
       error of such a packet is lost with the FIFO's contents. Outputs of
       earlier packets can still appear at the first and second edges.
       ``act_valid`` and ``act_kind`` are 0 from the third edge until the
       first packet after release, and ``act_data`` is 0 from the fourth.
       Every context returns to its reset word, every flag and the profile
       table clear, the lost flag sets and every context's pending flag
       sets. ``rec_ready`` rises at the sixth core_clk edge after the pin
       rises. Because the pending flags are set, the first overhead record
       of every context after release sends an event with its current
       defect state. The event FIFO is emptied on both sides. ``evt_valid``
       falls within 4 mgmt_clk cycles of the pin falling and rises again
       only once both sides are out of reset and an event has been written.
       The first event written after release carries the lost flag.
   * - ``mgmt_rst_n``
     - The event FIFO is emptied on both sides. ``evt_valid`` and
       ``evt_data`` are 0 from the third mgmt_clk edge after the pin falls.
       The core domain keeps working. Its FIFO write side stops taking
       events within 3 mgmt_clk cycles and 4 core_clk cycles of the pin
       falling, and sets every context's pending flag, so the next overhead
       record of every context after the FIFO is ready again sends its
       current defect state, and an alarm whose clearing event was in the
       FIFO is never left standing. Events that find the FIFO not ready are
       lost, with pending and lost flags as above. The first event written
       after release carries the lost flag.

Every register of a domain enters reset on the same edge of its own clock,
and the domain stays in reset for at least two edges, however short the
pulse. Each edge count above is one higher when the pin's change meets a
clock edge, because a synchronizer stage then resolves a cycle later.

After either reset, events of the first packets can be lost while the FIFO's
write side waits for its read side, with pending and lost flags as for any
lost event. The write side takes events again within 14 cycles of the clock
of the pin released last plus 8 cycles of the other clock.

A pin reaches the other clock domain only through a synchronizer, so no
flip-flop of a running domain sees a reset assertion between its clock
edges. The FIFO's write side clears its pointer only after it has seen the
read side in reset, and the read side stays in reset until it has seen the
write side leave reset, so neither side ever samples a pointer that the
other is clearing.

An event that the core side writes after either reset pin falls and before
its write side stops is lost with the rest of the FIFO's contents, and the
lost and pending flags cover it. An event offered with ``evt_valid`` before
the read side enters reset may still be taken; it is never a stale word.
``evt_data`` reads 0 from reset until the first event.

A packet presented in the first cycle in which ``rec_ready`` is high is
accepted. An event may be taken in the first mgmt_clk cycle after release
in which ``evt_valid`` is high.

Scan
----

In functional operation ``scan_en`` is 0 and ``scan_in`` is ignored. With
``scan_en`` at 1, every flip-flop shifts in one of 8 chains from
``scan_in[k]`` to ``scan_out[k]``, except the two asynchronously cleared
stages of each reset synchronizer. Those keep their asynchronous reset,
which no ASAP7 scan flip-flop has. In shift mode both clock ports run at 100 MHz and both
reset pins are held inactive. A lock-up latch adds no cycle where a chain
passes from one clock to the other. The chain list is a hand-off file of the
build.
