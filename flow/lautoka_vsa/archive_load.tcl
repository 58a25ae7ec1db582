# Routed top from its DEF

# Read the kit, the partition abstract and the DEF
read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEF) {
  read_lef $lef
}
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(ARCHIVE_DEF)

# Count what was read
set block [ord::get_db_block]
puts "archive: [llength [$block getInsts]] instances, [llength [$block getNets]] nets,\
  [llength [$block getBTerms]] ports from $::env(ARCHIVE_DEF)"

write_db $::env(RESULTS_DIR)/6_1_fill.odb
