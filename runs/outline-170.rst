outline-170: the full RTL does not fit 170 x 85 um
==================================================

The first full synthesis of the RTL gives 82,455 cells and 13,519 flops, against
the plan's 32,000 cells and 8,800 flops. Standard cells take 11,110.7 um^2 of
the 12,063.8 um^2 that Yosys reports, and the scan swap adds 0.073 um^2 to each
flop, about 985 um^2. The floorplan counts the cells of each unit as follows.

.. list-table::
   :header-rows: 1

   * - unit
     - cells
   * - Farrow stage and register file (``u_farrow``)
     - 29,055
   * - sub-bank (``u_subbank``)
     - 14,252
   * - FFT (``u_fft``)
     - 8,585
   * - output merge (``u_output``)
     - 6,469
   * - input capture and sample buffer
     - 2,764
   * - each tap stage
     - 1,893 to 2,045

The configuration registers, router and reset tree have no region.

With the planned core of 170.1 x 85.05 um (14,467 um^2) the floorplan stops in
macro placement, because the regions sized at 60% cannot be stacked:

.. code-block:: text

   [INFO FLW-0914] region subbank: 14252 cells in 3321 um^2 of 3 boxes
   [ERROR FLW-0915] the FFT region (60.21 um high) runs into the first stages

Cells and macros need about 13,100 um^2 before placement repair, which is 90%
of that core. At the plan's starting utilization of 54% the core needs about
24,400 um^2, so 221 x 110.7 um at 2:1 (run place-221). The outline is fixed at
RTL freeze, and until then the flow keeps 170.1 x 85.05 um as its default,
which you override with ``CORE_WIDTH`` and ``CORE_HEIGHT``.

Not checked: nothing after macro placement ran.
