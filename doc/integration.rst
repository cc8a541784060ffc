Pasilla-CHZ integration notes
=============================

Pasilla-CHZ is hardened as one flat block in the ASAP7 PDK, with eight
register-file macros (six ``fakeregfile_32x46`` tap RAMs and two
``fakeregfile_64x64`` sub-bank RAMs). The radio-unit SoC carries eight
instances, one per receive antenna. Each instance is the whole channelizer of
its antenna path, with its own input stream, configuration and output stream,
and all eight run on the same clock. You place and connect the instances at
the top level from the views below. The port behaviour is given in the
interface description and the function in the specification.

The figures in these notes are measured on run fold-220-nostep: run
fold-220's routed layout after the three rounds of the routed-database ECO
(``make eco``, variants ``eco``, ``eco2`` and ``eco3``), the layout that
sign-off, the views and the trial top read. Cell counts come from
``scripts/cell_counts.tcl`` and port slacks from ``scripts/port_slacks.tcl``
on its final database, and the latest registers from its clock-tree report.
The rest come from its sign-off run and its views. Release 1.2's layout is
run scan-220, the same layout rebuilt by the flow from an empty build
folder: its final netlist, LEF, functional-mode models and SDC are
byte-identical to fold-220-nostep's, and its port slacks equal the ones
below. The ``scan_en`` row and the shift-mode models are scan-220's.

Size
----

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - fold-220-nostep
   * - Outline (die)
     - 224.64 x 112.32 um, 25,231.6 um\ :sup:`2`, long side east to west
   * - Core
     - 220.32 x 108.0 um, 2.16 um inside every edge
   * - Standard cells
     - 86,211 placed cells, 12,689.8 um\ :sup:`2`, with 14,147 scan flops,
       174 clock gates, 1,615 clock-tree buffers and 1,117 hold buffers
   * - Macros
     - 8 register files, 1,081.0 um\ :sup:`2`
   * - Taps, decap and fill
     - 3,488 taps, 44,768 decap cells and 45,033 fill cells
   * - Utilization
     - 58.3% of the core (standard cells, taps and macros)

The counts are taken from the final database of the run.

Hand-off views
--------------

Every view is written from the same routed database of the block, by ``make
views`` (``flow/views.tcl`` once per corner and mode, and
``scripts/mode_sdc.tcl`` once per mode, each in a session of its own).

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - View
     - Content
   * - ``pasilla_chz.gds``
     - Layout of the block. The two register-file cells in it are empty,
       because the kit has no layout for them: the flow merges them as cells
       without shapes (``GDS_ALLOW_EMPTY``). The block's wiring to their pins
       and its M5 supply stripes over them are in the top cell. You must put
       in the register files' own layouts under the same cell names.
   * - ``pasilla_chz.lef``
     - Abstract: outline, signal pins on their edges, ``VDD`` and ``VSS``
       on M9, and obstructions (see Routing over the block)
   * - ``pasilla_chz_SS.lib``, ``pasilla_chz_TT.lib``,
       ``pasilla_chz_FF.lib``
     - Timing model of the functional mode at each corner: setup and hold
       arcs of every input, clock-to-output arcs of every output, and the
       clock-tree path of ``clk``
   * - ``pasilla_chz_shift_SS.lib``, ``pasilla_chz_shift_TT.lib``,
       ``pasilla_chz_shift_FF.lib``
     - Timing model of the shift mode at each corner: the same arcs, and
       the setup and hold arcs of ``scan_en``
   * - ``pasilla_chz.v``
     - Final netlist with the scan chains stitched, including taps, decap
       and fill
   * - ``pasilla_chz.spef``
     - Parasitics of the block's nets, for flat timing of the top level
   * - ``pasilla_chz_func.sdc``, ``pasilla_chz_shift.sdc``
     - The block's constraints in each mode, for the netlist

The LEF, Liberty and SDC views are committed under ``views/``, and sign-off
checks that they equal the ones built from the signed-off database. The GDS,
netlist and SPEF are built, and ``scripts/view_checksums.py`` prints their
SHA-256 checksums for the release notes. The GDS is the flow's own file. The
SPEF header carries the date of writing, so each run of ``make views`` gives
the SPEF another checksum.

