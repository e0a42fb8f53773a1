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

The picture is drawn from the `iae` database of run 5 of record eco-iae-02:
state slices in grey, two rows of facing pairs with pin channels between
them; the event FIFO macro in the north-east corner; coloured cells by unit
where the netlist keeps the unit's name, logic in yellow.

**Release 1.2, the `iae` build, is under way and not signed off.** It is
release 1.1's routed block with a functional ECO for TCM incoming
alignment error (Mojarra-DCE interface, section Incoming alignment error
(iae build)): cIAE of TCM1 to TCM6 on `act_data[93:88]`, and no counting of
errored blocks during IAE. The change is a set of patches in eco/iae that
`make iae-sources` applies to copies, and `make iae-eco` makes it on
release 1.1's database (records eco-iae-01 and eco-iae-02). Figures below
for the `iae` build come from run 5 of record eco-iae-02, on the flow of
commit 9c562be.

- `signoff run signoff/mojarra_dce_iae.toml`: 29 checks pass, `frozen`
  and `equiv` among them; two of its goals miss, setup at SS (+31.7 ps
  against +45 ps) and nets rerouted (2,288 against 2,000). Both are rows of
  signoff/pending, so it reads SIGNOFF OPEN.
- `make view-check` fails on the `iae` database: six tie cells left
  driving unloaded nets, which have no parasitics (signoff/pending). Every
  arc compared passed. The scan shift, four-state, reset, idle power
  (13.19%), clock tree (core_clk 369.4 ps and 77.1 ps at SS) and SLVT
  (6.2%) checks pass on it.
- The patched testbench found a fault of releases 1.0 and 1.1: an entry
  read's written flag could come from the next packet's context
  (design review row I7). The `iae` build corrects it.
- The release run of 1.2 (`make signoff` of a clean checkout of a landed
  commit, then `--release` of both configurations) has not been made.
- Hand-off views of the `iae` build are in views/iae; views/ keeps
  release 1.1's. The layout picture below is drawn from the `iae`
  database of run 5.

**Release 1.1 is commit 784d7c2. It is signed off: SIGNOFF PASS in
`make signoff` of a clean checkout and under the release bars, and every
project check passes (run release-1.1, runs/release-1.1.rst).**

- The scan chains are stitched again along the clock tree, leaf by leaf,
  before hold repair (specification, Scan chains; record scan-01). Hold
  buffers on scan hops fell from 2,661 to 93 in the routed block, and all
  hold buffers from 3,361 to 1,261.
- Every endpoint keeps at least 6 ps of hold beyond the 8 ps uncertainty,
  in both modes at SS, TT and FF, for the top's flat timing
  (specification, Timing budgets): +9.8 ps at FF is the least. The timing
  ECO now times the nets that it changes, aims at 10 ps and keeps 45 ps of
  setup at SS, and its routing reruns on DRT-1231 (record eco-03). The
  flow's last timing fails below 6 ps, and `hold_slack_ns` of at least
  0.006 ns is a goal in signoff/mojarra_dce.toml.
- `make signoff JOBS=12` on a clean checkout of 784d7c2 took 162 min 18 s
  and reported **SIGNOFF PASS** with 28 passed (`lock` not applicable
  without the locked limits beside the clone, `record` wrote the figures
  now in runs/signoff.csv). `signoff run signoff/mojarra_dce.toml
  --release` on its database gave **SIGNOFF PASS** with 30 passed, `lock`,
  `rebuilt` and `record` among them.
- The run repeated route-09 byte for byte from the clock tree on: the same
  databases, the same committed views.
- signoff/pending has no rows.

**Release 1.0 is commit d2510d9**, signed off the same way (run
release-1.0, runs/release-1.0.rst). Build it from that commit; its views
are the ones committed there.

**RTL freeze:** the RTL is frozen at commit bae5bcc. The last change after
the first freeze (commit 80d17a6) gates each macro's clock with its enable,
for idle power (run rtl-01). A later RTL change needs a reason from a
report, a review or a failing test, and is recorded in runs/.

## Targets and measured results

Figures are from run release-1.1, `make signoff` of a clean checkout of
commit 784d7c2: its sign-off of the ECO's database (runs/signoff.csv) and
its project checks, unless the row says otherwise. Timing figures that include a macro path, power
and IR drop rest on the macros' typical-only views and stated power, so
they are estimates.

