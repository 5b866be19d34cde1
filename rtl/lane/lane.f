lane_pkg.sv
lane_delay.sv
lane_line_store.sv
lane_ray_setup.sv
lane_setup.sv
lane_walk.sv
lane_divider.sv
lane_pixel.sv
lane_output.sv
lane.sv
