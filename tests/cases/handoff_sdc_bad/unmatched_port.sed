s/\[get_ports {fill_tready}\]/[get_ports {fill_tready_out}]/
