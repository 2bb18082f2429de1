Release 1.5
===========

Release 1.5 of ``depth_engine`` is commit c79a1e9. It keeps the layouts of release 1.0 and of the grade (release
1.4) and replaces release 1.1 as the 137.5 MHz block by the tables' enable ECO on release 1.1's routed database
(level ``depth_engine-eco2``, ``runs/eco2_table_enable.rst``): each gamma table is enabled only for a pixel sample or
a register access of that table. The commit was cloned into an empty folder, and ``make release
SIGNOFF_ARGS=--release`` ran there with an empty home folder (run 74, 128 minutes, exit status 0): release 1.0 from
synthesis to GDS with its recorded DEF digest, release 1.1's ECO with its digest, release 1.5's ECO on it with its
digest, the pin table against release 1.1's DEF, the grade's synthesis, placement gate and layout with release 1.2's
digest, the grade's crosstalk ECO with release 1.4's digest, the whole sign-off command with its release bars on
releases 1.0, 1.5 and the grade, every own check (release 1.5's table-access among them), the read-back of the views
of all three levels, the checks on their abstracts, the comparison of the abstracts of releases 1.5 and 1.4 with
release 1.1's, the loop checks, three hand-off folders (``build/handoff``, ``build/handoff_eco2`` from release 1.5's
database, ``build/handoff_160``), the router's crosstalk estimates of the three signed-off layouts, the coupling
reports of release 1.2's and the grade's layouts, the grade's flow-to-sign-off spread and the power report.

The final DEFs are 5f748d1c... (release 1.0), db4c76e4... (release 1.1, release 1.5's start), 2376b28b... (release
1.5, equal to runs 68, 72 and 73), c9481ac9... (release 1.2) and fda8519b... (release 1.4), each checked against
``signoff/release_1_*.sha256``.

Before it, ``make signoff SIGNOFF_ARGS=--record`` ran once from a clean checkout of e545e80 (run 72, 130 minutes),
and ``runs/signoff.csv`` holds its rows for the new level (committed in db21655). A first release run on db21655
(run 73) gave SIGNOFF PASS with the release bars on releases 1.0 and 1.5 and ended with the working session before
the grade's sign-off; run 74 repeats it whole on c79a1e9, which adds only records to db21655.

