Release 1.3
===========

Release 1.3 of ``depth_engine`` is commit 070b83e. It keeps the layouts of releases 1.0, 1.1 and 1.2 and signs off
all three on the kit's cell Liberty (revision 0.1.4), the revision with which the chip is timed and from which the
hand-off views were always built. The commit was cloned into an empty folder, and ``make release
SIGNOFF_ARGS=--release`` ran there with an empty home folder (run 54): release 1.0 from synthesis to GDS with its
recorded DEF digest, release 1.1's ECO with its digest, the pin table against release 1.1's DEF, the grade's
synthesis, placement gate and layout with release 1.2's digest, the whole sign-off command with its release bars on
all three levels, every own check, the read-back of the views of all three releases, the checks on their abstracts,
the comparison of the grade's abstract with release 1.1's, the loop checks, three hand-off folders, the router's
crosstalk estimates of all three layouts, the grade's flow-to-sign-off spread and the power report. It took 119
minutes. The three final DEFs are those of their releases: 5f748d1c..., db4c76e4... and c9481ac9...

Before it, ``make signoff SIGNOFF_ARGS=--record`` ran once from a clean checkout of a869fb9 (run 52), whose
configurations first read revision 0.1.4 on all three levels, and ``runs/signoff.csv`` holds its figures: SIGNOFF PASS
on all three levels (28, 29 and 29 checks with the record check left out), every own check PASS.

The verdict lines of run 54::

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
    SIGNOFF PASS depth_engine_160: 30 passed; not applicable: lock, rebuilt, levels, faults
    signoff depth_engine_160: PASS, the command PASS, the own checks PASS
    loop-slack PASS (each level): worst 0.996 ns, 0.987 ns, 0.545 ns
    views check: PASS (each level)
    lef: PASS, 494 signal pins, 1781.28 x 1115.1 um, 4 timing views, 0 faults (each level)
    lef: compared with build/eco1/final/depth_engine.lef, 496 pins there ... PASS
    handoff: PASS, 11 files listed in build/handoff/manifest.txt (and build/handoff_eco1, build/handoff_160)
    summary: reset 923 nets, 0 over, worst within; tie 1456 nets, 0 over 1 pins of blocks; memory 1174 pins, 3 over the slew aim, worst 0.380 ns at u_lin_s.table.macro/A_ADDR[5]
    summary: reset 927 nets, 0 over, worst within; tie 1456 nets, 0 over 1 pins of blocks; memory 1174 pins, 3 over the slew aim, worst 0.380 ns at u_lin_s.table.macro/A_ADDR[5]
    summary: reset 827 nets, 3 over, worst 0.68; tie 733 nets, 108 over 1 pins of blocks; memory 1174 pins, 4 over the slew aim, worst 0.416 ns at u_lin_s.table.macro/A_ADDR[5]
    6 of 8 comparisons over 30 ps (flow cells platform), 2 of 8 comparisons over 30 ps (flow cells kit)
    POWER BREAKDOWN PASS (each level), MEMORY POWER PASS

The lock check is not applicable in a clean checkout, which has no locked copy beside it, and LOCK PASS was given by
``signoff lock`` in the working tree.

Figures
-------

