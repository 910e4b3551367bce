==========================================
Fast-Registration Engine Specification
==========================================

Design
======

The fast-registration engine registers and invalidates memory regions for a host adapter and
answers address lookups for the adapter's data movers. The host posts requests on 256 send
queues in host memory. For each request the engine stages the page list on chip, checks the
current state of the region, writes the new region descriptor and its page translations into two
on-chip caches and into the host-resident tables, and reports a completion. Four lookup ports
translate a memory key and a virtual address into a physical address against the committed
tables.

The prototype runs on an LFE5U-85F in the 756-ball package. Host memory is a 64 MB, 32-bit SDR
SDRAM at 142.857 MHz. The host reaches the engine through a 32-bit synchronous USB FIFO bridge
chip with its own 100 MHz clock. The engine runs at 50 MHz, and four on-chip generators drive the
lookup ports in place of the data movers.

The engine core (``fre_core``) is technology-independent Verilog-2005. Every SRAM, clock gate,
synchronizer and the register-clock divider is instantiated through a wrapper, as described in
the Wrapper Mapping. The FPGA top level (``fre_top``) adds pins, PLLs, I/O registers, the reset
controller and the bridge clock monitor, as described in the Clock and Reset Plan and the Pin and
Bank Plan. Ports and registers are listed in the Interface Specification.

.. list-table:: Units
   :header-rows: 1

   * - Unit
     - Module
     - Main storage
   * - Queue scheduler and request fetch
     - ``fre_sched``
     - queue context for 256 queues, ring of queues with work
   * - Registration lanes (4) and their shared paths
     - ``fre_lane``, ``fre_front``
     - page-list double buffer (2 x 512 x 72), descriptor write buffer, two-entry translation-write
       queue
   * - Descriptor cache
     - ``fre_desc_cache``
     - 1,024 x 288 with SECDED, lookup half in two copies
   * - Translation cache
     - ``fre_xlat_cache``
     - 8,192 x 72 with SECDED, eight banks in two copies
   * - In-flight key tracker
     - ``fre_tracker``
     - 16 entries in flip-flops, result store in distributed RAM
   * - Lookup ports and generators (4)
     - ``fre_lookup_port``, ``fre_lookup_gen``
     - key table, parked-lookup queue
   * - Refill unit
     - ``fre_refill``
     - four outstanding refills
   * - Host-memory DMA and SDRAM controller
     - ``fre_dma``, ``fre_sdram_ctrl``
     - replay buffer, crossing FIFOs
   * - Bridge port and register bus
     - ``fre_bridge_phy``, ``fre_host_port``, ``fre_regs``
     - packet FIFOs, resend buffer
   * - Trace capture
     - ``fre_trace``
     - 2,048 x 288

Host Memory
===========

Address map
-----------

The SDRAM has 4 banks of 8,192 rows of 512 columns of 32 bits. A byte address has 26 bits: the
bank in bits 25:24, the row in bits 23:11 and the column in bits 10:2. A row is 2 KB and a burst of
eight words is 32 bytes. Because the bank bits are the top address bits, each table lies in one
bank and the four streams of a registration never compete for one bank's rows.

.. list-table::
   :header-rows: 1

   * - Bank
     - Base
     - Contents
   * - 0
     - 0x0000000
     - descriptor table, 65,536 descriptors of 32 bytes; region r at 32r
   * - 1
     - 0x1000000
     - translation table, 1,048,576 entries of 8 bytes; entry i at 0x1000000 + 8i
   * - 2
     - 0x2000000
     - page lists posted by the host, 128-byte aligned
   * - 3
     - 0x3000000
     - send-queue rings, 32-byte slots, 2^n slots a ring

Every field is little-endian. Word k of a 32-byte object is the 64-bit word at bytes 8k to 8k+7.

Memory keys
-----------

A memory key has 24 bits: a 16-bit region index and an 8-bit key variant. The host picks a new
variant whenever it registers a region again, and every translation entry records the variant of
the registration that wrote it. A lookup never returns a translation whose variant differs from
its descriptor's.

Request slot
------------

A request occupies one 32-byte ring slot, which is one SDRAM burst.

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Field
   * - Q0
     - 7:0
     - opcode: 0x01 register, 0x02 invalidate
   * - Q0
     - 15:8
     - key variant
   * - Q0
     - 31:16
     - region index
   * - Q0
     - 47:32
     - request tag, returned in the completion
   * - Q0
     - 51:48
     - access rights: local write (48), remote read (49), remote write (50), remote atomic (51)
   * - Q0
     - 54:52
     - page-size code c, page size 4 KB << c
   * - Q1
     - 47:0
     - start virtual address
   * - Q2
     - 31:0
     - length in bytes
   * - Q2
     - 41:32
     - page count n, 1 to 512
   * - Q3
     - 25:0
     - page-list byte address, 128-byte aligned, in bank 2
   * - Q3
     - 47:32
     - translation block b

Unlisted bits are reserved and are ignored. An invalidate uses only word Q0. A registration is
malformed when its opcode is unknown, n is 0 or above 512, the pages spanned by the start address
and length exceed n, the page-list address is not 128-byte aligned or not in bank 2, or the range
of translation blocks passes the end of the table.

Translation blocks
------------------

The translation table is allocated in blocks of 16 entries (128 bytes). A registration with n
pages uses entries 16b to 16b + n - 1, which is the block range b to b + ceil(n/16) - 1. The
65,536 blocks match the 65,536 region indices, so a host that gives every region one block never
runs short. Block alignment lets a 16-entry registration write its translations as four bursts in
one row, and lets the tracker compare ranges in 16-bit block numbers.

Page-list entry
---------------

A page-list entry is 8 bytes. Bits 47:0 hold the physical address of the page, aligned to the
page size, and bits 63:48 must be zero. A registration whose list holds an entry that breaks
either rule is refused with status 0x04.

Descriptor
----------

A descriptor is 32 bytes, four 64-bit words. In the descriptor cache each word carries an 8-bit
SECDED check, so a cached descriptor is 288 bits. Words 0 and 1 form the lookup half and hold
everything that a lookup checks or uses.

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Field
   * - D0
     - 0
     - state: 0 free, 1 valid
   * - D0
     - 3:1
     - page-size code
   * - D0
     - 7:4
     - access rights
   * - D0
     - 15:8
     - key variant
   * - D0
     - 21:16
     - region-index tag, region index bits 15:10
   * - D0
     - 31:22
     - protection domain
   * - D0
     - 63:32
     - length in bytes
   * - D1
     - 47:0
     - start virtual address
   * - D1
     - 63:48
     - translation block
   * - D2
     - 9:0
     - page count
   * - D2
     - 23:16
     - owning queue
   * - D2
     - 47:32
     - request tag of the registration
   * - D3
     - 63:0
     - reserved for the remote-access window binding, zero

Unlisted bits are zero. The host initializes every descriptor to zero, which is free with variant
0. An invalidate writes a free descriptor that keeps the key variant and the region-index tag (D0
bits 21:16) and clears every other field. The protection domain comes from the queue context of
the queue that posted the registration, never from the request itself.

Translation entry
-----------------

In the host table a translation entry holds the key variant in bits 7:0 and the page frame
(physical address bits 47:12) in bits 47:12. Bits 11:8 and 63:48 are zero. The cached form adds
the translation-index tag (index bits 19:13) in bits 63:57 and a valid bit in bit 56, and carries
an 8-bit SECDED check. An all-zero cache word is a valid codeword that means empty. A registration
writes its entries to the host table in whole 32-byte bursts, and entries of the last burst at or
beyond n are written as zero, since they lie in the region's own blocks.

Completion record
-----------------

A completion is 16 bytes and is sent upstream through the bridge.

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Field
   * - C0
     - 7:0
     - status
   * - C0
     - 15:8
     - opcode as fetched
   * - C0
     - 31:16
     - request tag
   * - C1
     - 7:0
     - queue
   * - C1
     - 31:16
     - ring slot index (consumer index of the request)
   * - C2
     - 15:0
     - region index
   * - C2
     - 23:16
     - key variant
   * - C3
     - 15:0
     - engine cycles from fetch issue to commit or refusal, saturating at 0xFFFF

Unlisted bits are zero. When several refusals apply, the status is 0x03 before 0x01 before 0x04.
A length of zero is not malformed.

.. list-table:: Completion status
   :header-rows: 1

   * - Status
     - Meaning
   * - 0x00
     - done
   * - 0x01
     - refused, registration on a descriptor that is not free
   * - 0x02
     - refused, invalidate on a descriptor that is not valid or has another key variant
   * - 0x03
     - refused, malformed request
   * - 0x04
     - refused, page-list entry above 48 bits or not page aligned

Normal Operation
================

Registration
------------

1. **Fetch.** The scheduler serves the queues with work in turn, from a ring of their indices. It issues
   the fetch of one request slot when a lane has a free buffer half and no request of its own that
   is still staging, writing or committing, no fetched request waits for dispatch, a completion
   slot has been reserved, and fewer than two requests lie between fetch issue and commit. The visibility clock
   of the request starts in the first cycle in which the fetch is presented to the DMA. The consumer index
   advances at fetch issue.
2. **Dispatch.** The fetched slot is decoded and a tracker entry is allocated in fetch order with
   the region index, the new key variant and the translation block range. Allocation marks every
   outstanding refill on that region or inside that range as late (see Lookup Pipeline). The request
   goes to the lane half that was reserved at fetch issue, together with the tracker's finding at
   allocation whether an older live entry has the same region.
3. **Staging.** The lane reads into its buffer half only the 32-byte bursts that hold the n
   entries of the page list, in reads of up to four bursts (one burst for n = 1, five for n = 18),
   one read in flight at a time, and checks each entry. If no older live entry had the same region
   at allocation, the lane probes the descriptor cache at once, and on a miss it reads the
   descriptor from host memory before the first page-list read. Otherwise the state comes from the
   tracker at write phase start, and the page-list read starts at once.
4. **Write phase start.** The write phase starts when the page list is staged, the state is known,
   and a query to the tracker reports that no older live entry blocks it (see Ordering). The state
   check is then final. A refused request records the state it read, retires its tracker entry at
   once and queues an error completion.
5. **Translations.** The tracker entry enters the writing phase, which marks every outstanding
   refill on its region or range, and every late one, to be discarded on arrival. The lane writes
   every translation into the translation cache, four entries a cycle, tagged with the new key
   variant, through the front's translation-write path (see Lane Paths), and queues the
   translation-table writes as 32-byte bursts. They go to the DMA after the commit, and only once
   every older registration whose range overlaps has had all its translation-table writes
   acknowledged, because the DMA does not order writes from different lanes.
6. **Commit.** Once every translation write of the lane has reached the translation cache, the
   lane writes all four descriptor words into the descriptor cache in one cycle through the front's
   commit path, and in that same cycle the tracker entry becomes committed. The registration is
   visible to every lookup from the next cycle.
7. **Host descriptor write.** When every translation-table write has been acknowledged and every
   older live entry on the region has retired, the lane posts the descriptor-table write. When it
   is acknowledged, the tracker entry retires and the completion is queued to the bridge.

The host tables therefore never hold a valid descriptor whose translations are incomplete, and
descriptor-table writes of one region land in fetch order.

Invalidate
----------

An invalidate follows the same steps without a page list or translations. Its state check needs a
valid descriptor with the request's key variant, and it learns the translation range of the
region from that descriptor. Its commit writes the free descriptor.

Lane Paths
----------

The four lanes reach the caches through one path of each kind, and the front chooses between them.
Every choice is round robin: the pointer moves past the lane that was served, so a waiting lane is
served within four grants of its path. Refill installs share the descriptor and translation write
ports with the lanes and take each port only in cycles in which no lane uses it.

A lane's reads to the DMA (state reads and page-list reads) leave a command register. The read is
chosen in one cycle, counts as issued when it is loaded, and is presented from the register from
the next cycle on, so the DMA's grant never reaches back into the lane's choice. The routed design
needed this cut (see the place-and-route run records), and it adds one cycle to each read.

.. list-table::
   :header-rows: 1

   * - Path
     - Carries
     - Choice
     - Timing
   * - probe
     - region, tagged with the lane
     - one lane into a register while it is free; the register waits for the descriptor cache
     - result four cycles after the cache's grant, tagged with the lane
   * - translation write
     - index, mask and four entries
     - one lane with a group on offer, while the two-entry queue has a free entry
     - the queue's oldest entry goes to the cache from the next cycle
   * - commit
     - entry, region and descriptor
     - one lane with a commit on offer and no entry in the queue, chosen a cycle ahead
     - the commit happens in the cycle that the cache reserved for it
   * - tracker query
     - entry, tagged with the lane
     - one lane with a query
     - answer two cycles after the grant (see Tracker queries)
   * - completion
     - completion record
     - one lane with a completion, registered
     - offered from the next cycle until the host port takes it
   * - decision report
     - region and fetch-to-decision cycles, for the trace and VISIBILITY_MAX
     - the commit of the cycle, otherwise one lane's refusal
     - a commit in its grant cycle, a refusal from the cycle after its decision

A lane offers one group of four translations at a time, straight from the read register of its
page-list buffer. The front takes the group of the lane it chooses into the queue in the grant
cycle, and the lane reads its next group in the same cycle, so a lane that is chosen every cycle
writes four entries a cycle. A lane is chosen only while the queue has a free entry. The grant
therefore never depends on the cache in the same cycle, and the queue's two entries let one group
wait for the cache while the next one is taken. The queue records which lane each entry came from.

A lane offers its commit once the front has taken its last group. The front chooses the lane for
the next cycle among lanes that offer a commit and have no group left in the queue, and registers
the choice together with the lane's region. Only the chosen lane drives its entry and descriptor
onto the shared bus, and the other lanes drive zero. In the next cycle the commit is presented to
the descriptor cache. The chosen lane cannot have gained a group meanwhile, because a lane that
offers its commit offers no groups.

The cache decides whether it takes the commit one cycle ahead. In the cycle in which the front
chooses a lane, or keeps a choice that was not taken, it tells the cache that it will present a
commit next, and the cache reserves the next cycle when nothing can refuse the write there (see
Descriptor read arbitration). The commit happens in the reserved
cycle, which is the cycle in which the tracker entry becomes committed and the lane reports its
decision. Without a reservation the choice is kept for the next cycle. At most one commit happens a
cycle. The grant that the lanes, the tracker and the lookup ports see therefore comes from a
register, and no path runs from the lanes through the cache's arbitration and back in one cycle;
the routed runs of the engine clock were limited by that path before the reservation was made
(Place and route of the reduced design).

A group leaves the queue in the cycle in which the translation cache grants its write. A lane's
commit is therefore granted at least one cycle after the grant of its last translation write, so
every translation of a registration is in the cache before a lookup can read the new descriptor.
Two lanes' groups can alternate in the queue, but never on one translation block, because a
registration starts its write phase only after every older overlapping registration has committed.

