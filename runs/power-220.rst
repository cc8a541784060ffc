Run power-220
=============

Power of tw-220-eco2, the signed-off layout of release 1.0, split by unit,
by class and by clock gate, at TT with sign-off's workload activity over
the steady window that the project now judges. The figures come from
``scripts/power_table.tcl`` and ``scripts/power_table.py``, each run in a
work folder of its own (``CHECKS_BUILD`` below).

What was read
-------------

The final database, ``6_final.odb``, and its extraction, ``6_final.spef``,
of ``build/flow/results/asap7/pasilla_chz/eco2``, with the TT Liberty of
``scripts/corner_libraries.tcl``. As in sign-off's power step, the power
session defines no clock, takes the drive and loads of the ports from the
project SDC in the func mode (the 95 lines it writes are those of
sign-off's ``ports.sdc``), and reads a copy of the register-file Liberty
whose read arc is combinational. The activity is that of sign-off run
so-power-base (``signoff run signoff/pasilla_chz.toml --only power --out
build/so-power-base``, whose ``activity/activity.tcl`` covers 76.09 to
2810.46 ns, 3,360 cycles of 0.8138 ns); it sets all 313,384 signal
pins. The array power of each register file, 3 mW, is ``[power] macro_mw``
of ``signoff/pasilla_chz.limits.toml``. For comparison the same was run on
the whole-run activity of the release's sign-off (``make signoff``, which
writes ``build/signoff/pasilla_chz/activity/activity.tcl``).

.. code-block:: text

   make -f scripts/checks.mk power-table CHECKS_THREADS=4 \
     CHECKS_BUILD=build/power/whole \
     CHECKS_ACTIVITY=build/signoff/pasilla_chz/activity/activity.tcl \
     CHECKS_POWER_LABEL=whole-run CHECKS_POWER_WINDOW=
   make -f scripts/checks.mk power-table CHECKS_THREADS=4 \
     CHECKS_BUILD=build/power/window \
     CHECKS_ACTIVITY=build/so-power-base/activity/activity.tcl \
     CHECKS_POWER_LABEL=window \
     CHECKS_POWER_COMPARE=build/power/whole/power_table

Both runs passed. The window's total, 101.189 mW from ``report_power`` and
24 mW of arrays, is 125.191 mW, where so-power-base reported 125.19 mW
(macros 78.139, clock 13.056, sequential 18.685, combinational 15.311).
The whole run gives 115.510 mW, where the release's sign-off reported
115.5 mW. The script's own checks in the window run:

.. code-block:: text

   activity annotates 313384 of 313384 pins (100.00%)
   check instances against report_power: 101.1908 mW against 101.1890 mW, gap 0.002% (tolerance 0.10%)
   check traced internal power against the instances: 83.6789 mW against 83.7587 mW, gap 0.095% (tolerance 0.20%)
   check tap_ram[0].u_ram/u_macro pin split against its internal power: 6.6417 mW against 6.6417 mW, gap 0.000% (tolerance 0.50%)
   check u_subbank/sub_ram[0].u_ram/u_macro pin split against its internal power: 6.6231 mW against 6.6231 mW, gap 0.000% (tolerance 0.50%)
   check classes against report_power and the arrays: 125.1908 mW against 125.1890 mW, gap 0.001% (tolerance 0.10%)
   check units against report_power and the arrays: 125.1908 mW against 125.1890 mW, gap 0.001% (tolerance 0.10%)

How the figures are made
------------------------

A register file's pins are priced from its Liberty: the rise and fall
energy of each pin at the pin's slews, times the pin's toggle rate.
``rclk`` and ``wclk`` each take 1.345 pJ a transition, 3.305 mW at the
workload's clock. A flop's clock-pin power is OpenSTA's own per-pin figure,
read from its power debug trace, since the tool has no per-pin command; the
trace prints three digits, which is why its sum falls 0.095% short of the
instance totals. The clock-tree classes come from a walk of the clock
network from ``clk`` through buffers, inverters and clock gates: 2,588
buffers and inverters (2,570 of them at the top level, row U1), 94 gates,
14,147 flops and the 16 register-file clock pins, and nothing else.

The read and write shares are the duty of ``ren_in`` and ``wen_in``, which
change only at clock edges, so time share and share of cycles agree. A
gate's open share is the toggle rate of its ``GCLK`` over that of its
``CLK`` (the ``ENA`` duty agrees). A flop's change share is the toggle rate
of ``QN`` over the cycle rate. Top-level signal buffers are given to the
unit or port that drives them, found by walking back along their inputs.

Tables
------

Power by class, window

===  =====================================  =======  =====
Row  Class                                  mW       %
===  =====================================  =======  =====
C1   register-file clock pins (rclk, wclk)  52.880   42.2
C2   register-file data pins and read nets  0.228    0.2
C3   register-file arrays (macro_mw)        24.000   19.2
C4   clock-tree buffers and inverters       12.983   10.4
C5   clock gates (ICG)                      0.062    0.0
C6   flop clock pins                        12.581   10.0
C7   flop data, outputs and output nets     6.066    4.8
C8   logic and signal buffers               15.069   12.0
C9   leakage                                1.324    1.1
     total                                  125.191  100.0
===  =====================================  =======  =====

Power by unit, window

