Mojarra-DCE design review
=========================

The plan was reviewed before design work by reviewers who had no part in
it and were given only the requirements and the plan. They worked concrete
cases through it and reported the faults below, each with its failing case.
The plan was then changed. Every serious or moderate finding is covered by
a testbench run (``+test=...``) or a flow run recorded in runs/.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 30 23

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A core_rst_n pulse shorter than a mgmt_clk period is missed by the
       read side's synchronizer. The write pointer goes to 0 and the read
       pointer stays at 47, so the read side shows 81 stale words and the
       write side overwrites unread entries.
     - serious
     - Each pin reaches the other FIFO side through a synchronizer and a
       request held until it is seen; the write side clears its pointer
       only once it sees the read side in reset (see S3).
     - ``+test=core_reset``, ``+test=mgmt_reset``: each reset alone, short
       and long, in mid-traffic with events queued
   * - R2
     - The kit's 256x64 model ORs write data into the array. A persistence
       count written as 01 and then as 10 reads back 11 two slots later.
     - serious
     - The project's own models of both macros (plain overwrite), named in
       the sign-off configuration.
     - ``+test=trail``: cleared fields read back at spacings of 4 cycles
       and more
   * - R3
     - Seven levels with a 14-bit count and threshold need 858 bits, 90 more
       than the word.
     - serious
     - DEGTHR and DEGM move to a profile table in flops; the specification
       lays out all 768 bits and derives the count width (20 bits).
     - State word section of the specification; ``+test=degrade`` with
       DEGTHR at 2^20-1
   * - R4
     - A record during core reset cannot be reported, and the spacing flop
       disagrees with the rule in the first cycle after release.
     - moderate
     - Records while rec_ready is low are dropped without report; spacing
       counts only records seen while rec_ready is high.
     - ``+test=core_reset``: records during reset, in the first cycle
       after release, back to back across it
   * - R5
     - Enable flops are 0 at power-up, so gated banks see no edge during
       reset and keep random values.
     - moderate
     - Every enable flop is forced on while its domain's reset is asserted.
     - Gate-level runs of sign-off from random and all-ones starts; the
       four-state simulation after reset
   * - R6
     - A line failure changes all 256 contexts in 483 ns; management drains
       151 events in that time, so at least 40 are lost and stay stale.
     - moderate
     - A lost event sets a per-context pending flag; the context's next
       record sends its current state once the FIFO has room.
     - ``+test=storm``: full and slow reading, last state of every context
       checked
   * - R7
     - 20 LVT levels in the M stage take 760 to 800 ps against 785 ps.
     - moderate
     - Record-only terms and the configuration merge move to stages A and
       R; M is held to about 18 levels.
     - Placed timing at SS with scan flops, clock gates, OCV and
       uncertainty; worst M-stage paths in runs/
   * - R8
     - 425 ps outside, 470 ps to the input register and 28 ps leave no
       setup time.
     - moderate
     - Every rec_* input is registered at its pin, about 100 ps from pin
       to register.
     - Placed timing of the rec_* paths against the port budget
   * - R9
     - next_q to the macros' write data and every FIFO input are short
       paths: 37 ps at FF against a 58 ps hold need.
     - moderate
     - A delay cell is budgeted on each of the 768 write-data pins and the
       FIFO's 142 inputs, and the platform's hold cells are freed.
     - Hold at the fast corner after clock tree synthesis and at sign-off

