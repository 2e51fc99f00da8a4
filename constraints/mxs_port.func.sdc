# Port partition, functional mode

# Drive the ports
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]

# Read the constraints that the timing views also use
source [file join [file dirname [info script]] mxs_port.func.views.sdc]
