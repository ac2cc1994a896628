# SLVT share of one stage's database, counted as scripts/slvt_share.py counts a DEF: standard
# cells of the three flavours, without taps, fillers and decaps. One row is added to the report.
read_db $::env(DATABASE)
set cells 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {_(R|L|SL)$} $master] || [regexp {^(TAPCELL|FILLER|DECAP)} $master]} continue
  incr cells
  if {[string match *_SL $master]} {
    incr slvt
  }
}
if {$cells == 0} {
  error "no standard cells in $::env(DATABASE)"
}
set share [expr {100.0 * $slvt / $cells}]
set verdict [expr {$share <= $::env(LIMIT_PCT) ? "pass" : "FAIL"}]
set report [open $::env(REPORT) a]
puts $report [format "%-32s %8d %8d %6.1f%%  %s" [string map {_ " "} $::env(STAGE)] $cells $slvt $share $verdict]
close $report
