Sign-off of the partition (run P33)
===================================

``signoff run signoff/dfu_partition.toml --record -j 5`` was run once, in full, on the database of run
P33 (main's RTL of commit 5dc5803, routed in 20 rounds, no ECO round) from a checkout of commit
cf2cb9d, on 12-27 between 04:51 and 05:44. The verdict is::

    SIGNOFF FAIL dfu_partition (not signed off): 20 passed; failed: gatesim, ir, lvs; open: routing,
    slack, clocks, electrical, goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

Passed: lock, size, structure, grid, placement, design, equiv, bench, coverage, macros, crossings, rtl,
parasitics, corners, power, drc, mutants, exceptions, constrained and sdc. The record check wrote its
21 figures to ``runs/signoff.csv``. Against run P25's sign-off, coverage, mutants and rtl now pass on
main's RTL, and lvs, gatesim and ir fail on findings of their own:

========== =================================================================================
check      finding
========== =================================================================================
lvs        2 M2 shorts in the miss tracker between the root nets of two entries' key clock
           gates and signal nets, left by the router's 20 rounds
gatesim    the macros run fails on the synthesized and the final netlist with every seed
           (macro 0 fail flag 0 where 1 is expected, under a stuck output on u_part0's
           ``u_data_lo``); it passes on the RTL; the flattened netlist that the check
           simulates names the macro ``u_u_data_lo.u_macro``, and the model applies a
           fault only under the RTL's name, so the stuck output is most likely never
           applied (not checked against macro 0's good signature)
ir         0.413% on VDD (2.89 mV at ``clkbuf_leaf_85_clk_regs``) against 0.4%, at 35.51 mW
           on the workload run at TT; VSS passes
routing    the M4 spacing marker at the data macro's ``tag_rdata[0]`` pin and the two shorts
slack      setup -99.4 ps at SS from ``rst_n`` into the miss tracker's resets (881 of 34,610
           endpoints, 21.14 ns in all), output setup -14.9 ps from ``rst_n`` to
           ``core_req_ready``, hold -11.0, -31.7 and -44.3 ps at SS, TT and FF (7, 161 and
           482 endpoints), the worst on a fill-buffer scan hop
clocks     clock slew 103 ps at TT against 60 ps on 23 of 17,039 clock pins (worst
           ``u_miss_tracker/g_entry[15].key_id_q[0]``); port skew passes
electrical 184 pins over the 320 ps slew limit at SS, 4 at TT and 2 at FF, worst 416.9 ps
           in the miss tracker
goals      die 28,204 um2 against the outline goal of 26,710 um2, and clock skew 98.7 ps
           against 30 ps
========== =================================================================================

The DRC deck ran on 58 of the die's 289 windows, as the check draws them, and its 24,741 markers in
rules that stock blocks break too are not judged. Figures of the run: 72,932 cells at synthesis, die
28,204 um2, core 26,772 um2, cell area 13,825 um2, 703,134 um of wire, 105,150 timed endpoints, 3.255
descriptors a cycle, fill latency 13 edges.

The next step is an ECO round on the routed database, which should route the tracker's spot again
and take the reset tree and hold, before the partition's views are written once more.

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
