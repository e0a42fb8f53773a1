Mojarra-DCE specification
=========================

Mojarra-DCE correlates ODUk path (PM) and tandem connection (TCM1 to TCM6)
defects for up to 256 ODU contexts of one 200G line port of the multi-rate
OTN framer-mapper. The framer-mapper top places four copies, one per line
port. Each copy is hardened flat on ASAP7 at 943 ps (1.06 GHz).

One packet enters every two core cycles at most. An overhead record reads
its context's 768-bit state word, runs the seven level monitors, masks
consequential defects through the server-fail tree and leaves as a 96-bit
defect and action record five or six cycles later. Defect changes go to
management as 64-bit events through a two-clock FIFO. The port-level
behaviour is given in Mojarra-DCE interface; this page covers the
organisation behind it.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - module
     - function
   * - ``mojarra_dce``
     - top: units, wrappers, reset synchronizers, scan ports
   * - ``dce_ingress``
     - input registers at the pins, kind decode, spacing and field checks,
       slot alignment, second boundary, record-only terms
   * - ``dce_state_array``
     - 12 state macros, address and write control, written-since-reset
       flags, forward and default select, ``state_q``
   * - ``dce_level_monitor`` (7)
     - STAT and BDI persistence, trail trace signature and mismatch, dDEG
   * - ``dce_update``
     - configuration merge, monitor profile table, read select, ``next_q``
   * - ``dce_server_table``
     - server-fail flags, parent copies, pending and second flags in flops,
       the two lookups
   * - ``dce_suppress``
     - TCM nesting, correlated defects, aSSF, aTSF, aAIS, aBDI, aTSD
   * - ``dce_egress``
     - output record and read response, ``act_q``
   * - ``dce_event``
     - defect change detection, event format, lost and error handling
   * - ``dce_event_fifo``
     - two-clock FIFO around the 64x64 macro, Gray pointers, first-word
       fall-through register on the read side
   * - ``dce_sram_sp256x64``, ``dce_rf_2p64x64``, ``dce_clock_gate``,
       ``dce_sync``, ``dce_reset_sync``
     - wrappers of the macros, the clock gate cell and the synchronizers

Pipeline
--------

Cycles are counted in core_clk edges from the edge that samples the packet
(edge 0). The state memory is single port. A free-running slot phase makes
every odd edge a read edge and every even edge a write edge. A packet
sampled on an odd edge stays one more cycle in the input register before
its read edge, which is why the latency is 5 or 6 cycles. The input register
can hold it, because the only packet that can arrive in the next cycle is a
spacing error, which does not load it. Because accepted packets are at least
two cycles apart, two packets never compete for one slot.

.. list-table::
   :header-rows: 1
   :widths: 8 8 52 32

   * - stage
     - edge
     - work
     - registers written
   * - I
     - 0
     - pins to the input register at the west edge; spacing flag
     - input register
   * - A
     - 1
     - context drives address and chip enable of all 12 macros; kind, range
       and field checks; written flag and second flag looked up; forward
       compare; record-only terms (STAT and BDI values, errored-block flag,
       CRC term of the TTI byte with the initial value at position 0,
       multiframe position); configuration merge mask and value
     - macro address, A register, forward selects
   * - R
     - 2
     - macro data (218 ps, 240 ps derated) through an AND-OR select:
       forwarded ``next_q`` first, then the reset word for a context not
       written since reset or a context reset, else the macro; configuration
       fields merged; parent pointer predecoded; written and second flags
       and the profile table written
     - ``state_q`` (768)
   * - M
     - 3
     - seven level monitors compute the next word and the raw defects;
       parent pointer selects the parent's server-fail flag and the
       grandparent pointer from the flop table
     - ``next_q`` (768), result register
   * - W
     - 4
     - ``next_q`` written to all 12 macros; server-fail flag and parent copy
       written; grandparent flag read; nesting and suppression; output
       record or read response formatted
     - macro write, ``act_q`` at the east edge
   * - O
     - 5
     - event built from the defect change and the pending flag
     - FIFO push register, error buffer, lost flag; pending flag on edge 6

A packet sampled on edge 0 thus drives ``act_valid`` from edge 4 (or 5),
which the interface counts as cycle ``n+5`` (or ``n+6``) for a packet
presented in cycle ``n``.

