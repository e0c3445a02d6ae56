Chitwan-DFU interface
=====================

Chitwan-DFU (top level ``chitwan_dfu``) takes descriptor requests from four shader cores, returns
validated 256-bit descriptors, and reads descriptors and region tags from memory over one AXI4 read
master. This note gives every port and register, the packet formats, and the outcome wherever two
requests meet on one address or resource. A verification engineer should be able to build a
checking model from it without reading the RTL. Sizes, latencies and the reasons behind them are in
the specification.

Every handshake is valid/ready: a transfer happens at a rising edge of ``clk`` where both are 1. A
sender keeps valid and its data stable until the transfer. All ports of the ``clk`` domain are
sampled and driven on the rising edge of ``clk``.

Top-level ports
---------------

Clocks, resets and test
~~~~~~~~~~~~~~~~~~~~~~~

============== ===== ====== ==============================================================
port           width dir    description
============== ===== ====== ==============================================================
``clk``        1     in     main clock, 943 ps (1.06 GHz), 10 ns in scan shift
``rst_n``      1     in     reset of the ``clk`` domain, active low, asynchronous assertion
``tck``        1     in     TAP clock, 20 ns, asynchronous to ``clk``
``trst_n``     1     in     TAP reset, active low, asynchronous
``tms``        1     in     TAP mode select
``tdi``        1     in     TAP data in
``tdo``        1     out    TAP data out, changes on the falling edge of ``tck``
``scan_en``    1     in     scan shift enable
``scan_mode``  1     in     test mode: bypasses the reset synchronizer
``scan_in``    36    in     chain inputs, chain ``8p+c`` is chain c of partition p, 32 to 35 are the top's
``scan_out``   36    out    chain outputs, numbered as ``scan_in``
============== ===== ====== ==============================================================

Core ports
~~~~~~~~~~

Each core N (0 to 3) has its own port, served by partition N.

====================== ===== ====== ==================================================
port                   width dir    description
====================== ===== ====== ==================================================
``coreN_req_valid``    1     in     request valid
``coreN_req_ready``    1     out    request accepted when valid and ready
``coreN_req_data``     64    in     request, fields below
``coreN_rsp_valid``    1     out    response valid
``coreN_rsp_ready``    1     in     response taken when valid and ready
``coreN_rsp_data``     256   out    descriptor, all zeros when null
``coreN_rsp_id``       16    out    requester ID of the request answered
``coreN_rsp_null``     1     out    1 when the request failed a check
====================== ===== ====== ==================================================

Request fields:

========== ===== ===========================================================
field      bits  meaning
========== ===== ===========================================================
index      31:0  heap index of the descriptor
context    35:32 context table entry, entries at or above ``N_CTX`` (6) give null
reserved   47:36 ignored
requester  63:48 returned unchanged on ``coreN_rsp_id``
========== ===== ===========================================================

Descriptor fields read by the block:

======= ====== ===================================
field   bits   meaning
======= ====== ===================================
base    47:0   base address of the resource (bytes)
size    95:64  size of the resource in bytes
======= ====== ===================================

All other descriptor bits are carried unread.

Requests for one descriptor leave in acceptance order when one fill answers them. The fills of
one partition leave in the order of the specification's Partition lane, earlier b' first and ties
by rank, and the requester ID identifies them. The block does not check that requester IDs in
flight are different.

Command link
~~~~~~~~~~~~

============== ===== ====== ====================================
port           width dir    description
============== ===== ====== ====================================
``cmd_valid``  1     in     beat valid
``cmd_ready``  1     out    beat accepted
``cmd_data``   64    in     header or payload beat
============== ===== ====== ====================================

AXI4 read master
~~~~~~~~~~~~~~~~

=============== ===== ====== =========================================================
port            width dir    description
=============== ===== ====== =========================================================
``axi_arvalid`` 1     out    read address valid
``axi_arready`` 1     in     read address accepted
``axi_araddr``  48    out    byte address, 32-byte aligned
``axi_arid``    8     out    {source, slot}, see below
``axi_rvalid``  1     in     read data valid
``axi_rready``  1     out    1 whenever the block is out of reset
``axi_rdata``   256   in     read data
``axi_rresp``   2     in     OKAY (00) or an error
``axi_rid``     8     in     ID of the read answered
=============== ===== ====== =========================================================

