# Four lookup ports on one cache bank under registration load

Four lookup ports at one lookup every two cycles lost rate under registration load whenever their
keys put every lookup in one bank of a cache. The requirements put no condition on the keys, so
both caches were changed and each change has a case at the pins that fails before it and passes
after it (review rows D45 and D46). Verilator 5.046; the runs before use the RTL of cf3c54f (main
at c3bdf21 with the new cases), the runs after it the RTL of 5d5979d, which is also that of the
release record.

## Cause

The descriptor cache had two banks by region parity, each reading two lookup rows a cycle. Four
ports on distinct regions of one parity present two reads a cycle, which fills both RAM ports of
that bank, and every commit, install or probe on the bank took both ports for a cycle. The two
reads of that cycle were never made up, so each port lost about 1.2 % of its lookups.

The translation cache had one copy of eight banks. Ports 0 and 1 read every bank through port B
and ports 2 and 3 through port A. Four ports on four rows of one bank fill both RAM ports, and a
translation write to that bank took port A whenever port 0 or 1 wanted port B, so ports 2 and 3
lost one read for every write.

## Fix

The descriptor cache has no banks. The lookup half of every line is held in two copies of 1,024
rows and the upper half in a RAM of its own, so four read ports reach every line. A write takes
read ports 0 and 2, a probe read port 1 and a drop the cycle, and the reads share what is left in
order from one pointer. A commit waits for no read, so the reservation depends only on readiness
and a probe-path drop, and the write phase of the Visibility bound loses its three cycles of owed
reads (144 and 147 cycles instead of 147 and 150). The valid sweep after an engine reset takes 512
cycles.

The translation cache is held in two copies, one for each pair of ports, and each lookup port
reads one RAM port of its own on every bank of its copy. A write or drop goes to both copies and in
each takes the port of its bank that no read wants, leaving a retry read its port unless the other
read of the copy is a retry too. A read lost to a write is presented again in the next cycle and
finds its port free.

The two caches take 26 and 64 blocks instead of 18 and 32, 186 of the device's 208 in all, against
the 146 that the requirements estimate. `make area` gives the descriptor cache 4,559 LUT4 (4,694
before) and the translation cache 4,095 (4,089), 57,230 in all (57,604).

## Before and after

| Case | Frame | Lookups a cycle before, ports 0 to 3 | After |
|---|---|---|---|
| `one_parity_four_ports_load` | short | 0.490 in the window on every port (16,049 to 16,052 of 16,384) | 16,384 on every port |
| `r7_rate_one_parity` | full | 0.48768, 0.48763, 0.48767, 0.48763 | 0.500000 on every port |
| `miss_rate_one_parity` | full | 0.48304, 0.48351, 0.48354, 0.48245 | 0.500000 on every port |
| `xlat_one_bank_load` | short | 0.5000, 0.5000, 0.4888, 0.4894 | 0.5000 on every port |
| `xlat_one_bank_load` | full | 500,000, 500,000, 487,517, 487,563 in the 1,000,000-cycle window | 500,000 on every port |

`r7_rate_one_parity` held 628,631 registrations a second before and after; `miss_rate_one_parity`
held 592,745 before and 589,483 after. With the same cases on regions of both parities, or with
each port on a translation bank of its own, every port held 0.500 on the old RTL, which ties each
loss to the shared bank. A random-key rate frame with every key on its region's first page, so
that every translated lookup reads translation bank 0, held 0.500000 on every port on the old RTL;
most of its lookups are refused on stale keys or hit different rows at different times, and it
was not kept as a case.

## Checks changed with it

The testbench's descriptor read bound now counts free read ports instead of banks, a new check
requires every free read port to take an eligible read, and the reservation check requires the
reservation whenever nothing refuses it. The translation unit testbench and a new top-level monitor
check every translation grant against the two-copy rule. Each fails on planted faults in copies of
the RTL (commit messages of 24e915e, bef45e9 and 4e9cb56). `commit_hold_other_lane` can no longer
reach a held commit, because only a probe-path drop refuses a reservation now and the case injects
no error, so it is a listed miss in both simulators. `valid_word_sweep_arm` passes, because the
register bus now opens inside the 512-cycle descriptor sweep.

## Timing

The lookup core alone (`fpga/ooc.sh fre_lookup_core 15`) gave 64.32 and 60.95 MHz on seeds 1 and 2
with the new descriptor cache and the old translation cache, and 61.44 MHz on seed 1 with both
changes, against 62.79 MHz at cd9cf72 and the 66.7 MHz aim. The worst path of the last run runs
from a port's translation retry state through the refill unit's install and the translation
cache's write-port choice back into a port's stage-T hold.

A place and route of the whole device at 720544c (the RTL of 5d5979d), run before the release
checks, placed 186 block RAMs (89 %) and estimated the engine clock at 38.21 to 43.28 MHz after
placement. Seeds 3 and 4 routed and met every clock: seed 4 engine 51.75 MHz (slack 0.68 ns),
SDRAM 168.15 MHz, bridge 160.23 MHz; seed 3 engine 54.29 MHz, SDRAM 178.13 MHz. The release
record gives the seeds of the release run.
