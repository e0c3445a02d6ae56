Run records
===========

Runs P1 to P20 and T1 to T18 stop at global placement, on the RTL of the working tree at the time
given. Their timing is at the SS corner with ideal clocks, 28 ps of setup uncertainty and 5%
derates, and hold, overflow and DRC are not measured there. R1 takes the partition of commit 70dffdc
on through the clock tree and routing, with propagated clocks and hold at the FF corner. Times
are UTC, month and day first.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - finished (UTC)
     - stage
     - WNS (ps)
     - TNS (ns)
     - hold
     - overflow
     - DRC
     - cells
     - utilization
   * - P1
     - ``dfu_partition``
     - before 16:39
     - place
     - -5400
     - not kept
     - not run
     - not run
     - not run
     - not kept
     - not kept
   * - P2
     - ``dfu_partition``
     - 16:39
     - place
     - -1591
     - -6883
     - not run
     - not run
     - not run
     - 94,772
     - 64.4%
   * - P3
     - ``dfu_partition``
     - 18:22
     - place
     - -2004
     - -2517
     - not run
     - not run
     - not run
     - 70,748
     - 55.6%
   * - P4
     - ``dfu_partition``
     - 19:16
     - place
     - -2089
     - -3453
     - not run
     - not run
     - not run
     - 66,703
     - 57.1%
   * - P5
     - ``dfu_partition``
     - 20:29
     - place
     - -1078
     - -3025
     - not run
     - not run
     - not run
     - 69,693
     - 57.0%
   * - T1
     - ``chitwan_dfu``
     - 17:57
     - place
     - -819
     - -670
     - not run
     - not run
     - not run
     - 46,773
     - 76.8%
   * - T2
     - ``chitwan_dfu``
     - 19:03
     - place
     - -944
     - -1331
     - not run
     - not run
     - not run
     - 51,590
     - 77.3%
   * - T3
     - ``chitwan_dfu``
     - 19:53
     - place
     - -944
     - -1033
     - not run
     - not run
     - not run
     - 46,041
     - 76.9%
   * - P5R
     - ``dfu_partition``
     - 12-23 22:10
     - place
     - -1119
     - -2770
     - not run
     - not run
     - not run
     - 69,543
     - 57.0%
   * - T3R
     - ``chitwan_dfu``
     - 12-23 22:19
     - place
     - -1281
     - -1255
     - not run
     - not run
     - not run
     - 46,748
     - 76.9%
   * - P6
     - ``dfu_partition``
     - 12-23 23:08
     - place
     - -390
     - -1006
     - not run
     - not run
     - not run
     - 69,046
     - 57.1%
   * - P7
     - ``dfu_partition``
     - 12-23 23:57
     - place
     - -219
     - -199
     - not run
     - not run
     - not run
     - 68,430
     - 57.0%
   * - P8
     - ``dfu_partition``
     - 12-24 00:35
     - place
     - -158
     - -200
     - not run
     - not run
     - not run
     - 69,923
     - 57.0%
   * - P9
     - ``dfu_partition``
     - 12-24 01:00
     - place
     - -107
     - -7.7
     - not run
     - not run
     - not run
     - 70,138
     - 57.0%
   * - P10
     - ``dfu_partition``
     - 12-24 01:46
     - place
     - -52.6
     - -46.6
     - not run
     - not run
     - not run
     - 71,415
     - 57.0%
   * - P11
     - ``dfu_partition``
     - 12-24 01:39
     - place
     - -86.9
     - -95.0
     - not run
     - not run
     - not run
     - 70,210
     - 56.9%
   * - T4
     - ``chitwan_dfu``
     - 12-23 23:03
     - place
     - -872
     - -484
     - not run
     - not run
     - not run
     - 54,838
     - 77.4%
   * - T5
     - ``chitwan_dfu``
     - 12-23 23:46
     - place
     - -908
     - -571
     - not run
     - not run
     - not run
     - 57,558
     - 77.7%
   * - T6
     - ``chitwan_dfu``
     - 12-24 00:08
     - place
     - -992
     - -487
     - not run
     - not run
     - not run
     - 56,966
     - 77.7%
   * - T7
     - ``chitwan_dfu``
     - 12-24 00:45
     - place
     - -834
     - -345
     - not run
     - not run
     - not run
     - 55,475
     - 77.6%
   * - T8
     - ``chitwan_dfu``
     - 12-24 00:59
     - place
     - -803
     - -239
     - not run
     - not run
     - not run
     - 52,134
     - 77.4%
   * - T9
     - ``chitwan_dfu``
     - 12-24 01:12
     - place
     - -874
     - -506
     - not run
     - not run
     - not run
     - 52,910
     - 77.4%
   * - T10
     - ``chitwan_dfu``
     - 12-24 01:33
     - place
     - -780
     - -314
     - not run
     - not run
     - not run
     - 52,711
     - 77.4%
   * - P12
     - ``dfu_partition``
     - 12-24 03:11
     - place
     - -54.0
     - -61.6
     - not run
     - not run
     - not run
     - 70,443
     - 57.0%
   * - T11
     - ``chitwan_dfu``
     - 12-24 02:51
     - place
     - -196
     - -1.8
     - not run
     - not run
     - not run
     - 53,219
     - 77.4%
   * - T12
     - ``chitwan_dfu``
     - 12-24 03:35
     - stopped in global placement
     - not reached
     - not reached
     - not run
     - not run
     - not run
     - not reached
     - not reached
   * - P13
     - ``dfu_partition``
     - 12-24 05:00
     - place
     - -33.3
     - -14.4
     - not run
     - not run
     - not run
     - 70,449
     - 56.9%
   * - P14
     - ``dfu_partition``
     - before 07:15
     - place
     - -65.6
     - -0.26
     - not run
     - not run
     - not run
     - 69,566
     - 56.9%
   * - P15
     - ``dfu_partition``
     - before 07:15
     - place
     - -31.4
     - -0.08
     - not run
     - not run
     - not run
     - 69,786
     - 56.9%
   * - P16
     - ``dfu_partition``
     - before 07:15
     - place
     - -42.5
     - -1.2
     - not run
     - not run
     - not run
     - 69,773
     - 56.9%
   * - P17
     - ``dfu_partition``
     - before 07:15
     - place
     - -22.4
     - -0.05
     - not run
     - not run
     - not run
     - 69,933
     - 57.0%
   * - P18
     - ``dfu_partition``
     - before 07:15
     - place
     - -0.1
     - -0.0001
     - not run
     - not run
     - not run
     - 69,931
     - 57.0%
   * - P19
     - ``dfu_partition``
     - 12-24 07:43
     - place
     - -21.9
     - -0.05
     - not run
     - not run
     - not run
     - 69,933
     - 57.0%
   * - T13
     - ``chitwan_dfu``
     - 12-24 before 05:35
     - stopped at the legalization check
     - -55.7 (repair's last figure)
     - not kept
     - not run
     - not run
     - not run
     - not kept
     - not kept
   * - T14
     - ``chitwan_dfu``
     - before 05:35
     - place
     - -27.3
     - -0.1
     - not run
     - not run
     - not run
     - 53,419
     - 77.4%
   * - T15
     - ``chitwan_dfu``
     - before 06:35
     - place
     - -69.6
     - -0.5
     - not run
     - not run
     - not run
     - 53,485
     - 77.4%
   * - T16
     - ``chitwan_dfu``
     - before 06:35
     - place
     - -12.0
     - -0.02
     - not run
     - not run
     - not run
     - 51,842
     - 77.3%
   * - T17
     - ``chitwan_dfu``
     - before 06:35
     - place (T16 repeated)
     - -12.0
     - -0.02
     - not run
     - not run
     - not run
     - 51,842
     - 77.3%
   * - T18
     - ``chitwan_dfu``
     - 12-24 06:57
     - place
     - -65.1
     - -16.4
     - not run
     - not run
     - not run
     - 64,051
     - 78.3%
   * - R1
     - ``dfu_partition``
     - 12-24 03:40
     - detailed route, stopped at fill (figures from global route)
     - -541
     - -1440
     - -20.3 ps at FF
     - 0
     - 4,635 after two detailed rounds
     - 87,575
     - 64.0%

   * - P20
     - ``dfu_partition``
     - 12-24 09:50
     - place
     - -18.0
     - -0.24
     - not run
     - not run
     - not run
     - 70,402
     - 57.2%
   * - T19
     - ``chitwan_dfu``
     - 12-24 08:41
     - clock tree, stopped
     - -10,312 (after the tree)
     - -17,633
     - -12,006 ps at FF
     - not run
     - not run
     - 59,567
     - 77.8%
   * - R2
     - ``dfu_partition``
     - 12-24 08:54
     - final (GDS and views written)
     - -128.7
     - -6.2
     - -1.9 ps at FF
     - 0
     - 1
     - 87,254
     - 63.6%
   * - P21
     - ``dfu_partition``
     - 12-24 14:05
     - final (views written)
     - -114.4
     - -3.40
     - -14.9 ps at FF
     - 0
     - 1
     - 87,915
     - 63.9%
   * - T20
     - ``chitwan_dfu``
     - stopped in global route
     - route
     - -29.7 (after the tree)
     - -0.22
     - -40.8 ps at FF
     - 27 after 50 rounds
     - not run
     - 60,637
     - 77.8%
   * - T21
     - ``chitwan_dfu``
     - 12-24 15:05
     - route, failed
     - -91.5 (after the tree)
     - -0.86
     - -38.4 ps at FF
     - 6,259 after 5 rounds
     - not run
     - 58,447
     - 77.8%
   * - P21E
     - ``dfu_partition``
     - 12-24 18:49
     - ECO on P21's routed database, stopped in detailed routing (DRT-1231)
     - +5.1 (inside repair, not routed)
     - 0 (inside repair)
     - +10 ps margin met inside repair
     - not measured
     - 931 when routing stopped
     - about 88,413
     - not measured
   * - P21E2
     - ``dfu_partition``
     - 12-24 20:14
     - ECO as P21E with a two-iteration detailed route, stopped at its check (834 nets without wires)
     - +5.1 (inside repair, not routed)
     - 0 (inside repair)
     - +10 ps margin met inside repair
     - not measured
     - 982 after the second iteration
     - about 88,413
     - not measured
   * - T22
     - ``chitwan_dfu``
     - 12-24 15:31
     - place
     - -46.8
     - -0.29
     - not run
     - 5,442 after 5 rounds (probe)
     - not run
     - 51,993
     - 77.4%
   * - T23
     - ``chitwan_dfu``
     - stopped in global route, 12-24 20:09
     - route
     - -47.8 (after the tree)
     - -1.49
     - -18.1 ps at FF
     - 921 after 5 rounds (probe); route stopped in round 25
     - not run
     - 60,633
     - 77.9%
   * - T24
     - ``chitwan_dfu``
     - 12-24 20:44
     - place
     - -46.8
     - -0.30
     - not run
     - 4,676 after 5 rounds (probe), 84 horizontal
     - not run
     - 53,304
     - 77.5%
   * - T25
     - ``chitwan_dfu``
     - stopped in route, 12-24 22:03
     - route (global routing done)
     - -15.1 (placed), -62.4 (after the tree), -151.0 (global routes)
     - -0.05, -0.60, -4.37
     - -54.9 ps at FF
     - 70 after 5 rounds (probe), 0 after the route stage's 50
     - not run
     - 53,261, 61,716
     - 77.5%, 78.1%

Cells count standard cells without taps. Utilization counts cells with taps and macros over the
core, and at the top the partitions count as macros.

P1: scan enable through a buffer chain
--------------------------------------

The first placement read -5.4 ns. The worst paths ran from ``scan_en`` through a chain of about 40
buffers that timing-driven placement had left behind, to the scan flops and clock gates. We made
global placement discard its trial buffers and put clustered buffer trees on nets of more than 48
loads (``flow/fanout_trees.tcl``). P2 then read -1.59 ns on the same RTL, but repair had added
about 27,000 buffers.

P2 to P4: the fill staging cycle
--------------------------------

From P3 on, every one of the worst paths starts at ``u_validate/staged_slot`` and ends at the data
macros' inputs or at ``u_miss_tracker/tagq_page``::

    Startpoint: u_validate/staged_slot[2]$_DFF_P_
    Endpoint: u_data_lo/u_macro
                                -2089.1   slack (VIOLATED)

In one cycle the staged fill's aperture check, the pick over 24 tracker entries and the 24-way
256-bit fill-buffer read run back to back. The fill path of the specification leaves edges 3 to 8
for the data, so the slot number and the read data can each be registered without moving an edge.
P5 makes that change: the aperture window is picked by the R beat's own slot and registered with
the beat at edge 2, and the 256-bit read takes its slot straight from the slot-2 register, with a
second 36-bit port for the page of a resent lookup. WNS went from -2089 ps to -1078 ps and no
path from ``staged_slot`` is reported any more. The bench gave the same results, line for line. P5
ran on the RTL one AND gate before commit c7fda5b (the resend hold), which drives only control
flops, so the committed RTL has not been placed itself. Its worst path now runs from
``u_lookup/s0_entry`` into the tag-word copy flops. The next-worst paths are the 24-entry compare of a tag result
into the valid bits (about -930 ps), the input stage's index compares (about -970 ps) and the
tag-word copy update (about -910 ps).

P4 also moved the outline from 162.4 x 162.8 um to the size that gives 57% after placement, from the
growth measured in P3.

T1 to T3: the top
-----------------

The top enters the partitions as timing models written from the placed partition with ideal
clocks, so its figures are estimates. T1's worst path, -819 ps, runs from ``scan_mode`` to the
recovery check of the run synchronizer, which ``func`` holds at 0. The worst top paths of the RTL
are the crossbar's round-robin grant reaching the directory address in the same cycle (-535 ps),
a path inside the tag bank ending at its result tag (-482 ps), and ``rst_n`` to the gated ready
and valid outputs (about -600 ps against their bound).

T3 registers the crossbar's grant into the bank input register at edge 4 and reads the directory
from it at edge 5, which removed the grant path and the queue's address-add path. WNS stayed at
-944 ps because the centre register's slot into the waiters' tag selection became the worst path.
The ``rst_n`` bounds were split at the same time: two cycles into the partitions' synchronous
resets, which only have to see the reset on some edge of its four-cycle minimum, and one cycle to
the gated ready and valid outputs. The outputs then missed by 28 to 141 ps, through the
partition's 446 ps arc from ``rst_n`` to ``core_req_ready``.

P6 to P11: the partition's pipeline
-----------------------------------

P5R and T3R repeat P5 and T3 on the RTL of commit 70dffdc on a new machine, at eight and four
threads, and are the starting point of the runs below. A placement of the RTL of commit f299fa3 at
12-24 02:34 gave P7's figures to the last digit, and T11 placed the top on its views.

From P6 on, placement runs ``repair_timing`` at the slow corner with a 20 ps margin after electrical
repair, on RVT and LVT only. Synthesis maps to small drives, and until then placement repaired only
slew and capacitance. On the placed database of commit 70dffdc the step alone moved WNS from -1128 ps
to -819 ps, with 1,669 cells resized and 179 buffers added. A second pass cut TNS by ten times in a
trial but left WNS where it was, so the flow keeps one.

The worst path of P5 ran from the slot-0 entry register through the tracker's copy multiplexer, the
victim choice and a 24-way load into the tag-word copy flops::

    Startpoint: u_lookup/s0_entry[0]$_DFFE_PP_
    Endpoint: u_miss_tracker/g_entry[17].copy_q[17]$_DFF_P_
                            -1119.1   slack (VIOLATED)

The fixes keep every edge of the hit and fill paths and every pipeline rule. Each run below removed
the worst family of the one before it.

- P6: the planned token reads its tag-word copy, parity and key from a one-hot entry register, and
  slot 0 registers the copy with the same edge's tag write folded in. The fifth-requester and
  held-key decisions move to slot 1 from registered compares, and the held requests form a ring of
  three. ``tagq_ready`` and ``fetch_ready`` drive only skid registers, and the spine inputs are
  registered.
- P7: token updates are applied one edge after the pick, masked until then. The whole R beat is
  staged before it is written into its fill slot, and the victim set is predecoded.
- P8 to P11: the aperture is compared against every context at once and the beat's context picks
  the result, the fetch pick, key read and heap-base add take a cycle each, the extent end is
  compared as base + size without a decrement, and slot 3's fill results are registered.

P10 differs from P11 in one non-critical count that was taken an edge old. Its 35 ps gain is the
spread that placement alone gives, so P11 is the figure of that RTL. P8 to P11 are not in the landed
RTL as they stood. With the top's changes of T4 to T10, their resend pick never sent a lookup, because
it read the one-cycle ``tagr_room`` a second time a cycle later, and the bench stopped with every
tracker entry waiting (workload, partition 0: room at cycle 781, the pick at 782, no send). The
landed RTL sends the picked lookup from the tracker's own flops, and the crossbar drops
``tagq_ready`` for a cycle after a resend is taken while another of the partition's resends is held,
so the input register is free whatever the partition's delay from room to resend.

The paths left after P11 are spread over many families with fewer than 2,000 endpoints: token
updates from the stage match, the victim into the 24 tag-word copies (about 1,500 endpoints), the
aperture check into the lookup valid, the fill slot into the landing flops, and ``rst_n`` into
``core_req_ready`` and ``core_rsp_valid`` (13 to 86 ps short). The ``rst_n`` pin sits on the spine
edge and the core pins on the south edge, about 160 um apart, and the 300 ps budget of ``rst_n``
leaves about 185 ps for that crossing.

T4 to T11: the top
------------------

T4 to T10 ran with the timing views of the partition of commit 70dffdc. T4 took lookups into
crossbar input registers, which replaced the bank input register without moving an edge. T5 put the
descriptor reads into AXI input registers and gave each bank its own beat register. T7 carried every
set number of the bank's valid and LRU flops as a registered two-part decode and kept the AXI round
robin as a mask, and T8 registered the install block beside the crossbar's arbiter. T9 and T10 are
the waiter-order changes, which cost and then regained some slack.

At T10 the worst paths ended at partition pins, because the old views gave ``rst_n`` 1159 ps of
setup and ``fill_slot`` 1150 ps. The worst path of the top's own logic ran from the crossbar input
register through the grant into bank 1's directory address (-658 ps).

T11 placed the top on the views of P7, with the top's RTL of T10. The partition's ports now start
and end at flops, and WNS went from -780 ps to -196 ps. The worst paths are the asynchronous gating of the ready and
valid outputs by ``rst_n``, bounded to one cycle less the output budget. ``rst_n`` enters the reset
synchronizer at the west end and crosses the die in about 400 ps of buffered wire to the AXI
outputs at the east end, or to the partitions' reset arc (about 390 ps) and their core outputs. The
paths that start at ``scan_mode`` run through the synchronizer's bypass, which the flow's constraints
leave free::

    Startpoint: scan_mode (input port clocked by clk)
    Endpoint: axi_arvalid (output port clocked by clk)
                             -195.7   slack (VIOLATED)

P12 and T12: the landed RTL
---------------------------

P12 is the partition of P11 with the resend fix, and T12 the top of T10 with the crossbar's ready
fix, placed on P12's views. P12 reads -54.0 ps, 7 ps short of the 5% bound, and CI's own placement
of the same commit gave the same figures to the last digit, so the run repeats at eight threads. Its
worst paths are the stage-3 pick into the valid bits, the planned entry into the plan pick, and the
victim into the tag-word copies::

    Startpoint: u_lookup/s3_pick[16]$_DFF_P_
    Endpoint: u_cache_state/valid[131]$_SDFFE_PP0P_
                              -54.0   slack (VIOLATED)

T12 did not finish. Its global placement came through the second timing-driven step at iteration
2,375 (worst virtual slack -1.31 ns, as in T11) and then diverged: overflow stayed near 0.82 and the
wirelength grew to 17 m against T11's 0.72 m, so it was stopped at iteration 7,370. T11 converged at
iteration 3,501 with an overflow of 0.10. Its routability-driven step had reverted to its least
congested state before the divergence. The landed top has therefore not been placed on the landed
partition, and T11 is its latest figure.

P13: SLVT in placement's repair
-------------------------------

P13 is P12 with SLVT allowed in placement's ``repair_timing``, on the same RTL (commit e1a107b). The
repair swapped 1,143 cells to SLVT (1.6% of the cells) and the worst path moved from the stage-3
pick to the tracker's requester count, 21 ps better than P12::

    setup at slow with ideal clocks: WNS -33.3 ps, TNS -14377.3 ps
    Startpoint: u_miss_tracker/count[66]$_SDFFE_PP1P_

The paths of P12 remain in the RTL and cost SLVT cells. Unbarring SLVT had also unbarred its scan,
clock-gate and ``DFFHQx4`` cells in the clock-tree stage, so the barred list is now applied again after
each unbar.

P14 to P18: the partition's worst paths in the RTL
--------------------------------------------------

P14 to P18 start from P13's flow, SLVT in repair included, and change the RTL behind P12's worst
paths. Their slack is repair's own figure from before legalization, which the placement report gave
until T18. Every port trace of the bench is the same, cycle for cycle, as before the changes, in all
eight runs with seeds 1 to 3 and on the synthesized netlists, and the bench's miss counts are
unchanged.

- P14: slot 3 takes its key and its valid-bit write from flops registered in slot 2, the tag result's
  entry is compared in encoded form, and the valid-bit set no longer waits for a cancel that the
  victim's clear already wins. The copies take the tag-write word through one multiplexer. The
  tracker keeps its planned flags per entry and a signed count of unplanned requesters, and the
  aperture is selected first and checked with one carry-save compare. The tracker's key into the
  aperture check became the worst path (-65.6 ps).
- P15: each entry keeps its context one-hot for the aperture select, and the sums of unplanned
  requesters are formed ahead of the late slot-3 answer. ``rst_n`` into ``core_req_ready`` led
  (-31.4 ps).
- P16 moved the ``rst_n`` pin to the core edge alone, and read -42.5 ps, since the gate stayed beside
  the lookup's ready flop. It was not kept.
- P17: ``core_req_ready`` is gated in the partition module, beside its pin, and the tag status is
  decoded into a flop at the input. The token pick qualifies an entry by ``arrived`` alone, which an
  assertion shows implies ``busy``. The worst path left is ``rst_n`` from the north pin into
  ``core_req_ready`` (-22.4 ps); the next is -2.7 ps.
- P18 also moved the ``rst_n`` pin to the core edge, between the ready and valid pins, and read
  -0.1 ps. The top would then have to bring the partitions' reset round each partition to its die
  edge, within the 8 um channels, so the pin move is not in the landed RTL.
- P19 places the landed RTL (P17's) with the placement report that estimates the wires again after
  legalization: -21.9 ps, TNS -49.9 ps, 1.5% SLVT, and the floorplan check passes all 14 items. The
  worst paths are ``rst_n`` into ``core_req_ready`` (-21.9 ps) and ``core_rsp_valid`` (-17.7 ps), then
  the requester-ID read into ``s4_id`` (-6.0 ps).
- P20 adds two changes for the completion order: held requesters replay one a cycle, the token pick
  stays on the entry it just served while it has requesters, and a planned answer on a tag line makes
  the other entries waiting on that line write without answering, to answer again afterwards. The
  bench's misses fall from 339 to 307 over the eight runs. P20 reads -18.0 ps and TNS -237.3 ps, most
  of it on the new path from the planned flags through the fill buffer's line compare (-13.5 ps).

T13 to T18: the top on P12's views
----------------------------------

These runs place the top on the placement-level views of P12, so every figure is an estimate. The
slack in the table above comes from wires estimated again on the legalized database, for T14 to T17
in a separate session and for T18 by the placement report, which now does so. Repair's own figure before legalization, which the report
gave until then, read 21 to 53 ps better (T14 +20.1 ps, T16 +9.0 ps).

T12 had diverged because the reset synchronizer's ten-cell fence was a placement region of its own,
whose overflow global placement averaged with the die's. The routability snapshot was then taken at
iteration 3, and the timing and routability steps ran while the cells were still bunched. The
synchronizer's cells are now fixed before global placement, one a row, level with the west
partitions' ``rst_n`` pins. T13 put them in one row and failed the legalization check, since repair
resized the fixed cells in place and they overlapped. From T14 on, global placement converges at
iteration 738 to 1,047 with an overflow of 0.10 and 0.54 to 0.71 m of wirelength (T11: iteration
3,501, 0.72 m).

The synchronizer now drives the ready and valid gating and the partitions' ``rst_n`` on a net of its
own, and the top's registers through a buffer. In T11 the Steiner path from the synchronizer to
``axi_arvalid`` ran 660 um through the reset tree, against about 380 um straight. T15 moved the top's
scan flops and clock gates behind a buffer of their own, which took the partitions' ``scan_en`` pins
off a 7,655-load tree, and T16 floors the target density at 0.5, since the top's cells fill a fifth of
its free core and at 0.26 the banks' logic spread across the spine in chains of wire buffers.

================================= =========== ========== ========= =========
path                              T11         T14        T16       T18
================================= =========== ========== ========= =========
worst (re-estimated)              -195.7 ps   -27.3 ps   -12.0 ps  -65.1 ps
``rst_n`` to ``axi_arvalid``      -126.4 ps   +50.6 ps   +32 ps    +12.9 ps
``rst_n`` to ``core1_req_ready``  -124.2 ps   +37.3 ps   +43 ps    +35.2 ps
================================= =========== ========== ========= =========

T16 repeated from the floorplan as T17, line for line, at four threads. A probe of T16 at global
route, without repair, read -155 ps in tag bank 0's ``result_tag`` and -9.7 ps on ``axi_arvalid``.

T18 adds a tag-bank change that answers more waiters of a line from one R beat, with two overflow
blocks of 12 waiters and a line copy each a bank. It cut the bench's fill-bound misses from 200 to 81
and its order misses from 139 to 64 over the eight runs, but took the top from 51,842 to 64,051
cells, and its bank's line request into the AXI address register reads -65.1 ps::

    Startpoint: u_tagbank0/read_valid$_SDFFE_PN0P_
    Endpoint: u_axi_master/main_addr[6]$_DFFE_PP_
                             -65.1   slack (VIOLATED)

The change is therefore not in the landed RTL.

R1: clock tree and global route
-------------------------------

R1 runs the new stages on the partition of commit 70dffdc, whose placement read -1119 ps, so its
timing figures show the stages rather than the design. The tree is built with BUFx12 cells on M5's
wire RC, with the three macros' clock pins hung on the register tree's ungated leaves, and setup
is repaired after the tree with the constraints sourced again. Setup repair is bounded in passes,
since a missed clock can keep it running for hours.

=================== ============ ============= ========= ======= ============
stage               WNS setup    hold at FF    cells     SLVT    utilization
=================== ============ ============= ========= ======= ============
place (no repair)   -1119 ps     not run       69,543    0%      57.0%
clock tree          -485 ps      -10.9 ps      80,623    2.0%    61.8%
global route        -541 ps      -20.3 ps      87,575    3.6%    64.0%
=================== ============ ============= ========= ======= ============

The first global route, with a 0.25 adjustment on every layer, left 34,800 DRC markers after one
detailed round of 42 minutes. With M2 at 0.5, M3 at 0.4, M4 at 0.25 and M5 at 0.15, global routing
ends with no overflow (62.8%, 60.9%, 49.5% and 31.1% of the resources used), and two detailed
rounds left 4,635 markers::

    [INFO DRT-0199]   Number of violations = 4635.

Most are end-of-line keep-outs on M2 to M4 (1,572), M3 spacing (838), shorts (490) and cut spacing
on V3 and V4 (230). The run then stopped at the fill step, 100 minutes in, because repair had placed
SLVT cells and the filler list held RVT cells alone::

    [ERROR DPL-0050] No fillers found for SLVTN.

The route stage now fills the rows of every threshold voltage and saves the routed database before
fill, but the stage has not been run again. Hold repair after the tree added 6,820 buffers, mostly on
scan-in paths, and about 4,000 more at global route. The partition therefore has no routed database,
GDS or views yet.

R2: the partition to GDS
------------------------

R2 takes P13's placement (the RTL of commit e1a107b, before the changes of P14 to P20) through the
tree, routing, the final stage, the GDS and the views, at eight threads, in about three hours.

=================== ============= ============= ========= ======= ============
stage               WNS setup     hold at FF    cells     SLVT    utilization
=================== ============= ============= ========= ======= ============
place (P13)         -33.3 ps      not run       70,449    1.6%    56.9%
clock tree          -217.3 ps     +10.0 ps      84,389    2.8%    62.7%
global route        -246.9 ps     +4.3 ps       87,254    3.8%    63.6%
final, extracted    -128.7 ps     -1.9 ps       87,254    3.8%    63.6%
=================== ============= ============= ========= ======= ============

The first clock-tree run stopped with RSZ-0060 after 7,746 hold buffers, the cap of 10% of the cells,
4.5 ps short; with a cap of 20% it placed 9,517. Most sit on scan-in paths and the 256-bit fill
inputs. Until the final stage the worst paths ended at ``scan_out``: func.sdc's one-cycle bound on the
chain ports counted the launch flop's 384 ps of clock latency against a required time without one.
The flow's constraints now drop that bound and keep the port delays from the mean arrival, and the
final stage already read them. The other paths after the tree were about -30 ps.

Global routing ended with no overflow (M2 61%, M3 57%, M4 46%, M5 26% of the resources used). Detailed
routing went from 25,092 markers after its first round to 4,081 and 3,067, and ended with one::

    violation type: Metal Spacing
        srcs: net:tag_rdata\[0\] inst:u_data_lo/u_macro
        bbox = (18.8560, 86.1600) - (18.8800, 86.2080) on Layer M4

The final database's worst path runs from the tracker's planned key into the slot-0 index, and its
launch clock arrives 54 ps after the capture clock. The tree's skew is the main cause left. The
report gives 225 ps of setup skew into the fill slots' clock gates (370.5 ps at a tracker flop against
173.4 ps at a gate), against the specification's 30 ps; the tree builder balances the gated branches
coarsely. Hold at the fast corner misses by 1.9 ps after extraction. The GDS was written with 193
cells, the two SRAM abstracts empty, and the LEF and the three Liberty views from the final database,
one corner a session. The sign-off run on it is recorded in ``runs/dfu_partition_signoff.rst``.

T19: the top's clock tree
-------------------------

T19 placed the landed top (T16's RTL and flow) on P12's views: -12.0 ps, the same as T16 line for
line at six threads. Its clock-tree stage put the four partitions and the top's 178 clock gates on one
macro tree with clusters up to 324 um wide::

    [INFO CTS-0011]  Clock net "clk" for macros has 182 sinks.
    4545.2 source latency u_axi_master/east_valid$_SDFF_PN0_/CLK ^
    3087.2 setup skew

It was stopped. The partitions now leave the tree like the SRAMs and take a second-level net of it
afterwards. The second attempt read -10.3 ns, because P12's placement-level view gives the partition's
``clk`` pin 1,720 fF, every register of the partition lumped without a tree, which no buffer drives
in time. The top's tree therefore needs the routed partition's views, which R2 has now written, and
has not been built yet.

P21: the landed partition to GDS
--------------------------------

P21 takes the landed partition RTL (P20's) from synthesis through the tree, routing, the final stage,
the GDS and the views, at eight threads, from 12-24 11:03 to 14:11. Placement repeated P20 to the last
digit. Its route stage predates the overflow bound below, which would not have acted, since global
routing had no overflow.

=================== ============= ============= ========= ======= ============
stage               WNS setup     hold at FF    cells     SLVT    utilization
=================== ============= ============= ========= ======= ============
place               -18.0 ps      not run       70,402    2.3%    57.2%
clock tree          -18.0 ps      -5.6 ps       83,828    3.3%    62.7%
global route        -128.5 ps     -10.9 ps      87,915    4.4%    63.9%
final, extracted    -114.4 ps     -14.9 ps      87,915    4.4%    63.9%
=================== ============= ============= ========= ======= ============

The tree's stage ends at -18.0 ps, P20's own worst path (``rst_n`` into ``core_req_ready``), but it
still gives 247 ps of setup skew into the fill slots' clock gates::

    359.2 source latency u_miss_tracker/landed[4]$_SDFF_PN0_/CLK ^
   -140.0 target latency u_fill_buffer/g_slot[4].u_gate/u_icg/CLK ^
    247.1 setup skew

Repair on the global routes ends at -11.5 ps, and hold repair then stops at -11.4 ps with 86 buffers
(RSZ-0064). The stage's report, taken after legalization and the incremental route, reads -128.5 ps.
The loss therefore comes after setup repair, in the hold buffers, the legalization or the rerouted
nets. Which of them was not measured.
Global routing had no overflow (M2 61%, M3 58%, M4 49%, M5 31% of the resources used). Detailed
routing went from 27,990 markers to 4,826, 3,634, 302, 79 and 29, and ended with the same single M4
spacing marker as R2, at the data macro's ``tag_rdata[0]`` pin.

The final database's worst path is a slew fault, not logic depth. An INVx1 in the tracker drives
33.4 fF towards the ``fetch_slot[0]`` output buffer, with 534 ps of slew::

     3   33.4  533.8  203.6  652.0 ^ u_miss_tracker/_24500_/Y (INVx1_ASAP7_75t_R)
                             -114.4   slack (VIOLATED)

The flow has no repair after detailed routing, so such nets stay as they are. An ECO stage on the
routed database (repair_design and repair_timing on the extracted parasitics, then an incremental
route) is the next step. The views were written one corner a session, and the GDS has 195 cells. On
the final database, ``make check-scan-shift LEVEL=dfu_partition`` passes on 8 chains of 2,036 or
2,037 flops (16,293 scan flops), and ``make four-state`` on P21's netlist inside the synthesized top
passes (66 control signals known 64 cycles after reset). ``make bench-gate`` with P21's netlist inside
the synthesized top passes every BIST check of the BIST run, once the SRAM models matched the flat
netlist's escaped macro names (before that, the stuck-output fault was never injected, and macro 9's
fail flag and signature were reported wrong). Its fill-bound and order misses equal the RTL's (30 and
13). The sign-off run on P21 is recorded in ``runs/dfu_partition_signoff.rst``.

T20 and T21: the top's first routes
-----------------------------------

T20 built the top's tree on R2's views with the partition hookup of T19. The tree's stage read
-29.7 ps at SS and -40.8 ps hold at FF, so the partitions' routed views and the hookup work. Global
routing then stopped after its 50 rip-up rounds with 27 gcells over capacity::

    M4  ... 1 / 0 /  9
    M6  ... 2 / 0 / 17
    [ERROR GRT-0116] Global routing finished with congestion.

The route stage now lets global routing end with up to 100 overflowing gcells and fails above that.
T20 was restarted with it, but its 50 rounds take over an hour at the top, and the run was stopped
when the partition's size changed (below). R2's partition is 161.8 x 162.0 um and P21's is
163.2 x 163.6 um, so the top built on R2's views does not fit P21.

T21 placed the top on P21's views (-46.8 ps with ideal clocks) and built its tree (-91.5 ps,
hold -38.4 ps). As a trial, its global routing was held to 5 rip-up rounds, which left 6,259 tracks
over capacity in 5,753 gcells, and the stage failed at the bound. The trial was not kept. The
overflow sits in and beside tag bank 1 (x 180 to 230 um, y 180 to 290 um), mostly on M3, M4 and M6,
where the AXI4 read data from the east edge and the line macro's pins meet the crossbar. A global
route of T21's placed database alone, with the same 5 rounds, left 7,158. The top has no routed
database yet.

