Release 1.2
===========

Release 1.2 of ``depth_engine`` is commit 4b7d8c2, the 160 MHz speed grade of release 1.1: release 1.1's patched
sources synthesized and laid out afresh with ``clk`` at 6.25 ns, with release 1.1's outline, pins, pin layers and pin
order (record "Release 1.2: the 160 MHz grade"). It was cloned into an empty folder, and ``make release
SIGNOFF_ARGS=--release`` ran there with an empty home folder (run 37): release 1.0 from synthesis to GDS with its
recorded DEF digest, release 1.1's ECO with its digest, the pin table against release 1.1's DEF, the grade's
synthesis, placement gate and layout, the whole sign-off command with its release bars on all three levels, every own
check, the read-back of the views of all three releases, the checks on their abstracts, the comparison of the grade's
abstract with release 1.1's, the loop checks and three hand-off folders. It took 101 minutes. The grade's final DEF is byte for byte that of the working build's run 36, SHA-256
``c9481ac9306b2a308516942fd728b38a92130242591dfc28923c751579252e70``, which the manifest of ``build/handoff_160``
names.

The verdict lines::

    build/final/depth_engine.def: OK
    SIGNOFF PASS depth_engine: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    signoff depth_engine: PASS, the command PASS, the own checks PASS
    build/eco1/final/depth_engine.def: OK
    SIGNOFF PASS depth_engine-eco1: 30 passed; not applicable: lock, rebuilt, levels, faults
    signoff depth_engine-eco1: PASS, the command PASS, the own checks PASS
    pins: PASS, 494 signal pins of build/eco1/final/depth_engine.def match flow/pins_release_1_1.tsv
    place gate: PASS, setup 0.054 ns at the slow corner, gate -0.31 ns
    loop_slack: PASS, 22 loops in u_accum, worst 0.721 ns, in build/grade160/place/depth_engine.def with placement estimates
    SIGNOFF PASS depth_engine_160: 30 passed; not applicable: lock, rebuilt, levels, faults
    loop-slack PASS: loop_slack: PASS, 22 loops in u_accum, worst 0.545 ns
    scan-flush PASS, xcheck PASS, utilization PASS, top-metal PASS, clock-tree PASS
    density PASS: density: PASS, 37 rules ran, broken only TM2.c
    signoff depth_engine_160: PASS, the command PASS, the own checks PASS
    views check: PASS
    lef: PASS, 494 signal pins, 1781.28 x 1115.1 um, 4 timing views, 0 faults
    handoff: PASS, 11 files listed in build/handoff/manifest.txt
    views check: PASS
    lef: PASS, 494 signal pins, 1781.28 x 1115.1 um, 4 timing views, 0 faults
    handoff: PASS, 11 files listed in build/handoff_eco1/manifest.txt
    views check: PASS
    lef: PASS, 494 signal pins, 1781.28 x 1115.1 um, 4 timing views, 0 faults
    lef: compared with build/eco1/final/depth_engine.lef, 496 pins there
    lef: PASS, 494 signal pins, 1781.28 x 1115.1 um, 0 timing views, 0 faults
    handoff: PASS, 11 files listed in build/handoff_160/manifest.txt

The lock check is not applicable in a clean checkout, which has no locked copy beside it, and LOCK PASS was given by
``signoff lock`` in the working tree. The grade's eight view comparisons in run 37 were those of run 36's layout in
the working build (record "Release 1.2: the 160 MHz grade"), with the worst at ``scan_in[6]`` (+35.5 ps of 50,
driving cells) and ``scan_out[1]`` (+6.7 ps of 10, ideal ramp).

