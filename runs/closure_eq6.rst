Timing closure and second sign-off of the six-tap layout
========================================================

Run r5 is the six-tap design after the last timing items of r4 were mended:
the port budgets in both constraint files, the scan port wiring, the
``scan_clk`` root buffer and hold repair in shift mode. It was built with
``make eco`` into ``build/flow/eq6`` (synthesis to the ECO's GDS in about
three minutes on eight threads) and judged by sign-off's timing checks and
then by one whole sign-off run.

RTL freeze
----------

The RTL is frozen at commit ``bb89e1c``, the commit that was current when
this work started. The RTL itself last changed in ``281cc4a`` (the traceback
decoder), and r5 synthesizes to the same netlist as r4, byte for byte.

.. note::

   Since then ``7b9a18e`` has reworded two comments of ``rtl/traceback.sv``,
   with no change to any statement. r5 was built before that commit and has
   not been rebuilt from it.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - synthesized cells and macros
     - 699,399 um2 and 211,485 um2
   * - die
     - 1890.0 by 945.0 um, 1,786,050 um2
   * - core
     - 1870.56 by 922.32 um, 1,725,255 um2
   * - utilization of the core by the netlist
     - 52.8%

The outline is now a fixed setting in ``flow/outline.mk``, which the flow
reads instead of sizing the die from each netlist. The floorplan stage first
runs ``flow/check_outline.py``, which stops the build if the netlist fills
that core more than 2 points away from 53%. ``make check-outline-fault``
shows it failing on a copy of the outline with a core 200 um narrower::

    outline: PASS cells 699399 um2 and macros 211485 um2 fill 0.528 of the frozen 1870.56 x 922.32 um core (limits 0.51 to 0.55)
    outline: FAIL cells 699399 um2 and macros 211485 um2 fill 0.591 of the frozen 1670.56 x 922.32 um core (limits 0.51 to 0.55)

Causes and fixes
----------------

*Port budgets.* Both constraint files now give the scan ports in the
functional mode, and every port in shift mode, their delays from the mean
clock arrival (``at_mean_arrival``), as the AXI and frame synchronizer ports
already had. Before, a built tree took its 1.9 to 2.2 ns of insertion delay
out of these budgets and added it to every hold check from a port. In the
functional mode the scan ports now carry the frame synchronizer's 2.9 ns
instead of half a period, because the chip holds them still while
``scan_en`` is low. The same change also reached the flow. Its hold repair
after the clock tree had padded every scan input with about 2 ns of delay
cells for the old budget, which is what put ``scan_in[6]`` 1.53 ns short of
functional setup in the trial on r4. With the new budgets the repair after
the tree added 44 setup and 57 hold cells, against 412 and 76 in r4.

*Scan port wiring.* The chain heads and tails lie up to 2.5 mm from the scan
pins in the south-west corner. Stitching now puts ``sg13g2_buf_4`` repeaters
at most 400 um apart between each scan input's port buffer and its chain's
first flop, and between each chain's last flop and its scan output pin (59
repeaters in all, kept through repair like the port buffers). At the slow
corner sign-off's worst scan input path is now ``scan_in[0]`` with +1.417 ns.
A timing run with sign-off's parasitics, set up as the ECO's, puts
``scan_in[6]`` at +2.109 ns of functional setup at the slow corner (-1.534 ns
in the trial), and every scan input between +0.128 and +0.544 ns of
shift-mode hold at the fast corner.

*scan_clk root.* The flow's port buffer on ``scan_clk`` was a ``buf_1``
feeding the three root muxes, which stand up to 300 um apart. The clock tree
stage now swaps it for a ``buf_8`` and keeps it from repair.

