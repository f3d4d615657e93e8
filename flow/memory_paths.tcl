# each SRAM's clock arrival against its level's flops, and its worst read and write paths at the slow corner
set level $::env(LEVEL)
set layout $::env(LAYOUT)
set build build/$level
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
source flow/$level.cfg.tcl
set_thread_count $threads

read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $sram_macros {
    read_liberty $sram_dir/lib/${macro}_slow_1p08V_125C.lib
}
foreach block $hard_blocks {
    read_lef build/$block/views/$block.lef
    read_liberty build/$block/views/${block}_slow.lib
}
read_db $layout.odb
set ::clock_tree_built 1
read_sdc constraints/$level.func.sdc
read_spef $layout.spef

# the clock arrival of a pin, latest of rise
proc arrival {pin} {
    set path [lindex [find_timing_paths -to $pin -path_delay max -group_path_count 1] 0]
    return [get_property [get_pins $pin] arrival_max_rise]
}

# the cells between a path's start and end, by master
proc cells_of {path} {
    set names {}
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] eq "output"} {
            lappend names [get_property [get_cells -of_objects $pin] ref_name]
        }
    }
    return [lrange $names 1 end]
}

set flops [get_cells -hierarchical -filter "is_sequential == true && ref_name =~ sg13g2_sdfrbp*"]
set sum 0.0
foreach flop $flops {
    set sum [expr {$sum + [get_property [get_pins [get_full_name $flop]/CLK] arrival_max_rise]}]
}
set mean [expr {$sum / [llength $flops]}]
puts [format "flops: %d, mean clock arrival %.3f ns" [llength $flops] $mean]

set out [open $::env(MEMORY_PATHS_OUT) w]
puts $out "instance\tport\tclock\tarrival\tearly\tread_slack\tread_cells\tread_end\twrite_slack\twrite_cells\twrite_start"
foreach inst [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"] {
    set name [get_full_name $inst]
    foreach port {A B} {
        set clock_pin [get_pins -quiet $name/${port}_CLK]
        set outputs [get_pins -quiet $name/${port}_DOUT*]
        if {$clock_pin eq ""} continue
        set latency [get_property $clock_pin arrival_max_rise]
        set read_slack "-"
        set read_cells "-"
        set read_end "-"
        if {$outputs ne ""} {
            set path [lindex [find_timing_paths -from $outputs -path_delay max -group_path_count 1 -sort_by_slack] 0]
            if {$path ne ""} {
                set read_slack [format %.3f [get_property $path slack]]
                set read_cells [join [cells_of $path] ,]
                set read_end [get_full_name [get_property $path endpoint]]
            }
        }
        set inputs [get_pins -quiet [list $name/${port}_ADDR* $name/${port}_DIN* $name/${port}_MEN $name/${port}_WEN \
                                          $name/${port}_REN $name/${port}_BM*]]
        set path [lindex [find_timing_paths -to $inputs -path_delay max -group_path_count 1 -sort_by_slack] 0]
        set write_slack "-"
        set write_cells "-"
        set write_start "-"
        if {$path ne ""} {
            set write_slack [format %.3f [get_property $path slack]]
            set write_cells [join [cells_of $path] ,]
            set write_start "[get_full_name [get_property $path startpoint]] to [get_full_name [get_property $path endpoint]]"
        }
        puts $out [join [list $name $port [get_name [get_property $clock_pin clocks]] [format %.3f $latency] \
                             [format %.3f [expr {$mean - $latency}]] $read_slack $read_cells $read_end \
                             $write_slack $write_cells $write_start] "\t"]
    }
}
close $out
