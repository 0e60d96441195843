Runs
====

Each row is one run of the flow at the slow corner (1.08 V, 125 C) with 5% OCV
derates, scan flops and chains in, the RTL's clock gates, and the 0.2 ns of
extra setup uncertainty that the flow carries until the clock tree is built.
Clocks are ideal at placement, so hold is only indicative there. Slack is in
ns, area in um2 of placed cells and macros, overflow is the global placer's
final overflow. No run has reached routing, so there is no DRC count yet.

.. list-table::
   :header-rows: 1

   * - run
     - EQ_TAPS
     - stage reached
     - WNS
     - TNS
     - hold WNS
     - overflow
     - DRC
     - area
     - record
   * - eq6
     - 6
     - detailed placement with repair
     - +0.42
     - 0.00
     - not read
     - 0.100
     - not routed
     - 1,019,091
     - ``eq_taps_sweep.rst``
   * - eq8
     - 8
     - detailed placement with repair
     - +0.46
     - 0.00
     - +0.11
     - 0.099
     - not routed
     - 1,100,137
     - ``eq_taps_sweep.rst``, ``first_placement.rst``
   * - eq8, CI
     - 8
     - detailed placement with repair
     - +0.40
     - 0.00
     - +0.12
     - 0.100
     - not routed
     - 1,100,935
     - ``first_placement.rst``
   * - eq10
     - 10
     - detailed placement with repair
     - +0.41
     - 0.00
     - not read
     - 0.100
     - not routed
     - 1,195,730
     - ``eq_taps_sweep.rst``
   * - eq12
     - 12
     - detailed placement with repair
     - +0.42
     - 0.00
     - not read
     - 0.099
     - not routed
     - 1,260,628
     - ``eq_taps_sweep.rst``

The runs are rebuilt with ``make place EQ_TAPS=N`` into ``build/flow/eqN``.
