# Extraction of a routed database into a SPEF file, in a session of its own:
# extract_parasitics drops the router's patches from the database it works
# on, so the session that edits or writes the database must not extract.
# CNR_EXTRACT_ODB names the database, CNR_EXTRACT_SPEF the SPEF file.

source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(CNR_EXTRACT_ODB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(CNR_EXTRACT_SPEF)
