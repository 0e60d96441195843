Runs
====

Each row is one run of the flow at the slow corner (1.08 V, 125 C) with 5% OCV
derates, scan flops and chains in, and the RTL's clock gates. Up to placement
the flow carries 0.2 ns of extra setup uncertainty for the missing clock tree,
clocks are ideal and hold is only indicative, and overflow is the global
placer's final overflow. Routed runs give sign-off's slack where sign-off was
run (setup at the slow corner, hold at the fast one, both in the functional
mode), else the flow's, and overflow in tracks over capacity after global
routing. DRC counts markers of the router's own check. Slack is in ns, area in
um2 of placed cells and macros.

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
   * - eq6 r1
     - 6
     - global route, stopped by the gate
     - +0.576
     - 0.00
     - +0.103
     - 2
     - not routed
     - 1,030,959
     - ``routing_eq6.rst``
   * - eq6 r2
     - 6
     - global route, stopped by the gate
     - +0.560
     - 0.00
     - +0.104
     - 1
     - not routed
     - 1,030,974
     - ``routing_eq6.rst``
   * - eq6 r3
     - 6
     - ECO and GDS
     - +0.298
     - 0.00
     - +0.102
     - 0
     - 0
     - 1,030,980
     - ``routing_eq6.rst``
   * - eq6 r4
     - 6
     - ECO and GDS, whole sign-off
     - +0.241
     - 0.00
     - +0.101
     - 0
     - 0
     - 1,029,040
     - ``routing_eq6.rst``, ``signoff_eq6.rst``
   * - eq6 r5
     - 6
     - ECO and GDS, whole sign-off
     - +0.405
     - 0.00
     - +0.086
     - 0
     - 0
     - 1,032,048
     - ``closure_eq6.rst``
   * - eq6 r5, final bench
     - 6
     - whole sign-off, SIGNOFF PASS
     - +0.405
     - 0.00
     - +0.086
     - 0
     - 0
     - 1,032,048
     - ``signoff_final.rst``
   * - eq6 r5, rebuilt
     - 6
     - ECO and GDS from the committed files, whole sign-off, failed only
       the run record (``die_aspect`` not yet recorded)
     - +0.405
     - 0.00
     - +0.086
     - 0
     - 0
     - 1,032,048
     - this table's notes below
   * - eq6 r5, SRAM and reset checks
     - 6
     - RTL bench, coverage and mutants only (26 of 30 caught)
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - ``mutants_r5.rst``
   * - release 1.0 (r5)
     - 6
     - clean checkout of ``a252722``: synthesis to GDS, whole sign-off
       (SIGNOFF PASS), own checks, hand-off, release run
     - +0.405
     - 0.00
     - +0.086
     - 0
     - 0
     - 1,032,048
     - ``release_1.0.rst``
   * - r5 lock ECO (release 1.1)
     - 6
     - clean checkout of ``f41f015``: 1.0 layout, functional ECO of the lock
       detector on it, whole sign-off (SIGNOFF PASS), own checks, hand-off,
       release run
     - +0.409
     - 0.00
     - +0.084
     - 0
     - 0
     - 1,032,997
     - ``release_1.1.rst``
   * - r5 lock ECO (release 1.1.1)
     - 6
     - clean checkout of ``a69974e``: 1.0 layout from the tree, the ECO
       from the patched copy, whole sign-off of both configurations (SIGNOFF
       PASS each), own checks, hand-off with antenna figures, release run;
       layout equal to 1.1's
     - +0.409
     - 0.00
     - +0.084
     - 0
     - 0
     - 1,032,997
     - ``release_1.1.1.rst``, ``abstract_antenna.rst``, ``kit_decks_1.1.rst``
   * - r5 lock ECO filled (release 1.2)
     - 6
     - clean checkout of ``a0f3724``: 1.0 and 1.1 layouts as before, fill
       stage on 1.1's final database, whole sign-off of the three
       configurations (1.2 OPEN on two ``tool:`` rows), own checks and the
       fill's bound, hand-off, release run; sign-off's extra rules on the
       1.2 GDS in the working checkout
     - +0.409 (+0.261 with fill tied to ground)
     - 0.00
     - +0.084
     - 0
     - 0
     - 1,032,997
     - ``release_1.2.rst``
   * - r5 lock ECO with spares and port diodes, filled (release 1.3)
     - 6
     - clean checkout of ``8420e3b``, moved to ``02450d2`` for sign-off; 1.0, 1.1 and 1.2 layouts as before,
       spare stage on 1.1's final database and the fill stage on its
       result, whole sign-off of the four configurations (1.3 OPEN on
       TM2.c, a ``tool:`` row), own checks and the fill's bound, hand-off,
       port slack, release run; sign-off's extra rules on the same 1.3 GDS
       in the working checkout
     - +0.423 (+0.270 with fill tied to ground)
     - 0.00
     - +0.079
     - 0
     - 0
     - 1,042,471
     - ``release_1.3.rst``
   * - the same layout (release 1.3.1)
     - 6
     - clean checkout of ``fc7a749``, moved to ``c048276`` for sign-off;
       the four layouts rebuilt as the same files, whole sign-off of the
       four configurations under their new names (1.2 and 1.3 OPEN on
       TM2.c), own checks, power and its fault cases, the fill's bound,
       the lock study's extension, hand-off, port slack, release run
     - +0.423 (+0.270 with fill tied to ground)
     - 0.00
     - +0.079
     - 0
     - 0
     - 1,042,471
     - ``release_1.3.1.rst``
   * - release 2.0, from its own RTL
     - 6
     - clean clone of ``749d2c5``; 1.0 to 1.3 rebuilt as the same files,
       2.0 from its RTL to GDS on 1.3's outline, whole sign-off of the five
       configurations (2.0 OPEN on TM2.c, a ``tool:`` row), own checks,
       power, the port comparison with 1.1, the fill's bound, port slack,
       hand-off, release run
     - +0.376 (+0.123 with fill tied to ground)
     - 0.00
     - +0.082
     - 0
     - 0
     - 1,014,103
     - ``release_2.0.rst``
   * - release 2.0.1, first layout of the mended RTL
     - 6
     - working build, from RTL to GDS; whole sign-off FAIL on crossings,
       parasitics, shift-mode port skew and mutants
     - +0.287
     - 0.00
     - +0.089
     - 0
     - 0
     - not read
     - ``release_2.0.1.rst``
   * - release 2.0.1
     - 6
     - clean clone of ``fe3233e``, moved to ``1a6c1e2``; 1.0 to 1.3 rebuilt
       as the same files, 2.0.1 from its RTL to GDS, whole sign-off of the
       five configurations (2.0.1 OPEN on TM2.c and the mutant bar), own
       checks, power, the port comparison, the mends' tests, release run
     - +0.473
     - 0.00
     - +0.075
     - 0
     - 0
     - 1,019,508
     - ``release_2.0.1.rst``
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

