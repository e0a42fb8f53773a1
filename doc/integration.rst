Mojarra-DCE integration
=======================

Mojarra-DCE is one defect correlation engine of the framer-mapper, hardened
flat on ASAP7 as a block with its own clock trees, power grid and scan
chains. The top places four copies, one per 200G line port. Each copy takes
overhead records on its west edge, sends defect and action records from its
east edge and hands events to management on its north edge. The ports
and their behaviour are specified in Mojarra-DCE interface, and the memories
behind them are listed in Mojarra-DCE specification, section Memory map.

Every figure below comes from the ECO's routed database of run route-09
and its views, unless the row or sentence names another run. Run route-09
took the placed database of release 1.0 (commit d2510d9) and ran the flow
of commit 784d7c2 from the clock tree on. It was not a build from a clean
checkout. Release 1.1 (commit 784d7c2, run release-1.1), a ``make
signoff`` of a clean checkout of the same flow, rebuilt that database, the
netlist, the LEF, the Liberty files and the chain list byte for byte, and
signed it off under the release bars. The repository's README gives the
block's sign-off verdict and what is still open.

The iae build
-------------

Release 1.2 is the ``iae`` build: the RTL with the patches of eco/iae,
laid out by the same flow (run layout-iae-01). It adds the incoming
alignment error of Mojarra-DCE interface, section Incoming alignment error
(iae build), and mends faults of releases 1.0 and 1.1 in the event path and
the reset synchronizers (interface, sections Events and Resets). Its views
are in ``views/iae/``; those in ``views/`` stay release 1.1's. To move your
top from release 1.1 to the ``iae`` build, you must:

- connect ``act_data[93:88]`` (cIAE of TCM1 to TCM6) to the overhead
  inserter, or leave them open if your inserter has no use for them. In
  release 1.1 they were tied to 0, and they now leave from output
  registers with the same clock-to-output as the rest of ``act_data``;
- take the new chain list, ``views/iae/mojarra_dce_scan_chains.txt``,
  whose 8 chains hold 779 or 778 flops;
- read the new timing models in place of release 1.1's;
- allow for the reset edges of `Resets`_, which are two edges later than
  release 1.1's, and three later for the rise of ``rec_ready``, and for
  the three cycles after ``core_rst_n`` falls in which a packet is still
  taken and then dropped.

The outline, pins, pin layers, supply pins and obstructions are the same,
and the abstract is equal byte for byte to release 1.1's. Unless a figure
names the ``iae`` build, the figures below are release 1.1's.

Hand-off views
--------------

``make handoff`` writes these files from the routed database, each timing
model in an OpenROAD session with only its own corner loaded. The timing
models cover the functional mode only. The abstract, the three timing
models and the scan chain list are also committed under ``views/``, whose
README names the run that wrote them; sign-off compares each with the one
that ``make signoff`` builds again.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - file
     - contents
   * - ``mojarra_dce.lef``
     - abstract: outline, pins, M9 supply pins, obstructions on M1 to M7
       and on the block's own M8 straps
   * - ``mojarra_dce_slow.lib``, ``mojarra_dce_typical.lib``,
       ``mojarra_dce_fast.lib``
     - timing models at SS (0.63 V, 100 C), TT (0.7 V, 25 C) and FF
       (0.77 V, 0 C)
   * - ``mojarra_dce.v``
     - gate-level netlist without filler, tap and decap cells
   * - ``mojarra_dce.spef``
     - parasitics of the routed block
   * - ``mojarra_dce.gds``
     - layout
   * - ``mojarra_dce_func.sdc``, ``mojarra_dce_shift.sdc``
     - the block's constraints in each mode
   * - ``mojarra_dce_scan_chains.txt``
     - scan chain list, one line per element in shift order

``make view-check`` reads the abstract, the SS and FF timing models and the netlist
in a fresh OpenROAD session, holds every pin to the pin plan, and times
every arc of the models again on the routed database. The results are in
`Timing models`_.

