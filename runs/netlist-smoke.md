# Netlist smoke case

The smoke case on the synthesized netlist failed in every earlier run because the link never came
up (`runs/release-checks-first.md`). The cause was the simulation library, not the design: the ECP5
cell library of yosys 0.69 declares `DP16KD` as a black box, so every block RAM of the netlist read
as undriven. Verilator turns the undriven outputs into zeros, so the bridge PHY's staging buffer and
crossing FIFO passed zeros to the host port instead of the SYNC header, and the host port never
answered.

The unit was found by running the RTL testbench with one unit replaced by its own synthesized
netlist (`fre_bridge_phy`, synthesized alone with `INPUT_LATENCY` 2), with its RTL beside it on the
same inputs. The smoke case failed as on the whole netlist, and the first difference was on the
engine side of the crossing:

    10740000 phy diff eng: rtl dv1 00000005 ur1 | net dv1 00000000 ur1
    10760000 phy diff eng: rtl dv1 ffff0000 ur1 | net dv1 00000000 ur1

The state and strobes of the bus matched; only words read out of block RAM differed.

## Fix

`tb/netlist/DP16KD.v` models the block RAM in the shapes that synthesis gives here (both ports 1, 2,
4, 9 or 18 bits wide, or 36 bits written on port A and read on port B), and `tb/netlist/ecp5_cells.v`
includes the library's other cell models without its black box. `make netlist-rams` checks the model
against the RAM wrappers: five wrapper shapes are synthesized and run beside their RTL on random
traffic.

| Run | Icarus 13 | Verilator 5.046 |
|---|---|---|
| `make netlist-rams` | 73,422 reads, 0 differ | 73,888 reads, 0 differ |
| same, port B's high half of the 36-bit shape flipped in bit 0 | 23,653 of 73,422 differ, fails | not reached |

A first version of the model lost one of two writes that both ports made in the same cycle, and
then one of two writes into different words of one 18-bit row; the check found both, and the model
now stores bits one by one.

## Result

With the model, the PHY netlist inside the RTL testbench passes `smoke` (11,587 cycles). The whole
netlist of `make synth` (working tree of df2053f, Verilator, with the power-up hold of 65,536
oscillator cycles) passes too:

    smoke    short verilator pass   pass   142531   146.9   970
    netlist: 70354 pin samples compared with the RTL, 0 differ

The earlier difference of `sdram_cke`, a register assigned only under reset that `read_slang`
turned into an unknown constant, was fixed in 49cd3ea.

## Not run

The netlist smoke case was not run in Icarus (four-state), and only the smoke case was run on the
netlist.