The verdict lines of run 74::

    build/final/depth_engine.def: OK
    SIGNOFF PASS depth_engine: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    signoff depth_engine: PASS, the command PASS, the own checks PASS
    eco: cells: 119 added, 0 resized, 0 removed, 0 moved (fill and decap cells aside)
    build/eco1/final/depth_engine.def: OK
    eco: cells: 15 added (128.8 um2), 0 resized, 0 removed, 0 moved (fill and decap cells aside)
    build/eco2/final/depth_engine.def: OK
    SIGNOFF PASS depth_engine-eco2: 30 passed; not applicable: lock, rebuilt, levels, faults
    table-access PASS: table_access_build_eco2_flow_results_ihp-sg13g2_depth_engine_base_6_final: PASS
    signoff depth_engine-eco2: PASS, the command PASS, the own checks PASS
    pins: PASS, 494 signal pins of build/eco2/final/depth_engine.def match flow/pins_release_1_1.tsv
    place gate: PASS, setup 0.054 ns at the slow corner, gate -0.31 ns
    loop_slack: PASS, 22 loops in u_accum, worst 0.721 ns, in build/grade160/place/depth_engine.def with placement estimates
    build/grade160/final/depth_engine.def: OK
    eco: cells: 250 added (2001.3 um2), 4 resized, 0 removed, 0 moved (fill and decap cells aside)
    build/grade160_eco1/final/depth_engine.def: OK
    SIGNOFF PASS depth_engine_160-eco1: 30 passed; not applicable: lock, rebuilt, levels, faults
    signoff depth_engine_160-eco1: PASS, the command PASS, the own checks PASS
    pins: PASS, 494 signal pins of build/grade160_eco1/final/depth_engine.def match flow/pins_release_1_1.tsv
    loop-slack PASS (each level): worst 0.996 ns, 0.987 ns, 0.545 ns
    views check: PASS (each level, 8 comparisons each)
    lef: PASS, 494 signal pins, 1781.28 x 1115.1 um, 4 timing views, 0 faults (each level)
    lef: compared with build/eco1/final/depth_engine.lef, 496 pins there ... PASS (releases 1.5 and 1.4)
    handoff: PASS, 11 files listed in build/handoff/manifest.txt (and build/handoff_eco2, build/handoff_160)
    summary: reset 926 nets through 2 test muxes, 0 over, worst within; tie 1456 nets, 0 over 1 pins of blocks, 0 of them with a pin acting in functional mode; memory 1174 pins, 3 over the slew aim, worst 0.380 ns at u_lin_s.table.macro/A_ADDR[5]
    summary: reset 930 nets through 2 test muxes, 0 over, worst within; tie 1456 nets, 0 over 1 pins of blocks, 0 of them with a pin acting in functional mode; memory 1174 pins, 0 over the slew aim, worst 0.353 ns at u_lin_s.table.macro/A_ADDR[7]
    summary: reset 846 nets through 2 test muxes, 0 over, worst within; tie 963 nets, 76 over 1 pins of blocks, 0 of them with a pin acting in functional mode; memory 1174 pins, 0 over the slew aim, worst 0.265 ns at u_stack.bank_t1l.macro/A_ADDR[6]
    summary: coupling over total capacitance (design 0.628): reset 846 nets, median 0.470, max 0.871; tie 268 nets, median 0.390, max 0.808; address 48 nets, median 0.443, max 0.749
    summary: coupling over total capacitance (design 0.628): reset 830 nets, median 0.469, max 0.871; tie 44 nets, median 0.525, max 0.816; address 48 nets, median 0.435, max 0.764
    6 of 8 comparisons over 30 ps (flow cells platform), 2 of 8 comparisons over 30 ps (flow cells kit)
    total: command 23.714 mW, with the memories' estimate 25.769 mW (release 1.0)
    total: command 18.519 mW, with the memories' estimate 21.121 mW (release 1.5)
    total: command 27.040 mW, with the memories' estimate 29.242 mW (the grade)
    MEMORY POWER PASS

The access check's lines for release 1.5 (``build/own_checks_eco2/table-access.log``)::

    u_lin_s.table: reads 5120.0 against 5120 (16 x 320 pixels + 0 register reads), writes 256.0 against 256, enabled 5376.0 against 5376 cycles
    u_lin_l.table: reads 5120.0 against 5120 (16 x 320 pixels + 0 register reads), writes 256.0 against 256, enabled 5376.0 against 5376 cycles
    count idle: 400 cycles; TABLE_S 0 reads, 0 writes, 0 other; TABLE_L 0 reads, 0 writes, 0 other
    count per register read: 1.000 reads and 0.000 other accesses of the addressed table, 0.000 accesses of the other (64 reads)
    count per register write: 1.000 writes and 0.000 other accesses of the addressed table, 0.000 accesses of the other (16 writes)

The lock check is not applicable in a clean checkout, which has no locked copy beside it; ``signoff lock`` in the
working tree on c79a1e9 gave LOCK PASS (0 of 73 locked files missing or changed, no pending row). The lines of
release 1.0 and of the grade equal release 1.4's run 65, and their layouts are the same DEFs.

Figures
-------