T22 widens the crossbar's column between the banks from 50 to 80 um and places the top again on P21's
views: -46.8 ps with ideal clocks as in T21, with TNS -0.29 ns against -0.57 ns. The same 5-round
global route of the placed database left 5,442 tracks over capacity, a quarter fewer. The worst
gcells moved to bank 1's directory macro (x 220 to 240 um, y 260 to 280 um), and a column of about
70 a bin stands over each east partition at x 260 to 280 um, as in T21. The change is kept, but the
top will not route with it alone, and the next floorplan must open bank 1's directory pins.


T23: chain ports off the partitions
-----------------------------------

In T22's global route, 4,596 of the 5,442 tracks over capacity were vertical, in 16 straight columns
over the four partitions, each one track over capacity along the partition's whole height. They
were the partition chains' nets. ``place_pins_by_block`` had put each chain's port on the die edge
level with the partition pin that it feeds, but a partition's chain pins stand on its spine edge, so
every chain had to cross its partition from the die edge to the spine::

    violation type: Vertical congestion
        srcs: net:net13912
        comment: capacity:0 usage:1 overflow:1

Global routing gives M7 no capacity over a partition. The abstract blocks M1 to M6 only, and a probe
of four of these nets alone, with every M7 strap of the top's grid removed, still found zero M7
capacity there, so the crossing cannot be solved by the grid. T23 places each chain port on the edge
that the plan gives it, at the centre of the channel nearest to its partition pin (the west, middle
or east channel), so each chain runs down a channel and along the spine.

