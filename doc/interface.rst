=======================
Interface Specification
=======================

This document lists what is seen at the ports and registers of the engine: the FPGA top level,
the engine core, the lookup ports, the bridge packets and the register map. It also gives, for every
place where requests can meet on one address or resource, the outcome or the statement that the
order is free. Data formats in host memory are in the Engine Specification, section Host Memory.

FPGA Top Level
==============

``fre_top`` has the board pins below. Package pins and banks are in the Pin and Bank Plan, and every
pin is LVCMOS33. Every SDRAM and bridge signal is registered in its I/O cell.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk_osc``
     - in
     - 1
     -
     - 25 MHz board oscillator
   * - ``reset_button_n``
     - in
     - 1
     - async
     - board reset, active low
   * - ``led``
     - out
     - 4
     - engine
     - status: engine ready, SDRAM initialized, bridge link up, trace triggered
   * - ``sdram_clk``
     - out
     - 1
     -
     - forwarded SDRAM clock, 142.857 MHz, phase from the I/O budget
   * - ``sdram_cke``, ``sdram_cs_n``, ``sdram_ras_n``, ``sdram_cas_n``, ``sdram_we_n``
     - out
     - 1 each
     - SDRAM
     - SDRAM command
   * - ``sdram_ba``
     - out
     - 2
     - SDRAM
     - bank address
   * - ``sdram_a``
     - out
     - 13
     - SDRAM
     - row and column address
   * - ``sdram_dq``
     - inout
     - 32
     - SDRAM
     - data
   * - ``sdram_dqm``
     - out
     - 4
     - SDRAM
     - byte masks
   * - ``bridge_clk``
     - in
     - 1
     -
     - 100 MHz from the bridge chip; stops when the cable is pulled
   * - ``bridge_data``
     - inout
     - 32
     - bridge
     - FIFO data
   * - ``bridge_be``
     - inout
     - 4
     - bridge
     - byte enables
   * - ``bridge_rxf_n``, ``bridge_txe_n``
     - in
     - 1 each
     - bridge
     - receive data available, transmit space available
   * - ``bridge_rd_n``, ``bridge_wr_n``, ``bridge_oe_n``
     - out
     - 1 each
     - bridge
     - read strobe, write strobe, data output enable of the chip
   * - ``bridge_wakeup_n``
     - out
     - 1
     - async
     - driven high, never low
   * - ``bridge_reset_n``
     - out
     - 1
     - async
     - chip reset, low only during the system reset (Clock and Reset Plan)

Engine Core
===========

``fre_core`` has three clock domains. Signals toward the SDRAM and the bridge are the values that
the top level registers in its I/O cells.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk``, ``rst_n``
     - in
     - 1
     -
     - engine clock (50 MHz) and reset
   * - ``sdr_clk``, ``sdr_rst_n``
     - in
     - 1
     -
     - SDRAM clock (142.857 MHz) and reset
   * - ``brg_clk``, ``brg_rst_n``
     - in
     - 1
     -
     - bridge clock (100 MHz) and reset
   * - ``sdram_cke``, ``sdram_cs_n``, ``sdram_ras_n``, ``sdram_cas_n``, ``sdram_we_n``
     - out
     - 1 each
     - SDRAM
     - command
   * - ``sdram_ba``, ``sdram_address``, ``sdram_dqm``
     - out
     - 2, 13, 4
     - SDRAM
     - bank, address, byte masks
   * - ``sdram_dq_out``, ``sdram_dq_enable``
     - out
     - 32, 1
     - SDRAM
     - write data and its output enable
   * - ``sdram_dq_in``
     - in
     - 32
     - SDRAM
     - read data after the input register; the first word of a read arrives
       ``SDRAM_READ_LATENCY`` cycles after the READ command leaves the core
   * - ``bridge_data_out``, ``bridge_be_out``, ``bridge_data_enable``
     - out
     - 32, 4, 1
     - bridge
     - data toward the chip and its output enable
   * - ``bridge_data_in``, ``bridge_be_in``
     - in
     - 32, 4
     - bridge
     - data from the chip after the input register
   * - ``bridge_rxf_n``, ``bridge_txe_n``
     - in
     - 1 each
     - bridge
     - chip status after the input register
   * - ``bridge_rd_n``, ``bridge_wr_n``, ``bridge_oe_n``
     - out
     - 1 each
     - bridge
     - chip strobes
   * - ``bridge_alive``
     - in
     - 1
     - engine
     - bridge clock running, from the clock monitor
   * - ``sdram_idle``
     - out
     - 1
     - SDRAM
     - no accepted command is left in the SDRAM domain
   * - ``status_led``
     - out
     - 4
     - engine
     - LED values

