route-05: clock tree without insertion delay
============================================

``make cts`` and ``make route`` with ``FLOW_WORK=build/flow_f3`` from the
placement of runs route-03 and route-04, with the clock tree of commit
79a32e1: as route-04, and no insertion delay (``-no_insertion_delay``). The
tree was first built with the same arguments given on the command line, and
the setting was committed once its figures were known.

.. list-table::
   :header-rows: 1
   :widths: 22 22 16 40

   * - stage
     - setup WNS / TNS at SS
     - hold (flow)
     - other figures
   * - clock tree and repair
     - +33.0 ps / 0
     - +10.0 ps
     - 3,014 hold buffers; 672 BUFx12 and 314 BUFx8 tree buffers, no delay
       buffers
   * - global route and repair
     - +20.5 ps / 0
     - +9.19 ps
     - 0 overflow (M2 demand 79,292); 4 buffers; hold repair stopped 0.8 ps
       inside its 10 ps margin (RSZ-0064); 56% utilization
   * - detailed route
     - not reached
     -
     - first pass 40 minutes on 12 threads (with a CI run on the
       machine), 15,552 violations; the second pass was running when the
       run ended with the session

Idle power at the clock tree stage (TT, placement parasitics, every pin
annotated, so an estimate): idle 1.193 mW (clock network 0.935 mW), full
load 8.051 mW (clock network 3.132 mW), 14.82% against the 15% limit. The
margin is small, and routed parasitics can move it either way.

The clock tree check at SS: core_clk insertion delay 426.4 ps against
400 ps, skew 192.6 ps over register clock pins alone, because the 147
ungated flip-flops now take their clock before the gated banks; mgmt_clk
skew 167.9 ps (91.0 ps over registers alone). At FF, core_clk skew over
registers is 129.7 ps. These stand in signoff/pending.

An early sign-off run on the global-route database (``signoff run
--early``) passed lock, placement (taps), exceptions, constrained and sdc:
27,252 timed endpoints, 15 exceptions on 80 endpoints.

The first detailed-route pass ended with about as many violations as
route-04's, mostly on M2:

.. code-block:: text

   Viol/Layer     M1   M2   V2   M3   V3   M4   V4   M5   V5   M6
   CutSpcTbl       0    0    0    0  305    0  353    0   37    0
   EOL             0  637    0   78    0  175    0   27    0    5
   Metal Spacing  69  253    0  490    0  602    0  239    0   33
   Recheck         7 2227    0 1561    0  717    0  174    0   21
   Short           0  597   22  274   14  439   50  283   10   79
   eolKeepOut      0 4395    0  298    0  868    0  159    0   15

The logic sits in the strip between the two macro rows and the west and
east ends, so its own density is well above the block's 56%. In 10 um bins
of the global-route database, 45 bins hold cells over 60 to 70% of their
area and 3 bins over 70% (the densest 76.6%); 51 bins, inside the macros,
hold almost none. Pin access on M2 in those bins is where detailed routing
spends its time. The global-route database
(``build/flow_f3/results/asap7/mojarra_dce/base/5_1_grt.odb``) is the
starting point for the next detailed route, which needs a few hours on 12
threads at this density.
