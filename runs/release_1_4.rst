Release 1.4
===========

Release 1.4 of ``depth_engine`` is commit 4329625. It keeps the layouts of releases 1.0 and 1.1 and replaces release
1.2's grade by the grade's crosstalk ECO on release 1.2's routed database (level ``depth_engine_160-eco1``,
``runs/grade160_eco1.rst``). The commit was cloned into an empty folder, and ``make release SIGNOFF_ARGS=--release``
ran there with an empty home folder (run 65): release 1.0 from synthesis to GDS with its recorded DEF digest, release
1.1's ECO with its digest, the pin table against release 1.1's DEF, the grade's synthesis, placement gate and layout
with release 1.2's digest, the grade's crosstalk ECO, the whole sign-off command with its release bars on all three
levels, every own check, the read-back of the views of all three levels, the checks on their abstracts, the
comparison of the grade's abstract with release 1.1's, the loop checks, three hand-off folders (the grade's from the
ECO's database), the router's crosstalk estimates of the three signed-off layouts, the coupling reports of release
1.2's and the ECO's layouts, the grade's flow-to-sign-off spread and the power report. It took 132 minutes. The
final DEFs are 5f748d1c... (release 1.0), db4c76e4... (release 1.1), and, for the grade, c9481ac9... (release 1.2,
the ECO's start) and fda8519b... (the ECO), the last equal to run 60's and run 64's and written after the release into ``signoff/release_1_4.sha256``, which
``make signoff`` checks from then on.

Before it, ``make signoff SIGNOFF_ARGS=--record`` ran once from a clean checkout of 07d688c (run 64, 164 minutes),
and ``runs/signoff.csv`` holds its rows for the new level (committed in 4329625): SIGNOFF PASS on all three levels
(28, 29 and 29 checks with the record check writing), every own check PASS.

The verdict lines of run 65::

    build/final/depth_engine.def: OK
    SIGNOFF PASS depth_engine: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    signoff depth_engine: PASS, the command PASS, the own checks PASS
    build/eco1/final/depth_engine.def: OK
    SIGNOFF PASS depth_engine-eco1: 30 passed; not applicable: lock, rebuilt, levels, faults
    signoff depth_engine-eco1: PASS, the command PASS, the own checks PASS
    pins: PASS, 494 signal pins of build/eco1/final/depth_engine.def match flow/pins_release_1_1.tsv
    place gate: PASS, setup 0.054 ns at the slow corner, gate -0.31 ns
    loop_slack: PASS, 22 loops in u_accum, worst 0.721 ns, in build/grade160/place/depth_engine.def with placement estimates
    build/grade160/final/depth_engine.def: OK
    eco: cells: 250 added (2001.3 um2), 4 resized, 0 removed, 0 moved (fill and decap cells aside)
    SIGNOFF PASS depth_engine_160-eco1: 30 passed; not applicable: lock, rebuilt, levels, faults
    signoff depth_engine_160-eco1: PASS, the command PASS, the own checks PASS
    pins: PASS, 494 signal pins of build/grade160_eco1/final/depth_engine.def match flow/pins_release_1_1.tsv
    loop-slack PASS (each level): worst 0.996 ns, 0.987 ns, 0.545 ns
    views check: PASS (each level, 8 comparisons each)
    lef: PASS, 494 signal pins, 1781.28 x 1115.1 um, 4 timing views, 0 faults (each level)
    lef: compared with build/eco1/final/depth_engine.lef, 496 pins there ... PASS
    handoff: PASS, 11 files listed in build/handoff/manifest.txt (and build/handoff_eco1, build/handoff_160)
    summary: reset 926 nets through 2 test muxes, 0 over, worst within; tie 1456 nets, 0 over 1 pins of blocks, 0 of them with a pin acting in functional mode; memory 1174 pins, 3 over the slew aim, worst 0.380 ns at u_lin_s.table.macro/A_ADDR[5]
    summary: reset 930 nets through 2 test muxes, 0 over, worst within; tie 1456 nets, 0 over 1 pins of blocks, 0 of them with a pin acting in functional mode; memory 1174 pins, 3 over the slew aim, worst 0.380 ns at u_lin_s.table.macro/A_ADDR[5]
    summary: reset 846 nets through 2 test muxes, 0 over, worst within; tie 963 nets, 76 over 1 pins of blocks, 0 of them with a pin acting in functional mode; memory 1174 pins, 0 over the slew aim, worst 0.265 ns at u_stack.bank_t1l.macro/A_ADDR[6]
    summary: coupling over total capacitance (design 0.628): reset 846 nets, median 0.470, max 0.871; tie 268 nets, median 0.390, max 0.808; address 48 nets, median 0.443, max 0.749
    summary: coupling over total capacitance (design 0.628): reset 830 nets, median 0.469, max 0.871; tie 44 nets, median 0.525, max 0.816; address 48 nets, median 0.435, max 0.764
    6 of 8 comparisons over 30 ps (flow cells platform), 2 of 8 comparisons over 30 ps (flow cells kit)
    total: command 27.040 mW, with the memories' estimate 29.242 mW (the grade); MEMORY POWER PASS

The lock check is not applicable in a clean checkout, which has no locked copy beside it, and LOCK PASS was given by
``signoff lock`` in the working tree. The crosstalk reports of releases 1.0 and 1.1 now follow the reset nets through
the test muxes (926 and 930 nets, 923 and 927 before); their layouts and figures are unchanged.

Figures
-------

Every level on the kit's cell Liberty, from run 65. Releases 1.0 and 1.1 equal release 1.3's figures (run 54);
release 1.2's column is run 54's, for comparison (``runs/grade160_eco1.rst`` has the whole table against it).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
     - Release 1.2 (run 54)
     - Release 1.4, the grade
   * - setup, func and shift, slow corner
     - +0.671, +1.433 ns
     - +0.579, +1.331 ns
     - +0.149, +3.440 ns
     - +0.150, +3.006 ns
   * - hold, fast and slow corners
     - +0.027, +0.177 ns
     - +0.028, +0.177 ns
     - +0.032, +0.171 ns
     - +0.028, +0.174 ns
   * - loops (own check)
     - +0.996 ns
     - +0.987 ns
     - +0.545 ns
     - +0.545 ns
   * - core reset recovery (slow) and removal (fast), own check
     - as release 1.3
     - as release 1.3
     - +3.198, +0.643 ns
     - +2.695, +0.623 ns
   * - hold into every memory input, fast corner (own check)
     - as release 1.3
     - as release 1.3
     - +0.085 ns
     - +0.085 ns
   * - utilization (own check)
     - 53.80%
     - 53.90%
     - 53.85%
     - 53.95% (988 um2 inside the room)
   * - power, workload at the typical corner
     - 23.71 mW
     - 23.73 mW
     - 27.04 mW
     - 27.04 mW
   * - static IR drop, VDD and VSS
     - 0.137%, 0.094%
     - 0.137%, 0.094%
     - 0.171%, 0.092%
     - 0.171%, 0.092%
   * - router's crosstalk estimate: reset nets over, shared ties on functional pins, memory inputs over the aim
     - 0, 0, 3
     - 0, 0, 3
     - 3, 38 nets (262 pins), 4
     - 0, 0, 0
   * - DRC, LVS, antennas, routing
     - clean
     - clean
     - clean
     - clean

Not checked
-----------

- Release 1.2's level (``depth_engine_160``) is not signed off by this commit; it signs off from release 1.3's commit
  (070b83e), whose layout is the ECO's start and whose DEF digest this run checked.
- The coupling ratios are shares of capacitance, not a noise analysis, and no simulation injects a glitch on a reset
  or tie net.
- The 76 shared BIST ties stay over the router's tie rule; their pins are read only while ``A_BIST_EN`` is high.
- The flow-to-sign-off spread stays over 30 ps at the slow corner's setup (a correlation figure, as in release 1.3).
