Sign-off
========

``make signoff`` builds the layout from the checkout to the final DEF and GDS, runs the sign-off command on its
whole configuration in both modes, and then runs the project's own checks on the same layout, routed netlist and
parasitics. The design is signed off when the command gives SIGNOFF PASS and every own check passes. A miss is
accepted, and the target ends with OPEN, only while it stands in ``signoff/pending``: under the command's key, or
for an own check under the check's name alone. A row under which nothing fails is removed.

The target signs off three levels in one call. The first is release 1.0 (``signoff/depth_engine.toml``), whose final
DEF must have the digest in ``signoff/release_1_0.sha256``. The second is release 1.1 (``depth_engine-eco1``,
``signoff/depth_engine_eco1.toml``): ``make eco`` applies the ECO to the routed database of release 1.0, and the
command and the own checks then judge the layout in ``build/eco1/final``, with the command's report and parasitics in
``build/signoff/depth_engine-eco1`` and the own checks' logs in ``build/own_checks_eco1``. An own check of the second
level stands in ``signoff/pending`` under ``depth_engine-eco1.`` and its name.

The third level is release 1.2, the 160 MHz grade (``depth_engine_160``, ``signoff/depth_engine_160.toml``). Its
configuration includes the locked ``signoff/depth_engine_160.limits.toml``, which holds release 1.0's limits with
``clk`` at 6.25 ns, the shared ``signoff/depth_engine.common.toml`` and the supply feeds. Its ``[frozen]`` table
starts from the routed DEF of release 1.1 (``build/eco1/final``) and keeps the ports, pins, pin order and outline. Every
level reads the kit's cell Liberty at its three corners (``slow_1p08V_125C``, ``typ_1p20V_25C``,
``fast_1p32V_m40C``) from ``signoff/depth_engine.kit_liberty.toml``, as the loop check, synthesis and the hand-off
views do, in place of the command's default, the flow platform's earlier revision. Releases 1.0 and 1.1 were signed
off on that default until release 1.3. ``make grade-final`` builds the layout
in ``build/grade160/final``, the command's report and parasitics are in ``build/signoff/depth_engine_160``, and the
own checks' logs in ``build/own_checks_160``. An own check of the third level stands in ``signoff/pending`` under
``depth_engine_160.`` and its name. Before the grade, the target compares the pins of release 1.1's DEF with the
grade's pin table (``make pins-check``).

From release 1.4 on, the third level signed off is the grade's crosstalk ECO (``depth_engine_160-eco1``,
``signoff/depth_engine_160_eco1.toml``), with the same included files as ``depth_engine_160`` and a ``[frozen]``
table that starts from release 1.2's final DEF and keeps logic, placement, clock tree, ports, pins, pin order and
outline. The target builds release 1.2's layout, checks its digest, runs ``make grade-crosstalk-eco`` and signs off
the ECO's layout in ``build/grade160_eco1/final``, with the command's report and parasitics in
``build/signoff/depth_engine_160-eco1``, the own checks' logs in ``build/own_checks_160_eco1``, its pins compared
with the table, and an own check's pending row under ``depth_engine_160-eco1.``. Release 1.2's level
(``depth_engine_160``) is no longer signed off by this target; its configuration stays for its own commit.

From release 1.5 on, the second level signed off is the tables' enable ECO (``depth_engine-eco2``,
``signoff/depth_engine_eco2.toml``), with the same included files as ``depth_engine-eco1`` and a ``[frozen]`` table
that starts from release 1.1's final DEF and keeps placement, clock tree, ports, pins, pin order and outline. The
target builds release 1.1's layout with ``make eco``, checks its digest, runs ``make eco2`` and signs off the ECO's
layout in ``build/eco2/final``, with the command's report and parasitics in ``build/signoff/depth_engine-eco2``, the
own checks' logs in ``build/own_checks_eco2``, its pins compared with the table, and an own check's pending row under
``depth_engine-eco2.``. Its own checks add ``table-access``: each table's reads, writes and enabled cycles on the
workload's activity of the final netlist (``scripts/table_access.py``), and the table access bench on the final
netlist, which counts accesses at the table macros' pins while idle and in register reads and writes. Release 1.1's
level (``depth_engine-eco1``) is no longer signed off by this target; ``git checkout 4329625 && make signoff`` signs
it off from release 1.4's commit.

The target fails when any level fails, when the pin comparison fails, or when a final DEF differs from its digest
(``signoff/release_1_0.sha256`` to ``signoff/release_1_5.sha256``). ``make release`` writes three hand-off folders
(``build/handoff``, ``build/handoff_eco2`` from release 1.5's database and ``build/handoff_160`` from release 1.4's)
and fails unless the loop check of each level passes outright. It writes release 1.1's abstract and checks those of
release 1.5 and of the grade against it (``make lef-compare``). It ends with the router's crosstalk estimate on each level's final
layout (``make crosstalk-report``), the coupling reports of release 1.2's layout and of the ECO's (``make
coupling-report``),
the grade's flow timing against its sign-off at the worst endpoints (``make grade-timing-spread``) and the power of
each level by unit and kind with the memories' estimate (``make power-report``). These give figures for the records
and fail only where an input is missing or cannot be read.

