# Technology, cells and corners

source [file join [file dirname [info script]] settings.tcl]

# A grade's own settings, read over the ones above
if {[info exists ::env(FLOW_SETTINGS)] && $::env(FLOW_SETTINGS) ne ""} {
    source $::env(FLOW_SETTINGS)
}

read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEFS) { read_lef $lef }
foreach lef $::env(MACRO_LEFS) { read_lef $lef }

# Slow corner for setup, fast corner for hold; the SRAMs have a typical view only, read into both
define_corners ss ff
foreach lib [concat $::env(SS_LIBS) $::env(MACRO_LIBS)] { read_liberty -corner ss $lib }
foreach lib [concat $::env(FF_LIBS) $::env(MACRO_LIBS)] { read_liberty -corner ff $lib }

# Wire values of the kit
source $::env(PLATFORM_DIR)/setRC.tcl