Every read is a single 32-byte beat (ARLEN 0, ARSIZE 5, ARBURST INCR). These signals, ARLOCK,
ARCACHE, ARPROT, ARQOS and RLAST are not ports, and the interconnect uses the AXI4 default values for
them. Each R beat is the last of its read.

The ID is ``{source[2:0], slot[4:0]}``. Sources 0 to 3 are the partitions' descriptor reads, with
slot 0 to 23 being the miss-tracker entry. Sources 4 and 5 are the tag-line reads of tag banks 0 and
1, with slot 0 to 7 being the miss-queue entry. At most 112 reads are in flight, and read data may
return in any order.

Request processing
------------------

A request is looked up in its partition's descriptor cache. A hit returns the cached descriptor. A
miss goes through these steps, and any failure returns the null descriptor (``rsp_data`` all zeros,
``rsp_null`` 1) and caches nothing:

#. The context entry must be valid and the context below ``N_CTX``.
#. Bounds: index below the entry's heap count, and heap base + 32 x index below 2^48.
#. The descriptor is read at heap base + 32 x index. An error response fails.
#. Aperture: size is not zero, end = base + size - 1 is below 2^48, base[47:12] is at least the
   entry's aperture base and end[47:12] is at most its aperture limit (limits are 4 KiB granule
   numbers, the limit inclusive).
#. Region tag: the tag of page base[47:12] is read from the tag table through the tag cache. A
   failed tag-line read fails the descriptor. The tag must equal the entry's key ID.

The tag table holds 64 four-bit tags in each 32-byte line. Page P has its tag in the line at tag base
+ 32 x (P / 64), taken modulo 2^48, bits 4 x (P mod 64) + 3 down to 4 x (P mod 64).

A descriptor is cached only when every check passes. Requests that fail steps 1 or 2 are answered
without a read, on the hit path's timing.

Configuration packets
---------------------

A packet is a header beat followed by ``length`` payload beats.

============= ====== ==============================================================
header field  bits   meaning
============= ====== ==============================================================
target        63:56  8'h1D for this block, any other value is another unit's packet
opcode        55:48  operation, table below
length        47:40  payload beats that follow (0 to 255)
partitions    39:36  bit p names partition p
context       35:32  context entry
all           31     invalidate every context, opcode 8'h02 only
reserved      30:0   ignored
============= ====== ==============================================================

======= ========================= ====== ==========================================================
opcode  name                      length effect
======= ========================= ====== ==========================================================
8'h01   context write             4      writes entry ``context`` in every named partition and
                                         invalidates that context's cached descriptors there
8'h02   invalidate descriptors    0      invalidates the cached descriptors of ``context`` (or of
                                         every context when ``all`` is 1) in the named partitions
8'h03   invalidate tags           0      every partition clears its descriptor cache and both tag
                                         banks clear their directories
8'h04   set tag base              1      as invalidate tags, and loads the tag base register
======= ========================= ====== ==========================================================

Context write payload:

===== ====== ======================================================
beat  bits   field
===== ====== ======================================================
1     47:5   heap base (bits 4:0 are ignored and taken as zero)
1     51:48  key ID
1     63     entry valid
2     31:0   heap count
3     35:0   aperture base, 4 KiB granule number
4     35:0   aperture limit, 4 KiB granule number, inclusive
===== ====== ======================================================

Set tag base payload: beat 1 bits 47:5 hold the tag table base. Unlisted payload bits are ignored.

Packets whose target is not 8'h1D are accepted beat by beat and dropped, as are packets for this
block with an unknown opcode or a length that differs from the table. A context write to a context
at or above ``N_CTX``, or any packet that names no partition where the opcode needs one, is dropped
in the same way.

Acknowledgement. The last beat of a packet that is applied (the header itself when the length is 0)
is the acknowledgement: ``cmd_ready`` stays low on that beat until every named partition, and for
opcodes 8'h03 and 8'h04 every partition and both tag banks, has applied the change. A header is
taken one cycle after it is presented, because ``cmd_ready`` comes from a register and a header of
length 0 may itself be the acknowledgement. Every other beat is accepted in the cycle it is
presented. A memory BIST run holds the link closed. The sender must keep every beat valid and stable
while it waits. When the last beat transfers, every
request accepted afterwards sees the new values.

