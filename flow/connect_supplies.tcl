# Buffers that repair_design added join the supplies
global_connect