A lane probes at most one descriptor at a time, so the lane tag of a probe result is enough to
route it. The front decodes the state, variant and translation range of the probed descriptor once
for all lanes. The front likewise offers one lane's completion record at a time. Only the chosen
lane drives its record, the record stays offered until the host port takes it, and the next choice
is made in the cycle after. A refusal waits in its lane until the front reports it, and the lane
takes no further refusal decision meanwhile.

Lookup
------

A lookup carries a tag, a memory key, a protection domain, a virtual address, a length and the
access it needs. The port pipeline reads the lookup half of the descriptor (stage D), checks the
state, variant, protection domain, access rights and bounds, then reads the translation entry
16b + (va >> s) - (start >> s), with s = 12 + page-size code (stage T). The result is the page
frame of that entry with the page offset of the virtual address.

.. list-table:: Lookup status
   :header-rows: 1

   * - Status
     - Meaning
   * - 0
     - translated
   * - 1
     - key refused: descriptor free, or key variant differs
   * - 2
     - protection domain differs
   * - 3
     - access not granted
   * - 4
     - out of bounds: va to va + length - 1 not inside the region
   * - 5
     - translation fault

Every lookup gets exactly one response. Responses carry the lookup's tag and can return out of
order.

Refill
------

A lookup that misses a cache, or that finds an uncorrectable word, leaves the pipeline and waits in
its port while the refill unit reads the line from host memory. A descriptor refill reads the whole
descriptor (32 bytes). A translation refill reads the aligned 32 bytes that hold four entries and
installs all four. Refill data is written with fresh check bits. A port sends one request for each
line that it misses, however many of its lookups wait for that line. The refill unit holds up to
four refills, merges a request into a refill of the same line, answers every request at once, and
wakes the waiting lookups when their line is installed or discarded. An installed line keeps its
cache position until the lookups that its install woke have come back to their port's exit stage.

Completion
----------

A completion is queued when the request's tracker entry retires. It is sent upstream in a
numbered packet and kept in the resend buffer until the host acknowledges it. Its completion slot,
reserved before the fetch, is released on that acknowledgement.

Ordering
========

Ordering rule
-------------

The ordering rule is stated in events that are visible at the ports. A request is posted when the
doorbell packet that covers it starts on the bridge, and it completes when its completion packet
leaves the bridge. A lookup is issued when the lookup port accepts it, and it ends with its
response.

1. Each request takes effect at one instant (its commit) between its posting and its completion.
   A refused request takes no effect.
2. Requests on one region take effect in the order in which they were fetched. Requests posted on
   one queue are fetched in ring order.
3. A lookup's response equals the result of the lookup against the committed tables at one instant
   between its issue and its response. In particular a lookup issued after a completion sees that
   request's descriptor or a later one, and a lookup whose response comes before a request was
   posted never sees it.
4. No lookup returns a half-written descriptor, or a translation whose key variant differs from the
   descriptor's.
5. After a completion the host tables hold the descriptor and translations of that request or of a
   later request on the same region.

For verification the commit is also observed directly (a testbench probe on the commit grant), and
the reference model checks rule 3 against the exact commit cycles: a commit in cycle c is seen by a
lookup whose descriptor read is in cycle c + 1 or later, and the model accepts any state that held
in some cycle from the lookup's acceptance to its response.

Tracker
-------

The tracker holds 16 entries in flip-flops, and the result state of each entry in a 16-entry
distributed RAM (the result store). An entry is allocated at dispatch, in fetch order, and retires
at the acknowledgement of its descriptor-table write or at its refusal. An age matrix records the
fetch order, and an overlap matrix records which known ranges overlap. At most one entry is
allocated a cycle, and every compare made for an entry sees every entry allocated in an earlier
cycle.

.. list-table:: Tracker entry
   :header-rows: 1

   * - Field
     - Content
   * - op
     - registration or invalidate
   * - region, variant
     - from the request
   * - range
     - first and last translation block. Known at allocation for a registration. For an
       invalidate it becomes known when its state check has read the old descriptor.
   * - phase
     - staging, writing, committed
   * - acknowledged
     - a registration's lane has had all its translation-table writes acknowledged
   * - result state
     - the descriptor state that holds after this entry (valid or free, variant, range), set by the
       state check; for a refused entry the state it read

A younger entry conflicts with an older live entry when they have the same region, or when both
ranges are known and overlap, or when the younger is a registration and the older is an invalidate
whose range is not yet known. An invalidate writes no translations, so for an invalidate only the
region counts.

.. list-table:: Tracker compares
   :header-rows: 1

   * - Compare
     - Against
     - Used for
   * - region of a new entry
     - every live entry
     - state source, reported with the dispatch
   * - range of a new entry, or of an invalidate once known
     - every entry with a known range, one entry's row a cycle
     - overlap matrix
   * - region and range of a queried entry
     - every older live entry
     - write-phase start, forwarded state, descriptor-table write, translation-table writes
   * - lookup region, stage D
     - entries in the writing phase
     - parking
   * - lookup region and block, stage T
     - entries in the writing phase, and every commit since the lookup's stage D
     - parking
   * - refill region and block, in the cycle before the gate
     - every live entry, and the entry being allocated (block: registrations)
     - refill gate, qualified in the gate cycle by the entries that are writing, committed or
       starting to write, and the refill's match vector
   * - new entry region and range
     - every outstanding refill
     - the refill's late bit
   * - entry starting its write phase
     - the match vector and late bit of every outstanding refill
     - discard marking

Tracker queries
---------------

Lanes ask the tracker through one shared query. A lane asks about one of its entries at a time,
and the front grants one lane a cycle, round robin. The tracker registers the granted query in the
grant cycle t, computes the answer for that entry from its tables in cycle t + 1 and registers it,
and the lane receives the answer in cycle t + 2. The answer holds every flag below for the queried
entry and, read from the result store in the same cycle, the result state of the youngest older
live entry on its region.

.. list-table:: Query answer
   :header-rows: 1

   * - Flag
     - Holds when
     - Asked for
   * - write permission
     - the entry is live and not being refreshed, and every older live entry has committed if it
       conflicts, is not being refreshed, and is not an invalidate with an unknown range when the
       entry is a registration
     - the head, before its write phase
   * - older on region
     - an older live entry has the same region; its result state comes with the answer
     - the head (forwarded state) and the oldest tail entry (descriptor-table write permission)
   * - table-write permission
     - the entry is live and not being refreshed, and every older live registration whose range
       overlaps has reported its translation-table writes acknowledged
     - the oldest half, once committed, before its translation-table writes

A lane has at most one query in flight. It registers its next query in the cycle after an answer,
so it presents a query at most every four cycles, and it asks about its head at least every other
time while the head needs permission. The round robin delays a grant by at most three cycles.

The lane keeps a permission once given. It stays valid because the conflicting older entries it
depends on have committed, or have acknowledged their translation-table writes. An older entry that
starts a refresh later cannot conflict with the queried entry, because its range was known when the
permission was given, and an invalidate with an unknown range would have withheld it. Older on
region only changes from yes to no while the tail entry is live.

No query is made at dispatch. The tracker reports at allocation whether an older live entry has
the same region, and the lane receives that with the request. The effect of the query latency on
the visibility bound is derived in Rates and Budgets.

Mechanisms
----------

.. list-table::
   :header-rows: 1

   * - Hazard
     - Mechanism
   * - state check before an earlier request on the region commits
     - the write phase, and so the final state check, starts only after every conflicting older
       entry has committed or been refused
   * - state read stale or deadlocked on the lane's own entry
     - the state comes from the youngest older live entry on the region when one exists (its result
       state), otherwise from the descriptor cache, otherwise from a host read; a host read is
       issued only when no older entry on the region is live, so it waits on nothing and no
       descriptor-table write to that region is pending
   * - descriptor-table writes of one region landing out of order
     - a descriptor-table write is posted only after every older live entry on the region has
       retired, and the DMA keeps writes in order
   * - invalidate's range unknown when a younger registration reuses it
     - until an invalidate has read its range, it conflicts with every younger registration
   * - half-written descriptor
     - the lookup half is read in one port-cycle and all four words are written in one cycle; a
       same-row read and write in one cycle is never granted, the write wins
   * - lookup crossing a write phase
     - parking at stage D and stage T as in the tracker compares above; every commit on a lookup's
       region, or on a range that holds its block, flags each lookup between its stage D and its
       stage T, and a flagged lookup parks at stage T, whatever the delay between the two stages
   * - old descriptor combined with new translations
     - every translation carries its variant; a mismatch drops the translation line and refetches
       it through the refill gate; a mismatch that remains after one refetch while no entry on the
       region is live is answered as a translation fault, which drops nothing, since the line then
       equals host memory
   * - refill older than a commit
     - refill gate on entries that have started writing, and discard marking at the start of the
       write phase (see Lookup Pipeline)
   * - corrected single-bit error written back over a commit
     - the corrected data is returned and counted, and the line is dropped, never rewritten
   * - host-table read overtaking a host-table write
     - the DMA keeps reads and writes to one 32-byte unit in issue order across its classes
   * - translation-table writes of two registrations on one block landing out of order
     - a lane sends its translation-table writes only after every older overlapping registration,
       in any lane, has reported its writes acknowledged to the tracker
   * - translation written after the commit that makes it visible
     - a lane commits only in a cycle after the translation cache has taken its last translation
       write (see Lane Paths)

Outcomes where requests meet
----------------------------

The Interface Specification gives, for every place where requests can meet on one address or
resource, the outcome or the statement that the order is free. The rules above decide each of them.

Caches
======

Descriptor cache
----------------

The descriptor cache is direct-mapped on region index bits 9:0, and line j holds the region whose
index bits 9:0 are j. The lookup half of a line (words D0 and D1, each with its check bits) is kept
in two lookup copies, and the upper half (words D2 and D3) in one upper RAM. Each of the three is
1,024 rows of 144 bits in true dual-port block RAM, and row j holds line j. The region-index tag
lies in word D0, inside the protected data.

Each lookup copy reads two lookup rows a cycle, so four lookups on any four lines are read in one
cycle. A single copy would read only two, and four ports on distinct regions at one lookup every two
cycles need all of them, so every cycle taken by a write or a probe would cost reads that are never
made up (review row D45). The second copy costs eight blocks.

The valid state lies in a true dual-port RAM beside each lookup copy, 1,024 rows of 4 bits, which is
enabled and addressed together with its copy. A read therefore returns the valid word of its row in
the cycle in which it returns the data. The word holds the line's valid bit four times, so a commit
or a refill install writes 1111, and a drop or the sweep writes 0000. Error handling gives the
decoding. Every line has a word of its own, so each of these writes replaces the whole word in one
port-cycle without reading it first, and no write can undo another line's write through the other
port or by the sweep. A word shared by several lines under one check would need a read before
every commit, install and drop. Both copies' valid words are written together and always hold the
same value.

.. list-table:: Port use of the descriptor cache
   :header-rows: 1

   * - Access
     - Lookup copy 0
     - Lookup copy 1
     - Upper RAM
   * - lookup read
     - read port 0 (port A) or 1 (port B): row j and its valid word
     - read port 2 (port A) or 3 (port B): row j and its valid word
     -
   * - commit or refill install
     - port A writes row j and 1111 to its valid word
     - port A writes row j and 1111 to its valid word
     - port A writes row j
   * - lane state probe
     - port B reads row j and its valid word
     -
     - port B reads row j
   * - drop
     - port B writes 0000 to the valid word of row j; the data RAM is not enabled
     - as copy 0
     -
   * - sweep, step i from 0 to 511
     - ports A and B write 0000 to the valid words of rows 2i and 2i + 1
     - as copy 0
     -

A drop takes the cache in the cycle in which it is presented and is never refused. A drop from a
lookup port is presented only when no commit holds the reservation, and otherwise waits a cycle in
its port; a drop from the probe path is never held, and no reservation is made for the cycle that
it takes. In a drop's cycle an install, a probe and every lookup read wait; granting no read there
keeps the drop's region compare off the read grants, and drops follow only errors. A lookup read of
a row that is written in the same cycle is not granted. A read granted in an earlier cycle than a
drop still finds the line as it was, and a read granted in a later cycle finds it invalid. A drop
and a write never share a cycle.

A drop is sent by the lookup port or the probe path some cycles after the read that found the
error, so a commit or a refill install of the same line can land in between. The drop then clears
the valid word of the new line. This causes a miss and nothing more. A drop never sets a line
valid and never changes data, and the refetch goes through the refill gate (Lookup Pipeline),
which holds a descriptor refill while a tracker entry on the region is writing or committed. An
entry stays committed until its descriptor-table write is acknowledged, so the refetch returns the
committed descriptor, or is discarded when a later entry on the region starts writing first.
Ordering rule 3 is kept, because the lookup that misses is answered from a later instant of the
committed tables, which still lies between its issue and its response.

After an engine reset the cache clears the valid word of every line, two rows a copy a cycle, which
takes 512 cycles. Until this sweep is done the cache holds its ``ready`` output low, grants no
lookup read, probe, commit or install, and discards drops, since every line is invalid at the end
of the sweep anyway. A lane state probe presented during the sweep waits and is granted in the
first cycle after it, so a probe only ever reads swept rows. The lookup ports accept no lookup
while either cache is not ready (``cache_ready``, STATUS bit 0), and the translation cache's sweep
is the longer of the two.

Translation cache
-----------------

The translation cache is direct-mapped on translation index bits 12:0. Index bits 2:0 select one of
eight banks of 1,024 x 72 in true dual-port block RAM. Four consecutive entries lie in four banks,
so a lane writes four entries a cycle and a refill installs its four entries in one cycle. The
cache is held in two copies, and every write and drop goes to both in the same cycle. Copy 0
serves lookup ports 0 and 1 and copy 1 lookup ports 2 and 3, each lookup port through one fixed RAM
port of every bank of its copy (port A for ports 0 and 2, port B for ports 1 and 3), so no lookup
port waits for another. With one copy the two ports of a pair shared a RAM port, four ports on
entries of one bank filled both RAM ports, and each write to that bank cost a read that was never
made up (review row D46). The second copy costs 32 blocks.

In each copy a write or a drop uses port B of a bank that no read wants in that cycle, the free
port when one read wants the bank, and port B when both do, unless only the read of port B is a
retry read, which then keeps its port. The sweep uses port A. A lookup read of an entry that a
write or a drop presented in the same cycle addresses is not granted, whether or not the write or
drop is granted. Banks k and k + 4 share one write-data register, so a drop in either waits while a
write that holds an entry with index bits 1:0 equal to k is granted, and a drop that has waited
goes before the write in the next cycle.

A lookup whose translation read is not granted presents it again in the next cycle when no lookup
enters stage T behind it (Lookup Pipeline), and otherwise leaves for its replay, and from then on
presents every translation read as a retry read (``read_retry``). A read therefore loses only to a
write or a drop of its bank, or to a write or drop of its own entry, and a retry read loses to a
write or drop of another entry only when the other read of its copy on that bank is a retry read
too. A lookup port issues at most every other cycle, so a read presented again in the next cycle
finds its RAM port free unless the bank is written again.