Forwarding is needed in one case only. A packet whose context equals that
of the packet one slot ahead reads the macros on edge 2k+1, before that
packet's write on edge 2k+2, and takes its ``next_q`` instead. A packet two
slots behind reads after the write. The record-to-record recurrence is
``state_q`` to ``next_q`` to ``state_q``, two cycles, with no multicycle
path. Flags written on edge 4 are seen by the next packet's lookups in its
cycles 3 and 4, so every packet sees every earlier packet, in input order.
The written and second flags are written at the end of R, so the next
packet's lookup in its cycle 1 already sees them and needs no forward term.
The pending flag is read in W with a forward term from the packet one slot
ahead, which writes it on edge 6.

A read request and a configuration write take a slot like an overhead
record. Read requests and profile writes do not write the word back; the
word they forward is their unchanged ``next_q``. The macros are read for
every packet in A, one that fails its checks included, so that the checks
stay out of the chip-enable path; that word is never used. A context reset
does not write the macros. It clears the context's written flag, so its
next packet takes the reset word.

State word
----------

Each context owns 768 bits, the 12 slices of 64 bits in the macros. Slice
``k`` is bits ``64k+63`` down to ``64k``. A level's fields are kept in as
few slices as the sizes allow: the signature fields of level ``L`` fill
slice ``L``, the other 41 bits of levels 0 to 4 sit whole in slices 7 to
11, and those of levels 5 and 6 are split over two slices. The reset word
is all zeros.

Signature slice of level ``L`` (slice ``L``, ``L`` = 0 to 6):

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - bits of the slice
     - field
   * - ``[31:0]``
     - running CRC-32 register (not complemented)
   * - ``[63:32]``
     - expected signature (provisioned)

Level fields (41 bits, bit ``b`` of this table is bit ``b`` of the level's
field group):

.. list-table::
   :header-rows: 1
   :widths: 20 22 58

   * - bits
     - name
     - meaning
   * - ``[2:0]``
     - stat_accepted
     - accepted STAT
   * - ``[5:3]``
     - stat_candidate
     - last STAT that differed from the accepted one; equal to
       stat_accepted when there is no candidate
   * - ``[6]``
     - stat_repeat
     - the candidate has arrived twice in a row
   * - ``[7]``
     - bdi_accepted
     - accepted BDI (dBDI)
   * - ``[10:8]``
     - bdi_count
     - consecutive records with BDI different from the accepted value, 0 to 4
   * - ``[11]``
     - tim
     - trail trace mismatch state
   * - ``[31:12]``
     - deg_count
     - errored blocks in the context's current second, saturating
   * - ``[35:32]``
     - deg_run
     - consecutive qualifying seconds
   * - ``[36]``
     - deg
     - dDEG state
   * - ``[38:37]``
     - mode
     - level mode (provisioned)
   * - ``[40:39]``
     - profile
     - monitor profile select (provisioned)

Placement in the word:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - word bits
     - contents
   * - ``[64L+63:64L]``, L = 0..6
     - signature slice of level L
   * - ``[64(7+L)+40:64(7+L)]``, L = 0..4
     - level fields of level L (bits 488 to 448 for level 0)
   * - ``[511:489]``
     - level 5 fields ``[22:0]``
   * - ``[570:553]``
     - level 5 fields ``[40:23]``
   * - ``[571]``
     - parent valid
   * - ``[575:572]``
     - parent ``[3:0]``
   * - ``[639:617]``
     - level 6 fields ``[22:0]``
   * - ``[698:681]``
     - level 6 fields ``[40:23]``
   * - ``[702:699]``
     - parent ``[7:4]``
   * - ``[703]``
     - unused, always 0
   * - ``[749:745]``
     - next trail trace position (1 to 31), 0 when no run is in progress
   * - ``[750+3(i-1)+2:750+3(i-1)]``, i = 1..6
     - nesting rank of TCMi

The parent pointer is split because the split fields of levels 5 and 6
leave two holes of 5 bits, and the 18 bits of ranks with the trail trace
position fill slice 11 exactly.

Count width
~~~~~~~~~~~

The fastest ODU on a 200G line port is the ODU4, at 239/227 x 99,532,800
kbit/s = 104,794,446 kbit/s. A frame is 4 x 3824 bytes = 122,368 bits, so
an ODU4 has 856,388 frames, and at most that many errored blocks, a second.
20 bits (up to 1,048,575) cover it; 19 bits (524,287) do not.

