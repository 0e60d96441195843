Hand-off views of r5
====================

These are the views of r5 that chip integration reads, written again by
``make handoff`` from the ECO's final database after ``make gds`` rebuilt it
(DEF sha256 ``adc268ed``, the same DEF as the whole sign-off run in
``build/signoff-full``). The last two runs took 5 min 10 s and 5 min 22 s of
wall time, and ``make handoff-slack`` 56 s more. The steps of
the first hand-off of r5 ("Hand-off views of the six-tap layout") took
1 min 40 s on the same database, and most of the difference is the two
three-corner sessions that resolve the constraints (about three minutes).

What changed
------------

The first hand-off had three faults that an integrator would have met.

Its SDC files were copies of ``constraints/``, which source sign-off's own
SDC procedures and place the AXI, frame-synchronizer and scan budgets at the
mean clock arrival through ``at_mean_arrival``. Outside this machine they do
not read. We now write each mode's constraints out with the reference pins
that ``at_mean_arrival`` gives on the built tree, from a session with the
slow, typical and fast corners loaded (``flow/handoff/standalone_sdc.tcl``). The generator also
asks each corner alone for its pins, and the three-corner pins differ from
them by a few picoseconds:

.. code-block:: text

    pin_check: func  fast    axi_clk  own u_axi_regs.u_axi_slave.s_axi_rdata[28]$_SDFFE_PP0P_/CLK, written u_axi_regs.u_axi_slave.write_data[25]$_SDFFE_PP0P_/CLK, -5.6 ps later
    pin_check: func  fast    core_clk own u_equalizer.g_tap[1].u_tap.product[11]$_DFF_PN0_/CLK, written u_viterbi.branch_minus[2][5]$_DFFE_PN0P_/CLK, +4.0 ps later
    pin_check: func  slow    axi_clk  same pin
    pin_check: func  slow    core_clk own u_carrier_recovery.product_qs[13]$_DFF_PN0_/CLK, written u_viterbi.branch_minus[2][5]$_DFFE_PN0P_/CLK, +2.2 ps later
    pin_check: func  typical axi_clk  same pin
    pin_check: func  typical core_clk own u_capture.read_bank$_DFFE_PP_/CLK, written u_viterbi.branch_minus[2][5]$_DFFE_PN0P_/CLK, +2.9 ps later
    pin_check: shift fast    scan_clk own u_equalizer.g_tap[5].u_tap.weight_real[16]$_DFF_PN0_/CLK, written u_capture.bank0_word[21]$_DFF_P_/CLK, -2.1 ps later
    pin_check: shift slow    scan_clk own u_traceback.bank_enable[0]$_DFF_PN0_/CLK, written u_capture.bank0_word[21]$_DFF_P_/CLK, -2.7 ps later
    pin_check: shift typical scan_clk own u_axi_regs.u_axi_slave.read_address[9]$_SDFFE_PP0P_/CLK, written u_capture.bank0_word[21]$_DFF_P_/CLK, +0.5 ps later

We kept one pin for each clock, the three-corner choice, so that each mode
has one SDC file.

Its three SPEF files all held one RC model. Sign-off extracts once with the
kit's nominal rules and scales the capacitance of the slow corner by 1.12
and of the fast corner by 0.88 through the SPEF's ``*C_UNIT`` line. We do the
same now, in openroad, from the DEF read with the kit's LEFs. The first
hand-off had extracted the routed database in the layout tool, whose
extractor finds 5% more capacitance, and with the flow's via resistances of
2 ohms in place of the LEF's 20. The new files match sign-off's own,
line for line apart from the date, at all three corners.

Its timing models covered the functional mode only. Shift mode now has its
models too, one session for each corner with only that corner's libraries
loaded, written from the SDC without ``set_driving_cell``.

Slack from the hand-off views
-----------------------------

``make handoff-slack`` times the final DEF with each hand-off SPEF and the
hand-off SDC of each mode in openroad, and sets the worst slack beside the
figures of a sign-off run (here ``build/signoff-full``, whose timing checks
passed on the same DEF). Slack is in ns:

.. code-block:: text

    mode   corner       setup  sign-off  diff_ps     hold  sign-off  diff_ps
    func   slow        +0.405    +0.405       +0   +0.346    +0.346       +0
    shift  slow       +21.779   +21.776       +3   +0.346    +0.346       +0
    func   typical     +2.519    +2.522       -3   +0.186    +0.186       +0
    shift  typical    +25.346   +25.347       -1   +0.186    +0.186       +0
    func   fast        +3.102    +3.106       -4   +0.086    +0.086       +0
    shift  fast       +27.378   +27.376       +2   +0.086    +0.086       +0

The setup differences of up to 4 ps are those of the reference pins above.
Timed the same way, the first hand-off's SPEF files gave this in the
functional mode:

