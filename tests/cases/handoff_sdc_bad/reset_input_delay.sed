/^set_input_delay -clock core_clk -max [-0-9.]* \[get_ports {core_rst_n}\]$/d
