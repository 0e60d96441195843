Antenna figures of the abstract
===============================

The chip sees ``soqpsk_demod`` only through the abstract LEF that
``make handoff`` writes with ``write_abstract_lef -bloat_occupied_layers`` in
the layout tool, so the chip's antenna check knows of our gates and wires
only what that abstract says. We had taken it that the abstract carries no
antenna figures. That holds for OpenROAD's own ``write_abstract_lef``, which
we ran on the 1.1 final DEF and which wrote a LEF without a single antenna
statement. The layout tool's abstract does carry them, on 159 of the 163
signal pins, and ``flow/handoff/antenna_figures.py`` now checks every one of
them against the final database.

What the abstract holds
-----------------------

.. list-table::
   :header-rows: 1

   * - pins
     - antenna statements
   * - 98 inputs with gates behind them
     - ``ANTENNAPARTIALMETALAREA``, ``ANTENNAPARTIALMETALSIDEAREA`` and
       ``ANTENNAPARTIALCUTAREA`` per layer, ``ANTENNAMODEL OXIDE1``,
       ``ANTENNAGATEAREA``, ``ANTENNAMAXAREACAR``, ``ANTENNAMAXSIDEAREACAR``,
       ``ANTENNAMAXCUTCAR``
   * - ``adc_i[1]``
     - as the other inputs, and ``ANTENNADIFFAREA`` 2.0154 of the diode
       ``ANTENNA_1`` (``sg13g2_antennanp``) on its net, the only diode on a
       port net
   * - 60 outputs
     - the partial areas and ``ANTENNADIFFAREA`` of the driver
   * - ``s_axi_araddr[1:0]``, ``s_axi_awaddr[1:0]``
     - none
   * - ``VDD``, ``VSS``
     - none

The four pins without figures are unused inputs. In both final DEF files
their nets hold the port alone, with no instance and no wire, because the AXI
slave takes only bits 11 to 2 of either address. The 1.0 and 1.1 abstracts
are equal but for their first line.

How the figures are computed
----------------------------

The script reads the final DEF, the technology and cell LEF files and the
SRAM LEF files, and works on each signal port's net alone. Wires are
rectangles of the layer's default width with the DEF's half-width extension
at each end, vias are the shapes of their LEF definition, and ``RECT``
patches are taken as written. Shapes on one layer are merged, so metal under
a via's enclosure counts once.

The abstract's partial areas follow the order in which the layers are made.
For each layer, the script takes the piece of the net that is joined to the
port once that layer exists (only that layer and those below it conduct). It
counts the metal or cuts of that piece on that layer, less the port's own pin
shape. The side area is the perimeter of the same region times the layer's
``THICKNESS``. The gate and diffusion areas are the sums of the cell LEF's
``ANTENNAGATEAREA`` and ``ANTENNADIFFAREA`` over the instance pins in the
piece, given from the layer at which the piece first reaches them. The
``MAX*CAR`` figures are the ratios of each gate's own piece, layer by layer
from Metal1 up, with the cell's pin shape counted as metal, the port's pin
shape left out and no credit for diffusion. The largest over the net's gates
is compared with the abstract on the layer that the abstract names.

``adc_i[0]`` shows why the order matters. The router broke its route with a
TopMetal1 jumper next to the input buffer, so the buffer's gate is joined to
the pin only once TopMetal1 is made. The abstract gives its gate area
``LAYER TopMetal1``, and its Metal4 figure (68.0169 um2) counts only the
pin's side of the jumper.

Every figure must agree to 1e-5 (um2 for areas), since the abstract prints
six decimals and the database is exact on a 0.5 nm grid. Beyond the figures,
a port fails when the abstract lacks the gate area of a gated input or the
diffusion area of a driven pin, gives figures for an unused port, differs in
direction, lacks a pin of the DEF or has one the DEF lacks, or when any line
of the abstract or of the DEF sections read is not understood.

Runs
----

Each run took about 4 s.

