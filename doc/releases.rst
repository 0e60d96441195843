Release history
===============

Release 1.0 is the six-tap layout r5, the first signed-off release. Releases
1.1, 1.2 and 1.3 are each an ECO on an earlier release's database, and 1.3.1
hands off 1.3's layout unchanged. Release 2.0, the derivative for the chip's
next revision, is laid out anew from its own RTL on 1.3's outline, and
2.0.1 is 2.0 with six RTL mends, laid out anew in the same way. The table of
releases in the `README <../README.md>`_ gives the commit of each and how to
build it.

Release 2.0.1
-------------

Release 2.0.1 mends six defects of the RTL that releases 1.0 to 2.0 carry
(Known limitations): the converter FIFO now takes no stale entry after a
reset, decides a drop when the sample reaches the core side, flags it at
once, and sees the converter reset only through a synchronizer;
``CAPTURE_BUSY`` holds until ``CAPTURE_DONE`` is set; and the first CMA
output after a tap load or restart gives its update. Everything else is
2.0's, and the layout is made by 2.0's flow on the same outline, with the
``adc_dclk`` tree held at most 1.0 ns below the core's registers for
shift-mode port skew and without the segment join in the fill stage. It
equals release 1.1 with the same mends at every port in every cycle of all
11 testbench runs. The record "Release 2.0.1" gives the mends, their tests
and the runs, and the integration notes say what changed for the chip.

Sign-off of release 2.0.1
~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff SIGNOFF_RECORD=--record`` ran the whole sign-off of every
configuration, 2.0.1 first, and wrote the block's record from 2.0.1's run::

    SIGNOFF OPEN soqpsk_demod (not signed off): 27 passed; open: mutants, drc; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF OPEN soqpsk_demod-1.3 (not signed off): 30 passed; open: drc; not applicable: rebuilt, levels, faults
    SIGNOFF OPEN soqpsk_demod-1.2 (not signed off): 29 passed; open: drc, goals; not applicable: rebuilt, levels, faults
    SIGNOFF PASS soqpsk_demod-1.1: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS soqpsk_demod-1.0: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every lock line read "3 of 3 items passed". Releases 1.0 and 1.1 are signed
off. Releases 1.2, 1.3 and 2.0.1 are OPEN, not signed off, and nothing in
them fails. 2.0.1's open items are TM2.c, under the same ``tool:`` row as
2.0's, and the mutant bar: the draw of the mended RTL is caught at 25 of 30
(83.3%) with both extra benches, and its row in ``signoff/pending`` gives
the cause of each of the five survivors. ``signoff run
signoff/soqpsk_demod_power.toml --release``, where nothing may be open and
only the design's own testbench counts, reads::

    SIGNOFF FAIL soqpsk_demod (not signed off): 28 passed; failed: mutants, drc; not applicable: frozen, rebuilt, levels, faults

It fails on TM2.c and on ``mutants``, where the locked testbench alone
catches 23 of 30 (76.7%). This is a listed miss, as for 2.0.

Closed in release 2.0.1
~~~~~~~~~~~~~~~~~~~~~~~

- The six defects, each with a test that fails on 1.1 and passes on 2.0.1
  (``make test-fixes``, ``make test-fixes-fault``, ``make reset-domain``).
- The reset-domain check traces each reset pin's asynchronous term into
  every clock domain, so it checks crossings between two resets on one
  clock, and fails on 1.1 and on 2.0.
- The unit testbenches run on 2.0.1's RTL, with a new bench of the
  converter FIFO.
- The interface and the plan state the rules that a reader had to guess,
  and two statements that were false of the design are corrected (the
  first converter sample after each reset, the width of a core reset
  pulse).

Release 2.0
-----------

Release 2.0 is release 1.1's function with 82 more clock gates and the SRAMs
held idle in scan shift, built from its own RTL to GDS in one pass on release
1.3's outline, pins, macro places and power grid, with the spare cells, port
diodes and fill made by the flow's own stages (plan, Release 2.0: power
recovery). It equals 1.1 at every output port in every cycle of every
testbench run. On the workload at the typical corner it takes 37.1 mW
against 1.3's 50.9 mW. The record "Release 2.0" gives the runs, and the
integration notes say what changed for the chip.

The figures of 2.0 on this page and in the README come from its release run,
a clean clone of ``749d2c5`` with an empty ``build/`` (record "Release 2.0",
section "Release run"), unless a row names another run.

Sign-off of release 2.0
~~~~~~~~~~~~~~~~~~~~~~~

``make signoff SIGNOFF_RECORD=--record`` ran the whole sign-off of every
configuration, 2.0 first, and wrote the block's record from 2.0's run::

    SIGNOFF OPEN soqpsk_demod (not signed off): 28 passed; open: drc; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF OPEN soqpsk_demod-1.3 (not signed off): 30 passed; open: drc; not applicable: rebuilt, levels, faults
    SIGNOFF OPEN soqpsk_demod-1.2 (not signed off): 29 passed; open: drc, goals; not applicable: rebuilt, levels, faults
    SIGNOFF PASS soqpsk_demod-1.1: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS soqpsk_demod-1.0: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every lock line read "3 of 3 items passed". Releases 1.0 and 1.1 are signed
