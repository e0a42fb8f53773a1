eco-03: the ECO times the nets it changes, keeps setup, and routes in retries
=============================================================================

Record eco-02 found why the timing ECO left hold at FF at +1.2 ps: its slew
repair split a routed net, the split net kept the wire that sign-off's SPEF
gave the whole net, and hold repair timed the scan input behind it at
+30.9 ps. This record gives the fix, the hold margin that the ECO now
aims at, the setup guard on its hold repair, and the way its routing
recovers from DRT-1231.

Nets that repair changes
------------------------

The ECO now sets the resizer's parasitics source to placement right after
reading sign-off's SPEF (``est::set_parasitics_src placement``). This
estimates nothing by itself, so every net keeps its extracted wire until a
repair changes its pins or cells, and from then on the resizer estimates
that net again. The script checks that setting the source leaves the
worst slacks unchanged, and after the repairs it estimates once more every
net on a new or resized cell and every net whose pin list changed.

On release 1.0's base database (scratch run, 8 threads) the ECO split the
net of record eco-02 the same way. Right after the slew repair it now read
2.10 fF on it and +3.9 ps at the scan input, where release 1.0's ECO read
12.5 fF and +30.9 ps, so hold repair buffered that input. The ECO's view of
the repaired net (1.95 fF, clock-to-output 29.92 ps, slack +40.35 ps)
agreed with the routed result (2.01 fF, 30.10 ps, +40.51 ps). Over the 73
endpoints on split nets the routed slack lay between 2.6 ps below and
4.0 ps above the ECO's (median +0.2 ps). Over the 2,642 endpoints under
20 ps at FF the median difference was 0.00 ps and all but 4 lay within
1 ps. The two worst, 4.1 and 4.2 ps below the ECO's view, are on nets
that the ECO did not change and whose extracted capacitance stayed the
same. The gap is on their clock side, probably clock wires that the router
moved. That was not traced further.

Hold margin and setup guard
---------------------------

Hold repair aims at 10 ps: the 6 ps left for the top plus 4 ps for the
worst disagreement measured above. In that scratch run, with no setup
guard, the routed result had hold +8.9 ps at FF, +13.6 ps at TT and
+20.4 ps at SS in both modes (``make final-timing``), but setup at SS fell
from +57.3 to +33.4 ps. One hold buffer (``hold10239``, 109 ps at SS) on
the output of ``u_ingress.g_input[0].group_q[6]`` also sits on the path to
``u_state_array.select_macro_q[0]``.

The hold repair now takes ``-setup_margin 45`` (``ECO_SETUP_GUARD``), so
that it inserts no buffer that would take a path's setup slack at SS below
45 ps. On route-09's base database the ECO's own view after repair read:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - ECO session
     - setup at SS
     - hold at SS
     - hold at FF
   * - before repair
     - +47.5 ps
     - +17.6 ps
     - +0.9 ps
   * - hold margin 10, no guard
     - +24.2 ps
     - +29.5 ps
     - +10.0 ps
   * - hold margin 10, guard 45
     - +77.2 ps
     - +29.5 ps
     - +10.0 ps

Both sessions found 89 hold endpoints and made about 200 new or resized
cells (97 of them slew buffers in 68 nets). Only the guarded one keeps
setup.

Routing in retries
------------------

A second ``detailed_route`` in one OpenROAD session does not reload the
design: on a small test design the router kept its own copy from the first
call, so a wire destroyed in between made no difference. The ECO is
therefore split. ``flow/eco.tcl`` repairs, legalises, destroys the wires of
the touched nets, updates the global routes and writes ``6_0_eco.odb``.
``flow/eco_route.tcl`` routes that database, fills it and writes
``6_1_fill.odb``. If detailed routing stops with DRT-1231, the script finds
the named pin's net, lists it in ``eco_route_retry.txt`` and exits with
status 2, and ``make eco-route`` runs it again with that net's wire
destroyed too. It fails on any other error, on a net whose wire is already
gone, after three such nets, or when routing leaves a violation.

In the scratch run on release 1.0's database routing finished clean in
34 min at the first attempt (1,429, 97, 54 and 0 violations), so the
retry path was not exercised on a real DRT-1231. Its parsing of the pin
name was tried only in a small script.
