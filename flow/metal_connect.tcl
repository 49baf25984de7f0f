# Metal-only revision: the netlist edit on the base's connections, with every wire kept
source flow/setup.tcl

set base_def [env_or METAL_BASE_DEF build/pnr/6_final.def]
set edit_file $::env(METAL_EDIT)

# The base is read from its DEF, because turning nets special is known to crash the router on a
# database read from the .odb.
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $base_def
set instance_count [llength [[block] getInsts]]

# Edit commands
# Each net that an edit command reaches keeps its connections as they were in the base; the touched
# nets are those whose connections differ once the whole edit has run.
set reached {}

proc edit_error {message} {
  puts "metal: $message"
  exit 1
}

proc connections {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

proc reach {net} {
  if {![dict exists $::reached [$net getName]]} {
    dict set ::reached [$net getName] [connections $net]
  }
}

proc find_iterm {inst_name pin_name} {
  set inst [[block] findInst $inst_name]
  if {$inst eq "NULL"} {
    edit_error "no instance $inst_name"
  }
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL"} {
    edit_error "$inst_name has no pin $pin_name"
  }
  return $iterm
}

proc metal_net {name} {
  if {[[block] findNet $name] ne "NULL"} {
    edit_error "net $name exists"
  }
  reach [odb::dbNet_create [block] $name]
}

proc metal_disconnect {inst_name pin_name} {
  set iterm [find_iterm $inst_name $pin_name]
  set net [$iterm getNet]
  if {$net ne "NULL"} {
    reach $net
    $iterm disconnect
  }
}

proc metal_connect {inst_name pin_name net_name} {
  set net [[block] findNet $net_name]
  if {$net eq "NULL"} {
    edit_error "no net $net_name"
  }
  metal_disconnect $inst_name $pin_name
  reach $net
  [find_iterm $inst_name $pin_name] connect $net
}

source $edit_file
if {[llength [[block] getInsts]] != $instance_count} {
  edit_error "the edit changed the instance count"
}
set touched {}
dict for {name pins} $reached {
  if {[connections [[block] findNet $name]] ne $pins} {
    lappend touched $name
  }
}

# Touched nets
set refused 0
foreach name [lsort $touched] {
  set net [[block] findNet $name]
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
    puts "metal: $name is not a signal net"
    incr refused
  }
}
if {$refused} {
  edit_error "$refused touched nets refused"
}
puts "metal: [llength $touched] touched nets: [lsort $touched]"
set touched_file [open $pnr_dir/metal_touched.txt w]
foreach name [lsort $touched] {
  puts $touched_file $name
}
close $touched_file
write_def $pnr_dir/metal_patched.def
