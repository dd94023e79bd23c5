# SCAN ENABLE TREE
# Scan enable reaches every scan flop, clock gate and tile of the top. Left to
# the flow's design repair, the net became a chain of about 60 buffers, each
# driving some 50 pins and the next (7.2 ns from the port to a tile's clock
# gate against 3 ns in shift mode; runs/dcv_route.rst). Here the loads are
# binned by place and each bin gets its own buffer, level by level, so that the
# port drives a few buffers across the die and no net holds more than a bin.
# Runs after global placement, once the loads have their places; detailed
# placement legalizes the buffers.
set block [ord::get_db_block]
set port_net [[$block findBTerm $::env(SCAN_ENABLE)] getNet]
# The floorplan buffers the port: the tree hangs below that buffer.
while { [llength [$port_net getITerms]] == 1 } {
  set inst [[lindex [$port_net getITerms] 0] getInst]
  if { ![string match BUF* [[$inst getMaster] getName]] } {
    break
  }
  set port_net [[$inst findITerm Y] getNet]
}

# Buffers that timing-driven placement left on the net are taken out, and their
# loads join the root net.
proc collect_loads { net } {
  set loads {}
  set buffers {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    if { [string match BUF* [[$inst getMaster] getName]] } {
      lassign [collect_loads [[$inst findITerm Y] getNet]] below_loads below_buffers
      lappend buffers $inst {*}$below_buffers
      lappend loads {*}$below_loads
    } else {
      lappend loads $iterm
    }
  }
  return [list $loads $buffers]
}
lassign [collect_loads $port_net] loads buffers
foreach inst $buffers {
  set net [[$inst findITerm Y] getNet]
  foreach iterm [$inst getITerms] {
    $iterm disconnect
  }
  odb::dbInst_destroy $inst
  if { [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0 } {
    odb::dbNet_destroy $net
  }
}
foreach iterm $loads {
  if { [$iterm getNet] ne $port_net } {
    $iterm disconnect
    $iterm connect $port_net
  }
}
utl::info FLW 970 "Scan enable tree below net [$port_net getName]: [llength $loads] loads, [llength $buffers] buffers taken out"

# Bin edge in um and buffer of each level, from the loads up
set levels {
  12.96 BUFx4f_ASAP7_75t_L
  51.84 BUFx12f_ASAP7_75t_L
  155.52 BUFx12f_ASAP7_75t_L
}
set max_loads 40

proc load_pins { net } {
  set pins {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend pins $iterm
    }
  }
  return $pins
}

proc pin_location { iterm } {
  set box [$iterm getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

set db [ord::get_db]
set level 0
foreach {edge cell} $levels {
  set master [$db findMaster $cell]
  if { $master eq "NULL" } {
    utl::error FLW 973 "No master $cell for the scan enable tree."
  }
  set grid [ord::microns_to_dbu $edge]
  set bins [dict create]
  foreach iterm [load_pins $port_net] {
    lassign [pin_location $iterm] x y
    dict lappend bins "[expr { $x / $grid }] [expr { $y / $grid }]" [list $iterm $x $y]
  }
  if { [dict size $bins] < 2 } {
    break
  }
  # A crowded bin is cut along y into groups of at most max_loads.
  set groups {}
  dict for {bin loads} $bins {
    set loads [lsort -integer -index 2 $loads]
    set parts [expr { ([llength $loads] + $max_loads - 1) / $max_loads }]
    set size [expr { ([llength $loads] + $parts - 1) / $parts }]
    for {set first 0} {$first < [llength $loads]} {incr first $size} {
      lappend groups [lrange $loads $first [expr { $first + $size - 1 }]]
    }
  }
  set count 0
  foreach loads $groups {
    set sum_x 0
    set sum_y 0
    foreach load $loads {
      lassign $load iterm x y
      incr sum_x $x
      incr sum_y $y
    }
    set n [llength $loads]
    set name scan_en_tree_${level}_$count
    set buffer [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block ${name}_net]
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm Y] connect $net
    foreach load $loads {
      set iterm [lindex $load 0]
      $iterm disconnect
      $iterm connect $net
    }
    $buffer setLocation [expr { $sum_x / $n - [$master getWidth] / 2 }] [expr { $sum_y / $n }]
    $buffer setPlacementStatus PLACED
    incr count
  }
  utl::info FLW 971 "Scan enable tree level $level: $count $cell over bins of $edge um, at most $max_loads loads each"
  incr level
}
utl::info FLW 972 "Scan enable port drives [llength [load_pins $port_net]] pins"
