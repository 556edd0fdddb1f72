Release 1.0 on commit 2561a6c
=============================

Release 1.0 is commit 2561a6c. ``make signoff`` was run once on it from a fresh
clone with an empty build folder, with an empty ``HOME``, at the flow's eight
threads and the sign-off command's four (``CHECK_THREADS``). It rebuilt both
levels from synthesis to GDS, ran the sign-off command on the partition and
then on the top, and then the project's own checks. The rebuilt layouts are
those of the flow of commit b5ff158. ``signoff run --release`` was then run on
each level in a second checkout of the same commit, on a copy of the same
layouts, the partition at three threads and the top at four. The clean-clone
CI run (``.ci/run``) passed on the same commit in 1,786 s.

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
     - Wall time
   * - ``make signoff``, partition
     - ``SIGNOFF PASS ure_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults``
     - about 1,100 s (its last check ended at 1,095 s)
   * - ``make signoff``, top
     - ``SIGNOFF OPEN ure_top (not signed off): 28 passed; open: mutants, size, goals; not applicable: frozen, rebuilt, faults``
     - about 6,900 s (its last check ended at 6,909 s)
   * - ``make signoff``, project checks
     - flat timing failed; layout targets pending; the other eight passed
     - about 300 s
   * - ``make signoff``
     - exit 2
     - 8,882 s
   * - ``signoff run signoff/ure_partition.toml --release``
     - ``SIGNOFF PASS ure_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults``
     - 695 s
   * - ``signoff run signoff/ure_top.toml --release``
     - ``SIGNOFF FAIL ure_top (not signed off): 28 passed; failed: mutants, size, goals; not applicable: frozen, rebuilt, faults``
     - 4,086 s

The partition is signed off, also at the release bars. The top is not: its
cell count, die-area goal and mutants are open and listed, and its release run
fails on the same three, since a release allows nothing open. Every other
check of the top passed in both runs, with the same figures. Of the project's checks
the flat timing check failed on a miss that was not listed when the run
started, and the layout check's misses (the top's utilization, die and aspect)
are listed.

Sign-off figures
----------------

.. list-table::
   :header-rows: 1

   * - Item
     - Partition
     - Top
   * - Setup, functional mode, slow corner
     - +0.160 ns, ``u_header.out_port[1]`` to context SRAM 2
     - +0.094 ns, ``u_output.grant_onehot[14]`` to ``u_output.pbm_data[64]``
   * - Hold, functional mode, fast corner
     - +0.096 ns, ``framer_data[3]`` to ``ports[0].u_ingress.byte_data[3]``
     - +0.118 ns, a packer entry of pair 2 to output FIFO SRAM 0
   * - Clock skew, port skew (slow corner)
     - 0.107 ns, 0.069 ns
     - 0.176 ns, 0.113 ns
   * - Router violations, DRC, LVS
     - 0, pass, pass
     - 0, pass, pass
   * - Static IR drop
     - 0.057%, limit 1.0%
     - 0.116%, limit 1.9%
   * - Power, workload run, typical corner
     - 48.11 mW
     - 335.14 mW, each partition counted at its own run's 48.11 mW
   * - Coverage, lines and branches
     - 98.7%, 98.2%
     - 96.7%, 93.9%
   * - Mutants, all modules and control logic
     - 28 of 30, 18 of 20
     - 24 of 30, 14 of 20 (26 of 30 needed over all modules)
   * - Cells, buffers and ties aside
     - 15,811 at synthesis
     - 91,638 (at most 90,000)
   * - Die
     - 2146.08 x 535 um, 1.148 mm² (goal at most 1.15 mm²)
     - 4097.28 x 2230 um, 9.137 mm² (goal at most 7 mm²)

The worst paths are those named in each run's ``timing/func/*/setup.rpt`` and
``hold.rpt``. The partition's worst setup path ends at a context SRAM's address
through the header stage, and its worst hold path is a framer input into the
ingress register, held by the 0.1 ns least input delay. The top's worst setup
path runs from the output arbiter's grant into the east data register, and its
worst hold path from a packer entry into an output FIFO SRAM's data pin.

Project checks
--------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``check-flat-timing``
     - FAIL. Functional mode, slow corner: setup -0.153 ns on ``scan_out[3]``
       and -0.05 ns on ``scan_out[7]``. Every other mode and corner meets
       setup and hold. Insertion delay at most 2.584 ns (limit 5.1 ns), skew
       0.558 ns (limit 0.7 ns), partition-to-top hold +0.230 ns at the fast
       corner over 632 endpoints. Flat hold +0.073 ns.
   * - ``check-layout``
     - pending: the top's utilization 73.4%, die 9.137 mm², aspect 1.837:1.
       The partition at 64.7%, hold buffers 1.28% of cell area in the
       partition and 1.30% in the top, channels 25 um.
   * - ``check-topmetal2``
     - PASS, no place under 5 um
   * - ``check-reset-x``, ``check-reset-x-netlist``
     - PASS, no unknown control output after reset
   * - ``check-equiv-partition``, ``check-equiv-top``
     - PASS
   * - ``check-bench-runs``
     - PASS, the workload run with seeds 2 to 8
   * - ``scan-shift-partition``, ``scan-shift-top``
     - PASS, 4 chains in the partition and 24 in the top (28,015 bits, no
       mismatch)

The flat timing miss::

   Startpoint: u_partition_0/ports[3].u_fifo.entries[4].value[32]$_DFF_P_
   Endpoint: scan_out[3] (output port clocked by clk_line)
      0.47    2.96 ^ u_partition_0/ports[3].u_fifo.entries[4].value[32]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
      0.83    3.79 ^ u_partition_0/scan_out_buffer_3/X (sg13g2_buf_2)
      0.80    4.59 ^ u_partition_0/output5513/X (sg13g2_buf_1)
      0.21    4.81 ^ rebuffer4702/X (sg13g2_buf_16)
      0.66    5.47 ^ output23454/X (sg13g2_buf_8)
     -3.20    5.32   output external delay
             -0.15   slack (VIOLATED)

The top's constraints time the line-rate scan ports like the framer and packet
buffer ports in both modes. The top's repairs and its sign-off time each
partition through its Liberty view and found this path met. The views are
written from the nominal extraction at every corner, which makes the slow view
optimistic. How much of the 0.25 ns between the two comes from that, and how
much from the top's wire at the partition's pin, was not traced. The miss is
now a row of ``tb/pending``. Two fixes are open: the partition's views written
from each corner's parasitics, so that the top's repairs see the arc, or a
stronger scan-out driver in the partition.

What was not run or not judged
------------------------------

- The sign-off command's density rule and the kit's extra rules at the top,
  which its DRC leaves out at this size.
- The partition's Liberty views against its own layout, which no check holds
  (integration notes, Hand-off views).
- ``make views`` was not run on the release layouts.
- The SRAM clock leads are recorded, not judged: 0.323 to 0.436 ns in the top
  (two pins over 0.4 ns) and 0.432 ns in every partition SRAM, against the
  plan's 0.3 to 0.4 ns (``doc/clock_figures.rst``).

After the release
-----------------

On later commits the bench's latency and recovery runs catch three more of the
top's mutants, and sign-off's mutant check on commit f192b01 caught 27 of 30
and 14 of 20 (testbench notes). A new extra bench run, ``source_move``, fails
on the release RTL: when a cut moves a frame's source to the other leg, the
next frame of its east stream can start before the frame's last word. It is
listed in ``tb/pending`` under ``bench_runs`` with its cause. Neither change
touches the RTL or the layouts.
