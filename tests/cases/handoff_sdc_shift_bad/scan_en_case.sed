/^set_case_analysis 1 \[get_pins {$/,/^}\]$/c\
set_case_analysis 1 [get_ports {scan_en}]
/^set_input_delay .* \[get_ports {scan_en}\]$/d
