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

The picture is drawn from the ECO's routed database of run `route-08`:
state slices in grey, two rows of facing pairs with pin channels between
them; the event FIFO macro in the north-east corner; coloured cells by unit
where the netlist keeps the unit's name, logic in yellow.

**Status: every check passes on run route-08's database, but a clean-checkout
`make signoff` of the current configuration has not been run yet.**

- Run route-08 was `make signoff` of a clean checkout of commit 80cce0c.
  It took 188 minutes on 12 threads and covered the flow to GDS, the timing
  ECO, the hand-off views, the full sign-off and every project check.
  - Sign-off reported **SIGNOFF FAIL** with 26 checks passed. Its only
    failure was the pending slew row of route-07, which had nothing left
    under it, since every electrical item passed.
  - Every project check passed: view check, four-state, scan shift, reset
    probe, idle power, clock tree and SLVT.
- Commit 0b4a3da removed that row and committed the hand-off views in
  views/ with `[[rebuilt]]` entries.
- `signoff run` with that configuration, on route-08's database and its
  views, gives **SIGNOFF PASS**: 30 checks passed, with frozen, antenna,
  levels and faults not applicable. `rebuilt` and `record` are among the
  passes (record route-08).

**RTL freeze:** the RTL is frozen at commit bae5bcc. The last change after
the first freeze (commit 80d17a6) gates each macro's clock with its enable,
for idle power (run rtl-01). A later RTL change needs a reason from a
report, a review or a failing test, and is recorded in runs/.

## Targets and measured results

Figures are from run route-08, `make signoff` of a clean checkout of
commit 80cce0c: its sign-off of the ECO's database (runs/signoff.csv) and
its project checks, unless the row says otherwise. Timing figures that
include a macro path, power and IR drop rest on the macros' typical-only
views and stated power, so they are estimates.

