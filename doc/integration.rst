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
is 0.12% (1.43 mV) when fed at every strap (sign-off of r5, ``make signoff``
at ``e25728f``, and the same on 1.3 in the release 1.3.1 run). The
chip-level budget of 3% per rail is split between the block and the grid
above it, so the grid above has almost all of it.

The block's power comes from ``make power`` on the final layout of 1.3,
with sign-off's parasitics of each corner, in the release run of the record
"Release 1.3.1". The workload is the testbench's sustained run at 30 Mbit/s
with every clock at its signed-off period, and its activity is sign-off's
simulation of that run on the final netlist. Scan shift is 1,000 shifts of
random data through all eight chains at 25 MHz, after the chains were
filled, with the functional clocks stopped and the other inputs at 0.

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - total (mW)
     - internal
     - switching
     - leakage
     - registers
     - logic
     - clock network
     - SRAMs
     - VDD current (mA)
   * - workload
     - slow
     - 41.49
     - 26.28
     - 15.16
     - 0.0490
     - 20.64
     - 13.38
     - 7.24
     - 0.226
     - 38.4
   * - workload
     - typical
     - 50.92
     - 32.19
     - 18.71
     - 0.0109
     - 25.03
     - 16.58
     - 9.04
     - 0.272
     - 42.4
   * - workload
     - fast
     - 62.30
     - 39.48
     - 22.79
     - 0.0248
     - 30.28
     - 20.42
     - 11.23
     - 0.376
     - 47.2
   * - scan shift
     - slow
     - 17.18
     - 11.59
     - 5.54
     - 0.0498
     - 9.25
     - 5.13
     - 1.84
     - 0.951
     - 15.9
   * - scan shift
     - typical
     - 20.69
     - 13.87
     - 6.81
     - 0.0111
     - 10.89
     - 6.34
     - 2.30
     - 1.154
     - 17.2
   * - scan shift
     - fast
     - 25.43
     - 17.15
     - 8.26
     - 0.0249
     - 13.24
     - 7.80
     - 2.88
     - 1.511
     - 19.3

Both activities come from simulations without cell delays, so glitch power
is left out. Leakage is highest at the slow corner (125 C), 0.049 mW on the
workload and 0.050 mW in scan shift. The chip's budget should take the fast
corner, 62.3 mW (47.2 mA) on the workload, and the tester's supply 25.4 mW
(19.3 mA) in scan shift.

By unit, on the workload at the typical corner, registers and SRAMs keep
their hierarchy in the flat netlist. Each combinational cell is charged to
the units whose registers and SRAMs it feeds, split equally where it feeds
several, and the clock network (the buffers, inverters, muxes and clock
gates from the clock pins to the registers) is one figure. The SRAMs' power
is that of their own timing views, which the kit gives for each corner.

.. list-table::
   :header-rows: 1

   * - unit
     - registers
     - registers (mW)
     - SRAMs (mW)
     - logic (mW)
     - total (mW)
     - share
   * - ``u_equalizer``
     - 1,263
     - 7.176
     - 0.000
     - 10.530
     - 17.705
     - 34.8%
   * - clock network (944 cells)
     - -
     - -
     - -
     - -
     - 9.048
     - 17.8%
   * - ``u_timing_recovery``
     - 684
     - 4.404
     - 0.000
     - 2.925
     - 7.328
     - 14.4%
   * - ``u_traceback``
     - 886
     - 4.434
     - 0.272
     - 0.246
     - 4.952
     - 9.7%
   * - ``u_viterbi``
     - 402
     - 2.259
     - 0.000
     - 1.080
     - 3.339
     - 6.6%
   * - ``u_matched_filter``
     - 414
     - 2.411
     - 0.000
     - 0.561
     - 2.972
     - 5.8%
   * - ``u_carrier_recovery``
     - 287
     - 1.833
     - 0.000
     - 0.924
     - 2.756
     - 5.4%
   * - ``u_lock_detect``
     - 136
     - 0.733
     - 0.000
     - 0.124
     - 0.858
     - 1.7%
   * - ``u_adc_fifo``
     - 202
     - 0.596
     - 0.000
     - 0.134
     - 0.730
     - 1.4%
   * - ``u_axi_regs``
     - 458
     - 0.387
     - 0.000
     - 0.012
     - 0.399
     - 0.8%
   * - ``u_byte_output``
     - 48
     - 0.282
     - 0.000
     - 0.007
     - 0.290
     - 0.6%
   * - ``u_capture``
     - 193
     - 0.246
     - 0.000
     - 0.022
     - 0.269
     - 0.5%
   * - spare cells and port diodes
     - 44
     - 0.206
     - 0.000
     - 0.000
     - 0.206
     - 0.4%
   * - ``u_clock_reset``
     - 14
     - 0.060
     - 0.000
     - 0.000
     - 0.060
     - 0.1%
   * - output ports only
     - -
     - 0.000
     - 0.000
     - 0.009
     - 0.009
     - 0.0%

