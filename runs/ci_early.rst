Early sign-off runs in CI
=========================

``make ci`` runs the sign-off command's early run (``signoff run ... --early``: lock, constraints, exceptions and the
tap rule in every mode and corner, with ideal clocks and no parasitics) on every level that ships. Each failing run
fails CI.

.. list-table::
   :header-rows: 1

   * - Level
     - Release
     - Input that CI builds
     - Where in ``make ci``
   * - ``depth_engine``
     - 1.0
     - ``build/place/depth_engine.def``, the detailed placement
     - ``ci-layout``, beside the placement checks and the grade's flow
   * - ``depth_engine_160``
     - 1.2
     - ``build/grade160/place/depth_engine.global.def``, the grade's global placement
     - ``ci-layout``, after the grade's equivalence proof, beside the next run
   * - ``depth_engine_160-eco1``
     - 1.4
     - the same DEF: the level's ECO starts from release 1.2's routed layout of this placement
     - ``ci-layout``, beside the grade's own early run
   * - ``depth_engine-eco2``
     - 1.5
     - ``build/eco2/synth/depth_engine.v`` (``make eco2-synth``): the level's layout is an ECO on release 1.1's routed
       database, which CI does not build
     - ``ci-eco2-early``, a background job beside the RTL checks and the layout checks

On the synthesized netlist no taps are judged (the kit needs none, and the DEF runs say so too), and the scan chains
are not yet stitched, so scan inputs that drive nothing are not judged there.

The early runs of ``ci-layout`` write ``build/ci/early.log``, ``early_160.log`` and ``early_160_eco1.log``, which
CI prints after the layout checks; ``ci-eco2-early`` writes ``build/ci/eco2_early.log``.

Run 76
------

``.ci/run`` on a clean checkout of commit 0ddece6 with an empty home folder: exit status 0 in 931 s. The four early
runs, in lines cut from the log (the lock is not applicable in a clean checkout, which has no locked copy beside
it):

::

    signoff 1.6d: depth_engine (block, ihp-sg13g2); logs in build/signoff/depth_engine.early
    PASS  constrained  19 of 19 items passed, 60 s
    PASS  exceptions   3 of 3 items passed, 61 s
    PASS  sdc          21 of 21 items passed, 61 s
    SIGNOFF PARTIAL depth_engine (not signed off): 3 passed; not applicable: lock, placement; ...

    signoff 1.6d: depth_engine_160 (block, ihp-sg13g2); logs in build/signoff/depth_engine_160.early
    PASS  exceptions   3 of 3 items passed, 53 s
    PASS  constrained  19 of 19 items passed, 53 s
    PASS  sdc          21 of 21 items passed, 54 s
    SIGNOFF PARTIAL depth_engine_160 (not signed off): 3 passed; not applicable: lock, placement; ...

    signoff 1.6d: depth_engine_160-eco1 (block, ihp-sg13g2); logs in build/signoff/depth_engine_160-eco1.early
    N/A   placement    an early run judges only taps, and this kit needs none
    PASS  constrained  19 of 19 items passed, 51 s
    PASS  exceptions   3 of 3 items passed, 51 s
    PASS  sdc          21 of 21 items passed, 51 s
    figures: timed_endpoints=25577 exceptions=18 excepted_endpoints=3080 max_delays_ns=6.25
    SIGNOFF PARTIAL depth_engine_160-eco1 (not signed off): 3 passed; not applicable: lock, placement; ...

    signoff 1.6d: depth_engine-eco2 (block, ihp-sg13g2); logs in build/signoff/depth_engine-eco2.early
    note: an early run on build/eco2/synth/depth_engine.v, with ideal clocks and no parasitics; ...
    N/A   placement    a netlist has no taps to judge
    PASS  exceptions   3 of 3 items passed, 54 s
    PASS  constrained  19 of 19 items passed, 54 s
    PASS  sdc          21 of 21 items passed, 56 s
    figures: timed_endpoints=14899 exceptions=18 excepted_endpoints=3080 max_delays_ns=7.27
    SIGNOFF PARTIAL depth_engine-eco2 (not signed off): 3 passed; not applicable: lock, placement; ...

