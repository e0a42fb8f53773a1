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

The picture is drawn from the ECO's routed database of run `release-1.0`
(redrawn from it, it equals the committed picture byte for byte):
state slices in grey, two rows of facing pairs with pin channels between
them; the event FIFO macro in the north-east corner; coloured cells by unit
where the netlist keeps the unit's name, logic in yellow.

**Release 1.0 is commit d2510d9. It is signed off: SIGNOFF PASS under the
release bars, and every project check passes (run release-1.0,
runs/release-1.0.rst).**

- `make signoff JOBS=12` on a clean checkout of d2510d9 took 183 min 33 s.
  It covered the flow to GDS, the timing ECO, the flow's last timing, the
  hand-off views, the full sign-off and every project check.
  - Sign-off reported **SIGNOFF PASS** with 28 passed. `lock` was not
    applicable in a clone with no locked limits beside it, and `record`
    wrote its figures instead of comparing them.
  - `rebuilt` found the five committed views equal to the ones the run
    built.
  - Every project check passed: view check, four-state, scan shift, reset
    probe, idle power, clock tree and SLVT.
- `signoff run signoff/mojarra_dce.toml --release` of that run's database
  gave **SIGNOFF PASS** with 30 passed, `lock`, `rebuilt` and `record`
  among them. Frozen, antenna, levels and faults were not applicable.
- signoff/pending has no rows.
- The run repeated route-08 (commit 80cce0c, same flow) exactly: the same
  stage databases from synthesis on, the same final database and the same
  committed views.

**RTL freeze:** the RTL is frozen at commit bae5bcc. The last change after
the first freeze (commit 80d17a6) gates each macro's clock with its enable,
for idle power (run rtl-01). A later RTL change needs a reason from a
report, a review or a failing test, and is recorded in runs/.

## Targets and measured results

Figures are from run release-1.0, `make signoff` of a clean checkout of
commit d2510d9: its sign-off of the ECO's database (runs/signoff.csv) and
its project checks, unless the row says otherwise. Timing figures that
include a macro path, power and IR drop rest on the macros' typical-only
views and stated power, so they are estimates.

