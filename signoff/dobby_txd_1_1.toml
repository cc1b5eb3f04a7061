include = ["signoff/dobby_txd.limits.toml", "signoff/dobby_txd_common.toml"]
name = "dobby_txd-1_1"
design = "build/eco/design.json"

[files]
synth = "build/eco/synth/results/asap7/dobby_txd/base/1_2_yosys.v"
odb = "build/eco/flow/6_final.odb"
gds = "build/eco/flow/6_final.gds"

# Register bits that no register defines read 0. Bit 0 of a write is stored
# (FORMAT), bit 3 clears the stray return bit (STATUS) and INVALIDATE takes any
# write.
[[allow]]
what = "constant_output"
names = ["reg_rdata[4]", "reg_rdata[5]", "reg_rdata[6]", "reg_rdata[7]", "reg_rdata[8]", "reg_rdata[9]", "reg_rdata[10]", "reg_rdata[11]", "reg_rdata[12]", "reg_rdata[13]", "reg_rdata[14]", "reg_rdata[15]", "reg_rdata[28]", "reg_rdata[29]", "reg_rdata[30]", "reg_rdata[31]"]
reason = "reserved register bits, which read 0"

[[allow]]
what = "unread_input"
names = ["reg_wdata[1]", "reg_wdata[2]", "reg_wdata[4]", "reg_wdata[5]", "reg_wdata[6]", "reg_wdata[7]", "reg_wdata[8]", "reg_wdata[9]", "reg_wdata[10]", "reg_wdata[11]", "reg_wdata[12]", "reg_wdata[13]", "reg_wdata[14]", "reg_wdata[15]", "reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "write data bits that no register stores"

# The ECO starts from release 1.0's final database. Fill and decap cells are
# taken out before the new cells are placed and put back after routing, in
# the same places. The cells that drove the changed inputs are swept.
[frozen]
start = "build/flow/6_final.odb"
keep = ["pins", "pin_order", "outline", "placement"]
except = ["_081647_", "_081648_", "_081656_", "_081657_"]
reason = "the four gates drove the IDCODE capture of data_shift[28] and data_shift[29], whose new cones replace them"

# The bounds follow from the change (runs/eco_1_1.rst). The change adds 22
# cells (5 scan flops, 16 logic cells and the port buffer of reg_wdata[3]),
# and hold repair adds at most 3 buffers at each of the 17 register inputs
# that the change creates or moves (5 data, 5 scan and the 5 scan inputs
# after them, and the 2 IDCODE bits).
[[goal]]
figure = "cells_added"
max = 73

# the old drivers of the three changed inputs, with at most one gate behind each
[[goal]]
figure = "cells_removed"
max = 6

# Cells of release 1.0 are locked while the new ones are legalized.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 10

# The 103 nets whose pins change are routed again, and the router moves
# neighbouring wires near the new cells.
[[goal]]
figure = "nets_rerouted"
max = 600
