# Mojarra-DCE

Mojarra-DCE is the ODUk path (PM) and tandem connection (TCM1 to TCM6)
defect correlation engine of a multi-rate OTN framer-mapper: one engine per
200G line port, hardened flat on ASAP7 at 943 ps (1.06 GHz). It keeps the
768-bit state of 256 ODU contexts in twelve 256x64 SRAMs, runs seven level
monitors on every overhead record (one every two cycles), masks consequential
defects through the server-fail tree and TCM nesting, and sends a defect and
action record to the overhead inserter and defect changes to management
through a two-clock event FIFO.

![layout](doc/layout.png)

The picture is the globally routed database of run `route-05` (commit
79a32e1): state slices in grey, two rows of facing pairs with empty pin
channels between them; the event FIFO macro in the north-east corner;
coloured cells by unit where the netlist keeps the unit's name, logic in
yellow.

**Status: not signed off.** The RTL, the testbench, the constraints and the
flow through global routing are complete at full size and pass CI. Global
route meets setup at SS with no overflow. Detailed routing has not finished
in any run yet, so there is no GDS, and the full `signoff run`, extracted
timing, IR drop, power, DRC, LVS and the hand-off views have not been made
(see Open items).

**RTL freeze:** the RTL is frozen at commit 80d17a6, the last commit that
changes rtl/ (pending flags set by a FIFO reset, FIFO reset handshake). A
later RTL change needs a reason from a report, a review or a failing test,
and is recorded in runs/.

## Targets and measured results

| target | specification | measured | run, commit |
|---|---|---|---|
| core_clk | 943 ps at SS, 0.63 V, 100 C | global route WNS +20.5 ps, TNS 0, propagated clocks, flow parasitics (estimate) | route-05, 79a32e1 |
| mgmt_clk | 3.2 ns | met at global route | route-05, 79a32e1 |
| cadence | one record per two cycles | 500 records per 1000 cycles | bench workload in ci-04, 120c2b8 |
| latency | at most 8 cycles | 6 cycles at most (5 or 6) | bench workload in ci-04, 120c2b8 |
| memories | at most 14 macros | 13 (12 x 256x64, 1 x 64x64) | route-05, 79a32e1 |
| utilization | 53% at the start | 53.2% at floorplan, 56% after global route | route-05, 79a32e1 |
| outline | twice as wide as tall | die 229.97 x 116.99 um (26,904 um2), core 225.88 x 112.59 um | route-05, 79a32e1 |
| SLVT share | at most 25% of cells | 13.1% at synthesis, 5.7% after the clock tree | route-05, 79a32e1 |
| size | about 46,000 instances | 31,943 cells at synthesis with CONTEXTS 256, the largest size (short of the plan) | route-05, 79a32e1 |
| coverage | 90% of lines and branches | 98.7% of lines, 97.4% of branches | signoff --only coverage, b7c7fd9 |
| mutants | 26 of 30, 14 of 20 | 29 of 30, 20 of 20 | signoff --only mutants, 78458ab |
| idle power | at most 15% of full load | 14.8% (1.193 of 8.051 mW at TT, clock tree stage, placement parasitics: estimate) | route-05, 79a32e1 |
| clock tree | insertion 400 ps, skew 100 ps at SS (specification) | core_clk 426.4 ps and 192.6 ps, mgmt_clk skew 167.9 ps: **miss**, in signoff/pending | route-05, 79a32e1 |
| scan | 8 chains, full scan | 8 chains of 772 to 773 flops, 2 lock-up latches; shift simulation passes | ci-04, 120c2b8 |
| setup and hold, both modes, both corners | no violation | not run yet (no routed database) | |
| static IR drop | at most 3% per rail | not run yet | |
| DRC, LVS | clean | not run yet | |

## Using the repository

