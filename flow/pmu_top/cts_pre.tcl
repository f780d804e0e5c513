# The tree builder would put the srams on a macro tree of their own, clocked
# well before the registers around them. The clock gate in front of each sram
# clock pin leaves the clock net here and joins the register tree once it is
# built.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} {
        continue
    }
    foreach pin {wclk rclk} {
        set net [[$inst findITerm $pin] getNet]
        if {$net eq "NULL"} {
            utl::error FLW 914 "cts_pre.tcl: [$inst getName]/$pin has no net"
        }
        set gate ""
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] eq "OUTPUT" && [[$iterm getMTerm] getName] eq "GCLK"} {
                set gate [$iterm getInst]
            }
        }
        if {$gate eq ""} {
            utl::error FLW 915 "cts_pre.tcl: [$inst getName]/$pin is not driven by a clock gate"
        }
        set iterm [$gate findITerm CLK]
        lappend ::sram_clock_pins [list [$inst getName] [$gate getName] CLK [[$iterm getNet] getName]]
        $iterm disconnect
    }
}
puts "cts: [llength $::sram_clock_pins] sram clock gates taken off the clock net"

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
