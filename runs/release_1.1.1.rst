Release 1.1.1: the lock ECO kept as a patch
===========================================

Release 1.1.1 has the layout of release 1.1, byte for byte. What changed is
how the tree keeps that ECO, what the hand-off checks and which tests were
run on it. In 1.1 the lock detector, the testbench and the unit test were
edited in place, 1.0's lock detector sat in ``rtl/release_1.0`` and
``signoff/soqpsk_demod.toml`` had become the ECO's configuration, so main
could no longer sign off release 1.0. Now the tree holds 1.0's sources and
build as released at ``a252722``, and the ECO is a patch, a copy and a
configuration of its own.

The arrangement
---------------

``git diff a252722`` on ``rtl/``, ``design.json``,
``signoff/soqpsk_demod.toml`` and ``tests/unit/`` is empty, and the recipes
of the 1.0 stages in the Makefile are those of ``a252722`` again. The
testbench differs from 1.0's by the stream-start fix alone (``0235d9e``),
which 1.0 passes: ``signoff run signoff/soqpsk_demod.toml --only
lock,design,bench`` passed its 18 bench items before the commit.

``eco/lock_detect.patch`` holds the 1.1 lock detector, the lock cases and
the new statistic's checks in the testbench, the unit test, and the bench
runs of 1.1 (``resets`` takes the three reset tests, so that ``lock`` fits
in twelve runs). ``make lock-tree`` copies ``rtl``, ``tb``, ``tests``,
``model`` and ``design.json`` into ``build/eco/lock``, applies the patch
there with no fuzz, and points the copy's ``design.json`` at the copy's RTL
and testbench. The 1.1 synthesis, the unit tests, the SRAM pin runs, the lock
cases and the ECO's sign-off read the copy. Both synthesized netlists came
out byte for byte as before (sha256 ``6d1e826f`` for 1.0 and ``ebb7357b``
for 1.1), so no later stage moved.

The ECO's configuration, ``signoff/soqpsk_demod_lock.toml``, includes the
same locked limits and keeps the block's name, so that sign-off's ``lock``
check holds it to the limits of that name (2 of 2 items, as for 1.0). It
adds the copy's ``design.json``, the ``[frozen]`` table and the ECO's goals.
Its ``except`` list, the 122 cells that the patch removes, is now
``signoff/soqpsk_demod_lock.except.toml``, written from the patch plan by
``flow/lock_eco/except_list.py``. ``make lock-except`` holds it to the plan.

The fault cases that edited netlists inline in the Makefile are short
scripts beside their checks (``scripts/reset_domain_fault.sh``,
``flow/lock_eco/plan_fault.sh``). Each new check has one too:

.. list-table::
   :header-rows: 1

   * - target
     - bad input
     - result
   * - ``lock-tree-fault``
     - the 1.0 compare of ``rtl/lock_detect.sv`` written the other way
       round
     - ``eco_copy: FAIL eco/lock_detect.patch no longer applies to the
       tree``
   * - ``lock-except-fault``
     - the except list without ``_054390_``
     - ``lock_except: FAIL ... missing ['_054390_'] (1)``
   * - ``unit-lock-fault``
     - the patched unit test on the tree's lock detector
     - ``FAIL lock_detect: 18 errors``
   * - ``antenna-figures-fault``
     - the abstract without the gate area of ``s_axi_wdata[0]``, and with
       that of ``scan_en`` changed
     - one ``FAIL`` line each

Release runs
------------

A clean clone of ``a69974e`` with an empty ``build/`` ran ``make signoff``,
the hand-off targets and ``signoff run --release`` on the ECO's
configuration, one after the other. CI ran beside the first twenty minutes
of ``make signoff``.

.. list-table::
   :header-rows: 1

   * - step
     - wall time
     - result
   * - ``make signoff``
     - 3,231 s
     - exit 0
   * - synthesis of 1.0, 1.0 layout to GDS
     - 3 min 1 s
     - final DEF sha256 ``adc268ed``
   * - patched copy, synthesis of 1.1
     - 13 s
     - ``eco_copy: PASS``
   * - patch plan
     - 2 min 14 s
     - ``patch: PASS 32 registers take their new cones, 15821 endpoints
       proved unchanged``
   * - patch to GDS
     - 1 min 2 s
     - final DEF sha256 ``6fb0a950``
   * - whole sign-off of release 1.0
     - 20 min 29 s
     - SIGNOFF PASS, 30 passed
   * - whole sign-off of the ECO
     - 19 min 37 s
     - SIGNOFF PASS, 31 passed
   * - own checks, reset domains
     - 5 min 12 s
     - every one PASS
   * - fault cases (plan, except list, patch)
     - 2 min 3 s
     - each fails as it must
   * - ``make handoff``
     - 267 s
     - read-back PASS, antenna figures PASS
   * - ``make handoff-fault antenna-figures-fault``
     - 12 s
     - every bad copy fails
   * - ``make handoff-slack``
     - 50 s
     - within 6 ps of sign-off
   * - ``make handoff-compare``
     - 300 s
     - abstract and both SDCs equal 1.0's but for the run lines, models
       as in 1.1 (12 to 14 tables differ, 31.5 ps at most)
   * - ``signoff run signoff/soqpsk_demod_lock.toml --release``
     - 1,298 s
     - SIGNOFF PASS, 31 passed

