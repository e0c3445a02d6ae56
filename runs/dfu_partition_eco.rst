ECO after detailed routing (run P21E)
=====================================

P21E runs the new ECO stage (``make eco``, ``flow/eco.tcl``, database ``6_eco.odb``) once on a copy
of P21's routed partition (the RTL of commit 0520593), at eight threads, with the route stage held
back by ``-o build/dfu_partition/6_route.odb``. It started on 12-24 at 17:34 and stopped at 18:49 in
the third iteration of detailed routing, so it has no database, no final stage and no sign-off run.

The stage
---------

The stage loads the routed database with the slow, fast and typical corners, since sign-off reads
clock pin slew at the typical corner. It extracts with the rules of the final stage and reads the
SPEF at each corner. A round then removes the fillers, repairs slew, sizes up clock tree buffers whose
pins miss 60 ps at the typical corner, repairs setup (5 ps margin) and hold (10 ps margin), legalizes
the new and resized cells with every other cell locked, removes the wires of every net whose pins
changed or whose cells were added, resized or moved, routes those nets globally and in detail, fills,
saves ``6_eco.odb``, and extracts again to judge the result. A second round runs only if the first
leaves a miss. Until the stage routes every changed net, it stands outside the make chain, and the
final stage loads ``6_route`` as before.

Three tool behaviours shaped the script:

- Extraction rewrites every wire of the database and drops the router's patches. In a trial on P21's
  database, the DEF written after extraction had none of its 145,811 patch rectangles left. The stage
  copies each wire aside before extraction and puts it back after it, and the DEF then matched P21's
  line for line.
- With ``estimate_parasitics`` every net loses its extracted parasitics. The stage sets the
  parasitics source to placement instead, so that only nets changed by repair are estimated.
  With the detailed-routing source, a trial of repair_design ended at -191.8 ps, and with the
  placement source at -98.6 ps.
- Incremental global routing, started ahead of repair as in the usual round, stopped on the first
  net that repair changed::

      [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.

  It is therefore started after the changed nets have lost their wires, and one pin of each such net
  is reconnected to mark it for routing.

What P21E did
-------------

The extracted start equals P21's final report and its sign-off figures::

    routed: setup -114.4 ps (TNS -3.4 ns), hold -14.9 ps, 205 slew violations,
    clock pin slew 67.9 ps at u_bist/u_mbist_tag/slice_word_2[0]$_DFF_P_/CLK

The slow clock pins hang on ``clkbuf_leaf_58_clk_regs``, a BUFx12 whose net also clocks two SRAMs
(25 fF each, 62 fF in all). Repair then ran on the extracted parasitics::

    [INFO RSZ-0034] Found 47 slew violations.
    [INFO RSZ-0038] Inserted 71 buffers in 47 nets.
    [INFO RSZ-0094] Found 283 endpoints with setup violations.
        final |      37 |     137 |       22 |      0 |     4 |    +0.0% |    5.089 | ...
    [INFO RSZ-0046] Found 700 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 442 hold buffers.

Slew repair left three pins over the limit. Two of them are on ``net12638`` from ``cfg_key[3]``, whose
loads lie within 47 um of each other but whose routed wire is about 184 um long. Repair's own wire
estimate cannot see such a detour, so only setup repair, which sizes the driver, acts on that net.
Setup repair closed every endpoint at a 5 ps margin on the mixed parasitics. Legalization moved 971
cells, at most 7.4 um.

Detailed routing then ran over the whole die, not only around the changed nets. It read guides for
every net (884,259), took 5:44 for pin access and about 25 minutes an iteration, and stopped on three
pins that had lost their access points::

    [INFO DRT-0199]   Number of violations = 4296.
    [INFO DRT-0199]   Number of violations = 982.
    [ERROR DRT-1231] Pin u_context_table/g_entry\[2\].window_base_q\[0\]$_DFF_P_/SE does not have access point
    [ERROR DRT-1231] Pin u_miss_tracker/g_entry\[14\].g_requester\[1\].u_requester_gate/u_icg/CLK does not have access point
    [ERROR DRT-1231] Pin u_miss_tracker/g_entry\[6\].g_requester\[2\].id_q\[15\]$_DFF_P_/SI does not have access point

The third iteration stood at 931 markers when it stopped. The three pins are on a scan-enable tree
net, a clock leaf net and a scan path. The stage now catches DRT-1231, removes those nets' wires,
routes them globally and starts detailed routing again, once. That branch was checked against the
message text of this run on P21's database, but has not run inside the stage.

========================= ============== ============== ============================
round 1 of P21E           wall time      peak memory    reached
========================= ============== ============== ============================
load, extraction, repair  about 8 min    5.3 GB         repair done
detailed routing          67 min         34.5 GB        stopped in iteration 3
whole session             75 min         34.5 GB        no database
========================= ============== ============== ============================

A second session (P21E2, 19:13 to 20:14) ran the committed stage with ``ROUTE_ITERATIONS=1``, a quick
route of two iterations, to get the round's extracted figures before a full route. Repair repeated
P21E to the last digit, and the router again stood at 4,296 and then 982 markers. The stage then
stopped at its own check, before saving, since 834 nets had no wires::

    Error: eco.tcl, 267 834 nets have no wires, such as net28003

P21E would have stopped at the same check. So the quick route gave no database or extracted figures
either. A session that repeated the round up to the end of incremental global routing found that
834 of the 2,007 nets that the round marked for routing had no guides, so the router never saw them.
``net28003``, between two new hold buffers (``hold28012/Y`` to ``hold23992/A``), is one of them.

Before and after
----------------

The P21 column is the final stage's and sign-off's figures. P21E has figures only from inside repair,
on extracted parasitics for unchanged nets and placement estimates for the changed ones. They do not
stand in for the stage report after extraction or for ``make final``.

=============================== ======================== =================================
item                            P21, final and sign-off  P21E, in repair, not routed
=============================== ======================== =================================
setup at SS                     -100.7 ps                +5.1 ps (5 ps margin met)
output setup at SS              -112.4 ps                included above
TNS at SS                       -3.40 ns                 0
hold at FF                      -14.9 ps, 21 endpoints   +10 ps margin met
pins over 320 ps at SS          205                      3 after slew repair
clock pin slew at TT            67.9 ps on 6 pins        not reported by the session
DRC markers                     1 (M4 at tag_rdata[0])   931 when routing stopped
cells                           87,915                   about 88,413 (+535 new, -37)
=============================== ======================== =================================

What failed or went unchecked
-----------------------------

- The round did not finish, so no item is shown better than P21 on a routed, extracted database. ``make final``, ``make views`` and the sign-off run were not started.
- The clock buffer sizing ran, but its line is only written into the stage report, which the stopped
  session never wrote. Its effect on the clock pins is unmeasured.
- The DRT-1231 branch and the second round have not run.
- Incremental global routing gave 834 of the 2,007 changed nets no guides (P21E2), among them nets
  between new hold buffers. The reconnection that marks nets for global routing does not reach
  them, and the stage needs another way to route new nets globally before it can finish a round.
- Detailed routing of the ECO costs about as much as the route stage's own first iterations (25
  minutes and 35 GB each at eight threads), because it works over the whole die. A round will take
  well over an hour on the partition. Why the router treats every net was not traced.
- Hold repair added 442 buffers at a 10 ps margin over three corners, against 21 endpoints that
  sign-off finds failing at FF. The margin and the typical corner's share were not tuned.
