# the core reset and the BIST result crossings of the RTL whose core reset synchronizer clears asynchronously
[[crossing]]
scheme = "qualified"
from = ["u_mbist.fail"]
reason = "held from the clk edge at which done rises until the core sees run low, whatever the core reset does; the TAP takes them once, when done has crossed its synchronizer with run high, and run falls only by the TAP's own update"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
reason = "the core reset drives only the asynchronous clears of its two-flop synchronizer, whose second stage takes only the first; the synchronizer's output resets the core synchronously at the next clk edge and gates the core-clock outputs idle from the assertion"