*Shift-mode hold.* With the mean arrival, shift mode still missed hold on
the ``adc_dclk`` to ``core_clk`` synchronizer inputs. In shift mode both
sides run on ``scan_clk``, but through the short ``adc_dclk`` branch at
launch and the long ``core_clk`` branch at capture, about 1 ns apart at the
slow corner, and the kit's hold check on D does not depend on SCE. The ECO
now times two modes at the slow and fast corners, reading both committed
constraint files after extraction, and repairs hold in all four scenes with
0.05 ns of margin::

    before shift_slow: setup 22.166 ns, hold -0.516 ns
    before shift_fast: setup 27.258 ns, hold -0.254 ns
    [INFO RSZ-0046] Found 17 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 155 hold buffers.
    after shift_slow: setup 22.166 ns, hold 0.342 ns
    after shift_fast: setup 27.258 ns, hold 0.108 ns

The ECO also resized 34 cells, rerouted 308 nets with no router markers, and
found no antenna violation. Run again after a change to its script that
this build does not use, it gave the same final DEF, byte for byte, and a GDS
that differs only in its time stamps.

Sign-off timing
---------------

``signoff run signoff/soqpsk_demod.toml --only
slack,sdc,electrical,clocks,constrained,exceptions --out
build/signoff-timing2`` passed every timing item. It failed only on the four
pending rows that nothing failed under any more, which have been removed::

    PASS  electrical   19 of 19 items passed, 175 s
    FAIL  slack        42 of 44 items passed, 175 s
            fail pending/hold/shift/*: nothing fails under the pending row soqpsk_demod:slack:hold/shift/*: remove the row
    PASS  clocks       16 of 16 items passed, 356 s
    FAIL  sdc          25 of 27 items passed, 356 s
            fail pending/input_delay/*: nothing fails under the pending row soqpsk_demod:sdc:input_delay/*: remove the row

Worst slack in ns, from sign-off's extraction. r4 is the first whole run,
and the trial is r4 with the mean-arrival budgets on copies of the
constraints.

.. list-table::
   :header-rows: 1

   * - check
     - corner
     - r4
     - trial on r4
     - r5
   * - setup, func
     - slow
     - +0.241
     - -1.534 (``scan_in[6]``)
     - +0.405
   * - setup, func
     - typical
     - +1.612
     -
     - +2.522
   * - setup, func
     - fast
     - +2.196
     -
     - +3.106
   * - hold, func
     - slow
     - +0.344
     -
     - +0.346
   * - hold, func
     - typical
     - +0.189
     -
     - +0.186
   * - hold, func
     - fast
     - +0.101
     -
     - +0.086
   * - hold, shift
     - slow
     - -1.673
     - -0.605
     - +0.346
   * - hold, shift
     - typical
     - -1.073
     - -0.401
     - +0.186
   * - hold, shift
     - fast
     - -0.737
     - -0.291
     - +0.086
   * - output hold, shift
     - slow
     - +1.841
     - -0.246 (``scan_out[0]``)
     - +0.541
   * - removal, shift
     - slow
     - -1.484
     - +0.604
     - +0.572
   * - removal, shift
     - fast
     - -0.667
     - +0.218
     - +0.198

Shift-mode setup is +21.776 ns at the slow corner. Port skew in shift mode is
0.922 ns (at most 1.2), between the ``adc_dclk`` registers and the mean
``scan_clk`` arrival of 2.008 ns.

Whole sign-off
--------------

The whole run (``signoff run signoff/soqpsk_demod.toml --out
build/signoff-full2``, 07:36 to 07:56 UTC, on the layout that
``signoff-timing2`` judged) ended SIGNOFF OPEN, with 28 checks passed and
only the two pending items open::

    OPEN  mutants      1 of 2 items passed, 690 s
            fail all: 66.667 % (at least 85), 20 of 30 caught (0 others proved equivalent)
    OPEN  record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for soqpsk_demod: run once with --record, and commit it
    SIGNOFF OPEN soqpsk_demod (not signed off): 28 passed; open: mutants, record; not applicable: frozen, rebuilt, levels, faults

The check lines of the runs are in ``signoff_r5.txt``. Mutants belong to the
testbench, which was being changed during the run, and the control draw
passed (16 of 20).

.. list-table::
   :header-rows: 1

   * - figure
     - r4
     - r5
   * - placed cells, cell area
     - 58,919, 817,554 um2
     - 59,078, 820,562 um2
   * - utilization of the core with the macros
     - 59.6%
     - 59.8%
   * - wire length, vias
     - 2,149,547 um, 432,308
     - 2,166,759 um, 433,913
   * - router markers, DRC markers, LVS, antenna
     - 0, 0, clean, clean
     - 0, 0, clean, clean
   * - power, workload at 137.5 MHz
     - 50.8 mW (clock 9.4)
     - 50.7 mW (clock 9.0)
   * - static IR drop
     - 0.07% (0.83 mV)
     - 0.12% (1.43 mV)
   * - mean clock arrival, slow: core_clk, axi_clk, adc_dclk, scan_clk
     - 1.904, 1.855, 0.941, 2.202 ns
     - 1.916, 1.874, 0.962, 2.008 ns
   * - bench bit rate
     - 30.002 Mbit/s
     - 30.002 Mbit/s

The figures were then written to ``signoff.csv`` by a second whole run with
``--record`` (08:02 to 08:21 UTC, same layout). It passed the same 28 checks,
caught 24 of 30 mutants (80%) with the testbench as it stood then, and
failed only on the pending row for the record, which it had just made
obsolete::

    FAIL  record       0 of 1 items passed, 0 s
            fail pending/run: nothing fails under the pending row soqpsk_demod:record:run: remove the row
    SIGNOFF FAIL soqpsk_demod (not signed off): 28 passed; failed: record; open: mutants

The row is gone, and ``--only slack,record`` then passed the record check
(4 of 4 items) against the committed file. So the last open item is mutants,
5 points short of the 85% bar.

.. note::

   New testbench cases closed the mutant item. With them, ``make signoff``
   at ``e25728f`` caught 26 of 30 (86.7%) on the same layout and gave
   SIGNOFF PASS, and the release run at ``e314a0a`` passed too (*Sign-off of
   r5 with the final testbench*).

The project's own checks
------------------------

``make own-checks SPEF_DIR=build/signoff-full2/parasitics`` passed every
check. The hold buffer report now also runs with the shift-mode constraints.

.. list-table::
   :header-rows: 1

   * - check
     - r5 figure
   * - clock report, slow
     - core_clk insertion 2.190 ns, skew 0.298 ns (axi_clk 0.120, adc_dclk
       0.017), adc_dclk insertion 1.017 ns, L0 2.015 ns, every schedule group
       within 0.048 ns of plan, axi_clk 0.028 ns ahead of core_clk at 1,359
       crossing registers
   * - clock report, fast
     - core_clk insertion 0.957 ns, skew 0.138 ns, adc_dclk insertion
       0.456 ns, axi_clk 0.011 ns ahead at the crossing
   * - hold buffers
     - 364 cells, 4,041 um2, 0.49% of the cell area (r4: 255 cells, 0.38%)
   * - worst hold, func and shift
     - +0.346 ns at slow and +0.086 ns at fast in both modes
   * - scan flush
     - 8 chains (184, 453 and six of 725 flops), 13 passes of 749 shifts
   * - reset check
     - 8 control outputs known after each of 4 resets

The scan flush and reset check now take a relative ``--out`` as well. Before,
the simulator was started in the output folder with a file list that named
the testbench relative to the project, and the check ended with no verdict::

    reset_xcheck: FAIL (cannot run): the simulator ended with 1 and no verdict, see build/flow/eq6/reltest/old_reset/simulation.log

Not checked
-----------

The kit's extra DRC rules and the density rules were not run, and the SRAMs
are black boxes to DRC and LVS. The stricter antenna deck for macro pins was
not run. Crossings in shift mode are not searched by sign-off. The repeaters
and shift-mode hold cells are covered by the equivalence and rtl checks only
with ``scan_en`` at 0, and by the scan flush, which has no timing.