The grid's highest current at that power, from the segment currents of
sign-off's IR analysis (``scripts/grid_current.py``), against the limits of
the kit's "SG13G2 Process Specification", section 2.15 "Maximum Current
Densities":

.. list-table::
   :header-rows: 1

   * - layer
     - highest current
     - width or cuts
     - density
     - limit
     - used
   * - Metal1
     - 0.0595 mA
     - 0.44 um
     - 0.1353 mA/um
     - 0.44 mA (1 mA/um)
     - 13.5%
   * - Metal1, off the grid wires
     - 0.0547 mA
     - 0.16 um
     - 0.3418 mA/um
     - 0.36 mA (narrow line)
     - 15.2%
   * - Metal4, off the grid wires
     - 0.0036 mA
     - 0.20 um
     - 0.0181 mA/um
     - 0.60 mA (narrow line)
     - 0.6%
   * - Metal5
     - 0.0021 mA
     - 1.80 um
     - 0.0011 mA/um
     - 3.60 mA (2 mA/um)
     - 0.1%
   * - TopMetal1
     - 0.0000 mA
     - 3.00 um
     - 0.0000 mA/um
     - 45.00 mA (15 mA/um)
     - 0.0%
   * - Via1
     - 0.0596 mA
     - 7 cuts
     - 0.0085 mA/cut
     - 0.4 mA a cut
     - 2.1%
   * - Via2
     - 0.0596 mA
     - 7 cuts
     - 0.0085 mA/cut
     - 0.4 mA a cut
     - 2.1%
   * - Via3
     - 0.0596 mA
     - 7 cuts
     - 0.0085 mA/cut
     - 0.4 mA a cut
     - 2.1%
   * - Via4
     - 0.0596 mA
     - 7 cuts
     - 0.0085 mA/cut
     - 0.4 mA a cut
     - 2.1%
   * - TopVia1
     - 0.0596 mA
     - 3 cuts
     - 0.0199 mA/cut
     - 1.4 mA a cut
     - 1.4%

The kit gives its limits for 11 years at 105 C and no derating, while the
slow corner is at 125 C. The fast corner draws 1.11 times the typical
current, which takes the rails to 15% of their limit. The analysis
holds the TopMetal1 straps at the supply, since they are the block's pins,
so their own current is for the chip's grid analysis. Segments that lie on
no wire of the grid, the analysis's links from a rail to each cell's supply
pin and the SRAMs' own pins on Metal4, are judged at the layer's minimum
width, as a narrow line (at most 15.2% of that limit on Metal1).

A later power recovery would start from the registers without a clock gate
that load in fewer than half the cycles of the workload. Of the 3,948
functional registers without a gate (1,039 sit behind the 18 clock gates),
2,600 do: 2,335 on ``core_clk``, 100 on ``axi_clk`` and 165 on
``adc_dclk``, in 691 groups that share an enable. They take 13.7 of the
25.0 mW of register power (54.7%). Their clock pins draw an estimated
8.7 mW, 41.7% of the clock power counted as the clock network's cells plus
every flop's clock pin (20.9 mW). The load fraction is the share of cycles
in which the register's enable, found from the netlist around its data
input, is at its load value. ``scripts/gating_candidates.py`` estimates
that a clock gate on each enable would save about 4.9 mW, 9.7% of the
block's 50.9 mW. The estimate counts the flops' clock pins against the
gates' own and leaves out the clock tree's leaf wires, the feedback logic a
gate makes redundant, and glitches.

Antennas
--------

