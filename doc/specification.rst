Chitwan-DFU specification
=========================

Chitwan-DFU is the secure descriptor fetch unit of one GPU shader cluster. It fetches resource
descriptors for four shader cores, checks each one against its context's heap bounds, aperture and
region key, and caches only descriptors that passed. It is built in ASAP7 at 1.06 GHz (943 ps) as a
top level, ``chitwan_dfu``, around four copies of one hardened partition, ``dfu_partition``. Ports,
packets, registers and the outcome of colliding requests are in the interface note. This document
gives the design, its timing and sizing, and the reasons behind them.

Targets
-------

========================================= ===========================================================
target                                    value
========================================= ===========================================================
clock                                     ``clk`` 943 ps at SS, 0.63 V, 100 C, 5% OCV; hold also at FF
clock uncertainty                         28 ps setup, 8 ps hold
clock skew                                at most 30 ps over each level's own registers
test clock                                ``tck`` 20 ns, asynchronous to ``clk``
scan shift                                100 MHz on ``clk``, eight chains a partition, four at the top
modes                                     ``func``, ``mbist``, ``shift``
port budgets                              core ports 380 ps, command link 420 ps, AXI4 470 ps
hit latency                               at most 8 edges
fill latency                              at most 13 edges from the AXI4 R beat
sustained throughput                      3.2 descriptors a cycle at 20% misses, 64-cycle AXI latency
SLVT share                                at most 28% of cells
partition utilization                     56% at the final route
top channels                              at most 8 um wide
static IR drop                            3% per rail at 1.25 times peak power, levels added
cell estimates                            26,000 a partition, 16,000 at the top
========================================= ===========================================================

Data flow
---------

A core sends a 64-bit request (context, heap index, requester ID) to its own partition and gets a
256-bit descriptor back, in any order, tagged with the requester ID. A request that hits in the
partition's descriptor cache returns in six edges. A miss is checked against the context's heap
bounds, read from memory over AXI4, checked against the context's aperture, and then the region tag
of the page that holds the descriptor's base address is looked up in the top's tag cache. A
descriptor is cached only when the tag equals the context's key ID. Any failure returns the null
descriptor.

Partition
~~~~~~~~~

- Request input register and field decode.
- Context table of ``N_CTX`` entries (6, within the accepted 6 to 12). An entry holds valid, heap
  base, heap count, aperture base and limit in 4 KiB granules, and a 4-bit key ID.
- Descriptor cache of two ways and 128 sets. The set is index bits 6:0. One 64-bit word of the tag
  macro (``fakeram7_128x64``) holds both ways, each with a 29-bit tag (context and index bits 31:7)
  and the even parity of the two 128-bit data halves. The two data macros (``fakeram_256x128``) hold
  descriptor bits 127:0 and 255:128 at address {way, set}. Valid and LRU bits are flip-flops, so a
  reset or a flush clears them in one cycle.
- Miss tracker of 24 entries, matched on (context, index). A request for a descriptor already in
  flight joins its entry, up to four requesters. A fifth is accepted and held in the partition (up
  to three such requests), ``req_ready`` then stays low until the fill has answered one of the four,
  and the fifth is answered after them. Descriptor reads leave the entries in round robin, from the
  entry after the last one read, because a freed entry is allocated again at once and a fixed
  priority would starve the high entries while the AR channel is busy.
- Fill buffer of 24 slots of 256 bits, one per tracker entry, reserved when the read is issued so
  that the AXI R channel is never stalled.
- Tag-word copy. The macros have no write mask, so a fill rewrites both ways of its set. Each tracker
  entry keeps its set's tag word from the lookup, and every later tag write to that set updates the
  copy, so a fill never writes back a stale way.
- Validation: bounds at miss time, the aperture and the key at fill time. The fill reads the context
  table at fill time, which is safe because a context never changes under an in-flight miss.
- Configuration port and memory BIST engine for the three macros.

Top
~~~

- Two tag-cache banks, chosen by bit 0 of the tag-line number (page bit 6). Each holds a 256x256
  line macro (``fakeram7_256x256``) and a 128x64 directory (``fakeram7_128x64``) of two ways of 128
  sets, with valid and LRU bits in flip-flops. The directory read, compare and way select take one
  cycle and drive the line macro's address directly. This is the hardest path of the design.
