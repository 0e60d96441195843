Release 1.2: the block filled to the kit's density rules
========================================================

Release 1.2 is release 1.1 with fill, as a fill-only ECO on 1.1's final
database. Metal fill goes into the database on Metal1 to Metal5 and
TopMetal1 (``flow/fill/fill.tcl``, flow variant ``fill``), and Activ fill
into the streamed GDS's top cell, outside every cell
(``flow/fill/front_fill.py``). GatPoly already met its minimum and got no
fill, and TopMetal2 is the chip's. The plan's Fill section gives the rules,
the shapes, the keep-outs and the room on each layer. This record gives the
runs.

The fill stage
--------------

On 1.1's final database (DEF sha256 ``6fb0a950``) the stage's log reads::

    fill: start insts 235664 nets 59399 wires 59393 bterms 165 obstructions 0 fills 0
    fill: keep-outs: 8 edge bands, 163 pin shapes, 14905 wire shapes of 948 clock nets
    fill: Metal1      32628 shapes     170944 um2,  9.6% of the die
    fill: Metal2      71820 shapes     440081 um2, 24.6% of the die
    fill: Metal3      57320 shapes     439394 um2, 24.6% of the die
    fill: Metal4      43579 shapes     508697 um2, 28.5% of the die
    fill: Metal5      57075 shapes     701703 um2, 39.3% of the die
    fill: TopMetal1    6653 shapes     631425 um2, 35.4% of the die
    fill: end insts 235664 nets 59399 wires 59393 bterms 165 obstructions 0 fills 269075

and, for Metal2 and Metal3, where the gap to 35% was widest, by shape size
and by region (the filler's centre within 15 um of the die edge, within
25 um of a macro, or elsewhere in the core)::

    fill: Metal2 by size (um, % of the die): 5x5 10.2%, 3x5 3.6%, 2x5 3.4%, 1x5 2.7%, 1x3 2.4%, 1x2 1.4%, 1x1 1.0%
    fill: Metal2 by region (% of the die): 5x5 core 8.1%, 5x5 macros 1.6%, 5x5 edge 0.5%, other core 13.2%, other macros 1.0%, other edge 0.2%
    fill: Metal3 by size (um, % of the die): 5x5 11.5%, 5x3 3.7%, 5x2 3.3%, 5x1 2.9%, 3x1 1.8%, 2x1 0.8%, 1x1 0.6%
    fill: Metal3 by region (% of the die): 5x5 core 8.8%, 5x5 macros 2.2%, 5x5 edge 0.4%, other core 12.2%, other macros 0.7%, other edge 0.3%

So on Metal2 and Metal3 most of the fill lies in the core: the 5 x 5
squares in its open patches and the strips and small pieces in the gaps
between wires, which together give more than half of each layer's fill.
The macros' keep-outs and the edge band give about 3 points of the die on
each. The stage found no filler on Metal1 to Metal4 inside a macro's
outline, and every count but the fill's is the start's.

The Activ fill::

    front_fill: 235664 cells with devices, room 115206 um2
    front_fill: 5 um squares: 2367
    front_fill: 2 um squares: 2772
    front_fill: 1 um squares: 2465
    front_fill: 72728 um2 of Activ fill, 4.07% of the die

The design came from four trials on the same database in a scratch folder,
judged by the stage's area figures against sign-off's drawn densities of
1.1, and then by sign-off's density check:

.. list-table::
   :header-rows: 1

   * - trial
     - space to fill and to drawn metal
     - keep-outs
     - Metal2 and Metal3 fill
     - outcome
   * - squares of 5, 3, 2 and 1 um
     - 0.6 um
     - none
     - 19.3% and 20.3% of the die
     - Metal2 and Metal3 short of 35% by 4.3 and 1.4 points: squares do
       not enter the gaps between wires
   * - 5 x 5 squares, then 2 and 1 um strips 5 um long in the routing
       direction, then 1 x 2
     - 0.42 um
     - none
     - 24.1% and 24.0%
     - 35.5% and 37.3%; the flow's extractor gave all nets 10.4% more
       capacitance
   * - the same with the keep-outs (die edge, pins, clock nets as the
       database marks them)
     - 0.42 um
     - yes
     - 23.0% and 23.5%
     - Metal2 short by 0.7 points
   * - seven sizes (5 x 5, strips of 3, 2 and 1 um, 1 x 3, 1 x 2, 1 x 1),
       the keep-outs with the timer's clock network, and 1.0 um to drawn
       metal on Metal1, Metal4 and Metal5, which have room to spare
       (release 1.2)
     - 0.42 um (1.0 to drawn metal on Metal1, 4 and 5)
     - yes
     - 24.6% and 24.6%
     - every layer that the block owns reaches its minimum (below)