The verdict lines of the whole sign-off of 1.0, of the ECO, and of the
ECO's release run::

    SIGNOFF PASS soqpsk_demod: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS soqpsk_demod: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS soqpsk_demod: 31 passed; not applicable: rebuilt, levels, faults

Release 1.0's configuration freezes nothing, so its ``frozen`` check has
nothing to judge. The check lines of both runs are in ``signoff_1.1.1.txt``.
Every figure of the ECO's run equals that of the 1.1 release run: setup
+0.409 ns (func, slow), hold +0.339 and +0.084 ns, IR drop 0.12%, 50.7 mW,
59,167 placed cells, coverage 99.6% and 98.8%, mutants 86.7% and 85% with
the same survivors, and in ``frozen`` 211 cells added, 122 removed, none
moved or resized and 458 nets rerouted. Release 1.0's run gave its own
release figures again (setup +0.405 ns, hold +0.346 and +0.086 ns, 59,078
placed cells, mutants 86.7% and 80%).

The own checks on 1.1::

    clock_report: PASS
    hold_buffer_report: PASS   (slow, fast, shift slow, shift fast)
    reset_xcheck: PASS (8 control outputs)
    scan_flush: PASS
    reset_domain: PASS 3500 registers with an asynchronous clear or set, 2 reach another domain or a port, 0 failing

CI (``.ci/run`` from a fresh clone of ``a69974e``, empty ``HOME``) passed in
1,451 s. It ran beside ``make signoff`` and shared the cores with it, so it
took longer than the 1,233 s of the 1.1 CI run. Its sign-off part on the
ECO's configuration gave design, bench, coverage (99.6% and 98.8%) and
mutants (86.7% and 85%) PASS. A second CI run, from a fresh clone of
``85502e9`` (the records and the ``kit-decks`` target on top of the
release) and alone on the machine, passed in 1,275 s.

Hand-off and antenna figures
----------------------------

The views are those of 1.1. ``make handoff`` now recomputes the abstract's
antenna figures from the final DEF and stops on any that differs. It
passed::

    antenna_figures: PASS 163 signal ports: 99 with gates, 60 with a driver only, 0 with wire only, 4 unused; every figure within 1e-05

The abstract already carried these figures: the layout tool's abstract
writer puts them on every signal pin with a gate or a driver behind it. The
record "Antenna figures of the abstract" gives the hand check of three pins,
what the chip's antenna check reads, and four converter inputs whose own
ratio on TopMetal1 is 147 to 186 of the limit of 200, which the integration
notes now name. No line had to be added, so the abstract equals 1.0's but
for the lines that name the run.

Held-out lock study
-------------------

``model/lock_study.py --seed-base 7000`` ran the lock study on seeds that no
tuning run, earlier study run or testbench case used (plan, Constants,
second table), in 3 min 6 s with four workers. Every row meets its bar.
TIMING_LOCK was set in 452 of 452 locked blocks in every row and in no held
or slipping block. The lowest margin of a locked block was 228 (AWGN,
8 dB) and the highest of an unlocked block 192, against the threshold of
200. CARRIER_LOCK was set in every locked block and in none of the blocks
with the carrier loop open (lowest locked mean 157, workload channel at
8 dB, against 150).

Kit decks
---------

The three decks that sign-off leaves out ran once on a copy of the 1.1 GDS
(record "Kit decks on the release 1.1 GDS", ``make kit-decks``), with the
release's configuration unchanged:

.. list-table::
   :header-rows: 1

   * - deck
     - wall time
     - markers
   * - the kit's extra rules (``sg13g2_maximal.drc``)
     - 11,649 s
     - 0 of 272 rules
   * - stricter antenna deck, derived at run time
     - 1,300 s
     - 0 (highest ratio 199.96 against 200)
   * - density, on a copy filled by the kit's filler on Metal1 to TopMetal1
     - 683 s plus 210 s of fill
     - 39: global density of Metal1 to Metal5 and Activ under 35%, 32
       windows of Metal2 to Metal5 under 25%, and TopMetal2, which the chip
       fills

The density markers are the only ones. The kit's filler with its default
spacing fills 10 to 19% of the room that routing leaves, so Metal1 to
Metal5 end at 18 to 31%. Denser metal fill is the fix for a later
metal-only ECO, though not shown to reach 35% on Metal2 to Metal5. Activ
needs front-end fill, which no metal-only ECO can give. The extra rules
ran on one core for over three hours, so eight clips of the GDS were also
run side by side to finish sooner. Clipping cuts cells, and those runs gave
448 markers, all inside cut cells, so only the whole run counts.

Not run or still open
---------------------

- The 1.0 configuration was not run with ``--release``, only the ECO's.
- The held-out study uses the same 60,000-bit runs, two a row, so a row of
  about 140 unlocked blocks bounds the rate at about 3% with 95%
  confidence, not at the 1% of the requirement.
- The ECO still handles next-state changes only, and its GDS is not
  byte-repeatable, although its DEF is (both checksums above equal 1.1's).