- An 8-entry miss queue in each bank merges up to four lookups for one line in an entry. The line's
  first waiter reaches the bank's result register two edges after the line's R beat, and the rest
  follow in the order in which they joined, over all four partitions. Each lookup carries the
  number of requesters merged on its tracker entry after the first (``tagq_extra``), and the next
  waiter of the line is answered one cycle after the one before it plus one cycle for each of
  these, since the partition transfers them first. Other lines are answered meanwhile. Each answer is
  announced to its partition an edge before its result, from the bank's answer register or, for a
  line's first waiter, from the beat register, so that the partition plans the fill into its
  pipeline before the result arrives. A lookup that meets its line in the beat register joins as
  the last waiter, and one that meets it in the line buffer is answered at once as a hit. A lookup
  that finds its line's entry full reads the line again in a new entry. A tag line whose R beat
  reaches a bank within three cycles of the previous line's beat for that bank is returned to every
  lookup waiting on it but is not cached, because the bank's one line buffer still holds the
  previous line. A later lookup for that line misses and reads it again.
- A crossbar for lookups from four partitions to two banks, with round-robin arbitration, and results
  back on one lane per bank. It also carries the R data to the partitions.
- The AXI4 read master: round robin over four descriptor sources and two tag-line sources, one AR a
  cycle, single 32-byte beats, IDs that route R beats without a table.
- The command-link decoder, the TAP with the MBIST registers, the top's MBIST engine for its four
  macros, and the reset synchronizer.

Latency
-------

Latency is counted in clock edges, from the edge that accepts the request to the edge that transfers
the response, with ``coreN_rsp_ready`` high.

Hit path
~~~~~~~~

==== ===============================================================
edge hit path
==== ===============================================================
0    request in the input register
1    context entry read, set index latched in the tag macro
2    tag word registered
3    way compare, data address latched in the data macros
4    data words registered
5    parity check, response register
6    transfer
==== ===============================================================

A hit takes 6 edges against the limit of 8. Requests that fail the context or bounds check answer
null on the same timing.

Fill path
~~~~~~~~~

==== ================================================================================
edge fill path, from the AXI R beat
==== ================================================================================
0    R beat in the AXI input register at the east edge
1    routed by RID, registered in the fill register of the partition's column
2    R beat staged in the partition, input slot at edge 5 emptied
3    written into the fill slot, aperture check registered, tag lookup sent
4    crossbar input register
5    directory address latched from the crossbar's grant
6    directory word compared, way selected, line address latched; the fill's tag word
     written with the victim invalid
7    line word read, its 4-bit tag selected into the bank's return register
8    tag result in the partition, fill data written
9    key compare, valid bit set if every check passes
10   response register
11   transfer
==== ================================================================================

A fill takes 11 edges against the limit of 13. Its R beat empties one input slot: ``req_ready`` is
low in the cycle whose request would have used the tag macro at edge 6, the data macros at edge 8
and the response register at edge 10. The fill uses exactly those cycles, so an accepted hit never
waits and a fill never waits for a hit.

A first lookup is never delayed in the crossbar. R beats arrive one a cycle, and every partition
sends its lookup three edges after its beat, so at most one first lookup reaches the crossbar in a
cycle. Resent lookups go behind first lookups.

On a tag miss the bank reads the tag line. The fill's tag word and data are written with the valid
bit clear in its first slot. When the line's R beat arrives, the bank answers every lookup waiting
on it, and each answered fill takes a new empty input slot and writes again. The 13 edges then count
from the tag line's beat.

==== ================================================================================
edge fill released by a tag line, from the line's R beat
==== ================================================================================
0    R beat in the AXI input register, the entry's waiters read in the bank
1    line in the bank's beat register, the first waiter's tag selected and its notice
     sent to the partition
2    first waiter's result in the bank's result register, its notice in the partition
3    tag result in the partition, the fill planned into the pipeline, input slot at edge 4
     emptied
4    the fill in place of a request in the input register
5    tag word written with the victim invalid
7    fill data written
8    key compare, valid bit set if every check passes
9    response register
10   transfer
==== ================================================================================