You need the tools installed on the project's machines: the `signoff`
command (the project's sign-off), Yosys with its built-in slang reader,
OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Verilator, Icarus
Verilog, KLayout and the ASAP7 kit under `$FLOW_HOME/platforms/asap7`.
Make `build/` a link to a folder outside the checkout if you want results to
survive a fresh checkout.

| command | what it does |
|---|---|
| `make ci` | the landing checks; **this is the test command** that `.ci/run` calls |
| `make bench` | `signoff run` of lock, design and bench on the RTL |
| `make platform` | the run-time ASAP7 copy without the withdrawn 256x128 views |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make final` | the flow stages (`FLOW_WORK` picks the work folder) |
| `make ci-place` | the flow through global placement with its own checks |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `make timing-report` | worst setup path per register group at SS |
| `make four-state` | four-state Icarus run: no control output unknown after reset |
| `make scan-shift` | shifts every chain of a netlist written from a database |
| `make reset-probe` | the bench with the FIFO reset handshake probes |
| `make idle-power` | idle against full-load standard-cell power from gate-level runs of the bench |
| `make clock-tree` | insertion delay and skew of each clock at SS and FF |
| `make handoff` | LEF, netlist, SPEF, GDS, scan chain list, SDC per mode and Liberty per corner |
| `make signoff` | the flow to GDS, the hand-off views, the full `signoff run` and every own check |
| `make layout-picture` | redraws doc/layout.png, a generated file, from a database |

Each own check has a `-selftest` target (`vt-selftest` for the SLVT share)
that plants a fault and passes only if the check then fails.

## Documents

- Mojarra-DCE specification (doc/specification.rst): pipeline, state word,
  memory map, clocks and resets, floorplan, power grid, clock tree and
  timing budgets.
- Mojarra-DCE interface (doc/interface.rst): ports, packets, outputs,
  events, resets and ordering.
- Mojarra-DCE design review (doc/design_review.rst): both reviews of the
  plan and the tests that cover each case.
- Runs (runs/index.rst): the table of runs and a record of each run that
  decided something.

## Open items

- Detailed routing has not converged in time in any run. In route-04 the
  first pass took 74 minutes on 6 threads and left 15,401 violations, most
  of them M2 end-of-line keep-out and rechecks; the second pass was at 40%
  after 36 minutes when it was stopped. Run route-05 (clock tree without
  insertion delay) ended its first pass after 40 minutes on 12 threads with
  15,552 violations and was in its second pass at this landing, which ends
  the run. Its global-route database is the starting point of the next run.
  Until a GDS exists, the full `signoff run` in both modes, extracted
  timing, IR drop, power, DRC, LVS, `make signoff` and `make handoff` have
  not been run, and signoff/pending holds only the own clock tree check.
- The clock tree misses its insertion delay and skew limits (signoff/pending,
  key `clock_tree`). Adding insertion delay would mend the skew but took idle
  power over its limit (route-04).
- Idle power meets its limit only by 0.2 points, and only as an estimate at
  the clock tree stage. The macros' clock pins (25 fF each, 14 pins) toggle
  in idle; gating each macro's clock with its chip enable in the macro
  wrappers would save about 0.1 to 0.2 mW of standard-cell idle power and
  the macros' own idle power. That is an RTL change, which the idle power
  report would justify after the freeze.
- The netlist has 31,943 cells against the plan's 46,000 at the largest
  `CONTEXTS`. Nothing was added to reach the planned size.
- `make ci` took 31 minutes (runs ci-04 and ci-05, with detailed routes on
  the machine) against the 20 aimed at; the flow through global placement
  is most of it.

## Known weaknesses

- One mutant survives the bench, within the bars: it keeps a profile
  table's clock gate open more often, and the entry still loads only on a
  profile write, so no output can differ.
- The reset handshake probes reach inside the design, which the sign-off
  bench may not do, so they run only in `make reset-probe` (in CI). Zero-delay
  simulation cannot show metastability; the probe shows only that each
  handshake flop changes on its own clock's edge.
- The bench masks the pending bit read back after a management reset or an
  event overflow until the next core reset, because its value depends on
  timing. The interface gives no count of event words that can still be
  taken at the moment a reset pin falls.
- The dDEG count saturates at 1,048,575. No bench run reaches it, because it
  needs more than a million records in one second.
- Engine-error codes 3 and 4 (context or parent of `CONTEXTS` or more)
  cannot occur at the default `CONTEXTS` of 256, and the bench cannot
  override parameters, so they are untested.
- Idle power comes from zero-delay gate-level runs, so glitches are not
  counted; the figure is at TT, with placement parasitics until a routed
  database exists.