.. list-table::
   :header-rows: 1

   * - run
     - DEF
     - abstract
     - result
   * - 1.1
     - ``lock/6_final.def`` (sha256 6fb0a950)
     - ``handoff_1.1``
     - PASS, 163 of 163 ports
   * - 1.0
     - ``eco/6_final.def`` (sha256 adc268ed)
     - ``handoff_1.0``
     - PASS, 163 of 163 ports
   * - fault, gate missing
     - 1.1
     - copy without the ``ANTENNAGATEAREA`` line of ``s_axi_wdata[0]``
     - FAIL, 1 fault
   * - fault, gate changed
     - 1.1
     - copy with the gate area of ``scan_en`` set to 1.208900
     - FAIL, 1 fault
   * - OpenROAD's abstract
     - 1.1
     - ``write_abstract_lef`` of openroad on the 1.1 final DEF
     - FAIL, 1225 faults

::

    antenna_figures: PASS 163 signal ports: 99 with gates, 60 with a driver only, 0 with wire only, 4 unused; every figure within 1e-05
    FAIL  s_axi_wdata[0]: gate area missing from the abstract
    FAIL  scan_en: gate area from Metal5 up: 1.389700 in the database, 1.208900 in the abstract

Every figure of every pin agreed to floating-point rounding in both
releases. The port lines of the two runs are the same, as the port nets and
pins of the two DEF files are.

On the 1.1 DEF, a simpler convention, width times length plus the half-width
extensions summed over the whole net, gives 5,342 um2 over all ports and layers against
the abstract's 4,381. On a layer that the pin's piece covers whole, the two
differ by a few hundredths of a um2 (-0.018 and +0.071 are the most common),
because the simple sum counts the stretch under the port's pin shape
(0.080 um2 on a Metal2 stub) and misses the via enclosure beyond each wire
end (0.009 um2). Where metal is joined to the pin only through a higher layer
it lands far higher (71.6 against 0.5649 um2 on Metal4 of ``adc_i[1]``).

Hand check
----------

The port's pin shape is 0.20 by 0.72 um from the block's edge, and the wires
below are 0.20 um wide (Metal2 and Metal3 are 0.45 um thick).

