# ---------------------------------------------------------------------------
# flat_timing.tcl
# Flat or per-level timing of one mode and corner
# ---------------------------------------------------------------------------
# Read from the repository root. FLAT_SCOPE is flat (top and partition
# netlists, a SPEF per instance), top (top netlist with the partition's
# Liberty view) or part (the partition alone).

set scope   $::env(FLAT_SCOPE)
set mode    $::env(FLAT_MODE)
set corner  $::env(FLAT_CORNER)
set out_dir $::env(FLAT_OUT_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7
set part_instances {u_part0 u_part1 u_part2 u_part3 u_part4 u_part5 u_part6 u_part7}

# Loaded drivers without parasitics that are accepted before the run fails
set max_unannotated [expr {[info exists ::env(FLAT_MAX_UNANNOTATED)] ? $::env(FLAT_MAX_UNANNOTATED) : 0}]

# Worst endpoints searched for a path inside one partition
set class_endpoints 50

# Masters that have no timing view and are expected as empty boxes
set physical_masters {TAPCELL_* FILLER* DECAP*}

proc fail {message} {
  puts "FLAT FAIL: $message"
  exit 1
}

proc input_file {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
  if {![file readable $::env($name)]} {
    fail "$name: cannot read $::env($name)"
  }
  return $::env($name)
}

if {$scope ni {flat top part}} {
  fail "FLAT_SCOPE $scope is none of flat, top, part"
}
if {$corner ni {SS FF}} {
  fail "FLAT_CORNER $corner is none of SS, FF"
}
set mode_sdc constraints/nefta_che_$mode.sdc
if {$scope eq "part"} {
  set mode_sdc constraints/che_part_$mode.sdc
}
if {![file readable $mode_sdc]} {
  fail "no constraints $mode_sdc"
}

# Libraries of the corner
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib.gz]] 0]
  }
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
# The SRAM has a typical view only; the SDC doubles its derate.
read_liberty $platform/lib/NLDM/fakeram_256x128.lib

# Netlists
switch $scope {
  flat {
    read_verilog [input_file FLAT_TOP_NETLIST]
    read_verilog [input_file FLAT_PART_NETLIST]
    set design nefta_che
  }
  top {
    set ::env(FLAT_PART_LIB) $::env(FLAT_PART_VIEWS)/che_part_${corner}.lib
    read_liberty [input_file FLAT_PART_LIB]
    read_verilog [input_file FLAT_TOP_NETLIST]
    set design nefta_che
  }
  part {
    read_verilog [input_file FLAT_PART_NETLIST]
    set design che_part
  }
}
link_design $design

# Linked instances
if {$scope ne "part"} {
  foreach name $part_instances {
    set cell [get_cells -quiet $name]
    if {[llength $cell] != 1} {
      fail "no instance $name in the top netlist"
    }
    if {$scope eq "flat" && ![get_property $cell is_hierarchical]} {
      fail "$name is not linked to the partition netlist"
    }
    if {$scope eq "top" && [get_property $cell liberty_cell] in {"" NULL}} {
      fail "$name is not linked to the partition view"
    }
  }
}

# Empty boxes other than physical cells
set empty_boxes {}
foreach cell [get_cells -hierarchical * -filter "is_hierarchical==false"] {
  if {[get_property $cell liberty_cell] ni {"" NULL}} {
    continue
  }
  set master [get_property $cell ref_name]
  set physical 0
  foreach pattern $physical_masters {
    if {[string match $pattern $master]} {
      set physical 1
    }
  }
  if {!$physical} {
    dict incr empty_boxes $master
  }
}
if {[dict size $empty_boxes]} {
  fail "cells without a timing view: $empty_boxes"
}
puts "linked $design: [llength [get_cells -hierarchical * -filter "is_hierarchical==false"]] leaf cells"

# Parasitics
set top_spef_name FLAT_TOP_SPEF
if {$scope eq "part"} {
  set top_spef_name FLAT_PART_SPEF
}
read_spef [input_file $top_spef_name]
if {$scope eq "flat"} {
  set part_spef [input_file FLAT_PART_SPEF]
  foreach name $part_instances {
    read_spef -path $name $part_spef
  }
}
# Drivers without parasitics
# Tie cells and drivers of nets without loads have none in a routed SPEF
# either, so only loaded, switching nets count against the limit.
set annotation [with_output_to_variable text {report_parasitic_annotation -report_unannotated}]
set unannotated {}
foreach line [split $text "\n"] {
  if {![string match " *" $line]} {
    continue
  }
  set name [string trim $line]
  set pin [get_pins -quiet $name]
  if {[llength $pin] == 0} {
    set pin [get_ports -quiet $name]
  }
  if {[llength $pin] == 1 && [get_property $pin direction] ne "input"} {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match TIE* $master]} {
      continue
    }
  }
  set net [get_nets -quiet -of_objects $pin]
  if {[llength $net] == 0 || [llength [get_pins -quiet -of_objects $net -filter "direction==input"]] == 0} {
    continue
  }
  lappend unannotated $name
}
puts "parasitics: [llength $unannotated] loaded drivers without them"
foreach name [lrange $unannotated 0 9] {
  puts "  no parasitics: $name"
}
if {[llength $unannotated] > $max_unannotated} {
  fail "[llength $unannotated] loaded drivers without parasitics, limit $max_unannotated"
}