off. Releases 1.2, 1.3 and 2.0 are OPEN, not signed off, and nothing in them
fails. 2.0's one open item is TM2.c, under its own ``tool:`` row
(``soqpsk_demod_power:drc:rule/TM2.c``): sign-off holds the block to the
kit's chip-level minimum of 25% TopMetal2, which the specification leaves to
the chip's grid, and the block draws nothing there (0.00%). Tried again with
sign-off 1.6d on every configuration: unchanged, as is 1.2's ``tool:`` row on
zero nets rerouted.

``signoff run signoff/soqpsk_demod_power.toml --release``, where nothing may
be open and only the design's own testbench counts, reads::

    SIGNOFF FAIL soqpsk_demod (not signed off): 28 passed; failed: mutants, drc; not applicable: frozen, rebuilt, levels, faults

It fails on TM2.c and on ``mutants``. The locked testbench alone catches 23
of the 30 drawn mutants (76.7%, against 85%). Three of its survivors move
outputs by a little (a CMA error queue bit, the clock of one tap's
correction accumulator gate, the load of the timing block total), which the
testbench's margins let pass. Sign-off's second build of the same testbench
compares every output port in every cycle with release 1.1 and catches all
three (26 of 30, control 19 of 20), but does not count at a release, and the
testbench itself is locked. This is a listed miss.

Closed in release 2.0
~~~~~~~~~~~~~~~~~~~~~

- Power on the workload at the typical corner: 37.1 mW, 27% under 1.3's
  50.9 mW and 8.9 mW under the 46.0 mW target (sign-off's ``power_mw``
  37.124). Registers take 16.49 mW (25.0 in 1.3) and the clock network
  7.49 mW (9.0). Scan shift takes 20.11 mW, under 1.3's 20.69 mW,
  and no SRAM is enabled in any shift cycle.
- 3,501 of the 4,987 functional registers sit behind 107 clock gates (82 new
  ones, 18 of 1.x and 7 quadrant copies). The gating report lists each of
  the 223 candidates left with its reason.
- Every target of the plan holds on 2.0's own layout (README, targets
  table), with the worst slack at the gates' enable pins +1.408 ns setup at the slow corner and +0.273 ns hold at the fast one.
- 2.0 equals 1.1 at every port in every cycle of all 11 testbench runs, and
  the comparison fails on a gate whose enable misses a load.
- Sign-off's extraction lost one wire segment of the first build's DEF at a
  point where four segment ends of a net met. The fill stage now writes such
  pairs of collinear segments as one, with every shape in place.
- Releases 1.0 to 1.3 rebuild from main byte for byte (final DEFs
  ``adc268ed``, ``6fb0a950``, ``db57b4db``, ``85c89eb2``; GDS ``596f3ac0``,
  ``b3ff9fde``), and 1.3 signs off as ``soqpsk_demod-1.3`` with a record of
  its own.

Release 1.3.1
-------------

Release 1.3.1 is commit ``ae4017b``. It hands off release 1.3's layout
unchanged, byte for byte (final DEF sha256 ``85c89eb2``, GDS ``b3ff9fde``;
1.0, 1.1 and 1.2 stay ``adc268ed``, ``6fb0a950`` and ``db57b4db``), and adds
what the chip needs beside it:

- The block's power for the chip's budget, package, grid and tester: total
  and split at the slow, typical and fast corners on the workload and in
  scan shift, with the average current on VDD, power by unit, the grid's
  highest current density against the kit's limits, and where a later
  power recovery would start (integration notes, Power; ``make power``).
- The lock study's five listed misses judged again, once, on an extension
  whose rule the plan fixed before it ran (plan, Constants). Every row now
  meets its bar on the pooled count, though on fewer blocks than the rule
  aimed for (Known limitations).
- The release that the chip takes signs off under the block's name, so its
  lock check holds it to the locked limits of that name as well as
  comparing the copies. Releases 1.0 to 1.2 carry the names
  ``soqpsk_demod-1.0`` to ``soqpsk_demod-1.2`` with records of their own, in
  files still named after the block, so their lock checks read the locked
  limits too.

No RTL, constraint or layout input changed. The record "Release 1.3.1" gives
the runs. The figures of 1.3 and 1.3.1 on this page come from its release
run, a clean checkout of ``fc7a749`` with an empty ``build/`` that built the
four layouts and ran the lock study, moved to ``c048276`` (configuration
names and records, no layout input) before ``make signoff``, unless the text
or a row names another run.

Sign-off of release 1.3.1
~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff`` signed off each layout under its own configuration::

    SIGNOFF PASS soqpsk_demod-1.0: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS soqpsk_demod-1.1: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF OPEN soqpsk_demod-1.2 (not signed off): 29 passed; open: drc, goals; not applicable: rebuilt, levels, faults
    SIGNOFF OPEN soqpsk_demod (not signed off): 30 passed; open: drc; not applicable: rebuilt, levels, faults

