Release 1.2: the 160 MHz grade
==============================

Release 1.2 lays out release 1.1's patched sources afresh with ``clk`` at 6.25 ns, in ``build/grade160``, with the
outline and every pin of release 1.1. Runs 19 to 26 decided its flow. Timing by the flow is that of its own reports at
the slow corner (setup) and the fast corner (hold), with the flow's estimated or extracted wires. Sign-off figures are
those of ``depth_engine_160``.

Run 19: the loop check against the command
------------------------------------------

On release 1.0's layout the own loop check read +0.996 ns at 7.27 ns on ``u_accum.u_f1_sum6``, where the command read
about 0.3 ns more on the same paths. Sessions that changed one input at a time on that path (``sum[2]`` to
``sum[26]``) found a single cause, the cell Liberty. The loop check reads the kit's ``sg13g2_stdcell_slow_1p08V_125C``
(revision 0.1.4), and the command and the flow read the platform's copy (revision 0.1.3). The DEF against the
command's database, the order of SDC and SPEF, and ``clock_tree_built`` changed nothing.

.. list-table:: Worst loop path of release 1.0 at 7.27 ns (ns)
   :header-rows: 1

   * - Step
     - Loop check (0.1.4)
     - Command (0.1.3)
   * - launch clock at ``sum[2]/CLK``
     - 1.9445
     - 1.9006
   * - data path, 31 cells
     - 5.6645
     - 5.3686
   * - capture clock at ``sum[26]/CLK``
     - 8.9478
     - 8.9954
   * - pessimism credit
     - +0.2026
     - +0.1413
   * - setup
     - 0.3300
     - 0.3279
   * - slack
     - +0.9913
     - +1.3195

Revision 0.1.4 gives 392 of the 412 input pin capacitances a range (median spread 19%), and the timer takes the
maximum on late paths, so each stage of the path carries 7 to 12% more load. Revision 0.1.3 with only 0.1.4's pin
capacitances gives +0.9914 ns, and with only its delay tables +1.3195 ns. With revision 0.1.3 the loop session
matches the command at all 675 accumulator endpoints of both releases. At 6.25 ns the worst loop of release 1.0's
layout reads -0.029 ns by the loop check and +0.300 ns with the command's library. The loop check's figure is the
stricter and stays the loop target. The grade's sign-off reads the kit's Liberty at all three corners, so that its
figures and the loop check's are one.

Run 20: trial synthesis at 6.25 ns
----------------------------------

Synthesis of release 1.1's patched sources against ``constraints/func_160.sdc`` gave 33,630 cells, 5,335 registers
and 913,050.8 um2 with the macros (530,674 um2 of cells before scan), 4,140 um2 more than the same sources at 7.27 ns.
Its estimate met 6.25 ns by 0.11 ns, on ``u_bridge.access_addr[9]`` to ``u_regs.access_rdata[18]``, where the count
now sits inside the read multiplexer.

Runs 21 to 24: area
-------------------

.. list-table:: Grade layouts by the flow
   :header-rows: 1

   * - Run
     - Change
     - Setup, placed / final (ns)
     - Hold, fast (ns)
     - Cells (um2)
     - Utilization
   * - 21
     - released flow settings, platform Liberty
     - +0.055 / +0.551
     - +0.092
     - 660,073
     - 54.18%
   * - 22
     - kit Liberty in the flow, tie cells shared, reset tree
     - +0.028 / +0.154
     - +0.094
     - 661,300
     - 54.25%
   * - 23
     - as run 22, shared tie cells dont_touch
     - +0.028 / +0.270
     - +0.081
     - 660,823
     - 54.22%
   * - 24
     - platform Liberty in the flow, tie cells shared, reset tree
     - +0.054 / +0.424
     - +0.099
     - 653,607
     - 53.85%

Run 21 missed the room of 656,520 um2 by 3,553 um2. Its cells by kind (``make grade-buffer-census``) showed 1,471 tie
cells (10,676 um2), 852 of them one for each tied BIST and delay pin of the memories, a clock tree of 13,260 um2 and
4,168 um2 of hold cells, 249 of them on input port paths.

