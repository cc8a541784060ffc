Runs mirror-220 and hist-220
============================

Two runs on slice-220's synthesis, eight threads, each from the macro
placement step, to find why the sub-bank filter's one-cycle products read
-20.5 ps on placement parasitics after the clock tree and -285.4 ps on
global-route parasitics before repair in slice-220. Neither run was routed
in detail. Figures are the flow's own (setup at SS, hold at FF) unless a
scratch script is named, which is an analysis on the run's database that
the repository does not keep.

What slice-220 showed
---------------------

On slice-220's ``5_1_grt.odb`` the worst path, ``multiplicand[5]`` to
``product_low_low[13]`` of ``u_subbank/slot[0].u_filter``, ran through cells
on both sides of ``sub_ram[0]``: most of the path at x 131 to 135 um, two
single-load inverters at x 150 to 152 um, east of the macro (x 137.9 to
146.2 um), so that the path crossed the macro four times. Its cells stood
in a 6 um strip west of the macro at 95 to 110% density (bins of 5.4 um).
On the same database the placement estimate read -94.7 ps and global-route
parasitics -140.3 ps for that path. Over 8,189 FFT nets the two estimates
agree within 4% on wire capacitance, so the fitted per-layer values hold
where the placement is sound.

Run mirror-220
--------------

``sub_ram[0]`` mirrored (MY) at the west end of the sub-bank span, pins
east, and the 6 um strip dropped from the sub-bank region, so that both
slots face the gap between the two macros; a second setup and hold repair
after the global route step (``flow/grt_post.tcl``); the macro clock buffer
placed on the pin side of a mirrored macro (``flow/cts_post.tcl``).

Global placement diverged (``GPL-0999 Revert to iter: 448 overflow:
0.192``). The register file's region was the last to converge in every
run: its overflow was 0.91 at iteration 300 in slice-220 and 0.95 here,
and the iteration that the placer went back to left it at 0.46. After
detailed placement the file stood in columns at 95 to 106% density beside
columns at 10 to 40%. The clock tree step read +9.2 ps setup and +5.6 ps
hold with 940 hold buffers, but global routing could not remove overflow:
30 extra iterations, then the router took the non-default rule off a Farrow
gated-clock net (``GRT-0273``) and began 30 more. The run was stopped there.

Run hist-220
------------

The register file's region keeps the width that 60% gives it in the Farrow
band and grows north to a planned 50% (3,625 um^2 instead of 3,008 um^2,
``flow/floorplan.tcl``). Global placement converged without a revert: the
file's overflow fell to 0.099 at iteration 1,151. Clock tree step: -44.5 ps
setup, +5.6 ps hold, 1,598 hold buffers. Global routing took 126 s and
left no overflow, but timing was worse than slice-220's:

.. code-block:: text

   global route, before repair       WNS -512.8 ps  330 endpoints  u_subbank/slot[0].u_filter/product_low_high[15]
   after the step's setup repair     WNS -134.4 ps
   hold repair                       290 buffers, -24.4 ps left at u_capture/beat_data[0][8] (RSZ-0064)
   after legalization and rerouting  setup -161.9 ps, TNS -2,091 ps, hold -21.6 ps
   second repair (grt_post.tcl)      -132.9 ps on its own parasitics
   after legalization and rerouting  setup -175.9 ps, TNS -1,978 ps, hold -22.2 ps
   instance area                     14,003 um^2, 58.8%

Three causes were read off ``5_1_grt.odb``:

* Sub-bank cells on top of ``sub_ram[0]``. After global placement 878
  sub-bank cells overlapped ``sub_ram[0]``, and 300 to 440 stage cells each
  tap macro. Global placement spreads a region's cells over the bounding box
  of the region's boxes (the log gives the sub-bank region 4,094 um^2, the
  box area of the region's outline, where its boxes cover 3,350 um^2) and
  does not keep them off a macro inside that box. Legalization then moves
  them to the nearest rows on either side, so that one multiplier lies on
  both sides of the macro: on the worst path an XNOR2x2 at x 128.4 um drives
  its single load at x 143.7 um through 19.2 fF (3.6 fF on the placement
  estimate), and a BUFx2 at x 153.9 um its load at x 129.0 um through
  13.2 fF. In slice-220's ``3_3_place_gp.odb`` 1,022 sub-bank cells overlapped
  ``sub_ram[0]``, with the same result.
* Clock trunk detours. ``clknet_0_clk_regs``, the root of the ungated
  register tree, joins three pins on one row over 70 um; global routing gave
  it guides of 207 um on M5 and 103 um on M6, from y 31.9 to 88.3 um, and
  37.6 fF of wire against 14.3 fF on the placement estimate. The band that
  it crosses (y 50 to 70 um, x 80 to 160 um, where the configuration
  registers and the router sit) held most of the horizontal congestion of
  the router's fifth iteration (500 gcells). The registers on that tree
  arrive later on global-route parasitics than on the estimate that the
  flow's port-register step (``flow/register_tree.tcl``) measures: by
  47.7 ps on average in ``u_capture`` at FF, 38.2 ps in ``u_reset`` and
  21.3 ps in the register file, against 2 to 8 ps in the stages and the FFT.
* Input hold. ``s_axis_tdata[30]`` into ``u_capture/beat_data[0][30]``
  misses hold by 14.8 ps at FF: the input delay is referred to a register of
  ``u_samples`` clocked at 240.7 ps, and ``u_capture``'s registers are
  clocked at 337.7 ps, so the input path needs about 100 ps of delay; eight
  buffers are on it. The repair's worst hold stayed at -24.4 ps from its 70th
  iteration to its end.

A third run, dens-220, raised the placer's target density from 0.62 to 0.70
on the assumption that overflow left in the regions had put the cells on the
macro. Global placement then converged (0.0985), but 872 sub-bank cells
still overlapped ``sub_ram[0]``, which disproved the assumption; the run was
stopped after global placement and the setting put back.

What changed for the next run
-----------------------------

The sub-bank region is now the gap between the macros and the area below it
and below ``sub_ram[1]``, but not the area below ``sub_ram[0]``, so that
``sub_ram[0]`` lies outside the region's bounding box (``flow/floorplan.tcl``).
``sub_ram[1]`` stays inside it with its pins toward the gap. The tap
stages' regions also hold their macros inside their boxes; their paths have
not been among the worst, and they are left as they are. The clock trunk
detour and the input hold are open.