With nothing else in the way, the first waiter is transferred 10 edges after the line's beat and
the k-th 10 + k edges after it, so a released fill has three edges to spare. The requesters merged
on a waiter's entry count in k, and the bank holds the line's next answer while they leave, so a
waiter in another partition does not overtake them. A requester that joins after the lookup was
sent, and before the entry's answer is announced, is reported to the bank with the entry's new
count (``tagu_extra``). The report is registered in the partition and waits in a register of the
crossbar until its bank takes it, one report a cycle for each bank, and the bank raises the count
of that waiter, so the line's next answer waits for it too. A report that reaches the bank while
the lookup still waits in the crossbar is lost, as is one that a newer report of the same partition
replaces, and a requester that joins after the notice cannot be counted, so such a requester can
still be overtaken. The partition plans the
fill from the notice, and the fill takes its result at the key compare. A notice can come early when
the first waiter waits behind older answers or an answer waits for its lane. A fill that reaches the
key compare before its result then writes with the valid bit clear and gives its response back, and
it is planned again from its result.

Responses waiting to be planned, and the first fill slots still open, are taken in one answer
order, that of the Partition lane below. A fill's first response is bound 11 edges after the edge
at which its descriptor's beat lands in the tracker, when its own beat completes it, and 11 edges
after its first notice, when a tag line completes it, and each further requester merged on its
entry is bound one edge after the one before, at the next rank. An entry therefore takes its place
in the order when its beat lands and again at its first notice, at rank 0, and every token planned
for it moves it to its next response. Each entry counts the cycles since its placement less its
tokens, up to 15, and the rank of its next response. Of entries placed in one cycle a notice goes
first, since a bank that answers late leaves a notice less than its 11 edges, then a landing or
result. A result from the bank's pipeline keeps the place of the landing, except for a resent
lookup, whose fill has no bound and is placed anew. An entry whose lookup was sent again gets a
token only when no other entry wants one, until such an entry has wanted a token for 47 cycles in a
row. Every resent entry then takes its place in the order by its result, as a bounded entry does,
so its fill waits only for the entries placed before that result. A first slot has no precedence
of its own and waits only for responses ordered before it.

A token planned before its entry's answer is known takes the place of the landing, which is right
only if the lookup hits. Such a token can take the cycle in which another entry has its first
notice. The announced fill then goes ahead of every token in the next cycle, an open first slot
included. The line's next waiter in another partition is planned from its own notice a cycle
later at the earliest, so a second cycle of delay would let it leave first. Of two first notices
in one cycle the lower entry is taken. The announced fill keeps its place in the order instead
while the token's entry still has a response to plan, or had a token at the edge before as well,
since the lane then serves that entry's responses, whose bounds are no later, and the announced
fill can then still be overtaken.

A fill whose token was planned before its result could still answer at the key compare ahead of a
fill of the same line that the bank answered first. So when an answer released by a line's beat is
planned behind it, the fill's tokens then in flight only write, and it is planned again behind.
This hold is kept only for an entry whose answer is announced by a notice. A lookup answered from
the directory or the line buffer gets its result without one, since it is a tag hit in a group of
its own, so that result ends the hold and the fill answers in the token that meets it. The entry
keeps a second flag for this, set by a notice and cleared only at allocation, because the flag
that plans the fill is cleared when a token leaves before the result. A null fill sent no lookup
and waits for no result, so it is never held, even when its base lies on the line.

The same can happen between partitions. Each partition plans a line's answers from its own notices,
and the bank announces them one a cycle in its order, so a token planned before the notice could
answer a later waiter of the line ahead of an earlier waiter in another partition. The tokens that
an entry has in flight at its first notice therefore only write, and the fill is planned again from
the notice. A token planned at the edge that brings the notice still answers, since it cannot
leave before a fill planned from an earlier notice.

A request for a descriptor that is already in flight joins its tracker entry as it leaves slot 4,
four edges after its acceptance. If its answer were planned only then, a request accepted two to
four edges after the descriptor's R beat would be transferred 13 edges after its acceptance, later
than its bound of 13 + k edges from the beat. The tracker therefore plans one answer ahead for an
entry that a request in slots 2 to 4 is about to join, and the join fills it. The request then
follows the entry's earlier responses in acceptance order, and with nothing else in the way one
accepted four edges after the beat is transferred 14 edges after it (k = 1). An entry plans nothing
ahead once it has settled, or for a request directly behind a writing token of the same entry,
since that token's valid-bit write comes too late for the request's compare and the request cannot
meet its bound anyway. Such a request allocates a new entry if the old one is free by then. A
planned answer whose request hits after all is given back unused and costs one input slot.

