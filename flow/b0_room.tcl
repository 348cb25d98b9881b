set timing_corners {slow fast}
source flow/setup.tcl
read_design
set ::clock_tree_built 1
read_constraints
read_spef [file rootname $::env(START_DB)].spef

# Setup at SS and hold at FF of the A0 paths that the respin lengthens, and the
# distance from each register to the nearest free spare of each kind it would take.
proc slack_of {scene delay args} {
    set file $::reports/room.txt
    report_checks -path_delay $delay -scenes $scene -format end -group_path_count 1 {*}$args > $file
    set worst ""
    set stream [open $file]
    foreach row [split [read $stream] \n] {
        if {[regexp {(-?[0-9.]+) \((MET|VIOLATED)\)\s*$} $row -> slack]} {
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
            }
        }
    }
    close $stream
    file delete $file
    return $worst
}

set block [ord::get_db_block]
proc nearest_spare {inst role} {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    foreach spare [[ord::get_db_block] getInsts] {
        if {![string match "spare_*_$role" [$spare getName]]} {
            continue
        }
        set spare_box [$spare getBBox]
        set distance [expr {hypot(([$spare_box xMin] + [$spare_box xMax]) / 2 - $x, ([$spare_box yMin] + [$spare_box yMax]) / 2 - $y)}]
        if {$best eq "" || $distance < $best} {
            set best $distance
        }
    }
    return [format %.1f [expr {$best / $::units}]]
}

set points {
    "into the RMP hit register" {-to u_remap.hit_q*/D} u_remap.hit_q* {xnor_a mux}
    "from the EPOCH flops" {-from u_config.epoch*} u_config.epoch[0]* {xnor_a}
    "from the selected entry's epoch bits" {-from {u_map_cache.compare_entry[119]* u_map_cache.compare_entry[120]* u_map_cache.compare_entry[121]* u_map_cache.compare_entry[122]* u_map_cache.compare_entry[123]* u_map_cache.compare_entry[124]* u_map_cache.compare_entry[125]* u_map_cache.compare_entry[126]*}} u_map_cache.compare_entry[126]* {xnor_a}
    "from the residue event register" {-from u_config.event_pulses[5]*} u_config.event_pulses[5]* {flop aoi}
    "through the STATUS read data bit 2" {-through u_config.read_data[2]} u_config.responses[2]* {mux}
    "through the STATUS write decode" {-through u_config.status_write} u_config.status_timeout* {flop nand_a}
}
foreach {name selection anchor roles} $points {
    set setup [slack_of func_slow max {*}$selection]
    set hold [slack_of func_fast min {*}$selection]
    set inst [$block findInst [get_full_name [lindex [get_cells $anchor] 0]]]
    set distances [lmap role $roles {format "%s %s um" $role [nearest_spare $inst $role]}]
    puts "room: $name, setup $setup ps at SS, hold $hold ps at FF, nearest spares [join $distances {, }]"
}
