Mojarra-DCE integration
=======================

Mojarra-DCE is one defect correlation engine of the framer-mapper, hardened
flat on ASAP7 as a block with its own clock trees, power grid and scan
chains. The top places four copies, one per 200G line port. Each copy takes
overhead records on its west edge, sends defect and action records from its
east edge and hands events to management on its north edge. The ports
and their behaviour are specified in Mojarra-DCE interface, and the memories
behind them are listed in Mojarra-DCE specification, section Memory map.

Every figure below comes from the ECO's routed database of run route-08,
the ``make signoff`` of a clean checkout (commit 80cce0c), and its views,
unless the row names another run. Release 1.0 (commit d2510d9, run
release-1.0) rebuilt that database, the netlist, the LEF, the Liberty
files and the chain list byte for byte from a clean checkout, and signed
it off; its GDS was written again and not compared beyond its bytes. The
repository's README gives the block's sign-off verdict and what is still
open.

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
     - route-08
   * - standard-cell rows (core)
     - (2.052, 2.160) to (227.934, 114.750) um
     - route-08
   * - signal pin grid
     - every pin centred at 0.012 + 0.048 k um from the block's origin, in
       y on the west and east edges (M4) and in x on the north and south
       edges (M5)
     - route-08
   * - signal pin shape
     - 0.024 um wide, reaching 0.192 um into the block from the outline
     - route-08

The west and east pins are on M4, which runs horizontally, and the north
and south pins are on M5, which runs vertically, so every pin is reached by
a wire that leaves the edge at a right angle. The M9 supply pins run
vertically, like M9. Only the orientations that keep this are allowed. The
origins in the table keep every pin on your tracks if your M4 and M5 tracks
lie at 0.012 um plus multiples of 0.048 um, as the block's own do, and they
follow from the outline and pin grid of run route-08.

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
     - route-08
   * - east
     - M4
     - 99
     - y = 3.420 to 82.572 um
     - ``act_valid``, ``act_kind[1:0]``, ``act_data[95:0]``
     - route-08
   * - north
     - M5
     - 68
     - x = 190.236 to 226.716 um
     - ``evt_valid``, ``evt_ready``, ``evt_data[63:0]``, ``mgmt_clk``,
       ``mgmt_rst_n``
     - route-08
   * - south
     - M5
     - 1
     - x = 96.492 um
     - ``core_clk``, in the pin channel between state slices 2 and 3
     - route-08
   * - south
     - M5
     - 17
     - x = 171.612 to 223.356 um
     - ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - route-08

The east pins stop below the event FIFO macro in the north-east corner.
``act_data[95:88]`` and ``act_kind[1]`` are always 0, and ``scan_en`` is held
at 0 in the functional mode, so the timing models give these ports no arc.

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
     - route-08
   * - VDD
     - 11
     - 1.6 um
     - x = 8.052 + 21.6 k um (k = 0 to 10), y = 2.151 to 114.759 um
     - route-08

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

The sign-off power and IR check of the block gave this static drop:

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
     - route-08
   * - VSS
     - 0.85% (5.9 mV)
     - state macro of slice 8, (80.052, 93.504) um
     - route-08

It rests on these assumptions:

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - assumption
     - value
     - run
   * - supply
     - 0.7 V, typical corner
     - route-08
   * - feed
     - every M9 strap held at the ideal supply along its whole length
     - route-08
   * - power
     - 77.86 mW on the bench workload at TT, routed parasitics
     - route-08
   * - macro power (estimate)
     - 70.10 mW of it in the 13 macros, from their typical-only views
     - route-08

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
     - 245.8 ps
     - 326.6 ps
     - 233.5 ps
     - 343.0 ps
     - 301.8 ps
     - route-08
   * - core_clk
     - FF
     - 151.4 ps
     - 199.1 ps
     - 143.8 ps
     - 209.0 ps
     - 181.2 ps
     - route-08
   * - mgmt_clk
     - SS
     - 111.9 ps
     - 136.7 ps
     - 106.3 ps
     - 143.5 ps
     - 134.6 ps
     - route-08
   * - mgmt_clk
     - FF
     - 67.7 ps
     - 80.5 ps
     - 64.3 ps
     - 84.5 ps
     - 79.8 ps
     - route-08

