Run select-220
==============

The full RTL with the Farrow register file's read rebuilt around a
registered one-hot word select per port (proved equal to the frozen file by
``make equiv``), a region of its own for the register file at the west end
of the Farrow region, the 80 ps clock-path transition limit with its tree
changes, and macros aimed 36 ps early. The per-layer parasitic values of
``flow/layer_rc.tcl`` (record rc-correlation-220) were hooked in while the
run was in detailed placement, so global placement and placement repair used
the platform's values and the clock tree and global routing the fitted ones.
Eight threads. The run was stopped after global routing.

Placement and clock tree
------------------------

Global placement took 13 min 45 s, twice grid-220's, and stopped at an
overflow of 0.192 after reverting to its best iteration:

.. code-block:: text

   [WARNING GPL-0999] Revert to iter:  448 overflow: 0.192 HPWL: 242985024

The clock tree step measured every register file at least 30 ps early at
both corners (33.6 to 53.2 ps at FF; grid-220's ``tap_ram[5]`` was 29.1 ps),
and sized up 16 clock drivers that exceeded 64 ps, among them all six tap
macro buffers and three leaf drivers of the register tree:

.. code-block:: text

   [INFO FLW-0945] tap_ram\[0\].u_ram/u_macro clocked 33.6 ps before the registers at fast, from clknet_leaf_4_clk
   [INFO FLW-0949] upsized clkbuf_3_2__f_clk_regs to BUFx24_ASAP7_75t_L for 90.9 ps on clknet_3_2__leaf_clk_regs
   [INFO RSZ-0032] Inserted 8488 hold buffers.
   worst slack max 10.11
   worst slack min 11.17

Global routing
--------------

Global routing ended without overflow (M2 40.9%, M3 39.3% of capacity), but
setup collapsed on the register file's new select nets:

.. code-block:: text

   globalroute__timing__setup__ws -237.851
   globalroute__timing__setup__tns -3844.2
   globalroute__timing__drv__max_slew 361
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.

.. code-block:: text

   u_farrow/u_history/read_select0_q[30]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)  fanout 6  61.6 fF  slew 808.9  delay 282.0
   u_farrow/u_history/place7441/Y (BUFx2_ASAP7_75t_L)                     fanout 11 23.8 fF  slew 167.8  delay 344.9
   ...
   u_farrow/u_history/read_data0[11]$_DFF_P_/D                             slack -237.9

Cause
-----

The select bit of a word drives the 32 bits of that word, and the placer
spreads those bits over the whole register-file region, because each bit
also belongs to a bit column (write data and the AND-OR tree of its bit). A
select net therefore spans the region as the binary address did, with a
third of its loads. The select flop is a scan flop (``SDFHx1``, QN only), the
flow keeps every ``SDF*`` cell out of sizing, and the placement repair gave
it one BUFx2 per branch, so at global route the flop drove 61.6 fF at an
808.9 ps slew. The clock tree step had read the same paths at +10.1 ps on
placement parasitics. The one-hot select moved the problem from six address
nets per port to 48 select nets per port; it did not shorten them.

The next step is to bound each select net at the register: a copy of each
select per 8-bit slice of the word (four flops of fanout 8 in place of one of
fanout 32), kept apart in synthesis, so that each copy is placed inside its
bit slice, and a buffer on every select flop's output before global
placement. Each is an RTL or flow change that needs a new equivalence proof
and a new run through global routing.

Not done
--------

Detailed routing was not started, since the run was 238 ps short at global
route. The hold repair at global route left hold checks on scan inputs of the
register file (-22.6 ps at ``word[44][14]$_DFFE_PP_/SI``) that the restitch
of run restitch-220 addresses.

.. list-table::
   :header-rows: 1

   * - figure
     - grid-220
     - select-220
   * - worst setup at global route (ps)
     - -11.7
     - -237.9
   * - setup TNS at global route (ps)
     - -27.9
     - -3,844
   * - slew violations at global route
     - 0
     - 361
   * - hold buffers at the clock tree step
     - 9,109
     - 8,488
   * - least macro clock lead at FF (ps)
     - 29.1
     - 33.6
   * - global placement overflow
     - 0.0990
     - 0.192
   * - cell area at global route (um^2)
     - 14,210 (routed)
     - 14,151
