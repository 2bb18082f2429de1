Design review
=============

The plan was read against the requirements before design work began, and again later, by readers who had no part in
it. Each finding below is a concrete case that breaks the plan as first written. The fix is now part of the
specification, and the last column names the bench run (``+test=...``) or flow run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - The contrast test divides the CORDIC magnitude by the offset numerator, both per pixel. All 48 solver products
       are taken, and a further product would stretch the pixel to 17 cycles.
     - high
     - Each frequency's contrast code comes from a sequential divider in the unwrap unit, one quotient bit a cycle,
       and is compared with its threshold.
     - ``threshold``: codes at THR-1, THR and THR+1 at both frequencies, at the sustained rate
   * - R2
     - A reset of one domain alone leaves the other side's toggles set, so a held write is replayed, a read returns
       stale data, a short ``rst_n`` pulse loses a write that was reported done, and a ``presetn`` reset performs an
       access to address 0.
     - high
     - Either reset clears the handshake on both sides through a synchronized clear. ``apb_pready`` stays low while
       either side is in reset, an access in flight at a core reset ends with ``apb_pslverr`` unless it completes by
       the third ``pclk`` edge after the fall (for a core reset that falls at least 100 ns after the last release of
       either reset; after a shorter interval it may wait and be served after the reset), each reset lasts at least
       80 ns, and both clocks run while either reset is asserted.
     - ``apb_reset`` and ``core_reset``: each reset alone, its start swept in 3.6 ns steps over a whole transfer so
       that it falls in each of the four handshake phases, then an access
   * - R3
     - A core reset at beat 100 of a long block restarts the input at beat 0 of a short block, and the input stays
       100 beats out of step for good. A dropped beat does the same.
     - high
     - ``s_axis_tuser`` carries each beat's exposure. After a mismatch of ``tuser`` or ``tlast`` the input drops
       beats up to the first short beat after a ``tlast`` and sets a sticky error bit.
     - ``resync`` (dropped beat), ``alignment`` (14 injected beat faults) and ``core_reset`` (reset at beat 100 of a
       long block), each followed by correct tiles
   * - R4
     - Synthesis maps plain flops (49 um2) that become scan flops (64 um2) after the floorplan. An outline sized from
       the synthesized netlist ends at 57.6% utilization instead of 53%.
     - high
     - The floorplan script counts every flop at its scan cell's area. Utilization is reported after the scan swap
       and on the final layout, and must be 53% within one point.
     - utilization check of the placed design in CI
   * - R5
     - A step-constant write starts two shift-and-add products (about 32 to 36 cycles), while back-to-back APB writes
       arrive every 10 to 14 ``clk`` cycles, so derived terms are lost or stale.
     - medium
     - The acknowledge of a step-constant write is held until both of its derived terms are stored.
     - ``steps``: sixteen back-to-back cosine and sine writes, then a tile compared with the model
   * - R6
     - A configuration or table write shortly after the run bit clears is accepted while pixels are still in flight,
       and a table write then meets the linearizer's reads on the single-port macro.
     - medium
     - Busy covers the run bit, pixels between the stack read and the output FIFO, and pending derived terms.
       Configuration writes and table accesses while busy end with ``apb_pslverr``.
     - ``busy``: each kind of write one cycle after the run bit clears
   * - R7
     - An SRAM data input needs about 1.1 ns of hold at the slow corner and 0.4 ns at the fast corner. A register at
       the pins misses by about 0.8 ns at slow, and a repair sized at the fast corner still misses at slow.
     - medium
     - The SRAM clock pins are tapped nearer the root of the tree, 1.0 ns ahead at the slow corner, and delay
       cells repair the rest at both corners.
     - hold at both corners on the SRAM input pins after the clock tree (first full layout pass)
   * - R8
     - After stitching, each ``scan_out`` is driven by the last flop of its chain and follows functional data, while
       the RTL holds it low. A chain that ends on a flop without reset also leaves ``scan_out`` unknown after reset.
     - medium
     - Each ``scan_out`` leaves through an AND with ``scan_en`` in a wrapper.
     - four-state simulation after reset, and equivalence with ``scan_en`` held at 0
   * - R9
     - The APB master leaves reset with ``presetn`` at once, while the bridge leaves it two edges later, so the
       setup phase of the first access falls inside the bridge's reset and a bridge that starts on the setup phase
       waits for ever.
     - medium
     - The bridge starts an access in its access phase and holds ``apb_pready`` low while in reset.
     - ``apb_reset``: an access whose setup phase is the first ``pclk`` edge after ``presetn`` rises
   * - R10
     - The sizing rule (the multiplier count that comes nearest 31,000 cells) may pick two multipliers, and one pixel
       per 24 cycles, on estimates alone.
     - medium
     - None to the rule, which the requirements allow. Both counts are measured at the first synthesis and recorded
       with the run.
     - first synthesis record in runs/
   * - R11
     - The timing table's input budgets (4.1 ns from a north pin, 3.3 ns from a west pin) plus the port budget,
       uncertainty and scan-flop setup overran 7.27 ns.
     - low
     - 3.8 ns and 3.1 ns. The input registers sit at the pins.
     - placed timing of the port paths
   * - S1
     - Full-scale pixels at weight 15 with Q1.14 step constants: for a fringe at 90 degrees the running sum of
       ``w*I*s`` after step 3 is 5.69e11, above 2^39, although the final sum fits. The clamp makes the sum 3.7% low
       and the phase about 0.3 degrees wrong, with no flag, and the model clamps identically.
     - high
     - Step constants are Q1.13. The largest running sum for eight equally spaced steps is then 3.11e11, under 2^39,
       for any intensities and weights. Any clamp that still happens (other constants) sets the output's clamp flag.
     - ``extremes`` (full-scale fringes at weight 15) and ``steps`` (constants that clamp)
   * - S2
     - After a clean power-up the input waited for a ``tlast`` before accepting a short beat, so the whole first tile
       was dropped and every later result was one tile early, and a model built from the same rule agreed.
     - high
     - After a core reset the first beat with ``tuser`` low is beat 0 of a short block. A ``tlast`` before beat 255
       then shows that the reset fell inside a block, and the normal rule resynchronizes.
     - ``workload`` (the first tile after reset is produced) and ``resync``
   * - S3
     - A pixel with only two usable steps (for example 0 and 90 degrees) gives a singular matrix. Normalization
       breaks the exact cancellation, and a fixed phase of 225 degrees with a contrast that passes the threshold comes
       out as valid.
     - high
     - A frequency is invalid with fewer than three nonzero-weight steps, a determinant below ``DET_MIN << 18`` or
       a non-positive offset numerator. An invalid pixel's word carries only the invalid and clamp flags.
     - ``extremes`` (two-step pixels and pixels on both sides of the ``DET_MIN`` edge)
   * - S4
     - The reset synchronizers release synchronously but assert asynchronously, so a ``presetn`` assertion cleared
       bridge flops whose outputs the still-running register file was sampling, and a ``rst_n`` assertion could drop
       ``apb_pready`` inside the running master's setup window.
     - medium
     - Each side takes the other domain's reset through a two-stage synchronizer as a synchronous clear, one stage
       ahead of the toggles. The held address and data registers have no reset.
     - ``apb_reset`` and ``core_reset`` (each reset swept over a transfer), and the crossing check after layout
   * - S5
     - A core reset in mid-traffic clears the table address and enable flops while the macros are being read, which
       can disturb stored words. Software has no reason to reload the tables, and RTL simulation keeps the array.
     - medium
     - Both tables are undefined after any ``rst_n`` assertion and must be loaded again before the run bit is set.
     - the bench loads the tables again after every core reset. The corruption itself cannot be shown in RTL or
       gate-level simulation, and is not tested.

