# Planned SRAM clock arrival of the compact derivative
#
# Lead of each macro's clock pin on the mean arrival of the core_clk
# registers at SS, in ps, inside the windows of the derivative's first
# placement (compact/lead_windows.tsv). 60 ps covers the macro's 50 ps input
# hold at FF without hold buffers, as in release 1.1, and the aggressor and
# statistics memories keep release 1.1's shorter leads.
set ::sram_clock_lead_ps [dict create \
  u_aggressor_ram  40 \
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
