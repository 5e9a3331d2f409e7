set_io_pin_constraint -region bottom:* -pin_names [get_ports *]
