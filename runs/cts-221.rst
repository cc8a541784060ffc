cts-221: first clock tree on the place-221 placement
====================================================

This run builds the clock tree on the database of run place-221 with the
flow's own clock hooks. ``flow/cts_pre.tcl`` estimates clock wires on M5 and
takes the eight register files off the tree. After ``clock_tree_synthesis``
with BUFx12, ``flow/cts_post.tcl`` hangs each register file on a BUFx4f of
its own, reads the SDC again with ``clock_tree_built`` set and repairs setup
and hold at SS and FF. The stage took 8 min 36 s.

The tree gives a mean register arrival of 405.4 ps at SS and 229.0 ps at FF.
The first pick of a source net assumed 12 ps for the macro buffer, which left
six macros between 5.5 and 28.5 ps early. Measuring the buffer's delay and
picking again, with a cost of one picosecond for each micrometre of wire,
puts every register file inside the plan's margin:

.. list-table::
   :header-rows: 1

   * - macro
     - lead at SS (ps)
     - lead at FF (ps)
   * - ``tap_ram[0]`` to ``tap_ram[5]``
     - 58.3 to 69.3
     - 39.1 to 46.3
   * - ``sub_ram[0]``
     - 44.2
     - 32.3
   * - ``sub_ram[1]``
     - 53.7
     - 36.7

Timing after the repair, from placement parasitics:

.. code-block:: text

   [WARNING RSZ-0062] Unable to repair all setup violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 8139 hold buffers.
    455.27 source latency u_reset/reset_out[0]$_DFF_P_/CLK ^
   -158.70 target latency u_farrow/u_cg/u_icg/CLK ^
    321.58 setup skew
   worst slack max -67.17
   worst slack min 14.58

The setup miss is the clock-gating check of the unit clock gates. The tree
builder puts the 94 clock gates on a shallow tree of their own (``Clock net
"clk" for macros has 94 sinks``) and most flops sit behind them in gated
subtrees of up to 614 sinks, so a gate's clock pin arrives about 300 ps before
the flop that launches its enable. ``-balance_levels`` is obsolete in this
OpenROAD (CTS-0132) and changes nothing. The fix needs either smaller gated
groups, so that each gate sits close above its flops, or a delay on the gates'
clock pins, and is open.

Not checked: port register skew against the sign-off window, routing and
sign-off timing. The placement used here predates the SDC's driver on
``clk``.
