# failing setup endpoints and the worst paths of a stage's database, with placement parasitics
source flow/corners.tcl
set stage $::env(STAGE)
set out $::env(ENDPOINTS_OUT)
read_db $build/$stage.odb
# a routed stage is timed on its own extraction with the clock trees built
if {[file exists $build/$stage.spef]} {
    set ::clock_tree_built 1
    read_sdc constraints/$level.func.sdc
    read_spef $build/$stage.spef
} else {
    read_sdc constraints/$level.func.sdc
    source $platform/setRC.tcl
    estimate_parasitics -placement
}

report_worst_slack -max -digits 3
report_tns -digits 3

# one line an endpoint below the margin: slack, endpoint pin, start point
set margin $::env(ENDPOINTS_MARGIN)
set file [open $out/endpoints.tsv w]
foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 100000 -endpoint_path_count 1 \
                  -slack_max $margin -unique_paths_to_endpoint] {
    set end [get_full_name [get_property $path endpoint]]
    set start [get_full_name [get_property $path startpoint]]
    puts $file "[format %.3f [get_property $path slack]]\t$end\t$start"
}
close $file

report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -digits 3 \
    -fields {fanout cap slew} > $out/worst20.rpt
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -format end \
    > $out/worst20_ends.rpt
