set_dft_config \
  -max_length $::env(SCAN_MAX_LENGTH) \
  -max_chains $::env(SCAN_MAX_CHAINS) \
  -clock_mixing clock_mix \
  -scan_enable_name_pattern $::env(SCAN_ENABLE_PORT) \
  -scan_in_name_pattern $::env(SCAN_IN_PATTERN) \
  -scan_out_name_pattern $::env(SCAN_OUT_PATTERN)
report_dft_config