| target | specification | measured | run, commit |
|---|---|---|---|
| core_clk | 943 ps at SS, 0.63 V, 100 C | setup slack +57.3 ps at SS, extracted, sign-off | route-08, 80cce0c |
| mgmt_clk | 3.2 ns | met at SS, TT and FF in sign-off | route-08, 80cce0c |
| cadence | one record per two cycles | 500 records per 1000 cycles (sign-off goal) | route-08, 80cce0c |
| latency | at most 8 cycles | 6 cycles at most | route-08, 80cce0c |
| memories | at most 14 macros | 13 (12 x 256x64, 1 x 64x64) | route-08, 80cce0c |
| outline | twice as wide as tall, die at most 26,904 um2 | die 229.973 x 116.987 um (26,904 um2), core 225.882 x 112.590 um, set explicitly | route-08, 80cce0c |
| utilization | 53% at the start | 56.3% routed (sign-off) | route-08, 80cce0c |
| SLVT share | at most 25% of cells | 13.1% at synthesis, 5.5% at the final base database | route-08, 80cce0c |
| size | about 46,000 instances | 31,957 cells at synthesis with CONTEXTS 256, the largest size (short of the plan); 37,195 placed, routed | route-08, 80cce0c |
| coverage | 90% of lines and branches | 98.7% of lines, 97.4% of branches | route-08, 80cce0c |
| mutants | 26 of 30, 14 of 20 | 29 of 30, 20 of 20 | route-08, 80cce0c |
| idle power | at most 15% of full load | 13.33% (1.1071 of 8.3040 mW standard-cell power at TT, routed SPEF, zero-delay activity): 1.67 points of margin | route-08, 80cce0c |
| clock tree | insertion 400 ps, skew 100 ps at SS | core_clk 366.2 ps and 72.9 ps, mgmt_clk 153.7 ps and 22.3 ps (`make clock-tree`, flow SPEF) | route-08, 80cce0c |
| port registers | within 5% of the period (47.2 ps) of their mean clock arrival | 26.7 ps at the worst corner | route-08, 80cce0c |
| clock-pin slew | at most 60 ps at TT | 23.6 ps | route-08, 80cce0c |
| scan | 8 chains, full scan | 8 chains of 773 to 774 flops, 2 lock-up latches; shift simulation passes on the routed netlist | route-08, 80cce0c |
| setup and hold, both modes, all corners | no violation | met; hold +1.2 ps at FF, +10.6 ps at SS | route-08, 80cce0c |
| flow against sign-off | the flow's last timing within about 1 ps of sign-off at each corner | equal to the printed 0.1 ps in both modes at SS, TT and FF (`make final-timing`, record hold-01) | route-08, 80cce0c |
| static IR drop | at most 3% per rail | 1.36% (9.5 mV) on VDD, fed over the M9 pins | route-08, 80cce0c |
| DRC, LVS | clean | 0 router markers; DRC deck clean on the 56 of 276 windows drawn; LVS by connectivity trace passes (the kit has no LVS deck) | route-08, 80cce0c |
| power | on the workload | 77.86 mW at TT (70.10 mW of it the macros' stated power) | route-08, 80cce0c |
| detailed routing | fits a session | 42 min 23 s on 12 threads (3 h 34 min in route-06) | route-08, 80cce0c |
| `make signoff` | from a clean checkout | 187 min 53 s on 12 threads | route-08, 80cce0c |
| hand-off views | built from the signed-off database, checked | views/ (LEF, Liberty at SS, TT, FF, chain list), `[[rebuilt]]` in sign-off; view check passes, 902 arcs at SS and at FF | route-08 |
| sign-off | SIGNOFF PASS | SIGNOFF FAIL in the clean-checkout run, on the stale pending row only; **SIGNOFF PASS** (30 passed) on the same database with commit 0b4a3da's configuration | route-08, 80cce0c and 0b4a3da |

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
| `make final-timing` | the flow's last timing: each corner and mode in an OpenROAD session of its own on sign-off's extraction (the end of `make eco`) |
| `make handoff` | LEF, netlist, SPEF, GDS, scan chain list, SDC per mode and Liberty at SS, TT and FF; the LEF, Liberty and chain list are also committed in views/ |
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

- `make signoff` from a clean checkout has been run once (route-08, commit
  80cce0c). Every check but one passed there, and so did every project
  check. The one failure was the pending slew row, which had nothing under
  it any more. Commit 0b4a3da removed the row and committed the hand-off
  views. Sign-off of route-08's database with that configuration gives
  SIGNOFF PASS. A new `make signoff` from a clean checkout of the
  configuration without the row, which also rebuilds the committed views
  for `[[rebuilt]]`, has not been run. It is the release 1.0 run, with
  `signoff run --release` after it.
- `make ci` takes about 20 minutes, against the 20 minutes aimed at.
  On a clean clone with the machine to itself it took 1,106 s in ci-10
  (commit 27dc466) and 1,253 s in ci-09, with the same steps; the landing
  run of the previous stop took 1,347 s. The flow through global placement (1,017
  to 1,147 s) is the critical path. Its global placement stage takes 11 to
  12 minutes, and about 6 of those are the scan stitch and the repair of
  the 6,189-load scan enable under the fan-out limit. Cutting that means changing the flow, which
  would also change the signed-off database and the committed views, so it
  has not been done.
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
  with them: zero-delay activity needs no margin of its own. The 1.67
  points of margin (route-08, routed) are kept for what the figure does
  not cover either: TT only, and the flow's extraction rather than
  sign-off's.
- Sign-off's power, IR drop and every timing path through a macro rest on
  the macros' typical-only views and stated power, so those figures are
  estimates. DRC ran the deck on 56 of the die's 276 windows (sign-off's
  draw), and the kit has no LVS deck: LVS traced the GDS's metal to the
  cells' pins.
- The ECO repairs in one session with both corners loaded, so that hold
  buffers are judged against setup at SS. On a database that is already
  routed, such a session with the SPEF read before the constraints is
  within 1.2 ps of sign-off (record hold-01). Its view after repair times
  new and rerouted nets with estimated wires. In route-08 it read hold
  +2.2 ps at FF and +16.6 ps at SS, and the routed result was +1.2 ps and
  +10.6 ps. The 2 ps hold margin of the ECO left only 1.2 ps at FF.
- The hand-off models put the outside load on each output's driver, so the
  top reads clock-to-output up to about 2 ps per fF of outside load early
  (doc/integration.rst); the view check allows for it.
- The clock gates of the far parts of the input banks (copies) take
  `rec_valid` over a long net; setup there needed the 45 ps repair margin
  at global route (route-07).
