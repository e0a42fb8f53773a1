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
