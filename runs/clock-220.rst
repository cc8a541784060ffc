clock-220: release 1.1's clock tree measured, and the designed tree
===================================================================

Release 1.1's tree
------------------

Release 1.1 (fold-220-nostep) was rebuilt from an empty build folder in a
fresh clone of main at 8d65d77, whose flow inputs are release 1.1's
(commit dcac94a plus documents), with ``make eco`` in one build folder. Its
base layout, routed and extracted before any ECO round, was measured with
``make -f scripts/checks.mk clock-tree-levels clock-tree-report`` on
``base/6_final.odb`` and ``6_final.spef`` at SS, and so was its final layout
(variant ``eco3``) once the three ECO rounds had run. The final extraction
reads release 1.1's recorded figures exactly: insertion delay
321.3/355.8/422.8 ps and skew 101.5 ps at SS, skew 63.4 ps at FF, port skew
34.8 ps at SS and 20.6 ps at FF. The ECO adds one BUFx12f to the tree
(1,661 buffers), and the tables below are the base layout's, within a
picosecond of the final's.

Level by level from the port (level = tree cells between the port and the
net, wire = routed length):

::

  level  nets  loads min/mean/max  flops  wire um  cell ps mean/max  wire ps mean/max  drivers
      1     1             2/2.0/2      0     75.2       28.4/28.4          5.9/8.9  1 BUFx12
      2     2             1/1.5/2      0    128.9       31.5/35.9          4.4/9.3  2 BUFx12
      3     3             1/1.7/2      0     65.4       29.1/34.8          1.5/3.7  3 BUFx12
      4     5             1/2.0/3      0    149.1       26.4/29.9          1.4/5.7  5 BUFx12
      5     8             1/2.0/4      0    232.1       26.6/34.3          1.8/4.5  8 BUFx12
      6    16             1/2.0/4      0    345.3       26.5/32.2          2.1/5.9  11 BUFx12, 3 ICGx1, 2 BUFx12f
      7    32             1/2.1/8      0    619.8       29.0/46.8          2.8/6.6  14 BUFx12, 8 ICGx1, 6 BUFx12f, 4 ICGx6p67DC
      8    63            1/2.9/13      0   1190.0       32.0/46.9          2.0/8.2  45 BUFx12, 8 ICGx8DC, 6 ICGx1, 4 ICGx6p67DC
      9   165            1/9.4/19    736   4949.4       33.5/58.0          1.7/8.6  140 BUFx12, 11 ICGx4, 8 ICGx1, 5 ICGx3
     10   758           1/10.6/18   7105  14543.2       33.1/55.1          1.0/15.9  667 BUFx12, 45 ICGx1, 42 ICGx5, 4 ICGx4
     11   420            1/8.3/16   2992  13457.5       34.5/48.3          2.3/18.0  376 BUFx12, 24 ICGx1, 18 BUFx12f, 1 BUFx24
     12   289           2/10.0/15   2646   6735.6       30.0/40.9          1.5/17.6  288 BUFx12, 1 BUFx12f
     13    72            6/9.8/14    668   1647.2       27.4/29.8          1.3/5.6  72 BUFx12

Flops sit 9 to 13 cells from the port, and the first eight levels carry a
fanout of 1.5 to 2.9: most of their cells are the builder's delay buffers.
Its 45 ``delaybuf_*`` cells form 18 lines; the longest put six buffers
(146.1 ps) in front of all 1,210 ungated flops to match them to the gated
trees (mean 358.5 ps against 12,937 gated flops beside them). Gated
subtrees against the ungated tree (depth = cells from the port to the
flop, insertion delay min/mean/max in ps):

::

  gate group                                    gates  flops  depth       insertion ps
  ungated                                           -   1210  11/12.0/13  334.8/358.5/390.4
  u_farrow/u_cg/u_icg                               1   1972  10          325.0/332.1/339.6
  u_fft/u_cg/u_icg                                  1   1353  10          335.3/339.5/344.9
  stage[*].u_stage/u_cg/u_icg                       6   1328  10/10.3/11  330.0/355.6/376.1
  u_config/register[*].u_staging_gate/u_icg        19    422  11/11.8/13  360.3/394.0/422.2
  u_farrow/u_history/word_write[*].u_cg/u_icg      48   1536  10/11.2/12  352.6/390.5/416.5
  u_output/entry[*].u_cg/u_icg                     16    880  10         342.7/348.4/354.8
  tap_ram[*] read and write gates                  12     12  7/7.7/8     271.7/282.8/297.2

