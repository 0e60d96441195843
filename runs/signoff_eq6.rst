Sign-off of the routed six-tap layout
=====================================

We ran the whole sign-off once on r4, the six-tap layout after the ECO
(``signoff run signoff/soqpsk_demod.toml --out build/signoff-full``, 06:50 to
07:10 UTC). The design reads as ``build/flow/eq6/synth/soqpsk_demod.v``, the
ECO's ``6_final.def`` (written from its database) and its ``6_final.gds``.
The verdict was SIGNOFF FAIL, with 25 checks passed and five failed: bench,
mutants, slack, sdc and record.

Corners are the kit's defaults. Sign-off picks each SRAM's Liberty by the
role in its file name, so the fast corner, whose cells are
``fast_1p32V_m40C``, takes the SRAMs' ``fast_1p32V_m55C`` view, as the flow
does.

Figures
-------

.. list-table::
   :header-rows: 1

   * - corner
     - setup WNS, func
     - hold WNS, func
     - setup WNS, shift
     - hold WNS, shift
   * - slow (1.08 V, 125 C, max RC)
     - +0.241
     - +0.344
     - +24.211
     - -1.673
   * - typical (1.20 V, 25 C)
     - +1.612
     - +0.189
     - +26.869
     - -1.073
   * - fast (1.32 V, -40 C, min RC)
     - +2.196
     - +0.101
     - +28.393
     - -0.737

Functional TNS is 0 at every corner. In shift mode 431 hold endpoints miss
at the slow corner (243 ns in all) and 15 removal endpoints (11.1 ns).

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - placed cells, cell area
     - 58,919, 817,554 um2 (59.6% of the core with the macros)
   * - die
     - 1890.0 by 945.0 um
   * - wire length, vias
     - 2,149,547 um, 432,308
   * - router markers, DRC markers, LVS
     - 0, 0, clean
   * - antenna (technology LEF rules)
     - clean
   * - power, workload at 137.5 MHz
     - 50.8 mW (clock 9.4, leakage 0.01)
   * - static IR drop
     - 0.07% (0.83 mV), fed at the block's TopMetal1 pins
   * - clock arrival, slow: core_clk, axi_clk, adc_dclk
     - 1.904, 1.855, 0.941 ns
   * - bench bit rate
     - 30.002 Mbit/s

Failing items
-------------