The same 5-round probe of the placed database then left 921 tracks over capacity, with 5 vertical
(M3 2, M5 3) and the rest on M4 (417), M6 (455) and M2 (42). All of it lies beside tag bank 1, at
x 210 to 230 um and y 200 to 290 um, over the directory and along the line macro's pin face. Placement
read -31.9 ps (TNS -0.10 ns) against T22's -46.8 ps. After the tree, setup repair ended at -47.8 ps
with 38 failing endpoints, led by chain ports, which the flow times at the functional period, and
hold repair at -18.1 ps at FF (T21: -91.5 ps and -38.4 ps).

The gcells left beside bank 1 are mostly crossed by the partitions' fill bus. Each ``fill_data`` bit
is one net to all four partitions, whose fill pins stand at x 55 to 120 um in the west pair and
224 to 289 um in the east pair, so its tree spans both banks. Near the partitions' edges it runs in
the 6 um bands between the bank columns and the partitions, where the channel limit of 8 um allows
little more, and over the macros only M6 is free. Of the 417 overflowing gcells over bank 1's
directory, 564 entries name a ``fill_data`` net and 348 the directory's own nets. The north-east
partition's fill pins stand right above bank 1.

The route stage's global routing of T23 reached its 25th rip-up round within 25 minutes of the stage's start and then stayed
in that round, in the maze router, for over an hour. The run was stopped there, with no overflow count,
since the rounds print none. The top still has no routed database.

