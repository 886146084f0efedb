# ============================================================================
# write_gds.tcl   GDS merge of the design and its cell layouts
# ============================================================================

# The macro has no layout in the kit, so its cell stays empty in the GDS.
write_gds -tech $::gds_tech -cells $::gds_cells -allow_empty $::gds_empty_cells $::gds_file