Why DEGTHR and DEGM are not in the word
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Seven levels of persistence, signature, expected signature, modes, count
and a 20-bit threshold and 4-bit window each would need 7 x 129 + 32 = 935
bits. The thresholds and windows therefore sit in a monitor profile table
of four entries in flops, written by configuration and selected by two bits
per level. The trail trace position is shared by the seven levels, because
every level's byte comes with the same MFAS.

Second flag
~~~~~~~~~~~

Whether a context has had a record since the last second boundary is one
flag per context in flops, not a stamp in the word, because a field of the
word can only change when its context has a record. Every flag clears at
the packet that carries a boundary, and an overhead record sets its own.
A context idle for any number of seconds therefore never adds an old count
to the current second.

Monitor profile table
---------------------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - field
     - width
   * - DEGTHR
     - 20
   * - DEGM
     - 4
   * - mismatch detection enable
     - 1

Four entries, 100 flops, all zero after a core reset.

Memory map
----------

.. list-table::
   :header-rows: 1
   :widths: 22 16 36 26

   * - logical array
     - size
     - macros
     - bank decode
   * - context state word
     - 256 x 768
     - 12 x ``fakeram_256x64``, slice ``k`` (word bits ``64k+63:64k``) in
       ``u_state_array.g_slice[k].u_sram.u_macro``
     - none: all 12 share address (the context), chip enable and write enable
   * - event FIFO
     - 64 x 64
     - 1 x ``fakeregfile_64x64`` in ``u_event_fifo.u_ram.u_macro``
     - none: write port on core_clk, read port on mgmt_clk

The withdrawn 256x128 shape is replaced by width slicing. The 64x256 shape
with a bank select was not used: it needs a 4:1 select in the read cycle,
which has no room for it, and 2.2 times the macro area (12 x 1556 um2
against 12 x 702 um2). 13 macros are used against the limit of 14.

The kit's behavioural model of the 256x64 macro ORs write data into the
array, and the register file's model has the wrong ports. The project uses
its own models of both (plain overwrite; read data unknown after a cycle
with the chip enable low), and names them in the sign-off configuration.

A macro's chip enable is high only in a slot that reads or writes it, so an
idle engine keeps every macro deselected, and no macro output is used in
the cycle after its chip enable was low.

Clocks and resets
-----------------

``core_clk`` clocks everything but the FIFO's read side, whose registers
and the macro's read port run on ``mgmt_clk``. The only crossings are the
FIFO's Gray pointers and its reset handshake, each through ``dce_sync``.

Each pin resets its own domain through that domain's ``dce_reset_sync``.
Its two stages with an asynchronous clear take the pin at once and release
it after two edges. Behind them, a first plain flip-flop, which may go
metastable when the pin falls and has a cycle to settle, and a second one
feed a registered AND that drives the domain's reset net. That net therefore
changes only just after a clock edge, so every register of the domain sees
an assertion on the same timed edge, and a pulse of any width holds it low
for at least two edges: one to force each clock gate's enable flip-flop on
and one to clear the bank behind the gate. It reaches the other side of the FIFO only through
``dce_sync``, so the running domain sees a reset request on its own clock
edge. The write side leads the FIFO reset and the read side follows it:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - register
     - function
   * - ``write_reset_q`` (core_clk)
     - set while the core reset is asserted or a read-side request is seen;
       held until the read side is seen in reset. The write pointer clears
       on that edge, the pending flags are all set while it is 1, and
       ``room`` is 0.
   * - ``read_request_q`` (mgmt_clk)
     - set while the mgmt reset is asserted; held until the write side is
       seen in reset, so a pulse of any width reaches the write side
   * - ``read_reset_q`` (mgmt_clk)
     - set while the mgmt reset is asserted, the request is pending or the
       write side is seen in reset. The read pointer clears while it is 1.
       ``evt_valid`` and the output registers clear already on the terms
       that set it, so they fall on the first edge of the mgmt domain's
       reset.

The flags that each side keeps of the other (the write side in reset, the
read side in reset, the request) reset to "not seen", so a side never acts
on a value it did not sample. The write side accepts events only when it is
out of reset and sees the read side out of reset. A core reset therefore
clears the write pointer only once the read side has stopped reading, and a
mgmt reset only once the write side has stopped writing.

