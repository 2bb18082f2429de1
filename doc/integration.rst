Integration notes
=================

``depth_engine`` is handed over as a hard macro with its GDS, LEF abstract, Liberty timing models at the slow
(1.08 V, 125 C) and fast (1.32 V, -40 C) corners for the functional and the shift mode, the final netlist, SPEF at
both corners and the SDC of each mode. These notes give what the chip level must provide and respect. Ports and
registers are specified in the interface document. Figures are those of release 1.0 (run 13, commit 01f691e),
whose layout is the one of the close-out sign-off (run 12), and of the views that the release built.

Placement and routing
---------------------

The macro is 1,781.28 x 1,115.10 um, class BLOCK, with its origin at the lower left corner. It is placed in R0,
the only orientation that its abstract allows, since it declares no symmetry. The pin edges then keep their
meaning: the sample stream faces north towards the DMA, the phase output, APB, clocks, resets and test ports face
south, and the raw frame bus enters on the west edge and leaves on the east edge.

Every signal pin is a 0.20 x 0.72 um shape that touches the die edge, on the vertical layer Metal2 on the north
and south edges and on the horizontal layer Metal3 on the west and east edges.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Ports
     - Span along the edge (um)
     - Pitch (um)
   * - north
     - Metal2
     - ``s_axis_*`` (68)
     - x 793.92 to 986.88
     - 2.88
   * - south
     - Metal2
     - ``clk``, ``rst_n``, ``pclk``, ``presetn``, then ``apb_*`` (85)
     - x 49.92 to 291.84
     - 2.88
   * - south
     - Metal2
     - ``m_axis_*`` (35)
     - x 841.92 to 939.84
     - 2.88
   * - south
     - Metal2
     - ``scan_en``, ``test_mode``, ``scan_in[*]``, ``scan_out[*]`` (18)
     - x 1,682.40 to 1,731.36
     - 2.88
   * - west
     - Metal3
     - ``raw_in[*]`` (144), 72 at the height of each stack row
     - y 695.10 to 784.56 and 955.92 to 1,045.38
     - 1.26
   * - east
     - Metal3
     - ``raw_out[*]`` (144), as on the west edge
     - y 695.10 to 784.56 and 955.92 to 1,045.38
     - 1.26

The block's cells stay inside its core, 10.08 um from the west and east edges and 11.34 um from the south and north
edges. The chip keeps a placement halo of at least 10 um around the die, so that its router can reach the edge pins
without detours.

The block routes on Metal1 to TopMetal1, and its abstract blocks Metal1 to TopMetal1 over the whole outline. The
chip may therefore route over the block on TopMetal2 only, signals and its supply grid alike. The block draws
nothing on TopVia2 or TopMetal2, so the kit's TopMetal2 spacing rule (5 um between lines wider than 5 um that run
side by side for over 50 um) concerns the chip's lines alone.

Power
-----

The supply pins are the block's TopMetal1 straps, VDD and VSS, 2.2 um wide at a 50.4 um pitch, which run north to
south over the whole core height. The chip grid joins them from TopMetal2 with TopVia2 cuts where its straps cross
them. The SRAMs' array supply is tied to VDD inside the block.

The testbench's sustained workload run (``test=workload``), run again on the final netlist with extracted parasitics
in the functional mode, gives the power below. Glitch power is not counted, because the activity comes from a run
without cell delays.

.. list-table::
   :header-rows: 1

   * - Corner
     - Power
     - Current per rail (power over supply)
     - Run
   * - typical (1.2 V, 25 C)
     - 23.5 mW
     - 19.6 mA
     - run 12
   * - slow (1.08 V, 125 C)
     - 19.7 mW
     - 18.2 mA
     - power and drop at the slow corner on the layout of run 12

