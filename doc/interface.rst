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
     - board reset, active low; a press resets when held low for at least 100 ns, because the
       button passes a two-flop synchronizer on the 25 MHz oscillator with no filter, and 100 ns
       span at least two of its edges
   * - ``led``
     - out
     - 4
     - engine
     - status, active high: bit 0 both caches swept, bit 1 SDRAM initialized, bit 2 bridge clock
       steady and its domain out of reset, bit 3 trace triggered (STATUS bits 0 to 3), every bit
       low while the engine domain is in reset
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
     - bridge
     - an I/O register on the bridge clock that loads 1; its level before the bridge clock first
       runs is not defined
   * - ``bridge_reset_n``
     - out
     - 1
     - oscillator
     - chip reset, low only during the system reset, retimed on the oscillator clock (Clock and
       Reset Plan)

The bridge pins follow the 245 synchronous FIFO mode of the FT600/FT601 data sheet, with every
signal sampled at the rising edge of ``bridge_clk``.

.. list-table:: Bridge pin rules
   :header-rows: 1

   * - Transfer
     - Rule
   * - read
     - A word is read at an edge at which RD_N and RXF_N are both low. OE_N falls one edge ahead
       of RD_N and rises with it. The BE that the chip drives are ignored, because every packet is
       whole words.
   * - write
     - A word is written at an edge at which WR_N and TXE_N are both low, with BE all ones.
   * - turnaround
     - The FPGA drives DATA and BE no earlier than one cycle after OE_N rises and releases them
       at least one cycle before OE_N falls.
   * - flags seen late
     - The PHY sees RXF_N and TXE_N ``BRIDGE_INPUT_LATENCY`` + 2 bridge cycles (four in
       ``fre_top``) after the strobe that they answer, so it can hold RD_N or WR_N low while the
       flag is high. Unlike the data sheet's cycles, this relies on the chip ignoring such an edge
       *(assumed)*, and a word that the chip refuses is sent again (Engine Specification, Bridge
       Port).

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
       (CAS latency 3, output register, input register). ``fre_top`` sets 5, because its input
       register is the plain flop in each DQ I/O cell (Interface Timing Budgets, section SDRAM).
   * - ``BRIDGE_INPUT_LATENCY``
     - 1
     - bridge cycles from a pin to the core's bridge inputs; ``fre_top`` sets 2, because the bridge
       inputs pass IDDRX1F, whose alignment stage is assumed (Interface Timing Budgets, section
       Bridge)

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
     - lookup accepted in a cycle with both high; low while the port holds 128 lookups between
       acceptance and response and for two cycles after the first of them is answered, during an
       engine reset and until the translation-cache sweep is done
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

Each generator draws entries from its 64-entry key table with an LFSR and issues at most one lookup
every interval cycles while it runs (Register Map), holding a lookup while the port is not ready.
The interval is GEN_CONTROL bits 15:8, and the values 0 and 1 act as 2 but read back as written. The
virtual address is the entry's start address plus a random offset below the entry's length. A
generator that stops discards the lookups it has prepared.

The generator draws only among entries 0 to k - 1, where k is one more than the highest entry index
written since the engine reset, so the host writes every entry below the highest one it uses. A
generator with no entry written since the engine reset issues nothing while enabled. An engine
reset does not clear the key table. GEN_KEY_INDEX and GEN_KEY_DATA0 to GEN_KEY_DATA3 stage an
entry, and reading them returns the values last written to them, not the key table.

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
     - P0 byte address in bits 25:0, then 8 or 32 data words; the words are written from the
       32-byte unit of bits 25:5 on, one unit for 8 words and four consecutive units for 32 (after
       the last unit of the SDRAM the next is unit 0), and bits 31:26 and 4:0 are ignored
   * - 0x02
     - DOORBELL
     - P0: queue in bits 7:0, new producer index in bits 31:16 (Register Map, Queues)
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
     - P0 register address in bits 11:0, zero in bits 15:12 and read tag in bits 31:16, P1 data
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
       number is the next expected one; any other packet is dropped. A REG_READ that arrives while
       all eight REG_DATA resend entries are unacknowledged is dropped in the same way, so the next
       packet draws a NAK (or, with none behind it, the acknowledgement time-out sends a SYNC) and
       the host resends the REG_READ after its SYNC.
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
       the host resends downstream from the number in a SYNC_REPLY that arrives while a SYNC of its
       own is unanswered
   * - host duties
     - the host sends SYNC first after power-up, after every return of the link and after an engine
       reset; on a NAK or an upstream packet whose check word fails, unless a SYNC is unanswered;
       when a numbered packet stays unacknowledged for its acknowledgement time-out; again when
       a SYNC stays unanswered for its reply time-out; and when an upstream frame stays incomplete
       for its reply time-out. It writes 35 zero words ahead of every SYNC and starts no numbered
       packet while a SYNC is unanswered.
   * - unasked SYNC_REPLY
     - a SYNC_REPLY that arrives while no SYNC of the host is unanswered may answer a SYNC that the
       engine found in landing data. The host takes its acknowledgement but does not resend from it,
       and sends a SYNC, from whose reply it resends.
   * - upstream framing
     - the host takes the word after each packet's check word as the next header and frames by its
       length. After a frame whose check word fails, or a word that is not a valid header where one
       is due, the host hunts. It discards words until the last four words read form a whole
       SYNC_REPLY or NAK (header 0x00010085 or 0x00010086, sequence field zero, matching check
       word), takes that packet and frames from the next word. The hunt starts at the word after the
       failed frame's header, so a reply whose first words the frame took is still found.
   * - upstream order
     - a waiting SYNC_REPLY is sent before a waiting NAK, and a NAK before any COMPLETION or
       REG_DATA that has not started
   * - after an engine reset
     - both numbers restart at 0 and the resend buffer is empty