To test the fill bus as the cause, the same 5-round probe of T23's placed database was run with every
net except the 256 ``fill_data`` nets. It left 24 tracks over capacity, all on M4, against 921, and
the total wirelength fell from 804,816 um to 520,704 um::

    M4             1240135        127849           10.31%             1 /  0 / 24
    Total          6742348        749082           11.11%             1 /  0 / 24

A third of the top's wire is the fill bus. The next top floorplan therefore starts from the fill
bus: a fill register for each column of partitions, loaded only for a beat to one of its two
partitions and placed between their fill pins, would leave each bit one vertical net in the spine
and one 256-bit path across the spine, from the AXI4 register to the west column's register. The
fill path keeps its edges, since the column registers take the place of the one in the spine centre.

T24: a fill register for each column
------------------------------------

T24 synthesizes the top with the R data registered once for each column of partitions (256 more
flops and one clock gate, 53,304 cells after placement) and places it on P21's views. It branched
before T23's chain ports, so its chains still cross the partitions. Its bench logs equal those of the
spine-centre register run for run, apart from the simulator's wall time, and ``make four-state``
passes. The 5-round probe of the placed database left 4,676 tracks over capacity, 4,592 of them the
16 chain columns over the partitions as in T22, and 84 horizontal, against about 850 in T22 and 916
in T23::

    M4             1241445        197109           15.88%             2 /  0 / 43
    M6              995661        179154           17.99%             1 /  0 / 36
    Total          6744884       1253770           18.59%             4 /  2 / 4676

