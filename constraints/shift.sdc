# Sign-off mode shift, read ahead of calicut_npd.sdc: scan_en high, both
# clocks at 100 MHz and 3 ns on every port
set scan_en_value 1