The exceptions check on the netlist reports "0 of 18 exceptions match no path in any mode", as on the DEFs. The
netlist has 14,899 timed endpoints against 25,577 on the grade's placed DEF, which holds the stitched scan chains.

In run 76 the RTL checks of release 1.5 gave bench 154 s, of which the runs took 70 s, and mutants 664 s, beside the
layout checks; the jobs' end times were not kept. Run 75, before the new runs, took 686 s on the machine of that
session. The new early job adds release 1.5's synthesis (11 s alone) and its early run (29 s alone, 56 s in run 76).

A bad input
-----------

In a scratch copy of commit 0ddece6, ``s_axis_tready``'s output delay was cut from 2.9 ns to 1.0 ns in each
release's interface constraints. ``make ci-eco2-early`` then ended with exit status 2, and the early run of
``depth_engine_160-eco1`` on the grade's placed DEF with exit status 1:

::

    FAIL  sdc          19 of 21 items passed, 29 s
            fail output_delay/func: s_axis_tready: [0, 1] ns as written at slow_1p08V_125C (min at most 0, max at least 2.9)
            fail output_delay/shift: s_axis_tready: [0, 1] ns as written at slow_1p08V_125C (min at most 0, max at least 2.9)
    SIGNOFF FAIL depth_engine-eco2 (not signed off): 2 passed; failed: sdc; ...

    FAIL  sdc          19 of 21 items passed, 42 s
    SIGNOFF FAIL depth_engine_160-eco1 (not signed off): 2 passed; failed: sdc; ...

A first probe on the grade, with the functional-mode output delay of ``scan_out[0]`` to ``scan_out[6]`` cut from
1.56 ns to 0.5 ns in the grade's functional constraints, passed that early run (21 of 21 sdc items). The early run
does not hold those scan ports to the level's ``[[timing.port]]`` entry; the whole sign-off was not run on that probe.

Runs 77 and 78
--------------

Run 77, ``.ci/run`` on a clean checkout of commit 4154db6 (the record of run 76) with an empty home folder, passed in
1,043 s with the same verdicts. Its jobs ended, from the start, at 1.2 min (release 1.5's early run), 3.7 min
(release 1.0's RTL checks), 11.6 min (release 1.5's RTL checks) and 17.4 min (the layout checks), which ran release
1.0's early run (87 s with the equivalence proof before it) and the grade's two (90 s with the grade's pin check and
proof, then 54 s) one after another. Commit 04449ca puts each early run beside the steps that follow it.

Run 78, ``.ci/run`` on a clean checkout of 04449ca with an empty home folder: exit status 0 in 682 s. Jobs ended at
1.2 min (release 1.5's early run), 3.0 min (release 1.0's RTL checks), 10.0 min (release 1.5's RTL checks: bench
127 s, mutants 594 s) and 11.4 min (the layout checks; release 1.0's early run ended at 5.1 min beside them, the
grade's two at 11.3 and 11.4 min). Verdicts, in lines cut from the log:

::

    SIGNOFF PARTIAL depth_engine (not signed off): 3 passed; not applicable: lock, placement; ...
    SIGNOFF PARTIAL depth_engine_160 (not signed off): 3 passed; not applicable: lock, placement; ...
    SIGNOFF PARTIAL depth_engine_160-eco1 (not signed off): 3 passed; not applicable: lock, placement; ...
    SIGNOFF PARTIAL depth_engine-eco2 (not signed off): 3 passed; not applicable: lock, placement; ...

each with constrained 19 of 19, exceptions 3 of 3 and sdc 21 of 21 items passed. The machine's speed differed
between the runs: release 1.5's RTL checks took 11.6 min in run 77 and 10.0 in run 78 with the same commands.

A stand-in for the sign-off command that failed only release 1.4's early run made ``make ci-layout`` end with exit
status 2 and the line "ci: the early sign-off run of release 1.4's level failed", with the other early runs passing.
