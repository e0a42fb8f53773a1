# Mojarra-DCE

Mojarra-DCE is the ODUk path (PM) and tandem connection (TCM1 to TCM6)
defect correlation engine of a multi-rate OTN framer-mapper: one engine per
200G line port, hardened flat on ASAP7 at 943 ps (1.06 GHz). It keeps the
768-bit state of 256 ODU contexts in twelve 256x64 SRAMs, runs seven level
monitors on every overhead record (one every two cycles), masks consequential
defects through the server-fail tree and TCM nesting, and sends a defect and
action record to the overhead inserter and defect changes to management
through a two-clock event FIFO.

![placed layout](doc/layout.png)

The picture is the placed database of run `place-01` (state slices in grey,
two rows of facing pairs; event FIFO macro in the north-east corner; coloured
cells by unit where the netlist keeps the unit's name, logic in yellow).

**Status: not signed off.** The RTL, the testbench, the constraints and the
flow through global placement are complete at full size and pass CI. The
clock tree and global routing are met; detailed routing, the GDS and the
full sign-off run are not done yet (see Open items).

## Targets and measured results

| target | specification | measured | run, commit |
|---|---|---|---|
| core_clk | 943 ps at SS, 0.63 V, 100 C | placed WNS +133.3 ps, TNS 0 (ideal clocks, estimate); global route +69.4 ps | place-03, route-01, 493aefd |
| mgmt_clk | 3.2 ns | met at placement | place-03, 493aefd |
| cadence | one record per two cycles | 500 records per 1000 cycles | bench workload in ci-02, fe49367 |
| latency | at most 8 cycles | 6 cycles at most (5 or 6) | bench workload in ci-02, fe49367 |
| memories | at most 14 macros | 13 (12 x 256x64, 1 x 64x64) | synth-01, e6a731c |
| utilization | 53% at the start | 53.2% at floorplan | place-01, e6a731c |
| outline | twice as wide as tall | die 229.96 x 116.98 um, core 225.9 x 112.6 um | place-01, e6a731c |
| SLVT share | at most 25% of cells | 5.8% after placement (12.1% at synthesis) | place-01, e6a731c |
| size | about 46,000 instances | 32,005 cells at synthesis with CONTEXTS 256, the largest size (short of the plan) | synth-01, e6a731c |
| coverage | 90% of lines and branches | 98.7% of lines, 97.4% of branches | signoff --only coverage, dbf2ad0 |
| mutants | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 | signoff --only mutants, dbf2ad0 |
| setup and hold, both modes, both corners | no violation | not run yet | |
| static IR drop | at most 3% per rail | not run yet | |
| idle power | at most 15% of full load | not run yet | |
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
| `make synth`, `make floorplan`, `make place` | the flow stages |
| `make ci-place` | the flow through global placement with its own checks |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `make timing-report` | worst setup path per register group at SS |
| `make four-state` | four-state Icarus run: no control output unknown after reset (`four-state-selftest` plants a fault) |
| `make scan-shift` | shifts every chain of the placed netlist (`scan-shift-selftest` breaks a chain) |
| `make signoff` | the flow to GDS, the full `signoff run` and the own checks (not yet completed) |
| `make layout-picture` | redraws doc/layout.png, a generated file, from the placed database |

## Documents

- Mojarra-DCE specification (doc/specification.rst): pipeline, state word,
  memory map, clocks and resets.
- Mojarra-DCE interface (doc/interface.rst): ports, packets, outputs,
  events, resets and ordering.
- Mojarra-DCE design review (doc/design_review.rst).
- Runs (runs/index.rst): the table of runs and a record of each run that
  decided something.

## Open items

- The clock tree and global routing are met (run route-01: +69.4 ps at SS,
  hold +10.0 ps in the flow, no overflow), but detailed routing has not
  finished: its first pass took 80 minutes and left 25,703 violations. So
  there is no GDS yet, and the full `signoff run` in both modes, extracted
  timing, IR drop, power, DRC and LVS have not been made. Misses of a full
  run go to signoff/pending with their figures.
- The netlist has 32,005 cells against the plan's 46,000 at the largest
  `CONTEXTS`. Nothing was added to reach the planned size.
- `make ci` takes about 22 minutes (run ci-03) against the 20 aimed at;
  the flow through global placement is 13 of them.
- The figures at placement use ideal clocks, placement parasitics and the
  macros' typical-only views, so they are estimates.

## Known weaknesses

- Two mutants survive the bench, within the bars. One keeps a profile
  table's clock gate open more often; the entry still loads only on a
  profile write, so no output can differ. The other releases the read-side
  FIFO reset synchronizer one mgmt_clk edge early; the interface gives no
  cycle count for that release, and zero-delay simulation cannot show the
  lost metastability stage.
- The dDEG count saturates at 1,048,575. No bench run reaches it, because it
  needs more than a million records in one second; DEGTHR at that value is
  tested only as a threshold that is never met.
- Engine-error codes 3 and 4 (context or parent of `CONTEXTS` or more)
  cannot occur at the default `CONTEXTS` of 256, and the bench cannot
  override parameters, so they are untested.
- The flow's own timing between the scan flop swap and the clock tree
  times the FIFO synchronizer paths without their max-delay exception,
  because the swap recreates the flops (runs/route-01).
