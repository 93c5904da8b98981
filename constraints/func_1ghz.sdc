# Brocket-RDOQ 1 GHz speed grade, functional mode

set ::sdc_mode func
source [file join [file dirname [info script]] brocket_rdoq_1ghz.sdc]
