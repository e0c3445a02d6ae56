# Chitwan-DFU

Chitwan-DFU is the secure descriptor fetch unit of a GPU shader cluster. It takes descriptor requests
from four shader cores, checks each descriptor against its context's heap bounds, aperture and region
key, caches only descriptors that pass, and reads descriptors and region tags over one 256-bit AXI4
read master. It is built in ASAP7 at 1.06 GHz as the top level `chitwan_dfu` around four copies of the
hardened partition `dfu_partition`, with 16 SRAM macros, full scan, and memory BIST started from an
IEEE 1149.1 TAP.

![Routed top level, run T27](runs/chitwan_dfu_final.png)

The design is **not signed off**. Every open item is listed in `signoff/pending` with its figure.

## State of the layout

The last finished layouts are older than this commit's RTL, and the sign-off of each reads FAIL:

- the partition of run P33, on the RTL of commit 5dc5803 (`runs/dfu_partition_signoff.rst`): -99.4 ps
  of setup at SS and -44.3 ps of hold at FF, 10 router markers, two of them M2 shorts in the miss
  tracker, and no ECO round;
- the top of run T27, on the top RTL of commit 1adce5f with the views of run P21
  (`runs/chitwan_dfu_signoff.rst`): -145.7 ps of setup at SS and -40.8 ps of hold at FF.

Neither layout holds the RTL repairs made since:

| repair | commit | partition P33 | top T27 |
|---|---|---|---|
| descriptor reads in round robin over the tracker's entries | b32c980 | lacks | lacks (P21's views) |
| a null fill kept out of a tag line's answer hold | 08b84c8 | lacks | lacks |
| a packet completes before a BIST run closes the command link, and a configuration goes ahead of a partition's BIST | 9ed3081 | lacks | lacks |
| the core input closed while a partition's BIST request is registered | 5938c5f | lacks | lacks |
| BIST fail flags and signatures kept through `rst_n` and cleared by a run's start | dd48a13 | lacks | lacks |
| each response ordered by its own bound | e697892 | lacks | lacks |
| the tracker's resend turn and the bank's answer to a resent waiter | f7577bd, 8d8b1c8 | lacks | lacks |
| kept entries for retried lookups and per-bank resend turns | f61a026 | lacks | lacks |
| one answer order in the tracker, by b' and then rank | 18a271c | lacks | lacks |

