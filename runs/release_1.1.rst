Release 1.1: the lock detector ECO
===================================

Release 1.1 changes the timing lock flag and nothing else. Release 1.0 set
``TIMING_LOCK`` from the mean Gardner error magnitude of each block, which at
low Eb/N0 measures mostly noise. In the model it was set in 3 of 452 locked
blocks at 8 dB on AWGN and in 267 of 452 at 10 dB (plan, Constants). The new
flag compares twice the mean eye opening less four times the magnitude of the
mean signed Gardner error with the same threshold (plan, ``lock_detect``).
The chip has placed the 1.0 views, so the change is made as a functional ECO
on the 1.0 routed database.

Why it was changed after the RTL freeze
---------------------------------------

The tests of the lock requirement were committed against the 1.0 RTL
(``8f98b8f``, ``3eb6063``) and fail there. ``make bench-lock-fault`` builds
the bench with release 1.0's lock detector (``rtl/release_1.0``) and runs the
eight lock cases, each alone::

    caught     +test=lock_locked_10db: LOCK lock_locked_10db: locked blocks, fs_timing_lock set in 13 of 22, 9 misses (0 allowed)
    caught     +test=lock_locked_8db: LOCK lock_locked_8db: locked blocks, fs_timing_lock set in 0 of 20, 20 misses (0 allowed)
    caught     +test=lock_locked_workload_8db: LOCK lock_locked_workload_8db: locked blocks, fs_timing_lock set in 0 of 21, 21 misses (0 allowed)

The noiseless locked case and the four unlocked cases pass on 1.0 too. With
the 1.1 lock detector all eight pass (``make bench-lock``), and the model's
lock tests fail with release 1.0's flag (``make test-model-fault``, 0 of 85
locked blocks set at 8 dB on AWGN).

In one shared run the held case at first failed (8 of 20 unlocked blocks
set) while it passed alone. The bench started the converter stream one
sample late when it was called just after an ``adc_dclk`` edge, which
moved the held case 0.47 bit nearer the eye centre. The bench now rewinds
the stream on an edge (``0235d9e``), and every case reaches the FIFO at the
same sample alone and in sequence.

The patch
---------

``make lock-plan`` (``flow/lock_eco/patch_plan.py``) compares the 1.0 and
1.1 synthesized netlists, which come from the same script and settings.
Register names match between them, so it proves each register's next-state
function equal or not, first by random patterns and then by ABC's ``cec``.
Thirty-two registers changed, all in the lock detector:
``error_magnitude[15:1]``, ``timing_sum[23:16]``, ``timing_total[23:16]``
and ``timing_lock``. The other 15,821 register and port inputs were proved
unchanged. No register was added or removed, so the clock tree and the scan
chains stay as they were and the 1.0 chain list still holds.

The plan copies the new cones from the 1.1 netlist into the database
netlist. It reuses a start net where the two are proved equal and sweeps the
old gates that then drive nothing. Its own count, written before the first
ECO run, is below. ``make lock-eco`` then places the new cells on free sites
beside the lock detector with every other cell locked (186 of the 207 within
the lock detector's register area, a median of 9 um from the nearest lock
detector register). It reroutes only the patch's nets while every other net
is held as a special net, and repairs setup and hold in both modes at the
slow and fast corners with buffers allowed on patch nets only. Fill, the
reports and the GDS follow, in the flow variant ``lock``.

.. list-table::
   :header-rows: 1

   * - figure
     - patch plan
     - goal (``signoff/soqpsk_demod.toml``)
     - sign-off
   * - cells added
     - 207
     - at most 250
     - 211
   * - cells removed
     - 122
     - at most 122
     - 122
   * - cells resized
     - 0
     - none set
     - 0
   * - cells moved
     - 0
     - 0
     - 0
   * - nets rerouted
     - 454
     - at most 540
     - 458

