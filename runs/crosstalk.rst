Crosstalk estimates of the released layouts
===========================================

The router's repair estimates how far switching neighbours can move a quiet net, and buffers where its aim could be
crossed. It names only the worst net of each kind. ``make crosstalk-report`` reads the estimate on a final layout,
on its global routes and with the kit's cell Liberty, for every net ahead of a set or reset pin (followed back
through buffers and inverters), every tie cell's net and every memory input, into
``build/*/depth_engine.crosstalk.rpt``. The figures are those of run 51, on the three released layouts:

.. list-table::
   :header-rows: 1

   * - Layout
     - Nets ahead of set and reset pins
     - Tie nets with more than one memory pin
     - Memory inputs over the slew aim (0.357 ns, slow corner)
   * - release 1.0
     - 923, none over
     - none of 1,456
     - 3: ``u_lin_s.table.macro/A_ADDR[1]`` 0.368 ns, ``A_ADDR[3]`` 0.372 ns, ``A_ADDR[5]`` 0.380 ns
   * - release 1.1
     - 927, none over
     - none of 1,456
     - the same 3 pins and figures
   * - release 1.2 (the grade)
     - 827, 3 over: ``reset_tree_L3_14_net`` 0.68, ``reset_tree_L2_2_net`` 0.64, ``reset_tree_L2_1_net`` 0.62 of the
       supply
     - 108 of 733: 102 with 8 pins and 6 with 5, 846 pins in all
     - 4: ``u_lin_s.table.macro/A_ADDR[0]`` 0.374 ns, ``A_ADDR[1]`` 0.373 ns, ``A_ADDR[4]`` 0.3573 ns (over the aim of
       0.3570 ns by 0.3 ps, and equal to it at three digits), ``A_ADDR[5]`` 0.416 ns

The memory figure is the pin's own slew at the slow corner. The router aims at 0.6 times the macro's limit of 0.595
ns, so every pin is within the Liberty limit that sign-off checks, and the worst slews that sign-off reads on these
pins are 0.367 ns (releases 1.0 and 1.1) and 0.389 ns (release 1.2). The reset figure is the fraction of the supply by
which neighbours could move the net. A reset net has no readable figure while it is under the aim, and the report
finds the ones over it by letting the repair mend the worst net named and reading again, so only the first figure of
each layout is unaffected by the mends before it. The tie figure is the number of memory pins on the net, since the
router flags every tie cell that serves more than one.

In releases 1.0 and 1.1 the flow's repair buffered the reset nets itself, and every memory pin has a tie cell of its
own. In release 1.2 the core reset tree and the shared tie cells are dont_touch, so the repair cannot mend them. The
shared tie cells hold each memory's write bit mask ``A_BM`` high, its BIST enable ``A_BIST_EN`` low, its delay pin
``A_DLY`` high and its other BIST pins low or high. Three kinds of these pins act in functional mode, not one as this
record said up to release 1.3: the macro's model writes bit i only while ``A_BM[i]`` is 1 and reads the mask on every
write while ``A_BIST_EN`` is low, so a glitch low drops bits of a stored word; a glitch on ``A_BIST_EN`` hands the
memory to its test port; and ``A_DLY`` selects the macro's timing. On release 1.2's layout these are 268 pins (256
``A_BM``, 6 ``A_BIST_EN``, 6 ``A_DLY``), 262 of them on shared tie nets of 5 to 8 pins and 6 (the top mask bit of each
memory) on ties of their own. The other 584 BIST pins are read only while ``A_BIST_EN`` is high. Release 1.4 gives
each of the 268 pins a tie cell of its own (``runs/grade160_eco1.rst``).

The fixes tried in the grade's layout runs on the kit's Liberty (``runs/grade160_kit.rst``) cleared the table
address but not every reset net, and would have taken the area past the room with a tie cell for each flagged pin
(about 5,360 um2). The layouts of releases 1.0, 1.1 and 1.2 stay as released, and these figures stand as theirs. Release
1.4 mends the grade as an ECO on release 1.2's routed database, with every reset net under the aim, no shared tie on
a pin that acts in functional mode and no memory input over the slew aim (``runs/grade160_eco1.rst``). From release
1.4 on the report also follows the reset nets through the test muxes, to the synchronizer's output and the test-mode
select (830 nets on release 1.2's layout, none of the three added over the aim).
