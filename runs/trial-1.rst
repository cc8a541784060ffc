trial-1: first placement of the full RTL at the derived outline
================================================================

This run took the full RTL (``TAPS`` = 6) through synthesis, floorplan, scan
swap, global placement with unit regions, scan stitching, repair and detailed
placement, with the flow of commit bdf7662 and the core given on the command
line as 219.96 x 110.16 um (``DIE_AREA = 0 0 224.28 114.48``). The outline of
170.1 x 85.05 um from the plan cannot hold the synthesized design (run
outline-170), so the core was sized at 54% utilization from the synthesized
area. The SDC has 5% derates on cells and nets, 10% on the macros, 25 ps of
setup uncertainty and the port budgets; clocks are ideal.

Synthesis and placement
-----------------------

.. list-table::
   :header-rows: 1

   * - figure
     - synthesis
     - placed
   * - cells (taps excluded)
     - 82,455
     - 79,553
   * - flip-flops
     - 13,501 after the scan swap
     - 13,501 in 8 chains of 1,687 or 1,688
   * - clock gates
     - 94
     - 94
   * - standard-cell area
     - 11,110 um\ :sup:`2`
     - 11,885 um\ :sup:`2`
   * - SLVT share
     -
     - 22.5% (17,872 cells)
   * - utilization (cells and macros over the core)
     -
     - 53.5%

Unit regions at the floorplan (synthesized area with scan flops):

.. code-block:: text

   input        2764 cells     505 um2 in     845 um2   59.8%
   output       6469 cells     959 um2 in    1600 um2   59.9%
   stage0       2045 cells     288 um2 in     490 um2   58.8%
   stage5       1893 cells     261 um2 in     441 um2   59.2%
   subbank     14252 cells    1986 um2 in    3335 um2   59.6%
   fft          8585 cells    1255 um2 in    2093 um2   60.0%
   farrow      29055 cells    4132 um2 in    6891 um2   60.0%

Stages 1 to 4 are equal to stage 0. The configuration registers, the router
and the reset tree have no region.

Timing after detailed placement
-------------------------------

Setup at SS with placement parasitics, from the flow's report and checked
again with OpenSTA on ``3_place.odb``:

.. code-block:: text

   tns max -13.38
   wns max -12.18
   u_subbank/u_fft8/span4_i[16]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  756.70  768.89  -12.18 (VIOLATED)
   u_output/high_i[20]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  760.85  762.04   -1.19 (VIOLATED)
   u_subbank/slot[0].u_filter/product_high_high[15]$_DFF_P_/D   765.06  760.86    4.20 (MET)
   stage[5].u_stage/sum[10]$_DFF_P_/SE (SDFHx1_ASAP7_75t_L)  719.85  710.68    9.17 (MET)

The worst setup slack of -12 ps is within the 5% mark of the period
(-40 ps), so the RTL needs no further pipelining for placement. Two
endpoints miss, both in the sub-bank and output merge.

.. image:: trial-1-placement.png
   :width: 100%

The picture shows each unit in its own colour: input capture and sample
buffer along the west edge, the six tap stages under their macros along the
north edge, the configuration registers in the middle of the west half, the
FFT in the south-west, the Farrow register file and stage in the south
centre, the sub-bank under its two macros in the north-east and the output
merge along the east edge.

The synthesis cell count in this record was first written as 68,706, from a
line count of the netlist that missed part of the instances. The figure above
is the flow's own count of the same netlist.

Not checked here: the clock tree, hold, routing, and the project's own
checks. The die of this run is 1.959:1, not 2:1, because the 2.16 um margin
was added to a 2:1 core; later runs fix the die at 2:1.