The chip's antenna check sees the block through its abstract LEF, and the
abstract carries the antenna figures of every signal pin: the gate area
behind each input, the diffusion area of each output's driver, the partial
metal, side and cut areas of the pin's net inside the block for each layer,
and the block's own cumulative ratios (``ANTENNAMAXAREACAR`` and the side
and cut ratios). ``make handoff`` recomputes every figure from the final
DEF and stops on any that differs (record "Antenna figures of the
abstract"). The four unused address inputs (``s_axi_araddr[1:0]``,
``s_axi_awaddr[1:0]``) have no gate behind them and carry no figures.

From release 1.3 every input port with a gate behind it has a kit diode
(``sg13g2_antennanp``, 2.0154 um2 of diffusion) on its net inside the block,
and the abstract gives that diffusion area on the pin
(``ANTENNADIFFAREA``). The OpenROAD installed with this flow reads only the
gate and diffusion areas of a macro pin and adds nothing for the block's own
share of the ratio. With the diode's diffusion, the kit's cumulative limit
on such a net is about 40,300 rather than 200 (its piecewise-linear rule,
3,200 at 0.16 um2 and 2,000,000 at 100 um2), and the kit's own antenna deck
passes any gate net with a diode larger than 0.16 um2. The chip may
therefore reach every input pin on any layer. The ``s_axi_araddr[1:0]`` and
``s_axi_awaddr[1:0]`` inputs have no gate and no diode, and ``adc_i[1]``
keeps the diode that the flow's antenna repair gave it.

The four converter inputs that used most of the limit in release 1.2 were
routed again with their diodes. Their figures in the abstract:

.. list-table::
   :header-rows: 1

   * - port
     - release 1.2
     - release 1.3
   * - ``adc_q[9]``
     - ratio 186.3 on TopMetal1, no diode
     - ratio 858.0 on Metal5, diode 2.0154 um2
   * - ``adc_q[7]``
     - 184.6 on TopMetal1
     - 704.5 on Metal5
   * - ``adc_q[8]``
     - 169.2 on TopMetal1
     - 828.2 on Metal5
   * - ``adc_i[5]``
     - 147.2 on TopMetal1
     - 688.0 on Metal5

The router took them up to Metal5 rather than TopMetal1 this time, and each
uses about 2% of its limit with the diode. In 1.2 the advice was to keep
chip metal on these nets at Metal5 or below, or to add a diode on the chip
side. With the diodes inside the block neither is needed.

Clocks and resets
-----------------

``core_clk`` (137.5 MHz) and ``axi_clk`` (``core_clk`` divided by two) must
come from the same source with their rising edges aligned at the pins, since
every path between them is timed as an ordinary synchronous path. The
block's trees put the mean register clock arrival at 1.916 ns for
``core_clk`` and 1.874 ns for ``axi_clk`` at the slow corner (r5, with
2.190 ns of largest ``core_clk`` insertion delay), so the chip's tree must
deliver both pins within the skew the port budgets allow. ``adc_dclk`` is
asynchronous to both and has a short tree (1.017 ns of insertion delay at the
slow corner on r5), because the converter's input budget counts from the pin. ``scan_clk`` drives every flop through the three root muxes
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
   * - ``scan_in``, ``scan_out`` (functional mode)
     - 2.9 ns in and out
     - the mean ``core_clk`` arrival at the registers
   * - every port (shift mode)
     - 8 ns in and out
     - the mean ``scan_clk`` arrival at the registers

Every port is characterized with a ``sg13g2_buf_4`` driver and a 10 fF load.

Test
----

Eight scan chains run from ``scan_in[k]`` to ``scan_out[k]``, each inside one
clock domain: chain 0 on ``adc_dclk``, chain 1 on ``axi_clk`` and chains 2 to
7 on ``core_clk``. Set ``scan_mode`` and ``scan_en`` high to shift at up to
25 MHz. The chain order is written by the flow as ``scan_chains.txt`` beside
the final database. Hold ``scan_mode`` and ``scan_en`` low in functional use.

Release 1.1
-----------

