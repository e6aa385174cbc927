# Sign-off mode func, read ahead of calicut_npd.sdc: scan shift off
set scan_en_value 0
