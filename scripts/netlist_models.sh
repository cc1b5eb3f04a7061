# Netlist and cell models for the gate-level simulations of a database or
# netlist, run in the current folder. Each function prints its own failure
# and returns non-zero.

# netlist from a database, or the netlist itself
write_netlist() {
  local design=$1
  netlist=$design
  if [[ $design == *.odb ]]; then
    netlist=$PWD/$(basename "${design%.odb}").v
    echo "read_db $design" > write_netlist.tcl
    echo "write_verilog $netlist" >> write_netlist.tcl
    timeout 600 openroad -no_init -no_splash -threads 4 -exit write_netlist.tcl > write_netlist.log 2>&1 \
      || { tail -5 write_netlist.log; echo "netlist not written from $design"; return 1; }
  fi
}

# Cell models come from the kit's Liberty, whose functions match the timing
# views. Yosys leaves out the clock gate, so the project's own model stands
# in for every size and threshold voltage that the netlist uses.
cell_models() {
  local netlist=$1 models=$2
  local libraries=$FLOW_HOME/platforms/asap7/lib/NLDM
  if [ ! -s cells.v ]; then
    local commands=""
    for vt in LVT RVT SLVT; do
      for group in AO INVBUF OA SEQ SIMPLE; do
        for library in "$libraries"/asap7sc7p5t_${group}_${vt}_SS_*.lib*; do
          commands+="read_liberty -ignore_miss_func $library; "
        done
      done
    done
    timeout 600 yosys -q -p "${commands} delete ICG*; write_verilog -noattr cells.v" > cells.log 2>&1 \
      || { rm -f cells.v; tail -5 cells.log; echo "cell models not written"; return 1; }
  fi

  # physical-only cells carry no function
  : > physical.v
  for cell in $(grep -oE "^ *(TAPCELL|FILLER|DECAP)[A-Za-z0-9_]*" "$netlist" | sort -u); do
    grep -q "^module $cell(" cells.v || echo "module $cell(); endmodule" >> physical.v
  done

  cp "$models/ICGx1_ASAP7_75t_R.v" clock_gates.v
  for cell in $(grep -oE "^ *ICGx[0-9a-z]+_ASAP7_75t_[A-Z]+" "$netlist" | sort -u); do
    [ "$cell" = ICGx1_ASAP7_75t_R ] || sed "s/ICGx1_ASAP7_75t_R/$cell/" "$models/ICGx1_ASAP7_75t_R.v" >> clock_gates.v
  done
}