The block's static drop was measured with the chip grid that the specification assumes (Power grid): TopMetal2
straps 15 um wide running west to east, with VDD centred at y = 75.6 + 100.8k um and VSS at y = 25.2 + 100.8k um in
the block's coordinates. Each net is fed at its 385 crossings (35 TopMetal1 straps, 11 chip straps), held at the
ideal supply. The typical figures are those of the sign-off run 12 (run record Close-out sign-off), and the slow
ones come from the same layout with the power corner set to slow.

.. list-table::
   :header-rows: 1

   * - Rail
     - Block's drop, typical corner
     - Block's drop, slow corner
     - Chip grid's allowance
   * - VDD
     - 0.137% (1.64 mV)
     - 0.148% (1.59 mV)
     - 2.85% (34.2 mV at 1.2 V, 30.8 mV at 1.08 V)
   * - VSS
     - 0.094% (1.12 mV)
     - 0.101% (1.09 mV)
     - 2.85% (34.2 mV at 1.2 V, 30.8 mV at 1.08 V)

The drops of the block and the chip grid add, so the limit of 3% per rail is shared between them. The block's share
is rounded up to 0.15% on each rail, and the chip grid must hold every crossing within 2.85% of the supply while the
block draws the currents above. The largest drop of the block lies at the memory clock tap buffers by the ``clk``
pin in the south-west corner, 61 um south of the nearest VDD strap of the assumed grid. That allowance covers the whole path from the chip's supply pads to the TopMetal1
straps, the TopVia2 cuts included (a 2.2 by 15 um crossing holds one column of seven). A chip grid with straps
further apart than 100.8 um on a net, or one that leaves a TopMetal1 strap uncrossed, falls outside this feed model,
and the block's drop must then be measured again at that grid's crossings.

Density
-------

The block carries its own fill on every layer but TopMetal2: decap cells in the free row space, which bring the
Activ, and metal fill on Metal1 to TopMetal1 (datatype 22). It meets every rule of the kit's density deck but one,
globally and in every 800 um window, so the chip's fill must keep out of the macro on those layers. The kit's
TopMetal2 density rule (TM2.c, at least 25% of the chip) can only be met at chip level, because the block draws
nothing on TopMetal2. Over the macro the assumed chip grid covers 29.8% of the layer, and the chip's own TopMetal2
fill must keep the chip-wide figure between 25% and 70%. On the layout of run 12 the own check ``density`` read
Activ 35.29%, GatPoly 21.23%, Metal1 to Metal5 38.2 to 43.2% and TopMetal1 34.8%. With Activ 0.29 points over its
minimum of 35%, the chip cannot count on the macro to make up a shortfall of Activ elsewhere.

Clocks
------

``clk`` (137.5 MHz) and ``pclk`` (50 MHz) are asynchronous to each other. In shift mode both run at up to 25 MHz,
again asynchronously. ``pclk`` may stop between APB accesses. Both clocks must run while either reset is asserted: the
APB side clears its request only on ``pclk`` edges, so with ``pclk`` stopped through a core reset the core performs
the last access again after the reset.

The Liberty views give each clock pin's insertion delay as a clock tree path, from the earliest sink (minimum) to
the latest register (maximum), without derates. The port budgets of the SDC count from the mean arrival of each
clock at the block's registers, with the derates in, which the views do not carry. Figures at a 0.1 ns transition
at the clock pin:

.. list-table::
   :header-rows: 1

   * - Corner
     - Clock
     - Earliest sink (ns)
     - Latest register (ns)
     - Mean register arrival, budget reference (ns)
   * - slow
     - ``clk``
     - 0.453 (a memory clock pin)
     - 1.999
     - 1.874
   * - slow
     - ``pclk``
     - 0.508
     - 0.582
     - 0.548
   * - fast
     - ``clk``
     - 0.221 (a memory clock pin)
     - 0.845
     - 0.781
   * - fast
     - ``pclk``
     - 0.232
     - 0.280
     - 0.256

The memory clock pins are tapped ahead of the register tree on purpose. The chip's clock tree must clock its
registers on the block's interfaces at the mean register arrival after the edge at the block's pin, so that the
budgets of the specification (sample stream 2.9 ns, phase output 3.3 ns, raw frame bus 3.6 ns, APB 8 ns, in and
out) apply as they stand. The chip's own timing of those paths then uses the views, not the budgets.

