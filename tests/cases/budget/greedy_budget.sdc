# Configuration inputs that claim the whole cycle

# Read the partition's own constraints
source constraints/mxs_port.func.sdc

# Budget the configuration inputs as if they arrived with the clock, which leaves the top no
# time to reach them from the port station.
set_input_delay {*}$outside -max 0 [get_ports cfg_*]
