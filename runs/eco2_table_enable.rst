Release 1.5: the tables' enable, a power ECO of the 137.5 MHz block
===================================================================

Release 1.1 (DEF digest ``db4c76e4...``) enables each gamma table on every cycle in which the engine is not busy, so
each table is read 17,486 times in the workload's 20,358 cycles while 5,120 of those reads serve pixel samples.
Release 1.5 enables a table only for a pixel sample or a register access of that table (specification, "Release
1.5"). The RTL change is ``eco/table_enable.patch``, applied after the invalid-word count's patch to a copy of the
released sources in ``build/eco2/source`` (``make eco2-source``). ``eco/table_enable.tcl`` writes it into a copy of
release 1.1's routed database in the flow's fill cell step of ``build/eco2`` (``make eco2``), on the kit's cell
Liberty (revision 0.1.4). Release 1.1's patch, ECO script, constraints and flow are unchanged, so ``make eco`` still
gives release 1.1's DEF. The level is ``depth_engine-eco2`` (``signoff/depth_engine_eco2.toml``).

Every figure below names its run (``runs/runs.rst``, runs 66 to 74). Run 71 is CI on a clean checkout, run 72 the
record run, run 73 the first release run, which did not reach its end, and run 74 the release run, whose figures
equal run 69's (``runs/release_1_5.rst``). Release 1.1's figures are those of release
1.4's run 65, which signed off release 1.1's layout on the kit's Liberty.

Run 66: diagnosis on release 1.1
--------------------------------

Power by unit is ``scripts/power_breakdown.py`` and ``scripts/memory_power.py`` on run 65's output of release 1.1.
Each clock gate's activity is ``make clock-gate-activity`` on release 1.1's final netlist: the simulator runs the
bench's workload (``+test=workload +seed=1``) with a dump of every gate's enable, every gated clock and every register
output, each gate is traced through the clock tree's buffers to the flops that it clocks, and the script counts the
edges at which a gate passes the clock against the edges at which at least one of its registers takes a new value.
The energy of an unchanged edge is the flops' clock pin energy from the kit's typical Liberty at 0.1 ns and the gated
tree's share of run 65's power by instance. Every gate's edge count equals the command's activity within the 9
cycles before the first reset, in which the simulation holds unknown enables. Report lines::

    memories: estimate 7.753 mW, command 5.697 mW, of which 0.178 mW on other pins, left out of the estimate
    u_lin_l.table  256 writes  17486 reads  estimate 3.130 mW  command 2.711 mW
    141 gates, 4820 registers behind them; unchanged clocked cycles cost 0.4970 mW
    gate                    regs enabled  duty changed share unchanged flops mW tree mW     mW
    u_lin_l.u_capture_gate    36   17476 85.8%    5180 25.4%     12296   0.0632  0.0612 0.1244
    u_lin_s.u_capture_gate    36   17476 85.8%    5540 27.2%     11936   0.0613  0.0453 0.1066
    CLOCK GATE ACTIVITY PASS

.. list-table:: Release 1.1 on the workload, 23.730 mW by the command (run 65)
   :header-rows: 1

   * - Unit
     - mW
     - Flip-flops
     - Memories
     - Clock
   * - ``u_lin_l``
     - 3.148
     - 0.373
     - 2.711
     - 0.063
   * - ``u_lin_s``
     - 3.133
     - 0.371
     - 2.710
     - 0.051
   * - ``u_pass`` (pass-through registers)
     - 2.920
     - 2.920
     - 
     - 
   * - ``u_solver``, ``u_product``, ``u_stack``, ``u_accum``
     - 1.562, 1.401, 1.071, 0.699
     - 1.476, 1.389, 0.528, 0.691
     - 0.276 (``u_stack``)
     - 0.087, 0.013, 0.267, 0.008
   * - the other units
     - 1.817
     - 
     - 
     - 
   * - no unit: clock tree, other buffers and inverters, logic
     - 8.062
     - 
     - 
     - 3.526

The findings, by what an ECO of enable logic can reach:

- Enable logic, mended by this ECO. The two tables read on 12,366 idle cycles each (2.173 mW a table by the memories'
  estimate), and each linearizer's capture gate follows the table's read, so it passes 17,476 edges where its 36
  registers change on 5,180 (``u_lin_l``) and 5,540 (``u_lin_s``): 0.231 mW of unchanged edges.
- Enable logic, left. The APB reply and response registers (``u_regs.u_response_gate``, ``u_bridge.u_reply_gate``
  and ``u_bridge.u_response_gate``) open on each of the workload's 618 accesses and change on 79, because writes load
  zero: 0.014 mW together. Holding them on writes would change ``apb_prdata`` after a write, so they stay.
- Registers reloaded with an equal value behind enables that open only on new work: the solver's multipliers
  (0.148 mW), cofactors, normalizers and results (0.025 mW), the accumulator's set gates (0.022 mW), the product's
  operands (0.010 mW) and the linearizers' datapath (0.009 mW). Only a data compare or another schedule would save
  them, about 0.21 mW in all.
- Free-running registers that change in few cycles (227 control registers outside the pass-through, up to 0.518 mW
  if each unit had a gate that opened only on a change): ``u_solver`` 0.115 mW, ``u_stack`` 0.113 mW, ``u_regs``
  0.055 mW, ``u_output`` 0.050 mW, ``u_input`` 0.036 mW, the rest under 0.03 mW each. These need new clock gates and
  so a later layout. The figures are upper bounds that leave out the new gates' own power.

The dump covers one workload run: one burst of 320 pixels after about 95 us of configuration writes, with
``m_axis_tready`` high throughout, no register read of a table and no scan shift. Duties in other traffic differ.

Runs 67 and 68: the ECO
-----------------------

Run 67 stopped in the script's first step, because the flow does not pass the macro halo to the fill cell step; the
Makefile now passes it as ``ECO_MACRO_HALO``. Run 68 is the ECO as released. The script finds release 1.1's enable
logic by query and checks its structure before it changes anything: ``A_MEN`` of each table is an inverter of
``busy`` and no sample, and ``A_REN`` a NOR of that term and the table's idle write. It then adds ten gates beside the
release's gates, rewires ``A_REN``'s NOR input and ``A_MEN``, buffers the three address pins over the slew aim, and
repairs the nets that gained loads with every other cell and net held. The ECO's report::

    release: _00579_ = busy and no sample (_28159_), busy _00548_, not busy _00549_
    release: u_lin_s.table.macro A_REN from _28179_, A_WEN from _28178_
    release: u_lin_l.table.macro A_REN from _28160_, A_WEN from _28158_
    logic: eco2_enable_1 sg13g2_nor2_1, 12.4 um from _28179_
    ...
    logic: eco2_enable_10 sg13g2_and2_1, 6.7 um from _28161_
    memory: u_lin_s.table.macro/A_ADDR[1] slew 0.3676 ns, over 0.357, buffered by eco2_pin_buf12026
    memory: u_lin_s.table.macro/A_ADDR[3] slew 0.3722 ns, over 0.357, buffered by eco2_pin_buf12027
    memory: u_lin_s.table.macro/A_ADDR[5] slew 0.3801 ns, over 0.357, buffered by eco2_pin_buf12028
    repair: added fanout12029 sg13g2_buf_1, 0.9 um from the repair's place
    repair: added fanout12030 sg13g2_buf_1, 2.4 um from the repair's place
    placement: 31 fill and decap cells taken out
    routing: 27 nets with changed pins routed again
    routing: 38 nets with changed wires, 15 of them new; 0 release nets removed
    hold: fast corner, worst 0.175 ns through the 38 changed nets that switch, at u_lin_s.word[24]$_DFF_P_/SCD
    cells: 15 added (128.8 um2), 0 resized, 0 removed, 0 moved (fill and decap cells aside)
    before: setup 0.536 ns slow, 2.744 ns fast; hold 0.221 ns slow, 0.040 ns fast; 0 slew, 0 capacitance, 0 fanout violations
    eco: nothing to repair, the routed database is unchanged

The two repair buffers split ``u_regs.table_read_setup`` next to its register in the south (``fanout12029``) and
``u_regs.table_select`` on its way north (``fanout12030``). The flow's ECO stage timed the layout at both corners on
the sign-off corners' parasitics and found nothing to repair, so no hold cell was added. The command counts 39 nets
rerouted against the script's 38 with changed wires. The ECO takes about three minutes, 15 s of it in the script.

.. figure:: eco2_die.png
   :width: 700

   The ECO's cells on the die (``make eco2-picture``).

.. figure:: eco2_tables.png
   :width: 700

   The enable logic and the address buffers in the rows below the tables, outside their 20 um halo.

Run 69: sign-off of the level
-----------------------------

``make eco2-signoff-level`` in the working tree. The command passed every check but the record, as the new level has
no row in ``runs/signoff.csv`` yet::

    PASS  equiv        6 of 6 items passed, 147 s
    PASS  frozen       6 of 6 items passed, 276 s
    PASS  power        4 of 4 items passed, 366 s
    PASS  mutants      2 of 2 items passed, 796 s
    PASS  lvs          11 of 11 items passed, 823 s
    PASS  routing      6 of 6 items passed, 1268 s
    ERROR record       0 of 1 items passed, 0 s
    SIGNOFF FAIL depth_engine-eco2 (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults
    own checks: PASS
    loop-slack PASS: loop_slack: PASS, 22 loops in u_accum, worst 0.987 ns
    utilization: 53.91% (cells 654790 um2, macros 382377 um2, core 1923883 um2, 5335 scan flops)
    density PASS: density: PASS, 37 rules ran, broken only TM2.c

The own check ``table-access`` was added to the level after run 69 started and ran on its own
(``make eco2-own-table-access``)::

    u_lin_s.table: reads 5120.0 against 5120 (16 x 320 pixels + 0 register reads), writes 256.0 against 256, enabled 5376.0 against 5376 cycles
    u_lin_l.table: reads 5120.0 against 5120 (16 x 320 pixels + 0 register reads), writes 256.0 against 256, enabled 5376.0 against 5376 cycles
    table access: PASS
    count idle: 400 cycles; TABLE_S 0 reads, 0 writes, 0 other; TABLE_L 0 reads, 0 writes, 0 other
    count per register read: 1.000 reads and 0.000 other accesses of the addressed table, 0.000 accesses of the other (64 reads)
    count per register write: 1.000 writes and 0.000 other accesses of the addressed table, 0.000 accesses of the other (16 writes)
    table_access_build_eco2_flow_results_ihp-sg13g2_depth_engine_base_6_final: PASS

On run 65's output of release 1.1 the same check fails, as it must::

    u_lin_s.table: reads 17486.1 against 5120 (16 x 320 pixels + 0 register reads), writes 256.0 against 256, enabled 17742.1 against 5376 cycles
    table access: FAIL, u_lin_s.table reads 17486.1, the workload needs 5120; u_lin_s.table enabled cycles 17742.1, the workload needs 5376; ...

and the own simulation fails on release 1.1's RTL and final netlist with 400 reads of each table in the 400 idle
cycles (``FAIL: idle: TABLE_S had 400 reads, 0 writes and 0 other enabled edges in 400 cycles``).

The equivalence of the ECO's final netlist with the patched RTL was also proved by the own flow (``make eco2-equiv
EQUIV_NETLIST=build/eco2/final/depth_engine.v``, run 70, under a minute)::

    Verdict: EQUIVALENT (exit 0) ... assuming inputs held at constants: scan_en=0; the run starts from a reset

Run 70: bench, mutants and equivalence
--------------------------------------

The bench gains a test of the register window's table accesses, ``tables``, which follows the ``alignment`` run
(``+then=tables``), so the bench keeps its twelve runs. It writes words of both tables and reads them back to back,
the second read's setup phase on the ``pclk`` edge after the first read's ``apb_pready``: two words of one table in
both orders, then the short table followed by the long one, over eight rounds that include ``TABLE_S[255]`` followed
by ``TABLE_L[0]``; every word is checked against the value written, and the read latency against a plain register's.
It asserts ``rst_n`` alone over every ``clk`` cycle of a table read (the read ends with ``apb_pslverr`` after the
reset, and the word is written again before it is judged, because a core reset leaves the tables undefined) and
``presetn`` alone over every cycle (the core finishes the read and drops its acknowledge, and the tables keep their
words). It starts a table write and a table read on the first ``pclk`` edge after each reset ends. The bench sees only
the block's ports. The command's bench check on release 1.5's copy::

    PASS  bench        16 of 16 items passed, 73 s
            note: the runs took 52 s in all; over 40 s makes gatesim and mutants slow

The command read 45 s for release 1.1's bench (release 1.1's record). Run 70 shared the machine with two whole
layout runs, so its 52 s is not a measure of the test's cost. The twelve runs with the new test also pass on release
1.1's RTL, which answers the same at the ports, and took 39.5 s of run time there.

