# Early-clocked top flops

# Return the scan flops that face a core_clk port, the output stage among them
# The clock tree clocks these ahead of the rest, and the scan chains take them last.
proc early_flops {block} {
  set inputs [get_ports {cmd_valid* cmd_sid* fuse_valid fuse_addr* fuse_map*}]
  set pins [get_fanout -flat -endpoints_only -from $inputs]
  set outputs [get_ports {phy_* cmd_ready* fuse_request}]
  set pins [concat $pins [get_fanin -flat -startpoints_only -to $outputs]]
  set flops [dict create]
  foreach pin $pins {
    regsub {/[^/]+$} [get_full_name $pin] "" name
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [string match SDF* [[$inst getMaster] getName]]} {
      dict set flops [$inst getName] 1
    }
  }
  return $flops
}