The lines are release 1.0 (``signoff/soqpsk_demod.toml``), 1.1
(``signoff/release_1.1/soqpsk_demod.toml``), 1.2
(``signoff/release_1.2/soqpsk_demod.toml``) and 1.3
(``signoff/soqpsk_demod_spare.toml``). Each one's lock check read "2 of 2
items passed": the copies equal the locked files, and the configuration
includes the locked ``soqpsk_demod.limits.toml``. Releases 1.0 and 1.1 are
signed off. Releases 1.2 and 1.3 are OPEN, not signed off, and nothing in
them fails. Each open item stands in ``signoff/pending`` with its reason:

- ``drc``, rule TM2.c (1.2 and 1.3; ``tool:`` rows keyed by 1.3's two
  configuration files and by 1.2's name, so that none covers 1.0 or 1.1):
  TopMetal2's global minimum of 25%. Sign-off holds the block to the kit's
  chip-level rule, but the specification and the locked limits leave
  TopMetal2 over the block to the chip's grid, and the block draws nothing
  there (0.00%). The integration notes ask the chip to fill it. Tried again
  in this run with sign-off 1.6d: unchanged.
- ``goals``, zero nets rerouted (1.2 only, a ``tool:`` row). Sign-off's
  ``frozen`` check counts all fill shapes as one net named ``fill``, so any
  fill-only ECO reads 1. ``make fill-wiring`` stands in: every net of 1.1
  keeps its connections and wiring in 1.2. Tried again: unchanged. Release
  1.3's goals count the fill in its bound of 319 and pass.

``signoff run signoff/soqpsk_demod_spare.toml --release`` (1,317 s), where
nothing may be open, fails on TM2.c and nothing else::

    SIGNOFF FAIL soqpsk_demod (not signed off): 30 passed; failed: drc; not applicable: rebuilt, levels, faults

``make handoff`` then wrote 1.3's views with the spare map and read them
back, ``make handoff-compare`` set them beside 1.2's, and every own check
passed on 1.3, with sign-off's parasitics and with the fill's bound. The
integration notes list the views and what changed for the chip.

Closed in release 1.3.1
~~~~~~~~~~~~~~~~~~~~~~~

- Power for the chip (integration notes, Power): on the workload 41.5,
  50.9 and 62.3 mW at the slow, typical and fast corners (38.4, 42.4 and
  47.2 mA on VDD). At the typical corner that is 32.2 mW internal, 18.7 mW
  switching and 0.011 mW leakage, or 25.0 mW in registers, 16.6 mW in
  logic, 9.0 mW in the clock network and 0.27 mW in the SRAMs. Leakage is
  highest at the slow corner, 0.049 mW on the workload and 0.050 mW in
  shift. Scan shift at 25 MHz with random data through every chain takes
  17.2, 20.7 and 25.4 mW (15.9, 17.2 and 19.3 mA). The largest unit is the
  equalizer, 17.7 mW (34.8%). The grid's highest current density is 0.135
  mA/um on the Metal1 rails, 13.5% of the kit's 1 mA/um ("SG13G2 Process
  Specification", section 2.15), and the vias take at most 2.1% of theirs.
  Of the 3,948 registers without a clock gate, 2,600 load in fewer than
  half the workload's cycles. They take 54.7% of the register power, and a
  clock gate on each of their 691 enables would save about 4.9 mW (9.7%).
  Each judging script fails on a bad input (``make power-faults``), and the
  hand-off's table of views says which views carry power. None carries the
  block's figures, which ``make power`` writes beside them.
- The lock study's misses: the extension ran once on seeds no earlier run
  used, under the rule written first in the plan, and every one of the 35
  rows meets its bar on the blocks pooled with the long held-out run
  (unlocked rows bound at 0.26 to 0.88%, locked rows at 0.03 to 0.13%).
- Every configuration's lock line reads "2 of 2", 1.3's under the block's
  name, and the ``tool:`` rows on TM2.c cover exactly 1.2's and 1.3's
  configurations.

Release 1.3
-----------

Release 1.3 (``02450d2``), the layout that 1.3.1 hands off, is release 1.1
with spare cells for later metal-only fixes and an antenna diode on the
input ports, added as one base-layer ECO on 1.1's final database
(``flow/spare/spare.tcl``), and then filled by release 1.2's fill stage
unchanged. The ECO places 528 spare cells in 44 groups (twelve kinds each:
two inverters, ``nand2``, ``nor2``, ``nand3``, ``a21oi``, ``o21ai``,
``a22oi``, ``xnor2``, ``mux2``, ``buf_4`` and the scan flop with reset), 176
tie cells that hold every spare input low, and one ``sg13g2_antennanp`` on
each of 98 input port nets. No cell of 1.1 moves, is resized or goes. The
router rebuilt only the 176 tie nets, the 98 port nets and the 44 clock leaf
nets that took a spare flop, with every other net held. The plan's section
"Spare cells and port diodes" gives the mix, count, places, tie-offs and
names, and the record "Release 1.3" gives its runs.

.. figure:: spare_groups.png
   :alt: spare groups and port diodes over the floorplan

   Spare groups and port diodes over the floorplan (``make picture-spare``).

Closed in release 1.3
~~~~~~~~~~~~~~~~~~~~~

- Spare cells: 44 groups of twelve spares, 1.01% of the 52,032 logic
  cells, on a regular grid over the core rows and denser over the control
  logic, none in a macro keep-out. Every logic cell has a spare of each gate
  kind within 251 um and a spare flop within 286 um (Manhattan, ``make
  spare-map`` on the working build; the plan expected about 260 um). Every
  spare input is tied low through a tie cell of its group, every output is
  open, and each spare flop's clock pin sits on a register leaf of its
  clock with eight loads at most, so a new register needs no clock wire.
  All are named ``spare_*``, and the hand-off's spare map lists them.
- Port diodes: one ``sg13g2_antennanp`` on each of 98 input port nets with a
  gate behind them (``adc_i[1]`` keeps the diode of the flow's antenna
  repair; four unused address inputs have no gate and no diode), the four
  clock inputs included, since the diode's 1.1 fF moves the root by less
  than a picosecond against an insertion delay of 2.3 ns (plan). The four
  converter inputs that used 147 to 186 of the ratio of 200 on TopMetal1
  in 1.2 now use 688 to 858 on Metal5 against the diode's cumulative limit
  of about 40,300 (about 2%).
- Its own sign-off configuration, ``signoff/soqpsk_demod_spare.toml``: the
  same limits, the density rules, a ``[frozen]`` table from 1.1's final DEF
  with ``spare_*`` excepted, and goals written before the first run and
  corrected once, with the reason, after it (plan, Spare cells and port
  diodes): 704 cells added, none removed, moved or resized, 319 nets
  rerouted at most. The goals pass, and the equivalence check passes with
  the spares in.
- Every target measured again on 1.3, with sign-off's parasitics and with
  the fill tied to ground (Measured results by release), and the input
  ports' budgets with the diodes' load (``make port-slack``): at most 24 ps
  of setup lost.
- Antennas: sign-off's antenna check, the stricter antenna deck (no marker,
  working build) and the abstract's antenna figures (``make handoff``) pass
  on 1.3.
