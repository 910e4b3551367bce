# Faults reproduced at the pins: cases before and after their fixes

Five faults were reproduced at the pins of `fre_top` at ead41f0 (RTL of bd6997e), and a sixth was
found while the trace record's fields were written out (Design Review, rows D35 to D40). Each has
a short case that was run on ead41f0 and on the fix, in Verilator 5.046 with the reference model,
with the testbench of the branch that added the case. The fixes are 7220493 (MEM_WRITE address
bits), b76675f (NAK number), 6155e74 (TRACE_CONTROL restart), 35d0c64 and 8369972 (reset button),
912fbdc and f6c27e2 (shared reads) and a21b6c8 (trace trigger record).

| Case | At ead41f0 | With the fix |
|---|---|---|
| `link_landing_address_bits` | fail: 8 SYNC_REPLYs in a row name downstream packet 004d, a MEM_WRITE resent after each | pass, 12,222 cycles |
| `link_landing_address_bits_long` | fail: the same livelock, and 48 `mem_expect` errors | pass, 12,380 cycles |
| `link_nak_after_landing` | fail: a second NAK names 0057 with no SYNC_REPLY since the first (four of seven landing stalls) | pass, 21,700 cycles |
| `trace_manual_trigger` | fail: record 545 issues slot 8 of queue 0 after record 357 issued slot 39, so the window is out of time order | pass, 181,604 cycles |
| `button_descriptor_write` | fail: no refresh for 2,185 SDRAM cycles at every press, 7 of 17 regions neither old nor new after the press, table check fails | pass, 37,306 cycles (8 of 17 presses land in the burst) |
| `button_long_press` | fail: no refresh for 2,185 SDRAM cycles | pass, 126,424 cycles |
| `trace_trigger_record` | fail: with TRACE_POST zero the commit and refusal trigger records hold bits 49:48 = 0 (the record before the decision) | pass, 16,120 cycles |
| `one_region_four_ports` | fail: 2,048 lookups in 8,192 cycles on every port with the first-page key, 3,829 to 3,871 with the whole-region key | pass, 4,096 on every port in every phase |

The four link and trace cases fail the same way in Icarus. The reset-button cases time each press
from a descriptor-table write that the DMA takes from a lane, and require at least four of the 17
presses to land while the SDRAM model still expects beats of the burst, so a timing change that
moves the presses off the burst fails the case instead of passing it untested.

On ead41f0 a press also let the engine leave reset while the SDRAM was in its second 200 us
power-up wait, so the first refills after it took about 9,000 cycles. With the fix the SDRAM domain
is not reset by the button, and the slowest lookups after the last press wait about 2,080 cycles
for a pin, within the reference model's limits, as in `engine_reset_cold_lookups`.

The NAK case follows the documented rule: after the fix the host sees a NAK that names n while the
landing write is still open, and one that names n + 1 after it has closed, since the reported
number changed between them. The hit depends on the landing closing within about three cycles of
the first NAK; the case sweeps the landing stall over 0 to 36 cycles and hits four of seven trials.

## Not covered

- The 32-word landing with bits 6:5 set is seen only on the fixed design, because on ead41f0 the
  first unaccepted write livelocks the link and holds back every later one.
- The "never started" outcome of a press, where the descriptor-table write has not begun, is not
  produced by the button cases: with the fix all 17 descriptors came out new. The forced engine
  reset of `r5_engine_reset_tables` reaches it.
- The reset-button cases run with the testbench's 64-cycle reset hold and a 2 ms press, not the
  65,536-cycle hold and a 5 ms press; the refresh check fails on ead41f0 either way.
