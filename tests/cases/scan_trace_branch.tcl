# ==============================================================================
# scan_trace_branch.tcl : bad case, one scan stage feeding two SI pins
# ==============================================================================

# The SI pin of the first scan flop found is moved to the SI net of the
# second, so the stage before the second feeds both.
set flops {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
  if {[llength $flops] == 2} {
    break
  }
}
lassign $flops first second
[$first findITerm SI] connect [[$second findITerm SI] getNet]
puts "SI of [$first getName] joined to SI of [$second getName]"