The four cells over the plan are repair buffers. The goals allow the plan's
count plus one repair cell for each changed register and a few for start
nets that take new loads (43 cells), and two nets for each such cell. The
first bound on rerouted nets, 418, was written before the first ECO run from
the nets whose pins changed and left out the 122 removed nets, which
sign-off counts too. That run measured 548 and failed it. The bound was then
rewritten from the plan's full count (454 plus 86) as 540, and the run was
not accepted as it stood: the router had moved 59 nets that the patch never
touched. Holding every other net as a special net and placing new cells only
on sites free of held wiring brought those to zero, and 458 nets were
rerouted (``tools/README.rst`` has the router's messages).

Sign-off's ``frozen`` check keeps ports, pins, pin order, outline,
placement and clock tree against the 1.0 final DEF, and lists the 122
removed cells under ``except``. Its ``equiv`` check proves the final netlist
against the 1.1 synthesized netlist.

1.0 against 1.1
---------------

Both columns come from a whole ``make signoff``: 1.0 from the release run of
``a252722`` (record "Release 1.0"), 1.1 from the run on the ECO's final
database at ``adc55bc`` (sha256 ``6fb0a950``), which took 29 min 35 s with
nothing to rebuild.

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - 1.0
     - 1.1
   * - setup, func, slow / typical / fast
     - met
     - +0.405 / +2.522 / +3.106 ns
     - +0.409 / +2.522 / +3.106 ns
   * - setup, shift, slow
     - met
     - +21.8 ns
     - +21.8 ns
   * - hold, both modes, slow / fast
     - met
     - +0.346 / +0.086 ns
     - +0.339 / +0.084 ns
   * - ``core_clk`` insertion, slow
     - 2.7 ns at most
     - 2.190 ns
     - 2.190 ns
   * - skew, core / axi / adc
     - 0.6 ns at most
     - 0.298 / 0.120 / 0.017 ns
     - 0.298 / 0.121 / 0.017 ns
   * - hold buffers
     - under 8% of cell area
     - 0.49%
     - 0.49% (4,040.7 of 821,506 um2)
   * - static IR drop
     - 3% at most
     - 0.12%
     - 0.12% (1.43 mV)
   * - power, workload
     - none
     - 50.7 mW
     - 50.7 mW
   * - placed cells
     - 62,000 at most
     - 59,078
     - 59,167
   * - throughput
     - 29.9 Mbit/s at least
     - 30.002
     - 30.002
   * - coverage, lines / branches
     - 90%
     - 99.6% / 98.8%
     - 99.6% / 98.8%
   * - mutants, all / control
     - 85% / 70%
     - 86.7% / 80%
     - 86.7% / 85%
   * - DRC, LVS, antenna
     - clean
     - clean
     - clean
   * - sign-off
     - PASS
     - 30 passed
     - 31 passed (``frozen`` now applies)

The schedule groups, the scan flush and the four-state reset check pass on
1.1 as on 1.0, and the reset-domain check passes on the 1.1 synthesized
netlist with the same two listed exceptions. The same four mutants survive,
so the control figure rose only because sign-off drew other control mutants.

Release runs
------------

Release 1.1 is commit ``f41f015``, tagged ``v1.1``. We cloned it into a new
checkout with an empty ``build/`` and ran, one after the other, ``make
signoff``, ``make handoff``, ``make handoff-fault``, ``make handoff-slack``,
``make handoff-compare``, ``make handoff-compare-fault`` and ``signoff run
signoff/soqpsk_demod.toml --release``. Two small timing queries in the
other checkout ran during the first minutes. Every step passed.

.. list-table::
   :header-rows: 1

   * - step
     - wall time
     - result
   * - ``make signoff``: synthesis of 1.0 and 1.1
     - 27 s
     - netlists as in the working checkout
   * - ``make signoff``: 1.0 layout, floorplan to final database
     - 2 min 38 s
     - final DEF sha256 ``adc268ed``, release 1.0's
   * - ``make signoff``: lock ECO, patch plan
     - 2 min 28 s
     - 32 registers, 207 cells added, 122 removed
   * - ``make signoff``: lock ECO, patch to GDS
     - 1 min 11 s
     - final DEF sha256 ``6fb0a950``
   * - ``make signoff``: whole sign-off
     - 22 min 36 s
     - SIGNOFF PASS, 31 passed
   * - ``make signoff``: own checks and reset-domain check
     - 6 min 30 s
     - all PASS
   * - ``make signoff``: patch plan fault case
     - 1 min 56 s
     - the plan fails as it must
   * - ``make handoff``
     - 4 min 6 s
     - four read-back parts PASS
   * - ``make handoff-fault``
     - 5 s
     - both bad copies fail
   * - ``make handoff-slack``
     - 54 s
     - within 6 ps of sign-off
   * - ``make handoff-compare``
     - 5 min 17 s
     - abstract and both SDCs equal 1.0's; models below
   * - ``make handoff-compare-fault``
     - 4 s
     - the moved pin is found
   * - ``signoff run --release``
     - 19 min 36 s
     - SIGNOFF PASS, 31 passed

``make signoff`` took 2,268 s in all. Both final DEFs equal those of the
working checkout byte for byte. The ECO stage, plan and patch together, took
3 min 39 s, against 3 min 5 s for release 1.0 from the RTL to its final
database, because most of the plan's time goes into the equivalence proofs
of 15,853 register inputs. The patch itself, from the first edit to the GDS,
took 1 min 11 s.

The verdict lines of ``make signoff`` and of the release run, in that order::

    SIGNOFF PASS soqpsk_demod: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS soqpsk_demod: 31 passed; not applicable: rebuilt, levels, faults

``runs/signoff_1.1.txt`` holds the check lines of that sign-off. The own
checks read as in the working checkout: ``core_clk`` insertion 2.190
ns, skew 0.298, 0.121 and 0.017 ns, the schedule groups within 49 ps of plan,
364 hold buffers (0.49% of the cell area) with 0.339 and 0.084 ns of hold in
both modes, scan flush and four-state reset check PASS, and the reset-domain
check PASS with its two listed exceptions.

Hand-off
--------

``make handoff`` wrote the 1.1 views from the ECO's final database and read
them back. Their slack is within 6 ps of sign-off's at every corner and
mode (``make handoff-slack``)::

    mode   corner       setup  sign-off  diff_ps     hold  sign-off  diff_ps
    func   slow        +0.409    +0.409       +0   +0.339    +0.339       +0
    shift  slow       +21.765   +21.759       +6   +0.339    +0.339       +0
    func   fast        +3.102    +3.106       -4   +0.084    +0.084       +0

``make handoff-compare`` wrote release 1.0's views from the 1.0 final
database beside them. Their LEF, both SDCs, netlist and two of the six
models equal, but for the run lines, those that ``make handoff`` wrote from
the same database before this release (the other models were not compared).
The comparison reads::

    soqpsk_demod.lef: equal
    soqpsk_demod_func.sdc: equal
    soqpsk_demod_shift.sdc: equal
    soqpsk_demod_func_slow.lib: 835 tables, 13 differ by more than 0.5 ps
        axi_clk minimum_period from axi_clk fall_constraint: up to 31.5 ps
        core_rst_n setup_rising from core_clk rise_constraint: up to 7.5 ps
        scan_out[6] rising_edge from core_clk cell_rise: up to 4.0 ps

The abstract is equal because pins, outline and obstructions did not move,
and the constraints are equal because the clock tree did not change, so
every port budget counts from the same reference pin. The timing models
differ in 12 to 14 tables of each corner and mode. The ``timing_threshold``
registers now also drive the new comparator, so their paths grew (at the
slow corner from 4.83 to 5.98 ns into ``timing_lock``, and from 5.06 to 5.11
ns into ``s_axi_rdata``), which moves the ``axi_clk`` and ``core_clk``
minimum periods. The reset and ``scan_out`` arcs that moved, by up to 13.4
ps in shift mode, were not traced. The likely cause is the coupling of nets
beside the rerouted ones. The integration notes give the chip the same
account.

CI (``.ci/run`` from a fresh clone of ``224610b``, with an empty ``HOME``)
passed in 1,233 s, with the lock cases, their fault case on 1.0's lock
detector and the model's lock fault case among its steps.

Not run
-------

The kit's extra DRC and density rules and the stricter antenna deck were not
run, as for 1.0. ``make lock-plan-fault`` (the plan must fail on a 1.1
netlist without the gate in front of ``timing_lock``) needs the 1.0 layout,
so it runs in ``make signoff`` and not in CI.
