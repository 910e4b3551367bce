# Model Check of the Registration Ordering

The registration ordering rules were model-checked in Murphi (rumur v2025.02.02) before the tracker, lanes, caches and lookup ports were written. Two models are kept in `model/`:

| model | granularity | deadlock check |
|---|---|---|
| `messages.m` | every message and cache access is one atomic step, steps of different units interleave freely | `liveness` (from every reachable state the idle state is reachable) and stuck-state detection |
| `pipeline.m` | one rule is one engine cycle, lanes stall or step, the DMA executes one runnable command or none, lookups move through stage D and stage T each cycle | error when a cycle without stalls, with every lookup issued and with the oldest runnable memory command executed changes nothing; replays per lookup bounded by an assertion (6) |

Rumur's liveness check took more than 300 s on the pipeline model, so the pipeline uses the progress check above. It finds stuck states, not livelocks outside lookup replays. The message model covers livelock in full.

Both models run at the size at which requests collide: two lanes, two lookup ports with one lookup each, one outstanding refill, two key variants, two translation blocks of one entry each, and two region indices. The second region index is needed for the case in which a registration reuses the translation block of an invalidated region. The tracker has one entry for each request of the script, so entries are not reused.

## Scenarios

Every scenario starts from consistent host tables with a cold or warm cache (both are checked). Each lookup key is any of the four region and variant pairs, and each lookup is issued at any time.

| scenario | start | requests in fetch order | case covered |
|---|---|---|---|
| 0 | every descriptor free | register A.1 on block 0, invalidate A.1 | register then invalidate on two lanes, own state read on a cold cache |
| 1 | A.0 valid on block 0 | invalidate A.0, register B.0 on block 0 | reuse of a translation block whose range is learnt from the descriptor |
| 2 | A.0 valid on block 0, translations cold | invalidate A.0, register A.1 on block 0 | refill outstanding across an invalidate and re-registration under a new variant |
| 3 | A.0 valid on block 0 | invalidate A.1, register A.1 on block 1 | refused invalidate and refused registration |
| 4 | A.0 valid on block 0, one ECC error allowed | invalidate A.0, register A.1 on block 1 | corrected (or uncorrectable) error on any cache read just before a short write phase |

## Properties

| property | check |
|---|---|
| ownership | at most one entry in the write phase for a region and for a translation block; an entry retires exactly once; a completion is queued exactly once |
| data | every lookup result is the result against the committed tables at some instant between its issue and its response (this excludes stale, half-written, old-variant and early results, and makes a lookup issued after a completion see the new descriptor); a same-row read and write of a cache bank in one cycle is an error in `pipeline.m` |
| order | each decision equals the fetch-order serial result; no request takes effect before an older request on its region or on an overlapping range; host descriptor writes of a region land in fetch order; when idle, the host tables equal the committed tables and the serial result |
| protocol | a message that the receiving lane does not expect in its state, or a refill return with no refill outstanding, is an error |
| deadlock | see the table above |

## Results

Run with `make -C model model` on 15 threads. Times are wall clock.

| run | result | states | rules fired | time |
|---|---|---|---|---|
| `messages` | no error | 2,729,494 | 9,411,964 | 95 s |
| `pipeline` | no error | 1,415,340 | 47,260,848 | 80 s |
| `pipeline` with the stage T rule as first written (`LITERAL_O7`) | no error | 1,351,664 | 45,461,120 | 94 s |
| `pipeline` with no stage T check of committed entries (`BUG_O7`) | no error | 1,351,664 | 45,461,120 | 60 s |

Each switch below breaks one rule. Every one must fail, and the make target fails otherwise. The two `pipeline` runs above must pass. Broken runs stop at the first error, so their state counts vary from run to run (1 s to 38 s for `pipeline`, under 3 s for `messages` in the recorded run; up to 120 s for `pipeline` when several run at once).

