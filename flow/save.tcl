# ==========================================================================
# save.tcl    Database and DEF at the end of a stage
# ==========================================================================

stage_hook save
write_db  $::env(STAGE_OUT).odb
write_def $::env(STAGE_OUT).def
write_verilog $::env(STAGE_OUT).v
