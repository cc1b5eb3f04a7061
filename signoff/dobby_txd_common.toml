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
# The TAP's sample of rst_n is listed first, so that the reset entries below
# leave it to this one.
[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
to = ["u_tap.u_reset_pin_sync.*"]
reason = "the TAP samples the core reset pin to gate test-mode writes"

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
scheme = "other"
from = ["trst_n"]
reason = "IEEE 1149.1 resets the TAP asynchronously, since TCK may be stopped; TMS is held high while trst_n is released"

# crossings: register port and core
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.cross_request*", "u_regs.core_done*", "u_regs.core_idle*"]
reason = "four-phase request, done and idle levels between the register clock and the core clock"

[[crossing]]
scheme = "qualified"
from = ["u_regs.access_write*", "u_regs.access_address*", "u_regs.access_wdata*", "u_regs.core_rdata*"]
reason = "request fields and read data, held while the synchronized request or done level is high"

# crossings: TAP and core
[[crossing]]
scheme = "synchroniser"
from = ["u_tap.bist_run*", "u_bist.done*", "u_control.run_acknowledge*"]
reason = "BIST run bit into the core, and BIST done and the core's acknowledge of run into the TAP"

[[crossing]]
scheme = "qualified"
from = ["u_bist.fail*"]
reason = "the fail flags are held while BIST done is high, and the TAP reads them only behind its synchronized done"

[[crossing]]
scheme = "static"
from = ["u_tap.test_mode_flop*"]
reason = "the test-mode bit is written only while rst_n holds the core in reset"

# Synthesis keeps every register where the RTL puts it (Yosys's -nordff)
# except bits of the texel bank and column numbers of the read and gather
# stages, which it folds into the crossbar's gather multiplexer that they
# select. Which bits it folds differs from one synthesis to the next (one on a
# 4-thread synthesis, 36 on the release's), so the four registers are listed
# whole. The crossbar register bits that they feed rest on random runs.
[[retimed]]
registers = [
    "u_pipeline.read_texel_bank*", "u_pipeline.read_texel_column*",
    "u_pipeline.u_crossbar.gen_channel*.gather_texel_bank*", "u_pipeline.u_crossbar.gen_channel*.gather_texel_column*",
]
reason = "Yosys moves bits of the texel bank and column registers through the crossbar's gather multiplexer, which they address"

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
# flow/bumps.py prints the lists from the die size, 223.560 by 149.040 um.
[power]
mode = "func"
sources.VDD = [
    ["M9", 8, 18.52], ["M9", 8, 22.52], ["M9", 8, 26.52], ["M9", 8, 30.52], ["M9", 12, 18.52], ["M9", 12, 22.52], ["M9", 12, 26.52], ["M9", 12, 30.52], ["M9", 16, 18.52], ["M9", 16, 22.52], ["M9", 16, 26.52], ["M9", 16, 30.52],
    ["M9", 108, 18.52], ["M9", 108, 22.52], ["M9", 108, 26.52], ["M9", 108, 30.52], ["M9", 112, 18.52], ["M9", 112, 22.52], ["M9", 112, 26.52], ["M9", 112, 30.52], ["M9", 116, 18.52], ["M9", 116, 22.52], ["M9", 116, 26.52], ["M9", 116, 30.52],
    ["M9", 208, 18.52], ["M9", 208, 22.52], ["M9", 208, 26.52], ["M9", 208, 30.52], ["M9", 212, 18.52], ["M9", 212, 22.52], ["M9", 212, 26.52], ["M9", 212, 30.52], ["M9", 216, 18.52], ["M9", 216, 22.52], ["M9", 216, 26.52], ["M9", 216, 30.52],
    ["M9", 56, 68.52], ["M9", 56, 72.52], ["M9", 56, 76.52], ["M9", 56, 80.52], ["M9", 60, 68.52], ["M9", 60, 72.52], ["M9", 60, 76.52], ["M9", 60, 80.52], ["M9", 64, 68.52], ["M9", 64, 72.52], ["M9", 64, 76.52], ["M9", 64, 80.52], ["M9", 68, 68.52], ["M9", 68, 72.52], ["M9", 68, 76.52], ["M9", 68, 80.52],
    ["M9", 156, 68.52], ["M9", 156, 72.52], ["M9", 156, 76.52], ["M9", 156, 80.52], ["M9", 160, 68.52], ["M9", 160, 72.52], ["M9", 160, 76.52], ["M9", 160, 80.52], ["M9", 164, 68.52], ["M9", 164, 72.52], ["M9", 164, 76.52], ["M9", 164, 80.52], ["M9", 168, 68.52], ["M9", 168, 72.52], ["M9", 168, 76.52], ["M9", 168, 80.52],
    ["M9", 8, 118.52], ["M9", 8, 122.52], ["M9", 8, 126.52], ["M9", 8, 130.52], ["M9", 12, 118.52], ["M9", 12, 122.52], ["M9", 12, 126.52], ["M9", 12, 130.52], ["M9", 16, 118.52], ["M9", 16, 122.52], ["M9", 16, 126.52], ["M9", 16, 130.52],
    ["M9", 108, 118.52], ["M9", 108, 122.52], ["M9", 108, 126.52], ["M9", 108, 130.52], ["M9", 112, 118.52], ["M9", 112, 122.52], ["M9", 112, 126.52], ["M9", 112, 130.52], ["M9", 116, 118.52], ["M9", 116, 122.52], ["M9", 116, 126.52], ["M9", 116, 130.52],
    ["M9", 208, 118.52], ["M9", 208, 122.52], ["M9", 208, 126.52], ["M9", 208, 130.52], ["M9", 212, 118.52], ["M9", 212, 122.52], ["M9", 212, 126.52], ["M9", 212, 130.52], ["M9", 216, 118.52], ["M9", 216, 122.52], ["M9", 216, 126.52], ["M9", 216, 130.52],
]
sources.VSS = [
    ["M9", 58, 18.52], ["M9", 58, 22.52], ["M9", 58, 26.52], ["M9", 58, 30.52], ["M9", 62, 18.52], ["M9", 62, 22.52], ["M9", 62, 26.52], ["M9", 62, 30.52], ["M9", 66, 18.52], ["M9", 66, 22.52], ["M9", 66, 26.52], ["M9", 66, 30.52],
    ["M9", 158, 18.52], ["M9", 158, 22.52], ["M9", 158, 26.52], ["M9", 158, 30.52], ["M9", 162, 18.52], ["M9", 162, 22.52], ["M9", 162, 26.52], ["M9", 162, 30.52], ["M9", 166, 18.52], ["M9", 166, 22.52], ["M9", 166, 26.52], ["M9", 166, 30.52],
    ["M9", 6, 68.52], ["M9", 6, 72.52], ["M9", 6, 76.52], ["M9", 6, 80.52], ["M9", 10, 68.52], ["M9", 10, 72.52], ["M9", 10, 76.52], ["M9", 10, 80.52], ["M9", 14, 68.52], ["M9", 14, 72.52], ["M9", 14, 76.52], ["M9", 14, 80.52], ["M9", 18, 68.52], ["M9", 18, 72.52], ["M9", 18, 76.52], ["M9", 18, 80.52],
    ["M9", 106, 68.52], ["M9", 106, 72.52], ["M9", 106, 76.52], ["M9", 106, 80.52], ["M9", 110, 68.52], ["M9", 110, 72.52], ["M9", 110, 76.52], ["M9", 110, 80.52], ["M9", 114, 68.52], ["M9", 114, 72.52], ["M9", 114, 76.52], ["M9", 114, 80.52], ["M9", 118, 68.52], ["M9", 118, 72.52], ["M9", 118, 76.52], ["M9", 118, 80.52],
    ["M9", 206, 68.52], ["M9", 206, 72.52], ["M9", 206, 76.52], ["M9", 206, 80.52], ["M9", 210, 68.52], ["M9", 210, 72.52], ["M9", 210, 76.52], ["M9", 210, 80.52], ["M9", 214, 68.52], ["M9", 214, 72.52], ["M9", 214, 76.52], ["M9", 214, 80.52], ["M9", 218, 68.52], ["M9", 218, 72.52], ["M9", 218, 76.52], ["M9", 218, 80.52],
    ["M9", 58, 118.52], ["M9", 58, 122.52], ["M9", 58, 126.52], ["M9", 58, 130.52], ["M9", 62, 118.52], ["M9", 62, 122.52], ["M9", 62, 126.52], ["M9", 62, 130.52], ["M9", 66, 118.52], ["M9", 66, 122.52], ["M9", 66, 126.52], ["M9", 66, 130.52],
    ["M9", 158, 118.52], ["M9", 158, 122.52], ["M9", 158, 126.52], ["M9", 158, 130.52], ["M9", 162, 118.52], ["M9", 162, 122.52], ["M9", 162, 126.52], ["M9", 162, 130.52], ["M9", 166, 118.52], ["M9", 166, 122.52], ["M9", 166, 126.52], ["M9", 166, 130.52],
]