.. list-table:: Release 1.1 and release 1.2
   :header-rows: 1

   * - Figure
     - Target
     - Release 1.1 (runs 15, 17, 33)
     - Release 1.2 (run 37)
   * - core clock
     - 7.27 ns, 6.25 ns for the grade
     - 7.27 ns
     - 6.25 ns
   * - setup slack, slow corner, func and shift
     - >= 0
     - +0.756 ns, +1.366 ns
     - +0.149 ns at 6.25 ns, +3.440 ns
   * - hold slack, fast and slow corner
     - >= 0
     - +0.081 ns, +0.271 ns
     - +0.032 ns, +0.171 ns
   * - worst hold into a memory input, fast corner
     - >= 0
     - +0.121 ns (``bank_t1l``)
     - +0.085 ns (``bank_t1l``)
   * - accumulator loops, worst slack by the loop check
     - >= 0
     - +0.987 ns (22 loops)
     - +0.545 ns (22 loops)
   * - cell Liberty of the sign-off
     - none
     - the platform's (revision 0.1.3)
     - the kit's (revision 0.1.4), as the loop check
   * - utilization, final layout
     - 53% within one point
     - 53.90% (654,661 um2 of cells)
     - 53.85% (653,594 um2 of cells)
   * - cells at synthesis, counted by the command
     - about 31,000
     - 33,147
     - 33,624 (synthesis at 6.25 ns)
   * - ``clk`` skew and insertion, slow corner
     - 0.22 ns and 2.2 ns
     - 0.176 ns and 1.803 ns
     - 0.192 ns and 1.467 ns
   * - core reset, buffers after the test mux
     - about four levels
     - 1 to 30
     - 6 (4 tree levels and 2 repeaters)
   * - core reset insertion and recovery, slow corner
     - >= 0
     - 5.243 ns, +1.054 ns
     - 2.045 ns, +3.198 ns
   * - core reset insertion and removal, fast corner
     - >= 0
     - 0.145 ns, +0.291 ns
     - 0.563 ns, +0.643 ns
   * - workload power, typical corner
     - none
     - 23.48 mW at 137.5 MHz
     - 27.04 mW at 160 MHz
   * - static IR drop, VDD and VSS
     - 3%
     - 0.137% and 0.094%
     - 0.171% and 0.092%
   * - DRC, LVS, routing, antennas
     - clean
     - clean
     - clean (590 KLayout rules, 0 markers; LVS 0 opens; 0 routing violations; 0 antenna nets)
   * - frozen against release 1.1: ports, pins, pin order, outline
     - 0 changes
     - not applicable
     - 0 changes each

The release 1.1 figures of the core reset are those of the own clock-tree check in run 33, on the same layout as runs
15 and 17. Release 1.1's reset passes up to 30 buffers in series, so its recovery at 7.27 ns is +1.054 ns, and at 6.25
ns it would be about +0.03 ns. The grade's tree has 4 levels and 2 repeaters that repair put before its root.

Area of the grade against the room of 656,520 um2 (54.00% of the core less the macros), from the cells of run 36 by
kind (``make grade-buffer-census``):

.. list-table::
   :header-rows: 1

   * - Standard cells
     - um2
   * - trial synthesis at 6.25 ns (run 20)
     - 530,674
   * - scan swap, 5,335 flops
     - 77,693
   * - tie cells, shared at the memories
     - 5,320
   * - core reset tree
     - 1,666
   * - clock tree
     - 13,550
   * - hold cells
     - 4,093
   * - repair and the rest
     - 20,598
   * - total, utilization 53.85%
     - 653,594
   * - room left
     - 2,926

.. list-table:: Hand-off files in ``build/handoff_160``
   :header-rows: 1

   * - File
     - Bytes
   * - ``depth_engine.gds``
     - 69,692,144
   * - ``depth_engine.v``
     - 4,907,658
   * - ``depth_engine.lef``
     - 253,495
   * - ``depth_engine_slow.lib``, ``depth_engine_fast.lib``
     - 1,568,458 and 1,591,031
   * - ``depth_engine_shift_slow.lib``, ``depth_engine_shift_fast.lib``
     - 1,590,775 and 1,616,148
   * - ``depth_engine_slow.spef``, ``depth_engine_fast.spef``
     - 59,903,508 and 59,929,666
   * - ``depth_engine.sdc``, ``depth_engine_shift.sdc``
     - 214,749 and 214,766

What was not checked
--------------------

- The bench's runs take 45 s in all, over the 40 s after which the command notes that gatesim and mutants slow down,
  because the count's tests follow seven released runs (``+then=``) under the command's limit of twelve runs.
- DRC at a release runs the kit's main rules (590). Run 39 (``signoff run signoff/depth_engine_160.toml --only
  drc``) ran all 862 rules on run 36's GDS, whose DEF is byte for byte run 37's, and found no marker (``PASS  drc  3 of
  3 items passed``). The GDS of run 37 itself, whose header carries another date, was not run with the extra rules.
- Density is the own check's, with TM2.c left to the chip grid. The views' minimum period and pulse widths are not
  compared with flat timing, as for releases 1.0 and 1.1.
- The grade's figures in ``runs/signoff.csv`` are those of run 26 (run 24's layout). Run 37's figures lie within the
  command's 2% of them, so its record check passed, but the file was not written again from run 37.
- The flow repairs against the platform's Liberty, and sign-off reads the kit's. The flow's setup (+0.406 ns) stands
  0.26 ns above sign-off's, and the scan inputs' hold needs 0.1 ns of extra repair, which the flow applies to those
  eight ports only. Other input port paths hold +0.032 ns (``s_axis_tdata``) and +0.057 ns (``apb_pwdata``) at the
  fast corner.
- The memories' clock advance is 0.74 to 0.94 ns, below the 1.0 ns aim of the clock-tree settings, because the tree
  is shallower and the memories are tapped at the ``clk`` port. Their read paths pass at sign-off, and about 80 delay
  cells pad their inputs' hold.
- Releases 1.0 and 1.1 are signed off on the platform's Liberty as released. On the kit's Liberty their loops read
  about 0.3 ns less, which their loop check already counts.
