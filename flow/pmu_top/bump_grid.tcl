# package bumps
set ::bump_pitch 50.0
set ::bump_pad_width 16.0

# The bumps cover the die on a square grid centred on it, VDD and VSS in a
# checkerboard, with every pad wholly inside the die.
proc bump_sites {die_width die_height} {
    set columns [expr {int(floor(($die_width - $::bump_pad_width) / $::bump_pitch)) + 1}]
    set rows [expr {int(floor(($die_height - $::bump_pad_width) / $::bump_pitch)) + 1}]
    set x0 [expr {($die_width - ($columns - 1) * $::bump_pitch) / 2.0}]
    set y0 [expr {($die_height - ($rows - 1) * $::bump_pitch) / 2.0}]
    set sites {}
    for {set row 0} {$row < $rows} {incr row} {
        for {set column 0} {$column < $columns} {incr column} {
            set net [expr {($row + $column) % 2 == 0 ? "VDD" : "VSS"}]
            lappend sites [list [expr {$x0 + $column * $::bump_pitch}] \
                [expr {$y0 + $row * $::bump_pitch}] $net]
        }
    }
    return $sites
}
