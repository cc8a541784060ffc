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
