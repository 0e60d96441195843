Kit decks on the release 1.1 GDS
================================

Sign-off of release 1.1 runs the kit's main KLayout DRC deck, and it passes.
Three more decks of the kit had never been run on a release. Sign-off leaves
the extra rules out above 10,000 cells, the density rules only mean something
on a filled copy, and the stricter antenna deck for macro pins comes from
sign-off's tool notes (closing, section ihp-sg13g2). We ran each of them once
on a copy of the 1.1 GDS (``lock/6_final.gds``, sha256 ``28a2c165``, from the
final DEF ``6fb0a950``) with ``scripts/kit_decks.sh``. The layout and the
sign-off configuration were not changed, and nothing was fixed.

Runs
----

KLayout 0.30.8 ran the decks (four threads each, deep mode) and the filler.
The script's Python part, ``scripts/kit_decks.py`` on KLayout's Python
module 0.30.12, drew the fill frame, cleaned the filled copy and counted the
markers. We ran the script's steps one at a time, with at most two decks
side by side::

    scripts/kit_decks.sh extra            # in the background
    scripts/kit_decks.sh antenna
    scripts/kit_decks.sh fill
    scripts/kit_decks.sh density
    scripts/kit_decks.sh antenna-margin
    python3 scripts/kit_decks.py fill-room build/decks/fill/soqpsk_demod.filled.gds

The script's ``all`` step chains ``extra``, ``antenna``, ``fill`` and
``density`` and then prints the counts. It was not run end to end. The last
line above was run by hand on the same filled copy, and the ``density`` step
now runs it after the deck.

.. list-table::
   :header-rows: 1

   * - step, folder under ``build/decks``
     - deck and options
     - input
     - wall time
     - memory at end
     - markers
   * - ``extra``
     - ``sg13g2_maximal.drc``, ``no_recommended=false``
     - unfilled copy
     - 11,649 s
     - 3.5 GB
     - 0 (272 rules)
   * - ``antenna``
     - ``antenna.drc`` with the sed of the tool notes
     - unfilled copy
     - 1,300 s
     - 3.2 GB
     - 0 (31 rules)
   * - ``antenna_margin``
     - the same deck, Ant.b lowered to 50
     - unfilled copy
     - 1,493 s
     - 3.2 GB
     - 5,149 (a listing, not a check)
   * - ``fill``
     - ``filler.py`` with ``no_activ``
     - unfilled copy
     - 210 s
     -
     -
   * - ``density``
     - ``density.drc``
     - filled copy
     - 683 s
     - 1.3 GB
     - 39 (18 rules)

The extra rules kept about one core busy for most of their three and a
quarter hours, whatever the thread count.

Extra rules
-----------

None of the 272 rules of the extra set found anything::

    Number of DRC errors for maximum rule set: 0
    KLayout DRC run for maximum ruleSet completed in 11642.93 seconds

All 292 count lines that the rules printed read zero. As a check
that the deck sees this layout, a trial on a 200 x 150 um clip of the same
GDS gave 759 markers, every one of them on a cell cut by the clip's edge.
With no marker there is no false positive of an unverified rule to draw out,
so this record has no picture. The filler rules of the set (``M1Fil.a1`` and
the like) saw no fill, because the copy was unfilled.

Strict antenna deck
-------------------

The script writes the stricter copy of ``antenna.drc`` into
``build/decks/antenna_deck`` at run time and stops if any of the sed's three
substitutions no longer matches. In that copy a layer's metal counts against
a gate until the driver's diffusion has joined the net at that layer, and
every gate is judged against Ant.b (200).

No gate reached 200, so no ratio between 200 and 220 had to be weighed. To
see the margin we ran the same deck once more with Ant.b at 50, written into
a copy of the kit's default rule file (the deck lets that file override the
technology file). After TopMetal1, 1,214 gate shapes are above 50, 16 above
180 and none above 200. A net usually shows up as two gate shapes, one per
transistor of the input it drives. The highest are below.

.. list-table::
   :header-rows: 1

   * - ratio
     - gate at (um)
     - instance, input net
     - metal below the driver's joining layer
   * - 199.96
     - (224.9, 394.0)
     - ``_084399_`` (``sg13g2_or2_1``), ``_035761_``
     - Metal4 171 um, Metal2 67 um
   * - 197.39
     - (1190.5, 478.0)
     - ``rebuffer8883`` (``sg13g2_buf_1``), ``u_interp_q.y[8]``
     - Metal4 228 um
   * - 195.85
     - (1150.4, 89.6)
     - a gate inside ``u_capture.u_bank1.u_macro``, behind one of its input
       pins
     - Metal3 and Metal2
   * - 188.37
     - (911.8, 625.0)
     - ``_082353_`` (``sg13g2_a221oi_1``), ``net7139``
     - Metal4 244 um
   * - 186.34
     - (643.3, 444.0)
     - ``input3457`` (``sg13g2_buf_1``), port ``adc_q[9]``
     - Metal4 149 um, TopMetal1 pin
   * - 185.10
     - (500.2, 653.0)
     - scan input of ``u_equalizer.g_tap[0].u_tap.product[3]``
       (``sg13g2_sdfrbpq_1``), ``net6685``
     - Metal4 240 um