.. list-table::
   :header-rows: 1

   * - port
     - DEF and LEF lines
     - arithmetic
     - script and abstract
   * - ``s_axi_wdata[0]``, one gate
     - ``ROUTED Metal2 ( 459360 420 ) ( * 13440 )``,
       ``NEW Metal1 ( 459360 13440 ) Via1_XY`` to ``input3486``
       (``sg13g2_buf_1`` at 458880 11340 N), pin ``A``
       ``ANTENNAGATEAREA 0.1807``, ``RECT 0.285 1.93 0.68 2.26``,
       ``Via1_XY`` Metal2 ``RECT -0.1 -0.145 0.1 0.145``
     - Metal2 runs from 0.32 to 13.585 um (the via's enclosure), less the
       pin up to 0.72, so 12.865 x 0.20 = 2.5730 um2 and
       (2 x 12.865 + 0.40) x 0.45 = 11.7585 um2 of side. The gate is
       reached on Metal2. The ratio is (0.395 x 0.33 of the cell pin +
       2.5730) / 0.1807 = 14.9604.
     - gate 0.1807 Metal2, metal 2.5730, side 11.7585, ``MAXAREACAR``
       14.960432 in both
   * - ``scan_mode``, two gates
     - Metal2 from the pin to a ``Via2_YX`` at (59520, 15540), Metal3 and
       Metal2 on to ``_054387_`` (``sg13g2_buf_1``, ``A`` 0.1807) and
       Metal3 to ``_054386_`` (``sg13g2_inv_1``, ``A`` 0.2418)
     - 0.1807 + 0.2418 = 0.4225, both reached on Metal3. Metal2 is the
       15.32 um riser (3.064) and the jog (0.096) less the pin (0.040),
       with the via enclosure (0.009 + 0.0029), so 3.1319 um2. Metal3 is
       0.250 + 2.650 = 2.9000 um2.
     - gate 0.4225 Metal3, Metal2 3.1319, Metal3 2.9000 in both
   * - ``s_axi_bresp[0]``, output
     - ``ROUTED Metal2 ( 421920 420 ) ( * 11970 )``,
       ``NEW Metal1 ( 421920 11970 ) Via1_XY`` to ``soqpsk_demod_1``
       (``sg13g2_tielo``), pin ``L_LO`` ``ANTENNADIFFAREA 0.2992``
     - (12.115 - 0.72) x 0.20 = 2.2790 um2, (2 x 11.395 + 0.40) x 0.45 =
       10.4355 um2 of side, diffusion 0.2992 from Metal2
     - diff 0.2992 Metal2, metal 2.2790, side 10.4355 in both

What the chip's check reads
---------------------------

The OpenROAD installed here (26Q2) takes two figures of a macro pin. These
are ``ANTENNAGATEAREA`` of the default model (``OXIDE1``) and
``ANTENNADIFFAREA``, each as its largest value over the pin's layer entries.
It checks the pin as a gate when it is an input with gate area. It reads no
partial area and no ``MAX*CAR`` figure, and it ignores the layer of the gate
and diffusion areas. We saw this in runs of ``check_antennas`` on a small
chip DEF holding the 1.1 abstract as a macro, with 100 um of Metal2 on
``s_axi_wdata[0]``.

.. list-table::
   :header-rows: 1

   * - abstract given
     - cumulative area ratio, Metal2
   * - as written
     - 110.39 (limit 200)
   * - partial areas 200 um2, ``ANTENNAMAXAREACAR`` 500
     - 110.39
   * - gate area doubled
     - 55.20
   * - gate area moved to ``LAYER TopMetal1``
     - 110.39
   * - gate area removed
     - pin not checked

The current upstream source of OpenROAD's antenna checker reads every
figure. It takes the gate and diffusion areas from the highest entry at or
below the layer, adds the pin's partial area on a layer to the chip's metal
there, and adds the ``MAX*CAR`` figures into the cumulative ratios. The
abstract carries what that checker needs.

With the checker installed here, the block's own share of the ratio is not
counted at the chip. Four inputs already reach most of the limit of 200 on
TopMetal1, where their gates are joined to the pin (1.1 abstract, matched by
the run 1.1).

.. list-table::
   :header-rows: 1

   * - port
     - ``ANTENNAMAXAREACAR`` on TopMetal1
   * - ``adc_q[9]``
     - 186.34
   * - ``adc_q[7]``
     - 184.65
   * - ``adc_q[8]``
     - 169.20
   * - ``adc_i[5]``
     - 147.24

Chip wiring on Metal5 and below does not charge these gates, since they are
joined to the pin only at TopMetal1. Chip metal on TopMetal1 or above on
these nets does. On ``adc_q[9]`` only 2.5 um2 of it is left below the limit,
while a TopMetal1 wire of the default 1.64 um width covers 2.7 um2 before it
has any length, and the installed check would not see the excess.
Most of the block's share lies on Metal4 between the jumper and the input
buffer (144.6 of the 186.34 on ``adc_q[9]``, from the script's figures layer
by layer). The port's pin shape
(0.144 um2) is counted on neither side, since the abstract leaves it out and
OpenROAD cuts a macro's pin shapes from the chip's wires.

Not checked
-----------

The newer checker is not installed, so what it does with these figures rests
on its source. The ``MAX*CAR`` convention above is the one that reproduces
the abstract. That it is the convention the newer checker expects rests on
that source's own description of the figure. The script reads the DEF, not
the GDS. A nondefault rule, a taper, a DEF-generated via or a port placed
other than ``N`` on a port net makes it fail, and none occurs today. Of the
kit's LEF files it reads only the layers, the vias and the pins on port nets.
The abstract's pin shapes and obstructions are left to the hand-off
read-back.
