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

## Taken count in the take cycle

The loss at bb7c198 came from the engine's command credit, not from the bank look-ahead. The DMA
has one credit, so the engine sends a command only once it has seen the previous one taken, and at
every take the command FIFO was empty. With the late take the Gray count of commands taken also
moved a cycle late, and every command then reached the controller one SDRAM cycle later. A 32-byte
command is taken in the cycle in which it is shown, because the controller has finished the one
before, so the whole cycle was lost. This was found from a command trace of the short `miss_rate`
frame: a copy of the testbench's SDRAM model, kept outside the repository, logged every take, SDRAM
command, load of the waiting register, count change and engine send. The loop from one take to the
next, with the engine's command ready:

| SDRAM cycles | 11 | 12 | 13 | 14 | 15 |
|---|---|---|---|---|---|
| late count (df2053f) | 0 | 184 | 154 | 13,399 | 6,177 |
| count in the take cycle (b9baf1a) | 293 | 7,705 | 312 | 11,667 | 0 |

The late count lengthened the loop by 1.1 SDRAM cycles on average (from 13.17 to 14.28), because the
engine's send moves by a whole engine cycle in some phases of the two clocks and not in others. The
mean time from a take to the next take, by kind of the command taken:

| command taken | commands | late count | count in the take cycle | lost a command |
|---|---|---|---|---|
| 32-byte read | 4,433 | 14.33 | 13.29 | 1.04 SDRAM cycles |
| 32-byte write | 14,200 | 14.37 | 13.29 | 1.08 SDRAM cycles |
| 128-byte read | 1,300 | 28.95 | 29.70 | none: the next command waits for the four bursts |

In commit b9baf1a the count's flops are enabled by the controller's take itself and the waiting
register is still freed from the registered take. The count only feeds the engine's synchronizer,
so the controller's intake gains no round trip. In synthesis the count's enable lies two LUT levels
from the controller's flops, as does the input of the registered take. The short frame's SDRAM
commands are then the same, cycle for cycle, as those of a build whose DMA takes the command in the
same cycle (111,749 engine cycles against 118,057 with the late count).

Out of context, with `fpga/ooc.sh fre_dma_sdram 5.25` on seed 1, the DMA's SDRAM side reaches
218.34 MHz on the SDRAM clock and 295.33 MHz on the engine clock, against 202.06 and 303.95 MHz
for df2053f in the same run. The limiting path in both is the data FIFO's pop into the waiting
data's clock enables, which the change does not touch. The path from the controller's take to
the count lies outside a unit, so it was also timed in a wrapper of the controller and the DMA's
SDRAM side made for this run (not kept): 203.75 MHz on the SDRAM clock, limited by the
controller's initialization sequence. The whole device was not placed and routed.

| frame | commit | cycles | registrations a second | lookups a cycle, ports 0 to 3 | largest 16-entry visibility |
|---|---|---|---|---|---|
| `miss_rate` short | df2053f | 118,057 | 608,643 | 0.500005, 0.499995, 0.500005, 0.500005 | 94 |
| `miss_rate` short | b9baf1a | 111,749 | 647,088 | 0.500005 on every port | 95 |
| `miss_rate` full | 3e9a0a5 | 2,010,581 | 500,213 | 0.500000, 0.499998, 0.499991, 0.499995 | 97 |
| `miss_rate` full | b9baf1a | 1,869,963 | 538,025 | 0.499984, 0.500000, 0.500000, 0.499996 | 95 |
| `r7_rate` full | 3e9a0a5 | 1,624,685 | 619,838 | 0.500000 on every port | 92 |
| `r7_rate` full | b9baf1a | 1,602,233 | 628,555 | 0.500000, 0.500000, 0.500000, 0.499988 | 92 |

The RTL of df2053f equals that of 3e9a0a5. `make sim` at b9baf1a gives 57 passes with the two
listed misses failing only their listed checks (`cable_out_completions`, a lookup answered 22,134
cycles after acceptance, and `live_region_refusals`, lookup latency 10,682). `miss_rate` keeps its
listed miss on the rate, now on port 0. Its SDRAM traffic rose from 349.6 to 373.7 MB/s, of which
refills 45.9 MB/s.

`r7_rate` fails its rate check at b9baf1a: port 3 accepted 794,430 lookups in 1,588,899 cycles,
19 short of one every two cycles. All of the loss lies early in the frame, in 37 gaps of three or
four cycles between cycles 13,130 and 14,244, while the port holds all 16 of its lookups (every
answer a hit). There is no gap after cycle 14,244, and each port wins 59.0 % to 59.2 % of its
contended cycles. With the faster SDRAM side the ports start their lookups earlier (first lookups
in cycles 11,062, 11,272, 11,738 and 12,644, against 11,392, 13,362, 14,136 and 14,208 in a run of
df2053f, which gave the recorded figures again). Until cycle 14,500 the lookups of ports 2 and 3
then take 23 to 32 cycles on average against 12 on ports 0 and 1, and with 16 lookups in flight a
port whose lookups take more than 32 cycles leaves its generator without a tag. The cause of that
latency in the lookup pipeline was not traced, and the frame is not made a listed miss here. The
other full frames were not run.
