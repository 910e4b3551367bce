# Testbench ordering race

A passive debug module in the testbench top had moved a long run by 42 cycles from the first post.
That module is not in the repository, and the six passive modules tried here (processes on the
engine, SDRAM and bridge clocks and on the PLL start, reading testbench and design state, in
Verilator and in Icarus) left `r7_rate` and `random_mixed` unchanged on the old testbench as well. The race was therefore found by reading the
testbench for processes that act on one time step and by giving such processes a legal other order
(a `#0` before their action).

| Cause | Effect |
|---|---|
| the PLL model set its start edge in a process of its own, which raced the outputs that wake on the same `running` event | the SDRAM clock phase depends on process order; with the start edge set after the outputs read it, the first post of `r7_rate` in Icarus moved from cycle 10,363 to 10,358 |
| the host's bridge-side transmitter and receiver ran on the bridge clock edge beside the chip model's own process, sharing its buffers | whether a word pushed or popped on an edge is seen on that edge depends on process order |
| one random stream served the traffic and the host's link gaps | any shift in link timing changed every later traffic decision |
| the key writer and the traffic both appended packets on the rising engine edge, through one shared payload scratch | packet order depends on process order, and a sender that waits for room can send the other's payload |
| stalls were forced, and resets released, on or at a whole nanosecond after clock edges | the design sees a stall or release one cycle earlier or later depending on order |

The fix sets the start edge before `running` rises, runs the host side once per chip edge after the
chip (receiving first, through an event the chip raises), gives the link its own random stream,
copies the payload at entry to `send_packet`, moves key updates to the falling engine edge, forces
and releases stalls on the falling edge, and releases resets half a nanosecond off every clock edge
(commit c0b3cd5).

`r7_rate`, short frame, Verilator:

| Testbench | Yield added | Last cycle | Log digest |
|---|---|---|---|
| before | none | 34,030 | 51563c82 |
| before | `#0` in the host's bridge processes and before the PLL start edge | 33,906 | 17849c92 |
| before | passive module | 34,030 | 51563c82 |
| after | none | 33,953 | e6367ab9 |
| after | `#0` in the host's bridge process and in the key writer | 33,953 | e6367ab9 |
| after | passive module (two kinds) | 33,953 | e6367ab9 |

Reversing the order of the source files on the Icarus command line changed neither testbench. The
original 42-cycle shift was not reproduced, so it is not shown that this fix is the one that would
have removed it.

`r8_visibility` and `random_mixed`, which stopped fetching after about 13,000 cycles in Icarus
because the host port dropped downstream packets as out of sequence, now pass there (25,273 and
38,491 cycles), so the lost word was most likely the host and the chip model touching one buffer on
one edge.
