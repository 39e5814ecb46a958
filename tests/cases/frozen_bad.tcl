# =============================================================================
# frozen_bad.tcl - database with a moved macro and a missing supply strap
# =============================================================================

# PLACED_DB=good.odb BAD_DB=bad.odb openroad -no_init -exit tests/cases/frozen_bad.tcl

read_db $::env(PLACED_DB)
set block [ord::get_db_block]

# First macro one placement grid step (0.048 um) to the east
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set macro $inst
        break
    }
}
lassign [$macro getLocation] x y
set status [$macro getPlacementStatus]
$macro setPlacementStatus PLACED
$macro setLocation [expr {$x + [ord::microns_to_dbu 0.048]}] $y
$macro setPlacementStatus $status
puts "[$macro getName] moved to the east"

# First M5 strap of VDD removed
set removed 0
foreach swire [[$block findNet VDD] getSWires] {
    foreach sbox [$swire getWires] {
        if {![$sbox isVia] && [[$sbox getTechLayer] getName] eq "M5"} {
            odb::dbSBox_destroy $sbox
            set removed 1
            break
        }
    }
    if {$removed} break
}
if {!$removed} {
    error "frozen_bad: VDD has no M5 strap"
}
puts "one M5 strap of VDD removed"

write_db $::env(BAD_DB)
