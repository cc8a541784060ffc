place-221: the full RTL placed in 221 x 110.7 um
===============================================

This run takes the RTL through detailed placement with the core widened to
221.076 x 110.7 um (24,473 um^2), the outline that the plan's 54% starting
utilization gives for the synthesized area (run outline-170). You repeat it
with:

.. code-block:: sh

   make -f flow/flow.mk flow-place CORE_WIDTH=221.076 CORE_HEIGHT=110.7

The floorplan sizes each unit region at 60% of its free area:

.. code-block:: text

   [INFO FLW-0902] swapped 13501 flops for scan flops
   [INFO FLW-0914] region input: 2764 cells in 843 um^2 of 1 boxes
   [INFO FLW-0914] region output: 6469 cells in 1602 um^2 of 1 boxes
   [INFO FLW-0914] region stage0: 2045 cells in 488 um^2 of 2 boxes
   [INFO FLW-0914] region subbank: 14252 cells in 3344 um^2 of 3 boxes
   [INFO FLW-0914] region fft: 8585 cells in 2093 um^2 of 1 boxes
   [INFO FLW-0914] region farrow: 29055 cells in 6904 um^2 of 1 boxes

Global placement took 293 s and stopped at an overflow of 0.192, with 2.5% of
timing-driven cell growth. The chains were then stitched by location, eight
of 1,687 or 1,688 flops, and the regions released. Setup repair after
``repair_design`` found 11 violating endpoints and left a worst slack of
+2.5 ps. Detailed placement moved cells by 0.8 um on average and 13.4 um at
most, and that cost the setup margin:

.. list-table::
   :header-rows: 1

   * - after
     - WNS at SS (ps)
     - TNS (ps)
     - hold at FF (ps)
   * - resize and repair (3_4)
     - +2.5
     - 0
     - not repaired
   * - detailed placement (3_5)
     - -66.0
     - -134.3
     - -9.0

The worst setup path ends at ``u_subbank/u_fft8/a_q[14]`` and the worst hold
path at ``tap_ram[5]`` ``wen_in``. Hold is repaired only after the tree.

The placement checks pass. ``flow/ci_checks.tcl`` on the global placement finds
``check_setup`` clean, no unmatched constraint, eight legal macros and every
supply pin connected. ``signoff run --early`` on it gives SIGNOFF PARTIAL with
lock, placement (taps), exceptions, constrained and sdc passed over 55,194
timed endpoints. ``scripts/check_floorplan.tcl`` on the detailed placement
reports:

.. code-block:: text

   ok: utilization 52.9% of 24473 um^2
   ok: region output at 62.1% local density
   ok: 8 chains of 1687 1687 1687 1688 1688 1688 1688 1688 flops
   ok: every one of 13501 flops is in a chain
   ok: SE of 13501 flops and 94 clock gates on scan_en
   ok: SLVT is 22.63% of 79023 cells
   ok: placement is legal

The CI part repeats the run through global placement with the same outline
and adds the checks:

.. code-block:: sh

   make -f flow/flow.mk ci-place CORE_WIDTH=221.076 CORE_HEIGHT=110.7
   make -f flow/flow.mk test-check-floorplan CORE_WIDTH=221.076 CORE_HEIGHT=110.7

From a clean build folder ``ci-place`` took 11 min 47 s with six threads,
synthesis included, and passed. ``test-check-floorplan`` then saw the floorplan
check fail on each damaged case, as it must:

.. code-block:: text

   FAIL: tap_ram\[2\].u_ram/u_macro is turned R90; only R0 and MY keep its M4 pins along M4
   FAIL: pin s_axis_tvalid is not on the west edge

Open: the 66 ps lost in legalization must be repaired after detailed
placement or in the clock tree stage. The clock tree, routing and sign-off
timing have not run on this placement.
