Gating estimate for release 2.0
===============================

Release 2.0 puts 78 clock gates on the 32 register groups of
``doc/clock_gates.csv`` to bring the block from 50.92 mW to at most 46.0 mW
on the workload. We estimated what those groups save from the plan's groups
file and the release 1.3.1 build alone, with no 2.0 RTL in it: its routed netlist, sign-off's workload
activity and the typical-corner power table that gave the 50.92 mW. The
estimate runs in ``scripts/gating_candidates.py`` under the new option
``--groups``. Without it the script prints and writes what it did before
(checked below).

What was run
------------

Here ``$B`` is the 1.3.1 build (``build/`` of a clean checkout of that
release), ``$R`` its results folder
``$B/flow/eq6/results/ihp-sg13g2/soqpsk_demod/spare_fill`` and ``$LIBS``
the three typical Liberty files of ``HANDOFF_LIBS_typical``:

.. code-block:: text

   python3 scripts/gating_candidates.py $R/6_final.v $LIBS --sdc constraints/soqpsk_demod_func.sdc \
     --activity $B/signoff-full/activity/activity.tcl --power $B/flow/eq6/power/instances_func_typical.tsv \
     --groups doc/clock_gates.csv --out build/h6/groups

The same command without ``--groups`` (into ``build/h6/base``) gave the
1.3.1 report line for line, apart from its run time, and the same
``gating_candidates.csv`` and ``gating_units.csv`` byte for byte. The run
with ``--groups`` adds ``gating_groups.csv`` (one row a group) and
``gating_group_members.csv`` (each register, the enable that holds it, its
load fraction and how often it changed).

Method
------

A group's members are the functional registers whose netlist name its
pattern matches. None of them sits behind one of 1.x's 18 gates or on
another clock than the plan's, and no register falls in two groups.

The gate is open in the cycles in which any member may load, so the group's
load fraction is that of the union of its members' enables. The script
takes every enable that its search found for a member and tries it on all
the members. An enable holds a member when, with the enable at its hold
value, the data input equals the output whatever the other inputs do (the
check follows the logic back from D up to 64 levels, through adders as
well). The most common enable is tried first. Members that none of these
holds alone are then tried with all the chosen enables at their hold values
together. Where one enable holds the whole group, its duty is the union.
That is the case in 15 groups. Where each gate of a multi-gate group has one
enable of its own (``trace_buffer_block``, ``trace_bank_addr``,
``eq_accumulator``, ``cma_queue``), each gate gets its own. Elsewhere the
union lies between the largest share among the enables and the sum of their
loads over the gates, and the estimate takes the largest (marked ``*``).
For a hold on two nets, the larger net's share is used. A member that no
enable holds (a free member) counts with its change rate, which bounds its
own loads from below.

Each member saves its clock-pin energy in the cycles its gate is closed.
A gate costs its clock pin every cycle and its output stage, at the
group's clock-pin load shared over its gates, in open cycles.

Calibration
-----------

The script's own clock-pin energy is the Liberty internal energy at a 50 ps
edge plus the pin's C*V^2. The power table gives more. We calibrated on
every flop of the table whose clock runs ungated and whose other pins never
toggle in the workload: the 37 spare flops on live clocks and 84 functional
flops. Their table power over their clock rate is their clock-pin internal
energy, since the table books the pin's C*V^2 to the net's driver. The
calibrated energy of each flop type is that figure plus C*V^2:

================  =====  ========  ==========  ======  ========  =============  ===============  ======
flop              flops  table pJ  Liberty pJ  factor  C*V^2 pJ  calibrated pJ  uncalibrated pJ  factor
================  =====  ========  ==========  ======  ========  =============  ===============  ======
sg13g2_sdfrbpq_1    115    0.0427      0.0213    2.00    0.0042         0.0469           0.0256    1.84
sg13g2_sdfrbpq_2      6    0.0432      0.0215    2.01    0.0042         0.0474           0.0258    1.84
================  =====  ========  ==========  ======  ========  =============  ===============  ======

The factor of two fits the way the power tool reads the pin's tables. The
Liberty gives the clock pin one table for each state of the flop and one
without a condition. The tool adds the unconditioned table (0.0216 pJ at
50 ps for both flop types) to the state tables weighted by their
probability (about 0.021 pJ), and that sum of 0.0424 pJ is within 1% of
the table's figure. The calibrated estimate is therefore what the 2.0 power
report should show. If the unconditioned table is meant as the average over
the states, as its values suggest, the supply energy is nearer the
uncalibrated one. The gate cost is calibrated the same way on the 18 gates
of 1.3.1. The table gives them 55.3 uW internal against 33.9 uW from the
gate model, a factor of 1.63.

Groups
------