Outline and orientation
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 34 46 20

   * - item
     - figure
     - run
   * - outline (die)
     - 229.973 x 116.987 um
     - route-09
   * - standard-cell rows (core)
     - (2.052, 2.160) to (227.934, 114.750) um
     - route-09
   * - signal pin grid
     - every pin centred at 0.012 + 0.048 k um from the block's origin, in
       y on the west and east edges (M4) and in x on the north and south
       edges (M5)
     - route-09
   * - signal pin shape
     - 0.024 um wide, reaching 0.192 um into the block from the outline
     - route-09

The west and east pins are on M4, which runs horizontally, and the north
and south pins are on M5, which runs vertically, so every pin is reached by
a wire that leaves the edge at a right angle. The M9 supply pins run
vertically, like M9. Only the orientations that keep this are allowed. The
origins in the table keep every pin on your tracks if your M4 and M5 tracks
lie at 0.012 um plus multiples of 0.048 um, as the block's own do, and they
follow from the outline and pin grid of run route-09.

.. list-table::
   :header-rows: 1
   :widths: 16 10 46 28

   * - orientation
     - allowed
     - effect
     - origin of the placed copy
   * - R0
     - yes
     - as planned: record input west, outputs east, events north, clock
       and scan south
     - x and y multiples of 0.048 um
   * - MX
     - yes
     - Events move to the south edge, and clock and scan to the north. The
       supply straps keep their order.
     - x a multiple of 0.048 um, y at 0.013 um plus a multiple of 0.048 um
   * - MY
     - yes
     - The record input moves east and the outputs west. Each VSS and VDD
       strap pair swaps order, so your M9 straps over this copy must swap
       too.
     - x at 0.019 um plus a multiple of 0.048 um, y a multiple of 0.048 um
   * - R180
     - yes
     - both of the above
     - x at 0.019 um and y at 0.013 um, each plus a multiple of 0.048 um
   * - R90, R270, MXR90, MYR90
     - no
     - The M4 pins would lie along horizontal edges and the M5 pins along
       vertical ones, where no track of their layer leaves the edge, and
       the M9 straps would run across M9's direction.
     -

Only R0 has been routed, checked and timed. A mirrored copy has the same
wires and parasitics, but no check has been run on one.

Pins
----

Pins are spread evenly along each edge in the order given, from south to
north on the west and east edges and from west to east on the north and
south edges. Bus bits go in rising order.

.. list-table::
   :header-rows: 1
   :widths: 10 8 8 22 40 12

   * - edge
     - layer
     - pins
     - span along the edge
     - ports, in order
     - run
   * - west
     - M4
     - 134
     - y = 3.420 to 113.580 um
     - ``rec_valid``, ``rec_kind[1:0]``, ``rec_second``, ``rec_ready``,
       ``rec_data[127:0]``, ``core_rst_n``
     - route-09
   * - east
     - M4
     - 99
     - y = 3.420 to 82.572 um
     - ``act_valid``, ``act_kind[1:0]``, ``act_data[95:0]``
     - route-09
   * - north
     - M5
     - 68
     - x = 190.236 to 226.716 um
     - ``evt_valid``, ``evt_ready``, ``evt_data[63:0]``, ``mgmt_clk``,
       ``mgmt_rst_n``
     - route-09
   * - south
     - M5
     - 1
     - x = 96.492 um
     - ``core_clk``, in the pin channel between state slices 2 and 3
     - route-09
   * - south
     - M5
     - 17
     - x = 171.612 to 223.356 um
     - ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - route-09

The east pins stop below the event FIFO macro in the north-east corner.
``act_data[95:88]`` and ``act_kind[1]`` are always 0 in release 1.1, and ``scan_en`` is held
at 0 in the functional mode, so the timing models give these ports no arc. In the
``iae`` build ``act_data[93:88]`` carry cIAE (see `The iae build`_).

Power
-----

The block's only supply pins are vertical straps on M9. M8 and M9 carry
power only, and the block's own grid reaches down from them to the rails
and to the macros.