===  ==================================  =====  =====  ====  ========  =========  =======  ======  ========  =====
Row  Unit                                Cells  Flops  ICGs  Internal  Switching  Leakage  Array   Total mW  %
===  ==================================  =====  =====  ====  ========  =========  =======  ======  ========  =====
U1   clock tree (top level)              2570   0      0     7.081     5.720      0.011    0.000   12.813    10.2
U2   u_farrow                            28716  4595   1     8.817     2.477      0.104    0.000   11.397    9.1
U3   tap_ram[0].u_ram/u_macro            1      0      0     6.642     0.033      0.129    3.000   9.804     7.8
U4   tap_ram[3].u_ram/u_macro            1      0      0     6.626     0.010      0.129    3.000   9.765     7.8
U5   tap_ram[5].u_ram/u_macro            1      0      0     6.626     0.010      0.129    3.000   9.764     7.8
U6   tap_ram[1].u_ram/u_macro            1      0      0     6.626     0.010      0.129    3.000   9.764     7.8
U7   tap_ram[4].u_ram/u_macro            1      0      0     6.626     0.010      0.129    3.000   9.764     7.8
U8   tap_ram[2].u_ram/u_macro            1      0      0     6.626     0.009      0.129    3.000   9.764     7.8
U9   u_subbank/sub_ram[1].u_ram/u_macro  1      0      0     6.623     0.006      0.129    3.000   9.758     7.8
U10  u_subbank/sub_ram[0].u_ram/u_macro  1      0      0     6.623     0.003      0.129    3.000   9.755     7.8
U11  u_fft                               8318   1353   1     4.303     1.824      0.026    0.000   6.153     4.9
U12  u_subbank, other cells              13891  2061   26    2.489     1.275      0.045    0.000   3.809     3.0
U13  stage[2].u_stage                    2042   228    1     0.881     0.527      0.007    0.000   1.415     1.1
U14  stage[3].u_stage                    2040   228    1     0.881     0.522      0.007    0.000   1.410     1.1
U15  stage[1].u_stage                    2038   228    1     0.873     0.516      0.007    0.000   1.396     1.1
U16  stage[0].u_stage                    2073   228    1     0.876     0.503      0.007    0.000   1.385     1.1
U17  stage[4].u_stage                    2044   228    1     0.869     0.503      0.007    0.000   1.379     1.1
U18  u_output                            6356   1164   17    0.898     0.422      0.024    0.000   1.343     1.1
U19  stage[5].u_stage                    1885   188    1     0.726     0.441      0.006    0.000   1.174     0.9
U20  u_samples                           2377   796    1     0.712     0.254      0.006    0.000   0.973     0.8
U21  top-level signal buffers            2108   0      0     0.212     0.542      0.002    0.000   0.756     0.6
U22  u_config                            8315   2555   42    0.441     0.177      0.032    0.000   0.650     0.5
U23  u_capture                           392    181    0     0.433     0.162      0.001    0.000   0.595     0.5
U24  u_router                            1238   103    0     0.230     0.145      0.001    0.000   0.377     0.3
U25  u_reset                             24     11     0     0.017     0.000      0.000    0.000   0.017     0.0
U26  tap_ram[0].u_ram, other cells       52     0      0     0.002     0.009      0.000    0.000   0.011     0.0
U27  tap_ram[1].u_ram, other cells       46     0      0     0.000     0.000      0.000    0.000   0.000     0.0
U28  tap_ram[2].u_ram, other cells       46     0      0     0.000     0.000      0.000    0.000   0.000     0.0
U29  tap_ram[3].u_ram, other cells       46     0      0     0.000     0.000      0.000    0.000   0.000     0.0
U30  tap_ram[4].u_ram, other cells       46     0      0     0.000     0.000      0.000    0.000   0.000     0.0
U31  tap_ram[5].u_ram, other cells       46     0      0     0.000     0.000      0.000    0.000   0.000     0.0
     total                               86717  14147  94    83.759    16.108     1.324    24.000  125.191   100.0
===  ==================================  =====  =====  ====  ========  =========  =======  ======  ========  =====

Top-level signal buffers by the unit that drives them, window

===  ==================  =====  =====
Row  Source              Cells  mW
===  ==================  =====  =====
B1   u_capture           79     0.210
B2   port s_axis_tdata   220    0.101
B3   u_router            72     0.086
B4   u_output            106    0.070
B5   u_fft               43     0.059
B6   u_subbank           191    0.058
B7   stage[0].u_stage    44     0.032
B8   stage[4].u_stage    20     0.026
B9   stage[3].u_stage    13     0.023
B10  u_samples           84     0.023
B11  stage[2].u_stage    11     0.022
B12  stage[1].u_stage    12     0.016
B13  u_farrow            99     0.014
B14  stage[5].u_stage    11     0.005
B15  port s_axis_tlast   7      0.003
B16  port s_axis_tuser   7      0.003
B17  port s_axis_tvalid  7      0.003
B18  port scan_en        488    0.001
B19  u_config            543    0.000
B20  port scan_in        28     0.000
B21  u_reset             11     0.000
B22  port rst_n          4      0.000
B23  -                   8      0.000
===  ==================  =====  =====

Register files, window

