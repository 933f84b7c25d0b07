# Test port description of the final database, for the chip top's test plan
source $::env(FLOW_SETTINGS)
set build $::env(BUILD_DIR)
set views $::env(VIEWS_DIR)
set modes {func shift mbist}
read_db $build/6_final.odb

set block [ord::get_db_block]

proc find_port {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "the final database has no port $name"
  }
  return $bterm
}

proc kind {inst} {
  set master [[$inst getMaster] getName]
  if {[regexp {^(BUF|HB)} $master]} { return buffer }
  if {[regexp {^(INV|CKINV)} $master]} { return inverter }
  if {[regexp {^SDFH} $master]} { return scan_flop }
  if {[regexp {^ICG} $master]} { return clock_gate }
  return other
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  error "[$inst getName] has no output"
}

# Scan inputs and the scan_out port behind a net, through buffers and
# inverters only. Functional loads on the way are left alone, and so is a
# synchronizer's first stage, whose scan input is its own D net.
proc scan_successors {net inversions} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[string match {scan_out\[*} [$bterm getName]]} {
      lappend found [list port [$bterm getName] $inversions]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    switch [kind $inst] {
      buffer -
      inverter {
        set net [output_net $inst]
        if {$net ne "NULL"} {
          lappend found {*}[scan_successors $net [expr {$inversions + ([kind $inst] eq "inverter")}]]
        }
      }
      scan_flop {
        if {[[$iterm getMTerm] getName] eq "SI" && [[$inst findITerm D] getNet] ne $net} {
          lappend found [list flop $inst $inversions]
        }
      }
    }
  }
  return $found
}

# clock port behind a clock pin, through the tree and the clock gates
proc clock_port {iterm} {
  set net [$iterm getNet]
  while {![llength [$net getBTerms]]} {
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      }
    }
    if {$driver eq ""} {
      error "clock net [$net getName] has no driver"
    }
    switch [kind $driver] {
      buffer -
      inverter { set net [[$driver findITerm A] getNet] }
      clock_gate { set net [[$driver findITerm CLK] getNet] }
      default { error "clock net [$net getName] is driven by [[$driver getMaster] getName]" }
    }
  }
  return [[lindex [$net getBTerms] 0] getName]
}

# clocks and case analysis of each mode's constraints
set periods [dict create]
set controls [dict create]
foreach mode $modes {
  set file [open flow/constraints/tpe_$mode.sdc]
  set text [read $file]
  close $file
  foreach {-> period clock} [regexp -all -inline -line {^create_clock -name \S+ -period ([0-9.]+) \[get_ports \{?([^\]\}]+)\}?\]} $text] {
    find_port $clock
    dict set periods $clock $mode [expr {$period / 1000.0}]
  }
  foreach {-> value ports} [regexp -all -inline -line {^set_case_analysis ([01]) \[get_ports \{?([^\]\}]+)\}?\]} $text] {
    foreach name $ports {
      find_port $name
      dict set controls $name $mode $value
    }
  }
}
dict for {name values} [dict merge $periods $controls] {
  if {[dict size $values] != [llength $modes]} {
    error "$name is set in modes [dict keys $values] only, not in all of $modes"
  }
}

# chains, traced from each scan_in port
set chains {}
set on_chain [dict create]
for {set index 0} {1} {incr index} {
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  if {$scan_in eq "NULL"} break
  set step [scan_successors [$scan_in getNet] 0]
  set length 0
  set inversions 0
  set domains {}
  while {1} {
    if {[llength $step] != 1} {
      error "chain $index leads to [llength $step] scan inputs or outputs after $length flops, not one"
    }
    lassign [lindex $step 0] type item count
    incr inversions $count
    if {$type eq "port"} break
    if {[dict exists $on_chain $item]} {
      error "chain $index meets [$item getName] a second time"
    }
    dict set on_chain $item $index
    incr length
    incr inversions
    set domain [clock_port [$item findITerm CLK]]
    if {$domain ni $domains} {
      lappend domains $domain
    }
    set step [scan_successors [[$item findITerm QN] getNet] 0]
  }
  set scan_out "scan_out\[$index\]"
  if {$item ne $scan_out} {
    error "chain $index runs from [$scan_in getName] to $item, not to $scan_out"
  }
  if {[llength $domains] != 1 || ![dict exists $periods $domains]} {
    error "chain $index is clocked by [join $domains {, }], not by one clock of the constraints"
  }
  lappend chains [list $index [$scan_in getName] $scan_out $length $domains [expr {$inversions % 2}]]
}
if {![llength $chains]} {
  error "no scan_in port"
}

# sequential cells on no chain
set unscanned {}
set macros [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    dict incr macros [$master getName]
  } elseif {[$master isSequential] && [kind $inst] ne "clock_gate" && ![dict exists $on_chain $inst]} {
    lappend unscanned [list [$inst getName] [$master getName]]
  }
}

# MBIST figures, as the specification gives them
set file [open doc/specification.rst]
set specification [regsub -all {\s+} [read $file] " "]
close $file
proc specification_figure {pattern} {
  set matches [regexp -all -inline $pattern $::specification]
  if {[llength $matches] != 2} {
    error "the specification has [expr {[llength $matches] / 2}] sentences that match '$pattern', not one"
  }
  return [string map {, ""} [lindex $matches 1]]
}
set mbist_cycles [specification_figure {mbist`` run measures ([0-9,]+) cycles}]
set mbist_limit [specification_figure {``mbist_done`` rises within ([0-9,]+) cycles}]

