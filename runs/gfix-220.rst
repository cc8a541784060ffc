Run gfix-220
============

Release 1.1's layout. The RTL of c6d7eaa (register-file clocks gated by
their read and write enables, the Farrow history words and accumulators
gated by their writes), the committed flow of 633f44b, eight threads, in
``/var/cache/pasilla-chz/r11d/flow``. Its stages up to placement are
gate-220's (copied), its tree and global route stages are recorded in
runs/gtree-220.rst. This record takes it from global routing through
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

A clone of 4ad452e in ``/var/cache/pasilla-chz/f11/src`` (build folder
``/var/cache/pasilla-chz/f11/build``) ran ``make flow-grt`` at the same
eight threads, from an empty build. Against gfix-220, whose stages up to
placement were built from ``/work/main``:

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
in one folder: run again in ``/work/main`` on gfix-220's tree stage
database (``/var/cache/pasilla-chz/ctsref``), it gave a third
``5_1_grt.odb`` of another length, with the same DEF, netlist, guides and
SDC as gfix-220, and the same slacks (setup +10.11 ps, hold +6.21 ps). So the
checkout folder no longer reaches the layout, and the database's internal
order varies from run to run. Whether a fresh clone's detailed route and
ECO then give the same final DEF and netlist was not run: a second detailed
route takes the 31 GB that gfix-220's route held.

Detailed routing
----------------

``make eco FLOW_BUILD=/var/cache/pasilla-chz/r11d/flow`` from 09:07, eight
threads. The router's markers after each pass, against release 1.0's base
run (tw-220) with its minutes:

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
     - 515 at 90% of the pass, still running at 12:40 (more than 20 minutes)
     - 1 (0.3)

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
