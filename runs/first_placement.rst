First placement at eight taps
=============================

This run took the full design at ``EQ_TAPS`` = 8 through synthesis, the
floorplan, the scan swap, global placement with the chains stitched by
location, repair and detailed placement (``make place``, run folder
``build/flow/eq8``). The outline came out at 1965.6 by 982.8 um with a core of
1946.4 by 960.1 um, 52.7% full with the synthesized netlist and the six
macros. After scan, repair and placement the cells and macros fill 59%.

Timing is read at the slow corner with 5% derates, scan flops, the RTL's
clock gates, ideal clocks and setup uncertainty raised by 0.2 ns for local
skew (0.42 ns on ``core_clk``). The gate before RTL freeze is a worst slack
of -0.36 ns.

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ns)
     - TNS (ns)
     - hold WNS (ns)
     - failing endpoints
   * - after buffering and sizing (``3_5``)
     - -1.530
     - -352.98
     - -0.400
     - 683
   * - after timing repair (``3_6``)
     - +0.461
     - 0.00
     - +0.114
     - 0

Repair removed 3,790 buffers, inserted 3,145, resized 12,802 cells and
rebuilt 1,036 cones of logic. It also put 139 hold buffers on SRAM inputs,
because the flow holds 0.1 ns of hold margin at ideal clocks; the clock
tree's early SRAM branches will make most of them unnecessary.

.. note::

   No later record counts the hold cells at the SRAM inputs separately.
   The signed-off layout r5 has 364 hold cells in all, 0.49% of the
   cell area (*Timing closure and second sign-off of the six-tap layout*).

Worst paths
-----------

Before repair the worst path ran from the equalizer's common
``u_equalizer.update_fourth`` register into every tap's accumulators
(``g_tap[3].u_tap.accumulator_real[13]``, 35 levels, 8.02 ns of arrival).
The select fans out to all taps, and one ``o21ai_1`` drove 94 fF at 1.4 ns
of slew. Repair buffered the net. A copy of ``update_fourth`` in each tap
would take this off the critical list for good.

.. note::

   No copy was made. The RTL was frozen at ``bb89e1c`` with one register
   for all taps, and the six-tap layout r5 signed off with +0.405 ns of
   setup slack at the slow corner (*Timing closure and second sign-off of
   the six-tap layout*).

After repair every ``core_clk`` path has at least the repair's 0.46 ns in
hand. The longest are:

.. list-table::
   :header-rows: 1

   * - startpoint
     - endpoint
     - logic
     - arrival (ns)
     - slack (ns)
   * - ``u_equalizer.g_tap[1].u_tap.real_phase``
     - ``u_equalizer.g_tap[1].u_tap.product[20]``
     - 34 levels, the tap's 12 by 12 product with its operand select
     - 5.996
     - +0.461
   * - ``u_timing_recovery.u_interp_q.horner1[1]``
     - ``u_timing_recovery.u_interp_q.y[3]``
     - 40 levels, last Horner step, scaling by 21845 and rounding
     - 5.994
     - +0.461
   * - ``u_equalizer.g_tap[5].u_tap.real_phase``
     - ``u_equalizer.g_tap[5].u_tap.product[23]``
     - 36 levels, as the first
     - 6.025
     - +0.466
   * - ``u_timing_recovery.u_interp_i.mu_stage2[3]``
     - ``u_timing_recovery.u_interp_i.horner1[15]``
     - 33 levels, first Horner product
     - 5.972
     - +0.471

A second run from a clean clone, as CI runs it (``make ci``, 5 min 24 s in
all), came after the scan ports got their functional-mode budgets. It
reached +0.404 ns, with timing recovery first: ``fraction_high[0]`` to
``mu_held[5]`` (34 levels, the product that turns the fraction into ``mu``)
and ``u_interp_i.mu_stage1[4]`` to ``u_interp_i.horner2[14]`` (36 levels).

On ``axi_clk`` the worst path has 2.9 ns to spare
(``u_axi_regs.u_core_link.read_response`` to ``s_axi_rdata[23]``). The
``adc_dclk`` crossing into timing recovery reads the FIFO entries straight
into the Farrow coefficients: ``u_adc_fifo.entry[3][13]`` to
``u_timing_recovery.u_interp_i.c3[13]`` takes 5.0 ns of its 7.27 ns bound.
The core reset's recovery paths have 1.48 ns to spare.

Congestion
----------

A global route of the placed design (``make congestion``, Metal2 to
TopMetal1 with the flow's layer adjustments) ended with no overflow. Usage
was 38% on Metal2, 35% on Metal3, 27% on Metal4, 16% on Metal5 and 4% on
TopMetal1. The tightest area, at (490, 907) um just west of the survivor
banks, is at 91% of what detailed routing can fill. The placer's final
overflow was 0.099.

Checks
------

* ``scripts/check_floorplan.py`` passes on the placed DEF: outline, macro
  places and orientations, keep-outs, pin sides, routing layers, the grid's
  layers, and eight chains (184 flops on ``adc_dclk``, 517 on ``axi_clk``, six
  of 772 or 773 on ``core_clk``). On a copy with
  ``u_traceback.u_bank2.u_macro`` flipped back to R0 it fails on the south
  pair's orientation (``make check-fault``). Its first run also failed the
  chains where repair had put inverter pairs on the scan path and the
  ``scan_en`` tree; the check now follows them with their polarity.
* The placed database has no unconstrained endpoint, and both supplies are
  connected (``make check-placed``). A constraint that matches nothing was
  seen to fail it (``STA-0366 port 'no_such_port' not found`` on a copy of the
  SDC).
* ``signoff run --early`` on the placed DEF passes lock, sdc, constrained and
  exceptions in both modes (SIGNOFF PARTIAL). Its first run failed on
  functional ports without delays in shift mode and on the scan ports'
  budgets; both SDCs and the configuration were changed for it.

Equivalence
-----------

A direct proof of the placed netlist against the RTL ran out of its 900 s
budget with 738 points undecided, because repair rebuilds cones that the
synthesis hints no longer describe. In two steps it passes: the synthesized
netlist against the RTL in 61 s, and the netlist after repair against the
synthesized one in 9 s, both EQUIVALENT with ``scan_en`` and ``scan_mode``
held at 0 and the scan outputs taken off. ``make equivalence`` now runs the
two steps.

Not run
-------

No clock tree, routing, extraction or fast-corner hold was run here, and
the shift mode was not repaired by the flow, which times the functional mode
only. From r5 on, the ECO repairs hold in both modes at the slow and fast
corners (``744e7aa``).
