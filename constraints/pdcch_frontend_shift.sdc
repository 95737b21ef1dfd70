# Scan shift mode at 200 MHz

set core_period 5000
set fabric_period 5000
set scan_port_delay 1000
set scan_enable_value 1
source constraints/pdcch_frontend_common.sdc