The latest flops are the configuration staging registers behind
``u_config/register[13].u_staging_gate``, 422.2 ps at depth 12, through
four delay buffers:

::

  clkbuf_port_clk   33.4   clkbuf_0_clk     78.2   clkbuf_1_0_0_clk  122.2  clkbuf_2_1__f_clk  153.9
  delaybuf_30_clk  181.4   delaybuf_29_clk 211.9   delaybuf_28_clk   248.4  delaybuf_27_clk    284.4
  clkbuf_leaf_8_clk 323.0  u_staging_gate  349.6   clkbuf_0_...      379.2  clkbuf_1_0__f_...  418.5

The earliest are the output merge's beat registers at 321.0 ps, behind
``u_output/u_cg`` at depth 10. The root nets route at their half
perimeter (``clk`` 3.1 um, ``clknet_port_clk`` 75.2 against 74.7 um).
The tree holds 1,660 buffers (1,632 BUFx12), 174 clock gates and 1,013
dummy loads (inverters with an open output that the builder adds for
balance).

================================  =================  =================
base layout, extraction           SS                 FF
================================  =================  =================
insertion delay min/mean/max, ps  321.0/355.4/422.2  189.9/212.0/253.2
skew, ps                          101.3              63.2
port skew, ps (limit 40.7)        33.8               20.5
least register-file lead, ps      58.2               34.6
================================  =================  =================

With sign-off's workload activity on the same extraction (sign-off's
``power`` check on the base layout: 90.756 mW), the power table gives the
tree's buffers and inverters 10.853 mW (row C4) and its gates 0.258 mW
(row C5), the figures of the signed-off release 1.1 layout.
``make tree-power`` reads the same 10.853 and 0.258 mW on that layout, to
the third decimal.

The designed tree
-----------------

``flow/clock_tree.tcl`` builds the whole tree in the tree stage's
``PRE_CTS_TCL``, and the tree builder is handed the port net alone, which
then drives one pin and gets nothing. Every flop is six cells from the
port:

::

  clk pin -> root (BUFx24, at the pin)
          -> trunk (BUFx24, centroid of all leaf drivers)
          -> 4 quadrants (BUFx24) -> 16 branches (BUFx24) -> 64 taps (BUFx8 to BUFx12f)
          -> leaf drivers: 370 leaf buffers (BUFx4 to BUFx8) over ungated flops,
             or one clone of a region gate per cluster of its flops (634 copies)
          -> flops
  quadrant -> 8 bank buffers -> 64 interleaved gates (history words, output
             FIFO entries) at their decoder -> leaf buffers -> flops
  trunk -> register-file bank (BUFx24) -> 8 register-file buffers (BUFx12f)
          -> 16 register-file gates -> macro pins      (trial g; earlier trials below)

Each level splits its leaf drivers into four groups of equal count across
the longer side, as an H-tree does, and each buffer stands at the centroid
of what it serves. Leaf clusters hold up to 24 flops within 24 um (16 for a
cloned gate, whose ICGx4 and ICGx5 reach 50 ps there). Every driver is sized
up from the smallest of its family until its loads are within 50 ps at SS
(flops) or 60 ps (inside the tree); the top four levels are BUFx24. The
subtrees are then balanced on their mean flop arrival by size steps. The
inner nets (trunk, quadrants, branches, banks) carry the double-spacing
rule; the first trials also ruled the tap nets and held every clock net
above the leaves to M6 and M7, which global routing could not meet (trial
d below), and the clock range is M5 to M7 as in release 1.1.

Tree stage trials
-----------------

Each trial is the tree stage (``make flow-cts``) on release 1.1's placed
database (``3_place.odb`` of the rebuild above), measured in a session of
its own with ``clock-tree-report`` on the placement estimate, clock wires
on M6 and M7. Release 1.1's own tree stage read 352.8/377.9/432.8 ps and
80.1 ps of skew at SS on the same estimate with M5's wires.

