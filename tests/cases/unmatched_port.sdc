# Functional constraints with an exception on a port that does not exist

source [file join [file dirname [info script]] .. .. constraints tsf_func.sdc]
set_false_path -from [get_ports snp_parity]
