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

The picture is drawn from the routed database of run `route-07` (its ECO
variant): state slices in grey, two rows of facing pairs with pin channels
between them; the event FIFO macro in the north-east corner; coloured cells
by unit where the netlist keeps the unit's name, logic in yellow.

**Status: not signed off.** Run route-07 (commits bae5bcc to 6a1588c) was
routed in 50 minutes with no violation,
repaired by the timing ECO, and judged by the full `signoff run` in both
modes at SS, TT and FF: **SIGNOFF OPEN**, 27 checks passed and one open
item in signoff/pending: `electrical`, 4 pins over the slew limit at SS
(up to 0.4067 ns against 0.32 ns) on two scan enable nets that the ECO
buffered to copied clock gates. Clocks (port registers, clock-pin slew),
slack, DRC, LVS, IR drop, power, equivalence, gate-level simulation and the
constraint checks pass. The project's clock-tree, scan-shift and view
checks pass on the same database. `make signoff` has not yet been run end
to end from a clean checkout.

**RTL freeze:** the RTL is frozen at commit bae5bcc. The last change after
the first freeze (commit 80d17a6) gates each macro's clock with its enable,
for idle power (run rtl-01). A later RTL change needs a reason from a
report, a review or a failing test, and is recorded in runs/.

## Targets and measured results

Figures of run route-07 are from the sign-off of its second ECO database
(`signoff run ... -D flow_work=build/flow_g3 -D variant=eco --record`,
configuration of commit 6a1588c; runs/signoff.csv) unless the row says
otherwise.