A second review of the plan, made by reading it against the requirements,
brought four more cases. Each was worked through the design as built and
given a directed test. Two of them held and were fixed; the other two were
already handled by the design, and their tests pass on it unchanged.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 30 23

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - Context 7's AIS clears and its event waits in the FIFO. A reset of
       mgmt_rst_n alone empties the FIFO, no pending flag is set, and later
       records of context 7 show no change, so management keeps the alarm.
       A core reset during which the defect ends does the same.
     - serious
     - A core reset and every reset of the FIFO's write side set the
       pending flag of every context, so each context's next record sends
       its state.
     - ``+test=mgmt_reset`` and ``+test=core_reset``: the clearing event
       queued, each reset alone, then records of context 7; management's
       last state of every context checked against the model
   * - S2
     - A second stamp in the state word cannot age while its context is
       silent, so with a 4-bit stamp the count of second 3 comes back in
       second 19.
     - none
     - Already handled: whether a context has had a record since the last
       boundary is a flag in flops, and every boundary clears it. Silent
       seconds are not counted.
     - ``+test=degrade``: errors above DEGTHR, then gaps of 1, 15, 16, 17,
       20 and 33 boundaries before the context's next record
   * - S3
     - Each reset pin asserted the FIFO reset of the other, running domain
       asynchronously, so synchronous-reset flops there saw their inputs
       change between edges, and a side could clear its pointer while the
       other still read it.
     - serious
     - A pin reaches the other domain only through a synchronizer. The
       write side leads the FIFO reset and clears its pointer only once it
       sees the read side in reset; the read side stays in reset until it
       sees the write side leave it.
     - ``make reset-probe``: each handshake flop changes only on its own
       clock's edge while either pin is pulsed between edges in traffic;
       ``+test=core_reset``, ``+test=mgmt_reset`` for the outcome
   * - S4
     - The second that owns a record could depend on the slot phase, since
       an odd-phase record waits a cycle before the stage that sees the
       boundary.
     - none
     - Already handled: the boundary is attached to the packet in the
       cycle it is sampled and waits with it. The interface now states
       that only port cycles count.
     - ``+test=degrade``: the DEGTHR-th errored block one cycle before
       ``rec_second`` and in its cycle, at four cycle parities

Incoming alignment error change
-------------------------------

The incoming alignment error change of the ``iae`` build was reviewed by
the same method before its ECO, against the interface section that
specifies it and the RTL patch in eco/iae. The patched RTL gave the
counting, masking and output that the section's rules state in every case
worked through it. Rows I1 to I6 are gaps and contradictions in the text.
Row I7 is a fault of the base RTL that the patched testbench found
afterwards.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 30 23

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - I1
     - Release 1.1 ties ``act_data[95:88]`` low with tie cells, and its
       chain list holds ``act_group`` bits 0 to 39 of the upper output
       group only. The ``iae`` build therefore adds six flip-flops for
       ``act_data[93:88]``. The scan section says that every flip-flop
       but the four synchronizer flops shifts in a chain, and the ``iae``
       section of the interface says nothing of these six, so the chain
       list of the build cannot be checked against the page.
     - moderate
     - The ``iae`` section states that the six cIAE flip-flops are scan
       flip-flops stitched into the chains, and that the build's chain
       list names them. If the ECO leaves them out, the section states
       that exception instead.
     - ``make scan-shift`` on the routed database of the ``iae`` build,
       and its chain list
   * - I2
     - TCM1 is in IAE. Two records with STAT 001 arrive, then
       ``rec_second``, then a third 001 record with a BIP-8 count of 2,
       which ends IAE as the first record after the boundary. The case
       row for a boundary during IAE starts the new count at 0. The row
       for the record that ends IAE, the rule above the table and the RTL
       start it at 1.
     - minor
     - The boundary row applies when the first record after the boundary
       is still in IAE. A new row says that a first record after a
       boundary that ends IAE starts the new count at its own errored
       block.
     - ``+test=iae``, cases iae_second and iae_leave, with the ending
       record first after a boundary
   * - I3
     - TCM2 has rank 0, mode 2, accepted STAT 010 and a trail trace that
       differs from its expected signature, with detection enabled. TCM1
       has rank 1 and is in IAE. At position 31, dTIM of TCM2 becomes 1,
       so TCM2 has ``own_fail``, its aTSF rises and cIAE of TCM1 (bit 88)
       falls to 0. The correlation table gives this outcome, but the
       sentence "a level in IAE masks no other level" denies it.
     - minor
     - The sentence reads "dIAE adds no term to ``own_fail``, so IAE alone
       never masks another level. A level in IAE still masks through
       dTIM when its mode is not 3."
     - ``+test=iae``, cases iae_mask_enclosing, with dTIM on an
       enclosing level in IAE, and iae_own_tim
   * - I4
     - dDEG of TCM1 is 1, with DEGTHR 1 and DEGM 2. Every record is
       errored, and IAE is accepted at the first record after a boundary.
       The next two seconds close with a count of 0 and are good, so dDEG
       returns to 0 at the first record after the second of them, and
       cDEG, aTSD and a type 0 event follow. The text says that IAE adds
       nothing to aTSD and never says that IAE can end dDEG.
     - minor
     - A case row says that with dDEG at 1, each second spent wholly in
       IAE is good, so dDEG returns to 0 after DEGM such seconds, and
       cDEG and aTSD with it. The aTSD sentence says that IAE reaches
       dDEG, cDEG and aTSD only through the count.
     - ``+test=iae``, case iae_degrade
   * - I5
     - The parent of a context has a server-fail flag set, so the child's
       ``tsf_in`` is 1. The child's TCM1 accepts STAT 010. The first case
       row says "dIAE is 1 in its own output", but no output carries
       dIAE, and ``act_data[88]`` is 0.
     - minor
     - The case rows give the outcome at the port, as cIAE with
       ``tsf_in`` 0, and the section says that dIAE is seen at no port.
     - ``+test=iae``, cases iae_accept, iae_same_record and
       iae_mask_parent
   * - I6
     - 010 is accepted on TCM1, and records with STAT 001, 011 and 001
       follow. That is a third other STAT in a row, which the case row
       gives as the end of IAE. The persistence rule replaces the
       candidate at each record, so IAE goes on and the blocks are not
       counted, as the RTL does.
     - minor
     - The row reads "the third record in a row with the same STAT other
       than 010".
     - ``+test=iae``, cases iae_candidate and iae_leave
   * - I7
     - Found by the patched testbench, not by the review. A context entry
       read (select 12) of context 140 is followed two cycles later by a
       level provisioning write to context 141, never written before. The
       read returns bit ``[0]`` at 0, where context 140 has been written.
       The RTL loads the written flag from the arriving context at every
       edge, and the entry read takes it in M, when the input register
       already holds the next packet two cycles behind the read. Releases
       1.0 and 1.1 have this fault. Their testbench makes the sequence in
       ``+test=suppress`` (a context reset, an entry read, then a parent
       write to another context), but their model accepts either value of
       bit ``[0]`` after a context reset, so the fault passed.
     - major
     - The ``iae`` build loads the flag only at its packet's read edge,
       as the word selects are loaded (eco/iae/rtl-written-flag.patch),
       and the interface's ``iae`` section states the correction.
       Releases 1.0 and 1.1 keep the fault, which the README lists.
     - ``+test=iae``, cases iae_self_parent and iae_entry_read, and
       ``+test=suppress`` with the patched model, which takes bit ``[0]``
       exactly

