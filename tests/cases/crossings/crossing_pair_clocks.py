ctx.addClock("fast_clk", 142.857)
ctx.addClock("slow_clk", 50.0)