Run 22 shared the memories' tie cells (852 to 114) and built the core reset tree after global placement. It also read
the kit's Liberty in the flow, so that the flow repaired against the same library as the loop check. The repair split
the shared tie cells again, so that 1,466 were left. With that Liberty the tree builder chose buffers instead of
inverters (1,151 cells, 16,397 um2), and repair grew. Run 23 kept the shared tie cells as dont_touch (5,276 um2), but
its clock tree took 18,173 um2. A tree of inverters alone, tried at the clock tree step of a copy, could meet the slew
and load limits only when built for 2.6 times them, and was dropped. A power recovery step after the tree
(``repair_timing -recover_power`` with a 0.25 ns setup margin) changed no cell, because the worst slack (+0.237 ns) lay
below the margin, and was dropped as well.

Run 24 read the platform's Liberty in the flow again, as releases 1.0 and 1.1 do, and kept the shared tie cells and the
reset tree. Its clock tree has 10 levels with a gate and 1,162 cells, mostly inverters (13,550 um2), and the cells take
653,607 um2 (53.85%), 2,913 um2 inside the room.

.. list-table:: Cells by kind (um2)
   :header-rows: 1

   * - Kind
     - Run 21
     - Run 23
     - Run 24
   * - scan flops
     - 339,197
     - 339,153
     - 339,039
   * - logic
     - 243,186
     - 243,619
     - 242,244
   * - other buffers and inverters (the reset tree among them)
     - 49,577
     - 50,417
     - 49,270
   * - clock tree
     - 13,260
     - 18,173
     - 13,550
   * - tie cells
     - 10,676
     - 5,276
     - 5,320
   * - hold cells
     - 4,168
     - 4,184
     - 4,179
   * - total
     - 660,073
     - 660,823
     - 653,607

The reset tree (``flow/reset_tree.tcl``) took the 252 buffers that placement had put on the core reset's release and
built 1, 3, 21 and 166 buffers (1,665.6 um2) to the 1,324 ``RESET_B`` pins and 2 other pins, 4 tree levels and one
repeater that repair added between the mux and the root. Without dont_touch on the tree, repair rebuilt chains of up
to 22 buffers in a trial of the tree script.

Run 24's tree is shallower than run 21's (latency 1.349 to 1.439 ns against 1.764 to 1.884 ns at the tree step, skew
90.7 ps). The memories are tapped at the ``clk`` port, so their advance fell from about 1.0 ns to 0.59 to 0.89 ns at
the slow corner, and hold repair put 86 delay cells on memory inputs. The memory read paths keep their slack, as the
sign-off below shows.

Run 25: sign-off of run 23's layout
-----------------------------------

``depth_engine_160`` on run 23's layout, with the kit's Liberty, passed 30 checks. The record check failed, because
``runs/signoff.csv`` had no row for the level yet. Setup was +0.298 ns (slow), hold +0.046 ns (fast, ``scan_in[6]``),
core reset recovery +3.281 ns. The own checks: loop-slack PASS (worst +0.781 ns), scan-flush, xcheck and top-metal
PASS, utilization FAIL (54.22%), clock-tree FAIL (skew 0.291 ns at the slow corner, over 0.22 ns, from a solver
multiplier register to ``u_fusion.fused_step[0]``). The layout was set aside for run 24's.

Run 26: sign-off of run 24's layout
-----------------------------------

``make grade-signoff-level SIGNOFF_ARGS=--record`` on run 24's layout (commit 3e3e61a's files) took 27 minutes::

    SIGNOFF PASS depth_engine_160: 30 passed; not applicable: rebuilt, levels, faults, record
    loop-slack PASS: loop_slack: PASS, 22 loops in u_accum, worst 0.500 ns
    scan-flush PASS, xcheck PASS, utilization PASS, top-metal PASS, clock-tree PASS
    density PASS: density: PASS, 37 rules ran, broken only TM2.c
    signoff depth_engine_160: PASS, the command PASS, the own checks PASS

