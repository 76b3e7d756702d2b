# Slack of the chip's worst paths on one final database, timed with a given pair of SPEF files, so that
# the flow's extraction can be set beside sign-off's. CHIP_DIR names the chip build, CORR_SLOW and
# CORR_FAST the slow and fast corners' SPEF. One line each: CORR scene bound endpoint slack.
source [file dirname [info script]]/../flow/almere_dei/load.tcl
foreach name {CORR_SLOW CORR_FAST} {
  if {![file exists $::env($name)]} {
    error "$name: no file $::env($name)"
  }
}
chip_load_modes 6_final [dict create slow $::env(CORR_SLOW) fast $::env(CORR_FAST)]
set lines 0
foreach {scene delay} {func_slow max func_fast min func_slow min shift_fast min shift_slow max} {
  foreach path [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 8 -endpoint_path_count 1] {
    puts [format "CORR %s %s %s %.4f" $scene $delay [get_full_name [get_property $path endpoint]] [get_property $path slack]]
    incr lines
  }
}
if {$lines == 0} {
  error "no paths timed"
}