Register Map
============

Registers are 32 bits wide and addressed in bytes by bits 11:0 of the REG_WRITE or REG_READ address
word. The host port ignores bits 31:12 of a REG_WRITE address word and bits 15:12 of a REG_READ
address word. An address that the table does not list reads zero and ignores writes, and so does
every address that is not a multiple of 4. RO registers ignore writes. Bits that the table does not
name read zero and ignore writes. GEN_KEY_DATA3 is the exception, because it keeps all 32 bits
although the generator ignores entry bits 127:118.

An engine reset clears every register to zero except ID, VERSION and STATUS, the GEN_KEY_DATA words,
which are undefined until written, and TRACE_DATA0 to TRACE_DATA8, which read the trace buffer that
the reset does not clear. Resets of the SDRAM and bridge domains leave every register unchanged.
After an engine reset the scheduler clears the 256 queue contexts, one a cycle, and the register bus
completes no access until it is done, 256 engine cycles after the reset ends. Accesses that arrive
meanwhile wait in the host port.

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
     - bit 0 fetch enable, bit 1 generators enable
   * - 0x00C
     - STATUS
     - RO
     - bit 0 cache ready, bit 1 SDRAM initialized, bit 2 bridge link up, bit 3 trace triggered,
       bit 4 trace done. Bit 1 is the controller's initialized flag, synchronized into the engine
       domain and cleared by the engine reset. The reset button does not reset the controller, so
       after a press bit 1 is set again two engine cycles after the engine leaves reset, with no
       new SDRAM initialization.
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
     - bits 3:0 ring size n (2^n slots), bits 25:16 protection domain, bit 31 enable
   * - 0x01C
     - QUEUE_INDEX
     - RO
     - bits 15:0 producer index, bits 31:16 consumer index of the selected queue
   * - 0x020
     - INJECT_CONTROL
     - RW
     - bit 0 arm, cleared when the injection is done; bit 1 cache, 0 descriptor cache,
       1 translation cache; bit 2 descriptor target, 0 word D0, 1 the line's valid word (Engine
       Specification, Error handling), ignored with bit 1 set. Bits 2:1 read back as written. A
       write with bit 0 clear before the injection is done cancels it.
   * - 0x024
     - INJECT_MASK_LOW
     - RW
     - data mask bits 31:0; for the valid word, bits 3:0 are its mask and the other bits of the
       three mask registers are ignored
   * - 0x028
     - INJECT_MASK_HIGH
     - RW
     - data mask bits 63:32
   * - 0x02C
     - INJECT_MASK_CHECK
     - RW
     - bits 7:0 check-bit mask
   * - 0x040 to 0x064
     - COUNT_REGISTERED to COUNT_TRANSLATION_FAULT
     - RO
     - event counters, listed under Counters
   * - 0x068
     - VISIBILITY_MAX
     - RW
     - bits 15:0 largest fetch-to-commit latency, listed under Counters; a write of any value clears
       it
   * - 0x080 + 0x20p
     - GEN_CONTROL
     - RW
     - port p: bit 0 enable, bits 15:8 interval in cycles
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
     - lookups issued by port p, listed under Counters
   * - 0x09C + 0x20p
     - GEN_COUNT_DONE
     - RO
     - responses received by port p, listed under Counters
   * - 0x100
     - TRACE_CONTROL
     - RW
     - bit 0 arm; bits 3:1 trigger source (0 manual, 1 commit on TRACE_REGION, 2 ECC error,
       3 refusal, 4 translation fault; 5 to 7 trigger on nothing); bit 4 manual trigger, under every
       source, self-clearing and read as zero. A write with bit 0 set starts a capture (ring address
       0, TRACE_STATUS bits 16 and 17 cleared) when bit 0 was clear or the capture is done, and
       otherwise keeps the running capture and only sets the source and bit 4. Clearing bit 0 stops
       a capture and keeps both status bits.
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

