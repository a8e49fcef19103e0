# MODE
# Sign-off holds scan_en low in the functional mode, as the top's SDC does,
# since the top drives the tile's scan_en from its own port under that case.
# The flow reads rxeq_tile.func.sdc alone and leaves scan_en free, so that
# the shift paths get hold repair and the scan_en tree gets slew repair.
set_case_analysis 0 [get_ports scan_en]
