Two queued words a packer, and a die that no longer holds the top
=================================================================

The workload run cut 564 frames at the specification's offset D, and 188 at
offsets of 0 to 56 cycles, because a two-word packer holds a frame's last full
word and its short last word while the next frame's head arrives and the
arbiter grants one word a cycle over 16 packers. Each packer now queues two
complete words ahead of the arbiter (commit 683c379). The backpressure run lost
aborts because a packer kept one waiting abort and the FIFO a fixed reserve of
16 rows, while up to 292 frames were open east; an abort that finds the FIFO
full is now owed in the FIFO SRAMs' spare rows 128 to 255 and sent in order
(commit 8978458). Both are merged in commit c416855. All runs used 8 threads.

Function
--------

.. list-table::
   :header-rows: 1

   * - Bench run
     - Before (commit 72d7ad7)
     - After (commit c416855 with the bench of 15748a7)
   * - workload
     - 564 frames cut at D = 112 cycles
     - no frame cut at D = 70 cycles, 16.000 bytes a cycle; 42 cut at 2D
   * - backpressure
     - stops at a lost abort (stream 02f of pair 6)
     - every cut frame ends with one abort in order; frame 159 lost to the
       engine's holds after two cut frames of its stream
   * - faults
     - 80 fault pulses 2 cycles apart lose the port's next six frames
     - pass (the generation steps only after a fragment start, commit 822412d)
   * - recovery
     - two-fault case fails
     - pass, its copy within the bench's 8-cycle guard of the open span

The offset D is now derived from the storage that exists: the packers absorb
new frames on both legs for one frame time, 65 + 5 = 70 cycles.

Area
----

The top at synthesis, from the project's synthesis script (engines and
partitions as in each row's commit)::

   commit     engines (each)   outside engines   top        flops
   72d7ad7    0.169 mm2        0.785 mm2         1.469 mm2  16,158
   2c99d8c    0.153 mm2        0.785 mm2         1.419 mm2  16,158
   c416855    0.153 mm2        0.976 mm2         1.610 mm2  18,693

The third word costs 0.176 mm² (packers from 4,928 to 7,376 flops). The engine
cut of commit 2c99d8c (clock-gated loads in place of load multiplexers, one
lookup view where the choice is known) gave 9%; the engine's register groups
are all live, so a larger cut needs another way of holding the entry lines.

Die split
---------

``die_split_2c99d8c``: with the two-word packers both levels were planned at
95.8% (partitions 1644.00 um). The partition's global routes overflowed by one
track; as a trial with ``ROUTE_OVERFLOW=10`` and ``ROUTE_SETUP_MISS=0.5`` it
routed with no marker and setup +0.08 ns. The top placed, and its global routes
overflowed by 3,798 tracks with setup at -2.30 ns, so it was not routed.

``die_split_c416855``: at equal utilization both levels would need 102.5%, and
the script refuses. The partition, which keeps to its own budget, is now sized
for 83.5% (``make die-split`` with ``--partition-utilization 83.5``). Trials on
the partition at two widths beforehand (RTL of commit 72d7ad7) gave::

   width        grt overflow   setup at route   hold
   1731.84 um   2 tracks       not routed       -
   1768.80 um   0              +0.14 ns         +0.07 ns

At 1768.80 um the top's global placement stops::

   [INFO GPL-0019] Utilization:                   113.643 %
   [ERROR GPL-0301] Utilization 113.643 % exceeds 100% in region top-level.

Partition at 1768.80 um, commit 74a6410
---------------------------------------

From synthesis to its abstract in about a minute of the flow's stages: no
global-route overflow, no router marker, no open net, setup +0.48 ns and hold
+0.08 ns at the flow's final report, 426,146 um² of cells, 79.8% of its free
rows once placed. A full sign-off run on it (``build/signoff_part1``, with the
bench of commit 6551869 on the RTL before the packer merge) passed placement,
structure, grid, antenna, crossings, equiv, parasitics, corners, electrical,
slack, macros, clocks, exceptions, constrained, sdc, lvs, rtl, routing and drc;
coverage, mutants, gatesim, power, ir and goals failed on the workload and
backpressure runs of that RTL, and record for want of a recorded run.

Not done: the top's layout, flat timing, the top's sign-off and its
equivalence against the present RTL, none of which can run while the top does
not place.
