# Outside the build since release 2.0; it runs with the Makefile of commit 7941a70 (make eco2-moves).
# Rule check of one candidate DEF of ECO 2's piece move (ECO2_CANDIDATE), with the
# router's own checker; the report goes beside the DEF.
source $::env(FLOW_DIR)/setup.tcl
foreach lef [kit_lefs] {
  read_lef $lef
}
read_def $::env(ECO2_CANDIDATE)
drt::check_drc -output_file $::env(ECO2_CANDIDATE).drc
set file [open $::env(ECO2_CANDIDATE).drc]
set count [regexp -all -line {^violation type:} [read $file]]
close $file
puts "eco2_check: [file tail $::env(ECO2_CANDIDATE)] $count violations"
