# Scan flops

# Swap each flop for its scan twin. The kit's scan flops have QN only, as the plain ones do.
# SE goes to the scan enable port; SI loops back from the flop's own QN until the chains are stitched.
set scan_enable [$block findNet $scan_enable_port]
if {$scan_enable eq "NULL"} { error "scan: no net on port $scan_enable_port" }

set swapped 0
set others {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {^SDFH} $name]} continue
    if {![regexp {^DFFHQNx(\d+)_ASAP7_75t_(\w+)$} $name -> drive vt]} {
        if {[regexp {^(DFF|SDF|DHL|DLL)} $name]} { lappend others "[$inst getName] ($name)" }
        continue
    }
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    if {$twin eq "NULL"} { error "scan: no SDFHx${drive}_ASAP7_75t_$vt for [$inst getName]" }

    # Rebuild the instance under its own name, since the twin has two more pins
    set inst_name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} { dict set nets $pin [[$inst findITerm $pin] getNet] }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $twin $inst_name]
    if {[dict get $nets QN] eq "NULL"} {
        dict set nets QN [odb::dbNet_create $block "${inst_name}_scan_loop"]
    }
    dict for {pin net} $nets { if {$net ne "NULL"} { [$inst findITerm $pin] connect $net } }
    [$inst findITerm SE] connect $scan_enable
    [$inst findITerm SI] connect [dict get $nets QN]
    incr swapped
}
if {[llength $others]} { error "scan: flops without a scan twin: [join [lrange $others 0 9] {, }]" }
puts "scan: $swapped flops swapped for their scan twins"
