# Hangzhou-DEM

Hangzhou-DEM (`soqpsk_demod`) is the SOQPSK-TG trellis demodulator of a
flight-test telemetry receiver. It takes 10-bit complex baseband samples from
the converter, recovers symbol timing and carrier phase, equalizes the
channel with a six-tap T/2 complex FIR, detects the bits with averaged
matched filters and a 16-state Viterbi detector, and hands bytes to the frame
synchronizer at up to 30 Mbit/s. The block is implemented flat in IHP SG13G2
at 137.5 MHz, with six SRAM macros, on a 1890 by 945 um die.

![routed layout](doc/layout.png)

![Metal2 and its fill where a capture SRAM's keep-out meets the core, 90 by 45 um (make picture-fill)](doc/layout_fill.png)

Above: the routed block (fill hidden), and Metal2 alone over 90 by 45 um at
the west edge of the first capture SRAM: the core's cells, wires and fill
pieces on the left, the SRAM's keep-out filled with squares in the middle,
and the SRAM, which takes no fill on Metal2, on the right.

## Status

**Release 1.2** is commit `a0f3724`. It is release 1.1 filled to the kit's
density rules, as a fill-only ECO on 1.1's final database: no cell, wire,
via or pin of 1.1 changes, and the final DEFs of 1.0 and 1.1 stay byte for
byte as they were (sha256 `adc268ed` and `6fb0a950`). Metal fill goes into
the database on Metal1 to Metal5 and TopMetal1 (`flow/fill/fill.tcl`), and
Activ fill into the GDS's top cell, outside every cell
(`flow/fill/front_fill.py`). GatPoly already meets its minimum, and
TopMetal2 is the chip's. The plan's Fill section gives the rules, shapes,
keep-outs and room on each layer, and the record "Release 1.2"
(`runs/release_1.2.rst`) gives the runs. All figures below come from the
release run of that record, a clean checkout of `a0f3724` with an empty
`build/`, unless a row names another run.

`make signoff` rebuilt the three layouts (final DEFs `adc268ed`,
`6fb0a950` and `db57b4db`, 1.2's GDS `596f3ac0`) and signed each off under
its own configuration:

    SIGNOFF PASS soqpsk_demod: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS soqpsk_demod: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF OPEN soqpsk_demod (not signed off): 29 passed; open: drc, goals; not applicable: rebuilt, levels, faults

The first is release 1.0 (`signoff/soqpsk_demod.toml`), the second 1.1
(`signoff/soqpsk_demod_lock.toml`) and the third 1.2
(`signoff/soqpsk_demod_fill.toml`). Release 1.2 is therefore not signed
off: it is OPEN on two items, each in `signoff/pending` with a reason that
starts with `tool:`, and nothing else fails.

- `drc`, rule TM2.c, TopMetal2's global minimum of 25%. Sign-off holds the
  block to the kit's chip-level rule, but the specification and the locked
  limits leave TopMetal2 over the block to the chip's grid, and the block
  draws nothing there (0.00%). The integration notes ask the chip to fill
  it.
- `goals`, zero nets rerouted. Sign-off's `frozen` check counts all fill
  shapes as one net named `fill`, so any fill-only ECO reads 1.
  `make fill-wiring` stands in: all 59,397 nets and both special nets of
  1.1 keep their connections and wiring in 1.2.

`signoff run signoff/soqpsk_demod_fill.toml --release` (1,356 s), where
nothing may be open, fails on the same two items and nothing else:

    SIGNOFF FAIL soqpsk_demod (not signed off): 29 passed; failed: drc, goals; not applicable: rebuilt, levels, faults

`make handoff` then wrote the views and read them back, and every own check
passed on 1.2, with sign-off's parasitics and with the fill's bound.

Sign-off's density check, before and after the fill (its density report;
the 1.1 figures come from a run of its `drc` check on 1.1 with the density
rules set, in the same record):

| layer | limits | release 1.1 | release 1.2 |
|---|---|---|---|
| Activ | 35 to 55% | 31.76% | 35.83% |
| GatPoly | 15% or more | 17.54% | 17.54% (not filled) |
| Metal1 | 35 to 60% | 27.57% | 37.14% |
| Metal2 | 35 to 60% | 11.35% | 35.99% |
| Metal3 | 35 to 60% | 13.31% | 37.91% |
| Metal4 | 35 to 60% | 11.54% | 40.02% |
| Metal5 | 35 to 60% | 7.66% | 46.95% |
| TopMetal1 | 25 to 70% | 9.38% | 44.73% |
| TopMetal2 | 25 to 70% | 0.00% | 0.00% (the chip's; open, `tool:`) |

In 1.2 no 800 um window of Activ or Metal1 to Metal5 is under or over its
limits; the check's only marker is TM2.c.

Sign-off's extraction does not see the fill: its parasitics of 1.1 and 1.2
are the same for every net, so its timing of 1.2 equals 1.1's. The flow's
own extractor does see it (7.8% more capacitance on signal nets, 11.0% on
clock nets). `make fill-bound` bounds the effect with every filler tied to
VSS: functional setup at the slow corner falls from +0.409 to +0.261 ns on
the same equalizer path, hold moves by 6 ps at most, and `core_clk`'s
insertion delay grows from 2.190 to 2.300 ns. The hand-off's parasitics and
timing models of 1.2 come from that bound.

| release | commit | what changed | how to build it |
|---|---|---|---|
| 1.0 | `a252722` (tag `v1.0`) | first signed-off release, the six-tap layout r5 | `make gds-1.0` and `signoff run signoff/soqpsk_demod.toml` on main, or `make signoff` at `a252722` |
| 1.1 | `f41f015` (tag `v1.1`) | timing lock flag from the eye opening and the mean signed Gardner error, as an ECO of the lock detector on 1.0's routed database | `make signoff` at `f41f015` |
| 1.1.1 | `a69974e` | same layout as 1.1; the ECO kept as a patch (`eco/lock_detect.patch`) with its own sign-off configuration (`signoff/soqpsk_demod_lock.toml`); antenna figures of the abstract checked against the final database | `make gds-1.1` on main, or `make signoff` at `a69974e` |
| 1.2 | `a0f3724` | release 1.1 filled to the kit's density rules as a fill-only ECO on its final database, with its own sign-off configuration (`signoff/soqpsk_demod_fill.toml`); repeatable GDS; hand-off parasitics with the fill's bound | `make signoff` on main: builds 1.0, the 1.1 ECO on it and the fill on 1.1, and signs off all three |

A fresh checkout lists no tags, so this table stands in for them.

`make handoff` writes the views of 1.2's final database into
`build/flow/eq6/handoff_1.2/`: GDS with its fill, abstract LEF, netlist,
the standalone SDC of each mode, a SPEF for each corner (extracted with the
fill tied to ground), Liberty models for each corner and mode, the clock
schedule with its achieved latencies and the hold-buffer table.
`make handoff-compare` writes 1.1's beside them and compares the two. The
integration notes list the views and what changed for the chip.

Closed in release 1.2:

- Fill on every layer that the block owns, to the kit's density rules as
  sign-off's density check reads them (table above), by a scripted fill
  stage on the final database with keep-outs at the die edge, the signal
  pins and the clock network, and Activ fill outside every cell.
- A sign-off configuration of its own, with a `[frozen]` table from 1.1's
  final DEF (netlist, placement, clock tree, pins, pin order, outline and
  ports unchanged) and zero-change goals: no cell added, removed, moved or
  resized.
- The fill's effect on timing, bounded and within every target (table
  below).
- The GDS repeats byte for byte: the clean release build and the working
  build gave the same file, and `make gds-repeat` streams it again and
  compares.
- The kit's decks on the 1.2 GDS. Sign-off's own extra rules ran through
  its `drc` check (`make fill-extra-rules`'s command, 7,168 s, and again in
  6,005 s once the pending rows were in, then OPEN on TM2.c alone): none of
  their 272 rules, and none of the main deck's, found a marker, and the only
  marker was TM2.c. The stricter antenna deck, which sign-off does not run,
  found none either.
- The lock study run long enough to bound its rates (plan, Constants, "Long
  held-out table"): all 35 rows meet the 1% bar on their counts, and 30
  bound their miss rate under 1% at 95%.

Still open, for the reasons under Known limitations: the two pending items
of 1.2 above, five rows of the long held-out lock study whose 95% bound
exceeds 1% (1.10% to 1.56%, listed misses), and four mutants that survive
sign-off's general mutant draw.

| target | limit | release 1.0 | release 1.1 and 1.1.1 | release 1.2 | source |
|---|---|---|---|---|---|
| setup, both modes, slow corner with OCV | met | +0.405 ns (func), +21.8 ns (shift) | +0.409 ns (func), +21.8 ns (shift) | +0.409 ns and +21.8 ns without fill; +0.261 and +21.3 ns with fill tied to ground | sign-off; `make fill-bound` |
| hold, both modes, slow and fast corners | met | +0.346 and +0.086 ns | +0.339 and +0.084 ns | +0.339 and +0.084 ns; +0.345 and +0.085 ns with fill tied to ground | sign-off; `make fill-bound` |
| `core_clk` insertion delay, slow | 2.7 ns at most | 2.190 ns | 2.190 ns | 2.190 ns; 2.300 ns with fill tied to ground | `make own-checks`; `make fill-bound` |
| skew among unscheduled flops (core, axi, adc) | 0.6 ns at most | 0.298, 0.120, 0.017 ns | 0.298, 0.121, 0.017 ns | 0.298, 0.121, 0.017 ns; 0.321, 0.133, 0.014 ns with fill tied to ground | `make own-checks`; `make fill-bound` |
| skew schedule groups, slow | within 100 ps of plan | within 48 ps | within 49 ps | within 49 ps; within 45 ps with fill tied to ground | `make own-checks`; `make fill-bound` |
| hold buffers, both modes | under 8% of cell area | 0.49% (364 cells) | 0.49% (364 cells) | 0.49% (364 cells) | `make own-checks` |
| static IR drop | 3% per rail at most | 0.12% | 0.12% | 0.12% | sign-off |
| die area and aspect | 1,786,050 um2 at most, 1.999 to 2.001 | 1,786,050 um2, 2.000 | 1,786,050 um2, 2.000 | 1,786,050 um2, 2.000 | sign-off goals |
| throughput (`bench_bit_rate_mbps`) | 29.9 Mbit/s at least | 30.002 | 30.002 | 30.002 | sign-off bench |
| DRC, LVS, antenna | clean | clean | clean | clean but TM2.c (open, `tool:`) | sign-off |
| density, Activ and Metal1 to Metal5 (global) | 35% at least | not run | Activ 31.76%, metals 7.66 to 27.57% | Activ 35.83%, metals 35.99 to 46.95% | sign-off density check |
| density, GatPoly and TopMetal1 (global) | 15% and 25% at least | not run | 17.54% and 9.38% | 17.54% and 44.73% | sign-off density check |
| density, 800 um windows (Activ, Metal1 to Metal5) | 25% at least, 65% or 75% at most | not run | Metal2 to Metal5 under 25% | all within | sign-off density check |
| coverage, lines and branches | 90% | 99.6%, 98.8% | 99.6%, 98.8% | 99.6%, 98.8% | sign-off |
| mutants caught, all and control | 85% and 70% | 86.7% and 80% | 86.7% and 85% | 86.7% and 85% | sign-off |
| ECO confinement (cells added, removed, moved; nets rerouted) | goals 250, 122, 0, 540 (1.1); 0, 0, 0, 0 (1.2) | none | 211, 122, 0; 458 | 0, 0, 0; 1 in sign-off (the fill, open `tool:`), 0 in `make fill-wiring` | sign-off goals |
| `TIMING_LOCK` in locked / unlocked blocks, 8 dB and up | 99% at least / 1% at most | fails (3 of 452 at 8 dB) | 100% / at most 0.8% | as 1.1 | model, `model/lock_study.py` |
| the same on held-out seeds | 99% at least / 1% at most | fails (3 of 452 at 8 dB) | 100% / 0% | as 1.1 | model, `lock_study.py --seed-base 7000` |
| the same, long held-out run, and its 95% bound | rate and bound within 1% | not run | not run | rates 100% / at most 0.50%; bounds within 1% on 30 of 35 rows, 1.10 to 1.56% on five | model, `lock_study.py --seed-base 9000 --runs 6` |

The planned size was 31,000 placed cells. In the equalizer length sweep
(record "Equalizer length against the planned size") a tap cost about 3,400
placed logic cells rather than 2,100, and six taps, the smallest accepted
length, placed 53,151 logic cells. The signed-off layout r5 has 59,078 placed
cells (820,562 um2) from 53,655 after synthesis, and that is the corrected
size. The function is unchanged.

## Known limitations

- The lock flags are judged on blocks that the model classes by their
  sampling phase. The bench reads the ports only, so its block classes come
  from the model, which counts the loop latencies in samples rather than
  cycles, and a guard of 1/32 bit keeps blocks near a class edge out. The
  held cases depend on the converter sample at which the stream starts (one
  sample moves them 0.47 bit). With 19 to 22 judged blocks a case, the 1% bar
  allows no miss in the bench.
- The ECO stage handles changed next-state functions only. An added or
  removed register, a changed output port or a changed clock stops the patch
  plan, so no code yet hangs new registers on the clock tree or stitches
  them into scan. The ECO configuration's list of the 122 removed cells is
  generated from the patch plan and checked against it, so a new plan
  needs `make lock-except-update`. The GDS of 1.0 and 1.1 is not byte for
  byte repeatable, although their DEFs are: the stream writer puts time
  stamps on every cell. The fill stage writes 1.2's GDS without them.
- The corner SPEFs scale capacitance only (1.12 slow, 0.88 fast), as
  sign-off does, and resistance stays nominal. The standalone constraints
  carry the reference pins that the three corners give together. Each
  corner alone picks a register up to 5.6 ps away.
- The reset-domain check passes with two reset synchronizer outputs listed
  with their reasons, because they gate the AXI readies only while the
  readies are already held low. Only functional mode is checked, on the
  synthesized netlist.
- Four of the 30 mutants of sign-off's general draw survive, and three of
  the 20 in control logic (the bars allow four and six). Two of the four turn an SRAM
  read enable on during writes, which no port shows. The SRAM pin checks of
  `make bench-sram` catch them, but sign-off's bench may not reach inside
  the design. The other two (`decoded_store`, `partial_valid` without reset)
  cannot be seen at any port in functional use (record "Mutants of r5").
- Release 1.2 is OPEN, not signed off, on two items that stand in
  `signoff/pending` as `tool:` rows: TopMetal2's global density (TM2.c),
  which the block leaves to the chip's grid by its specification, and the
  goal of zero nets rerouted, which sign-off's count of the fill as one net
  cannot meet on any fill; `make fill-wiring` stands in for the second.
- Sign-off's extraction does not see fill, so sign-off's timing, power and
  own checks on its parasitics are those of the block without fill. The
  fill's effect is bounded by our own run with the fill tied to ground
  (`make fill-bound`), which is an upper bound for floating fill but not
  sign-off's. The hand-off carries that bound.
- Metal2 meets its 35% minimum with 0.99 points to spare and Activ with
  0.83, so an ECO that adds wires on Metal2 or cells must fill again. Activ
  fill can only go where no cell is, the band inside the die edge and the
  macros' keep-outs.
- Metal5 and TopMetal1 are filled over the SRAMs, which have no
  obstruction there; whether the SRAM's own documents allow fill over the
  macro was not checked.
- Five rows of the long held-out lock study (unlocked blocks on the
  workload channel at 8 to 14 dB) have one or two blocks with
  `TIMING_LOCK` set, 0.23 to 0.50%, so their one-sided 95% bounds are 1.10
  to 1.56%, over the 1% bar. They stand as listed misses (plan, Constants).
  The locked and unlocked margins there overlap (202 against 286).
- The highest antenna ratio of the stricter deck is 199.96 of 200, inside
  the block and without the chip's wires, on 1.2 as on 1.1 (16 gates above
  180 on both; the fill joins no net). Four converter inputs already use
  147 to 186 of the ratio on TopMetal1 (integration notes, Antennas).
- The SRAMs are black boxes to DRC and LVS.

## Documents

- `doc/plan.rst`: the specification, with the arithmetic of every unit,
  floorplan, clocking, budgets and the skew schedule.
- `doc/interface.rst`: ports, registers and their behaviour.
- `doc/design_review.rst`: faults found in the plan and what covers each.
- `doc/integration.rst`: notes for the chip team that places the block.
- `runs/`: the table of runs and a record of each run that decided something.
- `tools/README.rst`: which tool runs each step, and their versions.

## Building and testing

`make ci` is the test command. It applies the lock detector patch to a
copy of the tree, runs the sign-off's lock, design, bench, coverage and
mutant checks on 1.2's configuration (whose design is 1.1's), the model's
tests with the lock fault case, every unit testbench, the SRAM pin checks
and the lock cases with their fault cases (all on the patched copy), the
patch's own fault case, then synthesis and placement of 1.0 with their
checks, the equivalence proof, the early sign-off and the reset-domain check
with its fault case.

