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

At FF the two now agree within 0.3 ps. At SS they do not: the worst setup
path at SS is ``rec_valid`` into a copy of the first input bank's gate,
which the flow's own report with the SS corner alone reads at +64.0 ps,
like sign-off, and the two-corner session at +71.6 ps. The cause is the
same reference register, now near the FF mean and 7 ps from the SS mean.
Balancing the tree narrowed the gap but cannot close it, since the
register nearest the mean at one corner is never exactly at the mean of
another. To agree within 1 ps at each corner, the ECO must time each
corner in a session of its own, as sign-off does: repair hold with the FF
corner alone and check setup with the SS corner alone. That is not yet
done. Until then a path that the ECO reads at up to about 7 ps of setup
slack at SS can fail at sign-off; route-07 has +64.2 ps, from the flow's
45 ps repair margin.