===  ==================================  =================  ======  ===========  =======  ============  ======  ======  =====  =======  ======  ========  ======================  =================
Row  Instance                            Cell               Read %  Read cycles  Write %  Write cycles  rclk    wclk    Data   Leakage  Array   Total mW  Clocks at enable share  Bus pins left out
===  ==================================  =================  ======  ===========  =======  ============  ======  ======  =====  =======  ======  ========  ======================  =================
R1   tap_ram[0].u_ram/u_macro            fakeregfile_32x46  49.6    1667         49.9     1677          3.305   3.305   0.065  0.129    3.000   9.804     3.288                   0.397
R2   tap_ram[1].u_ram/u_macro            fakeregfile_32x46  99.8    3353         49.8     1673          3.305   3.305   0.026  0.129    3.000   9.764     4.944                   0.397
R3   tap_ram[2].u_ram/u_macro            fakeregfile_32x46  99.8    3353         49.8     1673          3.305   3.305   0.025  0.129    3.000   9.764     4.944                   0.394
R4   tap_ram[3].u_ram/u_macro            fakeregfile_32x46  99.8    3353         49.8     1673          3.305   3.305   0.026  0.129    3.000   9.765     4.944                   0.398
R5   tap_ram[4].u_ram/u_macro            fakeregfile_32x46  99.7    3350         49.8     1673          3.305   3.305   0.025  0.129    3.000   9.764     4.941                   0.395
R6   tap_ram[5].u_ram/u_macro            fakeregfile_32x46  99.7    3350         49.8     1673          3.305   3.305   0.026  0.129    3.000   9.764     4.941                   0.396
R7   u_subbank/sub_ram[0].u_ram/u_macro  fakeregfile_64x64  22.4    753          23.8     800           3.305   3.305   0.017  0.129    3.000   9.755     1.527                   0.267
R8   u_subbank/sub_ram[1].u_ram/u_macro  fakeregfile_64x64  22.4    753          23.8     800           3.305   3.305   0.019  0.129    3.000   9.758     1.527                   0.278
     all register files                                                                                 26.440  26.440  0.228  1.031    24.000  78.139    31.057                  2.922
===  ==================================  =================  ======  ===========  =======  ============  ======  ======  =====  =======  ======  ========  ======================  =================

Clock gates, window