CONTROL bit 0 lets the scheduler issue fetches. Doorbells are taken whether it is set or not.
Generator p runs only while both CONTROL bit 1 and bit 0 of its own GEN_CONTROL are set, and
clearing either stops it.

Queues
------

QUEUE_SELECT chooses the queue that QUEUE_BASE, QUEUE_CONFIG and QUEUE_INDEX refer to. Every write to
QUEUE_SELECT, including one that repeats the current value, loads QUEUE_BASE and QUEUE_CONFIG with
the context of the selected queue before the next access. A write to QUEUE_BASE changes only the
register. A write to QUEUE_CONFIG commits QUEUE_BASE and the written QUEUE_CONFIG to the selected
queue and sets both of its indices to zero. QUEUE_BASE and QUEUE_CONFIG therefore read the selected
queue's context, except that a QUEUE_BASE value written since the last write to QUEUE_SELECT or
QUEUE_CONFIG is read back until QUEUE_CONFIG commits it. A QUEUE_BASE write followed by a
QUEUE_SELECT write is lost. A queue is programmed by writing QUEUE_SELECT, QUEUE_BASE and
QUEUE_CONFIG in that order, and a QUEUE_CONFIG write alone changes the size, enable and protection domain
of the selected queue and keeps its base. After an engine reset every queue context is zero, which
is a disabled queue with base 0 and size 0.

The ring of a queue holds 2^n slots of 32 bytes, for every n from 0 to 15. Slot index i is at byte
address base + 32 (i mod 2^n), modulo 2^26. The base needs only 32-byte alignment, and bits 4:0 of a
QUEUE_BASE write are ignored. The ring must lie in bank 3 (Engine Specification, Address map), which
the engine does not check, and a ring elsewhere is fetched from wherever it lies.

The producer and consumer indices are 16-bit counts that wrap from 65,535 to 0, and only their
values modulo 2^n name slots. The consumer index c counts the slots whose fetch has been issued.
While CONTROL bit 0 is set, the scheduler fetches from every enabled queue whose producer index
differs from c. A DOORBELL with index p is tested against c in the cycle in which the scheduler
takes it up, and it takes effect (producer index and fetches) one engine cycle later. Bits 15:8 of
its payload word are ignored.

.. list-table:: Doorbell outcome (d = (p - c) mod 65,536)
   :header-rows: 1

   * - Doorbell
     - Outcome
   * - queue enabled, d at most 2^n
     - The producer index becomes p, and slots c to p - 1 are fetched in ring order. With p = c
       nothing is fetched. A p below the earlier producer index, but not behind c, withdraws the
       slots from p on until a later doorbell covers them again.
   * - queue enabled, d above 2^n (every p behind c among them)
     - ignored, both indices unchanged
   * - queue disabled
     - ignored, both indices unchanged
   * - reaching the scheduler in the first 256 engine cycles after an engine reset
     - ignored, because every queue is then disabled

QUEUE_INDEX returns both indices as they stand in the engine cycle in which the read is performed.

Counters
--------

Every counter is cleared by an engine reset and by nothing else, and a write to it is ignored, with
VISIBILITY_MAX as the exception listed below. A counter that wraps goes from 0xFFFFFFFF to 0, and
one that stops keeps 0xFFFFFFFF until the next engine reset. A request is counted once, when the
completion record is queued to the host port. That is after its tracker entry has retired
and before its COMPLETION packet starts on the bridge, and a resend of the packet is not counted
again. A REG_READ of a request counter sent after the host has received a COMPLETION therefore
returns a count that includes that request. A request abandoned by an engine reset is never
counted.