Reset framing. The command link has no start-of-packet signal. The sender shares ``rst_n`` with the
block and starts again with a header after every reset, and the block takes the first beat after a
reset as a header.

Test access port
----------------

The TAP follows the state diagram of IEEE 1149.1 ("Picture set for lectures Diagnostic of Digital
Systems II", section 16). It has no boundary-scan register, because the block's ports are on-chip
nets, so EXTEST and SAMPLE/PRELOAD are not implemented and their codes select BYPASS.

============== ====== ========= ========================================================
instruction    code   length    data register
============== ====== ========= ========================================================
IDCODE         0001   32        32'h1DF0_0001, selected in Test-Logic-Reset
MBIST_CTRL     1000   1         run bit, captures the run bit in Capture-DR, written in
                                Update-DR, cleared in Test-Logic-Reset, by ``trst_n`` or by TMS
MBIST_STATUS   1001   273       read only, captured in Capture-DR
BYPASS         1111   1         every other code too
============== ====== ========= ========================================================

The instruction register is 4 bits long and captures 0001 in Capture-IR.

MBIST_STATUS layout. Bit 0 is done, bits 16:1 are the sticky fail flags of macros 0 to 15, and
bits 17 + 16k + 15 down to 17 + 16k hold the signature of macro k. The register captures all zeros
while done is 0, so a signature is read only once done has been seen. The fail flags and signatures
are cleared when a run starts and are kept through ``rst_n``. A capture in the two ``tck`` cycles
after ``rst_n`` in which the TAP still sees done therefore reads the finished run's whole result.

========= =============================================
macro     memory
========= =============================================
3p        partition p, data macro, descriptor bits 127:0
3p + 1    partition p, data macro, descriptor bits 255:128
3p + 2    partition p, tag macro
12        tag bank 0, line macro
13        tag bank 0, directory
14        tag bank 1, line macro
15        tag bank 1, directory
========= =============================================

Running the BIST. Write 1 to MBIST_CTRL. On the rising edge of the run bit, seen in the ``clk``
domain after its synchronizer, the block closes every core port, closes the command link after the
packet in progress, lets
everything in flight complete, and runs the March test on all 16 macros. Then it clears every valid
bit of both levels and sets done. The context entries and the tag base are kept. The ports stay
closed until software writes 0 to MBIST_CTRL. Done clears when run falls, and the ports reopen once
the engines have stopped and every valid bit is clear. A run bit that falls in mid-run aborts the
run in the same way. A partition whose engine had not started when the run bit fell keeps its valid
bits. The core ports close within 8 ``clk`` cycles of the Update-DR that raises the run bit, and
every port reopens within 16 ``clk`` cycles of the Update-DR that clears it. A new run needs a new rising
edge of the run bit after the block has reopened.

Partition ports
---------------

``dfu_partition`` is the hardened block of which the top has four copies (``u_part0`` to
``u_part3``). Its ports are the core port of its core, plus these ports to the spine. Every spine
port is received into a register, and driven from a register or, for ``tagr_notice`` and
``tagr_notice_slot``, from the tag bank's registers through a few gates.

====================== ===== ====== ================================================================
port                   width dir    description
====================== ===== ====== ================================================================
``clk``                1     in     main clock
``rst_n``              1     in     the top's synchronized reset
``core_req_*``                      as ``coreN_req_*``
``core_rsp_*``                      as ``coreN_rsp_*``
``fetch_valid``        1     out    descriptor read request
``fetch_ready``        1     in     taken by the AXI master; low in the cycle after a ready cycle
                                    and while the master's input register waits
``fetch_addr``         48    out    byte address, 32-byte aligned
``fetch_slot``         5     out    miss-tracker entry, becomes ARID bits 4:0
``fill_valid``         1     in     R beat for this partition, one cycle, never stalled
``fill_slot``          5     in     RID bits 4:0
``fill_data``          256   in     R data
``fill_error``         1     in     RRESP was not OKAY
``tagq_valid``         1     out    region-tag lookup
``tagq_ready``         1     in     taken by the crossbar; low while a first lookup is held, and
                                    for a cycle after a resend is taken while another resend of
                                    the partition is held
``tagq_page``          36    out    page number, base[47:12]
``tagq_slot``          5     out    miss-tracker entry
``tagq_resend``        1     out    1 for a lookup sent again after a retry answer
``tagq_extra``         2     out    requesters merged on the entry after the first, at the send
``tagr_valid``         2     in     bit b: a result from tag bank b
``tagr_slot``          10    in     bits 5b+4:5b, the entry answered by bank b
``tagr_status``        4     in     bits 2b+1:2b, result code of bank b
``tagr_tag``           8     in     bits 4b+3:4b, the region tag (with status 0)
``tagr_room``          2     in     bit b: bank b's miss queue has an entry that a resend of this
                                    partition may take; high in at most one cycle of four, and
                                    never while a resend of this partition is in the crossbar
``tagr_notice``        2     in     bit b: bank b announces a final result for an entry
``tagr_notice_slot``   10    in     bits 5b+4:5b, the entry announced by bank b
``tagu_valid``         1     out    a request joined an entry whose lookup was sent and whose
                                    answer is not yet announced
``tagu_slot``          5     out    that miss-tracker entry
``tagu_extra``         2     out    its requesters after the first, with the join
``tagu_bank``          1     out    the bank that holds its lookup (page bit 6)
``cfg_valid``          1     in     configuration request, a level
``cfg_ack``            1     out    request applied, a level
``cfg_op``             2     in     0 context write, 1 invalidate one context, 2 invalidate all
``cfg_ctx``            4     in     context entry
``cfg_entry_valid``    1     in     new entry: valid
``cfg_heap_base``      43    in     new entry: heap base bits 47:5
``cfg_heap_count``     32    in     new entry: heap count
``cfg_aperture_base``  36    in     new entry: aperture base granule
``cfg_aperture_limit`` 36    in     new entry: aperture limit granule
``cfg_key``            4     in     new entry: key ID
``bist_req``           1     in     memory BIST request, a level
``bist_ack``           1     out    drained and closed, a level
``bist_done``          1     out    engine finished and valid bits cleared
``bist_fail``          3     out    sticky fail flags of macros 3p to 3p + 2
``bist_signature``     48    out    signatures, macro 3p + k at bits 16k + 15:16k
``scan_en``            1     in     scan shift enable
``scan_mode``          1     in     test mode
``scan_in``            8     in     chain inputs
``scan_out``           8     out    chain outputs
====================== ===== ====== ================================================================

Tag result codes: 0 hit (``tagr_tag`` is valid), 1 miss (the line is being read and a second result
for the same entry follows on the same lane; a miss result gives way to an answer on its lane and is
then not sent, since the partition acts only on the final result), 2 retry (the bank's miss queue had no room, so the
partition picks the lookup in a cycle with ``tagr_room`` at 1 and sends it again, with
``tagq_resend`` set, from its pick register in the next cycle), 3 error (the
line read failed, and the descriptor is null).

Notices. A notice on lane b names an entry whose final result (hit or error) follows on lane b at the
next edge or later. A notice stays up while its result waits for the lane, and a line's first waiter
can be announced a few cycles before its result when older answers are still stored. Every final
result of a lookup that waited in a miss queue is announced, and results from the bank's pipeline
are not.

Configuration handshake. The decoder raises ``cfg_valid`` with the operation and holds it and its
fields until it drops it. The partition stops accepting requests, waits until nothing is in flight
(a response waiting for ``rsp_ready`` does not count),
applies the operation (an entry write and a walk of the 128 sets, or a clear of every valid bit),
and raises ``cfg_ack``. It stays closed while ``cfg_valid`` is 1. The decoder drops ``cfg_valid``
once every unit it named has acknowledged, and the partition then drops ``cfg_ack`` and accepts
again. All named partitions therefore reopen in the same cycle.

BIST handshake. The same four phases apply to ``bist_req`` and ``bist_ack``. After raising
``bist_ack`` the partition runs its engine and raises ``bist_done`` once the engine has finished and
every valid bit is clear. When ``bist_req`` falls the partition stops the engine if it is still
running, clears every valid bit, then drops ``bist_done`` and ``bist_ack`` and accepts again. The
input stays closed while ``bist_req`` is 1, also while the BIST control waits for a configuration
handshake to end.

A configuration request goes ahead of a BIST request. While ``cfg_valid`` is 1 the partition's BIST
control stays in or returns to idle, after stopping the engine and clearing every valid bit if the
engine had started, so ``bist_ack`` and ``bist_done`` are 0. The partition applies the change and,
once ``cfg_valid`` and then ``cfg_ack`` have fallen, starts the BIST handshake again with a new run
of its engine.

Where requests meet
-------------------

================================================= ===================================================
case                                              outcome
================================================= ===================================================
two requests for one descriptor, fetch in flight  one AXI read; both are answered from the fill, in
                                                  acceptance order
five or more requests for one descriptor          an entry holds four requesters; a fifth is
                                                  accepted and held in the partition (up to three
                                                  such requests), ``req_ready`` then stays low until
                                                  the fill has answered one of the four, and the
                                                  fifth is answered after them
request for a descriptor being filled             the request misses and joins the entry or reads
                                                  again; either way it gets the same descriptor,
                                                  and whether a second read is issued is free
fill and hit on one set                           the hit returns the whole old line or misses,
                                                  never data of another descriptor
two or three fills on one set                     each writes the tag word from its own updated
                                                  copy; a tag write cancels an earlier fill's
                                                  pending valid-bit write to the same way; one
                                                  descriptor never stands in both ways
parity error on a hit                             treated as a miss; the refill replaces the failing
                                                  way
configuration packet and misses in flight         requests accepted before the acknowledgement see
                                                  the old values, requests after it the new ones;
                                                  every miss in flight completes with the old values
invalidate tags or set tag base, cached lines     all partitions and both banks drain and clear;
                                                  all partitions reopen together after both banks
                                                  are clear, then the packet is acknowledged
BIST start and traffic                            every port closes, traffic in flight completes,
                                                  then the macros are tested
BIST start during a packet past its header        the packet completes first: its remaining beats
                                                  are taken as they come, its change is applied
                                                  before the March that sets done, and the link
                                                  closes after its last beat
command beat during a BIST run                    held until the ports reopen
R beat with an ID that has nothing in flight      accepted and dropped
AXI error on a descriptor read                    null for every requester of that entry
AXI error on a tag-line read                      null for every descriptor waiting on the line; the
                                                  line is not cached
two partitions' lookups to one bank               first lookups lowest partition first, then resent
                                                  ones in round robin; either takes a free entry
                                                  only while the bank keeps none for retried lookups
full tag-bank miss queue                          a missing lookup is answered with retry, so hits
                                                  behind it pass
lookups retried while a bank keeps entries        the kept set's resends take the free entries in any
                                                  order; later retries wait for the next set, each
                                                  within 286 entries that others take
resent lookup joining a line with waiters         answered after the bank's waiters that were not
                                                  resent, or after 63 of their answers once it is
                                                  ready; its order against them is free
several resends waiting in one partition          lowest tracker entry first; one that three others
                                                  were sent past goes by its bank's turn of the
                                                  entries
two responses ready in one partition              earlier b' first, ties by rank, merged
                                                  requesters in acceptance order
================================================= ===================================================

Resets
------

========== ============= ====================================================================
reset      minimum       effect
========== ============= ====================================================================
``rst_n``  4 ``clk``     clears the ``clk`` domain: every valid bit, tracker, fill slot,
           cycles        context entry, the tag base, both banks, the AXI master (reads in
                         flight are forgotten, the AXI slave shares ``rst_n``), the command
                         decoder (the next beat is a header) and the BIST control (a run in
                         progress is abandoned and done clears). The TAP keeps its state, and
                         a run bit held across the reset starts no run.
``trst_n`` 1 ``tck``     resets the TAP to Test-Logic-Reset with IDCODE selected and the run
           cycle         bit cleared. A BIST run in progress is aborted as if software had
                         written 0.
========== ============= ====================================================================

``rst_n`` asserts asynchronously and is released through a two-stage synchronizer, so the last
reset edge is the second rising edge of ``clk`` after ``rst_n`` rises. Every ready and valid output
(``coreN_req_ready``, ``coreN_rsp_valid``, ``cmd_ready``, ``axi_arvalid``, ``axi_rready``) is gated
by the synchronizer, so it falls shortly after ``rst_n`` and stays 0 until the synchronizer releases.
A ``clk`` edge that comes at least one period (943 ps) after ``rst_n`` falls at its pin sees all of
them at 0, with each port's output budget left to the receiver. An edge that comes sooner may still
complete a transfer, and a request, command beat or read taken that way is forgotten with the rest
of the traffic in flight. ``axi_rready`` is 1 from the first cycle after release, and the core ports
and the command link accept from the second.
