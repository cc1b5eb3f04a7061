# The clock gate's falling arc carries a condition that OpenSTA also applies
# to its rising arc, so a gate held open by scan_en passes no edge and its
# registers go untimed in shift mode. A copy without the condition is read
# instead. Sessions run side by side, so each writes its copy under its own
# name and renames it into place.
proc clock_gate_library {library} {
    set stream [open $library]
    set text [read $stream]
    close $stream
    set patched [regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
    if {!$patched} { error "no clock gate condition to remove in $library" }
    file mkdir $::flow_dir/liberty
    set copy $::flow_dir/liberty/[file tail $library]
    set stream [open $copy.[pid] w]
    puts -nonewline $stream $text
    close $stream
    file rename -force $copy.[pid] $copy
    return $copy
}
