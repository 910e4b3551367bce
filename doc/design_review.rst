=============
Design Review
=============

The plan was reviewed before design work by reading it against the requirements and working
concrete cases through it. Each row gives a fault that was shown with a failing case, its
severity, the fix, and the test or run that would fail if the fault came back. Rows R1 to R12 come
from the first review of the plan, rows S1 to S6 from a second review, and rows M1 onward from the
protocol models. Rows D18 to D31 come from a review of the lookup-side change (lookup slots, miss
entries, install pins, retry reads and the refill gate on writing entries) made against its design
text before its RTL was written, and each was then checked against the RTL. Rows D33 and D34 come
from a review of the link's check word and filler words, which found no fault in the valid words of
the descriptor cache reviewed with it. Rows D35 to D39 come from faults reproduced at the pins of
``fre_top``, row D40 from writing out the trace record's fields, row D41 from the fix of D36, row D42 from a review of those fixes, which found no fault
in the fixes themselves, row D43 from the four-state run of the release checks, row D44 from a
review of the fix of D42, row D45 from a fault reproduced at the pins against the requirements'
rate, and row D46 from a search for the same fault in the translation cache. Test names are case files in ``tests/cases`` unless stated
otherwise.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - The first registration after reset misses the descriptor cache. Its state refill matches
       the lane's own tracker entry and waits for it to retire, which needs the state check, so
       the lane hangs and fetching stops after eight requests.
     - serious
     - The state read is the lane's own and is issued only when no older entry on the region is
       live; otherwise the state is forwarded from the tracker.
     - ``r1_cold_state_read``; ``model_cold_own_state_read``
   * - R2
     - Register X then invalidate X on two lanes. The invalidate checks X while the registration
       is still staging, finds it free and is refused, and X stays valid.
     - serious
     - The state check is final only at write-phase start, after every older conflicting entry
       has committed.
     - ``r2_state_check_order``
   * - R3
     - A translation refill issued before an invalidate and re-registration of its region returns
       after the new translation is written and installs the old-variant entry.
     - serious
     - An entry that starts its write phase marks outstanding refills on its region or range for
       discard, and no refill passes the gate while an entry on them is writing or committed; a
       variant mismatch drops and refetches, and a persistent one with no live entry is a
       translation fault.
     - ``r3_refill_reregistration``; ``model_refill_across_reregister``;
       ``refill_gate_write_start`` (fails when the gate ignores an entry that starts writing in the
       gate cycle)
   * - R4
     - A corrected single-bit read is written back after an invalidate of the line commits, so the
       old valid descriptor returns.
     - serious
     - A correction is returned and counted and the line is dropped, never rewritten.
     - ``r4_corrected_error_commit``; ``model_corrected_before_invalidate``
   * - R5
     - An engine reset after the descriptor-table write landed but before the last translation
       writes leaves a valid descriptor with old-variant translations.
     - serious
     - The descriptor-table write is posted only after the translation writes are acknowledged.
     - ``r5_engine_reset_tables``
   * - R6
     - A refused request never retires its tracker entry, so refills on its region block for good
       and 16 refusals fill the tracker.
     - serious
     - A refusal retires the entry at once and queues an error completion.
     - ``r6_refusals_retire``; ``model_refused_requests``
   * - R7
     - The SDRAM budget left out the invalidates that a sustained rate needs (422 MB/s against
       400 with 64-byte requests).
     - serious
     - 32-byte request slots and invalidates in the budget and in the rate runs (358 MB/s).
     - ``r7_rate`` full frame (rate run, traffic by stream)
   * - R8
     - The visibility bound was counted from dispatch, leaving the request fetch out.
     - serious
     - Counted from fetch issue, with the fetch in class 0 and in the budget.
     - ``r8_visibility``; every case checks the bound in the reference model
   * - R9
     - Four lanes read page lists from one bank at once, and a long list ahead pushes a 16-entry
       registration far past the bound.
     - serious
     - Class-0 round-robin per command, and at most two requests between fetch and commit.
     - ``r9_mixed_list_lengths``
   * - R10
     - The miss budget counted a descriptor refill only, while a miss usually needs a translation
       refill too.
     - minor
     - 64 bytes a miss; refill traffic measured in the rate runs.
     - ``r7_rate`` full frame (refill traffic reported)
   * - R11
     - An invalidate wrote an invalid state while a registration required free, so every
       re-registration was refused.
     - minor
     - One free state, written by an invalidate and by host initialization.
     - ``reregister_variant``
   * - R12
     - The bridge signal count was given as 45 instead of 44.
     - minor
     - Corrected in the pin plan.
     - pin plan check
   * - S1
     - Register(5) then invalidate(5). The invalidate commits free after the registration's commit
       but posts its descriptor-table write at once, before the registration's, which waits for
       its translation acknowledgements. The table ends valid, and after the line is evicted a
       lookup with the old key succeeds.
     - serious
     - A descriptor-table write is posted only after every older live entry on the region has
       retired.
     - ``descriptor_write_order``; ``model_register_invalidate_order``
   * - S2
     - Invalidate(5) then register(9) reusing 5's translation block. The invalidate's range is
       known only from its descriptor, so the two do not conflict, and the registration writes
       the block while lookups of key 5 still hit the valid descriptor and return 9's page.
     - serious
     - An invalidate conflicts with every younger registration until its range is known, and
       lookups park on a block match as well as a region match.
     - ``invalidate_range_reuse``; ``model_reuse_translation_block``
   * - S3
     - A complete page-list packet in the crossing FIFO is lost at a cable pull. The host goes on
       with the slot and doorbell, and the registration uses an old page list.
     - serious
     - Downstream packets are numbered; after resynchronization the engine reports the next
       expected number and the host resends from there.
     - ``cable_pull_page_list``
   * - S4
     - With the cable out the completion buffer fills, requests in flight cannot retire, and their
       parked lookups fill the queues and stall the ports.
     - serious
     - A completion slot is reserved before each fetch and released on the host's
       acknowledgement.
     - ``cable_out_completions``
   * - S5
     - Four lanes stage 16-entry lists together with a lane change after every burst, and the
       state read is not budgeted. The sum is 153 cycles against 150.
     - serious
     - 128-byte page-list reads as one command, state read issued at dispatch or forwarded, and at
       most two requests between fetch and commit (budget 145).
     - ``four_lanes_visibility``
   * - S6
     - The cache section rewrote a corrected line while the ordering section dropped it. A
       rewrite of an old free descriptor after a short write phase hides the registration.
     - serious
     - One rule in both places: return corrected data, count, drop the line.
     - ``single_bit_before_write``
   * - M1
     - The stage T check uses the entries uncommitted at stage D. With a stage D to stage T delay
       longer than an allocation and commit, invalidate(A) commits and register(B) reuses A's block
       and commits between a lookup's two reads, and the lookup returns B's page under A's key.
     - serious
     - Every commit on the lookup's region or block flags lookups between stage D and stage T, and a
       flagged lookup parks.
     - messages model; ``model_lookup_held_across_commit``
   * - M2
     - Two entries allocated in one cycle on one region. The younger one does not see the older,
       probes early and is refused against the state that the older one then changes.
     - serious
     - One allocation a cycle; compares see every entry allocated in an earlier cycle.
     - pipeline model; ``model_back_to_back_dispatch``
   * - M3
     - A translation refill passes the gate in the cycle in which a registration on its block is
       allocated, is not marked for discard, and installs the old translation over the new one.
     - serious
     - The gate compares against the entry being allocated, and a refill that passes records it
       in its match vector, so that entry's write start discards the refill.
     - pipeline model; ``model_refill_same_cycle_allocation``
   * - D1
     - Register A on block 5, invalidate A, register B on block 5, in different lanes. A's
       translation-table writes are still queued in its lane after its commit, and B's writes,
       posted later from another lane, land first, so the table holds A's translation under B's
       descriptor and a later refill returns a wrong page.
     - serious
     - A lane sends its translation-table writes only after every older overlapping registration in
       another lane has had its writes acknowledged.
     - ``translation_write_order``
   * - D2
     - A 16-page registration fetched while an older registration reads a long page list with four
       128-byte reads in flight. The return path is slower than the SDRAM, so two or three of the
       long list's reads (32 to 48 beats) queue ahead of each read of the short one, which becomes
       visible after 153 to 155 cycles.
     - serious
     - A lane keeps one page-list read in flight, and a fetch goes only to a lane with no request
       still staging, writing or committing.
     - ``r9_mixed_list_lengths`` and ``random_mixed`` full frames
   * - D3
     - A generator reads the key-table entry that a GEN_KEY_DATA3 write replaces in the same cycle.
       The key RAM's read during write is undefined, so the lookup is built from an unknown entry
       (region 0 in Verilator, unknown in Icarus, where the port then left lookups unanswered).
     - minor
     - The generator skips a draw that falls on the entry being written and draws again the next
       cycle.
     - ``generator_key_rewrite``, in Verilator and Icarus: every key-table entry flips between two
       keys that differ in every field while the generators run, and the reference model's key-table
       check fails any lookup not built from one entry. With the fix removed, the case fails in both
       (lookups on region 0 in Verilator, lookups left unanswered in Icarus).
   * - D4
     - Lookups on all four ports at one every two cycles, every one hitting, while 512-entry
       registrations write the translation cache four entries a cycle for 128 cycles, the writes
       going alternately to banks 0 to 3 and 4 to 7. With writes fixed on port A and ports 2 and 3
       reading only through port A, a translation read of port 2 or 3 loses its bank in about half
       of those cycles and replays from stage D. The replays fill the port's slots and its 16
       lookups in flight, and ports 2 and 3 drop to 0.37 to 0.49 lookups a cycle in each write
       phase (0.494 and 0.496 over the case) while ports 0 and 1 keep 0.500.
     - serious
     - A write or drop takes port B of a bank that no read of port 0 or 1 wants in that cycle,
       and port A otherwise, so a read of port 2 or 3 waits only when both pairs want a bank that
       is written. Each lookup port still reads one fixed RAM port; the translation cache grows by
       36 LUT4 out of context (3,709 to 3,745).
     - ``xlat_pair_write_stream`` (0.500 on every port)
   * - D5
     - One word of a page-list packet is lost in the bridge chip. The PHY frames by the header's
       length, so the packet takes the next packet's header as its last word and is accepted with
       its data shifted by a word. The next packet's sequence word is then read as a header of up
       to 65,535 words, which swallows every later packet and the host's SYNCs, and the link hangs.
     - serious
     - Every downstream packet ends with a check word. A frame with a bad header or check word is
       dropped, the PHY discards words until a whole SYNC, and the engine sends a NAK so that the
       host resynchronizes at once.
     - ``link_lost_word`` and ``link_lost_word_count``, in Verilator and Icarus: words lost in a
       page list, a header, a check word, a sequence word, a landing address, the SYNC that answers
       a NAK and the last packet before the host falls silent, each recovered within its bound, with
       the host tables checked. With the check word ignored, a shifted page list is accepted and
       its registration refused as a bad entry. Without the NAK, recovery misses its 4,000-cycle
       bound, and without the hunt after a dropped frame the link does not recover at all.
   * - D6
     - The chip keeps the first words of a packet over a cable pull. After the return the PHY
       frames them with the host's SYNC as one packet, which is accepted when its number is the
       next expected one, with the SYNC's words as its data.
     - serious
     - The PHY hunts for a whole SYNC after every reset of the link, and the check word rejects a
       partial frame on its own.
     - ``link_cable_hold``, in Verilator and Icarus: under traffic a flushing pull, then pulls
       that hold a cut packet of 1, 2, 3, 11, 20 and 35 words, each answered within 4,000 cycles
       with the host tables checked. Without the hunt after a reset, with or without the check
       word, the cut frame swallows the host's first SYNC and the bound is missed.
       ``link_cut_landing`` cuts a landing write inside a burst in the host port, and fails (a ring
       slot read as malformed) when the cut burst is kept.
   * - D7
     - A reset of the SDRAM domain lands between a write command and its second beat. The
       reset released the data pins at once, while the unreset command and mask registers still
       presented an unmasked beat, so the SDRAM took a beat from a floating bus. The DMA reissues
       the write, but the four-state run reports unknown write data.
     - minor
     - The SDRAM data pins are released at the first clock edge of the reset, through the output
       enable that the reset clears, the same edge that masks the next beat.
     - ``domain_resets`` in Icarus
   * - D8
     - A key entry of 3 bytes gets only offset 1 and one of 8 bytes only offsets 0 and 5, and one
       of 64 bytes 16 of its 64 offsets, over 8,000 lookups of one generator. The entry was drawn
       from the low bits of the generator's shift register and the offset a cycle or two later
       from the same register, whose bits are then shifted copies of the draw bits, so most
       addresses of a key's range, often its last bytes, were never looked up. This was so before
       the lookup store change as well.
     - minor
     - The offset comes from a second shift register of its own, with its own start value.
     - ``generator_key_bounds`` (11 entries short of offsets on the old generator)
   * - D9
     - The Interface Specification says ``lookup_ready`` is low while the parked-lookup queue is
       full. In ``lookup_input_queue`` it falls with the input queue full and few lookups parked,
       and a port with 16 lookups held, parked or not, takes no more.
     - minor
     - The signal table gives the rule of the specification: low while the input queue is full
       or the port holds 16 lookups, as well as during an engine reset and the sweep.
     - ``lookup_identifiers_full`` (``lookups_open``); ``lookup_input_queue``
   * - D10
     - The specification's Changes to the Plan gives the refill unit about 1,500 LUT4 after the
       beat store, against 1,200 in its own Logic Budget, so the unit is over its line by 300
       by the specification's figures.
     - minor
     - None made here. The unit has to be measured with the hierarchy kept and brought under its
       line, or the miss listed in the known issues. The budget is not eased.
     - none yet: the ``make area`` target that the Logic Budget names is not in the Makefile
   * - D11
     - Invalidate 100 then register 100 again, fetched back to back, with line 100 of the
       descriptor cache taken by region 1124 so that the invalidate's state read misses. The
       re-registration has an older entry on its region, so its page-list read starts at dispatch
       and reaches the DMA four cycles before the invalidate's state read. Its last page-list beat
       arrives in cycle 11096, the invalidate's state in 11100, the invalidate commits in 11103,
       and the re-registration sees its write permission in 11107 and commits in 11116, 20 cycles
       after its last beat against the 9 of an uncontended write phase. The Visibility bound
       derivation states that the conflicting request has committed before A's page-list read
       begins and that an invalidate's state read ends before A's page list, and so leaves the
       query latency out of the budget. Both statements are false in this order, and the state
       read, decision and commit of the invalidate, its refresh and up to 15 cycles of query
       latency then lie inside A's write phase.
     - minor
     - The derivation is redone for a registration whose state is forwarded from an invalidate
       that is still reading (Engine Specification, Visibility bound), with the page-list phase of
       61 instead of 80 absorbing most of the invalidate's tail and the query latency. It gives 150
       of 150 cycles, with the lane's read-command register that timing closure added. The bound
       is met with no margin.
     - ``reregister_behind_invalidate_read`` (visibility bound; 69 cycles fetch to commit in
       Icarus), ``reregister_behind_invalidate_load`` (the order under load, at most 85 cycles);
       the permission monitor of the testbench checks the 15-cycle query latency in every case
   * - D12
     - Four completions wait in the bridge chip's transmit buffer at a cable pull, so the host has
       none of them, and the chip keeps the first 11 words of a landing write ending in 0x00000005,
       0x00030000 and 0x0003000A. After the return the hunt takes these three words for a whole
       SYNC, and its acknowledgement field releases upstream packets 0 to 3 from the resend buffer.
       The SYNC_REPLY then names packet 4 as the oldest unacknowledged one, every later upstream
       packet is a gap to the host, and the four requests never complete.
     - serious
     - The host port takes no acknowledgement from a SYNC. A SYNC found in landing data only
       brings a SYNC_REPLY and a resend, whose duplicates the host discards.
     - ``link_hold_sync_in_data``, in Verilator and Icarus. With the acknowledgement taken again,
       the host reports the SYNC_REPLY as beyond the packets received and the watchdog stops the run
       with four requests outstanding.
   * - D13
     - The netlist of ``make synth`` at the commit reservation. The grant that the lanes see
       (``core.front.lane_commit_grant``) is still 12 to 13 LUT levels behind 195 flip-flops,
       among them the read requests, regions and drop registers of all four lookup ports, the
       refill install, the probe register and the front's ``pick_region``, and only a few of them
       are the reservation. Before the change it was 12 levels behind 271 flip-flops, the same
       ones and the lanes. The cache computes ``write_take`` with its whole bank arbitration and
       selects the reservation only in the last multiplexer, and the lookup core forms
       ``commit_grant`` from ``write_grant``, so synthesis keeps the path from the ports and the
       front through the arbitration to the lanes, the tracker and the ports' commit events. The
       Engine Specification (Lane Paths) says that this grant comes from a register. Only the
       lane-to-front leg of the limiting routed path is gone; the rest was not measured in a
       routed run.
     - serious
     - Take the grant from the reservation, ``commit_grant = commit_valid && |desc_reserved`` in
       the lookup core. It equals the present grant in every cycle, because a presented commit is
       taken exactly when its bank is reserved. ``write_grant`` stays for installs and the
       injection. Made, together with a commit choice masked by the held choice instead of the
       grant, so the grant and the next choice start at flip-flops.
     - No testbench case can show a structural path. The fan-in of
       ``core.front.lane_commit_grant`` in the netlist, walked back to flip-flops and RAM outputs,
       must hold only the reservation and the front's choice; the next routed run names the
       limiting path of the engine clock.
   * - D14
     - Cycle 1: a refill install of line 2 takes descriptor bank 0 while a lookup read of line 6
       waits, and the front chooses a commit of line 6. Before the change the waiting read was of
       the commit's own row and did not count as owed, so the commit was taken in cycle 2 and the
       read granted in cycle 3. Now the install with a read of the bank waiting refuses the
       reservation, the read is granted in cycle 2 and the commit is taken in cycle 3. The Engine
       Specification (Descriptor read arbitration) says that a commit waits no longer than before
       and that the waits of lookup reads are unchanged, and neither holds in this order. The
       write-phase derivation still holds. In a cycle in which a commit is presented without a
       reservation only a probe can take the bank, and the one other request between fetch and
       commit has one probe, so without errors a commit waits at most three cycles.
     - minor
     - The sentence should say that a commit can wait one cycle longer than before when the reads
       owed are of its own line, never more than three cycles without errors, and that such a read
       is then granted before the commit. Changed in Descriptor read arbitration.
     - None at the ports, since the cycle lies inside the cache; the visibility bound of every case
       covers the three cycles.
   * - D15
     - The Engine Specification's Changes to the Plan still gives, for the valid bits in block RAM,
       that a drop has no grant at the cache, so it must never wait, and that a commit it delays by
       one cycle loses nothing. Since the reservation a lookup port's drop waits in its port while
       a commit holds its bank, and only a drop from the probe path holds back a commit. In
       ``reserve_bank_contention`` the commit of region 200 that carries an injected error is taken
       in cycle 11418, the ports' drops of line 200 follow from cycle 11424, and in cycle 11427 the
       drops of ports 1 to 3 wait for the reserved commit of region 202.
     - minor
     - The row should say that a drop is never refused once presented, that a lookup port's drop
       waits in its port while its bank is reserved, and that a drop from the probe path refuses
       the reservation for the next cycle instead. Changed in Changes to the Plan.
     - ``reserve_bank_contention``: four lanes commit on bank 0 in pairs while all four ports read
       line 200; it fails when a drop is presented on a reserved bank or when fewer than four
       port-cycles of drops wait for a reservation (``require reserved_drop_waits``).
   * - D16
     - The full-length rate frame ``r7_rate`` met one lookup every two cycles on every port until the
       bridge PHY took its input words through a register (one more bridge cycle from pin to
       framer). With only that change port 2 accepted 794,899 lookups in 1,589,801 cycles
       (0.499999), and with the commit reservation as well 804,920 in 1,609,855 (0.499995). The
       frame's lookups were spread over both descriptor banks, but port 2 won 28.6 % of its
       contended cycles against 78 % for port 0: the bank pointer moved past the last port granted,
       so a port granted alone in the cycles between two contended ones was put last in each
       contended cycle and held to exactly its generator's rate, and every replay then cost a
       lookup. The Engine Specification (Replay wait) stated that the rate frames lose no cycle;
       that held only for the host traffic's earlier timing.
     - serious
     - The pointer moves to the first read left waiting in a cycle that grants reads and otherwise
       stays, so a port that loses a contended cycle is first in the next read cycle (Descriptor
       read arbitration). The read-wait and overtake bounds hold as before. The testbench's
       overtake count now starts afresh when a read is held by a write of its own row, which the
       bound already excluded; ``miss_rate`` had reported such a read as overtaken twice.
     - ``r7_rate`` (full frame): 0.500000 on every port, contended-cycle shares 0.588 to 0.590;
       ``miss_rate`` keeps its listed miss on the rate only. Found by bisecting the full frame over
       the commits of the change.
   * - D17
     - A translation read of port 2 or 3 that has lost before is granted over a write that needs
       port A of its bank, and the write waits a cycle, at most once. A 16-entry registration A
       whose four translation groups alternate in the front's queue with the four of the other
       request R can then have each of the eight groups held once, while the write-phase
       derivation of the Visibility bound allows one wait for each of A's four groups. A's last
       translation write is four cycles later, the write phase takes 24 cycles against 20, and
       the derived worst case of 147 cycles becomes 151 against 150.
     - serious
     - Writes are never held for reads. A retry read goes before a plain read of its pair, and a
       read of port 2 or 3 still loses to a write on port A of its bank (Translation cache).
     - The translation cache's unit testbench (``make tb-unit``) fails when a write is refused other
       than for a drop that has waited; with a retry read holding the write it fails within
       3,400 cycles.
   * - D18
     - A miss's request reaches the gate in the cycle in which the last live entry of its region
       retires, is answered closed, and its list moves to the tracker list after the retirement, so
       no later commit or retirement wakes it. A lookup that joins the entry-wait list in the cycle
       in which the last busy entry frees is never woken either.
     - serious
     - A closed answer wakes the entry at once when a commit or retirement came in the gate cycle
       or after it. A lookup that finds no entry in a cycle in which an entry frees, or while the
       entry-wait list is being woken, goes straight to the woken list.
     - ``live_region_refusals``, ``random_mixed``; no case places the gate cycle exactly on the
       retirement
   * - D19
     - A second port's request for line A merges into slot 1 in the cycle in which slot 1 installs
       A, and then waits for a done of slot 1 that never comes. Two loaded slots dropped in one
       cycle lose a done when done names one slot a cycle.
     - serious
     - Done is a vector of slots. The port takes answers and dones a cycle late together, so a merge
       answer whose slot is done in the gate cycle wakes its entry at once.
     - ``random_mixed`` and ``refill_discard_loaded``, through the reference model's merge and refill
       checks
   * - D20
     - Discard marking at allocation starves a region kept live by refused requests, because a
       refill installs only if no allocation on its line falls in its flight.
     - serious
     - Marking at the write start, and the gate closed only by writing or committed entries. An
       allocation on a busy refill's line after its gate sets a late bit, and a late refill is
       discarded by any write start, which the 126 LUT4 of a full match vector would avoid. Left so,
       because it affects only a region with a request in flight, for which no bound is promised.
     - ``live_region_refusals``, ``refill_gate_write_start``
   * - D21
     - A staged install that waits for a pin holds every other loaded slot. Ports 0 and 1 look up
       regions 100 and 1124 on one descriptor line and port 2 misses region 7: port 2's refills wait
       for the other position's pin, beyond the refill bound (343 cycles in ``random_mixed``).
     - serious
     - The refill unit stages the oldest loaded line whose position holds no pin and for which more
       pin entries are free than there are older loaded lines. Refill latency counts only the pin
       wait of the line's own position and pin entry, and the reference model limits each refill to
       177 cycles beyond its logged pin wait.
     - ``pin_three_ports``, which fails the refill check with the earlier staging, as do
       ``random_mixed`` and ``engine_reset_cold_lookups``
   * - D22
     - A retry read that makes a lane translation write wait can hold it in most cycles, and R's
       groups waiting as well take the Visibility bound to 151 cycles.
     - serious
     - As in D17, writes never wait for reads. Losses of a retry read to a lane write are not
       bounded, and the Engine Specification (Lookup latency) leaves them out of the clear bound.
     - ``make tb-unit``, ``xlat_pair_write_stream``
   * - D23
     - Splicing a list onto the woken list in one step needs a next-pointer write for every list
       woken in the cycle, besides the write of the lookup leaving the pipeline.
     - minor
     - Only lookups leaving the pipeline write the next-pointer RAM. A splice onto a woken list that
       is not empty leaves its link in a link queue that the replay side follows.
     - ``lookup_identifiers_full`` and ``random_mixed``, through the replay-wait check
   * - D24
     - Holding the issue stage when a drop queue is full loses the drops already in the pipeline,
       and the fixed drop priority among ports can starve port 3.
     - minor
     - A lookup whose drop finds its queue full goes to the woken list and offers the drop again on
       its replay. The pick among ports stays fixed, because a port drops continuously only while
       every lookup of it finds an error or a mismatch, and each line drops once per refetch.
     - ``ecc_exact_counts``
   * - D25
     - A key whose descriptor and translation lines both miss gathers about 200 lookups, and 128
       identifiers hold the generator about 170 cycles.
     - minor
     - Left. Lookup slots states the order and why the rate frames do not meet it.
     - ``lookup_identifiers_full``
   * - D26
     - After an engine reset with many cold lines, a lookup on the entry-wait list is passed by
       new misses that take each freed entry first.
     - minor
     - Waiting lookups come before new misses: once the list is woken only its lookups take a free
       entry until the last of them has left the pipeline, and one that finds none goes back to the
       front. A port also presents its entries' requests in turn, so a closed entry taken again at
       once cannot keep a higher one waiting. Lookup latency derives the wait (32 rounds).
     - ``engine_reset_cold_lookups``, which checks that every lookup is answered; it still passed
       with new misses allowed to take entries ahead of waiting ones
   * - D27
     - The reference model's limits were derived for 16 lookups a port. With 128 a woken lookup
       waits up to 1,016 cycles, and a refill whose line waits for pins has no bound without D21.
     - minor
     - Replay wait (1,144), Refill latency (177 beyond the pin wait, 5,005 in all) and Lookup latency
       (1,909,558) are derived again for 128 lookups, and the reference model applies them. Lookup
       latency states why no tighter bound is derived. Row D32 raised them again.
     - every case, through the reference model's limits
   * - D28
     - With commits left out of the clear condition, a region whose line another region's commits
       keep overwriting misses in every round while no request changes it.
     - minor
     - A lookup is clear only if no other region's line is installed or committed over its own while
       it waits. The reference model records commits as installs on their lines.
     - ``random_mixed``
   * - D29
     - Every refusal retires an entry that was uncommitted at each lookup's stage D, so the retired
       flag parks every lookup in the window, whatever its region.
     - minor
     - The flag is set only by an entry that retires from the committed phase. A refused entry never
       commits, and one that commits and retires between the two reads is still caught.
     - ``refusals_beside_clear_region``, which fails its latency limit of 20 cycles with the earlier
       flag
   * - D30
     - After an engine reset in the middle of a registration's host-table writes, every lookup that
       reads a torn translation drops the refetched line again, including the one answered as a
       translation fault, so each refetch answers only the first few lookups.
     - minor
     - A mismatch answered as a translation fault drops nothing. Lookups woken by the refetch still
       carry no mismatch flag, so each needs at most one more refetch of its own.
     - ``r5_engine_reset_tables``
   * - D31
     - A lookup that leaves for a refill goes straight back to the woken list, without a request,
       when any done, commit or retirement falls between its stage D and its exit, and can do so on
       every pass.
     - serious
     - A miss goes straight back this way only once in a row (one bit for each identifier), and
       on its next pass takes or joins an entry however the flags are set. Waking only on a done of
       its own line would need the line announced with every done.
     - ``random_mixed``, which without the rule left three lookups on region 09dc cycling so for
       116,000 cycles and without a response
   * - D32
     - Regions 1500 and 2524 share their descriptor line and, 512 blocks apart, their translation
       lines, and ports 0 and 1 look them up together (``random_mixed``). A descriptor install wakes
       the lookups of one region, and its pin is released when they leave for their translation
       refill. The other region's descriptor install then replaces the line, the first region's
       lookups miss it again after their translation install, and the two take turns until the
       frame ends with lookups unanswered. The pin model finds the same cycle.
     - serious
     - A descriptor pin whose last woken lookup leaves for a translation refill stays held until that
       refill wakes it again, the refill is answered closed, or 2,048 cycles pass. Translation pins
       never cross, and a translation line installs without a pin when crossing pins hold every pin
       entry, so the holds close no loop between the caches (``engine_reset_first_lookup`` lost two
       translation refills for 8,000 cycles before that). The time limit is needed because the
       translation refill can wait at the intake for a slot while every slot holds a loaded
       descriptor line that waits for a crossing pin. Refill latency and Lookup latency are derived
       again with the longer pin and the registered done.
     - ``random_mixed``, ``model_shared_both_lines``; the pin model with and without the rule
   * - D33
     - Packet 0x53 is a MEM_WRITE whose data words run 0x00000005, 0x00030000, 0x0003000A,
       0x00000000, and the chip loses its header. The PHY drops the frame at the sequence word and
       hunts, and the hunt takes the three words for a SYNC, which cancels the NAK for the dropped
       frame while that NAK waits behind a completion. The zero word after the SYNC falls where a
       header is due and draws no NAK. The SYNC_REPLY reaches the host while none of its SYNCs is
       unanswered, the host resends from 0x53 to the PHY that is still hunting, and the order
       repeats. In ``link_sync_in_resend`` the previous host driver sent 0x53 234 times, and only
       the SYNC of its acknowledgement time-out, 6,026 cycles after the loss, ended the loop.
     - serious
     - The host resends only from a SYNC_REPLY that arrives while a SYNC of its own is unanswered,
       and answers any other reply with a SYNC (Interface Specification, Sequence rules), so no
       resend reaches a hunting PHY without a SYNC ahead of it. The engine is unchanged. Keeping a
       NAK for a dropped frame across a SYNC in the host port would not close the entry through a
       lost header whose sequence word is zero. The link model's first packet may carry data that
       form a SYNC and a zero word.
     - ``link_sync_in_resend``: six such losses, each behind a registration, within
       ``link_bound 4000``. It recovers within 119 cycles and fails at every loss on the previous
       host driver. The link model's ``BUG_UNASKED`` (resend from any reply) fails its reply bound.
   * - D34
     - The cable is pulled after the chip has taken the first three words of a COMPLETION. The
       engine never resets the chip, so these words reach the host after the return, ahead of the
       SYNC_REPLY that answers the host's SYNC. The host frames them by the header's length, takes
       the first four words of the reply as the rest of the packet and drops the frame on its check
       word. Its SYNC is still unanswered, so it sends no other until the reply time-out, and the
       return misses its 4,000-cycle bound. A cut of one or two words also swallows the header of
       the first resent packet. Neither specification said how the host finds the next upstream
       header after a failed check.
     - minor
     - After a failed check word, or a word that is not a valid header where one is due, the host
       hunts from the word after the failed header until the last four words read form a whole
       SYNC_REPLY or NAK (Interface Specification, Sequence rules). The engine is unchanged. Six
       zero words from the host port ahead of every SYNC_REPLY would also serve, but need an RTL
       change. The bridge model keeps a cut completion over a pull on request (``hold_up``).
     - ``link_cable_hold_up``: cuts of 1, 2, 3 and 6 words, alone and under traffic, within
       ``link_bound 4000``. Alone they recover within 49 cycles. The previous host driver misses
       the bound in three of the four returns alone.
   * - D35
     - A MEM_WRITE of 8 words to 0x2000006, or of 32 words whose address has bit 6 or 5 set, is
       dropped by the host port without taking its number, because the port required bits 4:0 (6:0
       for 32 words) to be zero. The REG_READ behind it draws a NAK, the SYNC_REPLY names the
       MEM_WRITE again, and every resend is dropped the same way: 209 NAKs in 30,000 cycles and the
       data never written.
     - serious
     - The port ignores bits 4:0 and writes 32 words to the four consecutive 32-byte units from
       bits 25:5, wrapping at the end of the SDRAM (Interface Specification, MEM_WRITE). Every
       landing command is one burst, so no alignment was needed.
     - ``link_landing_address_bits``, ``link_landing_address_bits_long``; the host driver fails any
       run in which eight SYNC_REPLYs in a row name a packet that it resent after each
   * - D36
     - A 300 ns press of the reset button about 130 ns into a descriptor-table write burst reset the
       SDRAM controller with the engine, which cut the burst after a few beats and left a valid
       descriptor with block 0 and page count 0, and a held press stopped refresh for the press,
       the 2.6 ms hold and a second power-up wait.
     - serious
     - Only configuration and a loss of PLL lock reset the SDRAM domain, with a hold of its own that
       runs beside the system hold (Clock and Reset Plan). A press resets the engine, bridge and
       oscillator domains, and the controller finishes its burst and keeps refreshing.
     - ``button_descriptor_write`` (17 presses timed from descriptor writes, at least four landing
       in the burst), ``button_long_press`` (a 2 ms press, then refills from the host tables)
   * - D37
     - MEM_WRITE 139 has been taken but its last beat is not yet in the DMA when packet 141 arrives
       after a lost 140. The NAK starts while the reported number is 139 and records it, and its
       payload word, formed after the landing has closed, says 140. A packet ahead then draws a
       second NAK that says 140 with no SYNC between them.
     - minor
     - A packet reports the expected number of its first cycle in every word, so the NAK carries the
       number that its rule records.
     - ``link_nak_after_landing`` (seven landing stalls); the host driver fails any run with a second
       NAK of the same number and no SYNC_REPLY between them
   * - D38
     - A manual trigger is written with bit 0 set to stay armed, and every TRACE_CONTROL write with
       bit 0 set restarted the ring at address 0 in the trigger's cycle, so the records before the
       trigger were out of time order in the window.
     - minor
     - A write with bit 0 set starts a capture only when bit 0 was clear or the capture is done
       (Register Map, TRACE_CONTROL).
     - ``trace_manual_trigger``
   * - D39
     - Four ports look up one region after a refill of its lines, or from a cold start. Ports 0 and
       1 read one translation row through port B of its bank at one lookup every two cycles each, so
       a read that loses costs a replay with a descriptor read, the two ports stay in phase, and
       every port falls to 0.25 lookups a cycle (0.47 with the key over the whole region). Four
       descriptor reads of the one region fill their bank in the same way.
     - serious
     - Reads of one translation row by both ports of a pair in one cycle are granted together, and
       descriptor reads of one region in one bank share a RAM port (Translation cache, Descriptor
       read arbitration).
     - ``one_region_four_ports``, short and full (0.500000 on every port); the unit testbench of the
       translation arbitration; the testbench fails any cycle in which reads that share a RAM port
       are granted apart
   * - D40
     - Trace records carry the front fields one register later than the trigger events, so a commit
       or refusal trigger fixed the record one cycle before its decision, and with TRACE_POST zero
       the decision was never captured.
     - minor
     - Commit and refusal events wait a cycle to meet their record (Register Map, Trace record).
     - ``trace_trigger_record`` (sources 1, 3 and 4 with TRACE_POST zero)
   * - D41
     - An engine reset arrives while the SDRAM side of the DMA may be taking a command. The link
       reset was asserted asynchronously on flops that decide the take and on the command registers
       loaded by it, so a clear within the setup window of that edge could start a burst with part
       of its data. Before D36 the controller was reset with the engine, so this could not matter.
     - serious
     - The SDRAM side is cleared on an SDRAM clock edge through a synchronizer
       (``link_open_sync``), two or three cycles after the engine reset; what can still run then is
       a whole command in issue order (Engine Specification, DMA).
     - no simulation reaches a setup window; ``make crossings-static`` requires the synchronizer in
       the crossing table and its routed delay is bounded
   * - D42
     - Four ports each look up the first page of one of regions 100, 102, 104 and 106 from a cold
       start. The four regions fill descriptor bank 0 at two reads a cycle, and the first pages lie
       on four rows of translation bank 0, so each pair contests its RAM port. A lost translation
       read costs a replay with a descriptor read, which the full bank has no slot for, and every
       port falls to 0.25 lookups a cycle.
     - serious
     - A translation read that is not granted is presented again in the next cycle, as a retry
       read, while no lookup enters stage T behind it; stage T keeps the lookup and gathers the
       tracker events of the cycle, and the lost attempt leaves no entry below. Each port issues
       every other cycle, so the pair falls into alternate cycles and no lookup replays (Lookup
       Pipeline). The refill model presents lost reads again the same way.
     - ``four_regions_one_parity`` (0.500000 lookups a cycle on every port in a window after the
       refills)
   * - D43
     - The refill unit compared a request at its gate with every tracker entry, free ones included,
       whose region and block fields have no reset. In the four-state run an entry never allocated
       compared as unknown, and when it was later allocated on another line and started writing,
       the slot's discard and busy bits became unknown, the slot was never freed and port 3 of
       ``engine_reset_first_lookup`` ran out of lookups. On the board the stale compare gives 0 or
       1, and a 1 only discards one refill needlessly.
     - minor
     - The compare leaves out entries that are not live; an entry allocated on the line later sets
       the slot's late bit as before (Engine Specification, Refill gate and pins).
     - ``make fourstate``: ``engine_reset_first_lookup``, ``random_mixed`` and
       ``reregister_behind_invalidate_load`` in Icarus
   * - D44
     - Stage T holds a lookup whose translation read lost. An entry that was committed at the
       lookup's stage D is outside its sampled vector; if it retires, is taken again and commits
       on the lookup's region while the lookup is held, the compare at the granted read does not
       park it, and the lookup answers from a descriptor older than that commit. The testbench's
       stage-T check also assumed a response ten cycles after the descriptor read, so it skipped
       the cycles of a held lookup.
     - serious
     - A held lookup adds every entry that is not committed in a held cycle to its sampled vector.
       The testbench records each lookup's descriptor and translation read cycles and checks the
       commits between them.
     - ``stage_t_hold_commit`` and the stage-T check, which fail on a copy whose hold replaces the
       sampled vector and on one that drops the writing-phase park; no case holds a lookup long
       enough for an entry to be taken again
   * - D45
     - Four lookup ports on distinct even regions, each port on eight regions of its own and every
       lookup hitting, under about 576,000 registrations and as many invalidates a second: every
       port issues 0.488 lookups a cycle. All the reads fall in descriptor bank 0, whose two RAM
       ports they fill, and every commit, install or probe on that bank took both ports for a cycle
       and cost two reads that were never made up. The rate sections called the rate kept only
       while such lookups do not replay.
     - serious
     - The cache has no banks. The lookup half is held in two copies of 1,024 rows, and the upper
       half in a RAM of its own, so four read ports reach every line, a write takes two of them and
       a probe one, and the reads left waiting are granted in the next cycles. A commit no longer
       waits for reads, which takes three cycles from the write phase of the Visibility bound. The
       cache takes 26 blocks instead of 18 (Engine Specification, Descriptor cache, Descriptor read
       arbitration).
     - ``one_parity_four_ports_load`` (0.490 lookups a cycle on every port before), and the full
       frames ``r7_rate_one_parity`` and ``miss_rate_one_parity``; the testbench's descriptor read
       bound, read-port and commit reservation checks
   * - D46
     - Four lookup ports on the first page of four regions whose blocks put every page 0 in
       translation bank 0, on four rows, under about 536,000 registrations a second: ports 0 and 1
       keep 0.500 lookups a cycle, ports 2 and 3 fall to 0.489 and 0.490. Both pairs fill their
       RAM port of bank 0, and every translation write to that bank took port A, which ports 2
       and 3 read through, so each write cost a read that was never made up.
     - serious
     - The translation cache is held in two copies, one for each pair, each lookup port on a RAM
       port of its own. A write or drop goes to both copies and takes the free port of its bank in
       each, so a lost read is presented again in the next cycle and finds its port free (Engine
       Specification, Translation cache). The cache takes 64 blocks instead of 32.
     - ``xlat_one_bank_load``, short and full (ports 2 and 3 at 0.489 before);
       ``xlat_arbitration_tb`` and the testbench's translation read check
