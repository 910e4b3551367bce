# Short cases and full-length frames after the timing cuts

Commit 508ee94 (the RTL of the third routed attempt, `runs/pnr-third.md`), Verilator 5.046, every
run checked by the reference model: `make sim` (short frames, 59 entries) and `make full-sim` (five
full frames). The protocol models (`make model`) passed on the RTL of 5c00d45, which differs from
508ee94 only in the descriptor cache's read arbitration and the generator's span mask; the models
do not include either.

## Short cases

57 pass. The two listed misses fail only their listed checks: `cable_out_completions` (a lookup
answered 22,064 cycles after acceptance while the cable is out, against the clear-lookup bound;
this case passed in some intermediate commits of the change and failed in others, so its outcome
follows the host traffic's timing) and `live_region_refusals` (lookup latency 10,704 cycles against
the case's limit). New cases: `reserve_bank_contention` (commit reservation with lookup-port drops
under contention) and `link_staging_full` (the PHY's staging buffer filled with a word every cycle).

## Full frames

| frame | result | cycles | registrations a second | lookups a cycle, ports 0 to 3 | largest 16-entry visibility | refills | SDRAM total |
|---|---|---|---|---|---|---|---|
| `r7_rate` | pass | 1,624,685 | 619,838 | 0.500000 on every port | 92 | 0.0 MB/s | 356.7 MB/s |
| `r8_visibility` | pass | 839,501 | 603,856 | 0.500001 on every port | 99 | 0.0 MB/s | 350.4 MB/s |
| `r9_mixed_list_lengths` | pass | 1,135,039 | 222,417 | 0.499998, 0.499972, 0.499992, 0.500000 | 98 | 2.1 MB/s | 343.1 MB/s |
| `random_mixed` | pass | 2,453,953 | 409,464 | 0.497, 0.496, 0.332, 0.250 (set by the frame) | 92 | 1.6 MB/s | 311.7 MB/s |
| `miss_rate` | listed miss (rate) | 2,010,581 | 500,213 | 0.500000, 0.499998, 0.499991, 0.499995 | 97 | 44.7 MB/s | 349.6 MB/s |

Only the rate frames are held to the rate targets. `miss_rate` keeps its listed miss: a port that
holds all 16 lookups while they wait for translation refills leaves its generator no tag. Its
registration rate fell from 535,086 a second (commit 6117686) to 500,213, 0.04 % above the target.
A bisection over the change, each run the full `miss_rate` frame:

| commit | change | registrations a second |
|---|---|---|
| 6117686 | before the change | 535,086 |
| e531c45 | PHY input register only | 542,557 |
| bb7c198 | commit reservation and the DMA seeing the controller's take a cycle late | 507,375 |
| 508ee94 | all | 500,213 |

The late take shows each new command to the controller's bank look-ahead one SDRAM cycle later,
and this frame's refill reads are short commands, so the look-ahead's activate follows a cycle
later for most of them. The rate frames fell by 1 to 2 % (628,531 to 619,838 and 617,577 to
603,856 a second). The cost is listed in the README's known
issues; a second waiting-command register in the DMA's SDRAM side would show the next command as
early as before, at the price of a new visibility derivation, and was not made.

The rate frame `r7_rate` had lost a few lookups on port 2 after the PHY change (0.499995); the bank
pointer change of 508ee94 (review row D16) restored 0.500000, with every port winning 58.8 % to
59.0 % of its contended cycles.

## Commit 3e9a0a5

After the DQ output-enable and `sdram_idle` changes of Run D (`runs/pnr-third.md`) the short cases
and the five full frames were run again: 57 short cases pass with the same two listed misses, and
every full frame gives the same cycle count, rates and visibility figures as at 508ee94, with the
same listed miss of `miss_rate`.

