Parasitics of the own timing checks
===================================

The project's loop-slack and clock-tree checks read the flow's SPEF (``6_final.spef``) at both corners. That file is
the flow's own extraction with the kit's nominal rules, while the sign-off command extracts the layout again and times
the slow corner with 1.12 times and the fast corner with 0.88 times the nominal wire capacitance. The loop figure of
the second exit criterion was therefore not that of the signed-off database, and both corners of the clock tree were
judged with the same nominal wires.

Both checks now read the command's own parasitics of the corner that they judge, from the command's folder of the
same ``make signoff`` run (``parasitics/slow_1p08V_125C.spef`` and ``parasitics/fast_1p32V_m40C.spef``). The command
writes the scale into each file's ``C_UNIT`` line (1.12 and 0.88 PF). A check fails when a SPEF is missing, when the
command's ``report.json`` does not list the final DEF's SHA-256 among its inputs, or when a driver with a load has no
parasitics. The 18 unread input bits have no wire in the command's SPEF and are counted apart.

Parasitics compared
-------------------

The command's SPEF of run 10 was compared net by net with the slow SPEF of the hand-off views and with the flow's
SPEF, all three of the final layout of run 8. The views' file is not the same as the command's, so the checks use
the command's file.

.. list-table::
   :header-rows: 1

   * - Net, slow corner
     - Command, run 10 (fF)
     - Views, ``depth_engine_slow.spef`` (fF)
   * - ``clk``
     - 67.80
     - 69.12
   * - ``pclk``
     - 23.84
     - 24.93
   * - ``scan_en``
     - 27.93
     - 28.42
   * - ``u_regs.derived_step[0]``
     - 9.57
     - 10.07
   * - ``u_accum.u_f0_sum6.sum[1]``
     - 9.23
     - 9.66
   * - ``u_product.operand6[1]``
     - 5.87
     - 6.44
   * - all nets
     - 360,959 (39,788 nets)
     - 374,133 (39,806 nets)

On the median net the views' capacitance is 1.066 times the command's, and single nets range from 0.32 to 3.2
times. The resistance agrees (median ratio 1.006). The flow's SPEF has the views' capacitance divided by exactly
1.12 and a sixth of the command's resistance on the median net (``clk``: 315 ohm against 557 ohm). The command's
totals equal its own figures in run 10 (``wire_capacitance_slow_1p08V_125C_pf`` 360.96, fast 283.61).

Before and after
----------------

Both checks were run on the final layout of run 8, before the change (commit d1d8363, the flow's SPEF) and after it
(the command's SPEF of run 10, copied into ``build/signoff/depth_engine/``), on 4 cores. The last column gives
the command's own figures of run 10 for comparison (mean register clock arrival, and skew as the command reports
it).

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
     - Command, run 10
   * - loops found, worst setup slack
     - 22, +0.948 ns (``u_f0_sum6``)
     - 22, +0.957 ns (``u_f0_sum6``)
     - not measured
   * - ``clk`` slow: insertion, skew
     - 1.748 ns, 0.182 ns
     - 1.823 ns, 0.173 ns
     - 1.823 ns, 0.173 ns
   * - ``pclk`` slow: insertion, skew
     - 0.525 ns, 0.009 ns
     - 0.535 ns, 0.010 ns
     - 0.535 ns
   * - ``clk`` fast: insertion, skew
     - 0.740 ns, 0.076 ns
     - 0.733 ns, 0.076 ns
     - 0.734 ns
   * - ``pclk`` fast: insertion, skew
     - 0.224 ns, 0.004 ns
     - 0.225 ns, 0.007 ns
     - 0.226 ns

Both checks pass before and after. After the change they print::

    loop_slack: PASS, 22 loops in u_accum, worst 0.957 ns, in build/final/depth_engine.def with build/signoff/depth_engine/parasitics/slow_1p08V_125C.spef
    clock_tree: PASS, skew at most 0.22 ns and insertion at most 2.2 ns for clk pclk at the slow and fast corners, ...

The clock arrivals now agree with the command's within a picosecond. The loop slack does not: with the same DEF,
constraints and SPEF, the own timing session gives the command's worst endpoint
(``u_regs.u_multiplier.lower[13]``) +0.689 ns where the command reports +0.977 ns, and the loop endpoint
``u_accum.u_f0_sum6.sum[26]`` +0.87 ns where the command reports +1.189 ns. Along the worst path the wire
capacitance is the same (9.57 fF on ``u_regs.derived_step[0]``), but the total load is 32.3 fF against the
command's 30.05 fF. The cause was not found. The own figures are the lower ones, so a pass of the own check is not
optimistic against sign-off.

Bad inputs
----------

Each changed check was seen to fail:

- ``make own-loop-slack SIGNOFF_SLOW_SPEF=.../missing.spef``: ``loop_slack: missing file ...``, FAIL, exit 1.
- ``make own-clock-tree SIGNOFF_FAST_SPEF=.../missing.spef``: ``clock_tree: missing file ...``, FAIL, exit 1.
- ``make own-checks`` of both checks with a folder that the command never wrote: both FAIL, ``own checks: FAIL``.
- A ``report.json`` whose DEF digest was changed: both FAIL with ``build/final/depth_engine.def is not the layout
  that ... judged``.
- The slow SPEF without the net ``u_regs.derived_step[0]``: both FAIL with ``no complete parasitics on
  u_regs.derived_step\[0\]$_DFFE_PP0P_/Q``.

The whole ``make signoff`` was not run again. The order of its recipe is unchanged: the command runs first and
writes its folder, and the own checks follow.
