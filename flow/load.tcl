set platform $::env(FLOW_HOME)/platforms/asap7
set flow_dir $::env(FLOW_DIR)

# Liberty at the slow corner, SS 0.63 V 100 C, unless a report asks for FF,
# with the macros' typical-only views
set process [expr {[info exists ::env(LIBERTY_CORNER)] ? $::env(LIBERTY_CORNER) : "SS"}]
source $platform/liberty_suppressions.tcl
source flow/liberty.tcl
foreach flavour {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} {
        read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${process}_nldm_*.lib*] 0]
    }

    read_liberty [clock_gate_library [lindex [glob $platform/lib/NLDM/asap7sc7p5t_SEQ_${flavour}_${process}_nldm_*.lib] 0]]
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_liberty $platform/lib/NLDM/fakeregfile_32x46.lib

proc load_design {odb sdc} {
    read_db $odb
    read_sdc $sdc
    source $::platform/setRC.tcl
}
