Release 1.2: release run
========================

``signoff run signoff/pasilla_chz.toml --release`` with its own output folder
and ``-j 6``, in main's checkout at commit 789cd53 with nothing uncommitted,
on the build of run scan-220 (variant ``eco3``).
It took 49 minutes on this machine's 2.0 GHz cores, beside a CI rehearsal
in a fresh clone and the own checks.

.. code-block:: text

   PASS  rebuilt      9 of 9 items passed, 1 s
   PASS  lock         3 of 3 items passed, 1 s
   PASS  slack        36 of 36 items passed, 922 s
   PASS  clocks       10 of 10 items passed, 1642 s
   PASS  power        3 of 3 items passed, 1767 s
   PASS  ir           2 of 2 items passed, 2521 s
   PASS  gatesim      22 of 22 items passed, 2601 s
   PASS  drc          3 of 3 items passed, 2826 s
           note: the deck ran on 56 of the die's 276 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 2947 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS pasilla_chz: 30 passed; not applicable: frozen, antenna, levels, faults

(An excerpt; the other groups pass too.) Its ``report.json`` says ``release``
true and nothing not run. It lists the same SHA-256 for each of its 55
inputs as the record run on scan-220 (runs/scan-220.rst, whose figures are
in ``runs/signoff.csv``), and every figure equals that run's apart from the
RTL simulation's run time (7.19 s against 6.86 s): setup +7.266 ps at SS,
hold +7.119 ps at FF, power 90.756 mW, 72,259 timed endpoints, cell area
12,689.8 um^2, wire length 517,399 um. The shift mode's worst setup slack
is +3.331 ns at SS, on the scan enable's path to ``tap_ram[0]``'s write
gate.

CI rehearsal
------------

``make ci`` through ``.ci/run`` with ``HOME`` unset and ``FLOW_CORES=6``
in a fresh clone of commit 789cd53 (``build`` empty): 6 passed, 0 failed
(model tests, vector check, formal proofs, ``signoff run --only
lock,design,bench,coverage,mutants``, the flow through global placement
with its own checks and ``signoff run --early``, and the floorplan check
with its failure cases).

Not run
-------

``make signoff`` was not run in one call on release 1.2 (runs/scan-220.rst
says how its parts were run).
