Runs
====

Layout runs of ``depth_engine``, newest last. Timing is at the slow corner (1.08 V, 125 C) with scan flops, the
RTL's clock gates, 5% derates and 0.22 ns setup uncertainty. Up to run 6 the clocks are ideal and the wires are those
of the placement, hold is the worst of both corners, and overflow is that of a trial global route of the placed
design (``make congestion``). From run 7 on the layout is routed, and timing is that of sign-off on the extracted
layout with the built tree. Hold is then the worst of all corners, overflow counts the gcell edges that the flow's
global route leaves over the layer reserve (none is short of tracks), and DRC is the router's count on the filled
layout. Area is standard cells and macros, with every flop a scan flop. From run 14 on the figures are those of the
release 1.1 ECO, and overflow is that of its incremental global route. From run 19 on they are those of release
1.2, the 160 MHz grade at 6.25 ns (``runs/grade160.rst``): WNS and hold of runs 21 to 24 are the flow's own final
figures (setup at the slow corner, hold at the fast corner), overflow counts the gcell edges over the layer reserve
at the flow's global route, and from run 25 on the figures are those of sign-off with the kit's cell Liberty. Runs 40
to 51 belong to release 1.3 (``runs/kit_liberty.rst``, ``runs/grade160_kit.rst``): figures marked (flow) are the
flow's own, at its ECO stage or on its global routes. Runs 55 to 65 belong to release 1.4, the grade's crosstalk ECO
(``runs/grade160_eco1.rst``); area there is that of the standard cells alone. Runs 66 to 73 belong to release 1.5,
the tables' enable ECO on release 1.1's layout (``runs/eco2_table_enable.rst``), with the standard cells' area.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - 1
     - working tree before 1ddde1e, 30,510 cells
     - floorplan, utilization check failed (55.04%)
     - not run
     - not run
     - not run
     - not run
     - not run
     - 982,013
     - Outline and utilization
   * - 2
     - same
     - floorplan, 10 of 12 exceptions lost at the scan swap
     - not run
     - not run
     - not run
     - not run
     - not run
     - 982,013
     - Exceptions after the scan swap
   * - 3
     - same
     - detailed placement
     - +0.817
     - 0
     - not read
     - not run
     - not run
     - 978,861
     -
   * - 4
     - 1ddde1e, 35,697 cells
     - detailed placement, chain 7 ends on a synchronizer
     - +0.460
     - 0
     - not read
     - not run
     - not run
     - 1,055,583
     - Scan chain ends
   * - 5
     - 1ddde1e
     - detailed placement, pass-through second stage at the west end
     - not kept
     - not kept
     - not kept
     - 1
     - not run
     - 1,055,810
     - Pass-through stages
   * - 6
     - 5f03268, 5,319 flops
     - detailed placement, every placement check passes
     - +0.647
     - 0
     - -0.635
     - 2
     - not run
     - 1,015,115
     - Placement of 5f03268
   * - 7
     - cdede5b, 5,319 flops
     - routed and filled, sign-off electrical check failed (capacitance, scan output buffers)
     - +0.830
     - 0
     - +0.069
     - 0
     - 0
     - 1,043,972
     - Clock tree and routing of cdede5b
   * - 8
     - cdede5b
     - routed and filled, sign-off slack, electrical and clocks checks pass
     - +0.977
     - 0
     - +0.055
     - 1
     - 0
     - 1,043,836
     - Clock tree and routing of cdede5b
   * - 9
     - a0cc890 (layout of run 8)
     - whole sign-off run: every check passes but record
     - +0.977
     - 0
     - +0.055
     - 1
     - 0
     - 1,043,836
     - First whole sign-off
   * - 10
     - 8590397, clean checkout
     - ``make signoff SIGNOFF_ARGS=--record``: SIGNOFF PASS from the command, own checks OPEN (utilization)
     - +0.977
     - 0
     - +0.055
     - 1
     - 0
     - 1,043,836
     - Clean-checkout sign-off
   * - 11
     - c6f4ed2 (RTL of cdede5b)
     - routed and filled: tree with small leaf cells and a 0.10 ns skew bound, two-buffer memory clock taps, ECO
       stage; utilization 53.80%
     - +0.962
     - 0
     - +0.079
     - 1
     - 0
     - 1,035,040
     - Clock tree, memory taps and utilization
   * - 12
     - 7d7cc09, clean checkout
     - ``make signoff SIGNOFF_ARGS=--record`` with decap cells and metal fill: SIGNOFF PASS from the command, own
       checks PASS, so ``signoff: PASS``
     - +0.949
     - 0
     - +0.081
     - 1
     - 0
     - 1,035,040
     - Close-out sign-off
   * - 13
     - 01f691e, clean checkout
     - ``make release SIGNOFF_ARGS=--release``: SIGNOFF PASS with the release bars, own checks PASS, views read back,
       hand-off folder written; release 1.0
     - +0.949
     - 0
     - +0.081
     - 1
     - 0
     - 1,035,040
     - Release 1.0
   * - 14
     - release 1.0 with the patch of 711e929, working build
     - ECO to GDS; the command's clock, slack, electrical, frozen and equivalence checks only: clock slew 141 ps at a
       count flop (limit 150 ps), fixed by placing the flops in two columns in a window with free runs
     - +0.710
     - 0
     - +0.081
     - 11
     - 0
     - 1,037,036
     - Release 1.1 ECO
   * - 15
     - 62d9115, clean checkout
     - ``make signoff SIGNOFF_ARGS=--record`` on two levels: release 1.0 with its DEF digest, then the ECO and
       ``depth_engine-eco1``; SIGNOFF PASS and own checks PASS on both. Figures are release 1.1's
     - +0.756
     - 0
     - +0.081
     - 13
     - 0
     - 1,037,038
     - Release 1.1 ECO
   * - 16
     - a5d9714, clean checkout
     - ``make release SIGNOFF_ARGS=--release``: SIGNOFF PASS with the release bars on both levels (29 and 30 checks),
       own checks PASS, views of release 1.0 read back; the hand-off of release 1.0 failed, because ``make eco``
       called the flow's finish again and the GDS was merged anew (a new date in its header) after sign-off had read
       it. ``make eco`` now builds release 1.0 only where its DEF is missing
     - +0.756
     - 0
     - +0.081
     - 13
     - 0
     - 1,037,038
     - Release 1.1
   * - 17
     - 3fff4d4, clean checkout
     - ``make release SIGNOFF_ARGS=--release``: SIGNOFF PASS with the release bars on both levels (29 and 30 checks),
       own checks PASS, views of both releases read back, hand-off folders of release 1.0 and release 1.1 written;
       release 1.1
     - +0.756
     - 0
     - +0.081
     - 13
     - 0
     - 1,037,038
     - Release 1.1
   * - 18
     - 34d89f8 with the count's tests in the patched copy's design list, working tree
     - ``depth_engine-eco1`` with ``--only lock,design,bench,mutants,coverage``: bench, mutants and coverage pass, and
       mutants 26 and 102 of the new logic are caught by the design list; lock failed on a file that the commit
       lacks. No layout
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - Release 1.1
   * - 19
     - release 1.0's and 1.1's routed layouts
     - timing sessions of the loop check against the sign-off command, one input changed at a time: the cell Liberty is the cause of the 0.3 ns
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - Run 19: the loop check against the command
   * - 20
     - 3e3e61a's sources (release 1.1's patched copy)
     - synthesis at 6.25 ns: 33,630 cells, estimate met by 0.11 ns
     - not run
     - not run
     - not run
     - not run
     - not run
     - 913,051
     - Run 20: trial synthesis at 6.25 ns
   * - 21
     - working tree before 9576df9
     - GDS with the released flow settings; utilization 54.18%, over the room
     - +0.551
     - 0
     - +0.092
     - 3
     - 0
     - 1,042,450
     - Runs 21 to 24: area
   * - 22
     - working tree before 9576df9
     - GDS with the kit's Liberty in the flow, shared tie cells, reset tree; utilization 54.25%
     - +0.154
     - 0
     - +0.094
     - not read
     - 0
     - 1,043,677
     - Runs 21 to 24: area
   * - 23
     - working tree before 9576df9
     - GDS, as run 22 with the shared tie cells dont_touch; utilization 54.22%
     - +0.270
     - 0
     - +0.081
     - 12
     - 0
     - 1,043,200
     - Runs 21 to 24: area
   * - 24
     - 9576df9
     - GDS with the platform's Liberty in the flow, shared tie cells, reset tree; utilization 53.85%
     - +0.424
     - 0
     - +0.099
     - 3
     - 0
     - 1,035,984
     - Runs 21 to 24: area
   * - 25
     - run 23's layout
     - ``depth_engine_160``: 30 checks pass, record fails (no row yet); own utilization and clock-tree checks fail
     - +0.298
     - 0
     - +0.046
     - not read
     - 0
     - 1,043,200
     - Run 25: sign-off of run 23's layout
   * - 26
     - 3e3e61a, run 24's layout
     - ``depth_engine_160`` with ``--record``: SIGNOFF PASS (30 checks), own checks PASS
     - +0.162
     - 0
     - +0.016
     - 3
     - 0
     - 1,035,984
     - Run 26: sign-off of run 24's layout
   * - 27
     - 3e3e61a, clean checkout
     - ``make release SIGNOFF_ARGS=--release``, stopped by hand in release 1.0's sign-off: the grade's views of run 24's layout had failed the read-back at ``scan_out[7]`` in the working build
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - Run 26: sign-off of run 24's layout
   * - 28
     - working tree before 7b1736a
     - GDS, run 24 with the scan input buffers at their pins and the scan port buffers of ``sg13g2_buf_4``; views read back, ``scan_out[7]`` still 18.2 ps off
     - +0.415
     - 0
     - +0.096
     - not read
     - 0
     - 1,035,866
     - Runs 28 to 38: the scan port buffers
   * - 29
     - 7b1736a, clean checkout
     - ``make release SIGNOFF_ARGS=--release``, stopped by hand in release 1.0's flow
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - Runs 28 to 38: the scan port buffers
   * - 30
     - run 28's layout
     - ``depth_engine_160``, stopped by hand
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - Runs 28 to 38: the scan port buffers
   * - 31
     - 43fbf42
     - GDS with every scan port buffer at its pin; all eight view read-backs and both abstract checks pass
     - +0.405
     - 0
     - +0.086
     - 1
     - 0
     - 1,036,035
     - Runs 28 to 38: the scan port buffers
   * - 32
     - run 31's layout
     - ``depth_engine_160`` with ``--record``: 29 checks pass, slack fails on hold at the fast corner, ``scan_in[5]`` -0.019 ns; every own check passes (loops +0.553 ns)
     - +0.154
     - 0
     - -0.019
     - 1
     - 0
     - 1,036,035
     - Runs 28 to 38: the scan port buffers
   * - 33
     - 43fbf42, clean checkout
     - ``make release SIGNOFF_ARGS=--release``: SIGNOFF PASS with the release bars on ``depth_engine`` (29) and ``depth_engine-eco1`` (30), own checks PASS on both; stopped by hand before the grade
     - +0.756
     - 0
     - +0.081
     - 13
     - 0
     - 1,037,038
     - Runs 28 to 38: the scan port buffers
   * - 34
     - working tree before 4b7d8c2
     - GDS with the scan output buffers alone at their pins
     - +0.415
     - 0
     - +0.096
     - not read
     - 0
     - not read
     - Runs 28 to 38: the scan port buffers
   * - 35
     - run 34's layout
     - ``depth_engine_160 --only slack,electrical,clocks,parasitics``: hold fails at ``scan_in[5]`` by 6.8 ps
     - +0.151
     - 0
     - -0.007
     - not read
     - not run
     - not read
     - Runs 28 to 38: the scan port buffers
   * - 36
     - 4b7d8c2
     - GDS with the scan inputs' hold repaired 0.1 ns further; views, abstract and pins checks pass
     - +0.406
     - 0
     - +0.039
     - 2
     - 0
     - 1,035,971
     - Runs 28 to 38: the scan port buffers
   * - 37
     - 4b7d8c2, clean checkout
     - ``make release SIGNOFF_ARGS=--release``: SIGNOFF PASS with the release bars on all three levels (29, 30, 30),
       own checks PASS, views of all three read back, three hand-off folders; release 1.2
     - +0.149
     - 0
     - +0.032
     - 2
     - 0
     - 1,035,971
     - Release 1.2
   * - 38
     - run 36's layout
     - ``depth_engine_160 --only slack,electrical,clocks,parasitics``: all pass
     - +0.149
     - 0
     - +0.032
     - 2
     - not run
     - 1,035,971
     - Runs 28 to 38: the scan port buffers
   * - 39
     - run 36's layout
     - ``depth_engine_160 --only drc``: all 862 rules of the kit, main and extra, no marker
     - not run
     - not run
     - not run
     - not run
     - 0
     - 1,035,971
     - Release 1.2
   * - 40
     - release 1.0's layout (5f748d1c...)
     - whole sign-off with the release bars on the kit's Liberty: 29 passed, record failed (setup recorded on revision 0.1.3); own checks PASS
     - +0.671
     - 0
     - +0.027
     - not run
     - 0
     - 1,035,040
     - Releases 1.0 and 1.1 on the kit's cell Liberty
   * - 41
     - release 1.1's layout (db4c76e4...)
     - whole sign-off with the release bars on the kit's Liberty: 30 passed, record failed; own checks PASS
     - +0.579
     - 0
     - +0.028
     - not run
     - 0
     - 1,037,038
     - Releases 1.0 and 1.1 on the kit's cell Liberty
   * - 42
     - grade, kit's Liberty in the flow
     - GDS; buffers-only tree, recovery after the tree; utilization 53.99% (222 um2 inside the room), clock-tree skew 0.256 ns (FAIL)
     - +0.252
     - 0
     - +0.088
     - not counted
     - 0
     - 1,038,675
     - The grade on the kit's cell Liberty
   * - 43
     - same
     - clock tree; fixes at global placement; stopped by a script error, 657,497 um2 of cells before recovery
     - not run
     - not run
     - not run
     - not run
     - not run
     - not measured
     - The grade on the kit's cell Liberty
   * - 44
     - releases 1.0 and 1.1's layouts
     - ``--only slack,electrical,clocks,power,ir`` on the platform's Liberty, for the revision tables
     - +0.949, +0.756
     - 0
     - +0.081
     - not run
     - not run
     - as runs 40 and 41
     - Releases 1.0 and 1.1 on the kit's cell Liberty
   * - 45
     - grade, kit's Liberty in the flow
     - ECO stage failed: recovery on the global routes left -0.603 ns at a table's read enable
     - -0.603 (flow)
     - not counted
     - +0.038 (flow)
     - not counted
     - not run
     - not measured
     - The grade on the kit's cell Liberty
   * - 46
     - same
     - ECO stage failed as run 45 (-0.531 ns)
     - -0.531 (flow)
     - not counted
     - +0.062 (flow)
     - not counted
     - not run
     - not measured
     - The grade on the kit's cell Liberty
   * - 47
     - run 23's placement
     - trial clock trees, no repair: buffers only 16,663 um2, skew 0.104 ns
     - not run
     - not run
     - not run
     - not run
     - not run
     - not measured
     - The grade on the kit's cell Liberty
   * - 48
     - run 23's tree and run 42's global routes
     - recovery trials at setup margins 0 to 0.25 ns: at most -1,586 um2
     - +0.172 to +0.362 (flow)
     - 0
     - +0.095 to +0.101 (flow)
     - not run
     - not run
     - not measured
     - The grade on the kit's cell Liberty
   * - 49
     - run 36's and run 23's layouts
     - ``--only slack`` and the flow's timer at the same endpoints
     - +0.149, +0.298
     - 0
     - +0.032, +0.046
     - not run
     - not run
     - as runs 36 and 23
     - The grade on the kit's cell Liberty
   * - 50
     - run 36's layout
     - ``--only power``: 27.04 mW; power by unit and kind, memories' estimate
     - not run
     - not run
     - not run
     - not run
     - not run
     - 1,035,971
     - Power by unit and kind, and the memories' power
   * - 51
     - the three released layouts
     - the router's crosstalk estimate (``make crosstalk-report``)
     - not run
     - not run
     - not run
     - not run
     - not run
     - as released
     - Crosstalk estimates of the released layouts
   * - 52
     - a869fb9, clean checkout
     - ``make signoff SIGNOFF_ARGS=--record``: SIGNOFF PASS on all three levels on the kit's Liberty (28, 29, 29, record left out), own checks PASS, DEF digests of releases 1.0, 1.1 and 1.2; ``runs/signoff.csv`` written (131 min)
     - +0.671, +0.579, +0.149
     - 0
     - +0.027, +0.028, +0.032
     - as released
     - 0
     - as released
     - Releases 1.0 and 1.1 on the kit's cell Liberty
   * - 53
     - b0ef493, clean checkout
     - ``.ci/run`` with an empty home folder: pass in 1,220 s, beside run 52
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - Releases 1.0 and 1.1 on the kit's cell Liberty
   * - 54
     - 070b83e, clean checkout
     - ``make release SIGNOFF_ARGS=--release``: SIGNOFF PASS with the release bars on all three levels on the kit's Liberty (29, 30, 30), own checks PASS, the three DEF digests, views of all three read back, three hand-off folders, crosstalk reports, the grade's spread and the power report (119 min); release 1.3
     - +0.671, +0.579, +0.149
     - 0
     - +0.027, +0.028, +0.032
     - as released
     - 0
     - as released
     - Release 1.3
   * - 55
     - release 1.2's layout (DEF c9481ac9...)
     - diagnosis: crosstalk report through the test muxes (830 reset nets, 3 over: 0.68, 0.64, 0.62; 108 shared ties;
       4 addresses over the slew aim, worst 0.416 ns), coupling report, routes of the named nets, and a trial repair of
       the three reset nets (14 buffers, 3 smaller drivers), taken back
     - as released
     - 0
     - as released
     - as released
     - 0
     - 653,594
     - Release 1.4: the grade's crosstalk ECO
   * - 56
     - the ECO's first version
     - ECO stopped in the flow's ECO stage: the legalizer put ties up to 400 um from their pins, 208 release nets
       rerouted, setup -0.671 ns (flow) behind a 861 um detour, hold repair found no free site (DPL-0038)
     - -0.671 (flow)
     - not read
     - +0.040 (flow)
     - not read
     - not read
     - not read
     - same
   * - 57
     - ECO with sites taken from fill and decap runs
     - complete: ties 23 to 39 um from their pins, 67 release nets rerouted, ECO stage clean; crosstalk: 1 reset net
       over (``net11309``, 0.64, made by the repair); sign-off slack, electrical and frozen PASS
     - +0.1495
     - 0
     - +0.027
     - incremental
     - 0
     - 655,505
     - same
   * - 58
     - run 57 with later rounds of the repair
     - complete; the later round changed nothing, and the repair could not cure ``net11309``
     - not read
     - not read
     - not read
     - incremental
     - 0
     - 655,505
     - same
   * - 59
     - trials on run 57's layout, taken back
     - a channel buffer on ``net11309``, or ``reset_tree_L4_123`` moved to ``reset_tree_L3_17_net``: no net flagged
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - same
   * - 60
     - the ECO as released (the far load moved, four reset nets mended)
     - complete: 250 cells added (2,001 um2), 4 resized, none moved or removed, 319 nets with changed wires; crosstalk:
       0 reset nets over, 0 shared ties with a functional pin, 0 memory inputs over the slew aim (worst 0.265 ns)
     - +0.059 (flow)
     - 0
     - +0.040 (flow)
     - incremental
     - 0
     - 655,532
     - same
   * - 61
     - 5ff1b9c, clean checkout
     - ``.ci/run`` with its three parts under make -j: the flow's make shared the job server and stopped at global
       placement
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - same
   * - 62
     - 07d688c, working build
     - ``make grade-eco-signoff-level`` on run 60's layout: the command passed 30 checks and failed only the record
       check (no row for the new level yet); own checks PASS (loops +0.545 ns, clock tree, utilization 53.95%,
       density, scan flush, four-state, top metal)
     - +0.150
     - 0
     - +0.028
     - incremental
     - 0
     - 655,532
     - same
   * - 63
     - 07d688c, clean checkout
     - ``.ci/run`` with an empty home folder: pass in 1,096 s, beside runs 62 and 64
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - same
   * - 64
     - 07d688c, clean checkout
     - ``make signoff SIGNOFF_ARGS=--record``: SIGNOFF PASS on releases 1.0, 1.1 and the grade's ECO (28, 29, 29, the
       record check writing), own checks PASS, DEF digests of releases 1.0, 1.1 and 1.2, the ECO's DEF equal to run
       60's (fda8519b...); ``runs/signoff.csv`` written (164 min)
     - +0.671, +0.579, +0.150
     - 0
     - +0.027, +0.028, +0.028
     - incremental
     - 0
     - 655,532
     - same
   * - 65
     - 4329625, clean checkout
     - ``make release SIGNOFF_ARGS=--release``: SIGNOFF PASS with the release bars on all three levels (29, 30, 30),
       own checks PASS, the DEF digests, views of all three read back, three hand-off folders (the grade's from the
       ECO), crosstalk and coupling reports, timing spread, power report (132 min)
     - +0.671, +0.579, +0.150
     - 0
     - +0.027, +0.028, +0.028
     - incremental
     - 0
     - 655,532
     - Release 1.4
   * - 66
     - release 1.1 (run 65's output)
     - diagnosis: power by unit, every clock gate's duty against its registers' changes (``make clock-gate-activity``), the table access check failing on 17,486 reads a table
     - +0.579
     - 0
     - +0.028
     - none
     - 0
     - 654,661
     - same
   * - 67
     - the ECO, first call
     - stopped in the script: the flow passes no macro halo to its fill cell step
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - same
   * - 68
     - the ECO as released (``make eco2``)
     - complete: 15 cells added (128.8 um2), none moved, resized or removed, 38 nets with changed wires; the ECO stage found nothing to repair; DEF 2376b28b..., equal in a second call
     - +0.536 (flow)
     - 0
     - +0.040 (flow)
     - incremental
     - 0
     - 654,790
     - same
   * - 69
     - the ECO's layout, working tree
     - ``make eco2-signoff-level``: 30 checks passed, the record check failed for the missing row; own checks PASS; table access check PASS (5,120 reads, 256 writes a table); crosstalk: 0 reset nets over, 0 shared ties with a functional pin, 0 memory inputs over the slew aim (worst 0.353 ns)
     - +0.579
     - 0
     - +0.031
     - incremental
     - 0
     - 654,790
     - same
   * - 70
     - the ECO's netlist
     - equivalence with the patched RTL (``make eco2-equiv``): EQUIVALENT; enable mutants (``make eco2-enable-mutants``): 4 of 4 killed
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - same
   * - 71
     - e545e80, clean checkout
     - .ci/run with an empty home folder beside run 72: pass in 709 s; the command's bench, coverage and mutant checks on releases 1.0 and 1.5 (bench 55 s under load)
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - same
   * - 72
     - e545e80, clean checkout
     - ``make signoff SIGNOFF_ARGS=--record``: SIGNOFF PASS on releases 1.0, 1.5 and the grade's ECO (28, 29, 29, the record check writing), own checks PASS (release 1.5's table-access among them), the DEF digests of releases 1.0, 1.1, 1.2, 1.4 and 1.5 (2376b28b..., equal to run 68's); ``runs/signoff.csv`` gains release 1.5's rows (130 min)
     - +0.671, +0.579, +0.150
     - 0
     - +0.027, +0.031, +0.028
     - incremental
     - 0
     - 654,790
     - same
   * - 73
     - db21655, clean checkout
     - ``make release SIGNOFF_ARGS=--release``, left unfinished by the end of the working session: before it, SIGNOFF PASS with the release bars on release 1.0 (29 checks) and release 1.5 (30 checks), own checks PASS on both (table-access among them), pins PASS, the DEF digests of releases 1.0 to 1.5 and of the grade's ECO OK; the grade's sign-off, the views of releases 1.5 and 1.4, the hand-off folders and the reports not reached. The release run was repeated whole as run 74.
     - +0.671, +0.579
     - 0
     - +0.027, +0.031
     - incremental
     - 0
     - 654,790
     - same
   * - 74
     - c79a1e9, clean checkout
     - ``make release SIGNOFF_ARGS=--release`` with an empty home folder, 128 min, exit status 0: SIGNOFF PASS with the release bars on release 1.0 (29 checks), release 1.5 (30) and the grade's ECO (30), own checks PASS on all three (table-access on release 1.5: 5,120 reads and 256 writes a table, none idle), pins PASS, the DEF digests of releases 1.0 to 1.5 OK, views, abstracts and hand-off folders PASS, abstracts of releases 1.5 and 1.4 equal to release 1.1's, power 18.519 mW on release 1.5 (21.121 mW with the memories' estimate); the release run of release 1.5 (``runs/release_1_5.rst``)
     - +0.671, +0.579, +0.150
     - 0
     - +0.027, +0.031, +0.028
     - incremental
     - 0
     - 654,790
     - ``runs/release_1_5.rst``
   * - 75
     - ad3e7b8, clean checkout
     - .ci/run with an empty home folder after the release record: pass in 686 s
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - same
   * - 76
     - 0ddece6, clean checkout
     - .ci/run with an empty home folder, with an early sign-off run of every shipping level: pass in 931 s; SIGNOFF PARTIAL with constrained, exceptions and sdc passing on releases 1.0, 1.2 and 1.4 (placed DEFs) and 1.5 (synthesized netlist) (``runs/ci_early.rst``)
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - ``runs/ci_early.rst``
   * - 77
     - 4154db6, clean checkout
     - .ci/run with an empty home folder after the record of run 76: pass in 1,043 s, the layout checks the longest job (17.4 min) with the three early runs of ``ci-layout`` one after another (``runs/ci_early.rst``)
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - ``runs/ci_early.rst``
   * - 78
     - 04449ca, clean checkout
     - .ci/run with an empty home folder, each early run beside the steps that follow it: pass in 682 s, the four early runs SIGNOFF PARTIAL with constrained, exceptions and sdc passing (``runs/ci_early.rst``)
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - ``runs/ci_early.rst``