The views' setup and hold times contain the block's 5% on-chip variation. Their clock-to-output delays do not: the
chip applies its 5% cell-delay derate to the block's instance as to its own cells, and no check derate. Timed that
way, with ``sg13g2_buf_4`` drivers and 20 fF loads, the views agree with flat timing of the block within 8 ps on
the functional ports and within 41 ps on ``scan_in[0]``, whose pin feeds a long wire to its input buffer. With an
ideal 0.1 ns ramp at every input they agree within 7 ps (``make views-check`` in run 13). An instance derate of
1.0 made the outputs 45 to 140 ps optimistic at the slow corner, in a trial on the views of run 8.

Resets
------

``rst_n`` (``clk``) and ``presetn`` (``pclk``) are active low. Assertion is asynchronous, and release passes a
two-stage synchronizer in its own clock. Each reset must be held for at least 80 ns, alone or together. During a core
reset ``s_axis_tready`` and ``m_axis_tvalid`` are low. ``apb_pready`` is low while ``presetn`` is asserted and from
the third ``pclk`` edge after ``rst_n`` falls until the core has left reset, and an APB access in flight at a core
reset completes with ``apb_pslverr``, unless it completes by the third ``pclk`` edge after the fall. This holds when
``rst_n`` falls at least 100 ns after the last release of ``rst_n`` and of ``presetn``. After a shorter interval such
an access may instead wait and be served after the reset. Every ``rst_n`` assertion leaves both gamma tables
undefined, so software must load them again before it sets the run bit. ``presetn`` alone leaves the tables and the
core registers as they are.

The block's SDC bounds each reset's assertion to 7.27 ns from its pin, with clock latency ignored. Inside the
block ``rst_n`` took 0.583 ns (slow) and 0.223 ns (fast), and ``presetn`` 0.435 and 0.168 ns, on the layout of
run 8, so the chip must bring the reset to the pin within the rest. The views carry each reset as a setup arc to
its clock that includes the clock tree, so a delay bound with clock latency ignored on the chip reads them 1.74 ns
(slow, run 13) optimistic: time the reset nets to the pin on the chip instead. The reset inputs have no hold arc.

Test
----

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - Clocks
   * - functional
     - 0
     - 0
     - ``clk`` 7.27 ns, ``pclk`` 20 ns
   * - shift
     - 1
     - 1
     - ``clk`` and ``pclk`` 40 ns (25 MHz) at most, asynchronous

Every flip-flop (5,319) is a scan flip-flop. The chains are balanced by length within each clock:

.. list-table::
   :header-rows: 1

   * - Chain
     - Ports
     - Clock
     - Length
   * - 0 to 5
     - ``scan_in[0]`` to ``scan_in[5]``, ``scan_out[0]`` to ``scan_out[5]``
     - ``clk``
     - 747 each
   * - 6
     - ``scan_in[6]``, ``scan_out[6]``
     - ``clk``
     - 748
   * - 7
     - ``scan_in[7]``, ``scan_out[7]``
     - ``pclk``
     - 89

A full load of the longest chain takes 748 shift cycles, 29.9 us at 25 MHz. In shift mode the SDC gives each scan port
10 ns in and out (a quarter of the shift period), and the shift-mode Liberty views carry the scan outputs'
clock-to-output delays. ``scan_en`` also opens every clock gate. ``test_mode`` bypasses both reset synchronizers, so
the tester drives the resets directly and holds them still while the clocks run. After shift mode, both resets are
asserted for their minimum length before functional operation. Each ``scan_out`` leaves through an AND with
``scan_en``, so it is low whenever ``scan_en`` is low, and the functional views give it no arc. Capture (``scan_en``
low, ``test_mode`` high) is not a constrained mode of the block, and no view covers it.

Memories
--------

