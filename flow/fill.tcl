# The placer fills each gap with cells of its neighbours' threshold implant
# and stops on an implant that has no filler, so every flavour that synthesis
# may pick gets its fill and decap cells.
set fill_cells {}
foreach flavour {L R SL} {
    foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
        lappend fill_cells ${cell}_ASAP7_75t_$flavour
    }
}
filler_placement $fill_cells
check_placement -verbose
global_connect
