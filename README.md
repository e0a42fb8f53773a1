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

The picture is drawn from the routed database of run layout-iae-01, the
`iae` build: state slices in grey, two rows of facing pairs with pin
channels between them; the event FIFO macro in the north-east corner;
coloured cells by unit where the netlist keeps the unit's name, logic in
yellow.

**Release 1.2 is the `iae` build, laid out by the flow (run layout-iae-01,
runs/layout-iae-01.rst). Its sign-off reads SIGNOFF PASS (29 passed, and
30 under the release bars with `--release`), and every project check
passes on its database.** The build is the locked RTL with the patches of
eco/iae, which `make iae-sources` applies to copies:

- cIAE of TCM1 to TCM6 on `act_data[93:88]`, and no counting of errored
  blocks during IAE (Mojarra-DCE interface, section Incoming alignment
  error (iae build));
- the entry read's written flag from its own packet (design review row I7);
- the lost flag of a FIFO reset on the first event written after it, a
  waiting engine error kept when a record event meets it at a full FIFO,
  and a three-entry error buffer that writes errors on consecutive cycles
  while the FIFO has room (interface, Events);
- a reset synchronizer whose domain reset reaches every register on one
  timed edge and lasts at least two edges (interface, Resets; the reset
  edges moved, see there);
- and the SDCs time the macros' 50 ps hold as 55 ps, as the
  specification's Timing budgets state.

`make signoff` lays out and signs off this build alone. The figures below
come from run layout-iae-01: `make final` and `make eco-route` at 10
threads on the flow of commit 70b6cf2 (the flow steps of
`make signoff JOBS=10`), then `signoff run signoff/mojarra_dce_iae.toml
--record` and the project checks, with the sources and scripts of commit
279ba7b, on its database. What was not done:
`make signoff` of a clean checkout of the landed commit. The build's views
are in views/iae; views/ keeps release 1.1's.

The `iae` ECO on release 1.1's database (records eco-iae-01 and
eco-iae-02) is replaced by this layout. Its scripts (flow/iae.mk and the
scripts that it calls) stay in the tree outside the build and CI, and run
at commit c3dc304.

**Release 1.1 is commit 784d7c2**, signed off with SIGNOFF PASS in
`make signoff` of a clean checkout and under the release bars (run
release-1.1, runs/release-1.1.rst). **Release 1.0 is commit d2510d9**,
signed off the same way (run release-1.0). Build each from its commit;
their views are the ones committed there. Both have the faults listed
under Known weaknesses.

**RTL freeze:** the RTL in rtl/ is frozen at commit bae5bcc and locked.
Changes after it are patches in eco/iae, each with a reason from a review
or a failing test, recorded in runs/.

## Targets and measured results

Figures are from run layout-iae-01 (sign-off's record in runs/signoff.csv
and the project checks), unless the row says otherwise; release 1.1's
figures are in parentheses. Timing figures that include a macro path,
power and IR drop rest on the macros' typical-only views and stated power,
so they are estimates.