The six SRAMs (four ``RM_IHPSG13_1P_256x48_c2_bm_bist``, two ``RM_IHPSG13_1P_256x32_c2_bm_bist``) stand behind
wrappers that tie their BIST ports inactive: ``A_BIST_EN``, ``A_BIST_CLK``, ``A_BIST_MEN``, ``A_BIST_WEN`` and
``A_BIST_REN`` low, BIST address, data and mask zero, ``A_BM`` all ones and ``A_DLY`` high. No BIST signal reaches
the block's pins, so a chip-level memory BIST cannot reach these macros, and the scan chains do not cover their
arrays. The gamma tables can be written and read back through the APB table window (``TABLE_S``, ``TABLE_L``)
while the engine is idle. The stack banks are reached only through the sample stream and the phase output.

The kit's SRAM timing views exist at the slow (1.08 V, 125 C), typical (1.20 V, 25 C) and fast (1.32 V, -55 C)
corners, so the block's fast views pair cells at -40 C with memories at -55 C. No port arc of the block's views
passes through a memory.

Hand-off files
--------------

``make release`` builds the final layout, writes the views from it, runs the whole sign-off of the same layout, the
views' read-back check and the abstract's check, and collects the files below in ``build/handoff``. It fails when
the sign-off command or an own check fails, when the loop check does not pass, or when a view check fails.

.. list-table::
   :header-rows: 1

   * - File
     - Content
     - Written by
   * - ``depth_engine.gds``
     - layout, merged with the cells and memories
     - ``make final``
   * - ``depth_engine.lef``
     - abstract: pins, supply pins on TopMetal1, blockages on Metal1 to TopMetal1
     - ``make views``
   * - ``depth_engine_slow.lib``, ``depth_engine_fast.lib``
     - timing model, functional mode
     - ``make views``
   * - ``depth_engine_shift_slow.lib``, ``depth_engine_shift_fast.lib``
     - timing model, shift mode
     - ``make views``
   * - ``depth_engine.v``
     - final netlist
     - ``make views``
   * - ``depth_engine_slow.spef``, ``depth_engine_fast.spef``
     - extracted parasitics, wire capacitance 12% over and under the kit's nominal rules
     - ``make views``
   * - ``depth_engine.sdc``, ``depth_engine_shift.sdc``
     - the block's constraints of each mode, flat, with the built clock tree as budget reference
     - ``make views``
   * - ``manifest.txt``
     - size and sha256 of each file, the sign-off verdict and the digest of the signed-off DEF
     - ``make handoff``

The manifest is written only while the GDS and DEF are those that the last whole sign-off run read and every view
is newer than the routed database it came from.

Release 1.1
-----------

Release 1.1 adds the read-only register ``INVALID_COUNT`` (0x020, interface document, "Invalid-word count") by a
functional ECO on the routed database of release 1.0. Outline, pins, pin order, ports and the placement of every
release-1.0 cell are unchanged, so the abstract and the chip's floorplan need no change. For the chip the
differences are:

- Every flip-flop (5,335) is a scan flip-flop. The 16 flops of the count end chain 1 (``scan_in[1]`` to
  ``scan_out[1]``), which grows from 747 to 763 flops and becomes the longest ``clk`` chain. A full load of it takes
  763 shift cycles, 30.5 us at 25 MHz.
- The count's clock gate taps the ``clk`` tree, and two leaf drivers clock its 16 flops.
- The timing views, netlist, SPEF and GDS are those of the database after the ECO.

``make release`` builds the hand-off of release 1.1 after that of release 1.0, from the same checkout, with the same
checks, into ``build/handoff_eco1``.

Release 1.2
-----------

Release 1.2 is a speed grade of release 1.1 with ``clk`` at 160 MHz (6.25 ns). Its function and registers are those
of release 1.1, and it is laid out afresh with release 1.1's outline, pins, pin layers and pin order. Its GDS has the
same outline and pins, and its abstract compares equal with release 1.1's in size, pins and blockage layers (``make
lef-compare``), so the chip's floorplan and release 1.1's abstract serve both grades. The chip changes its ``clk``
constraint and the files that it reads for the block. The differences are:

- The clock constraint on ``clk`` is 6.25 ns. ``pclk`` and the shift mode are unchanged.
- The port budgets in ns are unchanged (Clocks). The functional scan ports get 1.56 ns in and out, a quarter of the
  period, and each reset's assertion and the bridge's crossings are bounded to 6.25 ns with clock latency ignored.
- The grade has its own Liberty views at the slow and fast corners in both modes, with its own netlist, SPEF, SDC and
  GDS, in ``build/handoff_160``. The chip reads these views for the grade, and clocks its interface registers at the
  grade's mean register arrival of ``clk``, 1.467 ns at the slow corner in run 37 against release 1.1's 1.803 ns.
- The scan chains are stitched afresh, with 749 or 750 flops in each ``clk`` chain and 89 in the ``pclk`` chain.
- Power at 160 MHz on the sustained workload is 27.04 mW at the typical corner (run 37), 1.15 times release 1.1's, and
  the block's static drop is 0.171% on VDD and 0.092% on VSS. The chip grid must hold every crossing within 3% less
  that drop.

``make release`` builds the hand-off of the grade after those of releases 1.0 and 1.1, from the same checkout, with
the same checks and the abstract's comparison.

Release 1.3
-----------

Release 1.3 changes no layout and no view: the GDS, LEF, netlist, SPEF and SDC of releases 1.0, 1.1 and 1.2 are
those of their releases. Every sign-off now reads the kit's cell Liberty, the revision with which the chip is timed.

.. list-table::
   :header-rows: 1

   * - Release
     - Layout (placement, clock tree, repair)
     - Sign-off
     - Liberty views handed over
   * - 1.0
     - flow platform's revision 0.1.3
     - kit's revision 0.1.4 (0.1.3 until release 1.3)
     - kit's revision 0.1.4
   * - 1.1
     - flow platform's revision 0.1.3
     - kit's revision 0.1.4 (0.1.3 until release 1.3)
     - kit's revision 0.1.4
   * - 1.2, the 160 MHz grade
     - flow platform's revision 0.1.3
     - kit's revision 0.1.4
     - kit's revision 0.1.4

On revision 0.1.4 release 1.0 meets setup by +0.671 ns (+0.949 ns on 0.1.3) and hold at the fast corner by +0.027 ns
(+0.081 ns), and release 1.1 by +0.579 ns (+0.756 ns) and +0.028 ns (+0.081 ns), runs 40 and 41. The views already
came from revision 0.1.4, so the chip's timing of the block does not change.

Power on the sustained workload at the typical corner, by the sign-off command and with the memories' power from
their access counts (estimate). The command weights the memories' clock pin energy by independent enable
probabilities and so undercounts their accesses.

.. list-table::
   :header-rows: 1

   * - mW
     - Release 1.0, 137.5 MHz
     - Release 1.1, 137.5 MHz
     - Release 1.2, 160 MHz
   * - flip-flops (pass-through aside)
     - 6.38
     - 6.38
     - 6.96
   * - pass-through registers
     - 2.92
     - 2.92
     - 3.38
   * - clock tree
     - 4.18
     - 4.19
     - 4.90
   * - other buffers and inverters, logic, fill
     - 4.54
     - 4.54
     - 5.05
   * - memories, by the command
     - 5.70
     - 5.70
     - 6.75
   * - total, by the command
     - 23.71
     - 23.73
     - 27.04
   * - memories, from access counts (estimate)
     - 7.75
     - 7.75
     - 8.96
   * - total with that estimate
     - 25.77
     - 25.79
     - 29.24

The workload delivers pixels at about a quarter of the full rate. At one pixel every 16 cycles the four stack banks
take about 5.9 mW at 137.5 MHz and 6.9 mW at 160 MHz, and the two gamma tables, which read on every cycle, 7.2 and
8.3 mW (estimate). The chip's supply planning should use these figures for the memories.

