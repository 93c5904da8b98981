# Brocket-RDOQ four-lane derivative, functional mode

set ::sdc_mode func
source [file join [file dirname [info script]] brocket_rdoq_4lane.sdc]