===  ==============================================  ======  =====  =====  =====  ========  ============  ===========  =======  =======
Row  Gate                                            Open %  ENA %  Flops  Inner  Change %  Max change %  Flop CLK mW  Tree mW  Gate mW
===  ==============================================  ======  =====  =====  =====  ========  ============  ===========  =======  =======
G1   u_farrow/u_cg/u_icg                             97.6    97.6   4564   0      9.4       81.3          6.529        5.587    0.002
G2   u_fft/u_cg/u_icg                                99.8    99.8   1353   0      40.6      99.2          1.914        1.879    0.002
G3   u_output/u_cg/u_icg                             87.7    87.7   270    0      24.6      64.7          0.343        0.339    0.002
G4   stage[0].u_stage/u_cg/u_icg                     99.8    99.8   228    0      34.7      99.8          0.326        0.310    0.002
G5   stage[1].u_stage/u_cg/u_icg                     99.8    99.8   228    0      35.0      99.7          0.326        0.309    0.002
G6   stage[2].u_stage/u_cg/u_icg                     99.7    99.8   228    0      36.2      99.7          0.325        0.309    0.002
G7   stage[3].u_stage/u_cg/u_icg                     99.7    99.7   228    0      36.3      99.7          0.325        0.303    0.002
G8   stage[4].u_stage/u_cg/u_icg                     99.7    99.7   228    0      35.0      99.7          0.325        0.308    0.002
G9   stage[5].u_stage/u_cg/u_icg                     99.6    99.7   188    0      31.8      99.6          0.270        0.259    0.002
G10  u_samples/u_cg/u_icg                            25.0    25.0   736    0      12.8      14.6          0.258        0.194    0.001
G11  u_subbank/slot[0].u_filter/u_cg_run/u_icg       52.1    52.1   310    0      20.6      28.7          0.228        0.249    0.002
G12  u_subbank/slot[1].u_filter/u_cg_run/u_icg       52.1    52.1   310    0      21.1      28.9          0.228        0.259    0.002
G13  u_subbank/u_fft8/u_cg/u_icg                     21.9    21.9   572    0      7.2       10.4          0.184        0.214    0.001
G14  u_subbank/slot[0].u_filter/u_cg_read/u_icg      57.3    57.3   64     0      16.2      22.8          0.052        0.059    0.002
G15  u_subbank/slot[1].u_filter/u_cg_read/u_icg      57.3    57.3   64     0      16.5      23.8          0.052        0.061    0.002
G16  u_config/entry[3].u_entry_gate/u_icg            6.1     6.1    422    0      0.0       0.0           0.039        0.042    0.001
G17  u_config/entry[0].u_entry_gate/u_icg            3.1     3.1    422    0      0.0       0.0           0.020        0.020    0.001
G18  u_config/entry[1].u_entry_gate/u_icg            3.1     3.1    422    0      0.0       0.0           0.020        0.020    0.001
G19  u_config/entry[2].u_entry_gate/u_icg            3.1     3.1    422    0      0.0       0.0           0.020        0.021    0.001
G20  u_subbank/u_cg/u_icg                            11.9    11.9   36     0      4.9       6.5           0.006        0.007    0.001
G21  u_output/entry[0].u_cg/u_icg                    0.7     0.7    55     0      0.3       0.5           0.001        0.001    0.000
G22  u_output/entry[10].u_cg/u_icg                   0.7     0.7    55     0      0.2       0.5           0.001        0.001    0.000
G23  u_output/entry[11].u_cg/u_icg                   0.7     0.7    55     0      0.2       0.5           0.001        0.001    0.000
G24  u_output/entry[12].u_cg/u_icg                   0.7     0.7    55     0      0.1       0.4           0.001        0.001    0.000
G25  u_output/entry[13].u_cg/u_icg                   0.7     0.7    55     0      0.2       0.4           0.001        0.001    0.000
G26  u_output/entry[14].u_cg/u_icg                   0.7     0.7    55     0      0.1       0.4           0.001        0.001    0.000
G27  u_output/entry[15].u_cg/u_icg                   0.7     0.7    55     0      0.2       0.5           0.001        0.001    0.000
G28  u_output/entry[1].u_cg/u_icg                    0.7     0.7    55     0      0.2       0.4           0.001        0.001    0.000
G29  u_output/entry[2].u_cg/u_icg                    0.7     0.7    55     0      0.2       0.4           0.001        0.001    0.000
G30  u_output/entry[3].u_cg/u_icg                    0.7     0.7    55     0      0.2       0.5           0.001        0.001    0.000
G31  u_output/entry[4].u_cg/u_icg                    0.7     0.7    55     0      0.2       0.5           0.001        0.001    0.000
G32  u_output/entry[5].u_cg/u_icg                    0.7     0.7    55     0      0.2       0.5           0.001        0.001    0.000
G33  u_output/entry[6].u_cg/u_icg                    0.7     0.7    55     0      0.2       0.5           0.001        0.001    0.000
G34  u_output/entry[7].u_cg/u_icg                    0.7     0.7    55     0      0.2       0.4           0.001        0.001    0.000
G35  u_output/entry[8].u_cg/u_icg                    0.7     0.7    55     0      0.2       0.5           0.001        0.001    0.000
G36  u_output/entry[9].u_cg/u_icg                    0.7     0.7    55     0      0.1       0.5           0.001        0.001    0.000
G37  u_config/register[0].u_pending_gate/u_icg       0.0     0.0    24     0      0.0       0.0           0.000        0.000    0.000
G38  u_config/register[0].u_staging_gate/u_icg       0.0     0.0    24     0      0.0       0.0           0.000        0.000    0.000
G39  u_config/register[10].u_pending_gate/u_icg      0.0     0.0    24     0      0.0       0.0           0.000        0.000    0.000
G40  u_config/register[10].u_staging_gate/u_icg      0.0     0.0    24     0      0.0       0.0           0.000        0.000    0.000
G41  u_config/register[11].u_pending_gate/u_icg      0.0     0.0    24     0      0.0       0.0           0.000        0.000    0.000
G42  u_config/register[11].u_staging_gate/u_icg      0.0     0.0    24     0      0.0       0.0           0.000        0.000    0.000
G43  u_config/register[12].u_pending_gate/u_icg      0.0     0.0    24     0      0.0       0.0           0.000        0.000    0.000
G44  u_config/register[12].u_staging_gate/u_icg      0.0     0.0    24     0      0.0       0.0           0.000        0.000    0.000
G45  u_config/register[13].u_pending_gate/u_icg      0.0     0.0    24     0      0.0       0.0           0.000        0.000    0.000
G46  u_config/register[13].u_staging_gate/u_icg      0.0     0.0    24     0      0.0       0.0           0.000        0.000    0.000
G47  u_config/register[14].u_pending_gate/u_icg      0.0     0.0    24     0      0.0       0.0           0.000        0.000    0.000
G48  u_config/register[14].u_staging_gate/u_icg      0.0     0.0    24     0      0.0       0.0           0.000        0.000    0.000
G49  u_config/register[15].u_pending_gate/u_icg      0.0     0.0    24     0      0.0       0.0           0.000        0.000    0.000
G50  u_config/register[15].u_staging_gate/u_icg      0.0     0.0    24     0      0.0       0.0           0.000        0.000    0.000
G51  u_config/register[16].u_pending_gate/u_icg      0.0     0.0    16     0      0.0       0.0           0.000        0.000    0.000
G52  u_config/register[16].u_staging_gate/u_icg      0.0     0.0    16     0      0.0       0.0           0.000        0.000    0.000
G53  u_config/register[17].u_pending_gate/u_icg      0.0     0.0    10     0      0.0       0.0           0.000        0.000    0.000
G54  u_config/register[17].u_staging_gate/u_icg      0.0     0.0    10     0      0.0       0.0           0.000        0.000    0.000
G55  u_config/register[18].u_pending_gate/u_icg      0.0     0.0    12     0      0.0       0.0           0.000        0.000    0.000
G56  u_config/register[18].u_staging_gate/u_icg      0.0     0.0    12     0      0.0       0.0           0.000        0.000    0.000
G57  u_config/register[1].u_pending_gate/u_icg       0.1     0.1    24     0      0.0       0.0           0.000        0.000    0.000
G58  u_config/register[1].u_staging_gate/u_icg       0.0     0.0    24     0      0.0       0.0           0.000        0.000    0.000
G59  u_config/register[2].u_pending_gate/u_icg       0.0     0.0    24     0      0.0       0.0           0.000        0.000    0.000
G60  u_config/register[2].u_staging_gate/u_icg       0.0     0.0    24     0      0.0       0.0           0.000        0.000    0.000
G61  u_config/register[3].u_pending_gate/u_icg       0.0     0.0    24     0      0.0       0.0           0.000        0.000    0.000
G62  u_config/register[3].u_staging_gate/u_icg       0.0     0.0    24     0      0.0       0.0           0.000        0.000    0.000
G63  u_config/register[4].u_pending_gate/u_icg       0.0     0.0    24     0      0.0       0.0           0.000        0.000    0.000
G64  u_config/register[4].u_staging_gate/u_icg       0.0     0.0    24     0      0.0       0.0           0.000        0.000    0.000
G65  u_config/register[5].u_pending_gate/u_icg       0.1     0.1    24     0      0.0       0.0           0.000        0.000    0.000
G66  u_config/register[5].u_staging_gate/u_icg       0.0     0.0    24     0      0.0       0.0           0.000        0.000    0.000
G67  u_config/register[6].u_pending_gate/u_icg       0.0     0.0    24     0      0.0       0.0           0.000        0.000    0.000
G68  u_config/register[6].u_staging_gate/u_icg       0.0     0.0    24     0      0.0       0.0           0.000        0.000    0.000
G69  u_config/register[7].u_pending_gate/u_icg       0.0     0.0    24     0      0.0       0.0           0.000        0.000    0.000
G70  u_config/register[7].u_staging_gate/u_icg       0.0     0.0    24     0      0.0       0.0           0.000        0.000    0.000
G71  u_config/register[8].u_pending_gate/u_icg       0.0     0.0    24     0      0.0       0.0           0.000        0.000    0.000
G72  u_config/register[8].u_staging_gate/u_icg       0.0     0.0    24     0      0.0       0.0           0.000        0.000    0.000
G73  u_config/register[9].u_pending_gate/u_icg       0.0     0.0    24     0      0.0       0.0           0.000        0.000    0.000
G74  u_config/register[9].u_staging_gate/u_icg       0.0     0.0    24     0      0.0       0.0           0.000        0.000    0.000
G75  u_subbank/output_job[0].u_cg/u_icg              0.7     0.7    16     0      0.0       0.0           0.000        0.000    0.000
G76  u_subbank/output_job[1].u_cg/u_icg              0.7     0.7    16     0      0.0       0.0           0.000        0.000    0.000
G77  u_subbank/slot[0].u_filter/entry[0].u_cg/u_icg  0.4     0.4    32     0      0.2       0.3           0.000        0.000    0.000
G78  u_subbank/slot[0].u_filter/entry[1].u_cg/u_icg  0.4     0.4    32     0      0.2       0.3           0.000        0.000    0.000
G79  u_subbank/slot[0].u_filter/entry[2].u_cg/u_icg  0.4     0.4    32     0      0.2       0.3           0.000        0.000    0.000
G80  u_subbank/slot[0].u_filter/entry[3].u_cg/u_icg  0.4     0.4    32     0      0.2       0.3           0.000        0.000    0.000
G81  u_subbank/slot[0].u_filter/entry[4].u_cg/u_icg  0.4     0.4    32     0      0.2       0.3           0.000        0.000    0.000
G82  u_subbank/slot[0].u_filter/entry[5].u_cg/u_icg  0.4     0.4    32     0      0.2       0.3           0.000        0.000    0.000
G83  u_subbank/slot[0].u_filter/entry[6].u_cg/u_icg  0.4     0.4    32     0      0.2       0.3           0.000        0.000    0.000
G84  u_subbank/slot[0].u_filter/entry[7].u_cg/u_icg  0.4     0.4    32     0      0.2       0.2           0.000        0.000    0.000
G85  u_subbank/slot[0].u_filter/u_cg_job/u_icg       0.7     0.7    23     0      0.1       0.7           0.000        0.000    0.000
G86  u_subbank/slot[1].u_filter/entry[0].u_cg/u_icg  0.4     0.4    32     0      0.1       0.3           0.000        0.000    0.000
G87  u_subbank/slot[1].u_filter/entry[1].u_cg/u_icg  0.4     0.4    32     0      0.1       0.2           0.000        0.000    0.000
G88  u_subbank/slot[1].u_filter/entry[2].u_cg/u_icg  0.4     0.4    32     0      0.1       0.3           0.000        0.000    0.000
G89  u_subbank/slot[1].u_filter/entry[3].u_cg/u_icg  0.4     0.4    32     0      0.1       0.3           0.000        0.000    0.000
G90  u_subbank/slot[1].u_filter/entry[4].u_cg/u_icg  0.4     0.4    32     0      0.1       0.3           0.000        0.000    0.000
G91  u_subbank/slot[1].u_filter/entry[5].u_cg/u_icg  0.4     0.4    32     0      0.1       0.3           0.000        0.000    0.000
G92  u_subbank/slot[1].u_filter/entry[6].u_cg/u_icg  0.4     0.4    32     0      0.1       0.3           0.000        0.000    0.000
G93  u_subbank/slot[1].u_filter/entry[7].u_cg/u_icg  0.4     0.4    32     0      0.1       0.2           0.000        0.000    0.000
G94  u_subbank/slot[1].u_filter/u_cg_job/u_icg       0.7     0.7    23     0      0.1       0.7           0.000        0.000    0.000
===  ==============================================  ======  =====  =====  =====  ========  ============  ===========  =======  =======

