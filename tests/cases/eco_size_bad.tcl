# =============================================================================
# eco_size_bad.tcl - database with 5% of its cells swapped in Vt
# =============================================================================

# PLACED_DB=good.odb BAD_DB=bad.odb openroad -no_init -exit tests/cases/eco_size_bad.tcl

read_db $::env(PLACED_DB)
set db [ord::get_db]

# Every twentieth LVT or RVT logic cell swapped to its twin of the other Vt,
# which is over the 4% limit
set count 0
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    if {![regexp {^(.*_ASAP7_75t_)(L|R)$} [$master getName] -> stem vt]} continue
    if {[incr count] % 20} continue
    set twin [$db findMaster ${stem}[expr {$vt eq "L" ? "R" : "L"}]]
    if {$twin ne "NULL" && [$inst swapMaster $twin]} {
        incr swapped
    }
}
puts "$swapped cells swapped in Vt"

write_db $::env(BAD_DB)
