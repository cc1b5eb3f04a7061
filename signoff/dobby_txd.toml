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

# Synthesis folds these address registers into the read port of the table or
# register array that they index, and registers the read data instead.
[[retimed]]
registers = [
    "u_fill.gen_decoder*.u_decoder.alpha_word[48]", "u_fill.gen_decoder*.u_decoder.alpha_word[49]",
    "u_fill.gen_decoder*.u_decoder.alpha_word[50]", "u_fill.gen_decoder*.u_decoder.alpha_word[51]",
    "u_pipeline.read_texel_bank*", "u_pipeline.read_texel_column*",
    "u_pipeline.u_crossbar.gen_channel*.gather_texel_bank*", "u_pipeline.u_crossbar.gen_channel*.gather_texel_column*",
]
reason = "Yosys moves each register through the read port that it addresses: the EAC modifier table and the crossbar's gather multiplexer"

# The RTL names these registers after the nets that carry them across module
# ports, where the netlist keeps each register's own name or the name of a
# register that synthesis merged it with.
[[retimed]]
registers = [
    "bist_data*", "tag_bist_read_address*", "tag_bist_read_enable*", "tag_bist_write_address*", "tag_bist_write_data*",
    "l1_req_id*", "u_pipeline.u_pass_queue.entry*", "u_pipeline.allocate_texel_*", "u_pipeline.u_tag.lookup_texel_*",
    "u_fill.gen_decoder*.u_decoder.param_alpha_low_base*", "u_fill.gen_decoder*.u_decoder.select_carry*",
]
reason = "registers known by the port nets that carry them, which synthesis names by the register itself or merges with an equal one"

# scan is stitched after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops, chains and lockup latches are inserted after placement; scan_out is tied low in the RTL"

# Register bits that no register defines read 0, and only bit 0 of a write is
# stored (FORMAT) or looked at (INVALIDATE takes any write).
[[allow]]
what = "constant_output"
names = ["reg_rdata[3]", "reg_rdata[4]", "reg_rdata[5]", "reg_rdata[6]", "reg_rdata[7]", "reg_rdata[8]", "reg_rdata[9]", "reg_rdata[10]", "reg_rdata[11]", "reg_rdata[12]", "reg_rdata[13]", "reg_rdata[14]", "reg_rdata[15]", "reg_rdata[28]", "reg_rdata[29]", "reg_rdata[30]", "reg_rdata[31]"]
reason = "reserved register bits, which read 0"