Gates open over 50% of cycles whose flops change on under 20% on average, window

===  ==========================================  ======  ========  ============  =====  ===========  =======  ===============  ============
Row  Gate                                        Open %  Change %  Max change %  Flops  Flop CLK mW  Tree mW  Flops under 20%  Their CLK mW
===  ==========================================  ======  ========  ============  =====  ===========  =======  ===============  ============
G1   u_farrow/u_cg/u_icg                         97.6    9.4       81.3          4564   6.529        5.587    3675             5.309
G14  u_subbank/slot[0].u_filter/u_cg_read/u_icg  57.3    16.2      22.8          64     0.052        0.059    39               0.032
G15  u_subbank/slot[1].u_filter/u_cg_read/u_icg  57.3    16.5      23.8          64     0.052        0.061    32               0.026
===  ==========================================  ======  ========  ============  =====  ===========  =======  ===============  ============

Registers behind gates open over 90% of cycles, the 15 with the most clock-pin power, window

===  ====  ==============================================  =====  ========  ========  ============  ======
Row  Gate  Register                                        Flops  Hold mux  Change %  Max change %  CLK mW
===  ====  ==============================================  =====  ========  ========  ============  ======
H1   G1    u_farrow/u_history/word[][]$_DFFE_PP_           1536   yes       0.4       0.9           2.135
H2   G1    u_farrow/accumulator[][]$_DFFE_PP_              384    yes       0.1       3.0           0.572
H3   G2    u_fft/u_first/line[]$_DFF_P_                    270    no        49.3      50.7          0.378
H4   G1    u_farrow/side_chain[]$_DFF_P_                   208    no        4.9       36.6          0.306
H5   G1    u_farrow/mu_chain[]$_DFF_P_                     180    no        3.5       12.9          0.267
H6   G2    u_fft/u_second/line[]$_DFF_P_                   126    no        48.8      50.9          0.177
H7   G1    u_farrow/b_chain[]$_DFF_P_                      128    no        45.4      47.8          0.176
H8   G2    u_fft/u_third/line[]$_DFF_P_                    54     no        49.5      51.4          0.076
H9   G1    u_farrow/u_history/u_select2/select2[]$_DFF_P_  48     no        1.8       2.1           0.072
H10  G1    u_farrow/u_history/u_select2/select0[]$_DFF_P_  48     no        1.8       2.1           0.072
H11  G1    u_farrow/u_history/u_select2/select1[]$_DFF_P_  48     no        1.8       2.1           0.072
H12  G1    u_farrow/u_history/u_select1/select0[]$_DFF_P_  48     no        1.8       2.1           0.072
H13  G1    u_farrow/u_history/u_select1/select2[]$_DFF_P_  48     no        1.8       2.1           0.072
H14  G1    u_farrow/u_history/u_select1/select1[]$_DFF_P_  48     no        1.8       2.1           0.072
H15  G1    u_farrow/u_history/u_select3/select0[]$_DFF_P_  48     no        1.8       2.1           0.072
===  ====  ==============================================  =====  ========  ========  ============  ======