Density
-------

Sign-off's density check prints a report of every layer. The figures before
the fill come from a run of sign-off's ``drc`` check on release 1.1 with
``decks.density`` set, in a scratch configuration that includes 1.1's; the
figures after come from the whole sign-off run of 1.2 in the release run
below.

.. list-table::
   :header-rows: 1

   * - layer
     - limits
     - release 1.1
     - release 1.2
   * - Activ
     - 35 to 55%
     - 31.76%
     - 35.83%
   * - GatPoly
     - 15% or more
     - 17.54%
     - 17.54%
   * - Metal1
     - 35 to 60%
     - 27.57%
     - 37.14%
   * - Metal2
     - 35 to 60%
     - 11.35%
     - 35.99%
   * - Metal3
     - 35 to 60%
     - 13.31%
     - 37.91%
   * - Metal4
     - 35 to 60%
     - 11.54%
     - 40.02%
   * - Metal5
     - 35 to 60%
     - 7.66%
     - 46.95%
   * - TopMetal1
     - 25 to 70%
     - 9.38%
     - 44.73%
   * - TopMetal2
     - 25 to 70%
     - 0.00%
     - 0.00%

On 1.1 the check failed 12 rules (AFil.g, M1.j to M5.j, M2Fil.h to M5Fil.h
with 8 windows each, TM1.c and TM2.c). On 1.2 its marker database holds one
marker, TM2.c, which stands in ``signoff/pending`` with a reason that
starts with ``tool:`` (the README and the integration notes give it).

Extraction and timing
---------------------

Two extractions were compared, each without fill (release 1.1) and with it
(release 1.2), by ``make fill-capacitance`` in the release run, with the
clock nets as the timer finds them (948 nets, listed by the fill stage)::

    compare_caps: build/flow/eq6/results/ihp-sg13g2/soqpsk_demod/lock/6_final.spef -> build/flow/eq6/results/ihp-sg13g2/soqpsk_demod/fill/6_final.spef
    compare_caps: clock nets 948: 14.007 pF -> 15.540 pF (+10.95%), 945 rose
    compare_caps: signal nets 58449: 303.078 pF -> 326.698 pF (+7.79%), 57691 rose
    compare_caps: PASS the extraction sees the fill (58636 of 59397 nets rose)
    compare_caps: build/signoff-full-1.1/parasitics/typ_1p20V_25C.spef -> build/signoff-full/parasitics/typ_1p20V_25C.spef
    compare_caps: clock nets 948: 12.869 pF -> 12.869 pF (+0.00%), 0 rose
    compare_caps: signal nets 58445: 289.365 pF -> 289.365 pF (+0.00%), 0 rose
    compare_caps: PASS the extraction does not see the fill (no net gained capacitance)

The first pair is the flow's final report (the layout tool's extractor);
it sees the fill. The second is sign-off's own parasitics from its whole
runs of 1.1 and 1.2; they are equal for every net, although sign-off's
database of 1.2 held all 269,075 fillers (counted in its ``layout/final.odb``
in an earlier partial run of the same layout). Sign-off's timing of 1.2
therefore equals 1.1's, figure for figure, and cannot be the answer. The
fault case compares 1.1's extraction with itself and fails as it must
(``compare_caps: FAIL (expected: sees) the extraction does not see the
fill``).