Release 1.1 changes the timing lock flag only. ``TIMING_LOCK`` (bit 0 of
``STATUS`` and the port ``fs_timing_lock``) now compares twice the mean eye
opening less four times the magnitude of the mean signed Gardner error of
each block with the timing threshold. It is set in at least 99% of locked
blocks and in at most 1% of unlocked ones at every Eb/N0 from 8 dB up (the
plan's requirement, met in the model and the testbench), where release 1.0's
flag missed almost every locked block at 8 dB and up to 69% of them at 10 dB
in the model. The frame synchronizer and the
firmware can therefore act on it at the operating Eb/N0. ``CARRIER_LOCK`` is
unchanged.

``LOCK_CONFIG`` keeps its address, fields and reset value (200). Its timing
field is now a lower bound on the margin, where in 1.0 it was an upper bound
on the mean error magnitude. Firmware that leaves it at reset needs no
change. Firmware that wrote its own 1.0 value must write a margin instead
(see the interface).

The layout is release 1.0's with the lock detector patched in place. Outline,
pins and pin order, macros, power grid, clock tree and every cell outside the
patch are where 1.0 put them, so a chip floorplan built on the 1.0 views
needs no change. The abstract LEF and both standalone SDC files equal 1.0's
but for the lines that name the run (``make handoff-compare``). The timing
models differ in 12 to 14 of their 827 to 835 tables for each corner and
mode, by 31.5 ps at most (the ``axi_clk`` minimum period at the slow
corner), and by 13.4 ps at most in any port arc. The ``timing_threshold``
registers of ``LOCK_CONFIG`` now drive the new comparator as well as the
read multiplexer. At the slow corner their path to ``s_axi_rdata`` grew
from 5.06 to 5.11 ns (10.50 ns of slack left), and their path into
``timing_lock`` from 4.83 to 5.98 ns (2.56 ns left). We did not trace the
reset and ``scan_out`` arcs that moved. The patch's rerouted nets change the
coupling of their neighbours, which is the likely cause. The netlist, GDS
and SPEF files change with the patch (211 cells added and 122 removed, all
inside the lock detector).

Release 1.1.1 changes no view. Its final database is that of 1.1 (DEF
sha256 ``6fb0a950``), and the views written from it compare with 1.0's as
1.1's did. The GDS is streamed anew by each build and is not byte for byte
the same file, though sign-off holds it to the same database. The tree now keeps the lock detector change as a patch
with a sign-off configuration of its own, the hand-off checks the
abstract's antenna figures against the final database (see Antennas), and
the kit's extra DRC, density and stricter antenna decks were run once on
the GDS (record "Kit decks on the release 1.1 GDS"). The extra rules and
the stricter antenna deck found nothing. With the kit's filler at its
default spacing on Metal1 to TopMetal1, Metal1 to Metal5 reach only 18 to
31% density and Activ 32%, under the kit's minimum of 35%, so the chip's
fill over the block must be denser than that filler's, keep off the SRAMs,
and add Activ fill. Release 1.2 fills the block itself, and the chip's
fill now keeps out of it (below).

Release 1.2
-----------

Release 1.2 fills the block to the kit's density rules. The fill is a
fill-only ECO on release 1.1's final database: every cell, wire, via, pin and
port is 1.1's (sign-off's ``frozen`` check, and ``make fill-wiring`` on every
net), so a chip floorplan built on the 1.1 or 1.0 views needs no change, and
the abstract LEF equals 1.1's but for the lines that name the run.

The block is filled on Activ, Metal1 to Metal5 and TopMetal1. Sign-off's
density check reads 35.83% on Activ, 17.54% on GatPoly (drawn, no fill
needed), 37.14% on Metal1, 35.99% on Metal2, 37.91% on Metal3, 40.02% on
Metal4, 46.95% on Metal5 and 44.73% on TopMetal1, and no 800 um window of
any of these layers is under or over its limits. The metal fill keeps 1 um
from the die edge (3 um on TopMetal1) and 2 um from every signal pin, and
the Activ fill 1 um from the edge. Therefore:

* the chip's fill must keep out of the block's outline on Activ, GatPoly,
  Metal1 to Metal5 and TopMetal1. Fill that the chip adds there would be
  fill that the block's timing never saw, and could break the block's
  maximum densities;
* TopMetal2 over the block is the chip's to fill. The block draws nothing
  on it, so the chip's grid and fill must bring TopMetal2 to the kit's 25%
  over the block as elsewhere (sign-off holds the block to TM2.c; this is
  the one density rule that the block leaves open, ``signoff/pending``);
