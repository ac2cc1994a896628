# PLACEMENT REGIONS
# The port register strips guide placement only, and go before the final database is written.
# OpenROAD's placement check stops on regions whose boxes lie in rows cut by the SRAM rows.
set block [ord::get_db_block]
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}
