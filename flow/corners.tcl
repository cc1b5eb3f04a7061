set platform $::env(FLOW_HOME)/platforms/asap7
set flow_dir $::env(FLOW_DIR)

# corners
# Repair after the tree sees setup at SS 0.63 V 100 C and hold at FF together.
# The macros have only a typical view, which both corners read.
source $platform/liberty_suppressions.tcl
define_corners slow fast
source flow/liberty.tcl

proc read_corner {corner process} {
    set lib_dir $::platform/lib/NLDM
    foreach flavour {LVT RVT SLVT} {
        foreach group {AO INVBUF OA SIMPLE} {
            read_liberty -corner $corner [lindex [glob $lib_dir/asap7sc7p5t_${group}_${flavour}_${process}_nldm_*.lib*] 0]
        }

        read_liberty -corner $corner [clock_gate_library [lindex [glob $lib_dir/asap7sc7p5t_SEQ_${flavour}_${process}_nldm_*.lib] 0]]
    }
    read_liberty -corner $corner $lib_dir/fakeram_256x64.lib
    read_liberty -corner $corner $lib_dir/fakeregfile_32x46.lib
}
read_corner slow SS
read_corner fast FF
