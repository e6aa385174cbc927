# Layout constraints of release 1.1: those of release 1.0 and the LOAD_STATUS
# crossing. The layout scripts source this file in place of calicut_npd.sdc.
source [file join [file dirname [info script]] calicut_npd.sdc]
source [file join [file dirname [info script]] calicut_npd_eco1.sdc]