Run P39 took the partition RTL of commit f7577bd through global routing (-131.1 ps of setup and
-42.6 ps of hold on a fresh global route). This commit changes the partition's RTL again, so the
partition restarts from synthesis. Run P40 places it: 78,220 cells at synthesis and 83,053 placed,
at 57.5% utilization, with -77.8 ps of setup at SS with ideal clocks (the flow's margin on `rst_n`)
and -73.7 ps on the first path between registers, in the tracker's answer order. The tree, routing
and sign-off of this RTL have not run, and the top of this RTL has not been placed.

These constraints and flow steps are in the tree and have not yet been met in a layout:

- the top's func and mbist bounds on `rst_n`, 60 ps to the reset synchronizer's clear pins and
  820 ps from its last flop to the fall of every gated ready and valid output (the synthesized
  netlists of the RTL before this commit met them at SS without wires, `axi_arvalid` by 17.3 ps, and
  this commit's netlists have not been timed against them);
- the floorplan check's utilization without fill and decap cells, not yet run on a final database;
- the hand-off of the func, mbist and shift constraints as the SDC views, not yet run on a routed
  database;
- the 10% derate on `fakeram_256x128` in the top's func and shift constraints, not yet read by flat
  timing of a new layout.

## Function

The bench (`tb/chitwan_dfu_tb.sv`, ten runs) passes on this commit's RTL. The partition's coverage
is 99.13% of lines and 97.44% of branches, and the top's 98.98% and 96.83%. Of the top's mutants, 27
of 30 drawn over all modules are killed (90%, against at least 85%) and 18 of 20 in control logic
(90%, against at least 70%). The survivors are the decoder's wait for `cfg_ack` (below), the
`placed_result` term of the tracker's `ahead`, the tracker's `queued` flag at allocation, and in
control logic the tracker's `first_notice` and the tag bank's LRU update. The corners run has
directed phases for two terms of `ahead`, for a waiter's `update_hit` and for the LRU update, each
seen to fail on its fault made by hand in the RTL (the tracker's in all four partitions). The drawn
mutants of the `placed` term and of `update_hit` are now killed, but those of `placed_result` and of
the LRU update survive, and no test found kills `queued` or `first_notice`. They need better tests.

This commit's RTL mends two faults seen at the ports:

- A lookup retried on a full tag-bank miss queue waited without bound while first lookups kept
  taking every entry that freed. A bank now keeps its free entries for the lookups it retried once
  96 entries have been taken while any of them waits, so other lookups take at most 286 entries
  before a retried lookup takes its own, and a request on a tag line not yet read has its line read
  within 309 of its bank's line reads after its descriptor's beat (specification, Retried lookups
  and Kept entries). Each bank has its own resend turn in the tracker. The tags run's three resend
  streams measure the longest wait as below, and fail on the RTL before this commit.
- A bounded response could leave after its partition-lane bound, behind later responses of a
  merged entry. The tracker now takes open first slots and wanting responses in one answer order, by
  b' and then rank, as the specification's Partition lane states. The hazards run's directed phase
  (a null fill with four requesters beside a directory hit, from one edge before it to four after) meets every
  bound, where the RTL before this commit missed by one edge.

| resend stream (tags run) | line reads, worst | edges from beat to line read, worst | before this commit |
|---|---|---|---|
| sustained workload with 500-cycle tag-line reads, 12,000 cycles | 131 | 8,398 | 188 and 12,034 |
| new bank-0 tag lines, 200-cycle reads, 24,000 cycles | 264 | 7,275 | 521 and 14,260 |
| new lines of both banks, 6,000 cycles | 168 | 1,225 | 437 and 3,055 |

The limit is 309 line reads. At three times the stream lengths (`+resend_scale=3`, outside CI) the
worst waits stay under it (154, 264 and 197 reads, and 10,006, 7,172 and 1,472 edges), but grow in
two of the streams. The bound counts line reads, not time, so at 500-cycle tag lines it allows about
19,000 edges. During the streams the core input may stay closed for up to the stream's length,
beyond the bench's usual 3,000-cycle limit, since a context write under the bank-0 stream is
acknowledged 3,043 cycles after it is sent.

The bench still counts misses, and each run is held to a ceiling of its own counts, so that one more
miss fails it (`signoff/pending`, rows `bench_fill_bound_misses` and `bench_completion_order_misses`):

| misses | port bench | probed bench |
|---|---|---|
| fills over the fill bound | 21 (bist 5, config 3, tags 3, errors 1, resets 9) | 2 (config 1, errors 1) |
| completion groups out of the bank's order | 7 | 1 |
| responses out of the partition lane's order | 222 | 150 |

The port bench cannot see a retry, which exempts a fill, and the probed bench (`make bench-probe`)
exempts the 31 fills that their bank retried. Its two fill-bound misses are fifth requesters of an
entry, which the partition answers from a second read of the descriptor. Each leaves 11 edges after
that read's beat, but the bench judges it from the first beat after its acceptance, so both are
misses of the bench, as are the 35 lane-order misses of fills that left while those two waited. The
other 116 are misses of the RTL, though every fill meets its own bound. One is a requester merged on
an entry after its lookup that leaves one edge behind a later lookup's fill of the same line. The
other 115 leave 1 to 6 edges out of the lane's order, 62 of them a higher rank ahead of a lower rank
of the same b'.

Other weaknesses found and not mended:

- the tracker places an entry announced by a notice at rank 0, covers a notice that comes more than
  one cycle late only in part, and moves an entry's count and rank on write-only and given-back
  tokens, and two entries whose counts saturate at 15 no longer compare;
- in the tracker's answer order, the last token's entry judged on the wrong side of a lower entry
  leaves the workload run's figures and misses unchanged, and two terms of `ahead` survive as
  mutants, so the bench does not pin that part of the order down;
- a kept set's resends still wait for a crossbar cycle with no first lookup for their bank, and the
  tracker's bound of three sends and 23 turns is not asserted;
- the message model keeps one retried lookup where the RTL keeps up to 96, and leaves out the
  crossbar and the resend turns;
- the command decoder's wait for every `cfg_ack` to fall before START can never hold, since each
  acknowledgement has fallen two edges after `cfg_valid` falls, so one of the top's mutants there
  survives;
- the macros run's timing of a configuration against the end of a March pass follows the RTL's
  pipeline, since no port shows when the engines start.

## Targets

Figures come from the runs named, which are recorded in `runs/index.rst`. P33 is the partition RTL
of commit 5dc5803, T27 the top RTL of commit 1adce5f on P21's views, P39 the partition RTL of commit
f7577bd and P40 this commit's. Bench figures are from this commit's RTL and bench.

| target | specification | measured | run | state |
|---|---|---|---|---|
| clock at SS, setup | 943 ps, 28 ps uncertainty, 5% OCV | partition placed with ideal clocks -77.8 ps on this commit's RTL, -73.7 ps between registers, in the tracker's answer order (-58.7 and -46.3 ps on commit f7577bd's RTL); -131.1 ps on a fresh global route of commit f7577bd's RTL; routed partition -99.4 ps and routed top -145.7 ps between registers and -34.3 ps on a chain output (sign-off) | P40, P39, P33, T27 | open |
| hold at FF | 8 ps uncertainty | -42.6 ps on a fresh global route of commit f7577bd's RTL; -44.3 ps on the routed partition, -40.8 ps on the routed top (sign-off) | P39, P33, T27 | open |
| clock skew | at most 30 ps a level | 98.7 ps in the routed partition, 193.4 ps at the top (sign-off) | P33, T27 | open |
| hit latency | at most 8 edges | 6 edges | bench `workload` | met in the bench |
| fill latency | at most 13 edges from the AXI4 R beat, with the completion rule's allowance for shared beats and lanes | 13 edges in the workload run; 21 fills over their bound in the bist, config, tags, errors and resets runs (5, 3, 3, 1 and 9) and 229 order misses (workload 3, bist 64, config 56, tags 21, errors 16, hazards 2, resets 63, corners 4), which the bench holds to those counts; the probed bench, which exempts retried fills, counts 2 fills over their bound, both misses of the bench, and 151 order misses, 116 of them of the RTL with every fill within its bound | bench, `make bench-probe` | open |
| retried lookup | its tag line read within 309 of its bank's line reads after its descriptor's beat | at most 264 in the tags run's resend streams | bench `tags` | met in the bench |
| sustained throughput | 3.2 descriptors a cycle at 20% misses, 64-cycle AXI latency | 3.229 | bench `workload` | met in the bench |
| partition utilization | at least 56% | 57.5% placed on this commit's RTL; 57.5% placed and 63.8% routed on the RTL of commit 5dc5803 | P40, P33 | met at placement |
| top channels | at most 8 um | widest 7.968 um on the top of commit cf2cb9d | T37, floorplan check | met at placement |
| SLVT share | at most 28% of cells | 4.4% routed | P33 | met |
| scan chains | 8 a partition, 4 at the top | 8 of 2,036 or 2,037 flops in the routed partition; all 36 chains shifted on the final netlists of both levels | P21, T27, `make check-scan-shift` | met on P21's layout |
| static IR drop | 3% at 1.25 times peak, over both levels | partition 0.413% at the workload's peak, against its 0.4% share, fed at its M6 pins (sign-off); the top not measured on the merged RTL | P33 | open |
| cell estimates | 26,000 a partition, 16,000 at the top | partition 78,220 at synthesis and 83,053 after placement on this commit's RTL; top 52,739 at synthesis and 57,658 after placement on the top RTL of commit 9d32fe7 | P40, T32 | planned sizes corrected |
| MBIST | March over three backgrounds, 16-bit signature, from the TAP | signatures and fail flags match the model on RTL, on the synthesized netlists and on the final netlists of both levels | bench `bist`, `make final-bench-gate`, T27 and P21 | met in the BIST checks |

## Building

The flow is our own Yosys and OpenROAD Tcl, one script per stage with a checkpoint after each, driven
by make. `make help` lists the targets.

- `make place LEVEL=dfu_partition` and `make place LEVEL=chitwan_dfu` run synthesis, floorplan, power
  grid and placement. A stage reruns when the content of its inputs changes.
- `make bench` builds the top-level bench with Verilator and runs its ten runs. The fill-bound and
  order misses that a run may show stand in one table of `tb/chitwan_dfu_tb.sv`, a line a run, and
  are set again from the runs' FIGURE lines when the RTL changes them.
- `make model` runs the two Murphi models (Debian package `rumur`), outside CI.
- `make check-floorplan LEVEL=...` holds a placed database to the floorplan and scan targets.
- `make clock-arrivals` reports the top's clock arrivals at its registers, SRAMs and partitions at SS
  and FF, with each partition's own tree taken from its view.
- `make ci` is the test command that CI runs. It runs the sign-off function checks of both levels,
  the partition through placement with the floorplan check, and the early sign-off of both levels.
  The top's function checks (design, bench, coverage and mutants) took 31 minutes at eight threads
  on this RTL, 20 of them in the mutants.

- `make cts`, `make groute`, `make route` and `make final LEVEL=dfu_partition` continue with the clock
  tree, global routing with its repairs, detailed routing with fill, and the final database with its
  GDS, netlist and SPEF. The constraints handed off with it are the sign-off modes, each read alone
  on the final database and written as `7_final_func.sdc`, `7_final_mbist.sdc` and
  `7_final_shift.sdc`, with port delays against the built tree. The flow's own constraints (func
  without its case analysis, with the flow's bounds and the multicycle on `scan_en` and `scan_mode`)
  are not handed off. That step has not yet run on a routed database. `make
  views` writes the partition's LEF abstract and its Liberty models, one corner a session, from the
  final database, and the top's placement reads them. These stages have run to the end on the partition
  (runs R2, P21, P23 and P25) and on the top (run T27).
- `make eco LEVEL=...` runs the ECO stage on the routed database: repair on extracted parasitics,
  then the changed nets routed again from a new global route. It stands outside the chain until a
  round has been judged better than the routed database (run T27E was not).
- `make bench-gate` runs a bench run (the BIST run by default) on the netlists of both levels, and
  `make four-state` runs the four-state reset simulation in Icarus on the RTL or on netlists.
- `make bench-probe` runs the ten bench runs on a copy of the bench patched to read the nets
  between the crossbar and the tag banks (`tb/probe/bench_probe.patch`). Each fill's retries and
  tag-line beat then come from the bank's own answers, and every first lookup's grant is timed. It
  is a development check that sign-off never runs, since sign-off's bench must stay on the ports.
- `make bench-bad` runs the hazards, config, resets and errors runs on RTL patches from `tests/cases/`
  that the bench's fill-bound, lane, bank-lane and order checks must catch, each failing its run, so
  the config and resets cases go over those runs' ceilings, and `make bench-probe-bad`
  does the same for the probed bench's checks. `make bench` is built with the RTL's 17 assertions
  (Verilator `--assert`), which sign-off's own bench build leaves out, and `make bench-assert-bad`
  shows three of the miss tracker's assertions stopping patched RTL: the pair assertion on a first
  fill slot offered as its beat lands, the displaced-fill assertion on a pick that ignores a
  displaced notice, and the empty-pick assertion on an answer order that holds a cycle. The tag
  bank's assertion that every kept lookup is still marked has no bad input in `tests/cases/`.
- The project's own checks are `make check-floorplan` (utilization, keep-outs, pin sides, macro
  orientation, chains, routing layers and SLVT share), `make check-flat-timing` (the whole hierarchy
  in OpenSTA with each partition copy's SPEF), `make check-scan-shift` (a shift through all 36
  chains) and `make check-ir-sum` (top and partition drops against 3% at 1.25 times peak). The route
  stages' overflow check stops a stage whose global route warned of congestion without a report, or
  went over its bound. `make check-selftest` shows each of them failing on its bad input in
  `tests/cases/`.

`make signoff` builds both levels to GDS and the partition's views, runs `signoff run` on the
partition and then on the top, and then the project's own checks on the final databases and netlists.
It takes hours and runs outside CI. Signoff's own measure of clock skew is held to the specification's
30 ps by a goal in each sign-off configuration, so the project has no skew script of its own.

## Tools

The project needs the machine's `signoff` command, which is its sign-off: only SIGNOFF PASS counts as
signed off. It also needs OpenROAD, OpenSTA, Yosys with `read_slang`, Verilator 5, Icarus Verilog,
KLayout, and the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`, whose files are read in
place and never copied. `make model` needs Debian's `rumur`.

## Documents

- `doc/specification.rst`: the design, its latency, throughput, ordering, resets, BIST and floorplan.
- `doc/interface.rst`: every port and register, the packets, and the outcome where requests meet.
- `doc/design_review.rst`: the faults found in the plan, their fixes and their covers.
- `model/findings.rst`: what the protocol models check and leave out.
- `runs/index.rst`: the runs, their figures and what each decided.
- `runs/dfu_partition_signoff.rst` and `runs/chitwan_dfu_signoff.rst`: the last full sign-off run of
  each level. `runs/signoff.csv` holds their figures, written by `signoff run ... --record`.