set file [open $views/${design}_test_ports.txt w]
puts $file "# $design test ports, written by flow/scripts/test_ports.tcl from the final database, the mode constraints and the specification"
puts $file ""

puts $file "# Scan chains"
puts $file "# Traced in the final database from scan_in to scan_out. Every scan flop (SDFH)"
puts $file "# has only a QN output, so a chain returns its data inverted when it passes"
puts $file "# an odd number of flops and inverters. Each chain holds one clock domain and"
puts $file "# shifts on that clock, at the shift period of mode shift."
puts $file [format "# %-5s %5s  %-12s %-12s %6s  %-8s  %-11s %9s  %s" "" chain scan_in scan_out length domain shift_clock period_ns inverting]
foreach chain $chains {
  lassign $chain index scan_in scan_out length domain inverting
  puts $file [format "%-7s %5d  %-12s %-12s %6d  %-8s  %-11s %9.3f  %s" chain $index $scan_in $scan_out $length $domain $domain \
    [dict get $periods $domain shift] [expr {$inverting ? "yes" : "no"}]]
}
puts $file [format "%-7s %5d chains, %d scan flops" total [llength $chains] [dict size $on_chain]]
puts $file ""
puts $file "# Flops on no chain: the reset synchronizers and the first stage of each"
puts $file "# clock-domain synchronizer, whose scan input takes its own D."
foreach cell [lsort -index 0 $unscanned] {
  puts $file [format "%-7s %s (%s)" unscanned {*}$cell]
}
puts $file ""

puts $file "# Modes"
puts $file "# Clock periods in ns and control values from each mode's constraints"
puts $file "# (\"Holbaek-TPE specification\", section Clocks, resets and modes). test_mode"
puts $file "# and mbist_mode are static and may change only while core_rst_n is low."
puts $file [format "# %-5s %-12s %6s %6s %6s" "" port {*}$modes]
dict for {clock values} $periods {
  puts $file [format "%-7s %-12s %6.3f %6.3f %6.3f" clock $clock {*}[lmap mode $modes { dict get $values $mode }]]
}
dict for {name values} $controls {
  puts $file [format "%-7s %-12s %6s %6s %6s" control $name {*}[lmap mode $modes { dict get $values $mode }]]
}
puts $file ""

puts $file "# Resets (\"Holbaek-TPE interface\", section Resets). In func and mbist each"
puts $file "# reset pin is asynchronous and active low, and a two-flop synchronizer in its"
puts $file "# own domain asserts and releases the domain's reset on a clock edge. In shift,"
puts $file "# test_mode passes each pin straight to its domain's registers, and the pin is"
puts $file "# held high while the chains shift. A low pin in shift resets the domain on the"
puts $file "# next edge of its clock."
puts $file [format "# %-5s %-12s %6s %6s %6s" "" port {*}$modes]
foreach name {core_rst_n fab_rst_n} {
  find_port $name
  puts $file [format "%-7s %-12s %6s %6s %6s" reset $name async 1 async]
}
puts $file ""

puts $file "# Memory BIST (\"Holbaek-TPE interface\", section Memory BIST, and"
puts $file "# \"Holbaek-TPE specification\", section Test). The controller runs March C- at"
puts $file "# core speed on every macro. Cycles count from the core_rst_n rise to the"
puts $file "# mbist_done rise, and the limit is the specification's."
puts $file [format "%-7s %s" macros [join [lmap {master count} [lsort -stride 2 -index 0 $macros] { format "%d %s" $count $master }] {, }]]
foreach {name direction use} {
  mbist_mode input  "high selects memory BIST, changed only while core_rst_n is low"
  mbist_done output "rises when the march ends and stays high until the next core reset"
  mbist_fail output "valid while mbist_done is high: 0 every read matched, 1 a read differed"
} {
  if {[string tolower [[find_port $name] getIoType]] ne $direction} {
    error "$name is not an $direction"
  }
  puts $file [format "%-7s %-12s %-7s %s" pin $name $direction $use]
}
puts $file [format "%-7s %-6d %s" cycles $mbist_cycles "core_clk cycles to mbist_done in the testbench's mbist run"]
puts $file [format "%-7s %-6d %s" limit $mbist_limit "core_clk cycles at most"]
set sequence {
  "Run core_clk and fab_clk at their mbist periods, with scan_en and test_mode low."
  "Hold core_rst_n low with core_clk running, and set mbist_mode high."
  "Release core_rst_n. rx_ready and db_ready stay low while the march runs."
  "Wait for mbist_done, at most LIMIT core_clk cycles after the core_rst_n rise."
  "Read mbist_fail while mbist_done is high: 0 passes, 1 fails."
  "The memories are left undefined: assert core_rst_n, set mbist_mode low and release core_rst_n before traffic."
}
set number 0
foreach text $sequence {
  puts $file [format "%-7s %d  %s" step [incr number] [string map [list LIMIT $mbist_limit] $text]]
}
close $file