* Metal2 is at 35.99% against the minimum of 35%. A later ECO that adds
  wires on Metal2 must fill again.

Sign-off's extractor does not see fill, so its timing of 1.2 equals 1.1's.
The hand-off's parasitics of 1.2 are therefore extracted from a copy of the
block with every filler tied to VSS, which bounds floating fill from above,
and the timing models are written from them. Against 1.1's views the
models differ in most tables (703 to 810 of 827 to 835 for each corner and
mode), by up to 281.8 ps (the ``adc_dclk`` minimum period at the slow
corner), and the port budgets of each mode's constraints now count from
another register clock pin, the one nearest the mean clock arrival with the
fill's parasitics. Timed with those parasitics, the block keeps +0.261 ns of
functional setup slack at the slow corner (+0.409 without fill), hold moves
by 6 ps at most, and ``core_clk``'s insertion delay is 2.300 ns at the slow
corner (2.190 without fill), within the plan's 2.7 ns. The GDS now comes out
the same byte for byte from the same database.

Release 1.3
-----------

Release 1.3 adds spare cells for later metal-only fixes and a diode on every
input port's net (see Antennas) to release 1.1's final database, and fills
the result as 1.2 filled 1.1. Every cell of 1.1 keeps its place, size and
connections, and every net of 1.1 keeps its wiring except the 98 port nets
that take a diode and the 44 clock leaf nets that take a spare flop, which
were routed again (sign-off's ``frozen`` check). The pins, outline and
obstructions are 1.1's, so a chip floorplan built on earlier views needs no
change. The abstract differs from 1.2's only in the antenna figures of the
98 input pins that got a diode. The fill keeps the same keep-outs, so the
notes on fill under Release 1.2 stand, with one change: Metal2 is at
35.78%, 0.21 points below 1.2, because the new wires and the clock
keep-out around the rerouted leaves took room from the fill. Every other
layer is within 0.14 points of 1.2.

Timed with the fill tied to ground, as the hand-off's parasitics and
models are, the block keeps +0.270 ns of functional setup slack at the slow
corner, +0.080 ns of hold at the fast corner, and ``core_clk``'s insertion
delay is 2.304 ns at the slow corner. Against 1.2's views the models differ
in 461 to 622 tables for each corner and mode, by up to 173.7 ps (an output
transition of ``s_axi_rvalid`` at the typical corner, at the table's
largest load), and each mode's port budgets count from another register
clock pin. The diodes cost the input ports at most 24 ps of setup.

Spare cells
-----------

The block carries 528 spare cells in 44 groups, about 1% of its logic, for
fixes that change only the metal and via layers. 32 groups stand on a
regular grid of eight by four over the core and 12 over the control logic
(``axi_regs``, ``lock_detect``, the carrier and timing loop filters and
``byte_output``). The picture ``doc/spare_groups.png`` shows them, and the
plan (Spare cells and port diodes) gives the reasons for the mix, count and
places. Each group holds:

.. list-table::
   :header-rows: 1

   * - instance
     - cell
   * - ``spare_gNN_inv_0``, ``spare_gNN_inv_1``
     - ``sg13g2_inv_1``
   * - ``spare_gNN_nand2``, ``_nor2``, ``_nand3``
     - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``, ``sg13g2_nand3_1``
   * - ``spare_gNN_a21oi``, ``_o21ai``, ``_a22oi``
     - ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``, ``sg13g2_a22oi_1``
   * - ``spare_gNN_xnor2``, ``_mux2``, ``_buf4``
     - ``sg13g2_xnor2_1``, ``sg13g2_mux2_1``, ``sg13g2_buf_4``
   * - ``spare_gNN_flop``
     - ``sg13g2_sdfrbpq_1``, the scan flop with reset of every register
   * - ``spare_gNN_tie0`` to ``_tie3``
     - ``sg13g2_tielo``, driving nets ``spare_gNN_tie0_lo`` to ``_tie3_lo``

The hand-off view ``soqpsk_demod_spares.csv`` lists every spare and tie cell
with its group, place, orientation and, for a flop, its clock net. Every
spare input is tied low through one of its group's tie cells (at most eight
inputs a tie), and every spare output is open. Each flop's ``D``, ``SCD``,
``SCE`` and ``RESET_B`` are tied low, so it is held in reset and on no scan
chain, and its ``CLK`` is on a leaf net of the tree: 36 on ``core_clk``,
seven on ``axi_clk`` and one on ``adc_dclk``. Seven of those leaves lie below
a clock gate (their nets carry a gate's net number, such as
``clknet_leaf_5__000170_``), so those flops see a clock only while the gate
is enabled.

