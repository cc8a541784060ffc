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

Detailed routing and final report
---------------------------------

Detailed routing (eight threads, worktree at commit 32ba36f) ended with no
marker after 9 passes in 2 h 23 min, at a peak of 31.4 GB: 37,393 markers
after the first pass (slice-220: 42,872), 7,971, 6,350, 510, 80, then 27 and
0. The final report on the extraction read setup -23.5 ps (TNS -116 ps),
hold -3.0 ps, no slew or capacitance violation, 13,843 um^2 and 58.2%, so
setup came out 14.6 ps better than at global route.

Whole sign-off run
------------------

``signoff run signoff/pasilla_chz.toml --record`` in the same worktree, with
that commit's ``signoff/pending``:

.. code-block:: text

   FAIL  electrical  slew/func/FF and slew/shift/FF: 11 pins over; worst u_farrow/_07491_/A 0.3247 ns (at most 0.32)
                     pending/capacitance/*: nothing fails under the row: remove the row
   FAIL  slack       setup/func/SS: -27.7 ps, 33 of 28,678 endpoints, worst u_farrow/history_second to u_farrow/difference_r[16]
                     hold/func/FF and hold/shift/FF: -19.2 ps, s_axis_tdata[17] to u_capture/beat_data[0][17], 38 endpoints
                     hold/func/TT: -4.9 ps, 6 endpoints; hold/func/SS: -1.4 ps, rst_n to u_reset/pin_reset, 1 endpoint (shift the same)
   FAIL  clocks      port_skew/func/SS/clk: 46.0 ps (at most 40.7), u_farrow/u_multiply_h1/partial1[18] at 333.3 ps against a mean of 379.3 ps; 9 of 91 port registers over
   PASS  ir          1.98% (13.8 mV)
   PASS  drc, lvs, routing, gatesim, power, equiv, rtl, corners, parasitics, macros, grid and the rest
   SIGNOFF FAIL pasilla_chz (not signed off): 25 passed; failed: slack, clocks, electrical

The worst setup paths are in the Farrow stage (``difference_h``,
``difference_r``), the sub-bank FFT (``b_q``) and one register-file write
word; the register file's read is no longer among them. Power at the
workload 115.4 mW. The figures are in ``runs/signoff.csv``.

The project's own checks (``make -f scripts/checks.mk own-checks``) on the
final database all pass: scan shift through 8 of 8 chains, four-state reset
0 of 50,912 checks failed, register-file area 14.6% (1,850.3 of 12,660.4
um^2), register-file read slack +357.8 ps at SS on the final extraction over
96 read-data registers, SLVT 22.01%, outline 2.000:1 at 58.2%, clock-pin
slew at most 62.9 ps at SS against 80 ps over 18,336 clock pins in both
modes, static drop 1.92% (VDD) and 1.81% (VSS) against the block's 2.1%.

The clock tree step placed the register files 28.9 to 56.9 ps early at FF on
the estimate, ``tap_ram[4]`` only 28.9 ps (FLW-0947), 1.1 ps short of the specification's 30 ps; sign-off's
``macros`` and ``clocks`` groups do not judge that offset, and it was not
measured on the extraction.

.. image:: sbox-220-placement.png
   :width: 100%

.. image:: sbox-220-routing.png
   :width: 100%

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
