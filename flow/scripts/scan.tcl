# Scan: swap every flop for its scan twin
source [file join [file dirname [info script]] open.tcl]
read_db $build/2_1_floorplan.odb

set block [ord::get_db_block]
set db [ord::get_db]

# Flops whose D input a net reaches through buffers and inverters only.
proc flops_behind {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match DFF* $master] && [[$iterm getMTerm] getName] eq "D"} {
        lappend found $inst
      } elseif {[regexp {^(INV|BUF)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

# The reset synchronizers stay plain flops, outside every chain.
set unscanned {}
foreach port {core_rst_n fab_rst_n} {
  set first [flops_behind [[$block findBTerm $port] getNet]]
  if {[llength $first] != 1} {
    error "$port reaches [llength $first] flops, its synchronizer has one first stage"
  }
  set second [flops_behind [[[lindex $first 0] findITerm QN] getNet]]
  if {[llength $second] != 1} {
    error "the first stage behind $port drives [llength $second] flops, not one second stage"
  }
  lappend unscanned {*}$first {*}$second
}
foreach inst $unscanned {
  puts "not scanned: [$inst getName]"
}

# swap
# The twin has two more pins, so each flop is made again under its own name.
# SE follows scan_en. Until the chains are stitched by placement each SI
# takes its own flop's QN, which a later stage replaces.
set scan_enable [[$block findBTerm scan_en] getNet]
set swaps {}
foreach inst [$block getInsts] {
  if {$inst in $unscanned} continue
  if {![regexp {^(DFFHQNx[0-9])_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> plain vt]} continue
  set twin [$db findMaster [dict get $scan_twin $plain]_ASAP7_75t_$vt]
  if {$twin eq "NULL"} {
    error "no scan twin for [[$inst getMaster] getName]"
  }
  lappend swaps [list $inst $twin]
}
foreach swap $swaps {
  lassign $swap inst twin
  set name [$inst getName]
  set nets [dict create]
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SE] connect $scan_enable
  [$inst findITerm SI] connect [dict get $nets QN]
}
set swapped [llength $swaps]
puts "scan flops: $swapped"

# Any other flop has no scan twin and would break a chain.
foreach inst [$block getInsts] {
  if {$inst in $unscanned} continue
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL|ASYNC)} $master]} {
    error "[$inst getName] ($master) has no scan twin"
  }
}

write_db $build/2_2_scan.odb
