Release 1.1: release run
========================

``signoff run signoff/pasilla_chz.toml --release`` with its own output folder
and ``-j 6``, in main's checkout at commit dcac94a with nothing uncommitted,
on the build of run fold-220-nostep (variant ``eco3``).
It took 22 minutes, beside a CI rehearsal in a fresh clone.

.. code-block:: text

   PASS  rebuilt      6 of 6 items passed, 0 s
   PASS  lock         3 of 3 items passed, 0 s
   PASS  slack        36 of 36 items passed, 298 s
   PASS  clocks       10 of 10 items passed, 528 s
   PASS  power        3 of 3 items passed, 970 s
   PASS  gatesim      22 of 22 items passed, 1160 s
   PASS  ir           2 of 2 items passed, 1161 s
   PASS  drc          3 of 3 items passed, 1202 s
           note: the deck ran on 56 of the die's 276 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 1301 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS pasilla_chz: 30 passed; not applicable: frozen, antenna, levels, faults

(An excerpt; the other groups pass too.) Its ``report.json`` says ``release``
true and nothing not run. It lists the same SHA-256 for each of its 49
inputs as the record run of fold-220-nostep (whose figures are in
``runs/signoff.csv``), and every figure equals that run's apart from the RTL
simulation's run time (4.04 s against 3.36 s): setup +7.266 ps at SS, hold
+7.119 ps at FF, port skew 34.8 ps, clock slew 58.2 ps at TT, power
90.756 mW, IR drop 1.332%, 86,211 placed cells, cell area 12,689.8 um^2,
wire length 517,399 um, 984,208 vias.

CI rehearsal
------------

``make ci`` with an empty ``HOME`` in a fresh clone of commit dcac94a
(``build`` empty): 6 passed, 0 failed (model tests, vector check, formal
proofs, ``signoff run --only lock,design,bench,coverage,mutants``, the flow
through global placement with its own checks and ``signoff run --early``,
and the floorplan check with its failure cases).

Not run
-------

``make signoff`` in a fresh clone of release 1.1 was not run, so its final
DEF, netlist and views have not been compared with this build's. The build
itself came in two folders: fold-220's base run in one, and the three ECO
rounds in a second folder holding a copy of its results (runs/fold-220.rst).