| switch | rule broken | `messages` | `pipeline` |
|---|---|---|---|
| `LITERAL_O7` | stage T check by the vector of entries uncommitted at stage D | stale result (scenario 1) | passes, see below |
| `BUG_O3` | registration ignores an older invalidate with unknown range | younger conflicting request took effect first (scenario 1) | younger conflicting request took effect first |
| `BUG_O6` | host descriptor write does not wait for older entries on the region | host descriptor writes landed out of order (scenario 0) | host descriptor writes landed out of order |
| `BUG_O7` | no stage T check of entries committed since stage D | stale result (scenario 1) | passes, see below |
| `BUG_O8` | allocation marks no refill for discard | stale result (scenario 0) | registration refused after a stale free line was installed |
| `BUG_O9` | corrected line rewritten two cycles later instead of dropped | stale result (scenario 4) | stale result |
| `BUG_OWN` | lane state read held back by its own entry | deadlock (scenario 0) | no progress in a cycle without stalls |
| `BUG_ROW` | lookup reads a row in the cycle it is written | | descriptor read a row in the cycle it was written |
| `BUG_ALLOCATE` | two entries allocated in one cycle | | registration refused, serial result is done (scenario 2) |
| `BUG_GATE` | refill gate does not see an entry allocated in the same cycle | | stale result (scenario 2) |

## Findings on the rules

Three counterexamples were found on the rules as first written. The models now hold the corrected rule, and the switches above bring back the rule as first written.

**Stage T check depends on the stage D to stage T delay.** Scenario 1, cold cache. A lookup on A.0 refills and reads the valid descriptor of A at stage D while no entry is allocated, so its vector of uncommitted entries is empty. Invalidate A.0 is then allocated, commits, lands and retires. Register B.0 on block 0 is allocated, writes block 0 and commits. The lookup reaches stage T, finds no entry in its vector and no entry in the write phase, and returns the page of B under the key of A. The committed tables never held A valid with the translation of B. The rule holds in `pipeline.m`, where stage T follows stage D by one cycle and only waits for a same-row write, because no entry can be allocated and commit (or commit and retire) within that time. The nearest correct rule does not depend on the delay: every commit whose region equals the lookup's region, or whose range contains the lookup's translation block, sets a flag on each lookup between stage D and stage T, and a lookup whose flag is set at stage T parks and replays from stage D. In a one-cycle pipeline the flag is the commit-grant compare of the entries uncommitted at stage D, so the logic is the same. The specification must either state this rule or state the bound on the stage D to stage T delay (shorter than the fewest cycles from an allocation to a commit). With a one-cycle delay the stage T check of committed entries never fires: `pipeline.m` passes with that check removed and explores the same states as with the rule as first written, because the stage D and stage T checks of entries in the write phase already catch every commit between the two reads.

**Allocation and the state-source query in one cycle.** `pipeline.m`, scenario 2. Both lanes dispatch in one cycle. The younger lane (register A.1) queries the tracker for an older live entry on A, does not see invalidate A.0 allocated in the same cycle, and probes the cache at dispatch. The invalidate commits and retires, the registration then takes its state from the early probe (A valid) and is refused, although the serial result is done. Fix: entries are allocated one a cycle, and the query at dispatch sees every entry allocated in an earlier cycle (or the query includes the entry allocated in the same cycle).

**Refill gate and allocation in one cycle.** `pipeline.m`, scenario 2, warm descriptor, cold translations. A lookup on A.0 passes the translation refill gate in the cycle in which register A.1 on block 0 is allocated. The gate reads the tracker before the allocation and the discard marking sees no outstanding refill, so the refill is neither held nor marked. It returns A.0's old translation after the registration wrote block 0 and is installed over it. Fix: the refill gate also compares against the entry being allocated in the same cycle (or the marking covers a refill issued in the allocation cycle).

## Directed cases

Each counterexample is kept as a directed case in `tests/cases/`.

| case | counterexample |
|---|---|
| `model_lookup_held_across_commit` | stage T rule as first written, with stage T delayed |
| `model_back_to_back_dispatch` | two allocations in one cycle |
| `model_refill_same_cycle_allocation` | refill gate passed in the allocation cycle |
| `model_reuse_translation_block` | `BUG_O3`, `BUG_O7` |
| `model_register_invalidate_order` | `BUG_O6` |
| `model_descriptor_refill_discard` | `BUG_O8` |
| `model_refill_across_reregister` | `BUG_O8` (translation refill, scenario 2) |
| `model_corrected_before_invalidate` | `BUG_O9` |
| `model_cold_own_state_read` | `BUG_OWN` |
| `model_commit_row_conflict` | `BUG_ROW` |
| `model_refused_requests` | scenario 3 (no counterexample, refusal and retirement) |

The testbench has no stall point inside the lookup pipeline, so the first three cases reach their races only through traffic and the named stall points.

## Decisions where the rules are silent