| target | specification | measured | run, commit |
|---|---|---|---|
| core_clk | 943 ps at SS, 0.63 V, 100 C | setup slack +64.2 ps at SS, extracted, sign-off (macro paths are estimates: typical-only views) | route-07, 6a1588c |
| mgmt_clk | 3.2 ns | met at SS, TT and FF in sign-off | route-07, 6a1588c |
| cadence | one record per two cycles | 500 records per 1000 cycles (sign-off goal) | route-07, 6a1588c |
| latency | at most 8 cycles | 6 cycles at most | route-07, 6a1588c |
| memories | at most 14 macros | 13 (12 x 256x64, 1 x 64x64) | route-07, 6a1588c |
| outline | twice as wide as tall, die at most 26,904 um2 | die 229.973 x 116.987 um (26,904 um2), core 225.882 x 112.590 um, set explicitly | route-07, 6a1588c |
| utilization | 53% at the start | 56.3% routed (sign-off) | route-07, 6a1588c |
| SLVT share | at most 25% of cells | 13.1% at synthesis, 5.5% routed | route-07, 6a1588c |
| size | about 46,000 instances | 31,957 cells at synthesis with CONTEXTS 256, the largest size (short of the plan); 37,042 placed routed | route-07, 6a1588c |
| coverage | 90% of lines and branches | 98.7% of lines, 97.4% of branches | route-07, 6a1588c |
| mutants | 26 of 30, 14 of 20 | 29 of 30, 20 of 20 | route-07, 6a1588c |
| idle power | at most 15% of full load | 13.31% (1.1029 of 8.2875 mW standard-cell power at TT, routed SPEF, zero-delay activity): 1.69 points of margin | route-07 |
| clock tree | insertion 400 ps, skew 100 ps at SS | core_clk 357.1 ps and 69.0 ps, mgmt_clk 155.2 ps and 22.0 ps (`make clock-tree`, routed ECO database, flow SPEF) | route-07 |
| port registers | within 5% of the period (47.2 ps) of their mean clock arrival | 26.4 ps at the worst corner | route-07, 6a1588c |
| clock-pin slew | at most 60 ps at TT | 24.0 ps | route-07, 6a1588c |
| scan | 8 chains, full scan | 8 chains of 773 to 774 flops, 2 lock-up latches; shift simulation passes on the routed netlist | route-07 |
| setup and hold, both modes, all corners | no violation | met; hold +2.5 ps at FF, +16.9 ps at SS | route-07, 6a1588c |
| static IR drop | at most 3% per rail | 1.36% (9.5 mV), fed over the M9 pins; macro power as stated, so an estimate | route-07, 6a1588c |
| DRC, LVS | clean | 0 router markers; DRC deck clean on the 56 of 276 windows drawn; LVS by connectivity trace passes (the kit has no LVS deck) | route-07, 6a1588c |
| power | on the workload | 77.85 mW at TT (70.11 mW of it the macros' stated power: estimate) | route-07, 6a1588c |
| detailed routing | fits a session | 49 min 51 s on 12 threads (3 h 34 min in route-06) | route-07 |
| sign-off | SIGNOFF PASS | **SIGNOFF OPEN**: electrical (4 scan enable pins over the slew limit) in signoff/pending; 27 checks pass | route-07, 6a1588c |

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
| `make eco` | timing ECO on the routed database with sign-off's own parasitics, written as the variant `eco` |
| `make handoff` | LEF, netlist, SPEF, GDS, scan chain list, SDC per mode and Liberty at SS, TT and FF |
| `make view-check` | reads the hand-off views as the top would and times their arcs against the routed block |
| `make signoff` | the flow to GDS, the timing ECO, the hand-off views, the full `signoff run` and every own check, on the ECO's database |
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
- Mojarra-DCE integration (doc/integration.rst): outline, pins, supplies,
  clocks, port budgets, resets, scan and keep-outs for the chip team.
- Runs (runs/index.rst): the table of runs and a record of each run that
  decided something.

## Open items

- Sign-off of run route-07 is open on `electrical` (signoff/pending): two
  scan enable nets, each from a buffer that the ECO inserted to a copied
  clock gate's SE pin, reach 0.4067 ns of slew at SS against 0.32 ns. The
  ECO met the limit with estimated wires. It now repairs the scan enable to
  70% of the limit, and the flow repairs it after the clock tree, so the
  next run's ECO should find little there; neither change has been run.
- The ECO's two-corner session reads setup at SS 7.4 ps better and hold at
  SS 4.5 ps worse than sign-off (at FF within 0.3 ps), because port budgets
  count from one reference register for both corners (record hold-01). The
  ECO should time each corner in its own session.
- `make signoff` has not been run end to end from a clean checkout. Its
  stages were run one at a time on one build folder, with the clock tree
  tried in copies of it (route-07). From a clean checkout it should take
  about three and a half hours on 12 threads, with 50 minutes of detailed
  routing and about 40 minutes of ECO.
- The hand-off views are not yet committed, and the configuration has no
  `[[rebuilt]]` entry, so sign-off does not compare them with a rebuild.
  doc/integration.rst still gives the figures of run route-06's views.
- `make ci` took 1,253 s on a clean clone with the machine to itself
  (ci-09; 1,348 and 1,559 s in ci-07 and ci-08 with route-07's jobs beside
  it), against the 20 minutes aimed at. The flow through global placement
  (1,147 s) is the critical path; its placement stage became slower with
  the fan-out limit (ci-07).
- The netlist has 31,957 cells against the plan's 46,000 at the largest
  `CONTEXTS`. Nothing was added to reach the planned size.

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
  counted. In idle only the clocks and the gates' clock pins toggle, so
  glitches add to the full-load figure alone, and the ratio can only fall
  with them: zero-delay activity needs no margin of its own. The 1.69
  points of margin (route-07, routed) are kept for what the figure does
  not cover either: TT only, and the flow's extraction rather than
  sign-off's.
- Sign-off's power, IR drop and every timing path through a macro rest on
  the macros' typical-only views and stated power, so those figures are
  estimates. DRC ran the deck on 56 of the die's 276 windows (sign-off's
  draw), and the kit has no LVS deck: LVS traced the GDS's metal to the
  cells' pins.
- A flow session with both corners counts port budgets from one reference
  register for both, where sign-off picks one at each corner (record
  hold-01). With sign-off's own parasitics the ECO now agrees with
  sign-off within 0.3 ps of hold at FF, but reads setup at SS 7.4 ps
  better (+71.6 against +64.2 ps) and hold at SS 4.5 ps worse. Closing that
  needs the ECO to time each corner in a session of its own.
- The hand-off models put the outside load on each output's driver, so the
  top reads clock-to-output up to about 2 ps per fF of outside load early
  (doc/integration.rst); the view check allows for it.
- The clock gates of the far parts of the input banks (copies) take
  `rec_valid` over a long net; setup there needed the 45 ps repair margin
  at global route (route-07).