All three levels run the same own checks, and release 1.5's adds ``table-access``. The design list of the second level is the patched copy's, and that of
the third is the same list with the 6.25 ns period, the grade's flow settings and its constraints. The command takes
twelve bench runs at most, so the tests of the invalid-word count do not stand as runs of their own. The patch lets a
run go on with a second test after the first has ended (``+then=``), and seven of the twelve released runs go on
with one of the count's tests. The command's bench, gatesim, coverage and mutant checks therefore run the count's
tests on the second and third levels, at a release too. From release 1.5 on the ``alignment`` run goes on with the
table window's test (``+then=tables``).

.. list-table::
   :header-rows: 1

   * - Check
     - Input
     - Passes when
   * - ``loop-slack``
     - final DEF, the sign-off command's parasitics of the slow corner, propagated clocks
     - every accumulator feedback loop has non-negative setup slack
   * - ``scan-flush``
     - routed netlist
     - every chain shifts the pattern through, and the chains hold every scan flop once
   * - ``xcheck``
     - routed netlist
     - no control output is unknown after reset, in four-state simulation
   * - ``utilization``
     - final DEF
     - (cells + macros) / core area is 53% within one point
   * - ``top-metal``
     - final GDS
     - no shape on TopMetal2
   * - ``clock-tree``
     - final DEF, the sign-off command's parasitics of the slow and fast corners
     - skew at most 0.22 ns and insertion at most 2.2 ns for ``clk`` and ``pclk``
   * - ``density``
     - final GDS
     - the kit's density deck marks no rule but TM2.c

The two timing checks read the parasitics that the sign-off command extracted from the final layout in the same
run, one SPEF a corner in ``build/signoff/depth_engine/parasitics/``. The command extracts with the kit's nominal
rules and takes the wire capacitance 1.12 times as high at the slow corner and 0.88 times at the fast one, so each
check sees the wires that sign-off times at that corner. The command therefore runs first. A check
fails when its SPEF is missing, when the command's report does not list the final DEF among its inputs (parasitics
of another layout), or when a driver with a load has no parasitics. The 18 input bits that the logic ignores
(``apb_paddr[1:0]`` and the upper four bits of each sample lane) have no load and no extracted wire, and are only
counted.

The slow and fast SPEF of the hand-off views are not used, because they do not equal sign-off's. They are extracted
by the router and scaled by the same factors, but on the final layout of run 8 their wire capacitance is 374.1 pF at
the slow corner against the command's 361.0 pF in run 10, and about 7% higher on the median net. Single nets range
from 0.3 to 3.2 times the command's figure, while the resistance agrees within 1% on the median net. The flow's own
SPEF is not used either. It has the nominal capacitance of the views and a sixth of the command's resistance on the
median net, since its via resistances are those of the flow's wire estimates. The run record "Parasitics of the own
timing checks" gives the comparison and both checks' figures with each input.

A register's clock arrival is taken midway between its early and late arrival, derates included. Insertion is the
mean arrival over the register clock pins of a clock, and skew is the latest arrival less the earliest. Memories are
left out, because their clock pins are advanced on purpose. The skew limit is the specification's setup uncertainty,
which the timing budgets charge as the only allowance between two registers' clocks. Under 5% on-chip variation a
late launch and an early capture clock differ by up to a tenth of the insertion that they do not share, so 2.2 ns of
insertion costs such a path at most the same 0.22 ns. The constraints set no slew limit on clock paths, so the
project makes no clock slew check of its own; the command holds clock-pin slew to 150 ps at the typical corner.

TopMetal2 belongs to the chip grid, and the block draws nothing on it. The check takes the layer from the kit's
layer map and fails on any shape of any datatype. With no TopMetal2 line in the block, the kit's TM2.bR rule
(5 um between TopMetal2 lines wider than 5 um that run side by side for over 50 um) has nothing to judge.

The density check runs the kit's density deck (``run_drc.py --density_only``) on the final GDS. For the same reason
TM2.c (at least 25% TopMetal2) is left to the chip, and the sign-off command's own density rules stay off. Every
other rule must be free of markers, and the deck's log must show that it completed and ran each minimum and maximum
rule of Activ, GatPoly, Metal1 to Metal5, TopMetal1 and TopMetal2, because a rule without a marker leaves no entry in
the report.

Each own check was seen to fail on a bad input: a GDS with one TopMetal2 box, a leaf clock net with 400 times its
resistance, a cut scan chain, a flop without reset, an outline that gives 43.78%, a 5.5 ns clock for the loops, and
the unfilled GDS of run 8 (11 density rules besides TM2.c).
Both timing checks also fail on a missing SPEF, on a SPEF without one loaded net, and on a sign-off report of
another layout.
