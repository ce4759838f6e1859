# Hold-buffer strips off ahead of the clock tree and hold repair; the closed
# gaps between macros stay
set removed 0
foreach blockage [[ord::get_db_block] getBlockages] {
    if {[$blockage getInstance] ne "NULL"} {
        odb::dbBlockage_destroy $blockage
        incr removed
    }
}
puts "Blockages: $removed hold-buffer strips removed"
