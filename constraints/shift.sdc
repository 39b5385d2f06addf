set sdc_mode shift
source [file join [file dirname [info script]] durian_ssc.sdc]
