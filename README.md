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

**Release 1.3.1** is commit `ae4017b`. It hands off release 1.3's
layout unchanged, byte for byte (final DEF sha256 `85c89eb2`, GDS
`b3ff9fde`; 1.0, 1.1 and 1.2 stay `adc268ed`, `6fb0a950` and `db57b4db`),
and adds what the chip needs beside it:

- The block's power for the chip's budget, package, grid and tester: total
  and split at the slow, typical and fast corners on the workload and in
  scan shift, with the average current on VDD, power by unit, the grid's
  highest current density against the kit's limits, and where a later
  power recovery would start (integration notes, Power; `make power`).
- The lock study's five listed misses judged again, once, on an extension
  whose rule the plan fixed before it ran (plan, Constants). Every row now
  meets its bar on the pooled count, though on fewer blocks than the rule
  aimed for (Known limitations).
- The release that the chip takes signs off under the block's name, so its
  lock check holds it to the locked limits of that name as well as
  comparing the copies. Releases 1.0 to 1.2 carry the names
  `soqpsk_demod-1.0` to `soqpsk_demod-1.2` with records of their own, in
  files still named after the block, so their lock checks read the locked
  limits too.

No RTL, constraint or layout input changed. The record "Release 1.3.1"
(`runs/release_1.3.1.rst`) gives the runs. All figures below come from its
release run, a clean checkout of `fc7a749` with an empty `build/` that
built the four layouts and ran the lock study, moved to `c048276`
(configuration names and records, no layout input) before `make signoff`,
unless a row names another run.

`make signoff` signed off each layout under its own configuration:

    SIGNOFF PASS soqpsk_demod-1.0: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS soqpsk_demod-1.1: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF OPEN soqpsk_demod-1.2 (not signed off): 29 passed; open: drc, goals; not applicable: rebuilt, levels, faults
    SIGNOFF OPEN soqpsk_demod (not signed off): 30 passed; open: drc; not applicable: rebuilt, levels, faults

The lines are release 1.0 (`signoff/soqpsk_demod.toml`), 1.1
(`signoff/release_1.1/soqpsk_demod.toml`), 1.2
(`signoff/release_1.2/soqpsk_demod.toml`) and 1.3
(`signoff/soqpsk_demod_spare.toml`). Each one's lock check read "2 of 2
items passed": the copies equal the locked files, and the configuration
includes the locked `soqpsk_demod.limits.toml`. Releases 1.0 and 1.1 are
signed off. Releases 1.2 and 1.3 are OPEN, not signed off, and nothing in
them fails. Each open item stands in `signoff/pending` with its reason:

- `drc`, rule TM2.c (1.2 and 1.3; `tool:` rows keyed by 1.3's two
  configuration files and by 1.2's name, so that none covers 1.0 or 1.1):
  TopMetal2's global minimum of 25%. Sign-off holds the block to the kit's
  chip-level rule, but the specification and the locked limits leave
  TopMetal2 over the block to the chip's grid, and the block draws nothing
  there (0.00%). The integration notes ask the chip to fill it. Tried again
  in this run with sign-off 1.6d: unchanged.
- `goals`, zero nets rerouted (1.2 only, a `tool:` row). Sign-off's
  `frozen` check counts all fill shapes as one net named `fill`, so any
  fill-only ECO reads 1. `make fill-wiring` stands in: every net of 1.1
  keeps its connections and wiring in 1.2. Tried again: unchanged. Release
  1.3's goals count the fill in its bound of 319 and pass.

`signoff run signoff/soqpsk_demod_spare.toml --release` (1,317 s), where
nothing may be open, fails on TM2.c and nothing else:

    SIGNOFF FAIL soqpsk_demod (not signed off): 30 passed; failed: drc; not applicable: rebuilt, levels, faults

`make handoff` then wrote 1.3's views with the spare map and read them
back, `make handoff-compare` set them beside 1.2's, and every own check
passed on 1.3, with sign-off's parasitics and with the fill's bound.

**Release 1.3** (`02450d2`), the layout that 1.3.1 hands off, is release
1.1 with spare cells for later metal-only fixes and an antenna diode on the
input ports, added as one base-layer ECO on 1.1's final database
(`flow/spare/spare.tcl`), and then filled by release 1.2's fill stage
unchanged. The ECO places 528 spare cells in 44 groups (twelve kinds each:
two inverters, `nand2`, `nor2`, `nand3`, `a21oi`, `o21ai`, `a22oi`,
`xnor2`, `mux2`, `buf_4` and the scan flop with reset), 176 tie cells that
hold every spare input low, and one `sg13g2_antennanp` on each of 98 input
port nets. No cell of 1.1 moves, is resized or goes; the router rebuilt
only the 176 tie nets, the 98 port nets and the 44 clock leaf nets that
took a spare flop, with every other net held. The plan's section "Spare
cells and port diodes" gives the mix, count, places, tie-offs and names,
and the record "Release 1.3" gives its runs.

![spare groups and port diodes over the floorplan (make picture-spare)](doc/spare_groups.png)

Sign-off's density check on 1.1 (record "Release 1.2"), 1.2 and 1.3 (the
release 1.3.1 run):

