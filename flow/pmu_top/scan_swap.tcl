# Every flip-flop becomes the scan flip-flop of the same size and threshold,
# made anew under its own name since the pins differ. SI takes the flop's own
# QN until the chains are stitched after global placement.
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $scan_enable
}

set swapped 0
foreach inst [$block getInsts] {
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> size vt]} {
        continue
    }
    set master [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
    if {$master eq "NULL"} {
        error "scan_swap.tcl: no scan flip-flop for [[$inst getMaster] getName]"
    }
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    if {[dict get $nets QN] eq "NULL"} {
        dict set nets QN [odb::dbNet_create $block ${name}_qn]
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan findITerm $pin] connect $net
        }
    }
    [$scan findITerm SE] connect $scan_enable
    [$scan findITerm SI] connect [dict get $nets QN]
    incr swapped
}

foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match DFF* $master] || [string match DHL* $master] || [string match DLL* $master]} {
        error "scan_swap.tcl: $master [$inst getName] has no scan flip-flop"
    }
}
puts "scan: $swapped flip-flops swapped for scan flip-flops"
