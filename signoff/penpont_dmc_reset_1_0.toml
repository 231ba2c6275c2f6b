# the core reset and the BIST result crossings of release 1.0.1's RTL, which every layout before release 1.5 keeps
[[crossing]]
scheme = "qualified"
from = ["u_mbist.fail"]
reason = "held from the clk edge at which done rises until run falls or the core reset clears them; the TAP takes them once, when done has crossed its synchronizer with run high, so a core reset within about one tck period of done can clear them first and the TAP then shows a pass"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
reason = "the core reset reaches only its two-flop synchronizer, as the synchronous reset of both stages, so it is a term of the second stage's input as well as the first's; the synchronizer's output resets the core synchronously"
