Sign-off of the partition (run P23)
===================================

``signoff run signoff/dfu_partition.toml --record -j 5`` was run once, in full, on the database of run
P23 (the frozen RTL of commit a9181b9, laid out by the flow of commit 4937a50) from a checkout of
commit 7f1f7f1, on 12-25 between 20:30 and 21:11. The verdict is::

    SIGNOFF FAIL dfu_partition (not signed off): 16 passed; failed: rtl, goals; open: bench, coverage,
    mutants, gatesim, routing, power, ir, slack, clocks, electrical

Passed: lock, size, placement, structure, grid, design, equiv, lvs, crossings, parasitics, corners,
macros, drc, exceptions, constrained and sdc. Not applicable: frozen, antenna (the kit has no antenna
rules), rebuilt, levels, faults and record, which wrote its 12 figures to ``runs/signoff.csv``.

========== =================================================================================
check      finding
========== =================================================================================
bench      the workload run fails on the frozen RTL, on a fill of 16 edges against B = 949
           (request 101f000000000018, beat 935)
coverage,  cannot be judged, since the workload run fails
mutants
gatesim    the workload run fails on the synthesized and the final netlist from every start,
           with the RTL's first error
power, ir  no activity, since the workload run fails on the final netlist
rtl        every register is paired and proved but 5 compare points (``free_entries``), which
           rest on 20,000 random cycles; the item fails only because the pending row that
           described run P21's 386 unpaired registers now has nothing under it
routing    the M4 spacing marker at the data macro's ``tag_rdata[0]`` pin (18.868, 86.184 um)
slack      setup -614.0 ps at SS (479 of 33,166 endpoints, 27.06 ns in all), output setup
           -121.9 ps on ``fetch_slot[4]``, hold -30.2 ps at FF (96 endpoints)
clocks     port skew 65.6 ps at SS against 47.2 ps (12 of 2,747 port registers), clock slew
           77.8 ps at TT on one fill-buffer register against 60 ps
electrical 367 pins over the 320 ps slew limit at SS (worst 1.399 ns), 2 drivers over their
           capacitance limit (an INVx1 at 59.8 fF against 46.1 fF)
goals      die 26,718 um2 against the outline goal of 26,710 um2, and clock skew 121 ps
           against 30 ps
========== =================================================================================

Figures of the run: 66,557 cells at synthesis, die 26,718 um2, core 25,325 um2, cell area
13,026 um2, 657,494 um of wire, 100,785 timed endpoints.

Against P21 the structure and rtl findings are gone: the synthesis that maps register arrays to flops
before the memory passes gives every register its own name, and ``scan_mode`` is now allowed as an
unread input. Timing is far worse. The slack, slew and capacitance misses are nets in the miss
tracker's area that the detailed router took around 29 gcells that the incremental global route had
left over capacity (run record of P23). The outline is derived from the synthesized cell area, and
this synthesis gives 8.8 um2 more die than P21's outline, the goal that was set at the freeze.
