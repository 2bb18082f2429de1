Release 1.4: the grade's crosstalk ECO
======================================

Release 1.2's layout of the 160 MHz grade (DEF digest ``c9481ac9...``) left nets that the router's crosstalk estimate
flags: three nets of the core reset tree, 108 shared tie nets at the memories, and four address pins of
``u_lin_s.table`` over the slew aim. Release 1.4 mends them as an ECO on release 1.2's routed database, on the kit's
cell Liberty (revision 0.1.4), in ``build/grade160_eco1`` (``make grade-crosstalk-eco``, ``eco/grade_crosstalk.tcl``).
The grade's RTL, constraints and flow are those of release 1.2, so ``make grade-final`` still gives release 1.2's DEF,
whose digest ``make signoff`` checks before the ECO. The level is ``depth_engine_160-eco1``
(``signoff/depth_engine_160_eco1.toml``).

Every figure below names its run (``runs/runs.rst``, runs 55 to 65).

Run 55: diagnosis on release 1.2's layout
-----------------------------------------

Read on release 1.2's final layout with the kit's Liberty: ``make grade-crosstalk-report`` (the router's estimate on
the global routes, with the trace from the set and reset pins now passing through the test muxes), ``make
grade-coupling-report`` (the router's extraction of the routed wires with couplings by pairs of nets, at the slow
corner's nominal capacitance: coupling over total capacitance, the largest neighbours and their drivers' slews) and
``make grade-net-routes`` (routed length by layer, and the length that each net runs beside its largest neighbours on
the same layer with centre lines at most 1 um apart). Report lines::

    summary: reset 830 nets through 2 test muxes, 3 over, worst 0.68; tie 733 nets, 108 over 1 pins of blocks;
      memory 1174 pins, 4 over the slew aim, worst 0.416 ns at u_lin_s.table.macro/A_ADDR[5]
    reset_tree_L2_1_net   reset 0.62 - over  of the supply, named 3 of 1
    reset_tree_L2_2_net   reset 0.64 - over  of the supply, named 2 of 2
    reset_tree_L3_14_net  reset 0.68 - over  of the supply, named 1 of 3
    _00756_ / net10267 / test_mode / u_core_reset.second_stage   reset - - ok  not named by the repair
    note: u_core_reset.second_stage has no global route, its pins lie within 10 um
    summary: coupling over total capacitance (design 0.628): reset 830 nets, median 0.469, max 0.871; tie 44 nets,
      median 0.525, max 0.816; address 48 nets, median 0.435, max 0.764

The second and third reset figures are read after the report's trial mends of the nets named before them. The trace
through the test muxes (``_28894_`` for the core reset, ``_28749_`` for the APB reset) adds the mux output, the
synchronizer's output ``u_core_reset.second_stage``, the test-mode select and the test path ``net10267``; the estimate
names none of them.

