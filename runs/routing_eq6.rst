Clock tree, routing and ECO at six taps
=======================================

These runs take the six-tap design from the repaired placement to a routed
and filled layout, its GDS and the scripted ECO (``make eco``, run folder
``build/flow/eq6``). Each stage starts from the database that the stage
before saved and leaves a DEF beside it. On eight threads the whole chain
from global placement to the ECO's GDS takes about two and a half minutes,
with the clock tree (20 s) and the GDS merges (16 s each) the longest steps.
A rebuild from synthesis into an empty run folder (``make eco RUN=eq6clean``)
took 2 min 47 s and gave the same final DEF, byte for byte.

The clock tree stage now starts from ``3_6_place_repair_timing``. Before,
``3_place.odb`` was a copy of the detailed placement ahead of repair, so the
tree was built on a netlist that the placed DEF and the equivalence proof did
not describe.

Global route gate
-----------------

Detailed routing starts only when ``flow/route/gate.py`` passes: no overflow
in the final congestion table, no congestion marker, and setup and hold no
worse than -0.10 ns at global route. It was seen to fail on the clock tree
engineer's trial route (3 tracks over on Metal2) and on the first two runs
below.

.. list-table::
   :header-rows: 1

   * - run
     - Metal2 / Metal3 / Metal4 / above
     - overflow
     - where
     - setup WNS
     - hold WNS
     - gate
   * - r1
     - 0.65 / 0.5 / 0.15 / 0.15
     - 2 tracks, Metal2
     - (1159, 482) and (1008, 792) um, 9 used of 8
     - +0.576
     - +0.103
     - fail
   * - r2
     - 0.60 / 0.5 / 0.15 / 0.15
     - 1 track, Metal4
     - (1008, 619) um, 10 used of 9
     - +0.560
     - +0.104
     - fail
   * - r3
     - 0.60 / 0.5 / 0.10 / 0.15
     - none
     -
     - +0.545
     - +0.104
     - pass

Every overflowing edge lay in the equalizer, in the middle of the core, and
the router reported free tracks under each of them,
so the reserve was too large there rather than the placement too dense. We
took five points off the Metal2 reserve and then five off Metal4, in the
routing hook only, so the placer keeps its own values. The tightest area
after that is at 88 to 90% of what detailed routing can fill, and 0.0% of
the die is above 100%.

At r4's global route the worst setup path runs from
``u_timing_recovery.mu[2]`` through the interpolator's Horner step into
``u_interp_q.horner3[14]`` (+0.39 ns at the slow corner), and the worst hold
path is the AXI input ``s_axi_wdata[23]`` into ``write_data[23]`` (+0.10 ns).
The picture of the routed layout (``doc/layout.png``) shows the equalizer's
dense wiring in the middle of the core and the survivor banks clear of logic
in the northeast corner.

Detailed routing, fill and GDS
------------------------------

Detailed routing went from 597 violations after the first pass to none after
the sixth, in 7 s. The antenna check then found 42 nets over the ratio, which
the router mended with 42 jumpers, and the check after the second pass found
none. Fill uses ``sg13g2_fill_1`` and ``sg13g2_fill_2`` only, since decap
cells break M1.b next to routed wires. The GDS merge streams the SRAM views
from the kit and needs no pin copies on IHP.

ECO
---

``flow/eco/eco.tcl`` runs on ``6_final.odb`` as the flow variant ``eco``. It
extracts, repairs hold with 0.05 ns of margin (and setup on request), legalises
the new cells with the rest locked, destroys the wires of every touched net,
routes them again with antenna rounds, fills and writes ``6_1_fill.odb``, from
which the final report and the GDS are made again.

.. list-table::
   :header-rows: 1

   * - run
     - cells added or resized
     - nets rerouted
     - setup before, after
     - hold before, after
     - router markers after
   * - r3
     - 44
     - 86
     - +0.327, +0.326
     - +0.094, +0.114
     - 0
   * - r4
     - 54
     - 108
     - +0.313, +0.313
     - +0.093, +0.113
     - 0

These slacks are the flow's own, from one extraction at nominal RC with both
corners loaded.

Sign-off timing between layouts
-------------------------------

``make signoff-timing`` (slack, electrical and clocks) on r3 passed clocks and
every functional item, and failed two things::

    fail port_buffers: 3 ports meet logic with no buffer or pad between: scan_in[0], scan_out[1], scan_out[2]
    fail hold/shift/slow_1p08V_125C: -2.3169 ns (at least 0), core_rst_n to u_clock_reset.u_core_request_sync.meta$_DFF_P_/D; 919 of 10163 endpoints miss

The flow buffers its ports before global placement, and the chains are
stitched after it, so the scan ports had no buffers of their own. Repair
had put hold cells or slew buffers on most of them by chance, but not on
these three, where a flop pin met the port. The stitching step now puts a
``sg13g2_buf_4`` on every scan input and output and keeps it through repair
(r4), and the electrical check passes. r4 was also synthesized afresh from the
traceback change of 06:39 UTC (decoder in the decode pass, 7 more registers),
so its slacks differ from r3's by more than the buffers alone.

.. list-table::
   :header-rows: 1

   * - run
     - setup, func, slow
     - hold, func, fast
     - hold, func, typical
     - hold, shift, slow
     - port buffers
   * - r3
     - +0.298
     - +0.102
     - +0.196
     - -2.317
     - 3 missing
   * - r4
     - +0.241
     - +0.101
     - +0.189
     - -1.673
     - pass

The shift-mode misses were not mended in the layout. In shift mode every
port is timed from the ``scan_clk`` pin with a minimum input delay of 0, while
``scan_clk`` reaches the registers through its port buffer, the root muxes and
the functional trees 2.20 ns later on average at the slow corner (0.93 ns at
the fast one). Every port-to-register path
then misses hold by about the insertion delay (431 endpoints at the slow
corner in r4, all from AXI, converter and reset pins), and the reset
synchronizers' removal checks miss by up to 1.48 ns. Most endpoints are the D
pins of scan flops, whose Liberty hold check carries no condition on SCE, so
they are timed although the flop takes SCD while shifting. A trial hold
repair in shift mode on r3's database found 1,323 endpoints and left them all
(no room in the filled rows, and setup repair would not give the slack back).
The constraint's own statement, that the tester drives and strobes every data
port 8 ns after ``scan_clk``, would meet hold with 5 ns to spare. These items
stay open in ``signoff/pending``.

.. note::

   These items were closed in r5. Every port in shift mode now counts from
   the mean ``scan_clk`` arrival, stitching adds scan repeaters at most
   400 um apart, and the ECO repairs hold in shift mode. Sign-off timing of
   r5 passed them (shift hold +0.346 ns at the slow corner), the pending rows
   went in ``ed13d0e`` and the pending list in ``e25728f`` (*Timing closure
   and second sign-off of the six-tap layout*).

Not checked here
----------------

The ECO was run only with the flow's extraction, not with sign-off's
parasitics. The stricter antenna deck for macro pins was not run. Shift-mode
setup and hold were not repaired by the flow, which times the functional mode
only.

.. note::

   From r5 on, the ECO times and repairs hold in both modes (``744e7aa``).
   r5 itself was built with the flow's extraction. With sign-off's
   parasitics given to it, the ECO's timing run reads r5 within 0.07 ns
   of sign-off
   (``1a84e21``). The stricter antenna deck was not run on r5 either.