The tree holds release 1.0's sources, and `eco/lock_detect.patch` the 1.1
change (`eco/README.rst`). `make gds-1.0` builds 1.0 to GDS, `make gds-1.1`
also applies the patch to `build/eco/lock`, synthesizes the copy and builds
the ECO on 1.0's final database, and `make gds` (or `make fill`) also fills
1.1's final database. `make signoff` builds every stage that is out of date,
runs the whole sign-off of the three configurations
(`signoff/soqpsk_demod.toml` for 1.0, `signoff/soqpsk_demod_lock.toml` for
1.1, `signoff/soqpsk_demod_fill.toml` for 1.2), the project's own checks on
1.2, the reset-domain check, the fault cases of the patch plan, its except
list and the patch, and the fill's own checks: `fill-wiring` (every net of
1.1 unchanged), `fill-capacitance` (which extraction sees the fill),
`gds-repeat` (the GDS streamed twice is one file), `fill-bound` (timing and
the own checks with the fill tied to ground), each with its fault case.
`make handoff` writes the hand-off views into `build/flow/eq6/handoff_1.2/`
and checks the abstract's antenna figures (see the integration notes),
`make handoff-fault` and `make antenna-figures-fault` show those checks
failing on bad copies, and `make handoff-compare` compares the views with
1.1's. `make fill-extra-rules` runs the kit's extra rules on the 1.2 GDS
through sign-off (about two hours), and `make kit-decks` the stricter
antenna deck (about half an hour); neither is part of `make signoff`.

## Tools needed

The installed `signoff` command is the project's sign-off; only its
SIGNOFF PASS counts as signed off. The flow is OpenROAD-flow-scripts on the
ihp-sg13g2 platform, with the synthesis, place-and-route, simulation and
equivalence tools listed in `tools/README.rst`. The model needs Python 3 with
NumPy and pytest, GNU `patch` applies the ECO patch, and the Activ fill
needs a Python with KLayout's module (`$PYTHON_EXE`).
