# runs inside yosys after the sources are read. Enabled register groups get an
# ICG, and every ICG's SE follows scan_en so that shift mode clocks all flops.

yosys proc
yosys opt_expr
yosys opt_clean
yosys opt_dff

# the gate threshold counts single flops, so split the enabled registers first
yosys techmap -map +/techmap.v {t:$dffe} {t:$sdffe} {t:$sdffce}
yosys clockgate -pos ICGx1_ASAP7_75t_R ENA:CLK:GCLK -tie_lo SE \
  -min_net_size $::env(CLOCK_GATE_MIN_FLOPS)

proc module_list { pattern } {
  set found {}
  foreach line [split [tee -q -s result.string select -list-mod {*}$pattern] "\n"] {
    set line [string trim $line]
    if { $line ne "" } {
      lappend found $line
    }
  }
  return $found
}

proc object_list { pattern } {
  set found {}
  foreach line [split [tee -q -s result.string select -list {*}$pattern] "\n"] {
    set line [string trim $line]
    if { [string first / $line] > 0 } {
      lappend found $line
    }
  }
  return $found
}

# the wrapper already routes its own scan_en
set ::gated_modules {}
foreach module [module_list "t:ICGx1_ASAP7_75t_R %m"] {
  if { ![string match {clock_gate*} $module] } {
    lappend ::gated_modules $module
  }
}

# add scan_en to every module on the way up to the top
proc ensure_scan_en { module } {
  if { [llength [object_list "$module/w:scan_en"]] == 0 } {
    if { $module eq $::env(DESIGN_NAME) } {
      error "synth_gates: $module has no scan_en port"
    }
    yosys add -input scan_en 1 $module
  }
}

set pending $::gated_modules
set done {}
while { [llength $pending] > 0 } {
  set module [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if { [lsearch -exact $done $module] >= 0 || $module eq $::env(DESIGN_NAME) } {
    continue
  }
  lappend done $module
  ensure_scan_en $module
  foreach instance [object_list "t:$module"] {
    lassign [split $instance /] parent cell
    ensure_scan_en $parent
    yosys cd $parent
    yosys connect -port $cell scan_en scan_en
    yosys cd
    lappend pending $parent
  }
}

set gate_count 0
foreach module $::gated_modules {
  foreach gate [object_list "$module/t:ICGx1_ASAP7_75t_R"] {
    lassign [split $gate /] parent cell
    yosys cd $parent
    yosys connect -port $cell SE scan_en
    yosys cd
    incr gate_count
  }
}
puts "synth_gates: $gate_count inferred clock gates in [llength $::gated_modules] modules, SE on scan_en"

yosys hierarchy -check -top $::env(DESIGN_NAME)

# a partition that is a black box here is an abstract later, which has no
# parameters, so its instances drop the ones its RTL gave them.
foreach module [env_var_or_empty SYNTH_BLACKBOXES] {
  set dump [tee -q -s result.string dump t:$module]
  foreach name [lsort -unique [regexp -all -inline {parameter \\\S+} $dump]] {
    yosys setparam -unset [string range $name 11 end] t:$module
  }
}