[[allow]]
what = "unread_input"
names = ["reg_wdata[1]", "reg_wdata[2]", "reg_wdata[3]", "reg_wdata[4]", "reg_wdata[5]", "reg_wdata[6]", "reg_wdata[7]", "reg_wdata[8]", "reg_wdata[9]", "reg_wdata[10]", "reg_wdata[11]", "reg_wdata[12]", "reg_wdata[13]", "reg_wdata[14]", "reg_wdata[15]", "reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "write data bits that no register stores"

[[allow]]
what = "latch"
names = ["scan_lockup_latch_*"]
reason = "lockup latches where a scan chain passes from one clock or gated branch to another"

# power
# Bumps stand on one 50 um array centred on the die, VDD and VSS alternating
# in both directions. Each source point lies on an M9 strap of its rail under
# the bump's 16 um pad: the straps are 1.5 um wide, VDD centred on x = 4k and
# VSS on x = 2 + 4k, with points 2 um and 6 um either side of the pad's centre.
# flow/bumps.py prints the lists from the die size, 215.892 by 143.910 um.
[power]
mode = "func"
sources.VDD = [
    ["M9", 28, 15.955], ["M9", 28, 19.955], ["M9", 28, 23.955], ["M9", 28, 27.955], ["M9", 32, 15.955], ["M9", 32, 19.955], ["M9", 32, 23.955], ["M9", 32, 27.955], ["M9", 36, 15.955], ["M9", 36, 19.955], ["M9", 36, 23.955], ["M9", 36, 27.955], ["M9", 40, 15.955], ["M9", 40, 19.955], ["M9", 40, 23.955], ["M9", 40, 27.955],
    ["M9", 128, 15.955], ["M9", 128, 19.955], ["M9", 128, 23.955], ["M9", 128, 27.955], ["M9", 132, 15.955], ["M9", 132, 19.955], ["M9", 132, 23.955], ["M9", 132, 27.955], ["M9", 136, 15.955], ["M9", 136, 19.955], ["M9", 136, 23.955], ["M9", 136, 27.955], ["M9", 140, 15.955], ["M9", 140, 19.955], ["M9", 140, 23.955], ["M9", 140, 27.955],
    ["M9", 76, 65.955], ["M9", 76, 69.955], ["M9", 76, 73.955], ["M9", 76, 77.955], ["M9", 80, 65.955], ["M9", 80, 69.955], ["M9", 80, 73.955], ["M9", 80, 77.955], ["M9", 84, 65.955], ["M9", 84, 69.955], ["M9", 84, 73.955], ["M9", 84, 77.955], ["M9", 88, 65.955], ["M9", 88, 69.955], ["M9", 88, 73.955], ["M9", 88, 77.955],
    ["M9", 176, 65.955], ["M9", 176, 69.955], ["M9", 176, 73.955], ["M9", 176, 77.955], ["M9", 180, 65.955], ["M9", 180, 69.955], ["M9", 180, 73.955], ["M9", 180, 77.955], ["M9", 184, 65.955], ["M9", 184, 69.955], ["M9", 184, 73.955], ["M9", 184, 77.955], ["M9", 188, 65.955], ["M9", 188, 69.955], ["M9", 188, 73.955], ["M9", 188, 77.955],
    ["M9", 28, 115.955], ["M9", 28, 119.955], ["M9", 28, 123.955], ["M9", 28, 127.955], ["M9", 32, 115.955], ["M9", 32, 119.955], ["M9", 32, 123.955], ["M9", 32, 127.955], ["M9", 36, 115.955], ["M9", 36, 119.955], ["M9", 36, 123.955], ["M9", 36, 127.955], ["M9", 40, 115.955], ["M9", 40, 119.955], ["M9", 40, 123.955], ["M9", 40, 127.955],
    ["M9", 128, 115.955], ["M9", 128, 119.955], ["M9", 128, 123.955], ["M9", 128, 127.955], ["M9", 132, 115.955], ["M9", 132, 119.955], ["M9", 132, 123.955], ["M9", 132, 127.955], ["M9", 136, 115.955], ["M9", 136, 119.955], ["M9", 136, 123.955], ["M9", 136, 127.955], ["M9", 140, 115.955], ["M9", 140, 119.955], ["M9", 140, 123.955], ["M9", 140, 127.955],
]
sources.VSS = [
    ["M9", 78, 15.955], ["M9", 78, 19.955], ["M9", 78, 23.955], ["M9", 78, 27.955], ["M9", 82, 15.955], ["M9", 82, 19.955], ["M9", 82, 23.955], ["M9", 82, 27.955], ["M9", 86, 15.955], ["M9", 86, 19.955], ["M9", 86, 23.955], ["M9", 86, 27.955], ["M9", 90, 15.955], ["M9", 90, 19.955], ["M9", 90, 23.955], ["M9", 90, 27.955],
    ["M9", 178, 15.955], ["M9", 178, 19.955], ["M9", 178, 23.955], ["M9", 178, 27.955], ["M9", 182, 15.955], ["M9", 182, 19.955], ["M9", 182, 23.955], ["M9", 182, 27.955], ["M9", 186, 15.955], ["M9", 186, 19.955], ["M9", 186, 23.955], ["M9", 186, 27.955], ["M9", 190, 15.955], ["M9", 190, 19.955], ["M9", 190, 23.955], ["M9", 190, 27.955],
    ["M9", 26, 65.955], ["M9", 26, 69.955], ["M9", 26, 73.955], ["M9", 26, 77.955], ["M9", 30, 65.955], ["M9", 30, 69.955], ["M9", 30, 73.955], ["M9", 30, 77.955], ["M9", 34, 65.955], ["M9", 34, 69.955], ["M9", 34, 73.955], ["M9", 34, 77.955], ["M9", 38, 65.955], ["M9", 38, 69.955], ["M9", 38, 73.955], ["M9", 38, 77.955],
    ["M9", 126, 65.955], ["M9", 126, 69.955], ["M9", 126, 73.955], ["M9", 126, 77.955], ["M9", 130, 65.955], ["M9", 130, 69.955], ["M9", 130, 73.955], ["M9", 130, 77.955], ["M9", 134, 65.955], ["M9", 134, 69.955], ["M9", 134, 73.955], ["M9", 134, 77.955], ["M9", 138, 65.955], ["M9", 138, 69.955], ["M9", 138, 73.955], ["M9", 138, 77.955],
    ["M9", 78, 115.955], ["M9", 78, 119.955], ["M9", 78, 123.955], ["M9", 78, 127.955], ["M9", 82, 115.955], ["M9", 82, 119.955], ["M9", 82, 123.955], ["M9", 82, 127.955], ["M9", 86, 115.955], ["M9", 86, 119.955], ["M9", 86, 123.955], ["M9", 86, 127.955], ["M9", 90, 115.955], ["M9", 90, 119.955], ["M9", 90, 123.955], ["M9", 90, 127.955],
    ["M9", 178, 115.955], ["M9", 178, 119.955], ["M9", 178, 123.955], ["M9", 178, 127.955], ["M9", 182, 115.955], ["M9", 182, 119.955], ["M9", 182, 123.955], ["M9", 182, 127.955], ["M9", 186, 115.955], ["M9", 186, 119.955], ["M9", 186, 123.955], ["M9", 186, 127.955], ["M9", 190, 115.955], ["M9", 190, 119.955], ["M9", 190, 123.955], ["M9", 190, 127.955],
]