Writes are not held for reads. Holding a write for one cycle would let each of the up to eight
groups ahead of a registration's last translation write wait, four cycles more than the write phase
of the Visibility bound allows, and the re-registration order of that bound has three cycles of
margin (review row D17).

After an engine reset every row of both copies is written empty (1,024 cycles). Writes and drops
wait, and the lookup ports accept no lookup, until this sweep is done.

Both caches are write-through and write-allocate. Nothing in a cache is newer than host memory
once the writes that put it there have been acknowledged, so any line can be dropped and refetched.

Error handling
--------------

Each 64-bit word is protected by a (72,64) Hsiao SECDED code. The valid word of a descriptor line
(Descriptor cache) is its valid bit repeated four times, a code of distance 4 that also corrects
one flipped bit and detects two. A read decodes the valid word by its weight, the number of bits
set.

.. list-table:: Decoding of a valid word
   :header-rows: 1

   * - Weight
     - Line
     - Error
   * - 4
     - valid
     - none
   * - 3
     - valid
     - corrected
   * - 2
     - not valid
     - uncorrectable
   * - 1
     - not valid
     - corrected
   * - 0
     - not valid
     - none

A descriptor read hits when its valid word decodes as valid, the tag matches, and no data word
that it reads is uncorrectable. A word that a drop or the sweep cleared needs three flipped bits
to decode as valid, so no error of one or two bits makes a line left from before an engine reset,
or a dropped line, read as a hit. Errors of three or more bits in one word, valid or data, are
outside both codes.

- A single-bit error is corrected in the returned data and counted, and the line is dropped, not
  rewritten. A rewrite could put old data over a commit that lands between the read and the write.
  A corrected valid word is handled in the same way: the read hits or misses as the table gives,
  and the line is dropped.
- A double-bit error is counted, the line is dropped, and the lookup refetches the line through the
  refill gate. A lane's state probe that finds a double-bit error treats it as a miss. An
  uncorrectable valid word makes the read a miss whatever the data words hold.
- The counters count read results. Each lookup read (one port, one cycle) and each lane state probe
  is one result, and it counts once at most: as uncorrectable when the valid word or any data word
  that it reads is uncorrectable, otherwise as corrected when the valid word or any data word holds
  a single-bit error. A descriptor lookup read reads the valid word and words D0 and D1, and a
  probe reads the line's valid word and all four words of the line. The valid word counts in
  every descriptor read, and the data words count only when the valid word decodes as valid. Every
  translation read is counted, whether or not its entry matches the index. An error stays in the
  RAM until its line is dropped or rewritten, so every read that finds it before then counts again,
  including reads by several ports in one cycle. A read that several ports share through one RAM
  port (Descriptor read arbitration) is one result for every port that takes
  it, so one error found in such a read counts once for each of them, and each of them sends its
  own drop of the line. Each cache passes its count of each kind to the registers every cycle, up
  to five results in the descriptor cache (four lookup reads, some of them sharing a read port, and
  a probe) and four in the translation cache, and COUNT_DESC_CORRECTED, COUNT_DESC_UNCORRECTABLE,
  COUNT_XLAT_CORRECTED and COUNT_XLAT_UNCORRECTABLE add it and stop at 0xFFFFFFFF. An engine reset
  clears them. The trace trigger on ECC errors fires in every cycle in which either count of either
  cache is not zero.
- Error injection (INJECT registers) applies a mask to the next write into the chosen target, so
  later reads see the error. For word D0 of the descriptor and for the translation entry the mask
  has 72 bits and goes to the next write into that cache, in the translation cache to the lowest
  entry of the write. For the descriptor valid word, mask bits 3:0 are XORed into the word written
  by the next commit, refill install or drop that the cache takes, which is 1111 for a commit or an
  install and 0000 for a drop. A drop discarded during the sweep takes nothing, and the sweep
  itself is never injected, since it writes the same word as a drop. The register bus completes no
  access for 256 cycles after an engine reset (Register Bus), so an injection can be armed in the
  second half of the descriptor sweep, and the first commit, install or drop after the sweep takes
  it.

Lookup Pipeline
===============

Each port pipeline accepts one lookup a cycle from its generator or from its woken list.
The generator issues at most one lookup every two cycles, so at least half the slots remain for
replays, bank waits and cache writes.

Both caches answer four cycles after a granted read. A lookup that hits both caches is answered
12 cycles after it is accepted.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Action
   * - r
     - stage D: descriptor read granted; region compared against every entry; the vector of entries
       that are not live and committed is sampled
   * - r + 2
     - park if the region matched an entry in the writing phase at r
   * - r + 4
     - descriptor result: ECC, tag, state, variant, protection domain, access and bounds; the
       translation index is formed
   * - r + 5
     - stage T: translation read granted; region and block compared against every entry. A read
       that is not granted is presented again in the next cycle while no lookup enters stage T
       behind it, and the stages below then run a cycle later
   * - r + 7
     - park if the region or block matched an entry that is in the writing phase, or that was
       sampled at r and has committed since, or if a sampled entry retired from the committed phase
       since r
   * - r + 9
     - translation result: ECC, tag, variant
   * - r + 10
     - response, or the lookup leaves the pipeline for one of the port's lists

The sampled vector holds free entries as well as live uncommitted ones, so an entry that is
allocated and commits between the two reads parks the lookup. A refused entry retires without
having written, so its retirement parks no lookup. An entry that commits between the two
reads and retires before stage T parks the lookup through its retirement. A lookup that stage T
keeps gathers the commits and retirements of every cycle it waits, and adds to its sampled vector
in each such cycle every entry that is not committed then, so an entry that was committed at stage
D and retires and is taken again while the lookup waits is compared like one sampled at r. Its
compare and park use the tracker of the cycle in which its read is granted.

A port holds at most 128 lookups from acceptance to response (see Lookup slots). Each lookup takes
a free 7-bit identifier when it is accepted, and its record stays in the row of the lookup store
that belongs to that identifier until its response. Identifiers not used since reset are handed
out in order, and a freed identifier returns through a ring, so no selection over 128 flags is
needed. The input queue, the issue stage (two entries) and the parked lists therefore hold only
identifiers and regions, the region travels with the identifier through the descriptor stages, and
the translation stages carry only what the translation result, the response and a refill request
use.

The input queue is a head register and a 128-row block RAM with its read register. A lookup
accepted while no older lookup is queued is written to the head register, and any other to the
RAM, from which the oldest row is kept in the read register. A free slot of the issue stage takes
the head register, or the read register when the head register is empty. Once a queue that has
backed up has no rows left and its read register is taken, the next lookup takes the head register
again, and a hit is answered 12 cycles after acceptance. The queue can hold every lookup of the
port, so no list overflows, and ``lookup_ready`` is low only while all 128 identifiers are in use
and for the two cycles in which the first identifier freed after that passes through the ring.

.. list-table:: Port storage
   :header-rows: 1

   * - Store
     - Rows
     - Written
     - Read
     - Contents
   * - lookup store (block RAM)
     - 128
     - at acceptance
     - at r + 2, registered for the descriptor result
     - tag, key variant, protection domain, address, length, access
   * - input queue (block RAM)
     - 128
     - at acceptance, while an older lookup is queued
     - in acceptance order
     - region, identifier
   * - free ring
     - 128
     - at the response
     - at acceptance, once every identifier has been used
     - identifier
   * - park store (block RAM)
     - 128
     - when the lookup leaves the pipeline without a response
     - when the lookup is taken for replay
     - region, translation mismatch seen, translation read lost, waiting for a miss entry
   * - next pointers
     - 128
     - when a lookup joins the tail of a list, or the front of the entry-wait list
     - for the head of the woken list
     - the next lookup on the same list
   * - links (block RAM)
     - 128
     - when a list joins the woken list behind other lookups
     - when the replay reaches the link
     - last lookup before the join, first lookup of the joined list

The four block RAMs take six blocks a port (three for the 94-bit lookup store), and the free ring
and the next pointers are distributed RAM. Everything else of the parked state is in registers: the head and tail of every list, four miss entries, four pins, two
drop queues of two rows and one bit for each identifier that records a miss sent straight back to
the woken list.

Parked lookups
--------------

A lookup that leaves the pipeline without a response is parked on one of the port's lists. The
lists are singly linked through the next-pointer RAM, indexed by identifier, with a head and a tail
register for each list.

.. list-table:: Parked lists
   :header-rows: 1

   * - List
     - Holds
     - Woken by
   * - miss entry 0 to 3
     - misses on the entry's line
     - the done of the entry's refill slot; after a closed answer, the next commit or retirement,
       until the list moves to the tracker list
   * - tracker list
     - lookups parked on the tracker
     - any commit or retirement
   * - entry-wait list
     - misses that found no miss entry
     - a miss entry freeing, or a free entry while the list holds lookups
   * - woken list
     - lookups waiting for their replay
     -

Waking a list splices it onto the tail of the woken list in one step, one list a cycle, the miss
entries first. A splice writes no next pointer. When the woken list is not empty the join is kept
as a link (its last lookup and the first lookup of the joined list) in the link queue, and the
replay follows the oldest link when it reaches that lookup. Every link ends on a woken lookup, so
the queue holds at most 127 links and a splice never waits. A replay waits one cycle when the next
link is still being read into the queue's front register. The next-pointer RAM is written by the
lookup leaving the pipeline in that cycle, which joins one list, or, in a cycle in which no lookup
parks, by a closed miss entry whose list moves to the tracker list.

Replays are taken from the head of the woken list, so a woken lookup waits only for those woken
before it, and one that parks again goes to the back. Later hits are not held back by parked
lookups.

A lookup joins the woken list directly, without a wait, in these cases:

- it was parked on the tracker and a commit or retirement came between its stage D and its exit;
- it missed, and a commit, a retirement or a refill done came in that time (a commit may have
  installed its line), unless its last pass left this way too;
- the list that it would join is being woken in the cycle of its exit;
- its translation read was not granted while another lookup entered stage T behind it;
- its descriptor or translation drop found its queue full.

A lookup whose translation read is not granted carries its retry bit from then to its response,
through the park store and every replay, and presents it with each later translation read
(``xlat_read_retry``).

The replay waits in a replay register for a free slot of the issue stage. A free slot goes to the
input queue unless the replay register holds a lookup that has already lost a slot to a new lookup,
so replays and new lookups alternate while both wait.

Miss entries
------------

Each port has four miss entries. An entry is keyed by a line: the kind and region for a descriptor
line, the kind and translation index bits 19:2 for a translation line. A miss compares its line
with the entries when it leaves the pipeline. On a match it joins the entry's list and sends no
request. Otherwise it takes a free entry and joins its list, and the entry sends one refill request.
When no entry is free it joins the entry-wait list.

Lookups on the entry-wait list come before new misses. Once the list is woken no other miss takes
a free entry until the last lookup woken with the list has left the pipeline again, and a lookup
of that batch that still finds no free entry goes back to the front of the list, ahead of the
misses that joined meanwhile.

The port presents one request at a time and holds it until the refill unit takes it. The entries
are served in turn, starting after the last one presented, so an entry whose answer is closed and
that is taken again at once cannot keep a higher entry waiting. The refill unit answers every request that it takes in its gate
cycle:

.. list-table:: Refill answers
   :header-rows: 1

   * - Answer
     - Entry
   * - slot s, allocated or merged into a busy slot of the same line
     - waits for the done of slot s; its list is then spliced onto the woken list and the entry is
       freed
   * - closed, the gate shut
     - its list moves to the tail of the tracker list and the entry is freed, in the first cycle in
       which no lookup parks and no commit, retirement or tracker-list wake is pending; a commit or
       retirement before that wakes the entry instead, and so does one in the gate cycle or the
       cycle after

The port takes answers one cycle late. The refill unit registers the install grant and frees the
slot in the cycle after it, so it sends the done from a register two cycles after the grant, or in
the cycle after a discard, and the port takes it a cycle later again. An answer that merges into a
slot whose install is granted in the gate cycle is therefore followed by that slot's done, and a
slot whose install was granted in the cycle before takes no merge. A slot is not allocated again
in the cycle in which its done goes out, so no new entry takes an old done.

A port keeps every descriptor and translation drop that it owes in a queue of two rows for each
cache, and a drop equal to one already queued is not queued again. A lookup whose drop finds the
queue full with other lines joins the woken list instead of going on. Its replay reads the line
again and offers the drop again, so no drop is discarded and the issue stage is never held.

Refill gate and pins
--------------------

A refill is issued for a parked miss only when the refill gate allows it. The gate is closed by a
tracker entry on the refill's line that has started writing. For a descriptor refill that is an
entry on the lookup's region, and for a translation refill an entry on the lookup's region or a
registration whose range holds the lookup's block. An entry closes the gate from the cycle in
which it starts its write phase until it retires. Entries that are still staging leave the gate
open, and so do refused requests, which never write.

The refill unit compares the request with every live entry in the cycle before the gate, and with
the entry being allocated in that cycle, and qualifies the result in the gate cycle with the entries
that are writing, committed or starting to write. A refill that passes keeps the result as the
match vector of its slot, and an entry of the vector that starts its write phase marks the slot for
discard. A free entry is left out of the compare, because its fields are those of an earlier
request or, having no reset, undefined. An allocation on the slot's line after the gate cycle sets
the slot's late bit, and a late slot is marked for discard by the write start of any entry. Recording the entry in the vector
instead would add about 130 LUT4 to the refill unit, and a refill rarely sees an allocation on its
own line while it is in flight. A refill that returns marked for discard is not installed and its
lookups replay.

When a refill passes the gate, no entry on its line has started writing, and every entry that wrote
before has retired, so its host-table writes have been acknowledged. The refill therefore reads the
committed line, or a later one when an entry starts writing and commits before the read, and that
write start discards it. The first entry on the line that starts writing after the gate meets the
refill in one of two ways. If the refill has installed, the entry's translation writes or
commit overwrite the line later, as for a line that was in the cache when the entry was allocated.
Otherwise the refill is discarded. An install granted in the cycle of the write start lies ahead of
the entry's first cache write, because a lane writes its first translations and its commit at least
two cycles after its write start, and an install takes a write port only in a cycle without a lane
write or commit. A lane's state check is not affected, because while no entry on the line has
started writing the cache, host memory and the result state of a refused older entry all hold the
committed state, which is also what the refill installs. An invalidate writes no translations, so
one whose range is not yet known closes no translation gate. A registration that reuses its range
starts writing only after the invalidate has committed, and meets the refill as above.

The refill unit writes each 64-bit beat of a refill into a 16-row beat store addressed by slot and
beat. One loaded slot at a time, the oldest, is read back, a beat a cycle, into the 256-bit install
line, and is offered to its cache seven cycles after its last beat. The offer leaves from
registers and is withdrawn in the cycle after a write start that marks the slot, so a write start
that marks the slot for discard before the install is granted drops it.