Completion rule. One R beat can complete several responses: the requesters merged on one entry, or
the fills waiting on one tag line. These form a group. Requesters merged on one entry leave in
acceptance order, each as a response of its own, so a response of another group can leave between
them. Fills released by one tag line leave in the order in which the bank answers them,
which is the order in which their lookups reached it. The beat that completes a response is the
later of its descriptor's beat and its tag line's beat. A fill whose lookup found its line's entry
full is completed by the beat of the read in the new entry that it joined, not by the first read's.
The k-th response of a group (k from 0) has its own bound b of 13 + k edges after that beat, where k
counts the group's responses over all four partitions, since a bank answers one lookup a cycle.
Responses of other groups never raise k. A request accepted five or more edges after its
descriptor's beat is not held to the bound. A lookup that found the bank's miss queue full waits for
room and is sent again. Its fill then meets the bound only if its tag line is read after the resend,
so such fills are counted and reported apart. The sustained workload must cause none.

Line-buffer answers. The bank loads a line into its line buffer two edges after the line's R beat,
writes the directory five edges and the line macro six edges after the beat, and holds the line in
the buffer until the line macro is written. No lookup is granted into the cycle of the directory
write. A line whose beat comes within three edges of the beat of the last line installed in that
bank finds the buffer busy and is not installed. A lookup whose directory address is latched one to
four edges after an installed line's beat, which is a fill whose descriptor beat came one to four
edges before its tag line's beat, misses the directory and is answered at once from the buffer,
unless a second read of the line has room, which it then joins. Such a lookup is a hit in the tag
cache and not one of the line's waiters. Its fill forms a group of its own with the requesters
merged on its entry, so its first response has k = 0 and a bound of 13 edges from the later of its
descriptor's beat and its line's beat, and it may leave before or after the line's waiters. The
order among requests for one descriptor is fixed only when one fill answers them, and the answer
comes at once, so the bound is met. A lookup whose directory address is latched at the beat joins the line's
waiters as the last one, and one latched six or more edges after the beat hits in the directory.

Bank lane. A bank answers at most one lookup a cycle over all four partitions. It answers the queued
waiters of its lines oldest line first, and within a line in the order in which they joined. A
waiter joins before its line's beat, which is therefore its completing beat. A lookup that hits in
the directory or meets its line in the line buffer is answered from the lookup pipeline, and its
result takes its partition's result register in that cycle, so a stored answer to that partition
waits an edge. The waiters of a line whose beat comes a few edges after another line's in the same
bank can then be answered only after the earlier line's, so their own bounds cannot all be met.
Every lookup that a bank answers for a bounded fill therefore takes one place in the bank's lane,
which includes the queued waiters of its lines, its line-buffer answers and its directory hits. The
bank answers one lookup for all the requesters merged on its entry, so the place has the bound b of
the lookup's first response, 13 + k edges after its completing beat. The places are taken in the
order of b, ties go to the older completing beat and then to rank, and the j-th of them gets
b'(j) = max(b(j), b'(j - 1) + 1). Every response of the lookup's entry is raised by the same b'(j) -
b(j), and a directory hit's place raises the fills behind it as a stored answer's does. A lookup
whose fill is not held to the bound has no place, because the ports cannot show when the bank
answered it. Such a fill is one whose lookup found the miss queue full, since it was answered after
a resend. A fill is not held to the bound when its core held ``rsp_ready`` low at an edge between its
completing beat and its transfer, or when fills that waited so are still leaving its partition ahead
of it. A fill that sends no lookup keeps
b' = b. The first fill of a chain of lines thus still meets 13 edges from its beat, and each later
one follows one a cycle.

