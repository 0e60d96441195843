Mutants of r5: SRAM read enables and resets
============================================

The mutant check of r5 caught 26 of 30 mutants. This record follows the four
survivors, with the bench of ``08fde90`` before and that of ``7e0aed1`` after.
Both figures come from ``signoff run signoff/soqpsk_demod.toml`` with
``-j 4``: ``--only mutants --out build/signoff-mutants`` (10:31 to 10:41 UTC)
before, and ``--only bench,coverage,mutants --out build/signoff-bench-b``
(10:58 to 11:11 UTC) after. The RTL did not change, and both runs' lists
(``mutants/mutants.csv``) hold the same mutants with the same verdicts.

Survivors
---------

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - seen at a port
     - now checked by
   * - 22
     - ``'~write' stuck at 1`` in ``u_capture.u_bank1`` (``A_REN`` follows
       ``A_MEN``, so a write also reads the word back)
     - no
     - ``make bench-sram``
   * - 24
     - the same in ``u_traceback.u_bank3``
     - no
     - ``make bench-sram``
   * - 3
     - ``u_traceback.decoded_store`` never reset
     - never
     - nothing can
   * - 6
     - ``u_matched_filter.partial_valid`` never reset
     - only in scan mode, after a reset pulse between two clock edges
     - not run

Mutants 22 and 24 leave every enable, address and write pin as it was and
turn the read port on in write cycles, so the macro's read data become the
word just written. No register takes those data. The capture word registers
load at the edge after a read, and no write edge falls between the two (a
write at the loading edge itself changes the read data only after it). The
traceback loads ``word`` only for the pass's own reads, and the bank being
written is never read in a pass. So a test written from the ports cannot
catch them. We stated the rule in
the plan (a bank is enabled only to be written or read, and its read enable
is off in a write cycle, so its read data hold the last word read) and wrote
``tb/sram_access_check.sv``, which binds these checks to both macro types.
Sign-off's bench may not reach inside the design. With the checker listed
in ``design.json`` for a trial, not committed, the design check failed::

    FAIL  design       13 of 14 items passed, 2 s
            fail bench/inside: 2 places where the bench reaches inside the design: tb/sram_access_check.sv:105 bind RM_IHPSG13_1P_256x32_c2_bm_bist, tb/sram_access_check.sv:117 bind RM_IHPSG13_1P_256x16_c2_bm_bist

The checks therefore run beside sign-off, in ``make bench-sram`` (Verilator,
every run of ``design.json``) and in the four-state runs of
``tools/sim.mk``, and the two mutants stay survivors in sign-off's figure.
``make bench-sram-fault`` builds the capture banks with ``A_REN`` tied to the
enable, as mutant 22 does to one bank, and the capture run stops on the
check::

    caught    +test=capture: SRAM access: read enable asserted outside a read cycle (address 0)

Three more faults were built once on copies of the RTL, not kept: the same
read enable in the survivor banks, capture bank 1 enabled on every capture
write, and every survivor bank enabled on every decision write. They stopped
on "read enable asserted outside a read cycle", "both capture banks enabled
in one cycle" and "survivor read out of address order".

``decoded_store`` is read only as ``decoded_store && block_accept``, and
``block_accept`` is cleared by the same reset. Each edge loads
``decoded_store`` from ``word_valid``, which the reset also clears, and
``block_accept`` can rise only at a block start, which needs ``word_valid``
high after the reset has ended. By then both designs have loaded
``decoded_store`` from the same inputs, so no input sequence shows the
mutant, in either mode. It stays listed as not caught.

``partial_valid`` is read only by the ``mf_valid``, ``mf_rail`` and ``mf_z``
registers, which the same reset clears. In functional use the synchronized
core reset stays low over at least two ``core_clk`` edges, and the first of
them loads ``partial_valid`` from ``select_valid``, which is 0 in reset, so
the difference is gone before ``mf_valid`` is released. With ``scan_mode``
high the reset synchronizer is bypassed, and a ``core_rst_n`` pulse that
falls and rises between two clock edges would leave the mutant's
``partial_valid`` at 1. The next edge would then raise ``mf_valid`` once
with zero metrics, one extra trellis step that shifts the decoded stream by
a bit. The interface holds ``scan_mode`` low in functional use, and the bench
runs no traffic in scan mode, so this case was worked out from the RTL and
not simulated. It stays listed as not caught.

Resets
------

The interface now says what every output shows from the first clock edge of
each reset, and the bench checks it. A converter reset leaves the readies
high and the lock flags unchanged. A core reset with the slave idle, from a
pin edge 2.2 ns after an ``axi_clk`` edge, drops the readies at ``core_clk``
edge 6 and clears ``fs_valid``, a held nonzero ``fs_data`` and both locks at
edge 9, with the byte held unchanged up to edge 8. During an AXI reset the
core follows its pin and the byte port and locks clear at the first edge.
An AXI reset takes a held read answer (``s_axi_rvalid``, ``s_axi_rdata``)
and every ready to 0 at its first ``axi_clk`` edge. None of these catches
mutant 3 or 6, as argued above.

Results
-------

::

    PASS  bench        18 of 18 items passed, 64 s
    PASS  coverage     8 of 8 items passed, 94 s
    PASS  mutants      2 of 2 items passed, 604 s
            note: survivor 3 (all): rtl/traceback.sv:272: u_traceback.decoded_store is never reset
            note: survivor 6 (all): rtl/matched_filter.sv:100: u_matched_filter.partial_valid is never reset
            note: survivor 22 (all): rtl/sram_256x32.sv:15: '~write' stuck at 1 in 'enable & ~write', in the logic of u_capture.u_bank1.rdata
            note: survivor 24 (all): rtl/sram_256x16.sv:15: '~write' stuck at 1, in the logic of u_traceback.u_bank3.rdata

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - mutants caught, all modules
     - 26 of 30 (86.7%)
     - 26 of 30 (86.7%)
   * - mutants caught, control logic
     - 16 of 20 (80%), survivors 90, 97, 108, 111
     - 16 of 20 (80%), the same survivors
   * - lines, branches covered
     - 99.6%, 98.8% (``signoff_final.rst``)
     - 99.58%, 98.84%
   * - bench runs passing in sign-off
     - 12 of 12
     - 12 of 12
   * - runs passing with the SRAM pin checks
     - none had them
     - 12 of 12 in Verilator (``make bench-sram``) and 12 of 12 in the
       four-state simulator, fault case caught

The capture runs read 512, 66, 32 and 1 words of the capture window, and each
matched the reads at the capture banks' pins.

Not run
-------

Gate-level simulation with the new bench was not run, because the layout was
being rebuilt, so the reset checks have passed on RTL only. The SRAM pin
checks bind to the macros and should therefore attach in a netlist too, but
they were not run on one. The control-logic survivors were not looked at
here.