| target | specification | measured | run, commit |
|---|---|---|---|
| core_clk | 943 ps at SS, 0.63 V, 100 C | setup slack +57.3 ps at SS, extracted, sign-off | release-1.0, d2510d9 |
| mgmt_clk | 3.2 ns | met at SS, TT and FF in sign-off | release-1.0, d2510d9 |
| cadence | one record per two cycles | 500 records per 1000 cycles (sign-off goal) | release-1.0, d2510d9 |
| latency | at most 8 cycles | 6 cycles at most | release-1.0, d2510d9 |
| memories | at most 14 macros | 13 (12 x 256x64, 1 x 64x64) | release-1.0, d2510d9 |
| outline | twice as wide as tall, die at most 26,904 um2 | die 229.973 x 116.987 um (26,904 um2), core 225.882 x 112.590 um, set explicitly | release-1.0, d2510d9 |
| utilization | 53% at the start | 56.3% routed (sign-off) | release-1.0, d2510d9 |
| SLVT share | at most 25% of cells | 13.1% at synthesis, 5.5% at the final base database | release-1.0, d2510d9 |
| size | about 46,000 instances | 31,957 cells at synthesis with CONTEXTS 256, the largest size (short of the plan); 37,195 placed, routed | release-1.0, d2510d9 |
| coverage | 90% of lines and branches | 98.7% of lines, 97.4% of branches | release-1.0, d2510d9 |
| mutants | 26 of 30, 14 of 20 | 29 of 30, 20 of 20 | release-1.0, d2510d9 |
| idle power | at most 15% of full load | 13.33% (1.1071 of 8.3040 mW standard-cell power at TT, routed SPEF, zero-delay activity): 1.67 points of margin | release-1.0, d2510d9 |
| clock tree | insertion 400 ps, skew 100 ps at SS | core_clk 366.2 ps and 72.9 ps, mgmt_clk 153.7 ps and 22.3 ps (`make clock-tree`, flow SPEF) | release-1.0, d2510d9 |
| port registers | within 5% of the period (47.2 ps) of their mean clock arrival | 26.7 ps at the worst corner | release-1.0, d2510d9 |
| clock-pin slew | at most 60 ps at TT | 23.6 ps | release-1.0, d2510d9 |
| scan | 8 chains, full scan | 8 chains of 773 to 774 flops, 2 lock-up latches; shift simulation passes on the routed netlist | release-1.0, d2510d9 |
| setup and hold, both modes, all corners | no violation | met; hold +1.2 ps at FF, +10.6 ps at SS | release-1.0, d2510d9 |
| flow against sign-off | the flow's last timing within about 1 ps of sign-off at each corner | equal to the printed 0.1 ps in both modes at SS, TT and FF (`make final-timing`, record hold-01) | release-1.0, d2510d9 |
| static IR drop | at most 3% per rail | 1.36% (9.5 mV) on VDD, fed over the M9 pins | release-1.0, d2510d9 |
| DRC, LVS | clean | 0 router markers; DRC deck clean on the 56 of 276 windows drawn; LVS by connectivity trace passes (the kit has no LVS deck) | release-1.0, d2510d9 |
| power | on the workload | 77.86 mW at TT (70.10 mW of it the macros' stated power) | release-1.0, d2510d9 |
| detailed routing | fits a session | 46 min 27 s on 12 threads beside a 4-thread experiment; 42 min 23 s alone in route-08 (3 h 34 min in route-06) | release-1.0, d2510d9 |
| `make signoff` | from a clean checkout | 183 min 33 s on 12 threads | release-1.0, d2510d9 |
| hand-off views | built from the signed-off database, checked | views/ (LEF, Liberty at SS, TT, FF, chain list) written in route-08 and rebuilt byte for byte; `[[rebuilt]]` passes; view check passes, 902 arcs at SS and at FF | release-1.0, d2510d9 |
| sign-off | SIGNOFF PASS | **SIGNOFF PASS**: 28 passed in `make signoff` of the clean checkout, 30 passed with `--release` | release-1.0, d2510d9 |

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

- Hold at FF is +1.2 ps on top of the 8 ps hold uncertainty, and 26
  endpoints have less than 6 ps (21 of them write-data pins of the event
  FIFO's macro). That passes sign-off, but a top's flat timing of the
  block was not run, and flat timing can read hold inside a block worse
  than the block's own timing does. The worst endpoint comes from the ECO's own slew
  repair: it split a net whose routed parasitics the ECO session kept, so
  its hold repair never saw the endpoint (record eco-02). A larger hold
  margin in the same session does not help (eco-02, trial 1). A second ECO
  round on sign-off's extraction saw the endpoint. Both times it was
  tried, detailed routing stopped on DRT-1231 at a pin that the round had
  not touched (trials 2 and 3). Any fix changes
  the signed-off database and the committed views, so it belongs to a
  later release.
- `make ci` takes about 20 minutes, against the 20 minutes aimed at, with
  the same steps since ci-09: 1,253 s in ci-09, 1,106 s in ci-10 (commit
  27dc466, machine idle) and 983 s in ci-11 (commit 6efcf70, beside an
  8-thread experiment). The landing run of the last stop took 1,226 s.
  - The flow through global placement (899 to 1,147 s) is the critical
    path.
  - Its global placement stage takes 11 to 12 minutes. About 6 of those
    are the scan stitch and the repair of the 6,189-load scan enable under
    the fan-out limit.
  - Cutting that means changing the flow, which would also change the
    signed-off database and the committed views, so it has not been done.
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
  points of margin (release-1.0, routed) are kept for what the figure does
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
  within 1.2 ps of sign-off (record hold-01). After repair, though, a net
  that repair has split keeps the parasitics that were read for the whole
  routed net, and new nets are timed with estimated wires. In route-08
  (and release-1.0) it read hold +2.2 ps at FF and +16.6 ps at SS; the
  routed result was +1.2 ps and +10.6 ps. The worst endpoint at FF is such
  a split net (record eco-02).
- The hand-off models put the outside load on each output's driver, so the
  top reads clock-to-output up to about 2 ps per fF of outside load early
  (doc/integration.rst); the view check allows for it.
- The clock gates of the far parts of the input banks (copies) take
  `rec_valid` over a long net; setup there needed the 45 ps repair margin
  at global route (route-07).
