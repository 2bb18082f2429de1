The grade on the kit's cell Liberty
===================================

Release 1.2's grade was placed, clocked and repaired on the flow platform's cell Liberty (revision 0.1.3) and signed
off on the kit's (0.1.4). These runs tried to lay the grade out with revision 0.1.4 at every stage, from the same
synthesis, constraints, pins, reset tree and shared tie cells, within the room of 656,520 um2 of standard cells
(54.00%), and to fix the router's crosstalk estimate on the reset tree, the shared tie nets and the table address at
their cause. The specification asks for about 1,000 um2 of the room to be left before such a layout goes ahead. None
of the attempts met the area, the clock tree skew and the crosstalk fixes together, so release 1.2's layout stays the
grade, and its flow keeps revision 0.1.3.

Run 47: the clock tree under revision 0.1.4
-------------------------------------------

In run 23 (the grade with the kit's Liberty in the flow) the tree builder took buffers and built an 18,173 um2 tree,
where on revision 0.1.3 it takes mostly inverters. Neither tree log lists the cells that the builder characterized,
so the cause was found from the two Liberty files and from trees built on run 23's placement with ``make tree-trial``
(``flow/tree_trial.tcl``: the flow's tree stage up to the memory taps, with no repair).

The delay, slew and area tables of both revisions are equal. Revision 0.1.3 gives each input pin one capacitance,
and 0.1.4 a range whose maximum the timer takes on late paths: inverter inputs 9.9 to 15.5% higher at the slow
corner (``sg13g2_inv_2`` 5.45 to 6.08 fF), buffer inputs 4.5 to 6.5% higher and a scan flop's clock pin 6.3% higher.
The load at which an inverter's output slew reaches the 0.18 ns aim, divided by its own input capacitance, falls from
8.8 to 9.2 on 0.1.3 to 7.96 to 8.08 on 0.1.4. That is no more than a leaf of 8 clock pins, with nothing left for the
wire, while buffers keep a ratio of 11.6 to 27. On run 23's placement, revision 0.1.3 gives 888 inverters and
12,108 um2, and revision 0.1.4 with its ranges set to their nominal values gives the same tree cell for cell.

Trial trees on run 23's placement, at the slow corner with placement parasitics after the memory taps. Area counts
the 12 tap buffers. Skew is the spread of the register arrivals.

.. list-table::
   :header-rows: 1

   * - Trial (change to the flow's tree settings)
     - Cells
     - Area (um2)
     - Insertion (ns)
     - Skew (ns)
     - Register clock slew (ns), pins over 0.18
     - Memory advance (ns)
   * - default (as run 23)
     - 1,145
     - 18,173
     - 1.928 to 2.062
     - 0.134
     - 0.177, 0
     - 0.98 to 1.17
   * - inverters only
     - 1,220
     - 13,550
     - 1.852 to 1.982
     - 0.131
     - 0.307, 540
     - 0.84 to 1.23
   * - buffers only
     - 1,070
     - 16,663
     - 1.922 to 2.026
     - 0.104
     - 0.178, 0
     - 1.05 to 1.19
   * - inverters with ``sg13g2_buf_8`` and ``buf_16``
     - 1,186
     - 29,216
     - 1.527 to 1.678
     - 0.152
     - 0.128, 0
     - 0.79 to 1.07
   * - default, leaves of 7
     - 1,343
     - 16,805
     - 1.700 to 1.797
     - 0.096
     - 0.176, 0
     - 0.84 to 1.12
   * - default, slew aim 0.19 ns
     - 1,175
     - 14,860
     - 1.930 to 2.060
     - 0.130
     - 0.192, 12
     - 1.08 to 1.18
   * - buffers only, slew aim 0.19 ns
     - 1,105
     - 16,250
     - 1.647 to 1.810
     - 0.163
     - 0.186, 17
     - 0.96 to 1.07

On revision 0.1.3 the same placement gives inverters only with leaves of 8 (12,108 um2) and buffers only with leaves
of 7 (15,785 um2), so the builder's choice between the two turns on small changes under either revision. Buffers only
is the smallest tree that meets the slew aim with a skew near the builder's 0.10 ns bound, and it was taken for the
layouts below. Against the 13,870 um2 that run 23's other cells leave for a tree, it is 2,793 um2 over.

Run 48: recovery with real slack
--------------------------------

``repair_timing -recover_power 100`` sizes down cells off the critical paths until the setup slack comes to the
margin. In run 23 it was given 0.25 ns above a worst slack of +0.237 ns and changed nothing. On run 23's database
after the tree (kit's Liberty, placement parasitics, worst slack +0.237 ns):

.. list-table::
   :header-rows: 1

   * - Setup margin (ns)
     - Cells resized
     - Area (um2)
     - Worst setup slack after (ns)
   * - 0, 0.03, 0.10
     - 0
     - 657,036
     - +0.237
   * - 0.05
     - 514 (463 down)
     - 655,717 (-1,319)
     - +0.172
   * - 0.07
     - 533 (493 down)
     - 655,619 (-1,417)
     - +0.184

On run 42's global routes (worst slack +0.362 ns), a margin of 0.15 ns gave -1,586 um2 and +0.230 ns, and 0.20 or
0.25 ns changed nothing. The step takes back every move that leaves the slack under its aim, so the result does not
follow the margin smoothly, and it never sized down more than about 650 cells.

Hold from the sign-off corners
------------------------------

The flow's timer was compared with the sign-off command at the same endpoints (run 49, below). With revision 0.1.4
on both sides the fast corner's hold agrees within 7 ps on the ECO stage's parasitics, and within 10 ps on the input
port paths, so the 0.1 ns of extra hold repair that release 1.2 gives the scan inputs has no library cause left. The
estimate after the tree, where hold is repaired, reads the port paths' hold up to 0.085 ns better than the routed
layout (0.196 ns on average on the scan inputs, whose long wires it prices high), so the flow's hold margin of 0.1 ns
stays. Of the 241 cells on input port paths in release 1.2's layout, the sign-off's hold without each cell's own
delay shows that 189 are needed at zero margin (raw_in 137 of 144, s_axis 48 of 49, scan_in 4 of 4, apb 0 of 44),
and 52 (512 um2) are not. That estimate does not time the changed loads again, and it covers the functional mode.

Runs 42 to 46: layouts
----------------------

Each run laid the grade out from the same synthesis (its netlist equals release 1.2's byte for byte) with the kit's
Liberty at every stage, the buffers-only tree, recovery after the tree's repair with a 0.07 ns margin, and without
the scan inputs' extra hold repair.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Cells after the tree (um2)
     - Cells on global routes (um2)
     - Final
   * - 42
     - as above
     - 652,807
     - 656,276
     - 656,298 um2 (53.99%, 222 um2 inside the room); setup +0.252 ns and hold +0.088 ns by sign-off (``--only
       slack,electrical,clocks``, all pass); own clock-tree check FAIL, skew 0.256 ns at the slow corner over 0.22
       ns; crosstalk as release 1.2 (4 reset nets up to 0.69, 108 tie nets)
   * - 43
     - reset tree levels above the leaves sized for 0.15 ns at global placement, test enable ties of their own in
       the tie sharing, memory input buffers after the tree
     - 657,497 before recovery
     - not reached
     - stopped in the tree stage (the buffers read the halo from a variable that the stage does not have). The
       changed placement grew the tree to 18,120 um2 and the hold cells to 387
   * - 45
     - run 42's placement and tree; after the tree, reset tree levels above the leaves sized for 0.15 ns and test
       enable ties of their own; recovery again on the global routes (0.15 ns)
     - 653,130
     - 654,828
     - none: the ECO stage read -0.603 ns of setup at ``u_lin_l.table.macro/A_REN``, resized 7 cells, padded 160
       hold cells and could not place them (rows full of decap cells)
   * - 46
     - as run 45, the reset tree's upper levels of ``sg13g2_buf_16``, memory input buffers on the global routes
     - 653,643
     - 655,601
     - none: the ECO stage read -0.531 ns and stopped as in run 45

The global-route repair bought back most of what the recovery after the tree had given (run 42: +1,731 um2 of slew
repair and +1,738 um2 of timing and hold repair). Recovery on the global routes then sized down a path into the gamma
table's read enable that the global-route estimate read at +0.18 ns: on the extracted layout the registers' clock
arrives 0.32 ns later (2.211 against 1.893 ns) while the memory's tapped clock does not, and the sized-down nets
carry up to 50% more wire capacitance. Reset nets still read 0.63 to 0.67 of the supply with the upper levels at 0.15
ns or of ``sg13g2_buf_16``, and the router flags every shared tie cell that holds more than one memory pin, so a tie
cell for each such pin would take about 5,360 um2.

Run 42 against release 1.2
--------------------------

Run 42 is the only layout of these runs that reached GDS. Its sign-off (``--only slack,electrical,clocks``, all
pass) and own checks ran on its own parasitics. Power, the drop, DRC and LVS were not run on it.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (run 37, flow on 0.1.3)
     - Run 42 (flow on 0.1.4)
   * - setup, slow, func and shift
     - +0.149, +3.440 ns
     - +0.252, +3.312 ns
   * - hold, fast and slow
     - +0.032, +0.171 ns
     - +0.088, +0.280 ns
   * - accumulator loops (own check)
     - +0.545 ns
     - +0.566 ns
   * - utilization (rows in the specification's area table)
     - 53.85%, 653,594 um2
     - 53.99%, 656,298 um2
   * - clock insertion and skew, ``clk``, slow (own check)
     - 1.467, 0.192 ns
     - 1.948, 0.256 ns (over 0.22 ns)
   * - memory clock advance, slow
     - 0.74 to 0.94 ns
     - 1.06 to 1.33 ns
   * - core reset: buffers after the test mux, recovery (slow), removal (fast)
     - 6, +3.198, +0.643 ns
     - 5, +3.371, +0.595 ns
   * - cells placed (own picture's count, fill aside)
     - 39,120
     - 39,006
   * - clock slew, typical
     - 111 ps
     - 115 ps
   * - flow against sign-off, largest spread at slow setup and fast hold
     - 0.246 and 0.064 ns (flow on 0.1.3)
     - 0.149 and 0.066 ns
   * - power, drop, DRC, LVS
     - 27.04 mW, 0.171% and 0.092%, clean, clean
     - not run

On run 42, with revision 0.1.4 on both sides, the fast corner's hold agrees within 10 ps on the input ports, and the
largest fast-hold spread (0.066 ns) lies on output ports, where the flow's timer takes another reference register
for the port budget. Slow setup reads 0.086 ns low on average, the ECO stage's extraction.

.. figure:: grade160_kit_units.png
   :width: 600

   Run 42's layout, with the standard cells coloured by unit (``scripts/picture_units.py`` through ``make
   picture-units`` on run 42's DEF).

What limits the grade on revision 0.1.4
---------------------------------------

- The clock tree. A tree of inverters cannot meet the slew aim with revision 0.1.4's input ranges, and the
  buffers-only tree takes 16,663 um2 where release 1.2's takes 13,550 um2. Routed, its skew read 0.256 ns (run 42),
  and run 23's default tree 0.291 ns, against 0.22 ns.
- Area. Without any crosstalk fix run 42 ends 222 um2 inside the room, not the 1,000 um2 that the specification
  asks. Recovery cannot hold more, because the repair on the global routes takes it back, and recovery on the global
  routes breaks the memory input paths on the extracted layout.
- The flow's order at the ECO stage. The flow fills every free site with decap cells before detailed routing
  (``flow/decap.tcl``), so when its ECO stage (``flow/eco.tcl``) adds buffers, legalization finds no free site and
  the flow stops (runs 45 and 46). That is the order of the flow's steps, not a property of the library or the
  design: release 1.4's ECO takes the sites of fill and decap cells for its new cells (``runs/grade160_eco1.rst``). A
  later layout would let the ECO stage take decap sites in the same way, or leave it free sites by filling only part
  of the free rows with decap cells.

Release 1.2's layout therefore stays the grade. Its sign-off has read revision 0.1.4 since release 1.2, and its flow
keeps revision 0.1.3 as released.

Run 49: the flow's timing against sign-off
------------------------------------------

``make grade-timing-spread`` times release 1.2's final layout with the flow's timer on the ECO stage's parasitics
(nominal extraction scaled by 1.12 and 0.88), one session a mode and corner, and compares the 100 worst setup and 100
worst hold endpoints of each with the sign-off command's slack at the same endpoints (a ``--only slack`` run of
release 1.2's layout, DEF c9481ac9...). Largest spread, mean spread (flow less sign-off) and the two worst slacks, in
ns, functional mode (shift mode's hold is the same):

.. list-table::
   :header-rows: 1

   * - Mode, corner, check
     - Flow on revision 0.1.3, as the flow ran
     - Flow on revision 0.1.4
   * - slow setup
     - 0.246, +0.181; +0.342 against +0.149
     - 0.115, -0.083; +0.059 against +0.149
   * - slow hold
     - 0.113, +0.073; +0.271 against +0.171
     - 0.018, -0.002; +0.166 against +0.171
   * - fast setup
     - 0.092, +0.056
     - 0.010, +0.000
   * - fast hold
     - 0.064, +0.044; +0.087 against +0.032
     - 0.007, +0.001; +0.032 against +0.032
   * - shift, slow setup
     - 0.023, -0.002
     - 0.039, -0.019

The library revision is most of the spread: on the sign-off's own parasitics, revision 0.1.3 reads slow setup 0.256
ns high on average and revision 0.1.4 reads it exactly. With revision 0.1.4 only slow setup stays over the 30 ps aim.
The ECO stage's extraction, before fill, holds 4.5% more capacitance than the sign-off's (400.8 against 383.6 pF
nominal on run 23, the median net 8.9% more), which reads slow setup 0.07 to 0.12 ns low on both layouts. On run 23's
layout (flow on revision 0.1.4) the spreads are 0.119 ns at slow setup, 0.117 ns at slow hold and 0.069 ns at fast
hold, the last two on output ports, where the timer's reference register for the port budget differs. These are
correlation figures and no sign-off bar.