The input net of each gate was found from the final DEF, as the pin above
the gate's position, and its wire lengths are the DEF's. The four nets
between standard cells all have Metal5 wire and a ratio of zero from Metal5
up, so the driver joins them on Metal5 and the long Metal4 run below counts
alone. For the SRAM gate the ratio is zero from Metal4 up. The port net has
no diode in the block.
The chip's own wire to ``adc_q[9]`` adds to its 186, which the chip's check
sees through the abstract's antenna figures.

Density on a filled copy
------------------------

The kit's filler fills only the hole of an EdgeSeal ring, and the block has
none. ``fill-prepare`` therefore draws a temporary ring, 10 um wide, around
the die, and a TopMetal2 no-fill box over it, because TopMetal2 belongs to
the chip. With ``no_activ`` the filler skips Activ and GatPoly. After the
fill, ``fill-finish`` takes both temporary shapes out again and fails if any
TopMetal2 fill was drawn. The filler drew 6,760 squares on Metal1, 27,756 on
Metal2, 19,063 on Metal3, 34,697 on Metal4, 46,202 on Metal5 and 7,862 on
TopMetal1.

.. list-table::
   :header-rows: 1

   * - rule
     - markers
     - class and cause
   * - M1.j, M2.j, M3.j, M4.j, M5.j
     - 5
     - global metal density under 35% after the kit's fill
   * - M2Fil.h, M3Fil.h, M4Fil.h, M5Fil.h
     - 32
     - every 800 x 800 um window of Metal2 to Metal5 under 25% (13.0% to
       22.6%)
   * - AFil.g
     - 1
     - global Activ density 31.76%, under 35%, with no Activ fill
   * - TM2.c
     - 1
     - no TopMetal2 in the block

The density deck ends with its own summary, for example::

    Activ      Density % = 31.76%  [Min = 35.00%,  Max = 55.00%]
    Metal2     Density % = 18.33%  [Min = 35.00%,  Max = 60.00%]
    TopMetal1  Density % = 31.38%  [Min = 25.00%,  Max = 70.00%]
    TopMetal2  Density % =  0.00%  [Min = 25.00%,  Max = 70.00%]

The table below takes the filled figures from that summary and the rest
from ``kit_decks.py fill-room``, in percent of the die (1890 x 945 um).
Room is the die outside the SRAMs and more than the filler's keep-out
(0.42 um, 3 um on TopMetal1) from drawn metal. Drawn and filled is the
before and after of the fill.

.. list-table::
   :header-rows: 1

   * - layer
     - limits
     - drawn
     - with fill
     - room
     - fill in room
   * - Activ
     - 35 to 55
     - 31.76
     - not filled
     -
     -
   * - GatPoly
     - 15 or more
     - 17.54
     - not filled
     -
     -
   * - Metal1
     - 35 to 60
     - 27.57
     - 30.51
     - 29.25
     - 10.0
   * - Metal2
     - 35 to 60
     - 11.35
     - 18.33
     - 51.45
     - 13.6
   * - Metal3
     - 35 to 60
     - 13.31
     - 18.79
     - 48.89
     - 11.2
   * - Metal4
     - 35 to 60
     - 11.54
     - 20.40
     - 59.45
     - 14.9
   * - Metal5
     - 35 to 60
     - 7.66
     - 20.32
     - 65.97
     - 19.2
   * - TopMetal1
     - 25 to 70
     - 9.38
     - 31.38
     - 63.19
     - 34.8
   * - TopMetal2
     - 25 to 70
     - 0
     - 0
     -
     -

In batch mode the filler takes its default spacing. It places 1 um squares
1.5 um apart on Metal1 and Metal2 and 2.0 um apart on Metal3 to Metal5, with
larger squares only in wide gaps. The room that routing leaves is mostly
narrow gaps between wires, so the fill covered only 10 to 19% of it on
Metal1 to Metal5. Reaching 35% would take fill over 25% of the room on
Metal1 and 39 to 46% on Metal2 to Metal5. Squares of the minimum filler
width and space of the extra set (1.0 and 0.42 um) cover at most half of
open room, and less in narrow gaps, so Metal2 to Metal5 are doubtful with
squares. No denser fill was tried. TopMetal1 passes with the kit's fill.

Note that the filler also put squares on the SRAMs' outlines (59 on
Metal1, 68 on Metal2, 993 on Metal4, 6,232 on Metal5 and 876 on TopMetal1),
because nothing keeps it out of a macro. A fill for tape-out would need a
keep-out there unless the SRAM's documents allow fill over it.

What a metal-only ECO could fix
-------------------------------

.. list-table::
   :header-rows: 1

   * - class
     - metal only
     - how
   * - metal density, M1.j to M5.j and M2Fil.h to M5Fil.h
     - yes
     - denser fill on Metal1 to Metal5, not shown to reach the limits
   * - Activ density, AFil.g
     - no
     - Activ and GatPoly fill, a front-end change
   * - TopMetal2 density, TM2.c
     - not the block's
     - the chip fills TopMetal2 at its top
   * - extra rules, strict antenna
     - nothing to fix
     -

Not run
-------

Every deck ran to its end. The main deck and LVS were not run on the filled
copy, so no rule but density looked at the fill shapes, and the extra set's
filler rules saw none. Activ and GatPoly were not filled. The strict antenna
deck judges the block alone, without the chip's wires on the ports, and the
listing at 50 used a changed rule file, so it is a listing and not a check.
The gate inside the SRAM in the ratio table was located by position only,
and its pin was not traced.
