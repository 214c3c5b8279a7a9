# Chebba-PID check script helpers

# Return an environment setting, or the default when it is unset or empty.
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# Print the report lines and also write them to a file when one is named.
proc write_report {lines report_file} {
  set text [join $lines "\n"]
  puts $text
  if {$report_file ne ""} {
    file mkdir [file dirname $report_file]
    set stream [open $report_file w]
    puts $stream $text
    close $stream
    puts "written to $report_file"
  }
}
