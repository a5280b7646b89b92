# Pin sides towards the neighbours: the transform, masking and the packer
# east, the clock, reset and scan west

set_io_pin_constraint -region left:* -pin_names [get_ports {clk rst_n}]
set_io_pin_constraint -region right:* -pin_names [get_ports {spec_* thr_* emit_* job_*}]
set_io_pin_constraint -region left:* -pin_names [get_ports {scan_*}]