Setup was +0.162 ns at the slow corner (``u_product.sin_weighted[2]`` to ``u_product.sin_low[31]``), hold +0.016
ns at the fast corner (``scan_in[5]`` to a scan input in the functional mode) and +0.171 ns at the slow corner. The
flow's own final figure for the same layout was +0.424 ns, since the flow reads the platform's Liberty. The loop
check and the command now read one library. The loop check's worst loop, ``u_accum.u_f0_sum5``, reads +0.500 ns.

The hand-off views of this layout were then written and read back (``make grade-view-files grade-views-check``).
Seven of the eight comparisons passed, and one failed::

    views check slow func driver: PASS, worst -48.8 ps at scan_in[6] setup (tolerance 50 ps)
    views check slow shift ramp: FAIL, worst +17.5 ps at scan_out[7] setup (tolerance 10 ps)

The scan ports' buffers stood by the chain ends, not by the pins in the east part of the south edge:
``scan_in[6]``'s input buffer 1.45 mm from its pin, so that the chip's driver drove the whole wire, and a
``sg13g2_buf_1`` 1.24 mm from ``scan_out[7]``. The views lump such a wire into a pin load, so they timed these ports 49
and 17.5 ps away from flat timing. Run 27, ``make release SIGNOFF_ARGS=--release`` from a clean checkout of 3e3e61a,
had started and was stopped by hand during release 1.0's sign-off, since it would have failed at the same check.

Runs 28 to 38: the scan port buffers
------------------------------------

Run 28 moved each scan input buffer to its pin and gave every scan port buffer ``sg13g2_buf_4`` after the clock tree
(``flow/grade160_post_cts.tcl``). ``scan_in[6]`` then read back within 6.5 ps, but ``scan_out[7]`` still differed by
18.2 ps with an ideal ramp at the slow corner in shift mode. Its buffer, now ``sg13g2_buf_4``, still stood by the
chain end and drove 194 fF of wire to the pin with a 0.35 ns slew::

    port_buffer10489/X (sg13g2_buf_4)   cap 0.1942   slew 0.3185   1.5914
    scan_out[7] (out)                                slew 0.3527   1.6752

