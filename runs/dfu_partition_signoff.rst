Sign-off of the partition (run P25)
===================================

``signoff run signoff/dfu_partition.toml --record -j 5`` was run once, in full, on the database of run
P25 (the RTL and flow of commit 142a134) from a checkout of that commit, on 12-26 between 02:29 and
03:06. The verdict is::

    SIGNOFF FAIL dfu_partition (not signed off): 17 passed; failed: gatesim, rtl, power, ir; open:
    coverage, mutants, routing, slack, clocks, electrical, goals

Passed: lock, size, placement, structure, grid, design, crossings, equiv, bench, lvs, macros,
parasitics, corners, drc, exceptions, constrained and sdc. Not applicable: frozen, antenna (the kit
has no antenna rules), rebuilt, levels, faults and record, which wrote its 21 figures to
``runs/signoff.csv``.

The four failed checks pass in every item of their own. Each fails only because the pending row that
explained run P23's miss now has nothing under it: the workload run passes on the synthesized and the
final netlist, its activity gives the power, the drop is within the limit, and the netlist proves
against its RTL apart from 5 compare points of ``free_entries``, which rest on 20,000 random cycles.

========== =================================================================================
check      finding
========== =================================================================================
power      33.83 mW on the workload run at TT, of which 14.83 mW in the macros and 6.87 mW
           in the clock tree
ir         0.395% on VDD and on VSS (2.77 mV at the tag macro) against 0.4%, fed at the 30
           M6 pin shapes of each supply
coverage   branches 83.0% (323 of 389) against 90%, lines pass; the partition has one bench
           run, the workload
mutants    14 of 30 caught against 26, and 13 of 20 in control logic against 14; survivors
           include the LRU touch of the cache state, a BIST slice compare and a context
           table counter bit, which the workload run does not reach
routing    the M4 spacing marker at the data macro's ``tag_rdata[0]`` pin (18.868, 86.184 um)
slack      setup -116.4 ps at SS (319 of 33,366 endpoints, 5.91 ns in all, worst
           ``u_miss_tracker/planned_first[17]`` to ``u_lookup/plan_pick_q[11]``), output
           setup -43.1 ps from ``rst_n`` to ``core_req_ready``, hold -25.3 ps at FF (156
           endpoints) and -10.5 ps at TT (10 endpoints), the worst of both on scan inputs
clocks     clock slew 138.6 ps at TT against 60 ps on 5 of 16,417 clock pins (worst
           ``u_lookup/s4_data[125]``); port skew passes
electrical 202 pins over the 320 ps slew limit at SS, 5 at TT and 4 at FF, worst 401.6 ps
           inside the fill buffer; no capacitance miss
goals      die 27,135 um2 against the outline goal of 26,710 um2, and clock skew 112.0 ps
           against 30 ps
========== =================================================================================

Figures of the run: 68,579 cells at synthesis, die 27,135 um2, core 25,730 um2, cell area 13,292
um2, 670,245 um of wire, 101,391 timed endpoints, 3.224 descriptors a cycle, fill latency 13 edges.

Against P23 the worst setup slack went from -614.0 to -116.4 ps, since the global route left no gcell
over capacity and no net was detoured. The RTL of main has changed since commit 142a134 (bound-order
fills, resent waiters answered last and join reports, with four new partition outputs), so this
database is not main's partition, and its bench passes the workload run where the top's other runs
still miss.