Placement read -46.8 ps with ideal clocks (TNS -0.30 ns).

T25: both changes together
--------------------------

T25 places T24's netlist with T23's chain ports. Placement read -15.1 ps with ideal clocks
(TNS -0.05 ns), 53,261 cells, and the 5-round probe of the placed database left 70 tracks over
capacity, all horizontal, against 5,442 in T22::

    M4             1241445        197920           15.94%             2 /  0 / 52
    M6              995661        178335           17.91%             1 /  0 / 16
    Total          6744865       1251775           18.56%             4 /  0 / 70

That is within the route stage's bound of 100 gcells even at 5 rounds. Its tree stage ended at
-62.4 ps setup (TNS -0.60 ns, worst a functional path from ``cmd_data[51]``) and -54.9 ps hold at FF
(TNS -1.22 ns), 61,716 cells. Hold repair stopped with RSZ-0064 after 338 buffers. The worst hold path
is a chain link from a column fill register to the command decoder, whose clock arrives 128 ps later::

    254.2  254.2   clock network delay (propagated)   u_crossbar/fill_data[1]$_DFF_P_/CLK
    382.1  382.1   clock network delay (propagated)   u_cmd_decoder/cfg_valid[2]$_SDFF_PN0_/CLK
                             -54.9   slack (VIOLATED)

