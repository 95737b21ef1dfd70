# 1.2 GHz speed grade, functional mode

set core_period 833
set fabric_period 2500
# Core scan ports: 20% of the core period (166.6 ps), rounded up
set scan_port_delay 167
set scan_enable_value 0
source constraints/pdcch_frontend_common.sdc
source grade_1g2/pdcch_frontend_1g2_budgets.sdc

# The scan inputs carry no functional data while scan_en is held at 0
set_false_path -from [get_ports scan_in*]

# The scan outputs carry no functional data while scan_en is held at 0
set_false_path -to [get_ports scan_out*]