.. list-table::
   :header-rows: 1
   :widths: 10 10 10 46 24

   * - net
     - straps
     - width
     - strap centres
     - run
   * - VSS
     - 11
     - 1.6 um
     - x = 6.052 + 21.6 k um (k = 0 to 10), y = 2.151 to 114.759 um
     - route-09
   * - VDD
     - 11
     - 1.6 um
     - x = 8.052 + 21.6 k um (k = 0 to 10), y = 2.151 to 114.759 um
     - route-09

Feed every strap of both nets. Lay your own M9 straps exactly over them and
run them on past the north and south edges, or strap on the Pad layer above
them and drop V9 vias onto them. The abstract leaves M9 free apart from the
supply pins, and obstructs M8 only on the block's 11 horizontal M8 straps
(1.6 um wide, a VDD and a VSS strap 0.4 um apart every 21.6 um), so your M8 and M9 wires
may cross the block between them. Signals inside the block use M2 to M7
only. No top-level tool has yet been run on the abstract to see how it
treats a strap of yours over a supply pin. If your M9 grid is uniform,
place the copies so that their x origins differ by a multiple of the strap
pitch, and swap VDD and VSS over any copy in MY or R180.

The sign-off power and IR check of the block gave this static drop, an
estimate because it rests on the macros' power:

.. list-table::
   :header-rows: 1
   :widths: 14 24 40 22

   * - net
     - worst drop
     - place
     - run
   * - VDD
     - 1.36% (9.5 mV)
     - clock branch buffer ``clkbranch_g46_0``, (139.644, 114.210) um, at
       the north edge of the logic strip
     - route-09
   * - VSS
     - 0.85% (5.9 mV)
     - state macro of slice 8, (80.052, 93.504) um
     - route-09

It rests on these assumptions:

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - assumption
     - value
     - run
   * - supply
     - 0.7 V, typical corner
     - route-09
   * - feed
     - every M9 strap held at the ideal supply along its whole length
     - route-09
   * - power (estimate)
     - 77.87 mW on the bench workload at TT, routed parasitics
     - route-09
   * - macro power (estimate)
     - 70.11 mW of it in the 13 macros, from their typical-only views
     - route-09

The limit of 3% per rail is counted from the block's M9 pins. Your grid's
drop from the supply to those pins adds to the block's own, so the budget of
the chip must leave the block its share and give you the rest. The block's
drop depends on the macros' power, which is an estimate (see
`Estimates and what was not measured`_).

Clocks
------

Each clock enters at its own pin and has its own tree inside the block.
The timing models state each tree's insertion delay as the earliest and
latest arrival of the clock's rising edge at a register, without derates.
The view check measures the second pair of columns with the 5% derates of
the block's own constraints. Port budgets count from the mean arrival at
the registers, which sign-off measures at each corner.

.. list-table::
   :header-rows: 1
   :widths: 12 8 14 14 14 14 14 10

   * - clock
     - corner
     - earliest, model
     - latest, model
     - earliest, derated
     - latest, derated
     - mean at the registers
     - run
   * - core_clk
     - SS
     - 244.5 ps
     - 327.1 ps
     - 232.3 ps
     - 343.4 ps
     - 298.8 ps
     - route-09
   * - core_clk
     - FF
     - 150.7 ps
     - 200.3 ps
     - 143.2 ps
     - 210.3 ps
     - 179.5 ps
     - route-09
   * - mgmt_clk
     - SS
     - 112.0 ps
     - 136.6 ps
     - 106.4 ps
     - 143.4 ps
     - 134.7 ps
     - route-09
   * - mgmt_clk
     - FF
     - 67.7 ps
     - 80.5 ps
     - 64.3 ps
     - 84.5 ps
     - 79.8 ps
     - route-09

