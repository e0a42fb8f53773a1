eco-iae-01: patch plan of the iae ECO and its cone counts
=========================================================

The ``iae`` build is release 1.1's routed block with the incoming alignment
error change of Mojarra-DCE interface, section Incoming alignment error
(iae build). The RTL change is two patches in eco/iae: ``rtl.patch`` (dIAE,
the counting rule and cIAE in ``act_data[93:88]``) and
``rtl-written-flag.patch`` (the entry read's written flag, review row I7).
``make iae-sources`` applies them, with the model and testbench patches, to
copies in ``build/iae/src``. This record gives the plan that
``flow/iae_cones.py`` drew from release 1.1's database and the
resynthesized RTL, before any ECO run. Commit: the one that adds this
record; machine: 15 cores, idle but for a bench helper on 4.

Release 1.1 rebuilt
-------------------

``make final`` and ``make eco-route`` (12 threads) rebuilt release 1.1's
database in 50 minutes on this machine. ``make handoff`` of it wrote the
LEF and the three Liberty files equal byte for byte to those committed at
784d7c2. That database is the ECO's start.

Resynthesis
-----------

``make iae-synth`` runs the frozen synthesis script (``flow/config.mk``,
ORFS ``synth``) on the patched copies: 31,884 cells, SLVT 12.3%, against
31,957 for release 1.1's RTL. Synthesis renamed registers, so the netlists
cannot be compared by name alone:

.. code-block:: text

   iae-cones: 6130 registers keep their inputs, 435 renamed, 63 of the start and 69 of the new netlist left open
   iae-cones: renamed 1 registers u_event_fifo.read_gray[*]$_SDFF_PP0_ -> u_event_fifo.read_pointer[*]$_SDFF_PP0_
   iae-cones: renamed 1 registers u_event_fifo.write_gray[*]$_SDFF_PP0_ -> u_event_fifo.write_pointer[*]$_SDFF_PP0_
   iae-cones: renamed 432 registers u_server_table.g_parents[*].entry[*][*]$_SDFFCE_PN0P_ -> u_server_table.g_parents[*].entry[*][*]$_SDFFCE_PN0P_
   iae-cones: renamed 1 registers u_state_array.written$_DFFE_PP_ -> u_state_array.written$_DFF_P_

The parent table's entries came out of memory mapping in another order,
and some new names are names that other registers had in the start
database. The Gray pointers' top bits were merged with the binary ones
under the other name, as in release 1.1. ``written`` changed cell type
with its new enable.

Method
------

``flow/iae_cones.py`` reads both netlists as listings
(``flow/iae_netlist.tcl``) and the cells' functions from Liberty.

1. It simulates both with 32,768 random patterns a leaf (register and
   macro outputs, input ports), clock gates taken as functions of their
   inputs. It pairs renamed registers by the simulated function of their
   clock and D inputs, with each register's own output held at one
   pattern.
2. It compares 13,993 sinks of the new netlist with the same sinks of the
   start: every output port but ``scan_out``, and every input of every
   register, latch, clock gate and macro. 69 differ in simulation. Yosys
   (``equiv_make``, ``equiv_simple``) proves 13,866 of the rest equal and
   cannot prove 58. Every one of the 58 is a bit of a TCM level's errored
   block count in the next-word registers, where the change reaches a
   bit only through a carry that the random patterns rarely excite. Both
   kinds are taken as changed.
3. It copies each changed sink's cone from the new netlist down to nets
   that the start database already has. A start net is taken only where
   Yosys proves it equal to the new net; the copy went deeper four times
   until all 582 nets taken were proven. A gated clock is taken from the
   same clock gate, not from another gate with the same enable.

``make iae-patch-selftest`` gives every taken net the start net of
another, and the proof refused 554 of the 582 (28 such pairs are equal
functions).

Plan
----

.. code-block:: text

   iae-cones: 139 changed sinks, 6 new flip-flops, 767 new cells, 773 new nets, 582 nets taken from the start database
   iae-cones:   sink pin u_egress.g_act[*].act_group[*]$_SDFFE_PN0P_ CLK: 6
   iae-cones:   sink pin u_egress.g_act[*].act_group[*]$_SDFFE_PN0P_ D: 6
   iae-cones:   sink pin u_state_array.written$_DFF_P_ D: 1
   iae-cones:   sink pin u_update.g_next[*].next_slice[*]$_DFF_P_ D: 120
   iae-cones:   sink port act_data[*] : 6
   iae-cones: plan: 773 cells to add before port buffers and repair, 399 start cells left dead, 1355 nets to route or join

The 120 count bits are the errored block counts of TCM1 to TCM6 (20 bits
each) in the next-word registers. The six new flip-flops are
``u_egress.g_act[1].act_group[40]`` to ``[45]``, which drive
``act_data[88]`` to ``[93]``, tied low in release 1.1. Synthesis maps the
new cones anew, so the copied count logic is larger than the part of it
that IAE changes.

Goals
-----

From this plan, before the first ECO run, signoff/mojarra_dce_iae.toml
sets: at most 1,100 cells added (773, six port buffers, room for about 300
cells of repair), at most 500 removed (399 left dead, room for scan
buffers), at most 2,000 nets rerouted (1,355 of the cones, with the
restitched scan hops and repaired nets), setup at SS of at least +45 ps
and hold of at least +6 ps.

Not checked here
----------------

The plan rests on the random patterns for the pairing of renamed
registers; a wrong pairing would show as an unproven sink of that
register, and none did. Equivalence of the final netlist with the
resynthesized one is sign-off's ``equiv`` check, run on the ECO's
database (record eco-iae-02).