An install takes an entry of the refill unit's pin table (four entries) in the cycle after its
grant, which keeps the line's cache position: region bits 9:0 for a descriptor line, translation
index bits 12:2 for a translation line. No other refill install into a pinned position of the same cache is granted, and
an install waits while every pin entry is taken. Commits and lane translation writes are never held
by a pin.

Each port answers with one level for each pin entry, held while a lookup that the install woke in
that port has not yet come back to the exit stage, answered or parked again. The port records the
last lookup of the entry list that the install wakes, and then any lookup that joins the woken list
directly within 16 cycles of taking the done, which covers the lookups that read the line before
the install and leave the pipeline after it. The pipeline is in order, so when the recorded lookup
reaches the exit stage every earlier woken lookup has. The refill unit ignores the levels for the
first three cycles of a pin, while the ports take the done in. A pin is released on the return to
the exit stage, never on an answer.

A descriptor pin is held longer in one case. When the recorded lookup leaves the pipeline for a
translation refill and joins a miss entry's list, the port keeps the pin's level (the pin is
crossing) until that entry is woken by its refill's done, and then records the last lookup of the
woken list again. The crossing ends without a wake when the entry is answered closed, or after
2,048 cycles. Without it, two regions that share both their descriptor line and their translation
line and are looked up together take turns evicting each other: the other region's descriptor
install replaces the line while the lookups wait for their translation install, and they miss it
again on their replay (``random_mixed``, ``model_shared_both_lines``). A translation pin never
crosses, and a translation line installs without a pin when every pin entry is taken, so a
translation install never waits for a descriptor refill or for a pin entry that crossing pins hold.
A translation line installed without a pin is not kept for its woken lookups, so the refill model
finds two regions that share only their translation line taking turns while crossing pins hold
every entry (Protocol Models). The crossing still has an end of its own, because the translation refill can wait at the intake
for a refill slot, and every slot can hold a loaded descriptor line that waits for a crossing pin;
``engine_reset_cold_lookups`` reaches that order after an engine reset. The pin model checks the
rule (Protocol Models).

.. list-table:: Signals between the ports and the refill unit
   :header-rows: 1

   * - Signal
     - From
     - Width
     - Function
   * - ``refill_request_valid``, ``_kind``, ``_region``, ``_index``
     - port
     - 1, 1, 16, 20
     - one request a port, held until taken
   * - ``answer_valid``
     - refill unit
     - 1 a port
     - the gate cycle of a request taken from that port
   * - ``answer_closed``, ``answer_slot``
     - refill unit
     - 1, 2
     - the gate was shut; otherwise the slot allocated or merged into
   * - ``done``
     - refill unit
     - 4
     - a slot installed its line or was discarded
   * - ``pin_valid``, ``pin_slot``, ``pin_index``
     - refill unit
     - 1, 2, 2
     - the install of slot ``pin_slot`` took pin entry ``pin_index``
   * - ``pin_hold``
     - port
     - 4 a port
     - the port holds lookups woken by the install of that pin entry

Descriptor read arbitration
---------------------------

The descriptor cache has four read ports (Descriptor cache). A commit or a refill install takes
read ports 0 and 2, and a lane state probe takes read port 1, each for one cycle, and the lookup
reads share the ports left free: four in a cycle without a write or a probe, three with a probe,
two with a write and one with both. A drop takes every port. Lookup reads of one region (all 16
bits) share a read port: when one of them is granted, every other read of that region in the cycle
is granted with it and owns the same row, so the tag compare of the read port serves them all and
each lookup port takes its own result. The cache therefore grants the reads of as many regions a
cycle as it has free read ports.

The regions are taken in turn from one pointer. The reads of one region count as one, placed where
the first of them lies from the pointer, and the free read ports take them in that order, the
lowest-numbered free port first. When a read is left waiting in a cycle that grants reads, the
pointer moves to the first such read, so the ports left waiting come first in the next cycle;
otherwise it stays. A read granted with another of its region is never left waiting. A read of the
row that a pending write holds waits for the write, shared or not.

A write is never held for reads, because every cycle without a drop keeps read port 3 for them. A
probe is taken in the cycle in which it is presented unless a drop takes the cycle or a write
presents the probe's own line; it then waits, and reads the line that the write left.

A commit is taken only in a cycle reserved for it one cycle earlier. The reservation is made when
the front will present a commit in the next cycle, the cache is ready, and no probe result with a
corrected or uncorrectable error is returned (its drop takes the next cycle). A drop from a lookup
port waits for the commit instead of holding it. Without errors a commit is therefore taken in the
cycle after its choice, with no wait. Installs are taken in their own cycle unless a drop takes it,
and none is presented while a commit is chosen.

A port that presents a read is granted within four cycles, and while it waits no other port leads
a grant twice (a read granted with another of its region does not lead). In the worst case every cycle has a write and a probe and leaves one read port, the
four ports read four regions, and each cycle grants the first of them from the pointer, which then
moves to the next one left waiting. A read held by a write to its own row is outside the bound,
since the pointer can move past it while it is held, and its wait counts afresh from the next
cycle; so is a cycle in which a drop takes the cache, because a drop is never refused and follows
only a read that found an error in the line. The testbench checks both figures on every descriptor
read and reports, for each port, the share of its contended cycles (more regions presented than
free read ports) in which it was granted.

Four ports at one lookup every two cycles present two reads a cycle on average, whatever regions
they name. The free read ports number at least two in every cycle without both a write and a
probe, and four in most cycles, so the reads that a write or a probe leaves waiting are granted in
the cycles after it and the ports lose no rate to writes. Commits, installs and probes together take a few
percent of the cycles at the requirements' rates.

Refill latency
--------------

A refill that passes the gate has its install granted, or is discarded, within 177 cycles plus its pin
wait, and within 5,013 cycles for a translation line and 17,905 for a descriptor line in any case.
A refill that merges joins a refill of its own line that
passed the gate earlier, so it is inside the same bound, and a second refill of a line already in
flight is an error. The figures assume the page lists of at most 16 entries of the rate budget and
the SDRAM figures of the visibility budget (a 32-byte command 14 SDRAM cycles, a 128-byte read 38,
a refresh 13, 2.857 SDRAM cycles an engine cycle).

The refill unit stages one loaded line at a time into the install line. It takes the oldest loaded
line whose cache position holds no pin and for which more pin entries are free than there are older
loaded lines; a translation line needs no free entry and installs without a pin when none is left
(Refill gate and pins). A line that waits for a pin therefore holds back no line of another
position, and a younger descriptor line never takes the pin entry that an older one needs. The compare of the positions with
the pin table is registered, and staging starts no earlier than the third cycle after an install
grant, so the compare has seen the new pin, which is taken in the cycle after the grant.

The pin wait of a line is the time from its load in which its own position holds a pin or no pin
entry is left for it, the cycle after each such time, and the rest of a staging of another line that
began meanwhile. Only two kinds of pin can hold a line: the pins that exist when it is loaded, which
are released within one pin lifetime, and the pins of the up to three older refills in flight,
each taken in the cycle after its install grant and released within one lifetime of that. A younger
line of the same position is staged only after the line, and a younger line of another position
leaves a free entry for it. The pin wait is therefore at most four waits of a pin lifetime and 19
cycles (a staging of 17 up to the install grant, the cycle in which the grant is registered and
the pin taken, and the registered compare): 1,209 cycles for a translation line, whose position
only translation pins hold, and 4,432 for a descriptor line, whose position a crossing pin can hold. An older install of another position takes a pin entry and leaves one older
line fewer, so it never leaves the line without an entry, and four waits occur only when three
older refills in flight share the line's position. A line whose position is pinned by nothing but
one earlier install waits at most one of them.

.. list-table:: Refill latency (engine cycles)
   :header-rows: 1

   * - Step
     - Worst case
     - Derivation
   * - gate to command
     - 1
     - the slot is free, because the intake waits while all four are busy, and the command is formed
       in the gate cycle that answers the port
   * - SDRAM domain ahead
     - 31
     - an executing and a waiting 128-byte read and a refresh, 89 SDRAM cycles
   * - class 0 ahead
     - 69
     - fetch, state read and page-list read of the two requests between fetch and commit and of
       one request fetched behind a commit, 198 SDRAM cycles
   * - class 1 ahead
     - 25
     - one 32-byte write of each other class-1 requester (four lanes, landing), 70 SDRAM cycles
   * - own read
     - 5
     - 14 SDRAM cycles
   * - return
     - 29
     - one 128-byte and one 32-byte read ahead in the return buffer (20 beats), its own four beats
       and the crossing
   * - install
     - 17
     - seven cycles to read the line back from the beat store, then behind up to eight translation
       writes of two registrations, or two commits and the read cycles they owe
   * - total without a pin wait
     - 177
     -
   * - pin wait
     - 4,836 or 17,728
     - four waits of 1,209 for a translation line or of 4,432 for a descriptor line, one for the
       pins that exist at the load and one for each older refill in flight
   * - total
     - 5,013 or 17,905
     -

The testbench logs the pin wait of every install, and the reference model fails a refill that takes
more than 177 cycles beyond it or more than 17,905 in all.

A pin is released within 1,190 cycles of being taken, in the cycle after its install grant, and a
descriptor pin that crosses within 4,413 (1,188 to the first return, 2,048 of crossing, the splice of the woken list, 1,170 to the
second return and the 2 of the release).

.. list-table:: Pin lifetime (engine cycles)
   :header-rows: 1

   * - Step
     - Worst case
     - Derivation
   * - last covered lookup joins the woken list
     - 18
     - the port takes the done two cycles after the pin is taken and covers direct joins for 16
       cycles after; the entry
       list is spliced within five cycles, behind up to three other entries
   * - replay pick
     - 1,144
     - Replay wait
   * - stage D
     - 16
     - Replay wait
   * - exit stage
     - 10
     - stage D to the response or exit, r + 10
   * - level falls, pin entry free
     - 2
     - the port drops its level the cycle after, and the refill unit frees the entry at the next edge
   * - total
     - 1,190
     -

A registration of more than 16 pages keeps its lane presenting 128-byte reads, about one every 34
cycles, so refills that overlap one are not held to the figure.

Replay wait
-----------

A lookup that joins the woken list is picked for replay within 1,144 cycles and reaches stage D
within 16 cycles more. At most 127 lookups are ahead of it, counting the one in the replay register.
A picked lookup leaves the replay register after at most one new lookup has taken a slot ahead of
it, and a port that presents a read is granted within four cycles, so each lookup ahead takes at
most eight cycles, and one cycle more when its pick waits for the link queue's front register. That
gives 127 x 9 cycles, and one more for the lookup's own pick. After its pick the lookup waits for
one new lookup and for the entry ahead of it in the issue stage, which is four grants at most.

The testbench measures, for every replay, the cycles from the lookup's join of the woken list,
alone or with the list it waited on, to its pick, and the reference model fails a wait above 1,144
cycles.

A port is granted more descriptor reads than its generator issues, whatever regions the ports
read (Descriptor read arbitration), so its replays take the spare slots. The replays of a miss end
with its refill, and a translation read lost to a write is presented again in the next cycle
instead of replaying, because the port issues every other cycle, so each port accepts
one lookup every two cycles once its refills are installed; ``lookup_ready`` falls only when all
128 identifiers are in use.

Lookup latency
--------------

A lookup is clear when no request on its region or on its translation block lies between fetch
and completion during the lookup, no line of another region is installed or committed over its
descriptor or translation line while it waits, and its region shares a cache line position with
other regions that are looked up at the same time in at most one of the two caches. A clear lookup
is answered within 6,166,888 cycles, and within 187,880 cycles when each of its misses finds a miss
entry on its line or a free one. The figures use the larger refill bound in any case (R, 17,905
cycles) and
the replay of a woken lookup to its exit (1,170 cycles: 1,144 to the pick, 16 to stage D and 10 to
the exit). A miss that saw a done, commit or retirement on its way to the exit goes back to the
woken list once (Parked lookups), which costs one more replay a miss.

The derivation assumes, beyond the assumptions of Refill latency, no stall of a port, no domain
reset and no injected error while the lookup waits. It counts no translation read lost to a lane
write. A read of port 2 or 3 loses in every cycle in which a lane write and a read of port 0 or 1
want its bank (Translation cache), a loss costs a replay when another lookup enters stage T
behind it, and the engine does not bound their number.

A port presents the requests of its miss entries in turn, one at a time, from the entry after the
last one presented, and the refill unit takes the requests of the four ports round robin. A request
is taken only while a refill slot is free, and the intake then waits until the command of an
allocated slot has been taken by the DMA, which is at most 128 cycles after its intake (the steps of
Refill latency up to the command).

.. list-table:: Miss entry cycle (engine cycles)
   :header-rows: 1

   * - Step
     - Worst case
     - Derivation
   * - request presented
     - 54,879
     - up to three other entries of the port present first, each reaching its gate within 18,292
       (next row) and answered a cycle later
   * - request at the gate
     - 18,292
     - the slots busy when it is presented are free within R, and up to three requests of other
       ports are taken first, each holding the intake for at most 128 cycles (R + 3 x 128 + 3, a slot
       being free three cycles after its install grant)
   * - install or discard
     - 17,905
     - R
   * - list woken
     - 6
     - done taken three cycles after the install grant, entry woken, splice behind up to three
       entries
   * - total
     - 91,082
     -

A miss that finds no entry on its line and no free one waits on the entry-wait list. Lookups on
that list come before new misses (Miss entries), so every entry that frees is taken by a waiting
lookup, which reaches the exit stage within two replays (2,340 cycles) of the free. Each entry frees
at least once in every 91,082 cycles, so in every 93,422 cycles at least four waiting lookups take
an entry or join one. The lookups ahead of a waiting lookup are only those that waited before it, at most 127,
so it takes or joins an entry within 32 such rounds.

.. list-table:: Latency of a clear lookup (engine cycles)
   :header-rows: 1

   * - Step
     - Worst case
     - Derivation
   * - first pass
     - 1,036
     - behind the other 127 lookups of the port and a replay ahead of each of them and of itself,
       256 grants with its own, each within four cycles, then 12
   * - waiting for a descriptor miss entry
     - 2,989,504
     - 32 rounds of 93,422
   * - descriptor refill, replay and second pass
     - 93,422
     - one pass back to the woken list, one entry cycle and the replay to the exit
   * - translation miss entry, refill, replay and third pass
     - 3,082,926
     - as the two rows above
   * - total
     - 6,166,888
     -

Without the two entry-wait steps the total is 1,036 + 2 x 93,422 = 187,880 cycles. The reference
model applies the whole figure to every clear lookup.

