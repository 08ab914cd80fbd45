# ----------------------------------------------------------------------
# hold_buffer_unserved.tcl
# A repair buffer that serves no timed path
# ----------------------------------------------------------------------

# Named as the repair names its buffers, fed by a register and driving
# nothing, so that no hold check is timed through it
set block [ord::get_db_block]
set register {}
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        set register $inst
        break
    }
}
set buffer [odb::dbInst_create $block [[ord::get_db] findMaster HB1xp67_ASAP7_75t_R] hold999999]
[$buffer findITerm A] connect [[$register findITerm QN] getNet]
lassign [$register getLocation] x y
$buffer setLocation $x $y
$buffer setPlacementStatus PLACED