| target | specification | measured | run, commit |
|---|---|---|---|
| core_clk | 943 ps at SS, 0.63 V, 100 C | setup slack +65.8 ps at SS, extracted, sign-off (release 1.0: +57.3 ps) | release-1.1, 784d7c2 |
| mgmt_clk | 3.2 ns | met at SS, TT and FF in sign-off | release-1.1, 784d7c2 |
| hold, both modes, SS, TT, FF | 8 ps uncertainty plus 6 ps left for the top | +9.8 ps at FF, +16.2 ps at TT, +22.0 ps at SS beyond the uncertainty (release 1.0: +1.2, +3.5, +10.6 ps) | release-1.1, 784d7c2 |
| cadence | one record per two cycles | 500 records per 1000 cycles (sign-off goal) | release-1.1, 784d7c2 |
| latency | at most 8 cycles | 6 cycles at most | release-1.1, 784d7c2 |
| memories | at most 14 macros | 13 (12 x 256x64, 1 x 64x64) | release-1.1, 784d7c2 |
| outline | twice as wide as tall, die at most 26,904 um2 | die 229.973 x 116.987 um (26,904 um2), core 225.882 x 112.590 um, set explicitly | release-1.1, 784d7c2 |
| utilization | 53% at the start | 55.5% routed (sign-off; release 1.0: 56.3%) | release-1.1, 784d7c2 |
| SLVT share | at most 25% of cells | 13.1% at synthesis, 5.8% at the final base database (release 1.0: 5.5%) | release-1.1, 784d7c2 |
| size | about 46,000 instances | 31,957 cells at synthesis with CONTEXTS 256, the largest size (short of the plan); 35,131 placed, routed (release 1.0: 37,195) | release-1.1, 784d7c2 |
| hold buffers | not specified | 1,261 in the routed block, 93 of them on scan hops (release 1.0: 3,361 and 2,661) | release-1.1, 784d7c2 |
| coverage | 90% of lines and branches | 98.7% of lines, 97.4% of branches | release-1.1, 784d7c2 |
| mutants | 26 of 30, 14 of 20 | 29 of 30, 20 of 20 | release-1.1, 784d7c2 |
| idle power | at most 15% of full load | 13.28% (1.1040 of 8.3151 mW standard-cell power at TT, routed SPEF, zero-delay activity): 1.72 points of margin | release-1.1, 784d7c2 |
| clock tree | insertion 400 ps, skew 100 ps at SS | core_clk 366.3 ps and 74.6 ps, mgmt_clk 154.0 ps and 22.2 ps (`make clock-tree`, flow SPEF) | release-1.1, 784d7c2 |
| port registers | within 5% of the period (47.2 ps) of their mean clock arrival | 38.0 ps at the worst corner (release 1.0: 26.7 ps) | release-1.1, 784d7c2 |
| clock-pin slew | at most 60 ps at TT | 23.2 ps | release-1.1, 784d7c2 |
| scan | 8 chains, full scan | 8 chains of 773 to 774 flops along the clock tree, 2 lock-up latches; shift simulation passes on the routed netlist | release-1.1, 784d7c2 |
| flow against sign-off | the flow's last timing within about 1 ps of sign-off at each corner | equal to the printed 0.1 ps in both modes at SS, TT and FF (`make final-timing`, record hold-01) | release-1.1, 784d7c2 |
| static IR drop | at most 3% per rail | 1.36% (9.5 mV) on VDD, fed over the M9 pins | release-1.1, 784d7c2 |
| DRC, LVS | clean | 0 router markers; DRC deck clean on the 56 of 276 windows drawn; LVS by connectivity trace passes (the kit has no LVS deck) | release-1.1, 784d7c2 |
| power | on the workload | 77.87 mW at TT (70.11 mW of it the macros' stated power) | release-1.1, 784d7c2 |
| detailed routing | fits a session | 33 min 14 s on 12 threads alone (release 1.0's database: 42 min 23 s alone in route-08) | release-1.1, 784d7c2 |
| `make signoff` | from a clean checkout | 162 min 18 s on 12 threads (release 1.0: 183 min 33 s) | release-1.1, 784d7c2 |
| hand-off views | built from the signed-off database, checked | views/ (LEF, Liberty at SS, TT, FF, chain list) written in route-09 and rebuilt byte for byte; `[[rebuilt]]` passes; view check passes, 902 arcs at SS and at FF | release-1.1, 784d7c2 |
| sign-off | SIGNOFF PASS | **SIGNOFF PASS**: 28 passed in `make signoff` of the clean checkout, 30 passed with `--release` | release-1.1, 784d7c2 |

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
| `make eco` | timing ECO on the routed database with sign-off's own parasitics, written as the variant `eco` (`make eco-route`), then the flow's last timing |
| `make scan-census` | scan hops by clock leaf and hold buffers by what they drive, on the clock tree database or `CENSUS_ODB` |
| `make final-timing` | the flow's last timing: each corner and mode in an OpenROAD session of its own on sign-off's extraction; fails below 6 ps of hold |
| `make handoff` | LEF, netlist, SPEF, GDS, scan chain list, SDC per mode and Liberty at SS, TT and FF; the LEF, Liberty and chain list are also committed in views/ |
| `make view-check` | reads the hand-off views as the top would and times their arcs against the routed block |
| `make signoff` | the flow to GDS, the timing ECO, the hand-off views, the full `signoff run` and every own check, on the ECO's database |
| `make iae-sources`, `make iae-bench` | the patched copies of the RTL, model and testbench in build/iae/src, and their bench |
| `make iae-eco` | the iae ECO on release 1.1's database: resynthesis, patch by proof, placement, two timing passes, routing, as the variant `iae` |
| `make iae-signoff` | the iae ECO, its views in build/flow_full/handoff_iae, its sign-off and the project checks on its database (part of `make signoff`) |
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

- `make ci` takes about 20 minutes, against the 20 minutes aimed at, with
  the same steps since ci-09: 1,253 s in ci-09, 1,106 s in ci-10 (commit
  27dc466, machine idle) and 983 s in ci-11 (commit 6efcf70, beside an
  8-thread experiment). The landing run of the last stop took 1,135 s,
  and ci-12 (commit 0ceb5d4, machine idle) 1,207 s.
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

- Releases 1.0 and 1.1 can return the entry read's written flag of the
  packet after the read (design review row I7); only the `iae` build is
  corrected.
- The ECO's estimates of the nets it changes read 19 to 100 ps kinder at
  SS than the routed wires (record eco-iae-02); the iae ECO therefore
  repairs twice on sign-off's extraction. The cause was not traced.
- With `--seed 2`, one mutant of the parent table's clock gate enable
  survives the iae bench; every entry write is also qualified, so it is
  likely equivalent, but the proof did not finish.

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
  with them: zero-delay activity needs no margin of its own. The 1.72
  points of margin (release-1.1, routed) are kept for what the figure does
  not cover either: TT only, and the flow's extraction rather than
  sign-off's.
- Sign-off's power, IR drop and every timing path through a macro rest on
  the macros' typical-only views and stated power, so those figures are
  estimates. DRC ran the deck on 56 of the die's 276 windows (sign-off's
  draw), and the kit has no LVS deck: LVS traced the GDS's metal to the
  cells' pins.
- The ECO repairs in one session with both corners loaded, so that hold
  buffers are judged against setup at SS. Nets that it changes are now
  estimated again, and its view of hold agreed with the routed result
  within 1 ps at all but 4 of 2,642 endpoints under 20 ps; the worst two
  read 4.1 and 4.2 ps worse routed, on clock wires that the router moved
  (record eco-03). The 10 ps hold margin covers that.
- The ECO's rerun on DRT-1231 was never exercised by a real DRT-1231:
  none of the ECO routings of record eco-03, route-09 and release-1.1
  met one.
- About 700 of the remaining hold buffers sit between a register and an
  inverter that drives both a macro's write-data pin and the merge logic,
  so they also delay and toggle the functional path. Their cause is the
  macro inputs' hold requirement, not the scan order (record scan-01), and
  they were left as they are.
- With the restitched chains the core_clk port registers lie up to 38.0 ps
  from their mean arrival (limit 47.2 ps), against 26.7 ps in release 1.0,
  and standard-cell power at full load rose by 0.13%. Neither was traced
  to a cause (records route-09 and release-1.1).
- The hand-off models put the outside load on each output's driver, so the
  top reads clock-to-output up to about 2 ps per fF of outside load early
  (doc/integration.rst); the view check allows for it.
- The clock gates of the far parts of the input banks (copies) take
  `rec_valid` over a long net; setup there needed the 45 ps repair margin
  at global route (route-07).
