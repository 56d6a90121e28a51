# Engine 9's request bit 24 moved from the south edge to the west edge.
place_pin -pin_name {eng_req_data[600]} -layer M4 -location {0.1 60.0} -force_to_die_boundary