.. list-table:: Nets over the aims, and the nets ahead of the test mux
   :header-rows: 1
   :widths: 16 12 18 30 24

   * - Net (estimate)
     - Driver, loads, slew
     - Length by layer (um)
     - Beside it (same layer, within 1 um), coupling, neighbour's driver slew
     - Cause
   * - ``reset_tree_L3_14_net`` (0.68)
     - ``sg13g2_buf_4``, 8, 0.312 ns
     - 1,229: Metal3 87, Metal4 471, Metal5 437, TopMetal1 229
     - ``net7263`` 68 um, 3.43 fF, 0.420 ns; ``normalized[48]`` 65 um, 3.04 fF, 0.278 ns; ``net9463`` 60 um, 2.78 fF,
       0.569 ns
     - a buf_4 whose seven loads lie below ``u_lin_s.table`` and whose eighth, ``reset_tree_L4_123``, stands about
       400 um away above ``bank_t1s``: a long weak branch over two memories beside switching nets
   * - ``reset_tree_L2_2_net`` (0.64)
     - ``sg13g2_buf_16``, 7, 0.145 ns
     - 2,299: Metal4 1,042, Metal5 1,243
     - ``u_lin_l.word[30]`` 183 um, 9.45 fF, 0.615 ns; ``u_lin_l.word[24]`` 115 um, 6.07 fF, 0.793 ns;
       ``u_regs.freq_ratio[0]`` 5.64 fF on other layers
     - a level-2 net over the whole core (loads from x 643 to 1,681 um, y 104 to 1,064 um) beside the large table's
       read word
   * - ``reset_tree_L2_1_net`` (0.62)
     - ``sg13g2_buf_4``, 7, 0.213 ns
     - 785: Metal4 559, Metal5 191
     - ``_02683_`` 59 um, 4.47 fF, 0.187 ns; ``_02459_`` 22 um, 2.37 fF, 0.219 ns; ``_02667_`` 26 um, 2.07 fF,
       0.441 ns
     - a buf_4 on 785 um of level-2 wire, coupling 0.769 of its capacitance
   * - ``_00756_``, the test mux's output (not named)
     - ``sg13g2_mux2_2``, 1, 0.109 ns
     - 108: Metal3 105
     - ``u_fusion.fused_intensity[16]`` 52 um, 3.45 fF, 0.489 ns
     - short and strongly driven; under the aim
   * - ``test_mode``, the mux select (not named)
     - the port, 1 load
     - 1,727: Metal3 914, Metal4 195, Metal5 608
     - ``scan_in[1]`` 825 um, 44.0 fF (a port held still in functional mode); ``u_bridge.held_wdata[30]`` 53 um,
       4.94 fF, 0.137 ns
     - a port net constant in functional mode, beside another constant port net for most of its length
   * - ``u_core_reset.second_stage``, the synchronizer's output (no figure)
     - the synchronizer's flop, 2, 0.070 ns
     - 6.7
     - 0.69 fF in all
     - no global route (pins within 10 um); coupling 0.648 of 1.07 fF
   * - ``u_lin_s.table`` ``A_ADDR[0]``, ``[1]``, ``[4]``, ``[5]`` (0.374, 0.373, 0.3573, 0.416 ns against 0.357)
     - ``sg13g2_o21ai_1``, the macro pin's 9.6 fF, 0.242 to 0.294 ns at the driver
     - 49 to 58: Metal1 13 to 22, Metal2 34 to 37
     - their largest neighbours couple 0.25 to 0.57 fF
     - the only size of ``o21ai`` driving the heavy address pin over about 50 um; not coupling

Shared ties (``runs/crosstalk.rst``): 108 tie nets of 5 to 8 memory pins, 846 pins. 262 of those pins act in
functional mode: 250 write mask bits ``A_BM`` (all but the top bit of each memory, which had a tie of its own), 6
``A_DLY`` and 6 ``A_BIST_EN``. The 32 shared mask nets hold 8 pins each, about 11 um apart along the memory's pin
edge beside ``A_DIN`` and ``A_DOUT``, with 115 to 134 um of wire from a tie in the nearest row; their coupling ratio
is 0.368 to 0.816 (``net4172``, 8 mask pins of ``bank_t1s``, 17.8 of 21.9 fF).

ECO runs
--------

Run 56 (the first complete version) put the new cells at their pins and left the legalizer to find them sites with
the release's cells locked. The rows are full of fill and decap cells, so it moved some ties up to 400 um, and their
wires and the incremental global route rerouted 208 release nets, some of them around the memories by up to 418 um
(``u_solver.right_old[9]``). The flow's ECO stage then read -0.671 ns of setup at the slow corner, at
``u_solver.g_multiplier[1].u_multiplier.operand_a[9]`` behind a 861 um detour of ``_15416_`` (495 um in release
1.2), and stopped when its hold repair found no free site (DPL-0038). Cause: legalization into rows without free
sites. Fix: each new cell takes the run of fill and decap cells nearest to where it is wanted, and only those go.

Run 57 (sites taken from fill and decap runs; the repair on the three named nets) was complete: ties 23 to 39 um from
their pins, 67 release nets rerouted, the ECO stage's timing unchanged against release 1.2 (+0.059 ns setup at the
slow corner, +0.040 ns hold at the fast one, nothing to repair), and sign-off's slack and frozen checks passed (setup
+0.1495 ns, hold +0.027 ns). Its crosstalk report left one reset net over the aim, ``net11309`` at 0.64, a net that
the repair made: a buf_16 below ``u_lin_s.table`` drives one buffer above ``bank_t1s`` over 612 um. Run 58 added
later rounds of the repair on the nets that it made, read on the new global routes; they changed nothing, and the
repair could not cure the net, since no row lies over the memories for a buffer between.