- A parked lookup waits until every entry it parked on has retired, then replays from stage D. A refill return (installed or discarded) also replays its lookups from stage D.
- A translation fault is answered at stage T when the lookup has already refetched once after a variant mismatch and no live entry has its region. The descriptor is read again after the refetch.
- An invalidate's range becomes known when its state is known: when the dispatch probe or host read returns, or at write-phase start when it takes the result state of an older entry. A free old descriptor gives an empty range.
- A refill that is busy makes other gated lookups wait. Lookups on the same target do not share it.
- The DMA keeps issue order per 32-byte unit across every requester and class. The rule as written describes only a class-0 read waiting for a class-1 write at a requester head, which does not cover two class-1 requesters on one unit.

## Left out

Each lane holds one request at a time (no double buffer), and the page-list read is one message. The descriptor cache has one line per region (no conflict misses), and the two descriptor halves are one row. Each lookup port issues one lookup. Engine, SDRAM-domain and bridge resets, the 150-cycle bound, the fetch-slot and completion-slot limits other than K = 2, protection domain, access and bounds checks, and the translation-table writes in whole bursts are not modelled. In `messages.m` ECC errors occur only in scenario 4, with one error per run.

# Model Check of the Lookup-Side Change

The lookup-side change (miss entries with joins, refill answers of slot or closed, install pins,
the refill gate closed only by entries that have started writing, and the translation read retry
bit) was model-checked before its RTL. The pipeline model took the new gate and refill answer, and
a third model, `refill.m`, holds the lookup side alone.

| model | size | what it checks |
|---|---|---|
| `pipeline.m` | as above, one refill slot; a request for the line in flight joins it without a gate check; an install can be held any number of cycles, as by a pin | data, order and progress with the new gate; a miss answered closed waits on the tracker until the next commit or retirement |
| `refill.m` | two ports, two lookups (three for joins and the retry bit), one miss entry a port (two for the join variant), two refill slots, two pins, regions A and B sharing the descriptor line, the translation line or both, one request on B that is refused, an invalidate or a registration | a lookup on A is answered within a bound on its replays (4 found), one refill per line in flight, one miss entry per line in a port, lost translation reads in a row (2 allowed) |

## Refill gate verdict

No counterexample was found. With the gate closed only by writing or committed entries on the region or range, and by an entry that starts writing in the gate cycle, and with discard marking at write-phase start instead of allocation, every pipeline scenario passes: no stale or half-written result, no result before a completion that misses it, no decision out of fetch order. The model passes without marking at allocation, so the argument does not need it.

The model found one requirement on the closed answer. The gate reads the tracker phases of the start of its cycle, so the entry that closes it can retire in that same cycle. If the lookups answered closed wait only for a later commit or retirement, they wait for good once that was the last one. A commit or retirement in the gate cycle, or between the gate compare and the move of the list to the tracker list, must wake the list. Failing order (`BUG_CLOSED`, scenario 2: invalidate A.0, then register A.1 on block 0; warm caches; port 0 looks up A.0, port 1 B.0): port 1 misses B's descriptor line and its refill takes the one slot. Port 0 misses the translation line of block 0, and its request waits because the slot holds another line. The invalidate writes and commits, the refill returns, and its install is held (a pin) while the registration writes, commits and the invalidate retires. In the cycle in which the install frees the slot, the refill unit takes port 0's request, the gate sees the registration committed and answers closed, and the registration retires in that same cycle. That retirement was the last tracker event, so the lookup on A.0 waits in the tracker list for good.

## Lookup side

With one line shared, a lookup on A, which no request changes, replays at most four times (three fail). With both lines shared, the lookup on A replays without bound even when the only request on B is refused; in a run with twelve replays allowed, the error trace reaches the same state again after 16 cycles (the state after step 15 equals that after step 31, with the lookup on A at its first and third replay), which is the loop stated in the Engine Specification, Protocol Models. A pin whose refill unit reads the levels from the first cycle, before the port's registered level can arrive, lets B's install evict A before A replays, and progress fails with only the descriptor line shared. With the retry bit a lookup loses at most two translation reads in a row, because two retry reads tie and fall back to the alternation; the alternation alone allows three at this size (`BUG_RETRY` fails with two allowed and passes with three). The model at three lookups cannot reproduce the long loss chain behind `cable_out_completions`.

The refill model also showed that a slot must not be taken again in the cycle its done is announced: while building it, a slot freed at install and answered to a new request in the same cycle let the new miss entry take the earlier done, and its lookups replayed before their line was installed.

## Results