A metal-only fix that uses a spare gate cuts its inputs from the tie net,
connects them and its output to the logic, and leaves the tie cell driving
the other spares. A new register takes a spare flop. If it needs another
clock, or one that no gate stops, its ``CLK`` moves to a leaf of that clock
with at most seven other sinks. ``RESET_B`` moves to the reset net of a
neighbouring register of the same domain, and ``D`` to the fix's logic. Such
a flop is off scan, one flop less of coverage, unless the fix also cuts a
chain between two neighbouring chain flops and threads the spare in, and then
the chain order in the scan view changes. Timing of the fix must be closed
on the routed database, as for any ECO. Every logic cell has a spare of
each gate kind within 251 um and a spare flop within 286 um (Manhattan,
``make spare-map``). At the slow corner a wire that long costs an ``x1``
gate up to about 0.45 ns (plan, Spare cells and port diodes), and the
group's ``buf_4`` can drive the longer leg of a fix.

Release 2.0
-----------

Release 2.0 replaces 1.3 in the next revision of the chip and draws less power
on the same workload. Its function is release 1.1's, with clock gates added,
the SRAMs held idle in scan shift, and six mends that the chip sees at its
ports (below). Registers, modes and port budgets are those of 1.3. The block is laid out anew from its own netlist on
the outline, pin places, macro places and grid of 1.3 (plan, Release 2.0:
power recovery). A chip floorplan built on the 1.3 views should therefore fit
as it is. All nets are routed again, and the parasitics, timing models and
pin antenna figures are new.

The mends are those of the known limitations of 1.0 to 1.3 (Release
history). For the chip they mean the following. ``adc_dclk`` may stop, and
change its rate up to 64 MHz, at any time, also through any reset, and no
sample from before a reset is taken once the core side has seen it. The
converter FIFO decides a drop in ``core_clk`` when the sample reaches it, so
``FIFO_OVERFLOW`` follows a loss within a few core cycles and survives a
converter reset. Besides the eight FIFO entries, up to three landed samples
are in flight, and fullness is judged without the old pointer's delay, so a
burst that outruns the datapath runs longer than in 1.3 before it loses a
sample (79 against 47 samples at 64 MHz in one case of the FIFO tests). ``adc_rst_n`` reaches only the converter domain's reset
synchronizers. It stays an asynchronous pin with the bound of one core
period, and 2.0's own functional SDC (``constraints/release_2.0``) starts
that bound from ``adc_dclk``. ``STATUS`` shows ``CAPTURE_BUSY`` until
``CAPTURE_DONE`` is set, and the first CMA output after a ``TAP_LOAD`` or a
switch to CMA gives its update. Firmware written for 1.3 needs no change.

The port list of ``release_2.0/rtl/soqpsk_demod.sv`` equals that of
``rtl/soqpsk_demod.sv``, with the same 35 ports in the same order, names,
directions and widths, and the same ``EQ_TAPS`` default of 6. No pin is
added, removed or renamed.

The plan counts 82 new clock gates on 2,485 register bits in the RTL, beside
the 18 of 1.x, and 2.0.1's converter FIFO adds eight on its queue words. Each is an ``sg13g2_slgcp_1`` behind the ``clock_gate``
wrapper, enabled in each cycle in which one of its registers can change. The
gates stand inside the block's clock tree, below the root muxes, and the chip
sees the same four clock pins and no new clock. Where the registers of a gate
lie in more than one quadrant, the layout copies the gate onto the same
enable in each quadrant that holds eight of them or more. ``adc_dclk`` and
the clock pins of the six SRAMs stay ungated. We left ``adc_dclk`` alone
because the converter's input hold keeps its tree under 1.2 ns, and a gate
would add 0.3 ns.

The test enable of the gates is ``scan_en``, so they are all open while the
chains shift, and the eight chains are those described under Test. In the
capture cycle the gates follow their enables. The enable of each SRAM is held
low while ``scan_en`` is high, and the macros are then neither read nor
written in shift (in 1.3 they drew 1.154 mW there at the typical corner).
``scan_en`` must still be held low in functional use, where a high level
would now also stop the SRAMs.

