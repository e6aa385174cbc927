# Standard grade, 1.06 GHz: read ahead of calicut_npd.sdc
set core_period_value 943
