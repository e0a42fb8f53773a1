hold-01: flow and sign-off hold at FF
=====================================

Before
------

Sign-off of run route-06 at FF, functional mode:

.. code-block:: text

   FAIL  slack  hold/func/FF: -0.000391 ns, rec_data[1] to u_ingress.g_input[0].group_q[1]$_DFF_P_/D

The ECO stage on the same database, with both corners loaded and the
flow's SPEF read for each, reported hold WNS +2.9 ps at FF, so the flow saw
no miss there.

Cause
-----

The ECO's session was run again with sign-off's own FF and SS SPEF
(``signoff run --only parasitics``) and the path was reported in full
(``report_checks -corner fast -through rec_data[1]``). Against sign-off's
own report of the path:

.. list-table::
   :header-rows: 1

   * - part of the path at FF
     - flow session (slow and fast loaded)
     - sign-off (FF alone)
   * - reference register of the input delay
     - ``u_server_table.g_parents[11].entry[1][6]``, 165.27 ps
     - ``u_server_table.g_flags[0].fail_group[26]``, 160.90 ps
   * - data path, port to D
     - 68.94 ps
     - 68.90 ps
   * - capture clock at the D flop
     - 218.38 ps
     - 218.40 ps
   * - hold slack
     - +3.98 ps
     - -0.39 ps

The wires and cells agree to 0.05 ps, so the SPEF read once for both
corners is not the cause here: the same +2.9 ps came with sign-off's own
SPEF of each corner. The difference is the input delay's reference. Port
budgets count from the register nearest the mean clock arrival. Sign-off
picks it at each corner in a session of its own; a flow session with both
corners picks one register for both, and with the route-06 tree (194.9 ps
of skew) the register nearest the SS mean lay 4.4 ps from the FF mean.

Fix
---

- The clock tree is balanced (runs route-07 and clock-01), so every
  register near the mean at one corner is near it at the others.
- ``make eco`` reads sign-off's own SPEF of each corner, so the ECO's wires
  are sign-off's.
- The ECO's hold margin is 2 ps, from the difference measured at FF
  below.

After (run route-07, not closed)
--------------------------------

The ECO's view after repair against sign-off of the repaired database:

.. list-table::
   :header-rows: 1

   * - figure
     - ECO (slow and fast loaded, sign-off's SPEF)
     - sign-off (each corner alone)
     - difference
   * - hold WNS at FF
     - +2.2 ps
     - +2.5 ps
     - 0.3 ps
   * - hold WNS at SS
     - +12.4 ps
     - +16.9 ps
     - 4.5 ps
   * - setup WNS at SS
     - +71.6 ps
     - +64.2 ps
     - 7.4 ps

At FF the two agreed within 0.3 ps; at SS they did not. The worst setup
path at SS is ``rec_valid`` into a copy of the first input bank's gate,
read at +71.6 ps by the ECO session and +64.2 ps by sign-off, through a
different reference register of the input delay.

Second cause: order of reading (commit 80cce0c)
-----------------------------------------------

The first reading of this record put the SS gap on the two loaded corners.
A session with the SS corner alone, on sign-off's own SPEF of route-07's
ECO database, still read +58.1 ps where sign-off reads +64.2 ps, with
``u_server_table.g_parents[11].entry[3][0]`` (323.4 ps) as the reference
register against sign-off's ``u_server_table.g_parents[2].entry[1][18]``
(317.2 ps). The reference register is chosen from the clock arrivals when
the constraints are read. Sign-off reads the SPEF before the constraints;
the ECO and that session read the constraints first, so the register was
chosen on estimated clock wires. With the SPEF read first, the same session
equals sign-off.

A second difference was in shift mode only: with ``scan_en`` held at 1,
OpenSTA passes no clock edge through the clock gates whose GCLK arcs carry
the condition ``(ENA) + (!ENA * SE)``, so the registers and macros behind
them went untimed (hold at FF read +10.3 ps against sign-off's +2.5 ps, on
a macro input). Read with that condition lifted, they are timed.

Fix
~~~

- ``flow/eco.tcl`` reads sign-off's SPEF of each corner before the
  constraints.
- ``make eco`` ends with ``make final-timing``: sign-off's extraction of the
  ECO's database, then one OpenROAD session for each corner and mode with
  only that corner loaded, the SPEF read before the constraints, and the
  clock gates' GCLK conditions lifted in a copy of the sequential Liberty
  made in the run's folder (``flow/final_timing.tcl``). This is the flow's
  last timing.

After, on route-07's ECO database
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make final-timing FLOW_WORK=build/flow_g3 FLOW_VARIANT=eco`` against
sign-off's figures of the same database (worst slack, ps):

.. list-table::
   :header-rows: 1

   * - mode, corner
     - final-timing setup
     - sign-off setup
     - final-timing hold
     - sign-off hold
   * - func SS
     - +64.2
     - +64.2
     - +16.9
     - +16.9
   * - func TT
     - +165.1
     - +165.1
     - +7.8
     - +7.8
   * - func FF
     - +221.3
     - +221.3
     - +2.5
     - +2.5
   * - shift SS
     - +767.8
     - +767.8
     - +16.9
     - +16.9
   * - shift TT
     - +822.3
     - +822.3
     - +7.8
     - +7.8
   * - shift FF
     - +851.6
     - +851.6
     - +2.5
     - +2.5

Every figure agrees to the 0.1 ps printed. The ECO's repair session keeps
both corners loaded, so that hold buffers are judged against setup at SS;
with the SPEF read first, a session of that kind on the same database read
setup +63.0 ps at SS (1.2 ps below sign-off, on the safe side), +221.1 ps
at FF, and hold +16.9 ps at SS and +2.5 ps at FF. The ECO's hold margin
stays at 2 ps and its setup margin at 5 ps, above that 1.2 ps. The
clean-checkout run of the new commit is route-08.

Clean checkout (run route-08, closed)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff`` of a clean checkout of commit 80cce0c ran ``make
final-timing`` after its ECO. All 12 figures equal sign-off's of the same
database to the printed 0.1 ps: setup +57.3 ps and hold +10.6 ps at SS,
+178.8 and +3.5 ps at TT, +243.1 and +1.2 ps at FF in the functional mode,
and shift mode likewise (table in route-08). The ECO's own view after
repair, which times its new and rerouted nets with estimated wires, read
hold at FF 1.0 ps better than the routed result (+2.2 against +1.2 ps).