The Liberty views model the block at its ports, as for 1.3, without the paths
between the block's registers. Most enables start at registers, and their
setup and hold at the gate are checked inside the block, by sign-off and by
``make own-checks``. Four inputs reach an enable through logic alone:
``fs_ready`` (the byte FIFO) and ``s_axi_awvalid``, ``s_axi_wvalid`` and
``s_axi_arvalid`` (the AXI slave). Their input budgets are those of 1.3, and
``make port-slack`` times them on 2.0. The plan budgets 2.40 ns of ``core_clk`` insertion delay, with one
gate stage of 0.30 ns in each branch. ``clock_schedule.csv`` keeps the groups
and planned latencies of 1.3 and gives those that 2.0 achieved.

The flow of 2.0 makes the spare groups after global placement and the port
diodes after placement repair, and legalises both with the rest of the cells.
Their mix, places, names, tie-offs and rules are those of 1.3, and Spare
cells and Antennas above apply, but the counts and distances given there are
those of the 1.3 build. Each spare flop, however, is joined to the root net
of its domain's clock before the tree is built. It is then an ordinary sink
of the ungated tree, and none sits below a gate. The block is filled as 1.3
was.

``make power`` gives the power of 2.0 by the method of Power above. The plan
sets a target of 46.0 mW on the workload at the typical corner, and at most
the 20.69 mW of 1.3 in scan shift. The figures of 2.0.1 below come from its
release run (record "Release 2.0.1"), those of 1.3 from the release 1.3.1
run.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3
     - release 2.0.1
   * - clock gates after layout, quadrant copies included
     - 18
     - 127 (108 in the RTL, 19 quadrant copies)
   * - registers behind a clock gate
     - 1,039 of 4,987
     - 3,661 of 5,051
   * - ``core_clk`` insertion delay, slow corner, sign-off's parasitics
       (limit 2.7 ns)
     - 2.193 ns
     - 2.180 ns
   * - worst enable slack, setup at slow and hold at fast corner
     - \-
     - +1.732 ns setup, +0.291 ns hold
   * - workload power, typical and fast corner
     - 50.92 and 62.30 mW (47.2 mA)
     - 37.21 and 45.63 mW (34.6 mA)
   * - scan shift power, typical and fast corner
     - 20.69 and 25.43 mW (19.3 mA)
     - 20.33 and 25.00 mW (18.9 mA)

Views
-----

``make handoff`` writes the views of release 2.0.1, from its final, filled
database, into ``build/flow/eq6/handoff_2.0/`` (the run folder of
``EQ_TAPS``). ``make handoff-1.3`` writes those of release 1.3 into
``build/flow/eq6/handoff_1.3/``, and ``make handoff-1.2`` and
``make handoff-1.1`` those of the earlier releases into ``handoff_1.2/`` and
``handoff_1.1/``. For 1.3, all but the GDS and the power figures were written
by one hand-off run on its final DEF, which the run record "Release 1.3.1"
gives with the checksums. "Hand-off views of r5" describes how each view is
built. The column "power" says which views carry power. None of them carries
the block's power figures, which ``make power`` writes for release 2.0.1.

