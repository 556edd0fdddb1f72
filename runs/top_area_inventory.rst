Where the top's area goes
=========================

The specification's floorplan holds 2.08 mm² of synthesized cells in a 7 mm²
die at 62% utilization, 0.36 mm² for each partition and 0.64 mm² for the top.
The partition keeps to its share (0.316 mm² at ``INGRESS_DEPTH`` 12). The top
synthesizes to 1.610 mm² on the RTL of commit c88b47f, 2.5 times its share,
and that alone keeps the die over 7 mm² (``runs/top_first_routed.rst``).
This record breaks the top down by unit, to find what a smaller top would
have to give up.

Each unit was synthesized alone from the RTL of commit e96fa07 (the same
as c88b47f), without timing, so that the figures are area-mapped cell area.
SRAM macros are taken out of the engine and output rows. The top's own
synthesis, which is timed, gives 1.610 mm² in all, 5% more than the sum.

.. list-table::
   :header-rows: 1

   * - Unit
     - Instances
     - Flops each
     - Cells each (mm²)
     - Total (mm²)
   * - packer (one a port)
     - 16
     - 461
     - 0.0371
     - 0.594
   * - recovery engine (one a partition)
     - 4
     - 1,534
     - 0.1483
     - 0.593
   * - output arbiter, FIFO control and side FIFO
     - 1
     - 2,573
     - 0.1877
     - 0.188
   * - registers and counters
     - 1
     - 1,002
     - 0.0866
     - 0.087
   * - cut queues
     - 4
     - 123
     - 0.0099
     - 0.040
   * - pair logic outside the packers
     - 8
     - 41
     - 0.0041
     - 0.032

Flops are 18,693 of the top's 91,754 cells and about 0.92 mm² of its area at
synthesis. Scan replacement adds 15 um² to each, and the top's final layout
holds 2.09 mm² of cells (run ``top_04755b8``). With the partitions' 20,182
cells each, the subsystem places about 199,000 cells, against the
requirement's estimate of 126,000, of which 30,000 were for the top.

The largest stores are:

- Packers: 384 data flops each, the accumulator and two queued 128-bit
  words. The second queued word was added for the workload at the
  specification's offset D (``runs/packers_and_split.rst``), and costs
  0.176 mm².
- Engines: the open-frame lines (384 flops), the two SRAM read registers
  (128), the slot and partner CRCs (192) and three pipeline stages of 86 bits
  that carry each engine word with its descriptor.
- Side FIFO: 16 bits for each of the output FIFO's 128 data rows, in
  clock-gated flops (2,048), with a 128-way read multiplexer.
- Counters: sixteen 32-bit event counters (512 flops).

To reach the 0.64 mm² share, 0.97 mm² would have to go, more than the
packers and the side FIFO together. Fitting the 7 mm² die at all needs about
a quarter of the top, some 0.4 mm² of synthesized cells, since placement
stopped there at 113.6% of the top's rows (``top_c416855``). No single store
gives that, and each of the large ones carries a function that a bench run
depends on: the packers' words absorb the offset D and the arbiter's
contention at frame ends, and the engines' lines and CRCs carry the open
frames and the source-change verdict. A smaller top therefore needs a change
of the architecture (shared packer storage, or the side bits held in the
output FIFO's SRAMs), with its own design review. It was not attempted in
this pass.

Not run: synthesis of a reduced variant of any unit.