``make eco2-enable-mutants`` writes the four hand-written mutants of the enable into copies of the patched sources
(``scripts/enable_mutants.py``), and runs each through all twelve bench runs with the simulator and through the
table access bench on the RTL, after the unchanged copy has passed them all::

    enable mutants: the unchanged copy passes 12 bench runs and the table access bench
    enable mutant stuck: killed, table access bench
    enable mutant select_dropped: killed, table access bench
    enable mutant late_strobe: killed, bench run 8 (+test=alignment +seed=1 +then=tables), bench run 12 (+test=busy +seed=6 +then=count_busy), table access bench
    enable mutant held: killed, table access bench
    enable mutants: PASS

The strobe taken from ``table_read`` returns the previous word on back-to-back reads, which the bench sees. The other
three change only the tables' pins while idle or after an access, which only the access counts see. The command's
own mutant check passed 2 of 2 items with 28 of 30 mutants caught (93.3%), as in release 1.1.

Release 1.5 against release 1.1
-------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (run 65)
     - Release 1.5 (run 69)
   * - setup, slow corner, func and shift
     - +0.579, +1.331 ns
     - +0.579, +1.331 ns
   * - hold, fast and slow corners
     - +0.028, +0.177 ns
     - +0.031, +0.180 ns
   * - accumulator loops
     - +0.987 ns
     - +0.987 ns
   * - ``u_lin_s.table`` ``A_MEN``, ``A_REN``, ``A_WEN``: setup, hold
     - +2.661, +0.647; +2.710, +0.504; +2.654, +0.434 ns
     - +2.279, +0.584; +2.635, +0.506; +2.575, +0.453 ns
   * - ``u_lin_l.table`` ``A_MEN``, ``A_REN``, ``A_WEN``: setup, hold
     - +2.684, +0.623; +1.983, +0.659; +1.947, +0.572 ns
     - +2.365, +0.658; +2.290, +0.652; +1.849, +0.591 ns
   * - hold into every memory input, fast corner
     - 
     - +0.121 ns (``bank_t1l``), tables +0.236 and +0.265 ns
   * - utilization
     - 53.90% (654,661 um2)
     - 53.91% (654,790 um2): 10 gates 87.1, 2 repair buffers 14.5, 3 address buffers 27.2 um2, no hold cell
   * - cells added, nets rerouted
     - 
     - 15, 39 (the command)
   * - clock skew, insertion
     - 0.176, 1.803 ns
     - 0.175, 1.803 ns
   * - power, command
     - 23.730 mW
     - 18.519 mW
   * - memories, estimate from access counts
     - 7.753 mW (tables 3.130 each)
     - 3.407 mW (tables 0.958 each), 4.346 mW lower
   * - total with the memories' estimate
     - 25.786 mW
     - 21.121 mW
   * - idle, the tables by the estimate
     - 7.15 mW
     - 0 mW
   * - static IR drop, VDD
     - 0.137%, 0.094%
     - 0.137%, 0.094%
   * - DRC, LVS
     - clean
     - clean
   * - router's estimate: reset nets over, shared ties with a functional pin, memory inputs over the slew aim
     - 0; 0; 3 (up to 0.380 ns)
     - 0; 0; 0 (worst 0.353 ns at ``u_lin_s.table`` ``A_ADDR[7]``)