| layer | limits | release 1.1 | release 1.2 | release 1.3 |
|---|---|---|---|---|
| Activ | 35 to 55% | 31.76% | 35.83% | 35.95% |
| GatPoly | 15% or more | 17.54% | 17.54% (not filled) | 17.49% (not filled) |
| Metal1 | 35 to 60% | 27.57% | 37.14% | 37.15% |
| Metal2 | 35 to 60% | 11.35% | 35.99% | 35.78% |
| Metal3 | 35 to 60% | 13.31% | 37.91% | 37.77% |
| Metal4 | 35 to 60% | 11.54% | 40.02% | 39.93% |
| Metal5 | 35 to 60% | 7.66% | 46.95% | 46.97% |
| TopMetal1 | 25 to 70% | 9.38% | 44.73% | 44.77% |
| TopMetal2 | 25 to 70% | 0.00% | 0.00% (the chip's; open, `tool:`) | 0.00% (the chip's; open, `tool:`) |

No 800 um window of Activ or Metal1 to Metal5 is under or over its limits
in 1.2 or 1.3; the check's only marker is TM2.c. The 1.1 figures come from
a run of its `drc` check with the density rules set. The spare wires took 0.2 points of Metal2's fill: Metal2 now meets
its minimum with 0.78 points to spare.

Sign-off's extraction does not see the fill, so its timing of a filled
release equals that of the release without fill. The flow's own extractor
does see it. `make fill-bound` bounds the effect with every filler tied to
VSS: on 1.3, functional setup at the slow corner falls from +0.423 to
+0.270 ns, hold moves by 1 ps, and `core_clk`'s insertion delay grows from
2.193 to 2.304 ns. The hand-off's parasitics and timing models come from
that bound.

| release | commit | what changed | how to build it |
|---|---|---|---|
| 1.0 | `a252722` (tag `v1.0`) | first signed-off release, the six-tap layout r5 | `make gds-1.0` and `signoff run signoff/soqpsk_demod.toml` on main, or `make signoff` at `a252722` |
| 1.1 | `f41f015` (tag `v1.1`) | timing lock flag from the eye opening and the mean signed Gardner error, as an ECO of the lock detector on 1.0's routed database | `make signoff` at `f41f015` |
| 1.1.1 | `a69974e` | same layout as 1.1; the ECO kept as a patch (`eco/lock_detect.patch`) with its own sign-off configuration (`signoff/soqpsk_demod_lock.toml`); antenna figures of the abstract checked against the final database | `make gds-1.1` on main, or `make signoff` at `a69974e` |
| 1.2 | `a0f3724` | release 1.1 filled to the kit's density rules as a fill-only ECO on its final database, with its own sign-off configuration (`signoff/soqpsk_demod_fill.toml`); repeatable GDS; hand-off parasitics with the fill's bound | `make signoff` on main: builds 1.0, the 1.1 ECO on it and the fill on 1.1, and signs off all three |
| 1.3 | `02450d2` | release 1.1 with 528 spare cells in 44 groups, 176 tie cells and a diode on 98 input port nets, as a base-layer ECO on 1.1's final database, filled by 1.2's stage, with its own sign-off configuration (`signoff/soqpsk_demod_spare.toml`); spare map in the hand-off | `make signoff` on main: builds 1.0, 1.1, 1.2 and 1.3 and signs off all four |
| 1.3.1 | `ae4017b` | same layout as 1.3; the block's power for the chip (`make power`); the lock study's extension pooled with the long held-out run (`make lock-study`); 1.3 signs off under the block's name, 1.0 to 1.2 under `soqpsk_demod-1.0` to `-1.2`, every configuration held to the locked limits | `make signoff` on main, then `make lock-study` |