The effect is bounded by ``make fill-bound``. A scratch copy of the filled
DEF has every filler as a special wire of VSS (``flow/fill/tie_fill.tcl``),
which sign-off's extractor reads; fill tied to ground couples at least as
much as floating fill. It is extracted as the hand-off extracts (OpenRCX,
the kit's nominal rules, capacitance times 1.12 at the slow corner and 0.88
at the fast one), beside 1.1's DEF extracted the same way, and both are timed
with the hand-off's standalone constraints in both modes at both corners.
Without fill this method gives sign-off's figures (+0.409 and +0.339 ns at
the slow corner, +0.084 ns hold at the fast one). The release run's table:

.. code-block:: text

    mode   corner check    no fill fill tied   change
    func   fast   hold      +0.084    +0.085   +0.001
        before u_equalizer.g_tap[0].u_tap.weight_imag[11]$_DFF_PN0_/Q -> u_equalizer.g_tap[0].u_tap.accumulator_real[9]$_DFFE_PN0P_/SCD
        after  u_equalizer.g_tap[0].u_tap.weight_imag[11]$_DFF_PN0_/Q -> u_equalizer.g_tap[0].u_tap.accumulator_real[9]$_DFFE_PN0P_/SCD
    func   fast   setup     +3.110    +3.079   -0.031
        before fs_ready -> u_byte_output.fs_data[6]$_DFFE_PP_/D
        after  scan_in[0] -> u_clock_reset.u_adc_sync.held$_DFF_PN0_/SCD
    func   slow   hold      +0.339    +0.345   +0.006
        before u_timing_recovery.eta_base[5]$_DFF_PN0_/Q -> u_timing_recovery.eta[1]$_DFFE_PN0P_/SCD
        after  u_equalizer.g_tap[1].u_tap.weight_imag[10]$_DFF_PN0_/Q -> u_equalizer.line_i[3][1]$_DFF_PN0_/SCD
    func   slow   setup     +0.409    +0.261   -0.148
        before u_equalizer.update_mark[4]$_DFFE_PN0P_/Q -> u_equalizer.g_tap[0].u_tap.accumulator_imag[24]$_DFFE_PN0P_/D
        after  u_equalizer.update_mark[4]$_DFFE_PN0P_/Q -> u_equalizer.g_tap[0].u_tap.accumulator_imag[24]$_DFFE_PN0P_/D
    shift  fast   hold      +0.084    +0.085   +0.001
        before u_equalizer.g_tap[0].u_tap.weight_imag[11]$_DFF_PN0_/Q -> u_equalizer.g_tap[0].u_tap.accumulator_real[9]$_DFFE_PN0P_/SCD
        after  u_equalizer.g_tap[0].u_tap.weight_imag[11]$_DFF_PN0_/Q -> u_equalizer.g_tap[0].u_tap.accumulator_real[9]$_DFFE_PN0P_/SCD
    shift  fast   setup    +27.376   +27.214   -0.162
        before core_rst_n -> u_adc_fifo.entry[6][5]$_DFFE_PP_/D
        after  core_rst_n -> u_adc_fifo.entry[6][5]$_DFFE_PP_/D
    shift  slow   hold      +0.339    +0.345   +0.006
        before u_timing_recovery.eta_base[5]$_DFF_PN0_/Q -> u_timing_recovery.eta[1]$_DFFE_PN0P_/SCD
        after  u_equalizer.g_tap[1].u_tap.weight_imag[10]$_DFF_PN0_/Q -> u_equalizer.line_i[3][1]$_DFF_PN0_/SCD
    shift  slow   setup    +21.767   +21.253   -0.514
        before core_rst_n -> u_adc_fifo.entry[6][5]$_DFFE_PP_/D
        after  core_rst_n -> u_adc_fifo.entry[6][5]$_DFFE_PP_/D
    bound_table: PASS lowest slack with fill tied to ground +0.085 ns (func fast hold)

With the fill tied to ground the worst functional setup path at the slow
corner stays the same equalizer path and loses 148 ps, to +0.261 ns. Hold
moves by 6 ps at most, up in every case, and the worst hold path at the
slow corner moves from the timing recovery to the equalizer. Shift-mode
setup loses 514 ps of its 21.8 ns. The own checks on
the bound's parasitics:

.. list-table::
   :header-rows: 1

   * - own check (slow corner unless named)
     - limit
     - sign-off's parasitics (no fill)
     - fill tied to ground
   * - ``core_clk`` insertion delay
     - 2.7 ns
     - 2.190 ns
     - 2.300 ns
   * - ``adc_dclk`` insertion delay
     - 1.2 ns
     - 1.017 ns
     - 1.068 ns
   * - skew of ``core_clk``, ``axi_clk``, ``adc_dclk``
     - 0.6 ns
     - 0.298, 0.121, 0.017 ns
     - 0.321, 0.133, 0.014 ns
   * - schedule groups, worst error against the plan
     - 100 ps
     - 49 ps
     - 45 ps
   * - hold buffers
     - 8% of cell area
     - 364, 0.49%
     - 364, 0.49%
   * - worst hold, slow and fast, both modes
     - met
     - +0.339 and +0.084 ns
     - +0.345 and +0.085 ns

Every check passed on both (``clock_report``, ``hold_buffer_report`` at
both corners and in both modes, ``scan_flush``, ``reset_xcheck``). The
schedule groups' planned arrivals follow the tree's root, which the fill
delays too, so their errors barely move.

The clock keep-out (1 um from every clock wire on Metal2 and Metal3, and
from every wire on Metal1, Metal4 and Metal5) was chosen before this bound
and kept after it. The bound leaves +0.261 ns of setup, every hold and skew
target met and 0.4 ns of the insertion delay limit, so no wider spacing was
needed, and a wider one on Metal2 would have cost the minimum density.


Sign-off and the release run
----------------------------

A clean clone of ``a0f3724`` with ``build/`` a link to an empty folder ran
one step after the other. The total and the hand-off and release steps are
timed by the run's script; the parts of ``make signoff`` are read from the
times at which their outputs were written, so they are approximate:

.. list-table::
   :header-rows: 1

   * - step
     - wall time
     - result
   * - ``make signoff``
     - 6,815 s
     - exit 0
   * - synthesis of 1.0, 1.0 layout to GDS
     - about 2 min 51 s
     - final DEF sha256 ``adc268ed``, as in 1.0
   * - patched copy, synthesis of 1.1, patch plan, patch to GDS
     - about 3 min 45 s
     - final DEF sha256 ``6fb0a950``, as in 1.1
   * - fill stage, report, DEF, stream and Activ fill
     - about 1 min 14 s
     - final DEF sha256 ``db57b4db``, GDS sha256 ``596f3ac0``
   * - whole sign-off of release 1.0
     - about 23 min 47 s
     - SIGNOFF PASS, 30 passed
   * - whole sign-off of release 1.1
     - about 24 min 34 s
     - SIGNOFF PASS, 31 passed
   * - whole sign-off of release 1.2
     - about 31 min 20 s
     - SIGNOFF OPEN, 29 passed, open: drc, goals
   * - own checks on 1.2, reset domains, fault cases of the plan, except
       list and patch
     - about 8 min 51 s
     - every one PASS, or failing where it must
   * - ``fill-wiring``, ``fill-fault``, ``fill-capacitance``,
       ``gds-repeat`` and their fault cases
     - about 1 min 9 s
     - PASS, and each fault case fails as it must
   * - ``fill-bound`` with the hand-off it needs, and the own checks on
       the bound
     - about 16 min 2 s
     - ``bound_table: PASS``, every own check PASS
   * - ``make handoff``
     - 7 s
     - read-back PASS, antenna figures PASS (made by ``fill-bound``)
   * - ``make handoff-fault antenna-figures-fault``
     - 19 s
     - every bad copy fails
   * - ``make handoff-slack``
     - 63 s
     - the views' slack against sign-off's: the fill's bound (below)
   * - ``make handoff-compare``
     - 278 s
     - abstract equal to 1.1's, constraints equal but for one reference
       pin a mode, models changed by the fill's bound
   * - ``make handoff-compare-fault``
     - 6 s
     - the moved pin is found
   * - ``signoff run signoff/soqpsk_demod_fill.toml --release``
     - 1,356 s
     - SIGNOFF FAIL, 29 passed, failed: drc, goals (the two ``tool:``
       rows)

