Interface
=========

This document gives what is seen at the ports and registers of ``ure_top`` and of
``ure_partition``. Every number that verification needs is given here once. The
function behind it is described in the specification (:doc:`specification`).

Conventions
-----------

All line-domain signals are sampled on the rising edge of ``clk_line``. All AHB
signals are sampled on the rising edge of ``clk_fabric``. Resets are active low
and asynchronous on assertion. Port p (0 to 15) belongs to partition p/4 as its
local port p mod 4. Pair k (0 to 7) is port 2k (leg 0, working) and port 2k+1
(leg 1, protect).

Top-level ports
---------------

.. list-table::
   :header-rows: 1
   :widths: 22 8 12 58

   * - Port
     - Dir
     - Clock
     - Meaning
   * - ``clk_line``
     - in
     - 
     - Line clock, 155.52 MHz (6.43 ns). 25 MHz in shift mode.
   * - ``clk_fabric``
     - in
     - 
     - Fabric clock, 100 MHz, asynchronous to ``clk_line``. 25 MHz in shift mode.
   * - ``rst_line_n``
     - in
     - async
     - Line-domain reset. Minimum length in `Resets`_.
   * - ``rst_fabric_n``
     - in
     - async
     - Fabric-domain reset. Minimum length in `Resets`_.
   * - ``framer_data[127:0]``
     - in
     - line
     - Port p's byte in bits 8p+7:8p.
   * - ``framer_valid[15:0]``
     - in
     - line
     - Port p presents a byte in this cycle.
   * - ``framer_burst_start[15:0]``
     - in
     - line
     - Qualifies a valid byte as the first byte of a burst (an upstream allocation's GEM partition).
   * - ``framer_burst_end[15:0]``
     - in
     - line
     - Qualifies a valid byte as the last byte of a burst. Start and end may mark the same byte.
   * - ``framer_los[15:0]``, ``framer_lof[15:0]``
     - in
     - line
     - Loss of signal and loss of frame, levels. Either one high is a fault on that port. Each rise on an enabled port makes a fault word, so a level that rises again within a few cycles can overflow the port's skid FIFO (``INGRESS_OVERFLOW``).
   * - ``pbm_valid``
     - out
     - line
     - An east word is presented.
   * - ``pbm_ready``
     - in
     - line
     - The packet buffer manager takes the word in a cycle with both ``pbm_valid`` and ``pbm_ready`` high.
   * - ``pbm_data[127:0]``
     - out
     - line
     - Bytes of the frame, lane i in bits 8i+7:8i, lane 0 first in frame order.
   * - ``pbm_byte_enable[15:0]``
     - out
     - line
     - Valid lanes, contiguous from lane 0. May be zero only on a word with ``pbm_end``.
   * - ``pbm_stream[11:0]``
     - out
     - line
     - {pair[2:0], leg, Port-ID index[7:0]}. The leg is the one whose copy opened the frame.
   * - ``pbm_start``
     - out
     - line
     - The word holds the frame's first byte.
   * - ``pbm_end``
     - out
     - line
     - Last word of the frame.
   * - ``pbm_abort``
     - out
     - line
     - With ``pbm_end``, the frame is discarded by the receiver.
   * - ``ahb_*``
     - 
     - fabric
     - AHB-Lite slave, 12-bit address, 32-bit data. See `Register access`_.
   * - ``irq``
     - out
     - fabric
     - Level, high while ``IRQ_STATUS & IRQ_ENABLE`` is not zero.
   * - ``scan_en``
     - in
     - 
     - Shift enable. Held low in functional mode.
   * - ``test_mode``
     - in
     - 
     - Opens every clock gate and lets the reset ports drive the flops directly. Held low in functional mode.
   * - ``scan_in[23:0]``, ``scan_out[23:0]``
     - in, out
     - 
     - Chains 0 to 15 are partition p's chains 4p to 4p+3. Chains 16 to 22 are the top's line-domain chains and chain 23 is its fabric-domain chain.

A framer presents at most one byte per cycle and has no backpressure. A burst
starts in any cycle, including the cycle after the previous burst ends. A burst
holds whole GEM frames, each a 5-byte header and a payload of PLI bytes.

East words
----------

A word is transferred when ``pbm_valid`` and ``pbm_ready`` are both high. While
``pbm_valid`` is high and ``pbm_ready`` low, the word is held unchanged.

The bytes of one frame leave in frame order, in words with the same
``pbm_stream``. Words of different streams interleave. The first word of a frame
has ``pbm_start`` and its last has ``pbm_end``. A word may be short at any point
of a frame (at a fragment end, a change of source or a head sent before its
decision), but its bytes always start at lane 0. The bytes are the Ethernet
frame as carried in GEM, from the destination address to the FCS, with the R-TAG
and any VLAN tag left in place.

A frame that cannot be completed ends with a word that has ``pbm_end`` and
``pbm_abort``, which may carry bytes or none. A frame with ``pbm_abort`` must be
dropped by the receiver, whatever bytes it has. Outside a line reset no frame
is left open: every ``pbm_start`` is followed, on the same stream, by exactly
one word with ``pbm_end``. A line reset ends the block's frames without an end
word, so the packet buffer manager must drop every frame that is open when
``rst_line_n`` is asserted.

Frame format
------------

.. list-table::
   :header-rows: 1

   * - Item
     - Format
   * - GEM header
     - 40 bits, sent most significant byte first: PLI[11:0], Port-ID[11:0], PTI[2:0], HEC[12:0]. The header on the line is XORed with ``0xB6AB31E055``.
   * - HEC
     - BCH(39,12) over the first 27 bits with generator x^12+x^10+x^8+x^5+x^4+x^3+1, then one bit that makes the parity of all 40 bits even. Up to two bit errors are corrected.
   * - Idle header
     - PLI of 0. Skipped, with no payload.
   * - End of user frame
     - PTI bit 0 set on the GEM frame that carries the user frame's last byte.
   * - R-TAG
     - EtherType ``0xF1C1``, two reserved bytes, then the 16-bit sequence, most significant byte first. It is recognized at frame offset 12, or at offset 16 after one VLAN tag (EtherType ``0x8100`` at offset 12). A frame without it there is untagged.
   * - FCS
     - The Ethernet CRC-32, the last four bytes of the frame. A frame is good when the CRC register, run over the whole frame in the reflected form from all ones, ends at ``0xDEBB20E3``.

Streams and sequence recovery
-----------------------------

A stream is a pair and a Port-ID index. The index of a fragment is its Port-ID
minus the window base of its port (``WINDOW_BASE``). A fragment whose index is
outside 0 to 255 is discarded and counted in ``WINDOW_MISS``.

Each stream keeps a recovery sequence and a history of the 16 sequences up to
and including it. A tagged frame's sequence is decided when its R-TAG has
arrived:

.. list-table::
   :header-rows: 1

   * - Sequence relative to the recovery sequence R (mod 2^16)
     - Outcome
   * - History entry not valid
     - New. The entry becomes valid with R set to it.
   * - R+1 to R+32767
     - New. R moves to it and the history shifts.
   * - R-15 to R, bit not marked
     - New. Its bit is marked. R does not move.
   * - R-15 to R, bit marked
     - Duplicate. The copy is discarded and counted in ``DUPLICATES``.
   * - R-32768 to R-16
     - Rogue. The copy is discarded and counted in ``ROGUE``.

A new sequence opens the stream's frame, and the opening copy is its source. The
other leg's copy of the same sequence, arriving while that frame is open, joins
it, and each byte is taken from the copy that brings it first. A copy of any
other sequence, newer or older, that arrives while the stream has an open frame
is discarded unmarked. After a cut at a full output FIFO or packer, a frame on
the same ``pbm_stream`` is dropped whole while the cut waits to be applied, and
a copy of any sequence is discarded unmarked while the cut frame's abort is
still owed east (`Counters`_).
A frame whose head ends before its sequence is known is sent east under its own
leg's stream at its fragment end, and is then continued if the sequence is new
and the word that completes it is not cut, or ended with ``pbm_abort`` if not.

The history, open frames and their release rules after faults, aborts and
timeouts are given in the specification. The outcomes that the testbench must
check are: no frame delivered twice, frames of one stream in sequence order
(except after a leg's hold is lifted by the other leg's fault or the recovery
timeout, and where a leg loses a copy without a fault, as the recovery chapter
gives),
every frame delivered without ``pbm_abort`` equal to a copy that the framers
sent with a good FCS, and no good frame lost while one good copy reaches the
block within the specification's leg offset, except in the cases that the
specification lists as limits.

Partition ports
---------------

.. list-table::
   :header-rows: 1
   :widths: 28 8 64

   * - Port
     - Dir
     - Meaning
   * - ``clk_line``, ``rst_line_n``
     - in
     - Line clock, and the line reset already synchronized by the top.
   * - ``framer_data[31:0]``, ``framer_valid[3:0]``, ``framer_burst_start[3:0]``, ``framer_burst_end[3:0]``, ``framer_los[3:0]``, ``framer_lof[3:0]``
     - in
     - The framer signals of the partition's four ports, as at the top.
   * - ``frag_valid``, ``frag_ready``
     - out, in
     - A word is transferred when both are high, and is held unchanged while ``frag_ready`` is low. The framer bytes are taken whatever ``frag_ready`` does, and behind a low ``frag_ready`` they wait in the skid FIFOs. A port whose FIFO is full loses its words, with ``event_overflow`` and a fault word. The top lowers ``frag_ready`` in reset and in its sweep, and for single cycles after a closing abort at a fragment start (:doc:`recovery`, Faults and Type-B).
   * - ``frag_data[31:0]``
     - out
     - Payload bytes in their arrival lanes, lane i in bits 8i+7:8i.
   * - ``frag_desc[99:0]``
     - out
     - Descriptor of the word, in `Descriptor`_.
   * - ``cfg_port_enable[3:0]``
     - in
     - Bytes of a disabled port are dropped at the input, and the port's contexts are closed as at a fault, with no fault word on ``frag_*``. Static while traffic runs.
   * - ``cfg_window_base[47:0]``
     - in
     - Port-ID window base of local port p in bits 12p+11:12p. Static while traffic runs.
   * - ``sweep_busy``
     - out
     - High from reset until the context sweep ends. No port takes bytes meanwhile. It falls one cycle after the ports start to take bytes.
   * - ``event_hec_corrected[3:0]``
     - out
     - One-cycle strobe per port: a header was corrected.
   * - ``event_hec_uncorrectable[3:0]``
     - out
     - A header could not be corrected; the rest of the burst is dropped.
   * - ``event_window_miss[3:0]``
     - out
     - A fragment's Port-ID was outside the port's window, also where its GEM frame was cut before the first payload byte.
   * - ``event_fcs_error[3:0]``
     - out
     - A frame ended with a bad FCS.
   * - ``event_truncated[3:0]``
     - out
     - A burst ended inside a GEM frame, or a fault cut one. A burst that ends inside a GEM header, or inside a GEM frame that the window check discards, also strobes it.
   * - ``event_overflow[3:0]``
     - out
     - A skid FIFO was full when a word arrived, one strobe for each word lost.
   * - ``scan_en``, ``test_mode``, ``scan_in[3:0]``, ``scan_out[3:0]``
     - 
     - As at the top.

Descriptor
----------

The field positions are in ``rtl/ure_pkg.sv``.

.. list-table::
   :header-rows: 1
   :widths: 20 10 70

   * - Field
     - Bits
     - Meaning
   * - port
     - 1:0
     - Local port.
   * - index
     - 9:2
     - Port-ID index within the port's window.
   * - lanes
     - 13:10
     - Valid lanes of ``frag_data``, contiguous. Zero on a fault word, and on a word that only closes a cut fragment (frag_end and error with no bytes).
   * - offset
     - 27:14
     - Frame offset of the word's first valid byte.
   * - frame_start
     - 28
     - The word holds the frame's byte 0.
   * - frame_end
     - 29
     - The word holds the frame's last byte.
   * - frag_start
     - 30
     - First word of a fragment. The fragment is the payload of one GEM frame.
   * - frag_end
     - 31
     - Last word of a fragment.
   * - seq
     - 47:32
     - R-TAG sequence, valid with seq_valid.
   * - seq_valid
     - 48
     - Set on the word that completes the sequence.
   * - untagged
     - 49
     - Set on the word at which the frame is known to have no R-TAG, or on the frame_end word of a frame that ends before its R-TAG is complete.
   * - fcs_good
     - 50
     - With frame_end, the FCS check passed.
   * - fault
     - 51
     - The port had LOS or LOF, or its skid FIFO overflowed. Every open copy on the port is closed. No lanes. A fragment cut by the fault is closed on this word (frag_end and error, with its index), unless its frame has sent no word yet.
   * - error
     - 52
     - With frag_end, the fragment was cut (burst end or fault inside a GEM frame, or 16,384 bytes reached, on the word holding byte 16,383). The frame is bad, and the rest of its fragments are dropped in the partition up to the one that ends the user frame. A fragment cut after its GEM header and before its first payload byte is closed by a word without lanes that also has frag_start, or by the fault word. If its frame has sent no word, no word is sent and the frame is dropped in the partition. After a fault the port's contexts read as idle, so the rest of a frame cut by a fault arrives as a new frame, whose FCS is bad.
   * - partner_crc
     - 84:53
     - With frag_start, the running CRC register saved in the partner port's context for the same index.
   * - partner_count
     - 98:85
     - With frag_start, the byte count saved there.
   * - partner_valid
     - 99
     - With frag_start, the partner's entry holds an open frame of the current generation and was read.

The words of one port leave in order. A fault word follows every data word that
the port completed before the fault. After an overflow it follows the words that
the skid FIFO kept.

Registers
---------

Register access
~~~~~~~~~~~~~~~

The slave decodes ``ahb_haddr[11:2]`` and takes 32-bit transfers only. A
transfer of another size completes with an ERROR response and no effect. Each
access is carried to the line domain by a request and acknowledge handshake, so
the data phase has wait states. While the line domain is in reset or in its
SRAM sweep (``STATUS.line_ready`` low), every access completes with an ERROR
response and no effect. An address with no register reads 0, and writing it has
no effect.

.. list-table::
   :header-rows: 1
   :widths: 10 20 8 62

   * - Offset
     - Name
     - Access
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x55524501.
   * - 0x004
     - STATUS
     - RO
     - bit 0 line_ready: out of reset and past the sweep.
   * - 0x008
     - PORT_ENABLE
     - RW
     - [15:0] one bit per port. Reset 0.
   * - 0x00C
     - PAIR_MODE
     - RW
     - [7:0] pair is Type-C (1) or Type-B (0). [15:8] automatic Type-B switching on. Reset 0.
   * - 0x010
     - ACTIVE_LEG
     - RW
     - [7:0] active leg of each Type-B pair. Automatic switching updates it. Reset 0.
   * - 0x014
     - UNTAGGED
     - RW
     - [7:0] pass untagged frames of the pair. [15:8] the leg they are taken from. Reset 0 (discard). In a Type-B pair only the active leg's untagged frames pass. The inactive leg's words are discarded and not counted in ``UNTAGGED_DISCARDED``.
   * - 0x018
     - AGE_TICK
     - RW
     - [23:0] line cycles per age tick, at least 512. Reset 155520 (1 ms).
   * - 0x01C
     - AGE_LIMIT
     - RW
     - [3:0] ticks an open frame may last. [11:8] recovery timeout in ticks. Reset 0x0F0F.
   * - 0x020
     - HISTORY_CLEAR
     - WO
     - Write {pair[10:8], index[7:0]}: the stream's history becomes not valid.
   * - 0x040 + 4p
     - WINDOW_BASE[p]
     - RW
     - [11:0] Port-ID window base of port p. Reset 0.
   * - 0x080
     - IRQ_STATUS
     - RW1C
     - bit 0 FIFO-full abort, bit 1 ingress overflow, bit 2 leg fault, bit 3 Type-B switch, bit 4 age expiry.
   * - 0x084
     - IRQ_ENABLE
     - RW
     - As IRQ_STATUS. Reset 0.
   * - 0x100 to 0x13C
     - counters
     - RO, write clears
     - 32 bits, wrapping, in `Counters`_.

Counters
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Counts
   * - 0x100
     - FRAMES_DELIVERED
     - Frames ended with ``pbm_end`` and no abort.
   * - 0x104
     - FRAMES_ABORTED
     - Frames ended with ``pbm_abort``.
   * - 0x108
     - DUPLICATES
     - Copies discarded as duplicates.
   * - 0x10C
     - ROGUE
     - Copies discarded as rogue.
   * - 0x110
     - FCS_ERRORS
     - Partition FCS errors, all ports.
   * - 0x114
     - HEC_CORRECTED
     - Corrected headers, all ports.
   * - 0x118
     - HEC_UNCORRECTABLE
     - Uncorrectable headers, all ports.
   * - 0x11C
     - WINDOW_MISS
     - Fragments outside their port's window.
   * - 0x120
     - TRUNCATED
     - Fragments cut by a burst end or a fault.
   * - 0x124
     - OVERSIZE
     - Frames ended at 16,384 bytes.
   * - 0x128
     - AGE_EXPIRED
     - Frames ended by the age limit.
   * - 0x12C
     - UNTAGGED_DISCARDED
     - Untagged frames discarded.
   * - 0x130
     - FIFO_FULL_ABORTS
     - Frames dropped whole or ended with ``pbm_abort`` because the output FIFO was full or nearly full, or a packer's output queue was full. A frame whose abort a packer could not keep counts once, also where a packer refuses that abort again. Not counted are the frames that the top drops whole because an earlier frame of their ``pbm_stream`` was cut: a frame whose first word comes while that cut still waits to be applied in the recovery engine, and a frame whose copies come while the cut frame's abort is still owed east.
   * - 0x134
     - LEG_FAULTS
     - Rising edges of a port's fault.
   * - 0x138
     - TYPEB_SWITCHES
     - Automatic Type-B switches.
   * - 0x13C
     - INGRESS_OVERFLOW
     - Words lost to a full partition skid FIFO.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Both legs' copies of one stream decided in consecutive cycles
     - The engine decides them in the order it takes them. The first is new and opens the frame. The second already sees the updated history and open frame, so it joins that frame, or is a duplicate if the frame has ended. Both legs of a pair enter one engine, which takes one word per cycle, so two decisions of one pair never fall in the same cycle.
   * - An AHB read of a counter in the cycle it counts
     - The read returns the value before that cycle's events. No event is lost.
   * - A counter write (clear) in the cycle it counts
     - The counter is cleared, then that cycle's events are added.
   * - A history clear and a decision on the same stream
     - The decision is applied first and the clear after it, so the entry is left not valid. An open frame of the stream is not ended by the clear.
   * - A fault in the cycle a fragment ends
     - A byte presented with ``framer_los`` or ``framer_lof`` high is discarded. A fragment whose last byte is presented in the fault's first cycle is therefore cut and its frame is closed on that leg. A fragment whose last byte came one cycle earlier is complete.
   * - A write-back and a read of one context or history entry in the same cycle
     - The read returns the data written in that cycle.
   * - ``pbm_ready`` low while the output FIFO fills
     - A frame whose first word finds 16 or fewer of the FIFO's 128 rows free, or finds 1,024 frames open east, or comes while aborts owed from two separate times the FIFO was full are still waiting to go east, is dropped whole. A frame whose later word finds the FIFO full ends with a word that has ``pbm_end`` and ``pbm_abort`` and no bytes, after the frame's earlier words and before any later frame of its stream, however long ``pbm_ready`` stays low. Both are counted in ``FIFO_FULL_ABORTS``.
   * - An automatic Type-B switch and an AHB write to ``ACTIVE_LEG`` in the same cycle
     - The switch wins.
   * - An ``IRQ_STATUS`` event and a write-one-to-clear of the same bit in the same cycle
     - The bit stays set.
   * - A ``HISTORY_CLEAR`` write while the previous clear is still in progress
     - The transfer is held in wait states until the previous clear is done.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Reset
     - Minimum length
     - Effect
   * - ``rst_line_n`` alone
     - 16 ``clk_line`` cycles, with the clock running
     - Clears the datapath, the registers and counters, and all open frames. After it ends, the partitions and the top sweep their SRAMs for 256 cycles. No framer byte is taken and no east word is sent until the sweep ends. AHB accesses during the reset and the sweep complete with ERROR.
   * - ``rst_fabric_n`` alone
     - 4 ``clk_fabric`` cycles, with the clock running
     - Clears the AHB slave's control state. The configuration and counters stay. A write in flight takes effect whole or not at all. ``ahb_hreadyout`` stays high and ``ahb_hresp`` low while the bus is idle. After power-up ``ahb_hreadyout`` is high from the second ``clk_fabric`` edge of the reset, and ``ahb_hresp`` is low from the third. A transfer that starts in the two ``clk_fabric`` cycles after the release waits and is carried out once the slave leaves reset. One that starts earlier completes with an ERROR response and has no effect.
   * - Both together
     - The longer of the two
     - As the line reset, and the AHB slave is idle afterwards.

The minimum lengths cover the two-stage reset synchronizers, the handshake
between the clocks (two synchronizer stages each way) and the pipelines, which
all clear on assertion. The first access after a reset ends may start in the
first ``clk_fabric`` cycle. It completes with ERROR until ``STATUS.line_ready``
is high.