Partition lane. A partition transfers at most one fill a cycle, since each fill uses one emptied
input slot. Two tag lines, from one bank or from both, can release more fills into one partition
within a few cycles than one a cycle can serve within each group's own bound. The responses of one
partition that are held to the bound are therefore taken one by one in the order of b', every requester merged on an entry with its own b' and rank, and the j-th of them
must be transferred by B(j) = max(b'(j), B(j - 1) + 1). Of two responses with one b' the one of
lower rank goes first, also where the other is already ahead, and requesters merged on one entry
keep their acceptance order. A fill whose
lookup found the miss queue full is not held to the bound, but it still takes its partition's lane
in the cycle of its transfer. It enters the partition's list with b' equal to its transfer edge,
ahead of the bounded fills of the same b', so a bounded fill behind it gets one more cycle. It is
never reported as a miss itself. A fill can leave after its own bound only while its bank's answers
or its partition's lane are taken, one a cycle, by other fills. Order within one group and one
partition is kept in every case, which includes the acceptance order of merged requesters that the
requirements fix. Between partitions the group's order holds unless either lane delayed either fill
(B(j) > b(j)), because the other partition may then rightly go first. The fill latency that the
bench reports is the largest transfer edge less the completing beat, k and B(j) - b(j), so it is at
most 13 while every fill meets its B(j).

Retried lookups. A lookup that misses the directory while every miss-queue entry is taken, and that
can join no entry of its line, is answered with retry. The partition then sends it again, as a
resend, from its pick register in the cycle after it picked it in a cycle with ``tagr_room`` set.
Waiting resends are picked lowest tracker entry first, except that a resend that three other resends
of its partition were sent past goes by its bank's turn. Each bank's turn walks the tracker entries,
moves on when the resend to that bank whose turn it is has been sent, and skips at once an entry
that holds no such resend, so it comes round to every entry within 24 moves. The resend whose turn
it is goes ahead of every other resend of its partition, though never ahead of a first lookup, and
when both banks' turns hold a ready resend they go first in alternation. A retried lookup is thus
sent again after at most three sends of its partition's other resends and then, at the latest, once
each of the other 23 entries has had its bank's turn. A resend that waits for one bank's room
therefore never holds back the other bank's resends.

Kept entries. A bank marks every lookup that it answers with retry, by partition and tracker entry,
until it answers a lookup of that entry otherwise. While no entry is kept, a free entry goes to the
first missing lookup that reaches it, and the bank counts the entries taken while any mark stands.
At the 96th it takes the marked lookups as its kept set. Until each of them has been answered
otherwise, a free entry goes only to a resend in the set, ``tagr_room`` for that bank is shown only
to the set's partitions, and every other missing lookup is answered with retry. Once the set has
been served the count starts again. At most 96 lookups are marked at once, one for each tracker entry, so after a
lookup's first retry other lookups take at most 95 entries while the set of the moment is served,
96 before the next set is taken, and 95 while that set, which holds the lookup, is served. Other
lookups therefore take at most 286 entries of its bank's miss queue before it takes one.

The bank issues its reads lowest entry first, so up to eight entries taken before the retry and
seven taken after the lookup's own can still be read before its line. A first lookup is answered
seven edges after its descriptor's beat unless the crossbar holds it, and the bank takes at most one
entry a cycle. A request on a tag line that no read has fetched thus has its line read within 309
of its bank's line reads after its descriptor's beat (286 + 8 + 7 + 7, and its own). The bound counts entries and reads, not
time. A kept set waits for its resends, which wait for ``tagr_room`` and for a crossbar cycle with no
first lookup for their bank, and entries stay free meanwhile.

Resent waiters. A waiter whose lookup was resent goes behind the bank's other stored waiters and the
first waiter of the line in the beat register, since its fill is not held to the bound and has no
place in the bank lane. Once the bank has given 63 answers to others while a resent waiter was
ready, the resent waiter of the oldest line takes the next answer, so that a stream of lines cannot
hold it back for ever. That answer takes the bank lane's place at its own edge, and the bounded
answers behind it move by one edge. A resent waiter is thus answered within 64 of its bank's
answers for each resent waiter ahead of it.

Pipeline rules
~~~~~~~~~~~~~~

These rules close the hazards between hits and fills on one set. The pipeline model that ``make
model`` runs checks them cycle by cycle for one set, three descriptors and three fills in flight.

- The way compare at accept + 3 sees the valid and LRU flip-flops as they stand after the previous
  edge.
- A request's copy of its tag word is taken with the tag read and updated by every tag write to the
  set from accept + 2 on, in the hit pipeline as well as in the tracker.
- A fill always writes its tag word and data. Only its valid-bit write depends on its checks.
- A tag write cancels every earlier fill's pending valid-bit write to the same set and way. A tag
  write and an older fill's valid write to one way at the same edge leave the way invalid.
- A fill's tag write wins over a hit's LRU update at the same edge.
- The victim is the way that already holds the fill's own tag, else an invalid way, else the LRU
  way. A parity refill replaces the failing way.

The message model checks the barriers with two partitions and one bank. The bank keeps answering
lookups through a barrier, since a draining partition may be waiting for a tag, and clears its
directory once no line read is in flight. Only the partitions stay closed until the release. What
the models leave out is listed in the notes kept beside the models.

Throughput and sizing
---------------------

Each fill costs one empty input slot, so a partition with miss rate m accepts at most
1 / (1 + m) requests a cycle. At m = 0.2 that is 0.833, or 3.33 for four partitions, against the
3.2 required. The margin of 4% must cover every other stall, which is mainly a full miss tracker.

A miss holds its tracker entry and fill slot for about 83 cycles when its tag line is cached (64 in
memory and about 19 in our own pipes) and about 75 cycles more on a tag miss. At 0.16 misses a cycle
and the stated tag-miss rate of 5%, the mean occupancy is 0.16 x (83 + 0.05 x 75) = 13.9 entries.
Taking occupancy as Poisson, 24 entries are all in use 0.85% of the time (3.0% at a 20% tag-miss
rate), so the tracker costs less than the margin. The sustained workload in the bench runs at 5%
tag misses.

The AXI master carries about 0.64 descriptor reads a cycle plus tag-line reads, with at most 112
reads in flight (24 a partition and 8 a bank). It grants its six sources in round robin, so while
``axi_arready`` is high a partition's read waits at most six cycles at the master, and a miss waits
for at most 23 reads of its own partition. The read wait, from a request's acceptance to its
descriptor's AR, is therefore at most 160 edges: 23 reads of six cycles and the pipeline from the
input register through the master's AR buffer. The peak workload offers four requests a cycle with a
quarter missing. A partition then accepts at most 1 / 1.25 = 0.8 a cycle, so the AR channel carries
about 0.8 reads a cycle, and peak power is taken at the rate the design sustains under that load.

The plan estimates 26,000 cells for a partition and 16,000 at the top. ``N_CTX`` is the sizing
parameter, set at the first synthesis to the value within 6 to 12 that comes nearest 26,000, which
is 6. The first synthesis gives about 63,600 cells for a partition and 41,400 for the top's own
logic, so the planned sizes are corrected to these counts. The gap is the flop storage that the
plan fixes (6,144 fill-buffer bits, 1,536 requester IDs and 1,488 tag-word bits a partition) and the
24-way read multiplexers behind it. The context table is about 1,200 cells, so ``N_CTX`` cannot
close it.

The registers added to meet 943 ps raise the synthesized counts to about 67,400 for a partition and
48,300 for the top, which are the planned sizes from now on.

Configuration and ordering
--------------------------

A configuration change is a barrier. Each named partition stops accepting requests, waits until
nothing is in flight, applies the change, invalidates the affected lines and acknowledges. A context
write or a context invalidate walks the 128 sets through the tag macro and clears the valid bits of
ways whose tag holds that context. An invalidate of every context clears every valid bit at once.

Invalidate tags and set tag base are barriers in all four partitions and both banks, because every
cached descriptor was validated against the old tags. Each partition drains and clears every valid
bit, each bank then clears its directory, and only then does the decoder release the partitions and
accept the packet's last beat. All four partitions reopen in the same cycle. A partition that
reopened before the banks were clear could validate a new fill against a line of the old tag table.

The last beat of a packet is its acknowledgement, held by ``cmd_ready`` until the change is applied.
A request accepted before the acknowledgement sees the old values and a request accepted after it
sees the new ones.

Memory BIST start is a barrier too. The run bit is taken on its rising edge, seen after the
synchronizer, and the edge detector's previous value resets to 1, so a run bit held across
``rst_n`` does not start a run. The core ports close at once. A packet in progress, whose header has
been taken, completes first. Its remaining beats are taken as they come, and the command link
closes after its last beat. A partition puts a configuration request ahead of its BIST request. An
engine that had already started is stopped, the partition clears its valid bits and applies the
change, and the engine runs again from the start, so the March that sets done always follows the
change. Every tracker, bank and the AXI master drain before the engines take the
macros. When the run ends every valid bit is cleared, because the March passes leave patterns in
every macro. The ports stay closed until run falls, and done is cleared only then. A run bit that
falls in mid-run (software or ``trst_n``) aborts the engines; the ports reopen and done clears only
once the engines have stopped and every valid bit is clear, and no new run starts until then. A
partition whose engine had not started when the run bit fell keeps its valid bits.

Clocks, resets and modes
------------------------

================ ========================= =================================================
clock            period                    note
================ ========================= =================================================
``clk``          943 ps (func, mbist)      SS 0.63 V 100 C setup, FF hold, 5% OCV
``clk``          10 ns (shift)             scan shift at 100 MHz
``tck``          20 ns                     asynchronous to ``clk``
================ ========================= =================================================

========= =====================================================================================
mode      description
========= =====================================================================================
func      normal operation, ``scan_en`` and ``scan_mode`` at 0
mbist     the BIST engines running at speed from the TAP, ``scan_en`` and ``scan_mode`` at 0
shift     scan shift on ``clk`` at 10 ns, ``scan_en`` and ``scan_mode`` at 1
========= =====================================================================================

``rst_n`` resets the ``clk`` domain. It asserts asynchronously and is released through a two-stage
synchronizer at the top, and the partitions take the synchronized reset on their own ``rst_n``.
Every ready and valid output is gated by the synchronizer's output, which asserts at once. The
gating and the partitions' ``rst_n`` hang on a
net of their own from the synchronizer, and the top's registers take the reset through a buffer, so
the one-cycle assertion path does not run through the top's reset tree. In the partition,
``core_req_ready`` is gated beside its pin. The AXI slave and the command-link sender share
``rst_n``. Since the command link has no start-of-packet signal, the sender restarts with a header
after a reset, and the decoder takes the first beat after a reset as a header. An R beat whose ID
has nothing in flight is accepted and dropped.

``trst_n`` resets the TAP alone.

Reset of one domain alone:

- ``rst_n`` alone clears every valid bit, tracker, fill slot, context entry, the tag base, both banks,
  the AXI master, the decoder and the BIST control. The TAP keeps its instruction and its run bit. A
  run in progress is abandoned and done reads 0. A run bit still set starts nothing until it falls
  and rises again.
- ``trst_n`` alone clears the run bit. The ``clk`` domain sees run fall and aborts a run in progress.
  Traffic is not affected otherwise.

Minimum lengths. ``rst_n`` must stay low for 4 ``clk`` cycles. The synchronizer asserts at once, and
the synchronous resets act on the first edge, so two edges would do; four leave margin for the
distribution of the synchronized reset. ``trst_n`` must stay low for one ``tck`` cycle, the recovery
and removal window of the TAP's asynchronous reset. Neither reset needs to outlast a transfer between
the clocks, because both sides of the run and done handshake hold levels: the run bit after a
``trst_n`` stays 0 until it is written again, and done after a ``rst_n`` stays 0 until a new run
ends.

The TAP drives the BIST with levels. The run bit crosses to ``clk`` through a two-flop synchronizer
and done returns the same way. The fail flags and signatures are cleared only when a run starts, so
they are held while done is 1 and through ``rst_n``. The TAP captures them only when its
synchronized done is 1, which it can still be for two ``tck`` edges after ``rst_n`` has cleared
done, and such a capture reads the finished run's whole result.

Memory BIST
-----------

There are five engines, one in each partition and one at the top, with a sequencer per macro, all
started together. Each sequencer runs, for each of three backgrounds in turn, the March passes of
"Picture set for lectures Diagnostic of Digital Systems II", section 8.8:

#. write the background at every address, ascending;
#. at every address, ascending, read the background and write its inverse;
#. at every address, descending, read the inverse and write the background.

The backgrounds are all zeros, all ones and a checkerboard. In the checkerboard, bit i of the word at
address a is bit 0 of i XOR bit 0 of a, so neighbouring bits and neighbouring words differ. A pass
costs N cycles for the writes and 2N for each read-and-write element, so a macro of N words takes 15N
cycles (3,840 for 256 words, 3.6 us at 943 ps).

Every read is compared with its expected value, and a mismatch sets the macro's sticky fail flag.
Every read also feeds one 16-bit slice of the word, slice number a mod (W/16) for a word of W bits,
into the macro's 16-bit signature register. The register divides by the generator polynomial of
section 13.3 of the same document, g(x) = x^16 + x^9 + x^7 + x^4 + 1, in its internal-XOR form: with
slice d, the next value is (s << 1) XOR d, XORed with 16'h0291 when bit 15 of s is 1. It starts at
zero at the start of a run. Reads enter in the order they are issued. An XOR fold of the whole word
is not used because, in every background, bit positions that are equal modulo 16 hold equal values
in even numbers, so every good read would fold to zero and a macro with stuck outputs would give the
good signature.

Scan
----

Full scan with clock gating. Clock gates are ``ICGx1_ASAP7_75t_R`` behind a wrapper, with the test
enable tied to ``scan_en``. Flops are swapped to ``SDFHx1_ASAP7_75t_R`` after the floorplan and
stitched by location after global placement. ASAP7 has no scan flop with an asynchronous reset, so
the RTL resets synchronously except in the synchronizers. There are eight chains in each partition
and four at the top, 36 in all. ``scan_mode`` bypasses the reset synchronizer. Flops clocked by
``tck`` and the synchronizers' flops, which reset asynchronously, are left out of the chains, and no chain ends on a
synchronizer's first stage.

``scan_en`` and ``scan_mode`` are 0 in func and mbist and change only in shift, where a port has 8 ns
of the 10 ns period after its 2 ns budget. The layout flow, which frees both ports so that shift
paths get hold repair, therefore times their setup over eight functional periods (7,544 ps) and their
hold at the launch edge. Sign-off holds them constant in each mode.

Floorplan
---------

The top is a rectangle. The partitions form a 2x2 array, ``u_part0`` north-west, ``u_part1``
north-east, ``u_part2`` south-west and ``u_part3`` south-east. The north pair is mirrored about the x
axis, so every partition has its core port on the die edge and its spine port facing the spine. A
horizontal spine runs from the west edge to the east edge between the rows. The command link and TAP
enter at its west end and AXI4 at its east end. The line macros sit in the spine, bank 0 west of the
centre and bank 1 east of it, each with its directory beside it and pins facing the crossbar in the
centre. Every channel between blocks, and from a block to the die edge, is at most 8 um wide.
The R data has one fill register for each column of partitions, between the two partitions' fill
pins, so the 256-bit fill bus never spans both tag banks.

In a partition the two data macros stand on the west and east edges with their pins facing the
centre (the west one mirrored), and the tag macro stands beside the west data macro. The fill buffer
and the response datapath lie between them, request and response registers along the core edge and
spine-port registers along the spine edge. Macros sit flush with the core edge so that no short rows
form.

Partitions route signals on M2 to M5, put straps on M5 and M6, and have their supply pins on M6. The
top routes signals up to M7. Its grid is M8 and M9, fed from a 50 um bump array over the whole
outline with VDD and VSS in a checkerboard, and it drops to the partitions' M6 pins and its own
rails.

The outlines follow from the first synthesis and are recorded in the run records. At RTL freeze they
became die-area goals of the sign-off configurations: 163.242 by 163.62 um (26,710 um2) for the
partition, which gave 57.2% utilization after placement, and 344.52 by 457.11 um (157,484 um2) for
the top.

Power grid and IR drop
----------------------

The limit is 3% of the supply per rail at 1.25 times peak power, counted over both levels because
their drops add. Static drop scales with current, so this is 2.4% at peak. Most of the drop is in
the top's M9 between bumps, so we give 2.0% to the top and 0.4% to a partition, each at peak power.
Each bump is modelled as feed points on the straps under its pad. The IR analysis adds the estimated
macro powers: 2.4 mW for each 256x128, 0.9 mW for each 128x64 and 4.5 mW for each 256x256. Figures
that rest on these estimates are marked as estimates.

RTL freeze
----------

The RTL was frozen at commit a9181b9. From then on an RTL change is made only for a reason from a
report, a review finding or a failing test, and its commit names that reason. The layouts recorded
so far (P21 and T27) come from RTL older than the freeze, so the frozen RTL needs a new layout of
both levels before their sign-off reads it.