Flops behind no gate, by share of cycles that load new data, window

===  =================  =====  =========  ======  ======  ========  ======  ======  ================
Row  Unit               Flops  under 10%  10-25%  25-50%  over 50%  Mean %  CLK mW  CLK mW under 25%
===  =================  =====  =========  ======  ======  ========  ======  ======  ================
F1   u_capture          181    3          1       66      111       49.0    0.255   0.006
F2   u_subbank          115    82         9       18      6         10.4    0.166   0.132
F3   u_router           103    62         16      18      7         14.6    0.153   0.118
F4   u_samples          60     36         4       11      9         21.6    0.088   0.060
F5   u_farrow           31     0          13      0       18        58.0    0.044   0.018
F6   u_config           23     23         0       0       0         0.8     0.035   0.035
F7   u_output           14     8          2       0       4         18.0    0.020   0.015
F8   u_reset            11     11         0       0       0         0.0     0.017   0.017
     all ungated flops  538    225        45      113     155       27.8    0.778   0.401
===  =================  =====  =========  ======  ======  ========  ======  ======  ================

Totals side by side

===  =====================================  =========  ============
Row  Class                                  window mW  whole-run mW
===  =====================================  =========  ============
T1   register-file clock pins (rclk, wclk)  52.880     52.872
T2   register-file data pins and read nets  0.228      0.170
T3   register-file arrays (macro_mw)        24.000     24.000
T4   clock-tree buffers and inverters       12.983     10.681
T5   clock gates (ICG)                      0.062      0.061
T6   flop clock pins                        12.581     10.067
T7   flop data, outputs and output nets     6.066      4.762
T8   logic and signal buffers               15.069     11.567
T9   leakage                                1.324      1.330
T10  total with arrays                      125.191    115.510
T11  report_power total                     101.189    91.511
T12  Liberty bus-pin power left out         2.922      2.215
===  =====================================  =========  ============

Units side by side

