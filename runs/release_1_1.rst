Release 1.1
===========

Release 1.1 of ``depth_engine`` is commit 3fff4d4. It adds ``INVALID_COUNT`` at 0x020 by a functional ECO on the
routed database of release 1.0 (record "Release 1.1: the invalid-word count by a functional ECO"). It was cloned into
an empty folder, and ``make release SIGNOFF_ARGS=--release`` ran there with an empty home folder (run 17): release 1.0
from synthesis to the filled GDS with its recorded DEF digest, the ECO, the whole sign-off command with its release
bars on both levels, every own check, the read-back of the views of both releases, the checks on both abstracts, the
loop checks and both hand-off folders. It took 75 minutes. The DEF of release 1.1 is byte for byte the one of run 15.
Its SHA-256 is ``db4c76e4cf6635f9e778743bddcff620d475aa721c1606af1bb230ad0def9844``, which the manifest of
``build/handoff_eco1`` names.

The verdict lines::

    build/final/depth_engine.def: OK
    SIGNOFF PASS depth_engine: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    signoff depth_engine: PASS, the command PASS, the own checks PASS
    SIGNOFF PASS depth_engine-eco1: 30 passed; not applicable: lock, rebuilt, levels, faults
    signoff depth_engine-eco1: PASS, the command PASS, the own checks PASS
    views check: PASS
    lef: PASS, 494 signal pins, 1781.28 x 1115.1 um, 4 timing views, 0 faults
    handoff: PASS, 11 files listed in build/handoff/manifest.txt
    views check: PASS
    lef: PASS, 494 signal pins, 1781.28 x 1115.1 um, 4 timing views, 0 faults
    handoff: PASS, 11 files listed in build/handoff_eco1/manifest.txt

Run 16, the same command on a clean checkout of a5d9714, passed sign-off with the release bars on both levels, but
the hand-off of release 1.0 failed::

    handoff: fault: build/final/depth_engine.gds is not the GDS that the sign-off run read

``make eco`` depended on ``make final``, whose second call ran the flow's finish again, and the flow merged the GDS
anew after sign-off had read it. The merged GDS carries the date of its writing in its header, so its digest
changed. Commit 3fff4d4 builds release 1.0 in ``make eco`` only where its DEF is missing. The steps of release 1.1's
hand-off were then run in the same build of run 16 and passed (views check, abstract check, manifest).

.. list-table:: Figures of ``depth_engine-eco1``
   :header-rows: 1

   * - Figure
     - Target
     - Release 1.1
   * - setup slack, slow corner, func and shift
     - >= 0 at 7.27 ns
     - +0.756 ns, +1.366 ns
   * - hold slack, fast and slow corner
     - >= 0
     - +0.081 ns, +0.271 ns
   * - accumulator loops, worst slack
     - >= 0
     - +0.987 ns (22 loops)
   * - throughput, sustained workload
     - 16 cycles per pixel
     - 16
   * - cells added, resized, removed, moved
     - removed 0, moved 0
     - 119, 0, 0, 0 (217 nets rerouted)
   * - utilization, final layout
     - 53% within one point
     - 53.90%
   * - ``clk`` skew and insertion, slow corner
     - 0.22 ns and 2.2 ns
     - 0.176 ns and 1.803 ns
   * - clock slew at the typical corner
     - 150 ps
     - 96 ps
   * - static IR drop, VDD and VSS, at the chip grid's crossings
     - 3%
     - 0.137% and 0.094%
   * - workload power, typical corner
     - none
     - 23.48 mW
   * - mutants, all and control, design list alone
     - 85%, 70%
     - 90% (27 of 30), 90% (18 of 20)
   * - coverage, lines and branches, design list alone
     - 90%
     - 98.7%, 97.3%
   * - DRC, LVS, routing, antennas
     - clean
     - clean
   * - density, the kit's deck
     - every rule but TM2.c
     - every rule but TM2.c

