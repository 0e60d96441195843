Equalizer length against the planned size
=========================================

The plan sets ``EQ_TAPS`` to the value whose placed cell count lies nearest
31,000. We synthesized and placed the full design at 6, 8, 10 and 12 taps,
with the parameter overridden at synthesis (``make place EQ_TAPS=N``). Each
run gets its own outline at 53% utilization, from its own netlist, and goes
through scan swap, global placement with the chains stitched, repair and
detailed placement.

Cells are counted by ``scripts/count_cells.py``: logic is every standard
cell but buffers, delay cells, tie cells and physical cells, so flops and
inverters count. The RTL is the state of the repository at about 05:45 UTC,
after the equalizer's change to one shifter a tap.

.. list-table::
   :header-rows: 1

   * - EQ_TAPS
     - logic after synthesis
     - buffers after synthesis
     - logic placed
     - buffers placed
     - ties placed
     - die (um)
     - WNS placed (ns)
   * - 6
     - 51,631
     - 1,933
     - 53,151
     - 3,977
     - 686
     - 1890.0 x 945.0
     - +0.42
   * - 8
     - 58,273
     - 1,792
     - 59,230
     - 4,493
     - 711
     - 1965.6 x 982.8
     - +0.46
   * - 10
     - 65,146
     - 1,816
     - 66,679
     - 5,154
     - 718
     - 2041.2 x 1020.6
     - +0.41
   * - 12
     - 68,927
     - 1,978
     - 70,994
     - 5,430
     - 717
     - 2094.1 x 1047.1
     - +0.42

Each tap adds about 3,400 placed logic cells, against the plan's 2,100.
Taking that slope back to zero taps leaves about 32,900 placed cells for the
rest of the block, so no length reaches 31,000. Six taps lies nearest, at 53,151
placed logic cells, 1.7 times the planned size. This is the case the plan
foresees where even 6 taps lies well above: the planned size is corrected and
the function stays. The choice of ``EQ_TAPS`` and the corrected size are not
made here; until then the flow's default stays at the RTL's 8.

.. note::

   The choice was made on these figures. ``EQ_TAPS`` = 6 became the
   default of the RTL and the model in ``d8e899c`` and of the flow in
   ``b3903e6``, and the bench has run at six taps since ``e15bf51``. The
   corrected size is that of the signed-off layout r5, 59,078 placed cells
   (*Timing closure and second sign-off of the six-tap layout*) from 53,655
   after synthesis (sign-off's recorded figures of r5). From r5 on the
   outline is fixed at this sweep's six-tap die of 1890.0 by 945.0 um
   rather than sized from each netlist.

Timing does not decide between them: every length meets the placement gate
of -0.36 ns with about 0.4 ns to spare after repair.

Not checked in these runs: equivalence (run on 8 taps only), the bench at 6,
10 and 12 taps (the bench does not override parameters).
