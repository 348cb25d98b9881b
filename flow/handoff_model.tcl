source flow/handoff_setup.tcl

# hand-off constraints without the input drivers
# The timing model would count the clock port's driving cell into every arc, so
# the drivers are left to the chip's own constraints.
set source [open $::env(HANDOFF_SDC)]
set target [open $::env(MODEL_SDC) w]
foreach line [split [read $source] \n] {
    if {![string match "set_driving_cell *" $line]} {
        puts $target $line
    }
}
close $source
close $target
read_sdc $::env(MODEL_SDC)

set model $::env(MODEL)
write_timing_model -library_name [file rootname [file tail $model]] -cell_name $::env(TOP) $model
puts "model: $model"