At a release the command judges mutants and coverage by the design list alone. In run 17 that list held the twelve
released runs, while the six runs of the count stood as an extra bench of the configuration, which a release leaves
out. Two mutants of the new logic therefore survived: 26 (``u_regs.invalid_count[2]`` inverted) and 102
(``~access_write`` stuck at 1 in ``u_regs.count_read``), beside release 1.0's 12, 34 and 98. Lines 476 to 483 of the
patched register file (the restart by a read, the hold at the limit and the count's reply) were not covered. Both
bars were still met. Run 15, which is no release run, counted the extra bench and gave 93.3% and 95%, with both new
mutants caught.

.. list-table:: Hand-off files in ``build/handoff_eco1``
   :header-rows: 1

   * - File
     - Bytes
   * - ``depth_engine.gds``
     - 69,311,424
   * - ``depth_engine.v``
     - 4,892,349
   * - ``depth_engine.lef``
     - 262,054
   * - ``depth_engine_slow.lib``, ``depth_engine_fast.lib``
     - 1,536,404 and 1,595,944
   * - ``depth_engine_shift_slow.lib``, ``depth_engine_shift_fast.lib``
     - 1,555,450 and 1,616,623
   * - ``depth_engine_slow.spef``, ``depth_engine_fast.spef``
     - 58,980,525 and 59,007,585
   * - ``depth_engine.sdc``, ``depth_engine_shift.sdc``
     - 215,583 and 215,600

Release 1.0's manifest names its DEF by the digest of ``signoff/release_1_0.sha256``, and release 1.1's by the digest
above.

Not checked in this run:

- The kit's extra DRC rules, which the command leaves out of a release. It ran 590 of the kit's 862 rules, and run 15
  ran the others clean on the same DEF.
- The count's six runs, in the bench, mutant and coverage checks.
- As for release 1.0, density by the command, the inside of the SRAM macros, and the views' minimum period, pulse
  widths and clock tree figures.

The count's runs in the design list
-----------------------------------

The command takes twelve bench runs at most, and the design list already holds the twelve released runs, so the
count's tests cannot be added as runs of their own. The patch now lets a run go on with a second test once the
first has ended (``+then=``). The second test starts with its own reset of both sides, and the run fails if the first
left a beat offered on the sample stream. Seven released runs of the patched copy's design list go on with a test
of the count, and the extra bench is gone from the configuration, with the own check that repeated it:

.. list-table::
   :header-rows: 1

   * - Run of the design list
     - Test that follows
   * - ``+test=backpressure +seed=1``
     - ``count_burst``
   * - ``+test=backpressure +seed=2``
     - ``count_edge``
   * - ``+test=extremes +seed=1``
     - ``count_saturate``: a read at exactly 65,536 invalid words gives 0xFFFF
   * - ``+test=threshold +seed=1``
     - ``count_limit``: reads at exactly 65,534 and 65,535 invalid words give 0xFFFE and 0xFFFF
   * - ``+test=steps +seed=1``
     - ``count_resets``
   * - ``+test=resync +seed=1``
     - ``count_resets``
   * - ``+test=busy +seed=6``
     - ``count_busy``

The workload run is left alone, because its activity gives the power figure. In ``count_limit`` and ``count_saturate``
the bench holds ``m_axis_tready`` low once a tally is reached, so that each read restarts the count at a known word.
The three tallies take 3,146,872 ``clk`` cycles. They are split over two runs, which took 24.9 s and 11.9 s in run 18,
so that each stays under the bench's 40 s. The release-1.1 RTL, and with it the synthesized netlist, is unchanged:
``make eco-synth`` before and after the change wrote the same ``build/eco1/synth/depth_engine.v`` (SHA-256
92364ac7a522820b...), so the ECO's layout stands.

Run 18 ran ``make eco-source`` and ``signoff run signoff/depth_engine_eco1.toml --only
lock,design,bench,mutants,coverage`` on the working tree of 34d89f8 with this change. It took 7 minutes::

    FAIL  lock         1 of 2 items passed, 1 s
            fail files: 1 of 63 locked files are missing or changed: signoff/depth_engine_160.limits.toml
    PASS  design       14 of 14 items passed, 1 s
    PASS  bench        16 of 16 items passed, 70 s
            note: the runs took 45 s in all; over 40 s makes gatesim and mutants slow
    PASS  coverage     3 of 3 items passed, 99 s
    PASS  mutants      2 of 2 items passed, 441 s
    SIGNOFF FAIL depth_engine-eco1 (not signed off): 4 passed; failed: lock; not run: gatesim, ...

The lock check failed because the locked limits of the 160 MHz grade (``signoff/depth_engine_160.limits.toml``) are
not part of this commit. Mutants 26 and 102 are now caught by the design list, 26 by the run that goes on with
``count_edge`` and 102 by the one that goes on with ``count_busy``. The survivors are release 1.0's 12, 34 and 98.
With no extra bench the command reports no separate figure for the design list alone, so these are the figures that
bind at a release.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 17, release bars
     - Run 18
   * - runs of the design list
     - 12, the count's six runs aside
     - 12, seven of them with a test of the count
   * - RTL simulation of all runs
     - 6.5 s
     - 44.5 s
   * - mutants, all and control
     - 90% (27 of 30), 90% (18 of 20)
     - 93.3% (28 of 30), 95% (19 of 20)
   * - survivors
     - 12, 26, 34, 98, 102
     - 12, 34, 98
   * - coverage, lines and branches
     - 98.7%, 97.3%
     - 98.9%, 98.2%

A run whose first test leaves a beat offered fails before the second starts. The core reset test, which ends with its
endless stream held, failed so in Verilator when ``count_burst`` was set to follow it ("core_reset left the sample
stream at beat 8359"). The new tallies fail on bad copies of the patched RTL, each made in a scratch folder for this
purpose. A count that
wraps instead of saturating read 0x0000 at 65,536 words (``count_saturate`` failed, 3 errors). A count that stops at
0xFFFE read 0xFFFE at 65,535 and at 65,536 words (``count_limit`` and ``count_saturate`` failed, 3 errors each).

The whole sign-off with the release bars then ran on the new design list twice, in run 33 (clean checkout of 43fbf42,
stopped by hand before the grade) and in run 37 (clean checkout of 4b7d8c2, the release of 1.2). Both rebuilt release
1.1's DEF with its digest (``build/eco1/final/depth_engine.def: OK``) and gave::

    SIGNOFF PASS depth_engine-eco1: 30 passed; not applicable: lock, rebuilt, levels, faults
    signoff depth_engine-eco1: PASS, the command PASS, the own checks PASS

with mutants 93.3% (28 of 30) and 95% (19 of 20), the survivors release 1.0's 12, 34 and 98, coverage 98.9% and 98.2%,
gatesim on the synthesized and the final netlist, and 44.7 s (run 33) and 36.8 s (run 37) of RTL simulation. The own
clock-tree check of run 33 also recorded release 1.1's core reset: 1 to 30 buffers after the test mux, recovery +1.054
ns at the slow corner with the release arriving 5.243 ns after the synchronizer's output, and removal +0.291 ns at the
fast corner.

Not run, and weaknesses:

- ``--release`` together with ``--only``, which the command refuses ("a release runs every check: drop --only"), so
  run 18 could not show the release bars. Runs 33 and 37 show them in whole sign-offs.
- The bench now takes 45 s in all, over the 40 s that the command asks for, and the three tallies cost 37 of them.
- The second run of ``count_resets`` used to start from random register values (``+verilator+rand+reset+2``). It now
  follows the resync test, after a reset of both sides.
