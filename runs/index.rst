Run records
===========

Every run so far stops at global placement, on the RTL of the working tree at the time given. Timing is at the SS corner with ideal clocks, 28 ps of
setup uncertainty and 5% derates. Hold, overflow and DRC have not been measured, because no run has
reached the clock tree or routing.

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

Sizes
-----

The first synthesis gives 63,600 cells for a partition (14,500 flops) and 41,400 for the top's own
logic, against estimates of 26,000 and 16,000. ``N_CTX`` is 6, the value nearest the estimate, and
it moves the count by about 600 cells. The rest is the flop storage of the plan: 6,144 fill-buffer
bits, 1,536 requester IDs and 1,488 tag-word bits a partition, with their 24-way read
multiplexers. The planned sizes in the specification are corrected to the synthesized counts.