Run with `make -C model model` (`THREADS=4`, `LIMIT=300`), on a machine shared with other jobs (load average 15 to 48). Each run must finish within 300 s; the pipeline model is split by scenario, and scenario 4 by the first lookup key, to fit. Times are wall clock.

| run | result | states | time |
|---|---|---|---|
| `messages` | pass | 2,729,494 | 168 s |
| `pipeline`, scenario 0 | pass | 154,509 | 46 s |
| `pipeline`, scenario 1 | pass | 388,209 | 87 s |
| `pipeline`, scenario 2 | pass | 248,081 | 60 s |
| `pipeline`, scenario 3 | pass | 83,853 | 23 s |
| `pipeline`, scenario 4, first key 0 | pass | 921,860 | 214 s |
| `pipeline`, scenario 4, first key 1 | pass | 414,215 | 94 s |
| `pipeline`, scenario 4, first key 2 | pass | 133,340 | 34 s |
| `pipeline`, scenario 4, first key 3 | pass | 66,670 | 17 s |
| `pipeline`, today's gate (`TODAY_GATE`), scenario 2 | pass | 238,781 | 48 s |
| `pipeline`, today's gate, scenario 3 | pass | 115,293 | 23 s |
| `pipeline`, `LITERAL_O7`, scenario 1 | pass | 365,762 | 78 s |
| `pipeline`, `BUG_O7`, scenario 1 | pass | 365,762 | 80 s |
| `refill`, descriptor line shared | pass | 242,287 | 11 s |
| `refill`, translation line shared | pass | 135,158 | 6 s |
| `refill`, three lookups on A (joins) | pass | 2,599,417 | 111 s |
| `refill`, retry bit, three lookups on one bank | pass | 1,463,516 | 62 s |

| gate | `pipeline` states, scenarios 0 to 4 | result |
|---|---|---|
| today's (every live entry, marking at allocation), earlier record | 1,415,340 | pass |
| new (writing or committed entries, marking at write start), closed answers and held installs | 2,410,737 | pass |

New broken variants, each of which must fail:

| switch | rule broken | result |
|---|---|---|
| `pipeline` `BUG_GATE` (new meaning) | gate misses an entry that starts writing in the gate cycle | host tables differ from the serial result when idle |
| `pipeline` `BUG_WRITING` | gate closed by committed entries only | host tables differ from the serial result when idle |
| `pipeline` `BUG_O8` (new meaning) | write-phase start marks no refill for discard | stale result |
| `pipeline` `BUG_CLOSED` | a commit or retirement in the gate cycle does not wake a closed answer | no progress in a cycle without stalls |
| `pipeline` `TODAY_GATE`, `BUG_GATE` | today's gate misses the entry allocated in the gate cycle | host tables differ from the serial result when idle |
| `refill` `BUG_MERGE` | refill unit allocates a second slot for a line in flight | one refill per line in flight |
| `refill` `BUG_JOIN` | port takes a second miss entry for a line it already has | one miss entry per line in a port |
| `refill` `BUG_PIN` | refill unit reads the levels in the first cycle of a pin | lookup on A replays without bound |
| `refill`, both lines shared | none, the stated limit | lookup on A replays without bound |
| `refill` `BUG_RETRY` | alternation only, no retry priority | three lost reads in a row |
| `refill`, retry bit, one loss allowed | none, shows the bound of two is reached | two lost reads in a row |

The broken `pipeline` variants are run on one scenario where they fail (scenario 2 for the gate variants), which keeps each under 60 s; run on the whole model before the split, `BUG_WRITING`, `BUG_GATE` and `BUG_O8` failed with a stale result in scenario 4. Every run of `make -C model model` gave the expected result (`model: all results as expected`); the last row of the table was added to the target afterwards and run on its own (591,807 states to the error, 20 s).

## Directed cases

| case | order | current RTL |
|---|---|---|
| `model_closed_answer_retirement` | misses on region 60 answered closed while its requests commit and retire, region 1084 evicting its descriptor line | pass, 175 lookups missed, conflict latency at most 544 cycles |
| `model_refill_across_write_start` | descriptor refill of region 70 held in the DMA across the write-phase start of its registration | pass; today's gate holds the refill, so no discard happens yet |
| `model_shared_descriptor_line` | regions 800 and 1824 on one descriptor line, looked up together | pass, latency at most 2,987 cycles against 6,096 |
| `model_shared_both_lines` | regions 800 and 1824 on one descriptor line and, blocks 100 and 612, on one translation line | pass with no bound; 81 lookups in 4,000 cycles, 738 descriptor misses, latency up to 4,768 cycles |
| `model_translation_read_loss` | ports 0 and 1 on translation bank 0, two keys on port 0 | pass, but no read was lost (no replay) at the generators' phase; the testbench has no stall point to force one |

