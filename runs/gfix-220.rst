Run gfix-220
============

Release 1.1's layout. The RTL of c6d7eaa (register-file clocks gated by
their read and write enables, the Farrow history words and accumulators
gated by their writes), the committed flow of 633f44b, eight threads,
with ``FLOW_BUILD`` naming a build folder of its own. Its stages up to
placement are gate-220's (copied), its tree and global route stages are
recorded in runs/gtree-220.rst. This record takes it from global routing through
detailed routing, the ECO and sign-off.

Global route, before routing
----------------------------

.. code-block:: text

   global route              0 overflow, 697,666 um
   after both repairs        setup +10.1 ps, TNS 0, hold +6.2 ps
   instance area             13,929 um^2, 58.5%

A power estimate on the global route, made before routing to see whether
the goal was in reach: ``scripts/power_table.tcl`` with its ``read_spef``
replaced by ``estimate_parasitics -global_routing`` (a scratch copy, not
committed), with the activity of a sign-off power run on ``5_1_grt.odb``
whose own power step stopped because that database has no routed wires
(``extraction found no routed net``). It read 91.84 mW in the steady window:
register-file clock pins 22.81 mW (release 1.0: 52.88), arrays 24.0, clock
tree buffers and inverters 11.33, flop clock pins 9.93, flop data 6.26,
logic 15.60, leakage 1.32. This is an estimate on global-route wires, not
sign-off's figure; the routed figures are below.

Clock tree on global-route parasitics
(``make -f scripts/checks.mk clock-tree-report CHECKS_PARASITICS=global_route``
on ``5_1_grt.odb``): the tree holds 1,711 BUFx12, 9 BUFx12f, 1 BUFx24, 951
inverters and 174 clock gates (158 ICGx1, and 8 ICGx6p67DC and 8 ICGx8DC
in front of the register-file clock pins). At the tool's default
activity, which clocks every gate on every edge, its cells draw 23.0 mW;
with the workload activity, the power table above puts the buffers and
inverters at 11.33 mW and the gates at 0.26 mW.

.. list-table::
   :header-rows: 1

   * - corner
     - insertion delay min / mean / max (ps)
     - skew (ps)
     - port skew (ps), limit 40.7
     - least register-file lead (ps)
   * - SS
     - 368.2 / 404.7 / 493.9
     - 125.7
     - 35.2, 0 over
     - 68.0
   * - FF
     - 216.9 / 243.5 / 328.0
     - 111.1
     - 25.6, 0 over
     - 39.0
   * - TT
     - 271.3 / 302.2 / 387.9
     - 116.6
     - 29.8, 0 over
     - 50.9

The latest registers are Farrow history words
(``u_farrow/u_history/word_write[46].stored[14]`` at SS, 89.2 ps after the
mean), each behind its word's own clock gate on the free-running clock;
the latest port register is a history word at a scan chain's end
(``word_write[27].stored[3]``).

Reproduction in another folder
------------------------------

A clone of 4ad452e in another folder ran ``make flow-grt`` at the same
eight threads, with ``FLOW_BUILD`` naming an empty build folder. Against
gfix-220, whose stages up to placement were built from main's checkout:

.. list-table::
   :header-rows: 1

   * - result
     - fresh clone against gfix-220
   * - ``1_2_yosys.v``, ``1_synth.odb``, ``2_floorplan.odb``,
       ``3_3_place_gp.odb``, ``3_place.odb``
     - byte for byte equal
   * - ``4_1_cts.odb``, ``4_cts.odb``, ``scan_chains.txt``
     - byte for byte equal
   * - ``5_1_grt.odb`` written out as DEF and Verilog (``write_def``,
       ``write_verilog``), and ``route.guide``
     - byte for byte equal
   * - ``5_1_grt.odb`` itself
     - differs: the same objects under internal ids shifted by one, and
       112 bytes longer
   * - ``5_1_grt.sdc``
     - differs in the order of two ``set_timing_derate`` lines

