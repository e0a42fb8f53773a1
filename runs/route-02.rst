route-02: stopped after the clock tree on bare clock exceptions
===============================================================

``make route FLOW_WORK=build/flow_e1 FLOW_CORES=8`` on the RTL of commit
5cc2cc9, with two flow changes: the M5 and M6 straps of the core grid at a
5.4 um pitch instead of 2.16 and 4.32 um, and the SDC read again after the
scan flop swap. The run was meant to show whether detailed routing converges
with fewer M2 to M5 via stacks. It was stopped after the clock tree, because
its timing was wrong:

.. code-block:: text

   final | 1 | 236 | 47 | 0 | 4 | +0.0% | -1041.207 | -50694.1 | -56820.7 | 74 | u_event_fifo.u_read_pointer_gate.u_icg/ENA
   worst slack max -1041.16
   worst slack min -17.58

The path runs from ``evt_ready`` (1.6 ns input delay on mgmt_clk) to the
read-pointer clock gate, and was checked against a 943 ps ``set_max_delay``.
The SDC written after the floorplan held that exception with no ``-to``:

.. code-block:: text

   set_max_delay -ignore_clock_latency\
       -from [list [get_clocks {core_clk}]\
              [get_clocks {mgmt_clk}]] 943.0000

The swap destroys every flop and creates its scan flop under the same name.
OpenSTA drops the destroyed pins from each exception's ``-to`` list and keeps
the rest, so the synchronizer exceptions became bare exceptions from each
clock. Reading the SDC again only added the correct ones beside them. The
swap hook now removes every exception from the two clocks before it reads
the SDC again, and leaves SI open until the chains are stitched, so a
synchronizer's SI no longer shows the crossing that its D is excepted from.
A session that loads the synthesized database, runs the hook and writes the
SDC shows only the intended exceptions; the worst path left is the FIFO's
enable path at +1,347 ps.

Route-01 did not meet the bare form. Its older SDC copy also named the core
reset synchronizer's first stage, which is not swapped, so each exception
kept a ``-to`` list and only lost the swapped flops, as route-01 records.

The run also picked up an SDC change while it ran and started again from
synthesis; it was stopped then, because run route-03 on the new RTL covers
the same flow.