The kit's extraction rules define one corner, so one SPEF serves SS, TT and
FF. It equals the flow's final extraction apart from the date. Sign-off
extracts with the same rules and times one extraction at every corner.

Each SDC is the project's SDC as read in that mode with the clock tree built,
written out with plain values in ps and fF. You can read it in any session
that holds the netlist and the standard-cell Liberty of any corner, without
the project's variables. The port delays count from the clock pin of the
register nearest the mean clock arrival at SS (``-reference_pin``). Sign-off
chooses that register at each corner, so at FF the SDC times the port paths
slightly apart from sign-off (worst hold 9.2 ps against 8.7 ps on
fold-220-nostep, both on ``scan_in[0]``, by ``scripts/port_slacks.tcl`` with
``PORT_SLACK_SDC``).

Timing model
~~~~~~~~~~~~

Each Liberty is written at one corner and in one mode in a session of its
own, from that mode's constraints without the port drivers, so that the arcs start at an
ideal edge on ``clk`` and contain no driving cell. The clock pin carries the
earliest and the latest clock arrival at the block's registers as
``min_clock_tree_path`` and ``max_clock_tree_path``, and the library's
``comment`` gives the mean register arrival, from which the port budgets
count. Give your registers on the
block's ports this arrival, counted from the block's ``clk`` pin.

.. list-table::
   :header-rows: 1

   * - Corner
     - Clock-tree path (earliest to latest register)
     - Mean register arrival
     - Sign-off mean, ``clk`` driven by ``BUFx2_ASAP7_75t_R``
   * - SS
     - 254.5 to 421.0 ps
     - 346.1 ps
     - 355.8 ps
   * - TT
     - 189.2 to 313.9 ps
     - 257.8 ps
     - 264.1 ps
   * - FF
     - 152.2 to 252.9 ps
     - 207.8 ps
     - 212.2 ps

The figures are for a rising edge. The model's arcs are single values, so a
slow edge on ``clk`` at your top level delays every register by more than the
model shows. A ``BUFx2_ASAP7_75t_R`` on the pin adds 9.7 ps at SS. Drive
``clk`` from a strong buffer close to the pin. The latest registers, 67.0 ps
after the mean at SS in the clock-tree report, are the staging registers of
``u_config/register[13]`` behind their clock gate. They are on no port path.
The tree as built clocks every port register within the specification's
port skew limit. Sign-off reads the worst at 34.8 ps from the mean at SS,
25.2 ps at TT and 20.6 ps at FF.

The functional model holds ``scan_en`` at 0, so it gives ``scan_en`` no
arc. The shift model leaves it free and gives its setup and hold arcs
against ``clk``: time the shift mode at the top level with it, or flat, from
the netlist, the SPEF and ``pasilla_chz_shift.sdc``, which times
``scan_en`` too.

Outline and pins
----------------

The block is a 2:1 rectangle with its long side east to west, and data flows
from the west edge to the east edge. Signal pins are on M4 on the west and
east edges and on M5 on the south edge.

.. list-table::
   :header-rows: 1
   :widths: 45 15 40

   * - Pins
     - Edge
     - Position (um from the south-west corner)
   * - ``s_axis_tvalid``, ``s_axis_tdata``, ``s_axis_tuser``,
       ``s_axis_tlast``
     - West
     - y = 4.3 to 18.0
   * - ``m_axis_tdata``
     - East
     - y = 2.5 to 58.3
   * - ``m_axis_tvalid``
     - East
     - y = 101.9
   * - ``clk``, ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out``
     - South
     - x = 100.3 to 124.2

You should place the down-converter that feeds ``s_axis_*`` beside the west
edge, because its output has no register and its budget includes the top-level
wire to the pins.

Placing eight instances
-----------------------

Stack the eight instances in one column, north to south, all unrotated (R0),
so that every input stream enters on the west side of the column and every
output stream leaves on its east side. The down-converters then stand in a
column along the west edge, and the output logic in a column along the east
edge.

Place the instances at a pitch of 118.8 um. This leaves a channel of
6.48 um below each instance for the wires and the clock buffer that reach its
south pins. The pitch is a multiple of the block's 10.8 um M8 strap pitch, so
the gaps between those straps line up from one instance to the next. With
the instances at the same x, their M9 supply pins line up too, and one set of
M9 straps can join all eight.

