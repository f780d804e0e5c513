# The tree builder would put the srams on a macro tree of their own, clocked
# well before the registers around them. Their clock pins leave the clock net
# here and join the register tree once it is built.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} {
        continue
    }
    foreach pin {wclk rclk} {
        set iterm [$inst findITerm $pin]
        if {[$iterm getNet] ne "NULL"} {
            lappend ::sram_clock_pins [list [$inst getName] $pin [[$iterm getNet] getName]]
            $iterm disconnect
        }
    }
}
puts "cts: [llength $::sram_clock_pins] sram clock pins taken off the clock net"

# The fences have placed the configuration stages. The tree's and the
# repairs' buffers join no group, and released fences let the stages' cells
# move only as far as legalizing takes them.
set block [ord::get_db_block]
foreach group [$block getGroups] {
    odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
}