.. list-table:: Core parameters
   :header-rows: 1

   * - Parameter
     - Default
     - Meaning
   * - ``SDRAM_READ_LATENCY``
     - 5
     - SDRAM cycles from a READ command at the core's outputs to its first word at ``sdram_dq_in``
       (CAS latency 3, output register, input register). ``fre_top`` sets 6, because its input
       register adds an alignment stage (Interface Timing Budgets, section SDRAM).
   * - ``BRIDGE_INPUT_LATENCY``
     - 1
     - bridge cycles from a pin to the core's bridge inputs; ``fre_top`` sets 2 for the same reason

Lookup Ports
============

Each of the four lookup ports is driven by its generator. The testbench observes these signals on
each port instance.

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir
     - Width
     - Function
   * - ``lookup_valid``
     - in
     - 1
     - lookup presented
   * - ``lookup_ready``
     - out
     - 1
     - lookup accepted in a cycle with both high; low while the port's input queue is full or it
       holds 16 lookups between acceptance and response, during an engine reset and until the
       translation-cache sweep is done
   * - ``lookup_tag``
     - in
     - 8
     - returned with the response
   * - ``lookup_region``, ``lookup_variant``
     - in
     - 16, 8
     - memory key
   * - ``lookup_pd``
     - in
     - 10
     - protection domain of the data mover
   * - ``lookup_va``, ``lookup_length``
     - in
     - 48, 16
     - first byte and number of bytes
   * - ``lookup_access``
     - in
     - 4
     - access wanted, same bits as the descriptor's access rights
   * - ``response_valid``
     - out
     - 1
     - one cycle per response, never held off
   * - ``response_tag``, ``response_status``
     - out
     - 8, 3
     - tag of the lookup and its status (Engine Specification, Lookup)
   * - ``response_address``
     - out
     - 48
     - physical address, valid with status 0

A lookup is granted access if every bit of ``lookup_access`` is set in the descriptor. A length of
zero is treated as one byte. Tags are the generator's business, and two lookups in flight may
carry one tag.

Generators
----------

Each generator draws entries from its 64-entry key table with an LFSR and issues one lookup every
GEN_CONTROL interval cycles (two or more) while enabled and while the port is ready. The virtual
address is the entry's start address plus a random offset below the entry's length.

.. list-table:: Key table entry (128 bits, written through GEN_KEY_DATA0 to GEN_KEY_DATA3)
   :header-rows: 1

   * - Bits
     - Field
   * - 15:0
     - region index
   * - 23:16
     - key variant
   * - 33:24
     - protection domain
   * - 81:34
     - start virtual address
   * - 113:82
     - length in bytes
   * - 117:114
     - access wanted

Bridge Packets
==============

Packets are sequences of 32-bit words on the bridge FIFO. Word 0 holds the type in bits 7:0, zero in
bits 15:8 and the payload length in words in bits 31:16. Word 1 holds the packet's sequence number
in bits 15:0 and the acknowledged sequence number of the other direction in bits 31:16. The
payload follows. Every packet in either direction then ends with a check word, which the length
does not count.