===  ==================================  =========  ============
Row  Unit                                window mW  whole-run mW
===  ==================================  =========  ============
V1   clock tree (top level)              12.813     10.511
V2   u_farrow                            11.397     8.872
V3   tap_ram[0].u_ram/u_macro            9.804      9.786
V4   tap_ram[3].u_ram/u_macro            9.765      9.757
V5   tap_ram[5].u_ram/u_macro            9.764      9.757
V6   tap_ram[1].u_ram/u_macro            9.764      9.757
V7   tap_ram[4].u_ram/u_macro            9.764      9.757
V8   tap_ram[2].u_ram/u_macro            9.764      9.757
V9   u_subbank/sub_ram[1].u_ram/u_macro  9.758      9.752
V10  u_subbank/sub_ram[0].u_ram/u_macro  9.755      9.751
V11  u_fft                               6.153      4.734
V12  u_subbank                           3.809      3.104
V13  stage[2].u_stage                    1.415      1.077
V14  stage[3].u_stage                    1.410      1.074
V15  stage[1].u_stage                    1.396      1.062
V16  stage[0].u_stage                    1.385      1.054
V17  stage[4].u_stage                    1.379      1.050
V18  u_output                            1.343      1.083
V19  stage[5].u_stage                    1.174      0.895
V20  u_samples                           0.973      0.778
V21  top-level signal buffers            0.756      0.617
V22  u_config                            0.650      0.628
V23  u_capture                           0.595      0.548
V24  u_router                            0.377      0.324
V25  u_reset                             0.017      0.017
V26  tap_ram[0].u_ram                    0.011      0.008
V27  tap_ram[1].u_ram                    0.000      0.000
V28  tap_ram[2].u_ram                    0.000      0.000
V29  tap_ram[3].u_ram                    0.000      0.000
V30  tap_ram[4].u_ram                    0.000      0.000
V31  tap_ram[5].u_ram                    0.000      0.000
===  ==================================  =========  ============

What the tables show
--------------------

The register files take 78.1 mW of the window's 125.2 mW, and 52.9 mW of
that is their clock pins (C1), which the Liberty charges on every edge
whether or not the file reads or writes. Five tap files read on 99.7 to 99.8%
of cycles but write on 49.8%, ``tap_ram[0]`` reads and writes on about 50%,
and the two sub-bank files read on 22.4% and write on 23.8% (R1 to R8). If
each clock pulsed only on enabled cycles, the clock pins would draw
31.1 mW instead of 52.9 mW; this is a linear estimate from the R rows, not
a measurement.

