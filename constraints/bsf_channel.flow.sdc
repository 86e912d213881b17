# The flow reads the constraints through this file, and synthesis takes
# its clock period from the first line.
set clk_period 888.9
source [file join $::env(PROJECT_DIR) constraints bsf_channel.sdc]