The check word is a rotating sum of the words before it (header, word 1 and payload). With
c = 0 at the header, each word w in turn gives c = (c rotated left by one bit) + w, modulo 2^32,
and the check word is the final c. A SYNC with acknowledgement word a therefore ends with
0x0000000A + a, for example 0xFFFF000A after the host's first SYNC (a = 0xFFFF0000). The host drops
an upstream packet whose check word does not match.

.. list-table:: Downstream packets (host to engine)
   :header-rows: 1

   * - Type
     - Name
     - Payload
   * - 0x01
     - MEM_WRITE
     - P0 byte address (32-byte aligned, 128-byte aligned for 32 words), then 8 or 32 data words
   * - 0x02
     - DOORBELL
     - P0: queue in bits 7:0, new producer index in bits 31:16
   * - 0x03
     - REG_WRITE
     - P0 register address in bits 11:0, P1 data
   * - 0x04
     - REG_READ
     - P0 register address in bits 11:0, read tag in bits 31:16
   * - 0x05
     - SYNC
     - none; the sequence and acknowledgement fields are ignored
   * - 0x06
     - ACK
     - none; only the acknowledgement field is used

.. list-table:: Upstream packets (engine to host)
   :header-rows: 1

   * - Type
     - Name
     - Payload
   * - 0x81
     - COMPLETION
     - the four words of the completion record
   * - 0x84
     - REG_DATA
     - P0 register address in bits 11:0 and read tag in bits 31:16, P1 data
   * - 0x85
     - SYNC_REPLY
     - P0: next expected downstream sequence in bits 15:0, oldest unacknowledged upstream
       sequence in bits 31:16. Its own sequence field is zero and it is never resent.
   * - 0x86
     - NAK
     - P0: next expected downstream sequence in bits 15:0, zero in bits 31:16. Its own sequence
       field is zero and it is never resent.

.. list-table:: Sequence rules
   :header-rows: 1

   * - Rule
     - Detail
   * - downstream numbering
     - 0, 1, 2 and on, modulo 65,536, one number a packet; SYNC and ACK take no number
   * - framing
     - the word after a packet's check word is the next header; a header is valid when bits 15:8
       are zero and the type has its listed length (MEM_WRITE 9 or 33, DOORBELL 1, REG_WRITE 2,
       REG_READ 1, SYNC and ACK 0)
   * - dropped frame
     - a frame with an invalid header or a check word that does not match is dropped whole; the
       engine then discards every word until it has read a whole SYNC (header, acknowledgement
       word, matching check word) and takes that SYNC
   * - after a reset
     - after every reset of the bridge or engine domain (a cable return among them) the engine
       discards every word until a whole SYNC, and sends no NAK for them
   * - acceptance
     - a packet is accepted only if its frame was taken whole with a matching check word and its
       number is the next expected one; any other packet is dropped
   * - NAK
     - sent for a dropped frame other than a zero word where a header is due, and for a dropped
       packet whose number is 1 to 32,767 ahead of the next expected one; after a NAK no other is sent until the reported next expected number
       changes or a SYNC arrives, and a SYNC that arrives while a NAK waits cancels it
   * - upstream numbering
     - every packet except SYNC_REPLY and NAK, from 0
   * - acknowledgement
     - word 1 bits 31:16 of any downstream packet other than SYNC acknowledges every upstream
       packet up to that number; the host starts with 0xFFFF, meaning none
   * - resynchronization
     - after SYNC the engine sends SYNC_REPLY and then every unacknowledged upstream packet in order;
       the host resends downstream from the reported number
   * - host duties
     - the host sends SYNC first after power-up, after every return of the link and after an engine
       reset; on a NAK or an upstream packet whose check word fails, unless a SYNC is unanswered;
       when a numbered packet stays unacknowledged for its acknowledgement time-out; and again when
       a SYNC stays unanswered for its reply time-out. It writes 35 zero words ahead of every SYNC
       and starts no numbered packet while a SYNC is unanswered.
   * - upstream order
     - a waiting SYNC_REPLY is sent before a waiting NAK, and a NAK before any COMPLETION or
       REG_DATA that has not started
   * - after an engine reset
     - both numbers restart at 0 and the resend buffer is empty

