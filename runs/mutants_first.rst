First mutant runs
=================

With every bench run passing (commit 1c2904c), sign-off's mutant check was run
on both levels (``signoff run CONFIG --only lock,design,bench,mutants``, 4 to 8
threads). It now runs in CI.

The top's check stopped before drawing any mutant: its bench with no mutant on,
on the RTL as the synthesis front end reads it, failed the workload run with 67
errors (frame 47 of pair 1 lost). The cause was the register file's write of
``WINDOW_BASE`` through a variable part-select on the left-hand side. The
front end turned it into a mask and a select at a negative offset, which
simulation reads as zero, so every port past 0 kept a window base of 0 and its
fragments missed their window (``WINDOW_MISS`` +1,798). The source RTL passed,
also from random start values. The write now goes through one constant slice
per port (commit 0227427, merged in e8c9e17), and the check then ran all twelve
runs before drawing. The equivalence proof of the top against its synthesis
had passed throughout, since both read the RTL the same way; only simulation
of the read form showed the fault.

.. list-table::
   :header-rows: 1

   * - Level and draw
     - First run
     - After the bench's new checks (commit ac5bedc)
     - Needed
   * - partition, all modules
     - 11 of 30 (commit c64880a)
     - 23 of 30
     - 26
   * - partition, control logic
     - 11 of 20
     - 15 of 20
     - 14
   * - top, all modules
     - 19 of 30 (commit e8c9e17)
     - 19 of 30
     - 26
   * - top, control logic
     - 10 of 20
     - 10 of 20
     - 14

The new checks are a sweep of every one- and two-bit header error with
uncorrectable three- and four-bit patterns, burst ends and LOS on the last
byte in each lane with exact ``TRUNCATED`` counts, untagged frames with and
without VLAN in each alignment, a generation hold after 70 faults, a skid FIFO
overflow, a change of source by the partner's saved CRC, and every lane
alignment on every pair in the latency run. ``tb/README.rst`` gives the
partition's survivors with the reason each does not reach a port. The top's
survivors (packer entries on two pairs, the cut queue's count, the AHB error
state, the history-clear strobe, engine internals) have not all been analysed,
and no survivor was tried for equivalence, since the prover could not model
the design's memories.
