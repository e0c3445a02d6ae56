Sign-off of the partition (run R2)
==================================

``signoff run signoff/dfu_partition.toml`` was run once, in full, on the database of run R2 (the RTL
of commit e1a107b) at eight threads, on 12-24 between 09:25 and 09:50. The verdict is::

    SIGNOFF FAIL dfu_partition (not signed off): 15 passed; failed: coverage, mutants, gatesim, rtl,
    structure, routing, power, ir, slack, clocks, electrical, goals, record; open: bench

The run was made after the RTL of P14 to P20 had been merged into the working tree, so the checks that
compare the netlist with ``rtl/`` compared it with newer RTL than it was built from. The run was not
made with ``--record``, so no row was written to ``runs/signoff.csv``.

Passed: lock, size, placement, grid, design, equiv, lvs, parasitics, corners, crossings, macros, drc,
exceptions, constrained and sdc. The antenna check is not applicable, since the kit has no antenna
rules.

========== =================================================================================
check      finding
========== =================================================================================
bench      the workload run fails on the fill bound (17 edges against 15 for k = 2 of 3), listed
coverage   cannot run: it needs a passing workload run
mutants    cannot run: it needs a passing workload run
power, ir  cannot run: the workload run fails on the final netlist, so no activity was taken
gatesim    the workload run fails on the synthesized and the final netlist, as on RTL
rtl        1,406 of 15,634 registers' next states differ from ``rtl/``, which was newer than the
           netlist (above)
structure  5 constant outputs (``fetch_addr[4:0]``, always 32-byte aligned) and 13 unread inputs
           (reserved bits of ``core_req_data``) are not listed under ``[[allow]]``
routing    one M4 spacing marker at the data macro's ``tag_rdata[0]`` pin (18.868, 86.184)
slack      setup -128.7 ps at SS in func and mbist (509 of 32,308 endpoints), output setup
           -14.7 ps on ``bist_signature[28]``, hold -1.9 ps at FF in every mode (2 endpoints)
clocks     clock slew 165 ps at TT against 60 ps on 8 of 15,888 clock pins
electrical 141 pins over the 320 ps slew limit at SS, worst in ``u_validate``
goals      clock skew 87.7 ps against the specification's 30 ps
record     no row in ``runs/signoff.csv``
========== =================================================================================

Figures of the run: 67,402 cells at synthesis, die 26,218 um2, core 24,837 um2, cell area 12,546 um2,
582,130 um of wire, 98,211 timed endpoints.

What follows from it:

- The bench must pass before coverage, mutants, power and IR can be judged at all.
- The clock tree is the main physical fault: its skew (87.7 ps by sign-off, 225 ps into the fill
  slots' clock gates by the flow) drives the setup miss, and a few of its leaves break the clock slew
  limit.
- The constant and unread ports are part of the interface (aligned fetch addresses, reserved request
  bits) and belong under ``[[allow]]`` with their reasons.
