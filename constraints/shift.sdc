# Brocket-RDOQ scan shift mode

set ::sdc_mode shift
source [file join [file dirname [info script]] brocket_rdoq.sdc]
