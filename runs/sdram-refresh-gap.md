# SDRAM refresh gaps

The Engine Specification gave the refresh interval as 1,092 cycles. The controller reloads its count
with 1,092 − 96 − 1 = 995 after each refresh, so a refresh is requested 996 cycles after the previous
one and, once the executing command is done, issued two cycles later: every 998 cycles on an idle
bus. After initialization the count is loaded at the end of the mode-register load, 12 cycles after
the last initialization refresh (tRFC 10, tMRD 2), so the first periodic refresh comes 1,010 cycles
after it on an idle bus. These two figures are derived from `fre_sdram_ctrl`.

The testbench reported no refresh gap, only a violation above 2,184 cycles. The SDRAM model's
end-of-run report now gives the largest gap between periodic refreshes and the gap from the last
initialization refresh to the first periodic one, in cycles of the SDRAM clock at the chip (12e618e,
RTL of bd6997e). Both frames of `r7_rate` were run with `make tb-case CASE=r7_rate` and
`make tb-case CASE=r7_rate FRAME=full` in Verilator 5.046, and both pass:

```
r7_rate short: sdram: refresh gaps: largest 1023 cycles between 67 periodic refreshes, 1013 cycles from the last initialization refresh to the first periodic one
r7_rate full:  sdram: refresh gaps: largest 1040 cycles between 4507 periodic refreshes, 1013 cycles from the last initialization refresh to the first periodic one
```

| figure | idle bus (derived) | `r7_rate` short | `r7_rate` full | limit |
|---|---|---|---|---|
| gap between periodic refreshes | 998 | at most 1,023 | at most 1,040 | 1,092 |
| last initialization refresh to first periodic | 1,010 | 1,013 | 1,013 | none, it follows eight back-to-back refreshes |

The full frame ran 1,602,466 engine cycles at 628,522 registrations a second. Under that load a
refresh waited at most 42 cycles for the command ahead of it, inside the 96-cycle lead. A gap of
1,117 cycles from the last initialization refresh to the first periodic one, reported from another
run, was not seen here. No case with a reset of the SDRAM domain was run, and the model counts the
initialization refreshes after such a reset as periodic ones.