The trees meet the specification's insertion delay (400 ps) and skew
(100 ps) at SS: ``make clock-tree`` on route-09 reads core_clk at 366.3 ps
of insertion delay and 74.6 ps of skew, and mgmt_clk at 154.0 ps and
22.2 ps, the FIFO macro's read clock among its sinks. Every core_clk
register that meets a port lies within 38.0 ps of the mean arrival at SS,
TT and FF (sign-off of route-09, against a limit of 47.2 ps), so the mean in the table is
the reference of every port budget to within that.

The two clocks are asynchronous, and the only crossings are inside the
event FIFO. You can drive them from unrelated sources. In scan shift both
run at 100 MHz and are timed as synchronous clocks with the same edges, so
drive them from the same test clock then.

Port budgets
------------

The block's constraints give each interface an outside budget. An input
delay is the time from the clock edge at the block's registers (their mean
arrival, in the table above) to the data at the pin. An output delay is the
time that the data needs outside after the pin. Your paths to and from each
copy must fit these budgets. Setup uncertainty is 28 ps on core_clk and
96 ps on mgmt_clk, hold uncertainty 8 ps on both.

.. list-table::
   :header-rows: 1
   :widths: 26 12 22 40

   * - ports
     - clock
     - outside, late and early
     - note
   * - ``rec_*`` inputs
     - core_clk
     - 425 ps, 0 ps
     - leaves about 440 ps inside after uncertainty and setup
   * - ``rec_ready``
     - core_clk
     - 425 ps, 0 ps
     - status output, read by the record source
   * - ``act_*``
     - core_clk
     - 380 ps, 0 ps
     - 943 - 380 - 28 = 535 ps inside
   * - ``evt_ready``, ``evt_valid``, ``evt_data``
     - mgmt_clk
     - 1.6 ns, 0 ps
     - half of the 3.2 ns cycle each way
   * - ``scan_in``, ``scan_out`` (functional mode)
     - core_clk
     - 300 ps, 0 ps
     - held off by ``scan_en`` at 0
   * - ``scan_in``, ``scan_out`` (shift mode)
     - core_clk
     - 2 ns, 0 ps
     - at 10 ns
   * - ``core_rst_n``, ``mgmt_rst_n``
     -
     - 943 ps from the pin
     - asserted asynchronously, no hold requirement

The timing models turn these into requirements at the pins, against the
clock edge at the block's clock pin. Each column gives its largest value
over the interface's ports, and a clock-to-output value is read with 5 fF
outside the pin. The derated column is the block's own timing with its 5%
derates, from the view check.

.. list-table::
   :header-rows: 1
   :widths: 22 18 10 15 15 20

   * - ports
     - arc
     - corner
     - model
     - block, derated
     - run
   * - ``rec_*`` inputs
     - setup
     - SS
     - 93.7 ps
     - 110.8 ps
     - route-09
   * - ``rec_*`` inputs
     - hold
     - SS
     - 202.3 ps
     - 219.7 ps
     - route-09
   * - ``rec_*`` inputs
     - setup
     - FF
     - 49.6 ps
     - 60.4 ps
     - route-09
   * - ``rec_*`` inputs
     - hold
     - FF
     - 130.5 ps
     - 141.4 ps
     - route-09
   * - ``rec_ready``
     - clock to output
     - SS
     - 535.1 ps
     - 565.4 ps
     - route-09
   * - ``act_*``
     - clock to output
     - SS
     - 547.0 ps
     - 577.1 ps
     - route-09
   * - ``act_*``
     - clock to output
     - FF
     - 314.5 ps
     - 342.4 ps
     - route-09
   * - ``evt_ready``
     - setup
     - SS
     - 350.6 ps
     - 370.9 ps
     - route-09
   * - ``evt_ready``
     - hold
     - FF
     - 8.6 ps
     - 15.3 ps
     - route-09
   * - ``evt_valid``, ``evt_data``
     - clock to output
     - SS
     - 250.9 ps
     - 263.9 ps
     - route-09

