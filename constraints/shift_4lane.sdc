# Brocket-RDOQ four-lane derivative, scan shift mode

set ::sdc_mode shift
source [file join [file dirname [info script]] brocket_rdoq_4lane.sdc]
