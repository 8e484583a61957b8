ctx.addClock("clk", 104)

# The ref, link and receive clocks run at 125 MHz, held a third above.
for name in ["ref_clk", "link_clk"] + ["rx_clk[%d]" % i for i in range(8)]:
    ctx.addClock(name, 167)
