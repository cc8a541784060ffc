Run slice-220
=============

The Farrow register file registers its one-hot read selects once per byte
slice (``rtl/farrow_history_select.v``, four copies of 144 registers, proved
equal to the frozen file by ``make equiv``), on restitch-220's floorplan,
clock tree and hold settings. Eight threads, from synthesis. The run was
taken to global routing twice: the first pass found two faults outside the
register file's read, both fixed in the flow, and the second pass restarted
at global placement with both fixes.

First pass
----------

The register file's read no longer limits the block. At placement the
worst read path is 436.3 ps positive (``scripts/history_read_slack.tcl`` on
``3_place.odb``), with a select copy driving 8 loads at 10.8 fF:

.. code-block:: text

   u_farrow/u_history/u_select2/select1[5]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)  fanout 2  2.4 fF
   u_farrow/u_history/u_select2/_233_/Y (INVx3_ASAP7_75t_SL)                fanout 8 10.8 fF
   history_read_slack: figure: worst setup slack 436.3 ps over 96 read-data registers at SS

Global routing took 21 min and ended without overflow, at -44.9 ps and 43
slew violations after its repair (restitch-220, with one select per port:
-82.5 ps and 269):

.. code-block:: text

   globalroute__timing__setup__ws -44.9413
   globalroute__timing__setup__tns -262.021
   globalroute__timing__hold__ws 0.970724
   globalroute__timing__drv__max_slew 43

All 43 slew violations were tie pins in the register file. The floorplan
gives every tie load its own tie cell, but global placement then removes the
synthesis buffers, and a tie that drove one buffer drives all of that
buffer's loads. At ``3_3_place_gp.odb`` 125 tie cells drove 3 to 64 pins
each, one ``TIELOx1`` 28 register-file pins over 60 um at a 470 ps slew. The
flow now repairs the tie fanout again after global placement
(``flow/place_gp_post.tcl``), which gives every tie net one load (2,671 tie
cells).

The clock tree step could not hold one branch of the register tree to the
64 ps aim: ``clknet_3_1__leaf_clk_regs`` also clocked one flop of the router
77 um from its driver, and stayed at 122.4 ps with a BUFx24. Sizing cannot
shorten a wire, so the step now gives the far loads of such a net a buffer
of their own halfway along (``flow/cts_post.tcl``). On this run's tree that
buffer brought the branch to 55.1 ps and the far flop to 33.9 ps.

The worst setup path after global routing was in the sub-bank filter,
``tap_coefficient[15]`` to ``product_low_high[15]``, where a BUFx5 drives
27 multiplier inputs and the wire reaches the farthest at a 166.9 ps slew.
The repair had met it (+0.75 ps) before the hold repair and the rerouting of
the repaired nets.

Second pass
-----------

With both fixes the flow restarted at global placement, after a third
fault had shown: the scan restitch read the chain order that the previous
clock tree step had written, so a rerun of that step started from the wrong
order (fixed in ``flow/scan_restitch.tcl``). Global placement 5.0 min,
placement repair 3.7 min, detailed placement 3.0 min, the clock tree step
10.7 min and global routing 20.2 min. The tie repair gave every tie net one
load, the clock tree step split the one branch that sizing could not hold,
and the only clock net left over the 64 ps aim was a clock gate's output at
75.4 ps:

.. code-block:: text

   [INFO RSZ-0042] Inserted 2035 tie TIELOx1_ASAP7_75t_L instances.
   [INFO FLW-0977] buffered 4 of 8 loads of clknet_3_2__leaf_clk_regs beyond 0.0 um at 21.0 85.0, 100.2 ps before
   [WARNING FLW-0976] u_subbank/slot\[0\].u_filter/read_clock stays at 75.4 ps with its loads within 20 um
   [INFO FLW-0973] scan hops between clock leaves: 8044 before the restitch, 1553 after
   [INFO RSZ-0032] Inserted 1264 hold buffers.
   worst slack max -20.53
   worst slack min 5.18

Global routing ended without overflow (M2 46.3%, M3 39.9%), and the slew
violations fell from 43 to 21, but setup read worse than in the first pass:

.. code-block:: text

   globalroute__timing__setup__ws -140.267
   globalroute__timing__setup__tns -1053.59
   globalroute__timing__hold__ws -4.98104
   globalroute__timing__drv__max_slew 21

The repair inside the global route step took the worst path from -257.9 to
-12.4 ps, and its hold repair then inserted 758 buffers for 642 endpoints and
left -4.98 ps on the input ``s_axis_tvalid`` into ``u_capture/beat_valid[0]``.
After the repaired cells were legalized and their nets routed again, the
worst path read -140.3 ps. It is again a multiplier of the sub-bank filter,
``tap_coefficient[2]`` to ``product_low_low[13]``, whose unit x1 cells drive
6 to 9 fF at slews of 90 to 100 ps across the spread-out multiplier.

A trial on a copy of the second pass's clock tree database, not taken into
the flow, repeated the global route step with one more setup repair at its
end (``repair_timing -setup`` on global-route parasitics, then legalization
and incremental routing of the changed nets, in ``POST_GLOBAL_ROUTE_TCL``).
It reproduced the step's figures exactly up to that point and then took the
worst path from -140.3 to -68.2 ps and TNS from -1,054 to -513 ps; hold was
unchanged at -4.98 ps. The gap between the placement estimate and global
routing in the sub-bank (-20.5 ps against -285.4 ps before any repair on
the same database) is the cause to fix first.

Detailed routing
----------------

Detailed routing of the second pass started at 18:03 on eight threads
without the trial's extra repair, since a layout at -140.3 ps still shows
where extraction puts the sub-bank against global routing. Markers fell
from 42,872 after the first pass to 28 after eleven and to 1 after 21
passes (peak 30.5 GB); from then on the one marker stayed, and the router
was in its 46th of at most 64 passes at 20:40, when this record landed.
Extraction, the final report and a whole sign-off run of this layout are
not done, so no figure of slice-220 is routed or signed off.