No tighter bound is derived, because each step above can reach its worst case on its own and
nothing in the port or the refill unit keeps them from meeting. The refill bound holds four pin
lifetimes, which need four refills in flight on one cache position. A pin lifetime holds a whole
replay wait of 127 lookups, and a crossing descriptor pin holds 2,048 cycles of a translation refill
as well. The entry cycle holds four refills in turn, because the 16 miss entries
of the four ports share four slots. The entry-wait step holds 127 lookups on distinct lines. A bound
that a reader can use needs a limit that the engine does not enforce, such as the number of lines
that a port's lookups wait on at a time or the number of regions that share one cache position. With
at most two such regions on every position, for example, a refill waits at most twice, once for
the pins at its load and once for the other region's install (R = 9,041 for a descriptor line),
the entry cycle falls to 46,762 cycles and a clear lookup whose misses find entries is answered
within 99,240 cycles. The frames keep far below these figures (Lookup Pipeline run records).

A pin keeps a line in place until its woken lookups have passed the exit stage once, so two regions
that share a line in one cache no longer evict each other. No bound holds for the other lookups:

- A region that shares both its descriptor line and its translation line with another region that
  is looked up at the same time keeps its descriptor line while its lookups wait for their
  translation refill only for the 2,048 cycles of a crossing pin (Refill gate and pins). A
  translation refill that takes longer lets the two regions take turns again, and the refill
  bound allows that, so no bound is derived for these lookups; the frames answer them within a
  few thousand cycles (Lookup Pipeline run records). A line installed by a commit is not pinned
  and can be replaced in the same way, although the lookups that it wakes replay within the
  replay wait.
- A miss on a region waits at the gate while an entry on the region is writing or committed, and
  a refill that passes is discarded when another entry on the region starts writing before the
  install. Each such entry's commit installs the line and wakes the lookup, and refused requests
  never close the gate, so these waits end with a commit, but a host that keeps registering the
  region keeps the wait going.

The reference model applies the clear bound, the refill bound and the replay bound, and reports
the largest latency of the other lookups.

DMA
===

The DMA connects eleven requesters in the engine domain to the SDRAM controller through crossing
FIFOs.

.. list-table::
   :header-rows: 1

   * - Class
     - Requesters
     - Commands
   * - 0
     - request fetch, four lane read ports
     - request fetch (32 B), descriptor state read (32 B), page-list read (128 B)
   * - 1
     - four lane write ports, refill, bridge landing
     - translation and descriptor writes, refills, landing writes, all 32 B

Class 0 is served before class 1, and commands are taken round-robin within a class. Each requester
has at most one command waiting, so a class-0 command waits for at most one command of each other
class-0 requester, the command executing, one command waiting in the SDRAM domain and one refresh.
A 128-byte page-list read is one command, four back-to-back bursts in one row, so concurrent lanes
do not break each other's row accesses.

The DMA keeps reads and writes to one 32-byte unit in issue order across every requester and both
classes. A read whose units overlap a write that is presented or accepted but not yet sent waits
for that write. A read of more than one burst is compared by 128-byte group, so it can wait for a
write in its group that it does not touch, but it never passes one that it does.

The order check is made for one read requester a cycle, taken round-robin among those whose
command has not yet passed, against the five write ports and the eight write slots. A read that
passes stays passed until it is sent or its command changes, because a write presented after the
check is later in issue order. A read that fails is checked again on its next turn. A read
presented alone is checked in the cycle in which it appears and can be sent in the next, as with
a compare of every read in every cycle. Otherwise it waits one cycle for each other requester
checked ahead of it, at most five, and a read held by a write is checked again within six cycles
of that write being sent.

In the case of the visibility budget at most three requesters have reads waiting (the new
request, the other request R and the refill unit), so a read waits at most two cycles for its
check. In the worst
case of the budget it waits far longer than that for the commands ahead of it, and the check
overlaps that wait, so the budget is unchanged. None of the request's own reads overlaps a write that is not yet sent,
because a doorbell is passed on only after its landing writes are acknowledged and a state read is
issued only when no older entry on the region is live. The rate is unchanged as well, because a
32-byte read is compared exactly and the longer hold applies only to reads held by a write.

Write data are copied into a replay buffer in the engine domain (eight writes of four beats). Every
command stays in the replay log until it is acknowledged (a write by its acknowledgement, a read
when its data have returned whole). After an SDRAM-domain reset the DMA reissues every
unacknowledged command in order. Read data go to the requester as they arrive, and for a reissued
read the beats already delivered are skipped. This is exact because a write is held until every
earlier overlapping read has returned whole, so a reissued read finds the same data. Reissue is
safe because every command is idempotent and their order is kept.

Read data return to each requester in its own issue order at 64 bits per engine cycle, and write
acknowledgements likewise. The return path (400 MB/s) is slower than the SDRAM reads (571 MB/s), so
read data queue in the return buffer. A lane keeps one page-list read in flight, so a read of
another requester waits behind at most one 128-byte read and one 32-byte read in that buffer, as the
visibility budget assumes. With four reads in flight a 16-page registration waited behind up to 46
beats of a long registration's page list and was visible after 155 cycles. The SDRAM domain holds at most one waiting command beside the one
executing.

The SDRAM-clock part of the DMA is one instance (``sdram_side``, module ``fre_dma_sdram``), so
that it can be placed beside the controller and the SDRAM pins. It holds the command FIFO, the
write-data FIFO and the return FIFO whole, the waiting command with its write data, the return
space reservation and the pairing of read words into 64-bit beats. Every cell of the SDRAM clock
domain in the DMA and the controller has one of two hierarchical name prefixes after synthesis,
``core.dma.sdram_side`` and ``core.sdram``, and the first also holds the engine halves of the
crossing FIFOs.

The controller takes the waiting command from its own state and the DMA's registered valid bit.
The DMA frees the waiting register one SDRAM cycle after the take, from a register of the take. The
two halves lie up to 40 rows apart beside their pins, and a take that the DMA computed for its own
state made a path from the DMA through the controller and back in one 7.0 ns cycle. The controller
cannot take the stale command in the cycle between, because it then holds the command it took. The
count of commands taken, which returns the engine's command credit, is enabled by the take itself
and moves in the take cycle. In its own cycle the take therefore reaches only the take register and
the count, and the count feeds nothing but the engine's synchronizer.

The engine has one command credit, so each command is sent only after the previous one has been
taken, and a 32-byte command is usually taken in the cycle in which it is shown, because the
controller has finished the one before it. With a command ready in the engine, the loop from one
take to the next runs through the count (one cycle), the engine's two-flop synchronizer and send,
the command FIFO's crossing and the waiting register (one cycle). It lasts 11 to 14 SDRAM cycles in
the testbench, depending on the phase of the two clocks, and a count moved by the registered take
would add one SDRAM cycle to every loop. The Visibility bound counts 14 SDRAM cycles for a 32-byte
command.

SDRAM Controller
================

The controller keeps one row open in each bank and issues bursts of eight. A 128-byte read is four
seamless bursts in one row. While a burst runs, the controller activates or precharges the bank of
the next command when it is another bank. A write starts only when all its data are in the
controller, so a reset of the engine domain cannot tear a burst.

.. list-table:: SDRAM timing (7.0 ns cycle)
   :header-rows: 1

   * - Parameter
     - Cycles
   * - CAS latency
     - 3
   * - tRCD, tRP
     - 3
   * - tRAS
     - 6
   * - tRC
     - 9
   * - tWR
     - 2
   * - tRFC
     - 10
   * - tMRD
     - 2
   * - refresh interval
     - limit 1,092 (8,192 rows in 64 ms), never batched. A refresh is requested 996 cycles after
       the previous one and issued once the executing command is done, so refreshes come every 998
       cycles on an idle bus and were at most 1,040 apart in the full frame of ``r7_rate``. The
       first periodic refresh counts from the end of initialization, tMRD after the mode-register
       load, and comes 1,010 cycles after the last initialization refresh on an idle bus and 1,013
       in both frames of ``r7_rate`` (SDRAM Refresh Gaps run record).

At power-up the controller waits 200 us, precharges all banks, issues eight auto-refreshes and
loads the mode register (CAS latency 3, burst length 8, sequential). After a reset of the SDRAM
domain alone it repeats the precharge, refresh and mode-register sequence without the power-up
wait. Contents are kept, because the device itself is never reset and refresh resumes within one
refresh interval.

The SDRAM-domain reset reaches only the state that must be defined while the domain is held,
listed below. Bank state, bank timers and the refresh request are cleared in every cycle in which
the initialization sequence runs, which precharges every bank and outlasts every timer. Addresses,
data, row compares and the running sums of the return space carry no reset and are loaded or
recomputed before they are used. The reset is asserted asynchronously and released through the
synchronizer of the domain. The reset button does not assert it (see Resets), so a press leaves
the controller running.

The DMA's SDRAM side is cleared by the link reset, which a reset of either domain asserts. An
SDRAM-domain reset clears it at once. An engine reset clears it on an SDRAM clock edge, two or
three cycles later, through a synchronizer (``link_open_sync``), because the controller loads the
waiting command in the cycle of the take, and a clear within the setup window of that edge could
leave part of it loaded. In those cycles a command that is whole in the waiting register, or that
leaves the crossing FIFO with its write beats already collected, may still be taken, and the
controller then runs it to its end. The FIFO holds commands in order, so what runs is a prefix of
what the engine issued, and no stale entry reaches the waiting register before the clear.

.. list-table:: State cleared by the SDRAM-domain reset
   :header-rows: 1

   * - Unit
     - State
   * - controller
     - command pins to no operation (CS_N, RAS_N, CAS_N and WE_N high), DQM high, data bus
       released, initialization state and its start count, the registered command candidates,
       the valid bit of the executing command, the write-burst and read-pipeline valid bits
   * - DMA, SDRAM side
     - valid bit and data count of the waiting command, return space reserved, count of commands
       taken (Gray-coded to the engine side), read-word pairing bit, return push, and the
       SDRAM-side pointers and synchronizers of the three crossing FIFOs

Bridge Port
===========

The bridge PHY runs the synchronous FIFO protocol of the bridge chip in the bridge clock domain,
with every pin registered in its I/O cell. Downstream it reads words while the chip reports data,
frames and checks packets, and passes only whole, checked packets into the crossing FIFO.
Upstream it sends whole packets and sends again any word that the chip did not take. It sees the
TXE_N of a word INPUT_LATENCY + 2 bridge cycles (four in ``fre_top``) after its WR_N and then sends
again every word from the first one not taken, so the chip must hold TXE_N high for at least four
bridge cycles once it raises it (Interface Timing Budgets, section Bridge). A shorter pulse makes
the PHY send again words that the chip took, and the host recovers through a SYNC.

The host port in the engine domain checks sequence numbers, performs landing writes, passes
doorbells, masters the register bus and sends completions and register data. It adds the check
word to every upstream packet as the packet enters the crossing FIFO, so the PHY only counts each
packet's header length plus three words. The packet formats,
the check word and the sequence rules are in the Interface Specification.

Downstream packets are numbered. The engine accepts a packet only when its number is the next
expected one, and drops every other packet. A packet is accepted when the engine domain has taken
all of it, and for a landing write when the DMA has accepted every burst. The host port assembles
each 32-byte burst of a landing write before it presents the burst's command, so the DMA collects
the four beats in four cycles. A burst that a lost link cuts short is not written. Until the DMA
has taken the last beat of a landing write, the acknowledged number and the number in the
synchronization reply stay below that packet. Upstream packets are numbered and kept in the resend
buffer until acknowledged. After a bridge reset the host sends a synchronization packet. The engine
answers with the next expected downstream number and the oldest unacknowledged upstream number,
then sends every unacknowledged upstream packet again. The host resends every downstream packet
from the number in the reply to its own SYNC and discards upstream duplicates. A packet that was lost in the crossing
FIFO is therefore sent again before anything that follows it is used.

A doorbell is passed to the scheduler only after every earlier landing write has been acknowledged
by the DMA and every earlier register write has completed, so the request fetch and the page-list
reads find the data that the host wrote and the queue state that it programmed.

The host port holds 32 completion slots. The scheduler reserves a slot before each fetch and the
slot is released when the host acknowledges the completion. Every request in flight therefore has a
slot, its tracker entry always retires, and lookups keep being served while the cable is out.
Register read data use a separate pool of eight resend entries, and a register read that arrives
while that pool is full is dropped (Interface Specification, Sequence rules).

Framing and check
-----------------

The PHY takes the word after each packet's check word as the next header. A header starts a frame
when it is valid (Interface Specification, Sequence rules). The frame's words are written into a
staging buffer as they arrive, and the frame is committed to the crossing FIFO when its check word
matches, without the check word. A frame whose check word does not match, and a word that is not a
valid header, are dropped: the frame's words are removed from the staging buffer and the PHY
starts to hunt. A frame that lost, gained or changed a word is accepted only if its check word
matches by chance, about once in 2^32 such frames.

While hunting, the PHY discards every word until the last three words read form a whole SYNC (the
SYNC header, any acknowledgement word, and 0x0000000A plus that word). It then passes the SYNC on
and frames normally again. The PHY hunts from every reset of the link, so after a cable return, a
reset of the bridge domain and an engine reset it takes nothing before the host's first SYNC. A
SYNC that starts before the word that made the PHY hunt is not found, and the host's next SYNC is.

Three words of a landing write can form a whole SYNC (0x00000005, any word, and that word plus
0x0000000A), and a hunt that reads them passes them on as a SYNC. The host port therefore takes no
acknowledgement from a SYNC. Such a SYNC only brings a SYNC_REPLY and a resend of the unacknowledged
upstream packets, which the host discards as duplicates. The words after it are framed, and the
rest of the landing write fails its check and is hunted through again. The reply reaches the host
while none of its own SYNCs is unanswered, unless the host has sent one for the same loss. The host
therefore resends only from the reply to a SYNC of its own and answers any other reply with a SYNC
(Interface Specification, Sequence rules), so a resend never reaches a hunting PHY without a SYNC
ahead of it.

When the PHY drops a frame it places a marker in the crossing FIFO behind the packets already
passed on, and the host port answers the marker with a NAK. For a zero word where a header is due
the marker is a zero word, which the host port drops without a NAK (see Link recovery). The host port also sends a NAK when it
drops a packet whose number is 1 to 32,767 ahead of the next expected one, as after a packet lost
whole. After a NAK the host port sends no other until the expected number that it reports has
changed or a SYNC has arrived. The NAK reports the next expected number of the cycle in which it
starts, which is the number that this rule records, and waits behind a SYNC_REPLY, but
goes before any completion or register data not yet started.

Staging and flow control
------------------------

