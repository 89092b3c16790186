/^set_input_delay -clock ring_clk -max [-0-9.]* \[get_ports {$/,/^}\]$/d