The verdict lines of the three whole sign-offs (1.0, 1.1, 1.2)::

    SIGNOFF PASS soqpsk_demod: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS soqpsk_demod: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF OPEN soqpsk_demod (not signed off): 29 passed; open: drc, goals; not applicable: rebuilt, levels, faults

and the open items of 1.2::

    OPEN  drc          3 of 4 items passed, 1865 s
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (945.00, 472.50) in soqpsk_demod [open: tool: ...]
    OPEN  goals        8 of 9 items passed, 0 s
            fail nets_rerouted: 1 (at most 0) [open: tool: ...]

Release 1.2 is therefore not signed off. Both open items stand in
``signoff/pending`` with reasons that start with ``tool:``: sign-off holds
the block to the chip's TopMetal2 minimum, which the specification and the
locked limits give to the chip, and it counts the fill as one rerouted net.
``make fill-wiring`` stands in for the second::

    same_wiring: PASS 0 nets rerouted: 59397 nets and 2 special nets of build/flow/eq6/results/ihp-sg13g2/soqpsk_demod/lock/6_final.def are the same in build/flow/eq6/results/ihp-sg13g2/soqpsk_demod/fill/6_final.def

Its fault case holds 1.0's DEF against 1.1's and finds the 458 nets that
the lock patch rerouted, the same count as sign-off's ``nets_rerouted``
for 1.1. Every other check of 1.2 passed. Its ``frozen`` check found no
change in the netlist, placement, clock tree, pins, pin order, outline and
ports (0 cells added, removed, resized and moved), and its figures equal
1.1's: setup +0.409 ns, hold +0.084 ns, 50.7 mW, IR drop 0.12%, 59,167
placed cells, coverage 99.6% and 98.8% of lines and branches, mutants
86.7% and 85% (26 of 30, 17 of 20). Release 1.0's and 1.1's runs gave their
own release figures again. The check lines of the three runs are in
``signoff_1.2.txt``.

The own checks on 1.2, with sign-off's parasitics::

    clock_report: PASS   (slow, fast)
    hold_buffer_report: PASS   (slow, fast, shift slow, shift fast)
    reset_xcheck: PASS (8 control outputs)
    scan_flush: PASS
    reset_domain: PASS 3500 registers with an asynchronous clear or set, 2 reach another domain or a port, 0 failing, 0 stale entries; 2 reach a clear or set pin in another domain (not checked)

The release run of 1.2's configuration, where nothing may be open::

    FAIL  drc          3 of 4 items passed, 1344 s
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (945.00, 472.50) in soqpsk_demod [open: tool: ...]
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    FAIL  goals        8 of 9 items passed, 0 s
            fail nets_rerouted: 1 (at most 0) [open: tool: ...]
    SIGNOFF FAIL soqpsk_demod (not signed off): 29 passed; failed: drc, goals; not applicable: rebuilt, levels, faults

At ``--release`` an item under a pending row fails, so the two open items
of the whole run fail here, and nothing else does. The checksums of the
release run's results::

    adc268edf4a95cc93ed2c700bb6444eaf8e7c8795e1e555ace2f6943fb35a388  eco/6_final.def (release 1.0)
    6fb0a95047f9315def9a313e82227ef43107dd94da1d70fc6c6249638efaa77b  lock/6_final.def (release 1.1)
    db57b4dbd33c4360ef431a2d280b062c23a707ad5eaecf410dc984ec01223cb0  fill/6_final.def (release 1.2)
    596f3ac089e7b2301cdd8f472dd99cdd538c36e6557498b105c38c9da75cfc76  fill/6_final.gds (release 1.2)

