include = "signoff/dobby_txd.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/asap7/dobby_txd/base/1_2_yosys.v"
odb = "build/flow/6_final.odb"
gds = "build/flow/6_final.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]

[[mode]]
name = "tap"
sdc = ["constraints/tap.sdc"]

# The kit's models OR each write into the old word, and the register file's
# ignores its mask and has the wrong ports, so the project's own models stand in.
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_32x46"
model = ["tb/models/fakeregfile_32x46.v"]

# crossings: resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "each reset pin enters its domain through a two-stage reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n", "reg_rst_n"]
modes = ["shift", "capture", "bist", "tap"]
reason = "in test mode the synchronized resets follow the pins through a multiplexer, so the tester drives reset directly"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
to = ["u_tap.u_reset_pin_sync.*"]
reason = "the TAP samples the core reset pin to gate test-mode writes"

[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "IEEE 1149.1 resets the TAP asynchronously, since TCK may be stopped; TMS is held high while trst_n is released"

# crossings: register port and core
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.cross_request*", "u_regs.core_done*", "u_regs.core_state*"]
reason = "four-phase request, done and idle levels between the register clock and the core clock"

[[crossing]]
scheme = "qualified"
from = ["u_regs.access_write*", "u_regs.access_address*", "u_regs.access_wdata*", "u_regs.core_rdata*"]
reason = "request fields and read data, held while the synchronized request or done level is high"

# crossings: TAP and core
[[crossing]]
scheme = "synchroniser"
from = ["u_tap.bist_run*", "u_bist.done*"]
reason = "BIST run bit into the core and BIST done into the TAP"

[[crossing]]
scheme = "qualified"
from = ["u_bist.fail*"]
reason = "the fail flags are held while BIST done is high, and the TAP reads them only behind its synchronized done"

[[crossing]]
scheme = "static"
from = ["u_tap.test_mode_flop*"]
reason = "the test-mode bit is written only while rst_n holds the core in reset"

# scan is stitched after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops, chains and lockup latches are inserted after placement; scan_out is tied low in the RTL"

[[allow]]
what = "latch"
names = ["scan_lockup_latch_*"]
reason = "lockup latches where a scan chain passes from one clock or gated branch to another"

# power
# Bumps stand on one 50 um array centred on the die, VDD and VSS alternating
# in both directions. Each source point lies on an M9 strap of its rail under
# the bump's 16 um pad: the straps are 1.5 um wide, VDD centred on x = 4k and
# VSS on x = 2 + 4k, with points 2 um and 6 um either side of the pad's centre.
# flow/bumps.py prints the lists from the die size, 219.942 by 146.610 um.
[power]
mode = "func"
sources.VDD = [
    ["M9", 8, 17.305], ["M9", 8, 21.305], ["M9", 8, 25.305], ["M9", 8, 29.305], ["M9", 12, 17.305], ["M9", 12, 21.305], ["M9", 12, 25.305], ["M9", 12, 29.305], ["M9", 16, 17.305], ["M9", 16, 21.305], ["M9", 16, 25.305], ["M9", 16, 29.305],
    ["M9", 104, 17.305], ["M9", 104, 21.305], ["M9", 104, 25.305], ["M9", 104, 29.305], ["M9", 108, 17.305], ["M9", 108, 21.305], ["M9", 108, 25.305], ["M9", 108, 29.305], ["M9", 112, 17.305], ["M9", 112, 21.305], ["M9", 112, 25.305], ["M9", 112, 29.305], ["M9", 116, 17.305], ["M9", 116, 21.305], ["M9", 116, 25.305], ["M9", 116, 29.305],
    ["M9", 204, 17.305], ["M9", 204, 21.305], ["M9", 204, 25.305], ["M9", 204, 29.305], ["M9", 208, 17.305], ["M9", 208, 21.305], ["M9", 208, 25.305], ["M9", 208, 29.305], ["M9", 212, 17.305], ["M9", 212, 21.305], ["M9", 212, 25.305], ["M9", 212, 29.305], ["M9", 216, 17.305], ["M9", 216, 21.305], ["M9", 216, 25.305], ["M9", 216, 29.305],
    ["M9", 56, 67.305], ["M9", 56, 71.305], ["M9", 56, 75.305], ["M9", 56, 79.305], ["M9", 60, 67.305], ["M9", 60, 71.305], ["M9", 60, 75.305], ["M9", 60, 79.305], ["M9", 64, 67.305], ["M9", 64, 71.305], ["M9", 64, 75.305], ["M9", 64, 79.305],
    ["M9", 156, 67.305], ["M9", 156, 71.305], ["M9", 156, 75.305], ["M9", 156, 79.305], ["M9", 160, 67.305], ["M9", 160, 71.305], ["M9", 160, 75.305], ["M9", 160, 79.305], ["M9", 164, 67.305], ["M9", 164, 71.305], ["M9", 164, 75.305], ["M9", 164, 79.305],
    ["M9", 8, 117.305], ["M9", 8, 121.305], ["M9", 8, 125.305], ["M9", 8, 129.305], ["M9", 12, 117.305], ["M9", 12, 121.305], ["M9", 12, 125.305], ["M9", 12, 129.305], ["M9", 16, 117.305], ["M9", 16, 121.305], ["M9", 16, 125.305], ["M9", 16, 129.305],
    ["M9", 104, 117.305], ["M9", 104, 121.305], ["M9", 104, 125.305], ["M9", 104, 129.305], ["M9", 108, 117.305], ["M9", 108, 121.305], ["M9", 108, 125.305], ["M9", 108, 129.305], ["M9", 112, 117.305], ["M9", 112, 121.305], ["M9", 112, 125.305], ["M9", 112, 129.305], ["M9", 116, 117.305], ["M9", 116, 121.305], ["M9", 116, 125.305], ["M9", 116, 129.305],
    ["M9", 204, 117.305], ["M9", 204, 121.305], ["M9", 204, 125.305], ["M9", 204, 129.305], ["M9", 208, 117.305], ["M9", 208, 121.305], ["M9", 208, 125.305], ["M9", 208, 129.305], ["M9", 212, 117.305], ["M9", 212, 121.305], ["M9", 212, 125.305], ["M9", 212, 129.305], ["M9", 216, 117.305], ["M9", 216, 121.305], ["M9", 216, 125.305], ["M9", 216, 129.305],
]
sources.VSS = [
    ["M9", 54, 17.305], ["M9", 54, 21.305], ["M9", 54, 25.305], ["M9", 54, 29.305], ["M9", 58, 17.305], ["M9", 58, 21.305], ["M9", 58, 25.305], ["M9", 58, 29.305], ["M9", 62, 17.305], ["M9", 62, 21.305], ["M9", 62, 25.305], ["M9", 62, 29.305], ["M9", 66, 17.305], ["M9", 66, 21.305], ["M9", 66, 25.305], ["M9", 66, 29.305],
    ["M9", 154, 17.305], ["M9", 154, 21.305], ["M9", 154, 25.305], ["M9", 154, 29.305], ["M9", 158, 17.305], ["M9", 158, 21.305], ["M9", 158, 25.305], ["M9", 158, 29.305], ["M9", 162, 17.305], ["M9", 162, 21.305], ["M9", 162, 25.305], ["M9", 162, 29.305], ["M9", 166, 17.305], ["M9", 166, 21.305], ["M9", 166, 25.305], ["M9", 166, 29.305],
    ["M9", 6, 67.305], ["M9", 6, 71.305], ["M9", 6, 75.305], ["M9", 6, 79.305], ["M9", 10, 67.305], ["M9", 10, 71.305], ["M9", 10, 75.305], ["M9", 10, 79.305], ["M9", 14, 67.305], ["M9", 14, 71.305], ["M9", 14, 75.305], ["M9", 14, 79.305],
    ["M9", 106, 67.305], ["M9", 106, 71.305], ["M9", 106, 75.305], ["M9", 106, 79.305], ["M9", 110, 67.305], ["M9", 110, 71.305], ["M9", 110, 75.305], ["M9", 110, 79.305], ["M9", 114, 67.305], ["M9", 114, 71.305], ["M9", 114, 75.305], ["M9", 114, 79.305],
    ["M9", 206, 67.305], ["M9", 206, 71.305], ["M9", 206, 75.305], ["M9", 206, 79.305], ["M9", 210, 67.305], ["M9", 210, 71.305], ["M9", 210, 75.305], ["M9", 210, 79.305], ["M9", 214, 67.305], ["M9", 214, 71.305], ["M9", 214, 75.305], ["M9", 214, 79.305],
    ["M9", 54, 117.305], ["M9", 54, 121.305], ["M9", 54, 125.305], ["M9", 54, 129.305], ["M9", 58, 117.305], ["M9", 58, 121.305], ["M9", 58, 125.305], ["M9", 58, 129.305], ["M9", 62, 117.305], ["M9", 62, 121.305], ["M9", 62, 125.305], ["M9", 62, 129.305], ["M9", 66, 117.305], ["M9", 66, 121.305], ["M9", 66, 125.305], ["M9", 66, 129.305],
    ["M9", 154, 117.305], ["M9", 154, 121.305], ["M9", 154, 125.305], ["M9", 154, 129.305], ["M9", 158, 117.305], ["M9", 158, 121.305], ["M9", 158, 125.305], ["M9", 158, 129.305], ["M9", 162, 117.305], ["M9", 162, 121.305], ["M9", 162, 125.305], ["M9", 162, 129.305], ["M9", 166, 117.305], ["M9", 166, 121.305], ["M9", 166, 125.305], ["M9", 166, 129.305],
]
