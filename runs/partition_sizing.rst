Partition sizing and the first RTL
==================================

The partition's datapath RTL (commit 73611de) was synthesized at its written
``INGRESS_DEPTH`` of 32 and placed in the 2040 x 535 um outline. It does not
fit. The free core is 0.654 mm2 (core less the four SRAMs and their halos),
and scan replacement adds 14.5 um2 to each of the 7,642 flops (the
``dfrbpq_1`` to ``sdfrbpq_1`` swap)::

   [INFO DPL-0009] Utilization: 101.4%
   [ERROR DPL-0038] Utilization greater than 100%, impossible to legalize

Synthesis was then repeated with the depth overridden, to find the largest
depth that meets the 62 % target with scan flops in. The override is a
sizing trial only: sign-off builds the RTL as written, so the chosen depth
must be set in the RTL.

.. list-table::
   :header-rows: 1

   * - INGRESS_DEPTH
     - Cells
     - Registers
     - Cell area (mm2)
     - With scan flops (mm2)
     - Utilization (%)
   * - 12
     - 14,925
     - 4,186
     - 0.307
     - 0.367
     - 56.1
   * - 16
     - 16,347
     - 4,878
     - 0.349
     - 0.419
     - 64.1
   * - 24
     - 19,247
     - 6,262
     - 0.434
     - 0.525
     - 80.3
   * - 32
     - 21,854
     - 7,642
     - 0.514
     - 0.625
     - 95.6

Depth 14 is the largest that stays under 62 % by this count (about 60 %).
At depth 12 the partition places: utilization 61.2 % after repair, setup
WNS +0.21 ns and TNS 0 at the slow corner with ideal clocks, hold WNS
-0.51 ns before any hold repair. The floorplan check and the early sign-off
run both pass on that placement.

The top
-------

The top RTL of commit 26a7e07 synthesizes to 27,242 cells with the
recovery engines still empty. Its floorplan stops, as it should, because
the netlist has none of the eight history SRAMs that the plan places::

   Error: floorplan.tcl, 13 the netlist has 0 instances of
   RM_IHPSG13_1P_256x64_c2_bm_bist and the plan 8 slots

Its cells already take 0.683 mm2, 63 % of the top's free core of 1.081 mm2,
and scan replacement of its 10,388 flops would add about 0.15 mm2, before
the engines and their history SRAMs are in. The top needs to shed at least
0.25 mm2 to reach 62 %.

The top's constraints were held to its limits on this netlist instead
(``make early-top-netlist``), with the partition's depth-12 abstract: lock,
constrained, exceptions and sdc pass (SIGNOFF PARTIAL, 22,382 timed
endpoints). Sixteen scan outputs have no driver yet, which only an early run
allows.
