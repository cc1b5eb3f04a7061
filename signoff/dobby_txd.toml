include = ["signoff/dobby_txd.limits.toml", "signoff/dobby_txd_common.toml"]
design = "design.json"

[files]
synth = "build/flow/results/asap7/dobby_txd/base/1_2_yosys.v"
odb = "build/flow/6_final.odb"
gds = "build/flow/6_final.gds"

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
