Run tw-220
==========

Commit f297752 from synthesis, eight threads, beside sbox-220's detailed
routing: sbox-220's floorplan and flow with the sub-bank filter's operand
registers in kept copies, the FFT's stage controls registered ahead and the
FFT's twiddle product in a module of its own.

.. code-block:: text

   synthesis                 2.3 min
   global placement          6.1 min, overflow 0.0989, no revert
   placement repair (3_4)    worst setup -1.1 ps, TNS -1.1 ps   (sbox-220: -9.3 / -11.7, dup-220: -124.2 / -1,006)
   clock tree step (4_1)     8.2 min, worst setup +10.1 ps, hold +6.5 ps, 1,633 hold buffers
                             scan hops between clock leaves 8,151 before the restitch, 1,551 after

This is the first run since grid-220 whose setup is met after the clock tree
on the flow's estimate.

Global routing took 15.7 min (12 extra iterations, no overflow at the end):

.. code-block:: text

   global route, before repair       WNS -116.3 ps, 32 endpoints, u_subbank/u_fft8/x_high[22]
   after the step's setup repair     WNS +10.1 ps, no violating endpoint
   hold repair                       531 buffers, -2.6 ps left at u_capture/beat_data[0][1] (RSZ-0064)
   after legalization and rerouting  setup +5.3 ps, TNS 0, hold -2.6 ps, no slew or capacitance violation
   second repair (grt_post.tcl)      setup +10.1 ps, TNS 0, hold -2.6 ps (3 more hold buffers)
   instance area                     13,847 um^2, 58.2%

Setup is met at global route for the first time since grid-220. The twiddle
product still starts the worst paths before repair at global route (-116.3 ps
at ``x_high[22]``, against +246 ps in the module's stand-alone synthesis);
that gap between the estimate after the tree (+10.1 ps over the whole block)
and global-route parasitics before repair was not examined. Input hold at
``u_capture`` misses by 2.6 ps, the class of review row 28. The run was not
routed in detail: at about 2 h 20 min for detailed routing, it could not end
within this session.

Detailed routing and the base layout's sign-off
-----------------------------------------------

Routed from the global route above by ``make flow-route`` at commit 78a0966
(no flow input changed since f297752), eight threads:

.. code-block:: text

   detailed routing       1 h 43 min 30 s, peak 31.2 GB, 8 passes
   markers by pass        37,125 / 7,478 / 6,296 / 430 / 41 / 1 / 1 / 0
   final report           5 min, flow extraction: setup -1.9 ps (TNS -1.9 ps), hold -2.6 ps

A whole ``signoff run signoff/pasilla_chz.toml --record`` on this base
layout (``[files]`` on the base variant, from a worktree of commit bd7aac6,
so its lock group had no ``../shared/lock`` to compare and read N/A) said
SIGNOFF OPEN: 24 groups pass, and every failure lies under a pending row.

.. code-block:: text

   setup/func/SS     -10.0 ps, 5 of 28,840 endpoints, u_farrow/history_second to u_farrow/difference_h[14]
   hold/*/FF         -2.4 ps, 4 endpoints, rst_n to u_reset/pin_reset
   port_skew/func/SS 44.7 ps against 40.7 ps, 3 of 91 port registers,
                     u_farrow/u_multiply_h2/sum_row[3] (a scan chain's first flop) early
   slew/*/SS         1 pin, u_farrow/u_history/place5210/A at 0.3202 ns against 0.32 ns
   ir                1.976% (VDD, at tap_ram[2])
   power             115.44 mW
   drc, lvs, routing, gatesim, equiv, rtl, macros, crossings: pass

Sign-off reads setup 8.1 ps worse than the flow's own extraction (-10.0
against -1.9 ps). Its extraction sets the cut resistances that the tech LEF
lacks (the platform's ``setRC.tcl`` values, 17.2 ohm on V1 to V3 and less
above), where the flow's final report extracts without them; clock nets read
about 5% more resistance there (sbox-220's ungated root: 2,321 against
2,221 ohm). Not corrected in this run.

The worst setup path starts on the ungated register tree, whose leaf clocks
``history_second`` at 425.8 ps, and ends on the Farrow stage's gated tree at
315.2 ps: the register tree arrives about 110 ps after the gated one there,
and its registers sit 36 to 47 ps after the mean register arrival. The same
lateness puts the input capture registers near the port-skew limit, which
the ECO's clock step takes (runs/eco-220.rst); the cause, the register
tree's entry set on placement parasitics while global routing detours its
trunk (design review row 27), stands.

Own checks on the base layout (``make -f scripts/checks.mk own-checks`` with
``CHECKS_RESULTS`` on the base variant), all passing:

.. code-block:: text

   scan shift              8 of 8 chains deliver the pattern after exactly their length
   reset                   pass (RTL)
   register-file area      14.6% (1,852.7 of 12,664.1 um^2 of standard cells)
   register-file read      +342.7 ps at SS over 96 read-data registers, final extraction
   SLVT share              22.32% (19,327 of 86,598 standard cells)
   outline                 aspect 2.000, utilization 58.2%
   clock-pin slew          62.7 ps at SS, 40.6 ps at FF, over 18,471 clock pins, both modes (limit 80 ps)
   static drop             VDD 1.92%, VSS 1.81% (limit 2.1%)
   register-file clock     least lead 32.7 ps at FF, 56.5 ps at SS (limit 30 ps at FF)
