Chitwan-DFU design review
=========================

The plan was checked against the requirements by working concrete cases through it. Each row gives
the failing case, its severity, the fix now in the specification and the interface note, and the
test or run that covers it. A row whose cover has not run yet says so.

The bench runs are named as in ``designs/chitwan_dfu.json`` (for example ``test=hazards``). The
Murphi models are the message model and the pipeline model that ``make model`` runs.

State of the covers. Every bench run named below exists and runs in CI. Their content checks pass,
including the DR-11 stuck-output signature, the DR-12 parity refill, the DR-7 common reopening and
every reset check of DR-8 and DR-9, and the hit bound and the sustained rate of DR-3 and DR-4 are
met. Every run passes. The workload, bist, config, tags, errors, hazards, resets and corners runs
are each held to a ceiling of fill-bound and order misses, listed in ``signoff/pending``. Both Murphi models pass, and each rule they cover fails its model when switched
off. The BIST checks also pass on the synthesized netlists and on the final netlists of both levels
(``make bench-gate``, runs T27 and P21), and the four-state reset simulation passes on RTL, on the
synthesized netlists and on the final netlists. Both levels are routed, but DR-10 has not run, since
sign-off's IR check needs the workload run's activity and that run fails.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - Set 5 holds X and Y. Misses A and B to set 5 both read {X, Y}. A writes {A, Y}, then B writes
       {X, B} from its own copy, so way 0 tags X over A's data.
     - high
     - Each tracker entry keeps its set's tag word and every tag write to the set updates it. Bank
       line fills do the same for the directory word. Valid bits are flip-flops.
     - ``test=hazards`` (two and three misses to one set, every return order); pipeline model
   * - DR-2
     - A hit reads set 5's tag word at edge 2. A fill to set 5 then writes way 0 before the hit
       latches {0, 5} at edge 3, and the hit returns the fill's data under its own ID.
     - high
     - A fill writes only in the macro cycles of the input slot it emptied, and clears the victim's
       valid bit with the tag write.
     - ``test=hazards`` (hits at every offset from a fill); pipeline model
   * - DR-3
     - Three fills take the response port at T+10 to T+12, so a hit accepted at T+4 waits three
       cycles and takes 9 edges. Hit priority breaks the fill bound instead.
     - high
     - A fill's R beat empties one input slot, which gives it its own macro and port cycles.
     - ``test=hazards`` (back-to-back fills under full hit traffic); latency check in every run
   * - DR-4
     - Two empty slots per fill give 1 / (1 + 2 x 0.2) = 0.71 a partition, 2.86 in all.
     - high
     - One empty slot per fill: 0.83 a partition, 3.33 in all.
     - ``test=workload``, figure ``descriptors_per_cycle``
   * - DR-5
     - Four merged requesters answer at edges 11 to 14; eight fills on one tag line answer up to
       about edge 18.
     - medium
     - The completion rule: the k-th response of a group takes at most 13 + k edges, in acceptance
       order. An entry holds four requesters. A fifth is accepted and held in the partition,
       ``req_ready`` then stays low until the fill has answered one of the four, and the fifth is
       answered after them.
     - ``test=hazards`` (merges of one to five, many fills on one missing line)
   * - DR-6
     - 16 tracker entries held 83 cycles accept 0.78 a cycle at 15% tag misses.
     - medium
     - 24 entries and slots, 8-bit ARID, 112 reads in flight; the workload states 5% tag misses.
     - ``test=workload``; ``test=tags`` reports the rate after a tag invalidate
   * - DR-7
     - After "set tag base" the banks clear but a partition still holds D, validated with the old
       tag, and returns it after the acknowledgement.
     - high
     - Both tag packets are barriers in all partitions and both banks.
     - ``test=tags``; message model
   * - DR-8
     - ``rst_n`` during a run leaves run set, so the engines restart while the ports open; a start
       under traffic lets fills land in macros under test.
     - high
     - Start on the synchronized rising edge only, with the detector's previous value reset to 1;
       the start is a barrier; the end clears every valid bit.
     - ``test=bist``
   * - DR-9
     - ``rst_n`` falls 300 ps after edge k; ``req_ready`` is still 1 at edge k+1 and a request is lost.
     - medium
     - Every ready and valid output is gated by the synchronizer's output, and func and mbist bound
       the gating so that an edge one period or more after ``rst_n`` falls sees the outputs at 0. An
       edge sooner, as edge k+1 here, may still take a transfer, which the reset forgets with the
       traffic in flight (interface note, Resets).
     - ``test=resets`` (random reset phases, no transfer while ``rst_n`` is low); the bound is met on
       the synthesized netlists and not yet timed on a layout
   * - DR-10
     - The plan's 1.6% for the top left the top's M9 drop without margin.
     - medium
     - 2.0% for the top and 0.4% for a partition at peak, 3% at 1.25 times peak.
     - sign-off ``ir`` at each level and ``make check-ir-sum`` on both drops (not run: the IR check needs a passing workload run)
   * - DR-11
     - An XOR fold of a word is zero for every good read in every background, so a macro with
       stuck outputs gives the good signature.
     - medium
     - Each read feeds one 16-bit slice chosen by the address.
     - ``test=bist`` (signatures against the model, a stuck output changes the signature)
   * - DR-12
     - A parity refill into the LRU way leaves the line in both ways, and a priority way select
       reads the bad copy.
     - low
     - The refill replaces the failing way.
     - ``test=errors`` (parity fault through the memory model)
   * - DR-13
     - At 25% misses a partition accepts 0.8 a cycle, so the AR channel cannot be saturated.
     - low
     - Peak power is taken at the rate the design sustains under the peak load.
     - ``test=workload`` peak phase, figures ``peak_start_ns`` and ``peak_end_ns``
   * - DR-14
     - Descriptors A, B and C map to one set with beats at edges 0, 1, 2. A takes way 0, C takes way
       0 later. C's tag write lands at edge 8, A sets way 0 valid at edge 9, and C's failed key
       check no longer matters. The next request for C hits a rejected descriptor.
     - high
     - A tag write to a set and way cancels every earlier fill's pending valid-bit write to it.
     - ``test=hazards`` (three close fills, the middle one rejected); pipeline model
   * - DR-15
     - After a tag invalidate, an idle partition drains at once and reopens while a bank is still
       busy with another partition's line read; a new fill validates against an old line, and the
       bank clears only afterwards.
     - high
     - Named partitions stay closed until every unit has applied the change; the decoder then
       releases them together (four-phase handshake).
     - ``test=tags``; message model
   * - DR-16
     - ``rst_n`` pulses after a header was accepted; the sender continues with payload, which the
       decoder takes as a header.
     - medium
     - The command-link sender shares ``rst_n`` and restarts with a header; the decoder takes the
       first beat after reset as a header.
     - ``test=config`` (reset in mid-packet, then a full packet)
   * - DR-17
     - ``trst_n`` alone during a run drops run. Done and the ports either hang on a missed edge or
       reopen while the engines still write the macros.
     - medium
     - A low run level aborts the engines; the ports reopen and done clears only after the engines
       stopped and every valid bit is clear; a new start waits until then.
     - ``test=bist`` (``trst_n`` in mid-run, then a full run); message model
   * - DR-18
     - The link has no acknowledgement port, so the sender takes the last beat's transfer as
       completion while a partition still applies the old context.
     - medium
     - The last beat is the acknowledgement, held by ``cmd_ready`` until every named unit applied it.
     - ``test=config`` (requests in the cycle after the last beat see the new values)
   * - DR-19
     - Eight missing lookups fill a bank's queue; a ninth waits in the input register and blocks a
       hit behind it for a whole line read, about 60 edges.
     - medium
     - A lookup that finds no queue room is answered with retry, and the partition resends it when
       the bank signals room, behind first lookups. Once 96 entries have been taken while a
       retried lookup waits, the bank keeps free entries for the lookups then retried, so other
       lookups take at most 286 entries before a retried one takes its own.
     - ``test=tags`` (full queue after a tag invalidate, and the three resend streams); message
       model
   * - DR-20
     - The plan's port table gives a 7-bit AXI ID, but 24 tracker entries need 5 slot bits beside 3
       source bits.
     - low
     - ``axi_arid`` and ``axi_rid`` are 8 bits.
     - ``test=workload`` (24 misses in flight in one partition)
   * - DR-21
     - A bank line fill reads the directory before writing it, but under full lookup traffic the
       bank has no idle cycle for the second access.
     - medium
     - The miss-queue entry keeps the directory word and updates it on every directory write to its
       set, so the fill needs one macro cycle, the one its own R beat frees.
     - ``test=tags`` (line fills under full lookup traffic); not in the models, which leave out
       the directory-word copy
   * - DR-22
     - A request accepted two edges after A's R beat reads its set's tag word at edge 3. A's tag
       write lands at edge 6, before the request's tracker entry exists, so the request's copy is
       stale and its fill later writes A's way back as empty.
     - high
     - The copy is taken with the tag read and updated by every tag write from accept + 2 on, in the
       hit pipeline as well as in the tracker.
     - pipeline model (found there); ``test=hazards``
   * - DR-23
     - A request accepted at a fill's edge 6 compares at edge 9, one edge before the valid bit is
       visible, and misses. If the fill's tracker entry is already free, it starts a second fill
       that puts the same descriptor in the other way.
     - medium
     - A fill's entry stays matchable until its response edge, or the victim is the way that
       already holds the fill's own tag.
     - pipeline model (found there); ``test=hazards``
   * - DR-24
     - Tag lines X and Y, one in each bank, have their beats one edge apart, and each has four
       waiters in partition 1. Their bounds run from 13 to 16 and from 14 to 17 edges after X's
       beat, and no fill leaves before edge 11, so eight fills need a transfer in the seven cycles
       from edge 11 to edge 17. A partition transfers one fill a cycle, since each fill uses one
       emptied input slot, so no order meets every group's own 13 + k.
     - medium
     - The lane rule. A partition's bounded responses are taken one by one in the order of their
       own bounds b, ties by rank, every requester merged on an entry with its own bound, and each
       must be transferred by B = max(b, B of the response before + 1). A response that the lane
       delays is free of the order against other partitions.
     - the bench's fill-bound check in every run (checks "fill latency" and "lane bound");
       ``make bench-bad`` (partition 0's responses two edges late); ``test=hazards`` (a merged
       entry of one line and the first waiter of another in one partition)
   * - DR-25
     - Bank 1 takes tag-line beats at edges 2020, 2021 and 2022 (``test=resets``) with two, three
       and two waiters, while it still answers the waiters of its lines of 2016 and 2018. It
       answers one waiter a cycle, oldest line first, and answers these seven from edge 2023 to
       2029, so the two waiters of the line of 2022 leave at 2036 and 2037, one edge past their own
       bounds of 2035 and 2036. No order of the bank's answers meets every group's own 13 + k, and
       the partition lane does not count them.
     - medium
     - The bank lane. Every lookup that one bank answers for a bounded fill, directory hits
       included, is taken in the order of its own bound b, then of the older completing beat and
       of rank, and each gets b' = max(b, b' of the lookup before + 1). The partition lane then
       runs on b'. A queue-full fill takes its partition's lane at its transfer.
     - the bench's fill-bound check in every run (check "bank lane bound"); ``make bench-bad`` (a
       bank that answers the next line's waiters two edges late)
   * - DR-26
     - In one partition a null fill X with four merged requesters has its beat at edge t and a
       directory hit Y at t + 1. Y is due at t + 14 with rank 0, but X's further requesters, due at
       t + 14 to t + 16, take the lane first and Y leaves at t + 15.
     - medium
     - Open first slots and wanting responses are taken in one answer order, by bound and then rank,
       and a notice goes ahead of a landing of its cycle.
     - ``test=hazards`` (a null fill beside a directory hit, Y's beat 1 to 4 edges after X's and one
       before, with X a directory hit as a control); the bench's lane-order check in every run