The bench failed only on the pending list, whose catch-all row had nothing
left to cover once every bench run passed::

    FAIL  bench        18 of 19 items passed, 56 s
            fail pending/*: nothing fails under the pending row soqpsk_demod:bench:*: remove the row

The row is gone, and ``--only bench,record`` then passed the bench.

Shift mode misses hold and removal at every corner::

    fail removal/shift/slow_1p08V_125C: -1.4837 ns (at least 0), axi_aresetn to u_clock_reset.u_axi_sync.meta$_DFF_PN0_/RESET_B; 15 of 3500 endpoints miss, by 11.13 ns in all
    fail hold/shift/slow_1p08V_125C: -1.6729 ns (at least 0), s_axi_wdata[22] to u_axi_regs.u_axi_slave.write_data[22]$_SDFFE_PP0P_/D; 431 of 10177 endpoints miss, by 243 ns in all
    fail hold/shift/fast_1p32V_m40C: -0.7366 ns (at least 0), s_axi_wdata[4] to u_axi_regs.u_axi_slave.write_data[4]$_SDFFE_PP0P_/D; 599 of 10177 endpoints miss, by 147 ns in all

The port delay check fails for the same ports::

    fail input_delay/func: scan_in[1], scan_in[2], scan_in[3] and 4 more: [-1.904, 1.696] ns against the mean clock arrival at slow_1p08V_125C (min at most 0, max at least 3.6)
    fail input_delay/shift: adc_i[0], adc_i[1], adc_i[2] and 90 more: [-2.202, 5.798] ns against the mean clock arrival at slow_1p08V_125C (min at most 0, max at least 8)

Both come from the constraints. The scan ports in the functional mode and
every port in shift mode are given ``-clock`` rather than the mean clock
arrival, so once the tree is built the 1.9 to 2.2 ns of insertion delay is
taken out of their budgets and added to every hold check from a port. The
early sign-off on the placed design could not see this, because there was no
tree. Most hold endpoints are D pins of scan flops, whose Liberty hold check
does not depend on SCE, so they are timed while the flop shifts through SCD.

We tried ``at_mean_arrival`` for these ports on copies of both constraint
files (``--only sdc,slack``, not committed). It clears the port delay check
and nearly all of the shift-mode hold, and leaves three things::

    fail setup/func/slow_1p08V_125C: -1.5337 ns (at least 0), scan_in[6] to u_timing_recovery.u_interp_q.horner1[1]$_DFF_PN0_/SCD; 7 of 10185 endpoints miss
    fail hold/shift/slow_1p08V_125C: -0.60466 ns (at least 0), u_adc_fifo.wr_gray[1]$_DFFE_PP_/Q to u_adc_fifo.u_wr_gray_sync.meta[1]$_DFF_PP0_/D; 10 of 10177 endpoints miss
    fail output_hold/shift/slow_1p08V_125C: -0.24606 ns (at least 0), u_adc_fifo.entry[6][7]$_DFFE_PP_/Q to scan_out[0]; 1 of 56 endpoints miss

In shift mode ``scan_clk`` reaches the ``adc_dclk`` registers about 1.1 ns
before the ``core_clk`` ones, which shows on the FIFO's synchronizer inputs
and at the end of the ``adc_dclk`` chain. The scan input paths cross the core
from the pin to the chain's first flop.

Mutants fell short::

    fail all: 63.333 % (at least 85), 19 of 30 caught (0 others proved equivalent)
    survivor 3 (all): rtl/traceback.sv:272: u_traceback.decoded_store is never reset
    survivor 6 (all): rtl/matched_filter.sv:100: u_matched_filter.partial_valid is never reset

The control draw passed (15 of 20). The testbench changed twice while this
run was under way, so the figure belongs to the bench as it stood at 06:50.

The record check could not run, since ``runs/signoff.csv`` has no row for the
design yet. It is written by a ``--record`` run once the shift-mode items are
mended, because the hold figure will then move by far more than 2%.

.. note::

   The row was written by the recording run of r5 and committed in
   ``44b7903``, after r5 had mended the shift-mode hold, removal and port
   delay items. The record check then passed against the committed file
   (*Timing closure and second sign-off of the six-tap layout*). The mutant
   score reached 26 of 30 (86.7%) with later testbench cases, and
   ``make signoff`` at ``e25728f`` gave SIGNOFF PASS on r5 (*Sign-off of r5
   with the final testbench*).

The project's own checks
------------------------

Run by ``make own-checks`` on the same layout with sign-off's extracted
parasitics:

.. list-table::
   :header-rows: 1

   * - check
     - figure
     - verdict
   * - clock report, slow
     - core_clk insertion 2.094 ns, skew 0.257 ns (axi_clk 0.132, adc_dclk
       0.024), adc_dclk insertion 0.996 ns, L0 2.002 ns, every schedule
       group within 0.053 ns of plan, axi_clk 0.045 ns ahead of core_clk at
       1,359 crossing registers
     - pass
   * - clock report, fast
     - core_clk insertion 0.915 ns, skew 0.112 ns, adc_dclk insertion
       0.448 ns, axi_clk 0.015 ns ahead at the crossing
     - pass
   * - hold buffers, slow and fast
     - 255 cells, 3,094 um2, 0.38% of the cell area; worst hold +0.344 and
       +0.101 ns
     - pass
   * - scan flush
     - 8 chains (184, 453 and six of 725 flops), 13 passes of 749 shifts
     - pass
   * - reset check
     - 8 control outputs known after each of 4 resets
     - pass

The scan flush first ran with no verdict, because the chain list held the
database's escaped names and the script was given a relative output folder.
The Makefile now converts the names and passes an absolute folder.

Not checked
-----------

The kit's extra DRC rules and the density rules were not run. The SRAMs are
black boxes to DRC and LVS. The stricter antenna deck for macro pins was not
run. Crossings in shift mode are not searched by sign-off, and the shift-mode
entry is taken on its reason.
