# Miss-rate frame

The full frame of `miss_rate` was run alone in Verilator 5.046 with the testbench of commit 81eb971
(`tb/run_cases.py --case miss_rate --frame full`), and its event log was checked again with the
reference model of commit a66f36d, which only reworded the rate message. It ran 1,853,375 engine
cycles in 520 s (364 s of CPU on a shared machine). The testbench passed, and the reference model
failed only the rate check.

The frame keeps 1,536 live regions of 16 pages over 2,048 region indices and 2,048 translation
blocks, invalidating the oldest once 1,536 are valid, with keys on at most one region per
descriptor line and per translation block modulo 512 (Engine Specification, Refills at the budget).

| Figure | Target | Result |
|---|---|---|
| registrations a second | 500,000 | 542,913 (20,000 registrations, 18,464 invalidates) |
| lookups a cycle, ports 0 to 3 | 0.5 | 0.499997, 0.499997, 0.499995, 0.499995 |
| lookups that missed a cache | at least 0.6 % | 1.02 % (37,643 of 3,682,532) |
| largest visibility of a 16-page registration | 150 | 98 (99 % below 88) |
| refill from the gate to install | 170 | 63 |
| woken lookup to its replay | 128 | 19 |
| descriptor read wait, overtakes by one port | 3, 1 | 3, 1 |
| clear lookup | 5,750 | 630 |

Refills: 7,765 descriptor and 42,003 translation refills passed the gate and 21,754 merged; none
was discarded. The ports won 0.53 to 0.60 of their contended descriptor cycles.

SDRAM traffic by stream, over the 1,841,915 cycles from the first fetch to the last completion:

| Stream | Budget at 500,000 a second (MB/s) | Measured at 542,913 (MB/s) |
|---|---|---|
| request fetch (bank 3 read) | 32 | 33.4 |
| slot and page-list landing (banks 2 and 3 write) | 96 | 102.9 |
| page-list reads (bank 2 read) | 64 | 69.5 |
| translation writes (bank 1 write) | 64 | 69.5 |
| descriptor writes (bank 0 write) | 32 | 33.4 |
| state reads (bank 0 read less descriptor refills) | 32 | 22.1 |
| lookup refills | 38 | 43.2 |
| total | 358 of 400 | 374.0 |

The refills take 43.2 MB/s against the 38 of their line, at 1.02 % of lookups missing instead of
0.6 %, and the state reads 22.1 against 32, so the two stay under the 70 MB/s that the requirements
allow for cache misses (65.3).

## Rate

Every port lost between 11 and 20 single cycles in which `lookup_ready` was low while its generator
presented a lookup, 62 cycles in all, so none held one lookup every two cycles:

    FAIL rate: port 0 accepted 920733 lookups in 1841477 cycles (0.499997 a cycle), target 0.5
    FAIL rate: port 2 accepted 920611 lookups in 1841240 cycles (0.499995 a cycle), target 0.5

In 56 of 61 such gaps a descriptor refill install or a commit came in the eight cycles before,
against 18 % of cycles taken at random. The port then owned 6 to 8 lookups in most gaps, far from
the 16 of the parked-lookup limit, so its input queue filled behind descriptor reads held by the
writes. The rate frames without refills (`r7_rate`, `r8_visibility`) lose no cycle. This is a
design fault of the lookup port, and the entry is listed as a known miss of the rate check; the
frame was not eased.

## Not run

The full frame was run once, in Verilator only. The short frame (111,625 cycles, 0.49 % of lookups
missing) runs in `make sim`.
