Pasilla-CHZ integration notes
=============================

Pasilla-CHZ is hardened as one flat block in the ASAP7 PDK, with about 50,000
placed cells and eight SRAM macros (six ``fakeregfile_32x46`` tap RAMs and two
``fakeregfile_64x64`` sub-bank RAMs). The radio-unit SoC carries eight
instances, one per receive antenna. Each instance is the whole channelizer of
its antenna path, with its own input stream, configuration and output stream,
and all eight run on the same clock. You place and connect the instances at
the top level from the views below. The port behaviour is given in the
interface description and the function in the specification.

Hand-off views
--------------

Every view is written from the same routed database of the block.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - View
     - Content
   * - GDS
     - Layout of the block
   * - LEF abstract
     - Outline, pins with their edges, obstructions, and the ``VDD`` and
       ``VSS`` pins of the power mesh
   * - Liberty
     - Timing model of the ports, one file for the slow (SS) and one for the
       fast (FF) corner
   * - Netlist
     - Final Verilog netlist, with the scan chains stitched
   * - SPEF
     - Parasitics of the block's nets at each corner, for flat timing of the
       top level
   * - SDC
     - Constraints of the two modes, ``func`` and ``shift``

Timing is signed off in both modes at SS (0.63 V, 100 C) and at FF, with 5%
on-chip variation, 25 ps of setup uncertainty and 8 ps of hold uncertainty.

Outline and pins
----------------

The block is a 2:1 rectangle with its long side east to west, and data flows
from the west edge to the east edge. Its outline is fixed at RTL freeze from
the synthesized area at 54% starting utilization. Until then the figure of
about 170 x 85 um is an estimate. Signals inside the block use M1 to M7, and
M8 and M9 carry the power mesh.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Pins
     - Edge
   * - ``s_axis_tvalid``, ``s_axis_tdata``, ``s_axis_tuser``,
       ``s_axis_tlast``
     - West
   * - ``m_axis_tvalid``, ``m_axis_tdata``
     - East
   * - ``clk``, ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out``
     - South, near the centre

You should place the down-converter that feeds ``s_axis_*`` beside the west
edge, because its output has no register and its budget includes the top-level
wire to the pins.

Clocking and reset
------------------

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
     - Held at 1

``scan_en`` is the scan enable of every flop and the test enable of every
clock gate, so it must be held at 0 in functional operation. The block's clock
tree starts at the ``clk`` pin on the south edge. Full scan uses eight chains
of about 1,100 flops each, from ``scan_in[i]`` to ``scan_out[i]``.

``rst_n`` is synchronous and active low. The block registers it at the pin
and has no synchronizer, so you must drive it from the ``clk`` domain. It must
be held low for at least 64 cycles.

Port budgets
------------

The budgets below are the time that the top level may spend outside the
block, and they hold in both modes. Every input is driven by a
``BUFx2_ASAP7_75t_R`` and every output drives 10 fF.

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - Ports
     - Input delay
     - Output delay
     - Left inside the block in ``func``
   * - ``s_axis_*``
     - 530 ps
     -
     - 258.8 ps
   * - ``rst_n``, ``scan_en``, ``scan_in``
     - 400 ps
     -
     - 388.8 ps
   * - ``m_axis_*``
     -
     - 370 ps
     - 418.8 ps
   * - ``scan_out``
     -
     - 400 ps
     - 388.8 ps

The time left inside is the period less the budget and the 25 ps setup
uncertainty. The 530 ps on ``s_axis_*`` (65% of the period) is large because
the down-converter drives the stream from its last rounding stage without a
register to save latency. The block therefore captures the stream in
registers at its west edge and drives ``m_axis_*`` from an output register at
its east edge. The minimum delay is 0 on every port.

Power
-----

``VDD`` and ``VSS`` are distributed on a mesh on M8 and M9, with via stacks
down to the M1 and M2 rails and to the macro power pins on M4. The top-level
grid connects to this mesh.

Static IR drop is limited to 2.5% on each rail. The drops of the SoC grid and
of the block's own grid add, so the 2.5% is shared between the two levels.
The block's analysis takes 3 mW for each SRAM macro (24 mW for the eight
macros of one instance) and the standard-cell power from the activity of the
testbench's sustained workload run. Note that the block is currently checked
against the whole 2.5% on its own grid, and the split between the levels is
not yet fixed in the specification, so you must include the block's drop in
the SoC analysis.

Estimates
---------

The two macro types have a typical-only timing view (clock to output 218 ps,
setup and hold 50 ps). Every timing figure on a path to or from a macro is
therefore an estimate at SS and FF, and so are the macro clock offsets and
any worst slack that such a path sets. The port paths end or start at the capture and
output registers and pass through no macro, so the Liberty arcs of the ports
do not rest on the macro views. The 3 mW per macro for IR analysis is an
assumed figure, not a result of a macro power model, and the outline is an
estimate until RTL freeze.
