# ==============================================================================
# scan_trace_twice.tcl : bad case, one SI net with two drivers
# ==============================================================================

# The QN pin of the second scan flop found is moved to the SI net of the
# first, which its own chain stage already drives.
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
[$second findITerm QN] connect [[$first findITerm SI] getNet]
puts "QN of [$second getName] joined to SI of [$first getName]"