The trial top (``make trial-top``) places the eight instances at this pitch in
a 267.84 x 956.88 um die, 21.6 um in from the west and east edges and 6.48 um
above the south edge. It checks the pins and obstructions of the abstract and
that no two instances overlap, and times the ports of one instance through
the SS and FF models against the budgets below.

Routing over the block
----------------------

The block routes its signals on M2 to M7. Its power grid has rails on M1 and
M2, straps on M5 to M7 and a mesh on M8 and M9. The abstract therefore
obstructs M1 to M7 over the whole outline and M8 over the block's 20 M8
straps.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Layer
     - Top-level use over the block
   * - M1 to M7
     - None
   * - M8 (east to west)
     - Between the block's straps, which are 1.6 um wide in VSS and VDD
       pairs 1.6 um apart at a 10.8 um pitch, leaving 6.0 um between pairs
   * - M9 (north to south)
     - Your ``VDD`` and ``VSS`` straps on the block's pins, which are
       1.6 um wide at a 21.6 um pitch (``VSS`` 3.2 um west of ``VDD``), and
       signals in the 16.8 um between pairs

The block was signed off without any wire above it. A top-level route over
the block couples to the block's own M7 and M8 shapes, so you must time such
routes flat, with the block's SPEF.

Clocking
--------

The block has one clock port, ``clk``, and one clock domain.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - Mode
     - Frequency
     - Period
     - ``scan_en``
   * - ``func``
     - 1228.8 MHz
     - 0.8138 ns
     - Held at 0
   * - ``shift``
     - 200 MHz
     - 5.0 ns
     - Timed: 400 ps input budget, low for the capture edge

``scan_en`` is the scan enable of every flop and the test enable of every
clock gate, so it must be held at 0 in functional operation. In a test
pattern it is high while the chains shift and low for the capture edge, all
on the 200 MHz clock, and the shift mode times both of its edges to every
SE pin and test enable. The block's clock
tree starts at the ``clk`` pin on the south edge. Timing is signed off in both
modes at SS (0.63 V, 100 C), TT and FF, with 5% on-chip variation, 25 ps of
setup uncertainty and 8 ps of hold uncertainty. The clock pin's load is
1.54 fF at SS (one clock buffer).

Reset
-----

``rst_n`` is synchronous and active low. The block registers it at the pin
and has no synchronizer, so you must drive it from the ``clk`` domain. You
must hold it low for at least 64 cycles. At the ports a reset does this:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Cycle
     - Behaviour at the ports
   * - Every cycle in which ``rst_n`` is sampled low
     - Input beats are ignored.
   * - From at most six cycles after ``rst_n`` is first sampled low
     - ``m_axis_tvalid`` is low until the first result after the reset.
   * - The first cycle in which ``rst_n`` is sampled high again
     - Input beats are accepted from this cycle on.

The register files are not cleared. ``m_axis_tdata`` is undefined while
``m_axis_tvalid`` is low.

Scan
----

Every flop is a scan flop on one of eight chains, from ``scan_in[i]`` to
``scan_out[i]``, shifted at 200 MHz with ``scan_en`` at 1 and captured
with ``scan_en`` at 0 on the same clock. Time the shift mode with the shift
models or with ``pasilla_chz_shift.sdc``.

.. list-table::
   :header-rows: 1

   * - Chains
     - Length
   * - 0, 1, 3, 4, 6
     - 1,768 flops
   * - 2, 5, 7
     - 1,769 flops

Each scan flop passes its chain on from its inverting output (ASAP7's
``SDFHx1`` has only QN), so take the polarity of each chain from the flow's
``scan_chains.txt``, which lists every flop of every chain in order.

Port budgets
------------