The hold requirement at the ``rec_*`` pins is large because the input
registers take their clock late. At the early budget of 0 ps the block's
own hold slack from these pins is +11.4 ps at FF and +30.0 ps at SS
(route-09, sign-off's timing of each corner alone), so your hold paths
into ``rec_*`` must not rely on more than the constraints grant. The
``evt_ready`` setup value is large because its worst path, to the enable
of the event FIFO's read pointer clock gate, carries three hold buffers
(about 230 ps at SS) for the early budget of 0 ps, and that gate takes its
clock near the root of the mgmt_clk tree. At 1.6 ns outside, that path
still has 994 ps of setup slack at SS (route-09).

Hold inside the block is not in the timing models. Instead, the block
leaves a margin for your top. Every endpoint of the block keeps at least
6 ps of hold slack beyond the 8 ps hold uncertainty, in both modes at SS,
TT and FF. Mojarra-DCE specification, section Timing budgets, derives this
margin from flat timing, which has read hold inside a block 4 to 6 ps
worse than the block's own timing. The flow's last timing fails below it.
In run route-09, with each corner and mode timed in a session of its own
on sign-off's extraction, the worst figures are the same in both modes:

.. list-table::
   :header-rows: 1
   :widths: 10 18 52 20

   * - corner
     - worst hold slack
     - endpoint
     - run
   * - SS
     - +22.0 ps
     - scan input of ``u_server_table.g_parents[16].entry[1][14]``, from
       ``scan_in[3]``
     - route-09
   * - TT
     - +16.2 ps
     - the same
     - route-09
   * - FF
     - +9.8 ps
     - D input of ``u_ingress.g_register[5].group_q[57]``
     - route-09

At FF, 30 endpoints have less than 11 ps: 13 write-data pins of the
macros (12 of state macros and 1 of the event FIFO's), 12 scan inputs
(one of them from ``scan_in[3]``) and 5 other register inputs. The least
on mgmt_clk is +10.9 ps, at the scan input of
``u_event_fifo.skid_data[38]`` (route-09, sign-off at FF). No flat timing
of a top with this block was run. If you time the copies flat, check these
endpoints first, and expect their slack to depend on the slew and
extraction that your top gives the block's clock pins.

Timing models
-------------

The view check times every arc of both models on the routed database with
the block's own constraints, once with their 5% derates and once without,
each at an ideal edge on the ports as the models were written. It reads a
clock-to-output table at the pin's own capacitance plus the constraints'
5 fF, as your timer will, and times the outputs once more with nothing
outside.

The table gives the range of the block's value less the model's over all
arcs of each corner, so a positive figure means that the model is
faster or asks for less than the block.

.. list-table::
   :header-rows: 1
   :widths: 22 20 20 20 18

   * - arcs
     - SS, without derates
     - SS, with derates
     - FF, without derates
     - FF, with derates
   * - setup (284)
     - 0.00 ps
     - +6.7 to +23.1 ps
     - 0.00 ps
     - +4.0 to +14.3 ps
   * - hold (282)
     - 0.00 ps
     - +11.7 to +23.4 ps
     - 0.00 ps
     - +6.7 to +14.5 ps
   * - earliest clock (4)
     - 0.00 ps
     - -13.2 to -5.6 ps
     - 0.00 ps
     - -7.8 to -3.4 ps
   * - latest clock (4)
     - 0.00 ps
     - +6.8 to +17.1 ps
     - 0.00 ps
     - +4.0 to +10.5 ps
   * - clock to output, 5 fF outside (328)
     - +0.25 to +10.29 ps
     - +12.0 to +35.3 ps
     - +0.24 to +11.79 ps
     - +6.9 to +28.0 ps
   * - clock to output, nothing outside (328)
     - 0.00 ps
     -
     - 0.00 ps
     -

All figures in this table are from the view check of run route-09. The setup and hold values
and the clock tree arcs are written by the same timer at the same ideal
edge, so they agree with the block to their printed digits.

The models were written with nothing outside the outputs. A clock-to-output
table is indexed by the total capacitance on the pin, which is the pin's
capacitance in the model (the block's own wire, for example 23.22 fF on
``rec_ready`` at SS) plus your load. With your load at 0 the table gives the
block's arrival exactly. For a load outside, the table grows only by the
delay of the block's output buffer into that load, as if the load sat on
the buffer's pin. In the block your load sits at the end of the wire from
the buffer to the pin, and the resistance of that wire adds delay that the
table leaves out. The model is therefore earlier than the block on every
output, by an amount in proportion to your load. With 5 fF outside, the
block is later than the model by:

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 36

   * - ports
     - SS
     - FF
     - largest per fF of your load, SS and FF
   * - ``act_*``
     - +0.2 to +10.3 ps
     - +0.2 to +11.8 ps
     - 2.06 ps, 2.36 ps (``act_data[36]``)
   * - ``rec_ready``
     - +3.2 to +3.3 ps
     - +4.4 to +4.7 ps
     - 0.66 ps, 0.94 ps
   * - ``evt_valid``, ``evt_data``
     - +0.2 to +0.9 ps
     - +0.2 to +0.8 ps
     - 0.18 ps, 0.17 ps
   * - ``scan_out`` (functional mode)
     - +1.4 to +6.5 ps
     - +1.7 to +8.7 ps
     - 1.30 ps, 1.74 ps (``scan_out[0]``)

These figures are from the view check of run route-09.
In run route-06, on ``rec_ready`` and ``scan_out[0]``, the difference was
also measured with 10 and 20 fF outside, and it stayed within 10% of the
figure per fF and never above it. That was not repeated on route-09.

The check holds every output table to the block within 2 ps with nothing
outside. At 5 fF it allows the block to be later than the model by 2 ps
plus the growth of the block's own delay from the output buffer to the pin
between no load and 5 fF, measured for each arc, and earlier by no more
than 2 ps. The bound holds because the buffer sees less of a load behind
the wire than of one on its pin, so it slows by no more than the table
says. In route-09 the growth is at most 17.3 ps at SS and 15.2 ps at FF,
and on each arc the measured difference is at most 0.63 of its growth at
SS and 0.79 at FF.

Two things follow for your own analysis:

- The models carry no derate. Derate the block's instance by 5% as a cell
  delay, early and late. That covers the clock tree arcs, which are plain
  delays. For a clock-to-output arc on a setup path, first add the figure
  per fF above times your load on the pin, and the 5% derate then covers
  the block's own derated arrival. For hold, the model errs on the safe
  side. The setup and hold values at the input pins come from paths
  inside the block, and derating the values themselves does not cover
  them. Take the derated column of `Port budgets`_ as the requirement
  there, or add the gap to the model as margin.
- The transition tables give the output buffer's transition at its own
  pin, not the slower one at the block's pin after the wire, and the check
  does not compare them. In run route-06, on ``scan_out[0]`` at SS with
  5 fF outside, the model gave 198 ps for a rising output and the block
  343 ps, so your timer sees faster edges on the long outputs than the
  block drives. This was not measured again on route-09.

Resets
------

Each reset pin is asserted asynchronously and released through a
synchronizer in its own domain, and either pin can be used alone. At
power-up, assert both while both clocks run. Mojarra-DCE interface, section
Resets, gives the full rules. At the ports you see:

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - port
     - ``core_rst_n`` alone
     - ``mgmt_rst_n`` alone
   * - ``rec_ready``
     - falls at the third core_clk edge after the pin falls and rises at
       the sixth core_clk edge after the pin rises
     - stays high
   * - ``rec_*`` inputs
     - A packet presented in the cycle in which the pin falls, in the two
       cycles after it or while ``rec_ready`` is low is dropped without a
       report. A packet in the first cycle with ``rec_ready`` high is
       accepted.
     - accepted as usual
   * - ``act_valid``, ``act_kind``, ``act_data``
     - Outputs of earlier packets can still appear at the first and second
       core_clk edges after the pin falls. ``act_valid`` and ``act_kind``
       are 0 from the third edge until the output of the first packet after
       release, and ``act_data`` is 0 from the fourth.
     - keep working
   * - ``evt_valid``
     - falls within 4 mgmt_clk cycles of the pin falling and rises only
       once both sides of the FIFO are out of reset and an event has been
       written
     - falls at the third mgmt_clk edge after the pin falls and rises with
       the first event written after release
   * - ``evt_data``
     - 0 from the fall of ``evt_valid`` until the first event after release
     - 0 from the fall of ``evt_valid`` until the first event after release
   * - events
     - The FIFO is emptied, the first event carries the lost flag, and the
       first record of every context sends its state.
     - The FIFO is emptied, events that find it not ready are lost, the
       first event carries the lost flag, and the next record of every
       context sends its state.

Each count is one edge higher when the pin's change meets a clock edge.
After either reset, events of the first packets can be lost while the FIFO's
write side waits for its read side. It takes events again within 14 cycles
of the clock of the pin released last plus 8 cycles of the other clock.
Every register of a domain enters reset on one timed edge of its own clock,
and a pulse of any width holds the domain in reset for at least two edges.

Scan
----

Every flip-flop but the four asynchronously cleared stages of the two reset
synchronizers is a scan flip-flop in one of 8 chains, from ``scan_in[k]``
to ``scan_out[k]``. To
shift, hold ``scan_en`` at 1 and both reset pins high, and run both clocks
at 100 MHz from one test clock. In functional operation, tie ``scan_en`` to
0, which the block's functional constraints assume.

The chains follow the clock tree, leaf by leaf, so that most hops join two
flip-flops on one leaf of the tree and see almost no skew between them
(Mojarra-DCE specification, section Scan chains).

.. list-table::
   :header-rows: 1
   :widths: 12 12 46 14 16

   * - chains
     - flops each
     - clocks, in shift order
     - shifted out
     - run
   * - 0, 1, 2 and 4
     - 774
     - core_clk
     - as shifted in
     - route-09
   * - 3
     - 774
     - 3 on core_clk, a lock-up latch, 162 on mgmt_clk, a lock-up latch,
       609 on core_clk
     - as shifted in
     - route-09
   * - 5 to 7
     - 773
     - core_clk
     - inverted
     - route-09

A full load takes as many shift cycles as the longest chain has flops. The
chain list in the hand-off gives every element in shift order with its
clock, so that your pattern tools can read the chains of all four copies
from it. A shift simulation of every chain on the routed netlist of run
route-09 passed, with mgmt_clk 2 ns ahead of and behind core_clk.

Keep-outs
---------

The abstract obstructs every layer from M1 to M7 over the whole outline, so
your placer and your routing on those layers keep out of the block. M8 is
obstructed only on the block's own M8 straps, and M9 only by the supply
pins (see `Power`_). The block's rows stop short of its
outline (see `Outline and orientation`_). No halo between copies, or
between a copy and your cells, has been derived or checked. Leave room
along each edge with pins for your wires to reach them at the pin pitches
above.

Estimates and what was not measured
-----------------------------------

- The SRAM macros have typical-only timing models, so every path through
  a macro is an estimate. Sign-off derates their delays by 10% and
  lengthens their setup and hold checks by 10%, instead of using a
  corner. The hand-off timing models carry no derate, so their arcs through
  a macro (``evt_ready`` reaches the FIFO macro's read enable) are at the
  typical value.
- The power and the static drop rest on the macros' power, which is an
  estimate. The specification budgets 3 mW per state macro and 2 mW for
  the FIFO macro for the drop, and the analysis above drew about twice
  that.
- There is no timing model for scan shift.
- The setup and hold values are scalars written at an ideal input edge.
  How much a real slew at the pin changes them was not measured.
- The transition tables of the outputs were not compared with the block.
- Mirrored orientations, your M9 or Pad connection to the supply pins, and
  spacing between copies were not tried, and no top-level run has read
  the views.
