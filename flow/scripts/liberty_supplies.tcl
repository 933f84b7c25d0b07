# Supply pins of a written timing model
# write_timing_model lists VDD and VSS as signal inputs of no capacitance,
# which a reader takes as two more ports that the netlist lacks. They are
# rewritten as the library's power and ground pins at the model's voltage.
proc supplies_as_pg_pins {lib} {
  set file [open $lib]
  set text [read $file]
  close $file
  set count 0
  foreach {supply type} {VDD primary_power VSS primary_ground} {
    set pattern "pin\\(\"$supply\"\\) \\{\\s*direction : input;\\s*capacitance : \[0-9.\]+;\\s*\\}"
    set replacement "pg_pin(\"$supply\") \{\n      voltage_name : $supply;\n      pg_type : $type;\n    \}"
    incr count [regsub -all $pattern $text $replacement text]
  }
  if {$count != 2} {
    error "$lib: found $count of the 2 supply pins to rewrite"
  }
  if {![regsub {(\n\s*nom_voltage\s*: ([0-9.]+);)} $text "\\1\n  voltage_map (VDD, \\2);\n  voltage_map (VSS, 0.0);" text]} {
    error "$lib: no nom_voltage to take the supply voltage from"
  }
  set file [open $lib w]
  puts -nonewline $file $text
  close $file
}
