# what the release, its ECOs and the DDR5-4800 grade share: macros, scan, allowed findings, port budgets and the
# crossings that do not depend on the core reset's synchronizer or the BIST result; nothing here follows the core
# clock's period (the modes and the budgets that do are in each one's own part)
[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and the chains stitched after the first global placement"

[[allow]]
what = "unread_input"
names = ["dfi0_rddata_valid_w1", "dfi1_rddata_valid_w1"]
reason = "at the 1:2 ratio the PHY drives both word valids equal and the block reads the valid of word 0"

[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_htrans[0]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]"]
reason = "registers are reached by aligned word accesses only, so the byte address bits are not decoded; HTRANS bit 0 only tells SEQ from NONSEQ and BUSY from IDLE, which the slave treats alike; no register holds write bits 30 to 26"

# port budgets that the specification leaves to the block: fabric reset and TAP output
[[timing.port]]
name = "hresetn"
modes = ["func", "mbist"]
input_ns = [0.0, 1.25]

[[timing.port]]
name = "tdo"
output_ns = [0.0, 2.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[rebuilt]]
committed = "signoff/power_sources.toml"
built = "build/pdn/power_sources.toml"

# clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_slave.request", "u_regbank.acknowledge", "u_regbank.core_ready", "u_tap.run", "u_mbist.bist_active", "u_mbist.done", "u_mbist.refused"]
reason = "four-phase request and acknowledge between hclk and clk, and the TAP's run request and the BIST status between tck and clk, each a level through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_slave.request_address", "u_ahb_slave.request_write", "u_ahb_slave.request_data", "u_regbank.acknowledge_data"]
reason = "held while the request or acknowledge level that qualifies them crosses its synchronizer, and taken only after it has"

[[crossing]]
scheme = "other"
from = ["tms", "tdi"]
reason = "the board launches TMS and TDI on the falling edge of TCK, half a period before the TAP samples them, as IEEE 1149.1 requires; the SDC bounds their wires to a quarter period"

[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "IEEE 1149.1 asynchronous reset of the TAP flip-flops, which are left out of scan; TMS is held high while it is released, so every flip-flop stays in Test-Logic-Reset whichever edge takes the release"
