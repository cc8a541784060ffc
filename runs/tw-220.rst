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
on the flow's estimate. Global routing was running at this record.