Saving and gate cost are in uW. The gate cost is given as uncalibrated and
calibrated. The upper load is the sum of the enables' loads over the gates.

==================  =====  =========  ==========  =======  ======  ============  ==========  ============
group               gates  registers  candidates  load     upper   saving        saving      gate cost
                                                                   uncalibrated  calibrated
==================  =====  =========  ==========  =======  ======  ============  ==========  ============
trace_buffer           32        512         512  0.0004*  0.0063        1813.1      3305.1  97.1 / 138.4
trace_buffer_block      2         48          48   0.0004  0.0004         170.0       309.9     6.1 / 8.7
trace_output            1         26          26   0.2013  0.2013          73.6       134.1     3.5 / 5.0
trace_bit_count         1         32          32   0.2022  0.2022          90.4       164.9     3.4 / 5.0
trace_decode_block      1         25          25  0.0008*  0.0008          88.5       161.3     3.0 / 4.3
trace_write             1         28          28   0.2174  0.2174          77.6       141.5     3.5 / 5.1
trace_bank_addr         4         32          32   0.1650  0.1650          95.8       174.5   13.4 / 19.4
trace_read              1         13          12  0.4041*  0.6085          27.4        50.0     3.9 / 5.7
trace_read_pointer      1          8           8  0.2013*  0.3742          22.6        41.3     3.5 / 5.0
trace_word              1         16          16   0.4041  0.4041          33.8        61.6     3.9 / 5.7
viterbi_branch          1        128         128   0.2174  0.2174         354.9       647.4     3.5 / 5.0
viterbi_acs             1        272         249   0.2174  0.2174         754.1      1375.0     3.4 / 5.0
byte_entry              1         24          20  1.0000*  1.0000           0.0         0.0     5.1 / 7.7
byte_data               1         18          18  0.2013*  0.2525          50.9        92.8     3.5 / 5.0
mf_line                 1        126         126   0.4350  0.4350         252.2       459.8     3.9 / 5.7
mf_select               1         60          60   0.2174  0.2174         166.3       303.3     3.5 / 5.0
mf_partial              1        160         160   0.2174  0.2174         443.6       808.6     3.5 / 5.0
mf_result               1         64          64   0.2174  0.2174         177.4       323.4     3.5 / 5.0
tr_interpolator         2        477         196  0.4641*  0.4641         905.6      1651.3    7.8 / 11.4
tr_gardner              1         74          73  0.4350*  0.4350         148.1       270.1     3.9 / 5.7
tr_loop                 1         48          43   0.2175  0.2175         133.1       242.6     3.5 / 5.0
cr_frequency            1         24          24   0.2184  0.2184          66.5       121.1     3.5 / 5.1
cr_theta                1         24          24   0.4350  0.4350          48.0        87.6     3.9 / 5.8
lock_timing             1         32          30   0.2175  0.2175          88.7       161.7     3.5 / 5.1
lock_carrier            1         29          18   0.2175  0.2175          80.4       146.5     3.5 / 5.1
lock_totals             1         29          29  0.0136*  0.0160         101.3       184.7     3.1 / 4.4
eq_accumulator          6        150         145   0.4348  0.4348         300.3       547.5   23.6 / 34.7
eq_output               1         26          26  0.4350*  0.8700          52.0        95.0     3.9 / 5.8
cma_queue               6         72          72   0.0725  0.0725         236.6       431.3   19.1 / 27.4
cma_partial             1         50          44  0.5509*  1.0000          79.5       145.1     4.2 / 6.1
axi_write               1         46          46  0.0009*  0.0019          81.4       148.8     1.5 / 2.2
axi_read                1         51          40  0.0278*  0.1055          87.8       160.2     1.5 / 2.2
total                  78       2724        2374                           7102       12948     257 / 372
==================  =====  =========  ==========  =======  ======  ============  ==========  ============

The script's totals:

.. code-block:: text

   planned saving, 32 groups, 2724 registers, 78 gates:
     uncalibrated: 7.102 mW of flop clock pins less 0.257 mW of gates = 6.844 mW (13.44% of 50.92 mW)
     calibrated: 12.948 mW less 0.372 mW = 12.576 mW (24.70%), block 38.34 mW
     of which on free members: 0.535 mW uncalibrated, 0.976 mW calibrated
     calibrated with each union at its upper bound: 12.288 mW, block 38.63 mW
     rough, not in the figures above: clock buffers and wires below the gates, pro rata by sink count,
       in closed cycles: 1.070 mW at the last level, 2.993 mW at every level

Groups that differ from the plan
--------------------------------

