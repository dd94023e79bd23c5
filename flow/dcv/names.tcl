# NAMES WITHOUT A SCOPE
# Gate cloning in the tree stage's repair made a clock gate and its net named
# clone_1_u_result_path/u_cg_skip_centre/u_icg and
# clonenet_1_u_result_path/skip_centre_clk. They belong to the top, yet hold
# the hierarchy separator, so a reader of the SPEF looks for a scope that does
# not exist and leaves the net without parasitics. Every instance or net whose
# name has a separator ahead of a part that is no module instance gets '_' for
# '/'. Sourced ahead of the final report, which writes the netlist and SPEF.
set block [ord::get_db_block]
set scopes [dict create]
foreach mod_inst [$block getModInsts] {
  dict set scopes [$mod_inst getHierarchicalName] 1
}
if { [dict size $scopes] == 0 } {
  utl::error FLW 961 "The database keeps no module instances, so scopes cannot be told from names."
}
# An escaped separator ('\/') is part of a name and no scope.
proc unscoped { name scopes } {
  set cut -1
  foreach match [regexp -all -inline -indices {(?:^|[^\\])/} $name] {
    set cut [lindex $match 1]
  }
  return [expr { $cut > 0 && ![dict exists $scopes [string range $name 0 [expr { $cut - 1 }]]] }]
}

proc scoped_name { name } {
  return [regsub -all {(^|[^\\])/} $name {\1_}]
}
set renamed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [unscoped $name $scopes] } {
    set new [scoped_name $name]
    puts "Instance $name renamed $new"
    $inst rename $new
    incr renamed
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if { [unscoped $name $scopes] } {
    set new [scoped_name $name]
    puts "Net $name renamed $new"
    $net rename $new
    incr renamed
  }
}
puts "Names without a scope: $renamed renamed, [dict size $scopes] module instances"

# NETS NAMED LIKE AN INSTANCE
# A SPEF names a net's inner nodes NET:N, which a reader takes for pin N of an
# instance of that name: the scan enable tree's nets were named like their
# buffers, and flat timing stopped on 'pin scan_en_tree_0_3:2 not found'. Such
# a net gets '_net' appended.
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if { [$block findInst $name] ne "NULL" } {
    $net rename ${name}_net
    incr renamed
  }
}
puts "Nets named like an instance: $renamed renamed"
