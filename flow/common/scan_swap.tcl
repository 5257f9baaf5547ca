# scan_replace crashes on this platform, so plain flops are swapped for their
# scan twins here, before the floorplan's own timing repair sees them. SI stays
# open until the chains are stitched after the first global placement.

set block [ord::get_db_block]
set scan_en [$block findNet scan_en]
if { $scan_en eq "NULL" } {
  utl::error FLW 901 "scan swap: no scan_en net in [$block getName]"
}

set excluded [env_var_or_empty SCAN_EXCLUDE]
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { ![regexp {^DFFHQNx([123])_ASAP7_75t_([LRS]+)$} $master -> drive vt] } {
    continue
  }
  set skip 0
  foreach pattern $excluded {
    if { [string match $pattern [$inst getName]] } {
      set skip 1
    }
  }
  if { $skip } {
    incr kept
    continue
  }
  set twin [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if { $twin eq "NULL" } {
    utl::error FLW 902 "scan swap: $master has no scan twin"
  }

  # the twin has two more pins, so swapMaster refuses it: rebuild the instance
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && ![$iterm isSpecial] } {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $name]
  foreach { pin net } $connections {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SE] connect $scan_en
  incr swapped
}

set left {}
foreach inst [$block getInsts] {
  if { [regexp {^(DFF|DHL|DLL)} [[$inst getMaster] getName]] } {
    lappend left "[$inst getName] ([[$inst getMaster] getName])"
  }
}
utl::info FLW 903 "scan swap: $swapped flops swapped, $kept excluded, [llength $left] plain storage cells left"
foreach item [lrange $left 0 19] {
  puts "  not scanned: $item"
}
