ECO stage
=========

The ECO stage (``flow/eco.tcl``) runs on the routed database ahead of the fill cells, in every ``make final``. It
extracts the routed design with the kit's rules, gives each corner the sign-off command's wire capacitance (1.12
times at the slow corner, 0.88 times at the fast one), and times both corners. Only a setup, hold, slew,
capacitance or fanout violation there starts a round of repair: ``repair_design``, setup and hold repair on those
parasitics, placement of the new and resized cells, new wires for every net at a changed or moved cell through
the incremental global and detailed routers, and the same timing again. ``5_4_eco.rpt`` in the flow's reports
lists what changed, cell by cell, or says that nothing did.

On the layout of run 11 it found nothing::

    before: setup 0.867 ns slow, 2.846 ns fast; hold 0.268 ns slow, 0.081 ns fast; 0 slew, 0 capacitance, 0 fanout violations
    eco: nothing to repair, the routed database is unchanged

To see the repair at work, the same layout was finished once with the slow corner's capacitance scaled by 1.6
instead of 1.12 (``ECO_SCALE_SLOW=1.6`` on the make command line, in a scratch flow folder). The round closed the
miss, and the router's check of the finished layout found no violation::

    before: setup -0.124 ns slow, 2.846 ns fast; hold 0.252 ns slow, 0.081 ns fast; 0 slew, 3 capacitance, 0 fanout violations
    eco: 26 nets routed again
    after: setup 0.130 ns slow, 2.846 ns fast; hold 0.247 ns slow, 0.081 ns fast; 0 slew, 0 capacitance, 0 fanout violations
    added load_slew12014 sg13g2_buf_8
    eco: 1 cells added, 0 removed, 10 resized

A first version handed the repair to the router's own routed-timing repair, which extracts with the nominal rules:
on a scale of 2.5 it saw no violation and changed nothing, while the corners missed setup by 2.54 ns. That version
was replaced by the round above. A round stops after one pass, and a layout that still fails is reported as
``eco: violations remain`` and left to the sign-off command. Antenna repair is not repeated after the round.