The router estimates that switching neighbours could push three address inputs of ``u_lin_s.table`` (four in
release 1.2) over its slew aim of 0.357 ns (up to 0.380 ns in releases 1.0 and 1.1, 0.416 ns in release 1.2), within the
macro's limit of 0.595 ns. In release 1.2 it also estimates that three nets of the core reset tree could move by up
to 0.68 of the supply, and 262 memory pins that act in functional mode (write bit masks, test enables and delay
pins) share tie cells with other tied pins. Release 1.4 mends the grade.

Release 1.4
-----------

Release 1.4 is the 160 MHz grade of release 1.2 mended by an ECO on its routed database, and it replaces release
1.2's grade. Its function, registers, ports, pins, pin order, outline, clock tree and the places of all of release
1.2's cells are unchanged, so the chip's floorplan, release 1.1's abstract and the chip's constraints serve it as they
served release 1.2. The chip reads the new views, netlist, SPEF and GDS in ``build/handoff_160``. The differences:

- Ties. Every memory pin that acts in functional mode, the write bit masks ``A_BM``, the test enables
  ``A_BIST_EN`` and the delay pins ``A_DLY`` (268 pins), has a tie cell of its own in the nearest row outside the
  memory's halo, 23 to 39 um from the pin. The other BIST pins, read only while ``A_BIST_EN`` is high, keep 76
  shared ties, as in release 1.2.
- Core reset tree. The tree keeps its four levels and the places of its buffers. One level-4 buffer above
  ``bank_t1s`` takes its release from another level-3 buffer, and four nets of levels 2 and 3 are split behind 16 new
  buffers, their drivers made smaller. Its insertion, recovery and removal are given below.
- Memory inputs. Four addresses of ``u_lin_s.table`` have a buffer beside the pin; every memory input is within the
  router's slew aim.
- The router's crosstalk estimate flags no net ahead of a set or reset pin, and no tie cell shares a functional pin.


Release 1.5
-----------

Release 1.5 is release 1.1 with each gamma table enabled only for a pixel sample or a register access of that table,
written by an ECO on release 1.1's routed database, and it replaces release 1.1 as the 137.5 MHz block. Its function,
registers, ports, pins, pin order, outline, clock tree, abstract and the places of all of release 1.1's cells are
unchanged, and a register read of a table word keeps its data, latency and ``apb_pslverr``. The chip reads the new
views, netlist, SPEF and GDS in ``build/handoff_eco2``. The differences:

- Tables. While the engine idles, a table is read only in the cycle that serves a register read of one of its words
  and written only for a register write. Release 1.1 read both tables on every idle cycle, 7.15 mW at 137.5 MHz by
  the memories' estimate, which release 1.5 saves while the clock runs.
- Power on the workload: 18.52 mW by the sign-off command and 21.12 mW with the memories' estimate, against 23.73 and
  25.79 mW in release 1.1.
- Cells. 15 cells in free sites: the enable logic below the tables, two buffers on the register file's strobe and
  select, and buffers at three address pins of ``u_lin_s.table``, which bring every memory input within the router's
  slew aim.
- Timing. Setup, hold and the accumulator loops read as in release 1.1, and the tables' enable pins keep more than
  1.8 ns of setup.


Software
--------

After reset, software loads both gamma tables (512 words), sets the exposure ratios, code limits, weights,
frequency ratio, thresholds and, if needed, the step constants, and then sets the run bit. From release 1.1 on,
software can read ``INVALID_COUNT`` at any time. Each read returns the invalid words taken since the previous read,
so the sum of all reads is the number of invalid words delivered, as long as fewer than 65,535 arrive between two
reads. Configuration and table accesses while the engine is busy are refused with ``apb_pslverr``, so software
clears the run bit and waits for ``BUSY`` to fall before changing any of them. ``BUSY`` falls at most 85 ``clk``
cycles after the run bit clears (specification, "Busy and configuration").