A fresh checkout lists no tags, so this table stands in for them.

`make handoff` writes the views of 1.3's final database into
`build/flow/eq6/handoff_1.3/`: GDS with its fill, abstract LEF, netlist,
the standalone SDC of each mode, a SPEF for each corner (extracted with the
fill tied to ground), Liberty models for each corner and mode, the clock
schedule with its achieved latencies, the hold-buffer table and the spare
map. `make handoff-compare` writes 1.2's beside them and compares the two. The
integration notes list the views and what changed for the chip.

Closed in release 1.3.1:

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
  Each judging script fails on a bad input (`make power-faults`), and the
  hand-off's table of views says which views carry power. None carries the
  block's figures, which `make power` writes beside them.
- The lock study's misses: the extension ran once on seeds no earlier run
  used, under the rule written first in the plan, and every one of the 35
  rows meets its bar on the blocks pooled with the long held-out run
  (unlocked rows bound at 0.26 to 0.88%, locked rows at 0.03 to 0.13%).
- Every configuration's lock line reads "2 of 2", 1.3's under the block's
  name, and the `tool:` rows on TM2.c cover exactly 1.2's and 1.3's
  configurations.

Closed in release 1.3:

- Spare cells: 44 groups of twelve spares, 1.01% of the 52,032 logic
  cells, on a regular grid over the core rows and denser over the control
  logic, none in a macro keep-out. Every logic cell has a spare of each gate
  kind within 251 um and a spare flop within 286 um (Manhattan, `make
  spare-map` on the working build; the plan expected about 260 um). Every
  spare input is tied low through a tie cell of its group, every output is
  open, and each spare flop's clock pin sits on a register leaf of its
  clock with eight loads at most, so a new register needs no clock wire.
  All are named `spare_*`, and the hand-off's spare map lists them.
- Port diodes: one `sg13g2_antennanp` on each of 98 input port nets with a
  gate behind them (`adc_i[1]` keeps the diode of the flow's antenna
  repair; four unused address inputs have no gate and no diode), the four
  clock inputs included, since the diode's 1.1 fF moves the root by less
  than a picosecond against an insertion delay of 2.3 ns (plan). The four
  converter inputs that used 147 to 186 of the ratio of 200 on TopMetal1
  in 1.2 now use 688 to 858 on Metal5 against the diode's cumulative limit
  of about 40,300 (about 2%).
- Its own sign-off configuration, `signoff/soqpsk_demod_spare.toml`: the
  same limits, the density rules, a `[frozen]` table from 1.1's final DEF
  with `spare_*` excepted, and goals written before the first run and
  corrected once, with the reason, after it (plan, Spare cells and port
  diodes): 704 cells added, none removed, moved or resized, 319 nets
  rerouted at most. The goals pass, and the equivalence check passes with
  the spares in.
- Every target measured again on 1.3, with sign-off's parasitics and with
  the fill tied to ground (table below), and the input ports' budgets with
  the diodes' load (`make port-slack`): at most 24 ps of setup lost.
