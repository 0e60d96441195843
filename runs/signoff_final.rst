Sign-off of r5 with the final testbench
=======================================

This is the run that signs the block off. ``make signoff`` was run at commit
``e25728f`` (08:53 to 09:18 UTC). It found every stage of r5 up to date, so
the layout is the one of ``runs/closure_eq6.rst`` (RTL frozen at ``bb89e1c``,
layout from ``5b7da2a``). What changed since the record run of r5 is the
testbench: it now checks the latency of capture-window reads and five more
cases aimed at mutants, and the pending list is gone.

Result
------

Every check passed, with four not applicable (no frozen start, no committed
views, no hardened block, no planted faults)::

    PASS  bench        18 of 18 items passed, 39 s
    PASS  coverage     8 of 8 items passed, 140 s
    PASS  mutants      2 of 2 items passed, 577 s
    PASS  slack        42 of 42 items passed, 220 s
    PASS  lvs          11 of 11 items passed, 1035 s
    PASS  drc          3 of 3 items passed, 1107 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS soqpsk_demod: 30 passed; not applicable: frozen, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - figure
     - before (record run of r5)
     - this run
   * - mutants caught, all modules
     - 24 of 30 (80%)
     - 26 of 30 (86.7%)
   * - mutants caught, control logic
     - 16 of 20 (80%)
     - 16 of 20 (80%)
   * - lines, branches covered
     - 99.6%, 98.8%
     - 99.6%, 98.8%
   * - setup, func, slow / typ / fast
     - +0.405 / +2.522 / +3.106 ns
     - the same
   * - hold, func and shift, slow / fast
     - +0.346 / +0.086 ns
     - the same
   * - static IR drop, power
     - 0.12%, 50.7 mW
     - the same

The four mutants that survive change nothing at the ports: two registers
without an enable that clear one clock into any reset (``decoded_store``,
``partial_valid``), and the SRAM read enable during writes in a capture bank
and a survivor bank, whose read data are never registered in a write cycle.
Sign-off's proof did not decide them in its time on this design, and a
longer patience did not help either.

The project's own checks
------------------------

``make signoff`` then ran the project's own checks on the same layout with
the run's extracted parasitics. All passed::

    core_clk insertion, 4362 sinks                  2.190 ns  limit 2.70  pass
    core_clk skew, 3825 registers                   0.298 ns  limit 0.60  pass
    axi_clk skew, 453 registers                     0.120 ns  limit 0.60  pass
    adc_dclk skew, 184 registers                    0.017 ns  limit 0.60  pass
    sram                6     1.115     1.098     1.056     1.122   -0.016  pass
    traceback          31     2.015     1.967     1.954     2.040   -0.048  pass
    axi_clk - core_clk at 343 + 1016 crossing registers   -0.028 ns  limit 0.15  pass
    hold buffer share                          0.49 %   limit 8.0  pass
    FLUSH PASS: 8 chains (0:184, 1:453, 2:725, 3:725, 4:725, 5:725, 6:725, 7:725 flops), 13 passes of 749 shifts
    XCHECK PASS: 8 control outputs known after 4 resets

Not checked
-----------

The kit's extra DRC rules and density rules were not run, and the SRAMs are
black boxes to DRC and LVS. The stricter antenna deck for macro pins was not
run. Sign-off does not search crossings in shift mode.

Release run
-----------

``signoff run signoff/soqpsk_demod.toml --release`` at commit ``e314a0a``
(09:39 to 10:00 UTC, same layout, nothing open) also ended
``SIGNOFF PASS soqpsk_demod: 30 passed; not applicable: frozen, rebuilt,
levels, faults``. Its DRC ran the kit's main rules; it leaves out the extra
rules above 10,000 cells, as the sign-off does at a release.
