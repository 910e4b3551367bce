# Area reduction against the logic budget

The first full-device run (`runs/pnr-first.md`) filled 92 % of the combinational cells and did not
route. The units were restructured without cutting any size or function, and each was measured
against the Logic Budget of the Engine Specification with `make area` (yosys 0.69,
`read_slang --keep-hierarchy`, `synth_ecp5 -nowidelut -noflatten`, then `fpga/area.py`). LUT4
counts two for a carry cell and six for a distributed-RAM block. The baseline is commit 12a0bb3,
the result commit 54a995c.

| unit | budget | 12a0bb3 | 54a995c | within |
|---|---|---|---|---|
| scheduler | 4,000 | 4,420 | 2,643 | yes |
| lanes and front end | 12,000 | 15,854 | 11,923 | yes |
| descriptor cache | 5,000 | 9,147 | 4,422 | yes |
| translation cache | 4,000 | 7,376 | 4,000 | yes |
| tracker | 5,500 | 8,976 | 5,333 | yes |
| lookup ports and generators | 10,000 | 16,397 | 10,550 | no |
| refill unit | 1,200 | 2,801 | 1,586 | no |
| lookup core glue | 1,000 | 6,765 | 737 | yes |
| DMA and SDRAM controller | 6,300 | 6,549 | 4,398 | yes |
| bridge, host port and registers | 3,500 | 4,072 | 4,554 | no |
| trace | 500 | 91 | 91 | yes |
| top level | 300 | 89 | 88 | yes |
| total | 53,300 | 82,537 | 50,325 | yes |
| flip-flops | | 37,330 | 25,202 | |
| block RAM | | 119 | 122 | |

Flattened (`make synth`, commit 54a995c) the design has 37,142 LUT4, 3,925 CCU2C, 364
TRELLIS_DPR16X4 and 23,016 flip-flops, 47,176 LUT sites in all against 74,172 at 12a0bb3, and no
multiplier.

## What changed

- Descriptor cache: the 1,024 valid flip-flops and their four 1,024-way selections became a
  1,024 x 2 block RAM beside each bank, swept after reset; the SECDED decoder finds a single error
  by syndrome weight; data flops lost their reset.
- Translation cache: the lookup ports read through fixed RAM ports in pairs, which halves each
  port's result selection.
- Lanes and lookup core: one commit path, one translation-write path and one tagged probe-result
  bus, chosen in the front end, replaced four 256-bit buses each way and 2,224 buffer flops in the
  lookup core (6,765 to 737 LUT4).
- Tracker: one shared, pipelined lane query instead of a full selection per lane; translation
  writes wait on the tracker's order instead of twelve range compares in each lane.
- Lookup ports: records written once into a 16-row distributed-RAM store, identifiers in the
  queues; generator tag search replaced by open flags; refill line buffers replaced by a beat store.
- DMA: the read-after-write check takes one read requester a cycle (13 compares instead of 78); the
  SDRAM-domain part is its own instance; the scheduler serves a ring of queues with work.

## Over budget

The lookup ports with their generators (10,550 against 10,000) and the refill unit (1,586 against
1,200) are held up by the tracker compares that every lookup and refill makes against 16 entries,
about 1,020 LUT4 a port and 1,100 in the refill unit. The bridge, host port and registers grew to
4,554 with the link's check word, hunt and NAK and the saturating error counters. The total is
within its budget, and the flattened design fills 56 % of the device's LUT sites against the plan's
62 %.

## Not done

The units were not each re-timed out of context after the last merge; the figures in
`runs/ooc-units.md` name the commits they come from.

## At the timing cuts

`make area` on commit 508ee94, after the commit reservation, the PHY's input register and the
other cuts of the third routed attempt (`runs/pnr-third.md`). It exits with an error because three
units stay over their budgets.

| unit | budget | 508ee94 | within |
|---|---|---|---|
| scheduler | 4,000 | 2,641 | yes |
| lanes and front end | 12,000 | 11,542 | yes |
| descriptor cache | 5,000 | 4,473 | yes |
| translation cache | 4,000 | 3,902 | yes |
| tracker | 5,500 | 5,331 | yes |
| lookup ports and generators | 10,000 | 10,759 | no |
| refill unit | 1,200 | 1,587 | no |
| lookup core glue | 1,000 | 762 | yes |
| DMA and SDRAM controller | 6,300 | 4,371 | yes |
| bridge, host port and registers | 3,500 | 4,535 | no |
| trace | 500 | 91 | yes |
| top level | 300 | 88 | yes |
| total | 53,300 | 50,082 | yes |
| flip-flops | | 26,228 | |
| block RAM | | 122 | |
