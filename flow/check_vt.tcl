# ==============================================================================
# check_vt.tcl : SLVT share of the final standard cells
# ==============================================================================

# Limit and database
set limit_pct $::env(VT_LIMIT_PCT)
if {![string is double -strict $limit_pct] || $limit_pct < 0} {
  puts "FAIL  unreadable limit '$limit_pct'"
  exit 1
}
read_db $::env(VT_ODB)

# ---- cells by threshold voltage ----------------------------------------------
# Tie cells count as standard cells. Fill, decap, taps and macros do not.
# Spare cells (spare_*) are counted apart and left out of the share, because
# they are all LVT and serve no function, so they would only lower it.
set counts  [dict create LVT 0 SLVT 0 RVT 0]
set spares  0
set unknown {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  if {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} {
    continue
  }
  if {[regexp {^(FILLER|DECAP|TAPCELL)} $name]} {
    continue
  }
  if {[string match spare_* [string map {\\ ""} [$inst getName]]]} {
    incr spares
    continue
  }

  # Flavour from the name suffix
  switch -regexp -- $name {
    {_ASAP7_75t_SL$} { dict incr counts SLVT }
    {_ASAP7_75t_L$}  { dict incr counts LVT }
    {_ASAP7_75t_R$}  { dict incr counts RVT }
    default          { lappend unknown $name }
  }
}

# ---- table -------------------------------------------------------------------
set total [expr {[dict get $counts LVT] + [dict get $counts SLVT] + [dict get $counts RVT]}]
puts [format "%-6s %8s %8s" Vt cells share]
dict for {vt count} $counts {
  puts [format "%-6s %8d %7.1f%%" $vt $count [expr {$total ? 100.0 * $count / $total : 0.0}]]
}
puts [format "%-6s %8d" total $total]
puts [format "%-6s %8d  not in the share" spares $spares]

# ---- verdict -----------------------------------------------------------------
# Unknown flavours fail
if {[llength $unknown] > 0} {
  puts "FAIL  [llength $unknown] cells of unknown threshold voltage, such as [lindex $unknown 0]"
  exit 1
}
if {$total == 0} {
  puts "FAIL  no standard cells in $::env(VT_ODB)"
  exit 1
}

# Share against the limit
set share [expr {100.0 * [dict get $counts SLVT] / $total}]
if {$share > $limit_pct} {
  puts [format "FAIL  SLVT share %.2f%% of %d cells, over the %g%% limit" $share $total $limit_pct]
  exit 1
}
puts [format "PASS  SLVT share %.2f%% of %d cells, at most %g%%" $share $total $limit_pct]
