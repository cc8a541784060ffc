Run sbox-220
============

Slice-220's synthesis on the floorplan of commit 32ba36f: ``sub_ram[0]``
mirrored to face ``sub_ram[1]``, the sub-bank region drawn so that
``sub_ram[0]`` lies outside the region's bounding box, the register file's
region at a planned 50%, and a second setup and hold repair after the global
route step (``flow/grt_post.tcl``). Eight threads, from the macro placement
step (runs/hist-220.rst gives the causes that these changes answer).

Placement and clock tree
------------------------

Global placement took 6.7 min and converged without a revert (overflow
0.0998). The placer's sub-bank region measures 3,726 um^2 (4,094 um^2 in
hist-220), and after global placement 76 cells of any unit overlap
``sub_ram[0]``, against 872 to 1,022 sub-bank cells before; 628 overlap
``sub_ram[1]``, which stays inside the region's box. After legalization 26
cells of slot A stand west of ``sub_ram[0]`` beside it, and slot B has 1
cell east of ``sub_ram[1]``.

.. code-block:: text

   placement repair (3_4)   worst setup -9.3 ps, TNS -11.7 ps
   clock tree step (4_1)    worst setup -37.3 ps, hold +8.0 ps, 1,456 hold buffers
                            scan hops between clock leaves 8,047 before the restitch, 1,538 after

After the tree the failing endpoints on placement parasitics are all in the
sub-bank's 8-point FFT (``u_subbank/u_fft8``, 24 endpoints, -40.0 ps and
TNS -242 ps in a scratch timing of ``4_cts.odb``): the path starts at the
phase counter, whose output goes through two buffers (63 ps) to the stage
controls, and then through an 18-bit half sum and the output select. The
sub-bank filter's products are no longer among them.

Global routing
--------------

Global routing took 22.2 min; the router needed 12 extra iterations and
ended without overflow.

.. code-block:: text

   global route, before repair       WNS -65.5 ps, 132 endpoints, u_subbank/u_fft8/a_i[13]
   after the step's setup repair     WNS -36.6 ps
   hold repair                       558 buffers, +8.0 ps
   after legalization and rerouting  setup -40.1 ps, TNS -366 ps, hold +6.4 ps, no slew or capacitance violation
   second repair (grt_post.tcl)      setup -38.1 ps, TNS -298 ps, hold +8.0 ps
   instance area                     13,840 um^2 (12,759 um^2 standard cells), 58.2%

Against hist-220 the worst path before repair went from -512.8 to -65.5 ps,
and the input hold miss at ``u_capture`` (-22.2 ps) is gone. The second
repair after the global route step gained 2 ps here (28 ps in the trial on
slice-220). The port-register step placed the ungated tree's entry with the
port registers at worst -35.6 ps from the mean arrival.

The ungated register tree's trunk still detours: on this database
``clknet_0_clk_regs`` has 26.1 fF of wire on global-route parasitics against
14.3 fF on the placement estimate, and ``clknet_1_0_0_clk_regs`` 19.0 fF
against 9.8 fF, each adding about 14 ps of wire delay at FF (hist-220: 37.6
and 19.0 fF).

Detailed routing started at 01:10 on eight threads from this database; its
first pass ended with 37,393 markers (slice-220: 42,872).

Run dup-220
-----------

Commit 140104a (the filter's operand registers in kept copies, the FFT's
stage controls registered ahead) from synthesis, on sbox-220's floorplan,
eight threads, beside sbox-220's detailed routing. After the placement
repair it read -124.2 ps (TNS -1,006 ps), against -9.3 ps in sbox-220. A
scratch timing of its ``3_place.odb`` on placement parasitics with ideal
clocks read -112.0 ps, and the failing endpoints were 10 of the FFT's
twiddle products ``x_high`` and ``y_high``, one ``span1_i`` and one output
beat; no filter product failed. The twiddle path, ``x1[4]`` to
``x_high[24]``, the constant multiply by 181, went through three buffers
(122 ps) and 20 cells of logic. On sbox-220's ``3_place.odb`` the same
endpoints read +3.1 ps at worst (the x1 paths +30.1 ps), so the new
synthesis of the FFT module mapped that product worse although its RTL did
not change. The run was stopped in the clock tree step, so that the
detailed routing of sbox-220 had the cores. The twiddle product's mapping
is open.