All flip-flops have synchronous resets except the two asynchronously
cleared stages of each reset synchronizer, because no ASAP7 scan flip-flop
has an asynchronous reset.

Every register bank of more than a few flip-flops sits behind a
``dce_clock_gate`` (test enable on ``scan_en``) whose enable comes straight
from a flip-flop computed one cycle ahead. Gates are replicated per group of
at most 64 flip-flops. Every enable flip-flop is forced on while its
domain's reset is asserted, so that each gated bank sees its synchronous
reset. Two kinds of bank are the exception. The input registers at the pins
take their enable from ``rec_valid`` itself, which has about 440 ps of slack
to its gates: the packet register loads on ``rec_valid`` when the cycle
before had no packet, so that a spacing error never overwrites a packet
waiting for its read edge, and a small register keeps the kind and context
of every sampled packet for its error report. The FIFO's read pointer, output and skid registers take enables
that depend on ``evt_ready``, which arrives 1.6 ns into a 3.2 ns mgmt_clk
cycle and leaves about 1.5 ns.

Size
----

The first full-size synthesis (run synth-01) gave 32,005 cells with the 13
macros at ``CONTEXTS`` 256. The plan's figure of about 46,000 instances is
not reached even at the largest size, so ``CONTEXTS`` stays at 256, and
nothing was added or removed to reach the planned count.

Floorplan
---------

The outline is twice as wide as tall and is sized so that standard cells
(with scan flip-flops) and macros fill 53% of the core. For the netlist of
run place-01 that gives a core of 225.9 x 112.6 um (25,432 um2) inside a die
of 229.96 x 116.98 um.

.. list-table::
   :header-rows: 1
   :widths: 26 18 56

   * - item
     - size
     - derivation
   * - west strip
     - 20 um
     - the input flip-flops at the ``rec_*`` pins take about
       5% of it; the rest holds the pin buffers and the address fan-out to
       all 12 macros
   * - pin channel of a facing pair
     - 16 um
     - two pin edges carry 2 x 139 pins; half the M3 and M5 tracks take them
       out vertically in 11.4 um, and a 1 um halo on each side and a row
       long enough for its taps give 16 um
   * - gap between pairs
     - 0
     - the pairs stand back to back, because the row between them would be
       under 3 um and get no tap
   * - macro halo
     - 1 um
     - clears the macros' M4 pin stubs and the macro grid's M5 straps;
       row pieces under 14 um beside a macro are removed, since they would
       get no tap
   * - middle band
     - about 28 um
     - ``state_q``, ``next_q``, the forward select and the level monitors
       between the two macro rows
   * - east region
     - about 57 um
     - server table, suppression, event builder, FIFO macro in the
       north-east corner under the ``evt_*`` pins, ``act_q`` along the east
       edge

The state slices stand in two rows: slices 0 to 5 along the south edge and
6 to 11 along the north edge, so that slice ``k`` and slice ``k+6`` share a
column. Each row is three facing pairs, mirrored (MY) then unrotated (R0),
so that the two pin edges of a pair share one channel. Macros are never
rotated, because their pins are on M4, which runs horizontally. Macro
origins sit on the M4 track grid, so every macro pin is on a track.

``core_clk`` enters on the south edge in the pin channel between slices 2
and 3, about 18 um west of the centre, so that the port registers at the
west and east edges see similar insertion delay. No channel falls at the
exact centre.

Power grid and layers
---------------------

Signals route on M1 to M7; M8 and M9 carry power only, and the M9 straps are
the block's power pins.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - layer
     - width
     - pitch
     - role
   * - M1, M2
     - rails
     -
     - standard-cell rows
   * - M5
     - 0.12 um
     - 5.4 um, 2.16 um over the macros
     - the macro grid over all 13 macros is joined to their M4 pins
   * - M6
     - 0.288 um
     - 5.4 um
     -
   * - M7
     - 0.544 um
     - 10.8 um
     -
   * - M8, M9
     - 1.6 um
     - 21.6 um
     - M9 straps are the block pins