.. list-table::
   :header-rows: 1

   * - Register
     - Address
     - Counts
     - Limit
   * - COUNT_REGISTERED
     - 0x040
     - completions with status 0 and opcode 0x01
     - wraps
   * - COUNT_INVALIDATED
     - 0x044
     - completions with status 0 and opcode 0x02
     - wraps
   * - COUNT_REFUSED
     - 0x048
     - completions with any other status, malformed requests among them
     - wraps
   * - COUNT_DESC_CORRECTED
     - 0x04C
     - descriptor-cache read results with a corrected single-bit error and no uncorrectable word,
       one for each lookup read and one for each lane state probe; the line's valid word counts in
       every read, its data words only when the valid word decodes as valid
     - stops
   * - COUNT_DESC_UNCORRECTABLE
     - 0x050
     - descriptor-cache read results with at least one uncorrectable word, counted like
       COUNT_DESC_CORRECTED
     - stops
   * - COUNT_XLAT_CORRECTED
     - 0x054
     - translation-cache lookup reads whose entry had a corrected single-bit error, one for each read
       whatever index the entry holds
     - stops
   * - COUNT_XLAT_UNCORRECTABLE
     - 0x058
     - translation-cache lookup reads whose entry was uncorrectable, counted like
       COUNT_XLAT_CORRECTED
     - stops
   * - COUNT_DESC_REFILL
     - 0x05C
     - descriptor refills sent to the DMA; a refill merged into one in flight, and a read that the
       DMA reissues after an SDRAM-domain reset, are not counted
     - wraps
   * - COUNT_XLAT_REFILL
     - 0x060
     - translation refills, counted like COUNT_DESC_REFILL
     - wraps
   * - COUNT_TRANSLATION_FAULT
     - 0x064
     - lookup responses with status 5
     - wraps
   * - VISIBILITY_MAX
     - 0x068
     - the largest latency of a commit, which is the value that word C3 of the request's completion
       record carries (engine cycles from the first presentation of its fetch to its commit,
       0xFFFF at most); registrations and invalidates that commit are included, refused requests
       are not
     - stops at 0xFFFF
   * - GEN_COUNT_ISSUED
     - 0x098 + 0x20p
     - lookups that port p accepted from its generator
     - wraps
   * - GEN_COUNT_DONE
     - 0x09C + 0x20p
     - responses of port p
     - wraps

VISIBILITY_MAX includes a commit from the second engine cycle after it. A write of any value clears
it, but a commit that it takes in the same engine cycle as the write is kept, so no commit is lost
to the clear.

Trace record
------------

TRACE_DATAk reads bits 32k + 31 to 32k of the record at TRACE_READ_ADDRESS. A record holds the
lookup-port fields of one engine cycle and the front fields (bits 95:0) of the cycle before, because
the front fields pass one more register. A commit or refusal that fires trigger source 1 or 3
marks the record whose front fields show its decision, and a translation fault marks the record
whose port field shows its response.

.. list-table:: Trace record (288 bits)
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 0
     - fetch
     - first cycle in which a request fetch is presented to the DMA
   * - 8:1
     - fetch queue
     - queue of the fetch
   * - 24:9
     - fetch slot
     - ring slot index of the fetch
   * - 25
     - dispatch
     - a fetched request is dispatched to a lane
   * - 27:26
     - dispatch lane
     - lane of the dispatch
   * - 31:28
     - dispatch entry
     - tracker entry allocated at the dispatch
   * - 35:32
     - write start
     - one bit a lane: a request passes its state check and starts its write phase
   * - 39:36
     - commit
     - one bit a lane: the lane commits
   * - 43:40
     - retire
     - one bit a lane: the lane retires a tracker entry
   * - 47:44
     - state known
     - one bit a lane: a request that is not malformed reaches its decision
   * - 48
     - decision
     - a commit or a refusal is decided
   * - 49
     - decision commit
     - the decision is a commit
   * - 51:50
     - decision lane
     - lane of the decision
   * - 67:52
     - decision region
     - region index of the decision
   * - 83:68
     - decision latency
     - engine cycles from the fetch to the decision, as in word C3 of the completion record
   * - 84
     - completion
     - a completion record is queued to the host port
   * - 92:85
     - completion status
     - status of that completion
   * - 93
     - allocation wait
     - a fetched request waits for a tracker entry
   * - 94
     - translation write
     - a lane is granted a translation-cache write
   * - 95
     - probe
     - a lane is granted a descriptor-cache probe
   * - 48p + 143 to 48p + 96
     - port p
     - lookup port p (0 to 3), as below

