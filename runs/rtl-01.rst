rtl-01: macro clocks gated with their enables
=============================================

The RTL was frozen at commit 80d17a6. This change after the freeze
(commit bae5bcc) has its reason in the idle power report of run route-06.

Reason
------

``make idle-power`` on the routed database of run route-06 (TT, routed
SPEF, zero-delay activity from gate-level runs of the bench):

.. code-block:: text

   idle_power: idle: sequential 0.1946 mW, combinational 0.0637 mW, clock network 0.9508 mW, macros 39.6001 mW
   idle_power: standard-cell power idle 1.2090 mW, full load 8.0942 mW, idle is 14.94% of full load (limit 15%)

The clock network is four fifths of the idle power. Its loads in idle
included the 14 macro clock pins (12 state slices, the FIFO macro's write
and read clocks), each 25 fF in the macros' Liberty (``capacitance : 0.025``
pF), which took the core and management clocks on every edge although the
macros are deselected in idle. That left 0.06 points of margin, too little
for any balancing delay in the tree.

Change
------

- ``dce_sram_sp256x64``: the macro's clock passes a ``dce_clock_gate``
  (ICG) enabled by the chip enable, with ``scan_en`` as test enable.
- ``dce_rf_2p64x64``: the write clock passes a gate enabled by the write
  enable and the read clock one enabled by the read enable.
- ``dce_state_array`` and ``dce_event_fifo`` connect ``scan_en`` to the
  wrappers.

A deselected macro now keeps its last read word, where the macro model
gives an unknown word. The state array selects a slice's read data only
in the cycle after a read (AND-OR select), and the FIFO captures the read
data only in the cycle after a read, so neither can see the difference.
Latency and cadence are unchanged.

Checks after the change
-----------------------

- ``signoff run ... --only lock,design,bench``: bench passed (design 14 of
  14 items).
- Clean-clone landing check ci-07 on commit 87e605f: sign-off lock, design,
  bench, coverage and mutants passed (the run's log: ``coverage 3 of 3
  items passed``, ``mutants 2 of 2 items passed``).
- Equivalence of RTL and netlist, gate-level simulation and the four-state
  run are judged again by the full sign-off of the routed block (run
  route-07).
