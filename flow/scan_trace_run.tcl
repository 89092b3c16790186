# Scan chain record of a saved database

source [file join [file dirname [info script]] load.tcl]
read_db $::env(TRACE_ODB)
source [file join [file dirname [info script]] scan_trace.tcl]
trace_scan_chains $::env(TRACE_TSV)
