Hand-off views of the six-tap layout
====================================

The views of r5 are written by ``make handoff`` from the ECO's final database
into ``build/flow/eq6/handoff/``, in about two minutes on eight threads. The
stage has its own stamp, so it is redone only when the ECO's DEF or GDS, the
constraints, the clock schedule or its own scripts change.

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - ``soqpsk_demod.gds``
     - the ECO's merged GDS, top cell ``soqpsk_demod``, 1890.0 by 945.0 um
   * - ``soqpsk_demod.lef``
     - abstract: 163 signal pins on Metal2 and Metal3, VDD and VSS as the
       TopMetal1 straps, Metal1 to TopMetal1 obstructed over the whole block,
       nothing on TopMetal2
   * - ``soqpsk_demod_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - timing models, one timing run and one corner each
   * - ``soqpsk_demod.v``
     - final netlist, without supply pins
   * - ``soqpsk_demod_slow.spef``, ``_typical.spef``, ``_fast.spef``
     - extracted parasitics, 59,308 nets
   * - ``soqpsk_demod_func.sdc``, ``soqpsk_demod_shift.sdc``
     - the two modes' constraints, copied from ``constraints/``
   * - ``clock_schedule.csv``
     - planned and achieved latency of each schedule group, slow corner
   * - ``hold_buffers.txt``
     - hold-buffer count, area and worst hold slack per corner and mode

The timing models are written from a copy of the functional constraints
without the ``set_driving_cell`` line. The driving cell would otherwise be
counted into every arc of the model, and the chip would read its hold from the
block too optimistically. Each corner's run loads only that corner's
libraries and extracts the layout itself. The platform's rules file holds a
single RC model, so the max, nominal and min extractions are all the same
model and the three SPEF files differ only in rounding. The slow, typical and
fast runs read +0.48, +2.55 and +3.08 ns of setup and +0.34, +0.19 and
+0.11 ns of hold before writing their models. Sign-off's own extraction sets
the via resistances itself and reads +0.086 ns of hold at the fast corner, so
the figures here are about 0.02 ns kinder.

Schedule and hold buffers
-------------------------

The clock report and the hold buffer report read the final DEF with the
hand-off SPEF of their corner. Every schedule group lies within 0.046 ns of
its plan (limit 0.1), with L0 at 1.986 ns::

    group,corner,plan_ns,achieved_ns,error_ns
    sram,slow,1.086,1.089,0.003
    sram_drivers,slow,1.986,1.963,-0.023
    acs,slow,1.986,1.983,-0.003
    traceback,slow,1.986,1.939,-0.046
    loops,slow,1.986,1.990,0.004

.. list-table::
   :header-rows: 1

   * - corner
     - hold buffers
     - area
     - worst hold, func
     - worst hold, shift
   * - slow
     - 364
     - 4,040.7 um2 (0.49%)
     - +0.342 ns
     - +0.342 ns
   * - typical
     - 364
     - 4,040.7 um2 (0.49%)
     - +0.193 ns
     - +0.193 ns
   * - fast
     - 364
     - 4,040.7 um2 (0.49%)
     - +0.108 ns
     - +0.108 ns

Read-back
---------

The last step of the stage reads the views back in a fresh run of the
open timer (``flow/handoff/check_views.tcl``). It loads the technology LEF and
the block's LEF, checks the supply pins, the obstructed layers and that the
LEF's pins are exactly the netlist's ports, and loads the three Liberty views
as corners, whose pins must match the netlist too. It then links a wrapper
top that instantiates ``soqpsk_demod`` through its LEF and Liberty, with
every port passed through, and times it at each corner with ideal clocks at
the wrapper's pins. The run on r5 passed::

    lef: 1890.0 by 945.0 um, 163 signal pins, supply pins VDD VSS
    timing: slow     max worst slack +3.374 ns
    timing: slow     min worst slack +0.745 ns
    timing: typical  max worst slack +3.910 ns
    timing: typical  min worst slack +0.844 ns
    timing: fast     max worst slack +4.041 ns
    timing: fast     min worst slack +0.890 ns
    timing: 160 endpoints
    check_views: PASS

These slacks belong to the wrapper's own budgets (inputs 2 to 3 ns after the
pin, outputs 1 ns before the edge) and only show that paths through the block
are timed. ``make handoff-fault`` runs the same check on a copy of the views
whose LEF lacks the pin ``s_axi_rdata[0]``, and it failed as it should::

    FAIL  LEF and netlist ports differ: LEF only {}, netlist only {{s_axi_rdata[0]}}
    FAIL  the wrapper connects 162 of 163 block pins
    check_views: FAIL (2 checks)

The GDS was read once by KLayout (one top cell, ``soqpsk_demod``, with a
bounding box of 1890 by 945 um). The SPEF files were read by the clock and
hold reports above.

Not checked
-----------

The timing models leave out the exceptions that have ``-to`` or
``-through``, as the tool warns when it writes them. In our constraints these
are the ``adc_dclk`` and ``core_clk`` crossing bounds, which lie inside the
block. No model was written for shift mode. The models were not compared
with flat timing of a chip top, and the views have not been through sign-off's
levels check, which needs a top that uses them.
