Release 1.0
===========

Release 1.0 is commit ``a252722``, tagged ``v1.0``. We cloned it into a new
checkout with an empty ``build/`` and ran, one after the other, ``make
signoff``, ``make handoff``, ``make handoff-fault``, ``make handoff-slack``
and ``signoff run signoff/soqpsk_demod.toml --release``. No other run used
the machine at the time. Every step passed.

.. list-table::
   :header-rows: 1

   * - step
     - wall time
     - result
   * - ``make signoff``: synthesis to GDS
     - 5 min 8 s
     - ECO after slow: setup 0.280 ns, hold 0.342 ns
   * - ``make signoff``: whole sign-off
     - 21 min 14 s
     - SIGNOFF PASS, 30 passed
   * - ``make signoff``: own checks and reset-domain check
     - 7 min 28 s
     - all PASS
   * - ``make handoff``
     - 4 min 49 s
     - four read-back parts PASS
   * - ``make handoff-fault``
     - 4 s
     - both bad copies fail
   * - ``make handoff-slack``
     - 50 s
     - within 4 ps of sign-off
   * - ``signoff run --release``
     - 19 min 2 s
     - SIGNOFF PASS, 30 passed

``make signoff`` took 2,030 s in all. The final DEF is byte for byte the one
that the earlier checkout built at ``f2c82ab`` (sha256 ``adc268ed``), so the
layout is still r5. The RTL, constraints and flow did not change between the
r5 sign-off at ``e25728f`` and this commit. What changed is the limits (two
outline goals), the checks beside sign-off, the bench's reset checks and the
hand-off.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - r5, ``make signoff`` at ``e25728f``
     - release, ``make signoff`` at ``a252722``
   * - verdict
     - SIGNOFF PASS, 30 passed
     - SIGNOFF PASS, 30 passed, with the goals now four items
   * - die area, aspect
     - 1,786,050 um2, no goal
     - 1,786,050 um2 (at most 1,786,050), 2.000 (1.999 to 2.001)
   * - setup, func, slow / typical / fast
     - +0.405 / +2.522 / +3.106 ns
     - the same
   * - hold, func and shift, slow / fast
     - +0.346 / +0.086 ns
     - the same
   * - power, static IR drop
     - 50.7 mW, 0.12%
     - the same
   * - bench, coverage
     - 30.002 Mbit/s, 99.6% and 98.8%
     - the same, with the reset checks of each output in the bench
   * - mutants, all and control
     - 26 of 30, 16 of 20
     - the same survivors (3, 6, 22, 24)
   * - ``core_clk`` insertion, skews
     - 2.190 ns, 0.298 / 0.120 / 0.017 ns
     - the same
   * - hold buffers
     - 364, 0.49%
     - the same, now in the hand-off for each corner and mode
   * - reset-domain check
     - not written
     - PASS, two listed reset synchronizer outputs
   * - hand-off SPEF
     - one RC model under three names
     - 1.12, 1 and 0.88 times the nominal capacitance, equal to sign-off's
   * - hand-off Liberty
     - func at three corners
     - func and shift at three corners
   * - hand-off SDC
     - copies that need the sign-off installation
     - standalone, with reference pins written out

Sign-off
--------

The whole run inside ``make signoff`` (``build/signoff-full``)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 3 s
    PASS  size         2 of 2 items passed, 42 s
    PASS  bench        18 of 18 items passed, 73 s
    PASS  structure    7 of 7 items passed, 112 s
    PASS  placement    3 of 3 items passed, 120 s
    PASS  coverage     8 of 8 items passed, 156 s
    PASS  grid         7 of 7 items passed, 157 s
    PASS  antenna      1 of 1 items passed, 218 s
    PASS  crossings    10 of 10 items passed, 233 s
    PASS  macros       11 of 11 items passed, 245 s
    PASS  parasitics   3 of 3 items passed, 279 s
    PASS  electrical   19 of 19 items passed, 279 s
    PASS  equiv        6 of 6 items passed, 289 s
    PASS  slack        42 of 42 items passed, 294 s
    PASS  corners      12 of 12 items passed, 303 s
    PASS  gatesim      24 of 24 items passed, 535 s
    PASS  exceptions   3 of 3 items passed, 559 s
    PASS  constrained  19 of 19 items passed, 559 s
    PASS  clocks       16 of 16 items passed, 559 s
    PASS  sdc          25 of 25 items passed, 561 s
    PASS  power        6 of 6 items passed, 653 s
    PASS  mutants      2 of 2 items passed, 700 s
    PASS  routing      6 of 6 items passed, 766 s
    PASS  ir           2 of 2 items passed, 799 s
    PASS  lvs          11 of 11 items passed, 1167 s
    PASS  rtl          7 of 7 items passed, 1212 s
    PASS  drc          3 of 3 items passed, 1271 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS soqpsk_demod: 30 passed; not applicable: frozen, rebuilt, levels, faults