- Antennas: sign-off's antenna check, the stricter antenna deck (no marker,
  working build) and the abstract's antenna figures (`make handoff`) pass
  on 1.3.
- The kit's extra rules on the 1.3 GDS, through sign-off's `drc` check
  (`make spare-extra-rules`'s command on the release build's GDS, 5,610 s):
  none of the 272 extra rules nor the main deck's 590 found a marker, and
  the only marker was TM2.c (OPEN, the `tool:` row).
- Fill over the SRAMs: the SRAMs' datasheet (section "Physical Layout")
  says that the macro's metal reaches Metal4, for both sizes, and `make
  sram-layers` finds no shape of either macro's GDS above Metal4. The fill
  on Metal5 and TopMetal1 over them overlaps no macro metal. Its coupling to
  the array stays open (Known limitations).
- The hand-off carries the spare map, and `make handoff-compare` sets 1.3's
  views beside 1.2's: the abstract is equal but for the antenna figures of
  the 98 pins with a diode. The integration notes have a section on the
  spare cells and one on the diodes.
- Release 1.2's items stay closed on 1.3: fill to the kit's density rules
  (1.3's own fill, same stage), the fill's bound within every target, and a
  byte-repeatable GDS (`make gds-repeat`; the release build and the working
  build gave the same file, sha256 `b3ff9fde`).

Still open, for the reasons under Known limitations: the `tool:` rows of
1.2 and 1.3 (TM2.c), the 1.2 row on nets rerouted, the coupling of fill to
the SRAMs' array, the lock study's sample, which falls short of the size
its rule aimed for, and four mutants that survive sign-off's general mutant
draw.

| target | limit | release 1.0 | release 1.1 and 1.1.1 | release 1.2 | release 1.3 and 1.3.1 | source |
|---|---|---|---|---|---|---|
| setup, both modes, slow corner with OCV | met | +0.405 ns (func), +21.8 ns (shift) | +0.409 ns (func), +21.8 ns (shift) | +0.409 ns and +21.8 ns without fill; +0.261 and +21.3 ns with fill tied to ground | +0.423 ns and +21.8 ns without fill; +0.270 and +21.3 ns with fill tied to ground | sign-off; `make fill-bound` |
| hold, both modes, slow and fast corners | met | +0.346 and +0.086 ns | +0.339 and +0.084 ns | +0.339 and +0.084 ns; +0.345 and +0.085 ns with fill tied to ground | +0.326 and +0.079 ns; +0.339 and +0.080 ns with fill tied to ground | sign-off; `make fill-bound` |
| `core_clk` insertion delay, slow | 2.7 ns at most | 2.190 ns | 2.190 ns | 2.190 ns; 2.300 ns with fill tied to ground | 2.193 ns; 2.304 ns with fill tied to ground | `make own-checks`; `make fill-bound` |
| skew among unscheduled flops (core, axi, adc) | 0.6 ns at most | 0.298, 0.120, 0.017 ns | 0.298, 0.121, 0.017 ns | 0.298, 0.121, 0.017 ns; 0.321, 0.133, 0.014 ns with fill tied to ground | 0.301, 0.124, 0.017 ns; 0.322, 0.137, 0.014 ns with fill tied to ground | `make own-checks`; `make fill-bound` |
| skew schedule groups, slow | within 100 ps of plan | within 48 ps | within 49 ps | within 49 ps; within 45 ps with fill tied to ground | within 49 ps; within 46 ps with fill tied to ground | `make own-checks`; `make fill-bound` |
| hold buffers, both modes | under 8% of cell area | 0.49% (364 cells) | 0.49% (364 cells) | 0.49% (364 cells) | 0.49% (364 cells) | `make own-checks` |
| static IR drop | 3% per rail at most | 0.12% | 0.12% | 0.12% | 0.12% | sign-off |
| die area and aspect | 1,786,050 um2 at most, 1.999 to 2.001 | 1,786,050 um2, 2.000 | 1,786,050 um2, 2.000 | 1,786,050 um2, 2.000 | 1,786,050 um2, 2.000 | sign-off goals |
| throughput (`bench_bit_rate_mbps`) | 29.9 Mbit/s at least | 30.002 | 30.002 | 30.002 | 30.002 | sign-off bench |
| DRC, LVS, antenna | clean | clean | clean | clean but TM2.c (open, `tool:`) | clean but TM2.c (open, `tool:`) | sign-off |
| density, Activ and Metal1 to Metal5 (global) | 35% at least | not run | Activ 31.76%, metals 7.66 to 27.57% | Activ 35.83%, metals 35.99 to 46.95% | Activ 35.95%, metals 35.78 to 46.97% | sign-off density check |
| density, GatPoly and TopMetal1 (global) | 15% and 25% at least | not run | 17.54% and 9.38% | 17.54% and 44.73% | 17.49% and 44.77% | sign-off density check |
| density, 800 um windows (Activ, Metal1 to Metal5) | 25% at least, 65% or 75% at most | not run | Metal2 to Metal5 under 25% | all within | all within | sign-off density check |
| coverage, lines and branches | 90% | 99.6%, 98.8% | 99.6%, 98.8% | 99.6%, 98.8% | 99.6%, 98.8% | sign-off |
| mutants caught, all and control | 85% and 70% | 86.7% and 80% | 86.7% and 85% | 86.7% and 85% | 86.7% and 85% | sign-off |
| ECO confinement (cells added, removed, moved; nets rerouted) | goals 250, 122, 0, 540 (1.1); 0, 0, 0, 0 (1.2); 704, 0, 0, 319 at most (1.3) | none | 211, 122, 0; 458 | 0, 0, 0; 1 in sign-off (the fill, open `tool:`), 0 in `make fill-wiring` | 704, 0, 0; 319 (the fill counted as one net) | sign-off goals |
| `TIMING_LOCK` in locked / unlocked blocks, 8 dB and up | 99% at least / 1% at most | fails (3 of 452 at 8 dB) | 100% / at most 0.8% | as 1.1 | as 1.1 | model, `model/lock_study.py` |
| the same on held-out seeds | 99% at least / 1% at most | fails (3 of 452 at 8 dB) | 100% / 0% | as 1.1 | as 1.1 | model, `lock_study.py --seed-base 7000` |
| the same, long held-out run, and its 95% bound | rate and bound within 1% | not run | not run | rates 100% / at most 0.50%; bounds within 1% on 30 of 35 rows, 1.10 to 1.56% on five | as 1.2 | model, `lock_study.py --seed-base 9000 --runs 6` |
| the same, pooled with an extension on new seeds, each row judged once | bound within 1% (locked rows 99%) | not run | not run | not run | 35 of 35 rows meet; unlocked bounds 0.26 to 0.88%, locked 0.03 to 0.13% (1.3.1) | model, `make lock-study` |
| power, workload, slow / typical / fast corner | none, figures for the chip's budget | not run | not run | not run | 41.5 / 50.9 / 62.3 mW; 38.4 / 42.4 / 47.2 mA on VDD | `make power` |
| power split, workload, typical corner | none | not run | not run | not run | internal 32.2, switching 18.7, leakage 0.011 mW; registers 25.0, logic 16.6, clock network 9.0, SRAMs 0.27 mW | `make power` |
| leakage, highest corner (slow) | none | not run | not run | not run | 0.049 mW on the workload, 0.050 mW in shift | `make power` |
| scan shift at 25 MHz, random data, slow / typical / fast | none | not run | not run | not run | 17.2 / 20.7 / 25.4 mW; 15.9 / 17.2 / 19.3 mA | `make power` |
| largest unit, workload, typical | none | not run | not run | not run | `u_equalizer` 17.7 mW, 34.8%; clock network 9.0 mW, 17.8% | `make power` |
| grid current density, highest, typical workload | kit's limits, "SG13G2 Process Specification" 2.15 | not run | not run | not run | Metal1 rails 0.135 mA/um (13.5% of 1 mA/um); vias at most 2.1% | `make power` |
| registers without a clock gate loading in under half the cycles, and what gating them would save | none | not run | not run | not run | 2,600 registers, 54.7% of register power; gating them would save about 4.9 mW (9.7%) | `make power` |
| input port budgets, worst setup (slow) and hold (fast), functional: converter, AXI, `fs_ready` | met | not run | as 1.2 | +7.714/+0.855, +5.026/+0.175, +1.521/+0.195 ns | +7.690/+0.865, +5.005/+0.179, +1.512/+0.197 ns | `make port-slack` |
| spare cells | about 1% of logic cells, in groups | none | none | none | 528 in 44 groups (1.01%), 176 tie cells; each gate kind within 251 um of every logic cell, a flop within 286 um | `make spare-map` |
| input port diodes | one on each input with a gate | 1 (antenna repair) | 1 | 1 | 99 (98 added) | `make spare-map` |

The planned size was 31,000 placed cells. In the equalizer length sweep
(record "Equalizer length against the planned size") a tap cost about 3,400
placed logic cells rather than 2,100, and six taps, the smallest accepted
length, placed 53,151 logic cells. The signed-off layout r5 has 59,078 placed
cells (820,562 um2) from 53,655 after synthesis, and that is the corrected
size. The function is unchanged.

Release 1.3 places 59,969 cells: the 59,167 of release 1.1, 528 spare
cells, 176 tie cells that hold the spares' inputs, and 98 port diodes. The
spares and their tie cells serve later fixes, not the function, and the
diodes protect the input gates; none of them is logic of the design.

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
- Release 1.3 is OPEN, not signed off, on TopMetal2's global density
  (TM2.c), which the block leaves to the chip's grid by its specification
  (a `tool:` row). Release 1.2 is OPEN on TM2.c and on the goal of zero
  nets rerouted, which sign-off's count of the fill as one net cannot meet
  on any fill (a `tool:` row; `make fill-wiring` stands in).
- Releases 1.0 to 1.2 sign off under the names `soqpsk_demod-1.0` to
  `soqpsk_demod-1.2`, each with a record of its own, since one record per
  name cannot hold 1.3's 224 excepted endpoints and the others' 218, and
  the released layout takes the block's name. Their files keep the block's
  name, because sign-off's lock check reads the locked limits of the
  file's name too. A pending row keyed by the block's name would therefore
  also cover 1.0 to 1.2, so 1.3's rows are keyed by its files.
- Sign-off's extraction does not see fill, so sign-off's timing, power and
  own checks on its parasitics are those of the block without fill. The
  fill's effect is bounded by our own run with the fill tied to ground
  (`make fill-bound`), which is an upper bound for floating fill but not
  sign-off's. The hand-off carries that bound.
- Metal2 meets its 35% minimum with 0.78 points to spare in 1.3 (0.99 in
  1.2) and Activ with 0.95, so an ECO that adds wires on Metal2 or cells
  must fill again. Activ fill can only go where no cell is, the band
  inside the die edge and the macros' keep-outs.
- Metal5 and TopMetal1 are filled over the SRAMs. Their datasheet
  (section "Physical Layout") puts the macro's metal up to Metal4, and
  their GDS has nothing above it (`make sram-layers`), so the fill overlaps
  no macro metal. The datasheet gives no rule for metal over the macro and
  its timing views are characterised without it, so the fill's coupling to
  the array's Metal4 is neither stated by the kit nor measured here.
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
  analysis. The gating
  estimate counts the flops' clock pins only, takes each enable's duty as
  its share of cycles (exact only for enables launched by the register's
  own clock), and missed the enable of 49 registers that have one in the
  RTL.
- The highest antenna ratio of the stricter deck is 199.96 of 200, inside
  the block and without the chip's wires, on 1.1, 1.2 and 1.3 (six gates
  above 180 on 1.3's margin run, none within 80 um of the die edge). The
  input ports now carry diodes, so the chip's wires on them count against
  the diode's limit (integration notes, Antennas).
- Spare flops: 7 of the 44 hang on leaves below a clock gate, so a fix that
  uses one must check that gate's enable or move the clock pin to another
  leaf. The flops are not in a scan chain; a fix that uses one threads it
  into a chain and runs the scan flush again. In the dense equalizer and
  survivor logic the flops sit up to 259 um from their groups, and the
  farthest logic cell is 286 um from a spare flop, 26 um over the plan's
  estimate.
- Along the AXI edge the port diodes sit up to 72 um from their pins, not
  in the row nearest the pin, since those rows have no free site without a
  held wire over it. The diode joins the net inside the block, so it
  protects the gate all the same (plan).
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
mutant checks on 1.3's configuration (whose design is 1.1's), the model's
tests with the lock fault case, every unit testbench, the SRAM pin checks
and the lock cases with their fault cases (all on the patched copy), the
patch's own fault case, then synthesis and placement of 1.0 with their
checks, the equivalence proof, the early sign-off and the reset-domain check
with its fault case.

The tree holds release 1.0's sources, and `eco/lock_detect.patch` the 1.1
change (`eco/README.rst`). `make gds-1.0` builds 1.0 to GDS, `make gds-1.1`
also applies the patch to `build/eco/lock`, synthesizes the copy and builds
the ECO on 1.0's final database, `make gds-1.2` fills 1.1's final database,
and `make gds-1.3` (or `make gds`) adds the spare cells and port diodes to
1.1's final database (`make spare`) and fills the result. `make signoff`
builds every stage that is out of date, runs the whole sign-off of the four
configurations (`signoff/soqpsk_demod.toml` for 1.0,
`signoff/release_1.1/soqpsk_demod.toml` for 1.1,
`signoff/release_1.2/soqpsk_demod.toml` for 1.2,
`signoff/soqpsk_demod_spare.toml` for 1.3), the project's own checks on
1.3, `make power` with its fault cases (`make power-faults`), the
reset-domain check, the fault cases of the patch plan, its except list and
the patch, the fill's own checks (`fill-wiring`,
`fill-capacitance`, each with its fault case), the spare stage's
(`spare-map`, the spare rules and the map, with its fault case;
`spare-fill-wiring`, every net of the spare stage unchanged by the fill),
`sram-layers` (no SRAM metal above Metal4) and `gds-repeat` (the GDS
streamed twice is one file), each with its fault case, and `fill-bound`
(timing and the own checks with 1.3's fill tied to ground). `make handoff`
writes the hand-off views into `build/flow/eq6/handoff_1.3/` with the spare
map and checks the abstract's antenna figures (see the integration notes),
`make handoff-fault` and `make antenna-figures-fault` show those checks
failing on bad copies, and `make handoff-compare` compares the views with
1.2's. `make port-slack` times each group of input ports on 1.2 and 1.3
with sign-off's parasitics. `make spare-extra-rules` runs the kit's extra
rules on the 1.3 GDS through sign-off (about two hours), and `make
kit-decks` the stricter antenna deck (about half an hour); neither is part
of `make signoff`. `make picture-spare` draws `doc/spare_groups.png`.
`make lock-study` runs the lock study's extension pooled with the long
held-out run (about an hour with six workers), outside `make signoff`.
CI (`.ci/run`, which calls `make ci`) passed on a fresh clone of `f5f584a`
in about 1,725 s (`make ci` 1,699 s), beside the release run's sign-off at
lower priority; the commits after it change documents and records only.

## Tools needed

The installed `signoff` command is the project's sign-off; only its
SIGNOFF PASS counts as signed off. The flow is OpenROAD-flow-scripts on the
ihp-sg13g2 platform, with the synthesis, place-and-route, simulation and
equivalence tools listed in `tools/README.rst`. The model needs Python 3 with
NumPy and pytest, GNU `patch` applies the ECO patch, and the Activ fill
needs a Python with KLayout's module (`$PYTHON_EXE`).