Run 59 (trials on run 57's layout, taken back): a buffer in the channel rows between the memories (x 870 to 911 um)
on that net, or moving ``reset_tree_L4_123``, the one load of ``reset_tree_L3_14_net`` above the memories, to
``reset_tree_L3_17_net``, whose other loads above ``bank_t1s`` stand 160 to 205 um east of it (7 loads of 8), left no
net flagged. The second removes the cause, the branch across the memories, and needs no new cell.

Run 60, the ECO as released: ``reset_tree_L4_123`` moves to ``reset_tree_L3_17_net``, and the repair mends
``reset_tree_L3_14_net``, ``reset_tree_L2_2_net``, ``reset_tree_L2_1_net`` and ``reset_tree_L3_17_net`` with every
other cell and net held.

The ECO of run 60
-----------------

From the ECO's report (``eco_crosstalk.rpt``) and the flow's ECO stage (``5_4_eco.rpt``)::

    ties: 230 tie cells added, 32 release ties kept for one functional pin each
    ties: 584 BIST pins keep their shared ties, read only while A_BIST_EN is high: A_BIST_ADDR 48 A_BIST_BM 256
      A_BIST_DIN 256 A_BIST_CLK 6 A_BIST_MEN 6 A_BIST_WEN 6 A_BIST_REN 6
    reset: 830 nets and 204 buffers ahead of set and reset pins, through the muxes _28749_ _28894_
    reset: reset_tree_L4_123 moved from reset_tree_L3_14_net to reset_tree_L3_17_net
    reset, round 1: resized reset_tree_L3_14 sg13g2_buf_4 -> sg13g2_buf_2
    reset, round 1: resized reset_tree_L3_17 sg13g2_buf_8 -> sg13g2_buf_1
    reset, round 1: resized reset_tree_L2_1 sg13g2_buf_4 -> sg13g2_buf_2
    reset, round 1: resized reset_tree_L2_2 sg13g2_buf_16 -> sg13g2_buf_2
    reset, round 1: added fanout11356 ... fanout11371 (16 buffers: 9 buf_8, 4 buf_4, 2 buf_2, 1 buf_1), 0.4 to
      9.5 um from the repair's places
    memory: u_lin_s.table.macro/A_ADDR[0] slew 0.3736 ns, over 0.339, buffered by eco_pin_buf11372
    memory: u_lin_s.table.macro/A_ADDR[1] slew 0.3731 ns, over 0.339, buffered by eco_pin_buf11373
    memory: u_lin_s.table.macro/A_ADDR[4] slew 0.3573 ns, over 0.339, buffered by eco_pin_buf11374
    memory: u_lin_s.table.macro/A_ADDR[5] slew 0.4163 ns, over 0.339, buffered by eco_pin_buf11375
    reset, round 2: 0 cells added or resized
    placement: 433 fill and decap cells taken out
    placement: 234 cells beside memory pins, 23.3 to 38.5 um from the pin (x and y)
    placement: 7 decap cells put back
    routing: 296 nets with changed pins routed again
    routing: 319 nets with changed wires, 250 of them new; 0 release nets removed
    hold: fast corner, worst 0.624 ns through the 89 changed nets that switch, at u_regs.access_rdata[13]$_DFF_PP0_/RESET_B
    hold: slow corner, worst 1.745 ns through the 89 changed nets that switch, at u_regs.access_rdata[13]$_DFF_PP0_/RESET_B
    cells: 250 added (2001.3 um2), 4 resized, 0 removed, 0 moved (fill and decap cells aside)
    before: setup 0.059 ns slow, 1.778 ns fast; hold 0.199 ns slow, 0.040 ns fast; 0 slew, 0 capacitance, 0 fanout violations
    eco: nothing to repair, the routed database is unchanged

- Ties. Each pin that acts in functional mode has a tie cell of its own: 230 new ties in the nearest row outside the
  memory's halo, 32 release ties kept with the one pin nearest to them, and the 6 top mask bits as released. The
  BIST pins keep 76 shared ties (102 nets held them before), read only while ``A_BIST_EN`` is high.
- Reset tree. ``reset_tree_L4_123`` takes its release from ``reset_tree_L3_17`` in place of ``reset_tree_L3_14``.
  The repair split the four mended nets into shorter nets behind 16 new buffers and made their drivers smaller.
- Memory inputs. A ``sg13g2_buf_2`` stands in the row below each of the four table addresses.
- Nets. 296 nets changed pins (the new nets and the nets that lost pins) and lost their wires; 319 nets have other
  wires than in release 1.2: the 250 new ones and 69 of the release, among them the kept ties' nets, the mended
  reset nets and nets that the router moved to make room. The fast corner's hold through every changed net that
  switches is +0.624 ns or more on the ECO stage's sign-off-corner parasitics, and the ECO stage found no check
  failing anywhere, so no hold repair ran. The hold into every memory input is given with the sign-off below.

Crosstalk and coupling on the ECO's final layout (run 60)::

    summary: reset 846 nets through 2 test muxes, 0 over, worst within; tie 963 nets, 76 over 1 pins of blocks, 0 of
      them with a pin acting in functional mode; memory 1174 pins, 0 over the slew aim, worst 0.265 ns at
      u_stack.bank_t1l.macro/A_ADDR[6]
    reset: 846 nets, ratio min 0.000 median 0.470 90% 0.681 max 0.871, 144 over the design's 0.628; worst:
      reset_tree_L4_55_net 0.871, reset_tree_L3_3_net 0.856, net1209 0.850, net4336 0.842, net11298 0.827
    tie: 268 nets, ratio min 0.069 median 0.390 90% 0.601 max 0.808, 14 over the design's 0.628; worst: net4132
      0.808, eco_tie_net_202 0.806, eco_tie_net_159 0.723, eco_tie_net_29 0.716, net1762 0.705
    address: 48 nets, ratio min 0.244 median 0.443 90% 0.668 max 0.749, 8 over the design's 0.628

.. list-table:: The mended nets before (run 55) and after (run 60), from the coupling report
   :header-rows: 1

   * - Net
     - Driver before, after
     - Loads
     - Length (um)
     - Total (fF)
     - Coupled (fF)
     - Coupling ratio
   * - ``reset_tree_L3_14_net``
     - buf_4, buf_2
     - 8, 2
     - 1,232, 83
     - 168.9, 10.3
     - 81.9, 5.7
     - 0.485, 0.550
   * - ``reset_tree_L2_2_net``
     - buf_16, buf_2
     - 7, 4
     - 2,301, 407
     - 279.6, 57.4
     - 149.2, 38.3
     - 0.534, 0.667
   * - ``reset_tree_L2_1_net``
     - buf_4, buf_2
     - 7, 3
     - 787, 96
     - 107.2, 13.0
     - 82.4, 9.8
     - 0.769, 0.759
   * - ``reset_tree_L3_17_net``
     - buf_8, buf_1
     - 7, 2
     - 1,178, 27
     - 156.0, 6.1
     - 56.9, 4.3
     - 0.365, 0.706
   * - the repair's 16 new reset nets
     - buf_1 to buf_8
     - 1 to 4
     - 109 to 484
     - 17.2 to 65.1
     - 6.0 to 43.5
     - 0.274 to 0.827
   * - ``u_lin_s.table`` addresses ``[0]``, ``[1]``, ``[4]``, ``[5]``: the pin's net
     - o21ai_1, buf_2
     - 1, 1
     - 49 to 58, 25 to 33
     - 6.3 to 7.4, 4.2 to 5.6
     - 2.8 to 3.4, 2.8 to 3.8
     - 0.436 to 0.469, 0.642 to 0.682
   * - the 6 ``A_BIST_EN`` ties (own after the ECO; before, the shared BIST tie of 8 pins)
     - tielo
     - 8 or 5, 1
     - 45 to 52, 27 to 33
     - 5.4 to 7.0, 3.6 to 5.9
     - 2.0 to 3.9, 2.0 to 4.0
     - 0.364 to 0.565, 0.535 to 0.716
   * - the 230 new ties
     - tiehi or tielo
     - 1
     - median 28.9, at most 40.3
     - at most 5.9
     - at most 4.8
     - median 0.382, at most 0.806

The ratio of a shortened net can rise while its coupling falls: ``reset_tree_L3_14_net`` couples 5.7 fF in place of
81.9 fF. ``u_lin_s.table``'s ``A_BIST_EN``, between ``A_ADDR[0]`` and ``A_WEN``, now has its own tie 26.7 um away,
coupling 0.545 of 3.6 fF (1.98 fF).

Run 62: sign-off of the ECO's layout, against release 1.2
---------------------------------------------------------

Run 62 is ``make grade-eco-signoff-level`` in the working build, on run 60's layout: the command passed 30 checks
and failed only the record check, since ``runs/signoff.csv`` had no row for the new level yet; every own check
passed. Release 1.2's column is release 1.3's run 54 (the kit's Liberty).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (run 54)
     - Release 1.4 (run 62)
   * - setup, func, slow corner
     - +0.149 ns (``u_product.sin_low[31]``)
     - +0.150 ns (the same endpoint)
   * - setup, shift, slow corner (recovery from ``rst_n``)
     - +3.440 ns
     - +3.006 ns
   * - hold, fast corner
     - +0.032 ns (``s_axis_tdata[52]``)
     - +0.028 ns (the same path)
   * - hold, slow corner
     - +0.171 ns
     - +0.174 ns
   * - hold into every memory input, fast corner (own check ``clock-tree``)
     - +0.085 ns (``bank_t1l`` ``A_DIN[46]``), tables +0.132 and +0.153 ns
     - +0.085 ns (the same pin), tables +0.134 and +0.153 ns
   * - accumulator loops at 6.25 ns (own check)
     - +0.545 ns
     - +0.545 ns
   * - core reset: buffers after the test mux
     - 6
     - 6 to 9
   * - core reset recovery, slow corner (own check; sign-off)
     - +3.198 ns, 2.045 ns from the synchronizer
     - +2.695 ns, 2.464 ns from the synchronizer (``u_pass.east_stage[122]``)
   * - core reset removal, fast corner (own check)
     - +0.643 ns, 0.563 ns from the synchronizer
     - +0.623 ns, 0.552 ns from the synchronizer
   * - clock tree: skew, insertion at the slow corner
     - 0.192, 1.467 ns
     - 0.192, 1.467 ns
   * - utilization (own check)
     - 653,594 um2, 53.85%, 2,926 um2 inside the room
     - 655,532 um2, 53.95%, 988 um2 inside the room (area table of the specification, "Release 1.4")
   * - cells added, resized, moved, removed (sign-off's [frozen] figures)
     - as released
     - 250 (230 ties, 16 reset buffers, 4 address buffers), 4, 0, 0
   * - nets rerouted (sign-off's figure; the ECO's own count; the DEFs compared)
     - as released
     - 321; 319 with changed wires, 250 of them new; 250 new and 70 with other routing in the DEF
   * - wire length, vias
     - 2,395,660 um, 297,889
     - 2,399,026 um, 298,148
   * - power, workload at the typical corner
     - 27.04 mW
     - 27.04 mW
   * - static IR drop, VDD and VSS
     - 0.171%, 0.092%
     - 0.171%, 0.092%
   * - DRC, LVS, antennas, routing
     - clean (590 rules)
     - clean (862 rules), LVS, antennas and routing clean
   * - Activ density (own check)
     - 35.26%
     - 35.26%
   * - frozen against release 1.2's DEF: logic, placement, clock tree, ports, pins, pin order, outline
     - not applicable
     - 0 changes each

The shift mode's slack at the slow corner is the recovery of the reset from ``rst_n`` through the test mux, and it
falls by the 3 extra buffers on the longest branch. The fast-corner hold of the input port path falls by 4 ps: its
cells are release 1.2's, and its input delay counts from the clock arrival of the reference register that sign-off takes for the
port, 0.570 ns at ``u_accum.u_f0_sum3.sum[9]`` against 0.573 ns at ``u_regs.g_step[7].ss_held[7]`` in release 1.2;
the clock tree's cells and places are unchanged, and the new wires and fill beside its nets moved that arrival by
3.7 ps. The flow's own final report, on one
nominal extraction of the filled layout in one mode, reads -0.025 ns of hold at the fast corner at
``u_accum.set_sum3[6]$_DFF_P_/SCD`` (release 1.2's final report: +0.039 ns on revision 0.1.3); sign-off reads that
scan path in its shift mode and finds no hold under +0.028 ns in either mode. That is the flow-to-sign-off spread of
the records (``runs/grade160_kit.rst``, run 49), not a miss of the layout.

What was not checked
--------------------

- The coupling ratio is a share of capacitance, not a noise analysis: no tool here computes the glitch on a quiet net
  from its aggressors' timing windows. The router's estimate is the figure the targets use, and it reads global
  routes.
- The runs beside a neighbour count only wires on the same layer with centre lines within 1 um; coupling to wires
  above and below is in the fF figures only.
- No gate-level simulation injects a glitch on a reset or tie net.
- The 76 shared BIST ties remain over the router's tie rule; they are listed, not mended, since their pins are read
  only while ``A_BIST_EN`` is high.

.. figure:: grade160_eco1_die.png
   :width: 700

   The ECO's cells on the die against release 1.2's DEF (``make grade-eco-picture``, run 60's layout): ties of their
   own along the memories' pin edges, the repair's reset buffers and the four address buffers; new and resized cells
   drawn at least 5 pixels wide.

.. figure:: grade160_eco1_table.png
   :width: 700

   The row below ``u_lin_s.table``'s address pins: ties, the four address buffers and a resized reset buffer at
   their true size.