The global route stage is not repeatable byte for byte in its database even
in one folder: run again in main's checkout on a copy of gfix-220's tree
stage database, it gave a third
``5_1_grt.odb`` of another length, with the same DEF, netlist, guides and
SDC as gfix-220, and the same slacks (setup +10.11 ps, hold +6.21 ps). So the
checkout folder no longer reaches the layout, and the database's internal
order varies from run to run. Whether a fresh clone's detailed route and
ECO then give the same final DEF and netlist was not run: a second detailed
route takes the 31 GB that gfix-220's route held.

Detailed routing
----------------

``make eco`` with ``FLOW_BUILD`` naming gfix-220's build folder, from 09:07,
eight threads. The router's markers after each pass, against release 1.0's
base run (tw-220) with its minutes:

.. list-table::
   :header-rows: 1

   * - pass
     - gfix-220 markers (minutes)
     - tw-220 markers (minutes)
   * - 0
     - 32,486 (31.0)
     - 26,722 (21.0)
   * - 1
     - 10,291 (43.2)
     - 6,798 (28.4)
   * - 2
     - 8,655 (39.4)
     - 5,850 (21.4)
   * - 3
     - 1,253 (31.8)
     - 402 (13.5)
   * - 4
     - 670 (22.0)
     - 26 (3.8)
   * - 5
     - 546 (18.8)
     - 1 (4.4)
   * - 6
     - 512 (20.1)
     - 1 (0.3)
   * - 7
     - 472 (19.2)
     - 0 (5.2), routing done
   * - 8
     - 392 (20.0), stopped in pass 9
     -

After pass 5 the router's report (``5_route_drc.rpt-5.rpt``) holds 546
markers: 202 end-of-line keep-out, 140 metal spacing, 112 shorts, 48
end-of-line spacing, 41 cut spacing and 3 cut shorts, on M3 (203), M2
(145), M4 (130) and the vias between them. They sit in two spots:

- 289 in the Farrow register file's region (x 80 to 90 um, y 20 to 40 um),
  on history-word nets (``u_farrow/u_history/select_next*``, ``_10102_``,
  ``net6253``);
- 246 in the strip between ``sub_ram[1]`` and the east edge (x 210 to
  215 um, y 90 to 95 um), on ``u_output`` and ``u_subbank/u_fft8/u_twiddle``
  nets and the ``u_output/entry[0]`` and ``entry[13]`` gated clock nets.

Placed cells in 5 um bins of the global route databases (a scratch
``openroad`` script over ``5_1_grt.odb``, standard cells only) show the
first spot packed tighter than in release 1.0: 84 to 99% of the bin area
in the bins of x 80 to 95 um, y 20 to 35 um, against 76 to 87% in tw-220,
and 25 to 34 pins per square micron against 21 to 32. In a 14 x 18 um box
over that spot gfix-220 holds 110 clock-tree cells (20.4 um^2) and 26 hold
buffers, tw-220 38 clock-tree cells (4.8 um^2) and 2 hold buffers; the
other cells are about the same (1,118 against 1,049). The new cells are the
trees that the tree builder puts under the 48 history-word gates
(``clkbuf_0_u_farrow/u_history/...`` and ``clkbuf_2_*``): a root and four
leaf buffers for each gate's 32 flops, 240 BUFx12 in all (counted in the
same database). The second spot holds
the same cells as in tw-220 (1,266 against 1,236 and 73 against 82 clock
cells, at 92 to 98% against 85 to 101%), so its cause there is not known.

The markers of the first spot lie in 6 x 9 um (x 80.6 to 86.8 um, y 25.4 to
34.6 um). Cells that reach into that box in ``5_1_grt.odb``: gfix-220 371
(63.9 um^2 of cell area), among them 28 of the 48 history word gates
(ICGx1) and 36 clock-tree BUFx12; tw-220 315 (55.3 um^2), with no word
gate and 8 clock-tree BUFx12. The word gates share their address decoder,
so the placer sets them side by side, and the builder hangs each gate's
root buffer beside it. The markers of the second spot lie in 4 x 6 um
(x 211.9 to 216.2 um, y 91.8 to 97.5 um), with 195 cells in gfix-220 and
185 in tw-220, of the same kinds.

