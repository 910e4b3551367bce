# Listed misses pinned, every event log judged

Commit 745174f, Verilator 5.046 and Icarus 13, `make sim TB_JOBS=3`, and the two listed misses run
alone in both simulators. The RTL is that of ead41f0, and the before figures are from the runner of ead41f0 on the same testbench
binary.

The runner of ead41f0 returned before the reference model whenever the testbench did not print
`tb: PASS`, and a known miss without `check=` counted any failure as its miss. Both listed misses
fail a line of their own case file, so their event logs were never judged and any other failure of
those cases would have left CI green. The reference model now runs on every event log, a known miss
must be pinned (`line=<n>:<message>` for a case error, `check=<check>` for a reference-model check),
and anything beyond its pins fails the entry. The message is part of a line pin because every
end-of-case check reports the last line of the case file, which for `commit_hold_other_lane` is
also its `require` line. A `*` in the message stands for a number, and the sweep pins use it for
the cycle, which is 11,672 in Verilator and 11,735 in Icarus for the first arm; a pin with the
Verilator cycle failed the entry in Icarus. A log that breaks off before its end marker fails the entry, and the
reference model now prints the failures found before the break.

| Case | Runner of ead41f0 | Runner now |
|---|---|---|
| `valid_word_sweep_arm` | miss, reference model not run | miss, reference model passes, fails on lines 16 and 35 only |
| `valid_word_sweep_arm`, Icarus | miss, reference model not run | miss, reference model passes, fails on lines 16 and 35 only |
| `commit_hold_other_lane` | miss, reference model not run | miss, reference model passes, fails on line 338 only |
| `commit_hold_other_lane`, Icarus | pass (known miss now passes) | pass (known miss now passes), 1 commit-cycle held while another lane offers |
| `commit_hold_other_lane`, planted fault A | miss, reference model not run | fail, one testbench error outside the pin |
| `commit_hold_other_lane`, planted fault B | miss, reference model not run | fail, a VISIBILITY_MAX error on line 338 outside the pin |

```
case: error in tests/cases/valid_word_sweep_arm.case line 16: the injection reached the descriptor cache in cycle 11672, after its sweep
case: error in tests/cases/valid_word_sweep_arm.case line 35: the injection reached the descriptor cache in cycle 15046, after its sweep
case: error in tests/cases/commit_hold_other_lane.case line 338: held_commit_offers 0.000 below 1.000
```

Both event logs pass the reference model (`result=pass`, `failures=0`), so the two misses fail only
on their pinned lines and break no ordering, completion, table or counter check. The short list
gives 89 passed, 0 failed, with the two listed misses, and all 91 event logs pass the reference
model. The short list was not run in Icarus.

The two planted faults were built in scratch copies of the tree and never committed. Fault A has
the front reserve the bank for the newly chosen line instead of the held one
(`commit_next_line = commit_found_region[9:0]`), and fault B drops the mask of the chosen lane from
the next choice (`commit_next = commit_ready`). Under the old runner both were counted as the
listed miss of `commit_hold_other_lane`. Fault B fails that case on its last line, the line of its
pin, with another message, so a pin on the line number alone would still have hidden it. Both
faults are also caught by other short cases (fault A by 6, fault B by 83), so neither is the
held-choice fault of the README's listed misses, which leaves every case passing.

`tb/run_cases_test.py` (`make tb-runner`, run by `make sim`) runs the runner on the 22 entries of
`tests/cases/runner/list.txt` with a stand-in testbench. On the runner of ead41f0 it fails: the list
reader refuses `line=`, and with the pins taken out that runner counts all 13 known misses that
must fail as misses (`2 passed, 3 failed`, where 2 passed and 16 failed are due).

```
runner/miss_line_breaks_order      short verilator miss   not run   ...  case: error in .../miss_line_breaks_order.case line 5: held_commit_of
runner/miss_line_stale_lookup      short verilator miss   not run   ...  case: error in .../miss_line_stale_lookup.case line 5: held_commit_of
runner/miss_line_host_error        short verilator miss   not run   ...  host: error at cycle 900: completion for tag 3 with status 01, expected 00
2 passed, 3 failed
```

The same entries on the runner now:

```
runner/miss_line_breaks_order      short verilator fail   fail      ...  fails outside its pins: reference: region_order
runner/miss_line_stale_lookup      short verilator fail   fail      ...  fails outside its pins: reference: lookup_result
runner/miss_line_host_error        short verilator fail   pass      ...  fails outside its pins: host 1 errors (host: error at cycle 900: ...)
runner check: 22 entries judged as expected, an unpinned miss refused
```

Neither miss is met by the committed cases in Verilator, and the RTL is unchanged. `valid_word_sweep_arm` cannot be met by host
traffic. The register bus completes no access for 256 cycles after an engine reset (Engine
Specification, Register Bus), and the arm reached the descriptor cache 270 cycles after the
release (cycle 11402 to 11672), after the 256 cycles of the sweep. Only a testbench force
of the arm, outside the register bus, could reach the sweep.

`commit_hold_other_lane` is met in Icarus as it stands, whose run is two cycles longer (20,108
against 20,106), and it can be met in Verilator without RTL changes. A third registration in each round, on
queue 3 and a region of descriptor bank 1 (401, 403, 405, 407 or 411, 1 to 4 pages), gives
exactly one commit-cycle held while another lane offers a commit of another line, and the case then
passes in the testbench and the reference model (`tb: commit reservations: ... 17 commit-cycles
held, 1 of them while another lane offered a commit`). With 8 pages on the third lane or a third
region in bank 0 it stays at zero. Those runs were made with scratch copies of the case and nothing
of them is committed. Which event refuses the reservation in that cycle was not examined, and
neither was whether the changed case catches the held-choice fault of the README's listed misses.
