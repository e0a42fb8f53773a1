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

The picture is drawn from the routed database of run `route-06` (flow of
commit 79a32e1): state slices in grey, two rows of facing pairs with empty
pin channels between them; the event FIFO macro in the north-east corner;
coloured cells by unit where the netlist keeps the unit's name, logic in
yellow.

**Status: not signed off.** The block is routed with no violation, its GDS
is written, and the full `signoff run` in both modes (`func`, `shift`) at
SS, TT and FF has been made on it (run route-06): **SIGNOFF FAIL**, 25
checks passed and three failed, each failing item listed in signoff/pending
with its figure: `clocks` (port registers up to 90.2 ps from their mean clock
arrival at SS against 47.2 ps; clock-pin slew 116.3 ps at TT against 60 ps), `electrical` (one
net up to 23 ps over the 320 ps slew limit; the port `scan_in[4]` without
a buffer) and `slack` (one hold miss of 0.4 ps at FF). DRC, LVS, routing,
IR drop, power, equivalence, gate-level simulation, crossings and the
constraint checks pass.

**RTL freeze:** the RTL is frozen at commit 80d17a6, the last commit that
changes rtl/ (pending flags set by a FIFO reset, FIFO reset handshake). A
later RTL change needs a reason from a report, a review or a failing test,
and is recorded in runs/.

## Targets and measured results

| target | specification | measured | run, commit |
|---|---|---|---|
| core_clk | 943 ps at SS, 0.63 V, 100 C | setup slack +41.5 ps at SS, extracted, sign-off (macro paths are estimates: typical-only views) | route-06, flow 79a32e1 |
| mgmt_clk | 3.2 ns | met at SS, TT and FF in sign-off | route-06, flow 79a32e1 |
| cadence | one record per two cycles | 500 records per 1000 cycles (sign-off goal) | full sign-off of route-06, 161c818 |
| latency | at most 8 cycles | 6 cycles at most (5 or 6) | full sign-off of route-06, 161c818 |
| memories | at most 14 macros | 13 (12 x 256x64, 1 x 64x64) | route-06, flow 79a32e1 |
| utilization | 53% at the start | 53.2% at floorplan, 55.8% routed (sign-off) | route-06, flow 79a32e1 |
| outline | twice as wide as tall | die 229.97 x 116.99 um (26,904 um2), core 225.88 x 112.59 um | route-06, flow 79a32e1 |
| SLVT share | at most 25% of cells | 13.1% at synthesis, 5.7% routed (2,026 of 35,620) | route-06, flow 79a32e1 |
| size | about 46,000 instances | 31,943 cells at synthesis with CONTEXTS 256, the largest size (short of the plan); 35,620 placed routed | route-06, flow 79a32e1 |
| coverage | 90% of lines and branches | 98.7% of lines, 97.4% of branches | full sign-off of route-06, 161c818 |
| mutants | 26 of 30, 14 of 20 | 29 of 30, 20 of 20 | full sign-off of route-06, 161c818 |
| idle power | at most 15% of full load | 14.94% (1.209 of 8.094 mW standard-cell power at TT, routed SPEF, zero-delay activity) | route-06, flow 79a32e1 |
| clock tree | insertion 400 ps, skew 100 ps at SS (specification) | core_clk 401.8 ps and 194.9 ps, mgmt_clk skew 166.4 ps: **miss**, in signoff/pending | route-06, flow 79a32e1 |
| scan | 8 chains, full scan | 8 chains of 773 to 774 flops (4 flops outside: the two reset synchronizers), 2 lock-up latches; shift simulation passes on the routed netlist | route-06, flow 79a32e1 |
| setup and hold, both modes, all corners | no violation | setup met everywhere; hold **-0.4 ps** at FF on one endpoint (rec_data[1] into the first input bank), in signoff/pending | route-06, flow 79a32e1 |
| static IR drop | at most 3% per rail | 2.44% (17.1 mV), fed over the M9 pins; macro power as stated, so an estimate | route-06, flow 79a32e1 |
| DRC, LVS | clean | 0 router markers; DRC deck clean on 56 of 276 windows; LVS by connectivity trace passes (the kit has no LVS deck) | route-06, flow 79a32e1 |
| power | on the workload | 85.59 mW at TT (77.96 mW of it the macros' stated power: estimate) | route-06, flow 79a32e1 |
| sign-off | SIGNOFF PASS | **SIGNOFF FAIL**: clocks, electrical, slack; 25 checks pass | route-06, flow 79a32e1 |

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
| `make eco` | timing ECO on the routed database, written as the variant `eco` (not yet clean; see Open items) |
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

- Sign-off fails on three checks in run route-06, each item in
  signoff/pending with its figure:
  - `clocks`: the port registers of core_clk take their clock up to
    90.2 ps at SS (67.7 at TT, 60.0 at FF) from their mean arrival,
    against 47.2 ps (5% of the period), and 25 clock pins have more than 60 ps of slew at
    TT (worst 116.3 ps, one gated leaf of the first input bank). Both come
    from the clock tree without insertion delay: the ungated port flops
    take their clock about 200 ps after the root, the gated banks up to
    400 ps. The tree needs rebuilding with the port registers balanced;
    adding insertion delay everywhere took idle power over its limit
    (route-04).
  - `electrical`: one net (a BUFx10 with 114 loads) is up to 23 ps over
    the 320 ps Liberty slew limit, and timing repair removed the port
    buffer of `scan_in[4]`.
  - `slack`: one hold miss of 0.4 ps at FF, `rec_data[1]` into the first
    input bank.
- The timing ECO stage (`make eco`, flow/eco.tcl) repairs slew, hold and
  the missing port buffer on the routed database, but its routing of the
  changed nets has not yet given a clean database (run route-06), so
  `make signoff` does not run it and sign-off judges the routed database
  before it.
- The clock tree misses its insertion delay and skew limits (signoff/pending,
  key `clock_tree`): core_clk 401.8 ps and 194.9 ps at SS, mgmt_clk skew
  166.4 ps.
- Idle power meets its limit by 0.06 points (14.94%, routed parasitics,
  TT). The macros' clock pins (25 fF each, 14 pins) toggle in idle; gating
  each macro's clock with its chip enable in the macro wrappers would save
  about 0.1 to 0.2 mW of standard-cell idle power and the macros' own idle
  power. That is an RTL change, which the idle power report would justify
  after the freeze.
- Detailed routing takes 3.5 hours on 12 threads (route-06), most of it in
  the first three passes over the dense logic strip between the macro rows
  (60 to 77% local density), so `make signoff` from a clean checkout takes
  about five hours.
- The hand-off views (`make handoff`) were written from the routed
  database of route-06 with its SPEF; no consumer has read them yet.
- The netlist has 31,943 cells against the plan's 46,000 at the largest
  `CONTEXTS`. Nothing was added to reach the planned size.
- `make ci` took 27 to 31 minutes (runs ci-04 to ci-06; ci-04 and ci-05
  with detailed routes on the machine) against the 20 aimed at; the flow
  through global placement is most of it.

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
  counted; the figure is at TT, with the routed SPEF (route-06).
- Sign-off's power, IR drop and every timing path through a macro rest on
  the macros' typical-only views and stated power, so those figures are
  estimates. DRC ran the deck on 56 of the die's 276 windows (sign-off's
  draw), and the kit has no LVS deck: LVS traced the GDS's metal to the
  cells' pins.
- The flow's own timing differs from sign-off's by about 3 ps of hold at
  FF on the worst endpoint (+2.9 against -0.4 ps), so a hold margin under
  that leaves misses at sign-off.
