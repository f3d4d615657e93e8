# Every flop becomes its scan twin under the same name. The instance is rebuilt because the
# twin has two more pins, which a master swap refuses.
set scan_twins {
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set block [ord::get_db_block]
set db [ord::get_db]
set swapped 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set old [[$inst getMaster] getName]
    if {![dict exists $scan_twins $old]} continue
    set twin [$db findMaster [dict get $scan_twins $old]]
    set pins {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            lappend pins [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $twin $name]
    dict for {pin net} $pins {
        [$scan_inst findITerm $pin] connect $net
    }
    incr swapped
}
puts "scan: $swapped flops swapped to scan twins"

# scan enable on every flop and on the clock gates that synthesis tied off
set scan_enable [[$block findBTerm scan_en] getNet]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_sdf* $master]} {
        [$inst findITerm SCE] connect $scan_enable
    } elseif {$master eq "sg13g2_slgcp_1"} {
        set test [$inst findITerm SCE]
        set driver [[$test getNet] getFirstOutput]
        if {$driver ne "NULL" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
            $test disconnect
            $test connect $scan_enable
        }
    }
}
