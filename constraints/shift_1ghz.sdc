# Brocket-RDOQ 1 GHz speed grade, scan shift mode

set ::sdc_mode shift
source [file join [file dirname [info script]] brocket_rdoq_1ghz.sdc]