Each case was run once with Verilator (`--jobs 3`). The bound check was seen to fail by lowering the bound of `model_shared_descriptor_line` to 1,000 (`lookup_latency_max 2987 above`).

## Left out

The refill model leaves out data, ECC drops and the drop queues, the entry-wait list with more than one waiting lookup, more than one request on B, and translation writes in the read arbitration (so the rule for a retry read against a write on port A is not checked). Joins run with three lookups only when all are on region A, and the retry bit only with the request on B refused. The pipeline model has one refill slot and one lookup a port, and today's gate was rerun on scenarios 2 and 3 only, the ones with refills across a re-registration and with refused requests.

# Model Check of the Descriptor Pin Hold

The lookup port now holds a descriptor pin whose last woken lookup leaves for a translation refill and joins a miss entry. The pin stays held until that entry is woken by its refill's done, when it is armed again on the woken list, or until the entry is answered closed, when it is released. The hold went into the RTL first, because `random_mixed` and `model_shared_both_lines` left lookups unanswered, and into `refill.m` afterwards. In the model each port keeps, for each pin entry, whether it holds the entry across a refill and for which miss entry. The refill unit sees the level and the hold registered once, as before. `CROSSING` (1 by default) selects the hold, and `BUG_CROSSING` also holds a translation pin across a descriptor refill.

## Both lines shared

With the hold, a lookup on A is answered with both lines shared and no deadlock is found. It replays at most five times (four allowed fails). With the descriptor line shared alone the bound is now three, against four before. Without the hold (`refill_no_crossing`) the run fails as before, with the lookup on A replaying without bound.

Holding a translation pin across a descriptor refill deadlocks, as expected. In the trace of `refill_crossing_both` (three pin entries, so the table is never full) A's descriptor pin is held for A's translation refill and B's translation pin for B's descriptor refill. Each refill has returned and waits for the position that the other pin holds, and the next cycle without stalls changes nothing.

## Deadlock through the pin table

The hold of the RTL is not free of deadlock. A held descriptor pin waits for a translation install, and that install needs a free pin entry. When every entry is held in this way, nothing is installed and nothing is released. The model finds this with two pin entries and regions whose descriptor lines lie apart: a cold start, both lookups miss their descriptor lines, both installs take a pin entry, both lookups replay, hit and miss their translation lines, and both entries are held. The two translation refills return and wait for an entry for good.

```
refill_translation: fail, 51003 states, 153503 rules, 3 s, no progress in a cycle without stalls
refill_pair: fail, 158629 states, 455024 rules, 8 s, no progress in a cycle without stalls
```

The RTL has four pin entries, and the directed case `engine_reset_cold_lookups` (every port looks up 16 regions of its own on cold lines) reaches the state. It passes on the RTL before the hold and fails with it:

| RTL | result | cycles | notes |
|---|---|---|---|
| before the hold | pass | 27,043 | |
| with the hold | fail | 127,055 | 41 refills issued, 37 installed, lookups left without a response |

```
tb: error at cycle 26050: pin 0 still held 7384 cycles after its install, limit 7383
tb: error at cycle 26669: pin 3 still held 7384 cycles after its install, limit 7383
case: error in tests/cases/engine_reset_cold_lookups.case line 149: lookups left without a response
```

`refill_translation` and `refill_pair` stay in the list as misses, and each is repeated with three pin entries, where it passes. The broken variants `refill_retry` and `refill_two_losses` now run with three pin entries, so that they still fail on the lost-read bound and not on this deadlock first. Releasing a held pin whenever every entry is taken and a returned line waits for one was tried in a copy of the model outside the repository. It passes with the translation line shared and fails with both lines shared (the lookup on A replays without bound), so it is not a fix.

`refill_pin` still fails, now by deadlock. The pin entry released in its first cycle goes to A's translation install while the port still counts it as a descriptor pin, and the port holds it across a refill of that same translation line.

## Results

The pass rows come from `make -C model model LIMIT=900` (`THREADS=4`), and the fail rows from `model/check.sh` with the same switches (`THREADS=2` or 3), on a machine shared with other jobs (load average 10 to 24). Times are wall clock.

