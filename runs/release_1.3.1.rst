Release 1.3.1: power for the chip, the lock study pooled, the lock in full
==========================================================================

Release 1.3.1 hands off release 1.3's layout unchanged and adds three
things beside it: the block's power for the chip (``make power``), the lock
study's listed misses judged once on an extension fixed in advance (``make
lock-study``), and sign-off configurations that hold every release, 1.3
first, to the locked limits of the block's name. No RTL, constraint or
layout input changed, and the four final DEFs and both GDS files are the
same files as in release 1.3 (checksums at the end).

The release run
---------------

A clean checkout of ``fc7a749`` with an empty ``build/`` (a link to an
empty folder under ``/var/cache``) built the four layouts, ran the lock
study beside the build, and was then moved to ``c048276`` for the rest.
The commits in between rename and move the sign-off configurations, key the
pending rows and add the records of 1.0 to 1.2; none is a layout input, and
the build stages found nothing to redo. Wall times, on 15 cores, with CI
running beside part of ``make signoff`` at lower priority:

.. list-table::
   :header-rows: 1

   * - step
     - commit
     - result
     - wall time
   * - ``make gds-1.0 gds-1.1 gds-1.2 gds-1.3 lock-tree``
     - ``fc7a749``
     - the four layouts from an empty build folder (exit 0)
     - 801 s
   * - move to ``c048276``
     - ``fc7a749``
     - fast-forward, no layout input changed (exit 0)
     - 1 s
   * - ``make lock-study``
     - ``fc7a749``
     - 35 of 35 rows meet, pooled (exit 0)
     - 3,966 s
   * - ``make signoff``
     - ``c048276``
     - 1.0 PASS, 1.1 PASS, 1.2 OPEN, 1.3 OPEN; own checks, power and fault cases pass (exit 0)
     - 7,485 s
   * - ``make handoff``
     - ``c048276``
     - views written and read back (exit 0)
     - 7 s
   * - ``make handoff-fault antenna-figures-fault``
     - ``c048276``
     - each check fails on its bad copy (exit 0)
     - 15 s
   * - ``make handoff-slack``
     - ``c048276``
     - slack from the views beside sign-off's (exit 0)
     - 53 s
   * - ``make handoff-compare``
     - ``c048276``
     - 1.3 beside 1.2 (exit 0)
     - 310 s
   * - ``make handoff-compare-fault``
     - ``c048276``
     - the moved pin is found (exit 0)
     - 6 s
   * - ``make port-slack``
     - ``c048276``
     - input budgets with the diodes (exit 0)
     - 48 s
   * - ``signoff run signoff/soqpsk_demod_spare.toml --release``
     - ``c048276``
     - FAIL on TM2.c alone (exit 1)
     - 1,317 s

Configuration names and the lock
--------------------------------

Sign-off's lock check compares the project's copies with the locked files
and, for a configuration whose name or file name has a locked limits file,
checks that the configuration includes it. Release 1.3 had been named
``soqpsk_demod-1.3`` in ``signoff/soqpsk_demod_spare.toml``, so its lock line
read "1 of 1 items": no locked limits file has that name or that file's
name. The record of a name holds one layout's figures, and 1.3 has 224
excepted endpoints against the 218 of 1.0 to 1.2, so the names could not
simply be shared.

The released layout now signs off as ``soqpsk_demod`` and holds the
block's record: the rows that its whole ``--record`` run had written under
the old name on the release 1.3 build, carried over to the new name
(``60a5abe``). Releases 1.0 to 1.2 are
named ``soqpsk_demod-1.0`` to ``soqpsk_demod-1.2``. A first run of
``--only lock`` showed that 1.0, whose file is ``signoff/soqpsk_demod.toml``,
still read "2 of 2" under its new name, while 1.1 and 1.2 read "1 of 1": the
check reads the locked limits of the file's name as well. Their files
therefore moved to ``signoff/release_1.1/soqpsk_demod.toml`` and
``signoff/release_1.2/soqpsk_demod.toml`` (``75165a1``), and all four
configurations read "2 of 2" (``--only lock`` on each, then the whole runs
below).

