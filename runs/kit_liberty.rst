Releases 1.0 and 1.1 on the kit's cell Liberty
==============================================

Releases 1.0 and 1.1 were laid out and signed off with the flow platform's copy of the cell Liberty (revision 0.1.3).
The chip is timed with the kit's revision 0.1.4, whose input pins have a capacitance range of which the timer takes
the maximum on late paths. Both released layouts were signed off whole on revision 0.1.4 with the release bars, in
working builds with configurations of their own (the released ones with ``signoff/depth_engine.kit_liberty.toml``
added) and an output folder each. Their DEFs are the released ones (5f748d1c... and db4c76e4...).

Runs 40 and 41
--------------

``signoff run ... --release --out build/signoff/k10`` and ``--out build/signoff/k11``, each followed by the own
checks on the same parasitics (``make signoff-level`` with those folders)::

    SIGNOFF FAIL depth_engine (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults
            fail setup_slack_ns: 0.67121, recorded as 0.94903 (within 0.145)
    SIGNOFF FAIL depth_engine-eco1 (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults
            fail setup_slack_ns: 0.57878, recorded as 0.75561 (within 0.145)

Every check passed but the record check, which compares the figures with ``runs/signoff.csv``, recorded on revision
0.1.3. The setup figure moved by 0.278 ns and 0.177 ns, more than the check's 2% of 7.27 ns. Every own check passed on
both layouts: loops +0.996 ns and +0.987 ns (the loop check read revision 0.1.4 before), scan flush, xcheck,
utilization, top metal, clock tree and density.

Both levels therefore sign off on revision 0.1.4 from release 1.3 on: the three levels include
``signoff/depth_engine.kit_liberty.toml`` (commit a869fb9). The layouts do not change, and ``make signoff`` still
checks their DEF digests.

Run 52: the record
------------------

``make signoff SIGNOFF_ARGS=--record`` ran once from a clean checkout of a869fb9 with an empty home folder and took
131 minutes. It rebuilt all three layouts with their released DEF digests (the grade's c9481ac9... as well) and wrote
``runs/signoff.csv``::

    build/final/depth_engine.def: OK
    SIGNOFF PASS depth_engine: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    signoff depth_engine: PASS, the command PASS, the own checks PASS
    build/eco1/final/depth_engine.def: OK
    SIGNOFF PASS depth_engine-eco1: 29 passed; not applicable: lock, rebuilt, levels, faults, record
    signoff depth_engine-eco1: PASS, the command PASS, the own checks PASS
    pins: PASS, 494 signal pins of build/eco1/final/depth_engine.def match flow/pins_release_1_1.tsv
    place gate: PASS, setup 0.054 ns at the slow corner, gate -0.31 ns
    SIGNOFF PASS depth_engine_160: 29 passed; not applicable: lock, rebuilt, levels, faults, record
    signoff depth_engine_160: PASS, the command PASS, the own checks PASS

The recorded figures moved for releases 1.0 and 1.1 to their revision 0.1.4 values, and for the grade from run 26's
layout to release 1.2's (setup +0.162 to +0.149 ns, hold +0.016 to +0.032 ns, 653,607 to 653,594 um2). The file was
committed as 070b83e.

Run 44: the same layouts on revision 0.1.3
------------------------------------------

For a comparison on the same command version and layouts, the released configurations ran ``--only
slack,electrical,clocks,power,ir`` (``build/signoff/p10``, ``p11``). Setup and power equal the release records
(+0.949 ns and 23.46 mW for release 1.0, +0.756 ns and 23.48 mW for release 1.1). The tables are written by
``scripts/revision_table.py`` from the two runs' reports, with the endpoint of each figure.

Release 1.0:

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision 0.1.3 (run 44)
     - Revision 0.1.4 (run 40)
   * - setup, func, slow
     - +0.949 ns (``u_regs.access_rdata[2]$_DFF_PP0_/D``)
     - +0.671 ns (``u_accum.set_sum6[25]$_DFF_P_/D``)
   * - setup, shift, slow
     - +1.468 ns (``u_accum.set_valid$_DFF_PP0_/RESET_B``)
     - +1.433 ns (``u_accum.set_valid$_DFF_PP0_/RESET_B``)
   * - hold, fast
     - +0.081 ns (``u_solver.g_cofactor[2].stored[14]$_SDFF_PP0_/SCD``)
     - +0.027 ns (``u_solver.g_cofactor[2].stored[14]$_SDFF_PP0_/SCD``)
   * - hold, slow
     - +0.270 ns (``u_solver.g_result[3].stored[35]$_DFF_P_/SCD``)
     - +0.177 ns (``u_solver.g_result[3].stored[35]$_DFF_P_/SCD``)
   * - recovery, slow
     - +1.248 ns (``u_accum.set_valid$_DFF_PP0_/RESET_B``)
     - +1.191 ns (``u_output.m_axis_tdata[9]$_DFF_PP0_/RESET_B``)
   * - removal, fast
     - +0.295 ns (``u_bridge.u_core_alive_sync.q$_DFF_PP0_/RESET_B``)
     - +0.283 ns (``u_bridge.u_core_alive_sync.q$_DFF_PP0_/RESET_B``)
   * - worst slew, slow
     - 0.3646 ns (``u_lin_s.table.macro/A_ADDR[5]``)
     - 0.3668 ns (``u_lin_s.table.macro/A_ADDR[5]``)
   * - worst capacitance, slow
     - 35.88 fF (``u_stack.bank_t0l.macro/A_DOUT[39]``)
     - 36.02 fF (``u_stack.bank_t0l.macro/A_DOUT[39]``)
   * - clock slew, typical
     - 96.24 ps
     - 100.5 ps
   * - power, workload
     - 23.46 mW
     - 23.71 mW
   * - IR drop, VDD
     - 0.1367 %
     - 0.1371 %
   * - IR drop, VSS
     - 0.09367 %
     - 0.094 %

Release 1.1:

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision 0.1.3 (run 44)
     - Revision 0.1.4 (run 41)
   * - setup, func, slow
     - +0.756 ns (``u_regs.access_rdata[2]$_DFF_PP0_/D``)
     - +0.579 ns (``u_regs.access_rdata[2]$_DFF_PP0_/D``)
   * - setup, shift, slow
     - +1.366 ns (``u_accum.set_valid$_DFF_PP0_/RESET_B``)
     - +1.331 ns (``u_accum.set_valid$_DFF_PP0_/RESET_B``)
   * - hold, fast
     - +0.081 ns (``u_solver.g_cofactor[2].stored[14]$_SDFF_PP0_/SCD``)
     - +0.028 ns (``u_solver.g_cofactor[2].stored[14]$_SDFF_PP0_/SCD``)
   * - hold, slow
     - +0.271 ns (``u_solver.g_result[3].stored[35]$_DFF_P_/SCD``)
     - +0.177 ns (``u_solver.g_result[3].stored[35]$_DFF_P_/SCD``)
   * - recovery, slow
     - +1.112 ns (``u_accum.set_valid$_DFF_PP0_/RESET_B``)
     - +1.054 ns (``u_output.m_axis_tdata[9]$_DFF_PP0_/RESET_B``)
   * - removal, fast
     - +0.295 ns (``u_bridge.u_core_alive_sync.q$_DFF_PP0_/RESET_B``)
     - +0.283 ns (``u_bridge.u_core_alive_sync.q$_DFF_PP0_/RESET_B``)
   * - worst slew, slow
     - 0.3646 ns (``u_lin_s.table.macro/A_ADDR[5]``)
     - 0.3668 ns (``u_lin_s.table.macro/A_ADDR[5]``)
   * - worst capacitance, slow
     - 35.88 fF (``u_stack.bank_t0l.macro/A_DOUT[39]``)
     - 36.02 fF (``u_stack.bank_t0l.macro/A_DOUT[39]``)
   * - clock slew, typical
     - 96.24 ps
     - 100.5 ps
   * - power, workload
     - 23.48 mW
     - 23.73 mW
   * - IR drop, VDD
     - 0.1367 %
     - 0.1371 %
   * - IR drop, VSS
     - 0.09375 %
     - 0.094 %

The fast corner's hold falls by 54 ps on the same scan input path, to +0.027 ns and +0.028 ns. Recovery and removal,
slews, capacitances and the drop move by a few percent at most. The releases' own records keep their revision 0.1.3
figures.
