# Setup and hold slack of every data port, with a zero delay outside the block
# against the mode's reference clock

proc slack_ps {value} {
  return [format %.2f [expr {$value * 1e12}]]
}

set reference [dict get {func clk_core shift scan_clk} $mode]
set quiet {clk_core scan_clk test_mode scan_en}
set inputs {}
set outputs {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name in $quiet || [get_property $port direction] ni {input output}} continue
  if {[get_property $port direction] eq "input"} { lappend inputs $port } else { lappend outputs $port }
}
set_input_delay 0 -clock $reference $inputs
set_output_delay 0 -clock $reference $outputs

foreach {ports key} [list $inputs -from $outputs -to] {
  foreach port $ports {
    foreach {side word} {max setup min hold} {
      set end [lindex [find_timing_paths $key $port -path_delay $side -group_path_count 1 -sort_by_slack] 0]
      if {$end eq "" || [$end is_unconstrained]} {
        puts "SLACK [get_full_name $port] $word none"
      } else {
        puts "SLACK [get_full_name $port] $word [slack_ps [$end slack]]"
      }
    }
  }
}
puts "END"