- The kit's extra rules on the 1.3 GDS, through sign-off's ``drc`` check
  (``make spare-extra-rules``'s command on the release build's GDS, 5,610 s):
  none of the 272 extra rules nor the main deck's 590 found a marker, and
  the only marker was TM2.c (OPEN, the ``tool:`` row).
- Fill over the SRAMs: the SRAMs' datasheet (section "Physical Layout")
  says that the macro's metal reaches Metal4, for both sizes, and ``make
  sram-layers`` finds no shape of either macro's GDS above Metal4. The fill
  on Metal5 and TopMetal1 over them overlaps no macro metal. Its coupling to
  the array stays open (Known limitations).
- The hand-off carries the spare map, and ``make handoff-compare`` sets
  1.3's views beside 1.2's: the abstract is equal but for the antenna
  figures of the 98 pins with a diode. The integration notes have a section
  on the spare cells and one on the diodes.
- Release 1.2's items stay closed on 1.3: fill to the kit's density rules
  (1.3's own fill, same stage), the fill's bound within every target, and a
  byte-repeatable GDS (``make gds-repeat``; the release build and the
  working build gave the same file, sha256 ``b3ff9fde``).

Fill and density
~~~~~~~~~~~~~~~~

.. figure:: layout_fill.png
   :alt: Metal2 and its fill where a capture SRAM's keep-out meets the core

   Metal2 alone over 90 by 45 um at the west edge of the first capture SRAM
   (``make picture-fill``). The core's cells, wires and fill pieces are on
   the left, the SRAM's keep-out filled with squares in the middle, and the
   SRAM, which takes no fill on Metal2, on the right.

Sign-off's density check on 1.1 (record "Release 1.2"), 1.2 and 1.3 (the
release 1.3.1 run):

