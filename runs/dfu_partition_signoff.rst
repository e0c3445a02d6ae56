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
rtl        386 of 16,075 registers not proved equal to the RTL, from the names that synthesis
           gave the flops of register arrays (see below)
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

Registers in the rtl check
--------------------------

The tracker's age matrix ``earlier``, its tag results ``result_hit`` and the lookup's slot arrays
(``stage_match``, ``stage_index`` and the rest) are unpacked arrays in the RTL, which Yosys reads as
memories. Its memory passes folded each one into a few long words before mapping it to flops
(``earlier`` by a factor of 8 into three words, ``result_hit`` by 2 into one), and dropped the
unused bits. Each flop then took the name of the widened word and a bit number within it. The
netlist's ``earlier[0][0]`` held the RTL's ``earlier[0][1]``, and the second lane of
``result_hit`` was named ``result_hit[0][24]`` to ``[47]``. The check pairs registers by name where
it can, so 45 bits of ``earlier`` met the wrong RTL bit and differ.

The check compares each register's next state with its partner's, with paired registers taken as
equal. The token pick reads ``earlier``, and the tag results set the entries' result flags, so no
register loaded from them could be paired. Synthesis merged none of these registers. Each one is
in the netlist under its own RTL name, and ``plan_pick`` and ``line_select`` are only the names of
the partition's nets that the lookup's ``plan_pick_q`` and the tracker's ``planned`` drive.

.. list-table::
   :header-rows: 1

   * - group
     - in P21's list of points
     - reaches the misnamed flops through
   * - ``earlier``
     - 45 differ, 23 a side unpaired
     - itself
   * - ``plan_pick_q``, ``plan_key_pick``, ``planned``, ``planned_first``, ``planned_writes``
     - 24 a side unpaired, each
     - the token pick, which reads ``earlier``
   * - ``s0_copy_read``, ``s0_parity``, ``s0_entry``
     - 68 unmatched
     - the copy read and the entry number, both selected by ``plan_pick_q``
   * - ``s0_index``, ``s0_ctx``, ``s0_victim_high``, ``s0_victim_low``, ``match_key``
     - 96 unmatched
     - the key read, selected by ``plan_key_pick``
   * - ``hold_count``
     - 47 unmatched, 25 undecided
     - ``planned`` and ``planned_first``
   * - ``result_good``, ``result_final``, ``look_pending``, ``look_resend``
     - 24 unmatched, each
     - the second lane of ``result_hit``, of which 23 RTL bits are unpaired
   * - ``held_next``, ``held_sent``, ``held_plan``
     - 3 a side unpaired, 3 unmatched
     - the replay, which goes only in a cycle without a token
   * - entry 19's flags, ``plan_valid``, ``plan_token`` and others
     - 23 unmatched
     - not traced one by one

The flow now maps unpacked arrays to flops right after elaboration, ahead of the memory passes, so
each flop keeps its element's name (``earlier[i][j]``, 276 flops of the upper triangle). The
synthesis report of the partition counts 66,221 cells (66,833 before) with the same 16,293 flops,
and that of the top 48,204 (48,286). We ran the rtl check alone (``--only rtl``, four threads) on
the synthesized netlist of the landed RTL before and after the change, with ``[files]`` in a copy
of the configuration naming a database read from that netlist::

    registers: 16288 of 16293 registers' next states proved equal to the RTL
    random: 0 differences from the RTL in 64 random runs of 20000 cycles
    note: not a full proof: 5 of 49645 compare points rest on 20000 random cycles
          (u_miss_tracker.free_entries[0], ...)

=================================== ===================== ================== ========= ========
netlist                             registers that differ no partner (RTL,   undecided time
                                                          netlist)
=================================== ===================== ================== ========= ========
P21 final, previous synthesis       386 of 16,075         175, 151           29        73 min
synthesized, previous synthesis     597 of 16,076         173, 149           3         456 s
synthesized, arrays mapped early    0 of 16,293           0, 0               5         194 s
=================================== ===================== ================== ========= ========

The run on the previous synthesized netlist lists the same groups as P21, with the flags of 12
entries unpaired where P21 has those of entry 19 alone. The five undecided points of the last run
are the bits of ``free_entries``, the count of free entries over 24 flags, which the solver does
not settle. They rest on the random runs, which found no difference.

No group needs a change in the RTL. The registers that the RTL keeps twice on purpose
(``match_key`` beside ``s0_ctx`` and ``s0_index``, ``plan_key_pick`` beside ``plan_pick_q``, and
the three ``advance`` flops) are each proved, as is the age matrix, which stores only its upper
triangle. Synthesis still recodes the background register of the three BIST engines to one-hot,
which the check also proves.

The final netlist has not been rebuilt. P21's database keeps the old flop names, so the rtl check of
a full sign-off run fails on it until the partition is laid out again from this synthesis.
