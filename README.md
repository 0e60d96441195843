# Hangzhou-DEM

Hangzhou-DEM (`soqpsk_demod`) is the SOQPSK-TG trellis demodulator of a
flight-test telemetry receiver. It takes 10-bit complex baseband samples from
the converter, recovers symbol timing and carrier phase, equalizes the
channel, detects the bits with averaged matched filters and a 16-state
Viterbi detector, and hands bytes to the frame synchronizer at up to
30 Mbit/s. The block is implemented flat in IHP SG13G2 at 137.5 MHz with six
SRAM macros.

## Status

The design is not signed off. The specification, the review table and the
RTL are in progress; no layout exists yet.

| target | limit | measured | run |
|---|---|---|---|
| setup and hold, both modes, slow and fast corners with OCV | met | not yet measured | |
| `core_clk` insertion delay | 2.7 ns at most | not yet measured | |
| skew within a domain, unscheduled flops | 0.6 ns at most | not yet measured | |
| skew schedule groups | within 100 ps of plan | not yet measured | |
| hold buffers | under 8% of cell area | not yet measured | |
| static IR drop | 3% per rail at most | not yet measured | |
| throughput (`bench_bit_rate_mbps`) | 29.9 Mbit/s at least | not yet measured | |

## Documents

- `doc/plan.rst`: the specification, with floorplan, clocking and budgets.
- `doc/interface.rst`: ports, registers and their behaviour.
- `doc/design_review.rst`: faults found in the plan and what covers each.
- `runs/`: the table of runs and a record of each run that decided something.
- `tools/README.rst`: which tool runs each step, and their versions.

## Tools needed

The installed `signoff` command is the project's sign-off; only its
SIGNOFF PASS counts as signed off. The flow uses OpenROAD-flow-scripts on the
ihp-sg13g2 platform, with the synthesis, place-and-route, simulation and
equivalence tools that `tools/README.rst` lists.