Release 1.1
-----------

The plan for release 1.1, the invalid-word count built as a functional ECO on the release-1.0 layout, was reviewed in
the same way against the requirements, the plan and the released design. It was one reading, which worked concrete
cases by hand and, like the first review, ran nothing. The last column names the bench runs and the checks of the ECO's
sign-off configuration, ``depth_engine-eco1``, that cover each finding.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - E1
     - The count's clock gate was to hang on a new leaf buffer off the level above it in the ``clk`` tree. The tree
       has 904 inverters among 1,163 cells, so that net can carry the inverted clock. The 16 flops would then capture
       on the falling edge, and half the period less the 3.3 ns input budget and 0.22 ns uncertainty leaves 0.115 ns
       for the path from ``m_axis_tready``. Under one of the register file's 48 clock gates, the count would advance
       only while that group is enabled, and invalid words would be missed without an error.
     - high
     - The gate taps an ungated net of the ``clk`` tree in true polarity whose driver has a free pin, by the rule
       that taps the memories. 613 of the 865 leaf drivers have one.
     - the equivalence check of ``depth_engine-eco1`` (each register's clock source and edge), and ``count_burst``:
       reads back to back at full rate with every pixel invalid, the sum of the reads equal to the words sent
   * - E2
     - One gate driving the 16 scan-flop clock pins carries 47 fF before wire, a slew of about 0.20 ns against the
       150 ps limit at the typical corner, and a fanout of 16 against 8. The ECO's repair does not rebuild clock nets.
     - medium
     - Two leaf drivers of 8 flops each under the gate.
     - the electrical and clock checks of ``depth_engine-eco1`` and the own clock-tree check, on the database after
       the ECO
   * - E3
     - A read followed by a clearing write loses words. From the read's reply edge to the write's effect take at least
       7.27 + 120 + 29.1 = 156 ns, about 21 cycles, in which one or two words at full rate are counted and then wiped.
     - high
     - A read returns the count and restarts it at the same ``clk`` edge, and a word taken at that edge counts 1 in
       the new count. Writes have no effect.
     - ``count_burst``, ``count_edge`` (a read at the edge of a counted word), ``count_limit`` and
       ``count_saturate`` (reads at exactly 65,534, 65,535 and 65,536 invalid words, driven from the ports)
   * - E4
     - The frozen table's exception for fill and decap cells matches no change, because placement is compared on
       logic cells only, and an exception that matches nothing fails the check.
     - medium
     - No exception. The ECO's goals are 0 cells moved and 0 cells removed.
     - the frozen check of ``depth_engine-eco1``

Release 1.2
-----------

The plan for release 1.2, the 160 MHz speed grade of release 1.1, was reviewed in the same way against the
requirements, the plan, the released design and a timing session of release 1.0's layout at 6.25 ns. It was one
reading, which worked concrete cases by hand and ran nothing. It showed five faults, and the plan was fixed as below.
The last column names the runs and the checks of the grade's sign-off configuration, ``depth_engine_160``, that
cover each finding.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - G1
     - The accumulator loop was budgeted on the sign-off command's figures, while the loop target is the project's
       loop check, which reads 0.29 to 0.32 ns less slack on the same paths. At 6.25 ns the loop check gives -0.024 ns
       on release 1.0's layout and -0.033 ns on release 1.1's, and the build fails.
     - high
     - The target is the loop check at or above zero, about 4.6 ns for add, clamp and clear, and it runs at the
       placement gate. The difference was traced to the cell Liberty (run 19), and the grade's sign-off reads the
       kit's Liberty, so the command and the check give one figure.
     - ``loop-slack`` on the grade's placed layout (``make grade-place-gate``) and on its final layout
   * - G2
     - The area room was counted from release 1.0 (3,857 um2) and so included the ECO's 1,998 um2. Against release
       1.1 it is 1,859 um2, while a stronger clock tree took 8,400 um2 (run 8) and run 11 gained 0.9 ns for 4,900
       um2.
     - high
     - An area table in the specification that the grade must fit, from a trial synthesis at 6.25 ns before any
       layout, with the recovered area counted.
     - the utilization check of ``depth_engine_160`` on the final layout
   * - G3
     - Fewer and stronger clock levels cannot close the failing paths. They share the tree down to a leaf above their
       clock gates, which common path pessimism removal credits, so a shallower tree gains them at most 0.05 ns. The
       banks are tapped at the ``clk`` port, so a cut in register insertion takes their 1.0 ns advance one for one,
       and ``bank_t0l`` had only 0.04 ns of input hold at the fast corner.
     - medium
     - The released tree is kept. The paths are closed by synthesis at 6.25 ns and by placement.
     - hold at the fast corner on every bank input, and the clock-tree check of ``depth_engine_160``
   * - G4
     - The pass-through pins lie at the heights of the stack rows, so moving a row vertically moves 144 pins and
       breaks the drop-in.
     - high
     - The floorplan takes every pin from release 1.1's DEF, and a stack row may move only in x.
     - ``make pins-check`` in CI before placement, the frozen ports, pins and pin order of ``depth_engine_160``, and
       ``make lef-compare``
   * - G5
     - The reset tree was planned for about 5,300 sinks. The core reset reaches 1,308 ``RESET_B`` pins through 307
       buffers, 31 of them in series, and a tree for 5,300 sinks would take about 7,000 um2.
     - medium
     - A tree of four levels for the ``RESET_B`` pins, with its depth, insertion, recovery at the slow corner and
       removal at the fast corner recorded.
     - recovery and removal slack in the sign-off of ``depth_engine_160``

The reading's lesser observations were taken into the plan as well. The port budgets leave out the 0.31 ns setup of
a scan flop, as in R11. The released tree has 10 levels with a clock gate, and the memory advance is 1.0 ns. The
functional scan ports get a quarter of the period, 1.56 ns.

Release 1.3
-----------

The plan for release 1.3, one revision of the cell Liberty under every timing decision, was reviewed in one reading
against the requirements, the plan, the project's documents and run records and both Liberty revisions. It worked
concrete cases by hand and ran nothing, and showed five faults. The plan was fixed as below.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - L1
     - Switching the sign-off library of releases 1.0 and 1.1 moves their setup figure by more than the record check's
       2% of 7.27 ns (release 1.0: +0.949 to +0.671 ns), so ``make signoff`` fails on both levels with nothing wrong.
     - high
     - After the switch the record is written once from a clean checkout and committed. The releases' own records
       keep their revision 0.1.3 figures, and every table names the revision.
     - the record check of the release run
   * - L2
     - A released level that failed on revision 0.1.4 would stand on the pending list, which a release run refuses,
       and release 1.1 differs from release 1.0 by 193 ps of setup and 137 ps of reset recovery, so it cannot be
       assumed to follow it.
     - high
     - Each released layout is signed off whole on revision 0.1.4 first, and its configuration switches only if that
       run passes. Otherwise it stays on revision 0.1.3, and a repair is an ECO of its own.
     - runs 40 and 41
   * - L3
     - None of the measures planned for the grade's area was shown to fit: the tree may take 320 um2 more than on
       revision 0.1.3 while inverter inputs read 10 to 16% heavier, an inverter-only tree needed 2.6 times the
       limits, and the recovery step changed nothing at a margin above the worst slack.
     - high
     - Trial trees and recovery at margins below the worst slack on run 23's placement, measured into the area table.
       The layout goes ahead only with about 1,000 um2 of the room left, and release 1.2's layout stays the grade
       otherwise.
     - runs 42 to 48 and the utilization check; release 1.2's layout stays the grade
   * - L4
     - The aim of 30 ps between the flow's and the sign-off's timing was already missed with one library (fast hold
       +0.081 against +0.046 ns in run 23), because the flow's final report times one nominal extraction at both
       corners in one mode, and two worst slacks may lie on different endpoints.
     - medium
     - The flow's timing is read on the ECO stage's corner-scaled parasitics in both modes at both corners and
       compared with sign-off at the same 100 worst endpoints of each; a miss is a correlation figure.
     - ``make grade-timing-spread``, run 49
   * - L5
     - Each stack bank reads under 0.1 mW of power, while a pixel's 8 writes and 8 reads take 690 pJ by the macro's
       Liberty against 832 pJ for its 32 table reads, so the figures given to the chip would be about 4 mW low at
       137.5 MHz. The power cap copied release 1.2's figure with no tolerance.
     - medium
     - The cause is confirmed from the pin activities, and the memories' power from the workload's access counts is
       given beside the command's as an estimate. The cap carries the record check's 2%.
     - ``make power-report``, run 50; the workload runs at about a quarter of the full pixel rate, so the
       undercount is 2.06 mW at 137.5 MHz

Release 1.4
-----------

The plan for release 1.4, the grade's crosstalk ECO, was reviewed in one independent reading against the
requirements, the plan, the project's records, flow scripts and sign-off configurations, and the memory macro's
model. It worked concrete cases by reading and ran nothing, and showed two serious faults and seven minor ones. The
plan was fixed as below.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The report that accepts a fix reads the router's estimate on global routes, which carry no spacing or shield: a
       reset net routed with wider spacing keeps its figure, and a net moved to other global-route cells reads under
       the aim while its detailed route may still run beside the bus.
     - serious
     - Nets are mended by what the estimate sees (drivers, buffers, a load moved to another branch); the extracted
       coupling over total capacitance is read on every reset net and every functional tie net before and after.
     - ``make crosstalk-report`` and ``make coupling-report`` on the ECO's final layout (run 60)
   * - C2
     - 262 shared tie pins change an access, not only the BIST enables: the write bit masks, read on every write, and
       the delay pins. A glitch low on a mask net drops 8 bits of a stored word.
     - serious
     - Every ``A_BM``, ``A_BIST_EN`` and ``A_DLY`` pin (268) on a tie cell of its own, the area table's release 1.4
       column first, the records and the specification corrected.
     - the crosstalk report's count of shared ties with such a pin (0 in run 60) and the area table
   * - C3
     - The plan counted 108 tie nets "each with 8 pins" (102 of 8 and 6 of 5) and ``A_ADDR[4]`` at 0.357 ns as over
       an aim it equals at three digits.
     - minor
     - Table corrected; the record gives 0.3573 ns against 0.3570 ns.
     - none needed
   * - C4
     - The report has no figure for a reset net under the aim, and its second and third figures follow its own
       trial mends, so a before-and-after table could not be filled.
     - minor
     - The extracted coupling ratio is the before-and-after figure of every net.
     - ``make coupling-report`` on both layouts (runs 55 and 60)
   * - C5
     - A tie outside the 20 um halo reaches ``u_lin_s.table``'s ``A_BIST_EN``, between ``A_ADDR[0]`` and ``A_WEN`` at
       a 0.51 um pitch, over about 20 um beside two nets that switch every cycle.
     - minor
     - The tie stands in the nearest row outside the halo, and its coupling ratio is recorded.
     - the coupling report on the ECO's layout (run 60)
   * - C6
     - The report's trace stopped at the test mux, so the synchronizer's output and the mux select were never read.
     - minor
     - The trace passes through the test muxes.
     - the crosstalk report on both layouts (runs 55 and 60)
   * - C7
     - The first ECO rerouted more nets than it touched, and about 240 new wires lie beside memory inputs whose fast
       hold is +0.085 ns.
     - minor
     - Every net whose wires change is counted, and the fast-corner hold through all of them is read after the ECO
       stage's repair.
     - the ECO's report and the own clock-tree check's hold into every memory input (runs 60 and 62)
   * - C8
     - A nearer driver moves a start cell, which the frozen placement forbids, and a split adds buffers against "the
       reset tree keeps its levels".
     - minor
     - Drivers are resized and buffers added in free sites only; the reset tree's insertion, recovery and removal are
       measured again.
     - [frozen] placement and the own clock-tree check (run 62)
   * - C9
     - The new level has no row in ``runs/signoff.csv``, so the release run's record check would fail.
     - minor
     - ``make signoff SIGNOFF_ARGS=--record`` once from a clean checkout before the release run.
     - the release run's record check

Release 1.5
-----------

The plan for release 1.5, the power ECO of the gamma tables' idle reads, was reviewed in two independent readings
against the requirements, the plan, the project's RTL, records, bench and sign-off configurations, the second also
against the sign-off command's documentation. They worked concrete cases by reading and ran nothing, and showed
three serious faults and three minor ones. The plan was fixed as below.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - With the table enabled by ``table_read``, the only read strobe that reached the linearizer, a register read
       would read the table an edge late, so back-to-back reads of ``TABLE_S[5]`` and ``TABLE_S[6]`` would both
       return ``TABLE_S[5]``.
     - serious
     - The idle enable is the table's select with ``table_write`` or ``table_read_setup``, which the register file
       brings out to both linearizers.
     - the bench's back-to-back table reads, and the mutant that takes the strobe from ``table_read``
       (``make eco2-enable-mutants``)
   * - P2
     - The bench sees only the ports, and the command's mutant check sets aside a mutant whose only effect is a
       memory's pins while idle, so an idle enable stuck at 1 would pass every check of the command.
     - serious
     - The access counts are an own check on the workload's activity of the final netlist, with an own simulation
       that counts accesses at the table macros' pins, and four hand-written mutants run on a copy.
     - own check ``table-access`` and ``make eco2-enable-mutants``
   * - P3
     - The capture gates close with the tables, about 0.2 mW outside the memories, so a target on the total with the
       memories' estimate would fail a correct ECO.
     - serious
     - The target reads the memories' estimate alone, and the rest of the power is compared by unit against
       predictions made before the run.
     - the power report of the ECO's layout
   * - P4
     - A target of reads equal to samples plus register accesses counts the workload's 256 table writes as reads.
     - minor
     - Reads, writes and enabled cycles are counted apart: 5,120 reads and 256 writes a table.
     - own check ``table-access``
   * - P5
     - The area room was given as about 1,200 um2, but utilization counts the macros, which leaves 1,859 um2.
     - minor
     - Figure corrected, and the ECO's cells enter the area table.
     - own check ``utilization``
   * - P6
     - The wrapper drives ``A_REN`` from the enable, so an ECO that rewired only ``A_MEN`` would fail equivalence, and
       ``A_REN`` has the least setup slack of any memory input on record.
     - minor
     - The ECO changes and times ``A_MEN`` and ``A_REN`` of both tables, and the six enable pins' setup and hold are
       recorded.
     - the command's and the own equivalence proofs, and ``make eco2-memory-pin-timing``