Run 29 (``make release`` from a clean checkout of 7b1736a) and run 30 (the sign-off of run 28's layout) were stopped
by hand. Run 31 moves every scan port buffer to its pin, so that the long scan wires lie inside the block, where the
views time them as flat timing does. All eight comparisons then passed::

    views check slow func driver: PASS, worst -6.6 ps at apb_pready setup (tolerance 50 ps)
    views check slow func ramp: PASS, worst -3.7 ps at apb_psel setup (tolerance 10 ps)
    views check slow shift driver: PASS, worst +8.4 ps at scan_out[1] hold (tolerance 50 ps)
    views check slow shift ramp: PASS, worst +7.0 ps at scan_out[1] hold (tolerance 10 ps)
    views check fast func driver: PASS, worst -3.9 ps at apb_pready setup (tolerance 50 ps)
    views check fast func ramp: PASS, worst -2.3 ps at apb_psel setup (tolerance 10 ps)
    views check fast shift driver: PASS, worst -4.4 ps at scan_out[5] setup (tolerance 50 ps)
    views check fast shift ramp: PASS, worst -2.3 ps at apb_psel setup (tolerance 10 ps)
    lef: compared with build/eco1/final/depth_engine.lef, 496 pins there
    lef: PASS, 494 signal pins, 1781.28 x 1115.1 um, 0 timing views, 0 faults

Run 32, the sign-off of run 31's layout, then failed on one hold path at the fast corner, in both modes::

    SIGNOFF FAIL depth_engine_160 (not signed off): 29 passed; failed: slack
    fail hold/func/fast_1p32V_m40C: -0.019268 ns (at least 0), scan_in[5] to u_accum.set_sum3[6]$_DFF_P_/SCD
    fail hold/shift/fast_1p32V_m40C: -0.019268 ns (at least 0), scan_in[5] to u_accum.set_sum3[6]$_DFF_P_/SCD

The input buffer of ``scan_in[5]``, now ``sg13g2_buf_4`` at its pin, drove the long wire to the chain's first flop
faster than the chip's driver had (+0.016 ns in run 26). The flow's last hold repair read +0.075 ns there with the
platform's Liberty. Run 33, ``make release SIGNOFF_ARGS=--release`` from a clean checkout of 43fbf42, was stopped by
hand after releases 1.0 and 1.1 had passed (below), since the grade would have failed the same way.

Run 34 moved only the scan output buffers and left the input buffers where placement put them, as in run 24. A sign-off
of the timing groups alone (``--only slack,electrical,clocks,parasitics``, run 35) still missed hold there by 6.8 ps::

    fail hold/func/fast_1p32V_m40C: -0.006785 ns (at least 0), scan_in[5] to u_accum.set_sum3[6]$_DFF_P_/SCD

The flow reads hold on the scan inputs' paths about 0.09 ns more optimistically than sign-off, which reads the kit's
Liberty with its smaller minimum pin capacitances. The other port paths have more room at sign-off (``s_axis_tdata``
+0.025 ns, ``apb_pwdata`` +0.057 ns). Run 36 keeps run 34's change and makes the scan inputs' minimum delay 0.1 ns
earlier for the rest of the flow after the clock tree, so that hold repair pads them by that much more (2 cells). The
timing groups of sign-off then passed (run 38)::

    PASS  slack        39 of 39 items passed, 62 s
    PASS  clocks       16 of 16 items passed, 158 s
    figures: period_ns=6.25 setup_slack_ns=0.14936 hold_slack_ns=0.031573

and so did the views and the abstract::

    views check slow func driver: PASS, worst +35.5 ps at scan_in[6] hold (tolerance 50 ps)
    views check slow shift ramp: PASS, worst +6.7 ps at scan_out[1] hold (tolerance 10 ps)
    views check: PASS
    lef: compared with build/eco1/final/depth_engine.lef, 496 pins there
    lef: PASS, 494 signal pins, 1781.28 x 1115.1 um, 0 timing views, 0 faults

Run 36 is the layout of release 1.2. Its cells take 653,594 um2 (53.85%). The worst ``clk`` path at each step, by the
flow's own reports (slow corner, the platform's Liberty):

.. list-table::
   :header-rows: 1

   * - Step
     - Setup (ns)
     - Worst endpoint
     - What follows
   * - placement, ideal clocks
     - +0.054
     - ``u_stack.g_access[3].capture_word[41]``, a stack read
     - the memory taps of the clock tree give the read 0.7 to 0.9 ns
   * - clock tree
     - +0.361
     - ``u_solver.g_multiplier[1].u_multiplier.partial_high[25]``
     - repair at global route
   * - global route
     - +0.578
     - ``u_cordic0.z[19]``, a CORDIC iteration
     - detailed routing
   * - final
     - +0.406
     - ``u_product.sin_low[31]``, the product stage
     - the sign-off reads the kit's Liberty: +0.149 ns (run 38)

The placement gate passed at +0.054 ns against -0.31 ns, and the loop check on the placed design read +0.721 ns
(``make grade-place-gate``; runs 24 to 36 share the placement, since the changes come after the clock tree). The ECO
stage found nothing to repair (hold +0.012 ns at the fast corner by its own extraction, with the earlier scan input
delay), and the router and antenna checks were clean.

Run 37: release 1.2
-------------------

.. figure:: grade160_units.png
   :width: 600

   The layout of release 1.2 (run 36, rebuilt byte for byte by run 37), with the standard cells coloured by unit
   (``make grade-picture-units``).

``make release SIGNOFF_ARGS=--release`` from a clean checkout of 4b7d8c2 built run 36's layout again byte for byte
and gave SIGNOFF PASS with the release bars on all three levels, with every own check and the three hand-off folders
(record "Release 1.2"). Its grade figures: setup +0.149 ns (slow, ``u_product.sin_low[31]``), hold +0.032 ns (fast,
``s_axis_tdata[52]``) and +0.171 ns (slow), loops +0.545 ns, ``clk`` skew 0.192 ns and insertion 1.467 ns, the worst
memory input hold +0.085 ns at the fast corner (``bank_t1l``), 27.04 mW, drop 0.171% (VDD).