- ``tr_interpolator``: 271 of its 477 registers are plain flops that no
  enable holds in the netlist. These are ``eta_base`` and the
  interpolators' pipeline stages (``c0_stage1``, ``c0_stage2``,
  ``c1_stage1``, ``mu_stage1``, ``mu_stage2``, ``horner1`` to ``horner3``
  and ``y``). Gating them changes what they hold in the cycles without a
  load, so the gate is only safe if nothing reads them in those cycles.
  They carry 0.94 mW of the calibrated saving.
- ``tr_gardner``: ``gardner_valid`` is a plain flop that changes in 0.435
  of the cycles, as often as the group loads, and no enable holds it. It
  should stay out of the group.
- ``byte_entry``: each entry loads on a push into it or on a pop, which
  shifts the next entry down. The netlist holds ``entry[1]`` only on two
  nets whose shares add up to 1, so the estimate gives the group no saving
  and charges its gate (7.7 uW). No entry changed in the workload. With its
  24 flops always closed it would save at most 0.16 mW calibrated.
- ``cma_partial``: its members load on four different enables, and
  ``dispersion[1]`` is held only on two nets, one of which is high in 0.55
  of the cycles. The union found is over half, so the rules leave the group
  ungated as planned. Split by enable, ``partial`` (26 registers on
  ``error_tag[4]``, 0.2175), ``held_output`` (12 registers, 0.435) and 11
  of the 12 ``dispersion`` bits (0.2174) each stay under half, and
  ``dispersion[1]`` needs a look in the RTL.
- ``eq_output``: ``eq_i`` and ``eq_q`` load on ``valid_delay[3]``,
  ``eq_ontime`` and ``eq_rail`` on ``valid_delay[4]``. Both have a load
  fraction of 0.435, so one gate on both is open between 0.435 and 0.87 of
  the cycles.
- ``trace_read`` (0.40 to 0.61) and ``trace_read_pointer`` (0.20 to 0.37)
  need several enables. ``trace_read`` may reach half.
- ``axi_read``: 11 bits of ``s_axi_rdata`` (17, 19 to 21, 23 to 25, 27 to
  29, 31) are held by no enable that the search found. They never changed
  in the workload.

What the estimate leaves out
----------------------------

The figures count only the flops' clock pins and the gates. They leave out
the clock buffers and wires below each gate, the enable logic that 2.0
adds, the hold multiplexers that the gates make redundant, glitches, and
the clock tree that will be built again around the gates. For the leaf
tree we give a rough figure from the power table: the power of every clock
network cell above a gated member is shared out by its sink count and taken
in the closed cycles, less the members' own pin C*V^2, which the flop
figure already holds. The buffers that drive the flops directly give
1.07 mW. Every level up to the pin gives 2.99 mW, which includes the trunk
that stays.

Every load fraction is a duty from a zero-delay simulation. The union of
several enables is a bound, not a simulated figure.

Expectation for 2.0
-------------------

===================================================  ===========  ==========
case                                                 saving (mW)  block (mW)
===================================================  ===========  ==========
1.3.1, measured                                                        50.92
uncalibrated                                                6.84       44.08
uncalibrated, free members left ungated                     6.31       44.61
calibrated                                                 12.58       38.34
calibrated, each union at its upper bound                  12.29       38.63
calibrated, free members left ungated                      11.60       39.32
calibrated, with the rough leaf figure (last level)        13.65       37.27
===================================================  ===========  ==========

Every case stays under the 46.0 mW target. The weakest case, uncalibrated
and with the free members left ungated, leaves 1.4 mW of margin. The
calibrated cases predict the 2.0 power report, because it comes from the
same tool and table. These are estimates on the 1.3.1 netlist. No 2.0 RTL
was written, synthesized or simulated for them, and no clock tree was built
with the gates.

Fault cases
-----------

A groups file whose pattern matches nothing fails the script before the
search, and so does a file that can't be read:

.. code-block:: text

   $ gating_candidates.py ... --groups tests/cases/clock_gates_unmatched.csv      (exit 2)
   gating_candidates: FAIL (cannot run): group trace_buffer: pattern ^u_traceback\.buffers\[ matches no register
   $ gating_candidates.py ... --groups doc/no_such_gates.csv                      (exit 2)
   gating_candidates: FAIL (cannot run): cannot read the groups file doc/no_such_gates.csv: [Errno 2] No such file or directory: 'doc/no_such_gates.csv'

``tests/cases/clock_gates_unmatched.csv`` holds a good group and one whose
pattern names ``buffers`` for ``buffer``. The gating case of
``make power-faults`` was run by hand on the 1.3.1 data into
``build/h6/fault``. With the activity table stripped of register pins, the
script exits with 2 and prints the line the rule expects, as in 1.3.1:

.. code-block:: text

   gating_candidates: FAIL (cannot run): 0 of 4987 register and enable pins found in the activity file (0.0%, needs 95%)

``make power`` and ``make power-faults`` themselves were not run.