Event and reset mends
---------------------

The mends of the ``iae`` build's event path and reset synchronizers
(eco/iae/rtl-events.patch and eco/iae/rtl-reset.patch) were reviewed by the
same method, against the interface sections Events and Resets and the
specification's Clocks and resets. The review sized the error buffer again
by searching every pattern of records, errors and configuration packets at
both slot phases with the FIFO's room: the buffer reaches three entries and
no error is lost. It worked the reset synchronizer through long, short and
metastable pulses, scan shift and capture, and found it sound. Rows E1 to
E3 are what it found.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 30 23

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - The FIFO has room. Records of contexts 50, 51 and 52 arrive two
       cycles apart, then packets with ``rec_kind`` 3 on four consecutive
       cycles. While the buffer holds the last two errors, ``mgmt_rst_n``
       falls. The write side still has room for about 3 mgmt_clk and 4
       core_clk cycles, so both errors are written and lost with the
       FIFO's contents. The Events section said that an error waiting when
       the pin falls is kept.
     - moderate
     - The Events section states that an error still waiting when the
       write side stops taking events is kept, and that one that reaches
       the FIFO before then is lost, covered by the lost flag. No RTL
       change.
     - a directed simulation of the review only; the testbench does not
       place errors in the buffer as the pin falls
   * - E2
     - The scan paragraph of the interface excluded "the four flip-flops
       of the two reset synchronizers", while each synchronizer now has
       five flip-flops, three of them scan flip-flops.
     - minor
     - The paragraph excludes the two asynchronously cleared stages of
       each synchronizer.
     - ``make scan-shift`` and the chain list of the ``iae`` build
   * - E3
     - A packet in the cycle in which ``core_rst_n`` falls, or in either
       of the next two, sees ``rec_ready`` high and is dropped without
       output or report, because the reset reaches the logic at the third
       edge. ``rec_ready`` cannot fall earlier without a path from an
       asynchronously cleared flip-flop to an output port.
     - minor
     - None in the RTL. The interface and the integration notes state the
       three dropped cycles.
     - ``+test=core_reset`` checks that ``act_valid`` is 0 from the
       third edge; that the three packets leave no output and no state
       was shown by a directed simulation only