The release run (``build/signoff-release``)::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 24 s
    PASS  bench        18 of 18 items passed, 41 s
    PASS  structure    7 of 7 items passed, 69 s
    PASS  placement    3 of 3 items passed, 76 s
    PASS  grid         7 of 7 items passed, 112 s
    PASS  antenna      1 of 1 items passed, 147 s
    PASS  crossings    10 of 10 items passed, 168 s
    PASS  coverage     8 of 8 items passed, 182 s
    PASS  macros       11 of 11 items passed, 195 s
    PASS  equiv        6 of 6 items passed, 218 s
    PASS  parasitics   3 of 3 items passed, 224 s
    PASS  electrical   19 of 19 items passed, 225 s
    PASS  slack        42 of 42 items passed, 234 s
    PASS  corners      12 of 12 items passed, 240 s
    PASS  gatesim      24 of 24 items passed, 447 s
    PASS  exceptions   3 of 3 items passed, 452 s
    PASS  constrained  19 of 19 items passed, 452 s
    PASS  clocks       16 of 16 items passed, 460 s
    PASS  sdc          25 of 25 items passed, 462 s
    PASS  power        6 of 6 items passed, 566 s
    PASS  mutants      2 of 2 items passed, 601 s
    PASS  routing      6 of 6 items passed, 678 s
    PASS  ir           2 of 2 items passed, 682 s
    PASS  lvs          11 of 11 items passed, 1079 s
    PASS  rtl          7 of 7 items passed, 1085 s
    PASS  drc          3 of 3 items passed, 1132 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS soqpsk_demod: 30 passed; not applicable: frozen, rebuilt, levels, faults

The outline goals were first shown on the rebuilt layout with
``signoff run --only placement,bench,goals`` (``build/signoff-goals2``)::

    PASS  goals        4 of 4 items passed, 0 s
    figures: bench_bit_rate_mbps=30.002 die_area_um2=1.786e+06 core_area_um2=1.7253e+06 cell_area_um2=8.2056e+05 die_aspect=2

Own checks
----------

From ``make signoff``, on sign-off's extracted parasitics::

    core_clk insertion, 4362 sinks                  2.190 ns  limit 2.70  pass
    adc_dclk insertion, 184 sinks                   1.017 ns  limit 1.20  pass
    core_clk skew, 3825 registers                   0.298 ns  limit 0.60  pass
    axi_clk skew, 453 registers                     0.120 ns  limit 0.60  pass
    adc_dclk skew, 184 registers                    0.017 ns  limit 0.60  pass
    traceback          31     2.015     1.967     1.954     2.040   -0.048  pass
    axi_clk - core_clk at 343 + 1016 crossing registers   -0.028 ns  limit 0.15  pass
    hold buffer share                          0.49 %   limit 8.0  pass
    worst hold slack (fast)                   0.086 ns  pass
    worst hold slack (slow)                   0.346 ns  pass
    FLUSH PASS: 8 chains (0:184, 1:453, 2:725, 3:725, 4:725, 5:725, 6:725, 7:725 flops), 13 passes of 749 shifts
    reset_xcheck: PASS (8 control outputs)
    reset_domain: PASS 3500 registers with an asynchronous clear or set, 2 reach another domain or a port, 0 failing, 0 stale entries; 2 reach a clear or set pin in another domain (not checked)

The two registers that the reset-domain check lists are the core reset
synchronizer outputs ``u_core_sync.held`` and ``u_axi_core_sync.held``,
which reach the D pins of the three AXI readies through ``allow``. Both
assert asynchronously only when ``allow`` is already low or the AXI reset
clears the readies at the same edge, and both release on a ``core_clk`` edge
that is timed against ``axi_clk``. Their reasons are in the check's input
file.

Hand-off
--------

``make handoff`` wrote the views into ``build/flow/eq6/handoff/``::

    reference axi_clk u_axi_regs.u_axi_slave.write_data[25]$_SDFFE_PP0P_/CLK
    reference core_clk u_viterbi.branch_minus[2][5]$_DFFE_PN0P_/CLK
    reference scan_clk u_capture.bank0_word[21]$_DFF_P_/CLK
    lef: 1890.0 by 945.0 um, 163 signal pins, supply pins VDD VSS
    timing: func  slow     min worst slack +0.741 ns
    timing: func  fast     min worst slack +0.864 ns
    timing: shift slow     min worst slack +0.560 ns
    timing: shift fast     min worst slack +1.359 ns
    check_views: PASS (views func)
    check_views: PASS (views shift)
    sdc: func  497 commands as resolved, 268 port delays from reference pins
    check_views: PASS (constraints func)
    sdc: shift 486 commands as resolved, 314 port delays from reference pins
    check_views: PASS (constraints shift)

``make handoff-slack`` against the sign-off run of the same checkout::

    mode   corner       setup  sign-off  diff_ps     hold  sign-off  diff_ps
    func   slow        +0.405    +0.405       +0   +0.346    +0.346       +0
    shift  slow       +21.779   +21.776       +3   +0.346    +0.346       +0
    func   typical     +2.519    +2.522       -3   +0.186    +0.186       +0
    shift  typical    +25.346   +25.347       -1   +0.186    +0.186       +0
    func   fast        +3.102    +3.106       -4   +0.086    +0.086       +0
    shift  fast       +27.378   +27.376       +2   +0.086    +0.086       +0

``make handoff-fault`` read a copy whose LEF lacks ``s_axi_rdata[0]`` and a
copy whose functional SDC sources a missing file::

    check_views: FAIL (views func, 2 checks)
    FAIL  soqpsk_demod_func.sdc does not read: Error: soqpsk_demod_func.sdc, 3 couldn't read file "constraints/port_budgets.tcl": no such file or directory
    check_views: FAIL (constraints func, 2 checks)

Not run
-------

The kit's extra DRC and density rules (sign-off leaves them out above 10,000
cells) and the stricter antenna deck for macro pins were not run. The SRAMs
are black boxes to DRC and LVS. Sign-off's crossing search skips shift mode,
and the reset-domain check covers functional mode only. The hand-off GDS was
copied and not read back, and the timing models were not compared with flat
timing at a chip top. CI (``.ci/run``) passed from a fresh clone of
``bfc83af`` in 1,368 s, before the hand-off changes, which CI does not run.
