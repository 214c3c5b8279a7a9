# Chebba-PID placement fingerprint

set root [file normalize [file join [file dirname [info script]] ..]]
source [file join $root scripts common.tcl]

set mode [setting CHEBBA_FINGERPRINT_MODE ""]
set odb_file [setting CHEBBA_ODB $root/build/flow/6_final.odb]
set fingerprint_file [setting CHEBBA_FINGERPRINT [file rootname $odb_file].fingerprint]
set cells_file [setting CHEBBA_FINGERPRINT_CELLS [file rootname $odb_file]_cells.txt]
set base_cells_file [setting CHEBBA_FINGERPRINT_LIST ""]
set show [setting CHEBBA_FINGERPRINT_SHOW 20]
set classes {fillers ties spares others}
set spare_pattern spare_*

proc cannot_run {reason} {
  puts "fingerprint: cannot run: $reason"
  exit 2
}

# Return the SHA-256 of a text. The tcllib digest runs in plain Tcl here and
# takes about 30 s for the cell list, so the text goes through sha256sum.
proc text_digest {text} {
  if {[catch {exec sha256sum << $text} output] || ![regexp {^([0-9a-f]{64})\s} $output -> digest]} {
    cannot_run "sha256sum failed: $output"
  }
  return $digest
}

# Write a text file, or stop when it cannot be written
proc write_text {file text} {
  if {[catch {
    file mkdir [file dirname $file]
    set stream [open $file w]
    puts -nonewline $stream $text
    close $stream
  } message]} {
    cannot_run "cannot write $file: $message"
  }
}

# Check the settings and inputs
if {$mode ni {write compare}} {
  cannot_run "CHEBBA_FINGERPRINT_MODE must be write or compare, not '$mode'"
}
if {![string is integer -strict $show] || $show < 0} {
  cannot_run "CHEBBA_FINGERPRINT_SHOW must be a count, not '$show'"
}
set needed [list $odb_file]
if {$mode eq "compare"} {
  lappend needed $fingerprint_file
  if {$base_cells_file ne ""} {
    lappend needed $base_cells_file
  }
}
foreach file $needed {
  if {![file readable $file]} {
    cannot_run "$file does not exist or cannot be read"
  }
}

