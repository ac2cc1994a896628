# TECHNOLOGY
# The kit's technology LEF has its OVERLAP layer commented out. With OVERLAP=1 the layer is
# created in the database before the abstract is read, so that the abstract's L polygon is kept.
read_lef $::env(TECH_LEF)
set tech [ord::get_db_tech]
if {$::env(OVERLAP)} {
  if {[$tech findLayer OVERLAP] ne "NULL"} {
    error "the technology LEF already has an OVERLAP layer"
  }
  odb::dbTechLayer_create $tech OVERLAP OVERLAP
}
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
read_lef $::env(ABSTRACT)

set block_master [[ord::get_db] findMaster $::env(MACRO)]
set cell_master [[ord::get_db] findMaster $::env(CELL)]
if {$block_master eq "NULL" || $cell_master eq "NULL"} {
  error "no $::env(MACRO) in $::env(ABSTRACT) or no $::env(CELL) in the cell LEFs"
}
set overlap 0
foreach obstruction [$block_master getObstructions] {
  if {[[$obstruction getTechLayer] getName] eq "OVERLAP"} { incr overlap }
}
foreach polygon [$block_master getPolygonObstructions] {
  if {[[$polygon getTechLayer] getName] eq "OVERLAP"} { incr overlap }
}
puts "OVERLAP shapes of $::env(MACRO): $overlap"

# PROBE DESIGN
# The block sits at the origin of a die of its own size. Ten rows of the cell's site run
# across the middle height of the notch (the lower-right 40% of the width and 45% of the
# height), either in the notch or beside it in the block's leg, and one inverter is placed
# at the middle of them.
set width [$block_master getWidth]
set height [$block_master getHeight]
set site [$cell_master getSite]
set site_width [$site getWidth]
set site_height [$site getHeight]
set notch_x [expr {$width - round(0.40 * $width)}]
set notch_y [expr {round(0.45 * $height)}]
switch $::env(AREA) {
  notch { set area_x0 [expr {$site_width * (($notch_x + $site_width - 1) / $site_width)}]; set area_x1 $width }
  leg { set area_x0 0; set area_x1 [expr {$site_width * ($notch_x / $site_width)}] }
  default { error "AREA must be notch or leg" }
}
set row_count 10
set row_y [expr {$site_height * ($notch_y / 2 / $site_height)}]
set site_count [expr {($area_x1 - $area_x0) / $site_width}]
set cell_x [expr {$site_width * (($area_x0 + $area_x1) / 2 / $site_width)}]
set cell_y [expr {$row_y + $site_height}]

file mkdir $::env(WORK)
set def_file [file join $::env(WORK) probe_$::env(AREA)_overlap$::env(OVERLAP).def]
set def [open $def_file w]
puts $def "VERSION 5.8 ;\nDIVIDERCHAR \"/\" ;\nBUSBITCHARS \"\[\]\" ;\nDESIGN probe ;"
puts $def "UNITS DISTANCE MICRONS [$tech getDbUnitsPerMicron] ;\nDIEAREA ( 0 0 ) ( $width $height ) ;"
for {set row 0} {$row < $row_count} {incr row} {
  set orient [expr {$row % 2 ? "FS" : "N"}]
  puts $def "ROW row_$row [$site getName] $area_x0 [expr {$row_y + $row * $site_height}] $orient DO $site_count BY 1 STEP $site_width 0 ;"
}
puts $def "COMPONENTS 2 ;"
puts $def "  - u_block $::env(MACRO) + FIXED ( 0 0 ) N ;"
puts $def "  - u_cell $::env(CELL) + PLACED ( $cell_x $cell_y ) FS ;"
puts $def "END COMPONENTS\nEND DESIGN"
close $def
read_def $def_file

# PLACEMENT
set placed [expr {![catch {detailed_placement} message]}]
puts "detailed_placement: [expr {$placed ? "done" : $message}]"
set legal [expr {![catch {check_placement -verbose} message]}]
puts "check_placement: [expr {$legal ? "passed" : $message}]"
set box [[[ord::get_db_block] findInst u_cell] getBBox]
set inside [expr {[$box xMin] >= $area_x0 && [$box xMax] <= $area_x1 && [$box yMax] <= $notch_y}]
puts [format "u_cell at (%.3f, %.3f) in the %s, which runs from x %.3f to %.3f below y %.3f" \
  [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] $::env(AREA) \
  [ord::dbu_to_microns $area_x0] [ord::dbu_to_microns $area_x1] [ord::dbu_to_microns $notch_y]]

if {!($overlap && $placed && $legal && $inside)} {
  puts "OUTLINE PROBE FAILED: the cell was not placed legally in the $::env(AREA)"
  exit 1
}
puts "OUTLINE PROBE PASSED: the cell is placed legally in the $::env(AREA)"