The PHY registers every word read from the chip in the fabric before the framer tests it, so a
word reaches the framer INPUT_LATENCY + 2 bridge cycles after the RD_N that read it leaves the core
(one cycle to the chip, INPUT_LATENCY cycles of input registers and the PHY's own register). The
framer's decisions end at registers, and its write into the 128-word staging buffer takes effect a
cycle after the decision. A frame whose check word matches becomes visible to the drain in the next
cycle, because its last word has been written by then. An error marker or a SYNC header is written
a cycle after its commit, so the drain sees that commit a cycle later. The staging RAM gives no
defined data for a row that is read in the cycle in which it is written, and the drain therefore
never reads a row that a pending write may still change.

The PHY stops reading while more than 128 - STAGE_MARGIN slots are in use, counting the staged
words, the committed words not yet drained and the two hunting slots. STAGE_MARGIN is
8 + INPUT_LATENCY, which is 10 in ``fre_top``. After the last count that lets reading go on,
INPUT_LATENCY + 4 more words can arrive, because RD_N rises a cycle after the count stops it, the
count follows the framer by a cycle, and a word takes INPUT_LATENCY + 2 cycles to reach the framer.
A word adds at most one slot, except that a word that fails its test leaves three slots past the
committed words (the error word and the two hunting slots) in place of its frame. A SYNC of three
words must be found before the next failure, so n words never add more than n + 2 slots. Reading
therefore stops safely with INPUT_LATENCY + 6 free slots, and the margin leaves two more, so the
chip may deliver a word in every cycle.

Link recovery
-------------

The link recovers from a lost, damaged or partial downstream packet without an engine reset,
provided that the host keeps to its duties in the Interface Specification: it sends SYNC on a NAK,
when a numbered packet stays unacknowledged for its acknowledgement time-out, again when a
SYNC stays unanswered for its reply time-out, and when an upstream frame stays incomplete for its
reply time-out, and it resends only from the reply to a SYNC of its own. The testbench host uses
6,000 and 4,000 engine cycles. Neither time-out may be shorter than the time in which the engine
drains what can lie ahead of a SYNC, which is the chip's receive FIFO, the 128-word staging buffer
and the 512-word crossing FIFO at one word an engine cycle at most, plus one SYNC exchange (about
40 cycles, derived below). With the 1,024-word receive FIFO of the testbench's chip that is 1,704
engine cycles, and landing writes that wait for the SDRAM drain more slowly. With shorter time-outs
the host resends faster than the engine drops the stale copies, and the link does nothing but
exchange SYNCs. The engine accepts every packet exactly once and in number order in every case
below.

.. list-table::
   :header-rows: 1

   * - Loss
     - Recovery
   * - one word of a packet, with more packets behind it
     - The frame takes the next packet's first word as its check word and is dropped, with every
       frame after it until a SYNC. The NAK leaves once the host port has taken the packets that
       were ahead of the marker (at most the 128-word staging buffer and the 512-word crossing
       FIFO). The host sends SYNC, the PHY finds it behind the discarded words, and the host
       resends from the number in SYNC_REPLY, which is that of the damaged packet.
   * - one word of the last packet before the host falls silent
     - The frame stays open. The host's acknowledgement time-out sends a SYNC, whose filler words
       complete and fail the frame and are discarded by the hunt, and the PHY then finds the SYNC.
       The NAK for the dropped frame either leaves before the SYNC_REPLY, while the host's SYNC is
       unanswered, and is ignored, or is cancelled by the SYNC.
   * - a header
     - The next word is usually not a valid header, and the recovery is that of a lost word. A
       sequence word forms a valid header when its number is 1 to 6 and its acknowledgement field
       is a length listed for that type, and it then opens a frame of up to 36 words (0x00210001, a
       MEM_WRITE of 33 words). Later packets or the filler words of the host's next SYNC close it,
       so the recovery is again that of a lost word.
   * - a whole packet
     - The next packet is ahead of the expected number and gets a NAK, then as above.
   * - part of a packet, or whole packets, left in the chip over a cable pull
     - Discarded while the PHY hunts after the bridge reset, and the host resends the whole
       packets among them after SYNC_REPLY. If three held words form a whole SYNC, the PHY frames
       from there, and a whole packet behind them is accepted only when its number is the next
       expected one.
   * - an upstream packet with a changed word
     - The host drops it on its check word and sends SYNC, or waits for its reply time-out while a
       SYNC is unanswered, so a changed SYNC_REPLY costs one reply time-out.
   * - a NAK or a SYNC_REPLY lost whole over a cable pull
     - The host's time-outs send another SYNC.
   * - a header, with landing data behind it that form a SYNC and a zero word
     - The PHY drops the frame at the sequence word, finds the SYNC in the data and hunts again at
       the zero word, which draws no NAK. The SYNC cancels the NAK for the dropped frame when that
       NAK still waits behind a packet being sent. The reply to the false SYNC then arrives while
       the host has no SYNC unanswered, and the host sends a SYNC and resends from its reply.
   * - part of an upstream packet left in the chip over a cable pull
     - The host frames the cut words by their header's length, so the frame takes the first words of
       what follows, usually the SYNC_REPLY, and fails its check word. The host hunts from the word
       after the cut header and finds the reply whole.
   * - one word of the last upstream packet before the engine falls silent
     - The host's frame stays open, so no other duty sends a SYNC. The reply time-out of the open
       frame sends one, the words of the SYNC_REPLY complete and fail the frame, the hunt finds the
       reply, and the engine then sends the packet again. The testbench loses no upstream word, and
       its host has no such time-out.

The host writes 35 zero words ahead of every SYNC, one fewer than the longest frame. A zero word
is never a valid header and never part of a SYNC, so a PHY that is hunting discards the filler, and
a frame left open by a lost word or by a sequence word taken for a header is completed and dropped
within the filler. The SYNC that follows is therefore always found, unless a word of the SYNC
itself is lost. A PHY that expects a header drops a zero word and hunts, as for any invalid
header, but it passes a zero word in place of the error marker, and the host port sends no NAK
for it. With a NAK for every filler, a reply that was still in flight when the host sent its next
SYNC answered that SYNC early, the NAK for its filler then came while no SYNC was unanswered, and
each such NAK brought another SYNC (case ``link_two_replies``). A lost header whose sequence word
is zero is then recovered by the host's acknowledgement time-out instead of a NAK.

The recovery time after a lost header follows from the table. With packets behind it, the open frame
closes within them and the link is back as after a lost word, within the NAK, one SYNC exchange and
the resend (the testbench bounds it by 4,000 cycles). With the host silent after it, the link is
back within the acknowledgement time-out (6,000 cycles in the testbench, counted from the last
acknowledgement) plus one SYNC exchange. The SYNC is 38 words, 19 engine cycles at 100 MHz, and the
SYNC_REPLY and the resent packet take about 20 more, so ``link_lost_header_alias`` sees the
SYNC_REPLY 40 cycles after the time-out and bounds the recovery by 7,000 cycles. Without the filler
each further SYNC only adds its three words to a frame of up to 36 words, so that frame took eleven
reply time-outs and the recovery 48,057 cycles in the same case.

A lost header with landing data that form a SYNC behind it recovers as a lost word does, with the
reply to the false SYNC in place of the NAK. That reply waits at most for the packet that the host
port is sending, as the NAK would, because a SYNC_REPLY goes ahead of every packet not yet started.
The host then finishes the packet it is writing, sends its SYNC and resends from the reply to it.
The recovery is therefore again the delay of the NAK, one SYNC exchange and the resend, and
``link_sync_in_resend`` bounds it by 4,000 cycles like a lost word. There each of its six losses
recovered within 115 to 119 cycles. A host that resent from the unasked reply sent the packet again
to the hunting PHY, which found the same SYNC in it, and so on until the host's acknowledgement
time-out 6,026 cycles after the loss.

A cut upstream packet adds only its own words to the recovery after a return, because the hunt
finds the reply as soon as its four words have arrived. In ``link_cable_hold_up`` a return with no
other traffic recovered within 43 to 49 cycles with cuts of 1, 2, 3 and 6 words. A host that framed
on after the failed check lost the reply in three of the four returns and waited for its reply
time-out.

Link model
----------

The numbering, resend, hunt and cable-pull recovery are checked by a Murphi model (``model/link.m``)
at the smallest size at which words collide. The host sends two numbered packets of one payload word
each and the engine two completions, both numbered modulo 8 from 7 so that each direction wraps.
Every word is modelled with its place in its packet and its acknowledgement value, and a frame
passes its check only if it holds exactly the words of one packet as sent. The sequence word of
either packet may form a valid header of an 8-word frame, longer than the rest of its packet and one
SYNC together, and the host writes seven filler words ahead of each SYNC. The payload of the first
packet may instead form a SYNC followed by a zero word, which the model holds as one word that a
hunting PHY, or a PHY that expects a header, passes on as a SYNC before it hunts again. One fault
happens in each run, and two in a second run (``TWO_FAULTS``), each at any step: a word lost on the
way down, a cable pull that flushes or keeps the chip's receive buffer, or an upstream packet
dropped by the host on its check word. The host's time-outs fire only when nothing else moves,
because they are far longer than any transfer.

The model checks that each side accepts every packet exactly once and in order, that the engine
acknowledges only packets that were sent, that SYNC_REPLY reports numbers within the packets sent,
that from every state both directions can finish, that no recovery needs more host time-outs
than one plus the number of faults, and that the host receives at most 4F + 2 SYNC_REPLYs between
two steps of progress, for F faults. The reply bound is not derived. A bound of 2F + 2 was passed
in the two-fault run by two cable pulls that each kept data forming a SYNC in the chip (seven
replies), 4F + 2 holds in both runs, and a host that resends from any reply exceeds every bound. Each
of these variants must fail: a SYNC without filler (the recovery bound, through a lost header whose
sequence word forms a header), a SYNC_REPLY that does not rewind the resend pointer (no way to
finish), a host that compares numbers without the wrap (a SYNC_REPLY outside the packets sent), and
a host that resends from any SYNC_REPLY (the reply bound, through a lost header of the packet
whose data form a SYNC).

Its first run found that the host's check of acknowledgements compared them with the next packet
to send. Two SYNC_REPLYs in flight, the second answering a SYNC sent before the resend that the
first one started, move that number back below a packet already resent, and the completion that
acknowledges it then failed the check. The check now uses the highest number sent. The case
``link_two_replies`` puts two replies in flight in that order, but the completions behind the second
reply were all sent before the resend arrived, so it does not reach the failing order. The model
leaves out the acknowledgement word of a SYNC found in data (case ``link_hold_sync_in_data``), the
landing write that holds back the acknowledged number, the staging buffer's flow control, register
reads, the completion-slot limit and upstream packets cut over a cable pull (case
``link_cable_hold_up``), because the chip's transmit buffer holds whole packets. Its liveness check
asks only that every state can still reach the end, so a chain of SYNCs that timing keeps going is
found only through the reply bound.

Bridge chip reset
-----------------

The chip's RESET_N is low only during the system reset (power-up, reset button, loss of lock of
either PLL), retimed on the oscillator clock, and is high otherwise. The engine never resets the
chip at a cable return, at a reset of the bridge domain or at an engine reset. The chip drives the
bridge clock, which need not run while the chip is in reset, so a chip reset would look like a
second cable pull to the clock monitor and would restart the host's connection in the middle of its
resynchronization. The hunt already discards whatever the chip kept over the pull. A self-powered
chip can therefore hold any part of the host's last writes when the cable returns, and the engine
takes no partial packet from it.

Register Bus
============

The register bus runs on the divided register clock, which is a clock enable on the engine clock in
this prototype. Bus signals change only in cycles in which the divided phase (``reg_tick``) is
high, and every register-bus port carries both the engine clock and the phase. The host port is the
only bus master. It queues up to four register accesses in packet order and starts each in the tick
that completes the previous one, so a write takes two register-clock ticks. A register write
packet is accepted once it is queued, and later packets are decoded meanwhile. A register write is applied to the running engine in the cycle in which it
completes, and the Interface Specification gives its effect on traffic in flight.

The queue contexts are one block RAM, which a reset does not clear, so after an engine reset the
scheduler writes a zero context into each of the 256 rows, one a cycle, ahead of every other
operation. The register bus completes no access until the sweep is done, so that no QUEUE_CONFIG
write can be overwritten by it, and doorbells that reach the scheduler meanwhile are ignored,
because every queue is then disabled.

A write to QUEUE_SELECT makes the scheduler read the new queue's context in the next cycle, ahead of
configuration writes, doorbells and fetches. The registers hold its base and configuration from the
fourth cycle after the write, which is the earliest cycle in which the next access can start, since
an access takes two ticks of the register clock.

A doorbell is tested against its queue's context in the cycle after the context read, as every
operation is, but its outcome is registered, and the producer index and the queue's place in the
ready ring are written a cycle later. The doorbell therefore takes effect one cycle after its test
(Interface Specification, Doorbell outcome). The operation chosen behind a doorbell writes nothing,
so no configuration write, doorbell or fetch changes the context between the test and the write,
and doorbells are taken at most every other cycle. This keeps the context block RAM, which has no
output register, off the ready ring and the context write.

Trace Capture
=============

The trace unit records one 288-bit record every engine cycle into a 2,048-entry ring while armed.
A trigger (manual, a commit on a chosen region, an ECC error, a refusal or a translation fault)
fixes the trigger record, and capture stops after the programmed number of further records. The
host reads the window back record by record through TRACE_READ_ADDRESS and TRACE_DATA0 to
TRACE_DATA8.

Resets
======

The reset controller produces one reset for each domain. Each is asserted asynchronously and
released through a synchronizer in its own domain. A crossing FIFO is held in reset while either of
its sides is in reset, and no port accepts a transfer while the logic behind it is in reset.

The reset button asserts the engine and bridge resets and not the SDRAM reset, so for the SDRAM
side a press is the engine reset of the table below. The SDRAM reset is asserted only at
configuration and at a loss of lock of either PLL, together with every other reset (Clock and
Reset Plan, Reset domains).

.. list-table:: A reset of one domain alone
   :header-rows: 1

   * - Domain
     - Effect
   * - engine
     - Caches, tracker, lanes, queue contexts, sequence numbers and registers are cleared. Requests
       in flight are abandoned without completion. The host tables hold each such region's old or
       new descriptor, never a torn one, because a descriptor-table write is posted only after its
       translations are acknowledged. The bridge PHY stops reading from the bridge chip until the
       engine is out of reset. The SDRAM keeps refreshing and keeps its contents, and the engine
       reset is released only when the SDRAM side has finished every command it had accepted. The
       host must resynchronize and program the queues again. The lookup ports accept no lookup
       until the translation-cache sweep is done.
   * - SDRAM
     - The controller re-initializes the SDRAM without losing contents. The DMA holds every
       unacknowledged command in its replay buffer and reissues it in order. Lookups that hit keep
       being served, and misses wait.
   * - bridge
     - Asserted by the clock monitor when the bridge clock stops (cable pulled) and released when
       it runs again. Partial packets are discarded on both sides, and the bridge PHY hunts for the
       host's SYNC, so words that the chip kept over the pull are discarded too. The bridge chip is
       not reset. The engine keeps its sequence numbers, resend buffer and completion slots, keeps
       serving lookups, and keeps fetching while completion slots are free. The host
       resynchronizes as described in the Bridge Port section.

Rates and Budgets
=================

Request rate
------------

At 500,000 registrations a second the engine has 100 engine cycles for each registration. The
65,536 region indices last 131 ms at that rate, so a sustained rate needs one invalidate for each
registration. The engine therefore handles 1,000,000 requests a second, one every 50 cycles, and the
budgets and rate runs include the invalidates.

SDRAM bandwidth
---------------