Fast hold improves by 3 ps at the same two scan input endpoints. The ECO changed no wire on those paths, and the
cause was not traced. The enable pins' setup comes from the command's endpoint slacks (``make
eco2-memory-pin-timing``); ``A_MEN`` loses 0.3 to 0.4 ns to the AND gate and keeps more than 2.2 ns, and ``A_REN`` of
the long table gains 0.3 ns because the idle write no longer reaches it.

.. list-table:: Power by unit against the predictions (specification, "Power in release 1.5")
   :header-rows: 1

   * - Unit or kind
     - Release 1.1 (run 65)
     - Release 1.5 (run 69)
     - Change
     - Predicted
   * - memories, the memories' estimate
     - 7.753
     - 3.407
     - -4.346
     - -4.346
   * - memories, the command's figure
     - 5.697
     - 0.806
     - -4.891
     - -4.90
   * - ``u_lin_s`` flip-flops and clock
     - 0.422
     - 0.317
     - -0.105
     - about -0.1
   * - ``u_lin_l`` flip-flops and clock
     - 0.436
     - 0.329
     - -0.107
     - about -0.1
   * - clock tree outside the units
     - 3.526
     - 3.421
     - -0.105
     - not predicted
   * - logic, other buffers and inverters
     - 4.501
     - 4.498
     - -0.003
     - +0.01 or less
   * - every other unit
     - 9.112
     - 9.112
     - 0.000
     - 0
   * - total, the command
     - 23.730
     - 18.519
     - -5.211
     - 

