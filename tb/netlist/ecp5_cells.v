// the cell models of the ecp5 library without its DP16KD black box, which DP16KD.v replaces
`include "common_sim.vh"
`include "ccu2c_sim.vh"