The same rule governs pending rows: a row's key matches a configuration's
name, or its file's name exactly, and a pattern matches names only. The
1.0 record run on the old rows noted "nothing fails under the pending row
soqpsk_demod:drc:rule/TM2.c", since that key covered 1.0 through its file's
name, and a trial with ``--only frozen,goals`` on 1.2 showed that
``soqpsk_demod_fill`` matched its file while ``soqpsk_demod_fil*`` did not.
The TM2.c rows are keyed ``soqpsk_demod_spare`` and
``soqpsk_demod_spare_extra`` (1.3's two files) and ``soqpsk_demod-1.2``
(1.2's name, which its extra-rules file shares), and the nets-rerouted row
``soqpsk_demod-1.2``. None covers 1.0 or 1.1.

The records of 1.0 to 1.2 come from whole ``--record`` runs of each
configuration on the release 1.3 build, before the files moved (so 1.1 and
1.2 read "1 of 1" there):

.. list-table::
   :header-rows: 1

   * - run
     - verdict
     - setup, slow
     - hold, fast
     - power
     - cell area
     - excepted endpoints
     - wall time
   * - ``soqpsk_demod-1.0``
     - PASS, 29 passed
     - +0.405 ns
     - +0.086 ns
     - 50.68 mW
     - 820,562 um2
     - 218
     - 1,292 s
   * - ``soqpsk_demod-1.1``
     - PASS, 30 passed
     - +0.409 ns
     - +0.084 ns
     - 50.66 mW
     - 821,511 um2
     - 218
     - 1,426 s
   * - ``soqpsk_demod-1.2``
     - OPEN (TM2.c, nets rerouted), 28 passed
     - +0.409 ns
     - +0.084 ns
     - 50.66 mW
     - 821,511 um2
     - 218
     - 1,877 s

``make signoff`` in the release run then read, with each configuration's
lock line:

.. code-block:: text

   signoff 1.6d: soqpsk_demod-1.0 (block, ihp-sg13g2); logs in build/signoff-full-1.0
   PASS  lock         2 of 2 items passed, 0 s
   SIGNOFF PASS soqpsk_demod-1.0: 30 passed; not applicable: frozen, rebuilt, levels, faults
   signoff 1.6d: soqpsk_demod-1.1 (block, ihp-sg13g2); logs in build/signoff-full-1.1
   PASS  lock         2 of 2 items passed, 0 s
   SIGNOFF PASS soqpsk_demod-1.1: 31 passed; not applicable: rebuilt, levels, faults
   signoff 1.6d: soqpsk_demod-1.2 (block, ihp-sg13g2); logs in build/signoff-full-1.2
   PASS  lock         2 of 2 items passed, 0 s
   SIGNOFF OPEN soqpsk_demod-1.2 (not signed off): 29 passed; open: drc, goals; not applicable: rebuilt, levels, faults
   signoff 1.6d: soqpsk_demod (block, ihp-sg13g2); logs in build/signoff-full
   PASS  lock         2 of 2 items passed, 0 s
   SIGNOFF OPEN soqpsk_demod (not signed off): 30 passed; open: drc; not applicable: rebuilt, levels, faults

Release 1.0 and 1.1 are signed off. Release 1.2 is OPEN on TM2.c and on
the goal of no rerouted net, and release 1.3 on TM2.c, each a ``tool:``
row, tried again here with sign-off 1.6d and unchanged. The release run of
1.3's configuration, where nothing may be open:

.. code-block:: text

   signoff 1.6d: soqpsk_demod (block, ihp-sg13g2); logs in build/signoff-release
   PASS  lock         2 of 2 items passed, 0 s
   FAIL  drc          3 of 4 items passed, 1308 s
           fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (945.00, 472.50) in soqpsk_demod [open: tool: sign-off holds the block to the kit's chip-level TM2.c (global TopMetal2 density at least 25%), though the specification and the locked limits (routing top_layer and top_supply_layer TopMetal1) leave TopMetal2 over the block to the chip's grid; the block draws nothing on TopMetal2 (0.00% in sign-off's density report), and the chip's grid and fill answer for it]
   SIGNOFF FAIL soqpsk_demod (not signed off): 30 passed; failed: drc; not applicable: rebuilt, levels, faults

Power
-----

``make power`` (part of ``make signoff``) reads sign-off's parasitics of
each corner and its activity of the workload from the run of 1.3's
configuration, and times and powers the final DEF in openroad, one session
for each corner and mode (``scripts/power_report.tcl``). Scan shift takes
its activity from ``scripts/scan_shift_activity``: the netlist is filled
through all eight chains with random bits at 25 MHz, its nets are dumped
for the next 1,000 shifts while every scan output is checked against the
bit that went in a chain length before, and ``scripts/vcd_activity.py``
turns the dump into each net's transition density and duty. The run
printed:

.. code-block:: text

   run              V    total internal   switch  leakage     seq    comb   clock  macro  I(VDD)  annot  (mW, mA, %)
   func_slow     1.08   41.488   26.275   15.164   0.0490  20.643  13.377   7.243  0.226   38.41  99.97
   func_typical  1.20   50.919   32.195   18.714   0.0109  25.026  16.577   9.045  0.272   42.43  99.97
   func_fast     1.32   62.296   39.479   22.793   0.0248  30.277  20.418  11.226  0.376   47.19  99.97
   shift_slow    1.08   17.181   11.587    5.544   0.0498   9.255   5.132   1.843  0.951   15.91  99.72
   shift_typical  1.20   20.687   13.865    6.811   0.0111  10.893   6.336   2.304  1.154   17.24  99.72
   shift_fast    1.32   25.435   17.154    8.256   0.0249  13.243   7.804   2.878  1.511   19.27  99.72
   leakage highest in run shift_slow: 0.0498 mW

The typical workload agrees with sign-off's own power check on the same
run: 50.919 mW against sign-off's 50.934 mW, where the registers (25.026
against 25.037 mW) and the SRAMs (0.272 against 0.274 mW) make the
difference. Activity reached 99.97% of the pins on the workload and 99.72%
in shift; the rest are clock and output ports and the spare cells' open
outputs. The shift dump had 32 nets unknown at its end, under the script's
bar of 1%.

By unit, on the typical workload (``scripts/power_summary.py``): the
registers, clock gates and SRAMs keep their hierarchy, each combinational
cell is charged to the units whose registers and SRAMs it feeds (walked
back from their inputs, split equally where several share it), and the
clock network is walked back from every clock pin through buffers,
inverters, mux data inputs and clock gates. Its 944 cells take 9.048 mW
against the report's clock group of 9.045 mW.

.. code-block:: text

   unit                          regs  reg mW  mem mW   cells logic mW clock mW   total  share
   u_equalizer                   1263   7.176   0.000   21496   10.530    0.000  17.705  34.8%
   clock network                    0   0.000   0.000       0    0.000    9.048   9.048  17.8%
   u_timing_recovery              684   4.403   0.000   10774    2.925    0.000   7.328  14.4%
   u_traceback                    886   4.434   0.272    4452    0.246    0.000   4.952   9.7%
   u_viterbi                      402   2.258   0.000    4690    1.080    0.000   3.339   6.6%
   u_matched_filter               414   2.411   0.000    2538    0.561    0.000   2.972   5.8%
   u_carrier_recovery             287   1.833   0.000    4377    0.924    0.000   2.757   5.4%
   u_lock_detect                  136   0.733   0.000     829    0.124    0.000   0.858   1.7%
   u_adc_fifo                     202   0.596   0.000     647    0.134    0.000   0.730   1.4%
   u_axi_regs                     458   0.387   0.000    2158    0.012    0.000   0.399   0.8%
   u_byte_output                   48   0.282   0.000     192    0.007    0.000   0.290   0.6%
   u_capture                      193   0.246   0.000     953    0.022    0.000   0.269   0.5%
   spare cells and port diodes     44   0.206   0.000       0    0.000    0.000   0.206   0.4%
   u_clock_reset                   14   0.060   0.000      22    0.000    0.000   0.060   0.1%
   output ports only                0   0.000   0.000     108    0.009    0.000   0.009   0.0%
   sum of instances 50.920 mW, report total 50.919 mW; clock network 944 cells, 9.048 mW against the report's Clock group 9.045 mW
   power_summary: PASS

Current density
~~~~~~~~~~~~~~~

``scripts/grid_current.py`` reads each segment's current from sign-off's
IR analysis of 1.3 (its ``ir`` folder), finds the width of the grid wire
that carries it in the final DEF, or the cuts of the via, and holds it to
the kit's limits ("SG13G2 Process Specification", section 2.15 "Maximum
Current Densities": 1 mA/um on Metal1 above 0.36 um, 2 mA/um on Metal2 to
Metal5 above 0.3 um, 15 mA/um on TopMetal1, 0.4 mA a cut on Via1 to Via4,
1.4 mA on TopVia1, for 11 years at 105 C):

.. code-block:: text

   layer            net   I max mA width/cuts      density        limit    use  place
   Metal1           VSS     0.0595    0.44 um  0.1353 mA/um       0.44 mA  13.5%  (1319.93, 646.38) grid wire
   Metal1 other     VSS     0.0547    0.16 um  0.3418 mA/um       0.36 mA  15.2%  (1338.35, 646.07) not on a grid wire, at the layer's minimum width
   Metal4 other     VSS     0.0036    0.20 um  0.0181 mA/um       0.60 mA   0.6%  (1387.38, 872.09) not on a grid wire, at the layer's minimum width
   Metal5           VSS     0.0021    1.80 um  0.0012 mA/um       3.60 mA   0.1%  (1767.30, 876.18) grid wire
   TopMetal1        VDD     0.0000    3.00 um  0.0000 mA/um      45.00 mA   0.0%  (595.50, 16.12) grid wire
   Via1             VSS     0.0596          7  0.0085 mA/cut  0.40 mA/cut   2.1%  (1312.76, 646.38) 7 cuts
   Via2             VSS     0.0596          7  0.0085 mA/cut  0.40 mA/cut   2.1%  (1313.70, 646.38) 7 cuts
   Via3             VSS     0.0596          7  0.0085 mA/cut  0.40 mA/cut   2.1%  (1313.70, 646.38) 7 cuts
   Via4             VSS     0.0596          7  0.0085 mA/cut  0.40 mA/cut   2.1%  (1313.70, 646.38) 7 cuts
   TopVia1          VSS     0.0596          3  0.0199 mA/cut  1.40 mA/cut   1.4%  (1313.70, 646.38) 3 cuts
   note: 68010 segments on Metal1 taken at the minimum width
   note: 2304 segments on Metal4 taken at the minimum width
   grid_current: PASS

The rails take 13.5% of their limit at the typical workload, about 15% at
the fast corner's current, which is 1.11 times the typical. The kit gives
no derating for 125 C. Segments that lie on no wire of the grid are taken
at the layer's minimum width, as a narrow line: 68,010 on Metal1, the
analysis's links from a rail to each cell's supply pin, and 2,304 on
Metal4, inside the survivor SRAMs' pins. The TopMetal1 straps carry no
current in the analysis, which holds them at the supply as the block's
pins.

Gating candidates
~~~~~~~~~~~~~~~~~

``scripts/gating_candidates.py`` looks for each register's enable in the
small cone in front of its data input: a net at whose one value the data
input equals the register's output for every value of the other inputs.
It takes the load fraction from that net's duty in sign-off's activity:

.. code-block:: text

   gating_candidates: 4987 functional registers (44 spare flops left out), 1039 behind the 18 clock gates, 3948 ungated
     clocks in the workload: adc_dclk 64.00 MHz, axi_clk 68.78 MHz, core_clk 137.55 MHz
     activity: 7813 of 7813 register and enable pins found (100.0%); 0 registers not measured
     enables (cone of the data input, up to 8 leaves and 6 levels):
       on one net 2626 (203 of them only with what the enable forces through the carries),
       on two nets 200, none 1113, tied input 9
       RTL enable ($_DFFE_, $_SDFFE_): 2810 of 2859 found, 49 missed; no RTL enable ($_DFF_, $_SDFF_): 16 of 1089 found with one
     load fraction: the share of time the enable sits at its load value, from its duty. A signal launched
       by the register's own clock holds for whole cycles in a zero-delay simulation, so this is the share
       of cycles; for a hold on two nets it is the sum of both nets' shares, an upper bound.
     candidates (ungated, load fraction < 0.5): 2600 registers in 691 enable groups
       check: 3 of 2826 registers with an enable change in more cycles than their load fraction
         u_axi_regs.u_axi_slave.read_address[3]$_SDFFE_PP0P_: changes in 0.0267 of cycles, load fraction 0.0244
         u_axi_regs.u_axi_slave.read_address[4]$_SDFFE_PP0P_: changes in 0.0267 of cycles, load fraction 0.0244
         u_axi_regs.u_axi_slave.read_pending$_SDFF_PP0_: changes in 0.0540 of cycles, load fraction 0.0507
       per clock: adc_dclk 165, axi_clk 100, core_clk 2335
       sequential power: 13.685 of 25.026 mW (54.7%; all 5031 flops, instance table)
       clock power: 8.721 of 20.923 mW (41.7%)
         a flop's clock pin: Liberty internal energy at a 50 ps edge plus C*V^2*f at 1.20 V
         clock power: the clock network's cells in the table plus every flop's clock-pin internal energy
       check: the 37 spare flops on ungated clocks (clock only) take 0.0419 pJ a cycle in the table, this estimate 0.0251 pJ
     saving with a sg13g2_slgcp_1 per enable group: 7.015 mW of flop clock pins less 2.070 mW for 691 gates = 4.945 mW (9.71% of the block's 50.92 mW)
       groups that pay for their gate: 668 (2577 registers), 4.963 mW (9.75%)
       a gate costs its clock pin every cycle and its output stage in load cycles
       left out: the clock tree's leaf wires and buffers, the hold feedback logic a gate makes redundant, and glitches

Its own check found three AXI registers whose output changes in slightly
more cycles than the duty of their enable, which comes from a port and so
is not a share of cycles. The flop clock-pin estimate gives the 37 spare
flops on ungated clocks 0.025 pJ a cycle against 0.042 pJ in the power
table, so the saving is likely larger than estimated.

Fault cases
~~~~~~~~~~~

``make power-faults`` shows each judging script failing on a bad input:

.. code-block:: text

   grid_current: FAIL, a segment is over its limit
   power_summary: FAIL, run shift_typical has activity on 58.16% of 358517 pins (at least 95%)
   gating_candidates: FAIL (cannot run): 0 of 4987 register and enable pins found in the activity file (0.0%, needs 95%)
   ERROR: build/flow/eq6/power/fault/shift/tb_scan_shift.sv:104: SHIFT FAIL: 274 scan output mismatches

Lock study
----------

The rule, written in the plan (Constants, "Extension of the long held-out
table") and committed in ``fc7a749`` before the run, took nine runs a row
of 300,000 bits on seed base 30000, pooled with the base-9000 run, each row
judged once. ``make lock-study`` ran once in this checkout (3,966 s with six
workers, beside the build). Its repeat of the base-9000 run printed that
run's table again, and the pooled verdicts:

.. code-block:: text

   case      channel    Eb/N0         first     extension        pooled    rate 95% bound  verdict
   cfree     awgn        none    0 of  1354    0 of 10412    0 of 11766   0.00%     0.03%  meets
   cfree     awgn       14 dB    0 of  1355    0 of 10408    0 of 11763   0.00%     0.03%  meets
   cfree     awgn       12 dB    0 of  1354    0 of 10404    0 of 11758   0.00%     0.03%  meets
   cfree     awgn       10 dB    0 of  1354    0 of 10422    0 of 11776   0.00%     0.03%  meets
   cfree     awgn        8 dB    0 of  1354    0 of 10404    0 of 11758   0.00%     0.03%  meets
   held      awgn        none    0 of   444    0 of   704    0 of  1148   0.00%     0.26%  meets
   held      awgn       14 dB    0 of   444    0 of   691    0 of  1135   0.00%     0.26%  meets
   held      awgn       12 dB    0 of   431    0 of   677    0 of  1108   0.00%     0.27%  meets
   held      awgn       10 dB    0 of   433    0 of   667    0 of  1100   0.00%     0.27%  meets
   held      awgn        8 dB    0 of   411    0 of   649    0 of  1060   0.00%     0.28%  meets
   held      workload    none    0 of   440    1 of   673    1 of  1113   0.09%     0.43%  meets
   held      workload   14 dB    0 of   428    0 of   678    0 of  1106   0.00%     0.27%  meets
   held      workload   12 dB    1 of   422    0 of   644    1 of  1066   0.09%     0.44%  meets
   held      workload   10 dB    2 of   425    1 of   642    3 of  1067   0.28%     0.73%  meets
   held      workload    8 dB    2 of   401    2 of   637    4 of  1038   0.39%     0.88%  meets
   locked    awgn        none    0 of  1356    0 of 10467    0 of 11823   0.00%     0.03%  meets
   locked    awgn       14 dB    0 of  1356    0 of 10467    0 of 11823   0.00%     0.03%  meets
   locked    awgn       12 dB    0 of  1356    0 of 10467    0 of 11823   0.00%     0.03%  meets
   locked    awgn       10 dB    0 of  1356    0 of 10467    0 of 11823   0.00%     0.03%  meets
   locked    awgn        8 dB    0 of  1356    4 of 10465    4 of 11821   0.03%     0.08%  meets
   locked    workload    none    0 of  1356    0 of 10467    0 of 11823   0.00%     0.03%  meets
   locked    workload   14 dB    0 of  1356    0 of 10467    0 of 11823   0.00%     0.03%  meets
   locked    workload   12 dB    0 of  1356    0 of 10467    0 of 11823   0.00%     0.03%  meets
   locked    workload   10 dB    0 of  1356    0 of 10467    0 of 11823   0.00%     0.03%  meets
   locked    workload    8 dB    0 of  1355    9 of 10466    9 of 11821   0.08%     0.13%  meets
   slip      awgn        none    0 of   345    0 of   498    0 of   843   0.00%     0.35%  meets
   slip      awgn       14 dB    0 of   340    1 of   508    1 of   848   0.12%     0.56%  meets
   slip      awgn       12 dB    0 of   333    0 of   504    0 of   837   0.00%     0.36%  meets
   slip      awgn       10 dB    0 of   307    0 of   480    0 of   787   0.00%     0.38%  meets
   slip      awgn        8 dB    0 of   314    0 of   452    0 of   766   0.00%     0.39%  meets
   slip      workload    none    0 of   427    0 of   741    0 of  1168   0.00%     0.26%  meets
   slip      workload   14 dB    1 of   431    1 of   700    2 of  1131   0.18%     0.56%  meets
   slip      workload   12 dB    0 of   436    0 of   699    0 of  1135   0.00%     0.26%  meets
   slip      workload   10 dB    1 of   417    0 of   680    1 of  1097   0.09%     0.43%  meets
   slip      workload    8 dB    0 of   413    0 of   653    0 of  1066   0.00%     0.28%  meets
   pooled: 35 of 35 rows bound their miss rate within 1% at 95%, 0 miss

All 35 rows meet their bar. The five rows that missed the bound on the
base-9000 run bound their rates at 0.43 to 0.88% pooled. The locked rows
miss 4 and 9 blocks of about 10,500 at 8 dB in the extension, where the
base-9000 run had none, and bound at 0.08% and 0.13%.

The extension judged 452 to 741 unlocked blocks a row, where the rule
expected 2,300 or more: a run's unlocked blocks do not grow with its length
(51 to 74 a run at 60,000 bits, 50 to 82 at 300,000). The pooled unlocked
rows hold 766 to 1,168 blocks, at which a true rate of 0.5% would bound at
1.0 to 1.2%. The verdicts stand as the rule defines them, on measured rates
of at most 0.39%, but the sample falls short of the aim the rule set, and
the plan says so.

Hand-off
--------

The hand-off views of 1.3 were written inside ``make signoff``, whose fill
bound reads the hand-off's parasitics, so the ``make handoff`` step found
them up to date. The views read back in both modes (``check_views: PASS``),
the abstract's antenna figures equal those of the final DEF
(``antenna_figures: PASS 163 signal ports: 99 with gates, 60 with a driver
only, 0 with wire only, 4 unused; every figure within 1e-05``), and the
spare map holds 528 spares, 176 tie cells and 98 port diodes. ``make
handoff-fault`` and ``make antenna-figures-fault`` failed on their bad
copies as they must. ``make handoff-slack`` set the views' slack beside
sign-off's:

.. code-block:: text

   mode   corner       setup  sign-off  diff_ps     hold  sign-off  diff_ps
   func   slow        +0.270    +0.423     -153   +0.339    +0.326      +13
   shift  slow       +21.272   +21.805     -533   +0.339    +0.326      +13
   func   typical     +2.423    +2.516      -93   +0.180    +0.177       +3
   shift  typical    +25.064   +25.362     -298   +0.180    +0.177       +3
   func   fast        +3.065    +3.103      -38   +0.080    +0.079       +1
   shift  fast       +27.219   +27.384     -165   +0.080    +0.079       +1

``make handoff-compare`` wrote 1.2's views and set 1.3's beside them, with
the same findings as in release 1.3: the abstract is equal but for the
antenna figures of the 98 pins with a diode, each mode's constraints differ
in one reference pin, and the timing models differ in most tables by more
than 0.5 ps. ``make handoff-compare-fault`` found the moved pin. ``make
port-slack`` gave the same input budgets as in release 1.3.

Power is carried by none of the views. The integration notes' table of
views says so view by view, and its Power section gives the figures of
``make power`` above.

Checksums
---------

.. code-block:: text

   7c72024e5740285f3e47a5ed97abd464d50b475f3ca56c0677cb3f56022397da  base/6_final.def
   adc268edf4a95cc93ed2c700bb6444eaf8e7c8795e1e555ace2f6943fb35a388  eco/6_final.def
   6fb0a95047f9315def9a313e82227ef43107dd94da1d70fc6c6249638efaa77b  lock/6_final.def
   db57b4dbd33c4360ef431a2d280b062c23a707ad5eaecf410dc984ec01223cb0  fill/6_final.def
   9fbd54457c96ae32f0ae16bf10b65cbaf6ac4a61c5bc0130670bb6505124b3f2  spare/6_final.def
   85c89eb2c5b0b71b4b0242921f37bdedcbab9d80b839ee74527d2dd776e1583b  spare_fill/6_final.def
   596f3ac089e7b2301cdd8f472dd99cdd538c36e6557498b105c38c9da75cfc76  fill/6_final.gds
   b3ff9fdee6f93fc51d52be578c79919a1ff8163ac575680cc003a1c878350101  spare_fill/6_final.gds

Not run here
------------

- The kit's extra rules and the stricter antenna deck were not run again:
  the GDS is release 1.3's file (``b3ff9fde``), on which the record
  "Release 1.3" gives both.
- The whole ``--record`` runs of 1.0 to 1.2 ran on the release 1.3 build
  in another checkout, not in this one, before their files moved; their
  figures equal those of this run's whole sign-off within the record's
  bounds (the record checks passed).
- The power figures rest on sign-off's activity of the workload and on a
  random shift, both without cell delays, and the current densities on
  sign-off's static analysis at the typical workload. No dynamic drop or
  electromigration check at the fast corner's current was run.
- The gating estimate is an estimate: no clock gate was added or timed.
- CI ran on a fresh clone of ``f5f584a`` beside this run's sign-off, at
  lower priority, and passed (``make ci`` 1,699 s); later commits change
  documents and records only.