.. list-table:: Lookup-port field of the trace record (48 bits, bit 0 at record bit 48p + 96)
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 0
     - ECC event
     - a descriptor or translation read of the port returned a corrected or uncorrectable error in
       the cycle before
   * - 1
     - translation refill
     - the port presents a translation refill request
   * - 2
     - refill request
     - the refill unit takes a refill request of the port
   * - 3
     - ready
     - ``lookup_ready``
   * - 8:4
     - parked
     - lookups parked in the port, 31 for 31 or more
   * - 9
     - replay
     - a parked lookup is read for replay
   * - 10
     - park
     - a lookup leaves the pipeline to park
   * - 13:11
     - response status
     - ``response_status`` of the last response
   * - 21:14
     - response tag
     - ``response_tag`` of the last response
   * - 22
     - response
     - ``response_valid``
   * - 38:23
     - lookup region
     - ``lookup_region``
   * - 46:39
     - lookup tag
     - ``lookup_tag``
   * - 47
     - accept
     - ``lookup_valid`` and ``lookup_ready`` both high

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
     - a refill that has not installed when the request starts its write phase is discarded, and one
       that has is overwritten by the commit; none is issued while the request is writing or
       committed; a refill for another region on the same line only evicts
   * - a single-bit correction and a commit on one line
     - the correction never writes; the line is dropped, and a commit after the drop stays
   * - two refills of one line
     - merged into one
   * - a doorbell and its landing writes
     - the doorbell takes effect only after every earlier landing write is in SDRAM
   * - a register write and a later doorbell or register read
     - the doorbell takes effect, and the read is performed, only after the write has completed
   * - a doorbell and a later register read
     - the order is free; QUEUE_INDEX can show the old producer index until the doorbell has
       taken effect, which the host sees only by polling QUEUE_INDEX
   * - two landing writes to one address
     - they land in packet order
   * - a landing write to a ring slot or page list that the engine is reading
     - the order is free; the host must not rewrite a slot or a page list before the request's
       completion
   * - a landing write to the descriptor or translation table and a refill, state read or table
       write of the same 32-byte unit
     - Every command takes the unit whole, and the order is free until the MEM_WRITE packet has
       been acknowledged, so a refill installs the unit as it stood before or after the write. A
       refill issued after the acknowledgement reads the written data. The caches never take
       landing data, so a line that is already cached, or installed from the old unit, keeps its
       old contents until it is dropped or evicted. The host therefore writes these tables only to
       initialize them, before it posts a request or starts a generator on the regions concerned.
   * - a write to CONTROL while traffic runs
     - Takes effect from the next engine cycle. Clearing bit 0 stops new fetches, requests in
       flight complete, and doorbells are still taken. Clearing bit 1 stops every generator.
   * - a QUEUE_CONFIG write to a queue with requests in flight
     - Every request whose fetch was issued before the write takes effect completes as usual, with
       the old queue number and slot index in its completion and the old protection domain. No
       other slot of the old ring is fetched, and the new ring starts at index 0. Which of the
       posted requests were fetched is free, and the completions show it.
   * - a doorbell and a QUEUE_CONFIG write to its queue, the doorbell sent first
     - The order is free. A doorbell that reaches the scheduler after the write is tested against
       the new context (Doorbell outcome), so with the base unchanged the new ring fetches the old
       ring's slots again from index 0. The host waits until QUEUE_INDEX shows the doorbell's
       index before it rewrites QUEUE_CONFIG.
   * - a doorbell and a fetch on its queue
     - The order is free. The doorbell is tested against the consumer index of its own cycle, and
       no fetch of the queue is issued before it takes effect.
   * - a QUEUE_SELECT write and the next register access
     - QUEUE_BASE, QUEUE_CONFIG and QUEUE_INDEX refer to the new queue from that access on.
   * - a write to VISIBILITY_MAX and a commit
     - The order is free, and a commit taken in the cycle of the write is kept.
   * - a COMPLETION and a read of a request counter
     - A read sent after the COMPLETION was received includes the request. A read sent earlier may
       include it.
   * - a register write to GEN_KEY_DATA3 while its generator runs
     - the entry is replaced between two lookups; a lookup is never built from two entries
   * - an injection armed while writes run
     - applied to exactly the next write into the chosen cache after the arm takes effect; for the
       descriptor valid word a drop is such a write, and a commit or install in the same cycle as a
       drop takes the injection
   * - a trace trigger while the trace is being read
     - reading a record while armed is allowed; a record being written in that cycle reads as
       either its old or its new value
   * - a reset of one domain and traffic in flight
     - as in the Engine Specification, section Resets; no port accepts a transfer while the logic
       behind it is in reset, and the first transfer after a reset ends is accepted normally
   * - register accesses and doorbells in the 256 engine cycles after an engine reset
     - Register accesses wait until the queue contexts are cleared, and doorbells are ignored.
