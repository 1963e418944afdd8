# Global placement, timing-driven at the slow corner

source flow/open.tcl

global_placement -timing_driven -density $place_density

write_db $::env(STAGE_OUT)