.. list-table::
   :header-rows: 1

   * - Stream
     - Bytes a request
     - MB/s
   * - registration: fetch 32, page-list read 128, translation writes 128, descriptor write 32
     - 320
     - 160
   * - registration: slot and page list landing from the bridge
     - 160
     - 80
   * - invalidate: landing 32, fetch 32, descriptor write 32
     - 96
     - 48
   * - state reads, every request missing the descriptor cache
     - 32
     - 32
   * - lookup refills
     - 64 a miss
     - 38
   * - total
     -
     - 358

The requirements give about 350 bytes a registration, 176 MB/s at the target rate, for the
registration's own traffic. That matches the first line above plus a 32-byte state read
(320 + 32 = 352 bytes, 176 MB/s); the table counts the state reads on their own line, together with
those of the invalidates. The landing traffic and the invalidates come on top, as the requirements
state for the bridge and as a sustained rate needs.

The SDRAM gives 571 MB/s raw (142.857 MHz x 4 bytes) and 400 MB/s at 70 % efficiency, so the
engine needs 63 % of the raw rate. The refill line of 38 MB/s is what remains of the 70 MB/s that
the requirements allow for cache misses once the state reads are counted. At 64 bytes a miss it
allows 590,000 lookups a second, 0.6 % of the 100 million, to miss both caches, which bounds the
working set of the rate runs. Requests on one region that lie in the tracker take their state from
the tracker and need no state read, so 32 MB/s is the worst case.

Of the 358 MB/s, 208 MB/s move in 128-byte runs within one row (page-list reads, translation
writes, page-list landing), at about 85 % efficiency, and 150 MB/s in single bursts, at about 60 %
in the worst bank state. The SDRAM is then busy about 87 % of the time, and refresh takes 1.3 %
more (13 cycles every 998). The rate runs report the traffic by stream and whether the rate was
held.

Bridge bandwidth
----------------

Downstream the bridge carries the slot and page list of each registration (160 bytes plus the
headers and check words of two packets and a doorbell, 208 bytes) and the slot and doorbell of each
invalidate (64 bytes), 136 MB/s at the target rate. Upstream it carries a 28-byte completion packet
(header, sequence word, the 16-byte record and a check word) for each request, 28 MB/s. The bridge
gives 400 MB/s raw, shared in time between the directions, so the 164 MB/s leave 236 MB/s for bus
turnarounds, stalls of the chip and resends. The upstream check word costs 4 MB/s of that margin,
so upstream packets carry one as downstream packets do.

Visibility bound
----------------

Every 16-entry registration must be visible within 150 engine cycles of its fetch. The bound is
counted from the first cycle in which the scheduler presents the request's fetch to the DMA, so
the wait for the DMA to accept it is inside the bound. An engine cycle is 20 ns, which is 2.857
SDRAM cycles.

The DMA accepts a read only when it can send it to the SDRAM domain, and at most one command waits
there beside the one executing. The controller takes a new command at most 14 SDRAM cycles (98 ns)
after a 32-byte command, the longest loop of the command credit (see DMA), and every command is
assumed to miss its row in the bank that its predecessor left open. Read data return at one 64-bit
beat an engine cycle, and the return crossing takes up to 5 engine cycles.

Because at most two requests lie between fetch presentation and commit, a 16-entry registration A
competes in class 0 with one other request R, one command at a time, and while R is in flight no
other fetch is presented.

.. list-table:: Visibility budget of a 16-entry registration (engine cycles)
   :header-rows: 1

   * - Phase
     - Worst case
     - Derivation
   * - request fetch
     - 42
     - ahead of it: one executing write, one waiting write, one 128-byte read of R and one refresh;
       then its own read and the return crossing
   * - dispatch
     - 4
     - decode, allocation, lane start
   * - state read and page-list read
     - 80
     - the state read and the four bursts of the page list, each behind one command of R, with the
       16 beats of the page list drained at one a cycle; each command leaves the lane's command
       register one cycle after it is chosen
   * - write phase
     - 17
     - decision, four translation-cache writes through the queue, commit choice (9); R's groups in
       the queue, writes refused for pending drops (8)
   * - commit
     - 1
     -
   * - total
     - 144
     - 6 cycles of margin

The refresh is counted once, because refreshes are at least 998 SDRAM cycles (7.0 us) apart,
longer than the whole bound (3 us). With a descriptor-cache hit, or with the state forwarded from
the tracker, the state read drops out and the page-list phase is 61, for a total of 125. A request that conflicts with A is
older, so it is R, and A's write phase waits for R's commit. When R is an invalidate whose state
read misses and A has its state forwarded, A's page-list read can be issued first (A starts it at
dispatch), and R's state read then returns behind it. That order is budgeted below. A registration that waits on a long
registration with an overlapping range is outside the bound, because the host gives overlapping
ranges only to a region that has been invalidated. Registrations fetched within 150 cycles before
a reset of the SDRAM or engine domain, or while its replay runs, are outside the bound as well.
The figures above are computed from the controller and DMA design; the full-length runs report the
largest fetch-to-commit value seen.

From A's last page-list beat, the decision takes one cycle, the lane offers its first group one
cycle later, the front takes the four groups in four cycles, the last group reaches the cache in
the cycle after, the commit is chosen in the next cycle and happens in the one after that, nine
cycles in all. R's groups alternating with A's in the translation-write queue add at most four
cycles, and a write refused because a pending drop conflicts with it at most one cycle a group,
for 17. The commit waits for no descriptor read (Descriptor read arbitration).

A's write permission comes from a tracker query (see Tracker queries). Compared with a selection
per lane answered in the cycle after the query, the shared query answers two cycles later, and its
grant can wait three cycles for other lanes. With the head asked at least every other query, a
permission that holds in some cycle is seen by the lane at most 15 cycles later. That latency stays
outside the budget when A has no conflict, because A's permission then holds once the overlap row
of its entry is refreshed, a few cycles after dispatch and long before its page list is staged. A
query at dispatch is no longer needed, so a request with an older entry on its region starts its
page-list read two cycles earlier than with one.

With a conflict the query latency is inside the budget. R is then an invalidate of A's region, A's
state is forwarded, and R's state read can return behind A's page list (review row D11).

.. list-table:: Visibility of a re-registration behind an invalidate's state read (engine cycles)
   :header-rows: 1

   * - Phase
     - Worst case
     - Derivation
   * - request fetch and dispatch
     - 46
     - as above
   * - page-list read, state forwarded
     - 61
     - as above
   * - rest of R's state read
     - 4
     - R's 32-byte read behind A's 128-byte read in the controller and in the return buffer
   * - R's decision and commit
     - 3
     - decision, commit choice, commit
   * - A's permission seen
     - 15
     - the shared tracker query
   * - A's write phase and commit
     - 18
     - as above
   * - total
     - 147
     - 3 cycles of margin

The case ``reregister_behind_invalidate_read`` runs this order (69 cycles without contention). The
bound is met with three cycles to spare in this derivation. The case ``reregister_behind_invalidate_load``
produces the order under load, with lookups hitting and missing in the descriptor cache: of its
200 re-registrations, 26 take this order and reach at most 85 cycles. The derivation counts about 17
cycles that the order cannot contain, because the other request is an invalidate, which has only its
32-byte fetch ahead of A's fetch and no command ahead of A's page-list read, and writes no
translation groups.

The chain of this order holds three 32-byte commands counted at 14 SDRAM cycles: the executing and
the waiting write ahead of A's fetch, and the command of R ahead of A's page-list read. While the
DMA's count of taken commands moved a cycle after the take, each of these loops could last 15
cycles, 3 SDRAM cycles (1.05 engine cycles) more than the derivation counts, which this order had no
margin to absorb. With the count moved in the take cycle the loop is again at
most 14 cycles. Since commits no longer wait for descriptor reads, the order takes at most 147
cycles.

The limit of two requests does not limit the rate. A 16-entry registration takes about 75 cycles
from fetch to commit in the typical case and an invalidate about 45, so two requests in flight
allow about one request every 30 cycles against the one every 50 that the rate needs.

Lookup slots
------------

Four ports at one lookup every two cycles make 100 million lookups a second. The descriptor cache
offers four read ports a cycle on every line and lookups use two. The translation cache
offers each lookup port a RAM port of its own on every bank. Each port pipeline accepts one lookup a cycle, so half its slots
remain for replays and bank waits.

The half holds whatever regions the ports read. The descriptor cache reads four lookup rows in a
cycle without a write or a probe, and at least two in every cycle without both, and the reads of
one region in one cycle take one row (Descriptor read arbitration). Commits, installs and probes
take a few percent of the cycles, so a port left waiting by one is granted in the cycles after it,
and its replays take the spare slots. A translation read loses only to a write or drop of its
bank in its copy (Translation cache). It is presented again in the next cycle, which is free
because each port issues every other cycle, and a lookup replays only when a lost read has a
lookup entering stage T behind it.

A port holds 128 lookups, so that its generator is never held back while one line that all its
lookups use is refilled. A miss on that line keeps every later lookup of the line in the port until
the refill's done wakes them, and new lookups keep arriving at one every two cycles.

.. list-table:: Lookups held while one line is refilled (engine cycles)
   :header-rows: 1

   * - Step
     - Cycles
     - Derivation
   * - first miss accepted to its exit
     - 12
     - the hit latency
   * - miss entry taken, request presented
     - 2
     -
   * - intake, compare and gate
     - 3
     - the intake is idle at the budget's miss rate
   * - gate to install
     - 177
     - Refill latency, no pin wait
   * - done taken, entry woken, list spliced
     - 3
     -
   * - total
     - 197
     -

In 197 cycles the generator issues 99 lookups, all still in the port when the list is woken. The
first replay and the new lookup after it leave about 12 cycles later, while six more arrive, so the
port holds at most 105. From then on each replay alternates with a new lookup, which now hits, so
two lookups leave for every one accepted and the count falls. The power of two above 105 is 128.

The figure covers one missing line. When one key misses both its descriptor and its translation
line, the translation miss is found only after the descriptor refill, about 210 cycles after the
first lookup, and its refill takes about 190 more, so about 200 lookups gather and ``lookup_ready``
falls for about 170 cycles. At the budget's miss rate one lookup in about 210 misses both caches,
and the rate frames spread every port's lookups over many keys, so they do not meet this order. Block RAM is 512 rows deep,
so 128 rows cost no more blocks than 64 would.

Refills at the budget
---------------------

The refill line of the budget allows 0.6 % of lookups to miss. A working set that reaches it has
more live regions than the caches hold, while the lookups stay on a set that fits, so that misses
come from registrations evicting lines in use rather than from lookups of two regions that share a
line. The miss-rate frame keeps 1,536 live regions of 16 pages over 2,048 region indices and 2,048
translation blocks (1.5 times the 1,024 descriptor lines and three times the 8,192 translation
entries) and keys on at most one region per descriptor line and per translation block modulo 512.
Every commit then installs a line that a key uses about one time in four, and every registration
writes a block that a key uses about one time in two. The frame must reach at least 6 misses per
1,000 lookups, and reports refill traffic beside the other streams of the SDRAM budget.

Tracker and buffer depths
-------------------------

A registration stays in the tracker from dispatch to the acknowledgement of its descriptor-table
write, about 150 to 400 cycles at full load, because its class-1 writes wait behind class-0 reads.
At one request every 50 cycles that is 3 to 8 live entries, so 16 entries leave a factor of two.
Each lane has two buffer halves of 512 entries, which hold the longest page list and let one
request stage while the other writes. A half is free once the DMA has taken its translation writes
and the request moves into the half's entry of the descriptor write buffer. That entry holds the
half's previous request until its descriptor-table write is acknowledged, so at full load a half
waits there only when its previous request takes longer than the staging and write phases of the
next one. The translation-write queue in the front holds two groups, one waiting for the cache
and one taken in the same cycle, which is what a lane that writes every cycle needs.
At one completion a microsecond and an acknowledgement delay of about 10 us, the host port needs
about 10 completion slots, and it has 32. Each port holds 128 lookups (see Lookup slots).

Logic Budget
============

The device has 83,640 LUT sites, and the requirements estimate 51,800 LUTs for the engine, 62 % of
them. The first full-device run used 92 % and did not route, so each unit has a budget below, and
the design is measured against it after every structural change. Sizes count LUT4 cells, two for
each carry cell (CCU2C) and six for each distributed-RAM block (TRELLIS_DPR16X4), and come from a
synthesis with the hierarchy kept (``make area``). Keeping the hierarchy stops optimisation across
unit boundaries, so the flattened design is smaller: 74,172 against 82,535 at commit 12a0bb3. The
fill that decides routability is the packed count of combinational cells.

The budgets follow from what each unit holds and compares. A 16-bit equality costs about 11 LUTs,
a 16-bit range check two carry chains of 8 cells, a SECDED decoder of 64 bits about 165 LUTs and
an encoder about 70. Storage deeper than a few entries is in block or distributed RAM, so a queue
costs its read selection once, not once for each entry.

.. list-table::
   :header-rows: 1

   * - Unit
     - Holds and compares
     - Budget
   * - scheduler
     - 256 queue contexts in block RAM, the ring of queues with work, request fetch and dispatch decode
     - 4,000
   * - lanes and front end
     - per lane the page-list checks, descriptor assembly, state checks and the compare of its
       pending translation ranges against the other lanes (2,800 each); one commit path and one
       translation-write path selected between the lanes (800)
     - 12,000
   * - descriptor cache
     - ten decoders and four encoders (1,900), arbitration of four read ports between four reads, a
       probe, a write and a drop, four 128-bit result selections, the valid bits in block RAM
     - 5,000
   * - translation cache
     - four decoders and four encoders (940), arbitration of eight banks between four reads and a
       four-entry write, four 64-bit result selections from eight banks, the reset sweep
     - 4,000
   * - tracker
     - 16 entries of region and block range, the compare of each allocation against all 16 (about
       700), the age matrix, one shared lane query
     - 5,500
   * - lookup ports and generators
     - per port the compare of stages D and T against the 16 entries (about 860), protection,
       access and bounds checks, the translation index, the four miss entries with their line
       compares, the list registers, pins and drop queues, the identifier ring and next pointers in
       distributed RAM (3,000); per generator the key selection, address arithmetic and tag ring
       (550)
     - 10,000
   * - refill unit
     - four slots with merge compares, the refill gate against 16 entries, beats streamed to the
       caches oldest first, an answer to each request, a pin table of four entries
     - 1,200
   * - lookup core glue
     - probe and drop routing between the lanes, the ports and the caches, fault counting
     - 1,000
   * - DMA and SDRAM controller
     - seven requesters in two classes, the read-after-write order check, replay log, crossing
       FIFOs, the controller's bank state
     - 6,300
   * - bridge, host port and registers
     - packet framing, sequence numbers, resend buffers, the register block and its counters
     - 3,500
   * - trace
     - record assembly and trigger; the 2,048 records are in block RAM
     - 500
   * - top level
     - reset controller, clock monitor, I/O registers
     - 300