.. list-table::
   :header-rows: 1

   * - file
     - corner
     - mode
     - power
     - made by
     - leaves out
   * - ``soqpsk_demod.gds``
     - all
     - all
     - none
     - the flow's GDS merge in ``make gds`` with the Activ fill added to its
       top cell, copied
     - TopMetal2 fill, which is the chip's
   * - ``soqpsk_demod.lef``
     - all
     - all
     - supply pins only
     - ``flow/handoff/abstract.tcl`` (``write_abstract_lef``), layout tool
     - the wiring under the obstructions, which cover Metal1 to TopMetal1
       over the whole block
   * - ``soqpsk_demod.v``
     - all
     - all
     - none
     - ``flow/handoff/abstract.tcl`` (``write_verilog``), layout tool
     - supply pins and supply nets
   * - ``soqpsk_demod_slow.spef``, ``_typical.spef``, ``_fast.spef``
     - each its own
     - both
     - none
     - ``flow/handoff/extract.tcl``, OpenRCX with the kit's nominal rules,
       capacitance scaled by ``*C_UNIT`` (1.12, 1, 0.88), on the copy with
       its fill tied to VSS (``flow/fill/tie_fill.tcl``)
     - corner scaling of resistance, which stays nominal; floating fill,
       which couples less than the grounded fill extracted
   * - ``soqpsk_demod_func.sdc``, ``soqpsk_demod_shift.sdc``
     - all
     - each its own
     - none
     - ``flow/handoff/standalone_sdc.tcl`` from ``constraints/``, openroad
     - the flow's extra setup margin before the clock tree
   * - ``soqpsk_demod_func_slow.lib`` and the five others
       (``MODE_CORNER``)
     - each its own
     - each its own
     - none: supply pins and the leakage unit, no power tables
     - ``flow/handoff/timing_view.tcl`` (``write_timing_model``), layout
       tool, one session for each
     - the driving cell, exceptions with ``-to`` or ``-through``, and all
       paths between the block's own registers
   * - ``clock_schedule.csv``
     - slow
     - func
     - none
     - ``scripts/clock_report.tcl``, openroad
     - the typical and fast corners
   * - ``hold_buffers.txt``
     - each
     - each
     - none
     - ``scripts/hold_buffer_report.tcl``, layout tool, tabled by
       ``flow/handoff/hold_table.py``
     - the failing or nearest paths themselves
   * - ``soqpsk_demod_spares.csv``
     - all
     - all
     - none
     - ``flow/spare/spare_map.py`` from the final DEF, written only when
       the plan's spare rules hold
     - the port diodes, which are one ``port_diode_PORT`` on each input
       port's net
   * - ``power_runs.csv``, ``power_units_func_typical.csv``,
       ``gating_candidates.csv``, ``grid_current.csv`` in
       ``build/flow/eq6/power/``
     - slow, typical, fast
     - both
     - the block's power by corner, mode and unit, with the grid's current
       density (Power and Release 2.0, above)
     - ``make power`` (``scripts/power_report.tcl`` in openroad and the
       scripts it names), not ``make handoff``
     - glitch power; the TopMetal1 straps' own current

The corners are those of sign-off. The slow corner takes the cells at
1.08 V and 125 C with the SRAMs' slow view, the typical one 1.2 V and 25 C,
and the fast one the cells at 1.32 V and -40 C with the SRAMs' view at
-55 C. The kit's extraction rules are nominal only, so one extraction serves
all three. The slow and fast files differ from the typical one only in their
``*C_UNIT`` line, which scales every capacitance, coupling included, by 1.12
or 0.88 as sign-off does. Up to release 1.1 the three files were identical,
line for line apart from the date, to those of a whole sign-off run on the
same DEF. From 1.2 they are not, because sign-off's extraction leaves the
fill out and these tie it to ground.

The two SDC files need nothing else loaded, and the read-back reads them in
a session of their own with only the netlist and the cell libraries. They
hold the clocks, case analysis, uncertainty, drive, load, derates and
exceptions of ``constraints/`` with their comments, and every port budget
that counts from the mean clock arrival is written out against the register
clock pin nearest that mean. For example, the AXI inputs of the functional
mode read::

    set_input_delay -clock axi_clk -reference_pin [get_pins {u_axi_regs.u_axi_slave.write_data\[25\]$_SDFFE_PP0P_/CLK}] -max 7.3 $axi_inputs

The reference pins name cells inside the block, so these files apply to the
block's netlist with its SPEF, where the chip times the block flat. With the
Liberty models, the chip writes its own constraints at the block's pins. The
pins were chosen with the three corners loaded together, and a session of
each corner alone picks another register for ``core_clk`` and
``scan_clk`` (and for ``axi_clk`` at the fast corner), at most 5.6 ps from the
written pin. The budgets therefore count from at most 5.6 ps away from where
sign-off, which loads one corner at a time, counts them.

The timing models carry the block's clock insertion delay, so the chip's
tree should be built with propagated clocks and no extra latency for the
block. They are written without a driving cell on the ports, so the chip's
own drivers count once. The timer leaves out exceptions that have ``-to`` or
``-through`` when it writes a model. In our constraints these are the
``adc_dclk`` and ``core_clk`` crossing bounds of the functional mode, which
lie inside the block, so a model is tighter there than the block itself.
