# ==============================================================================
# scan_trace_loop.tcl : bad case, one scan flop closed on itself
# ==============================================================================

# The first scan flop whose QN drives the next SI pin directly trades SI
# nets with that next flop. It then feeds itself, and its chain skips it.
proc rxc_next_flop {inst} {
  foreach iterm [[[$inst findITerm QN] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      return [$iterm getInst]
    }
  }
  return ""
}

foreach inst [[ord::get_db_block] getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]] && [set next [rxc_next_flop $inst]] ne ""} {
    set input [[$inst findITerm SI] getNet]
    [$inst findITerm SI] connect [[$next findITerm SI] getNet]
    [$next findITerm SI] connect $input
    puts "SI nets traded: [$inst getName] and [$next getName]"
    break
  }
}
