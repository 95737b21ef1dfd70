# Functional mode

set core_period 889
set fabric_period 2500
set scan_port_delay 178
set scan_enable_value 0
source constraints/pdcch_frontend_common.sdc

# The scan inputs carry no functional data while scan_en is held at 0
set_false_path -from [get_ports scan_in*]

# The scan outputs carry no functional data while scan_en is held at 0
set_false_path -to [get_ports scan_out*]