The Farrow stage's gate G1 is open on 97.6% of cycles, while its 4,564 flops
change on 9.4% of cycles on average; 3,675 of them change on under 20% and
carry 5.31 mW of clock-pin power, with 5.59 mW in the tree behind G1. No
gate is open over 50% while its busiest flop changes on under 20% of cycles.
By register (H rows), the 1,536 flops of the Farrow history words (H1) and
the 384 of the channel accumulators (H2) load through a hold multiplexer and
change on 0.4% and 0.1% of cycles, while G1 clocks them on 97.6%; their
clock pins draw 2.135 mW and 0.572 mW. The 538 flops behind no gate draw
0.778 mW at their clock pins, 0.401 mW of it in the 270 that load new data
on under 25% of cycles (F rows). Over the whole run (3,718.6 ns, against the
window's 2,734.4 ns) every figure tied to traffic is lower: 115.5 mW against
125.2 mW (T10).

What was not measured
---------------------

* The Liberty prices the bus pins of the register files (addresses, write
  data, mask) at 0.013 pJ a transition, but OpenSTA charges internal power
  on scalar pins only, so sign-off and this table leave it out. By the
  Liberty it is 2.922 mW in the window (T12), in no total here.
* Glitch power: the activity comes from a simulation without cell delays.
* A flop's change share counts toggles of ``QN``, so a load of the same
  value counts as idle, and a gate's change share is the mean over its
  flops. The share of cycles on which any flop behind a gate changes is at
  least the Max change column and is not measured, so the gate rows say
  which flops could sit behind a narrower gate, not how often G1 could
  close.
* ``report_power``'s own groups have no clock group, since the power
  session has no clock; the classes come from the clock-network walk.
* The unit rows give clock-tree buffers to the top level (U1) unless the
  flow named them inside a unit; 18 such buffers are in C4 but in their
  units' rows.

Bad input
---------

``make -f scripts/checks.mk test-power-table`` runs the measurement on
``tests/cases/power_table_truncated.tcl``, the first 12 lines of the
window's activity file without the loop that applies it. It failed as
expected, with exit status 1:

.. code-block:: text

   power_table: 03:42:03 activity annotates 0 of 313384 pins (0.00%)
   FAIL: activity annotates 0.00% of the pins; 313384 have none (see .../tests/power_table/unannotated.txt)
   power_table: FAIL

Release 1.1's gated RTL at global route (estimate)
--------------------------------------------------

Run gfix-220 (runs/gfix-220.rst) was not routed to the end, so sign-off has
not measured its power. The same script gives an estimate on its global
route: ``scripts/power_table.tcl`` with ``CHECK_PARASITICS=global_route``
estimates the wires from the global-route guides with the flow's layer
values, in place of reading an extraction. The activity is that of a
``signoff run --only power --out build/so-grt-power`` on gfix-220's
``5_1_grt.odb`` (the same window), whose own power step then stopped for
want of routed wires. ``FLOW_BUILD`` below names gfix-220's build folder.

.. code-block:: text

   make -f scripts/checks.mk power-table CHECKS_THREADS=3 \
     CHECKS_ODB=$FLOW_BUILD/results/asap7/pasilla_chz/base/5_1_grt.odb \
     CHECKS_SPEF= CHECKS_PARASITICS=global_route \
     CHECKS_ACTIVITY=build/so-grt-power/activity/activity.tcl \
     CHECKS_BUILD=build/power/gfix-grt \
     CHECKS_POWER_LABEL=gfix-220-global-route \
     CHECKS_POWER_COMPARE=build/power/window/power_table

It passed its own checks (instances against ``report_power`` 0.002%, traced
internal power 0.046%, every register file's pin split 0.000%) and read
91.837 mW. Run on ``3_place.odb``, which has no guides, the option failed
as it should (``has no global-route guides``, exit status 1). Against
release 1.0's window table (column "1.0"), in mW:

.. list-table::
   :header-rows: 1

   * - class
     - 1.0 (tw-220-eco2, extraction)
     - gfix-220 (global-route estimate)
   * - register-file clock pins (C1)
     - 52.880
     - 22.810
   * - register-file data pins and read nets (C2)
     - 0.228
     - 0.325
   * - register-file arrays (C3)
     - 24.000
     - 24.000
   * - clock-tree buffers and inverters (C4)
     - 12.983
     - 11.329
   * - clock gates (C5)
     - 0.062
     - 0.257
   * - flop clock pins (C6)
     - 12.581
     - 9.933
   * - flop data, outputs and output nets (C7)
     - 6.066
     - 6.260
   * - logic and signal buffers (C8)
     - 15.069
     - 15.600
   * - leakage (C9)
     - 1.324
     - 1.324
   * - total
     - 125.191
     - 91.837

The register files' clocks (fix 1 of the job, rows R1 to R8 above): each
tap RAM's read and write clocks now run on 49.6 to 49.9% of the window's
cycles and each sub-bank RAM's on 22.4% (read) and 23.8% (write), and the
eight register files' clock pins draw 22.81 mW where they drew 52.88 mW.

The flop gating (fix 2; figures from the two tables' clock-gate rows):

.. list-table::
   :header-rows: 1

   * - figure
     - 1.0
     - gfix-220
   * - clock gates, of them with flops behind them
     - 94, 94
     - 174, 158 (16 in front of register-file pins)
   * - flops behind a gate
     - 13,609
     - 12,937
   * - mean open share of their gates, weighted by flops
     - 59.9%
     - 43.6%
   * - flops behind no gate
     - 538 (mean load share 27.8%)
     - 1,210 (mean load share 14.9%)
   * - clock-pin power of flops behind gates, and of the tree behind them
     - 11.806 and 10.765
     - 8.121 and 7.987

The 48 history words (1,536 flops, loaded on 0.4% of cycles) moved from
the Farrow gate G1, open on 97.6% of cycles, to gates of their own, and the
16 channels' accumulators (384 flops) to theirs. 703 other Farrow flops
(mean load share 7.0%, 1.06 mW of clock pins) are now behind no gate, since
the history and accumulator gates sit on the free-running clock (c6d7eaa);
they are the largest row of ungated flops (F1) and a candidate for a gate.

Item 4 of the job, from the same estimate: the 1,292 hold buffers (all
BUFx2, RVT) draw 0.144 mW; the 19,088 SLVT cells leak 0.233 mW of the
1.324 mW of leakage at TT, so a change of threshold would gain at most
about 0.2 mW here; the clock tree's 1,711 BUFx12 draw 10.83 mW, most of C4,
and the 245 tree cells under the history word gates (240 of them BUFx12)
only 0.086 mW, since those gates are open on about 2% of cycles. None of these was changed.

Release 1.1's layout (fold-220-nostep)
--------------------------------------

The same script on release 1.1's final layout, with sign-off's activity of
its record run in the same window and the flow's final extraction of
variant ``eco3``:

.. code-block:: text

   make -f scripts/checks.mk power-table CHECKS_THREADS=3 \
     CHECKS_POWER_LABEL=fold-220-nostep \
     CHECKS_POWER_COMPARE=build/power/window/power_table

It passed its own checks (instances against ``report_power`` 0.002%, traced
internal power 0.046%, every register file's pin split 0.000%, classes and
units against sign-off's total 0.001%) and read 90.756 mW, as sign-off did
(``power_mw`` 90.756). In mW:

.. list-table::
   :header-rows: 1

   * - class
     - 1.0 (tw-220-eco2)
     - gfix-220 (global-route estimate)
     - 1.1 (fold-220-nostep)
   * - register-file clock pins (C1)
     - 52.880
     - 22.810
     - 22.810
   * - register-file data pins and read nets (C2)
     - 0.228
     - 0.325
     - 0.312
   * - register-file arrays (C3)
     - 24.000
     - 24.000
     - 24.000
   * - clock-tree buffers and inverters (C4)
     - 12.983
     - 11.329
     - 10.850
   * - clock gates (C5)
     - 0.062
     - 0.257
     - 0.258
   * - flop clock pins (C6)
     - 12.581
     - 9.933
     - 9.934
   * - flop data, outputs and output nets (C7)
     - 6.066
     - 6.260
     - 6.157
   * - logic and signal buffers (C8)
     - 15.069
     - 15.600
     - 15.112
   * - leakage (C9)
     - 1.324
     - 1.324
     - 1.323
   * - total
     - 125.191
     - 91.837
     - 90.756

The register files' clocks and the flop gating read as on the global-route
estimate: each tap RAM's clock pins draw 3.29 mW (1.64 mW at 49.6 to 49.9%
of cycles for each), each sub-bank RAM's 1.53 mW, and the eight files
48.15 mW with their arrays. The clock tree's buffers and inverters (2,674,
the tree stage's folded gates and the ECO's one slew buffer among them)
draw 10.85 mW, 2.13 mW less than release 1.0's, since the trees behind the
history word gates and the register-file gates toggle only when their
gates open. The global-route estimate was within 1.1 mW of the extracted
figure.