# Read the committed fingerprint
set fields [concat {design die units instances algorithm digest} $classes]
set integer_fields [concat {units instances} $classes]
if {$mode eq "compare"} {
  set stream [open $fingerprint_file r]
  set number 0
  while {[gets $stream line] >= 0} {
    incr number
    if {[regexp {^\s*(#|$)} $line]} continue
    if {![regexp {^(\S+)\s+(\S.*?)\s*$} $line -> key value] || $key ni $fields || [info exists base($key)]} {
      close $stream
      cannot_run "$fingerprint_file line $number is malformed: $line"
    }
    set base($key) $value
  }
  close $stream
  foreach key $fields {
    if {![info exists base($key)]} {
      cannot_run "$fingerprint_file is malformed: it has no $key line"
    }
  }
  foreach key $integer_fields {
    if {![string is integer -strict $base($key)] || $base($key) < 0} {
      cannot_run "$fingerprint_file is malformed: $key is '$base($key)'"
    }
  }
  if {![regexp {^-?\d+ -?\d+ -?\d+ -?\d+$} $base(die)]} {
    cannot_run "$fingerprint_file is malformed: die is '$base(die)'"
  }
  if {$base(algorithm) ne "sha256"} {
    cannot_run "$fingerprint_file is malformed: algorithm is '$base(algorithm)', not sha256"
  }
  if {![regexp {^[0-9a-f]{64}$} $base(digest)]} {
    cannot_run "$fingerprint_file is malformed: digest '$base(digest)' is not 64 hexadecimal digits"
  }
  set total 0
  foreach class $classes {
    incr total $base($class)
  }
  if {$total != $base(instances)} {
    cannot_run "$fingerprint_file is malformed: the classes add up to $total, not $base(instances) instances"
  }
}

# Read the database
puts "reading $odb_file"
if {[catch {read_db $odb_file} message]} {
  cannot_run "cannot read $odb_file: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  cannot_run "$odb_file holds no block"
}
set start [clock milliseconds]

# Sort the masters into classes. A tie cell has signal outputs and no signal
# inputs.
proc master_class {master} {
  global master_classes
  if {![info exists master_classes($master)]} {
    set inputs 0
    set outputs 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} continue
      switch [$mterm getIoType] {
        OUTPUT {incr outputs}
        default {incr inputs}
      }
    }
    if {[$master isFiller]} {
      set master_classes($master) fillers
    } elseif {[$master getType] in {CORE_TIEHIGH CORE_TIELOW} || ($outputs > 0 && $inputs == 0)} {
      set master_classes($master) ties
    } else {
      set master_classes($master) others
    }
  }
  return $master_classes($master)
}

# List every instance and count the classes. Spare cells, their tie cells
# among them, are known by name alone.
foreach class $classes {
  set current($class) 0
}
set lines [list]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  lassign [$inst getLocation] x y
  lappend lines "[$inst getName] [$master getName] $x $y [$inst getOrient]"
  if {[string match $spare_pattern [$inst getName]]} {
    incr current(spares)
  } else {
    incr current([master_class $master])
  }
}
set cells_text "[join [lsort $lines] \n]\n"
set die [$block getDieArea]
set current(design) [$block getName]
set current(die) "[$die xMin] [$die yMin] [$die xMax] [$die yMax]"
set current(units) [$block getDbUnitsPerMicron]
set current(instances) [llength $lines]
set current(algorithm) sha256
set current(digest) [text_digest $cells_text]
puts [format "listed %d instances in %.1f s" $current(instances) [expr {([clock milliseconds] - $start) / 1000.0}]]

# Write the fingerprint and the cell list
if {$mode eq "write"} {
  set text "# Chebba-PID placement fingerprint\n"
  append text "# Generated by scripts/fingerprint.tcl from [file tail $odb_file]\n"
  append text "# digest of the sorted lines \"name master x y orient\", one for each instance\n"
  foreach key $fields {
    append text "$key $current($key)\n"
  }
  write_text $fingerprint_file $text
  write_text $cells_file $cells_text
  puts -nonewline $text
  puts "fingerprint written to $fingerprint_file"
  puts "cell list written to $cells_file"
  exit 0
}

# Compare the header and the digest
set differences 0
puts [format "%-10s %-64s %s" field base current]
foreach key $fields {
  set flag ""
  if {$base($key) ne $current($key)} {
    set flag "  differs"
    incr differences
  }
  if {$key ni $classes} {
    puts [format "%-10s %-64s %s%s" $key $base($key) $current($key) $flag]
  }
}
puts ""
puts [format "%-10s %10s %10s" class base current]
foreach class $classes {
  set flag [expr {$base($class) == $current($class) ? "" : "  differs"}]
  puts [format "%-10s %10d %10d%s" $class $base($class) $current($class) $flag]
}
puts ""
if {$differences == 0} {
  puts "PASS: $odb_file matches $fingerprint_file"
  exit 0
}

# Write the current cell list and name the first differing instances
write_text $cells_file $cells_text
puts "cell list of $odb_file written to $cells_file"
if {$base_cells_file eq ""} {
  puts "no base cell list given (CHEBBA_FINGERPRINT_LIST), so the differing instances are not named"
} else {
  set stream [open $base_cells_file r]
  set base_text [read $stream]
  close $stream
  set base_digest [text_digest $base_text]
  if {$base_digest ne $base(digest)} {
    puts "$base_cells_file has digest $base_digest, not the fingerprint's, so the differing instances are not named"
  } else {
    foreach line [split [string trimright $base_text \n] \n] {
      regexp {^(\S+) (.*)$} $line -> name place
      set base_place($name) $place
    }
    foreach line $lines {
      regexp {^(\S+) (.*)$} $line -> name place
      set current_place($name) $place
    }
    set names [lsort -unique [concat [array names base_place] [array names current_place]]]
    set found 0
    foreach name $names {
      if {![info exists current_place($name)]} {
        set change "removed, was $base_place($name)"
      } elseif {![info exists base_place($name)]} {
        set change "added, at $current_place($name)"
      } elseif {$base_place($name) ne $current_place($name)} {
        set change "was $base_place($name), now $current_place($name)"
      } else {
        continue
      }
      incr found
      if {$found <= $show} {
        puts "  $name: $change"
      }
    }
    if {$found > $show} {
      puts "  and [expr {$found - $show}] more"
    }
    puts "differing instances: $found, against $base_cells_file"
  }
}
puts "FAIL: $odb_file differs from $fingerprint_file"
exit 1
