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
That change is the next RTL step. The next-worst paths are the 24-entry compare of a tag result
into the valid bits (about -930 ps), the input stage's index compares (about -970 ps) and the
tag-word copy update (about -910 ps).

P4 also moved the outline from 162.4 x 162.8 um to the size that gives 57% after placement, from the
growth measured in P3.

T1 and T2: the top
------------------

The top enters the partitions as timing models written from the placed partition with ideal
clocks, so its figures are estimates. T1's worst path, -819 ps, runs from ``scan_mode`` to the
recovery check of the run synchronizer, which ``func`` holds at 0. The worst top paths of the RTL
are the crossbar's round-robin grant reaching the directory address in the same cycle (-535 ps),
a path inside the tag bank ending at its result tag (-482 ps), and ``rst_n`` to the gated ready
and valid outputs (about -600 ps against their bound).

Sizes
-----

The first synthesis gives 63,600 cells for a partition (14,500 flops) and 41,400 for the top's own
logic, against estimates of 26,000 and 16,000. ``N_CTX`` is 6, the value nearest the estimate, and
it moves the count by about 600 cells. The rest is the flop storage of the plan: 6,144 fill-buffer
bits, 1,536 requester IDs and 1,488 tag-word bits a partition, with their 24-way read
multiplexers. The planned sizes in the specification are corrected to the synthesized counts.
