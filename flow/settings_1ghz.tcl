# Layout settings of the 1 GHz grade, read over settings.tcl

# Ports that get a buffer of their own at global route, ahead of every load of their nets. Placement's
# buffer_ports passes by inputs under case analysis, and in the grade's layout the repairs left scan_en
# driving four flip-flops directly, which sign-off's port buffer check fails.
set buffered_case_ports {scan_en}
set port_buffer_master BUFx4_ASAP7_75t_R