Three changes to the tree stage were tried on gfix-220's placement, none of
them committed; their patches are kept outside the project with the
runs:

- Word gates off the tree, each hung on the nearest ungated leaf and sized
  to drive its 32 flops itself (folder ``r11e``): 47 of the 48 gates went up
  to the largest ICG, ICGx8DC, and still left 296.8 ps of clock slew at SS
  against the limit of 80 ps, because a word's 32 flops spread over the
  whole register file (in ``3_place.odb`` word 27's flops span x 51.3 to
  110.9 um and y 2.4 to 53.5 um, words 0, 13 and 45 alike). The stage was
  stopped and the change dropped: a word needs a tree below its gate.
- Run gpad-220 (``r11e``): a padding of 8 sites on both sides of each word
  gate and of each of the output FIFO's 16 entry gates, whose tree roots
  (``clknet_0_u_output/entry[k]``) carry markers in the second spot, and of
  each buffer and inverter of their trees, right after the builder (64
  gates, 470 buffers and inverters). After the global route stage: 0
  overflow, 711,498 um of wire (gfix-220: 697,666), setup +10.3 ps, hold
  +8.0 ps, 13,966 um^2 (59%), and ``signoff run --only gatesim`` 22 of 22
  on its netlist. The first spot's box held 263 cells (54.5 um^2) where
  gfix-220's held 371, the second 152 where gfix-220's held 195; the bins
  over the first spot read 78 to 97% (gfix-220: 84 to 99%). But the padded
  trees' leaves moved away from their flops: on global-route parasitics the
  latest history word flops arrived 131.7 ps after the mean at SS (gfix-220:
  89.2 ps), and the port skew rose to 82.5 ps at SS, two registers over the
  40.7 ps limit (``word_write[33].stored[3]`` at a scan chain's end), which
  the ECO's clock step would have to take back.
- Run gpre-220 (folder ``r11f``): the same 64 gates padded
  before the builder, their trees' buffers not. After the tree stage, on
  placement parasitics: setup +9.2 ps (gfix-220: +10.1), hold +8.0 ps, port
  skew 24.8 ps at SS (22.2), register skew 91.9 ps (80.1); the first spot's
  box held 311 cells (58.4 um^2) against 373 (63.8 um^2), still with the 28
  gates and 36 BUFx12, and the second spot's box 199 against 195. It
  relieves the first spot less than gpad-220 and the second not at all.

gfix-220's detailed routing went on to 512 markers after pass 6, 472 after
pass 7 and 392 after pass 8, at about 20 minutes a pass, and was stopped
there at 13:30, 4 h 23 min after it started: at that rate the ECO and
sign-off could not follow in this session. gpad-220's detailed routing
started at 13:30 on the same eight threads, to see whether the spread
clusters route. Its markers after each pass, against gfix-220's: pass 0
34,317 (32,486), pass 1 10,532 (10,291), pass 2 8,959 (8,655), pass 3 972
(1,253), and 538 at 90% of pass 4 at 16:11 (670 at the end of gfix-220's
pass 4; tw-220: 26); pass 4 ended at 324, and the run stopped with the
session in pass 5. It tracks gfix-220 with somewhat fewer markers from
pass 3 on, far from release 1.0's base run, so spreading the two clusters
alone does not make the layout route like release 1.0's; the run was left
running when the session ended, and its marker boxes were not read.

Candidates not yet tried: the tree's double-spacing rule, which the builder
gave the 96 root and gate nets of the history trees (327 ruled nets in
gfix-220 against 206 in tw-220); a lower target density for the register
file's region (``flow/floorplan.tcl``, 50% now), to leave room for the
trees; and fewer, larger leaf clusters under the word gates.