=====  ===================================================  ====================  ========  =======
trial  change                                               insertion at SS, ps   skew, ps  skew FF
=====  ===================================================  ====================  ========  =======
a      binary top tree (halves, quadrants), BUFx4 tops      458.8/503.0/703.7     244.9     -
b      H-tree of four, top BUFx24                           258.8/308.3/545.8     287.0     118.5
c      per-level estimate, M6/M7 clock wires                246.0/271.9/334.9     88.9      42.5
d      every clock net estimated, full update per step      246.4/276.7/341.7     95.4      -
e      one-way balance, interleaved gates not balanced      247.1/272.5/305.9     58.9      46.0
g      register-file buffers behind a bank from the trunk   246.6/273.2/309.1     62.4      47.0
=====  ===================================================  ====================  ========  =======

Trials a and b were sized and balanced on timing that the tree stage's
session had wrong: ``estimate_parasitics -placement`` only updates nets
that the timer saw change, so the nets that the script creates through the
database got no wire at all (0 fF on the trunk, ``est::estimate_parasitic_net``
then gave 35 fF), and after a batch of size swaps the timer kept old slews
at the new cells' pins (taps read 59.5 ps in the session and 107.9 ps in a
new one). ``clock_tree::estimate`` now estimates every clock net and clock
gate input by itself, and ``clock_tree::refresh`` makes a full timing
update before each measurement. With both, the session reads what a new
session reads (trial d: 246.4/276.7/341.7 ps in both).

In trial d the largest insertion delay sits on the 340 ps limit at the tree
stage, and the skew is the interleaved gates': the output FIFO entries'
flops arrive up to 65.1 ps after the mean and the history words' up to
61.5 ps, through an ICGx1 gate that the balance left at the smallest size
(90 ps into its leaf buffers). Region gates and taps are within 30 ps of
the mean, and port skew is 32.4 ps at SS. The register files lead the mean
by 47.6 ps or more at SS and by 27.9 to 38.2 ps at FF in the tree stage's
own report, so ten of the sixteen macro pins are up to 2.1 ps short of the
30 ps that they need at FF.

Global routing of trial d, with every clock net above the leaves held to M6
and M7 (``set_routing_layers -clock M6-M7``) and the double-spacing rule on
95 nets, the 64 tap nets among them, did not converge: overflow stood after
30 extra iterations, the router began to drop the rule from tap nets
(GRT-0273 on ``clknet_clkbuf_tap_132``), and the run was stopped in its
second set of 30. Release 1.1's tree, whose ruled nets are the builder's
upper levels, had routed with the clock range M5 to M7 and no overflow
after 12 extra iterations. The tap nets carry 13 to 17 loads each in the
crowded cell rows, so they keep the default rule now, and the clock range is
M5 to M7 again.

In trial e a driver moves one way only within a balance pass, which ended
the swings of trial d (50 steps up and 54 down in its last rounds), and the
interleaved gates keep the sizes that their slew needs, so that their bank
and leaf buffers balance them. Their flops now arrive within 28 ps of the
mean at TT, and the latest flops at SS are configuration entry registers
behind a clone of ``u_config/entry[0].u_entry_gate`` (33.4 ps after the
mean). Skew is 58.9 ps at SS, 49.0 ps at TT and 46.0 ps at FF, the largest
insertion delay 305.9 ps at SS, and port skew 18.4 ps. The register-file
buffers as BUFx24 loaded the quadrant nets, and the macro pins lead the
mean by only 19.4 to 30.7 ps at FF: they will be fed one level higher, from
the trunk net.


Global routing of trial e
-------------------------

With the clock range M5 to M7, trial e routed globally with no overflow
after 10 extra iterations (release 1.1: 12), and the second repair left
setup at -1.97 ps on one endpoint and hold at +8.01 ps, on the global-route
estimate. Measured with ``clock-tree-report`` on that estimate:

================================  =================  =================  =================
trial e, global route             SS                 TT                 FF
================================  =================  =================  =================
insertion delay min/mean/max, ps  259.9/292.8/372.0  194.8/222.6/297.7  155.7/182.6/254.6
skew, ps                          112.2              102.9              98.9
port skew, ps (limit 40.7)        24.4               22.7               22.1
least register-file lead, ps      31.9               22.2               16.5
================================  =================  =================  =================