CI (``.ci/run`` from a fresh clone of ``fd9dcdd``, the release with the
kit decks script's fix on top, empty ``HOME``) passed
in 1,738 s, beside the release run and the extra rules. Its sign-off part on
1.2's configuration gave design, bench (17 items), coverage and mutants
PASS.

The kit's decks
---------------

Sign-off's own extra rules ran once on the 1.2 GDS, in the working
checkout on the same file as the release run's (sha256 ``596f3ac0``), with
``signoff/soqpsk_demod_fill_extra.toml`` (the fill configuration's files
with ``decks.extra_rules`` set), by ``make fill-extra-rules``'s command with
``-j 6``. It took 7,168 s. Its ``drc`` check::

    FAIL  drc          3 of 4 items passed, 7168 s
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (945.00, 472.50) in soqpsk_demod
    SIGNOFF FAIL soqpsk_demod (not signed off): 0 passed; failed: drc; not run: lock, design, ...

The run started before ``signoff/pending`` was written, so TM2.c shows as a
failure there rather than as open. The same command ran again on the same
GDS once the pending rows were in (6,005 s), with the same markers in every
database and the verdict::

    OPEN  drc          3 of 4 items passed, 6005 s
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (945.00, 472.50) in soqpsk_demod [open: tool: ...]
    SIGNOFF PARTIAL soqpsk_demod (not signed off): 0 passed; open: drc; not run: lock, design, ...

Both runs are ``--only drc``, which runs the main deck, the extra rules and
the density rules together; no whole run of every check had the extra
rules set. Its items: ``gds/wires`` (0 shapes of the
database missing from the GDS), ``gds/cells`` (0 cells differ), ``deck`` (862
KLayout rules and the density rules ran) and TM2.c. The marker databases,
counted by ``scripts/kit_decks.py count``: the main deck's front-end, back-end
and well parts (41, 540 and 9 rules) and the six parts of the extra rules
(179, 1, 1, 1, 2 and 88 rules, the 272 of the extra set) hold no marker;
the density rules hold the one TM2.c marker. The extra set's fill rules
(among them the fillers' minimum width and space) had never seen fill
before, and found nothing.

The stricter antenna deck (``make kit-decks``, 2,019 s with four threads)
found no marker on the 1.2 GDS (31 rules). Fill is not connected to any
net, so it adds nothing to a gate's antenna. Its margin step with the limit
lowered to 180 (``MARGIN_RATIO=180 scripts/kit_decks.sh antenna-margin``,
1,565 s) found 16 gates over 180 on TopMetal1, the highest at 199.96, as
on 1.1.


Repeatable GDS
--------------

The GDS of 1.0 and 1.1 changed from build to build while their DEFs did
not: comparing the 1.1 GDS of two builds gave 1,566 differing bytes, all in
the time stamps that the stream writer puts on each cell. The fill stage
reads the streamed GDS, adds the Activ fill and writes the file again
without time stamps. In the release run ``make gds-repeat`` streamed the
filled DEF a second time, in a flow variant of its own, added the Activ
fill again and compared::

    gds-repeat: PASS build/flow/eq6/results/ihp-sg13g2/soqpsk_demod/fill/6_final.gds and build/flow/eq6/results/ihp-sg13g2/soqpsk_demod/fill_repeat/6_final.gds are equal (sha256 596f3ac089e7b2301cdd8f472dd99cdd538c36e6557498b105c38c9da75cfc76)

The working checkout's build, made before the release run from the same
commit's sources, gave the same sha256. The fault case holds the GDS against
the stream before the rewrite, which has time stamps and no Activ fill, and
fails as it must.


Hand-off
--------

``make handoff`` wrote 1.2's views into ``build/flow/eq6/handoff_1.2/``
(7 s in the release run, since ``fill-bound`` had made them): the GDS with
its fill, the abstract, the netlist, both standalone constraints, the SPEF
of each corner extracted from the copy with its fill tied to VSS, the
timing models written from those, the clock schedule and the hold-buffer
table. The read-back passed, and so did the antenna figures::

    antenna_figures: PASS 163 signal ports: 99 with gates, 60 with a driver only, 0 with wire only, 4 unused; every figure within 1e-05

``make handoff-fault antenna-figures-fault`` (19 s): every bad copy fails.
``make handoff-slack`` (63 s) times the views and sets them beside
sign-off's figures, which leave the fill out; the difference is the
fill's bound::

    mode   corner       setup  sign-off  diff_ps     hold  sign-off  diff_ps
    func   slow        +0.261    +0.409     -148   +0.345    +0.339       +6
    shift  slow       +21.253   +21.759     -506   +0.345    +0.339       +6
    func   typical     +2.428    +2.522      -94   +0.185    +0.183       +2
    shift  typical    +25.053   +25.339     -286   +0.185    +0.183       +2
    func   fast        +3.079    +3.106      -27   +0.085    +0.084       +1
    shift  fast       +27.214   +27.371     -157   +0.085    +0.084       +1

``make handoff-compare`` (278 s) wrote 1.1's views and compared::

    soqpsk_demod.lef: equal
    soqpsk_demod_func.sdc: equal but for 1 reference pins
        reference pin u_viterbi.branch_minus\[2\]\[5\]$_DFFE_PN0P_/CLK -> u_capture.bank_wdata\[19\]$_DFFE_PP_/CLK
    soqpsk_demod_shift.sdc: equal but for 1 reference pins
        reference pin u_capture.bank0_word\[21\]$_DFF_P_/CLK -> u_traceback.word\[8\]$_DFFE_PP_/CLK
    soqpsk_demod_func_slow.lib: 835 tables, 810 differ by more than 0.5 ps
    soqpsk_demod_func_typical.lib: 835 tables, 776 differ by more than 0.5 ps
    soqpsk_demod_func_fast.lib: 835 tables, 711 differ by more than 0.5 ps
    soqpsk_demod_shift_slow.lib: 827 tables, 802 differ by more than 0.5 ps
    soqpsk_demod_shift_typical.lib: 827 tables, 767 differ by more than 0.5 ps
    soqpsk_demod_shift_fast.lib: 827 tables, 703 differ by more than 0.5 ps

What changed and why:

- The abstract is 1.1's but for the lines that name the run: the pins,
  outline and obstructions are unchanged, and the fill lies under the
  obstructions, which already cover Metal1 to TopMetal1 over the whole
  block.
- The constraints are 1.1's but for one reference pin in each mode. Each
  port budget that counts from the mean clock arrival is written against the
  register clock pin nearest that mean, and the fill's parasitics move the
  arrivals, so another register is now nearest: in ``func`` for
  ``core_clk`` (the scan and frame synchronizer budgets), in ``shift`` for
  ``scan_clk``.
- The timing models differ in most tables, because every net's parasitics
  do. The largest change in each is, at the slow corner, the ``adc_dclk``
  minimum period (up to 281.8 ps, ``func``) and the hold of ``adc_i[0]``
  against ``scan_clk`` (71.7 ps, ``shift``); at the fast corner 68.1 and
  29.1 ps.
- The SPEF files are the bound's, no longer equal to sign-off's, and the
  GDS carries the fill; the netlist is 1.1's.

``make handoff-compare-fault`` (6 s): the abstract with one pin moved by one
track is found to differ.

Long held-out lock study
------------------------

``model/lock_study.py --seed-base 9000 --runs 6 --workers 4`` ran in 10 min
32 s on seeds that no earlier run used (data 9001 to 9513, noise 10001 to
10513). Every row judged between 307 and 1,356 blocks, and every row meets
the 1% bar on its count. 30 of the 35 rows have no miss and bound their miss
rate under 1% at 95% (0.22% to 0.97%). Five rows of unlocked blocks on the
workload channel do not: 1 of 422 (held, 12 dB), 2 of 425 (held, 10 dB), 2 of
401 (held, 8 dB), 1 of 431 (slip, 14 dB) and 1 of 417 (slip, 10 dB) set
``TIMING_LOCK``, whose one-sided 95% bounds are 1.12% to 1.56%. They stand
as listed misses. The lowest locked margin was 202 (workload channel, 8 dB)
and the highest unlocked 286, against the threshold of 200. The table is in
the plan (Constants, "Long held-out table").