The budgets below are the time that the top level may spend outside the
block, and they hold in both modes. They count from the mean clock arrival at
the block's registers. Every input is driven by a ``BUFx2_ASAP7_75t_R`` and
every output drives 10 fF. The minimum delay is 0 on every port.

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 16 18 18

   * - Ports
     - Input delay
     - Output delay
     - Left inside in ``func``
     - Setup slack at SS
     - Hold slack at FF
   * - ``s_axis_*``
     - 530 ps
     -
     - 258.8 ps
     - 24.5 ps
     - 13.5 ps
   * - ``rst_n``
     - 400 ps
     -
     - 388.8 ps
     - 191.1 ps
     - 9.1 ps
   * - ``scan_in``
     - 400 ps
     -
     - 388.8 ps
     - 150.1 ps
     - 8.7 ps
   * - ``scan_en``
     - 400 ps
     -
     - 4,575 ps in ``shift``
     - 3,330.8 ps in ``shift``
     - 66.4 ps in ``shift``
   * - ``m_axis_*``
     -
     - 370 ps
     - 418.8 ps
     - 237.5 ps
     - 29.7 ps
   * - ``scan_out``
     -
     - 400 ps
     - 388.8 ps
     - 132.3 ps
     - 38.8 ps

The time left inside is the period less the budget and the 25 ps setup
uncertainty. The slacks are those of the block's worst port path in each
group, timed flat in the functional mode on the run's extraction with the
block's SDC. The functional mode holds ``scan_en`` at 0, so its row gives
the shift mode on the 5.0 ns clock: the worst setup path ends at the test
enable of ``tap_ram[0]``'s write gate and the worst hold path at the SE pin
of a Farrow history word flop (run scan-220, ``scripts/port_slacks.tcl``
with ``PORT_SLACK_MODE=shift``). In the shift mode the other groups' hold
slacks at FF equal their functional ones. The 530 ps on ``s_axis_*`` (65% of the period) is large because
the down-converter drives the stream from its last rounding stage without a
register to save latency. The block therefore captures the stream in
registers at its west edge and drives ``m_axis_*`` from an output register at
its east edge.

Timed through the SS model in the trial top, the worst ``s_axis_*`` setup
slack is 81.7 ps instead of 24.5 ps. The model leaves out the SDC's 5%
derates (its arcs are the same without them), and on a port path these act on
the block's clock tree as well as on the data path. Take the flat figures as
binding.

Power
-----

``VDD`` and ``VSS`` are distributed on a mesh on M8 and M9, with via stacks
down to the M1 and M2 rails and to the macro power pins on M4. Your grid
connects to the block's M9 straps, which are its supply pins (10 for
``VDD`` and 11 for ``VSS``).

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Item
     - fold-220-nostep, sign-off at TT, steady window of the workload run
   * - Total power
     - 90.8 mW
   * - Register files
     - 48.2 mW
   * - Clock tree
     - 11.1 mW
   * - Flops
     - 16.1 mW
   * - Logic
     - 15.4 mW
   * - Leakage (in the above)
     - 1.3 mW

Sign-off counts each register file at 3 mW, the figure that the
specification assumes for the array, plus the power that its typical
Liberty gives for its pins at the workload's activity (3.5 mW for a tap RAM
and 1.7 mW for a sub-bank RAM). The workload is the testbench's sustained
multi-tone run (3,719 ns at 1228.8 MHz), and the power is its average over
the steady window that the specification defines (Power).

Static IR drop is limited to 2.5% on each rail, and the drops of the SoC grid
and of the block's grid add. The block's grid may drop 2.1% (14.7 mV at
0.7 V) from its M9 pins, and the SoC grid 0.4% (2.8 mV) from its supply to
every M9 pin of each instance. Sign-off measured 1.33% (9.3 mV) on ``VDD``
and 1.27% (8.9 mV) on ``VSS`` on fold-220-nostep with ideal supplies on the
M9 pins, worst at the register files along the north edge, and judges the
block's grid at its 2.1% share. For eight instances the SoC grid carries
about 0.73 W at the workload.

Estimates
---------

The two macro types have a typical-only timing view (clock to output 218 ps,
setup and hold 50 ps). Every timing figure on a path to or from a macro is
therefore an estimate at SS and FF, and so are the macro clock offsets and
any worst slack that such a path sets. The port paths end or start at the capture and output registers and
pass through no macro, so the Liberty arcs of the ports do not rest on the
macro views. The 3 mW per macro is an assumed figure, not a result of a
macro power model, so the power and the IR drop are estimates too.
