# LVT fill and decap cells close the rows' gaps, as the first flavour named
# to synthesis, so the wells and rails run unbroken.
set fill_cells {}
foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${cell}_ASAP7_75t_L
}
filler_placement $fill_cells
check_placement -verbose
global_connect
