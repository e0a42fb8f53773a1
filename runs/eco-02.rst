eco-02: why hold at FF stays at +1.2 ps after the ECO
======================================================

Experiments on route-08's databases, run beside the release 1.0 run.
Nothing here changed the flow, the constraints or any committed view. The
experiments ran from a scratch clone of commit d2510d9 whose ECO script
was edited as noted, and none of it is in the repository.

Where the margin is
-------------------

Timed alone at FF on sign-off's extraction of route-08's ECO database
(the session of ``flow/final_timing.tcl``, listing every hold endpoint
under 10 ps), 153 endpoints have less than 10 ps of hold slack beyond the
8 ps hold uncertainty, 26 have less than 6 ps, 14 less than 4 ps and one
less than 2 ps. Of the 26 under 6 ps, 21 are write-data pins of the event
FIFO's macro, 3 are scan inputs and 2 are other register inputs.

The worst, +1.2 ps, is a scan input:
``u_ingress.g_register[5].group_q[36]`` QN to
``u_update.g_result[3].result_group[44]`` SI, with a clock-to-output of
27.7 ps and 0.1 ps of wire.

Cause
-----

In the base database (before the ECO) that register's QN drives the scan
input and eight functional loads (six OA21x2, an INVx1 and a buffer). Its
clock-to-output is 58.3 ps and the scan input has +38.5 ps of hold slack
at FF.

The ECO's slew repair (``repair_design -slew_margin 30``) puts a buffer
(``wire10166``) in front of the eight functional loads. That leaves the
scan input alone with that buffer on the register's output, both within
1 um of it.

The ECO session keeps the parasitics that it read from sign-off's SPEF
for the nets that repair changes. In the base database the routed net has
13.07 fF of wire at FF. A session that ran only the repair, as the ECO
does, reported the net after the split with 12.5 fF of wire for its two
loads. On that wire it timed the clock-to-output at 51.8 ps and the hold
slack at +30.9 ps, so hold repair saw nothing to do there.

Routed again (in trial 1's database below, where the net is the same as
in route-08's), the net has 0.24 fF of wire. The clock-to-output falls to
27.7 ps and the slack to +1.2 ps. Records hold-01 and route-08 put this
difference down to estimated wires on new nets. For this endpoint the
cause is the stale parasitics of a split net.

Trials
------

1. **Hold margin 7 ps, one round** (``make eco ECO_HOLD_MARGIN=7 FLOW_CORES=4``
   on route-08's base database):
   - 44 hold buffers instead of 6, 141 new or resized cells, 250 nets
     routed again (1,273, 80, 46 and 0 violations);
   - the ECO's own view after repair read hold +7.1 ps at FF;
   - the flow's last timing of the routed result read hold **+1.2 ps at
     FF**, the same endpoint, and +10.5 ps at SS, with setup +57.3 ps at SS.

   A larger margin in the same session does not reach the endpoint,
   because the session never sees it.
2. **A second ECO round on sign-off's extraction of the first round's
   result** (route-08's ECO database, hold margin 6 ps, 4 threads):
   - slew repair found 8 nets and inserted 5 buffers, and resized 2 cells;
   - hold repair found 26 endpoints and inserted 26 buffers; 33 new or
     resized cells in all, 64 nets to route again;
   - the session's view after repair read hold +6.1 ps at FF and +16.7 ps
     at SS;
   - detailed routing stopped in its third pass, after 64 minutes, with
     DRT-1231 (no access point) on the scan input of
     ``u_update.g_next[8].next_slice[11]``, a pin on a net that the round
     had not touched. No database was written.
3. **The same second round, also routing again the signal nets of every
   cell within 1 um of a changed cell** (664 more nets, 728 in all,
   8 threads):
   - the same 33 cells and the same view after repair;
   - detailed routing left 2,175 and then 123 violations;
   - it stopped in its third pass, after 30 minutes, with DRT-1231 on the
     same scan input. No database was written.

Where trials 2 and 3 stop
-------------------------

The second round was run again only up to its detailed placement, and
the database was written there. In it, none of the 33 new or resized
cells lies within 0.4 um across or 0.3 um up or down of
``u_update.g_next[8].next_slice[11]``; its neighbours are the cells that
were there before. So the cells that the round adds do not crowd the pin.
Both times the router lost the pin in its third pass, after the first
two had passed it. The cause was not found here.

What this leaves
----------------

- The ECO's hold repair cannot see a net that its own slew repair splits.
  A larger margin does not change that (trial 1).
- A second round on sign-off's extraction sees it. It read +6.1 ps at FF
  before routing, with 26 buffers (trial 2). But it has not yet been
  routed to a database: DRT-1231 on an untouched pin stopped it twice.
- Other ways that were not tried:
  - time the split nets with estimated wires before hold repair, in place
    of the routed net's parasitics;
  - route the second round's pin net again when DRT-1231 names it.
- Release 1.0 keeps the one-round ECO with its 2 ps margin. Hold at FF is
  +1.2 ps there, which passes sign-off.