The trees meet the specification's insertion delay (400 ps) and skew
(100 ps) at SS: ``make clock-tree`` on route-08 reads core_clk at 366.2 ps
of insertion delay and 72.9 ps of skew, and mgmt_clk at 153.7 ps and
22.3 ps, the FIFO macro's read clock among its sinks. Every core_clk
register that meets a port lies within 26.7 ps of the mean arrival at SS,
TT and FF (sign-off; the limit is 47.2 ps), so the mean in the table is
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
     - 101.9 ps
     - 119.5 ps
     - route-08
   * - ``rec_*`` inputs
     - hold
     - SS
     - 209.5 ps
     - 227.9 ps
     - route-08
   * - ``rec_*`` inputs
     - setup
     - FF
     - 44.9 ps
     - 55.6 ps
     - route-08
   * - ``rec_*`` inputs
     - hold
     - FF
     - 131.8 ps
     - 143.5 ps
     - route-08
   * - ``rec_ready``
     - clock to output
     - SS
     - 490.7 ps
     - 519.8 ps
     - route-08
   * - ``act_*``
     - clock to output
     - SS
     - 546.1 ps
     - 576.1 ps
     - route-08
   * - ``act_*``
     - clock to output
     - FF
     - 313.8 ps
     - 333.0 ps
     - route-08
   * - ``evt_ready``
     - setup
     - SS
     - 349.7 ps
     - 369.9 ps
     - route-08
   * - ``evt_ready``
     - hold
     - FF
     - 8.5 ps
     - 15.3 ps
     - route-08
   * - ``evt_valid``, ``evt_data``
     - clock to output
     - SS
     - 252.7 ps
     - 265.8 ps
     - route-08

The hold requirement at the ``rec_*`` pins is large because the input
registers take their clock late. At the early budget of 0 ps the block's
own hold slack from these pins is +10.0 ps at FF and +25.2 ps at SS
(route-08, each corner alone on sign-off's extraction), so your hold paths
into ``rec_*`` must not rely on more than the constraints grant. The
``evt_ready`` setup value is large because its worst path, to the enable of
the event FIFO's read pointer clock gate, carries three hold buffers (about
230 ps at SS) for the early budget of 0 ps, and that gate takes its clock
near the root of the mgmt_clk tree; at 1.6 ns outside it still has 994 ps
of setup slack at SS.

Hold inside the block is not in the timing models. At FF the block meets
it with +1.2 ps beyond the 8 ps hold uncertainty. 26 endpoints have less
than 6 ps: 21 write-data pins of the event FIFO's macro, 3 scan inputs
and 2 other register inputs (route-08, one session at FF on sign-off's
extraction; record eco-02). No flat timing of a top with this block was
run. If you time the copies flat, check these endpoints first, and expect
their slack to depend on the slew and extraction that your top gives the
block's clock pins.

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
     - +6.7 to +22.9 ps
     - 0.00 ps
     - +4.0 to +14.3 ps
   * - hold (282)
     - 0.00 ps
     - +11.7 to +23.5 ps
     - 0.00 ps
     - +6.7 to +14.5 ps
   * - earliest clock (4)
     - 0.00 ps
     - -13.3 to -5.6 ps
     - 0.00 ps
     - -7.9 to -3.4 ps
   * - latest clock (4)
     - 0.00 ps
     - +6.8 to +17.0 ps
     - 0.00 ps
     - +4.0 to +10.5 ps
   * - clock to output, 5 fF outside (328)
     - +0.25 to +6.49 ps
     - +12.0 to +31.6 ps
     - +0.24 to +8.65 ps
     - +6.9 to +23.0 ps
   * - clock to output, nothing outside (328)
     - 0.00 ps
     -
     - 0.00 ps
     -

All figures in this table are from the view check of run route-08. The setup and hold values
and the clock tree arcs are written by the same timer at the same ideal
edge, so they agree with the block to their printed digits.