Every level on the kit's cell Liberty, from run 74. Release 1.1's column is release 1.4's run 65, for comparison
(``runs/eco2_table_enable.rst`` has the whole table against it). The enable pins' figures come from ``make
eco2-memory-pin-timing``, which is not part of ``make release`` and was run after run 74 on its sign-off output in the
same clone; they equal run 69's.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1 (run 65)
     - Release 1.5
     - Release 1.4, the grade
   * - setup, func and shift, slow corner
     - +0.671, +1.433 ns
     - +0.579, +1.331 ns
     - +0.579, +1.331 ns
     - +0.150, +3.006 ns
   * - hold, fast and slow corners
     - +0.027, +0.177 ns
     - +0.028, +0.177 ns
     - +0.031, +0.180 ns
     - +0.028, +0.174 ns
   * - loops (own check)
     - +0.996 ns
     - +0.987 ns
     - +0.987 ns
     - +0.545 ns
   * - hold into every memory input, fast corner (own check)
     - +0.121 ns (``bank_t1l``)
     - not recorded
     - +0.121 ns (``bank_t1l``)
     - +0.085 ns
   * - the tables' ``A_MEN``, ``A_REN``, ``A_WEN``, least setup and hold
     - 
     - +1.947, +0.434 ns
     - +1.849, +0.453 ns
     - 
   * - utilization (own check)
     - 53.80%
     - 53.90%
     - 53.91% (654,790 um2)
     - 53.95%
   * - cells added by the ECO, nets rerouted (the command)
     - 
     - 119
     - 15 (128.8 um2), 39
     - 250 (2,001.3 um2), 321
   * - clock skew and insertion (own check)
     - 0.176, 1.801 ns
     - 0.176, 1.803 ns
     - 0.175, 1.803 ns
     - 0.192, 1.467 ns
   * - reads and writes of each table on the workload (the power report's counts; the own check on release 1.5)
     - 17,486, 256
     - 17,486, 256
     - 5,120, 256
     - 19,489, 256
   * - power, workload at the typical corner, the command
     - 23.714 mW
     - 23.730 mW
     - 18.519 mW
     - 27.040 mW
   * - memories, estimate from access counts
     - 7.753 mW
     - 7.753 mW
     - 3.407 mW (4.346 mW lower than release 1.1)
     - 8.955 mW
   * - total with the memories' estimate
     - 25.769 mW
     - 25.786 mW
     - 21.121 mW
     - 29.242 mW
   * - static IR drop, VDD and VSS
     - 0.137%, 0.094%
     - 0.137%, 0.094%
     - 0.137%, 0.094%
     - 0.171%, 0.092%
   * - router's crosstalk estimate: reset nets over, shared ties on functional pins, memory inputs over the aim
     - 0, 0, 3
     - 0, 0, 3
     - 0, 0, 0
     - 0, 0, 0
   * - DRC, LVS, antennas, routing
     - clean
     - clean
     - clean
     - clean

The idle power of the tables, from the access counts of the own simulation's idle stretch, is 7.15 mW in release 1.1
and 0 mW in release 1.5; both are estimates (``runs/eco2_table_enable.rst``). The picture of the ECO's cells is
``runs/eco2_die.png`` and ``runs/eco2_tables.png``, drawn from the same DEF in run 69.

Not checked
-----------

- Release 1.1's level (``depth_engine-eco1``) is not signed off by this commit; it signs off from release 1.4's
  commit (4329625). Run 74 rebuilt its DEF, checked its digest and wrote its abstract for the comparison. Release
  1.2's level signs off from release 1.3's commit (070b83e).
- The memories' power is an estimate from access counts and the Liberty's energies; the idle figure rests on the
  Liberty's zero energy for a disabled clock edge.
- The workload reads no table through the register window, so register reads are counted only by the own
  simulation, not by the access check on the workload's activity.
- ``u_lin_s.table``'s ``A_ADDR[7]`` reads 0.353 ns on the router's estimate against the aim of 0.357 ns.
- The command's bench took 51.6 s on release 1.5 in run 74 (its rtl_simulation_s figure), over the command's 40 s
  note, as in runs 69 and 70; the bench check passed.
- The coupling ratios are shares of capacitance, not a noise analysis, and no simulation injects a glitch on a reset
  or tie net; the grade's 76 shared BIST ties stay over the router's tie rule.
- The grade keeps its tables' idle reads (19,489 a table), and its flow-to-sign-off spread stays over 30 ps at the
  slow corner's setup.