Against the tree stage, the region gates, taps and ungated flops move
little (ungated flops within -32.9 and +35.0 ps of the mean at SS), but the
interleaved history word gates' flops come 79.2 ps late at SS and 72.0 ps
at FF. Their path is wire: ``word_write[29]``'s ICGx8DC output reaches its
leaf buffer's output 115.9 ps later across 36.8 fF of gate net, which runs
from the decoder over the register file to nine leaf buffers. The
placement estimate had taken that net at its Steiner length. The same at
FF (72 ps late) shows the wire rather than the cells, so a size step cannot
fix it.

The tree's power at TT on sign-off's workload activity of release 1.1's
base layout, mapped onto this netlist (``make tree-power``, global-route
estimate): buffers and inverters 3.716 mW (row C4) and clock gates with
their 634 clones 3.574 mW (row C5), 7.29 mW in all, against 11.11 mW for
release 1.1's tree on its extraction. Release 1.1's tree read 4% less on
its extraction than at global route, so this tree is near the 7.0 mW
target, and a structure that adds cells where the interleaved gates are
has little room.

Trial f fed the register-file buffers from the trunk net itself: their
leads at FF came to 31.2 to 38.8 ps (60.4 ps for ``sub_ram[1]``), but the
eight branches to the north edge took the trunk's loads to 191.8 ps of slew
at SS and every flop 23 ps later (mean 295.3 ps in the tree stage's
session). In trial g one BUFx24 bank buffer, fed from the trunk, drives the
eight register-file buffers.

In trial g the trunk's loads read 74.3 ps at SS (trial f: 191.8), the bank
buffer's 70.0 ps, and the register files lead the mean by 38.1 ps or more at
SS but by 21.5 to 36.5 ps at FF, still short of 30 ps on several pins: the
ICGx6p67DC and ICGx8DC gates that drive the 25 fF macro pins take most of
the stage that the bank gains. Skew is 62.4 ps at SS, 51.2 ps at TT and
47.0 ps at FF, with the largest insertion delay at 309.1 ps at SS.

Trial g routed globally with no overflow after 5 extra iterations, and the
second repair left setup at +10.06 ps and hold at +8.00 ps on the
global-route estimate:

================================  =================  =================  =================
trial g, global route             SS                 TT                 FF
================================  =================  =================  =================
insertion delay min/mean/max, ps  259.0/293.0/352.9  191.9/222.5/278.7  153.7/182.5/238.7
skew, ps                          93.9               86.8               85.0
port skew, ps (limit 40.7)        37.2               36.6               35.4
least register-file lead, ps      37.1               26.4               20.0
================================  =================  =================  =================

The latest flops are again history words (59.9 ps after the mean at SS,
56.2 ps at FF), the least lead is ``sub_ram[1]``'s, farthest from the bank
buffer, and the tree's power on mapped sign-off activity is 3.678 mW of
buffers and 3.535 mW of gates, 7.21 mW in all (``make tree-power``).

Open
----

The designed tree is deferred and not in main's build: main's tree stage is
release 1.1's again, and ``flow/clock_tree.tcl`` runs with the tree stage
of commit c1ef62b. The tree is not routed, and these stand against the
targets:

- The interleaved history word gates' nets, from the decoder across the
  register file, bring their flops 79.2 ps late at SS at global route
  (trial e). A fix must shorten those nets without stacking 48 gates at
  one centroid (design review finding 49), for example a buffer for each
  word at its flops' centroid fed from a bank one level higher, or gates
  cloned per half of the array, at the price of power.
- The register-file lead at FF (30 ps needed, 20.0 ps least in trial g at
  global route), and the port skew, 37.2 ps of 40.7 at SS at global route
  in trial g.
- The tree's power, 7.21 mW at global route in trial g against 7.0 mW on
  the signed-off layout.
- The routed extraction of a new tree, and with it the corrections from
  global route, sink slew on the base layout, the clock rule's spacing
  after the ECO and the router's markers at the interleaved gates.
- The rebuild of release 1.1 reproduced its figures, but its DEF, netlist
  and GDS were not compared byte for byte, as this machine holds no earlier
  build of it to compare with.