Register Map
============

Registers are 32 bits wide and addressed in bytes. Unlisted addresses read zero and ignore writes.
RO registers ignore writes.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x46525752
   * - 0x004
     - VERSION
     - RO
     - 0x00010000
   * - 0x008
     - CONTROL
     - RW
     - bit 0 fetch enable, bit 1 generators enable (combined with each port's own enable)
   * - 0x00C
     - STATUS
     - RO
     - bit 0 cache ready, bit 1 SDRAM initialized, bit 2 bridge link up, bit 3 trace triggered,
       bit 4 trace done
   * - 0x010
     - QUEUE_SELECT
     - RW
     - bits 7:0 queue
   * - 0x014
     - QUEUE_BASE
     - RW
     - bits 25:5 ring base byte address
   * - 0x018
     - QUEUE_CONFIG
     - RW
     - bits 3:0 size log2 (1 to 12), bits 25:16 protection domain, bit 31 enable. A write commits
       QUEUE_BASE and QUEUE_CONFIG to the selected queue and clears its producer and consumer
       indices.
   * - 0x01C
     - QUEUE_INDEX
     - RO
     - bits 15:0 producer, bits 31:16 consumer of the selected queue
   * - 0x020
     - INJECT_CONTROL
     - RW
     - bit 0 arm, cleared when the injection is done; bit 1 target, 0 descriptor cache,
       1 translation cache
   * - 0x024
     - INJECT_MASK_LOW
     - RW
     - data mask bits 31:0
   * - 0x028
     - INJECT_MASK_HIGH
     - RW
     - data mask bits 63:32
   * - 0x02C
     - INJECT_MASK_CHECK
     - RW
     - bits 7:0 check-bit mask
   * - 0x040
     - COUNT_REGISTERED
     - RO
     - registrations completed
   * - 0x044
     - COUNT_INVALIDATED
     - RO
     - invalidates completed
   * - 0x048
     - COUNT_REFUSED
     - RO
     - requests refused
   * - 0x04C
     - COUNT_DESC_CORRECTED
     - RO
     - descriptor-cache read results with a corrected single-bit error and no uncorrectable word: one
       for each lookup read and one for each lane state probe, reads of a line that is not valid
       excluded; stops at 0xFFFFFFFF
   * - 0x050
     - COUNT_DESC_UNCORRECTABLE
     - RO
     - descriptor-cache read results with at least one uncorrectable word, counted like
       COUNT_DESC_CORRECTED; stops at 0xFFFFFFFF
   * - 0x054
     - COUNT_XLAT_CORRECTED
     - RO
     - translation-cache lookup reads whose entry had a corrected single-bit error, one for each
       read whatever index the entry holds; stops at 0xFFFFFFFF
   * - 0x058
     - COUNT_XLAT_UNCORRECTABLE
     - RO
     - translation-cache lookup reads whose entry was uncorrectable, counted like
       COUNT_XLAT_CORRECTED; stops at 0xFFFFFFFF
   * - 0x05C
     - COUNT_DESC_REFILL
     - RO
     - descriptor refills issued
   * - 0x060
     - COUNT_XLAT_REFILL
     - RO
     - translation refills issued
   * - 0x064
     - COUNT_TRANSLATION_FAULT
     - RO
     - lookups answered with status 5
   * - 0x068
     - VISIBILITY_MAX
     - RW
     - bits 15:0 largest fetch-to-commit cycles seen; a write clears it
   * - 0x080 + 0x20p
     - GEN_CONTROL
     - RW
     - port p: bit 0 enable, bits 15:8 interval in cycles (2 or more)
   * - 0x084 + 0x20p
     - GEN_KEY_INDEX
     - RW
     - bits 5:0 key table entry to write
   * - 0x088 + 0x20p to 0x094 + 0x20p
     - GEN_KEY_DATA0 to GEN_KEY_DATA3
     - RW
     - key entry bits 31:0 to 127:96; a write to GEN_KEY_DATA3 writes the entry
   * - 0x098 + 0x20p
     - GEN_COUNT_ISSUED
     - RO
     - lookups issued by port p
   * - 0x09C + 0x20p
     - GEN_COUNT_DONE
     - RO
     - responses received by port p
   * - 0x100
     - TRACE_CONTROL
     - RW
     - bit 0 arm; bits 3:1 trigger source (0 manual, 1 commit on TRACE_REGION, 2 ECC error,
       3 refusal, 4 translation fault); bit 4 manual trigger, self-clearing
   * - 0x104
     - TRACE_REGION
     - RW
     - bits 15:0 region for trigger source 1
   * - 0x108
     - TRACE_POST
     - RW
     - bits 10:0 records captured after the trigger
   * - 0x10C
     - TRACE_STATUS
     - RO
     - bits 10:0 address of the trigger record, bit 16 triggered, bit 17 done
   * - 0x110
     - TRACE_READ_ADDRESS
     - RW
     - bits 10:0 record to read
   * - 0x114 to 0x134
     - TRACE_DATA0 to TRACE_DATA8
     - RO
     - record bits 31:0 to 287:256

Where Requests Meet
===================

.. list-table::
   :header-rows: 1

   * - Meeting
     - Outcome
   * - two requests on one region, from one queue or from several
     - they take effect in fetch order; the younger one's state check sees the older one's result;
       their descriptor-table writes land in that order; completions of requests that are not
       refused leave in that order
   * - two requests from different queues on different regions
     - the order is free
   * - requests whose translation ranges overlap
     - the younger starts its write phase after the older has committed; an invalidate whose range
       is not yet known holds back every younger registration until it is known
   * - a registration and a lookup on its region
     - the lookup sees the old descriptor (a free one, so status 1) or the new one with all its
       translations, never a mix
   * - an invalidate and a lookup on its region
     - the lookup sees the old translation or status 1
   * - a lookup on a translation block that a registration is writing
     - the lookup parks and replays after the commit
   * - a refill and a commit on one line
     - a refill issued before the request's allocation is discarded; none is issued while the
       request is live; a refill for another region on the same line only evicts
   * - a single-bit correction and a commit on one line
     - the correction never writes; the line is dropped, and a commit after the drop stays
   * - two refills of one line
     - merged into one
   * - a doorbell and its landing writes
     - the doorbell takes effect only after every earlier landing write is in SDRAM
   * - a register write and a later doorbell or register read
     - the doorbell takes effect, and the read is performed, only after the write has completed
   * - two landing writes to one address
     - they land in packet order
   * - a landing write to a ring slot or page list that the engine is reading
     - the order is free; the host must not rewrite a slot or a page list before the request's
       completion
   * - a register write to CONTROL or a queue while traffic runs
     - takes effect from the next engine cycle; clearing fetch enable stops new fetches, requests in
       flight complete; QUEUE_CONFIG on a queue with requests in flight is not allowed
       (the requests complete with their old queue number, and the ring indices restart at zero)
   * - a register write to GEN_KEY_DATA3 while its generator runs
     - the entry is replaced between two lookups; a lookup is never built from two entries
   * - an injection armed while writes run
     - applied to exactly the next write into the chosen cache after the arm takes effect
   * - a trace trigger while the trace is being read
     - reading a record while armed is allowed; a record being written in that cycle reads as
       either its old or its new value
   * - a reset of one domain and traffic in flight
     - as in the Engine Specification, section Resets; no port accepts a transfer while the logic
       behind it is in reset, and the first transfer after a reset ends is accepted normally