.. list-table::
   :header-rows: 1

   * - layer
     - limits
     - release 1.1
     - release 1.2
     - release 1.3
   * - Activ
     - 35 to 55%
     - 31.76%
     - 35.83%
     - 35.95%
   * - GatPoly
     - 15% or more
     - 17.54%
     - 17.54% (not filled)
     - 17.49% (not filled)
   * - Metal1
     - 35 to 60%
     - 27.57%
     - 37.14%
     - 37.15%
   * - Metal2
     - 35 to 60%
     - 11.35%
     - 35.99%
     - 35.78%
   * - Metal3
     - 35 to 60%
     - 13.31%
     - 37.91%
     - 37.77%
   * - Metal4
     - 35 to 60%
     - 11.54%
     - 40.02%
     - 39.93%
   * - Metal5
     - 35 to 60%
     - 7.66%
     - 46.95%
     - 46.97%
   * - TopMetal1
     - 25 to 70%
     - 9.38%
     - 44.73%
     - 44.77%
   * - TopMetal2
     - 25 to 70%
     - 0.00%
     - 0.00% (the chip's; open, ``tool:``)
     - 0.00% (the chip's; open, ``tool:``)

No 800 um window of Activ or Metal1 to Metal5 is under or over its limits in
1.2 or 1.3, and the check's only marker is TM2.c. The 1.1 figures come from
a run of its ``drc`` check with the density rules set. The spare wires took
0.2 points of Metal2's fill, so Metal2 now meets its minimum with 0.78 points
to spare.

Sign-off's extraction does not see the fill, so its timing of a filled
release equals that of the release without fill. The flow's own extractor
does see it. ``make fill-bound`` bounds the effect with every filler tied to
VSS. On 1.3, functional setup at the slow corner falls from +0.423 to +0.270
ns, hold moves by 1 ps, and ``core_clk``'s insertion delay grows from 2.193
to 2.304 ns. The hand-off's parasitics and timing models come from that
bound.

Measured results by release
---------------------------

Every target of every release, from the release 1.3.1 run unless a row names
another run.

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - release 1.0
     - release 1.1 and 1.1.1
     - release 1.2
     - release 1.3 and 1.3.1
     - source
   * - setup, both modes, slow corner with OCV
     - met
     - +0.405 ns (func), +21.8 ns (shift)
     - +0.409 ns (func), +21.8 ns (shift)
     - +0.409 ns and +21.8 ns without fill; +0.261 and +21.3 ns with fill tied to ground
     - +0.423 ns and +21.8 ns without fill; +0.270 and +21.3 ns with fill tied to ground
     - sign-off; ``make fill-bound``
   * - hold, both modes, slow and fast corners
     - met
     - +0.346 and +0.086 ns
     - +0.339 and +0.084 ns
     - +0.339 and +0.084 ns; +0.345 and +0.085 ns with fill tied to ground
     - +0.326 and +0.079 ns; +0.339 and +0.080 ns with fill tied to ground
     - sign-off; ``make fill-bound``
   * - ``core_clk`` insertion delay, slow
     - 2.7 ns at most
     - 2.190 ns
     - 2.190 ns
     - 2.190 ns; 2.300 ns with fill tied to ground
     - 2.193 ns; 2.304 ns with fill tied to ground
     - ``make own-checks``; ``make fill-bound``
   * - skew among unscheduled flops (core, axi, adc)
     - 0.6 ns at most
     - 0.298, 0.120, 0.017 ns
     - 0.298, 0.121, 0.017 ns
     - 0.298, 0.121, 0.017 ns; 0.321, 0.133, 0.014 ns with fill tied to ground
     - 0.301, 0.124, 0.017 ns; 0.322, 0.137, 0.014 ns with fill tied to ground
     - ``make own-checks``; ``make fill-bound``
   * - skew schedule groups, slow
     - within 100 ps of plan
     - within 48 ps
     - within 49 ps
     - within 49 ps; within 45 ps with fill tied to ground
     - within 49 ps; within 46 ps with fill tied to ground
     - ``make own-checks``; ``make fill-bound``
   * - hold buffers, both modes
     - under 8% of cell area
     - 0.49% (364 cells)
     - 0.49% (364 cells)
     - 0.49% (364 cells)
     - 0.49% (364 cells)
     - ``make own-checks``
   * - static IR drop
     - 3% per rail at most
     - 0.12%
     - 0.12%
     - 0.12%
     - 0.12%
     - sign-off
   * - die area and aspect
     - 1,786,050 um2 at most, 1.999 to 2.001
     - 1,786,050 um2, 2.000
     - 1,786,050 um2, 2.000
     - 1,786,050 um2, 2.000
     - 1,786,050 um2, 2.000
     - sign-off goals
   * - throughput (``bench_bit_rate_mbps``)
     - 29.9 Mbit/s at least
     - 30.002
     - 30.002
     - 30.002
     - 30.002
     - sign-off bench
   * - DRC, LVS, antenna
     - clean
     - clean
     - clean
     - clean but TM2.c (open, ``tool:``)
     - clean but TM2.c (open, ``tool:``)
     - sign-off
   * - density, Activ and Metal1 to Metal5 (global)
     - 35% at least
     - not run
     - Activ 31.76%, metals 7.66 to 27.57%
     - Activ 35.83%, metals 35.99 to 46.95%
     - Activ 35.95%, metals 35.78 to 46.97%
     - sign-off density check
   * - density, GatPoly and TopMetal1 (global)
     - 15% and 25% at least
     - not run
     - 17.54% and 9.38%
     - 17.54% and 44.73%
     - 17.49% and 44.77%
     - sign-off density check
   * - density, 800 um windows (Activ, Metal1 to Metal5)
     - 25% at least, 65% or 75% at most
     - not run
     - Metal2 to Metal5 under 25%
     - all within
     - all within
     - sign-off density check
   * - coverage, lines and branches
     - 90%
     - 99.6%, 98.8%
     - 99.6%, 98.8%
     - 99.6%, 98.8%
     - 99.6%, 98.8%
     - sign-off
   * - mutants caught, all and control
     - 85% and 70%
     - 86.7% and 80%
     - 86.7% and 85%
     - 86.7% and 85%
     - 86.7% and 85%
     - sign-off
   * - ECO confinement (cells added, removed, moved; nets rerouted)
     - goals 250, 122, 0, 540 (1.1); 0, 0, 0, 0 (1.2); 704, 0, 0, 319 at most (1.3)
     - none
     - 211, 122, 0; 458
     - 0, 0, 0; 1 in sign-off (the fill, open ``tool:``), 0 in ``make fill-wiring``
     - 704, 0, 0; 319 (the fill counted as one net)
     - sign-off goals
   * - ``TIMING_LOCK`` in locked / unlocked blocks, 8 dB and up
     - 99% at least / 1% at most
     - fails (3 of 452 at 8 dB)
     - 100% / at most 0.8%
     - as 1.1
     - as 1.1
     - model, ``model/lock_study.py``
   * - the same on held-out seeds
     - 99% at least / 1% at most
     - fails (3 of 452 at 8 dB)
     - 100% / 0%
     - as 1.1
     - as 1.1
     - model, ``lock_study.py --seed-base 7000``
   * - the same, long held-out run, and its 95% bound
     - rate and bound within 1%
     - not run
     - not run
     - rates 100% / at most 0.50%; bounds within 1% on 30 of 35 rows, 1.10 to 1.56% on five
     - as 1.2
     - model, ``lock_study.py --seed-base 9000 --runs 6``
   * - the same, pooled with an extension on new seeds, each row judged once
     - bound within 1% (locked rows 99%)
     - not run
     - not run
     - not run
     - 35 of 35 rows meet; unlocked bounds 0.26 to 0.88%, locked 0.03 to 0.13% (1.3.1)
     - model, ``make lock-study``
   * - power, workload, slow / typical / fast corner
     - none, figures for the chip's budget
     - not run
     - not run
     - not run
     - 41.5 / 50.9 / 62.3 mW; 38.4 / 42.4 / 47.2 mA on VDD
     - ``make power``
   * - power split, workload, typical corner
     - none
     - not run
     - not run
     - not run
     - internal 32.2, switching 18.7, leakage 0.011 mW; registers 25.0, logic 16.6, clock network 9.0, SRAMs 0.27 mW
     - ``make power``
   * - leakage, highest corner (slow)
     - none
     - not run
     - not run
     - not run
     - 0.049 mW on the workload, 0.050 mW in shift
     - ``make power``
   * - scan shift at 25 MHz, random data, slow / typical / fast
     - none
     - not run
     - not run
     - not run
     - 17.2 / 20.7 / 25.4 mW; 15.9 / 17.2 / 19.3 mA
     - ``make power``
   * - largest unit, workload, typical
     - none
     - not run
     - not run
     - not run
     - ``u_equalizer`` 17.7 mW, 34.8%; clock network 9.0 mW, 17.8%
     - ``make power``
   * - grid current density, highest, typical workload
     - kit's limits, "SG13G2 Process Specification" 2.15
     - not run
     - not run
     - not run
     - Metal1 rails 0.135 mA/um (13.5% of 1 mA/um); vias at most 2.1%
     - ``make power``
   * - registers without a clock gate loading in under half the cycles, and what gating them would save
     - none
     - not run
     - not run
     - not run
     - 2,600 registers, 54.7% of register power; gating them would save about 4.9 mW (9.7%)
     - ``make power``
   * - input port budgets, worst setup (slow) and hold (fast), functional: converter, AXI, ``fs_ready``
     - met
     - not run
     - as 1.2
     - +7.714/+0.855, +5.026/+0.175, +1.521/+0.195 ns
     - +7.690/+0.865, +5.005/+0.179, +1.512/+0.197 ns
     - ``make port-slack``
   * - spare cells
     - about 1% of logic cells, in groups
     - none
     - none
     - none
     - 528 in 44 groups (1.01%), 176 tie cells; each gate kind within 251 um of every logic cell, a flop within 286 um
     - ``make spare-map``
   * - input port diodes
     - one on each input with a gate
     - 1 (antenna repair)
     - 1
     - 1
     - 99 (98 added)
     - ``make spare-map``

Cell count
~~~~~~~~~~

The planned size was 31,000 placed cells. In the equalizer length sweep
(record "Equalizer length against the planned size") a tap cost about 3,400
placed logic cells rather than 2,100, and six taps, the smallest accepted
length, placed 53,151 logic cells. The signed-off layout r5 has 59,078
placed cells (820,562 um2) from 53,655 after synthesis, and that is the
corrected size. The function is unchanged.

Release 1.3 places 59,969 cells: the 59,167 of release 1.1, 528 spare cells,
176 tie cells that hold the spares' inputs, and 98 port diodes. The spares
and their tie cells serve later fixes, not the function, and the diodes
protect the input gates. None of them is logic of the design.

Release 2.0 places 55,122 cells, with the same 528 spares, 176 tie cells and
99 port diodes, from 48,503 after synthesis (sign-off's count, 53,703 for 1.1). Its gates take
the hold multiplexer out of most gated registers, so the same function takes
fewer cells.

Known limitations
-----------------

These items are still open, for the reasons below: the ``tool:`` rows of 1.2,
1.3 and 2.0.1 (TM2.c, sections "Sign-off of release 2.0.1" and "Sign-off of
release 1.3.1"), the 1.2 row on nets rerouted (same sections), the mutant
bar of 2.0.1, the antenna figures of one pin in 2.0.1's abstract, the coupling of fill to the SRAMs' array, the lock study's
sample, which falls short of the size its rule aimed for, four mutants that
survive sign-off's general mutant draw in 1.x, and six defects of the RTL
of releases 1.0 to 2.0 that 2.0.1 mends.

- The mutant draw of 2.0.1's RTL catches 25 of 30 with both extra benches
  (83.3%, against 85%), and the design's own testbench, which alone counts
  at the release bars, 23 (76.7%). The five survivors are two registers
  without a reset that change no output, since the same reset clears their
  inputs before any use (the reset-phase bench shows this), two SRAM read
  enables on in write cycles, whose words no output uses, and the timing
  block total loaded two cycles early, which moves the margin by less than
  the lock runs resolve. The row stands in ``signoff/pending``, and the
  testbench is locked and takes no new check.
- The kit's extra rules ran on 1.3's GDS (``make spare-extra-rules``, about
  two hours on one core) and not on 2.0.1's. 2.0.1's sign-off runs the
  kit's main and density rules, and the stricter antenna deck found no
  marker on its GDS (``make kit-decks``).
- The hand-off's antenna figure check (``make handoff-antenna``) finds the
  abstract's ratios for ``scan_mode`` of 2.0.1 below our own model's from
  the final DEF (Metal3 CAR 10.44 against 12.23), on a net with gates at
  three levels, so ``make handoff`` fails there after writing every view.
  Which model the chip's router follows was not settled. Both stay far
  under the limit, and sign-off's antenna check and the stricter deck
  pass.
- The port signatures and the port comparison take release 1.1 with
  2.0.1's functional mends as their reference (``tests/compare``, table
  written by ``make port-signatures``). A change to 1.1's RTL, to the mends,
  the testbench or its cases needs the table written again.
- Sign-off's extraction loses a wire segment where four segment ends of a
  net meet in some DEFs, and an end on the middle of another segment in
  others. 2.0's first layout needed its collinear pairs joined
  (``flow/release_2.0/join_segments.py``, at ``749d2c5``), and 2.0.1's
  extracts whole only without that join. A new layout must pass
  ``parasitics`` on the router's DEF as it stands.

- The lock flags are judged on blocks that the model classes by their
  sampling phase. The bench reads the ports only, so its block classes come
  from the model, which counts the loop latencies in samples rather than
  cycles, and a guard of 1/32 bit keeps blocks near a class edge out. The
  held cases depend on the converter sample at which the stream starts (one
  sample moves them 0.47 bit). With 19 to 22 judged blocks a case, the 1%
  bar allows no miss in the bench.
- The ECO stage handles changed next-state functions only. An added or
  removed register, a changed output port or a changed clock stops the
  patch plan, so no code yet hangs new registers on the clock tree or
  stitches them into scan. The ECO configuration's list of the 122 removed
  cells is generated from the patch plan and checked against it, so a new
  plan needs ``make lock-except-update``. The GDS of 1.0 and 1.1 is not byte
  for byte repeatable, although their DEFs are, because the stream writer
  puts time stamps on every cell. The fill stage writes 1.2's GDS without
  them.
- The corner SPEFs scale capacitance only (1.12 slow, 0.88 fast), as
  sign-off does, and resistance stays nominal. The standalone constraints
  carry the reference pins that the three corners give together. Each
  corner alone picks a register up to 5.6 ps away.
- The reset-domain check passes with two reset synchronizer outputs listed
  with their reasons, because they gate the AXI readies only while the
  readies are already held low, and with six (reset pin, clock) pairs whose
  asynchronous term may reach a domain, each with its reason. A pair
  covers the whole domain, and a register cleared by one reset pin that
  feeds one cleared only by another on the same clock is not judged. Only
  functional mode is checked, on the synthesized netlist.
- In 1.x, four of the 30 mutants of sign-off's general draw survive, and
  three of the 20 in control logic (the bars allow four and six). Two of the four
  turn an SRAM read enable on during writes, which no port shows. The SRAM
  pin checks of ``make bench-sram`` catch them, but sign-off's bench may not
  reach inside the design. The other two (``decoded_store``,
  ``partial_valid`` without reset) cannot be seen at any port in functional
  use (record "Mutants of r5").
- Release 1.3 is OPEN, not signed off, on TopMetal2's global density
  (TM2.c), which the block leaves to the chip's grid by its specification
  (a ``tool:`` row). Release 1.2 is OPEN on TM2.c and on the goal of zero
  nets rerouted, which sign-off's count of the fill as one net cannot meet
  on any fill (a ``tool:`` row, and ``make fill-wiring`` stands in).
- Releases 1.0 to 1.2 sign off under the names ``soqpsk_demod-1.0`` to
  ``soqpsk_demod-1.2``, each with a record of its own, since one record per
  name cannot hold 1.3's 224 excepted endpoints and the others' 218, and
  the released layout takes the block's name. Their files keep the block's
  name, because sign-off's lock check reads the locked limits of the
  file's name too. A pending row keyed by the block's name would therefore
  also cover 1.0 to 1.2, so 1.3's rows are keyed by its files.
- Sign-off's extraction does not see fill, so sign-off's timing, power and
  own checks on its parasitics are those of the block without fill. The
  fill's effect is bounded by our own run with the fill tied to ground
  (``make fill-bound``), which is an upper bound for floating fill but not
  sign-off's. The hand-off carries that bound.
- Metal2 meets its 35% minimum with 0.78 points to spare in 1.3 (0.99 in
  1.2) and Activ with 0.95, so an ECO that adds wires on Metal2 or cells
  must fill again. Activ fill can only go where no cell is, the band
  inside the die edge and the macros' keep-outs.
- Metal5 and TopMetal1 are filled over the SRAMs. Their datasheet
  (section "Physical Layout") puts the macro's metal up to Metal4, and
  their GDS has nothing above it (``make sram-layers``), so the fill
  overlaps no macro metal. The datasheet gives no rule for metal over the
  macro and its timing views are characterised without it, so the fill's
  coupling to the array's Metal4 is neither stated by the kit nor measured
  here.
- The lock study's extension judged 452 to 741 unlocked blocks a row, not
  the 2,300 and more that its rule expected, because a run's unlocked
  blocks do not grow with its length. Every row meets its bar on the pooled
  count, on measured rates of at most 0.39%, but at the pooled sizes
  reached (766 to 1,168 unlocked blocks) a true rate of 0.5% would bound at
  1.0 to 1.2%, so the sample falls short of the aim the rule set (plan,
  Constants). A further study needs more runs a row, not longer ones. The
  locked and unlocked margins overlap on the workload channel (174 against
  274 at 8 dB in the extension).
- Power: both activities come from simulations without cell delays, so
  glitch power is left out, and the shift figure is for random data, which
  a real pattern set may exceed or not reach. The grid's current densities
  come from sign-off's static analysis at the typical workload. The kit
  gives its limits for 105 C, with no derating for the slow corner's
  125 C, and the TopMetal1 straps' own current is left to the chip's
  analysis. The gating estimate counts the flops' clock pins only, takes
  each enable's duty as its share of cycles (exact only for enables
  launched by the register's own clock), and missed the enable of 49
  registers that have one in the RTL.
- The highest antenna ratio of the stricter deck is 199.96 of 200, inside
  the block and without the chip's wires, on 1.1, 1.2 and 1.3 (six gates
  above 180 on 1.3's margin run, none within 80 um of the die edge). The
  input ports now carry diodes, so the chip's wires on them count against
  the diode's limit (integration notes, Antennas).
- Spare flops of 1.3: 7 of the 44 hang on leaves below a clock gate, so a fix that
  uses one must check that gate's enable or move the clock pin to another
  leaf. The flops are not in a scan chain, and a fix that uses one threads
  it into a chain and runs the scan flush again. In the dense equalizer and
  survivor logic the flops sit up to 259 um from their groups, and the
  farthest logic cell is 286 um from a spare flop, 26 um over the plan's
  estimate.
- Along the AXI edge the port diodes sit up to 72 um from their pins, not
  in the row nearest the pin, since those rows have no free site without a
  held wire over it. The diode joins the net inside the block, so it
  protects the gate all the same (plan).
- The SRAMs are black boxes to DRC and LVS.
- Releases 1.0 to 2.0: after a core or converter reset with ``adc_dclk``
  stopped, or at power-up before the converter runs, the converter FIFO's
  read side takes stale entries, and ``SAMPLE_COUNT`` moves with no
  converter edge (corrected in 2.0.1).
- Releases 1.0 to 2.0: after a pause of ``adc_dclk`` the first writes judge
  the FIFO's fullness from the read pointer as it stood before the pause, so
  a sample can be dropped into an empty FIFO and ``FIFO_OVERFLOW`` set
  (corrected in 2.0.1).
- Releases 1.0 to 2.0: ``FIFO_OVERFLOW`` is raised only at a later
  ``adc_dclk`` edge after the drop, so it waits while the clock is stopped,
  and a converter reset before that edge loses it (corrected in 2.0.1).
- Releases 1.0 to 2.0: ``adc_rst_n`` clears ``core_clk`` registers of the
  FIFO's read side asynchronously, so their outputs change between
  ``core_clk`` edges while the datapath runs (corrected in 2.0.1).
- Releases 1.0 to 2.0: a ``STATUS`` read at the end of a capture can show
  neither ``CAPTURE_BUSY`` nor ``CAPTURE_DONE`` (corrected in 2.0.1).
- Releases 1.0 to 2.0: the CMA update of the on-time output formed in the
  cycle of a ``TAP_LOAD`` or of a switch from MMSE to CMA is lost
  (corrected in 2.0.1).