.. list-table::
   :header-rows: 1

   * - corner
     - wire capacitance, before / after
     - setup, before / after / sign-off
     - hold, before / after / sign-off
   * - slow
     - 315.2 / 336.4 pF
     - +0.481 / +0.405 / +0.405 ns
     - +0.342 / +0.346 / +0.346 ns
   * - typical
     - 315.2 / 300.4 pF
     - +2.528 / +2.519 / +2.522 ns
     - +0.193 / +0.186 / +0.186 ns
   * - fast
     - 315.2 / 264.3 pF
     - +3.072 / +3.102 / +3.106 ns
     - +0.108 / +0.086 / +0.086 ns

The old files read 76 ps too kind in setup at the slow corner and 22 ps too
kind in hold at the fast one.

Schedule and hold buffers
-------------------------

The clock report reads the final DEF with the slow SPEF and the hand-off
functional SDC. Every schedule group lies within 48 ps of its plan, with L0
at 2.015 ns::

    group,corner,plan_ns,achieved_ns,error_ns
    sram,slow,1.115,1.098,-0.016
    sram_drivers,slow,2.015,1.994,-0.021
    acs,slow,2.015,2.014,-0.001
    traceback,slow,2.015,1.967,-0.048
    loops,slow,2.015,2.019,0.004

The hold buffer reports of the six corners and modes give the same 364
buffers (4,040.7 um2, 0.49% of the standard-cell area) and worst hold of
+0.346, +0.186 and +0.086 ns at the slow, typical and fast corners in both
modes, as sign-off.

Read-back
---------

The read-back runs four sessions of its own. Two read the LEF, the netlist,
each mode's three Liberty models and a wrapper top that times the block
through them. The other two read each mode's SDC with only the netlist and
the slow cell libraries loaded, write the constraints back and compare them,
command for command, with those that the resolving session had read from
``constraints/`` through ``at_mean_arrival``::

    lef: 1890.0 by 945.0 um, 163 signal pins, supply pins VDD VSS
    timing: func  slow     max worst slack +3.284 ns
    timing: func  slow     min worst slack +0.741 ns
    timing: func  typical  max worst slack +3.947 ns
    timing: func  typical  min worst slack +0.826 ns
    timing: func  fast     max worst slack +4.100 ns
    timing: func  fast     min worst slack +0.864 ns
    timing: func 158 endpoints
    check_views: PASS (views func)
    lef: 1890.0 by 945.0 um, 163 signal pins, supply pins VDD VSS
    timing: shift slow     max worst slack +34.747 ns
    timing: shift slow     min worst slack +0.560 ns
    timing: shift typical  max worst slack +36.373 ns
    timing: shift typical  min worst slack +1.087 ns
    timing: shift fast     max worst slack +36.791 ns
    timing: shift fast     min worst slack +1.359 ns
    timing: shift 160 endpoints
    check_views: PASS (views shift)
    sdc: func  497 commands as resolved, 268 port delays from reference pins
    check_views: PASS (constraints func)
    sdc: shift 486 commands as resolved, 314 port delays from reference pins
    check_views: PASS (constraints shift)

The wrapper slacks belong to the wrapper's own budgets and only show that
paths through the block are timed. ``make handoff-fault`` runs the check on
a copy of the views whose LEF lacks ``s_axi_rdata[0]`` and whose functional
SDC sources a file that is not there, and both parts failed as they should::

    FAIL  LEF and netlist ports differ: LEF only {}, netlist only {{s_axi_rdata[0]}}
    FAIL  the wrapper connects 162 of 163 block pins
    check_views: FAIL (views func, 2 checks)
    FAIL  soqpsk_demod_func.sdc sources a file: source constraints/port_budgets.tcl
    FAIL  soqpsk_demod_func.sdc does not read: Error: soqpsk_demod_func.sdc, 3 couldn't read file "constraints/port_budgets.tcl": no such file or directory
    check_views: FAIL (constraints func, 2 checks)

Tools
-----

Each timing step was run once in the layout tool and once in openroad on the
same inputs. The extraction, the resolving of the reference pins, the clock
report and the slack comparison stay in openroad, because the layout tool
gave other capacitances, other pins in four of the six one-corner sessions,
clock latencies up to 5 ps shorter, and 1 ps more setup at the fast corner.
The read-back and the hold reports on the hand-off SDC gave the same lines in
both, so they run in the layout tool. The tools notes list the figures
("Tools", section "Steps kept in openroad").

``make own-checks SPEF_DIR=build/signoff-full/parasitics``, whose clock and
hold reports read ``constraints/`` and stay in openroad, was run once after the change and passed in 7 min 7 s. It read
2.190 ns of ``core_clk`` insertion and L0 at 2.015 ns at the slow corner, and
worst hold of +0.346 and +0.086 ns at the slow and fast corners in both
modes.

Not checked
-----------

The GDS was copied and not read again. The timing models were not compared
with flat timing of a chip top, and the views have not been through
sign-off's levels check, which needs a top that uses them. The models come
from the layout tool's timer, whose clock latencies lie up to 5 ps from
openroad's. The SPEF resistance stays nominal at every corner, as at
sign-off.
