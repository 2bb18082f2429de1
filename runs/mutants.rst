Mutant survivors of run 10
==========================

The sign-off command's mutant check in run 10 (8590397, clean checkout) caught 27 of the 30 mutants drawn over all
modules and 19 of the 20 drawn in control logic. Four survived. One of them changes output words and is now caught by
a new vector case. The other three change nothing at the ports in either mode of the specification, for the reasons
given below.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Module and place
     - Mutation
     - Outcome
   * - 12 (all)
     - ``linearizer`` (``u_lin_l``), ``rtl/linearizer.sv:74``
     - ``valid_scaled`` stuck at 1
     - equivalent
   * - 23 (all)
     - ``solver`` (``u_solver.g_multiplier[1]``), ``rtl/solver.sv:517``
     - bit 1 of ``product[1]`` stuck at 0 in the cofactor difference ``held - product``
     - caught by ``+test=steps +seed=1`` (case ``cofactor``)
   * - 33 (all)
     - ``solver`` (``u_solver``), ``rtl/solver.sv:369``
     - ``full_step >= 4'(PHASE)`` stuck at 1 in ``product_issue``
     - equivalent
   * - 98 (control)
     - ``clock_gate`` (``u_solver.u_measure_gate``), ``rtl/clock_gate.sv:13``
     - ``force_open`` stuck at 0
     - equivalent at the RTL ports, caught on the stitched netlist by the scan flush

Cofactor cut
------------

Mutant 23 clears bit 1 of the second product of cofactor ``C02``, ``P(m02, m11)``, before the subtraction. Where that
bit is set, the difference grows by 2, and the cut (``>> 17``) changes only when the difference lies one or two units
below a multiple of 2^17. No word of the earlier cases depended on such a difference.

The new case ``cofactor`` (``tests/cases/generate.py``) writes step constants and weights for which each of the six
cofactors has weight patterns with the difference one or two units below a multiple of 2^17 (4, 2, 2, 3, 2 and 3
patterns for ``C00`` to ``C22``). Each pattern is given to ``f1`` in three pixels whose word would change if the cut
rounded that cofactor up, and ordinary fringes fill the rest of the tile. The expected words come from the reference
model. The bench already has the twelve runs that the sign-off command allows, so the ``steps`` run streams the new
case after its own tile, once the engine is idle. The case writes every configuration register for that reason.

With the mutation applied to a scratch copy of the RTL, the ``steps`` run failed in Verilator and in the simulator
on the three words that hold the ``C02`` edge pattern with bit 1 of the product set::

    error at 242384.148 ns: word 46 (tile 0 pixel 46): expected 0x0e429910 ... seen 0x0e429908
    error at 242616.788 ns: word 48 (tile 0 pixel 48): expected 0x14e3a38d ... seen 0x14e3a38b
    error at 242849.428 ns: word 50 (tile 0 pixel 50): expected 0x13a5f7aa ... seen 0x13a5f7af
    BENCH FAIL (3 errors)

On the unchanged RTL the run gave BENCH PASS in both.

Equivalent mutants
------------------

Mutant 12 makes the long lane's ``scaled`` register load on every edge. Its input is a function of the partial
product registers alone. The fusion unit reads ``scaled_l`` only on the edge after a load that ``valid_scaled``
enables, because every sample enters while the engine is busy. Both designs load the same value on that edge, so the
fusion unit sees the same intensity. In shift mode ``scan_en`` opens the gate in both designs.

Mutant 33 adds product issues during the four cofactor steps of a full window. There ``multiplier_load`` is already
high and the operand multiplexer gives the cofactor operands priority. The added issues carry ``product_step`` values
of 12 to 15 (``full_step - 4`` in four bits), and the result registers, ``results_done`` and the tag register decode
only the steps 0 to 3. No register changes with the three multipliers that the design is built with.

Mutant 98 keeps the measure gate closed during a core reset and in shift mode. The gate clocks only ``det_small`` and
``tag_result``, which have no reset. Each is loaded on ``results_done`` and read one cycle later on
``results_measured``, so the values that the open gate loads during a reset are never read. The RTL has no scan path
(``scan_out`` is 0 AND ``scan_en``), so nothing at its ports changes in shift mode either. The fault is real on the
stitched netlist, where the five flops stop shifting unless the scanned ``results_done`` happens to be high. With the
gate's ``SCE`` pin tied low in a copy of the final netlist of run 8, ``make scan-flush`` failed::

    chain 4: scan_out is x at edge 2047, after a flush of 2048 zeros (broken, or longer than that)
    scan flush: 3051 edges, chains failed: 1

The unchanged netlist passed the same flush. The sign-off command judges mutants on the RTL bench only, so 98 remains
a survivor there.

Mutants 12, 33 and 98, each applied to a scratch copy of the RTL, passed every bench run in the simulator, and 98 also
passed the four-state reset check. These runs support the reasoning above but do not prove it. No formal proof of the
three was made.

Result
------

``signoff run signoff/depth_engine.toml --only design,bench,coverage,mutants`` ran on the working tree on d1d8363. It
drew the same 50 mutants as run 10 and gave::

    PASS  mutants      2 of 2 items passed, 187 s
    note: survivor 12 (all): rtl/linearizer.sv:74: u_lin_l.valid_scaled stuck at 1
    note: survivor 33 (all): rtl/solver.sv:369: 'full_step >= 4'(PHASE)' stuck at 1 in ...
    note: survivor 98 (control): rtl/clock_gate.sv:13: u_solver.u_measure_gate.force_open stuck at 0
    SIGNOFF PARTIAL depth_engine (not signed off): 4 passed; not run: lock, gatesim, ...

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 10 (8590397)
     - Working tree on d1d8363
   * - Mutants caught, all
     - 90% (27 of 30)
     - 93.3% (28 of 30)
   * - Mutants caught, control
     - 95% (19 of 20)
     - 95% (19 of 20)
   * - Survivors
     - 12, 23, 33, 98
     - 12, 33, 98
   * - Lines and branches covered
     - 98.9% and 98.2%
     - 98.9% and 98.2%
   * - Bench runs passed
     - 12 of 12
     - 12 of 12
   * - RTL simulation of all runs
     - 4.6 s
     - 4.4 s

A separate ``--only gatesim`` run on the same working tree passed all 24 items (the twelve runs on the synthesized
and the final netlist of run 8). The other checks of the sign-off command were not run.

Release 1.1
-----------

The patched copy of release 1.1 draws its mutants over the patched RTL. In run 15 the count's runs stood as an extra
bench, which counts for the check except at a release. Run 15 caught 28 of 30 and 19 of 20, as release 1.0 does. Two
mutants fell in the new logic and both were caught: ``u_regs.invalid_count[2]`` inverted (26, by ``count_edge``) and
``~access_write`` of ``count_read`` stuck at 1 (102, a control mutant, by ``count_busy``). The survivors are the three
above, numbered 12, 34 and 98 in that draw. The release run 17 judged the design list alone, and 26 and 102 survived
(90% and 90%).

Since run 18 the count's tests run in the design list, each after one of seven released runs. Run 18 caught 28 of 30
and 19 of 20 again. Mutant 26 was caught by the run ``+test=backpressure +seed=2 +then=count_edge``, and 102 by the
run ``+test=busy +seed=6 +then=count_busy``. The survivors are 12, 34 and 98. The record "Release 1.1: the
invalid-word count by a functional ECO" gives the hand-made mutants of the new logic and the runs that catch them, and
the record "Release 1.1" the figures of run 18.
