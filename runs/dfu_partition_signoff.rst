Sign-off of the partition (run P21)
===================================

``signoff run signoff/dfu_partition.toml --record`` was run once, in full, on the database of run P21
(the landed partition RTL, netlist and RTL of the same commit) at two threads, on 12-24 between 14:25
and 15:39. The verdict is::

    SIGNOFF FAIL dfu_partition (not signed off): 15 passed; failed: coverage, mutants, gatesim, rtl,
    structure, routing, power, ir, slack, clocks, electrical, goals; open: bench

Passed: lock, size, placement, design, lvs, grid, equiv, crossings, parasitics, corners, macros,
exceptions, constrained, sdc and drc. Not applicable: antenna (the kit has no antenna rules), frozen,
rebuilt, levels, faults and record, which wrote its 12 figures to ``runs/signoff.csv``.

========== =================================================================================
check      finding
========== =================================================================================
bench      the workload run fails on the fill bound (17 edges against 15 for k = 2 of 3), listed
coverage   cannot run, since it needs a passing workload run
mutants    cannot run, for the same reason
power, ir  cannot run, since the workload run fails on the final netlist and gives no activity
gatesim    the workload run fails on the synthesized and the final netlist, as on RTL
rtl        386 of 16,075 registers not proved equal to the RTL, most of them registers that
           synthesis merged, not traced yet
structure  ``scan_mode`` is an unread input not under ``[[allow]]``
routing    one M4 spacing marker at the data macro's ``tag_rdata[0]`` pin (18.868, 86.184)
slack      setup -100.7 ps at SS (226 of 33,118 endpoints), output setup -112.4 ps on
           ``fetch_slot[0]``, hold -14.9 ps at FF (21 endpoints, fill-buffer scan paths)
clocks     clock slew 67.9 ps at TT against 60 ps on 6 of 16,293 clock pins
electrical 205 pins over the 320 ps slew limit at SS, worst 588 ps at ``fetch_done_slot[0]``
goals      clock skew 92.2 ps against the specification's 30 ps
========== =================================================================================

Figures of the run: 66,830 cells at synthesis, die 26,710 um2, core 25,316 um2, cell area 12,936 um2,
643,260 um of wire, 100,640 timed endpoints.

Against R2's run (the RTL of commit e1a107b) the clock slew fell from 165 ps to 67.9 ps, and the
worst setup moved from the tracker's planned key (-128.7 ps) to the input ``cfg_key[3]`` and the output
``fetch_slot[0]``. Both sit behind nets with slews over the limit, which the flow leaves unrepaired
after detailed routing. The constant ``fetch_addr`` bits and the reserved request bits are now under
``[[allow]]``, and ``scan_mode`` has been added since, with its reason. ``signoff run --only
structure`` on the same database then passed 7 of 7 items.

What follows from it:

- The bench must pass before coverage, mutants, power and IR can be judged at all.
- An ECO stage on the routed database must repair slew and the last setup and hold misses.
- The clock tree's skew into the fill slots' clock gates (247 ps by the flow) is still the main
  physical fault.
