ECO patches
===========

The tree holds the sources of release 1.0, from which make rebuilds its
database byte for byte. A later release that is built as an ECO on that
database keeps its source changes here, as a patch that make applies to a
copy of the tree (``patch -p1``, no fuzz). A patch that no longer applies
stops make.

Lock detector (release 1.1)
---------------------------

``lock_detect.patch`` changes the timing lock flag. Release 1.0 sets
``TIMING_LOCK`` when the mean Gardner error magnitude of a block is below
the threshold, and at low Eb/N0 that mean is mostly noise, so the flag
drops out in locked blocks (3 of 452 locked blocks set it at 8 dB on AWGN
in the model). With the patch the flag is set when twice the mean eye
opening less four times the magnitude of the mean signed Gardner error
exceeds the threshold (plan, ``lock_detect``). The patch holds:

.. list-table::
   :header-rows: 1

   * - file
     - change
   * - ``rtl/lock_detect.sv``
     - the eye opening and signed error sums and the new compare
   * - ``tb/soqpsk_demod_tb.sv``
     - the lock cases (``+test=lock`` and one test per case), the run
       ``resets`` that takes the three reset tests, and the square-wave and
       threshold checks of the new statistic
   * - ``tests/unit/lock_detect/tb_lock_detect.sv``
     - the unit test of the new statistic
   * - ``design.json``
     - the bench runs: ``resets`` in place of the three reset runs, and
       ``lock``, so that the bench stays within twelve runs

The lock cases themselves (``tests/cases/lock_*``, from
``model/gen_lock_cases.py``) and ``tests/run_lock_bench.sh`` are new files
that release 1.0 never reads, so they stay in the tree.

``make lock-tree`` writes the patched copy into ``build/eco/lock`` and
points its ``design.json`` at the copy's RTL and testbench. The 1.1
synthesis, the unit tests, the bench runs and the ECO's sign-off
configuration (``signoff/release_1.1/soqpsk_demod.toml``) read that copy.

These runs fail without the patch:

.. list-table::
   :header-rows: 1

   * - run
     - result on the tree's lock detector
   * - ``make bench-lock-fault``
     - the locked cases at 8 dB (0 of 20 blocks set), 10 dB (13 of 22)
       and on the workload channel at 8 dB (0 of 21) miss
   * - ``make unit-lock-fault``
     - the patched unit test reports 18 errors
   * - ``make test-model-fault``
     - the model's lock tests fail with release 1.0's flag
   * - ``make lock-tree-fault``
     - the patch does not apply to a tree whose 1.0 compare is written
       another way
