# The platform gives M8 and M9 no resistance, which stops the drop analysis of
# the final report (PSM-0021), so we take the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# The pin-edge blockages steer global placement only. The platform's GDS
# layer map writes placement blockages to a layer of their own (31/0), so
# they are taken out before the final DEF and GDS.
set blockages [[ord::get_db_block] getBlockages]
foreach blockage $blockages {
  odb::dbBlockage_destroy $blockage
}
puts "pre_final_report: [llength $blockages] placement blockages taken out"
