# Planned SRAM clock arrival of the speed grade
#
# Lead of each macro's clock pin on the mean arrival of the core_clk
# registers at SS, in ps, inside the windows of the speed grade's placement
# (grade_1g2/lead_windows.tsv). 60 ps covers the macro's 50 ps input hold at
# FF without hold buffers, as in release 1.1. The aggressor and statistics
# memories have the least write room: their leads sit 10 and 15 ps above the
# lowest of their windows (35 ps), since the tree step's estimate missed the
# aggressor memory's plan of 40 ps by 18 ps on run 1g2-3 and its final lead
# came within 2 ps of that bound.
set ::sram_clock_lead_ps [dict create \
  u_aggressor_ram  45 \
  u_statistics_ram 50 \
  u_serving_ram    60 \
  u_llr_ram_0      60 \
  u_llr_ram_1      60 \
  u_llr_ram_2      60 \
  u_tone_ram_0     60 \
  u_tone_ram_1     60 \
  u_tone_ram_2     60 \
  u_tone_ram_3     60]

# Longest wire between the repeaters of an SRAM clock branch, in um
set ::sram_clock_spacing_um 60
