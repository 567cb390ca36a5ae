source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/common.tcl
set_thread_count $thread_count

# every corner at once, so each budget takes the register nearest the mean at all of them
set corners {slow typical fast}
read_kit
read_db $layout_dir/10_final.odb
foreach corner $corners {
  read_spef -corner $corner $layout_dir/10_final.spef
}
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)

set sdc $layout_dir/${design}_$::env(HANDOFF_MODE).sdc
write_sdc -no_timestamp -digits 6 $sdc

# the driving cells name the slow library, which a session of another corner lacks, and the
# header lists this session's libraries
set file [open $sdc]
set text [read $file]
close $file
regsub -all -- {-library \S+ } $text {} text
regsub -all -line {^# (generated-by|libraries):.*\n} $text {} text
set file [open $sdc w]
puts -nonewline $file $text
close $file
