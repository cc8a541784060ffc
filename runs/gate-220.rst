Run gate-220
============

Release 1.1's first run: main's RTL with the register-file clock gates, the
read once per slot pair, and the Farrow history words and channel
accumulators behind gates of their own on the free-running clock (commit
c6d7eaa), the clock step for the gated register-file clocks (d6759ba), and
synthesis from paths relative to the project (ce31d86). Floorplan, placement
settings and the rest of the flow are tw-220's. Eight threads, with
``FLOW_BUILD`` naming a build folder of its own.

.. code-block:: text

   synthesis                 1.9 min, 82,201 cells, 12,097 um^2 with the macros (tw-220: 82,462, 12,066)
   global placement          4.8 min, overflow 0.0991
   placement repair (3_4)    worst setup +0.3 ps, TNS 0
   clock tree step (4_1)     8.7 min, worst setup +10.1 ps, hold +8.0 ps, 1,158 hold buffers
                             scan hops between clock leaves 9,122 before the restitch, 1,685 after
                             port registers -19.0 to +29.0 ps from the mean arrival after the tree's move
                             register-file pins clocked 39.2 to 50.5 ps before the mean at FF, 63.3 to 86.5 ps at SS

An earlier pass of this run clocked the history and accumulator gates from
the Farrow stage's gated clock. The tree then put the stage's own gate
447 ps ahead of its registers (137.9 against 565.0 ps at SS, where tw-220
read 163.5 against 464.9 ps), and the clock tree step ended at -53.0 ps on
that gate's enable with 2,125 hold buffers. The gates now take the
free-running clock, which gives them the same edges because the stage is
busy whenever a word or an accumulator is written (c6d7eaa).

Global routing took 22.8 min, with 26 extra iterations before the overflow
cleared (tw-220: 11):

.. code-block:: text

   global route              0 overflow, 707,389 um (tw-220: 633,818 um); M2 47.4%, M3 44.8% of their resources
   after the step's repair   227 hold buffers, RSZ-0062 and RSZ-0064 left
   second repair (grt_post)  setup +10.2 ps, TNS 0, hold +4.3 ps
   instance area             13,904 um^2, 58.4%

Setup and hold are met at global route with no overflow, so the run goes on
to detailed routing from this global route.

The clock tree and global route stages of this run did not read the
committed flow. While they ran, a first version of the register tree step
of run tree-220 (``flow/register_tree.tcl``, saved at 04:40:37 in the
working tree, whose logs print FLW-0968 and the FLW-0961 lines with
"before" and "after") stood in the checkout, and it was changed again
before it was committed in d163a1b; that version is not kept. gate-220
therefore cannot be rebuilt from committed files, and it is routed on only
to measure the power and the sign-off figures of the gated RTL. Run
gtree-220 starts from gate-220's placement (the same RTL, flow and
database up to ``3_place.odb``) with the committed tree step of d163a1b.

Detailed routing, stopped
-------------------------

Detailed routing ran from 05:15 for 2 h 20 min at eight threads (31.5 GB)
and read 43,751, 10,411, 8,551 and 1,447 markers after its first four
passes (tw-220: 37,125, 7,478, 6,296 and 430), 1,191 at 70% of the fifth. It
was stopped there, without a final report, because the gate-level
simulation of gtree-220's tree stage, whose register tree step this run
shares in an earlier version, fails on sub-bank beats (runs/gtree-220.rst),
so its workload run, and with it sign-off's power figure, would fail too.
No power or sign-off figure of the gated RTL on a routed layout exists yet.