Its route stage was started at 21:31. Global routing ended in 9 minutes with no gcell over
capacity, 873,311 um of wire on 64,049 nets, the first global route of the top to do so::

    Total          6744870       1311429           19.44%             0 /  0 /  0
    global route: 0 gcells over capacity (at most 100)

Setup repair on the global routes went from -189.6 ps to -151.0 ps (847 failing endpoints, worst at
``u_axi_master/skid_addr[45]``) and stopped at its bound (RSZ-0062). Hold repair started from 1,923
failing endpoints and was at -140.8 ps on a chain input in tag bank 1 when the run was stopped at
22:03, before detailed routing, to land. T25 has no detailed route. The setup loss from -62.4 ps
after the tree to -189.6 ps on global routes has not been traced. T25's layout picture is
``runs/chitwan_dfu_place.png``.

Sizes
-----

The first synthesis gives 63,600 cells for a partition (14,500 flops) and 41,400 for the top's own
logic, against estimates of 26,000 and 16,000. ``N_CTX`` is 6, the value nearest the estimate, and
it moves the count by about 600 cells. The rest is the flop storage of the plan: 6,144 fill-buffer
bits, 1,536 requester IDs and 1,488 tag-word bits a partition, with their 24-way read
multiplexers. The planned sizes in the specification are corrected to the synthesized counts.