| target | specification | measured | run |
|---|---|---|---|
| core_clk | 943 ps at SS, 0.63 V, 100 C | setup slack +53.8 ps at SS, extracted, sign-off (+65.8 ps) | layout-iae-01 |
| mgmt_clk | 3.2 ns | met at SS, TT and FF in sign-off | layout-iae-01 |
| hold, both modes, SS, TT, FF | 8 ps uncertainty plus 6 ps left for the top, with the macros' 50 ps hold timed as 55 ps | +9.6 ps at FF, +16.7 ps at TT, +27.6 ps at SS beyond the uncertainty (+9.8, +16.2, +22.0 ps, with the macros' hold timed as 50 ps) | layout-iae-01 |
| cadence | one record per two cycles | 500 records per 1000 cycles (sign-off goal) | layout-iae-01 |
| latency | at most 8 cycles | 6 cycles at most | layout-iae-01 |
| memories | at most 14 macros | 13 (12 x 256x64, 1 x 64x64) | layout-iae-01 |
| outline | twice as wide as tall, die at most 26,904 um2 | die 229.973 x 116.987 um (26,904 um2), core 225.882 x 112.590 um, set explicitly; abstract equal byte for byte to release 1.1's | layout-iae-01 |
| utilization | 53% at the start | 56% routed (flow report; 55.5%) | layout-iae-01 |
| SLVT share | at most 25% of cells | 11.9% at synthesis, 4.9% at the final database (5.8%) | layout-iae-01 |
| size | about 46,000 instances | 32,103 cells at synthesis with CONTEXTS 256, the largest size (short of the plan); 35,414 placed and routed (35,131) | layout-iae-01 |
| hold buffers | not specified | 1,353 inserted (1,047 after the tree, 237 at global route, 69 by the timing ECO); 1,261 in release 1.1's routed block | layout-iae-01 |
| coverage | 90% of lines and branches | 98.7% of lines, 97.5% of branches (98.7%, 97.4%) | layout-iae-01 |
| mutants | 26 of 30, 14 of 20 | 29 of 30, 20 of 20 (the same) | layout-iae-01 |
| idle power | at most 15% of full load | 13.88% (1.1720 of 8.4458 mW standard-cell power at TT, routed SPEF, zero-delay activity): 1.12 points of margin (13.28%) | layout-iae-01 |
| clock tree | insertion 400 ps, skew 100 ps at SS | core_clk 364.3 ps and 75.1 ps, mgmt_clk 156.2 ps and 21.0 ps (`make clock-tree`, flow SPEF; 366.3, 74.6, 154.0 and 22.2 ps) | layout-iae-01 |
| port registers | within 5% of the period (47.2 ps) of their mean clock arrival | 26.9 ps at SS (38.0 ps) | layout-iae-01 |
| clock-pin slew | at most 60 ps at TT | 22.8 ps (23.2 ps) | layout-iae-01 |
| scan | 8 chains, full scan | 8 chains of 778 to 779 flops along the clock tree, 2 lock-up latches; shift simulation passes on the routed netlist | layout-iae-01 |
| flow against sign-off | the flow's last timing within about 1 ps of sign-off at each corner | +53.8 ps setup at SS and +9.6 ps hold at FF in both (`make final-timing`) | layout-iae-01 |
| static IR drop | at most 3% per rail | 1.36% (9.49 mV) on VDD, 0.85% on VSS, fed over the M9 pins | layout-iae-01 |
| DRC, LVS | clean | 0 router violations; DRC deck clean on the 56 of 276 windows drawn; LVS by connectivity trace passes (the kit has no LVS deck) | layout-iae-01 |
| power | on the workload | 77.99 mW at TT (77.87 mW) | layout-iae-01 |
| detailed routing | fits a session | 19 min 38 s on 10 threads, beside other work (33 min 14 s on 12 threads) | layout-iae-01 |
| `make signoff` | the `iae` build's flow to GDS, the timing ECO, the hand-off views, the full `signoff run` of signoff/mojarra_dce_iae.toml and every own check, on the ECO's database |
| hand-off views | built from the signed-off database, checked | views/iae (LEF, Liberty at SS, TT, FF, chain list) written from this run's database; `[[rebuilt]]` and the view check pass | layout-iae-01 |
| sign-off | SIGNOFF PASS | **SIGNOFF PASS**: 29 passed in `signoff run --record` of this run's database, `lock` among them, and 30 passed with `--release`; signoff/pending has no rows | layout-iae-01 |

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
| `make bench` | `signoff run` of lock, design and bench on the locked sources of release 1.1 |
| `make platform` | the run-time ASAP7 copy without the withdrawn 256x128 views |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make final` | the flow stages (`FLOW_WORK` picks the work folder) |
| `make ci-place` | the flow through global placement with its own checks |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `make timing-report` | worst setup path per register group at SS |
| `make four-state` | four-state Icarus run: no control output unknown after reset |
| `make scan-shift` | shifts every chain of a netlist written from a database |
| `make reset-probe` | the bench with the FIFO reset handshake probes |
| `make reset-branch` | the bench's reset cases on a netlist with a delay of its own on every branch of each domain's reset net |
| `make idle-power` | idle against full-load standard-cell power from gate-level runs of the bench |
| `make clock-tree` | insertion delay and skew of each clock at SS and FF |
| `make eco` | timing ECO on the routed database with sign-off's own parasitics, written as the variant `eco` (`make eco-route`), then the flow's last timing |
| `make scan-census` | scan hops by clock leaf and hold buffers by what they drive, on the clock tree database or `CENSUS_ODB` |
| `make final-timing` | the flow's last timing: each corner and mode in an OpenROAD session of its own on sign-off's extraction; fails below 6 ps of hold |
| `make handoff` | LEF, netlist, SPEF, GDS, scan chain list, SDC per mode and Liberty at SS, TT and FF; the LEF, Liberty and chain list are also committed in views/ |
| `make view-check` | reads the hand-off views as the top would and times their arcs against the routed block |
| `make signoff` | the flow to GDS, the timing ECO, the hand-off views, the full `signoff run` and every own check, on the ECO's database |
| `make iae-sources`, `make iae-bench` | the `iae` build's sources: copies of rtl/, model/ and tb/ with the patches of eco/iae (in the order of eco/iae/series) in build/iae/src, which the flow and the project checks read; and their bench |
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

- Release 1.2 has not been through `make signoff` of a clean checkout. Its
  figures and its `--release` verdict come from run layout-iae-01, whose
  flow steps are those of `make signoff JOBS=10`.
- `make ci` now also judges the `iae` build's sources and runs the reset
  branch check and its self-test. `.ci/run` on a clean clone of commit
  58166f2, with an empty HOME, passed its 17 steps in 800 s (the flow
  through global placement 539 s of it), within the 20 minutes aimed at.
- The netlist has 32,103 cells against the plan's 46,000 at the largest
  `CONTEXTS`. Nothing was added to reach the planned size.

## Known weaknesses

- Releases 1.0 and 1.1 have these faults, which release 1.2 mends
  (run layout-iae-01; design review row I7 for the first):
  - an entry read's written flag can come from the packet after the read;
  - the lost flag of a FIFO reset lands on the second event written after
    it, or on two events in a row;
  - at a full FIFO, a record event overwrites the engine error waiting in
    the push register, and both are lost;
  - engine errors on consecutive cycles can be lost while the FIFO has
    room, when two or three record events fall among them;
  - a reset assertion reaches the registers of its own domain untimed, so
    a valid flop and its data can take the first edge differently, and a
    short pulse can leave the banks behind clock gates uncleared;
  - the macros' hold checks are timed at 50 ps, not the specification's
    55 ps.
- Release 1.2 drops packets presented in the cycle in which `core_rst_n`
  falls and in the two cycles after it, while `rec_ready` is still high
  (design review row E3; interface, Resets).
- The testbench does not place engine errors in the buffer as `mgmt_rst_n`
  falls; the rule for them (interface, Events; design review row E1) was
  shown by a directed simulation only. The bench does not check the
  bounds within which the FIFO's write side stops and takes events again
  after a reset; they were measured with a directed probe.
- With `--seed 2`, a mutant of the parent table's clock gate enable
  survived the iae bench of the ECO build, likely equivalent for the same
  reason; it was not drawn again for this build.
- In the iae bench, one mutant survives within the bars: the group select
  of the written flags' clock gate enable stuck at 1. Every flag write is
  also qualified by its request and context, so it is likely equivalent,
  but the proof did not finish.
- The reset branch check delays each register variable as one branch, so
  the bits of one register share a delay, and its seeded draws change
  when registers are renamed.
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
  with them: zero-delay activity needs no margin of its own. The 1.12
  points of margin (layout-iae-01, routed; 1.72 in release 1.1) are kept
  for what the figure does not cover either: TT only, and the flow's
  extraction rather than sign-off's. The check now compiles its netlist
  model without optimization, since the optimized build took over an
  hour.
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
- In release 1.1, about 700 of the remaining hold buffers sat between a register and an
  inverter that drives both a macro's write-data pin and the merge logic,
  so they also delay and toggle the functional path. Their cause is the
  macro inputs' hold requirement, not the scan order (record scan-01), and
  they were left as they are. They were not counted again for release 1.2.
- With the restitched chains the core_clk port registers of release 1.1
  lay up to 38.0 ps from their mean arrival (limit 47.2 ps), against
  26.7 ps in release 1.0 and 26.9 ps in release 1.2. The spread was not
  traced to a cause (records route-09 and release-1.1).
- The hand-off models put the outside load on each output's driver, so the
  top reads clock-to-output up to about 2 ps per fF of outside load early
  (doc/integration.rst); the view check allows for it.
- The clock gates of the far parts of the input banks (copies) take
  `rec_valid` over a long net; setup there needed the 45 ps repair margin
  at global route (route-07).
