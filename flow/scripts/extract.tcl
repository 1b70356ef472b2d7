# PARASITIC EXTRACTION of a routed database (DATABASE) to SPEF, in a session that never writes the database
source [file join [file dirname [info script]] rcx.tcl]
read_db $::env(DATABASE)
extract_routed $::env(SPEF)