# Clocks
# Placed netlists have no tree, so their clocks stay ideal.
set clocks [expr {[info exists ::env(FLAT_CLOCKS)] ? $::env(FLAT_CLOCKS) : "propagated"}]
if {$clocks eq "propagated"} {
  set ::clock_tree_built 1
}
read_sdc $mode_sdc
if {$clocks eq "propagated"} {
  set_propagated_clock [all_clocks]
}

# BIST select of each partition
# The top's mbist constraints leave the select to the partition's own,
# which hold the select register's output by case analysis; flat, that
# register is found in every instance.
if {$mode eq "mbist" && $scope eq "flat"} {
  foreach name $part_instances {
    set select [get_pins $name/*u_bist*bist_sel*/QN]
    if {[llength $select] != 1} {
      fail "no BIST select register in $name"
    }
    set_case_analysis 0 $select
  }
}

# Regions of a path
# A pin belongs to the top or to one partition instance.
proc region {pin_name} {
  if {[regexp {^(u_part\d)/} $pin_name match instance]} {
    return $instance
  }
  return top
}

proc path_regions {path_end} {
  set regions {}
  foreach point [get_property $path_end points] {
    set name [get_full_name [get_property $point pin]]
    set regions [lsort -unique [linsert $regions 0 [region $name]]]
  }
  return $regions
}

# Worst path of a query
# Returns slack in ps, startpoint and endpoint, or an empty list.
proc worst_path {check args} {
  set ends [find_timing_paths -path_delay $check -group_path_count 1 -sort_by_slack {*}$args]
  set best {}
  foreach path_end $ends {
    set slack [get_property $path_end slack]
    if {$best eq "" || $slack < [lindex $best 0]} {
      set best [list $slack [get_full_name [get_property $path_end startpoint]] \
        [get_full_name [get_property $path_end endpoint]]]
    }
  }
  return $best
}

# Objects of the classes
set leaf_cells [get_cells * -filter "is_hierarchical==false"]
set top_cells {}
foreach cell $leaf_cells {
  if {[get_name $cell] ni $part_instances} {
    lappend top_cells $cell
  }
}
set top_from [concat $top_cells [all_inputs]]
set part_cells {}
if {$scope eq "flat"} {
  set part_cells [get_cells [lmap name $part_instances {string cat $name /*}]]
}
set top_to [concat $top_cells [all_outputs]]

# Worst paths by class
set rows {}
foreach check {max min} {
  set label [expr {$check eq "max" ? "setup" : "hold"}]
  dict set worst $label all [worst_path $check]

  switch $scope {
    flat {
      set boundary [get_pins [lmap name $part_instances {string cat $name /*}]]
      dict set worst $label cross [worst_path $check -through $boundary]
      dict set worst $label top [worst_path $check -from $top_from -to $top_to]

      # Inside one partition: paths between its cells that pass no other region
      set inside {}
      set ends [find_timing_paths -path_delay $check -from $part_cells -to $part_cells \
        -group_path_count $class_endpoints -endpoint_path_count 1 -sort_by_slack]
      foreach path_end $ends {
        set regions [path_regions $path_end]
        if {[llength $regions] == 1} {
          set inside [list [get_property $path_end slack] [get_full_name [get_property $path_end startpoint]] \
            [get_full_name [get_property $path_end endpoint]]]
          break
        }
      }
      dict set worst $label part $inside
    }
    top {
      set view_inputs [get_pins -of_objects [get_cells $part_instances] -filter "direction==input"]
      set into [worst_path $check -to $view_inputs]
      set out_of [worst_path $check -from [get_cells $part_instances]]
      set cross $into
      if {$cross eq "" || ($out_of ne "" && [lindex $out_of 0] < [lindex $cross 0])} {
        set cross $out_of
      }
      dict set worst $label cross $cross
      dict set worst $label top [worst_path $check -from $top_from -to $top_to]
    }
    part {
      dict set worst $label part [worst_path $check -from $leaf_cells -to $leaf_cells]
      set into [worst_path $check -from [all_inputs]]
      set out_of [worst_path $check -to [all_outputs]]
      set ports $into
      if {$ports eq "" || ($out_of ne "" && [lindex $out_of 0] < [lindex $ports 0])} {
        set ports $out_of
      }
      dict set worst $label ports $ports
    }
  }
}

# Summary rows
file mkdir $out_dir
set base $out_dir/${scope}_${mode}_${corner}
set summary [open $base.tsv w]
dict for {label classes} $worst {
  dict for {class path} $classes {
    if {$path eq ""} {
      set path {"" - -}
    }
    set line [join [list $scope $mode $corner $label $class {*}$path] "\t"]
    puts $summary $line
    puts $line
  }
}
close $summary

# Path reports
set report $base.rpt
report_checks -path_delay max -group_path_count 5 -format end > $report
report_checks -path_delay min -group_path_count 5 -format end >> $report
if {$scope eq "flat"} {
  report_checks -path_delay max -through $boundary -group_path_count 5 -fields {slew cap} -digits 1 >> $report
  report_checks -path_delay min -through $boundary -group_path_count 5 -digits 1 >> $report
}
puts "FLAT DONE $scope $mode $corner: $base.tsv"