| run | switches | expected | result | states | time |
|---|---|---|---|---|---|
| `refill_descriptor` | | pass | pass | 150,234 | 6 s |
| `refill_both_shared` | `SHARE_TRANSLATION=1` | pass | pass | 179,052 | 7 s |
| `refill_translation_three_pins` | `SHARE_DESCRIPTOR=0,SHARE_TRANSLATION=1,PINS=3` | pass | pass | 147,810 | 7 s |
| `refill_joins` | `LOOKUPS=3,LAST_REGIONS=0` | pass | pass | 1,757,139 | 79 s |
| `refill_pair_three_pins` | `PAIR=1,SHARE_DESCRIPTOR=0,LOOKUPS=3,LAST_REQUEST=0,PINS=3` | pass | pass | 2,015,142 | 88 s |
| `refill_no_crossing` | `SHARE_TRANSLATION=1,CROSSING=0` | fail | replays without bound | 278,565 | 16 s |
| `refill_crossing_both` | `BUG_CROSSING,SHARE_TRANSLATION=1,PINS=3` | fail | no progress | 50,878 | 7 s |
| `refill_pin` | `BUG_PIN` | fail | no progress | 153,163 | 16 s |
| `refill_retry` | as before, `PINS=3` | fail | three lost reads in a row | 1,132,839 | 82 s |
| `refill_two_losses` | as before, `PINS=3` | fail | two lost reads in a row | 622,175 | 51 s |
| `refill_translation` | `SHARE_DESCRIPTOR=0,SHARE_TRANSLATION=1` | fail (miss) | no progress | 51,003 | 3 s |
| `refill_pair` | `PAIR=1,SHARE_DESCRIPTOR=0,LOOKUPS=3,LAST_REQUEST=0` | fail (miss) | no progress | 158,629 | 8 s |

| refill run | release at the exit stage | with the hold |
|---|---|---|
| descriptor line shared | pass, at most four replays | pass, at most three replays |
| both lines shared | fail, replays without bound | pass, at most five replays |
| translation line shared, two pin entries | pass | fail, deadlock in the pin table |
| retry bit, two pin entries | pass | fail, deadlock in the pin table |
| three lookups on A (joins) | pass, 2,599,417 states | pass, 1,757,139 states |

The replay bounds were found by lowering `REPLAYS` with `model/check.sh`. When this record was written the full `make -C model model LIMIT=900` run had given the expected result for every pass run and for the broken variants up to `pipeline_writing`, and its refill broken variants had not yet run.

## Left out

The model never sends a miss straight back to the woken list, so the rule that such a lookup keeps a held descriptor pin armed is not checked. No rule that avoids the deadlock in the pin table has been found or checked. The Engine Specification, Lookup Pipeline still says that a pin never waits for another refill and that pins cannot deadlock, and Lookup latency still gives no bound with both lines shared; both sections belong to the RTL change and were left alone here. No other testbench case was run.

## Unpinned translation installs

The deadlock in the pin table also stopped `engine_reset_first_lookup` in the RTL (two translation
refills waited 8,187 and 8,222 cycles for a pin entry). From f10d82c a translation line installs
without a pin when every entry is taken, and `refill.m` has the same rule (`UNPINNED_TRANSLATION`,
on by default). `make model LIMIT=900` at 87740f3 gave every result as expected:

| run | result | states | time |
|---|---|---|---|
| `refill_pair` | pass | 1,911,775 | 80 s |
| `refill_pair_three_pins` | pass | 2,293,364 | 104 s |
| `refill_translation` | fail (listed miss): lookup on region A replays without bound | 151,780 | 5 s |
| `refill_translation_pinned` (`UNPINNED_TRANSLATION=0`) | fail: no progress, the pin-table deadlock | 52,637 | 2 s |
| `link`, `link_two_faults` | pass | 746,136 and 6,710,736 | 12 s and 144 s |
| `link_unasked` | fail: a chain of SYNC_REPLYs without progress | 294,462 | 1 s |

With only the translation line shared and two pin entries, both descriptor pins cross and hold
both entries, the translation line of A installs without a pin, B's install replaces it before A's
lookups replay, and the two take turns. The RTL has four entries and ends a crossing after 2,048
cycles, which the model does not have. Letting a descriptor pin cross only while another pin entry
is free would keep an entry for translation installs; it is not built or modelled.