Every level on the kit's cell Liberty, from run 54, against the same layouts' figures on revision 0.1.3 (releases
1.0 and 1.1 from run 44, which equal their release records; release 1.2 was signed off on revision 0.1.4 from the
start).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0, 0.1.3 (run 44)
     - Release 1.0, 0.1.4
     - Release 1.1, 0.1.3 (run 44)
     - Release 1.1, 0.1.4
     - Release 1.2, 0.1.4
   * - setup, func, slow
     - +0.949 ns (``u_regs.access_rdata[2]$_DFF_PP0_/D``)
     - +0.671 ns (``u_accum.set_sum6[25]$_DFF_P_/D``)
     - +0.756 ns (``u_regs.access_rdata[2]$_DFF_PP0_/D``)
     - +0.579 ns (``u_regs.access_rdata[2]$_DFF_PP0_/D``)
     - +0.149 ns (``u_product.sin_low[31]$_DFF_P_/D``)
   * - setup, shift, slow
     - +1.468 ns (``u_accum.set_valid$_DFF_PP0_/RESET_B``)
     - +1.433 ns (``u_accum.set_valid$_DFF_PP0_/RESET_B``)
     - +1.366 ns (``u_accum.set_valid$_DFF_PP0_/RESET_B``)
     - +1.331 ns (``u_accum.set_valid$_DFF_PP0_/RESET_B``)
     - +3.440 ns (``u_regs.g_step[4].sin_held[11]$_DFF_PP0_/RESET_B``)
   * - hold, fast
     - +0.081 ns (``u_solver.g_cofactor[2].stored[14]$_SDFF_PP0_/SCD``)
     - +0.027 ns (``u_solver.g_cofactor[2].stored[14]$_SDFF_PP0_/SCD``)
     - +0.081 ns (``u_solver.g_cofactor[2].stored[14]$_SDFF_PP0_/SCD``)
     - +0.028 ns (``u_solver.g_cofactor[2].stored[14]$_SDFF_PP0_/SCD``)
     - +0.032 ns (``u_input.beat_samples[40]$_DFF_P_/D``)
   * - hold, slow
     - +0.270 ns (``u_solver.g_result[3].stored[35]$_DFF_P_/SCD``)
     - +0.177 ns (``u_solver.g_result[3].stored[35]$_DFF_P_/SCD``)
     - +0.271 ns (``u_solver.g_result[3].stored[35]$_DFF_P_/SCD``)
     - +0.177 ns (``u_solver.g_result[3].stored[35]$_DFF_P_/SCD``)
     - +0.171 ns (``u_input.beat_samples[37]$_DFF_P_/D``)
   * - recovery, slow
     - +1.248 ns (``u_accum.set_valid$_DFF_PP0_/RESET_B``)
     - +1.191 ns (``u_output.m_axis_tdata[9]$_DFF_PP0_/RESET_B``)
     - +1.112 ns (``u_accum.set_valid$_DFF_PP0_/RESET_B``)
     - +1.054 ns (``u_output.m_axis_tdata[9]$_DFF_PP0_/RESET_B``)
     - +3.198 ns (``u_regs.g_step[4].sin_held[11]$_DFF_PP0_/RESET_B``)
   * - removal, fast
     - +0.295 ns (``u_bridge.u_core_alive_sync.q$_DFF_PP0_/RESET_B``)
     - +0.283 ns (``u_bridge.u_core_alive_sync.q$_DFF_PP0_/RESET_B``)
     - +0.295 ns (``u_bridge.u_core_alive_sync.q$_DFF_PP0_/RESET_B``)
     - +0.283 ns (``u_bridge.u_core_alive_sync.q$_DFF_PP0_/RESET_B``)
     - +0.308 ns (``u_bridge.apb_prdata[14]$_DFF_PP0_/RESET_B``)
   * - worst slew, slow
     - 0.3646 ns (``u_lin_s.table.macro/A_ADDR[5]``)
     - 0.3668 ns (``u_lin_s.table.macro/A_ADDR[5]``)
     - 0.3646 ns (``u_lin_s.table.macro/A_ADDR[5]``)
     - 0.3668 ns (``u_lin_s.table.macro/A_ADDR[5]``)
     - 0.3909 ns (``u_lin_s.table.macro/A_ADDR[5]``)
   * - worst capacitance, slow
     - 35.88 fF (``u_stack.bank_t0l.macro/A_DOUT[39]``)
     - 36.02 fF (``u_stack.bank_t0l.macro/A_DOUT[39]``)
     - 35.88 fF (``u_stack.bank_t0l.macro/A_DOUT[39]``)
     - 36.02 fF (``u_stack.bank_t0l.macro/A_DOUT[39]``)
     - 9.269 fF (``u_lin_l.table.macro/A_DOUT[1]``)
   * - clock slew, typical
     - 96.24 ps
     - 100.5 ps
     - 96.24 ps
     - 100.5 ps
     - 111.2 ps
   * - power, workload
     - 23.46 mW
     - 23.71 mW
     - 23.48 mW
     - 23.73 mW
     - 27.04 mW
   * - IR drop, VDD
     - 0.1367 %
     - 0.1371 %
     - 0.1367 %
     - 0.1371 %
     - 0.1711 %
   * - IR drop, VSS
     - 0.09367 %
     - 0.094 %
     - 0.09375 %
     - 0.094 %
     - 0.09175 %

Power by kind and unit, the memories' power from their access counts and the cause of the command's undercount are in
the record "Power by unit and kind, and the memories' power". The router's crosstalk estimates of the three layouts
are in the record "Crosstalk estimates of the released layouts", and the grade's flow against its sign-off at the
worst endpoints in the record "The grade on the kit's cell Liberty" (run 49), which run 54 gave again.

The grade's layout
------------------

The grade laid out with revision 0.1.4 at every stage of the flow was set aside (runs 42 to 48, record "The grade on
the kit's cell Liberty"). Its best layout, run 42, left 222 um2 of the room with no crosstalk fix and read 0.256 ns of
clock tree skew against 0.22 ns. Release 1.2's layout stays the grade, with its flow on revision 0.1.3, and ``make
signoff`` now holds its DEF to release 1.2's digest (``signoff/release_1_2.sha256``).

What was not checked
--------------------

- DRC at a release runs the kit's main rules. The extra rules last ran on release 1.2's GDS in run 39.
- The bench's runs take over 40 s (45 s to 53 s), after which the command notes that gatesim and mutants slow down.
- The layouts were repaired on revision 0.1.3 and are signed off on 0.1.4; no layout was repaired on 0.1.4.
- The crosstalk figures are the router's estimate on global routes, not a noise analysis of the extracted layout,
  and no check bounds them.
- The memories' power from access counts is an estimate at the typical corner; it leaves out the macros' other pin
  energies (0.18 mW) and glitch power, as the command does.
- The fast corner's hold of releases 1.0 and 1.1 on revision 0.1.4 is +0.027 and +0.028 ns, on the same scan input
  path as before (+0.081 ns on 0.1.3). No repair was made, since it changes the released DEFs.
