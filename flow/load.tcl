set platform $::env(FLOW_HOME)/platforms/asap7
set flow_dir $::env(FLOW_DIR)

# Liberty at the slow corner, SS 0.63 V 100 C, with the macros' typical-only views
source $platform/liberty_suppressions.tcl
file mkdir $flow_dir/liberty
foreach flavour {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} {
        read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_SS_nldm_*.lib*] 0]
    }

    # The clock gate's falling arc carries a condition that OpenSTA also
    # applies to its rising arc, so a gate held open by scan_en passes no
    # edge and its registers go untimed in shift mode. A copy without the
    # condition is read instead.
    set library [lindex [glob $platform/lib/NLDM/asap7sc7p5t_SEQ_${flavour}_SS_nldm_*.lib] 0]
    set stream [open $library]
    set text [read $stream]
    close $stream
    regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text
    set copy $flow_dir/liberty/[file tail $library]
    set stream [open $copy w]
    puts -nonewline $stream $text
    close $stream
    read_liberty $copy
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_liberty $platform/lib/NLDM/fakeregfile_32x46.lib

proc load_design {odb sdc} {
    read_db $odb
    read_sdc $sdc
    source $::platform/setRC.tcl
}
