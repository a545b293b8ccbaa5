# ============================================================================
# extract.tcl : parasitics of a routed DEF by the open extractor
# ============================================================================
# Run by the open tool (OpenROAD) from the flow's stages. The layout is read
# from the DEF with the kit's LEFs, the cuts get the ohms of
# EXTRACTION_CUT_RESISTANCE, which the technology LEF lacks, and the one
# model of the rules file is extracted, with the extractor's defaults, as
# sign-off extracts the final layout. The router's own extraction read wires
# 8 to 15% heavier than this one (the clocking document, section 6).

foreach variable {EXTRACT_DEF EXTRACT_LEFS EXTRACT_SPEF EXTRACTION_RULES EXTRACTION_CUT_RESISTANCE} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    puts "Error: $variable is not set"
    exit 1
  }
}
foreach lef $::env(EXTRACT_LEFS) {
  read_lef $lef
}
read_def $::env(EXTRACT_DEF)
foreach {layer ohms} $::env(EXTRACTION_CUT_RESISTANCE) {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(EXTRACTION_RULES)
write_spef $::env(EXTRACT_SPEF)