Vias between M6 and M7 are cut at a pitch of 0.078 um and between M8 and M9
at 0.114 um, because the default arrays break the via spacing rules. For
the static drop each state macro draws 3 mW and the FIFO macro 2 mW, and
each rail may drop at most 3%. Every M5 strap over the rows is joined to
the M2 rails by a stack of V2 to V4 vias on every row, and each stack blocks
M3 and M4 tracks next to the cell pins. At a 2.16 um pitch these stacks
crowded the pin layers, so the core grid's M5 and M6 straps stand 5.4 um
apart; the M7 to M9 mesh above them carries the current across the block.

Clock tree
----------

Each clock is one tree from its pin. The tree is built from BUFx4 and BUFx8
cells under a BUFx12 root, with clock wires estimated on M5, with no dummy
loads and with no insertion delay. Every register bank behind a
``dce_clock_gate`` gets its own subtree below the gate, so in idle only the
tree down to the 116 gates and the 147 ungated flip-flops toggles. Delay
buffers that would hold the ungated flip-flops back to the gated banks'
latency toggle in every cycle, and at the clock tree stage they drew a
quarter of idle power, so the ungated flip-flops take their clock up to
about 190 ps before the gated banks and are timed as they stand.

The macros' clock pins are taken off the tree while it is built and then
hung on the nearest leaf net of the register tree, which clocks them with
the ungated flip-flops, ahead of the gated banks. That lead helps the macro
read in stage R and the hold of the macro inputs, and costs the macro write
in stage W; all of these paths are timed with it.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - figure
     - limit at SS
     - reason
   * - core_clk insertion delay
     - 400 ps
     - ``act_q`` must reach the east pins 380 ps and 28 ps of uncertainty
       before the next edge, so 535 ps remain after the edge at the pin;
       about 135 ps of clock-to-output and east-edge wire leave 400 ps
   * - core_clk skew over register and macro clock pins
     - 100 ps
     - about a tenth of the period, so no stage loses more than that to
       the tree
   * - mgmt_clk insertion delay and skew
     - 600 ps and 100 ps
     - the event ports have 1.6 ns of a 3.2 ns cycle

Scan chains
-----------

The chains are stitched twice. After global placement they follow a
serpentine of 5 um columns, so that placement's repair sees every scan
net. Once the clock tree is built and its leaves balanced, they are
stitched again along the tree, before any hold repair. The tree is walked
from each clock pin, depth first, taking the nearest branch next, and the
flip-flops of one leaf net are taken in a row, nearest first. The walk of
core_clk is cut into 8 chains whose lengths differ by at most one, and the
walk of mgmt_clk goes into the chain that passes nearest its centre, with a
lock-up latch at each change of clock. A synchronizer's flip-flop never
ends a chain.

A scan hop between two flip-flops of one leaf sees almost no skew, so its
clock-to-output alone meets hold. Stitched by location, three hops in four
joined two leaves, and hold repair put a buffer on 2,441 of them.

Timing budgets
--------------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - budget
     - figure
   * - period and margins
     - 943 ps, 28 ps setup uncertainty, 5% OCV on cells and nets, 10% on
       the macros' delays and on their setup and hold checks, since their
       views are typical only
   * - R stage
     - 240 ps derated macro data, wire, the select and the merge, about
       500 ps
   * - M stage
     - about 785 ps for logic and wire after clock-to-output and margins, at
       most about 18 LVT levels of 34 to 51 ps at SS
   * - W stage
     - 256-way flag lookup, nesting and masks, about 550 ps
   * - record input
     - 425 ps outside leaves about 440 ps after uncertainty and setup; the
       input register at the pins uses about 100 ps
   * - output
     - 943 - 380 - 28 = 535 ps for the latency difference at ``act_q``,
       clock-to-output and the pin path
   * - hold at the macro inputs
     - 50 ps (55 ps derated) plus 8 ps at every corner; the 768 write-data
       pins and the FIFO's 142 inputs are short paths, so the platform's
       hold cells are freed
   * - hold at every endpoint
     - 8 ps of uncertainty plus 6 ps left for the top, in both modes at SS,
       TT and FF. A top that times its copies flat gives their clock pins
       and boundary nets its own slews and wires, and the sign-off tool's
       notes on closing (``signoff help closing``) report flat timing that
       read hold inside a block 4 to 6 ps worse than the block's own.
       Hold repair aims at 10 ps on estimated wires, the timing ECO at
       10 ps on sign-off's extraction, and the flow's last timing fails
       below 6 ps
