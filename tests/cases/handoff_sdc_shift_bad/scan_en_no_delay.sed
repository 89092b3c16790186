/^set_input_delay .* \[get_ports {scan_en}\]$/d
