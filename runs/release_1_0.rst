Release 1.0
===========

Release 1.0 of ``depth_engine`` is commit 01f691e. It was cloned into an empty folder, and ``make release
SIGNOFF_ARGS=--release`` ran there with an empty home folder (run 13): synthesis, the layout to the filled GDS, the
hand-off views, the whole sign-off command with its release bars, every own check, the read-back of the views,
the check on the abstract, the loop check and the hand-off folder. It took 32 minutes. The final DEF is byte for
byte the one of run 12, and every figure of the command but the bench's simulation time is the same. Its SHA-256 is
``5f748d1c62d6b1b5f0dfecff7e908cdbfdb29e77f17b1d48aded8c6333c7e460``, which ``signoff/release_1_0.sha256`` holds
for ``make signoff``. Run 15 rebuilt release 1.0 from a clean checkout of 62d9115 and gave the same digest.

The verdict lines::

    SIGNOFF PASS depth_engine: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    loop-slack PASS: loop_slack: PASS, 22 loops in u_accum, worst 0.996 ns
    scan-flush PASS, xcheck PASS, utilization PASS, top-metal PASS, clock-tree PASS
    density PASS: density: PASS, 37 rules ran, broken only TM2.c
    own checks: PASS
    signoff: PASS, the command PASS, the own checks PASS
    views check: PASS
    lef: PASS, 494 signal pins, 1781.28 x 1115.1 um, 4 timing views, 0 faults
    handoff: PASS, 11 files listed in build/handoff/manifest.txt

With ``--release`` the command compared its figures with ``runs/signoff.csv`` (``record``: 16 items passed) and
allowed nothing pending. ``lock`` is not applicable in a bare clone; in the working checkout it passes.

.. list-table:: Figures
   :header-rows: 1

   * - Figure
     - Target
     - Release 1.0
   * - setup slack, slow corner, func and shift
     - >= 0 at 7.27 ns
     - +0.949 ns, +1.468 ns
   * - hold slack, fast and slow corner
     - >= 0
     - +0.081 ns, +0.270 ns
   * - accumulator loops, worst slack
     - >= 0
     - +0.996 ns (22 loops)
   * - throughput, sustained workload
     - 16 cycles per pixel
     - 16
   * - utilization, final layout
     - 53% within one point
     - 53.80%
   * - ``clk`` skew and insertion, slow corner
     - 0.22 ns and 2.2 ns
     - 0.176 ns and 1.801 ns
   * - clock slew at the typical corner
     - 150 ps
     - 96 ps
   * - static IR drop, VDD and VSS, at the chip grid's crossings
     - 3%
     - 0.137% and 0.094%
   * - workload power, typical corner
     - none
     - 23.5 mW
   * - mutants, all and control
     - 85%, 70%
     - 93% (28 of 30), 95% (19 of 20)
   * - coverage, lines and branches
     - 90%
     - 98.9%, 98.2%
   * - DRC, LVS, routing, antennas
     - clean
     - clean
   * - density, the kit's deck
     - every rule but TM2.c
     - every rule but TM2.c

.. list-table:: Hand-off files in ``build/handoff``
   :header-rows: 1

   * - File
     - Bytes
     - Written by
   * - ``depth_engine.gds``
     - 69,177,006
     - ``make final``
   * - ``depth_engine.v``
     - 4,874,851
     - ``make views``
   * - ``depth_engine.lef``
     - 262,054
     - ``make views``
   * - ``depth_engine_slow.lib``, ``depth_engine_fast.lib``
     - 1,536,533 and 1,595,738
     - ``make views``
   * - ``depth_engine_shift_slow.lib``, ``depth_engine_shift_fast.lib``
     - 1,555,437 and 1,616,775
     - ``make views``
   * - ``depth_engine_slow.spef``, ``depth_engine_fast.spef``
     - 58,591,084 and 58,618,527
     - ``make views``
   * - ``depth_engine.sdc``, ``depth_engine_shift.sdc``
     - 217,203 and 217,220
     - ``make views``
   * - ``manifest.txt``
     - 1,524
     - ``make handoff``, with the size and SHA-256 of each file and the DEF digest that sign-off read

Not checked in this run: the kit's extra DRC rules, which the command leaves out of a release of over 10,000 cells
(run 12 ran them on the same DEF and found no marker); density by the command, whose TM2.c rule only the chip can
meet (the own check ``density`` ran the kit's deck instead); the inside of the kit's SRAM macros, which DRC and LVS
take as black boxes; the views' minimum period, pulse widths and clock tree figures against flat timing; and a
capture mode, which has no constraints and no view. The SRAMs' timing views exist at the slow (1.08 V, 125 C),
typical (1.20 V, 25 C) and fast (1.32 V, -55 C) corners, so the block's fast corner pairs -40 C cells with -55 C
memories.
