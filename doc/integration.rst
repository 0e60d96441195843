Integration notes
=================

``soqpsk_demod`` is delivered as one flat hard block of 1890.0 by 945.0 um,
routed on Metal1 to TopMetal1. This page is for the chip team that places it.
Ports and registers are in ``doc/interface.rst``. How each view is built is in
the Makefile.

Placement and pins
------------------

The block's data flows from west to east. The pins are grouped by interface:

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - note
   * - south, west end
     - ``core_clk`` 10 um from the southwest corner, then ``scan_clk``,
       ``axi_clk``, the resets and the scan ports
     - place the block so that ``core_clk`` meets the chip's clock pad
   * - south, middle
     - ``s_axi_*``
     - west of the two capture SRAMs
   * - west
     - ``adc_dclk``, ``adc_rst_n``, ``adc_i``, ``adc_q``
     - the converter's clock and data should arrive together
   * - east
     - ``fs_*``
     - below the survivor SRAMs

Signal pins are on Metal2 (vertical edges) and Metal3. TopMetal2 over the
block is free for the chip grid.

Power
-----

VDD and VSS are the block's TopMetal1 vertical straps, 3 um wide, one pair
every 75.6 um across the whole width. The chip grid on TopMetal2 should drop
vias onto every strap it crosses. The block's own static drop at the workload
is 0.07% (0.83 mV) when fed at every strap. The chip-level budget of 3% per
rail is shared between the block and the grid above it, so the grid above
has almost all of it.

Clocks and resets
-----------------

``core_clk`` (137.5 MHz) and ``axi_clk`` (``core_clk`` divided by two) must
come from the same source with their rising edges aligned at the pins, since
every path between them is timed as an ordinary synchronous path. The
block's trees put about 1.9 ns of insertion delay on both at the slow corner,
so the chip's tree must deliver both pins within the skew the port budgets
allow. ``adc_dclk`` is asynchronous to both and has a short tree (about
0.9 ns at the slow corner), because the converter's input budget counts
from the pin. ``scan_clk`` drives every flop through the three root muxes
when ``scan_mode`` is high.

Each reset may be asserted at any time. ``core_clk`` and ``axi_clk`` must run
while ``core_rst_n`` or ``axi_aresetn`` is low, because registers that feed
another domain or a port are cleared through their data input. The core
reset is passed through the AXI side first, so the core enters reset up to
three ``axi_clk`` cycles after its pin falls and after any accepted transfer
has completed.

Timing budgets
--------------

.. list-table::
   :header-rows: 1

   * - ports
     - budget
     - counted from
   * - ``adc_i``, ``adc_q``
     - valid 1.0 to 6.4 ns after ``adc_dclk`` rises
     - the ``adc_dclk`` pin
   * - ``s_axi_*``
     - 7.3 ns in and out
     - the mean clock arrival at the port registers
   * - ``fs_*``
     - 2.9 ns in and out
     - the mean clock arrival at the port registers
   * - ``scan_in``, ``scan_out`` (shift mode)
     - 8 ns
     - the mean ``scan_clk`` arrival

Every port is characterized with a ``sg13g2_buf_4`` driver and a 10 fF load.

Test
----

Eight scan chains run from ``scan_in[k]`` to ``scan_out[k]``, each inside one
clock domain: chain 0 on ``adc_dclk``, chain 1 on ``axi_clk`` and chains 2 to
7 on ``core_clk``. Set ``scan_mode`` and ``scan_en`` high to shift at up to
25 MHz. The chain order is written by the flow as ``scan_chains.txt`` beside
the final database. Hold ``scan_mode`` and ``scan_en`` low in functional use.

Views
-----

``make handoff`` writes the views of the final layout into
``build/flow/eq6/handoff/`` (the run folder of ``EQ_TAPS``):

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - ``soqpsk_demod.gds``
     - the final GDS
   * - ``soqpsk_demod.lef``
     - abstract with the signal pins on their layers, VDD and VSS as the
       TopMetal1 straps, and Metal1 to TopMetal1 obstructed over the block
   * - ``soqpsk_demod_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - timing models, one for each corner
   * - ``soqpsk_demod.v``
     - final netlist, without supply pins
   * - ``soqpsk_demod_slow.spef``, ``_typical.spef``, ``_fast.spef``
     - extracted parasitics of each corner
   * - ``soqpsk_demod_func.sdc``, ``soqpsk_demod_shift.sdc``
     - the constraints of both modes, as in ``constraints/``
   * - ``clock_schedule.csv``
     - planned and achieved latency of each skew schedule group at the slow
       corner
   * - ``hold_buffers.txt``
     - hold-buffer area and worst hold slack for each corner and mode

The timing models carry the block's clock insertion delay, so the chip's
tree should be built with propagated clocks and no extra latency for the
block. They are written without a driving cell on the ports, so the chip's
own drivers count once. The models cover the functional mode only. The
platform's extraction rules hold one RC model, so the three SPEF files
describe the same wiring with values that differ only in rounding.