The budgets add up to 53,300 in the hierarchical count, which corresponds to about 48,000 after
flattening. The trace takes 2,000 less than the plan's line for it, because its window lies in
block RAM, and the ports, generators and register block take that and 1,500 more.

Protocol Models
===============

The registration ordering and the lookup side were model-checked in Murphi before their RTL was
written, at the smallest size at which requests collide. Three models are kept. The message model
treats each message and cache access as one atomic step and checks deadlock as liveness. The
pipeline model steps one engine cycle at a time with only the stalls and bypasses of this
specification, with two lanes, two lookup ports with one lookup each, one refill slot, two key
variants, two region indices and two translation blocks of one entry each. It checks deadlock as a
cycle without stalls that changes nothing, with a bound on replays. Both check ownership, data
(every lookup result equals the committed tables at one instant between issue and response), order
(fetch order per region, host descriptor writes in order) and deadlock. The refill model holds the
lookup side alone: two ports with two or three lookups, miss entries with their lists, two refill
slots, two pins, a descriptor and a translation line shared by regions A and B, and one request on
region B that is refused or commits. It checks progress of every lookup on region A, deadlock as in
the pipeline model, one refill per line in flight, one miss entry per line in a port, and a bound on
lost translation reads. Each rule
is shown to matter by a variant with that rule broken, which must fail. The Model Check run record
gives the state counts and times.

The models found three faults in the registration rules as first written, and the rules above
include the fixes.

- The stage T check against entries that were uncommitted at stage D depends on the delay between
  the two stages. With a longer delay, an invalidate of region A can be allocated and commit, and a
  registration of region B can reuse A's block and commit, between a lookup's two reads, so the
  lookup returns B's page under A's key. The commit flag makes the check independent of the delay.
- Two allocations in one cycle let the younger entry miss the older one on its region, probe the
  cache early and be refused against a state that the older entry then changes. Allocation is one
  entry a cycle.
- A translation refill that passes the gate in the cycle in which a registration on its block is
  allocated is neither held nor marked for discard, and installs the old translation over the new
  one. A refill that passes records the entry being allocated in the gate cycle in its match
  vector, so that entry's write start discards it.

Refill gate
-----------

The pipeline model holds the refill gate closed only by entries that have started writing, with no
stale, half-written or early result and no decision out of fetch order. The gate is closed by every
entry on the region (for a translation refill, on the region or a registration whose range holds
the block) that is writing or committed, or that starts writing in the gate cycle. An entry that
starts writing marks the busy refill slots of its region or range for discard. A refused request
never closes the gate. The model installs a returned refill after any number of cycles, as a pin
can hold it, and a request for a line in flight joins it with no gate check, as a port's miss entry
does. Marking at allocation is not needed: the model passes without it. The rule fails when the gate
ignores writing entries, when it misses an entry that starts writing in the gate cycle, and when
write-phase start marks nothing.

A request answered closed moves its lookups to the tracker wait, so it must count a commit or
retirement made in the gate cycle, or in any cycle between the gate compare and the move of the
list, as the event that wakes them. Otherwise the entry that closed the gate can retire in that
window, and with no later request the lookups wait forever. The model fails this way when the
window is not counted.

Miss entries and pins
---------------------

The refill model checks the miss entries, joins, slot answers and install pins of Lookup Pipeline.
A lookup on a region that no committing request changes is answered, with no deadlock, while it
shares its descriptor line, or both its lines, with a region that is looked up together. It
replays at most three times with the descriptor line shared and at most five times with both lines
shared (the model fails with two and four allowed). The derivation in Lookup latency takes four
replays.

Two regions that share both their lines need the descriptor pin hold of the lookup port. A
descriptor pin whose last woken lookup leaves the pipeline for a translation refill and joins a
miss entry is held until that entry is woken by its refill's done, and the pin is then armed again
on the woken list, or until the entry is answered closed, and the pin is then released. The hold
was added to the RTL first, after testbench runs left lookups unanswered, and to the model
afterwards. Without it (``CROSSING`` set to 0) a lookup on A can replay forever, even when the only
request on B is refused, and the model reaches the same state again after 16 cycles.

.. list-table:: Livelock with both lines shared and no hold
   :header-rows: 1

   * - Step
     - Lookup on A (port 1)
     - Lookup on B (port 0)
   * - 1
     - waits for its translation refill
     - waits for its descriptor refill
   * - 2
     - A's translation line is installed and pinned, the lookup is woken
     - B's descriptor line is installed over A's and pinned, the lookup is woken
   * - 3
     - replays and misses its descriptor line
     - replays, hits its descriptor line and misses its translation line
   * - 4
     - both leave the exit stage, which releases both pins
     -
   * - 5
     - A's descriptor line is installed over B's, the lookup is woken
     - B's translation line is installed over A's, the lookup is woken
   * - 6
     - replays, hits its descriptor line and misses its translation line
     - replays and misses its descriptor line
   * - 7
     - requests its translation line again, and step 1 follows
     - requests its descriptor line again

A translation pin is never held across a descriptor refill. A variant that holds it
(``BUG_CROSSING``) deadlocks with both lines shared, even with three pin entries: A's translation
pin waits for A's descriptor refill, whose position B's descriptor pin holds, and that pin waits
for B's translation refill into the position that A's pin holds.

The hold deadlocks through the pin table when a translation install needs a free pin entry. When
every pin entry holds a descriptor line across a translation refill, no translation install finds
a free entry, and no held entry is released (``UNPINNED_TRANSLATION`` 0, which fails). The model
reaches this state with two pin entries and two lookups on regions whose descriptor lines lie
apart, and ``engine_reset_first_lookup`` reached it in the RTL. The RTL therefore installs a
translation line without a pin when no entry is free, and so does the model. That leaves one fault
open: while crossing pins hold every entry, a translation line installed without a pin is not kept,
so two regions that share only their translation line take turns again, and the run with the
translation line shared alone is kept as a listed miss (three pin entries pass). The model has no
time limit, so the RTL's end of a crossing after 2,048 cycles is not checked. Reserving a pin entry
for translation installs, by letting a descriptor pin cross only while another entry is free,
would close the fault and is not built.

A pin must hold its position until the port's level for it can be seen. With the done announcement
and the port's level each registered once, the refill unit must ignore the levels in the first cycle
of a pin, and the two cycles of Lookup Pipeline cover that. A pin that takes the level at once is
released before the woken lookups replay. Without the hold the lookup on A then livelocks with
only the descriptor line shared. With the hold the entry goes to A's translation install while
the port still counts it as a descriptor pin, and the port holds it across a refill of that same
translation line, which then waits for good.

The model writes the line in the cycle of the install grant and takes the pin and sends the done
in the next cycle, as the refill unit does with its registered grant. No other install is granted
and no request merges into the slot in that cycle.

The model also decided one point where the rules are silent. A refill slot is taken again only
after its done has reached the ports. A slot freed at install and answered to a new request in the
same cycle would otherwise let the new miss entry take the earlier done, and its lookups would
replay before their line is installed.

Translation read retry
----------------------

The model was written when the two ports of a pair shared one RAM port of each translation bank.
Since the cache holds two copies (Translation cache), reads no longer contest each other and lose
only to writes and drops, which the model leaves out, so its pair contest now stands for a lost
read of any cause. With the retry bit a lookup loses at most two translation reads in a row to its
pair port. Two
retry reads on one bank fall back to the alternation, so a retry read can lose once more to a
retry read of the other port. With the alternation alone a lookup lost three in a row at the
model's size (three lookups on two ports, all on one bank). The model has no rows, so every two
reads of a pair on one bank contest there. Writes are not in the model, so the rule that a retry
read keeps its RAM port against a write unless the other read of its copy is a retry too is not
checked there. The model presents a lost read again in the next
cycle when no lookup enters stage T, as the port does; with that it finds no lookup that loses two
reads in a row at its size, so the run that shows the bound of two reached leaves it out.

Decisions and limits
--------------------

Where the rules were silent the models decided, and this specification follows them: a parked
lookup replays from stage D once every entry it parked on has retired, or when its refill returns,
installed or discarded; a translation fault is answered only after one refetch with the descriptor
read again, while no entry on the region is live; an invalidate's range is known when its state is
known, and a free old descriptor gives an empty range.

The models leave out the lane double buffer, the two descriptor halves as separate rows, tracker
entry reuse, resets, the visibility bound, the completion-slot limit, protection, access and bounds
checks, and whole-burst translation writes. The pipeline model has one lookup a port and one refill
slot, so the replay wait is not modelled there. The refill model leaves out data, ECC drops and the
drop queues, the entry-wait list with more than one waiting lookup, more than one request on region
B, and translation writes in the read arbitration. It checks joins with three lookups only when all
three are on region A, and the retry bit only with the request on B refused. Those cases are
covered by the testbench alone. A miss in the model never goes straight back to the woken list, so
the rule that such a lookup keeps a held descriptor pin armed is not checked.

Changes to the Plan
===================

The plan was changed in these places. The requirements are unchanged.

.. list-table::
   :header-rows: 1

   * - Change
     - Reason
   * - At most two requests between fetch issue and commit
     - With four lanes staging together the page-list reads of the plan take 224 SDRAM cycles for
       one lane (78 engine cycles against 75), and the state read was missing from the budget. Two
       requests bound the competition and the budget closes at 147.
   * - Page-list read as one 128-byte command; round-robin per command
     - A 32-byte round-robin broke each lane's row access into separate activates.
   * - State read issued at dispatch, state forwarded from the tracker
     - The state read usually misses with 65,536 regions on 1,024 lines and cost 25 cycles after
       staging. Issuing it at dispatch overlaps it, and forwarding the result state of an older
       entry on the region removes the read, and any wait on retirement, when one exists.
   * - Request fetch budget 42 instead of 25, counted from the fetch's presentation to the DMA
     - The fetch competes with one page-list read, two writes and a refresh in the worst case.
   * - Descriptor-table write after every older live entry on the region has retired
     - Otherwise a register and invalidate of one region can post their descriptor writes in the
       wrong order (the invalidate needs no translation acknowledgements), leaving the table valid
       after the invalidate completes.
   * - An invalidate with an unknown range conflicts with every younger registration, and lookups
       park on a block match as well as a region match
     - Otherwise a registration that reuses an invalidated region's translation block can write it
       while lookups of the invalidated key still hit the old descriptor.
   * - Downstream packets numbered and resent after resynchronization
     - Otherwise a complete packet lost in the crossing FIFO at a cable pull is never noticed, and a
       later request uses an old page list.
   * - Downstream packets end with a check word; the PHY hunts for a SYNC after a dropped frame
       and after every reset, and the engine sends NAK
     - Otherwise one lost word shifts a landing write by a word and is accepted, the header of
       the next packet is then read as a frame of up to 65,536 words and the link hangs, and words
       that the chip kept over a cable pull are taken for a packet.
   * - Completion slot reserved before each fetch
     - Otherwise with the cable out requests in flight cannot retire, their entries stay live and
       their lookups fill the parked-lookup queues.
   * - Single-bit errors dropped, not rewritten, in both caches
     - The plan's cache section rewrote the line, which can undo a commit.
   * - Translation table in blocks of 16 entries
     - The lookup half has no room for a 20-bit translation base, and a 16-bit block number is also
       what the tracker compares.
   * - Protection domain of 10 bits, physical addresses of 48 bits
     - Both fit the lookup half and the cached translation entry with their tags.
   * - State-read traffic in the SDRAM budget (32 MB/s)
     - It was folded into the refill limit; the refill share is now 38 MB/s.
   * - DMA order check made for one read requester a cycle
     - Comparing all six read requesters with all thirteen waiting or unsent writes in every cycle
       took 78 compares and about 2,900 LUTs, half of the DMA. The check keeps the rule exact and
       leaves the visibility budget and the rate unchanged.
   * - Descriptor-cache valid bits in a 1,024 x 4 RAM beside each lookup copy, four copies of each
       bit decoded as a code of distance 4, a drop taking the cache ahead of every other access,
       and a 512-cycle sweep after reset
     - The 1,024 valid flip-flops and their four 1,024-way read selections cost about 4,950 LUT4.
       A drop presented to the cache is never refused. A lookup port's drop waits in its port
       while a commit holds the reservation, and a drop from the probe path, which cannot wait,
       refuses the reservation for the next cycle instead; a commit that it delays by one cycle
       loses nothing.
   * - Descriptor cache without banks, its lookup half held in two copies and its upper half in a
       RAM of its own (26 blocks against the plan's 18)
     - Two banks of two ports read two lookup rows a cycle for all regions of one parity, which four
       ports on distinct regions at one lookup every two cycles fill, so each commit, install or
       probe on that bank cost two reads that were never made up (review row D45). Four read ports
       on every line leave at least one read a cycle to the lookups, and two in every cycle without
       both a write and a probe.
   * - Translation cache in two copies, each lookup port on one fixed RAM port of every bank of
       its copy (64 blocks against the plan's 40)
     - With any lookup port on either port of a bank, each port's word came through a 16-way
       selection of 72 bits, about 3,300 LUT4 in all. A fixed port needs an 8-way selection. With
       one copy the two ports of a pair shared a RAM port, and four ports on entries of one bank
       filled both RAM ports of that bank, so each write to it cost a read that was never made up
       (review row D46). Writes take whichever port of a bank the reads of a copy leave free.
   * - Lookup records kept in a 128-row store per port with identifiers in its queues and lists,
       and refill beats in a 16-row beat store
     - Records in flip-flops behind wide selections made the four ports with their generators
       about 15,500 LUTs against the plan's 8,000, and the refill unit another 2,800. The stores
       bring them to about 9,500 and 1,500. The rest is mostly the tracker compares of every
       lookup and refill, which the plan requires.
   * - One probe, one commit and one translation-write path from the lanes to the caches, chosen
       round robin in the front; no per-lane buffers in front of the caches
     - Four 256-bit buses each way, with two 278-bit buffers per lane, cost about 6,800 LUTs and
       helped fill 92 % of the device. The caches take one descriptor write and one translation
       write a cycle in any case.
   * - Lane queries answered by one shared, pipelined tracker selection; the older entry on the
       region reported with the dispatch
     - With a full selection per lane, and every entry's answers and forwarded state kept in
       parallel, the tracker needed about 9,000 LUTs, against about 5,300 with the shared query. The
       query adds two cycles and up to three of arbitration, outside the visibility budget.
   * - Only lines installed by a refill are pinned, and a pin holds until the lookups that the
       install woke come back to the exit stage, answered or parked again
     - A line installed by a commit wakes lookups of a region that the commit changes, which the
       clear-lookup bound leaves out. Holding a pin to each lookup's answer would make a pin wait
       for the lookup's next refill, and pins could then wait for each other.
   * - Translation-table writes wait for every older overlapping registration, in the same lane too,
       to report its writes acknowledged to the tracker
     - The tracker already holds the ordering and overlap of every entry, which replaced twelve range
       compares in each lane. Within one lane the added wait applies only to overlapping ranges.