The capture gates' trees lie outside the units in the command's breakdown, so their part (0.105 mW) was not
predicted. The capture gates' edges fall from 17,476 to 5,153 a lane (``make clock-gate-activity`` on release 1.5's
netlist, 5,120 pixel reads and 33 cycles in reset). The command's figures for the two lanes' flops and trees fall by
0.317 mW in all, against 0.235 mW that the diagnosis priced for the edges removed. The difference was not traced.
The idle figures come from the own simulation's
idle stretch: release 1.1 reads each table once a cycle (2 x 26.006 pJ at 137.5 MHz), and release 1.5 reads neither;
the kit's Liberty gives a disabled table no clock pin energy and no leakage, so the 0 mW is the model's, not a
measurement.

Not checked, and weaknesses
---------------------------

- The memories' power is an estimate from access counts and the Liberty's energies, and the idle figure rests on the
  Liberty's zero energy for a disabled clock edge.
- ``u_lin_s.table``'s ``A_ADDR[7]`` reads 0.353 ns on the router's estimate against the aim of 0.357 ns, unbuffered.
- The diagnosis simulates one workload run; the savings of the left items are upper bounds.
- The workload reads no table through the register window, so the access check's register reads term is zero there;
  register reads are counted only by the own simulation.
- The specification's area estimate and power predictions were written down after run 68 had placed the ECO's
  cells, although the enable logic and address buffers follow from the script's gate list and the power predictions
  from run 65's activity alone.
- Run 69 judged the bench as it stood before its last change. The command's bench check ran on the final bench in
  run 70, and every check runs on it again in the record run.
- The specification gives no figure for a table read's latency. The bench prints it (7 to 8 ``pclk`` edges from the
  access phase to ``apb_pready``, 6 to 7 for ``CTRL``, the same on releases 1.1 and 1.5 for seeds 1 to 9) and does not
  judge it.
- When ``rst_n`` falls within the last ``pclk`` edges of a table read, the bench accepts either the word or
  ``apb_pslverr``, since the interface leaves that completion open; ``apb_prdata`` alongside ``apb_pslverr`` is not
  checked. The tables' survival of ``presetn`` stands in the integration notes only.