The runs are rebuilt with ``make place EQ_TAPS=N`` into ``build/flow/eqN``,
and the six-tap layout with ``make eco`` (``make signoff`` adds sign-off and
the project's own checks).

The RTL is frozen at commit ``bb89e1c``. From r5 on, the outline is the fixed
1890.0 by 945.0 um die (1,786,050 um2) of ``flow/outline.mk``, sized from the
frozen netlist at 53%, and the floorplan stage checks that a netlist still
fills it to within 2 points. A netlist with another ``EQ_TAPS`` is held to
the same outline.

Since the freeze the RTL has changed once, in ``7b9a18e``: two comments of
``rtl/traceback.sv`` were reworded, with no change to any statement. The
signed-off layout was built before that edit. The rebuild below includes it
and gave the same layout figures.

On a new machine at ``f2c82ab`` the flow rebuilt r5 from the committed files
in 3 minutes 29 seconds (``make gds``, eight threads) with the same ECO
figures (after slow: setup 0.280 ns, hold 0.342 ns). A whole sign-off of that
layout at ``4d94792`` (``signoff run``, 21 minutes) passed 29 checks and failed only the
record, since the limits' new ``die_aspect`` goal had no row in
``signoff.csv``. A run of ``bench,placement,goals,record`` with ``--record``
then wrote it, at ``fee8303``.

The RTL changed again for release 1.1, in the lock detector only
(``ce92bda``). That change is built as an ECO on the 1.0 final database
(record "Release 1.1"). Since release 1.1.1 the tree holds 1.0's lock
detector again, as released, and the 1.1 change is ``eco/lock_detect.patch``,
applied by make to a copy (record "Release 1.1.1"). Release 1.2 fills 1.1's
final database without changing a cell or a wire (record "Release 1.2"). Release
1.3 adds spare cells, their tie cells and port diodes to 1.1's final database
as a base-layer ECO, with every cell of 1.1 in place, and fills the result
(record "Release 1.3"). Release 1.3.1 hands off 1.3's layout unchanged, with
the block's power, the lock study's extension and the configurations
renamed (record "Release 1.3.1"). Release 2.0 is built from its own RTL,
1.1's with clock gates and the SRAMs idle in shift (``release_2.0/rtl``),
in one pass from synthesis to GDS on 1.3's outline, pins, macro places and
grid (``flow/release_2.0``, record "Release 2.0"). Release 2.0.1 mends six
defects of that RTL and is laid out anew by the same flow (record "Release
2.0.1").