The models were written with nothing outside the outputs. A clock-to-output
table is indexed by the total capacitance on the pin, which is the pin's
capacitance in the model (the block's own wire, for example 18.87 fF on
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
     - +0.2 to +5.7 ps
     - +0.2 to +7.8 ps
     - 1.14 ps, 1.57 ps (``act_data[33]``)
   * - ``rec_ready``
     - +4.4 to +4.6 ps
     - +5.4 to +5.6 ps
     - 0.91 ps, 1.12 ps
   * - ``evt_valid``, ``evt_data``
     - +0.2 to +0.9 ps
     - +0.2 to +0.9 ps
     - 0.18 ps, 0.17 ps
   * - ``scan_out`` (functional mode)
     - +1.8 to +6.5 ps
     - +1.6 to +8.7 ps
     - 1.30 ps, 1.73 ps (``scan_out[2]``)

These figures are from the view check of run route-08.
In run route-06, on ``rec_ready`` and ``scan_out[0]``, the difference was
also measured with 10 and 20 fF outside, and it stayed within 10% of the
figure per fF and never above it; that was not repeated on route-08.

The check holds every output table to the block within 2 ps with nothing
outside. At 5 fF it allows the block to be later than the model by 2 ps
plus the growth of the block's own delay from the output buffer to the pin
between no load and 5 fF, measured for each arc, and earlier by no more
than 2 ps. The bound holds because the buffer sees less of a load behind
the wire than of one on its pin, so it slows by no more than the table
says. In route-08 the growth is at most 15.0 ps at SS and 13.9 ps at FF,
and the measured differences are at most 0.50 and 0.63 of it.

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
  does not compare them. On ``scan_out[0]`` at SS with 5 fF outside, the
  model gives 198 ps for a rising output and the block 343 ps, so your
  timer sees faster edges on the long outputs than the block drives.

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
     - falls at the first core_clk edge after the pin falls and rises 2 to
       3 core_clk cycles after release
     - stays high
   * - ``rec_*`` inputs
     - A packet presented while ``rec_ready`` is low is dropped without a
       report. A packet in the first cycle with ``rec_ready`` high is
       accepted.
     - accepted as usual
   * - ``act_valid``, ``act_kind``, ``act_data``
     - ``act_valid`` and ``act_kind`` are 0 from the first core_clk edge
       after the pin falls until the output of the first packet after
       release, and ``act_data`` is cleared to 0
     - keep working
   * - ``evt_valid``
     - falls within 4 mgmt_clk cycles of the pin falling and rises only
       once both sides of the FIFO are out of reset and an event has been
       written
     - falls at the first mgmt_clk edge of the reset and rises with the
       first event written after release
   * - ``evt_data``
     - 0 from the fall of ``evt_valid`` until the first event after release
     - 0 from the fall of ``evt_valid`` until the first event after release
   * - events
     - The FIFO is emptied, the first event carries the lost flag, and the
       first record of every context sends its state. Events of the first
       packets after release can be lost while the FIFO's write side waits
       for its read side.
     - The FIFO is emptied, events that find it not ready are lost, the
       first event carries the lost flag, and the next record of every
       context sends its state.

Scan
----

Every flip-flop but the four of the two reset synchronizers is a scan
flip-flop in one of 8 chains, from ``scan_in[k]`` to ``scan_out[k]``. To
shift, hold ``scan_en`` at 1 and both reset pins high, and run both clocks
at 100 MHz from one test clock. In functional operation, tie ``scan_en`` to
0, which the block's functional constraints assume.

.. list-table::
   :header-rows: 1
   :widths: 14 14 44 28

   * - chains
     - flops each
     - clocks
     - run
   * - 0 to 4
     - 774
     - core_clk
     - route-08
   * - 5 and 7
     - 773
     - core_clk
     - route-08
   * - 6
     - 773
     - 230 on core_clk, a lock-up latch, 162 on mgmt_clk, a lock-up latch,
       381 on core_clk
     - route-08

A full load takes as many shift cycles as the longest chain has flops. The
chain list in the hand-off gives every element in shift order with its
clock, so that your pattern tools can read the chains of all four copies
from it.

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
  a macro is an estimate. Sign-off derates them by 10% instead of using a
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
